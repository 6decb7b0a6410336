// JTAG TAP for MBIST

module jtag_tap (
    input         tck,
    input         tap_rst_n,
    input         tms,
    input         tdi,
    output        tdo,
    output        tdo_oe,
    output        mbist_start,
    input         mbist_done,
    input         mbist_refused,
    input  [13:0] mbist_fail
);

    // IEEE 1149.1 state codes
    localparam EXIT2_DR         = 4'h0;
    localparam EXIT1_DR         = 4'h1;
    localparam SHIFT_DR         = 4'h2;
    localparam PAUSE_DR         = 4'h3;
    localparam SELECT_IR_SCAN   = 4'h4;
    localparam UPDATE_DR        = 4'h5;
    localparam CAPTURE_DR       = 4'h6;
    localparam SELECT_DR_SCAN   = 4'h7;
    localparam EXIT2_IR         = 4'h8;
    localparam EXIT1_IR         = 4'h9;
    localparam SHIFT_IR         = 4'hA;
    localparam PAUSE_IR         = 4'hB;
    localparam RUN_TEST_IDLE    = 4'hC;
    localparam UPDATE_IR        = 4'hD;
    localparam CAPTURE_IR       = 4'hE;
    localparam TEST_LOGIC_RESET = 4'hF;

    localparam IR_IDCODE       = 4'b0001;
    localparam IR_MBIST_CTRL   = 4'b1000;
    localparam IR_MBIST_STATUS = 4'b1001;

    localparam IDCODE = 32'h1A1C0001;

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    reg tdo_enable;
    reg tdo_from_ir;

    // Register the output enable and the TDO source with the state, so
    // both change only after the rising edge.
    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            state       <= TEST_LOGIC_RESET;
            tdo_enable  <= 1'b0;
            tdo_from_ir <= 1'b0;
        end else begin
            state       <= next_state;
            tdo_enable  <= (next_state == SHIFT_DR) | (next_state == SHIFT_IR);
            tdo_from_ir <= (next_state == SHIFT_IR);
        end
    end

    // shift the instruction
    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            ir_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Update the instruction at the falling edge in Update-IR, and reset it
    // at the falling edge in Test-Logic-Reset, as IEEE 1149.1 does. TCK may
    // stop low after either, and the new value must already stand.
    always @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    wire select_idcode = (instruction == IR_IDCODE);
    wire select_ctrl   = (instruction == IR_MBIST_CTRL);
    wire select_status = (instruction == IR_MBIST_STATUS);

    // bring done and refused into the TCK domain
    wire done_sync;
    wire refused_sync;

    sync2 #(
        .WIDTH (2)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (tap_rst_n),
        .d     ({mbist_refused, mbist_done}),
        .q     ({refused_sync, done_sync})
    );

    // The fail bits cross without a synchronizer. They are stable while
    // done is high and are read as zero until done has arrived.
    wire [15:0] status_word = {refused_sync, done_sync, mbist_fail & {14{done_sync}}};

    // One shift register serves every data register. TDI enters at the
    // selected register's length, and TDO is always bit 0.
    reg [31:0] dr_shift;
    reg        start_bit;

    wire [31:0] shifted_idcode = {tdi, dr_shift[31:1]};
    wire [31:0] shifted_status = {dr_shift[31:16], tdi, dr_shift[15:1]};
    wire [31:0] shifted_single = {dr_shift[31:1], tdi};

    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= IDCODE;
            end else if (select_status) begin
                dr_shift <= {16'd0, status_word};
            end else if (select_ctrl) begin
                dr_shift <= {31'd0, start_bit};
            end else begin
                dr_shift <= 32'd0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                dr_shift <= shifted_idcode;
            end else if (select_status) begin
                dr_shift <= shifted_status;
            end else begin
                dr_shift <= shifted_single;
            end
        end
    end

    // update the MBIST start bit at the falling edge in Update-DR
    always @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            start_bit <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            start_bit <= 1'b0;
        end else if (state == UPDATE_DR && select_ctrl) begin
            start_bit <= dr_shift[0];
        end
    end

    assign mbist_start = start_bit;
    assign tdo         = tdo_from_ir ? ir_shift[0] : dr_shift[0];
    assign tdo_oe      = tdo_enable;

endmodule
