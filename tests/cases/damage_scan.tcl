# Damaged scan chains for the scan definition and the floorplan check
#
# DAMAGE=cut takes the scan input off the last flip-flop of chain 5, so the chain no longer reaches scan_out[5]
# and that flip-flop is on no chain. DAMAGE=tail ties the reset of the last flip-flop of chain 2 high, so
# scan_out[2] would stay unknown after reset.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a bus bit's port, named plainly in the final database and escaped before it
proc port_bit {bus bit} {
    set bterm [$::block findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm "$bus\\\[$bit\\\]"]
    }
    return $bterm
}

# Find the flip-flop that drives a scan output, through buffers
proc tail_of {chain} {
    foreach iterm [[[port_bit scan_out $chain] getNet] getITerms] {
        set c2p [[$iterm getInst] findITerm c2p]
        if {$c2p ne "NULL"} {
            set net [$c2p getNet]
        }
    }
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

if {$::env(DAMAGE) eq "cut"} {
    set inst [tail_of 5]
    [$inst findITerm SCD] disconnect
    puts "damage: [$inst getName] has no scan input"
} else {
    set inst [tail_of 2]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] damage_tail_tie]
    set net [odb::dbNet_create $block damage_tail_high]
    [$tie findITerm L_HI] connect $net
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect $net
    $tie setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $tie setPlacementStatus PLACED
    puts "damage: [$inst getName] reset tied high"
}
global_connect
write_db $::env(DAMAGED_DB)
