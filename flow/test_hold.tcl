# Hold of the test-mode inputs on the routed design, before the first ECO round or, with TEST_HOLD_STAGE, on the
# input of a later one
source [file dirname [info script]]/load.tcl
set stage [expr {[info exists ::env(TEST_HOLD_STAGE)] ? $::env(TEST_HOLD_STAGE) : "5_2_route"}]
read_db $out_dir/$stage.odb
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/${stage}_$corner.spef
}

# Time the capture mode, where the input link, scan_en and the scan inputs reach registers on clk with no hold
# margin of their own. The functional repair does not see these paths: there the input link is timed against
# ilink_clk and scan_en is held low. A chain head on the input link's clock, with the clock mux on its clock path
# and no lockup latch, missed hold from its scan input by 3.57 ns at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/capture.sdc

# Write each input's worst hold slack at both corners, for the ECO's delay cells
set report [open $out_dir/test_hold.txt w]
foreach port [get_ports {ilink_valid ilink_data* scan_en scan_in*}] {
    set slacks {}
    foreach corner {slow fast} {
        set path [find_timing_paths -from $port -path_delay min -corner $corner -group_path_count 1]
        if {[llength $path] == 0} {
            error "test hold: no hold path from [get_full_name $port] at the $corner corner"
        }
        lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
    }
    puts $report "[get_full_name $port] $slacks"
    puts "test hold: [get_full_name $port] slack $slacks ns (slow, fast)"
}
close $report
