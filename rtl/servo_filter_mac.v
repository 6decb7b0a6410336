// Servo filter multiply-accumulate

module servo_filter_mac (
    input             clk,
    input             rst_n,
    input             zero_states,
    input             op_valid,
    input      [3:0]  op_step,
    input             op_odd,
    input             op_high,
    input      [31:0] axis_error,
    input      [63:0] c0_rdata,
    input      [63:0] c1_rdata,
    input      [1:0]  write_select,
    input             lend,
    input      [23:0] lend_coef,
    output reg [63:0] write_data,
    output reg [31:0] w_value,
    output     [57:0] product_sum,
    output     [57:0] product_carry
);

    localparam [1:0] TARGET_BIQUAD1 = 2'd0;
    localparam [1:0] TARGET_SHARED = 2'd1;
    localparam [1:0] TARGET_INTEGRAL = 2'd2;

    localparam [2:0] FINAL_NONE = 3'd0;
    localparam [2:0] FINAL_I = 3'd1;
    localparam [2:0] FINAL_U = 3'd2;
    localparam [2:0] FINAL_V = 3'd3;
    localparam [2:0] FINAL_W = 3'd4;

    localparam [2:0] SOURCE_STATE = 3'd0;
    localparam [2:0] SOURCE_HOLD = 3'd1;
    localparam [2:0] SOURCE_E = 3'd2;
    localparam [2:0] SOURCE_D = 3'd3;
    localparam [2:0] SOURCE_RESULT = 3'd4;

    localparam [57:0] ROUND_HALF = 58'd524288;

    function automatic [31:0] saturate32;
        input [38:0] value;
        begin
            if (value[38:31] == {8{value[38]}}) begin
                saturate32 = value[31:0];
            end else if (value[38]) begin
                saturate32 = 32'h8000_0000;
            end else begin
                saturate32 = 32'h7fff_ffff;
            end
        end
    endfunction

    // Delay the operation to the cycle its memory words arrive
    reg       valid_2;
    reg       valid_3;
    reg       valid_4;
    reg [3:0] step_2;
    reg [3:0] step_3;
    reg [3:0] step_4;
    reg       odd_2;
    reg       odd_3;
    reg       odd_4;
    reg       high_2;
    reg       high_3;
    reg       high_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            step_2 <= 4'd0;
            step_3 <= 4'd0;
            step_4 <= 4'd0;
            odd_2 <= 1'b0;
            odd_3 <= 1'b0;
            odd_4 <= 1'b0;
            high_2 <= 1'b0;
            high_3 <= 1'b0;
            high_4 <= 1'b0;
        end else begin
            valid_2 <= op_valid;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            step_2 <= op_step;
            step_3 <= step_2;
            step_4 <= step_3;
            odd_2 <= op_odd;
            odd_3 <= odd_2;
            odd_4 <= odd_3;
            high_2 <= op_high;
            high_3 <= high_2;
            high_4 <= high_3;
        end
    end

    // Decode the step. Products that subtract negate their Booth digits.
    reg [2:0] source;
    reg [1:0] target;
    reg       first;
    reg [2:0] final_kind;
    reg       negate;

    always @* begin
        source = SOURCE_STATE;
        target = TARGET_SHARED;
        first = 1'b0;
        final_kind = FINAL_NONE;
        negate = 1'b0;
        case (step_4)
            // b1_1 * u1
            4'd0: begin
                target = TARGET_BIQUAD1;
                first = 1'b1;
            end
            // b2_1 * u2
            4'd1: begin
                source = SOURCE_HOLD;
                target = TARGET_BIQUAD1;
            end
            // a1_1 * v1
            4'd2: begin
                target = TARGET_BIQUAD1;
                negate = 1'b1;
            end
            // a2_1 * v2
            4'd3: begin
                source = SOURCE_HOLD;
                target = TARGET_BIQUAD1;
                negate = 1'b1;
            end
            // kp * e
            4'd4: begin
                source = SOURCE_E;
                first = 1'b1;
            end
            // ki * e
            4'd5: begin
                source = SOURCE_E;
                target = TARGET_INTEGRAL;
                first = 1'b1;
                final_kind = FINAL_I;
            end
            // kd * d
            4'd6: begin
                source = SOURCE_D;
                final_kind = FINAL_U;
            end
            // b1_2 * v1
            4'd7: begin
                first = 1'b1;
            end
            // b2_2 * v2
            4'd8: begin
                source = SOURCE_HOLD;
            end
            // b0_1 * u
            4'd9: begin
                source = SOURCE_RESULT;
                target = TARGET_BIQUAD1;
                final_kind = FINAL_V;
            end
            // a1_2 * w1
            4'd10: begin
                negate = 1'b1;
            end
            // a2_2 * w2
            4'd11: begin
                source = SOURCE_HOLD;
                negate = 1'b1;
            end
            // b0_2 * v
            default: begin
                source = SOURCE_RESULT;
                final_kind = FINAL_W;
            end
        endcase
    end

    // A pair of coefficients read once gives its high half to the next step
    wire coef_from_hold = odd_4 ? (step_4 == 4'd2 || step_4 == 4'd6 || step_4 == 4'd8 || step_4 == 4'd11)
                                : (step_4 == 4'd1 || step_4 == 4'd3 || step_4 == 4'd5);

    reg  [23:0] coef_hold;
    wire [23:0] coef_read = high_4 ? c0_rdata[55:32] : c0_rdata[23:0];
    wire [23:0] coef_word = coef_from_hold ? coef_hold : coef_read;

    // Stored states read as zero in the first frame after a halt
    wire [63:0] state_word = zero_states ? 64'd0 : c1_rdata;

    // The holds serve the step right after their read, so they load every cycle
    reg [31:0] data_hold;

    always @(posedge clk) begin
        coef_hold <= c0_rdata[55:32];
        data_hold <= state_word[63:32];
    end

    // Keep e1 and i1 for d and i, and the old u1, v1, w1 for the write-back
    reg [31:0] state_e1;
    reg [31:0] state_i1;
    reg [31:0] old_u1;
    reg [31:0] old_v1;
    reg [31:0] old_w1;

    always @(posedge clk) begin
        if (valid_4 && step_4 == 4'd0) begin
            old_u1 <= state_word[31:0];
        end
        if (valid_4 && step_4 == 4'd3) begin
            state_e1 <= state_word[31:0];
            state_i1 <= state_word[63:32];
        end
        if (valid_4 && step_4 == 4'd7) begin
            old_v1 <= state_word[31:0];
        end
        if (valid_4 && step_4 == 4'd10) begin
            old_w1 <= state_word[31:0];
        end
    end

    // Take e of the axis for its kp product, and keep it for the write-back
    reg [31:0] error_reg;
    reg [31:0] difference_reg;

    always @(posedge clk) begin
        if (valid_3 && step_3 == 4'd4) begin
            error_reg <= axis_error;
        end
    end

    // d = sat32(e - e1)
    wire [32:0] difference_wide = {error_reg[31], error_reg} - {state_e1[31], state_e1};

    always @(posedge clk) begin
        difference_reg <= saturate32({{6{difference_wide[32]}}, difference_wide});
    end

    // Results i, u, v and w, rounded and saturated below
    reg [31:0] result;
    reg [31:0] integral_reg;
    reg [31:0] u_reg;
    reg [31:0] v_reg;

    // Load the multiplier operands. In the last block the matrix MAC borrows
    // the multiplier for the final column, while no filter work is left.
    // Between products the coefficient is zero, which keeps the Booth array
    // still while the lanes read u_coef0 during an update. The coefficient
    // leaves unregistered, since the multiplier registers its Booth digits.
    reg  [31:0] data_operand;
    wire [23:0] coef_operand = lend ? lend_coef : (valid_4 ? coef_word : 24'd0);
    wire        negate_operand = negate && !lend;

    always @(posedge clk) begin
        if (lend) begin
            data_operand <= w_value;
        end else begin
            case (source)
                SOURCE_STATE: data_operand <= state_word[31:0];
                SOURCE_HOLD: data_operand <= data_hold;
                SOURCE_E: data_operand <= error_reg;
                SOURCE_D: data_operand <= difference_reg;
                default: data_operand <= result;
            endcase
        end
    end

    servo_multiplier #(
        .DIGITS (12)
    ) u_multiplier (
        .clk           (clk),
        .data          (data_operand),
        .coef          (coef_operand),
        .negate        (negate_operand),
        .product_sum   (product_sum),
        .product_carry (product_carry)
    );

    // Carry the accumulate control beside the multiplier
    reg       valid_5;
    reg       valid_6;
    reg [1:0] target_5;
    reg [1:0] target_6;
    reg       first_5;
    reg       base_round_6;
    reg       base_biquad1_6;
    reg       base_shared_6;
    reg [2:0] final_5;
    reg [2:0] final_6;
    reg       write_i_7;
    reg       write_u_7;
    reg       write_v_7;
    reg       write_w_7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            target_5 <= TARGET_BIQUAD1;
            target_6 <= TARGET_BIQUAD1;
            first_5 <= 1'b0;
            base_round_6 <= 1'b0;
            base_biquad1_6 <= 1'b0;
            base_shared_6 <= 1'b0;
            final_5 <= FINAL_NONE;
            final_6 <= FINAL_NONE;
            write_i_7 <= 1'b0;
            write_u_7 <= 1'b0;
            write_v_7 <= 1'b0;
            write_w_7 <= 1'b0;
        end else begin
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            target_5 <= target;
            target_6 <= target_5;
            first_5 <= first;
            base_round_6 <= first_5;
            base_biquad1_6 <= !first_5 && target_5 == TARGET_BIQUAD1;
            base_shared_6 <= !first_5 && target_5 != TARGET_BIQUAD1;
            final_5 <= final_kind;
            final_6 <= final_5;
            write_i_7 <= valid_6 && final_6 == FINAL_I;
            write_u_7 <= valid_6 && final_6 == FINAL_U;
            write_v_7 <= valid_6 && final_6 == FINAL_V;
            write_w_7 <= valid_6 && final_6 == FINAL_W;
        end
    end

    // Accumulate. The first product of a sum starts from 2^19, so rnd(x, 20)
    // is the sum shifted right by 20. The shared accumulator holds the PID
    // sum and then the second biquad, whose first product lands after u.
    // Each result comes from the sum that its own product completes a cycle
    // earlier, so one register with the latest rounded sum serves them all.
    reg [57:0] acc_biquad1;
    reg [57:0] acc_shared;
    reg [37:0] acc_rounded;

    wire [57:0] acc_base = ({58{base_biquad1_6}} & acc_biquad1) | ({58{base_shared_6}} & acc_shared)
                         | (base_round_6 ? ROUND_HALF : 58'd0);
    wire [57:0] acc_next = acc_base + product_sum + product_carry;

    always @(posedge clk) begin
        if (valid_6 && target_6 == TARGET_BIQUAD1) begin
            acc_biquad1 <= acc_next;
        end
        if (valid_6 && target_6 == TARGET_SHARED) begin
            acc_shared <= acc_next;
        end
        if (valid_6) begin
            acc_rounded <= acc_next[57:20];
        end
    end

    // Register the addend of the next result: i1 for i, and for u the i
    // that the result stage forms in the same cycle, since u follows i.
    reg [31:0] result_addend;

    always @(posedge clk) begin
        result_addend <= ({32{final_6 == FINAL_I}} & state_i1) | ({32{final_6 == FINAL_U}} & result);
    end

    // Round and saturate i, u, v and w
    always @* begin
        result = saturate32({acc_rounded[37], acc_rounded} + {{7{result_addend[31]}}, result_addend});
    end

    always @(posedge clk) begin
        if (write_i_7) begin
            integral_reg <= result;
        end
        if (write_u_7) begin
            u_reg <= result;
        end
        if (write_v_7) begin
            v_reg <= result;
        end
        if (write_w_7) begin
            w_value <= result;
        end
    end

    // New state words: {i, e}, {u1, u}, {v1, v}, {w1, w}
    always @* begin
        case (write_select)
            2'd0: write_data = {integral_reg, error_reg};
            2'd1: write_data = {old_u1, u_reg};
            2'd2: write_data = {old_v1, v_reg};
            default: write_data = {old_w1, w_value};
        endcase
    end

endmodule
