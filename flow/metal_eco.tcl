set base $::env(TPS_BUILD)
set build $::env(TPS_ECO_BUILD)
set edit_file $::env(TPS_ECO_EDITS)
set platform $::env(FLOW_HOME)/platforms/asap7
set output 11_metal
file mkdir $build/reports

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[string toupper $corner]_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $base/10_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M6-M7

proc slack_line {corner} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
        [expr {1e12 * [sta::worst_slack_scene $corner min]}]
}

set report_lines {}
proc note {line} {
    global report_lines
    puts "metal eco: $line"
    lappend report_lines $line
}

# timing of the base
# The parasitics come before the constraints, whose port budgets count from
# the register that the clock arrivals on these wires pick, as in sign-off.
foreach corner {ss ff} {
    read_spef -corner $corner $base/10_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/port_reference.tcl
check_port_reference "metal eco"
foreach corner {ss ff} {
    note "base, [slack_line $corner]"
}

# edit list
set edits {}
set file [open $edit_file]
set arity [dict create spare 3 net 2 disconnect 2 connect 3]
set number 0
foreach line [split [read $file] \n] {
    incr number
    regsub {#.*} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
        continue
    }
    set command [lindex $words 0]
    if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
        error "metal eco: $edit_file line $number, cannot read '[string trim $line]'"
    }
    lappend edits [list $number {*}$words]
}
close $file

# spares by function
# A spare is free while every input sits on its own cluster's tie net and its
# output is open.
set spares {}
foreach inst [$block getInsts] {
    # spare_NN_FUNCTION, with _0 or _1 where a cluster holds two
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(.+)_\d$} $name -> cluster function] &&
        ![regexp {^spare_(\d+)_(.+)$} $name -> cluster function]} {
        continue
    }
    if {$function in {tielo tiehi}} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            set free [expr {$free && $net eq "NULL"}]
        } else {
            set free [expr {$free && $net ne "NULL" &&
                [$net getName] in [list spare_${cluster}_low spare_${cluster}_high]}]
        }
    }
    dict lappend spares $function [list $inst $free]
}

# The database keeps the netlist's brackets escaped, so a name is tried both
# as written and escaped.
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    expr {$inst ne "NULL" ? $inst : [$block findInst [string map {[ \\[ ] \\]} $name]]}
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    expr {$net ne "NULL" ? $net : [$block findNet [string map {[ \\[ ] \\]} $name]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc split_pin {reference} {
    set slash [string last / $reference]
    if {$slash < 1} {
        return {}
    }
    list [string range $reference 0 [expr {$slash - 1}]] [string range $reference [expr {$slash + 1}] end]
}

# spare choice
# Each label takes the free spare nearest the centroid of the cells that its
# edits connect it to. A label joined only to other labels waits for them.
set labels {}
foreach edit $edits {
    lassign $edit number command name function
    if {$command ne "spare"} {
        continue
    }
    if {[dict exists $labels $name] || [find_inst $name] ne "NULL"} {
        error "metal eco: line $number, label $name is already used"
    }
    if {![dict exists $spares $function]} {
        error "metal eco: line $number, no spare function $function (known: [dict keys $spares])"
    }
    dict set labels $name $function
}

# names checked before any choice
set new_nets {}
foreach edit $edits {
    lassign $edit number command first second
    if {$command eq "net"} {
        lappend new_nets $first
    } elseif {$command in {connect disconnect}} {
        foreach reference [lrange $edit 2 end] {
            set pin [split_pin $reference]
            if {[llength $pin]} {
                set name [lindex $pin 0]
                if {![dict exists $labels $name] && [find_inst $name] eq "NULL"} {
                    error "metal eco: line $number, no instance or label $name"
                }
            } elseif {$command eq "disconnect" || ($reference ni $new_nets && [find_net $reference] eq "NULL")} {
                error "metal eco: line $number, no net $reference"
            }
        }
    }
}

proc anchors {label} {
    global edits block chosen
    set found {}
    foreach edit $edits {
        lassign $edit number command first second
        if {$command ne "connect"} {
            continue
        }
        foreach {own other} [list $first $second $second $first] {
            if {[lindex [split_pin $own] 0] ne $label} {
                continue
            }
            set pin [split_pin $other]
            if {[llength $pin]} {
                set name [lindex $pin 0]
                if {[dict exists $chosen $name]} {
                    lappend found [dict get $chosen $name]
                } elseif {[set inst [find_inst $name]] ne "NULL"} {
                    lappend found $inst
                }
            } elseif {[set net [find_net $other]] ne "NULL"} {
                foreach iterm [$net getITerms] {
                    lappend found [$iterm getInst]
                }
            }
        }
    }
    return $found
}

set chosen {}
set waiting [dict keys $labels]
while {[llength $waiting]} {
    set progress 0
    foreach label $waiting {
        set near [anchors $label]
        if {![llength $near]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $near {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $near]}]
        set y [expr {$sum_y / [llength $near]}]
        set best {}
        set best_distance inf
        set function [dict get $labels $label]
        set taken [dict values $chosen]
        foreach candidate [dict get $spares $function] {
            lassign $candidate inst free
            if {!$free || $inst in $taken} {
                continue
            }
            lassign [centre $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "metal eco: no free $function spare left for $label"
        }
        dict set chosen $label $best
        lassign [centre $best] spare_x spare_y
        note [format "%s is %s (%s) at (%.3f, %.3f) um, %.1f um from the centroid of %d cells" \
            $label [$best getName] [[$best getMaster] getName] [expr {$spare_x / $dbu}] [expr {$spare_y / $dbu}] \
            [expr {$best_distance / $dbu}] [llength $near]]
        set waiting [lsearch -all -inline -exact -not $waiting $label]
        set progress 1
    }
    if {!$progress} {
        error "metal eco: labels $waiting are connected to no placed cell"
    }
}

proc find_iterm {reference number} {
    global block chosen
    set pin [split_pin $reference]
    if {![llength $pin]} {
        error "metal eco: line $number, $reference is not a pin"
    }
    lassign $pin name mterm
    set inst [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : [find_inst $name]}]
    if {$inst eq "NULL"} {
        error "metal eco: line $number, no instance $name"
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL"} {
        error "metal eco: line $number, [[$inst getMaster] getName] has no pin $mterm"
    }
    return $iterm
}

# odb refuses to connect pins of dont_touch cells and nets (ODB-0369), so the
# flag is lifted for the edit and set again at the end
set protected {}
proc release {object} {
    global protected
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend protected $object
    }
}

