// Magway-ILC core

module magway_core #(
    parameter LANES = 3
) (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,
    input          ilink_clk,
    input          ilink_valid,
    input  [15:0]  ilink_data,
    output         olink_clk,
    output         olink_valid,
    output [15:0]  olink_data,
    input          spi_sclk,
    input          spi_cs_n,
    input          spi_mosi,
    output         spi_miso,
    output         spi_miso_oe,
    input          tck,
    input          tms,
    input          tdi,
    input          trst_n,
    output         tdo,
    output         tdo_oe,
    output         stat_irq,
    output         stat_fault,
    output         stat_learn_busy,
    output         stat_scan_active
);

    // shift group of each unit, balanced by scan flop count
    localparam GROUP_ILINK  = 0;
    localparam GROUP_COEF0  = 0;
    localparam GROUP_SERVO  = 1;
    localparam GROUP_REGS   = 2;
    localparam GROUP_MBIST  = 2;
    localparam GROUP_MATRIX = 3;
    localparam GROUP_OLINK  = 3;
    localparam GROUP_COEF1  = 4;
    localparam GROUP_SEQ    = 5;

    // scan ports stay open until scan insertion
    assign scan_out = 8'b0;

    // shift-group clocks
    wire [5:0] clk_group;

    clock_stagger u_stagger (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_group (clk_group)
    );

    // core reset
    wire core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_group[GROUP_REGS]),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // input link clock and reset
    wire ilink_clk_muxed;
    wire link_reset;
    wire ilink_rst_n;

    clock_mux u_ilink_clock_mux (
        .clk0    (ilink_clk),
        .clk1    (clk_group[GROUP_ILINK]),
        .select  (test_mode),
        .clk_out (ilink_clk_muxed)
    );

    // The link reset command comes from a scan flop, so test mode blocks it and shifting cannot reset the link
    reset_sync u_ilink_reset (
        .clk       (ilink_clk_muxed),
        .rst_n_in  (rst_n & ~(link_reset & ~test_mode)),
        .test_mode (test_mode),
        .rst_n_out (ilink_rst_n)
    );

    // JTAG reset, held while in test mode
    wire tap_rst_n;

    assign tap_rst_n = trst_n & ~test_mode;

    // frame events
    wire         beat_valid;
    wire [15:0]  beat_data;
    wire [4:0]   beat_index;
    wire         frame_start;
    wire         frame_good;
    wire         frame_bad;
    wire         frame_drop;

    // servo signals
    wire         servo_busy;
    wire         olink_busy;
    wire         coef_bank;
    wire         state_bank;
    wire         commit_pending;
    wire         servo_c0_req;
    wire [7:0]   servo_c0_addr;
    wire         servo_c1_req;
    wire         servo_c1_write;
    wire [7:0]   servo_c1_addr;
    wire [63:0]  servo_c1_wdata;
    wire [191:0] ff_value;
    wire [191:0] err_value;
    wire         err_valid;
    wire         force_valid;
    wire [143:0] force_word;

    // control signals
    wire         halt;
    wire         learn_en;
    wire         commit;
    wire         scan_arm;
    wire [10:0]  scan_length;
    wire         scan_armed;
    wire         scan_running;
    wire         learn_busy;
    wire [10:0]  scan_count;
    wire         update_done;
    wire         scan_aborted;

    // SPI memory requests
    wire         mem_req;
    wire         mem_write;
    wire [2:0]   mem_space;
    wire [2:0]   mem_axis;
    wire [8:0]   mem_addr;
    wire [63:0]  mem_wdata;
    wire         mem_ack;
    wire [63:0]  mem_rdata;

    // MBIST signals
    wire         mbist_start;
    wire         mbist_done;
    wire         mbist_refused;
    wire [13:0]  mbist_fail;
    wire         bist_active;
    wire         mbist_active;
    wire         mbist_finished;

    // memory ports
    wire [5:0]     ff_men;
    wire [5:0]     ff_wen;
    wire [5:0]     ff_ren;
    wire [6*9-1:0] ff_addr;
    wire [6*64-1:0] ff_din;
    wire [6*2-1:0] ff_bm;
    wire [6*64-1:0] ff_dout;
    wire [5:0]     err_men;
    wire [5:0]     err_wen;
    wire [5:0]     err_ren;
    wire [6*9-1:0] err_addr;
    wire [6*64-1:0] err_din;
    wire [6*2-1:0] err_bm;
    wire [6*64-1:0] err_dout;
    wire           c0_men;
    wire           c0_wen;
    wire           c0_ren;
    wire [7:0]     c0_addr;
    wire [63:0]    c0_din;
    wire [1:0]     c0_bm;
    wire [63:0]    c0_dout;
    wire           c1_men;
    wire           c1_wen;
    wire           c1_ren;
    wire [7:0]     c1_addr;
    wire [63:0]    c1_din;
    wire [1:0]     c1_bm;
    wire [63:0]    c1_dout;

    // MBIST broadcast
    wire [14:0]  bist_bus;
    wire [13:0]  bist_fail;

    // learning lane clocks
    wire [LANES-1:0] lane_clk_en;
    wire [LANES-1:0] lane_clk;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_clock
            clock_gate u_gate (
                .clk         (clk_group[(lane * 6) / LANES]),
                .enable      (lane_clk_en[lane]),
                .test_enable (test_mode),
                .gclk        (lane_clk[lane])
            );
        end
    endgenerate

    // input link
    ilink_rx u_ilink (
        .ilink_clk   (ilink_clk_muxed),
        .ilink_rst_n (ilink_rst_n),
        .ilink_valid (ilink_valid),
        .ilink_data  (ilink_data),
        .clk         (clk_group[GROUP_ILINK]),
        .rst_n       (core_rst_n),
        .link_reset  (link_reset),
        .halt        (halt),
        .busy        (servo_busy | olink_busy),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_index  (beat_index),
        .frame_start (frame_start),
        .frame_good  (frame_good),
        .frame_bad   (frame_bad),
        .frame_drop  (frame_drop)
    );

    // servo datapath
    servo_core u_servo (
        .clk            (clk_group[GROUP_SERVO]),
        .clk_matrix     (clk_group[GROUP_MATRIX]),
        .rst_n          (core_rst_n),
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
        .c0_req         (servo_c0_req),
        .c0_addr        (servo_c0_addr),
        .c0_rdata       (c0_dout),
        .c1_req         (servo_c1_req),
        .c1_write       (servo_c1_write),
        .c1_addr        (servo_c1_addr),
        .c1_wdata       (servo_c1_wdata),
        .c1_rdata       (c1_dout),
        .ff_value       (ff_value),
        .err_value      (err_value),
        .err_valid      (err_valid),
        .force_valid    (force_valid),
        .force_word     (force_word)
    );

    // output link
    olink_tx u_olink (
        .clk         (clk_group[GROUP_OLINK]),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .force_valid (force_valid),
        .force_word  (force_word),
        .olink_busy  (olink_busy),
        .olink_clk   (olink_clk),
        .olink_valid (olink_valid),
        .olink_data  (olink_data)
    );

    // SPI slave and registers
    wire         spi_req_valid;
    wire         spi_req_write;
    wire [2:0]   spi_req_space;
    wire [15:0]  spi_req_addr;
    wire [63:0]  spi_req_wdata;
    wire         spi_rsp_valid;
    wire [63:0]  spi_rsp_rdata;

    spi_slave u_spi (
        .clk       (clk_group[GROUP_REGS]),
        .rst_n     (core_rst_n),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .host_valid (spi_req_valid),
        .host_write (spi_req_write),
        .host_space (spi_req_space),
        .host_addr  (spi_req_addr),
        .host_wdata (spi_req_wdata),
        .host_rvalid (spi_rsp_valid),
        .host_rdata (spi_rsp_rdata)
    );

    ctrl_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk             (clk_group[GROUP_REGS]),
        .rst_n           (core_rst_n),
        .host_valid      (spi_req_valid),
        .host_write      (spi_req_write),
        .host_space      (spi_req_space),
        .host_addr       (spi_req_addr),
        .host_wdata      (spi_req_wdata),
        .host_rvalid     (spi_rsp_valid),
        .host_rdata      (spi_rsp_rdata),
        .halt            (halt),
        .learn_en        (learn_en),
        .commit          (commit),
        .link_reset      (link_reset),
        .scan_arm        (scan_arm),
        .scan_length     (scan_length),
        .coef_bank       (coef_bank),
        .state_bank      (state_bank),
        .commit_pending  (commit_pending),
        .scan_armed      (scan_armed),
        .scan_running    (scan_running),
        .learn_busy      (learn_busy),
        .scan_count      (scan_count),
        .update_done     (update_done),
        .scan_aborted    (scan_aborted),
        .frame_drop      (frame_drop),
        .frame_done      (force_valid),
        .mbist_active    (mbist_active),
        .mbist_finished  (mbist_finished),
        .mem_req         (mem_req),
        .mem_write       (mem_write),
        .mem_space       (mem_space),
        .mem_axis        (mem_axis),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_ack         (mem_ack),
        .mem_rdata       (mem_rdata),
        .stat_irq        (stat_irq),
        .stat_fault      (stat_fault),
        .stat_learn_busy (stat_learn_busy),
        .stat_scan_active(stat_scan_active)
    );

    // trace sequencer and learning lanes
    trace_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk          (clk_group[GROUP_SEQ]),
        .rst_n        (core_rst_n),
        .servo_c0_req   (servo_c0_req),
        .servo_c0_addr  (servo_c0_addr),
        .servo_c1_req   (servo_c1_req),
        .servo_c1_write (servo_c1_write),
        .servo_c1_addr  (servo_c1_addr),
        .servo_c1_wdata (servo_c1_wdata),
        .frame_start  (frame_start),
        .frame_good   (frame_good),
        .frame_drop   (frame_drop),
        .err_value    (err_value),
        .err_valid    (err_valid),
        .ff_value     (ff_value),
        .halt         (halt),
        .learn_en     (learn_en),
        .scan_arm     (scan_arm),
        .scan_length  (scan_length),
        .scan_armed   (scan_armed),
        .scan_running (scan_running),
        .learn_busy   (learn_busy),
        .scan_count   (scan_count),
        .update_done  (update_done),
        .scan_aborted (scan_aborted),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_space    (mem_space),
        .mem_axis     (mem_axis),
        .mem_addr     (mem_addr),
        .mem_wdata    (mem_wdata),
        .mem_ack      (mem_ack),
        .mem_rdata    (mem_rdata),
        .bist_active  (bist_active),
        .ff_men       (ff_men),
        .ff_wen       (ff_wen),
        .ff_ren       (ff_ren),
        .ff_addr      (ff_addr),
        .ff_din       (ff_din),
        .ff_bm        (ff_bm),
        .ff_dout      (ff_dout),
        .err_men      (err_men),
        .err_wen      (err_wen),
        .err_ren      (err_ren),
        .err_addr     (err_addr),
        .err_din      (err_din),
        .err_bm       (err_bm),
        .err_dout     (err_dout),
        .c0_men       (c0_men),
        .c0_wen       (c0_wen),
        .c0_ren       (c0_ren),
        .c0_addr      (c0_addr),
        .c0_din       (c0_din),
        .c0_bm        (c0_bm),
        .c0_dout      (c0_dout),
        .c1_men       (c1_men),
        .c1_wen       (c1_wen),
        .c1_ren       (c1_ren),
        .c1_addr      (c1_addr),
        .c1_din       (c1_din),
        .c1_bm        (c1_bm),
        .c1_dout      (c1_dout),
        .lane_clk_en  (lane_clk_en),
        .lane_clk     (lane_clk)
    );

    // MBIST controller and TAP
    mbist_ctrl u_mbist (
        .clk            (clk_group[GROUP_MBIST]),
        .rst_n          (core_rst_n),
        .mbist_start    (mbist_start),
        .halt           (halt),
        .scan_busy      (scan_armed | scan_running),
        .learn_busy     (learn_busy),
        .bist_active    (bist_active),
        .mbist_active   (mbist_active),
        .mbist_finished (mbist_finished),
        .mbist_done     (mbist_done),
        .mbist_refused  (mbist_refused),
        .mbist_fail     (mbist_fail),
        .bist_bus       (bist_bus),
        .bist_fail      (bist_fail)
    );

    jtag_tap u_tap (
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

    // trace memories, one pair per axis
    genvar axis;
    generate
        for (axis = 0; axis < 6; axis = axis + 1) begin : u_ff
            sram_port #(
                .ADDR_BITS (9)
            ) u_sram (
                .clk          (clk_group[axis]),
                .rst_n        (core_rst_n),
                .test_mode    (test_mode),
                .men          (ff_men[axis]),
                .wen          (ff_wen[axis]),
                .ren          (ff_ren[axis]),
                .addr         (ff_addr[axis*9 +: 9]),
                .din          (ff_din[axis*64 +: 64]),
                .bm           (ff_bm[axis*2 +: 2]),
                .dout         (ff_dout[axis*64 +: 64]),
                .bist_bus     (bist_bus),
                .bist_fail    (bist_fail[axis])
            );
        end

        for (axis = 0; axis < 6; axis = axis + 1) begin : u_err
            sram_port #(
                .ADDR_BITS (9)
            ) u_sram (
                .clk          (clk_group[axis]),
                .rst_n        (core_rst_n),
                .test_mode    (test_mode),
                .men          (err_men[axis]),
                .wen          (err_wen[axis]),
                .ren          (err_ren[axis]),
                .addr         (err_addr[axis*9 +: 9]),
                .din          (err_din[axis*64 +: 64]),
                .bm           (err_bm[axis*2 +: 2]),
                .dout         (err_dout[axis*64 +: 64]),
                .bist_bus     (bist_bus),
                .bist_fail    (bist_fail[6 + axis])
            );
        end
    endgenerate

    // coefficient memories
    sram_port #(
        .ADDR_BITS (8)
    ) u_coef0 (
        .clk          (clk_group[GROUP_COEF0]),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .men          (c0_men),
        .wen          (c0_wen),
        .ren          (c0_ren),
        .addr         (c0_addr),
        .din          (c0_din),
        .bm           (c0_bm),
        .dout         (c0_dout),
        .bist_bus     (bist_bus),
        .bist_fail    (bist_fail[12])
    );

    sram_port #(
        .ADDR_BITS (8)
    ) u_coef1 (
        .clk          (clk_group[GROUP_COEF1]),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .men          (c1_men),
        .wen          (c1_wen),
        .ren          (c1_ren),
        .addr         (c1_addr),
        .din          (c1_din),
        .bm           (c1_bm),
        .dout         (c1_dout),
        .bist_bus     (bist_bus),
        .bist_fail    (bist_fail[13])
    );

endmodule
