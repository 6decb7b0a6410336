Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again later by reading
the plan against the requirements. Each row is a fault shown by a worked case, with the fix now in the
design and the test or run that covers it. Every bench run named here passes on the RTL (``make bench``). A cover
marked "open" has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - TDO launched on the falling TCK edge has 5 ns against the 45 ns output delay and misses by about 0.27 ns
       at the slow corner
     - high
     - TDO changes after the rising TCK edge, a stated departure from IEEE 1149.1
     - bench run ``test=test_access``; ``signoff`` slack on ``tdo`` in ``func`` and ``mbist``, 48.22 ns of setup
       at the slow corner and 1.72 ns of hold at the fast corner (Release 1.0 sign-off, commit 08494e5)
   * - R2
     - A JTAG MBIST start under the running servo returns BIST data to the servo and overwrites coefficients
     - high
     - start accepted only while halted and idle, on a rising start bit; memory enables idle around ``A_BIST_EN``
       changes; ``reload_required`` afterwards
     - bench run ``test=mbist``
   * - R3
     - Two macro columns and a 300 um spine do not fit the first 1.85 mm core
     - high
     - outline from the pads and 53% utilization, 10 um halos
     - first placement: 54.0% utilization, channels 48.5 to 65.2%, spine 52.6% (run record Placement with timing
       repair); routed chip: 52.1% placed (run record First routed chip); CI floorplan check passes
   * - R4
     - The scan flop's hold check on D sees the shift stagger on every functional path between groups
     - high
     - hold of those paths cut in ``shift`` with a written exception, because ``scan_en`` selects the scan input
     - ``signoff`` exceptions in ``shift`` (pass); netlist shift simulation, including the R4 check on the
       placed and the final netlist (run record First routed chip)
   * - R5
     - A 140 um channel is too small for a lane, its pin registers and collars at the planned density
     - high
     - 150 um channels, 130 um of rows, balanced by a spine near 45%
     - first placement's global route overflowed by 60,724 (run record Placement with timing repair); the cause
       was the scan stitch and the layer adjustments, and the chip now routes with no overflow and no router
       violation (run records Routability of the three-lane placement and First routed chip)
   * - R6
     - A late group clock still high when ``scan_en`` switches makes an extra edge at the slow corner
     - high
     - test clock high only in the first quarter, ``scan_en`` changes at 30 ns, largest stagger about 5 ns
     - netlist shift and capture simulation at slow-corner delays (run records First routed chip and Release 1.0
       sign-off)
   * - R7
     - Beat registers clocked every ``clk`` cycle pair a launch with the wrong ``olink_clk`` edge, -3.33 ns
     - medium
     - beat registers on a rising-edge divided clock ``olink_launch`` in the right phase, no exception
     - bench output link checker in every run (passes); ``signoff`` port budgets on ``olink_*`` met, 1.73 ns of
       setup at the slow corner and 3.98 ns of hold at the fast corner, port skew 0.036 ns (Release 1.0 sign-off,
       commit 08494e5)
   * - R8
     - A 512-word March stream aliases on the 256-word macros and fails every good die
     - medium
     - the 256-word collar disables macro and compare while address bit 8 is set
     - bench run ``test=mbist``; netlist MBIST simulation on the final netlist, all 14 memories pass, and
       ``signoff`` gate-level ``test=mbist`` with two injected faults on the final netlist (Release 1.0 sign-off,
       commit 08494e5); a stuck cell planted in ``u_coef1`` fails that memory alone in the netlist simulation
       (``make sim-mbist-fails``, run outside ``make signoff`` on the same layout)
   * - R9
     - At 12 lanes two windows on one port miss the scaled update time
     - medium
     - the two lanes of an axis share one read stream, two six-stage rings in phase A
     - update figure at the chosen lane count
   * - R10
     - Taps two to a word leave ``u_coef0`` no free cycle and stretch the update to about 90,900 cycles
     - medium
     - taps three to a word, servo first, one word of taps held ahead, figure at the 6,000-cycle interval
     - ``test=workload`` update figure with frames during the update
   * - R11
     - A dropped frame in a scan leaves a force value in the error trace or shifts it by a sample
     - medium
     - a dropped frame ends the scan without an update and sets ``scan_aborted``
     - bench run ``test=drop_scan``
   * - R12
     - A falling-edge register stitched after a rising-edge cell loses a chain bit
     - medium
     - falling-edge registers at the head of a chain, followed by a lockup latch, behind a retiming register that
       holds its bit in capture
     - netlist shift simulation through all eight chains (run records First routed chip, Third routed chip and
       Release 1.0 sign-off); CI chain check, which fails a capturing register ahead of the head; ``signoff``
       shift setup met at every corner (run record Release 1.0 sign-off)
   * - R13
     - SPI rewrites coefficients in place and a frame runs with a mixed, possibly unstable set
     - medium
     - two banks, commit at a frame boundary; taps and L refused during an update
     - bench run ``test=coef_switch``
   * - R14
     - Macro input hold at the slow corner needs about 3,800 delay cells
     - medium
     - macro clock pins about 0.4 ns early, ``A_BM`` one net per half
     - on the chain run (commit 32ff14b, signed off) hold is met in every mode at every corner, hold buffers 3.76%
       of the cell area counted by role, core skew 0.518 ns at the slow corner, met (run record Skew balance)
   * - R15
     - The launch edge is a quarter period after ``olink_clk``, not midway, and the clock pad is slower falling
     - medium
     - quarter-period phase stated, about 5 ns setup and 3.6 ns hold margin
     - ``signoff`` port budgets on ``olink_*`` met at every corner, 1.73 ns of setup margin at the slow corner and
       3.98 ns of hold margin at the fast corner (Release 1.0 sign-off, commit 08494e5)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - After reset the servo runs on uninitialised coefficients and states and sends arbitrary forces
     - high
     - ``halt`` is set by ``rst_n``, nothing is sent while halted, ``halt`` cannot clear before a commit, and the
       first frame after the halt reads zero states
     - bench run ``test=halt_restart``
   * - S2
     - Coefficient writes after a commit reach the bank that is about to become active
     - high
     - coefficient writes refused from the commit until the switch; immediate switch while halted
     - bench run ``test=commit_pending``
   * - S3
     - ``scan_en`` changes 30 ns into the cycle but is timed as arriving by 10 ns
     - medium
     - ``scan_en`` timed as a switching input arriving at 30 ns to every scan enable; the stagger selects are held
       by case analysis in ``capture``, so their path from ``scan_en`` is not timed
     - ``signoff`` setup and hold met in ``shift`` and ``capture`` at every corner, ``scan_en`` at 30 ns with
       3.61 ns of setup margin at the slow corner and 0.22 ns of hold at the fast corner in ``capture``
       (Release 1.0 sign-off, commit 08494e5); the stagger selects only by the netlist shift simulation's R6
       rule, no select switch while a group clock is high
   * - S4
     - The workload dilutes the update's switching with the long recording phase
     - medium
     - power activity taken only over the update window that the workload run prints
     - ``signoff`` power and ir over the update window (2,717,070 to 3,904,973 ns of the run), 74.3 mW, static
       drop 0.51% on ``VDD`` and 0.35% on ``VSS`` against 1.6% (Release 1.0 sign-off, commit 08494e5)
   * - S5
     - An odd scan length lets a stale error reach the feedforward past the scan's end
     - medium
     - samples at and beyond the scan length keep their values; the upper half of the last word is masked
     - bench run ``test=short_scans``

