Magway-ILC interface
====================

Magway-ILC closes the servo loop of a six-axis wafer stage. Every servo sample you send it one frame of six
positions and six setpoints on the input link, and it answers with six force commands on the output link. Over SPI
you load coefficients, arm scans and read status. During a scan the chip records each axis's position error, and
after the scan the learning unit rewrites the feedforward traces that later scans add to the forces. MBIST of the
14 memories runs from the JTAG port.

This document gives everything that can be seen at the pins and through the registers. Numbers that a test needs
are given here once.

Pins
----

Every signal pin has its own pad. Inputs use the kit's input pad, outputs its 30 mA output pad, and ``spi_miso``
and ``tdo`` its 30 mA tri-state pad.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - ``clk``
     - in
     - south
     - core clock, 120 MHz in operation, 25 MHz test clock in scan
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - south
     - scan configuration, low in operation and MBIST
   * - ``scan_en``
     - in
     - south
     - shift (high) or capture (low) while ``test_mode`` is high
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - scan chains
   * - ``ilink_clk``
     - in
     - west
     - input link clock, 50 MHz, asynchronous to ``clk``
   * - ``ilink_valid``, ``ilink_data[15:0]``
     - in
     - west
     - input link beat qualifier and data
   * - ``olink_clk``
     - out
     - east
     - forwarded output link clock, ``clk`` divided by 2
   * - ``olink_valid``, ``olink_data[15:0]``
     - out
     - east
     - output link beat qualifier and data
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - north
     - SPI read data, high impedance while ``spi_cs_n`` is high
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - north
     - JTAG, 10 MHz
   * - ``tdo``
     - out
     - north
     - JTAG data out, high impedance outside Shift-DR and Shift-IR
   * - ``stat_irq``
     - out
     - north
     - pulse at the end of each update
   * - ``stat_fault``
     - out
     - north
     - high while the sticky frame-drop status bit is set
   * - ``stat_learn_busy``
     - out
     - north
     - high while an update runs
   * - ``stat_scan_active``
     - out
     - north
     - high while a scan is armed or running

The supply pads are six ``VDD`` and six ``VSS`` for the core and four ``IOVDD`` and four ``IOVSS`` for the pad ring.
The specification's pin table gives their sides.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 120 MHz (8.333 ns), 25 MHz in scan
     - the core clock
   * - ``ilink_clk``
     - 50 MHz at most
     - asynchronous to ``clk``
   * - ``tck``
     - 10 MHz at most
     - asynchronous to ``clk``
   * - ``olink_clk``
     - 60 MHz
     - ``clk`` divided by 2, rising at a falling edge of ``clk``

``spi_sclk`` is not a clock of the chip. Its pins are sampled by ``clk`` through two-register synchronizers.

Number formats
--------------

All values are two's complement. Positions, setpoints, errors, servo states and feedforward samples are 32-bit
integers. Servo coefficients are 24 bits with 20 fraction bits (range -8 to just under 8). Learning taps and the L
matrix are 18 bits with 16 fraction bits (range -2 to just under 2). Force commands are 24-bit integers.

Two operators are used below. ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)``, rounding half up, computed on the
exact value of ``x``. ``satN(x)`` clamps ``x`` to the range of an N-bit signed integer. Sums of products are exact:
no product or partial sum is rounded or clamped.

Input link
----------

A frame is a run of consecutive ``ilink_clk`` cycles in which ``ilink_valid`` is high at the rising edge. It ends at
the first rising edge at which ``ilink_valid`` is low. A good frame has exactly 24 beats, four per axis, axis 0 first:

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 4a
     - position of axis a, bits 31:16
   * - 4a + 1
     - position of axis a, bits 15:0
   * - 4a + 2
     - setpoint of axis a, bits 31:16
   * - 4a + 3
     - setpoint of axis a, bits 15:0

Frames start at least 200 ``clk`` cycles apart. The system sends one every 6,000 cycles (50 us).

The chip drops a frame, changes no servo state and no trace for it, sends no output frame, increments the drop
counter and sets the sticky status bit ``frame_dropped`` when

- the frame has more or fewer than 24 beats,
- its first beat arrives while the previous sample is still being processed (from the first beat of a frame until
  the last beat of its output frame is in the output register, or until the frame is dropped), or
- a link reset (see Resets) cuts it after its first beat has reached the core, about 6 ``clk`` cycles after the
  beat's ``ilink_clk`` edge. A frame that starts less than that before the link reset is lost without a count.

