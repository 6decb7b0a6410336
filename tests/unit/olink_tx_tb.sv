// Output link transmitter unit test

`timescale 1ns/1ps

module olink_tx_tb;

    localparam real PERIOD = 8.333;

    reg clk = 1'b0;

    always #(PERIOD / 2) clk = !clk;

    reg  pin_rst_n = 1'b0;
    wire rst_n;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (pin_rst_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    reg          force_valid = 1'b0;
    reg  [143:0] force_word = 144'd0;
    wire         olink_busy;
    wire         olink_clk;
    wire         olink_valid;
    wire [15:0]  olink_data;

    olink_tx dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .force_valid (force_valid),
        .force_word  (force_word),
        .olink_busy  (olink_busy),
        .olink_clk   (olink_clk),
        .olink_valid (olink_valid),
        .olink_data  (olink_data)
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

    // clock checks: low in reset, clk / 2, rising at a falling clk edge
    real    last_olink_rise = -1.0;
    real    last_clk_rise = 0.0;
    real    last_clk_fall = 0.0;
    integer clock_errors = 0;
    integer phase_errors = 0;
    integer olink_rises = 0;

    always @(posedge clk) last_clk_rise = $realtime;
    always @(negedge clk) last_clk_fall = $realtime;

    always @(posedge olink_clk) begin
        if ($realtime != last_clk_fall) begin
            clock_errors++;
        end
        if (last_olink_rise >= 0.0 && ($realtime - last_olink_rise) > 2.0 * PERIOD + 0.01) begin
            clock_errors++;
        end
        if (last_olink_rise >= 0.0 && ($realtime - last_olink_rise) < 2.0 * PERIOD - 0.01) begin
            clock_errors++;
        end
        last_olink_rise = $realtime;
        olink_rises++;
    end

    always @(negedge rst_n) last_olink_rise = -1.0;

    always @(negedge clk) begin
        if (!rst_n && olink_clk) clock_errors++;
    end

    // outputs change only at the clk edge a quarter period after olink_clk rises
    always @(olink_valid or olink_data) begin
        if (rst_n) begin
            if (!($realtime == last_clk_rise && olink_clk && ($realtime - last_olink_rise) > PERIOD / 2 - 0.01
                  && ($realtime - last_olink_rise) < PERIOD / 2 + 0.01)) begin
                phase_errors++;
                $display("output change at %0.3f ns, olink_clk rose at %0.3f ns", $realtime, last_olink_rise);
            end
        end
    end

    // receiver, samples at the rising edge of olink_clk
    reg [143:0] received;
    integer     beats = 0;
    integer     frames = 0;
    integer     bad_beats = 0;
    reg [143:0] sent [0:63];
    integer     idle_errors = 0;

    always @(posedge olink_clk) begin
        if (olink_valid) begin
            received = {received[127:0], olink_data};
            beats++;
        end else begin
            if (olink_data != 16'd0) idle_errors++;
            if (beats != 0) begin
                if (beats != 9 || received != sent[frames]) begin
                    bad_beats++;
                    $display("frame %0d: %0d beats, %h received, %h sent", frames, beats, received, sent[frames]);
                end
                frames++;
                beats = 0;
            end
        end
    end

    // latency and busy
    integer clk_edges = 0;
    integer valid_edge = 0;
    integer busy_errors = 0;

    always @(posedge clk) clk_edges <= clk_edges + 1;

    always @(posedge olink_valid) valid_edge = clk_edges;

    task automatic send(input integer delay);
        repeat (delay) @(posedge clk);
        #0.5;
        force_valid = 1'b1;
        force_word = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
        sent[frames] = force_word;
        @(posedge clk);
        #0.5;
        force_valid = 1'b0;
        force_word = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    endtask

    integer request_edge;
    integer latency;
    integer fastest;
    integer slowest;
    integer busy_length;
    integer first_frame;

    initial begin
        $display("olink_tx_tb: reset");
        #60;
        pin_rst_n = 1'b1;

        $display("olink_tx_tb: frames at both phases");
        fastest = 100;
        slowest = 0;
        for (int frame = 0; frame < 20; frame++) begin
            send(frame % 2 + 30);
            request_edge = clk_edges;
            // busy from the request until the ninth beat is in
            busy_length = 0;
            while (olink_busy) begin
                @(negedge clk);
                if (olink_busy) busy_length++;
            end
            if (!olink_valid) busy_errors++;
            latency = valid_edge - request_edge + 1;
            if (latency < fastest) fastest = latency;
            if (latency > slowest) slowest = latency;
            // the ninth beat enters the output register 16 edges after the first
            check(busy_length == latency + 15, $sformatf("olink_busy high %0d cycles after the request", busy_length));
        end
        repeat (30) @(posedge clk);
        check(frames == 20 && bad_beats == 0, $sformatf("%0d of 20 frames received, %0d bad", frames, bad_beats));
        check(fastest == 2 && slowest == 3, $sformatf("force_valid to olink_valid %0d to %0d clk edges", fastest, slowest));
        $display("olink_tx_tb: force_valid to olink_valid in %0d or %0d clk edges", fastest, slowest);

        $display("olink_tx_tb: reset in mid-frame at every phase");
        for (int offset = 0; offset < 6; offset++) begin
            first_frame = frames;
            send(20);
            repeat (offset) @(posedge clk);
            #(offset * 1.3);
            pin_rst_n = 1'b0;
            #30;
            check(!olink_valid && olink_data == 16'd0 && !olink_clk && !olink_busy, "outputs low in reset");
            #(offset * 2.1);
            pin_rst_n = 1'b1;
            beats = 0;
            frames = first_frame;
            send(20);
            repeat (30) @(posedge clk);
            check(frames == first_frame + 1 && bad_beats == 0, $sformatf("frame after reset %0d", offset));
        end

        check(clock_errors == 0, $sformatf("%0d olink_clk errors", clock_errors));
        check(phase_errors == 0, $sformatf("%0d outputs changed off the launch edge", phase_errors));
        check(idle_errors == 0, $sformatf("%0d nonzero data between frames", idle_errors));
        check(busy_errors == 0, $sformatf("%0d busy errors", busy_errors));
        check(olink_rises > 100, "olink_clk runs");
        $display("olink_tx_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1ms;
        $display("olink_tx_tb: watchdog expired");
        $display("olink_tx_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
