# Output link divider without reset for the four-state simulation
#
# The flip-flop that drives olink_clk toggles on every edge, so without its reset it never leaves the unknown
# start state, and the reset simulation must report olink_clk.
read_db $::env(SIM_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# walk back from the olink_clk pad through buffers to the divider
foreach iterm [[[$block findBTerm olink_clk] getNet] getITerms] {
    set c2p [[$iterm getInst] findITerm c2p]
    if {$c2p ne "NULL"} {
        set net [$c2p getNet]
    }
}
while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
}
if {[$driver findITerm RESET_B] eq "NULL"} {
    error "olink_clk is driven by [$driver getName], not a flip-flop with a reset"
}

# tie its reset high
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] damage_tie]
set high [odb::dbNet_create $block damage_high]
[$tie findITerm L_HI] connect $high
[$driver findITerm RESET_B] disconnect
[$driver findITerm RESET_B] connect $high
$tie setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
$tie setPlacementStatus PLACED
puts "damage: reset of [$driver getName] tied high"
write_db $::env(DAMAGED_DB)
