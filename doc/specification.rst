Magway-ILC specification
========================

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. It sits on the fine-stage amplifier board of a lithography scanner and replaces the
previous part pin for pin. Every 50 us it takes one frame of six positions and six setpoints, closes the loop of
each axis with a PID and two notch biquads, decouples the axes with a 6x6 matrix, adds the learned feedforward and
sends six 24-bit force commands. Between scans its learning unit rewrites the feedforward as Q(f + L e).

What the chip does at its pins and registers is specified in the interface document (Magway-ILC interface). This
document gives the structure that implements it: units, memories, clocks, resets, test and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
     - Cells planned
   * - learning lanes
     - ``learn_lane`` (``LANES`` copies)
     - one 32 x 18 multiply-accumulate with a 56-bit accumulator, the lane's row of L, one stage of the error ring
     - 15,000 at six lanes
   * - trace sequencer
     - ``trace_seq``
     - scan control, the update's phases, arbitration of servo, lanes, SPI and MBIST on the 14 macros, copy-back
     - 3,000
   * - servo datapath
     - ``servo_core``
     - error, PID and two biquads per axis on a filter MAC, the matrix on a matrix MAC, feedforward and saturation
     - 5,000
   * - links
     - ``ilink_rx``, ``gray_fifo``, ``olink_tx``
     - input pad registers, 8-entry Gray FIFO, frame check, output serializer and clock dividers
     - 2,000
   * - MBIST and TAP
     - ``mbist_ctrl``, ``sram_port``, ``jtag_tap``
     - March C- controller, one collar beside each macro, the TAP
     - 3,000
   * - registers
     - ``spi_slave``, ``ctrl_regs``
     - SPI slave, control and status registers, counters
     - 1,500

``LANES`` is a parameter of ``magway_core``. Six lanes, one per axis, is the planned size. Three lanes serve two
axes each and take twice as long. Twelve lanes pair up on each axis and compute adjacent samples from one shared
read stream.

Memories
--------

All 14 memories are the kit's single-port macros with a BIST port, with ``A_DLY`` tied high.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_ff[0..5]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - feedforward trace of one axis
   * - ``u_err[0..5]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - error trace of one axis, scratch during the update
   * - ``u_coef0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - servo filter coefficients in two banks, learning taps, L matrix
   * - ``u_coef1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - decoupling matrix in two banks, servo states in two banks

Each macro sits in an ``sram_port`` wrapper with a capture register on every ``A_DOUT`` bit and its MBIST collar.
At the slow corner a macro's clock-to-output is 6.4 to 6.7 ns, so the capture register takes ``A_DOUT`` with no
logic in between and is placed beside the pins. Every selection happens after it. A request registered by the
sequencer at one clock edge reaches the macro at the next and its data is in the capture register one edge later.

At the slow corner the macros need about 1.0 ns of hold on ``A_DIN`` and ``A_BM`` and 0.8 ns on ``A_ADDR``. The
macros' clock pins are therefore reached about 0.4 ns ahead of the registers that drive them, inside the 0.6 ns
skew target, and ``A_BM`` is driven as one net per 32-bit half, so hold repair buffers two nets per macro rather
than 64.

Update
------

All lanes work in lockstep on the same addresses, each on its own axis.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - MAC cycles per sample
     - Cycles for 1,024 samples
   * - A
     - w = L e over the error ring, written over the error trace
     - 6
     - 6,144
   * - B
     - v = f + h * w with the 32-tap FIR, written over the feedforward trace
     - 32
     - 32,768
   * - C
     - f' = q * v with the 31-tap FIR, written to scratch
     - 31
     - 31,744
   * - D
     - copy-back of scratch to the feedforward trace, phase changes, pipeline drain
     -
     - at most 2,500
   * - total
     -
     -
     - at most 73,200 of 80,000

