Magway-ILC integration notes
============================

Magway-ILC is delivered as a complete die with its pad ring, seal ring and fill, so you place it on the fine-stage
amplifier board rather than in a larger chip. The die is 3.04 x 2.64 mm with 89 pads, and it replaces the previous
part pin for pin. This guide gives what the board, the host software and a production tester must provide. The
pins, registers and protocols themselves are specified in the interface document (Magway-ILC interface), and the
hand-off views are listed in the release notes.

Pins
----

Each side carries one interface. The input link is on the west side and the output link on the east side, so the
link traces keep their previous routes. SPI, JTAG and the status outputs are on the north side, and the clock,
reset and scan pins on the south side. Core supply pads stand on all four sides and pad supply pads on all but the
south side.

The tables list the pads of each side in order, south and north from west to east, east and west from south to
north. A position is the pad's centre along its side, in um from the die's south-west corner. A pad's bond pad,
70 x 70 um, is centred at that position, 105 um inside the die edge. The floorplan script fixes the order and
the spacing, and the positions and pins below were checked against the final layout of release 1.0 (commit
08494e5), in which every one of the 89 pads has its bond pad. Signal inputs use
the kit's input pad, outputs its 30 mA output pad, and ``spi_miso`` and ``tdo`` its 30 mA tri-state pad.

West side, 22 pads:

.. csv-table::
   :header: "Pad", "Pin", "Type", "Centre y (um)"
   :widths: 8 30 30 20

   1, ``IOVDD``, pad supply, 370
   2, ``VDD``, core supply, 460
   3, ``ilink_data[0]``, input, 550
   4, ``ilink_data[1]``, input, 640
   5, ``ilink_data[2]``, input, 730
   6, ``ilink_data[3]``, input, 820
   7, ``ilink_data[4]``, input, 910
   8, ``ilink_data[5]``, input, 1000
   9, ``ilink_data[6]``, input, 1090
   10, ``ilink_data[7]``, input, 1180
   11, ``ilink_clk``, input, 1270
   12, ``ilink_valid``, input, 1360
   13, ``ilink_data[8]``, input, 1450
   14, ``ilink_data[9]``, input, 1540
   15, ``ilink_data[10]``, input, 1630
   16, ``ilink_data[11]``, input, 1720
   17, ``ilink_data[12]``, input, 1810
   18, ``ilink_data[13]``, input, 1900
   19, ``ilink_data[14]``, input, 1990
   20, ``ilink_data[15]``, input, 2080
   21, ``VSS``, core ground, 2170
   22, ``IOVSS``, pad ground, 2260

North side, 19 pads:

.. csv-table::
   :header: "Pad", "Pin", "Type", "Centre x (um)"
   :widths: 8 30 30 20

   1, ``VDD``, core supply, 404
   2, ``VSS``, core ground, 528
   3, ``stat_irq``, output, 652
   4, ``stat_fault``, output, 776
   5, ``stat_learn_busy``, output, 900
   6, ``stat_scan_active``, output, 1024
   7, ``IOVDD``, pad supply, 1148
   8, ``spi_sclk``, input, 1272
   9, ``spi_cs_n``, input, 1396
   10, ``spi_mosi``, input, 1520
   11, ``spi_miso``, tri-state output, 1644
   12, ``IOVSS``, pad ground, 1768
   13, ``tck``, input, 1892
   14, ``tms``, input, 2016
   15, ``tdi``, input, 2140
   16, ``trst_n``, input, 2264
   17, ``tdo``, tri-state output, 2388
   18, ``VSS``, core ground, 2512
   19, ``VDD``, core supply, 2636

East side, 24 pads:

.. csv-table::
   :header: "Pad", "Pin", "Type", "Centre y (um)"
   :widths: 8 30 30 20

   1, ``VDD``, core supply, 363
   2, ``IOVSS``, pad ground, 446
   3, ``IOVDD``, pad supply, 529
   4, ``olink_data[0]``, output, 612
   5, ``olink_data[1]``, output, 695
   6, ``olink_data[2]``, output, 778
   7, ``olink_data[3]``, output, 861
   8, ``olink_data[4]``, output, 944
   9, ``olink_data[5]``, output, 1027
   10, ``olink_data[6]``, output, 1110
   11, ``olink_data[7]``, output, 1193
   12, ``olink_clk``, output, 1276
   13, ``olink_valid``, output, 1359
   14, ``olink_data[8]``, output, 1442
   15, ``olink_data[9]``, output, 1525
   16, ``olink_data[10]``, output, 1608
   17, ``olink_data[11]``, output, 1691
   18, ``olink_data[12]``, output, 1774
   19, ``olink_data[13]``, output, 1857
   20, ``olink_data[14]``, output, 1940
   21, ``olink_data[15]``, output, 2023
   22, ``IOVDD``, pad supply, 2106
   23, ``IOVSS``, pad ground, 2189
   24, ``VSS``, core ground, 2272

