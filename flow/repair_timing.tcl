# Setup repair after placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/3_3_1_electrical.odb
read_constraints $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Report the slack before repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair setup at the slow corner, where every setup path is worst
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 70
global_connect

# Report the slack after repair
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end

write_db $out_dir/3_3_2_setup.odb
