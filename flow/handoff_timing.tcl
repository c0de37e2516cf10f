set build $::env(TPS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(TPS_STAGE)] ? $::env(TPS_STAGE) : "10_eco"}]
set package $::env(TPS_PACKAGE)
set mode $::env(TPS_MODE)
set corner $::env(TPS_CORNER)
set conditions [dict get {ss "SS, 0.63 V, 100 C" ff "FF, 0.77 V, 0 C"} $corner]
set trial [expr {[info exists ::env(TPS_SPEF)] && $::env(TPS_SPEF) eq "none"}]
set wires [expr {$trial ? "placement parasitics (trial, not for hand-off)" : "extracted parasitics"}]

# one corner per session
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[string toupper $corner]_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/$input.odb

# clk and tck have no common period, which the timer reports on every update,
# and their crossings are bounded by set_max_delay instead
suppress_message STA 1010

# The parasitics go in before the constraints, because the mode's SDC takes
# the mean clock arrival while it is read.
read_spef -corner $corner $package/tps.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# timing report
proc worst_ends {min_max} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 5 -endpoint_path_count 1] {
        lappend ends [list [get_property $path_end slack] [get_property $path_end endpoint]]
    }
    lrange [lsort -real -index 0 $ends] 0 4
}

source flow/handoff_figures.tcl
set figures [timing_figures]
file mkdir $package/timing
sta::redirect_file_begin $package/timing/${mode}_$corner.rpt
sta::report_line "tps, mode $mode, $conditions, $input with $wires"
sta::report_line "run $::env(TPS_RUN), commit $::env(TPS_COMMIT)"
sta::report_line ""
sta::report_line [format "%-6s %12s %12s %10s" check "WNS ps" "TNS ps" violating]
foreach {check min_max} {setup max hold min} {
    sta::report_line [format "%-6s %12.2f %12.2f %10d" $check [dict get $figures "$min_max worst"] \
        [dict get $figures "$min_max total"] [dict get $figures "$min_max violating"]]
}
sta::report_line ""
sta::report_line "[dict get $figures endpoints] endpoints, [dict get $figures {unconstrained endpoints}] unconstrained"
foreach {check min_max} {setup max hold min} {
    sta::report_line ""
    sta::report_line "five worst $check endpoints"
    foreach end [worst_ends $min_max] {
        report_checks -path_delay $min_max -to [lindex $end 1] -format full_clock_expanded -fields {slew cap fanout} -digits 2
    }
}
sta::redirect_file_end

# stand-alone constraints
# write_sdc keeps each port delay relative to the reference pin that the
# sign-off helper chose at the mean clock arrival of the port registers. The
# timer adds the clock arrival at that pin, late for -max and early for -min,
# and leaves it out under -ignore_clock_latency as it does latency, so a
# number added to the delay would not time the same. The arrival becomes
# instead the source latency of a virtual clock for the inputs and one for the
# outputs, whose early and late values are swapped because a setup check takes
# the early latency of the capture clock.
set raw $build/reports/handoff_${mode}_${corner}_raw.sdc
write_sdc -no_timestamp -digits 4 $raw

proc reference_latency {pin clock edge min_max} {
    set period [get_property [get_clocks $clock] period]
    set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2}]
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] $edge $min_max]
    if {$path eq "NULL"} {
        error "no $edge arrival of $clock at $pin"
    }
    set latency [expr {1e12 * [$path arrival] - $edge_time}]
    if {$latency < 0 || $latency >= $period} {
        error "$clock $edge arrives at $pin [format %.1f $latency] ps from its edge"
    }
    return $latency
}

set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
if {[lsearch -glob $lines "create_clock*-waveform*"] >= 0} {
    error "a clock with its own waveform, which the virtual clocks do not copy"
}

set references {}
set edges {}
foreach line $lines {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> clock options pin]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "port delays of $clock count from more than one reference pin"
        }
        dict set references $clock $pin
        dict set edges $clock [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}] 1
    }
}
if {[dict size $references] == 0} {
    error "no port delay counts from a reference pin, so the sign-off constraints have changed form"
}