A frame is counted once, at its end or when the link reset cuts it. Beats after the 24th are not used.

A frame dropped while a scan runs also ends the scan without an update and sets ``scan_aborted``, because the
recorded error trace would otherwise hold a stale sample or be shifted by one. A frame dropped while a scan is
armed but has not yet taken its first sample leaves the scan armed.

While the servo is halted (``CTRL.halt``), frames are received and checked but not processed. They send nothing
and are not counted as dropped, unless they are malformed or cut by a link reset. A frame whose first beat arrives
while the servo is halted is not processed, even if ``halt`` is cleared before its end. Setting ``halt`` during a
frame, or after its end until its output frame starts, abandons the frame: it sends nothing, leaves the states as
they were and is not counted in ``FRAME_COUNT``, and a running scan may count its sample in ``SCAN`` bits 26:16. An
output frame already started is sent in full.

A frame belongs to a scan only if its first beat arrived while the scan was armed or running. A scan armed during
a frame therefore takes its first sample from the next good frame.

Servo
-----

For each axis a the chip computes, from the frame's position ``p`` and setpoint ``s`` and the axis's states:

.. code-block:: text

   e = sat32(s - p)
   d = sat32(e - e1)
   i = sat32(i1 + rnd(ki*e, 20))
   u = sat32(rnd(kp*e + kd*d, 20) + i)
   v = sat32(rnd(b0_1*u + b1_1*u1 + b2_1*u2 - a1_1*v1 - a2_1*v2, 20))
   w = sat32(rnd(b0_2*v + b1_2*v1 + b2_2*v2 - a1_2*w1 - a2_2*w2, 20))

The states then become ``e1 = e``, ``i1 = i``, ``u2 = u1``, ``u1 = u``, ``v2 = v1``, ``v1 = v``, ``w2 = w1`` and
``w1 = w``. The decoupling matrix and the feedforward give the force of axis r:

.. code-block:: text

   m_r   = rnd(M[r][0]*w_0 + M[r][1]*w_1 + ... + M[r][5]*w_5, 20)
   force = sat24(m_r + g_r)

``g_r`` is the feedforward sample f[r][n] during sample n of a scan, and zero at every other time.

States are held in two banks. A frame reads the active state bank and writes the other, and the state banks switch
only when the frame was good, so a dropped frame leaves the states as they were. A dropped or abandoned frame may
have written part of the inactive state bank. The first good frame processed
after the servo leaves the halted state reads every state as zero, whatever the memory holds. If that frame is
dropped, the next one reads zero states too.

Output link
-----------

``olink_clk`` runs whenever ``clk`` runs and ``rst_n`` is high, and is low during reset. An output frame is nine
beats with ``olink_valid`` high: the six forces, axis 0 first, most significant bit first, as one 144-bit word
``{force_0, force_1, ..., force_5}`` of which beat k carries bits ``143-16k`` down to ``128-16k``. The receiver
samples ``olink_valid`` and ``olink_data`` at the rising edge of ``olink_clk``. They change only at the rising edge
of ``clk`` that comes a quarter of the ``olink_clk`` period (4.17 ns) after a rising edge of ``olink_clk``, and are
low between frames.

Sample latency is counted in rising edges of ``clk``, from the ``ilink_clk`` edge that registers the last beat of a
frame (not counting an edge at the same instant) up to and including the edge at which ``olink_valid`` rises. With
the 50 MHz link it is at most 88 cycles, and the design aims at 60. A slower ``ilink_clk`` adds its own period,
because the frame's end is seen only at the next ``ilink_clk`` edge.

SPI
---

The slave uses mode 0: ``spi_mosi`` is sampled at the rising edge of ``spi_sclk``, and ``spi_miso`` changes after
the falling edge. Data go most significant bit first. A transaction starts when ``spi_cs_n`` falls and ends when it
rises.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - command
     - 8
     - bit 7 write (1) or read (0), bits 6:4 space, bits 3:0 zero
   * - address
     - 16
     - word address in the space
   * - dummy
     - 16
     - reads only, while the chip fetches the word; ``spi_miso`` is undefined
   * - data
     - 64
     - write data from the host, or read data from the chip

A write takes effect after its 64th data bit. A transaction that ends earlier writes nothing. Bits after the data
are ignored. A read is requested after the 24th bit. ``spi_miso`` is driven from at most 40 ns after ``spi_cs_n``
falls until at most 40 ns after it rises. That bound is the input pad path of one ``clk`` period, two periods in the
synchronizer, and the two-period output path less the 20% port share.

