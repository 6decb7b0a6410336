// Servo decoupling matrix multiply-accumulate

module servo_matrix_mac (
    input              clk,
    input              rst_n,
    input              op_valid,
    input      [2:0]   op_row,
    input              op_half,
    input              op_first,
    input              op_last,
    input      [31:0]  w_value,
    input      [63:0]  c1_rdata,
    input      [57:0]  lent_sum,
    input      [57:0]  lent_carry,
    input      [191:0] ff_value,
    output             lend,
    output     [23:0]  lend_coef,
    output             result_done,
    output reg [143:0] force_word
);

    // Delay the operation to the cycle its matrix word arrives, and on
    // through the multiplier, the addend, the ring and the force stages
    reg       valid_2;
    reg       valid_3;
    reg       valid_4;
    reg       valid_5;
    reg       valid_6;
    reg       valid_7;
    reg       valid_8;
    reg [2:0] row_2;
    reg [2:0] row_3;
    reg [2:0] row_4;
    reg [2:0] row_5;
    reg [2:0] row_6;
    reg [2:0] row_7;
    reg [2:0] row_8;
    reg       half_2;
    reg       half_3;
    reg       half_4;
    reg       half_5;
    reg       half_6;
    reg       half_7;
    reg       first_2;
    reg       first_3;
    reg       first_4;
    reg       first_5;
    reg       first_6;
    reg       restart_7;
    reg       last_2;
    reg       last_3;
    reg       last_4;
    reg       last_5;
    reg       last_6;
    reg       last_7;
    reg       last_8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
            row_2 <= 3'd0;
            row_3 <= 3'd0;
            row_4 <= 3'd0;
            row_5 <= 3'd0;
            row_6 <= 3'd0;
            row_7 <= 3'd0;
            row_8 <= 3'd0;
            half_2 <= 1'b0;
            half_3 <= 1'b0;
            half_4 <= 1'b0;
            half_5 <= 1'b0;
            half_6 <= 1'b0;
            half_7 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            first_4 <= 1'b0;
            first_5 <= 1'b0;
            first_6 <= 1'b0;
            restart_7 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
            last_5 <= 1'b0;
            last_6 <= 1'b0;
            last_7 <= 1'b0;
            last_8 <= 1'b0;
        end else begin
            valid_2 <= op_valid;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            valid_8 <= valid_7;
            row_2 <= op_row;
            row_3 <= row_2;
            row_4 <= row_3;
            row_5 <= row_4;
            row_6 <= row_5;
            row_7 <= row_6;
            row_8 <= row_7;
            half_2 <= op_half;
            half_3 <= half_2;
            half_4 <= half_3;
            half_5 <= half_4;
            half_6 <= half_5;
            half_7 <= half_6;
            first_2 <= op_first;
            first_3 <= first_2;
            first_4 <= first_3;
            first_5 <= first_4;
            first_6 <= first_5;
            restart_7 <= first_6 && !half_6;
            last_2 <= op_last;
            last_3 <= last_2;
            last_4 <= last_3;
            last_5 <= last_4;
            last_6 <= last_5;
            last_7 <= last_6;
            last_8 <= last_7;
        end
    end

    // A matrix word holds the rows 2k and 2k + 1 of one column. The first
    // operation on a word takes it from the memory and keeps it for the
    // three that follow.
    reg  [47:0] word_hold;
    wire        word_direct = !row_4[0] && !half_4;
    wire [47:0] word = word_direct ? {c1_rdata[55:32], c1_rdata[23:0]} : word_hold;
    wire [23:0] matrix_coef = row_4[0] ? word[47:24] : word[23:0];

    always @(posedge clk) begin
        if (valid_4 && word_direct) begin
            word_hold <= {c1_rdata[55:32], c1_rdata[23:0]};
        end
    end

    // Columns 0 to 4 run at half rate, 12 bits of the coefficient at a time:
    // the low half unsigned, then the high half with its sign. The last
    // column borrows the filter multiplier and takes one cycle a row.
    assign lend = valid_4 && last_4;
    assign lend_coef = matrix_coef;

    // Zero the coefficient between products to keep the array still. The
    // multiplier registers it as Booth digits.
    reg  [31:0] data_operand;
    reg  [13:0] coef_operand;

    always @(posedge clk) begin
        data_operand <= w_value;
    end

    always @* begin
        if (!valid_4 || last_4) begin
            coef_operand = 14'd0;
        end else if (half_4) begin
            coef_operand = {{2{matrix_coef[23]}}, matrix_coef[23:12]};
        end else begin
            coef_operand = {2'b00, matrix_coef[11:0]};
        end
    end

    wire [57:0] product_sum;
    wire [57:0] product_carry;

    servo_multiplier #(
        .DIGITS (7)
    ) u_multiplier (
        .clk           (clk),
        .data          (data_operand),
        .coef          (coef_operand),
        .negate        (1'b0),
        .product_sum   (product_sum),
        .product_carry (product_carry)
    );

    // Add each product's carry-save pair into one addend. The high half
    // sits 12 bits up, and the last column's products come from the filter
    // multiplier.
    reg [57:0] addend;

    wire [57:0] addend_sum = last_6 ? lent_sum : (half_6 ? {product_sum[45:0], 12'd0} : product_sum);
    wire [57:0] addend_carry = last_6 ? lent_carry : (half_6 ? {product_carry[45:0], 12'd0} : product_carry);

    always @(posedge clk) begin
        addend <= addend_sum + addend_carry;
    end

    // Select the feedforward of the row whose sum restarts. The value is
    // stable from 8 cycles after frame_start to the next frame_start, and
    // column 0 starts only after axis 0 has been filtered.
    reg [31:0] feedforward;

    always @(posedge clk) begin
        case (row_6)
            3'd0: feedforward <= ff_value[31:0];
            3'd1: feedforward <= ff_value[63:32];
            3'd2: feedforward <= ff_value[95:64];
            3'd3: feedforward <= ff_value[127:96];
            3'd4: feedforward <= ff_value[159:128];
            default: feedforward <= ff_value[191:160];
        endcase
    end

    // Accumulate the six rows in a ring that turns once per column, so the
    // row in front is always the one the next product belongs to. The low
    // half stays in front, the high half turns the ring. A row's sum starts
    // from f * 2^20 + 2^19, so its bits 57 to 20 end as rnd(x, 20) + f, and
    // the sum stays far inside 58 bits.
    reg [57:0] ring [0:5];

    wire [57:0] acc_base = restart_7 ? {{6{feedforward[31]}}, feedforward, 20'h8_0000} : ring[0];
    wire [57:0] acc_next = acc_base + addend;
    wire        ring_turn = half_7 || last_7;

    integer slot;

    always @(posedge clk) begin
        if (valid_7 && ring_turn) begin
            for (slot = 0; slot < 5; slot = slot + 1) begin
                ring[slot] <= ring[slot + 1];
            end
            ring[5] <= acc_next;
        end else if (valid_7) begin
            ring[0] <= acc_next;
        end
    end

    // Saturate to 24 bits. The last column's sum is at the back of the ring
    // for the cycle after it forms.
    reg [23:0] force_value;

    always @* begin
        if (ring[5][57:43] == {15{ring[5][57]}}) begin
            force_value = ring[5][43:20];
        end else if (ring[5][57]) begin
            force_value = 24'h80_0000;
        end else begin
            force_value = 24'h7f_ffff;
        end
    end

    wire force_step = valid_8 && last_8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_word <= 144'd0;
        end else if (force_step) begin
            force_word <= {force_word[119:0], force_value};
        end
    end

    assign result_done = force_step && row_8 == 3'd5;

endmodule
