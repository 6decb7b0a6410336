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
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap

# Repair hold with buffers and delay cells, the small ones allowed again
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_vt_swap
