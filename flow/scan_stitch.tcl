set input 5_place
source flow/tps_open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 16

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# position along a serpentine over the die, rising band by band
proc sweep {x y band} {
    global die_width
    set row [expr {int($y / $band)}]
    expr {$row * 2 * $die_width + ($row % 2 ? $die_width - $x : $x)}
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# the net a clock pin is fed from, through buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]

# clock gates split by area
# A gate whose flops spread across the die feeds a subtree that reaches too far
# for the clock budget below a region tap. Its flops are grouped by tiles of
# the core, each tile with enough of them gets its own copy of the gate, and
# every gate stands at the centre of its flops. Stitching follows, so that each
# copy is a subtree of its own.
set core [$block getCoreArea]
set tile_columns 4
set tile_rows 3
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set fewest 24
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set groups {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [location [$iterm getInst]] x y
        set column [expr {min($tile_columns - 1, int(($x - [$core xMin]) / $tile_width))}]
        set row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_height))}]
        dict lappend groups "$column $row" [list $iterm $x $y]
    }

    # small groups join the nearest large one
    set large [dict filter $groups script {tile sinks} {expr {[llength $sinks] >= $fewest}}]
    if {[dict size $large] < 2} {
        set large [dict create all [concat {*}[dict values $groups]]]
    } else {
        set centres {}
        dict for {tile sinks} $large {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $sinks {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            dict set centres $tile [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
        }
        dict for {tile sinks} $groups {
            if {[dict exists $large $tile]} {
                continue
            }
            foreach sink $sinks {
                lassign $sink iterm x y
                set best ""
                dict for {other centre} $centres {
                    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $other
                        set best_distance $distance
                    }
                }
                dict lappend large $best $sink
            }
        }
    }

    # the gate keeps its largest group, copies take the rest
    set sorted [lsort -integer -decreasing -index 1 [lmap {tile sinks} $large {list $tile [llength $sinks]}]]
    set index 0
    foreach entry $sorted {
        set sinks [dict get $large [lindex $entry 0]]
        if {$index == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
            foreach pin {CLK ENA SE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_copy_$index]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach sink $sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        $inst setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
        $inst setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $copies copies added"

# subtrees: flops grouped by the free clock or the clock gate behind them
set members {}
set sync_first {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName] is clocked from [[$driver getInst] getName]"
    }
    dict lappend members [$root getName] $inst
    if {[regexp {^(.*_sync\.stage)1([^$]*)\$} [$inst getName] -> prefix bit]} {
        lappend sync_first $inst $prefix $bit
    }
}

# subtrees by their centres, flops inside each by their own places
set band [expr {4.32 * $dbu}]
set subtree_band [expr {$die_height / 6}]
set ranked {}
dict for {root flops} $members {
    set sum_x 0
    set sum_y 0
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        incr sum_x $x
        incr sum_y $y
        lappend keyed [list [sweep $x $y $band] $inst]
    }
    set count [llength $flops]
    dict set members $root [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    lappend ranked [list [sweep [expr {$sum_x / $count}] [expr {$sum_y / $count}] $subtree_band] $root]
}
set order {}
set subtree_of {}
foreach entry [lsort -real -index 0 $ranked] {
    set root [lindex $entry 1]
    foreach inst [dict get $members $root] {
        lappend order $inst
        dict set subtree_of $inst $root
    }
}

# a synchronizer's first stage shifts straight into its second stage
foreach {first prefix bit} $sync_first {
    set second ""
    foreach inst [dict get $members [dict get $subtree_of $first]] {
        if {[string first "${prefix}2$bit\$" [$inst getName]] == 0} {
            set second $inst
        }
    }
    if {$second eq ""} {
        error "no second stage in the subtree of [$first getName]"
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
}

# cut into chains of equal length within one flop
set total [llength $order]
set base [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set ends {}
set end -1
for {set chain 0} {$chain < $chains} {incr chain} {
    incr end [expr {$base + ($chain < $longer)}]
    lappend ends $end
}

# No chain may end on a first stage: its pair moves ahead of the flop before it.
foreach {first prefix bit} $sync_first {
    set index [lsearch -exact $order $first]
    if {$index in $ends} {
        set before [lindex $order [expr {$index - 1}]]
        if {[dict get $subtree_of $before] ne [dict get $subtree_of $first]} {
            error "[$first getName] starts its subtree at the end of a chain"
        }
        set order [lreplace $order [expr {$index - 1}] [expr {$index + 1}] $first [lindex $order [expr {$index + 1}]] $before]
    }
}

# scan inputs as they stand
# An unread scan input may still have no net.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan outputs: the tie goes, and the net it drove is left for the chain end
proc free_output {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    if {$driver ne "NULL"} {
        if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            error "$name is driven by [[$driver getInst] getName]"
        }
        odb::dbInst_destroy [$driver getInst]
    }
    return $net
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc place_between {inst a b} {
    lassign $a ax ay
    lassign $b bx by
    $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
    $inst setPlacementStatus PLACED
}

# stitching
# SDFH has only QN, so each flop inverts. A chain of odd length ends in an
# inverter and one of even length in a buffer, so that every scan_out repeats
# its scan_in.
set first_flop 0
set latches {}
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set last_flop [lindex $ends $chain]
    set flops [lrange $order $first_flop $last_flop]
    dict set chain_flops $chain $flops

    # every input reaches logic through a buffer beside its pin
    set port [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_at [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set port_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_between $port_buffer $pin_at $pin_at
    [$port_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$port_buffer findITerm Y] connect $net
    set previous ""
    set count 0
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$previous ne "" && [dict get $subtree_of $previous] ne [dict get $subtree_of $inst]} {
            set name scan_lockup_${chain}_[incr count]
            set latch [odb::dbInst_create $block $latch_master $name]
            # beside the flop whose clock it takes, so that it joins that
            # subtree's leaf clusters; placed midway, it lay up to 100 um from
            # its own gate and was the tree's latest sink (R12)
            place_between $latch [location $previous] [location $previous]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lappend latches $chain $latch [$previous getName] [$inst getName] [dict get $subtree_of $previous]
        }
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        set previous $inst
    }
    set output [free_output "scan_out\[$chain\]"]
    set master [expr {[llength $flops] % 2 ? $inverter_master : $buffer_master}]
    set driver [odb::dbInst_create $block $master scan_out_driver_$chain]
    place_between $driver [location $previous] [location $previous]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    set first_flop [expr {$last_flop + 1}]
}
global_connect

# long chain wires and the new cells
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# chain report
set report [open $build/reports/chains.txt w]
puts $report "[llength $order] scan flops in $chains chains, [dict size $members] subtrees, [expr {[llength $latches] / 5}] lockup latches"
puts $report ""
dict for {chain flops} $chain_flops {
    puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops"
}
puts $report ""
puts $report [format "%5s %8s  %-70s %s" chain position flop subtree]
dict for {chain flops} $chain_flops {
    set position 0
    foreach inst $flops {
        puts $report [format "%5d %8d  %-70s %s" $chain [incr position] [$inst getName] [dict get $subtree_of $inst]]
    }
}
puts $report ""
puts $report [format "%5s  %-20s %9s %9s  %-60s %s" chain latch x_um y_um clock "after flop"]
foreach {chain latch previous next subtree} $latches {
    lassign [location $latch] x y
    puts $report [format "%5d  %-20s %9s %9s  %-60s %s" $chain [$latch getName] [um $x] [um $y] $subtree $previous]
}
close $report
puts "scan stitch: [llength $order] flops in $chains chains of $base to [expr {$base + ($longer > 0)}], [expr {[llength $latches] / 5}] lockup latches for [dict size $members] subtrees"

write_db $build/6_stitch.odb
