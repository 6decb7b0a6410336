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
