set build $::env(TPS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[string toupper $corner]_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set input [expr {[info exists ::env(TPS_ECO_INPUT)] ? $::env(TPS_ECO_INPUT) : "9_final"}]
set output [expr {[info exists ::env(TPS_ECO_OUTPUT)] ? $::env(TPS_ECO_OUTPUT) : "10_eco"}]
read_db $build/$input.odb
source $platform/setRC.tcl
set_dont_use $::env(TPS_DONT_USE)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

proc slack_line {corner} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
        [expr {1e12 * [sta::worst_slack_scene $corner min]}]
}

# extracted timing of the routed database
# Its parasitics are read back rather than extracted again, since extraction
# drops the router's patches from the database that is written later. They
# come before the constraints, whose port budgets count from the register
# that the clock arrivals on these wires pick, as in sign-off.
foreach corner {ss ff} {
    read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/port_reference.tcl
check_port_reference eco
foreach corner {ss ff} {
    puts "routed, [slack_line $corner]"
}

# a later round
# It mends what the previous round's routing broke, since the repair times
# the nets that it routes again on their old wires (R15 missed hold at FF by
# 1.9 ps on such a net). With no negative slack it passes its input on, and
# so it does when the previous round was rejected (below): the same input
# would give the same rejected result.
proc worst_slack {} {
    tcl::mathfunc::min {*}[lmap corner {ss ff} {
        tcl::mathfunc::min [sta::worst_slack_scene $corner max] [sta::worst_slack_scene $corner min]
    }]
}
set worst [worst_slack]
set rejected 0
if {$input ne "9_final" && [file exists $build/reports/$input.rpt]} {
    set file [open $build/reports/$input.rpt]
    set rejected [string match "*rejected*" [read $file]]
    close $file
}
if {$input ne "9_final" && ($worst >= 0 || $rejected)} {
    # a copy keeps its source's date, in whole seconds, so make would see it
    # as older than its input and run the round again
    foreach suffix {odb def v spef} {
        file copy -force $build/$input.$suffix $build/$output.$suffix
        file mtime $build/$output.$suffix [clock seconds]
    }
    set report [open $build/reports/$output.rpt w]
    puts $report "$output, extracted parasitics, clock propagated, 0 cells changed, $input passed on[expr {$rejected ? " after a rejected round" : ""}]"
    foreach corner {ss ff} {
        puts $report [slack_line $corner]
    }
    close $report
    puts "eco: no negative slack, $input passed on as $output"
    exit
}

# repair
# Cells that the repair leaves alone are locked through legalization, so only
# new and resized cells move, and only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
pin_access
global_route -start_incremental

# high-fanout nets on failing paths
# A net of many loads spread over a part of the block can't be mended by the
# repair: in R17, 111 loads behind one placement buffer had 288 ps of slew at
# the far pins and 94 ps of wire; rebuffering failed on it (RSZ-0075), a
# larger driver left the wire as it was, and the wire buffers of the design
# repair were timed without parasitics (EST-0027). Such a net, with more than
# 32 loads and its driver's slack under the repair's margin, is split in two
# by location along the longer side of its loads' box. The half away from
# the driver gets a new buffer of the driver's master at its centre, fed
# from the driver's input where the driver is a buffer, so that both halves
# stay one stage from their source; behind any other driver it hangs on the
# driver's output. Each half then has about half the load and a shorter wire.
proc clock_net {net} {
    set driver [$net getFirstOutput]
    expr {[string match clock_* [$net getName]] ||
        ($driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]])}
}
proc centre {group} {
    set n [llength $group]
    list [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($n))}] \
        [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($n))}]
}
set split_margin 5.0
set split_nets {}
set split_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [clock_net $net] || [$net getITermCount] < 34} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
        continue
    }
    set driver_inst [$driver getInst]
    set driver_pin [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    if {$driver_pin eq "NULL" || $driver_pin eq ""} {
        error "eco: no timing pin for the driver of [$net getName]"
    }
    set slack [get_property $driver_pin slack_max]
    if {![string is double -strict $slack] || $slack >= $split_margin} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "eco: no location for a load of [$net getName]"
            }
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_at [lindex [centre $low] [expr {$axis - 1}]]
    set high_at [lindex [centre $high] [expr {$axis - 1}]]
    set far [expr {abs($high_at - $driver_at) >= abs($low_at - $driver_at) ? $high : $low}]
    set master [$driver_inst getMaster]
    set feed $net
    if {[string match BUF* [$master getName]]} {
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set feed [$iterm getNet]
            }
        }
    } else {
        set master [[ord::get_db] findMaster BUFx10_ASAP7_75t_SL]
    }
    while {[$block findInst split$split_count] ne "NULL" || [$block findNet split${split_count}_net] ne "NULL"} {
        incr split_count
    }
    set buffer [odb::dbInst_create $block $master split$split_count]
    set new_net [odb::dbNet_create $block split${split_count}_net]
    incr split_count
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        }
    }
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    lassign [centre $far] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend split_nets $net
    puts [format "eco: split %s (%d loads, driver %s slack %.1f ps): %d loads to %s (%s) at %.2f %.2f um, fed from %s" \
        [$net getName] [llength $loads] [$driver_inst getName] $slack [llength $far] [$buffer getName] \
        [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$feed getName]]
}

repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
set locked {}
set placed_anew {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {![[$inst getMaster] isFiller]} {
        lappend placed_anew $inst
    }
}

# A new cell that abuts a routed one can leave one of its pins without an
# access point (DRT-1231 in the first ECO on the new tree), so new and resized
# cells keep a site clear on each side.
if {[llength $placed_anew]} {
    set_placement_padding -instances [lmap inst $placed_anew {sta::find_instance [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# a split net lost loads on cells that stay where they were
set touched {}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Wires of neighbouring nets left in place can box in a pin that must be
# reached again, so every data net of each cell on a touched net is routed
# again. The clock tree's nets keep their wires.
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            set neighbour [$other getNet]
            if {$neighbour ne "NULL" && ![$neighbour isSpecial] && ![clock_net $neighbour]} {
                dict set touched [$neighbour getName] $neighbour
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt

# detailed route
# The first ECO on the new tree stopped with DRT-1231 (a pin without an access
# point) on a net it had not touched. Should that happen, every signal wire
# goes and the router routes the whole block again from the global routes,
# which took about as long as the routing stage.
set_thread_count [expr {[info exists ::env(TPS_ROUTE_THREADS)] ? $::env(TPS_ROUTE_THREADS) : 4}]
if {[catch {detailed_route -output_drc $build/reports/${output}_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: detailed route stopped ($message), all $cleared signal wires routed again"
    detailed_route -output_drc $build/reports/${output}_drc.rpt -verbose 1
}
set_thread_count 4

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/$output.odb
write_def $build/$output.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/$output.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/$output.spef
}
report_design_area

# a round that leaves the worst slack (setup and hold, both corners) below
# its input's is rejected, and its input goes on in its place; the rejected
# result is kept beside it for reading
set lines [lmap corner {ss ff} {slack_line $corner}]
set verdict ""
if {[worst_slack] < $worst} {
    foreach suffix {odb def v spef} {
        file rename -force $build/$output.$suffix $build/$output.rejected.$suffix
        file copy -force $build/$input.$suffix $build/$output.$suffix
        file mtime $build/$output.$suffix [clock seconds]
    }
    set verdict [format ", rejected: worst slack %.1f ps against %.1f ps of %s, which is passed on" \
        [expr {1e12 * [worst_slack]}] [expr {1e12 * $worst}] $input]
}
set report [open $build/reports/$output.rpt w]
puts $report "$output, extracted parasitics, clock propagated, $changed cells changed$verdict"
foreach line $lines {
    puts $report $line
}
close $report
puts "eco: $changed cells changed$verdict"
