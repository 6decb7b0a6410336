Setup at the slow corner
========================

On the third routed chip (commit b290b02) setup in ``func`` and ``mbist`` missed at slow_1p08V_125C, with sign-off's
5% OCV and 250 ps of uncertainty. This record follows the fixes to the release build, ``make signoff`` from a
fresh clone of commit 08494e5 (run record Release 1.0 sign-off).

Before
------

Sign-off on the third routed chip::

    fail setup/func/slow_1p08V_125C -1.4857 ns (at least 0), u_core.u_seq.source_spi$_DFF_PN1_/Q to
        u_core.u_seq.err_din[179]$_DFF_P_/D; 22 of 17256 endpoints miss, by 11.3 ns in all

    534.8427    3.3496    2.2902    9.3792 ^ fanout22663/X (sg13g2_buf_1)

Cause
-----

There were two causes. One select register, ``u_seq.source_spi``, chose the write data of all six error macros,
so its net reached 384 data registers in six strips spread over 460 x 550 um. The repair of that net was left to
the ECO on the routed design, and there the nets that the repair creates carry no parasitics until they are
routed, so it sized their buffers on pin loads alone and chose ``sg13g2_buf_1`` for 535 fF. At global route the
flow read -3.2 ns and repaired nothing.

Fix
---

- RTL (commits 28cf1e7 and ae07015). Each strip now has its own copy of the three source selects, the two
  macros' byte masks and their address registers, placed beside its data registers and macro pins. Synthesis keeps
  registers whose signals the RTL marks ``keep``. Equivalence, the proof against the RTL, the bench, coverage and
  mutants ran again in the release run.
- Repair on global-route parasitics (commits a3dd70a and 24f23d2). After global routing the flow repairs slew,
  capacitance and fanout, then setup at the slow corner with a 0.1 ns margin, then slew and capacitance once more,
  and reroutes what each step changed. The output link's divided clocks are left out, since with both corners in
  one session their latency takes the slow value at the fast corner.
- ECO buffers (commits a3dd70a and db94c41). The ECO's repairs leave out ``sg13g2_buf_1``, ``sg13g2_buf_2`` and
  the delay cells. Without the last rule the repair took ``sg13g2_dlygate4sd3_1`` as its smallest buffer, and a
  trial build read -5.68 ns behind two of them. A second ECO round extracts the first round's result and repairs
  again wherever a pin is over its limit or a path misses.

At global route of the release build::

    global route before repair: setup WNS 0.000 ns, TNS 0.000 ns at the slow corner
    global route after repair: setup WNS 0.000 ns, TNS 0.000 ns at the slow corner, 6 core pins over a slew,
        capacitance or fanout limit

With its own copies of the selects, no strip's data path misses at global route any more, so the repair there had
no setup path to fix. The second ECO round, on the extraction of the first, found setup at -0.447 ns and repaired
it::

    eco: round 2 finds 105 pins over a limit, setup WNS -0.447 ns, hold WNS 0.005 ns

After
-----

Sign-off of the release build meets setup in every mode at every corner::

    pass setup/func/slow_1p08V_125C 0 ns (at least 0), u_core.u_olink.olink_divider$_DFF_NN0_/Q to scan_lockup0/D
    pass setup/mbist/slow_1p08V_125C 0 ns (at least 0), u_core.u_olink.olink_divider$_DFF_NN0_/Q to scan_lockup0/D

The 0 ns is a lockup latch's: the path ends at a level-sensitive latch, and the timer lets it borrow 0.857 ns from
its open phase, so the slack of such a path reads 0 when it borrows. The worst path into a flip-flop in ``func`` at
the slow corner has 0.052 ns, from ``u_ff[2]``'s read register ``dout[12]`` to the SPI's ``host_wdata[12]``.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Third routed chip
     - Release 1.0
   * - setup WNS, ``func`` and ``mbist``
     - -1.486 ns, 22 endpoints, TNS -11.3 ns
     - met in every mode and corner; 0 ns at a lockup latch that borrows, 0.052 ns into a flip-flop
   * - setup at global route, before the ECO
     - -3.167 ns (repair left to the ECO)
     - 0.000 ns before and after the repair there (met)
   * - hold WNS, every mode and corner
     - 0.047 ns
     - 0.073 ns at the fast corner
   * - standard-cell area
     - 990,443 um2
     - 1,025,943 um2

The class is closed: ``signoff`` meets setup at the slow corner in ``func`` and ``mbist`` with its 5% OCV and 250
ps of uncertainty, and the setup and record pending rows are gone. The margin into flip-flops is small (0.052 ns),
and the standard-cell area grew by 3.6% over the third routed chip. Equivalence, the register-by-register proof
against the RTL, the bench, coverage (99.5% of lines, 98.2% of branches) and mutants (28 of 30, 20 of 20) passed
again in the release run.

Closure run
-----------

The clock tree's second balance on the global routes (run record Core-domain skew) takes padding out above late
registers, which moves some capture clocks earlier. On the closure run's routed chip the second ECO round saw
setup met at ``u_core.u_seq.ff_men[2]``, and its own routed result then missed it by 0.103 ns at the slow corner,
behind ``u_seq.cell_3489``, an ``a221oi_1`` whose net the resizer cannot buffer (``RSZ-0075``). A third ECO round
on the second round's extraction (commit 74e37de) repaired it by sizing::

    eco: round 3 finds 63 pins over a limit, setup WNS -0.103 ns, hold WNS 0.079 ns
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.103 |       -0.1 |       -0.1 |      1 | u_core.u_seq.ff_men\[2\]$_DFF_PN0_/D
    final |       0 |       2 |        0 |      0 |     2 |    +0.0% |    0.000 |        0.0 |        0.0 |      0 | scan_lockup0/D

The 63 pins are OpenROAD's fanout count, which takes the antenna diodes as loads and which sign-off does not
share. Sign-off of the closure run met setup in every mode at every corner (0 ns, at the lockup
latch that borrows), and the flow's timing of the final database gives ``ff_men[2]`` 0.04 ns. Hold is met
everywhere, at 0.012 ns at the fast corner.
