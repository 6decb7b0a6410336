Placement with timing repair
============================

This run takes the three-lane chip through detailed placement with the flow's new repair stages, on the
2820 x 2640 um die with a 2100 x 1890 um core. It was started from an empty ``build/flow`` with ``make place``
at 8 threads, on commit 0dafe12, and took 6 min 17 s (4 min 56 s again from the floorplan with synthesis kept).
``make place_report`` then routed it globally in 16 min 27 s. Timing is judged in ``func`` at
slow_1p08V_125C with scan flops, clock gates, 5% derates and 250 ps of setup uncertainty, and with ideal clocks
except the output link's, which are propagated before the tree.

Placement stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - What it does
   * - global placement
     - ``3_1_global.odb``
     - timing- and routability-driven, target density 0.68, one site of padding on each side
   * - scan stitching
     - ``3_2_stitched.odb``
     - eight chains by location, then the constraint check of all four modes
   * - electrical repair
     - ``3_3_1_electrical.odb``
     - tie cells beside their pins, ``repair_design`` to the kit's limits, then again to a slew of 1.5 ns
   * - setup repair
     - ``3_3_2_setup.odb``
     - ``repair_timing -setup`` on placement parasitics
   * - detailed placement
     - ``3_3_placed.odb``
     - legalization, mirroring, ``check_placement`` and the supply check

Timing
------

The repair stages report, on placement parasitics::

    scan stitching, before repair      worst slack max -0.613   tns max -1.148
    after electrical repair            worst slack max 0.000    tns max 0.000
    setup repair                       [INFO RSZ-0098] No setup violations found
    after detailed placement           worst slack max 0.000    tns max 0.000

The worst slack of 0.000 ns belongs to the lockup latch, whose D input borrows time. The least slack of a
register is 0.97 ns (``u_ff[1]`` read register, lane accumulator and servo error register), as
``make unit_paths`` lists for each unit. Hold at fast_1p32V_m40C with ideal clocks is -0.238 ns.

After global routing the same design reads::

    setup WNS -19.479 ns, TNS -1507.798 ns (slow corner)
    hold WNS -0.462 ns (fast corner, ideal clocks)

These paths are the placement's paths stretched by detours. The worst run through nets of 0.4 to 1 pF, five to
ten times their placed length, so the figure measures congestion, not logic depth.

Utilization and densities
-------------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area over row area
   * - lane channels 0 to 5
     - 48.5%, 59.3%, 61.3%, 55.0%, 65.2%, 51.1%
   * - spine
     - 52.6%
   * - whole core
     - 53.5%

Cells take 921,523 um2, 54.0% of the 1,705,483 um2 that the macros and their halos leave free, before the
clock tree. The chip holds 58,925 standard cells, 14 macros and 89 pads. Synthesis gave 48,893 cells and
704,662 um2.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          934374        475438           50.88%             1 /  8 / 28947
    Metal3         1172421        616804           52.61%             6 /  1 / 19636
    Metal4          948563        290953           30.67%             1 /  5 / 9928
    Metal5         1159243        215684           18.61%             5 /  1 / 2213
    Total          4214601       1598879           37.94%            13 / 15 / 60724
    [INFO GRT-0018] Total wirelength: 13735375 um

The overflow lies in the spine and, for the nets that the spine cannot carry, in the pad ring on the east and
west sides, where the router detours around the macro columns. ``runs/congestion.png`` shows it, and
``runs/placed.png`` the placement density.

Shift groups and chains
-----------------------

6,581 registers are on scan cells and 63, the TAP's, are not. The eight chains hold 822 or 823 registers each,
start with the output link's falling-edge divider and its lockup latch on chain 0, pass from later to earlier
groups only, and end on no synchronizer's first stage. ``check_floorplan`` passes all of this.

.. list-table::
   :header-rows: 1

   * - Group
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - registers
     - 991
     - 1,307
     - 996
     - 1,166
     - 778
     - 1,343
   * - share
     - 15.1%
     - 19.9%
     - 15.1%
     - 17.7%
     - 11.8%
     - 20.4%

Causes and fixes
----------------

