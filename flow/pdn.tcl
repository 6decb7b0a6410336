# Power grid
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/2_3_scan.odb

# Connect cell, macro and pad supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid. Its ring is strapped to the pad ring's core supply bus at every pad, and the twelve
# core supply pads feed that bus.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10 -spacings 5 -core_offsets 4 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4 -pitch 50.4 -offset 10 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5 -pitch 50.4 -offset 10 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the macros' Metal4 supply pins with Metal5 straps. VDDARRAY! runs only over the array, so the straps
# cover the whole macro, and their pitch leaves most Metal5 tracks to the buses that cross the columns.
define_pdn_grid -name memories -macro -cells $::env(SRAM_MACROS) -grid_over_pg_pins -halo {10 10 10 10}
add_pdn_stripe -grid memories -layer Metal5 -width 2 -pitch 24 -offset 4
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin is on a net and that both grids are connected
check_supplies

write_db $out_dir/2_4_grid.odb
