set build $::env(TPS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(TPS_STAGE)] ? $::env(TPS_STAGE) : "10_eco"}]
set corner [expr {[info exists ::env(TPS_CORNER)] ? $::env(TPS_CORNER) : ""}]
if {$corner ni {ss ff}} {
    error "TPS_CORNER must be ss or ff"
}

# one corner per session
# With both corners loaded, write_timing_model gives the fast view the slow
# corner's delays.
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[string toupper $corner]_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/$input.odb
read_sdc constraints/views.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# clock tree delays go into the model once the tree is built (stage 7 on)
if {![regexp {^(\d+)_} $input -> stage_number]} {
    error "views: stage $input has no number"
}
if {$stage_number >= 7} {
    set_propagated_clock [all_clocks]
    puts "views: clocks propagated on $input"
} else {
    puts "views: ideal clocks on $input, before the tree, not for hand-off"
}

# extracted parasitics
# TPS_SPEF=none falls back to placement estimates, for trials on unrouted
# databases only.
set spef [expr {[info exists ::env(TPS_SPEF)] ? $::env(TPS_SPEF) : "$build/$input.spef"}]
if {$spef eq "none"} {
    puts "views: placement parasitics, not for hand-off"
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $spef
}

# every driver with a load annotated
# A stale or partial SPEF leaves nets without wire and the model too fast.
# Unused input ports and the clock tree's dummy loads drive nothing and carry
# no wire, so they are let through.
if {$spef ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] "\n"]
    if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
        error "no parasitic annotation summary: [lindex $annotation 0]"
    }
    set missing {}
    foreach name [lrange $annotation 1 $count] {
        set name [string trim $name]
        set slash [string last / $name]
        if {$slash < 0} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                lappend missing $name
                continue
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {![regexp {^Found 0 partially unannotated drivers} [lindex $annotation [expr {$count + 1}]]]} {
        lappend missing "partly annotated drivers: [lindex $annotation [expr {$count + 1}]]"
    }
    if {[llength $missing]} {
        error "[llength $missing] drivers without parasitics in $spef, first [lrange $missing 0 4]"
    }
    puts "views: $spef annotates every driver with a load, [expr {$count - [llength $missing]}] drivers without a load aside"
}

set views $build/views
file mkdir $views

# timing model
write_timing_model -library_name tps_$corner -cell_name tps $views/tps_$corner.lib

# abstract and netlist
# Neither depends on the corner, so they are written with the slow view only.
# The netlist leaves out the fill, decap and tap cells, which have no function.
if {$corner eq "ss"} {
    write_abstract_lef $views/tps.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/tps.v
}
