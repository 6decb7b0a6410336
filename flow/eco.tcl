# Engineering change order on the routed design
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/route_steps.tcl
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
source $platform/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Nets whose pins an edit changes lose their wires, so that the router connects them afresh
set ::touched_nets {}
set ::locked_cells {}
proc touch_net {net} {
    dict set ::touched_nets [$net getName] $net
}

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Apply the edits in eco/, in name order. Each is a Tcl script on this session that edits the database, calls
# touch_net on every net whose pins it changed, and may lock cells in ::locked_cells for the legalization.
set edits [lsort [glob -nocomplain [file join [file dirname [info script]] .. eco *.tcl]]]
foreach edit $edits {
    puts "eco: applying [file tail $edit]"
    source $edit
}
puts "eco: [llength $edits] edits, [dict size $::touched_nets] nets touched"

# Legalize the new cells without padding, which would move routed cells off their wires, and route the touched
# nets again
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name net} $::touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route the touched nets, and protect the gates that the rerouted wires reach
route_and_protect eco
check_supplies

write_db $out_dir/5_3_eco.odb
