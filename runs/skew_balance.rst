Skew balance
============

The layout of the interface mends missed the specification's core-domain skew at the slow corner: 0.653 ns
against 0.6 ns (run record Interface mends). This record covers the cause, the change to the ECO, a trial of it
on a copy of that layout, and the build and sign-off of the chip it gives.

The cause
---------

The latencies below are late arrivals at the slow corner in ``func``, at every register clock pin of ``clk``
(less half a period at the falling-edge ones) and every macro clock pin, on the flow's extraction of each
database of the mends run (the build of commit b9e5289, ECO and later of commit d734074):

.. list-table::
   :header-rows: 1

   * - Database
     - Earliest
     - Latest
     - Spread
   * - detailed route, before the ECO
     - 3.635 ns
     - 4.657 ns
     - 1.022 ns
   * - first ECO round (clock balance, link and test hold, repair)
     - 3.840 ns
     - 4.496 ns
     - 0.656 ns
   * - second ECO round (repair)
     - 3.840 ns
     - 4.493 ns
     - 0.653 ns
   * - final (the third round left the design as it was)
     - 3.840 ns
     - 4.493 ns
     - 0.653 ns

The second and third rounds moved the ends by 0.003 ns. The first round's balance set them:

- Learning lane 0's accumulator came out 0.195 ns later than before the balance (4.301 to 4.496 ns), with the
  same cells and positions on its clock path. The balance took five padding ``sg13g2_buf_1`` cells out of the
  net of the lane clock's tree buffer ``clkbuf_4_6_0``, so that net's far end then drove five ``sg13g2_buf_8``
  leaf buffers directly. The accumulator's own padding cell sits 370 um away at the same net's far end, and the
  buffer and its wire went from 0.272 to 0.460 ns. The balance counts only the taken-out cell's own delay; the
  load that the cell's fanout adds to the net, and the delay it adds to every other branch of the net, come out
  only once the net is routed and extracted.
- The padding ahead of ``u_err[4]``'s MBIST collar fell short of the band's low end (3.907 ns): the registers
  went from 3.697 to 3.840 ns. They lacked 0.21 ns, and the balance builds a chain no longer than the need, each
  cell counted at the top of its range: here one ``sg13g2_buf_4``, counted at 0.16 ns, which gave 0.143 ns.
- The capture registers of ``u_ff[2]``, behind their capture gate, were the latest pins the balance could not
  move (4.457 ns): every padding cell above them also sits above registers that would then come out earlier than
  the band's low end.

No step after the first ECO round looked at the skew, so the reroute of the balance's own edits set the result.

The change
----------

