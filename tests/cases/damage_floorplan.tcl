# Damaged floorplan for the floorplan check
# Each edit breaks one rule that scripts/check_floorplan.tcl must catch.
read_db $::env(FLOW_OUT)/3_3_placed.odb
set block [ord::get_db_block]

proc find_one {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "nothing matches $pattern"
}

proc pad_of {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
}

# Turn an error macro pins down
set macro [find_one {*u_err\[2\]*u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
puts "damage: [$macro getName] turned to R0"

# Put a cell inside a macro halo
set box [[find_one {*u_ff\[0\]*u_macro}] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        $inst setLocation [$box xMin] [expr {[$box yMin] - 4000}]
        puts "damage: [$inst getName] moved into the halo of u_ff\[0\]"
        break
    }
}

# Swap a north pad with a west pad
set north [pad_of tdo]
set west [pad_of "ilink_data\\\[0\\\]"]
set north_place [list [$north getLocation] [$north getOrient]]
set west_place [list [$west getLocation] [$west getOrient]]
foreach {pad place} [list $north $west_place $west $north_place] {
    $pad setPlacementStatus PLACED
    $pad setOrient [lindex $place 1]
    $pad setLocation {*}[lindex $place 0]
}
puts "damage: pads of tdo and ilink_data\[0\] swapped"

# Remove the bond pad of ilink_data[3]
odb::dbInst_destroy [$block findInst {IO_BOND_g_ilink_pads\[3\].u_pad_ilink_data}]
puts "damage: bond pad of ilink_data\[3\] removed"

# Feed chain 0's retiming register from its scan input in capture too, which makes it an ordinary register
# ahead of the falling-edge head
set retime [$block findInst scan_retime0]
if {$retime eq "NULL"} {
    error "damage: no retiming register scan_retime0"
}
[$retime findITerm D] disconnect
[$retime findITerm D] connect [[$retime findITerm SCD] getNet]
puts "damage: scan_retime0 takes its scan input in capture"

# Cut chain 3 from its scan output pad
set c2p [[pad_of "scan_out\\\[3\\\]"] findITerm c2p]
$c2p disconnect
puts "damage: scan_out\[3\] disconnected"

# Leave a cell without supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match sg13g2_inv_1 [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "damage: [$inst getName] left without VDD"
        break
    }
}

# Add 7,000 delay cells, which lifts the utilization over its band
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set core [$block getCoreArea]
for {set index 1} {$index <= 7000} {incr index} {
    set inst [odb::dbInst_create $block $delay damage_fill$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "damage: 7000 delay cells added"

write_db $::env(FLOW_OUT)/damaged.odb
