// Servo Booth multiplier stage

module servo_multiplier #(
    parameter DIGITS = 12
) (
    input                     clk,
    input      [31:0]         data,
    // a cycle ahead of data, registered here as Booth digits
    input      [2*DIGITS-1:0] coef,
    input                     negate,
    output reg [57:0]         product_sum,
    output reg [57:0]         product_carry
);

    // The product is left as a carry-save pair, so the stage ends after the
    // tree and the next stage adds the pair into an accumulator. Both rows
    // are exact modulo 2^58, which covers every product of 32 x 24 bits.
    localparam ROWS = DIGITS + 1;

    function automatic [57:0] csa_sum;
        input [57:0] a;
        input [57:0] b;
        input [57:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function automatic [57:0] csa_carry;
        input [57:0] a;
        input [57:0] b;
        input [57:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Radix-4 Booth digits, recoded ahead of their register so that the
    // partial product selects start from a flop. A digit of -0 gives an
    // all-ones row plus one, which is zero, so negate can simply invert
    // every digit's sign.
    wire [2*DIGITS:0] coef_shifted = {coef, 1'b0};
    reg  [DIGITS-1:0] digit_one;
    reg  [DIGITS-1:0] digit_two;
    reg  [DIGITS-1:0] digit_negative;

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_recode
            wire bit_high = coef_shifted[2 * digit + 2];
            wire bit_middle = coef_shifted[2 * digit + 1];
            wire bit_low = coef_shifted[2 * digit];

            always @(posedge clk) begin
                digit_one[digit] <= bit_middle ^ bit_low;
                digit_two[digit] <= (bit_high & !bit_middle & !bit_low) | (!bit_high & bit_middle & bit_low);
                digit_negative[digit] <= bit_high ^ negate;
            end
        end
    endgenerate

    // Partial products
    wire [33:0] data_single = {data[31], data[31], data};
    wire [33:0] data_double = {data[31], data, 1'b0};
    wire [57:0] rows [0:ROWS-1];

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digits
            wire [33:0] magnitude = digit_one[digit] ? data_single : (digit_two[digit] ? data_double : 34'd0);
            wire [33:0] signed_row = digit_negative[digit] ? ~magnitude : magnitude;

            // Invert the row's sign bit and add the constant below instead of
            // extending the sign to the top.
            wire [57:0] placed = {{(24 - 2 * digit){1'b0}}, !signed_row[33], signed_row[32:0], {(2 * digit){1'b0}}};
            assign rows[digit] = placed;
        end
    endgenerate

    // Sign constant -sum(2^(33 + 2i)), and the +1 of every negative row
    function automatic [57:0] sign_constant;
        input integer count;
        integer index;
        begin
            sign_constant = 58'd0;
            for (index = 0; index < count; index = index + 1) begin
                sign_constant = sign_constant - (58'd1 << (33 + 2 * index));
            end
        end
    endfunction

    function automatic [57:0] spread_negative;
        input [DIGITS-1:0] negative;
        integer index;
        begin
            spread_negative = 58'd0;
            for (index = 0; index < DIGITS; index = index + 1) begin
                spread_negative[2 * index] = negative[index];
            end
        end
    endfunction

    assign rows[DIGITS] = sign_constant(DIGITS) | spread_negative(digit_negative);

    // Carry-save tree: 13 rows for the filter, 8 for the matrix
    wire [57:0] tree_sum;
    wire [57:0] tree_carry;

    generate
        if (DIGITS == 12) begin : g_tree13
            wire [57:0] level1 [0:8];
            wire [57:0] level2 [0:5];
            wire [57:0] level3 [0:3];
            wire [57:0] level4 [0:2];

            assign level1[0] = csa_sum(rows[0], rows[1], rows[2]);
            assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
            assign level1[2] = csa_sum(rows[3], rows[4], rows[5]);
            assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
            assign level1[4] = csa_sum(rows[6], rows[7], rows[8]);
            assign level1[5] = csa_carry(rows[6], rows[7], rows[8]);
            assign level1[6] = csa_sum(rows[9], rows[10], rows[11]);
            assign level1[7] = csa_carry(rows[9], rows[10], rows[11]);
            assign level1[8] = rows[12];

            assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
            assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
            assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
            assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
            assign level2[4] = csa_sum(level1[6], level1[7], level1[8]);
            assign level2[5] = csa_carry(level1[6], level1[7], level1[8]);

            assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
            assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
            assign level3[2] = csa_sum(level2[3], level2[4], level2[5]);
            assign level3[3] = csa_carry(level2[3], level2[4], level2[5]);

            assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
            assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
            assign level4[2] = level3[3];

            assign tree_sum = csa_sum(level4[0], level4[1], level4[2]);
            assign tree_carry = csa_carry(level4[0], level4[1], level4[2]);
        end else begin : g_tree8
            wire [57:0] level1 [0:5];
            wire [57:0] level2 [0:3];
            wire [57:0] level3 [0:2];

            assign level1[0] = csa_sum(rows[0], rows[1], rows[2]);
            assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
            assign level1[2] = csa_sum(rows[3], rows[4], rows[5]);
            assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
            assign level1[4] = rows[6];
            assign level1[5] = rows[7];

            assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
            assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
            assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
            assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);

            assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
            assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
            assign level3[2] = level2[3];

            assign tree_sum = csa_sum(level3[0], level3[1], level3[2]);
            assign tree_carry = csa_carry(level3[0], level3[1], level3[2]);
        end
    endgenerate

    always @(posedge clk) begin
        product_sum <= tree_sum;
        product_carry <= tree_carry;
    end

endmodule
