# Parasitics of a routed database for an ECO round, at each corner as sign-off extracts them
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
read_db $out_dir/$stage.odb
write_corner_spefs $out_dir/$stage