# virtual clocks
set virtual {}
set arrivals {}
dict for {clock pin} $references {
    set period [get_property [get_clocks $clock] period]
    set uncertainties [lsearch -all -inline -regexp $lines "^set_clock_uncertainty (-setup|-hold) \[0-9.\]+ $clock\$"]
    foreach direction {input output} {
        set name ${clock}_${direction}_ports
        lappend virtual [format "create_clock -name %s -period %.4f" $name $period]
        foreach line $uncertainties {
            lappend virtual "[lrange $line 0 end-1] $name"
        }
        foreach edge [dict keys [dict get $edges $clock]] {
            foreach side {max min} {
                set latency [reference_latency $pin $clock $edge $side]
                set early_late [expr {($side eq "max") == ($direction eq "input") ? "late" : "early"}]
                lappend virtual [format "set_clock_latency -source -%s -%s %.4f \[get_clocks {%s}\]" $edge $early_late $latency $name]
                dict set arrivals "$clock $edge $side" $latency
            }
        }
    }
}

# Exceptions that name a clock name its virtual clocks as well, so that they
# still cover the port paths.
proc with_virtual {line clocks} {
    set result ""
    while {[regexp -indices {\[get_clocks \{([^\}]*)\}\]} $line whole names]} {
        set list {}
        foreach name [string range $line {*}$names] {
            lappend list $name
            if {$name in $clocks} {
                lappend list ${name}_input_ports ${name}_output_ports
            }
        }
        append result [string range $line 0 [expr {[lindex $whole 0] - 1}]] "\[get_clocks {$list}\]"
        set line [string range $line [expr {[lindex $whole 1] + 1}] end]
    }
    return $result$line
}

set sdc {}
set exception 0
set moved 0
foreach line $lines {
    if {[regexp {^#+$} $line] || $line eq "# Created by write_sdc"} {
        continue
    }
    if {[regexp {^set_(max|min)_delay|^set_false_path|^set_multicycle_path} $line]} {
        set exception 1
    }
    if {$exception} {
        lappend sdc [with_virtual $line [dict keys $references]]
        set exception [string match {*\\} $line]
        continue
    }
    if {[regexp {^set_timing_derate ((?:-(?:early|late|rise|fall|clock|data) )+)([0-9.]+)$} $line -> flags value]} {
        lappend sdc "set_timing_derate -cell_delay $flags$value" "set_timing_derate -net_delay $flags$value"
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*\])$} \
            $line -> command value clock options ports]} {
        if {!$moved} {
            lappend sdc {*}$virtual
        }
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        lappend sdc "$command $value -clock \[get_clocks {${clock}_${direction}_ports}\]$options $ports"
        incr moved
        continue
    }
    if {[regexp {reference_pin|latency_included|get_clocks} $line] && ![regexp {^set_propagated_clock \[get_clocks \{\w+\}\]$} $line]} {
        error "not made stand-alone: $line"
    }
    lappend sdc $line
}

file mkdir $package/sdc
set stream [open $package/sdc/tps_${mode}_$corner.sdc w]
puts $stream "# tps, mode $mode, $conditions only"
puts $stream "# written from the sign-off constraints of the mode on $input with $wires,"
puts $stream "# run $::env(TPS_RUN), commit $::env(TPS_COMMIT)"
puts $stream "# Port delays count from the mean clock arrival at the port registers, the"
puts $stream "# source latency of the virtual clocks *_input_ports and *_output_ports. The"
puts $stream "# outputs' early and late values are swapped, since a setup check takes the"
puts $stream "# early latency of the capture clock. The arrivals in this corner, in ps:"
dict for {key latency} $arrivals {
    puts $stream [format "#   %-16s %8.2f" $key $latency]
}
puts $stream "set_units -time ps -capacitance fF"
foreach line $sdc {
    puts $stream $line
}
close $stream
write_figures $figures $build/reports/handoff_${mode}_$corner.figures

# clock arcs of the views, for check_views.py
if {$mode eq "func"} {
    source flow/view_figures.tcl
    view_figures clk {treq_valid srd_rdata[0]} {tret_data[85] srd_addr[5]} $build/reports/handoff_views_$corner.txt
}

puts "handoff $mode $corner: $moved port delays on virtual clocks, report and constraints written"
