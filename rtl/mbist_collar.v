// MBIST collar of one memory

module mbist_collar #(
    parameter ADDR_BITS = 9
) (
    input                  clk,
    input                  rst_n,
    input  [14:0]          bist_bus,
    input  [63:0]          dout,
    output                 bist_en,
    output                 bist_men,
    output                 bist_wen,
    output                 bist_ren,
    output [ADDR_BITS-1:0] bist_addr,
    output [63:0]          bist_din,
    output [63:0]          bist_bm,
    output                 bist_fail
);

    // unpack the broadcast
    wire [8:0] bus_addr    = bist_bus[8:0];
    wire       bus_invert  = bist_bus[9];
    wire       bus_checker = bist_bus[10];
    wire       bus_masked  = bist_bus[11];
    wire       bus_write   = bist_bus[12];
    wire       bus_access  = bist_bus[13];
    wire       bus_enable  = bist_bus[14];

    // A 256-word macro would alias the upper half of the address stream
    // onto its words, so it sits out every access with address bit 8 set.
    wire in_range = (ADDR_BITS == 9) | ~bus_addr[8];

    // expand the background to even and odd bits, checkerboard flipped on odd words
    wire pattern_even = bus_invert ^ (bus_checker & ~bus_addr[0]);
    wire pattern_odd  = bus_invert ^ (bus_checker & bus_addr[0]);

    // mask a masked write with the checkerboard
    wire mask_even = ~bus_masked | ~bus_addr[0];
    wire mask_odd  = ~bus_masked | bus_addr[0];

    reg                 enable_q;
    reg                 access_q;
    reg                 write_q;
    reg                 read_q;
    reg [ADDR_BITS-1:0] addr_q;
    reg                 data_even_q;
    reg                 data_odd_q;
    reg                 mask_even_q;
    reg                 mask_odd_q;

    // register the macro's BIST pins beside it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q    <= 1'b0;
            access_q    <= 1'b0;
            write_q     <= 1'b0;
            read_q      <= 1'b0;
            addr_q      <= {ADDR_BITS{1'b0}};
            data_even_q <= 1'b0;
            data_odd_q  <= 1'b0;
            mask_even_q <= 1'b0;
            mask_odd_q  <= 1'b0;
        end else begin
            enable_q    <= bus_enable;
            access_q    <= bus_access & in_range;
            write_q     <= bus_access & in_range & bus_write;
            read_q      <= bus_access & in_range & ~bus_write;
            addr_q      <= bus_addr[ADDR_BITS-1:0];
            data_even_q <= pattern_even;
            data_odd_q  <= pattern_odd;
            mask_even_q <= mask_even;
            mask_odd_q  <= mask_odd;
        end
    end

    assign bist_en   = enable_q;
    assign bist_men  = access_q;
    assign bist_wen  = write_q;
    assign bist_ren  = read_q;
    assign bist_addr = addr_q;
    assign bist_din  = {32{data_odd_q, data_even_q}};
    assign bist_bm   = {32{mask_odd_q, mask_even_q}};

    reg compare_1;
    reg compare_2;
    reg expect_even_1;
    reg expect_odd_1;
    reg expect_even_2;
    reg expect_odd_2;
    reg fail_q;

    // Delay the expected word by the macro cycle and the capture register,
    // so it meets the read word on dout.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_1     <= 1'b0;
            compare_2     <= 1'b0;
            expect_even_1 <= 1'b0;
            expect_odd_1  <= 1'b0;
            expect_even_2 <= 1'b0;
            expect_odd_2  <= 1'b0;
        end else begin
            compare_1     <= read_q;
            compare_2     <= compare_1;
            expect_even_1 <= data_even_q;
            expect_odd_1  <= data_odd_q;
            expect_even_2 <= expect_even_1;
            expect_odd_2  <= expect_odd_1;
        end
    end

    wire mismatch = |(dout ^ {32{expect_odd_2, expect_even_2}});

    // hold a fail until the run drops the enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (!enable_q) begin
            fail_q <= 1'b0;
        end else if (compare_2 && mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

endmodule
