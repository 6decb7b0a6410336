# Scan capture mode
set mode capture

# Select the scan configuration
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Hold the stagger muxes on the plain clock
# Capture is not staggered. The protocol changes scan_en only in the last quarter of the cycle, after every
# group clock has fallen, so the muxes pass clk unstaggered through the capture pulse.
foreach mux [stagger_mux_cells] {
    set_case_analysis 0 [get_pins -of_objects $mux -filter "lib_pin_name == S"]
}

# Time the switch of scan_en
# The tester changes scan_en 30 ns into the 40 ns cycle, which is above the 25% floor of the port rule.
set_input_delay -clock clk -max 30.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

# Give the falling-edge registers the scan_en change one cycle later
# The tester changes scan_en 30 ns into the cycle, after their edge at 10 ns, so they take the new value at
# the falling edge at 50 ns. The capture simulation drives scan_en on this schedule.
set falling_registers [all_registers -fall_clock clk -edge_triggered]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $falling_registers
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $falling_registers
