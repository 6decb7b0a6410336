// Trace sequencer unit test

`timescale 1ns/1ps

module trace_seq_tb_port #(
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 men,
    input  wire                 wen,
    input  wire                 ren,
    input  wire [ADDR_BITS-1:0] addr,
    input  wire [63:0]          din,
    input  wire [1:0]           bm,
    output reg  [63:0]          dout
);

    wire [63:0] macro_dout;
    wire [63:0] bit_mask = {{32{bm[1]}}, {32{bm[0]}}};
    reg         read_done;

    generate
        if (ADDR_BITS == 9) begin : g_512
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
                .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM(bit_mask), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0),
                .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
        end else begin : g_256
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
                .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM(bit_mask), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0),
                .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
        end
    endgenerate

    // capture register, loaded one cycle after a read reached the macro
    always @(posedge clk) begin
        read_done <= men && ren;
        if (read_done) begin
            dout <= macro_dout;
        end
    end

endmodule

module trace_seq_tb;

    parameter LANES = 6;

    reg clk = 1'b0;
    always #4.1665 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         servo_c0_req = 1'b0;
    reg  [7:0]  servo_c0_addr = 8'd0;
    reg         servo_c1_req = 1'b0;
    reg         servo_c1_write = 1'b0;
    reg  [7:0]  servo_c1_addr = 8'd0;
    reg  [63:0] servo_c1_wdata = 64'd0;
    reg  [191:0] err_value = 192'd0;
    reg         err_valid = 1'b0;
    reg         frame_start = 1'b0;
    reg         frame_good = 1'b0;
    reg         frame_drop = 1'b0;
    reg         halt = 1'b0;
    reg         learn_en = 1'b0;
    reg         scan_arm = 1'b0;
    reg  [10:0] scan_length = 11'd0;
    reg         mem_req = 1'b0;
    reg         mem_write = 1'b0;
    reg  [2:0]  mem_space = 3'd0;
    reg  [2:0]  mem_axis = 3'd0;
    reg  [8:0]  mem_addr = 9'd0;
    reg  [63:0] mem_wdata = 64'd0;
    reg         bist_active = 1'b0;

    wire [191:0] ff_value;
    wire        scan_armed;
    wire        scan_running;
    wire        learn_busy;
    wire [10:0] scan_count;
    wire        update_done;
    wire        scan_aborted;
    wire        mem_ack;
    wire [63:0] mem_rdata;
    wire [5:0]  ff_men, ff_wen, ff_ren, err_men, err_wen, err_ren;
    wire [53:0] ff_addr, err_addr;
    wire [383:0] ff_din, err_din, ff_dout, err_dout;
    wire [11:0] ff_bm, err_bm;
    wire        c0_men, c0_wen, c0_ren, c1_men, c1_wen, c1_ren;
    wire [7:0]  c0_addr, c1_addr;
    wire [63:0] c0_din, c1_din, c0_dout, c1_dout;
    wire [1:0]  c0_bm, c1_bm;
    wire [LANES-1:0] lane_clk_en;
    wire [LANES-1:0] lane_clk;

    trace_seq #(
        .LANES(LANES)
    ) dut (
        .clk(clk), .rst_n(rst_n),
        .servo_c0_req(servo_c0_req), .servo_c0_addr(servo_c0_addr),
        .servo_c1_req(servo_c1_req), .servo_c1_write(servo_c1_write), .servo_c1_addr(servo_c1_addr),
        .servo_c1_wdata(servo_c1_wdata),
        .ff_value(ff_value), .err_value(err_value), .err_valid(err_valid),
        .frame_start(frame_start), .frame_good(frame_good), .frame_drop(frame_drop),
        .halt(halt), .learn_en(learn_en), .scan_arm(scan_arm), .scan_length(scan_length),
        .scan_armed(scan_armed), .scan_running(scan_running), .learn_busy(learn_busy),
        .scan_count(scan_count), .update_done(update_done), .scan_aborted(scan_aborted),
        .mem_req(mem_req), .mem_write(mem_write), .mem_space(mem_space), .mem_axis(mem_axis),
        .mem_addr(mem_addr), .mem_wdata(mem_wdata), .mem_ack(mem_ack), .mem_rdata(mem_rdata),
        .bist_active(bist_active),
        .ff_men(ff_men), .ff_wen(ff_wen), .ff_ren(ff_ren), .ff_addr(ff_addr), .ff_din(ff_din),
        .ff_bm(ff_bm), .ff_dout(ff_dout),
        .err_men(err_men), .err_wen(err_wen), .err_ren(err_ren), .err_addr(err_addr), .err_din(err_din),
        .err_bm(err_bm), .err_dout(err_dout),
        .c0_men(c0_men), .c0_wen(c0_wen), .c0_ren(c0_ren), .c0_addr(c0_addr), .c0_din(c0_din),
        .c0_bm(c0_bm), .c0_dout(c0_dout),
        .c1_men(c1_men), .c1_wen(c1_wen), .c1_ren(c1_ren), .c1_addr(c1_addr), .c1_din(c1_din),
        .c1_bm(c1_bm), .c1_dout(c1_dout),
        .lane_clk_en(lane_clk_en), .lane_clk(lane_clk)
    );

    // Memories behind their port wrappers
    genvar a;
    generate
        for (a = 0; a < 6; a = a + 1) begin : g_trace
            trace_seq_tb_port #(9) u_ff (
                .clk(clk), .men(ff_men[a]), .wen(ff_wen[a]), .ren(ff_ren[a]), .addr(ff_addr[9 * a +: 9]),
                .din(ff_din[64 * a +: 64]), .bm(ff_bm[2 * a +: 2]), .dout(ff_dout[64 * a +: 64]));
            trace_seq_tb_port #(9) u_err (
                .clk(clk), .men(err_men[a]), .wen(err_wen[a]), .ren(err_ren[a]), .addr(err_addr[9 * a +: 9]),
                .din(err_din[64 * a +: 64]), .bm(err_bm[2 * a +: 2]), .dout(err_dout[64 * a +: 64]));
        end
    endgenerate

    trace_seq_tb_port #(8) u_coef0 (
        .clk(clk), .men(c0_men), .wen(c0_wen), .ren(c0_ren), .addr(c0_addr), .din(c0_din), .bm(c0_bm),
        .dout(c0_dout));
    trace_seq_tb_port #(8) u_coef1 (
        .clk(clk), .men(c1_men), .wen(c1_wen), .ren(c1_ren), .addr(c1_addr), .din(c1_din), .bm(c1_bm),
        .dout(c1_dout));

    // Lane clock gates, latch open while clk is low
    reg [LANES-1:0] gate_open;
    always_latch begin
        if (!clk) begin
            gate_open = lane_clk_en;
        end
    end
    assign lane_clk = {LANES{clk}} & gate_open;

    // ------------------------------------------------------------------
    // Reference state

    int passed = 0;
    int failed = 0;
    int feed [6][1024];
    int error [6][1024];
    int h [32];
    int q [31];
    int l_matrix [6][6];
    longint unsigned coef0 [256];
    longint unsigned coef1 [256];
    int frame_interval = 300;
    bit frames_on = 1'b0;
    bit frame_busy = 1'b0;
    bit drop_next = 1'b0;
    int arm_at_cycle = -1;
    int frames_recorded = 0;
    int servo_errors = 0;
    int feed_errors = 0;
    int update_cycles;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // Full range one time in four, else a quarter of the bits fewer
    function automatic int random_value(input int bits);
        int value;
        value = int'($urandom);
        if ($urandom_range(3) == 0) begin
            return value >>> (32 - bits);
        end
        return value >>> (32 - bits + bits / 4);
    endfunction

    function automatic longint rnd16(input longint x);
        return (x + 64'sd32768) >>> 16;
    endfunction

    function automatic int sat32(input longint x);
        if (x > 64'sd2147483647) return 32'h7fffffff;
        if (x < -64'sd2147483648) return 32'h80000000;
        return int'(x);
    endfunction

    // ------------------------------------------------------------------
    // SPI memory port, as the control registers drive it

    task automatic spi(input bit write, input [2:0] space, input [2:0] axis, input [8:0] addr,
                       input [63:0] wdata, output [63:0] rdata);
        int wait_cycles;
        @(negedge clk);
        mem_req = 1'b1;
        mem_write = write;
        mem_space = space;
        mem_axis = axis;
        mem_addr = addr;
        mem_wdata = wdata;
        wait_cycles = 0;
        do begin
            @(negedge clk);
            wait_cycles++;
        end while (!mem_ack && wait_cycles < 200);
        if (!mem_ack) begin
            $display("FAIL: no mem_ack for space %0d address %0d", space, addr);
            failed++;
        end
        rdata = mem_rdata;
        mem_req = 1'b0;
    endtask

    task automatic spi_write(input [2:0] space, input [2:0] axis, input [8:0] addr, input [63:0] wdata);
        logic [63:0] unused;
        spi(1'b1, space, axis, addr, wdata, unused);
    endtask

    task automatic spi_read(input [2:0] space, input [2:0] axis, input [8:0] addr, output [63:0] rdata);
        spi(1'b0, space, axis, addr, 64'd0, rdata);
    endtask

    // ------------------------------------------------------------------
    // Servo and link: one frame every frame_interval cycles while frames_on

    bit frame_counts;

    task automatic run_frame();
        bit in_scan;
        bit bad;
        int index;
        int sample [6];
        logic [7:0] c0_read [0:3];
        logic [7:0] c1_read [0:3];
        bit c0_pending [0:3];
        bit c1_pending [0:3];
        int c0_reads = 0;
        bit burst = $urandom_range(1) == 0;
        for (int i = 0; i < 4; i++) begin
            c0_pending[i] = 1'b0;
            c1_pending[i] = 1'b0;
        end
        bad = drop_next;
        drop_next = 1'b0;
        in_scan = (scan_armed || scan_running) && !halt;
        frame_counts = in_scan;
        index = scan_count;
        frame_start = 1'b1;
        err_valid = 1'b0;
        for (int cycle = 0; cycle < frame_interval; cycle++) begin
            if (cycle == 1) frame_start = 1'b0;

            // 39 filter coefficient reads, spread at random, and states on u_coef1
            servo_c0_req = cycle >= 2 && c0_reads < 39 && (burst || $urandom_range(1) == 0);
            servo_c0_addr = 8'(c0_reads);
            if (servo_c0_req) c0_reads++;
            servo_c1_req = cycle >= 50 && cycle < 98;
            servo_c1_write = cycle >= 74;
            servo_c1_addr = (cycle < 74) ? 8'(64 + cycle - 50) : 8'(128 + cycle - 74);
            servo_c1_wdata = {$urandom, $urandom};
            if (servo_c1_req && servo_c1_write) coef1[servo_c1_addr] = servo_c1_wdata;

            // read data three cycles after the request
            if (c0_pending[3] && c0_dout !== coef0[c0_read[3]]) servo_errors++;
            if (c1_pending[3] && c1_dout !== coef1[c1_read[3]]) servo_errors++;
            for (int i = 3; i > 0; i--) begin
                c0_pending[i] = c0_pending[i - 1];
                c0_read[i] = c0_read[i - 1];
                c1_pending[i] = c1_pending[i - 1];
                c1_read[i] = c1_read[i - 1];
            end
            c0_pending[1] = servo_c0_req;
            c0_read[1] = servo_c0_addr;
            c1_pending[1] = servo_c1_req && !servo_c1_write;
            c1_read[1] = servo_c1_addr;

            if (cycle == 8) begin
                for (int axis = 0; axis < 6; axis++) begin
                    if (ff_value[32 * axis +: 32] !== (in_scan ? feed[axis][index] : 0)) feed_errors++;
                end
            end
            if (arm_at_cycle >= 0) begin
                scan_arm = cycle == arm_at_cycle;
            end
            if (cycle == 30) begin
                for (int axis = 0; axis < 6; axis++) begin
                    sample[axis] = random_value(32);
                    err_value[32 * axis +: 32] = sample[axis];
                end
                err_valid = 1'b1;
            end
            if (cycle == 45) begin
                if (bad) begin
                    frame_drop = 1'b1;
                end else begin
                    frame_good = 1'b1;
                    if (frame_counts) begin
                        for (int axis = 0; axis < 6; axis++) error[axis][index] = sample[axis];
                        frames_recorded++;
                    end
                end
            end
            if (cycle == 46) begin
                frame_good = 1'b0;
                frame_drop = 1'b0;
            end
            @(negedge clk);
        end
        servo_c0_req = 1'b0;
        servo_c1_req = 1'b0;
    endtask

    initial begin
        forever begin
            @(negedge clk);
            if (frames_on) begin
                frame_busy = 1'b1;
                run_frame();
                frame_busy = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Memory loads and checks

    task automatic load_coefficients();
        logic [63:0] word;
        for (int t = 0; t < 32; t++) h[t] = random_value(18);
        for (int t = 0; t < 31; t++) q[t] = random_value(18);
        for (int r = 0; r < 6; r++) for (int c = 0; c < 6; c++) l_matrix[r][c] = random_value(18);
        for (int w = 0; w < 256; w++) coef0[w] = {$urandom, $urandom};
        for (int t = 0; t < 63; t++) begin
            int value = (t < 32) ? h[t] : q[t - 32];
            coef0[128 + t / 3][18 * (t % 3) +: 18] = value[17:0];
        end
        for (int i = 0; i < 36; i++) begin
            int value = l_matrix[i / 6][i % 6];
            coef0[160 + i / 3][18 * (i % 3) +: 18] = value[17:0];
        end
        for (int w = 0; w < 256; w++) begin
            spi_write(3'd1, 3'd0, 9'(w), coef0[w]);
            coef1[w] = {$urandom, $urandom};
            spi_write(3'd2, 3'd0, 9'(w), coef1[w]);
        end
        for (int w = 0; w < 256; w += 37) begin
            spi_read(3'd1, 3'd0, 9'(w), word);
            check(word === coef0[w], $sformatf("u_coef0 word %0d reads back", w));
        end
    endtask

    task automatic load_traces();
        for (int axis = 0; axis < 6; axis++) begin
            for (int w = 0; w < 512; w++) begin
                feed[axis][2 * w] = random_value(32);
                feed[axis][2 * w + 1] = random_value(32);
                error[axis][2 * w] = random_value(32);
                error[axis][2 * w + 1] = random_value(32);
                spi_write(3'd3, 3'(axis), 9'(w), {feed[axis][2 * w + 1], feed[axis][2 * w]});
                spi_write(3'd4, 3'(axis), 9'(w), {error[axis][2 * w + 1], error[axis][2 * w]});
            end
        end
    endtask

    // Compare the traces with the reference over words 0 to last_word
    task automatic compare_traces(input int last_word, input string what);
        logic [63:0] word;
        int mismatches = 0;
        for (int axis = 0; axis < 6; axis++) begin
            for (int w = 0; w <= last_word; w++) begin
                spi_read(3'd3, 3'(axis), 9'(w), word);
                if (word !== {feed[axis][2 * w + 1], feed[axis][2 * w]}) begin
                    if (mismatches < 8) $display("  ff[%0d] word %0d: %h, expected %h", axis, w, word,
                                                 {feed[axis][2 * w + 1], feed[axis][2 * w]});
                    mismatches++;
                end
                spi_read(3'd4, 3'(axis), 9'(w), word);
                if (word !== {error[axis][2 * w + 1], error[axis][2 * w]}) begin
                    if (mismatches < 8) $display("  err[%0d] word %0d: %h, expected %h", axis, w, word,
                                                 {error[axis][2 * w + 1], error[axis][2 * w]});
                    mismatches++;
                end
            end
        end
        check(mismatches == 0, $sformatf("%s: traces match (%0d mismatches)", what, mismatches));
    endtask

    // Reference update from the interface formulas
    task automatic reference_update(input int n_samples);
        int w [6][1024];
        int v [6][1024];
        longint sum;
        for (int axis = 0; axis < 6; axis++) begin
            for (int n = 0; n < n_samples; n++) begin
                sum = 0;
                for (int c = 0; c < 6; c++) sum += longint'(l_matrix[axis][c]) * longint'(error[c][n]);
                w[axis][n] = sat32(rnd16(sum));
            end
        end
        for (int axis = 0; axis < 6; axis++) begin
            for (int n = 0; n < n_samples; n++) begin
                sum = 0;
                for (int t = 0; t < 32; t++) begin
                    int s = n - 16 + t;
                    if (s >= 0 && s < n_samples) sum += longint'(h[t]) * longint'(w[axis][s]);
                end
                v[axis][n] = sat32(longint'(feed[axis][n]) + rnd16(sum));
            end
        end
        for (int axis = 0; axis < 6; axis++) begin
            for (int n = 0; n < n_samples; n++) begin
                sum = 0;
                for (int t = 0; t < 31; t++) begin
                    int s = n - 15 + t;
                    if (s >= 0 && s < n_samples) sum += longint'(q[t]) * longint'(v[axis][s]);
                end
                feed[axis][n] = sat32(rnd16(sum));
                error[axis][n] = feed[axis][n];
            end
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_frames_idle();
        frames_on = 1'b0;
        while (frame_busy) @(negedge clk);
    endtask

    task automatic arm(input int n_samples);
        @(negedge clk);
        scan_length = 11'(n_samples);
        scan_arm = 1'b1;
        @(negedge clk);
        scan_arm = 1'b0;
    endtask

    // One scan of n_samples with an update, checked sample by sample
    task automatic scan_and_update(input int n_samples, input int scan_interval, input int update_interval);
        int timeout;
        int before_errors = feed_errors + servo_errors;
        $display("scan of %0d samples, update at %0d lanes", n_samples, LANES);
        learn_en = 1'b1;
        frame_interval = scan_interval;
        arm(n_samples);
        frames_on = 1'b1;
        timeout = 0;
        while (!learn_busy && timeout < n_samples * scan_interval + 4 * scan_interval) begin
            @(negedge clk);
            timeout++;
        end
        check(learn_busy, $sformatf("N=%0d: update starts at scan end", n_samples));
        check(!scan_armed && !scan_running, $sformatf("N=%0d: scan ends with its last sample", n_samples));
        frame_interval = update_interval;
        update_cycles = 0;
        while (learn_busy && update_cycles < 400000) begin
            @(negedge clk);
            update_cycles++;
        end
        check(!learn_busy, $sformatf("N=%0d: update ends", n_samples));
        wait_frames_idle();
        $display("  update of %0d samples took %0d cycles", n_samples, update_cycles);
        reference_update(n_samples);
        compare_traces((n_samples > 1000) ? 511 : n_samples / 2 + 2, $sformatf("N=%0d", n_samples));
        check(feed_errors + servo_errors == before_errors,
              $sformatf("N=%0d: servo reads and ff_value correct throughout", n_samples));
    endtask

    // ------------------------------------------------------------------
    // Control scenarios

    task automatic scan_dropped_frame();
        int timeout = 0;
        bit aborted = 1'b0;
        $display("scan of 6 samples cut by a dropped frame after 3");
        frame_interval = 250;
        frames_recorded = 0;
        arm(6);
        frames_on = 1'b1;
        while (frames_recorded < 3 && timeout < 5000) begin
            @(negedge clk);
            timeout++;
        end
        drop_next = 1'b1;
        timeout = 0;
        while (timeout < 600) begin
            @(negedge clk);
            if (scan_aborted) aborted = 1'b1;
            timeout++;
        end
        wait_frames_idle();
        check(aborted, "dropped frame: scan_aborted pulses");
        check(!scan_running && !scan_armed && !learn_busy, "dropped frame: no scan and no update");
        check(scan_count == 3, "dropped frame: three samples stay recorded");
        compare_traces(4, "dropped frame");
    endtask

    task automatic scan_halted();
        bit aborted = 1'b0;
        $display("halt while armed, then while running");
        frame_interval = 250;
        arm(4);
        wait_cycles(3);
        halt = 1'b1;
        wait_cycles(2);
        check(!scan_armed, "halt disarms an armed scan");
        halt = 1'b0;
        frames_recorded = 0;
        arm(4);
        frames_on = 1'b1;
        while (frames_recorded < 2) @(negedge clk);
        wait_cycles(20);
        halt = 1'b1;
        repeat (4) begin
            @(negedge clk);
            if (scan_aborted) aborted = 1'b1;
        end
        wait_frames_idle();
        halt = 1'b0;
        check(aborted && !scan_running && !learn_busy, "halt ends a running scan without an update");
        compare_traces(3, "halt");
    endtask

    task automatic scan_armed_in_frame();
        int timeout = 0;
        $display("scan armed while a frame is under way, learning off");
        learn_en = 1'b0;
        frame_interval = 250;
        frames_recorded = 0;
        scan_length = 11'd3;
        arm_at_cycle = 20;
        frames_on = 1'b1;
        while (!scan_armed && timeout < 1000) begin
            @(negedge clk);
            timeout++;
        end
        arm_at_cycle = -1;
        scan_arm = 1'b0;
        while (frame_busy) @(negedge clk);
        check(scan_count == 0, "frame under way at the arm is not sample 0");
        while (scan_armed || scan_running) @(negedge clk);
        wait_frames_idle();
        check(!learn_busy, "no update with learn_en clear");
        compare_traces(3, "arm in frame");
    endtask

    // Servo reads aimed from inside at the tap buffer: eight reads from the
    // cycle after token 24 of an odd group in phase B leave token 0 of the
    // next, even group five cycles after token 31. That stall would put an
    // f read at token 0 onto the write of v in another word.
    task automatic aimed_bursts();
        int aimed = 0;
        int stalls = 0;
        int last_31 = 0;
        int cycle = 0;
        $display("servo bursts aimed at the tap buffer in phase B");
        learn_en = 1'b1;
        frame_interval = 220;
        arm(80);
        frames_on = 1'b1;
        while (!learn_busy) @(negedge clk);
        wait_frames_idle();
        while (learn_busy) begin
            @(negedge clk);
            cycle++;
            if (dut.u_update.in_b && dut.u_update.issue && dut.u_update.token == 5'd31) last_31 = cycle;
            if (dut.u_update.in_b && dut.u_update.issue && dut.u_update.token == 5'd0 && cycle - last_31 == 6) stalls++;
            if (dut.u_update.in_b && dut.u_update.issue && dut.u_update.token == 5'd24 &&
                (LANES == 12 || dut.u_update.group[0])) begin
                @(negedge clk);
                cycle++;
                repeat (8) begin
                    servo_c0_req = 1'b1;
                    servo_c0_addr = 8'd0;
                    @(negedge clk);
                    cycle++;
                    if (dut.u_update.in_b && dut.u_update.issue && dut.u_update.token == 5'd31) last_31 = cycle;
                end
                servo_c0_req = 1'b0;
                aimed++;
            end
        end
        $display("  %0d bursts aimed, %0d five-cycle stalls before token 0", aimed, stalls);
        check(stalls > 10, "aimed bursts stall token 0 by five cycles");
        reference_update(80);
        compare_traces(42, "aimed bursts");
    endtask

    // Halt, unhalt and a new arm inside one frame of a running scan: the
    // frame started under the old scan and must not become sample 0
    task automatic rearm_in_frame();
        bit aborted = 1'b0;
        $display("scan halted and armed again inside one frame");
        learn_en = 1'b0;
        frame_interval = 250;
        frames_recorded = 0;
        arm(4);
        frames_on = 1'b1;
        while (frames_recorded < 1) @(negedge clk);
        while (!frame_start) @(negedge clk);
        wait_cycles(10);
        halt = 1'b1;
        @(negedge clk);
        halt = 1'b0;
        if (scan_aborted) aborted = 1'b1;
        frame_counts = 1'b0;
        arm(4);
        while (frame_busy) @(negedge clk);
        check(aborted, "re-arm in frame: the halt aborts the old scan");
        check(scan_armed && scan_count == 0, "re-arm in frame: the open frame is not sample 0");
        while (scan_armed || scan_running) @(negedge clk);
        wait_frames_idle();
        check(scan_count == 4 && !learn_busy, "re-arm in frame: four samples after it");
        compare_traces(3, "re-arm in frame");
    endtask

    task automatic spi_under_mbist();
        logic [63:0] word;
        $display("SPI request meeting MBIST");
        bist_active = 1'b1;
        spi(1'b1, 3'd4, 3'd2, 9'd1, 64'hdeadbeef_cafef00d, word);
        spi(1'b0, 3'd1, 3'd0, 9'd130, 64'd0, word);
        check(word == 64'd0, "SPI read under MBIST answers zero");
        bist_active = 1'b0;
        compare_traces(1, "SPI under MBIST");
    endtask

    // Servo reads on both coefficient memories every cycle while bist_active
    // rises and falls: every enable must be low by the third edge after the
    // rise, stay low, and come back after the fall
    task automatic mbist_enables();
        int edges;
        bit stayed_low;
        $display("memory enables against bist_active");
        wait_frames_idle();
        @(negedge clk);
        servo_c0_req = 1'b1;
        servo_c0_addr = 8'd0;
        servo_c1_req = 1'b1;
        servo_c1_write = 1'b0;
        servo_c1_addr = 8'd64;
        repeat (3) @(negedge clk);
        check(c0_men && c1_men, "servo reads reach both coefficient memories");

        bist_active = 1'b1;
        edges = 0;
        do begin
            @(negedge clk);
            edges++;
        end while ((c0_men || c1_men || |ff_men || |err_men) && edges < 10);
        $display("  enables low %0d edges after bist_active rises", edges);
        check(edges <= 3, $sformatf("enables low %0d edges after bist_active rises", edges));

        stayed_low = 1'b1;
        repeat (20) begin
            @(negedge clk);
            if (c0_men || c1_men || |ff_men || |err_men) stayed_low = 1'b0;
        end
        check(stayed_low, "enables stay low while bist_active is high");

        bist_active = 1'b0;
        edges = 0;
        do begin
            @(negedge clk);
            edges++;
        end while (!(c0_men && c1_men) && edges < 10);
        check(edges <= 3, $sformatf("servo reads resume %0d edges after bist_active falls", edges));
        servo_c0_req = 1'b0;
        servo_c1_req = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    // ------------------------------------------------------------------

    initial begin
        void'($urandom(32'd20260001 + LANES));
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        $display("loading coefficients and traces");
        load_coefficients();
        load_traces();
        compare_traces(511, "initial load");

        scan_and_update(5, 250, 300);
        scan_and_update(6, 250, 6000);
        scan_and_update(40, 250, 300);

        aimed_bursts();
        scan_dropped_frame();
        scan_halted();
        scan_armed_in_frame();
        rearm_in_frame();
        spi_under_mbist();
        mbist_enables();
        scan_and_update(1024, 220, 6000);
        $display("update cycles for 1024 samples at %0d lanes: %0d", LANES, update_cycles);

        check(servo_errors == 0, $sformatf("servo coefficient reads (%0d errors)", servo_errors));
        check(feed_errors == 0, $sformatf("ff_value at 8 cycles (%0d errors)", feed_errors));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #40ms;
        $display("FAIL: watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
