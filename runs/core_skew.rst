Core-domain skew
================

The specification holds the skew of the core clock to 0.6 ns. The project's ``skew`` measurement takes the late
arrival of ``clk`` at every register clock pin and at every macro clock pin, less the edge that caused it, on
sign-off's own extraction, and reports the spread. It now runs at the slow, typical and fast corners (commit
a3dd70a). This record compares the third routed chip (commit b290b02) with the release build (run record Release
1.0 sign-off, commit 08494e5).

Before
------

::

    skew slow: group 5     1347 pins, latency 3.770 to 4.419 ns
    skew slow: earliest 3.723 ns at u_core.u_ff[3].u_sram.g_macro.u_macro/A_CLK
    skew slow: latest   4.419 ns at u_core.u_seq.err_din[149]$_DFF_P_/CLK
    FAIL skew slow: 0.696 ns between 6505 clock pins of clk in func, late arrivals (limit 0.6 ns)

Of the 6,505 pins, 50 arrived before 3.9 ns, most of them the 28 macro clock pins, and 346 after 4.3 ns, in a few
leaf clusters: the gated clock of learning lane 2 (4.38 ns) and one group 5 leaf of the error-data registers
(4.42 ns). The rest lay between 3.95 and 4.30 ns.

Cause
-----

The macros are clocked ahead of their registers so that the SRAMs' input hold, 0.85 ns at the slow corner, needs
fewer delay cells. A lead of 0.25 ns came out at 0.27 to 0.37 ns, and it set the early end of the spread. The late
end is a few leaf buffers behind heavily loaded branch buffers (one drove 373 fF at a slew of 0.26 ns) and the
gated lane trees, which the tree stage pads the plain branches up to.

Fix
---

The macro clock lead drops from 0.25 to 0.15 ns (commit a3dd70a). The hold repair makes up what the macro inputs
lose. The late clusters were not moved: no change to the tree stage was tried in this pass.

After
-----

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

The class stays open in ``signoff/pending`` with these figures. One attempt was made, the smaller lead, and it
moved the early end by less than the late end grew. The latest pins at the typical and fast corners are the
strips' own error address registers (``u_seq.err_addr[37]``), new since commit ae07015, and at the slow corner a
register of ``u_err[1]``'s MBIST collar. Pulling those late clusters into the
band of the rest, by buffering their leaves earlier or by useful skew on their leaf nets, was not tried. The hold buffers grew from 2.21% to 3.24% of the cell area,
within the specification's 10%. The skew is measured on sign-off's extraction at every corner, macro clock pins
included.
