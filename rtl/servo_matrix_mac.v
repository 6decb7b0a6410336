// Servo decoupling matrix multiply-accumulate

module servo_matrix_mac (
    input              clk,
    input              rst_n,
    input              flush,
    input              op_valid,
    input      [2:0]   op_row,
    input              op_first,
    input              op_last,
    input      [31:0]  w_value,
    input      [63:0]  c1_rdata,
    input      [191:0] ff_value,
    output             result_done,
    output reg [143:0] force_word
);

    localparam signed [57:0] ROUND_HALF = 58'sd524288;

    // Delay the operation to the cycle its matrix word arrives
    reg       valid_2;
    reg       valid_3;
    reg       valid_4;
    reg       valid_5;
    reg       valid_6;
    reg       valid_7;
    reg [2:0] row_2;
    reg [2:0] row_3;
    reg [2:0] row_4;
    reg [2:0] row_5;
    reg [2:0] row_6;
    reg [2:0] row_7;
    reg       first_2;
    reg       first_3;
    reg       first_4;
    reg       first_5;
    reg       first_6;
    reg       last_2;
    reg       last_3;
    reg       last_4;
    reg       last_5;
    reg       last_6;
    reg       last_7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            row_2 <= 3'd0;
            row_3 <= 3'd0;
            row_4 <= 3'd0;
            row_5 <= 3'd0;
            row_6 <= 3'd0;
            row_7 <= 3'd0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            first_4 <= 1'b0;
            first_5 <= 1'b0;
            first_6 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
            last_5 <= 1'b0;
            last_6 <= 1'b0;
            last_7 <= 1'b0;
        end else begin
            valid_2 <= op_valid && !flush;
            valid_3 <= valid_2 && !flush;
            valid_4 <= valid_3 && !flush;
            valid_5 <= valid_4 && !flush;
            valid_6 <= valid_5 && !flush;
            valid_7 <= valid_6 && !flush;
            row_2 <= op_row;
            row_3 <= row_2;
            row_4 <= row_3;
            row_5 <= row_4;
            row_6 <= row_5;
            row_7 <= row_6;
            first_2 <= op_first;
            first_3 <= first_2;
            first_4 <= first_3;
            first_5 <= first_4;
            first_6 <= first_5;
            last_2 <= op_last;
            last_3 <= last_2;
            last_4 <= last_3;
            last_5 <= last_4;
            last_6 <= last_5;
            last_7 <= last_6;
        end
    end

    // Even rows take the low half of the word and keep the high half for
    // the odd row that follows.
    reg [23:0] coef_hold;

    always @(posedge clk) begin
        if (valid_4 && !row_4[0]) begin
            coef_hold <= c1_rdata[55:32];
        end
    end

    wire [23:0] coef_word = row_4[0] ? coef_hold : c1_rdata[23:0];

    // Load the multiplier operands
    reg signed [31:0] data_operand;
    reg signed [24:0] coef_operand;

    always @(posedge clk) begin
        data_operand <= w_value;
        coef_operand <= {coef_word[23], coef_word};
    end

    wire signed [44:0] product_high;
    wire signed [44:0] product_low;

    servo_multiplier u_multiplier (
        .clk          (clk),
        .data         (data_operand),
        .coef         (coef_operand),
        .product_high (product_high),
        .product_low  (product_low)
    );

    // Accumulate the six rows in a ring that turns once per column, so the
    // row in front is always the one the next product belongs to.
    reg signed [57:0] ring [0:5];
    reg signed [37:0] rounded;

    wire signed [57:0] product_sum = {product_high[44], product_high, 12'd0} + {{13{product_low[44]}}, product_low};
    wire signed [57:0] acc_base = first_6 ? ROUND_HALF : ring[0];
    wire signed [57:0] acc_next = acc_base + product_sum;

    integer slot;

    always @(posedge clk) begin
        if (valid_6) begin
            for (slot = 0; slot < 5; slot = slot + 1) begin
                ring[slot] <= ring[slot + 1];
            end
            ring[5] <= acc_next;
        end
        if (valid_6 && last_6) begin
            rounded <= acc_next[57:20];
        end
    end

    // Add the feedforward and saturate to 24 bits
    reg [31:0] feedforward;

    always @* begin
        case (row_7)
            3'd0: feedforward = ff_value[31:0];
            3'd1: feedforward = ff_value[63:32];
            3'd2: feedforward = ff_value[95:64];
            3'd3: feedforward = ff_value[127:96];
            3'd4: feedforward = ff_value[159:128];
            default: feedforward = ff_value[191:160];
        endcase
    end

    wire [38:0] force_wide = {rounded[37], rounded} + {{7{feedforward[31]}}, feedforward};
    reg  [23:0] force_value;

    always @* begin
        if (force_wide[38:23] == {16{force_wide[38]}}) begin
            force_value = force_wide[23:0];
        end else if (force_wide[38]) begin
            force_value = 24'h80_0000;
        end else begin
            force_value = 24'h7f_ffff;
        end
    end

    wire force_step = valid_7 && last_7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_word <= 144'd0;
        end else if (force_step) begin
            force_word <= {force_word[119:0], force_value};
        end
    end

    assign result_done = force_step && row_7 == 3'd5;

endmodule
