Magway-ILC 1.0 release notes
============================

Magway-ILC 1.0 is the six-axis wafer-stage servo controller with learned feedforward as a complete IHP SG13G2 die
with pad ring, seal ring and fill, running its core at 120 MHz. It was built with one ``make signoff`` from a
fresh clone of commit 08494e5, with the RTL of commit ae07015, an empty build folder and an empty home directory
(run record Release 1.0 sign-off). Release 1.0 is not signed off: slew and capacitance and the core skew are
open, and the netlist shift simulation fails its capture compare.

Verdicts
--------

``make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8``:

::

    SIGNOFF OPEN magway_ilc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt,
        levels, faults, record

``make signoff`` failed. Its parts::

    signoff        passed     (the verdict above)
    ir_update      passed
    measure        failed     7 passed, 1 failed (core skew 0.711 ns at the slow corner)
    signoff_shift  passed     shift power workload, SIGNOFF PARTIAL as an --only run
    ir_shift       passed
    handoff        passed
    scan_def       passed
    sims           failed     shift 30 passed, 2 failed; MBIST 18 passed; reset 16 passed
    release        failed     (the verdict below)

``signoff run signoff/magway_ilc.toml --release``, run by ``make signoff`` after the main run:

::

    SIGNOFF FAIL magway_ilc (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt,
        levels, faults

At the release bars an open item fails, so ``electrical`` fails there. The release run's ``record`` item compared
its figures with the record that the main run wrote and passed.

How to use the chip on the board and on a tester is in the integration notes (Magway-ILC integration notes), and
what it does at its pins and registers in the interface document (Magway-ILC interface).

Delivered views
---------------

``make handoff`` writes every view to ``build/flow/handoff`` from the final database, each corner and mode in an
OpenROAD session of its own. ``make signoff`` runs it after the layout is built.

The final netlist is the one to time with the Liberty and SPEF views. It holds every cell of the layout except
the fill and decap cells, the pad ring's fillers and corners and the bond pads. The simulation netlist is exactly
the one that the project's netlist simulations of scan, MBIST and reset read, and it also leaves out the supply
pads, which have no logic. Neither netlist has power pins.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - Path under ``build/flow/handoff``
     - Made by
   * - GDS with seal ring and fill
     - ``magway_ilc.gds``
     - ``make gds``, copied by ``make handoff``
   * - final netlist
     - ``magway_ilc.v``
     - ``make handoff`` (``flow/handoff.tcl``)
   * - simulation netlist
     - ``magway_ilc_sim.v``
     - ``make handoff`` (``scripts/sim/netlist.tcl``)
   * - abstract LEF
     - ``magway_ilc.lef``
     - ``make handoff`` (``flow/handoff.tcl``)
   * - Liberty, functional mode, slow, typical and fast corners
     - ``magway_ilc_slow.lib``, ``magway_ilc_typ.lib``, ``magway_ilc_fast.lib``
     - ``make handoff`` (``flow/handoff.tcl``)
   * - SPEF, slow, typical and fast corners
     - ``magway_ilc_slow.spef``, ``magway_ilc_typ.spef``, ``magway_ilc_fast.spef``
     - ``make finish``, copied by ``make handoff``
   * - constraints as resolved on the final netlist
     - ``magway_ilc_func.sdc``, ``magway_ilc_mbist.sdc``, ``magway_ilc_shift.sdc``, ``magway_ilc_capture.sdc``
     - ``make handoff`` (``flow/handoff.tcl``)
   * - scan definition
     - ``magway_ilc_scan.txt``
     - ``make handoff`` (``make scan-def``)

The corners are slow (1.08 V, 125 C, pads at 3.0 V), typical (1.2 V, 25 C, pads at 3.3 V) and fast (1.32 V,
-40 C, pads at 3.6 V, SRAM macros at -55 C).

Targets
-------

Figures from the release run; the run record Release 1.0 sign-off gives the tool's own lines.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - setup, ``func`` and ``mbist``, slow corner
     - closed
     - met; 0 ns at a lockup latch that borrows, 0.052 ns into a flip-flop
   * - hold, every mode and corner
     - closed
     - met; 0.073 ns at the fast corner
   * - setup, ``shift`` and ``capture``
     - closed
     - met at every corner
   * - sample latency
     - at most 88 cycles
     - 53 cycles
   * - update of 1,024 samples, scaled to six lanes
     - at most 80,000 cycles
     - 71,277 (142,554 at three lanes)
   * - slew and capacitance
     - the kit's limits
     - missed: 42 and 26 pins over at the slow corner, 9 and 11 at the typical, 1 over slew at the fast
   * - core-domain skew, slow corner
     - at most 0.6 ns
     - missed: 0.711 ns (0.503 ns typical, 0.396 ns fast)
   * - hold buffers
     - at most 10% of cell area
     - 3.24%
   * - largest shift group
     - at most 30% of scan flip-flops
     - 21.7%
   * - static IR drop, update pass, ``VDD`` and ``VSS``
     - 1.6% at the workload power
     - 0.51% and 0.35% at 74.3 mW
   * - static IR drop, shift with random fill, ``VDD`` and ``VSS``
     - 1.6% at the workload power
     - 0.30% and 0.23% at 72.8 mW
   * - DRC and LVS
     - clean
     - clean: 863 rules and density with no marker counted, LVS 25 of 25 items (see the run record for what DRC
       left out)
   * - netlist simulations of shift through all eight chains and of MBIST on every macro
     - pass
     - MBIST passes on all 14 macros; all eight chains shift with 0 bits wrong, but the capture compare (2,918
       of 14,319,800 bits) and the data-change check (6 flip-flops) fail
   * - four-state reset simulation
     - no control output unknown
     - pass, 16 of 16

Pending
-------

Each row of ``signoff/pending`` is listed here with its figure and cause. The first two stood at the release
commit with these figures. The ``shift_simulation`` row was added after the release run, from its figures; it
names no ``signoff`` check, and the release run left such a row (``skew``) aside, so it does not change the
verdicts.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Key
     - Figure and cause
     - Run
   * - ``magway_ilc:electrical``
     - 42 pins over slew at slow_1p08V_125C (worst 3.46 ns on ``fanout25186``'s net, 470 x 975 um, limit
       2.507 ns) and 26 over capacitance (worst 704 fF at ``place17732``, limit 600 fF), 9 and 11 at
       typ_1p20V_25C, 1 over slew at fast_1p32V_m40C (``u_ff[5]`` ``A_ADDR[3]``, 0.436 ns against 0.38 ns).
       Each ECO round repairs the nets it changes before they are routed, and no round checks the routed result
       of the second.
     - Release 1.0 sign-off
   * - ``skew`` (own script)
     - 0.711 ns at slow_1p08V_125C against 0.6 ns, from 3.752 ns at ``u_ff[2]`` ``A_CLK``, clocked ahead by design,
       to 4.463 ns at a register of ``u_err[1]``'s MBIST collar; the late clusters beside the error macros were not
       pulled into the band of the rest
     - Release 1.0 sign-off
   * - ``shift_simulation`` (own script)
     - 2,918 of 14,319,800 capture bits on 144 registers differ from the zero-delay run, where sign-off's
       capture hold is met by at least 0.091 ns; the simulation runs the data logic at zero delay. 6 scan
       flip-flops never see D change at a capture edge.
     - Release 1.0 sign-off

Power and IR figures
--------------------

The integration notes' Power and IR drop table gives the same figures with the places of the worst drop.

.. list-table::
   :header-rows: 1
   :widths: 22 12 11 11 11 11 11 11

   * - Workload
     - Window
     - Total
     - Macro
     - Pad
     - Clock
     - Logic
     - Worst drop, ``VDD`` and ``VSS``
   * - update pass
     - 1,187,903 ns
     - 74.3 mW
     - 4.5 mW
     - 7.8 mW
     - 28.0 mW
     - 34.0 mW
     - 5.46 mV and 3.79 mV
   * - shift with random fill
     - 144,000 ns
     - 72.8 mW
     - 21.8 mW
     - 20.5 mW
     - 7.0 mW
     - 23.4 mW
     - 3.19 mV and 2.45 mV

Known limits
------------

The integration notes' Known limits hold for this release. In short: not signed off (slew and capacitance, core
skew), the shift simulation's capture compare fails, ``tdo`` changes after the rising edge of ``tck``, three
learning lanes take 142,554 ``clk`` cycles for an update of 1,024 samples, and the Liberty views model the
functional mode only.
