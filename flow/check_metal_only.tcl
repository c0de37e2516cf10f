set failed 0

proc verdict {name problems detail} {
    global failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL $name: [llength $problems] problems, $detail"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
    } else {
        puts "PASS $name: $detail"
    }
}

proc box_text {box} {
    format "(%d %d) (%d %d)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# databases
set problems {}
set blocks {}
foreach {label variable} {base TPS_BASE result TPS_RESULT} {
    if {![info exists ::env($variable)]} {
        lappend problems "$variable not set"
        continue
    }
    set path $::env($variable)
    if {![file isfile $path]} {
        lappend problems "$label $path missing"
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        lappend problems "$label $path not read: $message"
        continue
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        lappend problems "$label $path holds no block"
        continue
    }
    dict set blocks $label [$chip getBlock]
}
if {[dict size $blocks] == 2} {
    set base [dict get $blocks base]
    set result [dict get $blocks result]
    if {[$base getName] ne [$result getName]} {
        lappend problems "blocks [$base getName] and [$result getName]"
    }
    if {[$base getDbUnitsPerMicron] != [$result getDbUnitsPerMicron]} {
        lappend problems "[$base getDbUnitsPerMicron] and [$result getDbUnitsPerMicron] database units per micron"
    }
}
verdict databases $problems "[expr {[info exists ::env(TPS_BASE)] ? $::env(TPS_BASE) : "?"}] against [expr {[info exists ::env(TPS_RESULT)] ? $::env(TPS_RESULT) : "?"}]"
if {[llength $problems]} {
    puts "check_metal_only odb: $failed failed"
    exit 1
}

# die and core
set problems {}
foreach {name getter} {die getDieArea core getCoreArea} {
    set before [box_text [$base $getter]]
    set after [box_text [$result $getter]]
    if {$before ne $after} {
        lappend problems "$name $before, now $after"
    }
}
verdict "die and core" $problems "die [box_text [$base getDieArea]], core [box_text [$base getCoreArea]]"

# instances
set placed {}
foreach inst [$base getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set kinds {}
foreach inst [$base getInsts] {
    dict incr kinds [[$inst getMaster] getType]
}
set added {}
set moved {}
set seen 0
foreach inst [$result getInsts] {
    set name [$inst getName]
    set after [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $placed $name]} {
        lappend added "$name ([lindex $after 0]) only in result"
        continue
    }
    incr seen
    set before [dict get $placed $name]
    dict unset placed $name
    if {$before eq $after} {
        continue
    }
    set change {}
    foreach field {master location orientation status} old $before new $after {
        if {$old ne $new} {
            lappend change "$field $old, now $new"
        }
    }
    lappend moved "$name ([lindex $before 0]): [join $change {, }]"
}
set removed [lmap {name before} $placed {format "%s (%s) only in base" $name [lindex $before 0]}]
set detail [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%d %s" $count $kind}] {, }]
verdict "instance names" [concat $removed $added] "[llength [$base getInsts]] in base ($detail), [llength [$result getInsts]] in result, $seen in both"
verdict "instance placement" $moved "master, location, orientation and status of $seen instances"

# block pins
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [box_text $box]}]
        lappend shapes [list [$bpin getPlacementStatus] [lsort $boxes]]
    }
    list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]
}
set pins {}
foreach bterm [$base getBTerms] {
    dict set pins [$bterm getName] [pin_shapes $bterm]
}
set problems {}
set boxes 0
foreach bterm [$result getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend problems "$name only in result"
        continue
    }
    set after [pin_shapes $bterm]
    if {[dict get $pins $name] ne $after} {
        lappend problems "$name: [dict get $pins $name], now $after"
    }
    foreach shape [lindex $after 2] {
        incr boxes [llength [lindex $shape 1]]
    }
    dict unset pins $name
}
foreach name [dict keys $pins] {
    lappend problems "$name only in base"
}
verdict "block pins" $problems "[llength [$base getBTerms]] pins in base, [llength [$result getBTerms]] in result, $boxes shapes compared"

# wiring, for information
# Via, instance pin and block pin entries hold database ids, so they are
# compared by name to stay exact across two separately written databases.
proc wire_signature {block net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set tech [[$block getDataBase] getTech]
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [$wire getOpcode $index]
        set data [$wire getData $index]
        switch [expr {$opcode & 0x1f}] {
            7 {set data [[odb::dbVia_getVia $block $data] getName]}
            8 {set data [[odb::dbTechVia_getTechVia $tech $data] getName]}
            9 {
                set iterm [odb::dbITerm_getITerm $block $data]
                set data "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            10 {set data [[odb::dbBTerm_getBTerm $block $data] getName]}
        }
        lappend signature $opcode $data
    }
    return $signature
}

proc special_signature {net} {
    set signature {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend signature [list $layer [box_text $box] [$box getWireShapeType]]
        }
    }
    lsort $signature
}

set nets {}
foreach net [$base getNets] {
    dict set nets [$net getName] $net
}
set signal 0
set signal_changed 0
set special 0
set special_changed 0
set new_nets 0
foreach net [$result getNets] {
    set name [$net getName]
    if {![dict exists $nets $name]} {
        incr new_nets
        continue
    }
    set before [dict get $nets $name]
    dict unset nets $name
    if {[$net isSpecial]} {
        incr special
        if {[special_signature $before] ne [special_signature $net]} {
            incr special_changed
        }
    } else {
        incr signal
        if {[wire_signature $base $before] ne [wire_signature $result $net]} {
            incr signal_changed
        }
    }
}
puts "info wiring: $signal_changed of $signal signal nets and $special_changed of $special special nets differ in their wiring, [dict size $nets] nets only in base, $new_nets only in result"

puts "check_metal_only odb: $failed failed"
exit [expr {$failed > 0}]
