Runs
====

The placement runs were judged in ``func`` at slow_1p08V_125C for setup and at fast_1p32V_m40C for hold, with
ideal clocks, 5% derates and 250 ps of setup uncertainty, on global-route parasitics. The routed runs are judged
by ``signoff`` on its own extraction, in ``func``, setup at the slow corner and hold at the worst corner, and their
DRC column gives the detailed router's count. The cell area counts standard cells only. Rows that name two
commits ran the RTL of the first with the flow of the second, changed as the row says.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first trial, six lanes, 1900 x 1850 um core
     - f4cf155
     - detailed placement, global route
     - -5.512
     - -1882.2
     - -0.266
     - 17,305
     - not routed
     - 1,124,625
   * - three lanes, 2100 x 1890 um core, smallest buffer allowed
     - 0fa6d0c, bad632a
     - detailed placement, global route
     - -11.975
     - -850.3
     - -0.263
     - 58,439
     - not routed
     - 894,800
   * - as the row above, density 0.60, no padding
     - 0fa6d0c, bad632a
     - detailed placement, global route
     - -11.192
     - -1598.0
     - -0.276
     - 50,259
     - not routed
     - 890,277
   * - 2100 x 1890 um core, smallest buffer kept out of the repair, setup margin 0.4 ns
     - 0fa6d0c, bad632a
     - detailed placement, global route
     - -19.361
     - -1017.6
     - -1.759
     - 58,286
     - not routed
     - 917,702
   * - 2400 x 1890 um core, smallest buffer allowed
     - 0fa6d0c, bad632a
     - detailed placement, global route
     - -2.116
     - -92.4
     - -0.270
     - 531
     - not routed
     - 883,907
   * - 2400 x 1890 um core, smallest buffer kept out of the repair, setup margin 0.4 ns
     - 0fa6d0c, bad632a
     - detailed placement, global route
     - -2.115
     - -91.1
     - -0.270
     - 577
     - not routed
     - 899,277
   * - flow defaults, 2100 x 1890 um core
     - 0dafe12
     - detailed placement, global route
     - -19.479
     - -1507.8
     - -0.462
     - 60,724
     - not routed
     - 921,523
   * - Hilbert stitch, routing corridors, Metal2 and Metal3 adjustments 0.3, ECO without edits
     - 8703646, 71b10e2
     - detailed route, sign-off
     - -5.896
     - -256
     - -0.542
     - 0
     - 0
     - not measured
   * - the same with the ECO's repairs
     - 8703646, 86d62a0
     - ECO, GDS, sign-off
     - -4.640
     - -116.9
     - -0.257
     - 0
     - 0
     - 1,003,688
   * - 2200 x 1890 um core, stagger gathered, test-mode delay cells, ``opt -keepdc``
     - 8703646, 74da2f8
     - ECO, GDS, sign-off
     - -0.794
     - -14.5
     - -0.013
     - 0
     - 0
     - 991,522
   * - the same with extra antenna rounds and the tile fill
     - 8703646, c613bed
     - ECO, GDS, sign-off
     - -0.794
     - -14.5
     - -0.013
     - 0
     - 0
     - 991,550
   * - the same from a fresh clone, one ``make signoff``
     - 8703646, 78be5e0
     - ECO, GDS, sign-off
     - -0.794
     - -14.5
     - -0.013
     - 0
     - 0
     - 991,550
   * - chain 0 retimed, ECO on sign-off's corner parasitics, far clock pins and macro clock pins buffered
     - 8703646, b290b02
     - ECO, GDS, sign-off
     - -1.486
     - -11.3
     - 0.047
     - 0
     - 0
     - 990,443
   * - release 1.0: per-strip selects, masks and address registers, repair at global route, two ECO rounds,
       a bond pad on every pad, one ``make signoff`` from a fresh clone
     - ae07015, 08494e5
     - ECO, GDS, sign-off
     - 0.000
     - 0.0
     - 0.073
     - 0
     - 0
     - 1,025,943
   * - closure run: clock balance on global routes and in the ECO, diodes kept with their gates, three ECO
       rounds; stages up to detailed routing from a fresh clone of 062cc0f
     - ae07015, 74e37de
     - ECO, GDS, sign-off
     - 0.000
     - 0.0
     - 0.012
     - 0
     - 0
     - 1,024,490
   * - sign-off run: padding rule, macros in the clock band, ECO margin of 2%; one fresh clone, moved to
       77225c3 before the ECO and to 1677f72 before ``signoff``
     - ae07015, 1677f72
     - ECO, GDS, sign-off
     - 0.000
     - 0.0
     - 0.032
     - 0
     - 0
     - 1,024,398
   * - interface mends, first sign-off run: one fresh clone of b9e5289 to GDS, ``make signoff`` in a fresh clone
       of 13bc159 with its build folder
     - 90403b6, 13bc159
     - GDS, sign-off
     - 0.000
     - 0.0
     - -0.050
     - 0
     - 0
     - 1,020,130
   * - interface mends, second sign-off run: test-hold delay cells counted at 0.50 ns, ECO onward in a fresh
       clone of d734074 with the build folder of b9e5289
     - 90403b6, d734074
     - ECO, GDS, sign-off
     - 0.000
     - 0.0
     - 0.055
     - 0
     - 0
     - 1,020,232
   * - skew run: later ECO rounds balance the clock tree again, up to six rounds; one fresh clone from synthesis
     - 90403b6, ee48139
     - GDS, sign-off
     - 0.000
     - 0.0
     - -0.217
     - 0
     - 0
     - 1,021,195
   * - chain run: test-mode delay chains sized for setup and hold and marked dont_touch; synthesis to detailed
       route in a fresh clone of 0e3b259, ECO onward in a fresh clone of 32ff14b with that build folder
     - 90403b6, 32ff14b
     - GDS, sign-off
     - 0.000
     - 0.0
     - 0.063
     - 0
     - 0
     - 1,021,101

The row "flow defaults, 2100 x 1890 um core" is the placement record's run (Placement with timing repair). On
placement parasitics its setup slack is 0.000 ns, met before the global route. The routed rows are in the run records First routed chip,
Second routed chip, Clean-checkout sign-off, Third routed chip, Release 1.0 sign-off, Closure run, Sign-off run, Interface
mends and Skew balance, and the experiments between them in the run record Routability of the three-lane placement. The release row's setup WNS of 0.000 ns
is that of a lockup latch that borrows; its worst path into a flip-flop has 0.052 ns.

The closure of the third routed chip's misses, class by class, is in the run records Setup at the slow corner,
Slew and capacitance, Core-domain skew and Surviving mutants, and release 1.0 in the run record Release 1.0
sign-off.
