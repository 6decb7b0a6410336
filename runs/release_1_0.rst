Release 1.0 sign-off
====================

This run builds release 1.0 from a fresh clone of commit 08494e5, with the RTL of commit ae07015, an empty build
folder and an empty home directory, by one command::

    make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8

It ran the whole flow from synthesis to the GDS with seal ring and fill, ``signoff`` in all four modes at the
three corners with ``--record``, the shift power workload, the IR summaries of both workloads, the hand-off views,
the scan definition, the project's measurements, the three netlist simulations, and after the main run
``signoff`` at the release bars.

Two earlier clones led to it. The first, of commit 29b428b with the same command but ``RELEASE_THREADS=6``, built
the same layout. Its release-bars part stopped at once, since that commit asked for ``--record`` in a release
run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and its main run failed ``crossings`` (see below). Commit cb4500b runs the release bars after the main run and
corrects a comment in the flow's makefile; a clone of it was stopped at global route once the crossing failure was
known. Commit 08494e5 lists the crossing and gives the pending rows the 29b428b build's figures. Neither commit
changes what the flow builds: the run at 08494e5 rebuilt the 29b428b layout byte for byte in its final database
and pictures, the two GDS files differ only in the date stamps of the library and cell header records (1,986
bytes), and every figure of the two sign-off reports is the same except the bench's RTL simulation time.

The layout used the pinned thread counts (6 for placement and the tree, 10 for routing). A CI run of the test
command, the sign-off of the 29b428b clone and a simulation trial shared the machine during it, so its times are
longer than on an idle one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 0.4 min
   * - floorplan to detailed placement
     - 4 min
   * - clock tree
     - 6 min
   * - global route with its repair and antenna rounds
     - 16 min
   * - detailed route
     - 26 min
   * - first ECO round, with its extraction and hold measurements
     - 10 min
   * - second ECO round
     - 6 min
   * - fill, final parasitics and views
     - 2 min
   * - GDS with seal ring and tile fill, pictures
     - 16 min
   * - ``signoff``, then the measurements and the release-bars run (beside them the shift power workload, the
       hand-off views, the scan definition and the netlist simulations)
     - 83 min
   * - total
     - 2 h 48 min

Pictures
--------

``runs/release_chip.png`` shows the pad ring with its bond pads, the 14 macros and the placed cells, drawn by
``flow/chip_image.tcl`` from the final database, and ``runs/release_routed.png`` the routed wires, drawn by
``flow/routed_image.py`` from the final DEF. Both are this run's files, copied unchanged, and so is
``runs/signoff.csv``, which ``signoff --record`` wrote.

Flow
----

Global routing had no overflow. Before its repair the flow read setup met at the slow corner on global-route
parasitics; the repair then left six core pins over a limit, five macro address inputs and one macro write
enable over the fast views' 0.38 ns::

    global route after repair: setup WNS 0.000 ns, TNS 0.000 ns at the slow corner, 6 core pins over a slew,
        capacitance or fanout limit
    u_core.u_ff[5].u_sram.g_macro.u_macro/A_ADDR[5]    0.38    0.66   -0.28 (VIOLATED)

Detailed routing ended with 0 violations. The first ECO round put 210 delay cells ahead of the 18 output link
endpoints and 148 behind the 19 test-mode inputs, repaired 50 slew, 59 fanout and 42 capacitance violations with
107 buffers, and inserted 138 hold buffers. The second round, on the extraction of the first, found::

    eco: round 2 finds 105 pins over a limit, setup WNS -0.447 ns, hold WNS 0.005 ns

and repaired 122 nets and 2 setup endpoints and added 5 hold buffers. Both rounds routed with 0 violations and 0
antenna nets.

Verdicts
--------

The main run::

    SIGNOFF OPEN magway_ilc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt,
        levels, faults, record

Everything that failed is on the pending list. ``lock`` has nothing to compare in a clone that stands alone,
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have no entries in this configuration, and ``record`` wrote its
20 figures to ``runs/signoff.csv`` rather than comparing them.

