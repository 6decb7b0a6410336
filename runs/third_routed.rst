Third routed chip
=================

This pass makes three changes that the clean-checkout sign-off called for, rebuilds the chip from a fresh clone
of commit b290b02 with one ``make signoff SIGNOFF_THREADS=10`` (pinned layout threads, 6 and 10), and signs it
off. The RTL is that of commit 8703646.

Changes
-------

Chain 0's head. The port rule of the test modes lets ``scan_in`` change up to a quarter period after the rising
edge, where the test clock falls, and chain 0's head is the output link's falling-edge divider, so shift setup
missed by 0.109 ns at the fast corner. A retiming scan register on the divider's rising clock now takes
``scan_in[0]`` and holds its own bit in capture. The floorplan check accepts it ahead of a falling-edge head and
fails when it captures; in the damaged floorplan::

    FAIL chain_order: faults: 1 {chain 0: falling-edge u_core.u_olink.olink_divider$_DFF_NN0_ is not at the head}

ECO parasitics. The ECO timed one extraction with the flow's nominal rules at both corners, 12% under sign-off's
slow corner. The routed and final databases are now extracted with the kit's rules and the kit LEF's cut
resistances, and written at each corner with sign-off's capacitance spread (1.12, 1.0, 0.88). The ECO then found
64 slew, 37 setup and 291 hold violations, against 33, 2 and 214 on the nominal extraction.

Clock tree. Before the ECO, 76 clock pins were over 150 ps at the typical corner on the routed design. The tree
builder had left leaf buffers up to 490 um from their registers (313 ps at ``u_ilink.beat_data[3]``), and each
macro's tap buffer drove the long wire to the macro's clock pins alone (463 ps at ``u_ff[0]``). The tree stage now
buffers every cluster of register clock pins more than 150 um from its driver, and each macro's clock pins get a
buffer of their own at the macro's pin edge::

    clock slew: 76 nets with clock pins over 0.25 ns or over 150 um from their driver (205 pins by distance alone),
        142 buffers beside them
    clock tree: 6477 clk sinks, latency 3.938 to 4.160 ns at the slow corner

Results
-------

Global routing had no overflow, and detailed routing and the ECO ended with 0 violations and 0 antenna nets.
``signoff`` judged every mode at every corner::

    SIGNOFF FAIL magway_ilc (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical, record

``clocks`` failed only because its pending row had nothing left under it::

    fail pending/*: nothing fails under the pending row magway_ilc:clocks: remove the row

With the row removed, ``signoff run --only clocks`` on the same build passed all 59 items. Everything else that
failed is on the pending list, so the whole run stands at SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean-checkout sign-off (second routed chip)
     - Third routed chip
   * - setup, ``func`` and ``mbist``, slow corner
     - -0.794 ns, 78 endpoints, TNS -14.5 ns
     - -1.486 ns, 22 endpoints, TNS -11.3 ns
   * - hold, worst of every mode and corner
     - -0.013 ns (a macro input, fast corner)
     - 0.047 ns (met)
   * - setup, ``shift``
     - -0.109 ns fast, -0.012 ns typical
     - met at every corner
   * - pins over slew, over capacitance (slow corner)
     - 123, 31
     - 165, 31
   * - clock-pin slew, typical corner
     - 322 ps, 71 pins over 150 ps
     - 74 ps, none over
   * - core skew, slow and fast
     - 0.795, 0.339 ns
     - 0.696, 0.290 ns
   * - hold buffers
     - 2.50% of the cell area
     - 2.21%
   * - standard-cell area
     - 991,550 um2
     - 990,443 um2
   * - IR drop, update pass and shift (VDD)
     - 0.41%, 0.27%
     - 0.41%, 0.27%
   * - capture bits that differ in the shift simulation
     - 9
     - 9 as built, 0 with the simulation's delay model corrected

LVS, DRC (863 rules and density, no marker), antennas, equivalence, the proof against the RTL, crossings, power
and IR, and the port budgets pass as before. All eight chains shift at slow-corner delays, chain 0 with its
retiming register (831 rising-edge positions).

The worst setup path now runs from ``u_seq.source_spi`` through a fanout buffer that the ECO's electrical repair
inserted::

    534.8427    3.3496    2.2902    9.3792 ^ fanout22663/X (sg13g2_buf_1)
    140.8419    2.2835    3.3189   12.6981 v u_core.u_seq.cell_2295/Y (sg13g2_nand3_1)
                                   12.7327   data arrival time
                                   -1.4857   slack (VIOLATED)

Its eight loads spread over 460 x 550 um, since they select the error data of all six lanes. The repair sizes the
nets it creates with no wire load of their own, because in the ECO session only the routed nets carry parasitics,
so it chose the smallest buffer. The worst capacitance (615 fF) is on the same kind of buffer. Sizing the ECO's new
nets on global-route estimates is the next change.

What failed or went unchecked
-----------------------------

Setup at the slow corner, the slew and capacitance misses and the core skew at the slow corner (0.696 ns, from
3.723 ns at ``u_ff[3]``'s clock pin to 4.419 ns at ``u_seq.err_din[149]``) are still missed, and
``signoff/pending`` lists them with their figures. The setup WNS and the slew count are worse than on the
second routed chip, for the reason above. The nine capture bits of the shift simulation, at the output link's beat
registers as before, came from the simulation's delay model: a glitch of the zero-delay logic ahead of a delay
cell, shorter than the difference of its rise and fall delays, landed in reverse order (run record Clean-checkout
sign-off). With each change held back until the one before it is out, the shift simulation on this chip's final
netlist passed all 24 checks with 0 of 6,652 capture bits differing, in 1,088 s; the bad inputs of
``make sim-shift-fails`` still failed as expected. This rerun of the simulation part is the only part of the
record not made by the ``make signoff`` run itself. Position 472 is ``olink_data[15]``, not an MBIST collar register
as the run record Second routed chip has it.

Sampled at the clock edge with no hold time, the comparison is stricter than static timing where data changes at
the capture edge. It catches a hold miss only where the one capture pattern changes the data there: on a damaged
copy with five registers clocked late it failed exactly those five bits, but the same damage on all sixteen beat
registers, whose inputs do not change at the capture edge in this pattern, went unseen. That copy is not a test
of the repository. ``top_layer`` still counts the bond-pad ports.
Nothing was waived, and ``runs/signoff.csv`` is not written.