Model checking
--------------

The Murphi models of the trace sequencer (``make model``) found the orderings below. Each is now a rule of the
design and a case of the bench run ``test=sequencer`` where the pins can reach it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Counterexample
     - Rule
     - Cover
   * - A scan armed during a frame records that frame as sample 0 although its force had no feedforward
     - a frame belongs to a scan only if it started while the scan was armed or running
     - ``test=sequencer`` case (a)
   * - A halt, unhalt and re-arm inside one frame records a stale frame
     - the per-frame scan flag clears when a scan ends or aborts
     - unit bench of ``trace_seq`` (three SPI writes cannot fit in one frame at the pins)
   * - A tap write queued behind servo reads lands between the update's tap reads
     - SPI goes ahead of the update on ``u_coef0``
     - ``test=sequencer`` case (b)
   * - An SPI trace access queued when MBIST starts reaches a macro under test
     - while ``bist_active`` is high, SPI requests are acknowledged with no access
     - ``test=sequencer`` case (c)
   * - A seven-stage update pipeline writes w over the next error read in phase A
     - the pipeline is six stages
     - ``make model`` (pipeline model); a wrong sample in any update at the pins
   * - f read at the first tap of a group meets the write of v after a tap stall
     - f is read one group ahead
     - unit bench of ``trace_seq`` with servo reads aimed at the tap buffer

Changes after the reviews
-------------------------

These changes to the floorplan and the flow came from runs, not from a reading of the plan. Each has its
failing case and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Failing case
     - Change
     - Cover
   * - The macro columns stand flush with the core's sides, so a cell in a lane channel reaches another strip
       only through the spine or the 40 um outside the core, and global routing overflowed into the pad ring
     - the die is 120 um wider, with a 100 um routing corridor on the east and west sides
     - run record Routability of the three-lane placement
   * - A serpentine stitch through narrow bands strung each shift group's registers across the die (2.9 m of
       scan wire)
     - each group follows a Hilbert curve (0.9 m)
     - run record Routability of the three-lane placement
   * - Routing lengthened nets beyond the slew and capacitance limits, and moved the macros' input hold by up to
       0.7 ns
     - the ECO stage repairs slew, capacitance, setup and hold on the routed design's extraction
     - run record First routed chip
   * - The clock tree moved the stagger multiplexers to the core's middle and buffered the taps, so a step took
       2.2 to 3 ns at the slow corner and chain 1's head was clocked after its lockup latch reopened
     - the stagger's cells are gathered and fixed beside the ``clk`` pad before the tree, and the tree's buffers
       are taken off the taps
     - run record Second routed chip, netlist shift simulation
   * - In shift the ports of late groups were timed against ``clk``, and in the test modes the output link
       against its divided clock, which its beat registers do not use there
     - shift ports are timed against their group's clock, the output link against ``clk`` in the test modes
     - ``signoff`` sdc and slack in ``shift`` and ``capture``
   * - At 0 ns of input delay the input link and ``scan_en`` missed hold by up to 4.3 ns in capture against the
       tree's latency
     - the ECO puts measured chains of delay cells behind those pads
     - ``signoff`` slack in ``capture``
   * - Synthesis replaced registers that are constant only after their first edge, so the register-by-register
       proof against the RTL failed on ``sum[51]`` to ``sum[55]`` of each lane
     - synthesis keeps them (``opt -keepdc``)
     - ``signoff`` rtl