.. list-table::
   :header-rows: 1

   * - Space
     - Target
     - Address
   * - 0
     - registers
     - register number
   * - 1
     - ``u_coef0``
     - word 0 to 255
   * - 2
     - ``u_coef1``
     - word 0 to 255
   * - 3
     - feedforward traces
     - bits 11:9 axis (0 to 5), bits 8:0 word
   * - 4
     - error traces
     - bits 11:9 axis (0 to 5), bits 8:0 word

Timing at the pins: ``spi_sclk`` period at least 100 ns with high and low times of at least 45 ns, ``spi_cs_n`` low
at least 50 ns before the first rising edge of ``spi_sclk`` and high at least 200 ns between transactions,
``spi_mosi`` stable from 10 ns before to 20 ns after each rising edge, and ``spi_miso`` valid 40 ns after each
falling edge. These times hold for ``clk`` at 120 MHz. The pins are sampled on ``clk``, so every SPI time scales
with the ``clk`` period. At 25 MHz ``spi_sclk`` must be high and low for at least 216 ns, ``spi_mosi`` stable from
48 ns before to 96 ns after each rising edge, and ``spi_miso`` is valid 192 ns after each falling edge.

A request that the rules below refuse has no effect, returns zero data and sets ``access_refused``:

- a write to a servo coefficient region of the active coefficient bank, or of either bank while a commit is pending,
- a write to the learning taps or the L matrix while an update runs,
- a write to a servo state bank while the servo is not halted,
- any access to a trace while a scan is armed or running or an update runs,
- any memory access while MBIST runs.

SPI requests meet the servo and the update on ``u_coef0`` and ``u_coef1``. The servo always goes first, then SPI,
then the update, which waits. The 16 dummy bits cover the longest servo burst, so a read never misses its data.

A request takes effect 3 to 5 ``clk`` cycles after the rising ``spi_sclk`` edge of its last bit (the 24th bit of a
read, the 64th data bit of a write). Against the ``ilink_clk`` edge of a frame's first or last beat, the rise of
``olink_valid``, the fall of ``stat_learn_busy`` or the start of MBIST, the order is free when the two are up to 8
``clk`` cycles apart. This holds for commits, arms, halts, ``learn_en``, tap writes, trace reads, sticky-bit clears,
``DROP_COUNT`` writes and MBIST starts.
A good frame's effects on the registers (``FRAME_COUNT``, ``SCAN`` bits 26:16, ``scan_armed``, ``scan_running``,
``state_bank`` and the end of a pending commit) appear in a free order from its last beat until 4 ``clk`` cycles
after the last beat of its output frame.

Registers
---------

Registers are 32 bits wide and sit in bits 31:0 of the data field. Bits 63:32 read as zero and are ignored on write.
Bits that the table does not name read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Contents
   * - 0
     - ``ID``
     - read
     - 0x4D574C43
   * - 1
     - ``CONFIG``
     - read
     - bits 7:0 the number of learning lanes
   * - 2
     - ``CTRL``
     - read, write
     - bit 0 ``halt`` (1 after reset), bit 1 ``learn_en`` (0 after reset)
   * - 3
     - ``COMMAND``
     - write
     - bit 0 commit, bit 1 link reset, read as zero
   * - 4
     - ``SCAN``
     - read, write
     - write bits 10:0 with a length of 1 to 1,024 to arm a scan; reads bits 10:0 the last length armed and bits
       26:16 the samples recorded so far
   * - 5
     - ``STATUS``
     - read, write 1 to clear
     - see below
   * - 6
     - ``DROP_COUNT``
     - read, write clears
     - bits 15:0 dropped frames, saturating at 65,535
   * - 7
     - ``FRAME_COUNT``
     - read
     - bits 31:0 good frames processed, wrapping
   * - 8
     - ``UPDATE_CYCLES``
     - read
     - bits 31:0 the ``clk`` cycles of the last update

