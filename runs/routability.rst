Routability of the three-lane placement
=======================================

The placement of commit 0dafe12 overflowed the global route by 60,724 on the 2100 x 1890 um core (see the run
record Placement with timing repair). That record blamed the lanes, which serve axes in both macro columns. These
trial runs looked for the cause on the databases of that placement, each judged by a global route with ten extra
iterations and congestion allowed, at 4 threads. Unless a row says otherwise, the layer adjustments were 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, the settings of the routing stage at that time.

Lanes
-----

Each lane was first fenced into the spine at the height of its two channels, with an exclusive region of
510 x 340 um. The global placer diverged (GPL-0304, GPL-0305) in every variant. It counts all 2.25 mm2 of the
macros and halos as fixed area inside each region, so a region's utilization reads -5.9%::

    [INFO GPL-0015] Region area:                173536.000 um^2
    [INFO GPL-0017] Fixed instances area:       2247475.507 um^2
    [INFO GPL-0019] Utilization:                    -5.900 %

The lanes were then moved into those bands by script and the placer restarted from there (skipping its initial
placement). It spread them out again, and the overflow fell only from 6,097 to 4,145 against the same restart
without the move. The lanes are therefore not fenced.

Scan stitching
--------------

The routed wire doubled between global placement and the placed database, from 6.62 m to 11.85 m, and the
overflow rose from 7,057 to 199,041. The scan connections took 2.92 m of it. The stitch ran each shift group as a
serpentine through bands 20 um tall across the whole die, but a group holds only a sixth of the registers, so
consecutive registers were often hundreds of microns apart. 3,418 of the 6,581 scan nets were longer than
300 um. Ordering each group along a Hilbert curve over the die brought the scan wire down to 0.94 m, with 865
nets over 300 um, and the stitched design's global route to 7.12 m.

Routing corridors and layer adjustments
---------------------------------------

After the new stitch, 3,600 of the 7,341 overflowed global-route cells lay in the pad ring (capacity 0), taken by
nets of the lane channels, the collars and the output link. The macro columns stand flush with the core's east and
west sides, so a cell in a channel can reach another row only through the spine or outside the core, where the
die left 40 um before the pads. The die is now 120 um wider, which leaves a corridor of 100 um on each side.

The rest of the overflow came from the layer adjustments. With less of Metal2 and Metal3 held back, the same
database routed:

.. list-table::
   :header-rows: 1

   * - Database
     - Adjustments (Metal2, Metal3)
     - Overflow
     - Wire (m)
   * - global placement, legalized
     - 0.65, 0.5
     - 7,057
     - 6.62
   * - placed database of commit 0dafe12 (serpentine stitch, repaired)
     - 0.65, 0.5
     - 199,041
     - 11.85
   * - Hilbert stitch, legalized
     - 0.65, 0.5
     - 8,813
     - 7.12
   * - Hilbert stitch, legalized
     - 0.3, 0.3
     - 252
     - 6.48
   * - Hilbert stitch, legalized
     - 0, 0
     - 0
     - 6.19

The routing stage now keeps 0.3 of Metal2 and Metal3 for pins and rails (0.15 above). With the corridors, the
Hilbert stitch and those adjustments, the full flow is taken through the clock tree and global routing in the run
record First routed chip.

What was not checked
--------------------

These runs ran no timing repair, and they used the placement of commit 0dafe12, whose shift stagger had lost its
delay cells. The stagger changes the groups' order but not their sizes, so the stitch's wire length holds.
