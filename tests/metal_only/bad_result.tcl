# A result that a metal-only change must never give, for the metal-only
# check to fail on: TPS_BAD_CASE=moved shifts one spare inverter by one site,
# and added places a new inverter beside it. The spare is used because it is
# free, so the netlist stays whole in both cases.
set base $::env(TPS_BUILD)
set out $::env(TPS_BAD_BUILD)
set case $::env(TPS_BAD_CASE)
read_db $base/10_eco.odb
set block [ord::get_db_block]
set spare [$block findInst spare_00_inv_0]
if {$spare eq "NULL"} {
    error "bad result: no spare_00_inv_0 in $base/10_eco.odb"
}
lassign [$spare getLocation] x y
set site [[[$spare getMaster] getSite] getWidth]
switch $case {
    moved {
        $spare setPlacementStatus PLACED
        $spare setLocation [expr {$x + $site}] $y
        $spare setPlacementStatus FIRM
        puts "bad result: spare_00_inv_0 moved from ($x $y) to ([expr {$x + $site}] $y)"
    }
    added {
        set master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
        set inst [odb::dbInst_create $block $master bad_added_inv]
        $inst setOrient [$spare getOrient]
        $inst setLocation [expr {$x + 4 * $site}] $y
        $inst setPlacementStatus FIRM
        puts "bad result: bad_added_inv placed at ([expr {$x + 4 * $site}] $y)"
    }
    default {
        error "bad result: TPS_BAD_CASE is moved or added, not $case"
    }
}
file mkdir $out
write_db $out/11_metal.odb
write_def $out/11_metal.def
