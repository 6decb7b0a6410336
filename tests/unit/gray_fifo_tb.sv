// Gray FIFO unit test

`timescale 1ns/1ps

module gray_fifo_tb;

    reg clk = 1'b0;
    reg ilink_clk = 1'b0;

    always #4.1665 clk = !clk;

    initial begin
        #1.7;
        forever #9.9931 ilink_clk = !ilink_clk;
    end

    reg         rst_n = 1'b0;
    reg         ilink_rst_n = 1'b0;
    reg         write_enable = 1'b0;
    reg  [16:0] write_data = 17'd0;
    reg         flush = 1'b0;
    wire        read_valid;
    wire [16:0] read_data;

    gray_fifo #(
        .WIDTH (17)
    ) dut (
        .ilink_clk    (ilink_clk),
        .ilink_rst_n  (ilink_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .read_valid   (read_valid),
        .read_data    (read_data)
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

    // reader: every word must arrive once and in order
    reg [16:0] expected = 17'd0;
    integer    received = 0;
    integer    order_errors = 0;

    always @(posedge clk) begin
        if (read_valid) begin
            if (read_data != expected) begin
                order_errors = order_errors + 1;
                $display("word %h read, %h expected", read_data, expected);
            end
            expected = read_data + 17'd1;
            received = received + 1;
        end
    end

    // writer: incrementing words with random gaps
    reg [16:0] next_word = 17'd0;
    integer    sent = 0;

    task automatic write_words(input integer count, input integer gap_percent);
        for (int index = 0; index < count; index++) begin
            @(posedge ilink_clk);
            #3;
            if ($urandom_range(99) < gap_percent) begin
                write_enable = 1'b0;
                index--;
            end else begin
                write_enable = 1'b1;
                write_data = next_word;
                next_word = next_word + 17'd1;
                sent = sent + 1;
            end
        end
        @(posedge ilink_clk);
        #3;
        write_enable = 1'b0;
    endtask

    initial begin
        $display("gray_fifo_tb: reset");
        #50;
        rst_n = 1'b1;
        ilink_rst_n = 1'b1;

        $display("gray_fifo_tb: writes in every ilink_clk cycle");
        write_words(200, 0);
        repeat (10) @(posedge clk);
        check(received == sent, $sformatf("%0d of %0d words read", received, sent));

        $display("gray_fifo_tb: writes with random gaps");
        write_words(300, 40);
        repeat (10) @(posedge clk);
        check(received == sent, $sformatf("%0d of %0d words read", received, sent));

        $display("gray_fifo_tb: flush in mid-stream");
        fork
            write_words(100, 0);
            begin
                repeat (100) @(posedge clk);
                #0.5;
                flush = 1'b1;
                ilink_rst_n = 1'b0;
                repeat (24) @(posedge clk);
                #0.5;
                flush = 1'b0;
                @(posedge ilink_clk);
                @(posedge ilink_clk);
                #1;
                ilink_rst_n = 1'b1;
                // the first word read must be the first one written now
                expected = next_word;
                received = 0;
                sent = 0;
            end
        join
        repeat (10) @(posedge clk);
        check(!read_valid, "empty after the flush");
        check(received == sent, $sformatf("%0d of %0d words read after the flush", received, sent));
        received = 0;
        sent = 0;
        write_words(50, 20);
        repeat (10) @(posedge clk);
        check(received == sent && sent == 50, $sformatf("%0d of %0d words read after the flush", received, sent));

        check(order_errors == 0, $sformatf("%0d words out of order", order_errors));
        $display("gray_fifo_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // no read while flushing, whatever the write side does
    always @(posedge clk) begin
        if (flush && read_valid) begin
            failed = failed + 1;
            $display("FAIL at %0.1f ns: read during flush", $realtime);
        end
    end

    initial begin
        #1ms;
        $display("gray_fifo_tb: watchdog expired");
        $display("gray_fifo_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
