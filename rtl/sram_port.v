// SRAM port with capture register and MBIST collar

module sram_port #(
    parameter ADDR_BITS = 9
) (
    input                  clk,
    input                  rst_n,
    input                  test_mode,
    input                  men,
    input                  wen,
    input                  ren,
    input  [ADDR_BITS-1:0] addr,
    input  [63:0]          din,
    input  [1:0]           bm,
    output [63:0]          dout,
    input  [14:0]          bist_bus,
    output                 bist_fail
);

    wire                 bist_en;
    wire                 bist_men;
    wire                 bist_wen;
    wire                 bist_ren;
    wire [ADDR_BITS-1:0] bist_addr;
    wire [63:0]          bist_din;
    wire [63:0]          bist_bm;
    wire [63:0]          macro_dout;

    // drive one bit-mask net per 32-bit half
    wire [63:0] bit_mask = {{32{bm[1]}}, {32{bm[0]}}};

    // pick the macro by size, functional pins straight from registers
    generate
        if (ADDR_BITS == 9) begin : g_macro
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr),
                .A_BIST_DIN  (bist_din),
                .A_BIST_BM   (bist_bm)
            );
        end else begin : g_macro
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr),
                .A_BIST_DIN  (bist_din),
                .A_BIST_BM   (bist_bm)
            );
        end
    endgenerate

    reg        read_pending;
    reg [63:0] capture;
    wire       capture_clk;

    // note a read on whichever port the macro follows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= bist_en ? (bist_men & bist_ren) : (men & ren);
        end
    end

    // The macro's clock-to-output leaves about 1 ns of the cycle, so the
    // capture register is enabled through its clock and every output bit
    // goes straight into its flip-flop with no logic before it.
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= macro_dout;
    end

    assign dout = capture;

    mbist_collar #(
        .ADDR_BITS (ADDR_BITS)
    ) u_collar (
        .clk       (clk),
        .rst_n     (rst_n),
        .bist_bus  (bist_bus),
        .dout      (capture),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm),
        .bist_fail (bist_fail)
    );

endmodule
