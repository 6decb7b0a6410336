# Clock balance on the routed parasitics
source [file join [file dirname [info script]] .. flow clock_cells.tcl]
source [file join [file dirname [info script]] .. flow shift_groups.tcl]

# Balance the clk tree once more on the routed parasitics, with the band of the global route stage. On the
# closure run's routed chip, balanced only on the global routes, one MBIST collar of u_err[0] came out 0.1 ns
# earlier than any other register and the skew read 0.614 ns at the slow corner.
#
# A later ECO round balances again where the reroute of the round before left the core skew above ECO_SKEW_LIMIT.
# There the early end is raised to 0.5 ns below the latest pin that the removals leave, since the latest pins
# sit behind the capture gates with no padding above them. On a copy of the mends run's routed database, the
# first round left 0.656 ns (u_err[4]'s MBIST collar at 3.840 ns, learning lane 0's accumulator at 4.496 ns); the
# second round's balance, 28 delay cells ahead of early registers and 11 padding cells taken out, left 0.515 ns.
set latencies [lsort -real [dict values [sink_latencies]]]
set median [lindex $latencies [expr {[llength $latencies] / 2}]]
set reach [expr {$eco_round == 1 ? "" : 0.5}]
rebalance_on_routes $block [stagger_muxes $block] [expr {$median - 0.25}] [expr {$median + 0.15}] $reach