Other register numbers read as zero and ignore writes. So do memory words beyond a space's size, trace axes 6 and 7,
addresses with bits 15:12 set and spaces 5 to 7, without setting ``access_refused``. A refusal is decided when the
request arrives. Writing ``CTRL`` with ``halt`` 0 while the unhalt is refused still writes ``learn_en``. Any write
to ``DROP_COUNT`` clears it. ``UPDATE_CYCLES`` counts up while an update runs.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``STATUS`` field
     - Meaning
   * - 0
     - ``halted``
     - equals ``CTRL.halt``
   * - 1
     - ``coef_valid``
     - a commit has taken place since the last reset or MBIST run
   * - 2
     - ``commit_pending``
     - a commit waits for the next frame
   * - 3
     - ``scan_armed``
     - a scan is armed and has not yet taken its first sample
   * - 4
     - ``scan_running``
     - a scan has taken its first sample and not yet its last
   * - 5
     - ``learn_busy``
     - an update runs
   * - 6
     - ``mbist_active``
     - MBIST runs
   * - 7
     - ``coef_bank``
     - the active coefficient bank
   * - 8
     - ``frame_dropped``
     - sticky, a frame was dropped; drives ``stat_fault``
   * - 9
     - ``scan_aborted``
     - sticky, a dropped frame or a halt ended a scan without an update
   * - 10
     - ``scan_refused``
     - sticky, a scan was armed while a scan or an update was under way, or with a bad length
   * - 11
     - ``access_refused``
     - sticky, an SPI request was refused
   * - 12
     - ``update_done``
     - sticky, an update ended
   * - 13
     - ``reload_required``
     - sticky, MBIST has overwritten the memories; a commit clears it
   * - 14
     - ``unhalt_refused``
     - sticky, ``halt`` was written 0 before any commit or while MBIST runs
   * - 15
     - ``state_bank``
     - the active servo state bank

After ``rst_n``, ``STATUS`` reads 0x0001. Writing 1 to a sticky bit clears it. Writing 1 to bit 13 is ignored. A
sticky bit that is set in the same cycle as it is cleared stays set.

Memory map
----------

``u_coef0`` (256 words of 64 bits):

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 38
     - servo filter coefficients, bank 0
   * - 64 to 102
     - servo filter coefficients, bank 1
   * - 128 to 148
     - learning taps h and q
   * - 160 to 171
     - L matrix

Filter coefficient k of a bank (k = 13a + j for axis a) is in word ``base + k/2``, bits 23:0 for even k and 55:32
for odd k. The index j runs over kp, ki, kd, b0_1, b1_1, b2_1, a1_1, a2_1, b0_2, b1_2, b2_2, a1_2, a2_2. Tap t
(h[t] for t = 0 to 31, q[t - 32] for t = 32 to 62) is in word ``128 + t/3``, bits ``18(t mod 3) + 17`` down to
``18(t mod 3)``. L[r][c] has index ``6r + c`` and lies in word ``160 + index/3`` in the same way.

``u_coef1`` (256 words of 64 bits):

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 17
     - decoupling matrix, bank 0
   * - 32 to 49
     - decoupling matrix, bank 1
   * - 64 to 87
     - servo states, bank 0
   * - 128 to 151
     - servo states, bank 1

M[r][c] has index ``6c + r`` (column order) and lies in word ``base + index/2``, bits 23:0 for an even index and
55:32 for an odd one. The states of axis a are in words ``base + 4a`` to ``base + 4a + 3``: ``e1`` and ``i1``, then
``u1`` and ``u2``, ``v1`` and ``v2``, ``w1`` and ``w2``, the first of each pair in bits 31:0.

Trace word m of an axis holds sample 2m in bits 31:0 and sample 2m + 1 in bits 63:32. Unused bits of every word
are kept as written.

Coefficient banks
-----------------

The filter coefficients and the decoupling matrix switch banks together. You write the inactive bank and then
write ``COMMAND.commit``. While the servo runs, the banks switch at the first beat of the next frame that the servo
processes, so a frame never runs with a mixed set. From the commit until a frame using the new set is good, or the
switch while halted, ``commit_pending`` is set and coefficient writes to either bank are refused. ``coef_bank`` shows
the new bank from that frame's first beat and the old one again if the frame is dropped. A commit written while one
is pending is ignored. While the servo is halted, the banks switch at once, and a pending commit switches when
``halt`` is set. A commit that arrives in the cycle of a frame's first beat applies to that frame. A commit sets
``coef_valid`` and clears ``reload_required``.

Halt
----

``CTRL.halt`` is 1 after ``rst_n``. While it is set the servo sends nothing, a running scan ends without an update
(``scan_aborted``), and an armed scan is disarmed. An update already running completes. Writing ``halt`` to 0 is
refused with ``unhalt_refused`` until ``coef_valid`` is set, so no force is sent before coefficients have been loaded
and committed. It is also refused while MBIST runs. The first frame after the halt ends reads all servo states as
zero.

