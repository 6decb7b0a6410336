Second routed chip
==================

This pass builds the derived outline (a 2200 x 1890 um core on a 3040 x 2640 um die) from synthesis on, with the
fixes that the first routed chip called for, and runs ``make signoff`` on it. Two layouts were made. The first,
at commit 74da2f8, was routed and signed off with the kit's metal fill. Its sign-off left two nets over the
antenna limit after the ECO, so the second, at commit c613bed, adds antenna rounds to the ECO and the project's own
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

The layout took 4 minutes from synthesis to detailed placement, 4 for the tree, 3 for global routing, 20 for
detailed routing and 30 for the ECO. The tree put 1,355 hold buffers in, global routing had no overflow and
6.91 m of wire, and detailed routing ended with 0 violations, 5.65 m of wire and 492,898 vias. The ECO's edits::

    eco: 69 delay cells ahead of 17 output link endpoints
    [INFO RSZ-0034] Found 33 slew violations.
    [INFO RSZ-0038] Inserted 87 buffers in 72 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 166 hold buffers.
    eco: 158 delay cells behind 18 test-mode inputs
    antennas: 2 nets over the limit after eco
    router: 0 violations after eco

``make signoff`` then ran at commit 5eda3c1. Against the first routed chip the setup miss at the slow corner fell
from -4.640 ns (175 endpoints) to -0.794 ns (78), the slew misses from 557 pins to 123 and the capacitance misses
from 188 to 31, and the register-by-register proof against the RTL, the shift-mode port rule, and the test-mode
timing of the links and of ``scan_en`` passed. It failed the antenna check on the two nets that the ECO left::

    fail nets: 2 nets break an antenna rule: net16858 on Metal3 at ...bist_addr[6]$_DFF_PN0_/D (ratio 227.06,
         at most 200.00), net18439 on Metal3 at u_core.u_seq.g_lane[0].u_lane.cell_1225/A (ratio 345.39, ...)

and the crossings check on a stale entry: with ``-keepdc`` synthesis no longer merges the binary count's top bit
into the Gray write pointer, and the entry still named ``write_bin[3]``. All eight chains shifted at slow-corner
delays, and 9 capture bits differed, against 317 before. The run was stopped during DRC, which it ran on the kit's
metal fill without Activ and GatPoly.

Final layout, commit c613bed
----------------------------

The ECO's extra antenna round cleared the two nets::

    antennas: 2 nets over the limit after eco
    antennas: 0 nets over the limit after extra round 1
    router: 0 violations after the extra antenna rounds

The GDS stage now fills with ``flow/tile_fill.py`` in place of the kit's ``filler.py``: Activ and GatPoly tiles
outside every cell, macro, pad and bond-pad outline, and Metal1 to TopMetal2 tiles on fixed 5 nm grids, inside the
seal ring. It took 24 minutes. On the first routed chip's GDS the kit's density deck found global Activ at 30.6%
and GatPoly at 10.6%, and windows of Metal2, Metal4 and Metal5 under 25%; with the tile fill it found no marker
(Activ 36.7%, GatPoly 16.8%, the lowest 800 um window 27.1% on Metal2).

``make signoff`` ran at commit db5e34b, with 10 threads for sign-off and 4 for the shift power variant, in
54 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (17 of 17 bench items; 99.5% of lines, 98.2% of branches; 26 of 30 mutants, 20 of 20 in control)
   * - gate simulation, equivalence, final netlist against the RTL, structure, crossings
     - pass
   * - placement, macros, grid, antenna, parasitics, corners, constrained, exceptions
     - pass
   * - routing
     - router's checker, opens and shorts pass; ``top_layer`` counts the 69 bond pads (a ``tool:`` row)
   * - power and IR, update pass
     - 74.0 mW; VDD 0.41%, VSS 0.33% (limit 1.6%)
   * - power and IR, shift with random fill
     - 71.8 mW; VDD 0.27%, VSS 0.22%
   * - LVS
     - pass
   * - DRC
     - pass: 863 rules of the main and extra decks and the density deck, no marker; 626 markers inside
       the kit's I/O cells, where a bond pad meets its pad, are not counted
   * - sdc
     - pass, the shift-mode ports included
   * - slack
     - setup -0.794 ns in ``func`` and ``mbist`` at the slow corner (78 endpoints, TNS -14.54 ns); hold
       -0.013 ns at one macro input at the fast corner, in ``capture`` too; in ``shift`` setup -0.109 ns at the
       fast corner from ``scan_in[0]`` to chain 0's falling-edge head
   * - electrical
     - 123 pins over slew and 31 over capacitance at the slow corner
   * - clocks
     - 71 of 6,721 clock pins over 150 ps at the typical corner, worst 322 ps

