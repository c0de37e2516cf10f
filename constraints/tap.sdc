create_clock -name clk -period 1111 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TAP access in functional mode
# The BIST selects are left free here, unlike in func and mbist. A select
# changes at the start and end of every memory test while the macros are
# clocked, so its own paths into the wrappers are timed in this mode, beside
# the tck domain and both crossings.
#
# The instruction and TEST_MODE registers load on the falling edge of tck, in
# Update-IR and Update-DR, as IEEE 1149.1 requires, so the paths from the
# shift registers and the controller into them are half-period paths. tck is
# defined with both edges and no exception covers them, so they are timed
# like any other tck path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/tps_interface.sdc
