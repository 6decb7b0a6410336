Interface mends
===============

Five RTL faults broke rules of the interface and of IEEE 1149.1, and the hold buffer measurement left out the
ECO's hold cells. This record covers the mends, the builds of them and the sign-off run of the chip they give.

The mends
---------

Commit 90403b6 changes the RTL, each fault at its cause:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause
     - Mend
   * - an SPI transaction cut by ``rst_n`` went on as a new one and could write a memory (a read of space 4
       address 0x0BF0 cut after 11 bits wrote 0x0A5A5A5A5A5A5A5A to feedforward word 0 of axis 0)
     - the select synchronizer reset to deselected, so leaving reset with ``spi_cs_n`` low looked like a fall
     - the pin synchronizer samples through reset, and the slave takes bits only after it has seen ``spi_cs_n``
       high, in reset or after it
   * - a frame that a halt abandoned was counted in ``FRAME_COUNT``
     - ``FRAME_COUNT`` counted the link's ``frame_good``, latched at the first beat
     - it counts the frames that the servo completes (``force_valid``)
   * - an arm while halted changed ``SCAN``
     - ``scan_length`` loaded on every arm that passed the length and busy checks
     - an arm while halted loads nothing
   * - unmapped addresses set ``access_refused`` during a scan and while MBIST ran
     - the trace and MBIST refusals left out the address map
     - refusals apply to mapped addresses only
   * - ``MBIST_CTRL`` and the instruction updated at the rising edge of ``tck`` that leaves Update-DR or
       Update-IR, so a start with ``tck`` stopped low waited for the next edge
     - rising-edge registers decoded the update states
     - both update at the falling edge in Update-DR and Update-IR, and reset at the falling edge in
       Test-Logic-Reset

The bench run ``test=link_errors`` checks all five after its link errors (commit df81fb3; the bench holds the
twelve runs that ``signoff`` allows). Each check fails on the RTL of commit 963d87d::

    MISMATCH halt 10 cycles after the first beat: FRAME_COUNT 20, 19 before the frame
    MISMATCH read of space 3 address 0c00 with a scan armed: STATUS 888a, expected 0008 under mask 0809
    MISMATCH tck stopped low in Update-DR: STATUS a081, expected 0040 under mask 0040
    MISMATCH arm while halted: SCAN reads 00a in bits 10:0, expected 000
    MISMATCH transaction cut by rst_n: feedforward word 0 of axis 0 reads 0a5a5a5a5a5a5a5a, expected 1234567876543210

and passes on 90403b6. The unit benches of the SPI slave, the registers and the TAP carry their own checks of
the mends (commit 700ab5c), and fail on 963d87d by 4, 10 and 4 checks. The instruction's update at the falling edge
in Update-IR shows at no pin before the next rising edge, so only the unit bench of the TAP checks it, on the
register.

The hold buffer measurement counted only the cells that ``repair_timing -hold`` names ``holdN``. Commit aac5123
counts every delay cell whose output reaches no clock pin, whatever step inserted it, and every buffer that
``repair_timing -hold`` named. The damaged database of ``make measure-fails`` now carries 7,000 delay cells under
another name: the new script fails it at 12.31%, the old one passed it.

Builds
------

Each build is a fresh clone of ``main`` with an empty build folder, home directory and environment, running
``make gds backend_image THREADS=6 ROUTE_THREADS=8``. Other runs shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Commit
     - Reached
     - Result
   * - d07e4dc
     - global route
     - stopped with ODB-0370: the clock balance took out a padding cell above the tap buffer of ``u_coef1``,
       which the tree stage keeps from the resizer. Commit b9e5289 frees the tap for the edit.
   * - b9e5289
     - GDS
     - the build of both sign-off runs (below). Its tree spread 3.933 to 4.522 ns on the global routes; the
       capture registers of ``u_ff[5]``, behind a capture gate whose tree spans 500 um, stayed at 4.522 ns with
       no padding cell above them to take out.
   * - c6efab7
     - GDS
     - raised the band's low end to 0.45 ns below the latest register. Its skew came out worse (0.721 ns at the
       slow corner in the flow's extraction, against 0.660 ns for b9e5289), and its third ECO round found a
       hold miss of 0.164 ns. Commit 13bc159 reverts it.

