Magway-ILC 1.0 release notes
============================

Magway-ILC 1.0 is the six-axis wafer-stage servo controller with learned feedforward as a complete IHP SG13G2 die
with pad ring, seal ring and fill, running its core at 120 MHz. It was built with one ``make signoff`` from a
fresh clone of commit ``<commit>``, with the RTL of commit ``<rtl commit>``, and sign-off gave ``<verdict>``.
Fields in angle brackets are filled from that run.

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

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - setup, ``func`` and ``mbist``, slow corner
     - closed
     - ``<figure>``
   * - hold, every mode and corner
     - closed
     - ``<figure>``
   * - setup, ``shift`` and ``capture``
     - closed
     - ``<figure>``
   * - sample latency
     - at most 88 cycles
     - ``<figure>``
   * - update of 1,024 samples, scaled to six lanes
     - at most 80,000 cycles
     - ``<figure>``
   * - core-domain skew, slow corner
     - at most 0.6 ns
     - ``<figure>``
   * - hold buffers
     - at most 10% of cell area
     - ``<figure>``
   * - largest shift group
     - at most 30% of scan flip-flops
     - ``<figure>``
   * - static IR drop, update pass, ``VDD`` and ``VSS``
     - 1.6% at the workload power
     - ``<figure>``
   * - static IR drop, shift with random fill, ``VDD`` and ``VSS``
     - 1.6% at the workload power
     - ``<figure>``
   * - DRC and LVS
     - clean
     - ``<figure>``
   * - netlist simulations of shift through all eight chains and of MBIST on every macro
     - pass
     - ``<figure>``

Pending
-------

Each row of ``signoff/pending`` at the release commit is listed here with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Key
     - Figure and cause
     - Run
   * - ``<key>``
     - ``<figure and cause>``
     - ``<run>``

Power and IR figures
--------------------

These replace the figures of the integration notes' Power and IR drop table.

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
     - ``<ns>``
     - ``<mW>``
     - ``<mW>``
     - ``<mW>``
     - ``<mW>``
     - ``<mW>``
     - ``<mV>``
   * - shift with random fill
     - ``<ns>``
     - ``<mW>``
     - ``<mW>``
     - ``<mW>``
     - ``<mW>``
     - ``<mW>``
     - ``<mV>``

Known limits
------------

- ``<limit>``
