# Filled database, parasitics and final timing
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/$::env(ECO_FINAL).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
set block [ord::get_db_block]

# Check that every row is filled and every cell placed
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $out_dir/6_1_fill.odb

# Extract parasitics at each corner as sign-off does, and time each corner on its own
source [file dirname [info script]]/parasitics.tcl
write_corner_spefs $out_dir/6_final
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    puts "corner $corner: setup WNS [format %.3f [sta::worst_slack -max -corner $corner]] ns,\
        TNS [format %.3f [sta::total_negative_slack -max -corner $corner]] ns,\
        hold WNS [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out_dir/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $out_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/final_paths.txt
puts "final: [llength [$block getInsts]] instances, parasitics written"
