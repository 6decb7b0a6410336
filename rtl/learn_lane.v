// Learning lane

module learn_lane #(
    parameter LANE = 0,
    parameter LANES = 6,
    localparam AXES = (LANES == 3) ? 2 : 1
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // coefficient words from u_coef0
    input  wire [53:0]              coef_word,
    input  wire                     coef_load,
    input  wire [3:0]               coef_index,

    // trace words of the lane's axes
    input  wire [64*AXES-1:0]       err_word,
    input  wire [64*AXES-1:0]       ff_word,

    // controls one cycle ahead of the consume stage
    input  wire                     ring_load,
    input  wire                     ring_shift,
    input  wire                     window_load,
    input  wire                     window_ff,
    // controls that only some lanes use
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                     operand_sub,
    input  wire                     prev_even,
    input  wire                     feed_sub,
    input  wire                     half_even,
    input  wire                     zero_even,
    input  wire                     half_odd,
    input  wire                     zero_odd,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                     tap_select,
    input  wire [3:0]               row_select,

    // tap of the consume stage itself
    input  wire [17:0]              tap,

    // controls one cycle ahead of the multiply stage
    input  wire                     multiply_high,
    input  wire                     add_feed,
    input  wire                     feed_half,

    // controls one cycle ahead of the accumulate stage
    input  wire                     accumulate,
    input  wire                     accumulate_first,

    // result stage
    output wire [31:0]              result,

    // error ring
    input  wire [32*AXES-1:0]       ring_in,
    output wire [32*AXES-1:0]       ring_out
);

    localparam AXIS = LANE % 6;
    localparam ODD = (LANES == 12) && (LANE >= 6);

    // L rows in ring order: entry 6r + k multiplies the error that sits
    // k ring steps behind this lane's own axis
    wire [18*6*AXES-1:0] l_rows;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < AXES; row = row + 1) begin : g_row
            for (column = 0; column < 6; column = column + 1) begin : g_column
                localparam ROW_AXIS = AXIS + 3 * row;
                localparam ROTATION = (ROW_AXIS - column + 6) % 6;
                localparam WORD = 2 * ROW_AXIS + column / 3;
                reg [17:0] value;
                always @(posedge clk) begin
                    if (coef_load && coef_index == WORD) begin
                        value <= coef_word[18 * (column % 3) +: 18];
                    end
                end
                assign l_rows[18 * (6 * row + ROTATION) +: 18] = value;
            end
        end
    endgenerate

    // Register the controls in every lane, so that no control net fans out
    // over all lanes and only the lane's own selects wait on it
    reg         ring_load_q;
    reg         ring_shift_q;
    reg         window_load_q;
    reg         window_ff_q;
    reg         half_q;
    reg         zero_q;
    reg         tap_select_q;
    reg  [3:0]  row_select_q;
    reg         multiply_high_q;
    reg         add_feed_q;
    reg         feed_upper_q;
    reg         accumulate_q;
    reg         accumulate_first_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_load_q <= 1'b0;
            ring_shift_q <= 1'b0;
            window_load_q <= 1'b0;
            window_ff_q <= 1'b0;
            half_q <= 1'b0;
            zero_q <= 1'b0;
            tap_select_q <= 1'b0;
            row_select_q <= 4'd0;
            multiply_high_q <= 1'b0;
            add_feed_q <= 1'b0;
            feed_upper_q <= 1'b0;
            accumulate_q <= 1'b0;
            accumulate_first_q <= 1'b0;
        end else begin
            ring_load_q <= ring_load;
            ring_shift_q <= ring_shift;
            window_load_q <= window_load;
            window_ff_q <= window_ff;
            half_q <= ODD ? half_odd : half_even;
            zero_q <= ODD ? zero_odd : zero_even;
            tap_select_q <= tap_select;
            row_select_q <= row_select;
            multiply_high_q <= multiply_high;
            add_feed_q <= add_feed;
            feed_upper_q <= (LANES == 12) ? ODD : feed_half;
            accumulate_q <= accumulate;
            accumulate_first_q <= accumulate_first;
        end
    end

    // Select the trace words of the active axis
    wire [63:0] err_axis;
    wire [63:0] ff_axis;
    wire [63:0] feed_axis;

    generate
        if (AXES == 2) begin : g_two_axes
            reg operand_sub_q;
            reg feed_sub_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    operand_sub_q <= 1'b0;
                    feed_sub_q <= 1'b0;
                end else begin
                    operand_sub_q <= operand_sub;
                    feed_sub_q <= feed_sub;
                end
            end

            assign err_axis = operand_sub_q ? err_word[127:64] : err_word[63:0];
            assign ff_axis = operand_sub_q ? ff_word[127:64] : ff_word[63:0];
            assign feed_axis = feed_sub_q ? ff_word[127:64] : ff_word[63:0];
        end else begin : g_one_axis
            assign err_axis = err_word;
            assign ff_axis = ff_word;
            assign feed_axis = ff_word;
        end
    endgenerate

    // Pick this lane's sample from the word
    wire [63:0] source = window_ff_q ? ff_axis : err_axis;
    wire [31:0] sample;

    generate
        if (LANES == 12 && !ODD) begin : g_previous
            // The even lane of a pair needs the upper half of the word that
            // the shared read stream has just replaced.
            reg        prev_q;
            reg [31:0] upper_previous;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    prev_q <= 1'b0;
                end else begin
                    prev_q <= prev_even;
                end
            end

            always @(posedge clk) begin
                if (window_load_q) begin
                    upper_previous <= source[63:32];
                end
            end
            assign sample = zero_q ? 32'd0 : (prev_q ? upper_previous : (half_q ? source[63:32] : source[31:0]));
        end else begin : g_no_previous
            assign sample = zero_q ? 32'd0 : (half_q ? source[63:32] : source[31:0]);
        end
    endgenerate

    // Ring stages, also the multiplier operand
    reg  [31:0] ring_low;
    wire [31:0] ring_high;

    always @(posedge clk) begin
        if (ring_shift_q) begin
            ring_low <= ring_in[31:0];
        end else if (ring_load_q || window_load_q) begin
            ring_low <= sample;
        end
    end

    generate
        if (AXES == 2) begin : g_ring_high
            reg [31:0] stage;
            always @(posedge clk) begin
                if (ring_shift_q) begin
                    stage <= ring_in[63:32];
                end else if (ring_load_q) begin
                    stage <= half_q ? err_word[127:96] : err_word[95:64];
                end
            end
            assign ring_high = stage;
            assign ring_out = {stage, ring_low};
        end else begin : g_ring_single
            assign ring_high = ring_low;
            assign ring_out = ring_low;
        end
    endgenerate

    // Coefficient operand, registered by the multiplier
    wire [17:0] coefficient = tap_select_q ? tap : l_rows[18 * row_select_q +: 18];

    // Multiply into carry-save rows
    wire [31:0] operand = multiply_high_q ? ring_high : ring_low;
    wire [55:0] sum_row;
    wire [55:0] carry_row;

    learn_lane_multiply u_multiply (
        .clk          (clk),
        .rst_n        (rst_n),
        .multiplicand (operand),
        .multiplier   (coefficient),
        .sum_row      (sum_row),
        .carry_row    (carry_row)
    );

    // Take f beside the multiply, so that the accumulator add starts from a
    // register. The f word stays in the capture register from three cycles
    // after its read, well ahead of the multiply stage of token 0.
    wire [31:0] feed = feed_upper_q ? feed_axis[63:32] : feed_axis[31:0];
    reg  [31:0] feed_start;

    always @(posedge clk) begin
        feed_start <= add_feed_q ? feed : 32'd0;
    end

    // Accumulate from the rounding constant. In phase B the sum also starts
    // from f, shifted up by 16, which gives f + rnd(x) without an adder
    // because f * 2^16 leaves the rounding bits alone.
    wire [55:0] sum_start = {{8{feed_start[31]}}, feed_start, 16'h8000};
    reg  [55:0] sum;

    always @(posedge clk) begin
        if (accumulate_q) begin
            sum <= (accumulate_first_q ? sum_start : sum) + sum_row + carry_row;
        end
    end

    // Round and saturate
    wire overflow = sum[55:47] != {9{sum[47]}};

    assign result = overflow ? {sum[55], {31{~sum[55]}}} : sum[47:16];

endmodule
