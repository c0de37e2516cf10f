if {![info exists build]} {
    set build $::env(TPS_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/$input.odb
read_sdc [expr {[info exists sdc] ? $sdc : "constraints/flow.sdc"}]
source $platform/setRC.tcl
set_dont_use $::env(TPS_DONT_USE)

# clk-domain flops that become scan flops, with their SDFH master
# DFFHQN and SDFH share the QN output, so the swap keeps every polarity. The
# reset synchronizer and the TAP are left out by their clear pins and tck,
# the spare flops by name.
proc scan_candidates {} {
    set found {}
    foreach register [all_registers -clock [get_clocks clk] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            lappend found $inst [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
    }
    return $found
}

proc area_um2 {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
