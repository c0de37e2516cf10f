# TPS_CHECK_DB names another placed database, with 4_scan.odb beside it
set placed [expr {[info exists ::env(TPS_CHECK_DB)] ? $::env(TPS_CHECK_DB) : "$::env(TPS_BUILD)/5_place.odb"}]
set require_chains [expr {[info exists ::env(TPS_REQUIRE_CHAINS)] && $::env(TPS_REQUIRE_CHAINS)}]
set input [file rootname [file tail $placed]]
set build [file dirname $placed]
source flow/tps_open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name problems detail} {
    global passed failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL $name: [llength $problems] problems, $detail"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
    } else {
        incr passed
        puts "PASS $name: $detail"
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# utilization at the floorplan, from the scan netlist before placement
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db [file join $build 4_scan.odb]
set area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $area / $core_area}]
set problems {}
if {$utilization > 54.0 || $utilization < 53.0} {
    lappend problems [format "%.1f%% where 53%% to 54%% is planned" $utilization]
}
verdict utilization $problems [format "%.1f%% of %.0f um2 (cells at scan size and macros)" $utilization $core_area]

# outline: 3:2, long edge north
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set problems {}
if {abs($ratio - 1.5) > 0.02} {
    lappend problems [format "width over height %.3f" $ratio]
}
verdict outline $problems [format "die %.3f x %.3f um" $die_x1 $die_y1]

# macros placed, fixed, on the grid, pins on M4 tracks
set grid [[ord::get_db_tech] getManufacturingGrid]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [lindex [$tracks getGridY] 0]
set track_pitch [expr {[lindex [$tracks getGridY] 1] - $track_y}]
set problems {}
if {[llength $macros] != 11} {
    lappend problems "[llength $macros] macros, 11 expected"
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {![overlap [box_um $box] $core] || [um [$box xMin]] < $core_x0 || [um [$box xMax]] > $core_x1
        || [um [$box yMin]] < $core_y0 || [um [$box yMax]] > $core_y1} {
        lappend problems "$name is outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [box_um $box] [box_um [$other getBBox]]]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
            if {($centre - $track_y) % $track_pitch} {
                lappend problems "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
                break
            }
        }
    }
}
verdict macros $problems "[llength $macros] fakeram_256x64 fixed inside the core"

# pin edges face a shared channel or open core, never a die edge or a macro's back
proc pin_edge {inst} {
    set sum_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set sum_x [expr {$sum_x + [um [[$iterm getBBox] xMin]]}]
            incr count
        }
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    expr {abs($sum_x / $count - $x0) < abs($sum_x / $count - $x1) ? "west" : "east"}
}
set problems {}
set channels 0
foreach inst $macros {
    set name [$inst getName]
    set edge [pin_edge $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set front [expr {$edge eq "west" ? [list [expr {$x0 - 15}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + 15}] $y1]}]
    set room [expr {$edge eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
    if {$room < 10} {
        lappend problems "$name faces the $edge edge [format %.1f $room] um away"
        continue
    }
    foreach other $macros {
        if {$other eq $inst || ![overlap $front [box_um [$other getBBox]]]} {
            continue
        }
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set gap [expr {$edge eq "west" ? $x0 - $ox1 : $ox0 - $x1}]
        if {[pin_edge $other] eq $edge} {
            lappend problems "$name faces the back of [$other getName]"
        } elseif {$gap < 8 || $gap > 12} {
            lappend problems "$name shares a [format %.1f $gap] um channel with [$other getName]"
        } else {
            incr channels
        }
    }
}
verdict orientation $problems "[expr {$channels / 2}] facing pairs, every pin edge clear of the die edges"

# keep-outs: no cell within the 2.16 um halo, no row under 14 um, none in a channel
set halo 2.15
set keepouts {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlap $box $keepout]} {
            lappend problems "[$inst getName] inside a macro halo"
            break
        }
    }
}
set rows 0
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    incr rows
    if {[lindex $box 2] - [lindex $box 0] < 14} {
        lappend problems "[$row getName] is [format %.2f [expr {[lindex $box 2] - [lindex $box 0]}]] um long"
    }
    foreach keepout $keepouts {
        if {[overlap $box $keepout]} {
            lappend problems "[$row getName] enters a macro halo"
            break
        }
    }
}
verdict keepouts $problems "$rows rows of 14 um or more, no cell within $halo um of a macro"

