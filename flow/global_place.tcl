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

# Keep the placer's timing repair off the nets into the RTL's clock cells while it runs. It cannot buffer ahead of
# their dont_touch pins, and it stopped on the output link's divider net (RSZ-3006) once the per-strip registers
# changed the netlist.
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && [$net getSigType] ni {POWER GROUND} \
                && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
puts "global placement: [llength $held_nets] nets into dont_touch cells held from the placer's repair"

# Spread to the flow's target density
set padding $::env(CELL_PADDING)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left $padding -pad_right $padding
foreach net $held_nets {
    $net setDoNotTouch 0
}

write_db $out_dir/3_1_global.odb
