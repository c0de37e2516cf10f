# clock nets for global routing
# Global routing puts a clock net on the lowest layers of its range, and marks
# every net of a clock that timing knows as a clock net. The trunk, the region
# nets and the nets from each clock gate and tap buffer to its leaves are the
# clock nets, on M6 and M7, and every other net of the tree is marked as a
# signal. The nets from the SRAMs' own buffers to their clock pins carry the
# clock mark too, but global routing keeps any net that drives a clock pin on
# the signal layers, so they run on the lower layers. The router must
# therefore run before the constraints are read.
proc mark_clock_routing {block} {
    foreach net [$block getNets] {
        set upper [expr {[string match clock_trunk_* [$net getName]] || [$net getName] eq "clk"}]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_tap_* [$inst getName]]
                    || [string match clock_macro_* [$inst getName]]} {
                set upper 1
            }
        }
        if {$upper} {
            $net setSigType CLOCK
        } elseif {[$net getSigType] eq "CLOCK"} {
            $net setSigType SIGNAL
        }
    }
    set_routing_layers -signal M2-M7 -clock M6-M7
}
