Core-domain skew
================

The specification holds the skew of the core clock to 0.6 ns. The project's ``skew`` measurement takes the late
arrival of ``clk`` at every register clock pin and at every macro clock pin, less the edge that caused it, on
sign-off's own extraction, and reports the spread. It now runs at the slow, typical and fast corners (commit
a3dd70a). This record compares the third routed chip (commit b290b02) with the release 1.0 build (run record Release
1.0 sign-off, commit 08494e5), the closure run (run record Closure run, commit 74e37de) and the sign-off run (run
record Sign-off run).

First attempt
-------------

Before
~~~~~~

::

    skew slow: group 5     1347 pins, latency 3.770 to 4.419 ns
    skew slow: earliest 3.723 ns at u_core.u_ff[3].u_sram.g_macro.u_macro/A_CLK
    skew slow: latest   4.419 ns at u_core.u_seq.err_din[149]$_DFF_P_/CLK
    FAIL skew slow: 0.696 ns between 6505 clock pins of clk in func, late arrivals (limit 0.6 ns)

Of the 6,505 pins, 50 arrived before 3.9 ns, most of them the 28 macro clock pins, and 346 after 4.3 ns, in a few
leaf clusters: the gated clock of learning lane 2 (4.38 ns) and one group 5 leaf of the error-data registers
(4.42 ns). The rest lay between 3.95 and 4.30 ns.

Cause
~~~~~

The macros are clocked ahead of their registers so that the SRAMs' input hold, 0.85 ns at the slow corner, needs
fewer delay cells. A lead of 0.25 ns came out at 0.27 to 0.37 ns, and it set the early end of the spread. The late
end is a few leaf buffers behind heavily loaded branch buffers (one drove 373 fF at a slew of 0.26 ns) and the
gated lane trees, which the tree stage pads the plain branches up to.

Fix
~~~

The macro clock lead drops from 0.25 to 0.15 ns (commit a3dd70a). The hold repair makes up what the macro inputs
lose. The late clusters were not moved: no change to the tree stage was tried in this pass.

After
~~~~~

The release build's measurement at the slow corner::

    skew slow: group 0      852 pins, latency 3.802 to 4.314 ns
    skew slow: group 1     1316 pins, latency 3.899 to 4.463 ns
    skew slow: group 2     1012 pins, latency 3.752 to 4.130 ns
    skew slow: group 3     1182 pins, latency 3.911 to 4.356 ns
    skew slow: group 4      796 pins, latency 3.853 to 4.442 ns
    skew slow: group 5     1472 pins, latency 3.836 to 4.442 ns
    skew slow: earliest 3.752 ns at u_core.u_ff[2].u_sram.g_macro.u_macro/A_CLK
    skew slow: latest   4.463 ns at u_core.u_err[1].u_sram.u_collar.bist_addr[1]$_DFF_PN0_/CLK
    FAIL skew slow: 0.711 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)

After the tree the macros led their registers by 0.150 to 0.262 ns, against 0.27 to 0.37 ns before, and the
earliest pin moved 29 ps later. The late end moved 44 ps later: groups 1, 4 and 5 each reach 4.44 ns or more,
at registers next to the error macros, such as the MBIST collar of ``u_err[1]`` and the error address registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routed chip
     - Release 1.0
   * - skew, slow corner
     - 0.696 ns
     - 0.711 ns
   * - skew, typical corner
     - not measured
     - 0.503 ns
   * - skew, fast corner
     - 0.290 ns
     - 0.396 ns
   * - macro clock lead after the tree
     - 0.27 to 0.37 ns
     - 0.150 to 0.262 ns
   * - hold buffers, share of cell area
     - 2.21%
     - 3.24% (2,107 buffers)

After this first attempt the class stayed open in ``signoff/pending``. The smaller lead moved the early end by
less than the late end grew. The latest pins at the typical and fast corners are the
strips' own error address registers (``u_seq.err_addr[37]``), new since commit ae07015, and at the slow corner a
register of ``u_err[1]``'s MBIST collar. Pulling those late clusters into the
band of the rest, by buffering their leaves earlier or by useful skew on their leaf nets, was not tried. The hold buffers grew from 2.21% to 3.24% of the cell area,
within the specification's 10%. The skew is measured on sign-off's extraction at every corner, macro clock pins
included.

Second attempt
--------------

Cause
~~~~~

