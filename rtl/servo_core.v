// Servo datapath

module servo_core (
    input          clk,
    input          clk_matrix,
    input          rst_n,
    input          beat_valid,
    input  [15:0]  beat_data,
    input  [4:0]   beat_index,
    input          frame_start,
    input          frame_good,
    input          frame_bad,
    input          halt,
    input          commit,
    output         coef_bank,
    output         state_bank,
    output         commit_pending,
    output         servo_busy,
    output         c0_req,
    output [7:0]   c0_addr,
    input  [63:0]  c0_rdata,
    output         c1_req,
    output         c1_write,
    output [7:0]   c1_addr,
    output [63:0]  c1_wdata,
    input  [63:0]  c1_rdata,
    input  [191:0] ff_value,
    output [191:0] err_value,
    output         err_valid,
    output         force_valid,
    output [143:0] force_word
);

    // frame control
    reg busy;
    reg good_seen;
    reg result_ready;
    reg force_valid_reg;

    wire result_done;
    wire accept = frame_start && !busy && !halt;
    wire abort = busy && (frame_bad || halt);
    wire finish = busy && !halt && (result_done || result_ready) && (good_seen || frame_good);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            good_seen <= 1'b0;
            result_ready <= 1'b0;
            force_valid_reg <= 1'b0;
        end else begin
            force_valid_reg <= finish;
            if (accept) begin
                busy <= 1'b1;
                good_seen <= 1'b0;
                result_ready <= 1'b0;
            end else if (abort || finish) begin
                busy <= 1'b0;
                good_seen <= 1'b0;
                result_ready <= 1'b0;
            end else begin
                good_seen <= good_seen || (busy && frame_good);
                result_ready <= result_ready || (busy && result_done);
            end
        end
    end

    assign servo_busy = busy;
    assign force_valid = force_valid_reg;

    // Coefficient banks. A pending commit switches at the start of the next
    // processed frame, but the switch only stands if that frame turns out
    // good, and a dropped frame hands the commit back. Until then
    // commit_pending stays high, so no coefficient write can slip in between.
    reg coef_bank_reg;
    reg commit_waiting;
    reg switch_unconfirmed;

    wire commit_any = commit || commit_waiting;
    wire switch_at_start = accept && commit_any;
    wire switch_halted = !accept && halt && !busy && commit_any;
    wire switch_back = busy && frame_bad && switch_unconfirmed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_bank_reg <= 1'b0;
            commit_waiting <= 1'b0;
            switch_unconfirmed <= 1'b0;
        end else begin
            if (switch_at_start || switch_halted || switch_back) begin
                coef_bank_reg <= !coef_bank_reg;
            end
            if (switch_at_start || switch_halted) begin
                commit_waiting <= 1'b0;
            end else if (commit || switch_back) begin
                commit_waiting <= 1'b1;
            end
            if (switch_at_start) begin
                switch_unconfirmed <= 1'b1;
            end else if (!busy || frame_good || abort) begin
                switch_unconfirmed <= 1'b0;
            end
        end
    end

    assign coef_bank = coef_bank_reg;
    assign commit_pending = commit_waiting || switch_unconfirmed;

    // State banks, and zero states after a halt until a good frame is done
    reg state_bank_reg;
    reg zero_states;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_bank_reg <= 1'b0;
            zero_states <= 1'b1;
        end else begin
            if (finish) begin
                state_bank_reg <= !state_bank_reg;
            end
            if (halt) begin
                zero_states <= 1'b1;
            end else if (finish) begin
                zero_states <= 1'b0;
            end
        end
    end

    assign state_bank = state_bank_reg;

    // Beats. Beat 0 comes with frame_start, before busy is set, and no other
    // beat does, so the last beat of an axis counts on busy alone. This keeps
    // halt out of the error writes and the sequencer.
    wire       beat_take = beat_valid && (busy || accept) && beat_index < 5'd24;
    wire [2:0] beat_axis = beat_index[4:2];
    wire       beat_last = beat_valid && busy && beat_index < 5'd24 && beat_index[1:0] == 2'd3;

    reg [15:0] position_high;
    reg [15:0] position_low;
    reg [16:0] upper_difference;
    reg [16:0] upper_borrowed;

    wire [16:0] upper_next = {beat_data[15], beat_data} - {position_high[15], position_high};

    always @(posedge clk) begin
        if (beat_take && beat_index[1:0] == 2'd0) begin
            position_high <= beat_data;
        end
        if (beat_take && beat_index[1:0] == 2'd1) begin
            position_low <= beat_data;
        end
        if (beat_take && beat_index[1:0] == 2'd2) begin
            upper_difference <= upper_next;
            upper_borrowed <= upper_next - 17'd1;
        end
    end

    // e = sat32(s - p), formed as the fourth beat of an axis arrives. The
    // upper half is ready from the third beat for either borrow, so only the
    // lower half's borrow is left in the cycle of the fourth.
    wire [16:0] lower_wide = {1'b0, beat_data} - {1'b0, position_low};
    wire [16:0] upper = lower_wide[16] ? upper_borrowed : upper_difference;
    wire [31:0] error_value = upper[16] == upper[15] ? {upper[15:0], lower_wide[15:0]}
                            : (upper[16] ? 32'h8000_0000 : 32'h7fff_ffff);

    reg [31:0] axis_errors [0:5];
    reg [5:0]  axis_ready;
    reg        err_valid_reg;

    integer axis;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (axis = 0; axis < 6; axis = axis + 1) begin
                axis_errors[axis] <= 32'd0;
            end
            axis_ready <= 6'd0;
            err_valid_reg <= 1'b0;
        end else begin
            if (accept) begin
                axis_ready <= 6'd0;
                err_valid_reg <= 1'b0;
            end
            for (axis = 0; axis < 6; axis = axis + 1) begin
                if (beat_last && beat_axis == axis[2:0]) begin
                    axis_errors[axis] <= error_value;
                    axis_ready[axis] <= 1'b1;
                end
            end
            if (beat_last && beat_axis == 3'd5) begin
                err_valid_reg <= 1'b1;
            end
        end
    end

    assign err_value = {axis_errors[5], axis_errors[4], axis_errors[3], axis_errors[2], axis_errors[1], axis_errors[0]};
    assign err_valid = err_valid_reg;

    // Operation sequencer and the two multiply-accumulate units
    wire [2:0]  block;
    wire [1:0]  write_select;
    wire        filter_valid;
    wire [3:0]  filter_step;
    wire        filter_odd;
    wire        filter_high;
    wire        matrix_valid;
    wire [2:0]  matrix_row;
    wire        matrix_half;
    wire        matrix_first;
    wire        matrix_last;
    wire        lend;
    wire [23:0] lend_coef;
    wire [57:0] lent_sum;
    wire [57:0] lent_carry;
    wire [31:0] w_value;

    servo_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (accept),
        .abort        (abort),
        .axis_ready   (axis_ready),
        .beat_last    (beat_last),
        .beat_axis    (beat_axis),
        .coef_bank    (coef_bank_reg),
        .state_bank   (state_bank_reg),
        .c0_req       (c0_req),
        .c0_addr      (c0_addr),
        .c1_req       (c1_req),
        .c1_write     (c1_write),
        .c1_addr      (c1_addr),
        .write_select (write_select),
        .filter_valid (filter_valid),
        .filter_step  (filter_step),
        .filter_odd   (filter_odd),
        .filter_high  (filter_high),
        .matrix_valid (matrix_valid),
        .matrix_row   (matrix_row),
        .matrix_half  (matrix_half),
        .matrix_first (matrix_first),
        .matrix_last  (matrix_last),
        .block        (block)
    );

    wire [31:0] axis_error = block < 3'd6 ? axis_errors[block] : 32'd0;

    servo_filter_mac u_filter (
        .clk           (clk),
        .rst_n         (rst_n),
        .zero_states   (zero_states),
        .op_valid      (filter_valid),
        .op_step       (filter_step),
        .op_odd        (filter_odd),
        .op_high       (filter_high),
        .axis_error    (axis_error),
        .c0_rdata      (c0_rdata),
        .c1_rdata      (c1_rdata),
        .write_select  (write_select),
        .lend          (lend),
        .lend_coef     (lend_coef),
        .write_data    (c1_wdata),
        .w_value       (w_value),
        .product_sum   (lent_sum),
        .product_carry (lent_carry)
    );

    // The matrix MAC sits on its own shift group, so that no group holds more than a fifth of the scan flops
    servo_matrix_mac u_matrix (
        .clk         (clk_matrix),
        .rst_n       (rst_n),
        .op_valid    (matrix_valid),
        .op_row      (matrix_row),
        .op_half     (matrix_half),
        .op_first    (matrix_first),
        .op_last     (matrix_last),
        .w_value     (w_value),
        .c1_rdata    (c1_rdata),
        .lent_sum    (lent_sum),
        .lent_carry  (lent_carry),
        .ff_value    (ff_value),
        .lend        (lend),
        .lend_coef   (lend_coef),
        .result_done (result_done),
        .force_word  (force_word)
    );

endmodule
