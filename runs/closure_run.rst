Closure run
===========

This run builds the chip with the fixes of the closure classes (run records Core-domain skew, Slew and
capacitance and Setup at the slow corner), from synthesis to sign-off, at commit 74e37de with the RTL of commit
ae07015. It was made in three steps, since the routed results of the first two showed what the next commit had to
fix, and the time left allowed no second run from synthesis:

1. A fresh clone of commit 062cc0f, with an empty build folder and an empty home directory, ran ``make signoff
   THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8``. Its checkout took the
   shift simulation's commits up to 1997360 while it routed; they change only the simulation scripts. Its routed
   chip measured 0.614 ns of skew at the slow corner on the flow's extraction, and it was stopped during
   sign-off.
2. Its build folder, copied into a clone of commit f66f18f, ran ``make signoff`` with the same settings from the
   ECO stage on, since that commit changed only the ECO's inputs. Its routed chip measured 0.437 ns of skew, and
   the flow's timing of its final database read -0.103 ns of setup at ``u_core.u_seq.ff_men[2]``. It was stopped
   during the GDS fill.
3. Its build folder, copied into a clone of commit 74e37de, ran ``make signoff THREADS=6 ROUTE_THREADS=10
   SIGNOFF_THREADS=8 RECORD=1`` from the ECO stage on. This is the run below. The release bars were not run.

The flow's stages reran wherever the content of their inputs had changed. The inputs of every stage ahead of
the ECO are the same at commits 062cc0f and 74e37de, so a fresh clone of 74e37de builds the same database up to
detailed routing at these thread counts, as the clones of 29b428b and 08494e5 did (run record Release 1.0
sign-off); that was not run again here.

The stages up to detailed routing ran in the fresh clone of step 1, the ECO onward in step 3. Other runs of
this work shared the machine during both, so the times are longer than on an idle one.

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
     - 16 min
   * - detailed route
     - 22 min
   * - first ECO round, with its extraction and hold measurements
     - 13 min
   * - second ECO round
     - 7 min
   * - third ECO round
     - 8 min
   * - fill, final parasitics and views
     - 2 min
   * - GDS with seal ring and tile fill, pictures
     - 17 min
   * - ``signoff``, then the measurements (beside them the shift power workload, the hand-off views, the scan
       definition and the netlist simulations)
     - 58 min for ``signoff``, 3 min for the measurements

``runs/closure_chip.png`` and ``runs/closure_routed.png`` are this run's pictures, copied unchanged, and so is
``runs/signoff.csv``, which ``signoff --record`` wrote.

Flow
----

The global route stage balanced the tree again on its own parasitics::

    clock rebalance: 11 delay cells ahead of 11 register groups earlier than 3.78294 ns
    clock rebalance: 102 padding cells taken out above registers later than 4.18294 ns
    clock tree: 6602 clk sinks, latency 3.786 to 4.186 ns at the slow corner
    clock rebalance: 4 delay cells ahead of 4 register groups earlier than 3.7851 ns
    clock rebalance: 5 padding cells taken out above registers later than 4.1851 ns
    clock tree: 6602 clk sinks, latency 3.786 to 4.195 ns at the slow corner
    corner slow: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.232 ns
    corner fast: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.154 ns

Global routing had no overflow and detailed routing ended with 0 violations. The ECO ran three rounds::

    eco: 1094 antenna diodes, 457 of them off nets over eight loads
    eco: applying clock_balance.tcl
    clock rebalance: 2 delay cells ahead of 2 register groups earlier than 3.8095179999999997 ns
    clock rebalance: 25 padding cells taken out above registers later than 4.209518 ns
    eco: 207 delay cells ahead of 18 output link endpoints
    eco: 40 buffers on nets that the routed parasitics show over a limit
    eco: 148 delay cells behind 19 test-mode inputs
    eco: 460 antenna diodes put on the nets of their gates
    eco: edits added or changed 549 cells
    eco: round 2 finds 68 pins over a limit, setup WNS -0.090 ns, hold WNS -0.102 ns
    eco: 5 buffers on nets that the routed parasitics show over a limit
    eco: round 3 finds 63 pins over a limit, setup WNS -0.103 ns, hold WNS 0.079 ns
    eco: 0 buffers on nets that the routed parasitics show over a limit
    antennas: 0 nets over the limit after eco3
    router: 0 violations after the extra antenna rounds

