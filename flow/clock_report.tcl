set build $::env(TPS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(TPS_STAGE)] ? $::env(TPS_STAGE) : "7_cts"}]

source $platform/liberty_suppressions.tcl
# TT for the clock slew alone, which the specification gives at TT
define_corners ss ff tt
foreach corner {ss ff tt} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[string toupper $corner]_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $build/$input.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# extracted wires once routed, global routes before
# Before routing, the tree is judged on global routes made as the routing
# stage makes them, with the trunk the only clock net and no clock defined.
if {[regexp {^(8|9|10)_} $input]} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # its own copy, so that the stage's parasitics are never rewritten while
    # the hand-off reads them
    file mkdir $build/reports
    write_spef $build/reports/${input}_clock_report.spef
    foreach corner {ss ff tt} {
        read_spef -corner $corner $build/reports/${input}_clock_report.spef
    }
} else {
    source flow/clock_layers.tcl
    mark_clock_routing $block
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 30
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    estimate_parasitics -global_routing
}

# limits in ps, the specification's unless overridden
proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set insertion_limit [limit TPS_INSERTION_LIMIT 350]
set skew_limit [limit TPS_SKEW_LIMIT 80]
set spread_limit [limit TPS_SPREAD_LIMIT [expr {0.05 * 1111}]]
set trunk_limit [limit TPS_TRUNK_LIMIT 0.60]
set slew_limit [limit TPS_CLOCK_SLEW_LIMIT 60]
set failed 0

proc verdict {pass text} {
    global failed
    if {!$pass} {
        incr failed
    }
    puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
}

# limits against the specification
# The clock tree section gives them in prose, so a limit that drifts from it
# shows here rather than as a tree that passes a stale figure.
set spec [open doc/specification.rst]
set text [string map {"\n" " "} [read $spec]]
close $spec
set stated {}
foreach {name pattern} {
    insertion {insertion at most (\d+) ps from the pin}
    skew {skew at most (\d+) ps}
    trunk {from pin to region tap, +([0-9.]+) ps/um over the longest route}
    slew {clock slew at every clock pin is at most (\d+) ps at TT}
} {
    if {[regexp $pattern $text -> value]} {
        dict set stated $name $value
    }
}
foreach {name used} [list insertion $insertion_limit skew $skew_limit trunk $trunk_limit slew $slew_limit] {
    if {![dict exists $stated $name]} {
        verdict 0 "limit: the specification's $name limit not found"
    } else {
        verdict [expr {$used == [dict get $stated $name]}] \
            "limit: $name $used, the specification's clock tree section gives [dict get $stated $name]"
    }
}

# rising clock arrival at a pin in ps, late or early
proc arrival {pin corner side} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    expr {1e12 * [dict get $times [list clk $corner rise]]}
}

sta::worst_slack_cmd max
set clock_pin [sta::find_pin clk]
set sinks [sta::all_registers -clock clk -clock_pins]

# insertion and skew
foreach corner {ss ff} {
    set start [arrival $clock_pin $corner max]
    set late {}
    set middle {}
    foreach pin $sinks {
        set pin_late [arrival $pin $corner max]
        lappend late [expr {$pin_late - $start}]
        dict set middle $pin [expr {($pin_late + [arrival $pin $corner min]) / 2 - $start}]
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set values [dict values $middle]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set middles $corner $middle
    verdict [expr {$insertion <= $insertion_limit}] [format "insertion %s: %.1f ps over %d sinks, limit %.0f" \
        $corner $insertion [llength $sinks] $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] [format "skew %s: %.1f ps (%.1f to %.1f), limit %.0f" \
        $corner $skew [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $skew_limit]
}

# stages of the latest path
# Each cell's stage takes its own delay and the wire after it. The region
# buffer's output wire is the region net.
proc stage_of {name} {
    switch -regexp -- $name {
        {^clock_trunk_root_buffer$} {return "pin and root buffer"}
        {^clock_trunk_(spine_\d+|hub)_buffer$} {return "trunk to the split"}
        {^clock_trunk_\d+_(branch|\d+)_buffer$} {return "split to the region buffer"}
        {^clock_pad_} {return "pads"}
        {^clock_(leaf|macro)_} {return "leaf"}
        default {return "gate"}
    }
}
set stage_names {"pin and root buffer" "trunk to the split" "split to the region buffer" "region net" "gate" "pads" "leaf"}
foreach corner {ss ff} {
    set start [arrival $clock_pin $corner max]
    set latest ""
    set latest_time -1
    foreach pin $sinks {
        set time [arrival $pin $corner max]
        if {$time > $latest_time} {
            set latest $pin
            set latest_time $time
        }
    }
    set path {}
    set inst [sta::sta_to_db_inst [$latest instance]]
    set iterm [expr {[[$inst getMaster] isBlock] ? [$inst findITerm clk] : [$inst findITerm CLK]}]
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        set input [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : [$cell findITerm CLK]}]
        set path [linsert $path 0 [list [$cell getName] [$input getNet] [$cell getName]/[[$input getMTerm] getName] \
            [$cell getName]/[[$driver getMTerm] getName]]]
        set net [$input getNet]
    }
    set times [dict create]
    foreach name $stage_names {
        dict set times $name 0.0
    }
    set previous $start
    set count [llength $path]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $path $index] name -> input output
        set stage [stage_of $name]
        if {$index == 0} {
            set stage "pin and root buffer"
        }
        set in_time [arrival [sta::find_pin $input] $corner max]
        set out_time [arrival [sta::find_pin $output] $corner max]
        set next_time [expr {$index + 1 < $count ? [arrival [sta::find_pin [lindex [lindex $path [expr {$index + 1}]] 2]] $corner max] : $latest_time}]
        dict set times $stage [expr {[dict get $times $stage] + $out_time - $previous}]
        set wire_stage $stage
        if {$stage eq "split to the region buffer" && $index + 1 < $count && \
            [stage_of [lindex [lindex $path [expr {$index + 1}]] 0]] ni {"split to the region buffer" "pads"}} {
            set wire_stage "region net"
        }
        dict set times $wire_stage [expr {[dict get $times $wire_stage] + $next_time - $out_time}]
        set previous $next_time
    }
    puts [format "latest path %s: %s at %.1f ps" $corner [get_full_name $latest] [expr {$latest_time - $start}]]
    foreach name $stage_names {
        puts [format "  %-28s %6.1f ps" $name [dict get $times $name]]
    }
}

