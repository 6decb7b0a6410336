# Magway-ILC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells, held at twice as a ceiling
cells = 62000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop is linear in load current, so 2% at 1.25 times the
# workload power is 1.6% at the workload power. Each rail is held to it.
[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

# Grid up to TopMetal2. The chip's ports are the kit's bond pads, drawn up
# to TopMetal2, and top_layer counts ports, so the rule that signals route
# on Metal1 to Metal5 is measured on the routed wires by the project's own
# script instead.
[routing]
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# forwarded output link clock and any launch clock of the output link,
# core clock divided by two
[[timing.clock]]
name = "olink_*"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "olink_*"
modes = ["mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]
optional = true

# input link and JTAG clocks, asynchronous to the core clock
[[timing.clock]]
name = "ilink_clk"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Generated clocks of the test modes: the staggered shift groups at the
# 40 ns test period, and the output link clock at twice it.
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

# other generated clocks take their master's period
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# input link, source synchronous
[[timing.port]]
name = ["ilink_data*", "ilink_valid"]
modes = ["func", "mbist"]
input_ns = [2.0, 9.0]
against = "pin"

# output link, against the forwarded clock at its pin, 10 pF
[[timing.port]]
name = ["olink_data*", "olink_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = "olink_*"
modes = ["func", "mbist", "shift", "capture"]
load_ff = 10000

# JTAG
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]
against = "pin"

# other pins in the test modes, at 25% of the test period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"

# other pins that are timed to a clock in the functional modes
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
against = "pin"

# board drivers, and 5 pF on every other output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# sample latency, last input beat to first command beat
[[goal]]
figure = "bench_latency_cycles"
max = 88

# full update of 1,024 samples, scaled to the six planned lanes
[[goal]]
figure = "update_cycles_at_six_lanes"
value = "bench_update_cycles * bench_lanes / 6"
max = 80000

# outline fixed at RTL freeze: a 3040 x 2640 um die around the 2200 x 1890 um
# core that 53% utilization of the area free of macros and halos gives
[[goal]]
figure = "die_area_um2"
max = 8025600
