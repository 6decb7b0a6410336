// Output link transmitter

module olink_tx (
    input          clk,
    input          rst_n,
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

    wire olink_launch;

    clock_buf u_olink_clk_buf (
        .clk_in  (olink_divider),
        .clk_out (olink_clk)
    );

    clock_buf u_olink_launch_buf (
        .clk_in  (launch_divider),
        .clk_out (olink_launch)
    );

    // The serializer moves only at clk edges where olink_launch falls, so the
    // beat registers never sample a value that changes at their own edge.
    wire   hold_edge = launch_divider;
    reg    [143:0] beats;
    reg    pending;
    reg    sending;
    reg    [3:0] beat_number;
    reg    busy;
    wire   start = (force_valid || pending) && hold_edge;

    always @(posedge clk) begin
        if (force_valid) begin
            beats <= force_word;
        end else if (hold_edge && sending && beat_number != 4'd8) begin
            beats <= {beats[127:0], 16'd0};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            sending <= 1'b0;
            beat_number <= 4'd0;
        end else begin
            pending <= (force_valid || pending) && !hold_edge;

            if (start) begin
                sending <= 1'b1;
                beat_number <= 4'd0;
            end else if (hold_edge && sending) begin
                sending <= beat_number != 4'd8;
                beat_number <= beat_number + 4'd1;
            end
        end
    end

    // busy until the last beat is in the output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (force_valid) begin
            busy <= 1'b1;
        end else if (!hold_edge && sending && beat_number == 4'd8) begin
            busy <= 1'b0;
        end
    end

    assign olink_busy = force_valid || busy;

    // beat registers, the last before the pads
    always @(posedge olink_launch or negedge rst_n) begin
        if (!rst_n) begin
            olink_valid <= 1'b0;
            olink_data <= 16'd0;
        end else begin
            olink_valid <= sending;
            olink_data <= sending ? beats[143:128] : 16'd0;
        end
    end

endmodule
