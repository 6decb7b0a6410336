# Global routing
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_cells.tcl
source [file dirname [info script]]/shift_groups.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
source $platform/setRC.tcl

proc compare_pin_area {first second} {
    return [expr {[pin_area $second] > [pin_area $first] ? 1 : -1}]
}

proc pin_area {pin} {
    set area 0
    foreach box [$pin getBoxes] {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    return $area
}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Route signals and clocks on Metal2 to Metal5, with Metal1 for pin access
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep a third of the Metal2 and Metal3 tracks for cell pins and rails
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Keep one pin per port, the one on its bond pad. The detailed router takes a single pin per port
# (DRT-0302), and the floorplan leaves a second, 3 um strip on some ports where the bond pad meets its pad.
set dropped 0
foreach port [[ord::get_db_block] getBTerms] {
    set pins [lsort -command compare_pin_area [$port getBPins]]
    foreach pin [lrange $pins 1 end] {
        odb::dbBPin_destroy $pin
        incr dropped
    }
}
puts "ports: $dropped extra pins removed"

# Route, and stop on any overflow. ALLOW_OVERFLOW=1 routes through it instead, for trials on a placement
# that is known to congest.
pin_access
set overflow_flags [expr {$::env(ALLOW_OVERFLOW) ? "-allow_congestion" : ""}]
if {$::env(ALLOW_OVERFLOW)} {
    tee -variable report [list global_route -congestion_report_file $out_dir/grt_congestion.rpt \
        -congestion_iterations 10 -allow_congestion -verbose]
    set overflow unknown
    regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / \d+ / (\d+)} $report -> overflow
    puts "overflow: $overflow, routed through on request"
} elseif {[catch {global_route -congestion_report_file $out_dir/grt_congestion.rpt -congestion_iterations 50 -verbose} message]} {
    write_db $out_dir/5_1_grt_failed.odb
    error "overflow: global routing left congestion, see grt_congestion.rpt ($message)"
} else {
    puts "overflow: none"
}

# Balance the clk tree again on the global routes, in two rounds, since each cell taken out or added changes
# the routes around it, and once more after the repairs. The band runs from 0.25 ns below the registers' median latency to 0.15 ns above it.
# The routed registers came out 0.05 ns later than on the global routes, with a spread of 0.085 ns, on the
# release 1.0 build, so this band keeps the routed skew inside the specification's 0.6 ns with the macros'
# clock lead.
proc balance_on_routes {stagger name} {
    estimate_parasitics -global_routing
    set latencies [lsort -real [dict values [sink_latencies]]]
    set median [lindex $latencies [expr {[llength $latencies] / 2}]]
    global_route -start_incremental
    rebalance_on_routes [ord::get_db_block] $stagger [expr {$median - 0.25}] [expr {$median + 0.15}]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::out_dir/grt_congestion_clock_$name.rpt
    fix_clock_cells

    # Estimate every net afresh once from the placement, since an estimate from the global routes keeps the
    # nets that the database edits invalidated, and the resizer then stops (EST-0104)
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    report_tree_latency
}
set stagger [stagger_muxes [ord::get_db_block]]
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
balance_on_routes $stagger round1
balance_on_routes $stagger round2

# Repair slew, load, fanout and setup on the global routes' parasitics, so that detailed routing starts with no
# electrical miss and positive setup slack and the ECO on the routed design only trims. On the third routed chip
# these were left to the ECO, which read -3.2 ns at this stage, built fanout buffers with no wire load on their
# new nets and ended at -1.486 ns and 165 slew misses (run record Third routed chip). The output link's divided
# clocks stay out of the repair: with both corners in this session their latency up to the divider takes the
# slow corner's value at the fast one, and the ECO stage times the link one corner at a time.
set_false_path -to [get_clocks olink_*]
set_false_path -from [get_clocks olink_*]
set_dont_use {sg13g2_buf_1 sg13g2_dlygate*}
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
estimate_parasitics -global_routing
puts "global route before repair: setup WNS [format %.3f [sta::worst_slack -max -corner slow]] ns,\
    TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns at the slow corner"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/grt_electrical_before.rpt
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repair_timing.rpt

# Repair slew and load once more on the rerouted nets. After the setup repair and its reroute, ten macro inputs
# that had met their limit were over it again, up to 0.70 ns against 0.38 ns.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repair_final.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/grt_electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out_dir/grt_paths.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
    >> $out_dir/grt_paths.txt
set electrical 0
foreach line [split [exec cat $out_dir/grt_electrical.rpt] \n] {
    if {[string match *VIOLATED* $line] && ![string match */pad* $line]} {
        incr electrical
    }
}
puts "global route after repair: setup WNS [format %.3f [sta::worst_slack -max -corner slow]] ns,\
    TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns at the slow corner,\
    $electrical core pins over a slew, capacitance or fanout limit"

# Protect the gates from antenna charge with diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Balance the tree once more, since the repairs moved cells beside its leaves and the diodes load its nets. On
# the release build's global routes, with the diodes in place, this round took the skew from 0.519 to 0.433 ns
# with nine cells. A round ahead of the diodes left 0.522 ns.
balance_on_routes $stagger repaired
check_placement -verbose
check_antennas -report_file $out_dir/grt_antennas.rpt
puts "antennas: checked after global routing"

# Fill the rows with plain fill cells ahead of detailed routing. Decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# Report the slack on global routes, the output link's divided clocks left out. Hold was repaired after the
# tree, and what the routes add is left to the ECO stage, which times each corner in a session of its own on
# extracted parasitics. In one session with both corners the output link's divided clocks take slow latencies
# at the fast corner, and a hold repair here spent half an hour on those false misses.
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "corner $corner: setup WNS [format %.3f [sta::worst_slack -max -corner $corner]] ns,\
        TNS [format %.3f [sta::total_negative_slack -max -corner $corner]] ns,\
        hold WNS [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}

write_db $out_dir/5_1_grt.odb
