# The routed database with every inverter on the tck tree that drives clock
# pins set back to the drive that synthesis gave it (INVx1_ASAP7_75t_R),
# written as the stage 10_eco_tck_x1. Wires and parasitics stay as routed.
set build $::env(TPS_BUILD)
read_db $build/10_eco.odb
set block [ord::get_db_block]
set count 0
set nets [list [[$block findBTerm tck] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match INV* $master]} {
            $inst swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
            puts "[$inst getName]: $master to INVx1_ASAP7_75t_R"
            incr count
        }
    }
}
if {$count == 0} {
    error "no inverter on the tck tree"
}
write_db $build/10_eco_tck_x1.odb
