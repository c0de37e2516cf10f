set build $::env(TPS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# slow and fast corners, the SRAM's typical view in both
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[string toupper $corner]_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $build/6_stitch.odb
source $platform/setRC.tcl
set_dont_use $::env(TPS_DONT_USE)

# hold buffers
# The platform bars every xp67 cell, the hold buffers among them, and the
# SRAM inputs need about 50 ps of hold each.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M6-M7

# SRAM clocks off the tree
# The tree builder would give the macros a tree of their own and clock them
# well ahead of their flops, so their pins join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks $pin
        $pin disconnect
    }
}

# sinks of the free clock, each clock gate weighted by its flops
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set weight 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight]
}

# regions by weighted k-means, seeded from the farthest sinks
set region_count 8
set sum_x 0.0
set sum_y 0.0
set sum_w 0.0
foreach sink $sinks {
    lassign $sink iterm x y weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set sum_w [expr {$sum_w + $weight}]
}
set centres [list [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]]
while {[llength $centres] < $region_count} {
    set far 0
    foreach sink $sinks {
        lassign $sink iterm x y
        set near Inf
        foreach centre $centres {
            lassign $centre cx cy
            set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$near > $far} {
            set far $near
            set pick [list $x $y]
        }
    }
    lappend centres $pick
}
proc nearest {x y centres} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
for {set pass 0} {$pass < 20} {incr pass} {
    set sums [lrepeat $region_count {0.0 0.0 0.0}]
    foreach sink $sinks {
        lassign $sink iterm x y weight
        set region [nearest $x $y $centres]
        lassign [lindex $sums $region] rx ry rw
        lset sums $region [list [expr {$rx + $weight * $x}] [expr {$ry + $weight * $y}] [expr {$rw + $weight}]]
    }
    set centres [lmap sum $sums {
        lassign $sum rx ry rw
        list [expr {$rx / $rw}] [expr {$ry / $rw}]
    }]
}

# trunk buffers stay clear of the macros and their halos
set keepouts {}
set halo [expr {int(3.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc clear_of_macros {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
        }
    }
    list $x $y
}

proc add_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# point at a share of the way along an L from (x0, y0), x first
proc along {x0 y0 x1 y1 share} {
    set run [expr {$share * (abs($x1 - $x0) + abs($y1 - $y0))}]
    if {$run <= abs($x1 - $x0)} {
        list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y0
    } else {
        set rest [expr {$run - abs($x1 - $x0)}]
        list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
}

# trunk
# From the pin the spine climbs to a hub amid the region centres, where one
# branch driver for each region sits, and each driver has its own wire to its
# region buffer. No long star hangs on one driver, and a branch can be delayed
# alone. Segments stay under 150 um: on M6 and M7 a buffer costs more than
# the wire it drives over that length. The trunk buffers are
# SLVT, about 15% faster than LVT at SS and too few to count against the SLVT
# share.
set segment [expr {150.0 * $dbu}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {[$pin_box yMax] + 2.0 * $dbu}]
set hub_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / $region_count}]
set hub_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / $region_count}]

# The spare flops are clock sinks like the others, so their dont_touch is
# lifted while their clock pins move to the leaves.
set spare_flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
set clock_sinks [$clock_net getITerms]
foreach iterm $clock_sinks {
    $iterm disconnect
}
set net [add_buffer clock_trunk_root BUFx24_ASAP7_75t_SL $pin_x $pin_y $clock_net]
set steps [expr {int(ceil((abs($hub_x - $pin_x) + abs($hub_y - $pin_y)) / $segment))}]
for {set step 1} {$step < $steps} {incr step} {
    lassign [along $pin_x $pin_y $hub_x $hub_y [expr {double($step) / $steps}]] x y
    set net [add_buffer clock_trunk_spine_$step BUFx24_ASAP7_75t_SL $x $y $net]
}
set hub $net