The tree stage balances the registers on placement parasitics, where they spread over 0.483 ns (3.681 to
4.165 ns, macro clock pins included). The same measurement on the release build's global routes (its
``5_1_grt.odb``, parasitics estimated from the global routes) read 0.813 ns, and on the routed chip 0.711 ns. Per
register, the routed latency was 0.161 ns later than the placement estimate on average with a spread of 0.072 ns,
and 0.386 ns later at the registers past 4.3 ns, while it was 0.053 ns later than the global-route estimate with
a spread of 0.085 ns, and 0.054 ns at the late registers. The late clusters are therefore already late on the
global routes. At the MBIST collar of ``u_err[1]``, for example, the tree stage's padding put a ``buf_1``, two
``dlygate4sd2_1`` and a ``buf_4`` in a chain whose cells legalized up to 100 um apart, and the two delay cells
alone took 0.78 ns on the routed chip against the 0.68 ns that the padding counted.

Fix
~~~

The global route stage balances the tree again on global-route parasitics (commits 61689c7, 6d3a8d7 and 062cc0f,
``rebalance_on_routes`` in ``flow/clock_cells.tcl``). Above each register later than 0.15 ns past the registers'
median latency it takes out padding cells, the lowest first, as long as no register or macro clock pin below the
cell comes out earlier than 0.25 ns before the median. Registers earlier than that get padding cells. It runs
twice after the first global route and once more after the repairs and the antenna diodes, which moved cells
beside the leaves and loaded the tree's nets. On the release build's global routes::

    clock rebalance: 11 delay cells ahead of 11 register groups earlier than 3.78294 ns
    clock rebalance: 102 padding cells taken out above registers later than 4.18294 ns
    clock rebalance: 1 delay cells ahead of 1 register groups earlier than 3.7797850000000004 ns
    clock rebalance: 11 padding cells taken out above registers later than 4.179785000000001 ns
    clock rebalance: 4 delay cells ahead of 4 register groups earlier than 3.7851 ns
    clock rebalance: 5 padding cells taken out above registers later than 4.1851 ns
    PASS skew slow: 0.433 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)

Hold on the global routes, which the ECO repairs, read -0.232 ns at the slow corner and -0.154 ns at the fast,
against -0.337 and -0.361 ns on the release build.

After
~~~~~

The global routes alone did not hold the routed spread: on the closure run's first routed chip (commit 062cc0f)
the flow's extraction, which sign-off repeats, read 0.614 ns, three registers of ``u_err[0]``'s MBIST collar at
3.694 ns and four of ``u_coef0``'s read registers at 4.308 ns. Commit f66f18f runs the same balance once more in
the first ECO round on the routed parasitics (``eco/clock_balance.tcl``)::

    clock rebalance: 2 delay cells ahead of 2 register groups earlier than 3.8095179999999997 ns
    clock rebalance: 25 padding cells taken out above registers later than 4.209518 ns

The closure run's measurement at the slow corner, on the final database with the flow's extraction::

    skew slow: group 0      852 pins, latency 3.889 to 4.290 ns
    skew slow: group 1     1316 pins, latency 3.891 to 4.217 ns
    skew slow: group 2     1012 pins, latency 3.793 to 4.166 ns
    skew slow: group 3     1182 pins, latency 3.828 to 4.217 ns
    skew slow: group 4      796 pins, latency 3.872 to 4.222 ns
    skew slow: group 5     1472 pins, latency 3.817 to 4.198 ns
    skew slow: earliest 3.793 ns at u_core.u_ff[2].u_sram.g_macro.u_macro/A_CLK
    skew slow: latest   4.290 ns at u_core.u_seq.g_lane[0].u_lane.accumulate_q$_DFF_PN0_/CLK
    PASS skew slow: 0.497 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Closure run
   * - skew, slow corner
     - 0.711 ns
     - 0.497 ns
   * - skew, typical corner
     - 0.503 ns
     - 0.324 ns
   * - skew, fast corner
     - 0.396 ns
     - 0.279 ns
   * - skew on the global routes, slow corner
     - 0.813 ns
     - 0.433 ns
   * - hold buffers, share of cell area
     - 3.24%
     - 3.27% (2,123 buffers)

