# spare cell clusters
# Sourced by the floorplan stage once rows, taps and tie cells exist, so that
# the spares are fixed before placement and every later repair. The power
# grid stage marks them dont_touch once their supplies are connected. The mix,
# the grid and the distance bound are derived in the specification's spare
# cells section.
set spare_vt L
set spare_mix {
    INVx1 inv 2
    NAND2x1 nand2 2
    NOR2x1 nor2 2
    AO21x1 ao21 1
    AO22x1 ao22 1
    OA21x2 oa21 1
    OA22x2 oa22 1
    BUFx2 buf2 1
    BUFx4 buf4 1
    DFFHQNx1 flop 1
    DFFASRHQNx1 flop_reset 1
}
set spare_pitch 21.6
set spare_reach 10.8

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# free row segments, less every placed instance
# Each row keeps a sorted list of free intervals in dbu.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
}

proc take_interval {free low high} {
    set result {}
    foreach interval $free {
        lassign $interval start end
        if {$high <= $start || $low >= $end} {
            lappend result $interval
            continue
        }
        if {$low > $start} {
            lappend result [list $start $low]
        }
        if {$high < $end} {
            lappend result [list $high $end]
        }
    }
    return $result
}

proc occupy {box} {
    global rows
    set updated {}
    foreach entry $rows {
        lassign $entry row bottom top free
        if {[$box yMin] < $top && [$box yMax] > $bottom} {
            set free [take_interval $free [$box xMin] [$box xMax]]
        }
        lappend updated [list $row $bottom $top $free]
    }
    set rows $updated
}

foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        occupy [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    occupy [$blockage getBBox]
}

# nearest free, site-aligned spot on any row for a cell of the given width
proc nearest_spot {x y width} {
    global rows
    set best {}
    set best_cost inf
    foreach entry $rows {
        lassign $entry row bottom top free
        set dy [expr {abs(($bottom + $top) / 2 - $y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        foreach interval $free {
            lassign $interval start end
            set first [expr {$origin + $site * int(ceil(double($start - $origin) / $site))}]
            set last [expr {$origin + $site * int(floor(double($end - $width - $origin) / $site))}]
            if {$last < $first} {
                continue
            }
            set wanted [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
            set left [expr {min(max($wanted, $first), $last)}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $left $bottom]
            }
        }
    }
    return [list $best $best_cost]
}

# cluster sites on a grid over the core
# A site over a macro or its halo moves to the nearest row when one lies
# within the reach, and is dropped otherwise.
set span_x [expr {[$core xMax] - [$core xMin]}]
set span_y [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(round($span_x / $dbu / $spare_pitch))}]
set lines [expr {int(round($span_y / $dbu / $spare_pitch))}]
set reach [expr {round($spare_reach * $dbu)}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $span_x / $columns)}]
        set y [expr {[$core yMin] + round(($line + 0.5) * $span_y / $lines)}]
        lassign [nearest_spot $x $y [expr {round(2.0 * $dbu)}]] spot cost
        if {[llength $spot] && $cost <= $reach} {
            lappend sites [list $x $y]
        }
    }
}

# clusters
# Every input is tied through the cluster's own tie cells, so that an ECO
# frees a pin by cutting its tie wire in metal. Outputs are left open. The
# flops take clk, since a register without a clock fails the timer's setup
# check, and the tree then balances them like any other sink.
set clock_net [[$block findBTerm clk] getNet]
set low_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
set high_master [$db findMaster TIEHIx1_ASAP7_75t_$spare_vt]
set spare_cells {}
set spare_area 0.0
set number 0
foreach site $sites {
    lassign $site x y
    set prefix [format "spare_%02d" $number]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set members [list [list $low_master tielo] [list $high_master tiehi]]
    foreach {cell function count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$count > 1 ? "${function}_$index" : $function}]
            lappend members [list [$db findMaster ${cell}_ASAP7_75t_$spare_vt] $name]
        }
    }
    foreach member $members {
        lassign $member master function
        set inst [odb::dbInst_create $block $master ${prefix}_$function]
        lassign [nearest_spot $x $y [$master getWidth]] spot cost
        if {![llength $spot]} {
            error "spare cells: no room for ${prefix}_$function"
        }
        lassign $spot row left bottom
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        occupy [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin [$mterm getName]
            if {$pin eq "L"} {
                $iterm connect $low
            } elseif {$pin eq "H"} {
                $iterm connect $high
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$pin in {RESETN SETN} ? $high : $low}]
            }
        }
        lappend spare_cells $inst
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr number
}

# farthest row point from its nearest cluster, sampled every micron
set centres {}
foreach site $sites {
    lassign $site x y
    lappend centres [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set farthest 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    for {set x [expr {double([$box xMin]) / $dbu}]} {$x <= double([$box xMax]) / $dbu} {set x [expr {$x + 1.0}]} {
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
}
puts [format "spare cells: %d clusters of %d cells, %d cells, %.1f um2, farthest row point %.1f um from a cluster" \
    [llength $sites] [expr {[llength $spare_cells] / max(1, [llength $sites])}] [llength $spare_cells] $spare_area $farthest]
