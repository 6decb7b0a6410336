// SPI slave unit test, with the registers behind it

`timescale 1ns/1ps

module spi_slave_tb;

    reg clk = 1'b0;

    always #4.1665 clk = !clk;

    reg  pin_rst_n = 1'b0;
    wire rst_n;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (pin_rst_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    reg  spi_sclk = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_oe;

    wire        host_valid;
    wire        host_write;
    wire [2:0]  host_space;
    wire [15:0] host_addr;
    wire [63:0] host_wdata;
    wire        host_rvalid;
    wire [63:0] host_rdata;

    spi_slave dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .host_valid  (host_valid),
        .host_write  (host_write),
        .host_space  (host_space),
        .host_addr   (host_addr),
        .host_wdata  (host_wdata),
        .host_rvalid (host_rvalid),
        .host_rdata  (host_rdata)
    );

    wire        mem_req;
    wire        mem_write;
    wire [2:0]  mem_space;
    wire [2:0]  mem_axis;
    wire [8:0]  mem_addr;
    wire [63:0] mem_wdata;
    reg         mem_ack = 1'b0;
    reg  [63:0] mem_rdata = 64'd0;
    wire        halt;
    wire        learn_en;
    wire [10:0] scan_length;

    ctrl_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .host_valid       (host_valid),
        .host_write       (host_write),
        .host_space       (host_space),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_rvalid      (host_rvalid),
        .host_rdata       (host_rdata),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_space        (mem_space),
        .mem_axis         (mem_axis),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_ack          (mem_ack),
        .mem_rdata        (mem_rdata),
        .halt             (halt),
        .learn_en         (learn_en),
        .commit           (),
        .link_reset       (),
        .scan_arm         (),
        .scan_length      (scan_length),
        .stat_irq         (),
        .stat_fault       (),
        .stat_learn_busy  (),
        .stat_scan_active (),
        .coef_bank        (1'b0),
        .state_bank       (1'b0),
        .commit_pending   (1'b0),
        .scan_armed       (1'b0),
        .scan_running     (1'b0),
        .learn_busy       (1'b0),
        .scan_count       (11'd0),
        .update_done      (1'b0),
        .scan_aborted     (1'b0),
        .frame_drop       (1'b0),
        .frame_done       (1'b0),
        .mbist_active     (1'b0),
        .mbist_finished   (1'b0)
    );

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL at %0.1f ns: %s", $realtime, message);
        end
    endtask

    // memory model, answers after up to 120 cycles as trace_seq under servo bursts
    reg [63:0] memory [bit [14:0]];
    integer    memory_writes = 0;
    integer    slowest_answer = 0;
    integer    answer_time;

    initial begin
        forever begin
            @(posedge clk);
            if (mem_req) begin
                answer_time = $urandom_range(120);
                if (answer_time > slowest_answer) slowest_answer = answer_time;
                repeat (answer_time) @(posedge clk);
                #0.5;
                if (mem_write) begin
                    memory[{mem_space, mem_axis, mem_addr}] = mem_wdata;
                    memory_writes++;
                end else begin
                    mem_rdata = memory.exists({mem_space, mem_axis, mem_addr}) ? memory[{mem_space, mem_axis, mem_addr}] : 64'd0;
                end
                mem_ack = 1'b1;
                @(posedge clk);
                #0.5;
                mem_ack = 1'b0;
                mem_rdata = {$urandom, $urandom};
            end
        end
    end

    // SPI host, mode 0, 100 ns bits with a few ns of random stretch. spi_mosi
    // holds its bit only from 10 ns before to 20 ns after the rising edge, and
    // spi_miso is checked 40 ns after each falling edge and at the rising edge.
    reg [63:0] read_data;
    integer    miso_errors = 0;
    integer    enable_errors = 0;
    real       high_time = 45.0;
    real       low_time = 55.0;

    task automatic transfer(input bit write, input [2:0] space, input [15:0] addr, input [63:0] wdata,
                            input integer bits);
        reg [103:0] frame;
        reg         miso_after_fall;
        frame = write ? {write, space, 4'd0, addr, wdata, 16'd0} : {write, space, 4'd0, addr, 16'd0, 64'd0};
        read_data = 64'd0;
        spi_cs_n = 1'b0;
        spi_mosi = 1'($urandom);
        #(50.0 + $urandom_range(3000) / 1000.0);
        check(spi_miso_oe, "spi_miso driven once spi_cs_n is low");
        for (int bit_number = 0; bit_number < bits; bit_number++) begin
            spi_mosi = 1'($urandom);
            fork
                begin
                    #40.0;
                    miso_after_fall = spi_miso;
                end
                begin
                    #(low_time - 10.0 + $urandom_range(3000) / 1000.0);
                    spi_mosi = bit_number < 104 ? frame[103 - bit_number] : 1'($urandom);
                    #10.0;
                end
            join
            spi_sclk = 1'b1;
            if (!write && bit_number >= 40 && bit_number < 104) begin
                read_data = {read_data[62:0], spi_miso};
                if (bit_number > 40 && spi_miso !== miso_after_fall) miso_errors++;
            end
            #20.0;
            spi_mosi = 1'($urandom);
            #(high_time - 20.0 + $urandom_range(3000) / 1000.0);
            spi_sclk = 1'b0;
            if (!write && bit_number == 39) begin
                window = ($realtime - request_time) / 8.333;
                if (window < shortest_window) shortest_window = window;
            end
        end
        #(low_time);
        spi_cs_n = 1'b1;
        #30.0;
        if (spi_miso_oe) enable_errors++;
        #(170.0 + $urandom_range(3000) / 1000.0);
    endtask

    // clock bits with spi_cs_n left as it is
    task automatic clock_bits(input [103:0] frame, input integer bits);
        for (int bit_number = 0; bit_number < bits; bit_number++) begin
            #(low_time - 10.0);
            spi_mosi = frame[103 - bit_number];
            #10.0;
            spi_sclk = 1'b1;
            #(high_time);
            spi_sclk = 1'b0;
        end
    endtask

    task automatic expect_read(input [2:0] space, input [15:0] addr, input [63:0] value, input string name);
        transfer(1'b0, space, addr, 64'd0, 104);
        check(read_data == value, $sformatf("%s reads %h, expected %h", name, read_data, value));
    endtask

    reg [63:0] value;
    integer    writes_before;

    // time from a read request to the end of the dummy bits
    real request_time = 0.0;
    real window;
    real shortest_window = 1.0e9;

    always @(posedge clk) begin
        if (host_valid && !host_write) request_time = $realtime;
    end

    initial begin
        $display("spi_slave_tb: first transaction in the first cycle after reset");
        #100;
        @(posedge clk);
        #1;
        pin_rst_n = 1'b1;
        #2;
        expect_read(3'd0, 16'd0, 64'h0000_0000_4D57_4C43, "ID");

        $display("spi_slave_tb: register writes and reads");
        transfer(1'b1, 3'd0, 16'd3, 64'h0000_0000_0000_0001, 88);
        transfer(1'b1, 3'd0, 16'd2, 64'h0000_0000_0000_0000, 88);
        check(!halt, "halt released after a commit");
        transfer(1'b1, 3'd0, 16'd4, 64'hFFFF_FFFF_0000_0200, 88);
        check(scan_length == 11'd512, "SCAN written");
        expect_read(3'd0, 16'd4, 64'h0000_0000_0000_0200, "SCAN");
        transfer(1'b1, 3'd0, 16'd2, 64'h0000_0000_0000_0002, 100);
        check(!halt && learn_en, "CTRL written with extra bits");
        expect_read(3'd0, 16'd2, 64'd2, "CTRL");

        $display("spi_slave_tb: memory writes and reads with slow answers");
        for (int word = 0; word < 12; word++) begin
            value = {$urandom, $urandom};
            transfer(1'b1, 3'd1 + 3'(word % 4), 16'(200 + word * 5), value, 88);
            expect_read(3'd1 + 3'(word % 4), 16'(200 + word * 5), value, $sformatf("memory word %0d", word));
        end
        $display("spi_slave_tb: slowest memory answer %0d cycles", slowest_answer);
        $display("spi_slave_tb: read data needed %0.1f clk cycles after the request at the earliest", shortest_window);

        $display("spi_slave_tb: a write cut short writes nothing");
        writes_before = memory_writes;
        transfer(1'b1, 3'd0, 16'd4, 64'h0000_0000_0000_0007, 87);
        transfer(1'b1, 3'd1, 16'd199, 64'h1234, 87);
        check(memory_writes == writes_before && scan_length == 11'd512, "nothing written after 87 bits");
        transfer(1'b1, 3'd1, 16'd199, 64'h1234, 24);
        expect_read(3'd1, 16'd199, 64'd0, "word 199 never written");
        transfer(1'b0, 3'd0, 16'd0, 64'd0, 30);
        expect_read(3'd0, 16'd0, 64'h0000_0000_4D57_4C43, "ID after a cut read");

        $display("spi_slave_tb: long high and short low sclk phases");
        high_time = 55.0;
        low_time = 45.0;
        value = {$urandom, $urandom};
        transfer(1'b1, 3'd4, 16'h0A05, value, 88);
        expect_read(3'd4, 16'h0A05, value, "error trace axis 5 word 5");
        high_time = 45.0;
        low_time = 55.0;

        $display("spi_slave_tb: reset in mid-transaction");
        fork
            transfer(1'b1, 3'd0, 16'd4, 64'h0000_0000_0000_0009, 88);
            begin
                #3000;
                pin_rst_n = 1'b0;
                #100;
                pin_rst_n = 1'b1;
            end
        join
        check(scan_length == 11'd0, "no write across a reset");
        expect_read(3'd0, 16'd0, 64'h0000_0000_4D57_4C43, "ID after reset");

        $display("spi_slave_tb: reset cuts a transaction, bits ignored until spi_cs_n rises");
        writes_before = memory_writes;
        spi_cs_n = 1'b0;
        #60.0;
        clock_bits({8'h90, 16'd212, 64'd0, 16'd0}, 12);
        pin_rst_n = 1'b0;
        #100.0;
        pin_rst_n = 1'b1;
        #100.0;
        clock_bits({8'h90, 16'd213, 64'h0123_4567_89AB_CDEF, 16'd0}, 88);
        #100.0;
        wait (!mem_req);
        #100.0;
        check(memory_writes == writes_before, "no write with spi_cs_n held low through a reset");
        spi_cs_n = 1'b1;
        #200.0;

        $display("spi_slave_tb: spi_cs_n falls in reset, bits ignored until spi_cs_n rises");
        pin_rst_n = 1'b0;
        #50.0;
        spi_cs_n = 1'b0;
        #50.0;
        pin_rst_n = 1'b1;
        #100.0;
        clock_bits({8'h90, 16'd214, 64'h0123_4567_89AB_CDEF, 16'd0}, 88);
        #100.0;
        wait (!mem_req);
        #100.0;
        check(memory_writes == writes_before, "no write for a transaction started in reset");
        spi_cs_n = 1'b1;
        #200.0;

        $display("spi_slave_tb: first transaction after the deselect");
        expect_read(3'd1, 16'd213, 64'd0, "word 213 never written");
        expect_read(3'd1, 16'd214, 64'd0, "word 214 never written");
        value = {$urandom, $urandom};
        transfer(1'b1, 3'd1, 16'd213, value, 88);
        expect_read(3'd1, 16'd213, value, "word 213 after the deselect");

        $display("spi_slave_tb: deselect in reset, first transaction in the first cycle after it");
        spi_cs_n = 1'b0;
        #60.0;
        clock_bits({8'h10, 16'd213, 64'd0, 16'd0}, 12);
        pin_rst_n = 1'b0;
        #50.0;
        spi_cs_n = 1'b1;
        #200.0;
        @(posedge clk);
        #1;
        pin_rst_n = 1'b1;
        #2;
        expect_read(3'd1, 16'd213, value, "word 213 read in the first cycle after reset");

        check(miso_errors == 0, $sformatf("%0d spi_miso bits changed after falling edge + 40 ns", miso_errors));
        check(enable_errors == 0, $sformatf("spi_miso still driven 30 ns after spi_cs_n rose %0d times", enable_errors));
        $display("spi_slave_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        $display("spi_slave_tb: watchdog expired");
        $display("spi_slave_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
