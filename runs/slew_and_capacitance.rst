Slew and capacitance
====================

Sign-off judges every pin's slew and capacitance against the kit's limits in every mode at every corner. The
output pads, which face the board, and the macros' ``A_DOUT`` pins are listed under ``[[timing.macro_pin]]`` with
their reasons. This record follows the misses from the third routed chip (commit b290b02) to the release build
(run record Release 1.0 sign-off, commit 08494e5) and on to the closure run (run record Closure run, commit
74e37de).

Before
------

Sign-off on the third routed chip::

    fail slew/func/slow_1p08V_125C 165 pins over; worst u_core.u_err[2].u_sram.g_macro.u_macro/A_BM[31] 2.658 ns
        (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C 31 pins over; worst fanout22668/X 615.4 fF (at most 300)
    fail slew/func/fast_1p32V_m40C 20 pins over; worst u_core.u_err[2].u_sram.g_macro.u_macro/A_BM[31] 0.9248 ns
        (at most 0.38)

Causes
------

- One byte-mask register drove the 192 ``A_BM`` pins of six macros, each half-word bit reaching 32 pins along a
  784 um pin edge, and one register each address bit of six macros across the die.
- The ECO's repair sized the buffers it inserted on pin loads alone (see the run record Setup at the slow
  corner), and nothing repaired the nets it created.
- The resizer judges slew at the slow corner, where the macros' inputs allow 0.595 ns, while the fast views allow
  0.38 ns. On the third routed chip one macro input (``u_ff[4]`` ``A_ADDR[5]``) was over the fast limit alone,
  and at global route on the per-strip registers four ``A_ADDR`` pins were left at 0.42 to 0.52 ns against
  0.38 ns after repair. The commit message of d8288e8 and the comment beside the library rule gave 41 pins for
  the third chip; that figure counted report lines, and most of those pins were over the slow limit as well.

Fixes
-----

- Each strip has its own byte-mask and address registers beside its macro pins (commits 28cf1e7 and ae07015).
  At global route on those commits the ``A_BM`` pins no longer appear among the misses.
- The flow's run-time copies of the slow macro views take the fast views' input slew limit of 0.38 ns (commit
  d8288e8), so every repair holds the macro inputs to the tighter limit.
- Slew, capacitance and fanout are repaired on global-route parasitics before detailed routing, again after the
  setup repair there (commits a3dd70a and 24f23d2), and in two ECO rounds on extracted parasitics, the second on
  the first round's routed result. The ECO leaves out the smallest buffers and the delay cells (commit db94c41).

At global route of the release build::

    before repair: 39 core pins over slew, none over capacitance or fanout; worst
        u_core.u_ff[2].u_sram.g_macro.u_macro/A_ADDR[0]    0.38    0.85   -0.47 (VIOLATED)
    global route after repair: setup WNS 0.000 ns, TNS 0.000 ns at the slow corner, 6 core pins over a slew,
        capacitance or fanout limit
        u_core.u_ff[5].u_sram.g_macro.u_macro/A_ADDR[5]    0.38    0.66   -0.28 (VIOLATED)

The first line counts the flow's own report ahead of the repair (``grt_electrical_before.rpt``, pads left out). The
six pins left are macro address and write-enable inputs at the fast views' limit.

After
-----

The ECO's first round repaired 50 slew, 59 fanout and 42 capacitance violations, and its second round, on the
first round's extraction, found 105 pins over a limit and repaired 122 nets. Sign-off of the release build still
finds::

    fail slew/func/slow_1p08V_125C: 42 pins over; worst ANTENNA_517/A 3.46 ns (at most 2.507),
        u_core.u_seq.c0_din[13]$_DFF_P_/D 3.46 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 26 pins over; worst place17732/X 704.2 fF (at most 600),
        place14016/X 680.2 fF (at most 600)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_ff[5].u_sram.g_macro.u_macro/A_ADDR[3] 0.436 ns
        (at most 0.38)

