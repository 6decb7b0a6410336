// Four-state reset testbench on the netlist

`timescale 1ns/1ps

module reset_tb;

`include "pins.svh"
`include "pads.svh"

    localparam real CLK_PERIOD = 8.333;
    localparam real ILINK_PERIOD = 20.0;
    localparam real TCK_PERIOD = 100.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real RUN_LENGTH = 3000.0;

    int passed = 0;
    int failed = 0;

    // every control output, the tri-state pads by their enables
    localparam int OUTPUTS = 16;
    logic [OUTPUTS-1:0] level;
    string              output_name [OUTPUTS];
    realtime            first_unknown [OUTPUTS];
    int                 unknown_samples [OUTPUTS];

    assign level = {scan_out, `ENABLE_tdo, `ENABLE_spi_miso, stat_scan_active, stat_learn_busy, stat_fault, stat_irq,
                    olink_valid, olink_clk};

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(ILINK_PERIOD / 2.0) ilink_clk = !ilink_clk;
    always #(TCK_PERIOD / 2.0) tck = !tck;

    initial begin
        output_name[0] = "olink_clk";
        output_name[1] = "olink_valid";
        output_name[2] = "stat_irq";
        output_name[3] = "stat_fault";
        output_name[4] = "stat_learn_busy";
        output_name[5] = "stat_scan_active";
        output_name[6] = "spi_miso enable";
        output_name[7] = "tdo enable";
        for (int index = 0; index < 8; index++) output_name[8 + index] = $sformatf("scan_out[%0d]", index);
        for (int index = 0; index < OUTPUTS; index++) unknown_samples[index] = 0;

        // both resets low for their minimum length from the start, every flip-flop and memory unknown
        rst_n = 1'b0;
        trst_n = 1'b0;
        $display("reset_tb: rst_n and trst_n low for %.0f ns with clk, ilink_clk and tck running", RESET_LENGTH);
        #(RESET_LENGTH);
        rst_n = 1'b1;
        trst_n = 1'b1;

        // sample every output each nanosecond after the resets end
        while ($realtime < RESET_LENGTH + RUN_LENGTH) begin
            #1.0;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(level[index])) begin
                    if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
                    unknown_samples[index]++;
                end
            end
        end

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_samples[index] == 0) begin
                passed++;
                $display("PASS %s known after reset, %b at the end", output_name[index], level[index]);
            end else begin
                failed++;
                $display("FAIL %s unknown in %0d of %.0f samples, first at %.0f ns", output_name[index],
                         unknown_samples[index], RUN_LENGTH, first_unknown[index]);
            end
        end
        $display("reset_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
