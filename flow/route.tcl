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
read_db $build/7_cts.odb
source $platform/setRC.tcl
set_dont_use $::env(TPS_DONT_USE)

# hold buffers
# The platform bars every xp67 cell, the hold buffers among them, and the
# SRAM inputs need about 50 ps of hold each.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

proc slack_line {corner} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
        [expr {1e12 * [sta::worst_slack_scene $corner min]}]
}

# global route, before the constraints are read
source flow/clock_layers.tcl
mark_clock_routing $block
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/8_congestion.rpt -verbose
# The port budgets count from the register that the clock arrivals on these
# wires pick, so the constraints are read again once the estimate is made
# with the clocks defined and propagated.
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/port_reference.tcl
check_port_reference route
foreach corner {ss ff} {
    puts "global route, [slack_line $corner]"
}

# repair against the routed estimate, rerouting only what moved
# Slew is repaired as well: long scan and select nets exceeded the library's
# 320 ps at SS after routing in the first full run.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts "after repair, [slack_line $corner]"
}

repair_antennas
check_antennas

# detailed route
# Eight threads only when no other run shares the machine.
set_thread_count [expr {[info exists ::env(TPS_ROUTE_THREADS)] ? $::env(TPS_ROUTE_THREADS) : 4}]
detailed_route -output_drc $build/reports/8_route_drc.rpt -verbose 1
set_thread_count 4
write_db $build/8_route.odb

# fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/9_final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/9_final.spef
}
set report [open $build/reports/9_final.rpt w]
puts $report "9_final, extracted parasitics, clock propagated"
foreach corner {ss ff} {
    puts $report [slack_line $corner]
}
close $report
report_design_area
