# Parasitics of the routed design for the ECO stage, at each corner as sign-off extracts them
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $out_dir/5_2_route.odb
write_corner_spefs $out_dir/5_2_route
