set input 1_synth
source flow/tps_open.tcl
set block [ord::get_db_block]

# area at the floorplan, scan flops at their scan size
set scan_size {}
foreach {inst master} [scan_candidates] {
    dict set scan_size [$inst getName] $master
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        lappend macros $inst
    } elseif {[dict exists $scan_size $name]} {
        set cell_area [expr {$cell_area + [area_um2 [dict get $scan_size $name]]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}

# outline
# the die is 3:2 with a 2.16 um margin round the core
set grid_x 0.432
set grid_y 2.16
set utilization 0.54
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6 * (4 * $margin ** 2 - $core_area))) / 3}]
set die_height [expr {$grid_y * round($die_height / $grid_y)}]
set die_width [expr {$grid_x * round(1.5 * $die_height / $grid_x)}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# macros by name
set coef {}
set bank {}
foreach inst $macros {
    if {[regexp {u_coef_([abc])\.} [$inst getName] -> letter]} {
        dict set coef $letter $inst
    } elseif {[regexp {u_bank([0-7])\.} [$inst getName] -> number]} {
        dict set bank $number $inst
    }
}
if {[dict size $coef] != 3 || [dict size $bank] != 8} {
    error "expected 3 coefficient and 8 bank macros, found [dict keys $coef] and [dict keys $bank]"
}
set master [[lindex $macros 0] getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel 10.0
set halo 2.16

proc snap {value grid {direction ceil}} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$grid * $steps}
}

# The pins lie on the west edge in R0. MY turns them east, so a column in MY
# faces the next column in R0 across a shared channel, and the backs of the
# two pairs abut.
proc place_column {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# banks: two rows of four in the east half, group 0 on top, pixel p in column p
# The east band keeps 14 um of rows for the shader read register beside the
# halo. The north band holds the return register and buffer.
set east_band [expr {14 + $halo}]
set north_band 18.0
set column_x {0}
foreach step [list [expr {$macro_width + $channel}] $macro_width [expr {$macro_width + $channel}]] {
    lappend column_x [snap [expr {[lindex $column_x end] + $step}] $grid_x]
}
set bank_left [snap [expr {$core_right - $east_band - [lindex $column_x end] - $macro_width}] $grid_x floor]
set top_y [snap [expr {$core_top - $north_band - $macro_height}] $grid_y floor]
set bottom_y [expr {$top_y - [snap $macro_height $grid_y]}]
for {set pixel 0} {$pixel < 4} {incr pixel} {
    set orientation [expr {$pixel % 2 ? "R0" : "MY"}]
    set x [expr {$bank_left + [lindex $column_x $pixel]}]
    place_column [dict get $bank $pixel] $x $top_y $orientation
    place_column [dict get $bank [expr {$pixel + 4}]] $x $bottom_y $orientation
}

# coefficient SRAMs on the south edge, centred in the west half: a facing pair,
# then one whose pins face east into the core
set row_width [expr {3 * $macro_width + $channel}]
set coef_left [snap [expr {$core_left + ($core_width / 2 - $row_width) / 2}] $grid_x]
set x $coef_left
place_column [dict get $coef a] $x $core_bottom MY
set x [snap [expr {$x + $macro_width + $channel}] $grid_x]
place_column [dict get $coef b] $x $core_bottom R0
set x [snap [expr {$x + $macro_width}] $grid_x]
place_column [dict get $coef c] $x $core_bottom MY
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# rows and taps
# Rows shorter than 14 um get no tap, so they are cut away along with the
# rows inside the pin channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# pins by interface
place_pin -pin_name clk -layer M5 -location [list 3.0 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list 4.0 0] -force_to_die_boundary
source flow/pin_sides.tcl
place_pins -hor_layers M4 -ver_layers M5

# one tie cell per tied pin
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

source flow/spare_cells.tcl
puts [format "floorplan: utilization %.1f%% with the spare cells" \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_width / $core_height}]]

write_db $build/2_floorplan.odb
