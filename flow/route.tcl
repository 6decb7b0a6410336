# Detailed routing
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/route_steps.tcl
read_db $out_dir/5_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)

# Route on the global routes, with Metal1 for pin access, and protect the gates from antenna charge
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
route_and_protect route

global_connect
check_supplies

write_db $out_dir/5_2_route.odb