The same counts stand in ``mbist``, ``shift`` and ``capture``, and fanout passes everywhere. The worst slew is on the
net of ``fanout25186``, an ``sg13g2_buf_4`` that drives nine pins, three of them antenna diodes, over 470 x 975 um.
The worst capacitance is at ``place17732``, an ``sg13g2_buf_2`` from placement whose net spans 315 x 291 um.

.. list-table::
   :header-rows: 1

   * - Pins over their limit
     - Third routed chip
     - Release 1.0
   * - slew, slow corner
     - 165 (worst 2.658 ns at ``u_err[2]`` ``A_BM[31]``)
     - 42 (worst 3.46 ns on the net of ``fanout25186``)
   * - capacitance, slow corner
     - 31 (worst 615 fF at an ECO fanout buffer)
     - 26 (worst 704 fF at ``place17732``)
   * - slew, typical corner
     - 26
     - 9 (and 11 over capacitance)
   * - slew, fast corner
     - 20
     - 1 (``u_ff[5]`` ``A_ADDR[3]``, 0.436 ns)
   * - capacitance, fast corner
     - 9
     - 0

The ``A_BM`` misses are gone. The worst slew is now 3.46 ns against a cell input's 2.507 ns (138% of its
limit), where the third chip's was 2.658 ns against a macro input's 0.595 ns (447%), but the slow-corner counts
fell only from 165 and 31 to 42 and 26: the misses moved to long nets of repair and placement buffers in the
core. The class stayed open in ``signoff/pending`` with these figures after three attempts (the
per-strip registers, the tighter macro limit, and repair at global route with a second ECO round). What limits it
is that each round repairs the nets it changes before they are routed and nothing checks the routed result of the
last round: the second round's own extraction found 105 pins over after the first. A further round on the second
round's extraction, or repair of those nets on global-route estimates of their new wires, was not tried at that
point.

Fourth attempt
--------------

Cause
~~~~~

The worst nets of release 1.0 are made by antenna diodes. The global route stage puts the diodes in after its
repair (871 of them, 1,114 on the routed chip), and OpenROAD's resizer counts a diode as a load. On the routed
database 67 nets had more than eight loads, and each of them had eight or fewer without its diodes. The ECO's
first round took them for fanout misses (``RSZ-0035 Found 59 fanout violations``) and split their loads by count
into fanout buffers, such as ``fanout25186``, whose net reached 470 x 975 um. Where a buffer took a net's gates,
the diodes stayed on the driver's net beside gates that had left it. ``place17751`` drives one buffer 79 um away,
but its two diodes lie 240 um off, and its net was routed with 3,900 um of wire, 0.8 pF at the slow corner,
where the resizer's own estimate read under 0.1 pF. The resizer sizes the nets it repairs on that estimate, so
the second round found the same nets over and changed 20 cells. The misses left once the diodes were put right
were macro inputs over the fast views' 0.38 ns, some of them driven from buffers up to 600 um away, and
three logic nets whose routes carried twice the estimated load.

Fix
~~~

- Each ECO round notes the gate beside every diode and takes the diodes off every net over eight loads while its
  edits run. After the edits every diode goes onto its gate's net (commit 61689c7). Nets whose pins changed are
  routed again, and the antenna repair after routing runs as before.
- Each round then buffers the nets that the extracted parasitics still show over a limit, after
  ``repair_design``: an ``sg13g2_buf_8`` beside a driver that is over its limit, and an ``sg13g2_buf_4`` beside
  a load that is over the slew limit alone.

On the release build's routed database (``5_2_route.odb``), the two rounds of this ECO, timed and extracted by
the flow's own scripts, gave::

    eco: 1114 antenna diodes, 472 of them off nets over eight loads
    eco: 37 buffers on nets that the routed parasitics show over a limit
    eco: 479 antenna diodes put on the nets of their gates
    eco: round 2 finds 70 pins over a limit, setup WNS -0.274 ns, hold WNS -0.062 ns
    eco: 4 buffers on nets that the routed parasitics show over a limit
    antennas: 0 nets over the limit after eco2

