Magway-ILC integration notes
============================

Magway-ILC is delivered as a complete die with its pad ring, so you integrate it on the amplifier board rather
than into a larger chip. This document lists what the board and the host must provide. The pins, registers and
protocols themselves are in the interface document.

Board
-----

The chip replaces the previous part pin for pin. The input link pads sit on the west side and the output link pads
on the east side, so the link traces keep their previous routes. SPI, JTAG and the status outputs are on the north
side, and the clock, reset and scan pins on the south side.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - core supply
     - 1.2 V on all six ``VDD`` pads, ground on all six ``VSS`` pads
   * - pad supply
     - 3.3 V on all four ``IOVDD`` pads, ground on all four ``IOVSS`` pads
   * - ``clk``
     - 120 MHz, driven by a buffer of at least the strength of the kit's ``sg13g2_buf_4``
   * - output link loads
     - at most 10 pF on ``olink_clk``, ``olink_valid`` and ``olink_data``, matched between the clock and the data
   * - other outputs
     - at most 5 pF
   * - ``test_mode``, ``scan_en``
     - tied low on the board; they are driven only by a tester
   * - ``trst_n``
     - pulled low when no JTAG probe is attached

Input link timing is given against ``ilink_clk`` at the pins, 2 ns minimum and 9 ns maximum input delay. Output
link timing is given against ``olink_clk`` at the pins, with 7.5 ns of output delay allowed to the receiver.

Start-up
--------

After power-up, hold ``rst_n`` low for at least 100 ns with ``clk`` running. The chip leaves reset halted, with no
valid coefficients, and sends nothing on the output link. The host then:

1. writes the servo coefficients and the decoupling matrix of the inactive bank (bank 1 after reset) over SPI,
2. writes ``COMMAND.commit``, which switches banks at once while halted and sets ``coef_valid``,
3. writes the learning taps and the L matrix if learning is used,
4. clears ``CTRL.halt``, and sets ``CTRL.learn_en`` if learning is used.

The first frame after the halt ends starts from zero servo states. To run MBIST, set ``halt`` first, then write the
JTAG ``MBIST_CTRL`` register. MBIST leaves every memory word zero and sets ``reload_required``, so repeat the
start-up from step 1 afterwards.

Status pins
-----------

The four status outputs change only on ``clk`` edges and hold each level for at least two ``clk`` cycles.
``stat_irq`` is high for 12 ``clk`` cycles at the end of each update, so sample it at 60 MHz or faster, or use the
sticky ``update_done`` bit of ``STATUS`` instead.

Test
----

Scan and MBIST need a tester or a JTAG probe only. The scan protocol, with its 25 MHz test clock, is in the
interface document's Test modes section. The scan definition for the tester is written by the flow with the final
netlist.
