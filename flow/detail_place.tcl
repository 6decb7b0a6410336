# Placement repair and detailed placement
source [file dirname [info script]]/load.tcl
read_db $out_dir/3_2_stitched.odb
read_sdc $::env(SDC_DIR)/func.sdc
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

# Repair slew, load and fanout. The test pins are freed first, since the resizer leaves constant nets alone.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/3_3_placed.odb