South side, 24 pads:

.. csv-table::
   :header: "Pad", "Pin", "Type", "Centre x (um)"
   :widths: 8 30 30 20

   1, ``VDD``, core supply, 379
   2, ``VSS``, core ground, 478
   3, ``scan_in[0]``, input, 577
   4, ``scan_in[1]``, input, 676
   5, ``scan_in[2]``, input, 775
   6, ``scan_in[3]``, input, 874
   7, ``scan_in[4]``, input, 973
   8, ``scan_in[5]``, input, 1072
   9, ``scan_in[6]``, input, 1171
   10, ``scan_in[7]``, input, 1270
   11, ``test_mode``, input, 1369
   12, ``rst_n``, input, 1468
   13, ``clk``, input, 1567
   14, ``scan_en``, input, 1666
   15, ``scan_out[0]``, output, 1765
   16, ``scan_out[1]``, output, 1864
   17, ``scan_out[2]``, output, 1963
   18, ``scan_out[3]``, output, 2062
   19, ``scan_out[4]``, output, 2161
   20, ``scan_out[5]``, output, 2260
   21, ``scan_out[6]``, output, 2359
   22, ``scan_out[7]``, output, 2458
   23, ``VSS``, core ground, 2557
   24, ``VDD``, core supply, 2656

Supplies and board connections
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Requirement
   * - ``VDD``, ``VSS``
     - 1.2 V core supply on all six ``VDD`` pads and ground on all six ``VSS`` pads (one pair west, one east, two
       north and two south). Timing is analysed from 1.08 V to 1.32 V.
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V pad supply on all four ``IOVDD`` pads and ground on all four ``IOVSS`` pads (one pair west, two east,
       one north). Timing is analysed from 3.0 V to 3.6 V. The two pairs on the east side serve the 17 outputs
       that switch 10 pF at 60 MHz.
   * - ``clk``
     - 120 MHz, driven by a buffer of at least the strength of the kit's ``sg13g2_buf_4``
   * - ``test_mode``, ``scan_en``
     - tied low on the board, driven only by a tester
   * - ``trst_n``
     - pulled low when no JTAG probe is attached, which holds the TAP in reset

Board timing
------------

Each interface is timed at the pins against its own clock. Every input is assumed to be driven with the strength
of the kit's ``sg13g2_buf_4``, and every output to drive the load in the table. The chip's timing was closed with
250 ps of setup and 50 ps of hold uncertainty on every clock, and the cycle-to-cycle jitter of the board's clocks
must stay within that. The margin column gives the slack that sign-off found on release 1.0 (commit 08494e5,
run record Release 1.0 sign-off), setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - Interface
     - What the board must meet
     - Load
     - Margin, release 1.0
   * - input link
     - ``ilink_valid`` and ``ilink_data`` change from 2 ns to 9 ns after each rising edge of ``ilink_clk`` (50 MHz
       at most) at the pins, and are stable for the rest of the period
     - inputs only
     - 4.36 ns setup, 3.59 ns hold
   * - output link
     - the receiver samples ``olink_valid`` and ``olink_data`` at the rising edge of ``olink_clk`` (60 MHz) and may
       need up to 7.5 ns of setup plus skew and 0 ns of hold before and after it at the pins
     - 10 pF on each of the 18 pins, matched between clock and data
     - 1.73 ns setup, 3.98 ns hold, so the data are stable from 9.2 ns before to 4.0 ns after each rising edge
   * - SPI
     - mode 0, ``spi_sclk`` period at least 100 ns with high and low times of at least 45 ns, ``spi_mosi``
       stable from 10 ns before to 20 ns after each rising edge, ``spi_cs_n`` low at least 50 ns before the first
       rising edge and high at least 200 ns between transactions. ``spi_miso`` is valid 40 ns after each falling
       edge, and driven from at most 40 ns after ``spi_cs_n`` falls until at most 40 ns after it rises. These
       times hold for ``clk`` at 120 MHz and scale with its period.
     - 5 pF on ``spi_miso``
     - the inputs pass through two-register synchronizers on ``clk``
   * - JTAG
     - ``tms`` and ``tdi`` change at most 40 ns after each rising edge of ``tck`` (10 MHz at most). ``tdo`` changes
       after the rising edge, and the probe samples it at the next rising edge.
     - 5 pF on ``tdo``
     - ``tdo`` valid 6.5 ns after the rising edge (48.22 ns of setup margin) and held 1.72 ns after the next one
   * - status
     - ``stat_irq``, ``stat_fault``, ``stat_learn_busy`` and ``stat_scan_active`` change only at rising edges of
       ``clk`` and hold each level for at least two ``clk`` cycles, so the board samples them without ``clk``
     - 5 pF each
     - change 3.0 ns (fast corner) to 10.0 ns (slow corner) after the ``clk`` edge
   * - resets
     - ``rst_n`` and ``trst_n`` are asynchronous and must stay low for at least 100 ns, ``rst_n`` with ``clk``
       running. Keep ``tms`` high, or ``tck`` stopped, while ``trst_n`` rises.
     - inputs only
     - ``rst_n`` is released through two-register synchronizers

