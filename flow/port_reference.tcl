# Port reference check
# constraints/tps_interface.sdc counts every port budget from the register
# that at_mean_arrival picks while the SDC is read, and sign-off reads its
# SDC after extraction. A stage that repairs or reports port paths must
# therefore read the SDC once its parasitics are loaded. An estimate differs
# with the clocks ideal and propagated, so a stage on estimates makes it
# with the clocks propagated and then reads the SDC. This check measures the
# reference again on the parasitics now loaded and stops the stage when the
# constraints in force count from another register.
proc port_reference_pins {} {
    set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] port_reference_[pid].sdc]
    write_sdc -no_timestamp $file
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    file delete $file
    set found {}
    foreach line $lines {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
                $line -> clock pin]} {
            dict lappend found $clock $pin
        }
    }
    return $found
}

proc check_port_reference {stage {clocks {clk tck}}} {
    set in_force [port_reference_pins]
    foreach clock $clocks {
        if {![dict exists $in_force $clock]} {
            error "$stage: no port delay counts from a $clock register, so the constraints were read before the clock tree"
        }
        set taken [lsort -unique [dict get $in_force $clock]]
        set now [at_mean_arrival $clock]
        set index [lsearch -exact $now -reference_pin]
        if {$index < 0} {
            error "$stage: no clock tree to measure the $clock port reference on"
        }
        set pin [sta::get_full_name [lindex $now [expr {$index + 1}]]]
        if {[llength $taken] != 1 || [lindex $taken 0] ne $pin} {
            error "$stage: the constraints count the $clock port budgets from [join $taken {, }], but on the loaded parasitics the reference is $pin: read the SDC after the parasitics"
        }
        puts "$stage: $clock port reference $pin, the same on the loaded parasitics"
    }
}
