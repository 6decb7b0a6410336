Sign-off run
============

This run builds the chip from an empty build folder with the fixes of the closure run's last miss and of the
three faults that the fresh builds after it showed (run records Core-domain skew, third attempt, and Slew and
capacitance, fifth attempt). A fresh clone of commit e06bb0f, with an empty build folder and an empty home
directory and a clean environment, ran::

    make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8

While it routed, its checkout was fast-forwarded to commit 77225c3, which changes only ``flow/eco.tcl`` and
``eco/repair.tcl``. The make process was held for that minute, so that no stage read a file while it changed;
the ECO stage started after it, and every stage ahead of the ECO has the same inputs at both commits. While it
wrote the GDS, the checkout was fast-forwarded once more, to commit 1677f72, which empties ``signoff/pending``;
no stage of the flow reads that file, and ``signoff`` started after it. A fresh
clone of 1677f72 therefore builds the same database at these thread counts, since the stages repeat exactly at a
fixed thread count (run record Release 1.0 sign-off); that was not run again here. RTL: commit ae07015.

The two fresh builds before it, of commits 10966db and 51e4c31, and a test of the global route stage on the
second one's clock tree, are described in the run record Core-domain skew (third attempt). Other runs shared the
machine up to detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 0.3 min
   * - floorplan to detailed placement
     - 4 min
   * - clock tree
     - 5 min
   * - global route with its repair, the three clock balances and the antenna diodes
     - 19 min
   * - detailed route
     - 23 min
   * - first ECO round, with its extraction and hold measurements
     - 13 min
   * - second ECO round
     - 8 min
   * - third ECO round
     - 9 min
   * - fill, final parasitics and views
     - 1 min
   * - GDS with seal ring and tile fill, pictures
     - 17 min
   * - ``signoff``, then the measurements (beside them the shift power workload, the hand-off views, the scan
       definition and the netlist simulations)
     - 51 min for ``signoff``, 3 min for the measurements

``runs/signoff_chip.png`` and ``runs/signoff_routed.png`` are this run's pictures, copied unchanged, and so is
``runs/signoff.csv``, which ``signoff --record`` wrote.

Flow
----

The global route stage balanced the tree on its own parasitics, with the macros' clock pins in the band::

    clock rebalance: 28 macro clock pins below padding cells
    clock rebalance: 49 delay cells ahead of 49 register groups earlier than 3.7876000000000003 ns
    clock rebalance: 2 macros earlier than 3.7876000000000003 ns padded
    clock rebalance: 49 padding cells taken out above registers later than 4.187600000000001 ns
    clock tree: 6602 clk sinks, latency 3.783 to 4.211 ns at the slow corner
    clock rebalance: 16 padding cells taken out above registers later than 4.172962 ns
    clock tree: 6602 clk sinks, latency 3.783 to 4.198 ns at the slow corner
    clock rebalance: 1 delay cells ahead of 1 register groups earlier than 3.7659269999999996 ns
    clock rebalance: 28 padding cells taken out above registers later than 4.165927 ns
    clock tree: 6602 clk sinks, latency 3.783 to 4.198 ns at the slow corner
    corner slow: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.187 ns
    corner fast: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.131 ns

Global routing had no overflow and detailed routing ended with 0 violations and 0 antenna nets. The ECO ran three
rounds::

    eco: 1027 antenna diodes, 361 of them off nets over eight loads
    clock rebalance: 1 delay cells ahead of 1 register groups earlier than 3.8182799999999997 ns
    clock rebalance: 1 macros earlier than 3.8182799999999997 ns padded
    clock rebalance: 57 padding cells taken out above registers later than 4.21828 ns
    eco: 243 delay cells ahead of 18 output link endpoints
    eco: 42 buffers on nets that the routed parasitics show over a limit
    eco: 148 delay cells behind 19 test-mode inputs
    eco: edits added or changed 548 cells
    eco: round 2 finds 59 pins over a limit, 1 over or within 2% of a slew or capacitance limit, setup WNS -0.272 ns, hold WNS -0.269 ns
    eco: 1 buffers on nets that the routed parasitics show over a limit
    eco: edits added or changed 28 cells
    eco: round 3 finds 58 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.080 ns
    eco: edits added or changed 0 cells
    antennas: 0 nets over the limit after eco3
    router: 0 violations after the extra antenna rounds

The pins that rounds 2 and 3 count over a limit are OpenROAD's fanout misses, which count the antenna diodes as
loads; sign-off does not count them. On the final database the flow's extraction leaves two pins within 2% of a
limit, both on one net of learning lane 2 (``cell_874/Y``, an ``o21ai_1``, at 2.516 ns of slew at the slow
corner), which the third round's routing made.

Verdict
-------

::

    SIGNOFF FAIL magway_ilc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
        rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone that stands alone; ``frozen``, ``rebuilt``, ``levels`` and ``faults``
have no entries, and ``record`` wrote its figures to ``runs/signoff.csv``. ``electrical`` failed on one net, in
every mode at the slow corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_seq.g_lane[2].u_lane.cell_875/B2 2.519 ns
        (at most 2.507), u_core.u_seq.g_lane[2].u_lane.cell_874/Y 2.516 ns (at most 2.507)