``stat_irq`` is high for 12 ``clk`` cycles at the end of each update, so sample it at 60 MHz or faster, or read the
sticky ``update_done`` bit of ``STATUS`` instead.

Power-up and the first frame
----------------------------

The chip comes out of reset halted, with no valid coefficients, and sends nothing on the output link until the
host has loaded and committed a coefficient set. Keep ``rst_n`` low while the supplies ramp and until ``clk``
runs, then for at least 100 ns more. The first SPI transaction may start in the first ``clk`` cycle after
``rst_n`` rises, and the input link takes frames from the third ``ilink_clk`` edge after it.

An SPI write is a command byte, a 16-bit address and 64 data bits. The command byte has bit 7 set for a write and
the space in bits 6:4, so register writes use 0x80, ``u_coef0`` writes 0x90 and ``u_coef1`` writes 0xA0. A
register read uses 0x00 and 16 dummy bits before the data.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Action
     - Check
   * - 1
     - Release ``rst_n`` as above.
     - ``ID`` (register 0) reads 0x4D574C43, ``CONFIG`` (register 1) gives the lane count, ``STATUS.halted``
       is 1.
   * - 2
     - Write the servo filter coefficients of bank 1, ``u_coef0`` words 64 to 102, and the decoupling matrix of
       bank 1, ``u_coef1`` words 32 to 49. Bank 1 is the inactive bank after reset.
     - ``STATUS.access_refused`` stays 0.
   * - 3
     - Write ``COMMAND`` (register 3) with bit 0 set. While halted the banks switch at once.
     - ``STATUS.coef_valid`` is 1 and ``STATUS.coef_bank`` is 1.
   * - 4
     - If learning is used, write the taps h and q (``u_coef0`` words 128 to 148) and the L matrix (words 160 to
       171).
     - ``STATUS.access_refused`` stays 0.
   * - 5
     - Write ``CTRL`` (register 2) with ``halt`` 0, and ``learn_en`` 1 if learning is used.
     - ``STATUS.halted`` is 0 and ``STATUS.unhalt_refused`` is 0.
   * - 6
     - Send frames every 50 us on the input link.
     - ``FRAME_COUNT`` counts up and an output frame follows each input frame.

The first frame after the halt ends reads every servo state as zero. Later coefficient changes follow the same
pattern while the servo runs: write the inactive bank, then commit, and the banks switch at the next frame.

MBIST over JTAG
---------------

MBIST tests all 14 memories in parallel in 11,776 ``clk`` cycles (98 us at 120 MHz) and overwrites them, so it is
run on a halted chip and followed by a reload. Keep ``test_mode`` low, since the TAP is held in reset while it is
high. Change ``tms`` and ``tdi`` at the falling edge of ``tck`` and sample ``tdo`` just before the rising edge.

#. Make sure the servo is halted and no scan or update runs. After ``rst_n`` the chip is halted. Otherwise write
   ``CTRL.halt`` to 1 and wait until ``STATUS.learn_busy`` is 0.
#. Reset the TAP with ``trst_n`` low for at least 100 ns, or with five rising ``tck`` edges with ``tms`` high, then
   one edge with ``tms`` low to reach Run-Test/Idle. Keep ``tms`` high, or ``tck`` stopped, while ``trst_n``
   rises. ``IDCODE`` is selected and reads 0x1A1C0001.
#. Load the instruction 1000 (``MBIST_CTRL``). The IR shifts least significant bit first, and it captures 0001.
#. Shift the 1-bit data register with ``tdi`` 1 and pass through Update-DR. MBIST starts on this rising start bit,
   which the TAP updates at the falling edge of ``tck`` in Update-DR.
