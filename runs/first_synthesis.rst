First synthesis and the lane count
==================================

The first synthesis of the full chip, with every unit and all 14 macros at full size, was run with Yosys
(``read_slang``, ``synth -booth``, ``dfflibmap`` and ``abc`` on the typical Liberty), keeping the hierarchy to count
each unit. The six-lane column is the first synthesis (commit be9c218), the three-lane column the same recipe at
commit 71e68f7, after the servo's matrix multiplier was halved.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (six lanes)
     - Six lanes
     - Three lanes
   * - learning lanes
     - 15,000
     - 21,052
     - 13,658
   * - servo datapath
     - 5,000
     - 14,166
     - 12,490
   * - trace sequencer
     - 3,000
     - 5,190
     - 5,346
   * - links
     - 2,000
     - 1,123
     - 1,133
   * - MBIST, TAP and SRAM ports
     - 3,000
     - 2,936
     - 2,939
   * - SPI and registers
     - 1,500
     - 1,035
     - 1,038
   * - chip
     - 31,000
     - 45,626
     - 36,725

The counts include the 89 pads and 14 macros. The lanes and the servo are over the plan because the kit has no
full-adder cell: one 32 x 18 multiplier is about 2,300 cells, and a 32 x 24 one about 3,300. Nothing was cut to
reach a size.

With twelve lanes the chip would be about 64,000 cells, with six 45,600 and with three 36,700. Three lanes come
nearest the 31,000 planned, so ``LANES`` is 3 from commit 71e68f7 on. Each lane then serves two axes, and the update of
1,024 samples takes 142,466 cycles, 71,233 when scaled to six lanes, inside the 80,000 goal.

The flow's own synthesis maps for delay and gives more cells (74,648 at six lanes). Its count at three lanes is in
the placement record.