# pin sides by interface
set half [expr {($die_x0 + $die_x1) / 2}]
set problems {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set side [expr {$x0 <= $die_x0 + 0.1 ? "west" : $x1 >= $die_x1 - 0.1 ? "east" : $y0 <= $die_y0 + 0.1 ? "south" : $y1 >= $die_y1 - 0.1 ? "north" : "inside"}]
    switch -glob -- $name {
        rast_* { set wanted [expr {$side eq "west"}] }
        treq_* { set wanted [expr {$side eq "north" && $x1 <= $half}] }
        tret_* { set wanted [expr {$side eq "north" && $x0 >= $half}] }
        srel_* - srd_* { set wanted [expr {$side eq "east"}] }
        clk - rst_n { set wanted [expr {$side eq "south" && $x1 <= $die_x0 + 10}] }
        test_mode - scan_en - scan_in* - scan_out* - tck - tms - tdi - tdo - trst_n {
            set wanted [expr {$side eq "south"}]
        }
        default { set wanted 0 }
    }
    if {!$wanted} {
        lappend problems "$name on the $side side at [format {%.2f %.2f} $x0 $y0]"
    }
}
verdict pins $problems "$pins signal pins on their interface sides"

# routing layers: signals and their pins up to M7, supplies above
set top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $top} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top} {
            lappend problems "[$net getName] routed on [[$guide getLayer] getName]"
            break
        }
    }
}
if {[$block getMaxRoutingLayer] > $top} {
    lappend problems "the block allows routing up to level [$block getMaxRoutingLayer]"
}
verdict layers $problems "signal pins and routes on M7 or below"

# scan: every clk-domain flop but the reset synchronizer and the spares is a scan flop
set problems {}
set scan_flops {}
foreach register [all_registers -clock [get_clocks clk]] {
    set inst [sta::sta_to_db_inst $register]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {![[$inst getMaster] isBlock] && ![string match u_reset_sync.* [$inst getName]] && ![string match DLL* $master] &&
        ![string match spare_* [$inst getName]]} {
        lappend problems "[$inst getName] is $master"
    }
}
verdict scan $problems "[llength $scan_flops] clk-domain flops are SDFH"

# spare cells: whole clusters, fixed, supplied, tied and open, within reach of every row
set problems {}
set clusters {}
set centres {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> cluster function]} {
        continue
    }
    dict lappend clusters $cluster $function
    set box [$inst getBBox]
    dict lappend centres $cluster [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : ", not dont_touch"}]"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[$mterm getName] has no supply"
            }
            continue
        }
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [string match tie* $function]} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            if {$net ne [[$block findBTerm clk] getNet] && ($net eq "NULL" || ![string match clock_* [$net getName]])} {
                lappend problems "[$inst getName]/CLK is not on the clock"
            }
        } elseif {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)\$" [$net getName]])} {
            lappend problems "[$inst getName]/[$mterm getName] is not tied in its cluster"
        } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            lappend problems "[$inst getName]/[$mterm getName] drives [$net getName]"
        }
    }
}
set mix [lsort {ao21 ao22 buf2 buf4 flop flop_reset inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oa21 oa22 tiehi tielo}]
dict for {cluster functions} $clusters {
    if {[lsort $functions] ne $mix} {
        lappend problems "cluster $cluster holds [lsort $functions]"
    }
}
set farthest 0.0
set points [lmap {cluster list} $centres {
    list [expr {[tcl::mathop::+ {*}[lmap point $list {lindex $point 0}]] / [llength $list]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $list {lindex $point 1}]] / [llength $list]}]
}]
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
        set nearest inf
        foreach point $points {
            set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
}
set spare_reach 24.0
if {[dict size $clusters] < 40} {
    lappend problems "[dict size $clusters] clusters where at least 40 are planned"
}
if {$farthest > $spare_reach} {
    lappend problems [format "a row point lies %.1f um from the nearest cluster" $farthest]
}
verdict spares $problems [format "%d clusters of 16 cells, farthest row point %.1f um from a cluster centre, limit %.0f um" \
    [dict size $clusters] $farthest $spare_reach]

# chains from scan_in[i] to scan_out[i], through buffers and lockup latches
proc next_stage {net {depth 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [[$inst findITerm QN] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth == 16} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                set found [next_stage [$output getNet] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}
set lengths {}
set problems {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        lassign [next_stage $net] kind net
        if {$kind eq "flop"} {
            incr length
        } else {
            set end $net
            break
        }
    }
    lappend lengths $length
    if {$length && $end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at [expr {$end eq "" ? "no port" : $end}] after $length flops"
    }
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched == 0} {
    if {$require_chains} {
        incr failed
        puts "FAIL chains: not stitched yet"
    } else {
        puts "SKIP chains: not stitched yet"
    }
} else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        lappend problems "lengths $shortest to $longest"
    }
    if {$stitched != [llength $scan_flops]} {
        lappend problems "$stitched flops on chains, [llength $scan_flops] scan flops"
    }
    verdict chains $problems "16 chains of $shortest to $longest flops"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
