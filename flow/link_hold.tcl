# Hold at the output link's registers on the routed design, one corner per session
# With both corners in one session the divided clocks' latency up to their divider takes the slow corner's value
# at the fast one, so the output link is timed here with one corner loaded, as sign-off times it.
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_OUT)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set views [dict create slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view pad_view macro_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform/lib/sg13g2_io_$pad_view.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $out_dir/lib/${macro}_$macro_view.lib
}
read_db $out_dir/5_2_route.odb
read_spef $out_dir/5_2_route_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc

# Write every endpoint on the link's clocks within 50 ps of a hold miss
set report [open $out_dir/link_hold_$corner.txt w]
set paths [find_timing_paths -path_delay min -to [get_clocks olink_*] -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.05]
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [format %.3f [get_property $path slack]]
    puts $report "$pin $slack"
    puts "link hold: $pin slack $slack ns at the $corner corner"
}
close $report
puts "link hold: [llength $paths] endpoints within 50 ps of a hold miss at the $corner corner"
