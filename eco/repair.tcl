# Electrical, setup and hold repair on the routed design
# On the routed chip's extracted parasitics, 611 pins were over their slew limit at the slow corner, some nets
# over 0.8 pF on a small driver, setup missed by up to 5.9 ns behind those nets, and about 900 endpoints, most
# of them macro inputs (A_DIN, A_ADDR, A_BM), missed hold by up to 0.7 ns (run record First routed chip).

# Keep the output link's divided clocks out of the repair. With both corners in one session their latency up to
# the divider takes the slow corner's value at the fast one, and the repair would chase misses of 3 ns that a
# session with one corner, like sign-off, does not show.
set_false_path -to [get_clocks olink_*]
set_false_path -from [get_clocks olink_*]

# Buffer the long nets to the kit's slew, capacitance and fanout limits, then repair setup at the slow corner by
# buffering and sizing. The nets that these repairs create have no parasitics until they are routed, so a buffer
# sized on its pins alone comes out too small: one sg13g2_buf_1 drove 535 fF on the third routed chip (run record
# Third routed chip). The two smallest buffers are left out here, and so are the delay cells, which the repair
# otherwise takes for the smallest buffers left: a dlygate4sd3_1 as a fanout buffer into 640 fF cost 3.8 ns.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10

# Buffer the nets that the routed parasitics still show over a limit or within 2% of it (pins_near_limit in
# flow/eco.tcl). The resizer sizes a net on its own wire estimate, which read a third to a half of the
# extracted load on such nets of the release 1.0 build, and so leaves them as they are. A net whose driver is
# over its limit gets a buffer beside the driver for all its loads, and a load that is over the slew limit
# alone gets a buffer beside it.
set over_drivers {}
set over_loads {}
foreach name [pins_near_limit] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set net [[$iterm getNet] getName]
    if {[$iterm isOutputSignal]} {
        dict set over_drivers $net $iterm
    } elseif {[$iterm isInputSignal]} {
        dict set over_loads $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
}
set buffered 0
dict for {net iterm} $over_drivers {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_drive -net_name eco_drive_net
    incr buffered
}
dict for {net pins} $over_loads {
    if {[dict exists $over_drivers $net]} continue
    dict for {name iterm} $pins {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_load -net_name eco_load_net
        incr buffered
    }
}
puts "eco: $buffered buffers on nets that the routed parasitics show over a limit"
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap

# Repair hold with buffers and delay cells, the small ones allowed again
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_vt_swap
