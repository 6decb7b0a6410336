Surviving mutants
=================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of
them. On the third routed chip (commit b290b02) it caught 26 of 30 and 20 of 20, with no margin. The per-strip
registers of the sequencer (commit 28cf1e7) did not move the draw. These figures come from
``signoff run --only mutants`` in clones of commits 28cf1e7 and 8f678b8.

Before
------

Four mutants survived::

    5,all,survived,,"rtl/servo_sequencer.v:191: u_core.u_servo.u_sequencer.tail_block stuck at 1 in
        'tail_block && !last_block', in the logic of u_core.u_servo.u_sequencer.column_start"
    10,all,survived,,rtl/clock_gate.v:10: u_core.u_err[0].u_sram.u_capture_gate.test_enable stuck at 0 at pin SCE
        of u_core.u_ff[2].u_sram.u_capture_gate.u_gate
    15,all,survived,,rtl/magway_ilc.v:63: scan_en stuck at 0 at pin pad of u_pad_scan_en
    21,all,survived,,rtl/clock_stagger.v:30: u_core.u_stagger.g_group[0].u_mux.clk0 stuck at 0 at pin A of
        u_core.u_stagger.g_step[1].u_delay_first

Cause
-----

No run of the bench entered scan configuration, so the ``scan_en`` pad and the stagger line were never used.
The stagger's delay cells also had no delay in simulation, so even a run in shift could not see a group clock
lag ``clk``.

Fix
---

The bench run ``test_access`` takes the place of ``test=jtag``, since sign-off allows twelve runs and twelve were
listed. It keeps every JTAG check and then enters test mode in reset on the 25 MHz test clock.

- In shift, with 64 cycles of random fill, ``olink_clk`` may change only three stagger steps (1.68 ns) after a
  falling ``clk`` edge and must change at least once, ``olink_valid`` and ``olink_data`` only three steps after a
  rising edge, and the status pins only two. ``tdo`` stays released with the TAP in Shift-DR.
- Back in capture for 8 cycles there is no stagger, and ``olink_clk`` toggles at every falling edge.
- After leaving test mode and a reset on the normal clock, the chip ID, the status reset value and IDCODE read
  back.

``tb/stagger_cells.v`` gives the last delay cell of each stagger step 0.56 ns, the fast-corner step, in runs
given ``+stagger_delays``. Hold repair cells of the same type keep zero delay.

Each new check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - ``olink_clk`` timing in shift
     - mutant 15
     - ``olink_clk changed 0.000 ns after the clk falling edge in shift, expected 1.680 ns``
   * - ``olink_clk`` must change in shift
     - mutant 21
     - ``olink_clk never changed in 64 shift cycles``
   * - output link and status timing in shift
     - final netlist without ``+stagger_delays``
     - 36 output link and 13 status pin failures at 0 ns against 1.68 and 1.12 ns
   * - capture timing after shift
     - RTL copy with the stagger also on in capture
     - ``olink_clk changed ... in capture, expected 0.000 ns``
   * - toggles after shift
     - RTL copy with the divider frozen in test mode
     - ``olink_clk changed 0 times in 8 capture cycles after shift``

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routed chip
     - With ``test_access``
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - line and branch coverage
     - 99.5%, 98.2%
     - 99.5%, 98.2%

The bench, coverage and mutants checks passed in the CI run of a clone of commit 8f678b8, and the gate-level
bench passed 24 of 24 on the third routed chip's netlists, which predate the per-strip registers.

What still survives
-------------------

Two mutants survive, and for each the reason that no output changes was worked out on the RTL. They stay counted
as survivors.

- Mutant 10 holds the test enable of the ``u_ff[2]`` capture clock gate low. The macro's output changes only after
  a read, and the gate's own enable (``read_pending``) registers exactly that read, so the extra clock pulses of
  test mode load the same word again. Only a netlist with chains, where that register shifts, tells the two apart.
- Mutant 5 starts matrix column 0 in block 0 of a sample as well. Those products reach the accumulator ring and
  the coefficient hold register, but block 1 restarts every row from its feedforward and loads the hold register
  again before each use, and the previous sample's forces have left the ring by then.

The stagger model costs the gate-level bench about a third more time on the final netlist (1,283 s against
998 s).

The release run (run record Release 1.0 sign-off, commit 08494e5) drew the same mutants and caught 28 of 30 and 20
of 20; mutants 5 and 10 are its two survivors. Neither was shown equivalent by a proof, so both rest on the
argument above.
