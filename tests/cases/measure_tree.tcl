# Clock tree for the measurement tests
#
# The flow has no tree stage yet, so this builds a plain tree on a copy of the placed database, so that
# the skew and clock slew measurements can be run on a built tree. It is a test input, not the design's tree.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(MEASURE_THREADS)
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(MEASURE_DB)
read_sdc $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave the nets below the output link dividers alone, as the constraints find the launch clock on the
# divider's own output
set tree_nets {}
foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE" &&
        [regexp {dfrb|sdfrb} [[[$driver getInst] getMaster] getName]]} continue
    lappend tree_nets [$net getName]
}

# Build the tree within the library's fanout limit of 8
puts "measure_tree: building the tree on [llength $tree_nets] clock nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none
set_placement_padding -global -left 1 -right 1
detailed_placement

write_db $::env(MEASURE_TREE_DB)
puts "measure_tree: wrote $::env(MEASURE_TREE_DB)"
