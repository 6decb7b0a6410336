// Trace sequencer update phases

module trace_seq_update #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [10:0]  length,
    output reg          done,
    output reg          lane_enable,

    // u_coef0 reads, below the servo and SPI
    output wire         c0_req,
    output wire [7:0]   c0_addr,
    input  wire         c0_grant,
    input  wire [53:0]  c0_word,
    output wire         coef_load,
    output wire [3:0]   coef_index,

    // trace accesses for the port registers
    output wire         err_read,
    output wire         err_write,
    output wire [8:0]   err_addr,
    output wire [1:0]   err_bm,
    output wire [5:0]   err_axes,
    output wire         ff_read,
    output wire         ff_write,
    output wire [8:0]   ff_addr,
    output wire [1:0]   ff_bm,
    output wire [5:0]   ff_axes,
    output reg          copying,

    // Lane controls one cycle ahead of their stage, since every lane
    // registers its own copy. The tap is for the consume stage itself.
    output wire         ring_load,
    output wire         ring_shift,
    output wire         window_load,
    output wire         window_ff,
    output wire         operand_sub,
    output wire         half_even,
    output wire         prev_even,
    output wire         zero_even,
    output wire         half_odd,
    output wire         zero_odd,
    output wire         tap_select,
    output wire [17:0]  tap,
    output wire [3:0]   row_select,

    // multiply stage, and the f operand taken at the multiply stage
    output wire         multiply_high,
    output wire         add_feed,
    output wire         feed_half,
    output wire         feed_sub,

    // accumulate stage
    output wire         accumulate,
    output wire         accumulate_first
);

    localparam STEP = (LANES == 12) ? 2 : 1;
    localparam PASSES = (LANES == 3) ? 2 : 1;
    localparam [4:0] LAST_A = (LANES == 3) ? 5'd11 : 5'd5;
    localparam [4:0] LAST_C = (LANES == 12) ? 5'd31 : 5'd30;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOAD = 3'd1;
    localparam [2:0] PHASE_A = 3'd2;
    localparam [2:0] PHASE_B = 3'd3;
    localparam [2:0] PHASE_C = 3'd4;
    localparam [2:0] PHASE_D = 3'd5;

    reg  [2:0]  phase;
    reg         sub;
    reg         draining;
    reg  [10:0] group;
    reg  [4:0]  token;
    reg  [10:0] write_count;

    wire in_a = phase == PHASE_A;
    wire in_b = phase == PHASE_B;
    wire in_c = phase == PHASE_C;
    wire in_d = phase == PHASE_D;
    wire in_window = in_b || in_c;

    // Window sample of the token; phase A uses the group sample itself
    wire [11:0] window_offset = in_b ? 12'd16 : (in_c ? ((LANES == 12) ? 12'd16 : 12'd15) : 12'd0);
    wire [4:0]  window_token = in_window ? token : 5'd0;
    wire [11:0] sample = {1'b0, group} + {7'd0, window_token} - window_offset;
    wire [11:0] sample_next = sample + 12'd1;
    wire        even_inside = !sample[11] && (sample[10:0] < length);
    wire        odd_inside = !sample_next[11] && (sample_next[10:0] < length);

    // Group boundaries
    wire [4:0]  group_last = in_a ? LAST_A : (in_b ? 5'd31 : (in_c ? LAST_C : 5'd0));
    wire        group_end = token == group_last;
    wire [10:0] group_next = in_d ? group + 11'd1 : group + STEP;
    wire [10:0] copy_words = (length + 11'd1) >> 1;
    wire        phase_end = in_d ? (group_next >= copy_words) : (group_next >= length);

    // Tap words: current, one ahead, and word 138 held for the whole update
    reg         current_valid;
    reg  [53:0] current_word;
    reg         ahead_valid;
    reg  [53:0] ahead_word;
    reg  [1:0]  slot;
    reg  [53:0] held_word;
    reg  [3:0]  prefetch_offset;
    reg  [3:1]  in_flight;
    reg  [3:0]  load_issued;
    reg  [3:0]  load_done;

    wire from_fifo = in_b ? (token < 5'd30) : (in_c && ((LANES == 12) ? token >= 5'd2 : token >= 5'd1));
    wire zero_tap = in_c && (LANES == 12) && token == 5'd0;
    wire [1:0] held_slot = in_b ? token[1:0] - 2'd2 : 2'd2;
    wire [17:0] fifo_tap = current_word[18 * slot +: 18];
    wire [17:0] held_tap = held_word[18 * held_slot +: 18];
    wire [17:0] tap_now = from_fifo ? fifo_tap : (zero_tap ? 18'd0 : held_tap);

    // Issue a token when its tap is there
    wire active = in_a || in_window || in_d;
    wire issue = active && !draining && (!from_fifo || current_valid);
    wire pop = issue && from_fifo && slot == 2'd2;

    // Read u_coef0 ahead while a word of room is left
    wire [2:0] occupancy = {2'd0, current_valid} + {2'd0, ahead_valid} + {2'd0, in_flight[1]} +
                           {2'd0, in_flight[2]} + {2'd0, in_flight[3]};
    wire       prefetch = in_window && !draining && occupancy < (pop ? 3'd3 : 3'd2);
    wire       load_read = phase == LOAD && load_issued != 4'd13;
    wire [7:0] load_addr = (load_issued == 4'd12) ? 8'd138 : 8'd160 + {4'd0, load_issued};
    wire [7:0] prefetch_addr = (in_c ? 8'd139 : 8'd128) + {4'd0, prefetch_offset};
    wire       arrive = in_flight[3];

    assign c0_req = load_read || prefetch;
    assign c0_addr = load_read ? load_addr : prefetch_addr;
    assign coef_load = arrive && phase == LOAD;
    assign coef_index = load_done;

    // Pipeline: 1-2 read in flight, 3 consume, 4 multiply, 5 accumulate, 6 result
    reg  [6:1] valid;
    reg  [6:1] kind_a;
    reg  [6:1] kind_b;
    reg  [2:1] kind_c;
    reg  [6:1] kind_d;
    reg  [4:1] first;
    reg  [6:1] last;
    reg  [6:1] high;
    reg  [6:1] pass;
    reg  [2:1] half_e;
    reg  [2:1] prev_e;
    reg  [2:1] zero_e;
    reg  [2:1] half_o;
    reg  [2:1] zero_o;
    reg  [3:1] feed_upper;
    reg  [17:0] tap_1;
    reg  [17:0] tap_2;
    reg  [17:0] tap_3;
    reg  [4:0]  token_1;
    reg  [4:0]  token_2;

    wire first_now = in_a ? (token == 5'd0 || token == 5'd6) : token == 5'd0;
    wire last_now = in_a ? (token == 5'd5 || token == 5'd11) : group_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 6'd0;
        end else begin
            valid <= {valid[5:1], issue};
        end
    end

    always @(posedge clk) begin
        kind_a <= {kind_a[5:1], in_a};
        kind_b <= {kind_b[5:1], in_b};
        kind_c <= {kind_c[1], in_c};
        kind_d <= {kind_d[5:1], in_d};
        first <= {first[3:1], first_now};
        last <= {last[5:1], last_now};
        high <= {high[5:1], in_a && token >= 5'd6};
        pass <= {pass[5:1], sub};
        half_e <= {half_e[1], in_a ? group[0] : sample[0]};
        prev_e <= {prev_e[1], in_window && sample[0]};
        zero_e <= {zero_e[1], in_window && !even_inside};
        half_o <= {half_o[1], !sample[0]};
        zero_o <= {zero_o[1], !odd_inside};
        feed_upper <= {feed_upper[2:1], group[0]};
        tap_1 <= tap_now;
        tap_2 <= tap_1;
        tap_3 <= tap_2;
        token_1 <= token;
        token_2 <= token_1;
    end

    // Lane controls, each from the stage before the one it serves
    assign ring_load = valid[2] && kind_a[2] && token_2 == 5'd0;
    assign ring_shift = valid[2] && kind_a[2] && token_2 != 5'd0;
    assign window_load = valid[2] && (kind_b[2] || kind_c[2]);
    assign window_ff = kind_c[2];
    assign operand_sub = pass[2] && !kind_a[2];
    assign half_even = half_e[2];
    assign prev_even = prev_e[2];
    assign zero_even = zero_e[2];
    assign half_odd = half_o[2];
    assign zero_odd = zero_o[2];
    assign tap_select = !kind_a[2];
    assign tap = tap_3;
    assign row_select = token_2[3:0];
    assign multiply_high = high[3];
    assign add_feed = kind_b[3];
    assign feed_half = feed_upper[3];
    assign feed_sub = pass[3];
    assign accumulate = valid[4] && !kind_d[4];
    assign accumulate_first = first[4];

    // Results and copies to write
    wire result_write = valid[6] && last[6] && !kind_d[6];
    wire copy_write = valid[3] && kind_d[3];
    wire group_pass = kind_a[6] ? high[6] : pass[6];
    wire [5:0] write_axes = (LANES == 3) ? (group_pass ? 6'b111000 : 6'b000111) : 6'b111111;
    wire [10:0] write_next = write_count + 11'd1;
    wire [1:0] write_bm = (LANES == 12 || copy_write) ? {write_next < length, 1'b1} :
                          (write_count[0] ? 2'b10 : 2'b01);

    // Phase sequence
    wire pipe_empty = valid == 6'd0 && in_flight == 3'd0;
    wire drained = draining && pipe_empty;
    wire last_pass = (PASSES == 1) || sub;
    wire start_b = (drained && in_a) || (drained && in_b && !last_pass);
    wire start_c = (drained && in_b && last_pass) || (drained && in_c && !last_pass);
    wire start_d = drained && in_c && last_pass;
    wire finish = drained && in_d;
    wire start_a = arrive && phase == LOAD && load_done == 4'd12;
    wire start_phase = start_a || start_b || start_c || start_d;

    // Reads of the issued token. The f of a group is read at token 30 of
    // the group before, where no stall can bring it onto the write of v
    // two groups back, and before group 0 while the pipeline is empty.
    wire read_a = issue && in_a && token == 5'd0 && !group[0];
    wire read_window = issue && in_window && (token == 5'd0 || ((LANES == 12) ? sample[0] : !sample[0]));
    wire read_feed = start_b || (issue && in_b && token == 5'd30);
    wire [8:0] feed_word = start_b ? 9'd0 : group_next[9:1];
    wire read_copy = issue && in_d;
    wire [8:0] window_word = (LANES == 12) ? sample_next[9:1] : sample[9:1];
    wire [5:0] pass_axes = (LANES == 3) ? (sub ? 6'b111000 : 6'b000111) : 6'b111111;

    assign err_read = read_a || (read_window && in_b) || read_copy;
    assign err_write = result_write && !kind_b[6];
    assign err_addr = read_a ? group[9:1] : (read_copy ? group[8:0] : (err_write ? write_count[9:1] : window_word));
    assign err_bm = write_bm;
    assign err_axes = err_write ? write_axes : ((read_a || read_copy) ? 6'b111111 : pass_axes);

    assign ff_read = read_feed || (read_window && in_c);
    assign ff_write = (result_write && kind_b[6]) || copy_write;
    assign ff_addr = read_feed ? feed_word : (ff_write ? write_count[9:1] : window_word);
    assign ff_bm = write_bm;
    assign ff_axes = (copy_write || read_feed) ? 6'b111111 : (ff_write ? write_axes : pass_axes);

    // Phase, token and group registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            sub <= 1'b0;
            draining <= 1'b0;
            group <= 11'd0;
            token <= 5'd0;
            write_count <= 11'd0;
            done <= 1'b0;
            lane_enable <= 1'b0;
            copying <= 1'b0;
        end else begin
            done <= finish;

            // phase changes, with phase D also in its own register for the
            // write data selects
            if (start) begin
                phase <= LOAD;
                sub <= 1'b0;
                lane_enable <= 1'b1;
                copying <= 1'b0;
            end else if (start_a) begin
                phase <= PHASE_A;
            end else if (start_b) begin
                phase <= PHASE_B;
                sub <= in_b;
            end else if (start_c) begin
                phase <= PHASE_C;
                sub <= in_c;
            end else if (start_d) begin
                phase <= PHASE_D;
                sub <= 1'b0;
                lane_enable <= 1'b0;
                copying <= 1'b1;
            end else if (finish) begin
                phase <= IDLE;
                copying <= 1'b0;
            end

            // token and group counters
            if (start_phase) begin
                draining <= 1'b0;
                group <= 11'd0;
                token <= 5'd0;
                write_count <= 11'd0;
            end else if (issue) begin
                if (group_end) begin
                    token <= 5'd0;
                    group <= group_next;
                    draining <= phase_end;
                end else begin
                    token <= token + 5'd1;
                end
            end

            // written samples
            if (!start_phase && copy_write) begin
                write_count <= write_count + 11'd2;
            end else if (!start_phase && result_write && (LANES != 3 || !kind_a[6] || high[6])) begin
                write_count <= write_count + STEP;
            end
        end
    end

    // u_coef0 read tracking
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 3'd0;
            load_issued <= 4'd0;
            load_done <= 4'd0;
            prefetch_offset <= 4'd0;
        end else begin
            in_flight <= {in_flight[2:1], c0_req && c0_grant};
            if (start) begin
                load_issued <= 4'd0;
                load_done <= 4'd0;
            end else begin
                if (load_read && c0_grant) begin
                    load_issued <= load_issued + 4'd1;
                end
                if (coef_load) begin
                    load_done <= load_done + 4'd1;
                end
            end
            if (start_phase) begin
                prefetch_offset <= 4'd0;
            end else if (prefetch && c0_grant) begin
                prefetch_offset <= (prefetch_offset == 4'd9) ? 4'd0 : prefetch_offset + 4'd1;
            end
        end
    end

    // Tap buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            ahead_valid <= 1'b0;
            slot <= 2'd0;
        end else if (start_phase) begin
            current_valid <= 1'b0;
            ahead_valid <= 1'b0;
            slot <= 2'd0;
        end else if (in_window) begin
            if (issue && from_fifo) begin
                slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            end
            if (pop) begin
                current_valid <= ahead_valid || arrive;
                ahead_valid <= ahead_valid && arrive;
            end else if (arrive) begin
                current_valid <= 1'b1;
                ahead_valid <= current_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (phase == LOAD && arrive && load_done == 4'd12) begin
            held_word <= c0_word;
        end
        if (pop) begin
            current_word <= ahead_valid ? ahead_word : c0_word;
            ahead_word <= c0_word;
        end else if (arrive) begin
            if (current_valid) begin
                ahead_word <= c0_word;
            end else begin
                current_word <= c0_word;
            end
        end
    end

endmodule
