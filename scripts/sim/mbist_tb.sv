// MBIST testbench on the netlist

`timescale 1ns/1ps

module mbist_tb;

`include "pins.svh"
`include "jtag_tasks.svh"

    localparam real CLK_PERIOD = 8.333;
    localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE = 32'h1A1C0001;

    int passed = 0;
    int failed = 0;
    logic [13:0] expected_fail;
    logic [31:0] word;
    logic [3:0]  captured;
    realtime     started;

    task automatic report(input bit ok, input string text);
        if (ok) begin
            passed++;
            $display("PASS %s", text);
        end else begin
            failed++;
            $display("FAIL %s", text);
        end
    endtask

    function automatic string memory_name(input int index);
        if (index < 6) return $sformatf("u_ff[%0d]", index);
        if (index < 12) return $sformatf("u_err[%0d]", index - 6);
        return $sformatf("u_coef%0d", index - 12);
    endfunction

    always #(CLK_PERIOD / 2.0) clk = !clk;

    initial begin
        #600000;
        $display("FAIL watchdog: MBIST did not finish in 600 us");
        $display("mbist_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        if (!$value$plusargs("expect_fail=%h", expected_fail)) expected_fail = 14'd0;
        $display("mbist_tb: expecting fail bits %014b", expected_fail);

        // both resets for their minimum length with clk and tck running
        rst_n = 1'b0;
        trst_n = 1'b0;
        fork
            begin
                #100.0;
                rst_n = 1'b1;
                trst_n = 1'b1;
            end
            begin
                logic bit_out;
                repeat (2) tck_cycle(1'b1, 1'b0, bit_out);
            end
        join
        repeat (20) @(posedge clk);

        // read the IDCODE from Test-Logic-Reset
        tck_cycle(1'b0, 1'b0, word[0]);
        shift_dr(32, 32'd0, word);
        report(word === IDCODE, $sformatf("IDCODE reads %h", word));

        // start MBIST
        shift_ir(IR_MBIST_CTRL, captured);
        report(captured === 4'b0001, $sformatf("instruction register captures %b", captured));
        shift_dr(1, 32'd1, word);
        started = $realtime;
        $display("MBIST started at %.0f ns", started);
        $fflush();

        // poll the status until done
        shift_ir(IR_MBIST_STATUS, captured);
        do begin
            #10000;
            shift_dr(16, 32'd0, word);
            $display("status %016b at %.0f ns", word[15:0], $realtime);
            $fflush();
        end while (word[14] !== 1'b1 && $realtime - started < 500000.0);

        report(word[14] === 1'b1, $sformatf("done after %.0f clk cycles or fewer", ($realtime - started) / CLK_PERIOD));
        report(word[15] === 1'b0, "not refused");
        for (int index = 0; index < 14; index++) begin
            report(word[index] === expected_fail[index],
                   $sformatf("memory %s: fail bit %b", memory_name(index), word[index]));
        end
        $display("mbist_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
