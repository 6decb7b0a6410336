# Hand-off views of the final chip at one corner and in one mode
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_OUT)
set corner $::env(CORNER)
set handoff $out_dir/handoff
file mkdir $handoff
set_thread_count 1

# Read one corner only, since with several loaded a view takes the slow delays at the fast corner
dict set views slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
dict set views typ {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
dict set views fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
lassign [dict get $views $corner] cells pads memories
read_liberty $platform/lib/sg13g2_$cells.lib
read_liberty $platform/lib/sg13g2_$pads.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $out_dir/lib/${macro}_$memories.lib
}
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final_$corner.spef

# Write the mode's constraints as the timer reads them on the final netlist
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
if {$corner eq "slow"} {
    write_sdc -no_timestamp $handoff/magway_ilc_$mode.sdc
}

# Write the functional timing model without the clock's source latency, which the model would count twice
if {$mode eq "func"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name magway_ilc_$corner $handoff/magway_ilc_$corner.lib
}

# Write the abstract and the netlist once. The netlist is written here, in a session that read the final
# database, since only then does it take the bus ports as buses.
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/magway_ilc.lef
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff/magway_ilc.v
}
puts "handoff: $mode views at the $corner corner written"
