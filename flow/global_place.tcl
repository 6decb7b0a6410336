# Global placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/2_4_grid.odb
read_constraints $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Leave the smallest buffer out of the placer's own repair too, since its trees are slow (see repair_design.tcl)
set_dont_use sg13g2_buf_1

# Spread to the flow's target density
set padding $::env(CELL_PADDING)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left $padding -pad_right $padding

write_db $out_dir/3_1_global.odb