set region_nets {}
for {set region 0} {$region < $region_count} {incr region} {
    lassign [lindex $centres $region] x y
    set net [add_buffer clock_trunk_${region}_branch BUFx24_ASAP7_75t_SL $hub_x $hub_y $hub]
    set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
    set steps [expr {max(1, int(ceil($distance / $segment)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lassign [along $hub_x $hub_y $x $y [expr {double($step) / $steps}]] bx by
        set net [add_buffer clock_trunk_${region}_$step BUFx24_ASAP7_75t_SL $bx $by $net]
    }
    lappend region_nets $net
}
puts [format "clock trunk: hub at %.1f %.1f um, %d regions" [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] $region_count]

# region nets
# A region buffer drives its clock gates and the tap buffers of its free
# flops, so that gated and free flops pass the same number of stages.
set gates {}
set free_nets {}
for {set region 0} {$region < $region_count} {incr region} {
    set net [odb::dbNet_create $block clock_free_$region]
    $net setSigType CLOCK
    lappend free_nets $net
}
foreach sink $sinks {
    lassign $sink iterm x y
    set region [nearest $x $y $centres]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect [lindex $region_nets $region]
        lappend gates $inst
    } else {
        $iterm connect [lindex $free_nets $region]
    }
}

# leaf clusters
# Below each clock gate and tap buffer there is one level of leaf buffers,
# each for at most 24 clock pins within 36 um, and no cluster's box may
# overlap a macro. A leaf buffer at a macro's corner, 40 um from part of its
# flops, gave 100 ps of clock slew at TT.
proc overlaps_macro {points} {
    global macro_boxes
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

proc spread {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc kmeans {points count} {
    set centres [list [lrange [lindex $points 0] 1 2]]
    while {[llength $centres] < $count} {
        set far -1
        foreach point $points {
            lassign $point -> x y
            set near Inf
            foreach centre $centres {
                lassign $centre cx cy
                set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$near > $far} {
                set far $near
                set pick [list $x $y]
            }
        }
        lappend centres $pick
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point -> x y
            set index [nearest $x $y $centres]
            lset groups $index [concat [lindex $groups $index] [list $point]]
        }
        set groups [lmap group $groups {if {[llength $group] == 0} continue; set group}]
        set centres [lmap group $groups {
            list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}] \
                [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
        }]
        set count [llength $centres]
    }
    return $groups
}

proc clusters {points most reach} {
    global dbu
    set done {}
    set work [kmeans $points [expr {max(1, int(ceil([llength $points] / double($most))))}]]
    while {[llength $work] > 0} {
        set group [lindex $work 0]
        set work [lrange $work 1 end]
        if {[llength $group] > 1 && ([llength $group] > $most || [spread $group] > $reach * $dbu || [overlaps_macro $group])} {
            set halves [kmeans $group 2]
            if {[llength $halves] == 2} {
                lappend work {*}$halves
                continue
            }
        }
        if {1} {
            lappend done $group
        }
    }
    return $done
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set leaves 0
set leaf_region {}
proc build_leaves {net region} {
    global leaves leaf_region
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            lappend points [list $iterm $x $y]
        }
    }
    set groups [clusters $points 24 36.0]
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
        foreach point $group {
            [lindex $point 0] disconnect
        }
        set leaf [add_buffer clock_leaf_[incr leaves] BUFx12f_ASAP7_75t_L $x $y $net]
        foreach point $group {
            [lindex $point 0] connect $leaf
        }
        dict set leaf_region clock_leaf_$leaves $region
    }
    return [llength $groups]
}

# a clock gate drives its leaf buffers directly, at a drive that suits their
# number
set gate_sizes {2 ICGx2_ASAP7_75t_L 4 ICGx3_ASAP7_75t_L 6 ICGx4_ASAP7_75t_L 99 ICGx5_ASAP7_75t_L}
foreach gate $gates {
    set region [nearest [lindex [[$gate findITerm CLK] getAvgXY] 1] [lindex [[$gate findITerm CLK] getAvgXY] 2] $centres]
    set count [build_leaves [[$gate findITerm GCLK] getNet] $region]
    foreach {most master} $gate_sizes {
        if {$count <= $most} {
            $gate swapMaster [[ord::get_db] findMaster $master]
            break
        }
    }
}

# free flops: leaves first, then a tap buffer for every five leaves or 40 um
set taps 0
for {set region 0} {$region < $region_count} {incr region} {
    set net [lindex $free_nets $region]
    build_leaves $net $region
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        lappend points [list $iterm $x $y]
    }
    foreach group [clusters $points 5 40.0] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
        set tap [add_buffer clock_tap_[incr taps] BUFx24_ASAP7_75t_SL $x $y [lindex $region_nets $region]]
        foreach point $group {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $tap
        }
    }
    odb::dbNet_destroy $net
}
puts "clock leaves: $leaves leaf buffers below [llength $gates] clock gates and $taps taps"

# trunk rule, double spacing on M6 and M7
# A double-width wire broke the rule that a wire in a layer's non-preferred
# direction may not be an even multiple of the minimum width (M6.W.3 and
# M7.W.3 at every jog, R12), so the trunk keeps the minimum width.
set spacings {}
foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk 0
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || [$net getName] eq "clk"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "clock trunk: $trunk nets at minimum width and double spacing"

# SRAM clocks
# Each macro gets a buffer of its own beside its clock pin, on the region net
# nearest to it, and is balanced like a leaf. Its pin load equals about twenty
# flops.
set macro_count 0
foreach pin $macro_clocks {
    lassign [$pin getAvgXY] -> pin_x pin_y
    set region [nearest $pin_x $pin_y $centres]
    set leaf [add_buffer clock_macro_[incr macro_count] BUFx12f_ASAP7_75t_L $pin_x $pin_y [lindex $region_nets $region]]
    $pin connect $leaf
    dict set leaf_region clock_macro_$macro_count $region
    puts [format "%s clk on its own buffer in region %d" [[$pin getInst] getName] $region]
}