proc spare_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp {^spare_\d+_(low|high)$} [$net getName]] &&
        [string match spare_* [[$iterm getInst] getName]]}
}

# every instance's master, location and orientation, held to the end
proc placement_signature {} {
    global block
    set signature {}
    foreach inst [$block getInsts] {
        dict set signature [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $signature
}
set placement_before [placement_signature]

# edits in file order
global_route -start_incremental
set touched {}
foreach edit $edits {
    lassign $edit number command first second
    switch $command {
        net {
            if {[find_net $first] ne "NULL"} {
                error "metal eco: line $number, net $first exists"
            }
            odb::dbNet_create $block $first
        }
        disconnect {
            set iterm [find_iterm $first $number]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "metal eco: line $number, $first is not connected"
            }
            release [$iterm getInst]
            release $net
            $iterm disconnect
            dict set touched [$net getName] $net
        }
        connect {
            set iterm [find_iterm $first $number]
            if {[llength [split_pin $second]]} {
                set source [find_iterm $second $number]
                set net [$source getNet]
                if {$net eq "NULL"} {
                    if {![$source isOutputSignal]} {
                        error "metal eco: line $number, $second is an open input"
                    }
                    set net [odb::dbNet_create $block [string map {/ _} $second]]
                    release [$source getInst]
                    $source connect $net
                }
            } else {
                set net [find_net $second]
                if {$net eq "NULL"} {
                    error "metal eco: line $number, no net $second"
                }
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {![spare_tie $iterm]} {
                    error "metal eco: line $number, $first is on [$old getName], disconnect it first"
                }
                release $old
                dict set touched [$old getName] $old
            }
            release [$iterm getInst]
            release $net
            $iterm connect $net
            dict set touched [$net getName] $net
        }
    }
}
foreach object $protected {
    $object setDoNotTouch 1
}

# route again only the edited nets
proc clear_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
clear_wires [dict values $touched]
note "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt

# detailed route
# A pin left without an access point stops the router with DRT-1231, as in
# the first ECO on the new tree. The wires of every data net on the cells of
# the edited nets then go as well, and failing that every signal wire, since
# no cell may move to make room.
proc clock_net {net} {
    set driver [$net getFirstOutput]
    expr {[string match clock_* [$net getName]] ||
        ($driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]])}
}
set_thread_count [expr {[info exists ::env(TPS_ROUTE_THREADS)] ? $::env(TPS_ROUTE_THREADS) : 4}]
set drc_report $build/reports/${output}_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set neighbours {}
    dict for {name net} $touched {
        foreach iterm [$net getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                set neighbour [$other getNet]
                if {$neighbour ne "NULL" && ![$neighbour isSpecial] && ![clock_net $neighbour]} {
                    dict set neighbours [$neighbour getName] $neighbour
                }
            }
        }
    }
    clear_wires [dict values $neighbours]
    note "detailed route stopped ($message), [dict size $neighbours] nets on the edited cells routed again"
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set signal_nets {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                lappend signal_nets $net
            }
        }
        clear_wires $signal_nets
        note "detailed route stopped again ($message), all [llength $signal_nets] signal nets routed again"
        detailed_route -output_drc $drc_report -verbose 1
    }
}
set violations [detailed_route_num_drvs]
note "detailed route, $violations violations"
if {$violations > 0} {
    set report [open $build/reports/$output.rpt w]
    puts $report [join $report_lines \n]
    close $report
    error "metal eco: $violations routing violations, listed in $drc_report"
}

check_placement -verbose
set placement_after [placement_signature]
if {$placement_after ne $placement_before} {
    set changed {}
    dict for {name before} $placement_before {
        if {![dict exists $placement_after $name] || [dict get $placement_after $name] ne $before} {
            lappend changed $name
        }
    }
    error "metal eco: instances changed or gone: [lrange $changed 0 9], [expr {[dict size $placement_after] - [dict size $placement_before]}] added"
}
note "[dict size $placement_after] instances with their masters, locations and orientations unchanged"
write_db $build/$output.odb
write_def $build/$output.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/$output.v

# extracted timing
# Extraction drops the router's patches from the database, so it follows the
# writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/$output.spef
}
foreach corner {ss ff} {
    note "$output, [slack_line $corner]"
}
set report [open $build/reports/$output.rpt w]
puts $report "$output, metal-only edits of [file tail $edit_file] on $base/10_eco.odb, extracted parasitics, clock propagated"
puts $report [join $report_lines \n]
close $report
