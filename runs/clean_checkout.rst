Clean-checkout sign-off
=======================

This run rebuilds the second routed chip from a fresh clone of commit 78be5e0, with an empty build folder and an
empty home directory, by one command::

    make signoff SIGNOFF_THREADS=10

The layout used the Makefile's pinned thread counts (6 for placement and the tree, 10 for routing). Other runs
shared the machine during it, so its times are longer than on an idle one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis to detailed placement
     - 5 min
   * - clock tree
     - 5 min
   * - global route
     - 3 min
   * - detailed route
     - 25 min
   * - ECO, with its extraction and hold measurements
     - 16 min
   * - fill, final parasitics and views
     - 2 min
   * - GDS with seal ring and tile fill
     - 28 min
   * - ``signoff``, then the measurements (beside them the shift power variant, the hand-off views, the scan
       definition and the netlist simulations)
     - 64 min
   * - total
     - 2 h 27 min

The rebuilt chip is the second routed chip. Its picture is byte for byte the one recorded there, and every figure
below is the same as in the run record Second routed chip. The detailed router ended with 0 violations and the ECO
with 0 violations and 0 antenna nets after its extra round.

Verdicts
--------

``signoff`` judged every mode at every corner and printed::

    SIGNOFF OPEN magway_ilc (not signed off): 24 passed; open: routing, slack, clocks, electrical, record;
        not applicable: lock, frozen, rebuilt, levels, faults

``lock`` has nothing to compare in a clone that stands alone, and ``frozen``, ``rebuilt``, ``levels`` and
``faults`` have no entries in this configuration. Everything that failed is on the pending list. The slack items
by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``func``
     - setup -0.794 ns (78 endpoints), hold met
     - met
     - hold -0.013 ns (1 endpoint)
   * - ``mbist``
     - setup -0.794 ns (78 endpoints), hold met
     - met
     - hold -0.013 ns (1 endpoint)
   * - ``shift``
     - met
     - setup -0.012 ns (1 endpoint)
     - setup -0.109 ns (1 endpoint)
   * - ``capture``
     - met
     - met
     - hold -0.013 ns (1 endpoint)

Recovery, removal, pulse width and the output budgets pass in every mode and at every corner. The clock-pin slew
at the typical corner misses in all four modes (322 ps, 71 of 6,721 pins), the slew and capacitance limits miss at
all three corners (123 and 31 pins at the slow corner), and the port-register skew items pass everywhere. The
shift power variant passed (``power`` and ``ir``, SIGNOFF PARTIAL as an ``--only`` run).

``routing`` still fails its ``top_layer`` item on this version of ``signoff`` (1.6d)::

    fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 1567.000 105.000 um, ilink_clk on TopMetal2 ...

The 69 nets are the signal ports, whose kit bond pads are drawn up to TopMetal2, so the ``tool:`` row stays, and
the project's ``signal_layers`` measurement passed on the final DEF.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - measurements
     - 7 passed, 1 failed: core skew 0.795 ns at the slow corner against 0.6 ns (0.339 ns fast passes)
   * - hand-off views
     - passed
   * - scan definition
     - passed
   * - scan shift and capture simulation
     - 23 passed, 1 failed: 9 of 6,651 capture bits differ from the zero-delay run
   * - MBIST simulation, all 14 macros
     - 18 passed
   * - four-state reset simulation
     - 16 passed

``make signoff`` exits with status 1, since two of its parts failed.

Capture bits
------------

The nine capture bits are at the output link's beat registers ``olink_data[*]`` (chain 2, positions 472 to 483).
In capture those registers are clocked about 1.1 ns after their source registers ``u_olink.word[*]``, through the
output link's test clock multiplexer and its subtree, and static timing meets hold there with the logic of the path
and the ECO's three to six delay cells. On the final database with the kit's extraction at the slow corner::

    u_core.u_olink.word[15]$_DFFE_PP_/CLK                 3.616
    ... o21ai, a21oi, buffer, three eco_link_hold delay cells   5.602 data arrival time
    u_core.u_olink.olink_data[15]$_DFF_PN0_/CLK            4.736
                                                           1.300 slack (MET)

The first reading of this run put the miss on the logic that the timed simulation runs at zero delay. The cause
is in the simulation's delay model instead. Each timed cell scheduled its output change after its rise or fall
delay, and a glitch of the zero-delay logic ahead of a delay cell, shorter than the difference of the two
delays, landed in reverse order and left the cell's output at the wrong level. With each change held back until
the one before it is out, the same netlist gives 0 of 6,651 differing bits and the simulation passes all 24
checks, with no other change to the script (run record Third routed chip).

What failed or went unchecked
-----------------------------

Every miss is the one listed in ``signoff/pending`` with its figure. Nothing was waived, and ``runs/signoff.csv``
is still not written. The stage times come from the files' dates, not from a timer.
