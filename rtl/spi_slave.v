// SPI slave, mode 0

module spi_slave (
    input             clk,
    input             rst_n,
    input             spi_sclk,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    output            spi_miso_oe,
    output reg        host_valid,
    output            host_write,
    output     [2:0]  host_space,
    output reg [15:0] host_addr,
    output     [63:0] host_wdata,
    input             host_rvalid,
    input      [63:0] host_rdata
);

    // Synchronize the pins. The synchronizer has no reset and samples
    // through rst_n, so the slave leaves reset knowing whether spi_cs_n was
    // high. A transaction that rst_n cuts must not resume as a new one, so
    // the slave takes bits only once it has seen spi_cs_n high.
    wire selected;
    wire sclk;
    wire mosi;

    sync2 #(
        .WIDTH (3),
        .RESET (0)
    ) u_pin_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({spi_mosi, spi_sclk, !spi_cs_n}),
        .q     ({mosi, sclk, selected})
    );

    // wait for a deselect, seen in reset or after it
    reg  deselect_seen;
    wire select = selected && deselect_seen;

    always @(posedge clk) begin
        deselect_seen <= !selected || (deselect_seen && rst_n);
    end

    // find sclk edges
    reg  sclk_last;
    wire sclk_rise = select && sclk && !sclk_last;
    wire sclk_fall = select && !sclk && sclk_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_last <= 1'b0;
        end else begin
            sclk_last <= sclk;
        end
    end

    // count the bits of a transaction
    reg [6:0] bit_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= 7'd0;
        end else if (!select) begin
            bit_count <= 7'd0;
        end else if (sclk_rise && bit_count != 7'd127) begin
            bit_count <= bit_count + 7'd1;
        end
    end

    // shift in command and address
    reg [7:0] command;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command <= 8'd0;
            host_addr <= 16'd0;
        end else if (sclk_rise) begin
            if (bit_count < 7'd8) begin
                command <= {command[6:0], mosi};
            end
            if (bit_count >= 7'd8 && bit_count < 7'd24) begin
                host_addr <= {host_addr[14:0], mosi};
            end
        end
    end

    assign host_write = command[7];
    assign host_space = command[6:4];

    // Shift write data in, or read data out after each falling edge. The
    // word stays put while a write waits for its memory, because the next
    // transaction reaches its data field only after 24 bits.
    reg [63:0] data;
    wire write_data_bit = host_write && bit_count >= 7'd24 && bit_count < 7'd88;
    wire read_data_bit = !host_write && bit_count >= 7'd41;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= 64'd0;
        end else if (host_rvalid) begin
            data <= host_rdata;
        end else if (sclk_rise && write_data_bit) begin
            data <= {data[62:0], mosi};
        end else if (sclk_fall && read_data_bit) begin
            data <= {data[62:0], 1'b0};
        end
    end

    assign host_wdata = data;
    assign spi_miso = data[63];

    // check the two-cycle hold that the output timing relies on
    miso_hold: assert property (@(posedge clk) disable iff (!rst_n) $changed(spi_miso) |=> $stable(spi_miso));
    assign spi_miso_oe = select;

    // request a read after the address, a write after the data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_valid <= 1'b0;
        end else begin
            host_valid <= sclk_rise && ((bit_count == 7'd23 && !command[7]) || (bit_count == 7'd87 && command[7]));
        end
    end

endmodule