The pins that rounds 2 and 3 count are OpenROAD's fanout misses, which count the antenna diodes as loads; sign-off
does not count them. Round 3 sized two cells for the setup miss at ``u_core.u_seq.ff_men[2]`` (run record Setup at
the slow corner).

Verdict
-------

::

    SIGNOFF FAIL magway_ilc (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen,
        rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone that stands alone; ``frozen``, ``rebuilt``, ``levels`` and
``faults`` have no entries, and ``record`` wrote its figures to ``runs/signoff.csv``. ``electrical`` failed only
on its stale pending row::

    fail pending/*: nothing fails under the pending row magway_ilc:electrical: remove the row

Slew, capacitance and fanout pass in every mode at every corner (run record Slew and capacitance). ``clocks``
failed on the clock-pin slew at the typical corner in every mode::

    fail slew/func/typ_1p20V_25C: 171.11 ps (at most 150), u_core.u_err[1].u_sram.u_collar.bist_addr[4]$_DFF_PN0_/CLK;
        7 of 6847 pins over

The seven pins are the registers of ``u_err[1]``'s MBIST collar. The clock balance took out the ``sg13g2_buf_4``
(``clkpad21716``) that ended the padding chain above them, so the delay cell ``clkpad21715``
(``dlygate4sd2_1``) drives their clock pins. The tree stage's padding always ends a chain with a buffer for this
reason, and the balance must keep that buffer. The row ``magway_ilc:clocks`` in ``signoff/pending`` gives the
figure. Release 1.0 passed this item with 55.9 ps.

Setup is met in every mode at every corner (0 ns at the lockup latch that borrows), and hold at 0.094 ns
(slow), 0.081 ns (typical) and 0.012 ns (fast) in ``func``, 0.048 ns in ``capture`` at the slow corner. LVS,
DRC (no marker counted; 1,154 markers inside the kit's pad cells not counted, as before), antennas,
equivalence, the proof against the RTL, crossings, power, IR, coverage (99.5% and 98.2%) and mutants (28 of
30, 20 of 20) pass. The placed design has 66,624 cells and 1,024,490 um2 of standard cells.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - measurements
     - passed: core skew 0.497 ns slow, 0.324 ns typical, 0.279 ns fast; utilization 52.9%; hold buffers 2,123,
       3.27% of the cell area; largest shift group 21.7%; TopMetal2 spacing 5.00 um at the closest; every
       signal on Metal1 to Metal5
   * - IR summary, update pass
     - passed: 74.0 mW; ``VDD`` 5.57 mV (0.52%), ``VSS`` 3.79 mV (0.35%)
   * - shift power workload and its IR summary
     - passed: 72.5 mW; ``VDD`` 3.20 mV (0.30%), ``VSS`` 2.43 mV (0.23%)
   * - hand-off views, scan definition
     - passed
   * - scan shift and capture simulation
     - 34 passed: 0 of 14,428,232 capture bits differ from the zero-delay run; 5,778 of 5,778 scan flip-flops
       that can change see D change
   * - MBIST simulation
     - 18 passed
   * - four-state reset simulation
     - 16 passed

``make signoff`` failed on the sign-off verdict alone.

What failed or went unchecked
-----------------------------

- ``clocks`` fails on the clock-pin slew at the typical corner, as above; the balance's fix was not run.
- The run reused stages from earlier clones, as described at the top, and no single fresh-clone run of commit
  74e37de was made. The release bars were not run.
- ``make sim-shift-fails``, ``make sim-mbist-fails`` and ``make sim-reset-fails`` were not run on this layout;
  the shift cases were run on the release 1.0 layout after the simulation's changes and each failed as expected.
- Nothing was waived. The stage times come from the files' dates.