# registers on port paths against the mean
# An input reaches its register through port buffers, and an output leaves
# one through buffers and at most the reset gate.
proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL)} $master]} {
            lappend found [$inst getName]
        } elseif {$depth < 4 && [regexp {^(BUF|INV)} $master]} {
            lappend found {*}[registers_after [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}
proc registers_before {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL)} $master]} {
        return [list [$inst getName]]
    }
    set found {}
    if {$depth < 4 && [regexp {^(BUF|INV|AND|OR|NAND|NOR)} $master]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend found {*}[registers_before [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk rst_n tck tms tdi tdo trst_n test_mode scan_en}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set found [expr {[$bterm getIoType] eq "INPUT" ? [registers_after $net 0] : [registers_before $net 0]}]
    foreach name $found {
        dict set port_registers $name 1
    }
}
foreach corner {ss ff} {
    set worst 0.0
    set worst_name ""
    set counted 0
    dict for {pin value} [dict get $middles $corner] {
        if {![dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
            continue
        }
        incr counted
        set off [expr {$value - [dict get $mean $corner]}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name [get_full_name $pin]
        }
    }
    verdict [expr {abs($worst) <= $spread_limit}] [format "port registers %s: %d within %+.1f ps of the mean %.1f ps (worst %s), limit %.1f" \
        $corner $counted $worst [dict get $mean $corner] $worst_name $spread_limit]
}

# trunk segments
# Each trunk buffer to the next buffer it drives, with the wire as routed or
# estimated, at SS.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getName] eq "clk"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set source [$driver getInst]
    lassign [$source getLocation] x0 y0
    set from [arrival [sta::find_pin [$source getName]/A] ss max]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clock_trunk_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x1 y1
        set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set time [expr {[arrival [sta::find_pin [$inst getName]/A] ss max] - $from}]
        puts [format "  segment %-32s %6.1f um %6.1f ps %s" [$source getName] $distance $time \
            [expr {$distance > 20 ? [format "%5.2f ps/um" [expr {$time / $distance}]] : ""}]]
    }
}

# trunk speed
# A tap is a buffer fed by the trunk that drives the rest of the tree. The
# farthest tap from the clock pin sets the figure.
set clock_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set taps {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_pad_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getNonDefaultRule] eq "NULL"} {
            lassign [$inst getLocation] x y
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set time [expr {[arrival [get_pins [$inst getName]/A] ss max] - [arrival $clock_pin ss max]}]
            lappend taps [list $distance $time [$inst getName]]
        }
    }
}
if {[llength $taps]} {
    set taps [lsort -real -decreasing -index 0 $taps]
    foreach tap [lrange $taps 0 4] {
        lassign $tap distance time name
        puts [format "  tap %-40s %6.1f um %6.1f ps %5.2f ps/um" $name $distance $time [expr {$time / $distance}]]
    }
    lassign [lindex $taps 0] distance time name
    verdict [expr {$time / $distance <= $trunk_limit}] [format "trunk: %.2f ps/um to the farthest of %d taps (%.1f ps over %.1f um), limit %.2f" \
        [expr {$time / $distance}] [llength $taps] $time $distance $trunk_limit]
} else {
    verdict 0 "trunk: no net carries the trunk rule"
}

# clock slew at TT
# Every register clock pin of both clocks, on either edge, the SRAMs' among
# them: a clock pin that no tree reaches shows here.
set tt [list [sta::find_scene tt]]
set slews {}
foreach pin [all_registers -clock_pins] {
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $tt max 0 3]
            if {![string is double -strict $value]} {
                error "clock slew: no TT slew at [get_full_name $pin]: $value"
            }
            lappend slews [list $value [get_full_name $pin]]
        }
    }
}
if {[llength $slews]} {
    set slews [lsort -real -decreasing -index 0 $slews]
    foreach entry [lrange $slews 0 4] {
        puts [format "  clock pin %-50s %6.1f ps at TT" [lindex $entry 1] [lindex $entry 0]]
    }
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $slew_limit} {
            incr over
        }
    }
    lassign [lindex $slews 0] worst name
    verdict [expr {$worst <= $slew_limit}] [format "clock slew tt: %.1f ps at %s, %d of %d pin edges over, limit %.0f" \
        $worst $name $over [llength $slews] $slew_limit]
} else {
    verdict 0 "clock slew: no register clock pin"
}

puts "clock report: $failed failed"
exit [expr {$failed > 0}]
