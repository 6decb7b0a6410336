// Output link transmitter

module olink_tx (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          force_valid,
    input  [143:0] force_word,
    output         olink_busy,
    output         olink_clk,
    output reg     olink_valid,
    output reg [15:0] olink_data
);

    // Divide clk by two on the falling edge for the forwarded clock, and copy
    // it on the next rising edge for the launch clock, so that the launch
    // clock rises a quarter output period after olink_clk from reset on.
    reg olink_divider;
    reg launch_divider;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            olink_divider <= 1'b0;
        end else begin
            olink_divider <= !olink_divider;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_divider <= 1'b0;
        end else begin
            launch_divider <= olink_divider;
        end
    end

    // buffer both clock roots
    wire olink_launch_divided;
    wire olink_launch;

    clock_buf u_olink_clk_buf (
        .clk_in  (olink_divider),
        .clk_out (olink_clk)
    );

    clock_buf u_olink_launch_buf (
        .clk_in  (launch_divider),
        .clk_out (olink_launch_divided)
    );

    // In test mode the beat registers take clk, so that they are scanned
    clock_mux u_olink_launch_mux (
        .clk0    (olink_launch_divided),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (olink_launch)
    );

    // Move the serializer only at clk edges where olink_launch falls, so the
    // beat registers never sample a value that changes at their own edge.
    reg [143:0] word;
    reg         pending;
    reg         sending;
    reg [3:0]   beat_number;
    reg         busy;
    wire        launch_falls = launch_divider;
    wire        start = (force_valid || pending) && launch_falls;

    always @(posedge clk) begin
        if (force_valid) begin
            word <= force_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            sending <= 1'b0;
            beat_number <= 4'd0;
        end else begin
            pending <= (force_valid || pending) && !launch_falls;

            if (start) begin
                sending <= 1'b1;
                beat_number <= 4'd0;
            end else if (launch_falls && sending) begin
                sending <= beat_number != 4'd8;
                beat_number <= beat_number + 4'd1;
            end
        end
    end

    // select beat k, bits 143 - 16k down to 128 - 16k
    reg [15:0] beat;

    always @(*) begin
        case (beat_number)
            4'd0: beat = word[143:128];
            4'd1: beat = word[127:112];
            4'd2: beat = word[111:96];
            4'd3: beat = word[95:80];
            4'd4: beat = word[79:64];
            4'd5: beat = word[63:48];
            4'd6: beat = word[47:32];
            4'd7: beat = word[31:16];
            default: beat = word[15:0];
        endcase
    end

    // hold busy until the ninth beat is in the output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (force_valid) begin
            busy <= 1'b1;
        end else if (!launch_falls && sending && beat_number == 4'd8) begin
            busy <= 1'b0;
        end
    end

    assign olink_busy = force_valid || busy;

    // register the beats next to the pads
    always @(posedge olink_launch or negedge rst_n) begin
        if (!rst_n) begin
            olink_valid <= 1'b0;
            olink_data <= 16'd0;
        end else begin
            olink_valid <= sending;
            olink_data <= sending ? beat : 16'd0;
        end
    end

endmodule
