# Final database, netlist and parasitics
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
set block [ord::get_db_block]

# Check that every row is filled and every cell placed
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $out_dir/6_1_fill.odb

# Give the bus ports their bits' names again. Synthesis splits them into single-bit ports with escaped names
# (scan_in\[0\]), which the flow's scripts use up to here, while the final views must keep the RTL's ports.
set renamed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match {*\\\[*} $name]} continue
    set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    if {[[$port getNet] getName] eq $name} {
        [$port getNet] rename $plain
    }
    $port rename $plain
    incr renamed
}
puts "final: $renamed bus bits renamed"

# Write the final views
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
# Leave the fill, the I/O fill and corners, and the bond pads out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# Extract parasitics with the flow's rules and time both corners on them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}
foreach corner {slow fast} {
    puts "corner $corner: setup WNS [format %.3f [sta::worst_slack -max -corner $corner]] ns,\
        TNS [format %.3f [sta::total_negative_slack -max -corner $corner]] ns,\
        hold WNS [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out_dir/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $out_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/final_paths.txt
puts "final: [llength [$block getInsts]] instances, views written"