The class is closed at 0.497 ns, inside the aim of 0.5 ns by 3 ps. The run at commit f66f18f, whose ECO ended
after two rounds, had read 0.437 ns with the latest register at 4.232 ns; the third round, which sized two cells
for setup, moved it to 4.290 ns. The skew is measured on the flow's extraction of the final database, which
sign-off's own extraction repeats, at every corner with the macro clock pins included.

The balance also brought a new miss. Where it took out the ``sg13g2_buf_4`` that ended a padding chain, a
``dlygate4sd2_1`` now drives the clock pins: at the seven registers of ``u_err[1]``'s MBIST collar sign-off
reads 171 ps of clock-pin slew at the typical corner against 150 ps (run record Closure run).

Third attempt
-------------

Commit 10966db keeps a padding cell unless what then drives its loads is fit to: a delay cell may drive only
buffers and delay cells, an ``sg13g2_buf_1`` at most one other pin, and no driver more than eight loads
(``can_take_out`` in ``flow/clock_cells.tcl``). A fresh clone of 10966db (empty build folder and home directory,
``make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8``) passed the
clock-pin slew, but its routed skew missed, measured with the project's script on the flow's extraction of the
final database::

    FAIL skew slow: 0.627 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)
    PASS skew typ: 0.414 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)
    PASS skew fast: 0.309 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)

The earliest pins were the clock pins of the ``u_coef0`` and ``u_coef1`` macros, at 3.691 and 3.721 ns, against
3.895 and 4.015 ns on the closure run. The balance on the global routes had taken padding out above them
(``clkpad21782`` above ``u_coef0``, ``clkpad21170`` above ``u_coef1``), although it was meant to keep every
padding cell above a macro. The cause was ``is_register``, which matched the delay cells
(``sg13g2_dlygate*``) as well as the latches (``sg13g2_dl[hl]*``): the walk that finds the macros below a padding
cell stopped at the first delay cell, and so did ``fix_clock_cells``. Commit 51e4c31 fixes the match.

With the macros found, a fresh clone of 51e4c31 showed the other side on its global routes: the cells above a
macro also carry the registers beside it, and keeping them all left the ``u_coef0`` read registers and the
``u_coef1`` MBIST collar 0.35 to 0.48 ns above the registers' median (latency 3.768 to 4.497 ns); it was stopped
there. Commits b47ace6 and e06bb0f count each macro clock pin below a padding cell with its own latency and the
band's lower end, so a cell above a macro may go while the macro stays inside the band and keeps its lead on the
registers that share the cell, and they pad a macro that the global routes put below the band ahead of the
buffer that drives its clock pins. A delay cell may now drive the tree's own buffers. On the global routes of
that build, run as a separate test of the stage::

    clock rebalance: 28 macro clock pins below padding cells
    clock rebalance: 49 delay cells ahead of 49 register groups earlier than 3.7876000000000003 ns
    clock rebalance: 2 macros earlier than 3.7876000000000003 ns padded
    clock rebalance: 49 padding cells taken out above registers later than 4.187600000000001 ns
    clock tree: 6602 clk sinks, latency 3.783 to 4.211 ns at the slow corner

and every macro clock pin lay between 3.800 and 3.962 ns. The sign-off run (run record Sign-off run), a fresh
build of these commits, measured on the flow's extraction of its final database::

    skew slow: earliest 3.818 ns at u_core.u_ff[4].u_sram.g_macro.u_macro/A_CLK
    skew slow: latest   4.290 ns at u_core.u_seq.g_lane[0].u_lane.g_row[1].g_column[5].value[15]$_DFFE_PP_/CLK
    PASS skew slow: 0.473 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)
    PASS skew typ: 0.311 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)
    PASS skew fast: 0.240 ns between 6630 clock pins of clk in func, late arrivals (limit 0.6 ns)

and sign-off's clock-pin slew passed at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run
     - Fresh build of 10966db
     - Sign-off run
   * - skew, slow corner
     - 0.497 ns
     - 0.627 ns
     - 0.473 ns
   * - skew, typical corner
     - 0.324 ns
     - 0.414 ns
     - 0.311 ns
   * - skew, fast corner
     - 0.279 ns
     - 0.309 ns
     - 0.240 ns
   * - clock-pin slew, typical corner
     - 171 ps, 7 pins over
     - passed
     - passed
   * - hold buffers, share of cell area
     - 3.27%
     - not measured
     - 3.22% (2,090 buffers)

The class is closed on the sign-off run at 0.473 ns, inside the specification's 0.6 ns and the aim of 0.5 ns.