and on the second round's extraction no pin over its slew or capacitance limit at the slow or the fast corner,
pads and ``A_DOUT`` left out as sign-off leaves them. With the diode change alone, 22 pins stayed over slew at
the slow corner. The 66 pins that OpenROAD still reports over the fanout limit each count diodes, which sign-off
does not count (it passed fanout on release 1.0, where OpenROAD counted 21 loads at ``clkbuf_6_58__f``).

After
~~~~~

The closure run (commit 74e37de) ran the three ECO rounds of these commits on its own routed chip::

    eco: 1094 antenna diodes, 457 of them off nets over eight loads
    eco: 40 buffers on nets that the routed parasitics show over a limit
    eco: 460 antenna diodes put on the nets of their gates
    eco: 5 buffers on nets that the routed parasitics show over a limit
    eco: 0 buffers on nets that the routed parasitics show over a limit
    antennas: 0 nets over the limit after eco3

Sign-off of the closure run::

    pass slew/func/slow_1p08V_125C: 0 pins over
    pass capacitance/func/slow_1p08V_125C: 0 pins over; worst g_olink_pads[0].u_pad_olink_data/pad 1e+04 fF
        (at most 3e+04)
    pass fanout/func/slow_1p08V_125C: 0 pins over; worst place13436/X 5 (at most 8)
    fail pending/*: nothing fails under the pending row magway_ilc:electrical: remove the row

and the same in every mode at the typical and fast corners. ``electrical`` itself failed only on its stale
pending row, which is now removed.

.. list-table::
   :header-rows: 1

   * - Pins over their limit
     - Release 1.0
     - Closure run
   * - slew, slow corner
     - 42 (worst 3.46 ns on the net of ``fanout25186``)
     - 0
   * - capacitance, slow corner
     - 26 (worst 704 fF at ``place17732``)
     - 0
   * - slew and capacitance, typical corner
     - 9 and 11
     - 0 and 0
   * - slew and capacitance, fast corner
     - 1 and 0
     - 0 and 0

The class is closed in every mode at every corner, and its pending row is gone. The two ``[[timing.macro_pin]]``
entries stand as their reasons say: the output pads drive a board load above their Liberty limit but within their
delay tables, and the SRAM views' ``A_DOUT`` limit lies below any cell's input.

Fifth attempt
-------------

A fresh clone of commit 10966db (run record Core-domain skew, third attempt) failed sign-off's capacitance
check at one pin, in every mode at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold24393/X 301.3 fF (at most 300)

``hold24393`` is a ``dlygate4sd3_1`` that the ECO's hold repair put beside its driver, and it drives 435 um of wire
to ``place14406``. The flow's extraction, on which the ECO judges the limits, read the same net just under
300 fF, so no round buffered it. Commit 77225c3 makes the ECO buffer every pin that is over its slew or
capacitance limit or within 2% of it (``pins_near_limit`` in ``flow/eco.tcl``), and run a round after the first
while any such pin is left. On that build's final database the procedure lists six pins, ``hold24393/X`` among
them, in 12 s.

On the sign-off run (run record Sign-off run) no capacitance failed, but one net of learning lane 2 failed the
slew limit at the slow corner (2.519 ns against 2.507 ns at ``cell_875/B2``). The second ECO round had left it
within the limit; the third ran only for fanout misses that the antenna diodes make in OpenROAD's count, took the
diodes off and put them back, and rerouted the net. Commit 3321f91 leaves such a round out. Rerun by hand on that
build, the third round left the design as it was, and sign-off's ``electrical``, ``slack``, ``clocks`` and
``parasitics`` passed on the resulting database; no full run of 3321f91 was made.
