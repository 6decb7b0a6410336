# Engineering change order on the routed design
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/route_checks.tcl
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
source $platform/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Nets whose pins an edit changes lose their wires, so that the router connects them afresh
set ::touched_nets {}
proc touch_net {net} {
    dict set ::touched_nets [$net getName] $net
}

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Apply the edits in eco/, in name order. Each is a Tcl script on this session that edits the database and
# calls touch_net on every net whose pins it changed.
set edits [lsort [glob -nocomplain [file join [file dirname [info script]] .. eco *.tcl]]]
foreach edit $edits {
    puts "eco: applying [file tail $edit]"
    source $edit
}
puts "eco: [llength $edits] edits, [dict size $::touched_nets] nets touched"

# Legalize the new and moved cells, and route the touched nets again
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
dict for {name net} $::touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route. The router can stop on a pin that has lost its access point (DRT-1231), on a net that no edit
# touched. Those nets lose their wires too, and the router runs again.
set limit [expr {$::env(ROUTE_ITERATIONS) ne "" ? [list -droute_end_iter $::env(ROUTE_ITERATIONS)] : {}}]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1 {*}$limit]}]} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt > 2 || [llength $pins] == 0} {
        error "eco: detailed routing failed"
    }
    foreach {match name} $pins {
        set net [[$block findITerm $name] getNet]
        puts "eco: rerouting [$net getName], whose pin $name lost its access point"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Check the result as the routing stage does
set antenna_nets [check_antennas -report_file $out_dir/eco_antennas.rpt]
puts "eco: $antenna_nets nets over the antenna limit"
puts "router: [route_violations $out_dir/eco_drc.rpt] violations after the ECO"
check_supplies

write_db $out_dir/5_3_eco.odb
