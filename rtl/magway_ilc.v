// Magway-ILC chip top

module magway_ilc (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input         ilink_clk,
    input         ilink_valid,
    input  [15:0] ilink_data,
    output        olink_clk,
    output        olink_valid,
    output [15:0] olink_data,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    input         tck,
    input         tms,
    input         tdi,
    input         trst_n,
    output        tdo,
    output        stat_irq,
    output        stat_fault,
    output        stat_learn_busy,
    output        stat_scan_active
);

    wire        core_clk;
    wire        core_rst_n;
    wire        core_test_mode;
    wire        core_scan_en;
    wire [7:0]  core_scan_in;
    wire [7:0]  core_scan_out;
    wire        core_ilink_clk;
    wire        core_ilink_valid;
    wire [15:0] core_ilink_data;
    wire        core_olink_clk;
    wire        core_olink_valid;
    wire [15:0] core_olink_data;
    wire        core_spi_sclk;
    wire        core_spi_cs_n;
    wire        core_spi_mosi;
    wire        core_spi_miso;
    wire        core_spi_miso_oe;
    wire        core_tck;
    wire        core_tms;
    wire        core_tdi;
    wire        core_trst_n;
    wire        core_tdo;
    wire        core_tdo_oe;
    wire        core_stat_irq;
    wire        core_stat_fault;
    wire        core_stat_learn_busy;
    wire        core_stat_scan_active;

    // south: clock, reset, test
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_scan_pads
            sg13g2_IOPadIn u_pad_scan_in (.pad(scan_in[bit_index]), .p2c(core_scan_in[bit_index]));
            sg13g2_IOPadOut30mA u_pad_scan_out (.pad(scan_out[bit_index]), .c2p(core_scan_out[bit_index]));
        end
    endgenerate

    // west: input link
    sg13g2_IOPadIn u_pad_ilink_clk (.pad(ilink_clk), .p2c(core_ilink_clk));
    sg13g2_IOPadIn u_pad_ilink_valid (.pad(ilink_valid), .p2c(core_ilink_valid));

    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_ilink_pads
            sg13g2_IOPadIn u_pad_ilink_data (.pad(ilink_data[bit_index]), .p2c(core_ilink_data[bit_index]));
        end
    endgenerate

    // east: output link, 10 pF on the board
    sg13g2_IOPadOut30mA u_pad_olink_clk (.pad(olink_clk), .c2p(core_olink_clk));
    sg13g2_IOPadOut30mA u_pad_olink_valid (.pad(olink_valid), .c2p(core_olink_valid));

    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_olink_pads
            sg13g2_IOPadOut30mA u_pad_olink_data (.pad(olink_data[bit_index]), .c2p(core_olink_data[bit_index]));
        end
    endgenerate

    // north: SPI, JTAG, status
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_oe));
    sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
    sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
    sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
    sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));
    sg13g2_IOPadTriOut30mA u_pad_tdo (.pad(tdo), .c2p(core_tdo), .c2p_en(core_tdo_oe));
    sg13g2_IOPadOut30mA u_pad_stat_irq (.pad(stat_irq), .c2p(core_stat_irq));
    sg13g2_IOPadOut30mA u_pad_stat_fault (.pad(stat_fault), .c2p(core_stat_fault));
    sg13g2_IOPadOut30mA u_pad_stat_learn_busy (.pad(stat_learn_busy), .c2p(core_stat_learn_busy));
    sg13g2_IOPadOut30mA u_pad_stat_scan_active (.pad(stat_scan_active), .c2p(core_stat_scan_active));

    // core supply, 1 + 1 west, 1 + 1 east, 2 + 2 north, 2 + 2 south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();

    // I/O supply, 1 + 1 west, 2 + 2 east, 1 + 1 north
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

    magway_core u_core (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (core_test_mode),
        .scan_en          (core_scan_en),
        .scan_in          (core_scan_in),
        .scan_out         (core_scan_out),
        .ilink_clk        (core_ilink_clk),
        .ilink_valid      (core_ilink_valid),
        .ilink_data       (core_ilink_data),
        .olink_clk        (core_olink_clk),
        .olink_valid      (core_olink_valid),
        .olink_data       (core_olink_data),
        .spi_sclk         (core_spi_sclk),
        .spi_cs_n         (core_spi_cs_n),
        .spi_mosi         (core_spi_mosi),
        .spi_miso         (core_spi_miso),
        .spi_miso_oe      (core_spi_miso_oe),
        .tck              (core_tck),
        .tms              (core_tms),
        .tdi              (core_tdi),
        .trst_n           (core_trst_n),
        .tdo              (core_tdo),
        .tdo_oe           (core_tdo_oe),
        .stat_irq         (core_stat_irq),
        .stat_fault       (core_stat_fault),
        .stat_learn_busy  (core_stat_learn_busy),
        .stat_scan_active (core_stat_scan_active)
    );

endmodule
