set input 2_floorplan
source flow/tps_open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spare cells untouchable from here on
# global_connect skips dont_touch instances, so the mark waits until their
# supplies are connected.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# rails and straps
# Each pair puts VSS half a pitch from VDD. M5 straps every 5.4 um keep every
# rail segment beside a macro within a few um of a via stack; at 10.8 um a
# row that ends at a halo fed from one side only and dropped 17 mV. M8 and M9
# form a 10 um mesh whose straps pass over every bump site, which the
# specification's power grid section places on a pattern centred on the
# block: VSS straps sit at the offset, VDD 5 um further.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.88 -spacing 5.152 -offset 2.72
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 12.8 -spacing 5.856 -offset 3.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10 -spacing 3.4 -offset 1.62
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10 -spacing 3.4 -offset 7.26

# pdngen stacks V6 and V8 cuts closer than the DRC deck allows, so their
# pitch is given
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M5 straps cross the macros and drop onto their M4 supply stripes
# The macro grid has no halo: with one, the core grid dropped every via stack
# on the rail that lies on the halo's edge, and that rail then fed a whole row
# from its far ends (33 mV on VSS).
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
