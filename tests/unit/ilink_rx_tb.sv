// Input link receiver unit test

`timescale 1ns/1ps

module ilink_rx_tb;

    // clocks, clk at 120 MHz and ilink_clk slightly off 50 MHz so that the
    // phase between them sweeps slowly
    reg clk = 1'b0;
    reg ilink_clk = 1'b0;
    real ilink_half = 10.0065;

    always #4.1665 clk = !clk;

    initial begin
        #3.3;
        forever #(ilink_half) ilink_clk = !ilink_clk;
    end

    // resets through the chip's synchronizers
    reg  pin_rst_n = 1'b0;
    reg  link_reset = 1'b0;
    wire rst_n;
    wire ilink_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (pin_rst_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    reset_sync u_link_reset (
        .clk       (ilink_clk),
        .rst_n_in  (pin_rst_n && !link_reset),
        .test_mode (1'b0),
        .rst_n_out (ilink_rst_n)
    );

    reg        ilink_valid = 1'b0;
    reg [15:0] ilink_data = 16'd0;
    reg        halt = 1'b0;
    reg        busy = 1'b0;

    wire        beat_valid;
    wire [15:0] beat_data;
    wire [4:0]  beat_index;
    wire        frame_start;
    wire        frame_good;
    wire        frame_bad;
    wire        frame_drop;

    ilink_rx dut (
        .ilink_clk   (ilink_clk),
        .ilink_rst_n (ilink_rst_n),
        .ilink_valid (ilink_valid),
        .ilink_data  (ilink_data),
        .clk         (clk),
        .rst_n       (rst_n),
        .link_reset  (link_reset),
        .halt        (halt),
        .busy        (busy),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_index  (beat_index),
        .frame_start (frame_start),
        .frame_good  (frame_good),
        .frame_bad   (frame_bad),
        .frame_drop  (frame_drop)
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

    // monitor of the clk-domain outputs
    reg [15:0] seen_data [0:63];
    integer    seen_beats = 0;
    integer    seen_starts = 0;
    integer    seen_goods = 0;
    integer    seen_bads = 0;
    integer    seen_drops = 0;
    integer    protocol_errors = 0;
    bit        frame_open = 0;
    integer    clk_edges = 0;
    integer    edges_at_last_beat = 0;
    integer    latency = 0;
    integer    worst_latency = 0;
    integer    beat_edge = 0;

    always @(posedge clk) begin
        clk_edges <= clk_edges + 1;
    end

    integer frame_beats = 0;

    always @(negedge clk) begin
        if (!rst_n) begin
            frame_open = 0;
        end
        if (frame_start) begin
            frame_beats = 0;
        end
        if (beat_valid) begin
            if (beat_index != frame_beats[4:0] || (frame_start != (beat_index == 5'd0))) begin
                protocol_errors = protocol_errors + 1;
                $display("beat %0d seen as index %0d at %0.1f ns", seen_beats, beat_index, $realtime);
            end
            frame_beats = frame_beats + 1;
            if (seen_beats < 64) begin
                seen_data[seen_beats] = beat_data;
            end
            seen_beats = seen_beats + 1;
            if (beat_index == 5'd23) begin
                latency = clk_edges - edges_at_last_beat;
            end
        end
        if (frame_start) begin
            if (frame_open || !beat_valid) begin
                protocol_errors = protocol_errors + 1;
                $display("frame_start at %0.1f ns out of order", $realtime);
            end
            frame_open = 1;
            seen_starts = seen_starts + 1;
        end
        if (frame_good || frame_bad) begin
            if (!frame_open || (frame_good && frame_bad) || (frame_bad && !frame_drop) || (frame_good && frame_drop)) begin
                protocol_errors = protocol_errors + 1;
                $display("frame end at %0.1f ns out of order", $realtime);
            end
            frame_open = 0;
        end
        if (frame_good) seen_goods = seen_goods + 1;
        if (frame_bad) seen_bads = seen_bads + 1;
        if (frame_drop) seen_drops = seen_drops + 1;
    end

    task automatic clear_monitor;
        seen_beats = 0;
        seen_starts = 0;
        seen_goods = 0;
        seen_bads = 0;
        seen_drops = 0;
        latency = 0;
    endtask

    // drive one frame, beats change 5 ns after the ilink_clk edge
    reg [15:0] sent_data [0:63];

    task automatic send_frame(input integer beats);
        for (int beat = 0; beat < beats; beat++) begin
            @(posedge ilink_clk);
            #5;
            sent_data[beat] = 16'($urandom);
            ilink_valid = 1'b1;
            ilink_data = sent_data[beat];
        end
        @(posedge ilink_clk);
        // this edge registers the last beat
        edges_at_last_beat = clk_edges;
        #5;
        ilink_valid = 1'b0;
        ilink_data = 16'($urandom);
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // expected outcome of one frame
    task automatic expect_frame(input integer beats, input bit forwarded, input bit dropped, input string name);
        integer kept;
        bit     data_ok;
        kept = forwarded ? (beats < 24 ? beats : 24) : 0;
        data_ok = 1;
        for (int beat = 0; beat < kept; beat++) begin
            if (seen_data[beat] != sent_data[beat]) data_ok = 0;
        end
        check(seen_beats == kept, $sformatf("%s: %0d beats forwarded, expected %0d", name, seen_beats, kept));
        check(data_ok, $sformatf("%s: beat data", name));
        check(seen_starts == (forwarded ? 1 : 0), $sformatf("%s: %0d frame_start", name, seen_starts));
        check(seen_goods == ((forwarded && beats == 24) ? 1 : 0), $sformatf("%s: %0d frame_good", name, seen_goods));
        check(seen_bads == ((forwarded && beats != 24) ? 1 : 0), $sformatf("%s: %0d frame_bad", name, seen_bads));
        check(seen_drops == (dropped ? 1 : 0), $sformatf("%s: %0d frame_drop", name, seen_drops));
        clear_monitor();
    endtask

    task automatic pulse_link_reset;
        @(posedge clk);
        #0.5;
        link_reset = 1'b1;
        repeat (24) @(posedge clk);
        #0.5;
        link_reset = 1'b0;
    endtask

    // FIFO fill level seen from the write side
    integer fill = 0;
    integer worst_fill = 0;

    always @(negedge clk) begin
        fill = (dut.u_fifo.write_bin - dut.u_fifo.read_bin) & 15;
        if (ilink_rst_n && !link_reset && fill > worst_fill) worst_fill = fill;
    end

    integer cut_frames;
    integer lost_frames;
    integer whole_frames;

    initial begin
        $display("ilink_rx_tb: reset");
        #100;
        pin_rst_n = 1'b1;
        idle(10);

        $display("ilink_rx_tb: good frames at swept phases");
        for (int frame = 0; frame < 60; frame++) begin
            send_frame(24);
            idle(40);
            if (latency > worst_latency) worst_latency = latency;
            expect_frame(24, 1, 0, "good frame");
        end
        check(worst_latency <= 6 && worst_latency >= 4, $sformatf("last beat latency %0d cycles", worst_latency));
        $display("ilink_rx_tb: last beat to beat_valid at most %0d clk cycles", worst_latency);

        $display("ilink_rx_tb: short and long frames");
        foreach (int_lengths[i]) begin
            send_frame(int_lengths[i]);
            idle(40);
            expect_frame(int_lengths[i], 1, int_lengths[i] != 24, $sformatf("frame of %0d beats", int_lengths[i]));
        end

        $display("ilink_rx_tb: busy and halted frames");
        busy = 1'b1;
        send_frame(24);
        idle(40);
        expect_frame(24, 0, 1, "busy frame");
        send_frame(20);
        idle(40);
        expect_frame(20, 0, 1, "short busy frame");
        busy = 1'b0;
        halt = 1'b1;
        send_frame(24);
        idle(40);
        expect_frame(24, 0, 0, "halted frame");
        send_frame(25);
        idle(40);
        expect_frame(25, 0, 1, "long halted frame");
        halt = 1'b0;

        $display("ilink_rx_tb: back-to-back frames");
        for (int beat = 0; beat < 12; beat++) begin
            @(posedge ilink_clk);
            #5;
            ilink_valid = 1'b1;
        end
        @(posedge ilink_clk);
        #5;
        ilink_valid = 1'b0;
        send_frame(24);
        idle(40);
        check(seen_starts == 2 && seen_bads == 1 && seen_goods == 1 && seen_drops == 1,
              "one short and one good frame with one idle cycle between them");
        clear_monitor();

        $display("ilink_rx_tb: link reset at every cycle of a frame");
        cut_frames = 0;
        lost_frames = 0;
        whole_frames = 0;
        for (int offset = 0; offset < 72; offset++) begin
            fork
                send_frame(24);
                begin
                    @(posedge ilink_clk);
                    idle(offset);
                    pulse_link_reset();
                end
            join
            idle(40);
            if (seen_starts == 0) begin
                lost_frames++;
                check(seen_beats == 0 && seen_drops == 0 && offset < 8, $sformatf("reset at %0d: frame lost late", offset));
            end else if (seen_goods == 1) begin
                whole_frames++;
                check(seen_beats == 24 && seen_drops == 0 && offset > 50, $sformatf("reset at %0d: frame kept", offset));
            end else begin
                cut_frames++;
                check(seen_bads == 1 && seen_drops == 1 && seen_beats < 24 + 1, $sformatf("reset at %0d: cut frame", offset));
            end
            clear_monitor();
            send_frame(24);
            idle(40);
            expect_frame(24, 1, 0, $sformatf("first frame after link reset at %0d", offset));
        end
        $display("ilink_rx_tb: link reset cut %0d frames, %0d were not yet seen, %0d had ended", cut_frames, lost_frames, whole_frames);

        $display("ilink_rx_tb: link reset while idle, then a frame at once");
        pulse_link_reset();
        idle(6);
        send_frame(24);
        idle(40);
        expect_frame(24, 1, 0, "frame right after link reset");

        $display("ilink_rx_tb: chip reset in mid-frame");
        fork
            send_frame(24);
            begin
                idle(30);
                pin_rst_n = 1'b0;
                #100;
                pin_rst_n = 1'b1;
            end
        join
        idle(40);
        check(seen_goods == 0, "no good frame across a chip reset");
        clear_monitor();
        send_frame(24);
        idle(40);
        expect_frame(24, 1, 0, "frame after chip reset");

        $display("ilink_rx_tb: reset release with a frame under way");
        for (int start_edge = 0; start_edge < 5; start_edge++) begin
            pin_rst_n = 1'b0;
            #100;
            @(posedge ilink_clk);
            #2;
            pin_rst_n = 1'b1;
            // the frame's first beat is registered at edge start_edge + 2
            repeat (start_edge) @(posedge ilink_clk);
            send_frame(24);
            idle(40);
            expect_frame(24, start_edge + 2 >= 3, 0, $sformatf("frame from edge %0d after reset", start_edge + 2));
        end

        check(protocol_errors == 0, $sformatf("%0d protocol errors on the frame events", protocol_errors));
        check(worst_fill <= 3, $sformatf("FIFO held up to %0d words", worst_fill));
        $display("ilink_rx_tb: FIFO held up to %0d words", worst_fill);
        $display("ilink_rx_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    int int_lengths[5] = '{1, 23, 25, 31, 40};

    initial begin
        #5ms;
        $display("ilink_rx_tb: watchdog expired");
        $display("ilink_rx_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
