// Clock and reset wrapper unit testbench

`timescale 1ns/1ps

module clock_wrappers_tb;

    logic clk = 1'b0;
    logic other_clk = 1'b0;
    logic rst_n_in = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic select = 1'b0;
    logic [2:0] d = 3'd0;

    wire [2:0] q;
    wire       rst_n_out;
    wire       gclk;
    wire       muxed_clk;
    wire       buffered_clk;
    wire [5:0] clk_group;

    int passed = 0;
    int failed = 0;

    always #5 clk = ~clk;
    always #7 other_clk = ~other_clk;

    sync2 #(.WIDTH(3)) u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (d),
        .q     (q)
    );

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n_out)
    );

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    clock_mux u_mux (
        .clk0    (clk),
        .clk1    (other_clk),
        .select  (select),
        .clk_out (muxed_clk)
    );

    clock_buf u_buf (
        .clk_in  (other_clk),
        .clk_out (buffered_clk)
    );

    clock_stagger u_stagger (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_group (clk_group)
    );

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: %h, expected %h", what, seen, expected);
        end
    endtask

    // count rising edges of the gated clock
    int gclk_edges = 0;

    always @(posedge gclk) begin
        gclk_edges++;
    end

    // compare the muxed, buffered and group clocks with their sources
    int mux_errors = 0;
    int buf_errors = 0;
    int group_errors = 0;

    always @(clk or other_clk or select or test_mode or scan_en) begin
        #0.1;
        if (muxed_clk !== (select ? other_clk : clk)) begin
            mux_errors++;
        end
        if (buffered_clk !== other_clk) begin
            buf_errors++;
        end
        if (clk_group !== {6{clk}}) begin
            group_errors++;
        end
    end

    int gated_edges;

    initial begin
        $display("clock_wrappers_tb: resets");
        #22;
        check("reset asserted", {31'd0, rst_n_out}, 32'd0);
        check("synchronizer cleared", {29'd0, q}, 32'd0);
        @(negedge clk);
        rst_n_in = 1'b1;
        @(posedge clk);
        #1;
        check("reset held after one edge", {31'd0, rst_n_out}, 32'd0);
        @(posedge clk);
        #1;
        check("reset released after two edges", {31'd0, rst_n_out}, 32'd1);
        #2;
        rst_n_in = 1'b0;
        #0.5;
        check("reset asserted without a clock edge", {31'd0, rst_n_out}, 32'd0);
        test_mode = 1'b1;
        #1;
        rst_n_in = 1'b1;
        #0.5;
        check("reset follows the pin in test mode", {31'd0, rst_n_out}, 32'd1);
        rst_n_in = 1'b0;
        #0.5;
        check("reset follows the pin low in test mode", {31'd0, rst_n_out}, 32'd0);
        rst_n_in = 1'b1;
        test_mode = 1'b0;
        repeat (3) @(posedge clk);

        $display("clock_wrappers_tb: synchronizer");
        @(negedge clk);
        d = 3'b101;
        @(posedge clk);
        #1;
        check("sync2 after one edge", {29'd0, q}, 32'd0);
        @(posedge clk);
        #1;
        check("sync2 after two edges", {29'd0, q}, 32'd5);

        $display("clock_wrappers_tb: clock gate");
        gated_edges = gclk_edges;
        repeat (4) @(posedge clk);
        check("gate closed", gclk_edges - gated_edges, 0);
        @(posedge clk);
        #1;
        enable = 1'b1;
        #2;
        check("no pulse when enabled while the clock is high", {31'd0, gclk}, 32'd0);
        gated_edges = gclk_edges;
        repeat (4) @(posedge clk);
        #1;
        check("gate open", gclk_edges - gated_edges, 4);
        #1;
        enable = 1'b0;
        #2;
        check("no cut pulse when disabled while the clock is high", {31'd0, gclk}, 32'd1);
        gated_edges = gclk_edges;
        repeat (4) @(posedge clk);
        check("gate closed again", gclk_edges - gated_edges, 0);
        @(negedge clk);
        test_enable = 1'b1;
        gated_edges = gclk_edges;
        repeat (4) @(posedge clk);
        #1;
        check("gate opened by test enable", gclk_edges - gated_edges, 4);
        test_enable = 1'b0;

        $display("clock_wrappers_tb: clock mux, buffer and stagger");
        repeat (5) @(posedge clk);
        select = 1'b1;
        repeat (5) @(posedge other_clk);
        select = 1'b0;
        @(negedge clk);
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (5) @(posedge clk);
        @(negedge clk);
        scan_en = 1'b0;
        repeat (5) @(posedge clk);
        test_mode = 1'b0;
        repeat (5) @(posedge clk);
        check("clock mux follows its select", mux_errors, 0);
        check("clock buffer follows its input", buf_errors, 0);
        check("group clocks follow clk without delays", group_errors, 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
