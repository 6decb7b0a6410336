Second routed chip
==================

This pass builds the derived outline (a 2200 x 1890 um core on a 3040 x 2640 um die) from synthesis on, with the
fixes that the first routed chip called for, and runs ``make signoff`` on it. Two layouts were made. The first,
at commit 74da2f8, was routed and signed off with the kit's metal fill. Its sign-off left two nets over the
antenna limit after the ECO, so the second, at commit @FINAL@, adds antenna rounds to the ECO and the project's own
tile fill to the GDS stage, and is the one recorded in the README. Both ran at 6 threads for placement and the
tree and 10 for routing.

Changes
-------

Stagger. The tree builder had moved the six group multiplexers from the delay line beside the ``clk`` pad to the
middle of the core, and then buffered each tap net between them::

    stagger: 6 group muxes, 15 delay cells
    [INFO CTS-0010]  Clock net "u_core.u_stagger.g_group\[1\].u_mux.clk1" has 2 sinks.

The flow now gathers the 22 stagger cells at the multiplexers' mean position after placement and fixes them there,
and takes the tree's buffers off the taps after the tree is built. Each step is then its three delay cells alone.
After the tree, on placement parasitics, the group clocks' source latencies rise by 1.28 to 1.54 ns a step at the
slow corner and 0.55 to 0.65 ns at the fast one, against 2.2 to 3 ns at the slow corner before. The shift
simulation on the routed netlist at slow-corner delays measures steps of 1.32 to 1.46 ns.

Clock pins with slow edges. The tree left some clock pins at the far end of long leaf wires (the chain 1 head
latch at 984 ps at the typical corner). After the tree and again after its balancing, every clock pin over
0.25 ns of slew at the slow corner gets a buffer beside it: 23 buffers on 12 nets, then 2 on 1.

Synthesis. The register-by-register proof against the RTL failed on ``sum[51]`` to ``sum[55]`` of each lane.
Nine of the ten carry-save rows in ``learn_lane_multiply`` stop at bit 49 and the constant row has ones at bits 51
to 55, so 13 row registers a lane have a constant input but no reset. Yosys's ``opt_dff`` replaced them by their
constant::

    Setting constant 1-bit at position 51 on $driver$sum_row

That is only sequentially equivalent, since the RTL register holds the constant only after its first edge. With
``-keepdc`` on the three ``opt`` calls after ``synth -run :fine`` the lane alone proved equal on all 610 points
(Yosys ``equiv_induct``, registers matched by name), and the chip grew from 48,889 to 48,921 cells. SBY proofs
on the RTL multiplier (abc pdr, and smtbmc with z3) show the 13 bits hold their constants from the first edge on,
and the same assertions fail at step 0, where they do not hold. No input sequence exposes the difference, since
``accumulate_q`` is cleared by reset.

Test-mode constraints. In shift each scan and link port is now timed against the clock of the group whose
register takes or drives it, and in the test modes the output link is timed against ``clk``, on which its beat
registers run there. In capture the falling-edge divider takes a change of ``scan_en`` one cycle later.

Test-mode hold. In capture the input link pads and ``scan_en`` reach their registers on ``clk`` at 0 ns of input
delay against a tree of about 4 ns. ``flow/test_hold.tcl`` measures their hold slack in capture on the routed
design, and the ECO puts a chain of delay cells right behind each pad::

    test hold: ilink_valid slack -4.271 -1.853 ns (slow, fast)
    test hold: scan_en slack -2.073 -0.902 ns (slow, fast)
    eco: 158 delay cells behind 18 test-mode inputs

Output link hold. ``flow/link_hold.tcl`` times the output link with one corner loaded per session, as sign-off
does, and the ECO puts delay cells ahead of each beat register within 50 ps of a hold miss (69 cells at 17
endpoints). This replaces the one hand-placed delay cell of the first routed chip. The tree stage also leaves the
link's divided clocks out of its repair: with both corners in one session it put 1,878 hold buffers on misses that
a single-corner session does not show, until the cells around the output link no longer legalized (DPL-0036).

Repair on global routes. ``repair_design`` on global-route parasitics was tried and dropped: it ran the detailed
placer for every batch and had not finished after 15 minutes.

First layout, commit 74da2f8
----------------------------

@R3@

Final layout, commit @FINAL@
----------------------------

@R4@

What failed or went unchecked
-----------------------------

@MISSES@