Commit 78bb0b5: each later ECO round measures the core skew on its extracted routes at the slow corner, with the
pins that the project's skew measurement takes, and balances the tree again ahead of its repair while the skew
is over ``ECO_SKEW_LIMIT`` (0.55 ns; the specification's limit is 0.6 ns, and the margin is for the reroute of
the round's own edits). In those rounds the band's low end is raised to 0.5 ns below the latest pin that the
padding removals leave, so the early registers are padded towards the capture registers that the balance cannot
move. The first round keeps the band of the global route stage. A round that leaves the design as it is now
gives its copy the current time, so a later ``make`` no longer reruns it.

Commit ee48139: the later rounds run until one leaves the design as it is, up to six rounds. A round that
follows such a round copies the database on without extracting it again, and the finish stage reads the sixth
round's result.

Trial on the mends run's routed database
-----------------------------------------

Copies of the mends run's detailed-route database, with its extraction and its test and link hold reports, ran
the ECO rounds with six threads, the later rounds by hand in the order of the flow, each round on the flow's
extraction of the round before. Variant A is the flow of commit 78bb0b5; variant B also raised the first round's
low end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Variant
     - Rounds
   * - A
     - round 1 as on the mends run (0.656 ns after it); round 2: 28 delay cells ahead of early register groups,
       two macros padded, 11 padding cells out, repair (0.515 ns after it); round 3: repair of 14 cells for two
       pins within 2% of a limit (0.501 ns); round 4: repair of 5 cells for three such pins (0.515 ns); round 5
       left the design as it was: setup WNS 0.000 ns, hold WNS 0.078 ns, no pin over or within 2% of a limit
   * - B
     - round 1 padded 55 delay cells (0.641 ns after it, learning lane 0's accumulator at 4.517 ns); round 2 took
       it to 0.506 ns; round 3's repair of 18 cells left a hold miss of 0.295 ns, which round 4 repaired; stopped
       there

The project's skew measurement on variant A's result, on the flow's extraction, read 0.515 ns at the slow corner
(``u_seq.c0_din[9]`` at 3.941 ns to ``u_ff[2]``'s capture register ``dout[15]`` at 4.456 ns), 0.344 ns at the
typical corner and 0.255 ns at the fast corner.

The build
---------

One fresh clone of commit ee48139, with an empty build folder, home directory and environment, ran::

    make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1

It built the chip from synthesis to GDS, then ran ``signoff`` in all four modes at the three corners, both power
workloads, the hand-off views, the scan definition, the three netlist simulations, every one of the project's
own measurements, and started ``signoff`` at the release bars. Other runs shared the machine during the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min
   * - floorplan to detailed placement
     - 5 min
   * - clock tree
     - 5 min
   * - global route with its repair, the three clock balances and the antenna diodes
     - 26 min
   * - detailed route
     - 32 min
   * - ECO rounds 1 to 6
     - 16, 13, 10, 5, 1 and 0 min
   * - finish and final views
     - 3 min

The detailed-route database is byte for byte that of the mends run, so the first ECO round took the same
decisions as there. The later rounds then ran as variant A of the trial did::

    eco: round 2 finds 1 pins over a limit, 1 over or within 2% of a slew or capacitance limit, setup WNS -0.729 ns, hold WNS -0.315 ns, core skew 0.656 ns at the slow corner (3.840 ns at u_core.u_err\[4\].u_sram.u_collar.bist_addr\[4\]$_DFF_PN0_/CLK to 4.496 ns at u_core.u_seq.g_lane\[0\].u_lane.accumulate_q$_DFF_PN0_/CLK)
    clock rebalance: latest pin 4.456 ns once 11 padding cells are out, early end 3.956 ns
    clock rebalance: 28 delay cells ahead of 28 register groups earlier than 3.9559100000000003 ns
    clock rebalance: 2 macros earlier than 3.9559100000000003 ns padded
    clock rebalance: 11 padding cells taken out above registers later than 4.301716000000001 ns
    eco: edits added or changed 106 cells
    eco: round 3 finds 0 pins over a limit, 2 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.064 ns, core skew 0.515 ns at the slow corner (3.942 ns at u_core.u_seq.c0_din\[9\]$_DFF_P_/CLK to 4.457 ns at u_core.u_ff\[2\].u_sram.dout\[15\]$_DFF_P_/CLK)
    eco: edits added or changed 14 cells
    eco: round 4 finds 0 pins over a limit, 3 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.079 ns, core skew 0.501 ns at the slow corner (3.955 ns at u_core.u_seq.err_din\[153\]$_DFF_P_/CLK to 4.456 ns at u_core.u_ff\[2\].u_sram.dout\[15\]$_DFF_P_/CLK)
    eco: edits added or changed 5 cells
    eco: round 5 finds 0 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.078 ns, core skew 0.515 ns at the slow corner (3.941 ns at u_core.u_seq.c0_din\[9\]$_DFF_P_/CLK to 4.456 ns at u_core.u_ff\[2\].u_sram.dout\[15\]$_DFF_P_/CLK)
    eco: round 5 leaves the design as it is
    eco: round 6 follows a round that left the design as it is

Each round's routing ended with 0 router violations and 0 antenna nets over the limit.

Sign-off of the skew run
------------------------

The verdict::

    SIGNOFF FAIL magway_ilc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt,
        levels, faults, record
    fail hold/capture/slow_1p08V_125C: -0.21702 ns (at least 0), scan_in[7] to
        u_core.u_ilink.u_fifo.storage[0][4]$_DFFE_PP_/SCD; 1 of 24124 endpoints miss, by 0.217 ns in all
    fail hold/capture/typ_1p20V_25C: -0.065743 ns (at least 0), scan_in[7] to
        u_core.u_ilink.u_fifo.storage[0][4]$_DFFE_PP_/SCD; 1 of 24124 endpoints miss, by 0.06574 ns in all

    signoff: ir_update      passed
    signoff: measure        passed   8 passed, 0 failed
    signoff: signoff_shift  passed   SIGNOFF PARTIAL magway_ilc (not signed off): 2 passed
    signoff: ir_shift       passed
    signoff: handoff        passed
    signoff: scan_def       passed
    signoff: sims           passed
    signoff: release        failed (143)

Every other check passed: setup 0 ns in every mode at every corner (the lockup latch that borrows), hold 0.078 ns
at the worst of ``func``, ``mbist`` and ``shift`` and 0.049 ns in ``capture`` at the fast corner, LVS, DRC (1,154
markers inside the kit's pad cells not counted, as before), antennas, equivalence, the proof against the RTL,
crossings, electrical, clocks (clock-pin slew 64 ps at the typical corner), power 73.8 mW, IR, coverage 99.5% of
lines and 98.2% of branches, mutants 28 of 30 and 20 of 20 in control. The project's own parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - skew (signoff's extraction)
     - 0.515 ns slow (``u_seq.c0_din[9]`` at 3.941 ns to ``u_ff[2]``'s capture register ``dout[15]`` at 4.456
       ns), 0.344 ns typical, 0.255 ns fast
   * - hold buffers
     - 3.79%, 2,444 cells
   * - utilization, largest shift group
     - 52.8%, 21.7%
   * - clock slew, signal layers, TopMetal2 in the database and in the GDS
     - pass
   * - IR, update pass and shift
     - VDD 0.41%, VSS 0.34% at 73.8 mW; VDD 0.28%, VSS 0.22% at 72.4 mW
   * - shift simulation
     - 34 of 34; 0 of 14,457,473 capture bits in 2,133 responses differ from the zero-delay run
   * - MBIST and reset simulations
     - 18 of 18, 16 of 16

The release bars (``signoff --release``) started after the main run and were stopped unfinished (status 143), to
give the machine to the build below. ``runs/signoff.csv`` was written by this run and not committed: it keeps the
figures of the mends run, the last build that ``signoff`` passed. The skew run's layout pictures are
``runs/skew_chip.png`` and ``runs/skew_routed.png``.

The hold miss in ``capture``
----------------------------

In ``capture`` the scan inputs reach their first scan flip-flops on ``clk`` at 0 ns input delay, and the first
ECO round puts delay cells behind each test-mode input from a timing of ``capture`` on the detailed-route
database (``flow/test_hold.tcl``). The later rounds time ``func`` alone, where ``scan_en`` holds the scan path off.
On this build the third round's repair, for a pin within 2% of a limit, put an ``sg13g2_buf_8``
(``eco_drive25025``) beside the ``scan_in[7]`` pad, ahead of its delay cells, so the input's path came out
faster. The flow's own timing of ``capture`` on the final database read the same figure as sign-off, -0.217 ns at
the slow corner (0.164 ns before the third round). The mends run carried the same delay cells behind
``scan_in[7]``, two of them resized to buffers by its second round, and no such buffer; its worst hold, in
``capture`` at the slow corner, was 0.055 ns.

Commit bbe1ba0 runs ``flow/test_hold.tcl`` on the input of every later round and counts a negative slack at
either corner as broken, so the round puts more delay cells behind that input.

Build of commit bbe1ba0
-----------------------

A fresh clone of commit bbe1ba0 took the skew run's build folder and ran the same ``make signoff``. Make found
every stage up to detailed routing up to date (their inputs are those of ee48139) and ran the ECO from its first
round. Rounds 1 to 3 took the same decisions as on the skew run, and the later rounds then read::

    eco: round 3 finds 0 pins over a limit, 2 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.064 ns, core skew 0.515 ns at the slow corner (...), test-mode input hold 0.164 ns at scan_in[7]
    eco: round 4 finds 0 pins over a limit, 3 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.079 ns, core skew 0.501 ns at the slow corner (...), test-mode input hold -0.217 ns at scan_in[7]
    eco: 1 delay cells behind 1 test-mode inputs
    eco: round 5 finds 0 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS -0.095 ns, hold WNS 0.078 ns, core skew 0.501 ns at the slow corner (...), test-mode input hold 0.209 ns at scan_in[4]
    eco: edits added or changed 4 cells
    eco: round 6 finds 1 pins over a limit, 2 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.060 ns, core skew 0.497 ns at the slow corner (3.933 ns at u_core.u_ff\[2\].u_sram.read_pending$_DFF_PN0_/CLK to 4.429 ns at u_core.u_seq.g_lane\[1\].u_lane.sum\[15\]$_DFFE_PP_/CLK), test-mode input hold -0.163 ns at scan_in[7]
    eco: round 6 is the last and changes the design: no round checks its routes

The fourth round mended ``scan_in[7]`` with one ``sg13g2_dlygate4sd3_1`` beside the pad, and the fifth round's
repair, for its setup miss, resized that cell to an ``sg13g2_buf_4`` and the pad's buffer from
``sg13g2_buf_8`` to ``sg13g2_buf_16``. The same had happened to two of the first round's seven cells behind that
input, resized to ``sg13g2_buf_8`` and ``sg13g2_buf_4`` in the second round (on the mends run too). The repairs
take a delay cell for a buffer of the same function; ``set_dont_use`` keeps them from choosing delay cells but
not from resizing one away. The sixth round, the last, put a cell behind the input again and ended with no round
to check its routes. The build was stopped there for time, before GDS and sign-off.

The repairs resized these cells because the chain behind ``scan_in[7]`` was too long for a second bound, which
the next section gives.

The delay window of ``scan_in[7]``
----------------------------------

The head of ``scan_in[7]``'s chain, ``u_ilink.u_fifo.storage[0][4]``, is a register of the input link's clock. In
the functional modes the path from the pad to its scan input is a crossing into ``ilink_clk``, bounded by one core
period (8.333 ns, latency ignored) less the port's input delay of 1.667 ns; ``signoff`` requires that bound on every
crossing. In ``capture`` the same register takes ``clk`` through the link clock's multiplexer, 4.82 ns late at the
slow corner. The flow's timing of the skew run's databases, at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, ``func``
     - Hold, ``capture``
   * - detailed route, no delay cells
     - 4.612 ns
     - -3.672 ns (-1.469 ns fast)
   * - first ECO round, seven ``sg13g2_dlygate4sd3_1``
     - -0.729 ns
     - 0.859 ns (0.463 ns fast)

The path left a window of 0.94 ns. Counted at 0.50 ns a cell for hold alone, the first round's seven cells took
5.34 ns from setup and gave 4.53 ns to hold: a cell rises in about 0.55 ns, timed early for hold, and falls in
about 0.64 ns, timed late for setup, and the pad's core-side output drove the whole 1.8 mm wire (0.38 pF, 1.04 ns of
slew), which slowed the first cell to 0.996 ns. The second round's setup repair then resized two of the cells into
buffers, which left 0.164 ns of hold before the third round, and the buffer beside the pad took the rest.

The change
----------

Commits 0e3b259, 56d235c and 32ff14b:

- ``eco/test_hold.tcl`` sizes each test-mode input's chain for both bounds: it takes the hold slacks in
  ``capture`` at both corners from ``flow/test_hold.tcl`` and the setup slack of the port's paths from the ECO
  session, and chooses the fewest ``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd1_1`` cells that leave each side
  0.15 ns, or else the count that leaves the smallest side the most, counting 0.55, 0.64 and 0.235 ns (early slow,
  late slow, early fast) for the first and 0.21, 0.27 and 0.10 ns for the second. Where the pad sits over 100 um
  from the loads, an ``sg13g2_buf_8`` beside the pad drives the wire.
- Every cell of those chains, and the output link's hold cells (``eco/link_hold.tcl``), is marked dont_touch, so
  that no later repair resizes or removes it. The mark is lifted while ``global_connect`` runs, which leaves out a
  marked cell's supply pins (the first trial stopped at the supply check on 510 such pins).
- The later rounds count the ports' setup slack with their hold in the test-mode check, and a round that finds a
  chained port short on either side adds ``sg13g2_dlygate4sd1_1`` cells at the chain's end or swaps chain cells to
  ``sg13g2_dlygate4sd1_1``, in one change.

Trial on the skew run's routed database
----------------------------------------

A copy of the skew run's detailed-route database, with its extraction and its test and link hold reports, ran the
ECO rounds of commit 32ff14b with four threads, each later round on the flow's extraction of the round before:

- Round 1 put 8 ``sg13g2_dlygate4sd3_1`` behind each input link pin (and one ``sg13g2_dlygate4sd1_1`` more behind
  ``ilink_valid`` and ``ilink_data[8]``), 6 behind ``scan_en`` and 7 behind ``scan_in[7]``, and 18 ``sg13g2_buf_8``
  beside far pads. For ``scan_in[7]`` it foresaw 0.178 ns of hold and 0.132 ns of setup, below the 0.15 ns margin::

      eco: scan_in[7] has hold -3.672 ns slow, -1.469 ns fast and setup 4.612 ns; 7 dlygate4sd3 and 0 dlygate4sd1 added, 0 swapped, for 0.178, 0.176 and 0.132 ns
      eco: WARNING: the delay window of scan_in[7] leaves less than 0.15 ns on one side

- Round 2 found setup met (0.000 ns at the lockup latch that borrows, against -0.729 ns on the skew run), the
  test-mode inputs' worst slack 0.071 ns (``scan_in[7]``, hold at the slow corner) and the core skew at 0.616 ns,
  and balanced the tree again; round 3 found 0.499 ns and one pin within 2% of a limit; round 4 left the design as
  it was: setup WNS 0.000 ns, hold WNS 0.063 ns, core skew 0.518 ns, ``scan_in[7]`` at 0.070 ns of hold at the slow
  corner (0.181 ns fast) and 0.178 ns of setup.
- The 255 marked cells kept their masters through rounds 2 and 3 (149 ``sg13g2_dlygate4sd3_1``, 88
  ``sg13g2_dlygate4sd1_1``, 18 ``sg13g2_buf_8``).


Build of commit 32ff14b: the chain run
--------------------------------------

A fresh clone of commit 0e3b259, with an empty build folder, home directory and environment, ran
``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1`` from synthesis and was stopped once
detailed routing had ended, since its first ECO round would have stopped at the supply check (commit 56d235c). Its
detailed-route database is byte for byte that of the skew run. A fresh clone of commit 32ff14b took that build
folder and ran the same command: make found every stage up to detailed routing up to date and ran the ECO
onward. The trial ran while the build's flow did.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis to detailed route (clone of 0e3b259)
     - 93 min
   * - ECO rounds 1 to 6
     - 17, 12, 16, 1, 0 and 0 min
   * - finish and final views
     - 3 min
   * - GDS with seal ring and fill
     - 36 min
   * - ``make signoff`` after the GDS, to the end of the main run and the measurements
     - 85 min

The ECO rounds took the same decisions as the trial's, with the same figures::

    eco: scan_in[7] has hold -3.672 ns slow, -1.469 ns fast and setup 4.612 ns; 7 dlygate4sd3 and 0 dlygate4sd1 added, 0 swapped, for 0.178, 0.176 and 0.132 ns
    eco: WARNING: the delay window of scan_in[7] leaves less than 0.15 ns on one side
    eco: 169 delay cells added or swapped behind 19 test-mode inputs
    eco: round 2 finds 1 pins over a limit, 1 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS -0.325 ns, core skew 0.616 ns at the slow corner (3.839 ns at u_core.u_err\[4\].u_sram.u_collar.bist_addr\[4\]$_DFF_PN0_/CLK to 4.455 ns at u_core.u_ff\[2\].u_sram.dout\[15\]$_DFF_P_/CLK), test-mode input hold or setup 0.071 ns at scan_in[7]
    clock rebalance: 26 delay cells ahead of 26 register groups earlier than 3.955139 ns
    clock rebalance: 12 padding cells taken out above registers later than 4.300436 ns
    eco: round 3 finds 0 pins over a limit, 1 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.031 ns, core skew 0.499 ns at the slow corner (3.957 ns at u_core.u_ff\[4\].u_sram.u_collar.bist_addr\[2\]$_DFF_PN0_/CLK to 4.456 ns at u_core.u_ff\[2\].u_sram.dout\[15\]$_DFF_P_/CLK), test-mode input hold or setup 0.070 ns at scan_in[7]
    eco: round 4 finds 0 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.063 ns, core skew 0.518 ns at the slow corner (3.942 ns at u_core.u_seq.c0_din\[9\]$_DFF_P_/CLK to 4.459 ns at u_core.u_ff\[2\].u_sram.dout\[15\]$_DFF_P_/CLK), test-mode input hold or setup 0.070 ns at scan_in[7]
    eco: round 4 leaves the design as it is

Each round's routing ended with 0 router violations and 0 antenna nets over the limit.

Sign-off of the chain run
-------------------------

The verdict::

    SIGNOFF PASS magway_ilc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    signoff: measure        passed   8 passed, 0 failed
    signoff: sims           passed
    signoff: release        passed   SIGNOFF PASS magway_ilc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: every part passed

Hold in ``capture`` is 0.070 ns at the slow corner (``scan_in[7]`` to ``u_core.u_ilink.u_fifo.storage[0][4]``),
0.088 ns at the typical corner and 0.063 ns at the fast corner; in ``func`` and ``mbist`` 0.100, 0.088 and 0.063
ns, in ``shift`` 0.151, 0.110 and 0.081 ns. Setup is 0 ns in every mode at every corner (the lockup latch that
borrows). LVS, DRC (1,154 markers inside the kit's pad cells not counted, as before), antennas, equivalence, the
proof against the RTL, crossings, electrical, clocks (clock-pin slew 64 ps at the typical corner), power 73.8 mW,
IR, coverage 99.5% of lines and 98.2% of branches, and mutants 28 of 30 and 20 of 20 in control all passed. The
project's own parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - skew (signoff's extraction)
     - 0.518 ns slow, 0.345 ns typical, 0.256 ns fast
   * - hold buffers
     - 3.76%, 2,426 cells
   * - utilization, largest shift group
     - 52.8%, 21.7%
   * - clock slew, signal layers, TopMetal2 in the database and in the GDS
     - pass
   * - IR, update pass and shift
     - VDD 0.42%, VSS 0.34% at 73.8 mW; VDD 0.28%, VSS 0.22% at 72.4 mW
   * - shift simulation
     - 34 of 34; 0 of 14,457,473 capture bits in 2,133 responses differ from the zero-delay run
   * - MBIST and reset simulations
     - 18 of 18, 16 of 16

The release bars (``signoff --release``) ran after the main run, in 39 minutes, and passed every check, the
comparison with the record among them. ``runs/signoff.csv`` is this run's record. The layout pictures are ``runs/chain_chip.png`` and
``runs/chain_routed.png``.