The net runs 420 um from an ``o21ai_1`` to an ``a22oi_1`` input. It was within limits after the second ECO round:
the third round's check found no pin over or within 2% of a slew or capacitance limit, and ran only for 58 fanout
misses that OpenROAD counts with the antenna diodes as loads. Such a round still takes the diodes off their nets
and puts them back, and its detailed routing rerouted this net past the limit, with no later round to see it.

``clocks`` passed, the clock-pin slew among its items (the flow's extraction reads at most 97 ps at the slow
corner and 59 ps at the typical one), and so did every other check. Setup is met in every mode at every corner
(0 ns at the lockup latch that borrows); hold at 0.127 ns (slow), 0.114 ns (typical) and 0.080 ns (fast) in
``func``, and 0.032 ns in ``capture`` at the slow corner. LVS, DRC (no marker counted), antennas, equivalence, the
proof against the RTL, crossings, power (74.1 mW), IR, coverage (99.5% and 98.2%) and mutants (28 of 30, 20 of
20) pass. The placed design has 66,584 cells and 1,024,398 um2 of standard cells.

Fix, checked on this build
~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 3321f91 leaves a later ECO round out when only the antenna diodes make its fanout misses. On a copy of this
run's build folder in a clone of 3321f91, the third round was run by hand with the flow's settings::

    eco: round 3 leaves out 58 fanout misses that only the antenna diodes make
    eco: round 3 finds 0 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.080 ns
    eco: round 3 leaves the design as it is

then ``flow/finish.tcl`` and ``flow/final_views.tcl``, and ``signoff run signoff/magway_ilc.toml -j 8 --only
parasitics,slack,clocks,electrical`` with its own output folder on the new final database::

    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   37 of 37 items passed, 217 s
    PASS  slack        78 of 78 items passed, 217 s
    PASS  clocks       59 of 59 items passed, 344 s
    figures: period_ns=8.333 setup_slack_ns=0 hold_slack_ns=0.042047
    SIGNOFF PARTIAL magway_ilc (not signed off): 4 passed; not run: lock, design, bench, ...

The same database was then streamed with the flow's seal ring and fill (the GDS stage's commands, run by hand),
and sign-off ran every check but ``drc`` and ``mutants`` on it (``-j 12``, own output folder)::

    PASS  lvs          25 of 25 items passed, 1766 s
    figures: ... cell_area_um2=1.0244e+06 wire_length_um=5.5212e+06 power_mw=74.052 period_ns=8.333
        setup_slack_ns=0 hold_slack_ns=0.042047 ...
    SIGNOFF PARTIAL magway_ilc (not signed off): 25 passed; not run: lock, mutants, frozen, drc, rebuilt, levels,
        goals, faults, record

DRC (50 min on the full run) and mutants (RTL only, unchanged) were left out for time. No full ``make signoff`` of
commit 3321f91 was made. The ECO stage's inputs change at 3321f91 (``flow/eco.tcl``), so
a fresh build reruns all three rounds. The first round does not reach the changed code, and the second takes the
same decision there, since its setup slack (-0.272 ns) makes it run in any case.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - measurements
     - passed: core skew 0.473 ns slow, 0.311 ns typical, 0.240 ns fast; utilization 52.9%; hold buffers 2,090,
       3.22% of the cell area; largest shift group 21.7%; TopMetal2 spacing 5.00 um at the closest; every
       signal on Metal1 to Metal5
   * - IR summary, update pass
     - passed: 74.1 mW; ``VDD`` 5.52 mV (0.51%), ``VSS`` 3.77 mV (0.35%)
   * - shift power workload and its IR summary
     - passed: 72.5 mW; ``VDD`` 3.19 mV (0.30%), ``VSS`` 2.41 mV (0.22%)
   * - hand-off views, scan definition
     - passed
   * - scan shift and capture simulation
     - 34 passed: 0 of 14,428,232 capture bits in 2,129 responses differ from the zero-delay run
   * - MBIST simulation
     - 18 passed
   * - four-state reset simulation
     - 16 passed

The skew measurement at the slow corner::

    skew slow: earliest 3.818 ns at u_core.u_ff[4].u_sram.g_macro.u_macro/A_CLK
    skew slow: latest   4.290 ns at u_core.u_seq.g_lane[0].u_lane.g_row[1].g_column[5].value[15]$_DFFE_PP_/CLK
    PASS skew slow: 0.473 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)

``make signoff`` failed on the sign-off verdict, and on the release bars, which were stopped (below).

What failed or went unchecked
-----------------------------

- ``electrical`` fails on one net at the slow corner, as above. On this build's database with the fix (commit
  3321f91), every check but ``drc`` and ``mutants`` passed; those two were not run on it, and the full run of
  3321f91 was not made.
- The release bars were stopped 23 s after they started, once the main verdict had failed, to free the machine
  for the fix's check; their verdict is not known.
- The run's checkout moved twice while it ran, as described at the top.
- ``make sim-shift-fails``, ``make sim-mbist-fails`` and ``make sim-reset-fails`` were not run on this layout.
- Nothing was waived. The stage times come from the files' dates.