The ECO saw 2 setup misses and 33 slew misses where sign-off sees 78 and 123. The ECO times the flow's own
extraction, whose rules are nominal, while sign-off's slow corner takes the capacitance 12% higher::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The next ECO reads sign-off's own parasitics at each corner. The worst setup path now runs inside the servo
matrix's multiplier::

    fail setup/func/slow_1p08V_125C: -0.79412 ns (at least 0), u_core.u_servo.u_matrix.u_multiplier.digit_two[1]
         $_DFF_P_/Q to u_core.u_servo.u_matrix.u_multiplier.product_sum[16]$_DFF_P_/D; 78 of 17098 endpoints miss

Figures of the project's own scripts on the final database, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Script
     - Limit
     - Result
   * - utilization
     - 53% within 3 points
     - 51.2% (991,550 um2 of standard cells)
   * - core skew, macros included
     - 0.6 ns
     - 0.795 ns slow (missed), 0.339 ns fast
   * - hold buffers
     - 10% of cell area
     - 1,521 cells, 2.50%
   * - largest shift group
     - 30% of scan flops
     - 20.2% (group 5, 1,343 of 6,651)
   * - TopMetal2 spacing, database and GDS
     - 5 um beside lines over 5 um wide
     - closest 5.00 um, no pair closer
   * - signal and clock routing layers
     - Metal1 to Metal5
     - every routed signal and clock net
   * - clock-path slew
     - only where the SDC limits it
     - the SDC sets no clock-path limit; worst 652 ps at the slow corner in ``capture``
   * - scan shift and capture simulation
     - every chain shifts, capture matches
     - 23 passed, 1 failed
   * - MBIST simulation, all 14 macros
     - every memory passes
     - 18 passed
   * - four-state reset simulation
     - no control output unknown
     - 16 passed

All eight chains shift at slow-corner delays, and the stagger's steps measure 1.32 to 1.46 ns::

    PASS stagger: group clocks rise 0.97 ns after the test clock, steps of 1.32-1.33 1.46-1.46 1.37-1.37
         1.40-1.41 1.37-1.37 ns
    PASS R6: every group clock low from 19.00 ns, 0 mux switches and 0 scan_en changes with a clock high
    FAIL capture: 9 of 6651 response bits differ from the zero-delay run, 0 unknown in both

The nine capture bits are at the output link's beat registers (chain 2, positions 473 to 483) and one MBIST collar
register beside them (position 472). Sign-off's static timing of ``capture`` passes at those registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed chip
     - Second routed chip
   * - die
     - 2940 x 2640 um
     - 3040 x 2640 um
   * - setup WNS, slow corner
     - -4.640 ns, 175 endpoints
     - -0.794 ns, 78 endpoints
   * - hold WNS
     - -0.257 ns
     - -0.013 ns
   * - pins over slew, over capacitance
     - 557, 188
     - 123, 31
   * - clock pins over 150 ps
     - 91
     - 71
   * - core skew, slow and fast
     - 1.630, 0.839 ns
     - 0.795, 0.339 ns
   * - utilization
     - 57.5%
     - 51.2%
   * - chains that shift at the slow corner
     - 7 of 8
     - 8 of 8
   * - capture bits that differ
     - 317
     - 9
   * - registers whose next state differs from the RTL
     - 15
     - 0


What failed or went unchecked
-----------------------------

Sign-off printed SIGNOFF FAIL: besides the open rows, the rows of ``signoff/pending`` for the proof against the
RTL and for the port rule had nothing left under them, and are removed. Every remaining miss is listed there with
its figure, and nothing was waived. The capture mismatches were not traced to a cause. The shift-mode setup miss
at chain 0's head is built into the chain's order: a falling-edge register takes ``scan_in`` at the falling edge
at 10 ns, where the port rule's input delay ends. The ECO still sizes its new nets on wire-load estimates, and the
tree's slew buffers are placed on placement parasitics. The capture constraints' two-cycle path from ``scan_en``
to the falling-edge divider rests on the shift simulation's R6 check (``scan_en`` changes only while every group
clock is low), not on a proof. The DRC of the first layout ran on the kit's fill and was stopped; only the final
layout's DRC counts.
