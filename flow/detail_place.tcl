# Detailed placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/3_3_2_setup.odb
read_constraints $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Legalize
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and report the slack of the legal placement
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out_dir/3_3_placed.odb
