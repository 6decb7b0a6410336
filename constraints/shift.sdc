# Scan shift mode
set mode shift

# Select the scan configuration and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Functional paths between shift groups
# While scan_en is high every scan register takes its scan input, so its functional D input captures nothing.
# The hold check of D against the clock of another group is therefore false. Scan inputs keep theirs.
foreach group [get_clocks shift_group*] {
    set members [get_cells [all_registers -clock $group -edge_triggered] -filter "ref_name =~ sg13g2_sdf*"]
    set functional_inputs [get_pins -of_objects $members -filter "lib_pin_name == D"]
    set others [get_clocks shift_group* -filter "full_name != [get_name $group]"]
    if {[llength $functional_inputs]} {
        set_false_path -hold -from $others -to $functional_inputs
    }
}

# Ports of the shift groups
# Each group's registers take the shift edge at their own stagger step, so a port that feeds or is driven by a
# group's registers is timed against that group's clock, the phase that the tester must give it. The delays
# are those of the port rule in this mode, as common.sdc sets them against clk.
proc group_clocks {pins} {
    set clocks {}
    foreach cell [get_cells -of_objects $pins] {
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            foreach clock [get_property $clock_pin clocks] {
                if {[string match shift_group* [get_name $clock]]} {
                    lappend clocks [get_name $clock]
                }
            }
        }
    }
    return [lsort -unique $clocks]
}

set port_delay [expr {$port_share * $core_period}]
foreach port [get_ports {scan_in* ilink_valid ilink_data*}] {
    set clocks [group_clocks [get_fanout -from $port -endpoints_only -flat]]
    set add {}
    foreach clock $clocks {
        set_input_delay -clock $clock -max $port_delay {*}$add $port
        set_input_delay -clock $clock -min 0.0 -add_delay $port
        set add -add_delay
    }
}
foreach port [get_ports {scan_out* olink_valid olink_data* stat_* spi_miso}] {
    set clocks [group_clocks [get_fanin -to $port -startpoints_only -flat]]
    set add {}
    foreach clock $clocks {
        set_output_delay -clock $clock -max $port_delay {*}$add $port
        set_output_delay -clock $clock -min 0.0 -add_delay $port
        set add -add_delay
    }
}