Scans and learning
------------------

You arm a scan by writing its length N (1 to 1,024) to ``SCAN``. A length of 0 or above 1,024, or an arm while a scan
is armed or running or an update runs, is refused with ``scan_refused`` and changes nothing. An arm that passes these
checks while the servo is halted is ignored and changes nothing. Setting ``halt`` disarms an armed scan without
setting ``scan_aborted``. ``SCAN`` bits 26:16 keep the count of recorded samples after the scan ends or aborts, until
the next arm. An armed scan takes its first sample from the next good frame. Sample n (0 to N - 1) adds f[a][n] to
each axis's force and records e[a][n]. When sample N - 1 is recorded the scan ends. If ``learn_en`` is set when that
sample is recorded, the update starts at once, ``stat_learn_busy`` rises, and at its end ``stat_learn_busy`` falls,
``update_done`` is set, ``UPDATE_CYCLES`` holds its length and ``stat_irq`` is high for 12 ``clk`` cycles. If
``learn_en`` is clear, the traces keep the recorded errors and nothing else happens. The servo keeps running through
the update, and an update takes at most 80,000 cycles for 1,024 samples at six lanes with frames every 6,000 cycles.

The update computes, for every axis a and sample n from 0 to N - 1:

.. code-block:: text

   w[a][n]  = sat32(rnd(L[a][0]*e[0][n] + ... + L[a][5]*e[5][n], 16))
   v[a][n]  = sat32(f[a][n] + rnd(h[0]*w[a][n-16] + h[1]*w[a][n-15] + ... + h[31]*w[a][n+15], 16))
   f'[a][n] = sat32(rnd(q[0]*v[a][n-15] + q[1]*v[a][n-14] + ... + q[30]*v[a][n+15], 16))

``w`` and ``v`` are taken as zero outside samples 0 to N - 1, so the FIR windows never reach past the scan's
ends. The new trace f' replaces f for samples 0 to N - 1. Samples N and above keep their values, also in the upper
half of the last word when N is odd. After an update the error traces hold f' for samples 0 to N - 1 and keep
samples N and above. The update
reads the taps and L only from its own start, so writes to them are refused while it runs. A tap write accepted
before the update starts is in the memory before the update's first tap read. An ``rst_n`` during an update leaves
the traces partly updated.

MBIST
-----

MBIST runs March C- with solid and checkerboard backgrounds and a bit-mask test on all 14 memories in parallel, in
about 12,000 ``clk`` cycles. You start it over JTAG by writing 1 to the ``MBIST_CTRL`` register. It starts only on a
change of that bit from 0 to 1, and only while ``halt`` is set, no scan is armed or running and no update runs.
Otherwise ``refused`` is set and nothing runs. A start bit that is already 1 when ``rst_n`` ends starts nothing. When
MBIST ends, ``done`` is set and the result bits hold stable until you write ``MBIST_CTRL`` to 0, which clears ``done``
and ``refused``. The run is March C- on a solid background, the bit-mask test (ones written through a checkerboard
mask onto zeros), March C- on a checkerboard background, and a pass that writes zero, 23 operations per word or 11,776
cycles. MBIST then clears ``coef_valid`` and sets ``reload_required``, since the coefficients are gone. Writing
``MBIST_CTRL`` to 0 during a run stops it. A stopped run skips the zero pass and never sets ``done``, but still clears
``coef_valid`` and sets ``reload_required``. Start edges in the first 3 cycles after ``rst_n`` ends are ignored. While
MBIST runs, SPI memory accesses are refused. ``rst_n`` clears ``done``, ``refused`` and the fail bits.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. ``trst_n`` resets it
asynchronously, as do five rising ``tck`` edges with ``tms`` high. The instruction and the MBIST start bit are
updated at the falling edge of ``tck`` in Update-IR and Update-DR, and reset at the falling edge in
Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Register
     - Length
     - Contents
   * - 0001 (after reset)
     - ``IDCODE``
     - 32
     - 0x1A1C0001
   * - 1000
     - ``MBIST_CTRL``
     - 1
     - the start bit, captured as written
   * - 1001
     - ``MBIST_STATUS``
     - 16
     - bits 13:0 fail, one per memory, bit 14 ``done``, bit 15 ``refused``
   * - 1111 and all others
     - ``BYPASS``
     - 1
     - captures 0

