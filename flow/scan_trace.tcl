# A chain runs from scan_in[i] through the SI pins of SDFH flops (out on QN) and
# the D pins of DLL lockup latches (out on Q), buffers and inverters between,
# to scan_out[i]. Stitching places DLLx1 latches, and repair may size them up.
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found flop $inst
            } elseif {[string match DLLx*_ASAP7_* $master] && $pin eq "D"} {
                lappend found latch $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# chain i as kinds and instances from scan_in[i] on, and the reason the trace
# stopped short of scan_out[i], empty for a complete chain
proc trace_chain {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set path {}
    if {$port eq "NULL"} {
        return [list $path "no scan_in\[$chain\] port"]
    }
    if {$net eq "NULL"} {
        return [list $path "scan_in\[$chain\] is unconnected"]
    }
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 2} {
            return [list $path [expr {[llength $sinks] ? "[$net getName] forks to [expr {[llength $sinks] / 2}] scan pins" \
                : "[$net getName] reaches no scan pin or scan_out"}]]
        }
        lassign $sinks kind target
        if {$kind eq "port"} {
            return [list $path [expr {$target eq "scan_out\[$chain\]" ? "" : "ends at $target"}]]
        }
        if {[lsearch -exact $path $target] >= 0} {
            return [list $path "loops back to [$target getName]"]
        }
        lappend path $kind $target
        set net [[$target findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        if {$net eq "NULL"} {
            return [list $path "[$target getName] drives nothing"]
        }
    }
}

# the clock-gate output or free clock above a clock pin, through clock buffers
proc subtree {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$buffer getMaster] getName]]} {
            break
        }
        set net [[$buffer findITerm A] getNet]
    }
    expr {$net eq "NULL" ? "unclocked" : [$net getName]}
}
