# Detailed routing
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/5_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route, with Metal1 for pin access. ROUTE_ITERATIONS cuts the router's search short, for trials only.
proc route_detail {} {
    set limit [expr {$::env(ROUTE_ITERATIONS) ne "" ? [list -droute_end_iter $::env(ROUTE_ITERATIONS)] : {}}]
    detailed_route -output_drc $::out_dir/route_drc.rpt -output_maze $::out_dir/route_maze.log \
        -verbose 1 {*}$limit
}
route_detail

# Repair what the routed wires left of antenna violations, and route again
source [file dirname [info script]]/route_checks.tcl
for {set round 1} {$round <= 2} {incr round} {
    if {[repair_routed_antennas $out_dir/route_antennas.rpt] == 0} break
    route_detail
}
set antenna_nets [check_antennas -report_file $out_dir/route_antennas.rpt]
puts "antennas: $antenna_nets nets over the limit after detailed routing"

# Count the router's violations
set violations [route_violations $out_dir/route_drc.rpt]
puts "router: $violations violations"
global_connect
check_supplies

write_db $out_dir/5_2_route.odb
