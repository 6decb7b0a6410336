# Clock balance on the routed parasitics
source [file join [file dirname [info script]] .. flow clock_cells.tcl]
source [file join [file dirname [info script]] .. flow shift_groups.tcl]

# Balance the clk tree once more on the routed parasitics, with the band of the global route stage. On the
# closure run's routed chip, balanced only on the global routes, one MBIST collar of u_err[0] came out 0.1 ns
# earlier than any other register and the skew read 0.614 ns at the slow corner.
set latencies [lsort -real [dict values [sink_latencies]]]
set median [lindex $latencies [expr {[llength $latencies] / 2}]]
rebalance_on_routes $block [stagger_muxes $block] [expr {$median - 0.25}] [expr {$median + 0.15}]
