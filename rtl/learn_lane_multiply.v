// Learning lane multiplier

module learn_lane_multiply (
    input  wire         clk,
    // pure datapath, no flop takes the reset
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  multiplicand,
    // a cycle ahead of the multiplicand, registered here as Booth digits
    input  wire [17:0]  multiplier,
    output reg  [55:0]  sum_row,
    output reg  [55:0]  carry_row
);

    // The product leaves this stage as two rows whose sum modulo 2^56 is the
    // signed product, so the carry-propagate add happens once, in the
    // accumulator of the next stage.

    // Sign bits of the nine partial products are inverted and their
    // extension replaced by this constant, minus the sum of 2^(33 + 2i)
    localparam [55:0] EXTENSION = 56'hfd_5556_0000_0000;

    wire [33:0] wide = {{2{multiplicand[31]}}, multiplicand};
    wire [18:0] recode = {multiplier, 1'b0};
    wire [55:0] rows [0:9];
    wire [16:0] negative;

    // Booth radix-4 digits, recoded before the register so that the
    // partial product selects leave a register
    reg  [8:0]  digit_one;
    reg  [8:0]  digit_two;
    reg  [8:0]  digit_negative;

    genvar digit;
    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : g_recode
            wire [2:0] bits = recode[2 * digit +: 3];

            always @(posedge clk) begin
                digit_one[digit] <= bits[1] ^ bits[0];
                digit_two[digit] <= (bits == 3'b011) || (bits == 3'b100);
                digit_negative[digit] <= bits[2];
            end
        end
    endgenerate

    // Booth radix-4 partial products
    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : g_digit
            wire [33:0] magnitude = digit_one[digit] ? wide : (digit_two[digit] ? {wide[32:0], 1'b0} : 34'd0);
            wire [33:0] row = magnitude ^ {34{digit_negative[digit]}};
            wire [55:0] placed = {22'd0, ~row[33], row[32:0]};

            assign rows[digit] = placed << (2 * digit);
            assign negative[2 * digit] = digit_negative[digit];
            if (digit < 8) begin : g_gap
                assign negative[2 * digit + 1] = 1'b0;
            end
        end
    endgenerate

    // Negation carries and the extension constant share one row
    assign rows[9] = EXTENSION | {39'd0, negative};

    // Reduce ten rows to two with full adders
    wire [55:0] level1_sum [0:2];
    wire [55:0] level1_carry [0:2];
    wire [55:0] level2_sum [0:1];
    wire [55:0] level2_carry [0:1];
    wire [55:0] level3_sum;
    wire [55:0] level3_carry;
    wire [55:0] level4_sum;
    wire [55:0] level4_carry;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : g_level1
            assign level1_sum[group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
            assign level1_carry[group] = ((rows[3 * group] & rows[3 * group + 1]) |
                                          (rows[3 * group] & rows[3 * group + 2]) |
                                          (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        end
    endgenerate

    assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) |
                              (level1_carry[0] & level1_sum[1])) << 1;
    assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    assign level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) |
                              (level1_sum[2] & level1_carry[2])) << 1;

    assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) |
                           (level2_carry[0] & level2_sum[1])) << 1;

    assign level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) |
                           (level3_carry & level2_carry[1])) << 1;

    always @(posedge clk) begin
        sum_row <= level4_sum ^ level4_carry ^ rows[9];
        carry_row <= ((level4_sum & level4_carry) | (level4_sum & rows[9]) | (level4_carry & rows[9])) << 1;
    end

endmodule
