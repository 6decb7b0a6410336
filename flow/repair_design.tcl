# Electrical repair after placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/3_2_stitched.odb
read_constraints $::env(SDC_DIR)/func.sdc
check_constrained
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Put a buffer after every input pad that is not a clock, at the core edge next to the pad, because the
# repair below leaves nets driven by pads alone and scan_en reaches every scan register
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadIn"} continue
    set port_net [[$pad findITerm pad] getNet]
    set core_net [[$pad findITerm p2c] getNet]
    if {$core_net eq "NULL" || [llength [$core_net getITerms]] < 3} continue
    if {[string map {\\ {}} [$port_net getName]] in $clock_ports} continue
    set buffer [odb::dbInst_create $block $buffer_master [$pad getName]_buffer]
    set buffered [odb::dbNet_create $block [$core_net getName]_buffered]
    foreach iterm [$core_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm X] connect $buffered
    set box [$pad getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Split the constant nets over tie cells beside their pins, eight pins at most to a cell and every group within
# a 40 um tile. Synthesis leaves one tie cell per module, the largest driving 678 pins across the die, and a tie
# cell for every pin would add 5,100 cells, most of them for the reset pins of registers without a reset.
set tile [expr {40 * [$block getDbUnitsPerMicron]}]
set ties [lmap inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set inst
}]
set tie_cells 0
foreach tie $ties {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_pin [[$iterm getMTerm] getName]
            set constant [$iterm getNet]
        }
    }
    if {$constant eq "NULL"} continue
    set by_tile {}
    foreach sink [$constant getITerms] {
        if {![$sink isInputSignal]} continue
        set box [$sink getBBox]
        dict lappend by_tile "[expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]" $sink
    }
    set index 0
    dict for {key sinks} $by_tile {
        for {set first 0} {$first < [llength $sinks]} {incr first 8} {
            set cell [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_$index"]
            set net [odb::dbNet_create $block "[$constant getName]_$index"]
            [$cell findITerm $tie_pin] connect $net
            foreach sink [lrange $sinks $first [expr {$first + 7}]] {
                $sink disconnect
                $sink connect $net
            }
            set box [[lindex $sinks $first] getBBox]
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
            incr index
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
    incr tie_cells $index
}
puts "tie cells: [llength $ties] constant nets split over $tie_cells tie cells"

# Report the slack before repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair slew, load and fanout. The test pins are freed first, since the resizer leaves constant nets alone.
# The smallest buffer is left out: trees of it took the reset and the servo's select lines through ten levels
# and 7 ns.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use sg13g2_buf_1
repair_design -slew_margin 10 -cap_margin 10

# Repair again to a slew of 1.5 ns. The kit's 2.5 ns lets long placed wires through that cost over a
# nanosecond on the paths that they end, and the setup repair then buffers them one path at a time. The first
# pass has split scan_en by then: repaired to this limit at its full fanout of 6,400 it takes hours.
set_max_transition 1.5 [current_design]
repair_design -slew_margin 10 -cap_margin 10
global_connect

# Report the slack after repair, with the test pins held again
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/3_3_1_electrical.odb
