// JTAG TAP unit testbench

`timescale 1ns/1ps

module jtag_tap_tb;

    logic        tck = 1'b0;
    logic        tap_rst_n = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    wire         tdo;
    wire         tdo_oe;
    wire         mbist_start;
    logic        mbist_done = 1'b0;
    logic        mbist_refused = 1'b0;
    logic [13:0] mbist_fail = 14'd0;

    int passed = 0;
    int failed = 0;

    jtag_tap dut (
        .tck           (tck),
        .tap_rst_n     (tap_rst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .tdo_oe        (tdo_oe),
        .mbist_start   (mbist_start),
        .mbist_done    (mbist_done),
        .mbist_refused (mbist_refused),
        .mbist_fail    (mbist_fail)
    );

    // 10 MHz TCK, which can be stopped low
    logic tck_run = 1'b1;

    always #50 if (tck_run || tck) tck = ~tck;

    // sample TDO at the rising edge, as the probe does
    logic tdo_at_edge;
    logic oe_at_edge;

    always @(posedge tck) begin
        tdo_at_edge <= tdo;
        oe_at_edge  <= tdo_oe;
    end

    // check that TDO never moves between rising edges
    logic tdo_after_edge;
    logic oe_after_edge;
    int   moved = 0;

    always @(posedge tck) begin
        #1;
        tdo_after_edge = tdo;
        oe_after_edge  = tdo_oe;
    end

    always @(posedge tck) begin
        if (tap_rst_n && (tdo !== tdo_after_edge || tdo_oe !== oe_after_edge)) begin
            moved++;
        end
    end

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: read %h, expected %h", what, seen, expected);
        end
    endtask

    // drive TMS and TDI after the falling edge, return TDO from the rising edge
    task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value, output logic oe_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        #2;
        tdo_value = tdo_at_edge;
        oe_value  = oe_at_edge;
    endtask

    task automatic move(input logic tms_value);
        logic unused_tdo;
        logic oe_value;
        step(tms_value, 1'b0, unused_tdo, oe_value);
        check("tdo_oe outside a shift state", {31'd0, oe_value}, 32'd0);
    endtask

    // shift from Shift-xR into Exit1
    task automatic shift_to_exit(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic tdo_value;
        logic oe_value;
        data_out = 32'd0;
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, data_in[i], tdo_value, oe_value);
            data_out[i] = tdo_value;
            check("tdo_oe in a shift state", {31'd0, oe_value}, 32'd1);
        end
    endtask

    // shift from Shift-xR, leave through Exit1 and Update to Run-Test/Idle
    task automatic shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        shift_to_exit(length, data_in, data_out);
        move(1'b1);
        move(1'b0);
    endtask

    // stop TCK at its next falling edge and hold it low
    task automatic stop_tck(input time length);
        tck_run = 1'b0;
        @(negedge tck);
        #(length);
    endtask

    // start TCK again with TMS set for its first rising edge
    task automatic start_tck(input logic tms_value);
        tms = tms_value;
        tck_run = 1'b1;
        @(posedge tck);
        #2;
    endtask

    task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
        logic [31:0] data_out;
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift(4, {28'd0, instruction}, data_out);
        captured = data_out[3:0];
    endtask

    task automatic dr_scan(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift(length, data_in, data_out);
    endtask

    logic [3:0]  ir_out;
    logic [31:0] dr_out;

    initial begin
        $display("jtag_tap_tb: reset by trst_n");
        #230;
        tap_rst_n = 1'b1;
        move(1'b0);

        $display("jtag_tap_tb: IDCODE after reset");
        dr_scan(32, 32'd0, dr_out);
        check("IDCODE", dr_out, 32'h1A1C0001);

        $display("jtag_tap_tb: IR capture and BYPASS");
        ir_scan(4'b1111, ir_out);
        check("IR capture", {28'd0, ir_out}, 32'h1);
        dr_scan(8, 32'hB2, dr_out);
        check("BYPASS 1111", dr_out, 32'h64);
        ir_scan(4'b0000, ir_out);
        dr_scan(8, 32'h5D, dr_out);
        check("BYPASS 0000", dr_out, 32'hBA);
        ir_scan(4'b0110, ir_out);
        dr_scan(8, 32'h81, dr_out);
        check("BYPASS 0110", dr_out, 32'h02);

        $display("jtag_tap_tb: five TMS-high edges reset the TAP");
        move(1'b1);
        move(1'b1);
        move(1'b1);
        move(1'b1);
        move(1'b1);
        move(1'b0);
        dr_scan(32, 32'd0, dr_out);
        check("IDCODE after TMS reset", dr_out, 32'h1A1C0001);

        $display("jtag_tap_tb: MBIST_CTRL");
        ir_scan(4'b1000, ir_out);
        dr_scan(1, 32'd1, dr_out);
        check("start bit captured low", dr_out, 32'd0);
        check("start bit set", {31'd0, mbist_start}, 32'd1);
        dr_scan(1, 32'd1, dr_out);
        check("start bit captured high", dr_out, 32'd1);
        dr_scan(1, 32'd0, dr_out);
        check("start bit cleared", {31'd0, mbist_start}, 32'd0);
        dr_scan(1, 32'd1, dr_out);
        move(1'b1);
        move(1'b1);
        move(1'b1);
        @(negedge tck);
        #2;
        check("start bit lowered by Test-Logic-Reset", {31'd0, mbist_start}, 32'd0);
        move(1'b0);

        $display("jtag_tap_tb: MBIST_STATUS");
        mbist_fail    = 14'h2A55;
        mbist_refused = 1'b1;
        ir_scan(4'b1001, ir_out);
        dr_scan(16, 32'd0, dr_out);
        check("status before done", dr_out, 32'h8000);
        mbist_refused = 1'b0;
        mbist_done    = 1'b1;
        dr_scan(16, 32'hFFFF, dr_out);
        check("status after done", dr_out, 32'h6A55);
        dr_scan(20, 32'h000A5, dr_out);
        check("status register length", dr_out >> 16, 32'h5);

        $display("jtag_tap_tb: instruction updated at the falling edge in Update-IR");
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift_to_exit(4, 32'b1000, dr_out);
        move(1'b1);
        check("instruction held at the rising edge into Update-IR", {28'd0, dut.instruction}, 32'b1001);
        stop_tck(1000);
        check("instruction updated with TCK stopped low in Update-IR", {28'd0, dut.instruction}, 32'b1000);
        start_tck(1'b0);

        $display("jtag_tap_tb: start bit updated at the falling edge in Update-DR");
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift_to_exit(1, 32'd1, dr_out);
        move(1'b1);
        check("start bit held at the rising edge into Update-DR", {31'd0, mbist_start}, 32'd0);
        stop_tck(1000);
        check("start bit set with TCK stopped low in Update-DR", {31'd0, mbist_start}, 32'd1);
        start_tck(1'b0);

        $display("jtag_tap_tb: Test-Logic-Reset acts at its falling edge");
        move(1'b1);
        move(1'b1);
        move(1'b1);
        check("start bit held at the rising edge into Test-Logic-Reset", {31'd0, mbist_start}, 32'd1);
        check("instruction held at the rising edge into Test-Logic-Reset", {28'd0, dut.instruction}, 32'b1000);
        stop_tck(1000);
        check("start bit lowered with TCK stopped low in Test-Logic-Reset", {31'd0, mbist_start}, 32'd0);
        check("IDCODE selected with TCK stopped low in Test-Logic-Reset", {28'd0, dut.instruction}, 32'b0001);
        start_tck(1'b0);
        dr_scan(32, 32'd0, dr_out);
        check("IDCODE after Test-Logic-Reset", dr_out, 32'h1A1C0001);

        $display("jtag_tap_tb: trst_n in Shift-DR");
        ir_scan(4'b1000, ir_out);
        dr_scan(1, 32'd1, dr_out);
        ir_scan(4'b1111, ir_out);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        check("tdo_oe in Shift-DR", {31'd0, tdo_oe}, 32'd1);
        @(negedge tck);
        #10;
        tap_rst_n = 1'b0;
        #1;
        check("tdo_oe released by trst_n", {31'd0, tdo_oe}, 32'd0);
        check("start bit cleared by trst_n", {31'd0, mbist_start}, 32'd0);
        #100;
        tap_rst_n = 1'b1;
        move(1'b0);
        dr_scan(32, 32'd0, dr_out);
        check("IDCODE after trst_n", dr_out, 32'h1A1C0001);

        check("TDO held between rising edges", moved, 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
