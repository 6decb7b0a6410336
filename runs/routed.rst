First routed chip
=================

This run takes the three-lane chip from the RTL to a routed, filled and sealed GDS on the 2940 x 2640 um die,
and runs sign-off and the project's own scripts on it. It was built by ``make gds`` in stages while the flow was
brought up, at 6 threads for placement and the tree and 10 for routing, and every stage's inputs match commit
86d62a0, where ``make gds`` rebuilds nothing. Sign-off, the shift power variant, the hand-off views, the
netlist simulations and the measurements were then run side by side, as ``make signoff`` runs them one after
another.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 15 min
     - 58,176 cells, 52.1% of the free core area, placed setup slack 0.000 ns
   * - clock tree
     - 5 min
     - 6,407 ``clk`` sinks, latency 3.78 to 4.16 ns at the slow corner, macros 0.17 to 0.36 ns ahead of their
       registers, 1,704 hold buffers
   * - global route
     - 6 min
     - no overflow, 7.67 m, 703 antenna diodes
   * - detailed route
     - 22 min
     - 0 violations, 0 antenna nets, 6.30 m of wire, 505,254 vias
   * - ECO
     - 26 min
     - see below
   * - fill, extraction, final views
     - 2 min
     - bus ports named as in the RTL
   * - GDS with seal ring and metal fill
     - 7 min
     - 6_final.gds, 2940 x 2640 um

The global route's usage per layer was 30% on Metal2, 35% on Metal3, 20% on Metal4 and 21% on Metal5, with
0.3 of the Metal2 and Metal3 tracks held back.

ECO
---

A first pass of sign-off on the routed database before the ECO found three things the flow had not seen, all at
the slow corner. The flow repaired slew and capacitance only at placement, and routing made some nets longer:
611 pins were over their slew limit, up to 10.3 ns, and one ``nand2_1`` in the sequencer drove 0.98 pF, which
put a setup miss of 5.9 ns on the SPI read-back path::

    fail setup/func/slow_1p08V_125C: -5.8955 ns (at least 0), u_core.u_seq.spi_source[2]$_DFFE_PN0P_/Q to
         u_core.u_spi.host_wdata[37]$_DFFE_PN0P_/D; 220 of 17026 endpoints miss, by 256 ns in all
    1  985.0640    9.2362    6.0593   14.2824 v u_core.u_seq.cell_347/Y (sg13g2_nand2_1)

Hold at the macro inputs, met after the tree on placement parasitics, missed by up to 0.70 ns on routed
parasitics (903 endpoints at the slow corner and 812 at the fast one, when each corner is timed alone).

The ECO stage (``eco/repair.tcl``) now extracts the routed design in a session of its own, repairs slew,
capacitance and fanout, then setup and then hold with buffers alone, and reroutes only the changed nets::

    [INFO RSZ-0034] Found 219 slew violations.
    [INFO RSZ-0036] Found 126 capacitance violations.
    [INFO RSZ-0038] Inserted 102 buffers in 331 nets.
    [INFO RSZ-0094] Found 91 endpoints with setup violations.
    [INFO RSZ-0051] Resized 182 instances: 182 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 693 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 607 hold buffers.
    eco: 1 edits, 1937 nets touched
    router: 0 violations after eco

Three faults of the stage showed on the way. The extractor, run in the ECO's own session, leaves wires that the
router then refuses (DRT-1010 on 36 nets), so the extraction has its own session. Legalizing with the flow's
padding moved routed cells off their wires (1,617 padding faults), so the ECO legalizes without padding and
holds every unchanged cell. A delay cell named like its own net broke both netlist readers, so the final views
rename such a net.

The output link's divided clocks are left out of the repair. With both corners in one session their latency up
to the divider takes the slow corner's value at the fast one, and the flow's own reports show misses of up to
3.6 ns there that a session with one corner does not. The one beat register that misses hold when each corner is
timed alone (``olink_data[10]``, by 0.15 ns at the slow corner) gets a delay cell.

Sign-off
--------