The output beats read 0.26 ns short because the ideal ``olink_clk`` left out its own 10 pF pad while the beats
kept theirs. The output link clocks are now propagated before the tree as well, which gives the beats 1.5 ns
of slack at placement. A chain head's scan input has no setup to meet in the functional modes, so that check is
cut there, with its hold kept.

Synthesis leaves one tie cell per module, and one drove 678 pins across the die with a 35 ns slew. The
constant nets are now split over tie cells beside their pins, eight pins to a cell, which takes 1,500 cells where
one cell per pin took 5,100. Repairing straight to a slew limit hung on the 6,400-pin scan enable, so the first
pass repairs to the kit's limits and splits it, and the second goes to 1.5 ns. A limit of 0.8 ns cost 70,000 um2
(four points of utilization) for no better slack once the setup repair had run. Trees of the smallest buffer took
the reset and the servo's select lines through ten levels and 7 ns, so that buffer is kept out of the placer's and
the repair's own buffering.

The first legalization failed (DPL-0036) and then moved cells up to 800 um, because the global placer filled
the 15 um gutters beside the macro columns and the 12 um gap above them, where no rows are left. The columns now
stand flush with the core's sides and top, placed on the site grid, and placement blockages cover the halos. The
largest move fell to 223 um.

The congestion has one main cause. With three lanes, lane k serves axes k and k + 3, so it belongs in the spine
at the height of channels k and k + 3. The placer puts the lanes in the spine and in the west channels of other
axes instead, and the servo's matrix takes the east channels 4 and 5. Every lane's data then crosses the spine
vertically, and only Metal2 and Metal4 run that way, since the macros block both across the columns. One
region per lane in the spine, at its channels' height, made the global placer diverge (GPL-0305, with a region
binned 2 x 2), so the lanes are not fenced.

Experiments on the same flow
----------------------------

These runs used the RTL of commit 0fa6d0c and the flow before the smallest buffer was kept out of the global
placer, so their first row is the flow's default of that time.

.. list-table::
   :header-rows: 1

   * - Settings
     - Utilization
     - Overflow
     - WNS after global route (ns)
   * - default
     - 52.5%
     - 58,439
     - -11.98
   * - density 0.60, no padding
     - 52.2%
     - 50,259
     - -11.19
   * - smallest buffer kept out of the repair, setup margin 0.4 ns
     - 53.8%
     - 58,286
     - -19.36
   * - core 2400 um wide (spine 830 um), die 3120 um wide
     - 38.9%
     - 531
     - -2.12
   * - core 2400 um wide, smallest buffer kept out of the repair, setup margin 0.4 ns
     - 39.6%
     - 577
     - -2.12

Only the wider spine removes the overflow, and with it 30% of the wire. The worst path left there is the servo's
matrix from its ``half_6`` select register through a four-level buffer tree into a carry chain, and the same
-2.1 ns holds for the servo's ``servo_busy`` and ``result_ready``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial (f4cf155)
     - This run (0dafe12)
   * - lanes
     - 6
     - 3
   * - die, core (um)
     - 2620 x 2600, 1900 x 1850
     - 2820 x 2640, 2100 x 1890
   * - standard cells
     - 86,912
     - 58,925
   * - utilization of the free area
     - 50.8%
     - 54.0%
   * - lane channels
     - 47.7% to 56.9%
     - 48.5% to 65.2%
   * - spine
     - 50.9%
     - 52.6%
   * - WNS on placement parasitics
     - not measured
     - 0.000 ns
   * - WNS, TNS after global route
     - -5.512 ns, -1882.2 ns
     - -19.479 ns, -1507.8 ns
   * - hold WNS after global route
     - -0.266 ns
     - -0.462 ns
   * - global-route overflow
     - 17,305
     - 60,724
   * - wirelength
     - 13.14 m
     - 13.74 m
   * - scan registers, chains
     - 6,236 in 8
     - 6,581 in 8

What failed or went unchecked
-----------------------------

The design does not route on this outline: the overflow of 60,724 makes the global-route slack meaningless, and
the target of -0.42 ns is met only on placement parasitics. Hold was not repaired, since the clocks are ideal
until the tree. The other modes and the fast corner were checked for constraints only, by the flow's check and
by the early sign-off run, not for slack. No timing repair ran on global-route parasitics.