#. Load the instruction 1001 (``MBIST_STATUS``) and shift its 16 bits every 10 us or so until ``done`` (bit 14)
   reads 1. The fail bits read as zero until then.
#. Read the result. ``done`` with bit 15 (``refused``) at 0 and all fail bits 0 is a pass. A set fail bit names its
   memory: bits 0 to 5 ``u_ff[0]`` to ``u_ff[5]``, bits 6 to 11 ``u_err[0]`` to ``u_err[5]``, bit 12 ``u_coef0``
   and bit 13 ``u_coef1``. ``refused`` at 1 means the start was refused and nothing ran.
#. Load ``MBIST_CTRL`` again and shift a 0, which clears ``done`` and ``refused`` and arms the next start.
#. Repeat the power-up sequence from step 2, since ``coef_valid`` is now 0 and ``reload_required`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operation, from Run-Test/Idle
     - ``tms`` on successive rising edges of ``tck``
   * - load an instruction
     - 1, 1, 0, 0, then 0 with each of the first three bits on ``tdi`` and 1 with the fourth, then 1, 0
   * - shift an n-bit data register
     - 1, 0, 0, then 0 with each of the first n - 1 bits and 1 with the last, then 1, 0

``tdo`` changes after the rising edge of ``tck``, not after the falling edge as IEEE 1149.1 requires. A probe that
samples at the rising edge reads the same bits. The netlist MBIST simulation of release 1.0 (commit 08494e5) ran
this procedure and read ``done`` with no fail bit set after at most 13,189 ``clk`` cycles, at its
10 us polling interval.

Test on a tester
----------------

Scan runs on the ``clk`` pad at 25 MHz with ``test_mode`` held high. The 40 ns cycle has ``clk`` high from 0 to
10 ns, inputs applied at 5 ns, ``scan_en`` changing only at 30 ns and outputs strobed at 35 ns. The eight chains
are 847 or 848 flip-flops long, and the scan definition in the hand-off gives every position, its shift group and
its polarity.

In shift the flip-flops form six groups whose clocks are staggered on chip, so each scan and input link port is
taken by a register of one group, and each scan, output link and status output is driven by one. The shift
constraints time such a port against its group's clock, an input from 0 to 10 ns after that group's edge and an
output from 30 ns after it up to the group's next edge. The times in the table are counted from the edge of the
port's group in shift and from the ``clk`` edge at the pad in capture. The offsets are those of the netlist shift
simulation of release 1.0 (commit 08494e5) at slow-corner delays. With them, the plain schedule of the
scan definition, every input at 5 ns and every strobe at 35 ns after the ``clk`` edge, also shifted all eight
chains without error.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 25 25

   * - Port
     - Shift group
     - Group offset, slow corner
     - Shift (``scan_en`` high)
     - Capture (``scan_en`` low)
   * - ``clk``
     -
     -
     - high from 0 to 10 ns
     - high from 0 to 10 ns
   * - ``test_mode``
     -
     -
     - held high
     - held high
   * - ``scan_en``
     -
     -
     - held high, falls at 30 ns of the last shift cycle
     - low for one cycle, rises at 30 ns
   * - ``rst_n``
     -
     -
     - held high
     - held high
   * - ``scan_in[1]`` to ``scan_in[7]``, ``ilink_valid``, ``ilink_data``
     - 0
     - 0.97 ns
     - apply at 5 ns
     - apply at 5 ns
   * - ``scan_in[0]``
     - 3
     - 5.21 ns
     - apply at 5 ns
     - apply at 5 ns
   * - ``scan_out[6]``, ``scan_out[7]``
     - 0
     - 0.97 ns
     - strobe at 35 ns
     - strobe at 35 ns
   * - ``scan_out[5]``
     - 1
     - 2.26 ns
     - strobe at 35 ns
     - strobe at 35 ns
   * - ``scan_out[4]``, status outputs, ``spi_miso``
     - 2
     - 3.75 ns
     - strobe at 35 ns
     - strobe at 35 ns
   * - ``scan_out[2]``, ``scan_out[3]``, ``olink_valid``, ``olink_data``
     - 3
     - 5.21 ns
     - strobe at 35 ns
     - strobe at 35 ns
   * - ``scan_out[1]``
     - 4
     - 6.49 ns
     - strobe at 35 ns
     - strobe at 35 ns
   * - ``scan_out[0]``
     - 5
     - 7.87 ns
     - strobe at 35 ns
     - strobe at 35 ns
   * - ``ilink_clk``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     -
     -
     - held
     - held
   * - ``olink_clk``, ``tdo``
     -
     -
     - not strobed
     - not strobed