``signoff run signoff/magway_ilc.toml`` ran every check in all four modes at the three corners in 50 minutes at 8 threads. The
shift workload's power and IR ran as its own variant (``--only power,ir`` with the shift run's window).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (17 of 17 bench items; 99.5% of lines, 98.2% of branches; 26 of 30 mutants, 20 of 20 in control)
   * - gate simulation of the synthesized and the final netlist
     - pass
   * - equivalence, structure, crossings
     - pass
   * - final netlist against the RTL
     - ports, outputs, clocks, resets and macro inputs proved equal; 15 registers' next states differ (``sum[51]``
       to ``sum[55]`` of each lane) and 6 are undecided
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
   * - routing
     - router's checker, opens and shorts pass; 69 port nets on TopMetal2 at the bond pads
   * - power and IR, update pass
     - 82.5 mW; VDD 0.48%, VSS 0.42% (limit 1.6%)
   * - power and IR, shift with random fill
     - 73.7 mW; VDD 0.286%, VSS 0.237% (limit 1.6%)
   * - LVS
     - pass
   * - DRC
     - density rules only: global Activ and GatPoly density, and 10 windows of 800 um under 25% on
       Metal2, Metal4 and Metal5; every other rule of the main and extra decks passes
   * - constraints, exceptions, constrained endpoints
     - pass
   * - slack in ``func`` and ``mbist``
     - setup -4.640 ns at the slow corner, 175 endpoints, TNS -116.9 ns; hold -0.257 ns and -0.048 ns at one
       endpoint each
   * - slack in ``shift`` and ``capture``
     - output link outputs -12.1 ns setup, input link inputs -3.9 ns hold; in ``capture`` also ``scan_en``
       -22.3 ns setup at the falling-edge divider and hold at up to 4,029 endpoints
   * - electrical
     - 557 pins over slew and 188 over capacitance at the slow corner
   * - clocks
     - 92 of 6,651 clock pins over 150 ps of slew at the typical corner
   * - sdc
     - test-mode port delays read against the group clocks' pin edges

The worst setup path before the ECO ran through a 0.98 pF net; after it the worst runs from the servo matrix's
``row_6`` register to its feedforward register. The ECO's ``repair_design`` reported ``EST-0027`` (no estimated
parasitics, wire-load models), so it sized the routed nets without their wire and left most of the long ones:
the slew misses fell only from 611 to 557 pins. The next ECO estimates parasitics from the placement before
``repair_design``.

Figures of the project's own scripts on the final database, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Script
     - Limit
     - Result
   * - utilization
     - 53% within 3 points
     - 57.5% (1.004 mm2 of cells), missed
   * - core skew, macros included
     - 0.6 ns
     - 1.630 ns slow, 0.839 ns fast, missed
   * - hold buffers
     - 10% of cell area
     - 2,311 cells, 3.75%
   * - largest shift group
     - 30% of scan flops
     - 20.4% (group 5, 1,343 of 6,581)
   * - TopMetal2 spacing, database and GDS
     - 5 um beside lines over 5 um wide
     - closest 5.00 um, no pair closer
   * - clock-path slew
     - only where the SDC limits it
     - the SDC sets no clock-path limit; worst 1,216 ps at the slow corner (chain 1 head latch)
   * - scan shift and capture simulation
     - every chain shifts, capture matches
     - 22 passed, 2 failed
   * - MBIST simulation, all 14 macros
     - every memory passes
     - 18 passed
   * - four-state reset simulation
     - no control output unknown
     - 16 passed

The shift simulation at slow-corner delays fails chain 1, whose head is in group 5. The tree builder put buffers
on the stagger's taps, so each step takes about 2.5 ns instead of 1.4 ns and group 5 is clocked at 14.08 ns,
after the lockup latch ahead of the head reopens when group 0's clock falls. Every position of that chain then
reads the bit of the position before::

    chain 1: head in group 5 clocked at 14.08 ns, scan_in reaches the chain at 9.08 ns, 4.08 ns after its pin
    FAIL chain 1 shift: 823 positions, 1646 bits wrong, ..., 822 positions read the bit of the position before
    FAIL capture: 317 of 6581 response bits differ from the zero-delay run, 0 unknown in both

The other seven chains shift at the slow corner, and no scan flip-flop took its functional input while
``scan_en`` was high (R4). The hand-off views (``make handoff``) were written: GDS, LEF, Liberty at both corners,
netlist, SPEF, the four modes' constraints and the scan definition.

What failed or went unchecked
-----------------------------

Sign-off printed SIGNOFF FAIL. Thirteen of its failures were rows of ``signoff/pending`` written before the
run, under which nothing failed any more (gate simulation, equivalence, structure, crossings, placement, macros,
grid, antenna, power, IR, LVS, corners and parasitics); those rows are removed. Every remaining miss is listed
there with its figure. Nothing was waived. The 15 registers that differ from the RTL are the same five bits in all
three lanes, which points at synthesis rather than the ECO, and the gate simulation of the bench on the final
netlist passes, but they were not traced in this pass. The DRC misses are density only: the metal fill runs
without Activ and GatPoly fill, and the spine's windows are short of Metal2, Metal4 and Metal5 fill. The shift-mode port timing and the output link's test-mode outputs need changes to the constraints,
and the clock tree must keep its buffers off the stagger's taps; both change every stage from global placement
on, so they were not made in this pass. The derived 2200 um core of the specification was not built either.
The capture mismatches were not traced to their paths.
