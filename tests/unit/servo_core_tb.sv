// Servo core unit test

`timescale 1ns/1ps

module servo_core_tb;

    localparam real PERIOD = 8.333;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(PERIOD / 2) clk = !clk;

    // design under test
    reg          beat_valid = 1'b0;
    reg  [15:0]  beat_data = 16'd0;
    reg  [4:0]   beat_index = 5'd0;
    reg          frame_start = 1'b0;
    reg          frame_good = 1'b0;
    reg          frame_bad = 1'b0;
    reg          halt = 1'b1;
    reg          commit = 1'b0;
    reg  [191:0] ff_value = 192'd0;
    reg  [63:0]  c0_rdata = 64'd0;
    reg  [63:0]  c1_rdata = 64'd0;
    wire         coef_bank;
    wire         state_bank;
    wire         commit_pending;
    wire         servo_busy;
    wire         c0_req;
    wire [7:0]   c0_addr;
    wire         c1_req;
    wire         c1_write;
    wire [7:0]   c1_addr;
    wire [63:0]  c1_wdata;
    wire [191:0] err_value;
    wire         err_valid;
    wire         force_valid;
    wire [143:0] force_word;

    servo_core dut (
        .clk            (clk),
        .clk_matrix     (clk),
        .rst_n          (rst_n),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_index     (beat_index),
        .frame_start    (frame_start),
        .frame_good     (frame_good),
        .frame_bad      (frame_bad),
        .halt           (halt),
        .commit         (commit),
        .coef_bank      (coef_bank),
        .state_bank     (state_bank),
        .commit_pending (commit_pending),
        .servo_busy     (servo_busy),
        .c0_req         (c0_req),
        .c0_addr        (c0_addr),
        .c0_rdata       (c0_rdata),
        .c1_req         (c1_req),
        .c1_write       (c1_write),
        .c1_addr        (c1_addr),
        .c1_wdata       (c1_wdata),
        .c1_rdata       (c1_rdata),
        .ff_value       (ff_value),
        .err_value      (err_value),
        .err_valid      (err_valid),
        .force_valid    (force_valid),
        .force_word     (force_word)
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

    // Memory ports as the sequencer and the macro wrapper build them: request
    // registers, the kit macro, and a capture register one cycle after the
    // read. The bench's own accesses stand in for SPI and the lanes and only
    // get the cycles the servo leaves free.
    reg         bench0_req = 1'b0;
    reg         bench0_write = 1'b0;
    reg  [7:0]  bench0_addr = 8'd0;
    reg  [63:0] bench0_wdata = 64'd0;
    reg         bench1_req = 1'b0;
    reg         bench1_write = 1'b0;
    reg  [7:0]  bench1_addr = 8'd0;
    reg  [63:0] bench1_wdata = 64'd0;

    reg         m0_men = 1'b0;
    reg         m0_wen = 1'b0;
    reg         m0_ren = 1'b0;
    reg  [7:0]  m0_addr = 8'd0;
    reg  [63:0] m0_din = 64'd0;
    reg         m0_read_done = 1'b0;
    wire [63:0] m0_dout;
    reg         m1_men = 1'b0;
    reg         m1_wen = 1'b0;
    reg         m1_ren = 1'b0;
    reg  [7:0]  m1_addr = 8'd0;
    reg  [63:0] m1_din = 64'd0;
    reg         m1_read_done = 1'b0;
    wire [63:0] m1_dout;

    always @(posedge clk) begin
        m0_men <= c0_req || bench0_req;
        m0_wen <= !c0_req && bench0_req && bench0_write;
        m0_ren <= c0_req || (bench0_req && !bench0_write);
        m0_addr <= c0_req ? c0_addr : bench0_addr;
        m0_din <= bench0_wdata;
        m0_read_done <= m0_men && m0_ren;
        if (m0_read_done) begin
            c0_rdata <= m0_dout;
        end
        m1_men <= c1_req || bench1_req;
        m1_wen <= c1_req ? c1_write : (bench1_req && bench1_write);
        m1_ren <= c1_req ? !c1_write : (bench1_req && !bench1_write);
        m1_addr <= c1_req ? c1_addr : bench1_addr;
        m1_din <= c1_req ? c1_wdata : bench1_wdata;
        m1_read_done <= m1_men && m1_ren;
        if (m1_read_done) begin
            c1_rdata <= m1_dout;
        end
    end

    RM_IHPSG13_1P_256x64_c2_bm_bist u_coef0 (
        .A_CLK       (clk),
        .A_MEN       (m0_men),
        .A_WEN       (m0_wen),
        .A_REN       (m0_ren),
        .A_ADDR      (m0_addr),
        .A_DIN       (m0_din),
        .A_DLY       (1'b1),
        .A_DOUT      (m0_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_coef1 (
        .A_CLK       (clk),
        .A_MEN       (m1_men),
        .A_WEN       (m1_wen),
        .A_REN       (m1_ren),
        .A_ADDR      (m1_addr),
        .A_DIN       (m1_din),
        .A_DLY       (1'b1),
        .A_DOUT      (m1_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Bench accesses: a queue of writes, and random reads in free cycles
    reg  [63:0] write_queue_data [0:511];
    reg  [8:0]  write_queue_addr [0:511];
    integer     write_head = 0;
    integer     write_tail = 0;
    bit         noise = 1'b1;

    always @(negedge clk) begin
        bench0_req = 1'b0;
        bench1_req = 1'b0;
        if (write_head != write_tail) begin
            if (write_queue_addr[write_head % 512][8] == 1'b0 && !c0_req) begin
                bench0_req = 1'b1;
                bench0_write = 1'b1;
                bench0_addr = write_queue_addr[write_head % 512][7:0];
                bench0_wdata = write_queue_data[write_head % 512];
                write_head = write_head + 1;
            end else if (write_queue_addr[write_head % 512][8] == 1'b1 && !c1_req) begin
                bench1_req = 1'b1;
                bench1_write = 1'b1;
                bench1_addr = write_queue_addr[write_head % 512][7:0];
                bench1_wdata = write_queue_data[write_head % 512];
                write_head = write_head + 1;
            end
        end
        if (noise && !bench0_req && !c0_req && $urandom_range(0, 2) != 0) begin
            bench0_req = 1'b1;
            bench0_write = 1'b0;
            bench0_addr = 8'($urandom);
        end
        if (noise && !bench1_req && !c1_req && $urandom_range(0, 2) != 0) begin
            bench1_req = 1'b1;
            bench1_write = 1'b0;
            bench1_addr = 8'($urandom);
        end
    end

    // Shadow copies of the coefficient words, kept by the bench's writes
    reg [63:0] coef0_shadow [0:255];
    reg [63:0] coef1_shadow [0:255];

    task automatic queue_write(input bit space, input [7:0] address, input [63:0] data);
        write_queue_addr[write_tail % 512] = {space, address};
        write_queue_data[write_tail % 512] = data;
        write_tail = write_tail + 1;
        if (space) begin
            coef1_shadow[address] = data;
        end else begin
            coef0_shadow[address] = data;
        end
    endtask

    task automatic drain_writes;
        while (write_head != write_tail) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
    endtask

    // Reference model from the interface formulas
    function automatic longint sat(input longint value, input integer bits);
        longint high = (64'sd1 <<< (bits - 1)) - 1;
        longint low = -(64'sd1 <<< (bits - 1));
        if (value > high) begin
            return high;
        end
        if (value < low) begin
            return low;
        end
        return value;
    endfunction

    function automatic longint rnd20(input longint value);
        return (value + 64'sd524288) >>> 20;
    endfunction

    function automatic longint signed24(input [23:0] value);
        return longint'($signed(value));
    endfunction

    function automatic longint signed32(input [31:0] value);
        return longint'($signed(value));
    endfunction

    longint filter_set [0:5][0:12];
    longint matrix_set [0:5][0:5];
    longint model_states [0:5][0:7];
    longint next_states [0:5][0:7];
    longint expect_error [0:5];
    longint expect_force [0:5];
    bit     model_zero = 1'b1;
    bit     model_coef_bank = 1'b0;
    bit     model_pending = 1'b0;
    bit     model_state_bank = 1'b0;

    task automatic load_set(input bit bank);
        integer axis;
        integer term;
        integer index;
        integer row;
        integer column;
        for (axis = 0; axis < 6; axis = axis + 1) begin
            for (term = 0; term < 13; term = term + 1) begin
                index = 13 * axis + term;
                filter_set[axis][term] = signed24(coef0_shadow[(bank ? 64 : 0) + index / 2][32 * (index % 2) +: 24]);
            end
        end
        for (row = 0; row < 6; row = row + 1) begin
            for (column = 0; column < 6; column = column + 1) begin
                index = 6 * column + row;
                matrix_set[row][column] = signed24(coef1_shadow[(bank ? 32 : 0) + index / 2][32 * (index % 2) +: 24]);
            end
        end
    endtask

    task automatic model_frame(input longint positions [0:5], input longint setpoints [0:5], input longint feedforward [0:5]);
        longint w [0:5];
        longint c [0:12];
        longint s [0:7];
        longint e;
        longint d;
        longint i;
        longint u;
        longint v;
        longint sum;
        integer axis;
        integer row;
        for (axis = 0; axis < 6; axis = axis + 1) begin
            for (row = 0; row < 13; row = row + 1) begin
                c[row] = filter_set[axis][row];
            end
            for (row = 0; row < 8; row = row + 1) begin
                s[row] = model_zero ? 64'sd0 : model_states[axis][row];
            end
            e = sat(setpoints[axis] - positions[axis], 32);
            d = sat(e - s[0], 32);
            i = sat(s[1] + rnd20(c[1] * e), 32);
            u = sat(rnd20(c[0] * e + c[2] * d) + i, 32);
            v = sat(rnd20(c[3] * u + c[4] * s[2] + c[5] * s[3] - c[6] * s[4] - c[7] * s[5]), 32);
            w[axis] = sat(rnd20(c[8] * v + c[9] * s[4] + c[10] * s[5] - c[11] * s[6] - c[12] * s[7]), 32);
            expect_error[axis] = e;
            next_states[axis][0] = e;
            next_states[axis][1] = i;
            next_states[axis][2] = u;
            next_states[axis][3] = s[2];
            next_states[axis][4] = v;
            next_states[axis][5] = s[4];
            next_states[axis][6] = w[axis];
            next_states[axis][7] = s[6];
        end
        for (row = 0; row < 6; row = row + 1) begin
            sum = 0;
            for (axis = 0; axis < 6; axis = axis + 1) begin
                sum = sum + matrix_set[row][axis] * w[axis];
            end
            expect_force[row] = sat(rnd20(sum) + feedforward[row], 24);
        end
    endtask

    // Frame driver. Beats come about every 2.4 cycles as from the 50 MHz
    // link, or with random gaps; frame_good or frame_bad follows the last beat.
    integer gap_mode = 0;
    integer good_delay = 3;
    integer cut_after = 24;
    bit     overlong = 1'b0;
    bit     commit_with_start = 1'b0;
    integer halt_at_beat = -1;
    longint frame_positions [0:5];
    longint frame_setpoints [0:5];
    longint frame_feedforward [0:5];
    integer last_beat_cycle = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic integer beat_gap(input integer beat);
        if (gap_mode == 0) begin
            return ((beat + 1) * 12) / 5 - (beat * 12) / 5;
        end else if (gap_mode == 1) begin
            return $urandom_range(1, 4);
        end else begin
            return (beat % 4 == 3) ? 30 : 1;
        end
    endfunction

    task automatic send_frame;
        integer beat;
        integer axis;
        reg [31:0] word;
        @(negedge clk);
        for (beat = 0; beat < cut_after; beat = beat + 1) begin
            axis = beat / 4;
            word = (beat % 4 < 2) ? frame_positions[axis][31:0] : frame_setpoints[axis][31:0];
            beat_valid = 1'b1;
            beat_index = 5'(beat);
            beat_data = (beat % 2 == 0) ? word[31:16] : word[15:0];
            frame_start = beat == 0;
            commit = commit_with_start && beat == 0;
            if (beat == 23) begin
                last_beat_cycle = cycle;
            end
            if (beat == halt_at_beat) begin
                halt = 1'b1;
            end
            @(negedge clk);
            beat_valid = 1'b0;
            frame_start = 1'b0;
            commit = 1'b0;
            if (beat == 7) begin
                ff_value = {32'(frame_feedforward[5]), 32'(frame_feedforward[4]), 32'(frame_feedforward[3]),
                            32'(frame_feedforward[2]), 32'(frame_feedforward[1]), 32'(frame_feedforward[0])};
            end
            repeat (beat_gap(beat) - 1) @(negedge clk);
        end
        repeat (good_delay) @(negedge clk);
        if (cut_after == 24 && !overlong) begin
            frame_good = 1'b1;
        end else begin
            frame_bad = 1'b1;
        end
        @(negedge clk);
        frame_good = 1'b0;
        frame_bad = 1'b0;
    endtask

    // Output monitor
    integer forces_seen = 0;
    integer latency_min = 1000;
    integer latency_max = 0;
    integer force_cycle = 0;
    reg [143:0] force_captured;

    always @(posedge clk) begin
        if (force_valid) begin
            forces_seen = forces_seen + 1;
            force_cycle = cycle;
            force_captured = force_word;
        end
    end

    // Port use per frame: reads of u_coef0, and the longest run of cycles in
    // which the servo holds each port
    integer c0_reads = 0;
    integer c0_run = 0;
    integer c1_run = 0;
    integer c0_run_max = 0;
    integer c1_run_max = 0;

    always @(posedge clk) begin
        if (frame_start) begin
            c0_reads = 0;
        end
        c0_reads = c0_reads + (c0_req ? 1 : 0);
        c0_run = c0_req ? c0_run + 1 : 0;
        c1_run = c1_req ? c1_run + 1 : 0;
        if (c0_run > c0_run_max) begin
            c0_run_max = c0_run;
        end
        if (c1_run > c1_run_max) begin
            c1_run_max = c1_run;
        end
    end

    // Every servo write must go to the inactive state bank
    integer bad_writes = 0;

    always @(posedge clk) begin
        if (c1_req && c1_write) begin
            if (c1_addr < (state_bank ? 8'd64 : 8'd128) || c1_addr > (state_bank ? 8'd87 : 8'd151)) begin
                bad_writes = bad_writes + 1;
            end
        end
    end

    // Run one frame and compare forces, errors and written states
    task automatic run_frame(input string label, input bit expect_output);
        integer axis;
        integer offset;
        integer seen_before;
        integer latency;
        bit     ok;
        bit     was_zero;
        reg [63:0] word;
        reg [63:0] expected_word;
        if (model_pending) begin
            model_coef_bank = !model_coef_bank;
        end
        load_set(model_coef_bank);
        was_zero = model_zero;
        model_frame(frame_positions, frame_setpoints, frame_feedforward);
        seen_before = forces_seen;
        ff_value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        fork
            send_frame();
            begin
                @(posedge clk iff frame_start);
                @(negedge clk);
                check(servo_busy && !err_valid, {label, ": busy rises and err_valid falls after frame_start"});
            end
        join
        if (expect_output) begin
            while (forces_seen == seen_before && cycle < last_beat_cycle + 200) begin
                @(posedge clk);
            end
            check(forces_seen == seen_before + 1, {label, ": one output frame"});
            latency = force_cycle - last_beat_cycle;
            if (gap_mode == 0 && latency < latency_min) begin
                latency_min = latency;
            end
            if (gap_mode == 0 && latency > latency_max) begin
                latency_max = latency;
            end
            ok = 1'b1;
            for (axis = 0; axis < 6; axis = axis + 1) begin
                if (force_captured[143 - 24 * axis -: 24] != expect_force[axis][23:0]) begin
                    ok = 1'b0;
                    $display("  force %0d: got %0d expected %0d", axis,
                             $signed(force_captured[143 - 24 * axis -: 24]), expect_force[axis]);
                end
                if (err_value[32 * axis +: 32] != expect_error[axis][31:0]) begin
                    ok = 1'b0;
                    $display("  error %0d: got %0d expected %0d", axis, $signed(err_value[32 * axis +: 32]),
                             expect_error[axis]);
                end
            end
            check(ok, {label, ": forces and errors"});
            check(err_valid, {label, ": err_valid"});
            check(c0_reads == 57, {label, ": 57 reads of u_coef0"});
            repeat (2) @(posedge clk);
            check(!servo_busy, {label, ": busy falls with the output"});
            check(state_bank == !model_state_bank, {label, ": state bank switched"});
            ok = 1'b1;
            for (axis = 0; axis < 6; axis = axis + 1) begin
                for (offset = 0; offset < 4; offset = offset + 1) begin
                    word = u_coef1.i_SRAM_1P_behavioral_bm_bist.memory[(model_state_bank ? 64 : 128) + 4 * axis + offset];
                    expected_word = {next_states[axis][2 * offset + 1][31:0], next_states[axis][2 * offset][31:0]};
                    if (word != expected_word) begin
                        ok = 1'b0;
                        $display("  state word %0d of axis %0d: got %h expected %h", offset, axis, word, expected_word);
                    end
                end
            end
            check(ok, {label, was_zero ? ": states written, from zero states" : ": states written"});
            for (axis = 0; axis < 6; axis = axis + 1) begin
                for (offset = 0; offset < 8; offset = offset + 1) begin
                    model_states[axis][offset] = next_states[axis][offset];
                end
            end
            model_state_bank = !model_state_bank;
            model_zero = 1'b0;
            model_pending = 1'b0;
        end else begin
            check(!servo_busy, {label, ": busy falls by the end of the frame"});
            repeat (60) @(posedge clk);
            check(forces_seen == seen_before, {label, ": no output frame"});
            check(!servo_busy, {label, ": busy falls"});
            check(state_bank == model_state_bank, {label, ": state bank kept"});
            if (model_pending && !halt) begin
                model_coef_bank = !model_coef_bank;
            end else if (model_pending) begin
                model_pending = 1'b0;
            end
        end
        check(coef_bank == model_coef_bank, {label, ": coefficient bank"});
        check(commit_pending == model_pending, {label, ": commit_pending"});
        check(bad_writes == 0, {label, ": writes only to the inactive state bank"});
        repeat (200) @(posedge clk);
    endtask

    // Coefficient sets
    task automatic write_set(input bit bank, input integer kind);
        integer word;
        reg [23:0] low;
        reg [23:0] high;
        for (word = 0; word < 39; word = word + 1) begin
            low = set_value(kind, 2 * word);
            high = set_value(kind, 2 * word + 1);
            queue_write(1'b0, 8'((bank ? 64 : 0) + word), {8'($urandom), high, 8'($urandom), low});
        end
        for (word = 0; word < 18; word = word + 1) begin
            low = 24'($urandom);
            high = 24'($urandom);
            if (kind == 1) begin
                low = (word % 2 == 0) ? 24'h7f_ffff : 24'h80_0000;
                high = (word % 3 == 0) ? 24'h80_0000 : 24'h7f_ffff;
            end else if (kind == 0) begin
                low = {{5{low[23]}}, low[18:0]};
                high = {{5{high[23]}}, high[18:0]};
            end
            queue_write(1'b1, 8'((bank ? 32 : 0) + word), {8'($urandom), high, 8'($urandom), low});
        end
    endtask

    task automatic write_inactive(input integer kind);
        write_set(!model_coef_bank, kind);
    endtask

    // kind 0: moderate random gains, kind 1: extremes, kind 2: full random
    function automatic [23:0] set_value(input integer kind, input integer index);
        reg [23:0] value;
        value = 24'($urandom);
        if (kind == 0) begin
            value = {{4{value[23]}}, value[19:0]};
        end else if (kind == 1) begin
            value = (index % 3 == 0) ? 24'h80_0000 : ((index % 3 == 1) ? 24'h7f_ffff : value);
        end
        return value;
    endfunction

    task automatic random_frame(input integer range_bits);
        integer axis;
        for (axis = 0; axis < 6; axis = axis + 1) begin
            frame_positions[axis] = signed32(32'($urandom)) >>> (32 - range_bits);
            frame_setpoints[axis] = signed32(32'($urandom)) >>> (32 - range_bits);
            frame_feedforward[axis] = signed32(32'($urandom)) >>> $urandom_range(0, 24);
        end
    endtask

    task automatic do_commit;
        @(negedge clk);
        commit = 1'b1;
        @(negedge clk);
        commit = 1'b0;
        if (halt) begin
            model_coef_bank = !model_coef_bank;
        end else begin
            model_pending = 1'b1;
        end
    endtask

    task automatic set_halt(input bit value);
        @(negedge clk);
        halt = value;
        if (value) begin
            model_zero = 1'b1;
            if (model_pending) begin
                model_coef_bank = !model_coef_bank;
                model_pending = 1'b0;
            end
        end
        repeat (3) @(negedge clk);
    endtask

    // Watchdog
    initial begin
        #20ms;
        $display("servo_core_tb: watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    integer repeat_index;
    integer word_index;

    initial begin
        for (word_index = 0; word_index < 256; word_index = word_index + 1) begin
            coef0_shadow[word_index] = 64'd0;
            coef1_shadow[word_index] = 64'd0;
        end
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        $display("servo_core_tb: reset values");
        check(!servo_busy && !force_valid && !c0_req && !c1_req, "idle after reset");
        check(coef_bank == 1'b0 && state_bank == 1'b0 && !commit_pending, "banks after reset");

        $display("servo_core_tb: load and commit while halted");
        write_set(1'b1, 0);
        for (word_index = 64; word_index < 152; word_index = word_index + 1) begin
            queue_write(1'b1, 8'(word_index), {$urandom, $urandom});
        end
        drain_writes();
        do_commit();
        repeat (2) @(negedge clk);
        check(coef_bank == 1'b1 && !commit_pending, "commit while halted switches at once");

        $display("servo_core_tb: first frame after halt reads zero states");
        set_halt(1'b0);
        random_frame(20);
        run_frame("first frame", 1'b1);

        $display("servo_core_tb: frames at the link rate");
        for (repeat_index = 0; repeat_index < 6; repeat_index = repeat_index + 1) begin
            random_frame(24);
            run_frame("link rate", 1'b1);
        end

        $display("servo_core_tb: random beat gaps and late frame_good");
        gap_mode = 1;
        for (repeat_index = 0; repeat_index < 6; repeat_index = repeat_index + 1) begin
            good_delay = $urandom_range(1, 80);
            random_frame(26);
            run_frame("random gaps", 1'b1);
        end
        gap_mode = 2;
        good_delay = 2;
        random_frame(26);
        run_frame("late fourth beats", 1'b1);
        gap_mode = 0;
        good_delay = 3;

        $display("servo_core_tb: commit while running");
        write_inactive(2);
        random_frame(24);
        run_frame("old set while writing", 1'b1);
        drain_writes();
        do_commit();
        check(commit_pending, "commit pending after commit");
        random_frame(24);
        run_frame("new set after commit", 1'b1);

        $display("servo_core_tb: dropped frames");
        cut_after = 13;
        random_frame(24);
        run_frame("cut frame", 1'b0);
        cut_after = 24;
        random_frame(24);
        run_frame("frame after cut frame", 1'b1);
        write_inactive(0);
        drain_writes();
        do_commit();
        cut_after = 22;
        random_frame(24);
        run_frame("cut frame with commit pending", 1'b0);
        cut_after = 24;
        random_frame(24);
        run_frame("commit after cut frame", 1'b1);

        $display("servo_core_tb: frame with more than 24 beats, dropped after its result is ready");
        overlong = 1'b1;
        good_delay = 70;
        random_frame(24);
        run_frame("overlong frame", 1'b0);
        overlong = 1'b0;
        good_delay = 3;
        random_frame(24);
        run_frame("frame after overlong frame", 1'b1);

        $display("servo_core_tb: commit in the cycle of frame_start");
        write_inactive(0);
        drain_writes();
        commit_with_start = 1'b1;
        model_pending = 1'b1;
        random_frame(24);
        run_frame("commit with frame_start", 1'b1);
        commit_with_start = 1'b0;

        $display("servo_core_tb: saturation");
        write_inactive(1);
        drain_writes();
        do_commit();
        for (repeat_index = 0; repeat_index < 6; repeat_index = repeat_index + 1) begin
            random_frame(32);
            run_frame("extreme set", 1'b1);
        end
        for (repeat_index = 0; repeat_index < 6; repeat_index = repeat_index + 1) begin
            frame_positions[repeat_index] = (repeat_index % 2 == 0) ? 64'sd2147483647 : -64'sd2147483648;
            frame_setpoints[repeat_index] = -frame_positions[repeat_index] - 1;
        end
        run_frame("error saturation", 1'b1);
        write_inactive(2);
        drain_writes();
        do_commit();
        for (repeat_index = 0; repeat_index < 4; repeat_index = repeat_index + 1) begin
            random_frame(32);
            run_frame("random set, full range", 1'b1);
        end

        $display("servo_core_tb: halt during a frame");
        halt_at_beat = 17;
        model_zero = 1'b1;
        random_frame(24);
        run_frame("halted frame", 1'b0);
        halt_at_beat = -1;
        for (word_index = 64; word_index < 152; word_index = word_index + 1) begin
            queue_write(1'b1, 8'(word_index), {$urandom, $urandom});
        end
        write_inactive(0);
        drain_writes();
        do_commit();
        check(coef_bank == model_coef_bank, "commit while halted after a halted frame");
        set_halt(1'b0);
        random_frame(24);
        run_frame("zero states after halt", 1'b1);
        random_frame(24);
        run_frame("states after halt", 1'b1);

        $display("servo_core_tb: halt with a commit pending");
        write_inactive(2);
        drain_writes();
        do_commit();
        set_halt(1'b1);
        check(coef_bank == model_coef_bank && !commit_pending, "pending commit switches when halted");
        set_halt(1'b0);
        cut_after = 5;
        random_frame(24);
        run_frame("cut frame after halt", 1'b0);
        cut_after = 24;
        random_frame(24);
        run_frame("zero states after a cut frame", 1'b1);

        $display("servo_core_tb: quiet ports");
        noise = 1'b0;
        random_frame(28);
        run_frame("no other traffic", 1'b1);
        noise = 1'b1;

        $display("servo_core_tb: latency from the 24th beat to force_valid, %0d to %0d cycles", latency_min, latency_max);
        $display("servo_core_tb: longest servo run on u_coef0 %0d cycles, on u_coef1 %0d cycles", c0_run_max, c1_run_max);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
