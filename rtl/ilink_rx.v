// Input link receiver

module ilink_rx (
    input             ilink_clk,
    input             ilink_rst_n,
    input             ilink_valid,
    input      [15:0] ilink_data,
    input             clk,
    input             rst_n,
    input             link_reset,
    input             halt,
    input             busy,
    output reg        beat_valid,
    output reg [15:0] beat_data,
    output reg [4:0]  beat_index,
    output reg        frame_start,
    output reg        frame_good,
    output reg        frame_bad,
    output reg        frame_drop
);

    // Register the pads. They have no reset, so they keep sampling the pins
    // while the link is held in reset, and the first edge after the release
    // can tell a frame under way from an idle link.
    reg        valid_pad;
    reg [15:0] data_pad;

    always @(posedge ilink_clk) begin
        valid_pad <= ilink_valid;
        data_pad <= ilink_data;
    end

    // wait for an idle cycle after reset
    reg armed;
    reg writing;

    always @(posedge ilink_clk or negedge ilink_rst_n) begin
        if (!ilink_rst_n) begin
            armed <= 1'b0;
            writing <= 1'b0;
        end else begin
            armed <= armed || !valid_pad;
            writing <= armed && valid_pad;
        end
    end

    // write beats and the end marker
    wire        write_beat = armed && valid_pad;
    wire        write_marker = writing && !valid_pad;
    wire        fifo_valid;
    wire [16:0] fifo_word;

    gray_fifo #(
        .WIDTH (17)
    ) u_fifo (
        .ilink_clk    (ilink_clk),
        .ilink_rst_n  (ilink_rst_n),
        .write_enable (write_beat || write_marker),
        .write_data   ({write_marker, data_pad}),
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (link_reset),
        .read_valid   (fifo_valid),
        .read_data    (fifo_word)
    );

    // check frames on clk
    wire        word_marker = fifo_word[16];
    wire [15:0] word_data = fifo_word[15:0];

    reg       in_frame;
    reg       forwarding;
    reg       busy_drop;
    reg [4:0] beat_count;

    wire start = fifo_valid && !word_marker && !in_frame;
    wire next_beat = fifo_valid && !word_marker && in_frame;
    wire frame_end = fifo_valid && word_marker && in_frame;
    wire length_good = beat_count == 5'd24;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            forwarding <= 1'b0;
            busy_drop <= 1'b0;
            beat_count <= 5'd0;
        end else if (link_reset) begin
            in_frame <= 1'b0;
        end else if (start) begin
            in_frame <= 1'b1;
            forwarding <= !halt && !busy;
            busy_drop <= !halt && busy;
            beat_count <= 5'd1;
        end else if (next_beat) begin
            if (beat_count != 5'd31) begin
                beat_count <= beat_count + 5'd1;
            end
        end else if (frame_end) begin
            in_frame <= 1'b0;
        end
    end

    // report beats and frame ends
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_data <= 16'd0;
            beat_index <= 5'd0;
            frame_start <= 1'b0;
            frame_good <= 1'b0;
            frame_bad <= 1'b0;
            frame_drop <= 1'b0;
        end else begin
            beat_valid <= 1'b0;
            frame_start <= 1'b0;
            frame_good <= 1'b0;
            frame_bad <= 1'b0;
            frame_drop <= 1'b0;

            if (link_reset) begin
                frame_bad <= in_frame && forwarding;
                frame_drop <= in_frame;
            end else if (start) begin
                beat_valid <= !halt && !busy;
                beat_data <= word_data;
                beat_index <= 5'd0;
                frame_start <= !halt && !busy;
            end else if (next_beat) begin
                beat_valid <= forwarding && beat_count < 5'd24;
                beat_data <= word_data;
                beat_index <= beat_count;
            end else if (frame_end) begin
                frame_good <= forwarding && length_good;
                frame_bad <= forwarding && !length_good;
                frame_drop <= busy_drop || !length_good;
            end
        end
    end

endmodule