On the placed and tree databases of b9e5289 the netlist shift simulation found three faults of its own
directed loads: the SPI loads left the new ``deselect_seen`` at 0, so nine loads did nothing (commit 55ab4e5),
and no load reached the end of an MBIST run (commits 70f8865 and af52d03). On the final database of b9e5289 it
passed 34 of 34 checks, with 0 of 14,457,473 capture bits different from the zero-delay run.

Sign-off runs
-------------

First run
~~~~~~~~~

A fresh clone of commit 13bc159, whose layout inputs are those of b9e5289, took the build folder of the
b9e5289 build and ran::

    make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8

Make found every stage up to date but the third ECO round, which it ran again because a round that leaves the
design as it is copies its input with the input's time stamp. The round took the same decision (``round 3
leaves the design as it is``, setup WNS 0.000 ns, hold WNS 0.062 ns) and the final database was not rebuilt.
The two pictures were drawn again.

.. list-table::
   :header-rows: 1

   * - Stage (b9e5289 build)
     - Wall time
   * - synthesis
     - 0.5 min
   * - floorplan to detailed placement
     - 5 min
   * - clock tree
     - 6 min
   * - global route with its repair, the three clock balances and the antenna diodes
     - 29 min
   * - detailed route
     - 33 min
   * - first, second and third ECO rounds
     - 13, 9 and 3 min
   * - GDS with seal ring and tile fill, pictures
     - 26 min

The ECO ran three rounds::

    eco: 934 antenna diodes, 254 of them off nets over eight loads
    clock rebalance: 5 delay cells ahead of 4 register groups earlier than 3.9068699999999996 ns
    clock rebalance: 4 macros earlier than 3.9068699999999996 ns padded
    clock rebalance: 86 padding cells taken out above registers later than 4.30687 ns
    eco: 86 delay cells ahead of 18 output link endpoints
    eco: 41 buffers on nets that the routed parasitics show over a limit
    eco: 151 delay cells behind 19 test-mode inputs
    eco: round 2 finds 2 pins over a limit, 5 over or within 2% of a slew or capacitance limit, setup WNS -0.182 ns, hold WNS -0.351 ns
    eco: 5 buffers on nets that the routed parasitics show over a limit
    eco: round 3 finds 0 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.062 ns

The verdict::

    SIGNOFF FAIL magway_ilc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt,
        levels, faults, record
    fail hold/capture/slow_1p08V_125C: -0.049572 ns (at least 0), scan_in[7] to
        u_core.u_ilink.u_fifo.storage[0][4]$_DFFE_PP_/SCD; 1 of 24124 endpoints miss, by 0.04957 ns in all

The flow's own extraction gave that input -3.672 ns before the ECO, and the ECO put seven ``dlygate4sd3`` cells
behind it, each counted at 0.55 ns at the slow corner. On sign-off's extraction they give about 0.52 ns each.
Commit d734074 counts them at 0.50 ns. Every other check passed: setup 0 ns in every mode at every corner (the
lockup latch that borrows), hold 0.101 ns in ``func`` at the slow corner and 0.062 ns at the fast one, LVS, DRC,
antennas, equivalence, the proof against the RTL, crossings, power (73.8 mW), IR (0.41% and 0.34%), coverage
(99.5% and 98.2%), mutants (28 of 30, 20 of 20) and the gate-level bench. The release bars were stopped as they
started, to free the machine for the second run. The measurements failed on the core skew::

    FAIL skew slow: 0.660 ns between 6631 clock pins of clk in func, late arrivals (limit 0.6 ns)
    PASS skew typ: 0.404 ns between 6631 clock pins of clk in func, late arrivals (limit 0.6 ns)
    PASS skew fast: 0.262 ns between 6631 clock pins of clk in func, late arrivals (limit 0.6 ns)

