# Global placement
source [file dirname [info script]]/load.tcl
read_db $out_dir/2_4_grid.odb
read_sdc $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Spread to a density a little above the lanes' planned 65%, so that the spine keeps its own share
global_placement -density 0.68 -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_db $out_dir/3_1_global.odb
