// Trace sequencer

module trace_seq #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // servo memory requests, never stalled
    input  wire                 servo_c0_req,
    input  wire [7:0]           servo_c0_addr,
    input  wire                 servo_c1_req,
    input  wire                 servo_c1_write,
    input  wire [7:0]           servo_c1_addr,
    input  wire [63:0]          servo_c1_wdata,
    output wire [191:0]         ff_value,
    input  wire [191:0]         err_value,
    input  wire                 err_valid,

    // input link frames
    input  wire                 frame_start,
    input  wire                 frame_good,
    input  wire                 frame_drop,

    // control and status
    input  wire                 halt,
    input  wire                 learn_en,
    input  wire                 scan_arm,
    input  wire [10:0]          scan_length,
    output reg                  scan_armed,
    output reg                  scan_running,
    output reg                  learn_busy,
    output wire [10:0]          scan_count,
    output reg                  update_done,
    output reg                  scan_aborted,

    // SPI memory requests
    input  wire                 mem_req,
    input  wire                 mem_write,
    input  wire [2:0]           mem_space,
    input  wire [2:0]           mem_axis,
    input  wire [8:0]           mem_addr,
    input  wire [63:0]          mem_wdata,
    output wire                 mem_ack,
    output reg  [63:0]          mem_rdata,

    input  wire                 bist_active,

    // feedforward traces
    output wire [5:0]           ff_men,
    output wire [5:0]           ff_wen,
    output wire [5:0]           ff_ren,
    output wire [6*9-1:0]       ff_addr,
    output wire [6*64-1:0]      ff_din,
    output wire [6*2-1:0]       ff_bm,
    input  wire [6*64-1:0]      ff_dout,

    // error traces
    output wire [5:0]           err_men,
    output wire [5:0]           err_wen,
    output wire [5:0]           err_ren,
    output wire [6*9-1:0]       err_addr,
    output wire [6*64-1:0]      err_din,
    output wire [6*2-1:0]       err_bm,
    input  wire [6*64-1:0]      err_dout,

    // coefficient memories
    output reg                  c0_men,
    output reg                  c0_wen,
    output reg                  c0_ren,
    output reg  [7:0]           c0_addr,
    output reg  [63:0]          c0_din,
    output wire [1:0]           c0_bm,
    input  wire [63:0]          c0_dout,
    output reg                  c1_men,
    output reg                  c1_wen,
    output reg                  c1_ren,
    output reg  [7:0]           c1_addr,
    output reg  [63:0]          c1_din,
    output wire [1:0]           c1_bm,
    input  wire [63:0]          c1_dout,

    // learning lane clocks
    output wire [LANES-1:0]     lane_clk_en,
    input  wire [LANES-1:0]     lane_clk
);

    localparam AXES = (LANES == 3) ? 2 : 1;

    // Scan control

    reg  [10:0] scan_length_q;
    reg  [10:0] count;
    reg         frame_in_scan;
    reg         record_pending;
    reg         feed_enable;
    reg         feed_upper;

    wire scanning = scan_armed || scan_running;
    wire stop_running = scan_running && (halt || frame_drop);
    wire stop_armed = scan_armed && halt;
    wire record = record_pending && err_valid && !halt && !(scan_running && frame_drop);
    wire [10:0] count_next = count + 11'd1;
    wire last_sample = count_next == scan_length_q;
    wire update_start = record && last_sample && learn_en;
    wire update_finish;
    wire feed_read = frame_start && scanning;

    // Next scan and update state, also copied into the write data selects
    wire scan_stop = stop_running || stop_armed;
    wire armed_next = !scan_stop && !record && (scan_armed || (scan_arm && !halt));
    wire running_next = !scan_stop && (record ? !last_sample : scan_running);
    wire busy_next = !update_finish && ((record && last_sample) ? learn_en : learn_busy);

    assign scan_count = count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_armed <= 1'b0;
            scan_running <= 1'b0;
            learn_busy <= 1'b0;
            scan_length_q <= 11'd0;
            count <= 11'd0;
            frame_in_scan <= 1'b0;
            record_pending <= 1'b0;
            feed_enable <= 1'b0;
            feed_upper <= 1'b0;
            update_done <= 1'b0;
            scan_aborted <= 1'b0;
        end else begin
            update_done <= update_finish;
            scan_aborted <= stop_running;
            scan_armed <= armed_next;
            scan_running <= running_next;
            learn_busy <= busy_next;

            // arm, ignored while halted
            if (scan_arm && !halt) begin
                scan_length_q <= scan_length;
                count <= 11'd0;
            end

            // latch at frame_start whether the frame belongs to the scan
            if (frame_start) begin
                frame_in_scan <= scanning && !halt;
                feed_enable <= scanning;
                feed_upper <= count[0];
            end

            if (frame_good && frame_in_scan && scanning) begin
                record_pending <= 1'b1;
            end

            // record the errors of a scan frame
            if (record) begin
                record_pending <= 1'b0;
                count <= count_next;
                if (last_sample) begin
                    frame_in_scan <= 1'b0;
                end
            end

            // a halt or a dropped frame ends the scan without an update
            if (scan_stop) begin
                record_pending <= 1'b0;
                frame_in_scan <= 1'b0;
            end
        end
    end

    // Feedforward of the current sample. Register the selected halves here,
    // so that the servo's feedforward add starts from a register rather than
    // from the capture registers at the macros. The value is ready four
    // cycles after frame_start, inside the servo's eight.
    reg  [191:0] feed_value;

    assign ff_value = feed_value;

    genvar axis;
    generate
        for (axis = 0; axis < 6; axis = axis + 1) begin : g_feed
            wire [63:0] word = ff_dout[64 * axis +: 64];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    feed_value[32 * axis +: 32] <= 32'd0;
                end else begin
                    feed_value[32 * axis +: 32] <= feed_enable ? (feed_upper ? word[63:32] : word[31:0]) : 32'd0;
                end
            end
        end
    endgenerate

    // Update phases

    wire        update_c0_req;
    wire [7:0]  update_c0_addr;
    wire        update_c0_grant;
    wire        coef_load;
    wire [3:0]  coef_index;
    wire        update_err_read;
    wire        update_err_write;
    wire [8:0]  update_err_addr;
    wire [1:0]  update_err_bm;
    wire [5:0]  update_err_axes;
    wire        update_ff_read;
    wire        update_ff_write;
    wire [8:0]  update_ff_addr;
    wire [1:0]  update_ff_bm;
    wire [5:0]  update_ff_axes;
    wire        update_copying;
    wire        lane_enable;
    wire        ring_load;
    wire        ring_shift;
    wire        window_load;
    wire        window_ff;
    wire        operand_sub;
    wire        half_even;
    wire        prev_even;
    wire        zero_even;
    wire        half_odd;
    wire        zero_odd;
    wire        tap_select;
    wire [17:0] tap;
    wire [3:0]  row_select;
    wire        multiply_high;
    wire        accumulate;
    wire        accumulate_first;
    wire        add_feed;
    wire        feed_half;
    wire        feed_sub;

    trace_seq_update #(
        .LANES(LANES)
    ) u_update (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (update_start),
        .length           (scan_length_q),
        .done             (update_finish),
        .lane_enable      (lane_enable),
        .c0_req           (update_c0_req),
        .c0_addr          (update_c0_addr),
        .c0_grant         (update_c0_grant),
        .c0_word          (c0_dout[53:0]),
        .coef_load        (coef_load),
        .coef_index       (coef_index),
        .err_read         (update_err_read),
        .err_write        (update_err_write),
        .err_addr         (update_err_addr),
        .err_bm           (update_err_bm),
        .err_axes         (update_err_axes),
        .ff_read          (update_ff_read),
        .ff_write         (update_ff_write),
        .ff_addr          (update_ff_addr),
        .ff_bm            (update_ff_bm),
        .ff_axes          (update_ff_axes),
        .copying          (update_copying),
        .ring_load        (ring_load),
        .ring_shift       (ring_shift),
        .window_load      (window_load),
        .window_ff        (window_ff),
        .operand_sub      (operand_sub),
        .half_even        (half_even),
        .prev_even        (prev_even),
        .zero_even        (zero_even),
        .half_odd         (half_odd),
        .zero_odd         (zero_odd),
        .tap_select       (tap_select),
        .tap              (tap),
        .row_select       (row_select),
        .multiply_high    (multiply_high),
        .accumulate       (accumulate),
        .accumulate_first (accumulate_first),
        .add_feed         (add_feed),
        .feed_half        (feed_half),
        .feed_sub         (feed_sub)
    );

    assign lane_clk_en = {LANES{lane_enable}};

    // Learning lanes and the error ring

    wire [32*AXES*LANES-1:0] ring_bus;
    wire [32*LANES-1:0]      lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam AXIS = (LANES == 3) ? lane : lane % 6;
            localparam RING_BASE = (LANES == 12) ? 6 * (lane / 6) : 0;
            localparam BEFORE = (LANES == 3) ? (lane + 2) % 3 : RING_BASE + (lane % 6 + 5) % 6;

            wire [64*AXES-1:0] err_word;
            wire [64*AXES-1:0] ff_word;
            wire [32*AXES-1:0] ring_in;

            if (LANES == 3) begin : g_pair
                assign err_word = {err_dout[64 * (AXIS + 3) +: 64], err_dout[64 * AXIS +: 64]};
                assign ff_word = {ff_dout[64 * (AXIS + 3) +: 64], ff_dout[64 * AXIS +: 64]};
                // lane 0 closes the six-stage ring across its two stages
                if (lane == 0) begin : g_wrap
                    assign ring_in = {ring_bus[64 * BEFORE +: 32], ring_bus[64 * BEFORE + 32 +: 32]};
                end else begin : g_chain
                    assign ring_in = ring_bus[64 * BEFORE +: 64];
                end
            end else begin : g_single
                assign err_word = err_dout[64 * AXIS +: 64];
                assign ff_word = ff_dout[64 * AXIS +: 64];
                assign ring_in = ring_bus[32 * BEFORE +: 32];
            end

            learn_lane #(
                .LANE(lane),
                .LANES(LANES)
            ) u_lane (
                .clk              (lane_clk[lane]),
                .rst_n            (rst_n),
                .coef_word        (c0_dout[53:0]),
                .coef_load        (coef_load),
                .coef_index       (coef_index),
                .err_word         (err_word),
                .ff_word          (ff_word),
                .ring_load        (ring_load),
                .ring_shift       (ring_shift),
                .window_load      (window_load),
                .window_ff        (window_ff),
                .operand_sub      (operand_sub),
                .half_even        (half_even),
                .prev_even        (prev_even),
                .zero_even        (zero_even),
                .half_odd         (half_odd),
                .zero_odd         (zero_odd),
                .tap_select       (tap_select),
                .tap              (tap),
                .row_select       (row_select),
                .multiply_high    (multiply_high),
                .accumulate       (accumulate),
                .accumulate_first (accumulate_first),
                .add_feed         (add_feed),
                .feed_half        (feed_half),
                .feed_sub         (feed_sub),
                .result           (lane_result[32 * lane +: 32]),
                .ring_in          (ring_in),
                .ring_out         (ring_bus[32 * AXES * lane +: 32 * AXES])
            );
        end
    endgenerate

    // SPI requests, after the servo on u_coef0 and u_coef1

    reg  [1:0]  spi_wait;
    reg         spi_guard;
    reg  [2:0]  spi_source;
    reg  [2:0]  spi_source_axis;

    // Register bist_active once before it gates the ports and the SPI path.
    // Enables are then low from the second edge after it rises, inside the
    // wait that MBIST keeps before it enables the BIST ports.
    reg bist_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_hold <= 1'b0;
        end else begin
            bist_hold <= bist_active;
        end
    end

    wire spi_coef0 = mem_space == 3'd1;
    wire spi_coef1 = mem_space == 3'd2;
    wire spi_ff = mem_space == 3'd3 && mem_axis < 3'd6;
    wire spi_err = mem_space == 3'd4 && mem_axis < 3'd6;
    wire spi_ready = mem_req && spi_wait == 2'd0 && !spi_guard;

    // Answer at once without an access while MBIST owns the macros, and for
    // a space that has no memory here, so the SPI slave never hangs.
    wire spi_drop = spi_ready && (bist_hold || !(spi_coef0 || spi_coef1 || spi_ff || spi_err));
    wire spi_c0 = spi_ready && !bist_hold && spi_coef0 && !servo_c0_req;
    wire spi_c1 = spi_ready && !bist_hold && spi_coef1 && !servo_c1_req;
    wire spi_ff_go = spi_ready && !bist_hold && spi_ff;
    wire spi_err_go = spi_ready && !bist_hold && spi_err;
    wire spi_issue = spi_drop || spi_c0 || spi_c1 || spi_ff_go || spi_err_go;

    // Address selects leave out the MBIST gate, since the enables alone keep
    // the ports idle
    wire spi_c0_address = spi_ready && spi_coef0;
    wire spi_ff_address = spi_ready && spi_ff;
    wire spi_err_address = spi_ready && spi_err;
    wire [5:0] spi_axes = 6'd1 << mem_axis;

    assign mem_ack = spi_wait == 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_wait <= 2'd0;
            spi_guard <= 1'b0;
            spi_source <= 3'd0;
            spi_source_axis <= 3'd0;
        end else begin
            spi_guard <= mem_ack;
            if (spi_issue) begin
                spi_wait <= (mem_write || spi_drop) ? 2'd1 : 2'd3;
                spi_source <= (mem_write || spi_drop) ? 3'd0 : mem_space;
                spi_source_axis <= mem_axis;
            end else if (spi_wait != 2'd0) begin
                spi_wait <= spi_wait - 2'd1;
            end
        end
    end

    always @(*) begin
        case (spi_source)
            3'd1: mem_rdata = c0_dout;
            3'd2: mem_rdata = c1_dout;
            3'd3: mem_rdata = ff_dout[64 * spi_source_axis +: 64];
            3'd4: mem_rdata = err_dout[64 * spi_source_axis +: 64];
            default: mem_rdata = 64'd0;
        endcase
    end

    // Coefficient memory ports: servo first, then SPI, then the update

    assign update_c0_grant = !servo_c0_req && !spi_c0;
    assign c0_bm = 2'b11;
    assign c1_bm = 2'b11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c0_men <= 1'b0;
            c0_wen <= 1'b0;
            c0_ren <= 1'b0;
            c1_men <= 1'b0;
            c1_wen <= 1'b0;
            c1_ren <= 1'b0;
        end else begin
            c0_men <= !bist_hold && (servo_c0_req || spi_c0 || update_c0_req);
            c0_wen <= !bist_hold && !servo_c0_req && spi_c0 && mem_write;
            c0_ren <= !bist_hold && (servo_c0_req || (spi_c0 && !mem_write) || (!spi_c0 && update_c0_req));
            c1_men <= !bist_hold && (servo_c1_req || spi_c1);
            c1_wen <= !bist_hold && (servo_c1_req ? servo_c1_write : spi_c1 && mem_write);
            c1_ren <= !bist_hold && (servo_c1_req ? !servo_c1_write : spi_c1 && !mem_write);
        end
    end

    always @(posedge clk) begin
        c0_addr <= servo_c0_req ? servo_c0_addr : (spi_c0_address ? mem_addr[7:0] : update_c0_addr);
        c0_din <= mem_wdata;
        c1_addr <= servo_c1_req ? servo_c1_addr : mem_addr[7:0];
        c1_din <= servo_c1_req ? servo_c1_wdata : mem_wdata;
    end

    // Trace memory ports. Scan, SPI and update never meet on the traces,
    // because the control registers refuse SPI trace accesses while a
    // scan or an update runs.

    wire       record_write = record;
    wire [8:0] scan_word = count[9:1];
    wire [1:0] scan_bm = count[0] ? 2'b10 : 2'b01;

    reg  [5:0] ff_men_q;
    reg  [5:0] ff_wen_q;
    reg  [5:0] ff_ren_q;
    reg  [5:0] err_men_q;
    reg  [5:0] err_wen_q;
    reg  [5:0] err_ren_q;

    wire [5:0] ff_read_axes = (feed_read ? 6'b111111 : 6'd0) |
                              ((spi_ff_go && !mem_write) ? spi_axes : 6'd0) |
                              (update_ff_read ? update_ff_axes : 6'd0);
    wire [5:0] ff_write_axes = ((spi_ff_go && mem_write) ? spi_axes : 6'd0) |
                               (update_ff_write ? update_ff_axes : 6'd0);
    wire [5:0] err_read_axes = ((spi_err_go && !mem_write) ? spi_axes : 6'd0) |
                               (update_err_read ? update_err_axes : 6'd0);
    wire [5:0] err_write_axes = (record_write ? 6'b111111 : 6'd0) |
                                ((spi_err_go && mem_write) ? spi_axes : 6'd0) |
                                (update_err_write ? update_err_axes : 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ff_men_q <= 6'd0;
            ff_wen_q <= 6'd0;
            ff_ren_q <= 6'd0;
            err_men_q <= 6'd0;
            err_wen_q <= 6'd0;
            err_ren_q <= 6'd0;
        end else begin
            ff_men_q <= bist_hold ? 6'd0 : ff_read_axes | ff_write_axes;
            ff_wen_q <= bist_hold ? 6'd0 : ff_write_axes;
            ff_ren_q <= bist_hold ? 6'd0 : ff_read_axes;
            err_men_q <= bist_hold ? 6'd0 : err_read_axes | err_write_axes;
            err_wen_q <= bist_hold ? 6'd0 : err_write_axes;
            err_ren_q <= bist_hold ? 6'd0 : err_read_axes;
        end
    end

    wire [8:0] ff_addr_next = feed_read ? scan_word : (spi_ff_address ? mem_addr : update_ff_addr);
    wire [8:0] err_addr_next = record_write ? scan_word : (spi_err_address ? mem_addr : update_err_addr);
    wire [1:0] ff_bm_next = spi_ff_address ? 2'b11 : update_ff_bm;
    wire [1:0] err_bm_next = record_write ? scan_bm : (spi_err_address ? 2'b11 : update_err_bm);

    // Write data, one register per axis shared by its two macros, which
    // never take a write in the same cycle. Scans, updates and SPI trace
    // accesses never overlap, so the source follows the state alone.
    wire        source_scan_next = armed_next || running_next;
    wire        source_update_next = busy_next && !(armed_next || running_next);
    wire        source_spi_next = !(armed_next || running_next || busy_next);
    reg  [63:0] trace_din [0:5];

    generate
        for (axis = 0; axis < 6; axis = axis + 1) begin : g_din
            wire [31:0] error_sample = err_value[32 * axis +: 32];
            wire [63:0] result_word;
            wire [63:0] update_word;

            if (LANES == 12) begin : g_pair_result
                assign result_word = {lane_result[32 * (axis + 6) +: 32], lane_result[32 * axis +: 32]};
            end else begin : g_shared_result
                assign result_word = {2{lane_result[32 * (axis % LANES) +: 32]}};
            end

            assign update_word = update_copying ? err_dout[64 * axis +: 64] : result_word;

            // Each strip has its own copy of the source selects and of the
            // two macros' addresses and byte masks, placed beside its data
            // registers and macro pins. Shared, one select register drove the
            // 384 data registers of all six strips across the die, and one
            // register each address bit and byte mask of six macros, which
            // set the worst setup path and the worst pin slews of the routed
            // chip. The copies are kept apart through synthesis.
            (* keep *) reg       source_scan;
            (* keep *) reg       source_update;
            (* keep *) reg       source_spi;
            (* keep *) reg [8:0] ff_addr_q;
            (* keep *) reg [8:0] err_addr_q;
            (* keep *) reg [1:0] ff_bm_q;
            (* keep *) reg [1:0] err_bm_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    source_scan <= 1'b0;
                    source_update <= 1'b0;
                    source_spi <= 1'b1;
                end else begin
                    source_scan <= source_scan_next;
                    source_update <= source_update_next;
                    source_spi <= source_spi_next;
                end
            end

            always @(posedge clk) begin
                ff_addr_q <= ff_addr_next;
                err_addr_q <= err_addr_next;
                ff_bm_q <= ff_bm_next;
                err_bm_q <= err_bm_next;
            end

            always @(posedge clk) begin
                trace_din[axis] <= ({64{source_scan}} & {error_sample, error_sample}) |
                                   ({64{source_update}} & update_word) |
                                   ({64{source_spi}} & mem_wdata);
            end

            assign ff_din[64 * axis +: 64] = trace_din[axis];
            assign err_din[64 * axis +: 64] = trace_din[axis];
            assign ff_addr[9 * axis +: 9] = ff_addr_q;
            assign err_addr[9 * axis +: 9] = err_addr_q;
            assign ff_bm[2 * axis +: 2] = ff_bm_q;
            assign err_bm[2 * axis +: 2] = err_bm_q;
        end
    endgenerate

    assign ff_men = ff_men_q;
    assign ff_wen = ff_wen_q;
    assign ff_ren = ff_ren_q;
    assign err_men = err_men_q;
    assign err_wen = err_wen_q;
    assign err_ren = err_ren_q;

endmodule