In phase A each lane reads one word of its error trace and puts one sample at a time on the error ring, a 32-bit
register in each lane that passes its value on every cycle, so in six cycles every lane has seen all six axes'
errors. The taps are packed three to a word, so the lanes read ``u_coef0`` once in three cycles. The servo has
priority there, then SPI, then the update, and the sequencer holds one word of taps ahead. The servo reads 57 words
of ``u_coef0`` per frame (each axis's 13 coefficients span seven words), in bursts of at most 9 cycles, so at the
6,000-cycle frame interval the update loses under 1%.

The update reads L and the centre tap word once at its start and the other tap words for every sample. It reads f
one group of taps ahead of the write of v, so the two never meet on a port. Phase D copies scratch back with the
bit mask of the last word set by the scan length.

With three lanes each lane serves two axes in two passes and the update of 1,024 samples takes 142,466 cycles, or
71,233 scaled to six lanes. With six lanes it takes 71,429 and with twelve 36,566 (measured in the unit bench with
servo reads every 6,000 cycles).

Model checking
--------------

The sequencer's ordering of reads and write-backs on the single-port macros was checked in Murphi before its RTL
(``make model``, about 45 s). The message model covers the servo's feedforward read and error record, the update's
phases A to D, SPI and MBIST, and treats an unexpected message in a state as an error. It checks ownership of each
macro, the data of every sample, the order of writes and freedom from deadlock. The pipeline model follows the
update pipeline cycle by cycle, with its tap buffer and the stalls that the servo causes, at three, six and twelve
lanes on one axis and scans of three samples (five at twelve lanes). Neither model covers ``u_coef1`` or the timing
inside MBIST, and the message model abstracts time and lengths. Each design rule below was also removed once, and
the model then gave a counterexample.

- A frame belongs to a scan only if it started while the scan was armed or running and not halted, and the
  per-frame scan flag is cleared when a scan ends or aborts.
- An SPI tap write accepted before the update starts goes ahead of the update's tap reads, because SPI has
  priority over the update on ``u_coef0``.
- From the cycle after ``bist_active`` rises until the cycle after it falls, the sequencer acknowledges SPI
  requests with zero data and no access.
- The update pipeline is six stages deep; at seven the write-back of w meets the next error read in phase A.
- f is read one tap group ahead of the write of v.

Sample latency
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - pad register to core domain (FIFO, Gray synchronizer)
     - at most 6
   * - error, PID and two biquads of axis 5, with the backlog of earlier axes
     - at most 40
   * - last matrix column, six products
     - at most 10
   * - feedforward add, saturation, output register
     - at most 4
   * - total
     - at most 60 of 88

The servo starts an axis as soon as its four beats are in. The matrix accumulates by column, so once the last
axis's filter output exists only one column of six products remains. The servo takes 44 cycles from the last beat
to its result, and the bench measures 53 cycles at the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - What it clocks
   * - ``clk``
     - pad ``clk``, south
     - 8.333 ns in ``func`` and ``mbist``, 40 ns in ``shift`` and ``capture``
     - everything not listed below
   * - ``ilink_clk``
     - pad ``ilink_clk``, west
     - 20 ns
     - the input pad registers and the write side of the link FIFO
   * - ``tck``
     - pad ``tck``, north
     - 100 ns
     - the TAP
   * - ``olink_clk``
     - ``clk`` divided by 2 by a falling-edge register beside the east pads
     - 16.667 ns
     - no register, the reference of the output link's timing
   * - ``olink_launch``
     - ``clk`` divided by 2 by a rising-edge register
     - 16.667 ns
     - the output link's beat registers

The beat registers run on ``olink_launch``, whose rising edge comes a quarter of the output period (4.17 ns)
after ``olink_clk`` rises. That gives about 5 ns of setup and 3.6 ns of hold at the receiver's pins after the
0.55 ns rise and fall difference of the clock pad, and no timing exception is needed. The other ``clk`` rising
edge never launches a beat.

``clk`` reaches six shift groups through a clock multiplexer each (``clock_stagger``). In operation all six pass
``clk``. In shift each takes it through a delay line that adds one stagger step per group, at least 0.5 ns at the
fast corner and about 1 ns at the slow one. The learning lanes run on clock gates that are open only during an
update and in test mode. In test mode the input link flip-flops are clocked from ``clk`` through a clock
multiplexer, so they are scanned.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 120 MHz
   * - ``mbist``
     - 0
     - 0
     - 120 MHz, MBIST running
   * - ``shift``
     - 1
     - 1
     - 25 MHz, staggered groups
   * - ``capture``
     - 1
     - 0
     - 25 MHz

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - input link to core
     - 8-entry FIFO with Gray pointers and two-register synchronizers
   * - SPI pins to core
     - two-register synchronizers on all three inputs
   * - TAP to core (MBIST start)
     - level handshake through a two-register synchronizer
   * - core to TAP (MBIST done, results)
     - done through a two-register synchronizer, results held stable while done is high
   * - ``rst_n`` to ``clk`` and ``ilink_clk``
     - asynchronous assertion, synchronous release, bypassed in test mode

Test
----

Scan uses the kit's scan flip-flops in eight chains of balanced length, stitched by location after placement. In
shift the flip-flops form six groups, one for each first-level branch of the ``clk`` tree, and no group holds more
than 20% of the scan flip-flops, against the 30% limit. A chain passes only from a later-clocked group to an earlier
one, or through a lockup latch, so the group boundaries on the scan path have hold margin by construction. The
falling-edge divider register stands at the head of its chain, followed by a lockup latch.

A tester may change ``scan_in`` up to a quarter of the test period after the rising edge, which is where the test
clock falls. The divider would take its scan input on that edge, so a retiming scan register on the divider's rising
clock takes ``scan_in[0]`` first, and the divider takes the bit from it half a period later. In capture the retiming
register takes its own output, so it holds no captured bit that the divider could overwrite, and chain 0 is one
shift cycle longer than its count of functional registers.

The kit's scan flip-flop checks hold on its functional input in every state, so in shift the timer sees the group
offsets on every functional path between groups. Those paths are false in shift, because ``scan_en`` selects the
scan input, and the shift constraints cut their hold check with a written exception. No hold buffer is added to a
functional path for the stagger.

The stagger multiplexers switch with ``scan_en``, so none may switch while one of its inputs is high. The test
clock is high only in the first quarter of its cycle and ``scan_en`` changes only at 30 ns, when every group clock
has been low since 15 ns at most.

The delay line and the six multiplexers are placed together beside the ``clk`` pad and fixed there before the clock
tree is built, so the tree neither moves the multiplexers toward their groups nor buffers the taps between the
delay cells. Each step is then the delay of its three delay cells alone. On the first routed chip the tree had
done both, and the steps came out at 2.2 to 3 ns at the slow corner (run record First routed chip).

In shift a tester must apply each scan and input link port at the phase of the group whose register takes it,
and strobe each scan, output link and status output at the phase of the group whose register drives it. The shift
constraints therefore give these ports their delays against the group clocks. In capture every group takes the
plain ``clk``, and the output link's beat registers run on ``clk`` too, so their outputs are timed against
``clk``. The falling-edge divider sees a change of ``scan_en`` at 30 ns only at its next falling edge (50 ns), and
the capture constraints give that path two cycles.

At 0 ns of input delay the input link pads and ``scan_en`` reach their registers on ``clk`` in the test modes with
no hold margin of their own, since the tree takes about 4 ns at the slow corner. The ECO stage measures their hold
slack in capture on the routed design and puts a chain of delay cells right behind each such pad, ahead of any
fanout. In operation ``scan_en`` is low and the input link is timed against ``ilink_clk``, where the chain only
adds to the hold margin and leaves about 6 ns of setup.

MBIST runs March C- with solid and checkerboard backgrounds and a bit-mask test on all 14 macros in parallel. The
controller sends a narrow broadcast, registered equally on every path, to a collar beside each macro's pin edge,
which expands it onto the macro's BIST pins and compares ``A_DOUT`` after its capture register. The collar of a
256-word macro disables its macro and its compare while address bit 8 is set.

Floorplan
---------

The core is sized to 53% utilization of the area left free by macros and halos. The 14 macros with their 10 um
halos take 2.264 mm2 of the core. Two macro columns of 784.8 um and a spine of 530 um give the 2100 um width, and
three axis strips of 192.78 um macros around 150 um channels, 20 um between strips and the coefficient macro give
the 1890 um height, so 1.705 mm2 of the 3.969 mm2 core is free. The first placement put 0.922 mm2 of cells there
(54.0%). The routed chip holds 1.004 mm2 after the clock tree, hold repair and the ECO, which is 57.5% of that
area (run record First routed chip). At 53% it needs 1.894 mm2 free and a core of 4.158 mm2. The column height
fixes the core's 1890 um, so the core must be 2200 um wide, with a spine of 630 um. That outline, 2200 x 1890 um
with a die of 3040 x 2640 um, is the one fixed at RTL freeze. The first routed chip was made on the 2100 um core,
before the routed cell area was known. On the 2200 um core the placed cells fill 47.2% of the free area and the
finished chip 52.1%, as the floorplan check counts them (run record Second routed chip).

With the 2200 um core the pads need a die of 2920 x 2640 um: 360 um on each side for the I/O cells, bond pads and
seal ring, and 40 um between the core and the pads. The die is 120 um wider than that, 3040 um. The macro columns
stand flush with the core's east and west sides, so a cell in a lane channel reaches another strip only through the
spine or past the column's outer edge. With 40 um there, global routing overflowed into the pad ring (run record
Routability of the three-lane placement), so a routing corridor of 100 um runs between the core and the east and
west pads.

