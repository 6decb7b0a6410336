# Magway-ILC constraints common to every mode

set core_period [expr {$mode in {func mbist} ? 8.333 : 40.0}]
set test_mode_on [expr {$mode in {shift capture}}]

# Find the six stagger muxes, the clock muxes whose two data inputs both come from clk, in order of delay
proc stagger_mux_cells {} {
    set found {}
    foreach cell [get_fanout -from [get_ports clk] -flat -only_cells -trace_arcs all] {
        if {![string match sg13g2_mux2* [get_property $cell ref_name]]} continue
        set from_clock 0
        foreach input [get_pins -of_objects $cell -filter "lib_pin_name =~ A*"] {
            foreach source [get_fanin -to $input -flat -startpoints_only -trace_arcs all] {
                if {[get_full_name $source] eq "clk"} {
                    incr from_clock
                }
            }
        }
        if {$from_clock == 2} {
            set steps [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == A1"] -flat -only_cells]
            lappend found [list [llength $steps] $cell]
        }
    }
    if {[llength $found] != 6} {
        error "found [llength $found] stagger muxes, expected six"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# Port groups
set link_inputs [get_ports {ilink_valid ilink_data*}]
set link_outputs [get_ports {olink_valid olink_data*}]
set status_outputs [get_ports {stat_irq stat_fault stat_learn_busy stat_scan_active spi_miso}]
set jtag_inputs [get_ports {tdi tms}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n trst_n}]
set signal_inputs [get_ports {clk rst_n test_mode scan_en scan_in* ilink_clk ilink_valid ilink_data* \
    spi_sclk spi_cs_n spi_mosi tck tms tdi trst_n}]
set signal_outputs [get_ports {scan_out* olink_clk olink_valid olink_data* spi_miso tdo \
    stat_irq stat_fault stat_learn_busy stat_scan_active}]

# Core clock
# The test clock is high only in the first quarter of the 40 ns cycle, so that the stagger muxes and scan_en
# switch while every group clock is low.
if {$test_mode_on} {
    create_clock -name clk -period $core_period -waveform {0 10} [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}

# Shift group clocks
# Each shift group gets its own clock at its stagger mux, which passes the delayed clock while shifting.
if {$mode eq "shift"} {
    set group 0
    foreach mux [stagger_mux_cells] {
        create_generated_clock -name shift_group$group -source [get_ports clk] -divide_by 1 \
            [get_pins -of_objects $mux -filter "direction == output"]
        incr group
    }
}

# Input link clock
create_clock -name ilink_clk -period 20.0 [get_ports ilink_clk]

# JTAG clock
create_clock -name tck -period 100.0 [get_ports tck]

# Output link clocks
# The forwarded clock is generated on the cell that drives its pad, after the falling-edge divider, and again
# on the port, where the output link is timed. It rises at a falling edge of clk.
set forward_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_olink_clk/c2p]] \
    -filter "direction == output"]
create_generated_clock -name olink_forward -source [get_ports clk] -edges {2 4 6} $forward_driver
create_generated_clock -name olink_clk -source $forward_driver -divide_by 1 [get_ports olink_clk]

# The beats launch on a second divided clock that rises a quarter of the output period after olink_clk. It is
# generated where it enters the clock pins of the output registers. Where a test clock mux feeds those pins,
# the registers run on clk in the test modes, and the divided clock exists only in the functional modes.
set beat_pads [get_cells -of_objects [get_nets {olink_valid olink_data*}]]
set beat_registers [get_fanin -to [get_pins -of_objects $beat_pads -filter "direction == input"] \
    -flat -startpoints_only -only_cells]
set beat_clock_pins [get_pins -of_objects $beat_registers -filter "is_register_clock"]
# Walk back through the tree's buffers to the cell that makes the beats' clock
set launch_driver [get_pins -of_objects [get_nets -of_objects [lindex $beat_clock_pins 0]] -filter "direction == output"]
while {[regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $launch_driver] ref_name]]} {
    set buffer_input [get_pins -of_objects [get_cells -of_objects $launch_driver] -filter "direction == input"]
    set launch_driver [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
}
set launch_muxed [string match sg13g2_mux2* [get_property [get_cells -of_objects $launch_driver] ref_name]]
if {!$test_mode_on || !$launch_muxed} {
    create_generated_clock -name olink_launch -source [get_ports clk] -edges {3 5 7} $launch_driver
}

# Before the tree is built, the output link clocks are propagated all the same. The forwarded clock runs
# through its own output pad, which an ideal clock would leave out while the beats keep theirs.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_propagated_clock [get_clocks olink_*]
}

