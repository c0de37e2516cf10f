set build $::env(TPS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(TPS_STAGE)] ? $::env(TPS_STAGE) : "10_eco"}]
set package $::env(TPS_PACKAGE)
set trial [expr {[info exists ::env(TPS_SPEF)] && $::env(TPS_SPEF) eq "none"}]

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/$input.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Names are written as the netlist and the SDC give them, without the
# database's escapes.
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

# the views against the database: outline and pins of the abstract, pins of
# both timing models
set ports [lsort [lmap bterm [$block getBTerms] {plain [$bterm getName]}]]
set stream [open $package/tps.lef]
set lef [read $stream]
close $stream
set die [$block getDieArea]
set size [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {![regexp {\nMACRO tps\n} $lef] || ![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]
        || [format "%.2f x %.2f" $width $height] ne $size} {
    error "the abstract is not of tps at $size um"
}
set lef_pins [lsort [lmap {match name} [regexp -all -inline {\n  PIN (\S+)} $lef] {set name}]]
if {$lef_pins ne $ports} {
    error "the abstract has [llength $lef_pins] pins, the database [llength $ports]"
}
foreach corner {ss ff} {
    set stream [open $package/lib/tps_$corner.lib]
    set liberty [read $stream]
    close $stream
    set lib_pins [lsort [lmap {match name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $liberty] {set name}]]
    if {![regexp {\n\s*cell \("tps"\)} $liberty] || $lib_pins ne $ports} {
        error "the $corner timing model has [llength $lib_pins] pins, the database [llength $ports]"
    }
}
puts "handoff: abstract $size um and timing models with [llength $ports] pins, as in $input"

# netlists, with and without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir $package/netlist
write_verilog $package/netlist/tps_physical.v
write_verilog -remove_cells $physical $package/netlist/tps.v

# placement parasitics stand in for the extracted ones in a trial, written
# once so that every later session reads the same wires
if {$trial} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $package/tps.spef
    puts "handoff: placement parasitics in $package/tps.spef, trial only"
}

# scan chain order
source flow/scan_trace.tcl

proc centre {inst} {
    global dbu die
    set box [$inst getBBox]
    format "%9.3f %9.3f" [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}] \
        [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
}

set broken 0
set lines {}
set summary {}
set flop_total 0
set latch_total 0
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [trace_chain $block $chain] path trouble
    if {$trouble ne ""} {
        incr broken
        puts "FAIL chain $chain: $trouble"
        continue
    }
    set flops 0
    set latches 0
    lappend lines [format "%5d %8s  %-6s %-70s %9s %9s" $chain - in "scan_in\[$chain\]" - -]
    foreach {kind inst} $path {
        if {$kind eq "flop"} {
            lappend lines [format "%5d %8d  %-6s %-70s %s" $chain [incr flops] flop [plain [$inst getName]] [centre $inst]]
        } else {
            incr latches
            lappend lines [format "%5d %8s  %-6s %-70s %s" $chain - latch [plain [$inst getName]] [centre $inst]]
        }
    }
    lappend lines [format "%5d %8s  %-6s %-70s %9s %9s" $chain - out "scan_out\[$chain\]" - -]
    lappend summary "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $flops flops, $latches lockup latches"
    incr flop_total $flops
    incr latch_total $latches
}
if {$broken} {
    error "$broken of 16 chains not traced from scan_in to their own scan_out"
}

set report [open $package/scan_chains.txt w]
puts $report "tps scan chains of $input: 16 chains, $flop_total flops, $latch_total lockup latches"
puts $report "Shift runs with test_mode and scan_en at 1. Position 1 is the flop next to scan_in, and a lockup"
puts $report "latch stands between the flops around it. Locations are cell centres in um from the lower left corner."
puts $report ""
foreach line $summary {
    puts $report $line
}
puts $report ""
puts $report [format "%5s %8s  %-6s %-70s %9s %9s" chain position kind name x_um y_um]
foreach line $lines {
    puts $report $line
}
close $report
puts "handoff: 16 chains, $flop_total flops, $latch_total lockup latches"

# spare cells
# A spare is free while every input sits on its cluster's tie nets and its
# output is open.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> cluster function]} {
        lappend spares [list $cluster $function $inst]
    }
}
if {![llength $spares]} {
    error "no spare cells in $input"
}
set free 0
set lines {}
foreach spare [lsort -index 0 [lsort -index 1 $spares]] {
    lassign $spare cluster function inst
    set state [expr {[string match tie* $function] ? "tie" : "free"}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || $state eq "tie"} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)\$" [$net getName]])} {
            set state used
        } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            set state used
        }
    }
    if {$state eq "free"} {
        incr free
    }
    lappend lines [format "%7s  %-24s %-24s %s  %-4s  %s" $cluster [$inst getName] [[$inst getMaster] getName] \
        [centre $inst] [$inst getOrient] $state]
}
set clusters [llength [lsort -unique [lmap spare $spares {lindex $spare 0}]]]
set report [open $package/spare_cells.txt w]
puts $report "tps spare cells of $input: [llength $spares] cells in $clusters clusters, $free spare gates and flops free"
puts $report "Inputs are tied to the cluster's tie cells (nets spare_NN_low and spare_NN_high), flop clocks are on clk and outputs are open."
puts $report "A used spare is one that an ECO has connected. Locations are cell centres in um from the lower left corner."
puts $report ""
puts $report [format "%7s  %-24s %-24s %9s %9s  %-4s  %s" cluster name master x_um y_um orient state]
foreach line $lines {
    puts $report $line
}
close $report
puts "handoff: [llength $spares] spare cells in $clusters clusters, $free free"