The fail bits are ordered ``u_ff[0]`` to ``u_ff[5]`` (bits 0 to 5), ``u_err[0]`` to ``u_err[5]`` (bits 6 to 11),
``u_coef0`` (12) and ``u_coef1`` (13).

``tdo`` changes after the rising edge of ``tck``, not after the falling edge as IEEE 1149.1 requires. With the
45 ns output delay of the board a falling-edge launch would leave 5 ns, which the slow corner's pad and clock delays
already use up. A probe that samples ``tdo`` at the rising edge of ``tck``, as the standard's does, reads the same
bits, and its hold margin is the chip's ``tck`` to ``tdo`` delay. ``tdo`` is driven in Shift-DR and Shift-IR only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n`` low
     - 100 ns with ``clk`` running
     - everything but the TAP and the memories
   * - ``trst_n`` low
     - 100 ns
     - the TAP only
   * - ``COMMAND.link_reset``
     - 24 ``clk`` cycles, timed by the chip
     - the input link's pad registers, its FIFO and its frame check

``rst_n`` is asserted asynchronously and released to ``clk`` and ``ilink_clk`` through two-register synchronizers. The
first SPI transaction may start in the first ``clk`` cycle after ``rst_n`` rises. A transaction that ``rst_n`` cuts
has no effect, and the bits that follow while ``spi_cs_n`` stays low are ignored, with ``spi_miso`` released, until it
rises. The input link takes frames from the third ``ilink_clk`` edge after ``rst_n`` rises, and ignores a frame that
is already under way then, so it never receives part of a frame. The link reset's 24 cycles start 3 to 5 ``clk``
cycles after the rising ``spi_sclk`` edge of the ``COMMAND`` write's 64th data bit. It drops a frame that is under way
(see Input link), and the link then takes frames from the third ``ilink_clk`` edge after the 24 cycles end, as after
``rst_n``. ``trst_n`` puts the TAP in Test-Logic-Reset, which lowers the MBIST start bit, so an MBIST run stops.
``rst_n`` leaves the TAP as it is. All three can be applied together in any order.

Test modes
----------

With ``test_mode`` high the clock gates are open, the resets of the core and link domains follow ``rst_n`` directly,
the input link flip-flops and the output link's beat registers are clocked from ``clk``, and each output link beat
lasts two ``clk`` cycles, as in operation. The TAP is held in reset. With ``scan_en`` low the chip then works as in
operation, so a tester can run frames in capture configuration, with ``ilink_valid`` and ``ilink_data`` sampled at the
rising edge of ``clk``. ``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out``. In shift the
flip-flops are split into six groups whose clocks are staggered on chip, so no edge clocks more than 30% of the scan
flip-flops at once.

The test clock is 25 MHz (40 ns). It is high only in the first quarter of the cycle (0 to 10 ns). Test inputs
change 5 ns after the rising edge, ``scan_en`` changes only at 30 ns, and outputs are strobed at 35 ns. The six
group clocks are staggered by 0.56 to 0.60 ns a step at the fast corner and 1.31 to 1.42 ns at the slow one, 7.1 ns
for the last group. Every group clock is therefore low again by about 17 ns, and no stagger multiplexer switches
while a clock is high.

In shift each scan and input link port is sampled by a register of one group, and each scan, output link and
status output is driven by a register of one group. Group k clocks k stagger steps after ``clk``, so such a port
changes, or must be applied and strobed, that much after the ``clk`` edge of its register, as the scan definition
and the shift constraints give it. An output changes at no other time in shift. In capture the groups are not
staggered, and every port is timed against ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Shift group
     - Register edge
   * - ``ilink_valid``, ``ilink_data[15:0]``
     - 0
     - rising
   * - ``stat_irq``, ``stat_fault``, ``stat_learn_busy``, ``stat_scan_active``
     - 2
     - rising
   * - ``olink_valid``, ``olink_data[15:0]``
     - 3
     - rising
   * - ``olink_clk``
     - 3
     - falling
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - that of the chain's first or last element
     - as the scan definition gives it

Chain 0 starts on a retiming register ahead of the output link's falling-edge divider, its head. The register takes
``scan_in[0]`` on the rising edge, three quarters of a period after the latest time the input may change, and holds
its bit in capture, so chain 0 is one shift cycle longer than its count of functional registers. The scan definition
lists it as the chain's first position.