A pattern shifts in with ``scan_en`` high, lowers ``scan_en`` at 30 ns of its last shift cycle, gives one capture
cycle, raises ``scan_en`` at 30 ns of that cycle and shifts the response out while the next pattern shifts in.
The falling-edge divider at the head of chain 0 sees the change of ``scan_en`` at its next falling edge (50 ns), and
the capture constraints give that path two cycles. In capture the input link ports are sampled at the rising edge
of ``clk``.

Note the following when you generate and apply patterns:

- Chain 0 starts on a retiming register that holds its own bit in capture, so it is one shift cycle longer than
  its count of functional registers and the first bit that an unload shifts out of it is the last one loaded.
- Shift writes the macros at random, so the capture registers on the macros' ``A_DOUT`` (896 bits) hold unknown
  values after a capture and must be masked.
- ``olink_clk`` comes from the divider, a flip-flop of chain 0, and toggles with the shifted data.
- The TAP is held in reset while ``test_mode`` is high, so ``tdo`` stays released.

The group clocks of release 1.0 rose 0.97 ns after the test clock in steps of 1.28 to 1.49 ns at slow-corner
delays, and every group clock was low again from 19.0 ns, well before ``scan_en`` changes at 30 ns.

MBIST on a tester follows the JTAG procedure above with ``test_mode`` low and ``clk`` at 120 MHz.

Power and IR drop
-----------------

Sign-off computes power at the slow corner (1.08 V, 125 C) from the switching activity of two workloads: the
functional update pass, taken over the update window of the testbench's ``workload`` run with all trace macros
active, and scan shift with random fill. The static IR drop of each core rail is solved with ideal sources at the
six ``VDD`` and six ``VSS`` pads. The pad ring's own current, on ``IOVDD`` and ``IOVSS``, is not analysed.

The table gives the figures of the run named in each row. Each row can be printed again from a sign-off run folder
with ``python3 scripts/measure/ir_summary.py build/signoff/magway_ilc`` (update pass) or
``python3 scripts/measure/ir_summary.py build/signoff/magway_ilc_shift`` (shift). The groups are those of the
sign-off power report: macro is the 14 SRAM macros, pad is the pad ring, clock is the clock network's buffers,
inverters, gates, muxes and stagger delays, and logic is the flip-flops, latches and combinational cells.

.. list-table::
   :header-rows: 1
   :widths: 18 11 8 8 8 8 8 15 16

   * - Workload
     - Window
     - Total
     - Macro
     - Pad
     - Clock
     - Logic
     - Worst ``VDD`` drop
     - Worst ``VSS`` rise
   * - update pass (Release 1.0 sign-off, commit 08494e5)
     - 1,187,903 ns
     - 74.3 mW
     - 4.5 mW
     - 7.8 mW
     - 28.0 mW
     - 34.0 mW
     - 5.46 mV (0.51% of 1.08 V) at x 1822, y 1270 um
     - 3.79 mV (0.35% of 1.08 V) at x 1815, y 971 um
   * - shift with random fill (Release 1.0 sign-off, commit 08494e5)
     - 144,000 ns
     - 72.8 mW
     - 21.8 mW
     - 20.5 mW
     - 7.0 mW
     - 23.4 mW
     - 3.19 mV (0.30% of 1.08 V) at x 1822, y 1270 um
     - 2.45 mV (0.23% of 1.08 V) at x 1807, y 1070 um

The specification's limit is 2% per rail at 1.25 times each workload's power, which sign-off applies as 1.6% of
the 1.08 V supply at the workload power. The core rails carry the total less the pad ring's share. The activity
comes from a simulation without cell delays, so glitch power is not included.

Known limits
------------

These hold for the last full build (the chain run, commit 32ff14b, run record Skew balance), which ``signoff``
signs off.

- In ``capture`` the tester may change ``scan_in[7]`` at the ``clk`` edge at the pins, but with only 0.070 ns of
  hold margin at the slow corner on sign-off's timing (at least 0.088 ns typical and 0.063 ns fast). Its first scan
  flip-flop is a register of the input link's clock, so the delay behind its pad also has a functional bound.
  The core-domain skew is 0.518 ns at the slow corner against the specification's 0.6 ns.
- ``tdo`` changes after the rising edge of ``tck``, a stated departure from IEEE 1149.1.
- The chip has three learning lanes, so an update of 1,024 samples takes 142,554 ``clk`` cycles (1.19 ms at
  120 MHz) of the 2 ms between scans.
- The Liberty views of the hand-off model the functional mode only. Use the netlist with the SPEF for the test
  modes.