.. code-block:: text

                   north pads: SPI, JTAG, status
        +--------------------+------+--------------------+
        | u_ff[0]     R0     |      | u_ff[3]     R0     |
        |   lane 0 channel   |      |   lane 3 channel   |
        | u_err[0]    MX     |      | u_err[3]    MX     |
        | u_ff[1]     R0     | spine| u_ff[4]     R0     |
    W   |   lane 1 channel   |servo |   lane 4 channel   |  E
    link| u_err[1]    MX     | seq. | u_err[4]    MX     | link
        | u_ff[2]     R0     | MBIST| u_ff[5]     R0     |
        |   lane 2 channel   | SPI  |   lane 5 channel   |
        | u_err[2]    MX     |      | u_err[5]    MX     |
        | u_coef0            |      | u_coef1            |
        +--------------------+------+--------------------+
                   south pads: clk, reset, scan

The macros keep their pins on one edge, so each axis has a strip of three rows: its feedforward macro with pins
down, a channel of about 150 um (130 um of rows between 10 um halos) with the lane, the pin registers and the MBIST
collars, and its error macro mirrored with pins up. A vertical spine of 630 um between the two columns holds
the servo, the sequencer, MBIST, the registers and SPI. The plan put a channel near 65% and the spine near 45%; the
first placement filled the channels to 48 to 65% and the spine to 53%. The input link pads are centred on the west edge at the height of the lane 1 channel,
and the output serializer sits by the east pads, so the servo path crosses the die once from west to east.

Signals route on Metal1 to Metal5. Metal5 runs horizontally, so buses cross the macros only from west to east.
The project's ``signal_layers`` measurement checks this rule on the final DEF, over every routed signal and clock
wire and via, and fails ``make signoff`` when any lies above Metal5. Sign-off cannot judge it, because its layer
count includes the ports, which end on the kit's bond pads up to TopMetal2.
The grid has Metal1 rails, Metal5 straps over every macro to reach the macros' Metal4 supply pins, TopMetal1 and
TopMetal2 straps, and a core ring fed from all 12 core supply pads. The grid generator refuses Metal5 straps over
the rows between the Metal1 rails and TopMetal1 (PDN-0179), so the rows are fed from TopMetal1 directly. TopMetal2
lines wider than 5 um keep 5 um apart wherever they run side by side for more than 50 um.

With three lanes each lane serves one axis of each column, so it needs the error ring and the traces of both
columns, and its cells spread along its two channels and the spine. Placing the lanes in fences at their
channels' height made the global placer diverge, and they are placed freely. What made the first placement
overflow was the scan stitching, which strung each shift group's registers across the die, and the routing
layers held back for pins. Both were changed, and the chip routes with no global overflow (run record
Routability of the three-lane placement).
