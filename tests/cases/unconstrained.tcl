# Output port that the constraints do not cover
source flow/load.tcl
read_db $out_dir/3_2_stitched.odb
set block [ord::get_db_block]

# Copy stat_fault's register to a new port, as a status bit added to the RTL without a budget would be
foreach iterm [[[$block findBTerm stat_fault] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadOut30mA"} {
        set register_net [[[$iterm getInst] findITerm c2p] getNet]
    }
}
set port [odb::dbBTerm_create $register_net stat_spare]
$port setIoType OUTPUT
puts "damage: port stat_spare added on [$register_net getName]"

write_db $out_dir/unconstrained.odb