# test clock inverters
# Synthesis clocks the falling-edge TAP registers through an inverter on tck,
# and the tree builder buffers tck only up to that inverter's input, so the
# inverter drives their clock pins alone. Every inverter that tck reaches,
# directly or through buffers, and that drives clock pins is therefore given
# a leaf buffer's drive.
proc clock_pin_count {net} {
    set count 0
    foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getIoType] eq "INPUT" && [[$sink getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}
set tck_inverters 0
set nets [list [[$block findBTerm tck] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match INV* $master]} {
            set clock_pins [clock_pin_count [[$inst findITerm Y] getNet]]
            if {$clock_pins > 0} {
                $inst swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
                incr tck_inverters
                puts [format "tck inverter %s (%s): INVx8_ASAP7_75t_L for %d clock pins" [$inst getName] $master $clock_pins]
            }
        }
    }
}
puts "tck inverters sized: $tck_inverters"

# the test clock keeps the stock tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets tck -buf_list {BUFx12f_ASAP7_75t_L} -sink_clustering_enable -apply_ndr none

# parasitics from global routing
# The trunk and the nets above the leaves run on M6 and M7 and the leaves on
# the lower layers, which no single clock wire estimate covers, so the balance
# is judged on global routes.
source flow/clock_layers.tcl
mark_clock_routing $block
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30
read_sdc constraints/flow.sdc
estimate_parasitics -global_routing

# leaf of each clock pin: its leaf or macro buffer
proc leaf_latency {} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [expr {[[$inst getMaster] isBlock] ? [$inst findITerm clk] : [$inst findITerm CLK]}]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        while {[string match clock_pad_* [$leaf getName]]} {
            set leaf [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        }
        if {![regexp {^(clock_(leaf|macro)_\d+)_buffer$} [$leaf getName] -> leaf]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set late [dict get [::clock_arrival::edges $vertex rise max] {clk ss rise}]
        set early [dict get [::clock_arrival::edges $vertex rise min] {clk ss rise}]
        dict lappend sums $leaf [expr {0.5e12 * ($late + $early)}]
    }
    dict map {leaf values} $sums {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
}

set pads 0
proc pad {iterm count} {
    global block pads
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        $iterm disconnect
        set inst [odb::dbInst_create $block $master clock_pad_[incr pads]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set output [odb::dbNet_create $block clock_pad_${pads}_out]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        $iterm connect $output
    }
}

# balance
# The latest leaf sets the target and gets nothing. An early region is first
# delayed after its own branch driver, which loads no other region, then every
# leaf that still lies more than the window below the target is padded at its
# input toward the window's middle, never past it, so that no padded leaf
# becomes the latest. A pad is about 28 ps on the tree.
set unit 28.0
set window 40.0
foreach pass {1 2 3} {
    set latency [leaf_latency]
    set target [tcl::mathfunc::max {*}[dict values $latency]]
    global_route -start_incremental
    set added 0
    if {$pass == 1} {
        for {set region 0} {$region < $region_count} {incr region} {
            set latest 0.0
            dict for {leaf mean} $latency {
                if {[dict get $leaf_region $leaf] == $region} {
                    set latest [expr {max($latest, $mean)}]
                }
            }
            set count [expr {int(($target - $latest) / $unit)}]
            if {$count > 0} {
                pad [[$block findInst clock_trunk_${region}_1_buffer] findITerm A] $count
                incr added $count
                dict for {leaf mean} $latency {
                    if {[dict get $leaf_region $leaf] == $region} {
                        dict set latency $leaf [expr {$mean + $count * $unit}]
                    }
                }
            }
        }
    }
    dict for {leaf mean} $latency {
        if {$target - $mean <= $window} {
            continue
        }
        set count [expr {int(($target - 0.5 * $window - $mean) / $unit)}]
        if {$count < 1} {
            continue
        }
        pad [[$block findInst ${leaf}_buffer] findITerm A] $count
        incr added $count
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set values [dict values $latency]
    puts [format "balance pass %d: leaf means %.1f to %.1f ps before (latest %s), %d pad buffers" $pass \
        [tcl::mathfunc::min {*}$values] $target [lindex [lsort -real -decreasing -stride 2 -index 1 $latency] 0] $added]
}
set latency [leaf_latency]
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $latency] 0]
puts [format "balanced: leaf means %.1f to %.1f ps (latest %s)" [tcl::mathfunc::min {*}[dict values $latency]] \
    [tcl::mathfunc::max {*}[dict values $latency]] $latest]

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# constraints again, now against the tree
# The estimate comes first, with the clocks propagated, since the port
# budgets count from the register that the clock arrivals on these wires
# pick.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/port_reference.tcl
check_port_reference cts
proc slack_line {corner} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
        [expr {1e12 * [sta::worst_slack_scene $corner min]}]
}
foreach corner {ss ff} {
    puts "before repair, [slack_line $corner]"
}

# timing repair at both corners
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
set report [open $build/reports/7_cts.rpt w]
puts $report "7_cts, placement parasitics, clock propagated"
foreach corner {ss ff} {
    puts $report [slack_line $corner]
}
close $report
report_design_area

write_db $build/7_cts.odb
