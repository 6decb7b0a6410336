# Broken supplies for the flow's supply check
source flow/load.tcl
source flow/checks.tcl
read_db $out_dir/3_3_placed.odb
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*u_ff\[0\]*} [string map {\\ {}} [$inst getName]]]} {
        set macro $inst
    }
}

if {$::env(DAMAGE) eq "pin"} {
    # Take a macro's array supply pin off its net
    [$macro findITerm VDDARRAY!] disconnect
    puts "damage: [$macro getName]/VDDARRAY! on no net"
} else {
    # Remove the VDD straps and vias of the macro grid over u_ff[0], leaving its pins unreached
    set box [$macro getBBox]
    set margin [expr {15 * [$block getDbUnitsPerMicron]}]
    set removed 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape xMin] >= [$box xMin] - $margin && [$shape xMax] <= [$box xMax] + $margin &&
                [$shape yMin] >= [$box yMin] - $margin && [$shape yMax] <= [$box yMax] + $margin} {
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
    puts "damage: $removed VDD grid shapes over [$macro getName] removed"
}

check_supplies