# Clock margins and variation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $signal_inputs
set_load 5.0 $signal_outputs
set_load 10.0 [get_ports {olink_clk olink_valid olink_data*}]

# Input link
if {$test_mode_on} {
    set_input_delay -clock clk -max [expr {0.25 * $core_period}] $link_inputs
    set_input_delay -clock clk -min 0.0 $link_inputs
} else {
    set_input_delay -clock ilink_clk -max 9.0 $link_inputs
    set_input_delay -clock ilink_clk -min 2.0 $link_inputs
}

# Output link
# In the test modes the beat registers run on clk, not on the divided clock, and the tester strobes the beats
# against clk under the port rule of those modes
if {$test_mode_on} {
    set_output_delay -clock clk -max [expr {0.25 * $core_period}] $link_outputs
    set_output_delay -clock clk -min 0.0 $link_outputs
} else {
    set_output_delay -clock olink_clk -max 7.5 $link_outputs
    set_output_delay -clock olink_clk -min 0.0 $link_outputs
}

# JTAG
# TDO changes after the rising edge of TCK, so the 45 ns output delay leaves 55 ns. The TAP's instruction and
# MBIST start bit update at the falling edge, so the paths between them and the rising-edge registers are timed
# over half the TCK period. The start bit's crossing into clk is bounded below like the rising-edge ones.
set_input_delay -clock tck -max 40.0 $jtag_inputs
set_input_delay -clock tck -min 0.0 $jtag_inputs
set_output_delay -clock tck -max 45.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Status and SPI data out
# These outputs come from clk registers and get the port rule of the mode, 20% of the period in the
# functional modes and 25% in the test modes.
set port_share [expr {$test_mode_on ? 0.25 : 0.20}]
set_output_delay -clock clk -max [expr {$port_share * $core_period}] $status_outputs
set_output_delay -clock clk -min 0.0 $status_outputs

# Each of these registers holds its value for at least two clk cycles, and the board samples them without clk.
# The status registers load only on every other clk edge, and spi_miso moves once per SCLK half period; the
# assertions status_pins_hold in ctrl_regs and miso_hold in spi_slave check it in the unit benches. They get two
# periods for setup and keep their hold check at the launching edge.
if {!$test_mode_on} {
    set_multicycle_path -setup 2 -to $status_outputs
    set_multicycle_path -hold 1 -to $status_outputs
}

# Scan ports
set_input_delay -clock clk -max [expr {$port_share * $core_period}] $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max [expr {$port_share * $core_period}] $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

# In the functional modes scan_en is low, so a scan output only repeats the last register of its chain, which
# nobody reads there. These paths are timed in shift and capture.
if {!$test_mode_on} {
    set_false_path -to $scan_outputs
}

# Likewise no register takes its scan input while scan_en is low, so the setup of a chain head's scan input
# from its scan_in pin is false in the functional modes. The head of chain 0 is the output link's falling-edge
# divider beside the east pads, half a period from the south pad. The hold check stays. A head on the input link's
# clock keeps the one-period bound of its crossing instead, which a false path would override.
if {!$test_mode_on} {
    set_false_path -setup -from $scan_inputs -to [get_clocks {clk olink_*} -quiet]
}

# Asynchronous inputs
# SPI, rst_n and trst_n reach the logic only through two-register synchronizers, so they carry no clock.
# Their delay from the pin is bounded by one core period, and their hold check is cut.
set_max_delay -ignore_clock_latency -from $async_inputs 8.333
set_false_path -hold -from $async_inputs

# Clock domain crossings
# The input link FIFO passes Gray pointers between ilink_clk and clk, and the TAP exchanges levels with the
# core through two-register synchronizers. Each crossing is bounded by one core period and has no hold check.
set core_clocks [get_clocks {clk olink_* shift_group*} -quiet]
foreach other {ilink_clk tck} {
    set_max_delay -ignore_clock_latency -from [get_clocks $other] -to $core_clocks 8.333
    set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks $other] 8.333
    set_false_path -hold -from [get_clocks $other] -to $core_clocks
    set_false_path -hold -from $core_clocks -to [get_clocks $other]
}
