# Parasitics of the routed design for the ECO stage
source [file dirname [info script]]/load.tcl
read_db $out_dir/5_2_route.odb

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