The earliest pin is an MBIST collar register of ``u_err[4]`` at 3.835 ns, below the band that the ECO's balance
set (3.907 ns), and the latest the accumulator register of learning lane 0 at 4.496 ns. The detailed routing of
the ECO rounds after the balance moved both. The other measurements passed (hold buffers 3.73%, 2,402 cells),
and so did the netlist simulations (shift 34 of 34 with 0 of 14,457,473 capture bits different, MBIST 18, reset
16), the shift power workload (72.4 mW, IR 0.28% and 0.22%), the hand-off views and the scan definition.

Second run
~~~~~~~~~~

A fresh clone of commit d734074 took a copy of the b9e5289 build folder and ran::

    make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_THREADS=8 RECORD=1

The ECO stage's inputs had changed, so make ran the three rounds, the final views, the GDS and the pictures
again (about 55 min, beside the first run's DRC), then ``signoff``. The ECO put eight delay cells behind
``scan_in[7]`` and 167 behind the 19 test-mode inputs in all::

    eco: 167 delay cells behind 19 test-mode inputs
    eco: round 2 finds 1 pins over a limit, 1 over or within 2% of a slew or capacitance limit, setup WNS -0.729 ns, hold WNS -0.315 ns
    eco: round 3 finds 0 pins over a limit, 0 over or within 2% of a slew or capacitance limit, setup WNS 0.000 ns, hold WNS 0.065 ns
    eco: round 3 leaves the design as it is

The verdict::

    SIGNOFF PASS magway_ilc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone that stands alone, ``frozen``, ``rebuilt``, ``levels`` and ``faults``
have no entries, and ``record`` wrote its figures to ``runs/signoff.csv``, copied unchanged, as are
``runs/mended_chip.png`` and ``runs/mended_routed.png``. Setup is met in every mode at every corner (0 ns at the
lockup latch that borrows); hold at 0.102 ns (slow), 0.091 ns (typical) and 0.065 ns (fast) in ``func``, and
0.055 ns in ``capture`` at the slow corner. The placed design has 66,013 cells and 1,020,232 um2 of standard cells,
and draws 73.8 mW on the update pass. ``make signoff`` failed on the core skew alone:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - measurements
     - 7 passed, 1 failed: core skew 0.653 ns slow (missed), 0.400 ns typical, 0.259 ns fast; utilization
       52.7%; hold buffers 2,413, 3.74% of the cell area (2,162 from ``repair_timing -hold``, 86 ahead of the output
       link, 165 behind the test-mode inputs);
       largest shift group 21.7%; TopMetal2 spacing 5.00 um at the closest; every signal on Metal1 to Metal5
   * - IR summary, update pass
     - passed: 73.8 mW; ``VDD`` 4.47 mV (0.41%), ``VSS`` 3.67 mV (0.34%)
   * - shift power workload and its IR summary
     - passed: 72.4 mW; ``VDD`` 3.02 mV (0.28%), ``VSS`` 2.40 mV (0.22%)
   * - hand-off views, scan definition
     - passed
   * - scan shift and capture simulation
     - 34 passed: 0 of 14,457,473 capture bits in 2,133 responses differ from the zero-delay run
   * - MBIST simulation
     - 18 passed
   * - four-state reset simulation
     - 16 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run (RTL ae07015)
     - First run
     - Second run
   * - ``signoff`` verdict
     - FAIL (``electrical``)
     - FAIL (``slack``)
     - PASS
   * - worst hold
     - 0.032 ns
     - -0.050 ns
     - 0.055 ns
   * - core skew, slow corner
     - 0.473 ns
     - 0.660 ns
     - 0.653 ns
   * - hold buffers
     - 3.22%, ``holdN`` cells only
     - 3.73%, by role
     - 3.74%, by role

What failed or went unchecked
-----------------------------

- The core skew at the slow corner misses 0.6 ns in both runs, as above. It is open.
- The release bars were not run: the first run's were stopped as they started, and the second run left them out
  for time.
- The layout up to the ECO was built once, from the fresh clone of b9e5289, and used by both runs. No single
  fresh clone of d734074 built the chip from synthesis; its stages before the ECO have the same inputs as
  b9e5289's.
- ``make sim-shift-fails``, ``make sim-mbist-fails`` and ``make sim-reset-fails`` were not run on this layout.
  ``make measure-fails`` was run in parts (the hold buffer script on the damaged copy of a grid database).
