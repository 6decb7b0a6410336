# Damaged database for the measurements
# Each edit breaks one target that a script under scripts/measure must catch.
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Move two feedforward macros out of the core, which frees their area and drops the utilization
set die [$block getDieArea]
set moved 0
foreach inst [$block getInsts] {
    if {$moved < 2 && [string match {*u_ff\\\[[01]\\\]*u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [$die xMin] [expr {[$die yMin] + $moved * 200 * $dbu}]
        puts "damage: [$inst getName] moved out of the core"
        incr moved
    }
}

# Add 7,000 delay cells off the clock network, about 12% of the cell area, under a name that no hold step gives, so
# that only their role marks them as hold cells
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set core [$block getCoreArea]
for {set index 1} {$index <= 7000} {incr index} {
    set inst [odb::dbInst_create $block $delay late_delay$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "damage: 7000 delay cells added, named late_delay"

# Clock ten scan flip-flops from the TAP clock, outside every shift group
set tck_net ""
foreach iterm [[[$block findBTerm tck] getNet] getITerms] {
    set pad_out [[$iterm getInst] findITerm p2c]
    if {$pad_out ne "NULL"} {
        set tck_net [$pad_out getNet]
    }
}
set rewired 0
foreach inst [$block getInsts] {
    if {$rewired == 10} break
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tck_net
    incr rewired
}
puts "damage: $rewired scan flip-flops moved to [$tck_net getName]"

# Lay a 10 um TopMetal2 line 3 um above a supply stripe, over 300 um
set layer [[$db getTech] findLayer TopMetal2]
set stripe ""
foreach net [$block getNets] {
    if {[$net getName] ne "VSS"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] == 5 * $dbu && [$box getDX] > 1000 * $dbu} {
                set stripe $box
            }
        }
    }
}
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
set y [expr {[$stripe yMax] + 3 * $dbu}]
odb::dbSBox_create $swire $layer $x $y [expr {$x + 300 * $dbu}] [expr {$y + 10 * $dbu}] STRIPE
puts "damage: TopMetal2 line at ([expr {$x / $dbu}], [expr {$y / $dbu}]) 3 um from VSS"

write_db $::env(MEASURE_OUT)/damaged.odb
write_def $::env(MEASURE_OUT)/damaged.def
