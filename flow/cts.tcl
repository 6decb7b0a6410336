# Clock tree synthesis
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_cells.tcl
read_db $::env(PLACED_DB)
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# Find the clock cells of the RTL
source [file dirname [info script]]/shift_groups.tcl
set stagger [stagger_muxes $block]
set stagger_cells [check_stagger $block $::env(STAGGER_CELLS)]
set rtl_cells [concat [rtl_clock_cells $block] $stagger_cells]
puts "clock cells of the RTL: [llength [lsort -unique $rtl_cells]]"

# Keep the delay line beside its muxes, legalized with the padding of the later steps
set_placement_padding -global -left 1 -right 1
gather_stagger $stagger_cells $stagger

# Free the cells that placement kept, since the tree builder inserts buffers ahead of their pins
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}

# Take the macros off the clock before the tree is built
# The tree builder would put them on a macro tree of their own, balanced to the registers, while they must be
# clocked about 0.4 ns ahead of the registers that drive them. They are hung on the register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# Build the tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks. The tree builder's
# own latency balancing is off: it pads against sinks that are only logic on a divided clock's net.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -apply_ndr none -no_insertion_delay -repair_clock_nets
strip_stagger_taps $stagger

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc

# Balance the tree
# The gated lane and capture trees come out about a nanosecond later than the plain ones, so the plain
# branches are padded up to them.
set_placement_padding -global -left 1 -right 1
split_clock_fanout $block
buffer_slow_clock_pins 0.25
balance_tree $block $stagger 8
buffer_slow_clock_pins 0.25

# Keep the clock cells of the RTL through the repairs. The tree builder and the balancing insert buffers
# ahead of their pins, which a dont_touch cell refuses, so they are marked only now.
foreach inst [concat $rtl_cells $kept] {
    $inst setDoNotTouch 1
}

# Hang each macro on its own group's tree, ahead of its registers
hang_macros $block $macro_pins $::env(MACRO_CLOCK_LEAD)
fix_clock_cells
estimate_parasitics -placement
report_macro_lead $block $macro_pins

# Report the tree before repair
report_tree_latency
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 3 -format end > $out_dir/cts_unrepaired_paths.txt
report_checks -path_delay max -group_path_count 3 -format end >> $out_dir/cts_unrepaired_paths.txt
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $out_dir/cts_unrepaired_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $out_dir/cts_unrepaired_paths.txt

# Keep the output link's divided clocks out of the repair. With both corners in one session their latency up to
# the divider takes the slow corner's value at the fast one, and the hold repair put 1,900 buffers on misses that
# a session with one corner does not show, until the cells around the output link no longer legalized (DPL-0036).
# The ECO stage repairs the link's own hold misses from a session with the fast corner alone.
set_false_path -to [get_clocks olink_*]
set_false_path -from [get_clocks olink_*]

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
report_tree_latency
report_macro_lead $block $macro_pins
foreach corner {slow fast} {
    puts "corner $corner: setup WNS [format %.3f [sta::worst_slack -max -corner $corner]] ns,\
        TNS [format %.3f [sta::total_negative_slack -max -corner $corner]] ns,\
        hold WNS [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
report_checks -path_delay min -group_path_count 5 -format end > $out_dir/cts_paths.txt
report_checks -path_delay max -group_path_count 5 -format end >> $out_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/cts_paths.txt
check_supplies

write_db $out_dir/4_cts.odb
