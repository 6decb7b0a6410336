// Input link FIFO

module gray_fifo #(
    parameter WIDTH = 17
) (
    input              ilink_clk,
    input              ilink_rst_n,
    input              write_enable,
    input  [WIDTH-1:0] write_data,
    input              clk,
    input              rst_n,
    input              flush,
    output             read_valid,
    output [WIDTH-1:0] read_data
);

    reg [WIDTH-1:0] storage [0:7];

    // write words on ilink_clk
    reg  [3:0] write_bin;
    reg  [3:0] write_gray;
    wire [3:0] write_bin_next = write_bin + 4'd1;

    always @(posedge ilink_clk) begin
        if (write_enable) begin
            storage[write_bin[2:0]] <= write_data;
        end
    end

    always @(posedge ilink_clk or negedge ilink_rst_n) begin
        if (!ilink_rst_n) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_enable) begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // bring the write pointer to clk
    wire [3:0] write_gray_sync;

    sync2 #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    reg  [3:0] read_bin;
    reg  [3:0] read_gray;
    wire [3:0] read_bin_next = read_bin + 4'd1;

    // Take every word in the cycle it becomes visible. The reader drains one
    // word per clk cycle against one per ilink_clk cycle at most, so the FIFO
    // holds no more than three words and needs no full flag or read pointer
    // on the write side.
    assign read_valid = !flush && (read_gray != write_gray_sync);
    assign read_data = storage[read_bin[2:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
        end else if (flush) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_valid) begin
            read_bin <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
        end
    end

endmodule
