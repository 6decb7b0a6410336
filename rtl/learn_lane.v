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

    // consume stage
    input  wire                     ring_load,
    input  wire                     ring_shift,
    input  wire                     window_load,
    input  wire                     window_ff,
    // controls that only some lane counts use
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                     operand_sub,
    input  wire                     prev_even,
    input  wire                     feed_sub,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                     half_even,
    input  wire                     zero_even,
    input  wire                     half_odd,
    input  wire                     zero_odd,
    input  wire                     tap_select,
    input  wire [17:0]              tap,
    input  wire [3:0]               row_select,

    // multiply stage
    input  wire                     multiply_high,

    // accumulate stage
    input  wire                     accumulate,
    input  wire                     accumulate_first,

    // accumulate stage, phase B
    input  wire                     add_feed,
    input  wire                     feed_half,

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

    wire feed_upper = (LANES == 12) ? ODD : feed_half;

    // Select the trace words of the active axis
    wire [63:0] err_axis;
    wire [63:0] ff_axis;
    wire [63:0] feed_axis;

    generate
        if (AXES == 2) begin : g_two_axes
            assign err_axis = operand_sub ? err_word[127:64] : err_word[63:0];
            assign ff_axis = operand_sub ? ff_word[127:64] : ff_word[63:0];
            assign feed_axis = feed_sub ? ff_word[127:64] : ff_word[63:0];
        end else begin : g_one_axis
            assign err_axis = err_word;
            assign ff_axis = ff_word;
            assign feed_axis = ff_word;
        end
    endgenerate

    // Pick this lane's sample from the word
    wire        half = ODD ? half_odd : half_even;
    wire        zero = ODD ? zero_odd : zero_even;
    wire [63:0] source = window_ff ? ff_axis : err_axis;
    wire [31:0] sample;

    generate
        if (LANES == 12 && !ODD) begin : g_previous
            // The even lane of a pair needs the upper half of the word that
            // the shared read stream has just replaced.
            reg [31:0] upper_previous;
            always @(posedge clk) begin
                if (window_load) begin
                    upper_previous <= source[63:32];
                end
            end
            assign sample = zero ? 32'd0 : (prev_even ? upper_previous : (half ? source[63:32] : source[31:0]));
        end else begin : g_no_previous
            assign sample = zero ? 32'd0 : (half ? source[63:32] : source[31:0]);
        end
    endgenerate

    // Ring stages, also the multiplier operand
    reg  [31:0] ring_low;
    wire [31:0] ring_high;

    always @(posedge clk) begin
        if (ring_shift) begin
            ring_low <= ring_in[31:0];
        end else if (ring_load || window_load) begin
            ring_low <= sample;
        end
    end

    generate
        if (AXES == 2) begin : g_ring_high
            reg [31:0] stage;
            always @(posedge clk) begin
                if (ring_shift) begin
                    stage <= ring_in[63:32];
                end else if (ring_load) begin
                    stage <= half ? err_word[127:96] : err_word[95:64];
                end
            end
            assign ring_high = stage;
            assign ring_out = {stage, ring_low};
        end else begin : g_ring_single
            assign ring_high = ring_low;
            assign ring_out = ring_low;
        end
    endgenerate

    // Coefficient operand
    reg  [17:0] coefficient;

    always @(posedge clk) begin
        coefficient <= tap_select ? tap : l_rows[18 * row_select +: 18];
    end

    // Multiply into carry-save rows
    wire [31:0] operand = multiply_high ? ring_high : ring_low;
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

    // Accumulate from the rounding constant. In phase B the sum also starts
    // from f, shifted up by 16, which gives f + rnd(x) without an adder
    // because f * 2^16 leaves the rounding bits alone.
    wire [31:0] feed = feed_upper ? feed_axis[63:32] : feed_axis[31:0];
    wire [31:0] feed_start = add_feed ? feed : 32'd0;
    wire [55:0] sum_start = {{8{feed_start[31]}}, feed_start, 16'h8000};
    reg  [55:0] sum;

    always @(posedge clk) begin
        if (accumulate) begin
            sum <= (accumulate_first ? sum_start : sum) + sum_row + carry_row;
        end
    end

    // Round and saturate
    wire overflow = sum[55:47] != {9{sum[47]}};

    assign result = overflow ? {sum[55], {31{~sum[55]}}} : sum[47:16];

endmodule
