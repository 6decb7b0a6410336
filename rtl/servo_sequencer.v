// Servo operation sequencer

module servo_sequencer (
    input            clk,
    input            rst_n,
    input            start,
    input            abort,
    input      [5:0] axis_ready,
    input            beat_last,
    input      [2:0] beat_axis,
    input            coef_bank,
    input            state_bank,
    output reg       c0_req,
    output reg [7:0] c0_addr,
    output reg       c1_req,
    output reg       c1_write,
    output reg [7:0] c1_addr,
    output reg [1:0] write_select,
    output reg       filter_valid,
    output reg [3:0] filter_step,
    output reg       filter_odd,
    output reg       filter_high,
    output reg       matrix_valid,
    output reg [2:0] matrix_row,
    output reg       matrix_half,
    output reg       matrix_first,
    output reg       matrix_last,
    output     [2:0] block
);

    // Block b holds the 13 filter products of axis b and, for b >= 1, the
    // write-back and matrix column of axis b - 1. Block 6 only finishes axis 5.
    reg       running;
    reg [2:0] block_reg;
    reg [3:0] step;

    assign block = block_reg;

    wire filter_block = block_reg <= 3'd5;
    wire tail_block = block_reg != 3'd0;
    wire axis_in = filter_block && (axis_ready[block_reg] || (beat_last && beat_axis == block_reg));

    // Step 4 is the first product that needs the axis's error, so the block
    // waits there until the fourth beat of its axis has been taken.
    wire hold_step = step == 4'd4 && filter_block && !axis_in;
    wire execute = running && !hold_step && !abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            block_reg <= 3'd0;
            step <= 4'd0;
        end else if (abort) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            block_reg <= 3'd0;
            step <= 4'd0;
        end else if (execute) begin
            if (step == 4'd12) begin
                step <= 4'd0;
                block_reg <= block_reg + 3'd1;
                running <= block_reg != 3'd6;
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    // Filter term of each step: kp ki kd b0_1 b1_1 b2_1 a1_1 a2_1 b0_2 b1_2 b2_2 a1_2 a2_2
    reg [3:0] term;

    always @* begin
        case (step)
            4'd0: term = 4'd4;
            4'd1: term = 4'd5;
            4'd2: term = 4'd6;
            4'd3: term = 4'd7;
            4'd4: term = 4'd0;
            4'd5: term = 4'd1;
            4'd6: term = 4'd2;
            4'd7: term = 4'd9;
            4'd8: term = 4'd10;
            4'd9: term = 4'd3;
            4'd10: term = 4'd11;
            4'd11: term = 4'd12;
            default: term = 4'd8;
        endcase
    end

    // Steps that take their coefficient from the high half of the word read
    // one step earlier. An axis then reads u_coef0 9 or 10 times, not 13.
    wire odd_axis = block_reg[0];
    wire coef_from_hold = odd_axis ? (step == 4'd2 || step == 4'd6 || step == 4'd8 || step == 4'd11)
                                   : (step == 4'd1 || step == 4'd3 || step == 4'd5);

    wire [6:0] coef_index = {block_reg, 3'b000} + {1'b0, block_reg, 2'b00} + {4'b0000, block_reg} + {3'b000, term};
    wire [5:0] coef_word = coef_index[6:1];

    // u_coef1 schedule of a block, one access per step. Sn is a state read of
    // axis b, Wn a state write of axis b - 1 and Mn a matrix read of column
    // b - 1 (block 6 reads M1 at step 6 and M2 at step 8 instead).
    //
    //   step  0   1   2   3   4   5   6   7   8   9   10  11  12
    //   use   S1  W1  S2  S0  M0  W0  -   S2  M1  W2  S3  W3  M2
    //
    // Each write comes before the read that replaces the old u1, v1 or w1 it
    // carries, and W2 and W3 come after v and w of axis b - 1 exist, also
    // when the block has waited for its beats at step 4.
    localparam [2:0] ACCESS_NONE = 3'd0;
    localparam [2:0] ACCESS_STATE = 3'd1;
    localparam [2:0] ACCESS_WRITE = 3'd2;
    localparam [2:0] ACCESS_MATRIX = 3'd3;

    wire last_block = block_reg == 3'd6;

    reg [2:0] access;
    reg [1:0] access_word;

    always @* begin
        access = ACCESS_NONE;
        access_word = 2'd0;
        case (step)
            4'd0: begin
                access = ACCESS_STATE;
                access_word = 2'd1;
            end
            4'd1: begin
                access = ACCESS_WRITE;
                access_word = 2'd1;
            end
            4'd2: begin
                access = ACCESS_STATE;
                access_word = 2'd2;
            end
            4'd3: begin
                access = ACCESS_STATE;
                access_word = 2'd0;
            end
            4'd4: begin
                access = ACCESS_MATRIX;
                access_word = 2'd0;
            end
            4'd5: begin
                access = ACCESS_WRITE;
                access_word = 2'd0;
            end
            4'd6: begin
                access = last_block ? ACCESS_MATRIX : ACCESS_NONE;
                access_word = 2'd1;
            end
            4'd7: begin
                access = ACCESS_STATE;
                access_word = 2'd2;
            end
            4'd8: begin
                access = ACCESS_MATRIX;
                access_word = last_block ? 2'd2 : 2'd1;
            end
            4'd9: begin
                access = ACCESS_WRITE;
                access_word = 2'd2;
            end
            4'd10: begin
                access = ACCESS_STATE;
                access_word = 2'd3;
            end
            4'd11: begin
                access = ACCESS_WRITE;
                access_word = 2'd3;
            end
            default: begin
                access = last_block ? ACCESS_NONE : ACCESS_MATRIX;
                access_word = 2'd2;
            end
        endcase
    end

    wire [2:0] previous_axis = block_reg - 3'd1;
    wire [5:0] state_read_word = {1'b0, block_reg, access_word};
    wire [5:0] state_write_word = {1'b0, previous_axis, access_word};
    wire [4:0] matrix_word = {previous_axis, 1'b0} + {2'b00, previous_axis} + {3'b000, access_word};

    wire state_read = access == ACCESS_STATE && filter_block;
    wire state_write = access == ACCESS_WRITE && tail_block;
    wire matrix_read = access == ACCESS_MATRIX && tail_block;

    // Matrix operations. Column b - 1 takes 12 half-width steps from step 4
    // of block b to step 2 of block b + 1; column 5 takes steps 4 to 9 of
    // block 6 on the filter multiplier.
    wire       column_start = tail_block && !last_block && step >= 4'd4;
    wire       column_end = block_reg >= 3'd2 && step <= 4'd2;
    wire       column_lent = last_block && step >= 4'd4 && step <= 4'd9;
    wire [3:0] column_step = step - 4'd4;
    reg        matrix_op;
    reg  [2:0] op_row;
    reg        op_half;
    reg        op_first;

    always @* begin
        matrix_op = column_start || column_end || column_lent;
        op_row = column_step[3:1];
        op_half = step[0];
        op_first = block_reg == 3'd1;
        if (column_end) begin
            op_row = step == 4'd0 ? 3'd4 : 3'd5;
            op_half = !step[0];
            op_first = block_reg == 3'd2;
        end else if (column_lent) begin
            op_row = column_step[2:0];
            op_half = 1'b0;
            op_first = 1'b0;
        end
    end

    // Register the requests and the operations
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c0_req <= 1'b0;
            c0_addr <= 8'd0;
            c1_req <= 1'b0;
            c1_write <= 1'b0;
            c1_addr <= 8'd0;
            write_select <= 2'd0;
            filter_valid <= 1'b0;
            filter_step <= 4'd0;
            filter_odd <= 1'b0;
            filter_high <= 1'b0;
            matrix_valid <= 1'b0;
            matrix_row <= 3'd0;
            matrix_half <= 1'b0;
            matrix_first <= 1'b0;
            matrix_last <= 1'b0;
        end else begin
            c0_req <= execute && filter_block && !coef_from_hold;
            c0_addr <= {1'b0, coef_bank, coef_word};
            c1_req <= execute && (state_read || state_write || matrix_read);
            c1_write <= execute && state_write;
            if (state_write) begin
                c1_addr <= {~state_bank, state_bank, state_write_word};
            end else if (state_read) begin
                c1_addr <= {state_bank, ~state_bank, state_read_word};
            end else begin
                c1_addr <= {2'b00, coef_bank, matrix_word};
            end
            write_select <= access_word;
            filter_valid <= execute && filter_block;
            filter_step <= step;
            filter_odd <= odd_axis;
            filter_high <= coef_index[0];
            matrix_valid <= execute && matrix_op;
            matrix_row <= op_row;
            matrix_half <= op_half;
            matrix_first <= op_first;
            matrix_last <= column_lent;
        end
    end

endmodule
