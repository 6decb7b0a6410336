    // chip pins, idle in functional mode
    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    reg         ilink_clk = 1'b0;
    reg         ilink_valid = 1'b0;
    reg  [15:0] ilink_data = 16'h5A3C;
    wire        olink_clk;
    wire        olink_valid;
    wire [15:0] olink_data;
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    reg         tck = 1'b0;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    reg         trst_n = 1'b1;
    wire        tdo;
    wire        stat_irq;
    wire        stat_fault;
    wire        stat_learn_busy;
    wire        stat_scan_active;

    magway_ilc dut (
`include "ports.svh"
    );
