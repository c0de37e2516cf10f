# clock arcs of the timing views, from the sign-off timing
# The figures count from the clock's edge at its port, in ps and fF. They keep
# the derates, which the views leave out, so each carries the clock and data
# delay it is made of and the check allows a share of that sum.
proc view_figures {clock outputs inputs file} {
    set source [get_property [get_clocks $clock] sources]
    if {[llength $source] != 1 || ![$source is_top_level_port]} {
        error "view figures: $clock has no single port as its source"
    }
    set clock_vertex [lindex [$source vertices] 0]
    set related [get_full_name $source]
    set lines [list "units ps fF"]

    # clock to output
    foreach name $outputs {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "view figures: no output port $name"
        }
        set latest {}
        foreach transition {rise fall} {
            foreach path_end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port \
                    -path_delay max -group_path_count 20 -endpoint_path_count 20] {
                set path [$path_end path]
                if {[[[$path start_path] pin] is_top_level_port]} {
                    continue
                }
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> launch mark]} {
                    error "view figures: no launching clock in the path tag [$path tag]"
                }
                if {$launch ne $clock} {
                    continue
                }
                set key [list [expr {$mark eq "^" ? "rise" : "fall"}] $transition]
                if {![dict exists $latest $key] || [$path arrival] > [dict get $latest $key]} {
                    dict set latest $key [$path arrival]
                }
            }
        }
        if {![dict size $latest]} {
            error "view figures: no register on $clock drives $name"
        }
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        dict for {key arrival} $latest {
            lassign $key edge transition
            set edge_arrival [[sta::vertex_worst_arrival_path_rf $clock_vertex $edge max] arrival]
            set delay [expr {1e12 * ($arrival - $edge_arrival)}]
            lappend lines [format "output %s related %s edge %s transition %s delay %.3f path %.3f clock_slew %.3f load %.3f" \
                $name $related $edge $transition $delay $delay \
                [expr {1e12 * [$clock_vertex slew $edge max]}] [expr {1e15 * $load}]]
        }
    }

    # input constraints
    # The constraint is taken from the capture clock's arrival and the library
    # check and not from the required time, which leaves out the clock
    # uncertainty and the reconvergence credit of the port reference, as
    # write_timing_model does. Of all registers the input reaches, the largest
    # constraint counts, for hold as well.
    foreach name $inputs {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "view figures: no input port $name"
        }
        set port_vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set worst {}
        foreach transition {rise fall} {
            foreach {check min_max} {setup max hold min} {
                foreach path_end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                        -group_path_count 1000 -endpoint_path_count 1] {
                    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} {
                        continue
                    }
                    set path [$path_end path]
                    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                    set clock_path [$path_end target_clk_path]
                    set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
                    if {$check eq "setup"} {
                        set constraint [expr {$data - $latency + [$path_end margin]}]
                    } else {
                        set constraint [expr {$latency - $data + [$path_end margin]}]
                    }
                    set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set key [list $edge $transition $check]
                    if {![dict exists $worst $key] || $constraint > [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $constraint [expr {$latency + $data}]]
                    }
                }
            }
        }
        if {![dict size $worst]} {
            error "view figures: $name reaches no register on $clock"
        }
        dict for {key values} $worst {
            lassign $key edge transition check
            lassign $values constraint sum
            set side [expr {$check eq "setup" ? "max" : "min"}]
            set clock_side [expr {$check eq "setup" ? "min" : "max"}]
            lappend lines [format "input %s related %s edge %s transition %s %s %.3f path %.3f slew %.3f clock_slew %.3f" \
                $name $related $edge $transition $check [expr {1e12 * $constraint}] [expr {1e12 * $sum}] \
                [expr {1e12 * [$port_vertex slew $transition $side]}] \
                [expr {1e12 * [$clock_vertex slew $edge $clock_side]}]]
        }
    }

    set stream [open $file w]
    puts $stream [join $lines "\n"]
    close $stream
    return [expr {[llength $lines] - 1}]
}