The release bars::

    SIGNOFF FAIL magway_ilc (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt,
        levels, faults

At the release bars an open item fails. Its ``record`` item compared the run's figures with the record that the
main run had written and passed.

The main run of the 29b428b clone, on the same layout, had failed only in ``crossings``::

    SIGNOFF FAIL magway_ilc (not signed off): 26 passed; failed: crossings; open: electrical; not applicable: lock,
        frozen, rebuilt, levels, faults, record

Slack
-----

Setup, hold, recovery, removal, pulse width and the output budgets pass in every mode at every corner (78 of 78
items). Setup reads 0 ns in each mode because the timer lets a lockup latch borrow: in ``func`` and ``mbist`` the
path from the output link's falling-edge divider to ``scan_lockup0``, in ``shift`` and ``capture`` from
``scan_in[1]`` to the lockup latch ahead of chain 1. The worst flip-flop path in ``func`` at the slow corner has
0.052 ns, from ``u_ff[2]``'s read register ``dout[12]`` to the SPI's ``host_wdata[12]``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold, slow_1p08V_125C
     - Hold, typ_1p20V_25C
     - Hold, fast_1p32V_m40C
   * - ``func``
     - 0.102 ns
     - 0.094 ns
     - 0.073 ns
   * - ``mbist``
     - 0.102 ns
     - 0.094 ns
     - 0.073 ns
   * - ``shift``
     - 0.193 ns
     - 0.128 ns
     - 0.076 ns
   * - ``capture``
     - 0.102 ns
     - 0.094 ns
     - 0.073 ns

Port budgets in ``func``: the input link has 4.36 ns of setup (slow) and 3.59 ns of hold (fast), the output link
1.73 ns of setup (slow) and 3.98 ns of hold (fast) with 0.036 ns of port skew, ``tdo`` 48.22 ns of setup and 1.72
ns of hold, the status outputs 4.79 ns of setup and 2.93 ns of hold.

Electrical
----------

Slew misses at every corner and capacitance at the slow and typical corners, in every mode (run record Slew and
capacitance)::

    fail slew/func/slow_1p08V_125C: 42 pins over; worst ANTENNA_517/A 3.46 ns (at most 2.507),
        u_core.u_seq.c0_din[13]$_DFF_P_/D 3.46 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 26 pins over; worst place17732/X 704.2 fF (at most 600)
    fail slew/func/typ_1p20V_25C: 9 pins over; worst ANTENNA_517/A 2.803 ns (at most 2.507)
    fail capacitance/func/typ_1p20V_25C: 11 pins over; worst place17732/X 629.5 fF (at most 600)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_ff[5].u_sram.g_macro.u_macro/A_ADDR[3] 0.436 ns
        (at most 0.38)

Fanout passes everywhere, and the clock-pin slew at the typical corner is 55.9 ps, none of 6,847 pins over 150 ps.

Crossings
---------

The main run failed ``crossings`` in ``func`` and ``mbist``::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_ilink.armed (ilink_clk) to scan_out[6] (clk)

Stitching by location now ends chain 6 on the input link's ``armed`` register, and ``scan_out[6]`` carries an
output delay on ``clk``. In the functional modes a scan output only repeats the last register of its chain, which
nobody reads there, and the constraints false-path it, so commit 08494e5 lists the crossing as ``other`` with that
reason. ``signoff run --only crossings`` with that entry on the 29b428b build passed 16 of 16 items, and the
release run passed ``crossings`` with 16 of 16.

Other sign-off figures
----------------------

LVS (25 items), DRC (863 rules and density, no marker counted, the GDS equal to the database), antennas, equivalence, the
proof against the RTL, the placement and grid checks, power and IR pass. Coverage is 99.5% of lines and 98.2% of
branches, mutants 28 of 30 and 20 of 20 in control. Synthesis gave 49,234 cells at three lanes; the placed
design has 66,808 cells and 1,025,943 um2 of standard cells. The record holds 20 figures in ``runs/signoff.csv``.

Sign-off's notes qualify three of these passes. DRC did not count 1,154 markers inside the kit's I/O cells, where
a bond pad meets its pad cell (``Pad.fR_M2`` to ``Pad.fR_TM2``), since it treats those cells as black boxes, and
the release-bars run did not run the kit's extra rules, which it leaves out above 10,000 cells. Equivalence and
the proof against the RTL compare only with ``test_mode`` and ``scan_en`` at 0, and leave the eight ``scan_out``
outputs out.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - measurements
     - 7 passed, 1 failed: core skew 0.711 ns at the slow corner against 0.6 ns (0.503 ns typical and 0.396 ns
       fast pass); utilization 53.0%, hold buffers 2,107 with 3.24% of the cell area, largest shift group 21.7%,
       TopMetal2 spacing 5.00 um at the closest, every signal on Metal1 to Metal5, clock-path slew at most 1,088 ps
       at the slow corner (no limit set)
   * - IR summary, update pass
     - passed: 74.3 mW over 1,187,903 ns; ``VDD`` 5.46 mV (0.51% of 1.08 V), ``VSS`` 3.79 mV (0.35%)
   * - shift power workload and its IR summary
     - passed: 72.8 mW over 144,000 ns; ``VDD`` 3.19 mV (0.30%), ``VSS`` 2.45 mV (0.23%)
   * - hand-off views
     - passed: GDS, LEF, final and simulation netlists, Liberty and SPEF at three corners, four constraint files,
       scan definition
   * - scan definition
     - passed: 6,777 scan flip-flops on 8 chains, lengths 848 and 847
   * - scan shift and capture simulation
     - 30 passed, 2 failed (below)
   * - MBIST simulation, all 14 macros
     - 18 passed: ``done`` after at most 13,189 ``clk`` cycles, no fail bit
   * - four-state reset simulation
     - 16 passed

``make signoff`` failed, since the measurements, the shift simulation and the release bars failed.

Shift simulation
----------------

All eight chains shift at slow-corner delays with 0 bits wrong, the stagger and scan-enable rules hold, and scan
input hold passes. Two checks fail::

    FAIL data changes: 5772 of 5778 other scan flip-flops saw D change at one of 2113 capture edges of 529 loads,
        6 never did (all in build/sims/shift/quiet.txt) u_core.u_seq.c0_wen$_DFF_PN0_
        u_core.u_regs.drop_count[14]$_DFFE_PN0P_ u_core.u_regs.drop_count[15]$_DFFE_PN0P_
        u_core.u_mbist.element[3]$_DFFE_PN0P_ u_core.u_servo.position_low[14]$_DFFE_PP_
        u_core.u_servo.upper_borrowed[13]$_DFFE_PP_
    FAIL capture: 2918 of 14319800 bits in 2113 responses differ from the zero-delay run, 0 unknown in both

The 2,918 bits lie on 144 registers: 77 of the decoupling matrix's accumulator ring, 30 of the sequencer's
feedforward value registers ``ff_value``, 24 of the matrix's feedforward registers, 7 error-data registers, 4 of
``force_word`` and 2 MBIST address registers of ``u_err[1]``'s collar. Sign-off's hold slack in ``capture`` at each
of these 144 registers is at least 0.268 ns at the slow corner, 0.165 ns at the typical and 0.091 ns at the fast
one. The timed simulation gives slow-corner delays only to the clock and scan-enable networks, the scan paths and
the hold cells, with wires estimated from placement, and runs the rest of the logic at zero delay; a register whose
clock arrives later than its source's by more than the source's clock-to-output and the timed cells between them
takes the new value. The simulation's clock arrivals per register were not compared with sign-off's, and only
the two collar registers are among the latest clock pins of the skew measurement. That the simulation's delay
model and not the chip causes these bits is reasoned from sign-off's hold slack and the model, not shown: a trial that also timed every one of the 49,373 logic cells was started on this layout, but its Icarus
build had not finished after 80 minutes of processor time and was stopped, so no simulation with the data logic
timed ran. On the third routed chip every scan flip-flop that a capture edge can change saw its D change; here
six do not, and no directed load reaches them. Five of the six are in modules that the RTL change did not touch,
so the new chain order, which changes what each random load puts into each register, is the likely cause; that
was not checked. Both checks stay failed.

The damaged copies of ``make sim-shift-fails`` were not run in this pass; its capture case looks for a nonzero
count of differing bits, which the undamaged chip now gives too, so that case no longer tells the damage apart.
``make sim-mbist-fails`` and ``make sim-reset-fails`` were run separately, outside ``make signoff``, on the 29b428b
build, whose layout is this one.
The netlist MBIST simulation with a stuck cell planted in ``u_coef1``'s memory model failed that memory alone
(``FAIL memory u_coef1: fail bit 1``), and the reset simulation of a copy whose output link divider has no reset
failed (``FAIL olink_clk unknown in 3000 of 3000 samples``), as expected. Sign-off's own gate-level ``test=mbist``
on the final netlist, with a stuck-at fault in ``u_ff[1]`` and a coupling fault in ``u_err[2]`` planted in the
bench's memory models, passed within ``gatesim`` (24 of 24 items).

What failed or went unchecked
-----------------------------

- ``crossings`` failed at 29b428b and is listed from 08494e5 on, as above.
- Slew and capacitance are open (``signoff/pending``, run record Slew and capacitance).
- Core skew at the slow corner, 0.711 ns, misses the specification's 0.6 ns (``signoff/pending``, run record
  Core-domain skew).
- The shift simulation fails its capture compare and its data-change check, as above.
- The release bars fail while any item is open.
- Nothing was waived. The stage times come from the files' dates, not from a timer.
