// MBIST controller and collar unit testbench

`timescale 1ns/1ps

module mbist_ctrl_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic mbist_start = 1'b0;
    logic halt = 1'b1;
    logic scan_busy = 1'b0;
    logic learn_busy = 1'b0;

    wire        bist_active;
    wire        mbist_active;
    wire        mbist_finished;
    wire        mbist_done;
    wire        mbist_refused;
    wire [13:0] mbist_fail;
    wire [14:0] bist_bus;
    wire [13:0] bist_fail;

    int passed = 0;
    int failed = 0;

    // 120 MHz
    always #4.1665 clk = ~clk;

    mbist_ctrl dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .mbist_start    (mbist_start),
        .halt           (halt),
        .scan_busy      (scan_busy),
        .learn_busy     (learn_busy),
        .bist_active    (bist_active),
        .mbist_active   (mbist_active),
        .mbist_finished (mbist_finished),
        .mbist_done     (mbist_done),
        .mbist_refused  (mbist_refused),
        .mbist_fail     (mbist_fail),
        .bist_bus       (bist_bus),
        .bist_fail      (bist_fail)
    );

    // Functional requester standing in for the sequencer. It holds men low
    // one register after bist_active, as the sequencer must.
    logic        request = 1'b0;
    logic        request_write = 1'b0;
    logic [8:0]  request_addr = 9'd0;
    logic [63:0] request_data = 64'd0;
    logic        men = 1'b0;
    logic        wen = 1'b0;
    logic        ren = 1'b0;
    logic [8:0]  addr = 9'd0;
    logic [63:0] din = 64'd0;

    always @(posedge clk) begin
        men  <= request & ~bist_active;
        wen  <= request & request_write;
        ren  <= request & ~request_write;
        addr <= request_addr;
        din  <= request_data;
    end

    wire [63:0] dout [0:13];

    genvar a;
    generate
        for (a = 0; a < 6; a = a + 1) begin : u_ff
            sram_port #(.ADDR_BITS(9)) u_sram (
                .clk       (clk),
                .rst_n     (rst_n),
                .test_mode (1'b0),
                .men       (men),
                .wen       (wen),
                .ren       (ren),
                .addr      (addr),
                .din       (din),
                .bm        (2'b11),
                .dout      (dout[a]),
                .bist_bus  (bist_bus),
                .bist_fail (bist_fail[a])
            );
        end
        for (a = 0; a < 6; a = a + 1) begin : u_err
            sram_port #(.ADDR_BITS(9)) u_sram (
                .clk       (clk),
                .rst_n     (rst_n),
                .test_mode (1'b0),
                .men       (men),
                .wen       (wen),
                .ren       (ren),
                .addr      (addr),
                .din       (din),
                .bm        (2'b11),
                .dout      (dout[6+a]),
                .bist_bus  (bist_bus),
                .bist_fail (bist_fail[6+a])
            );
        end
    endgenerate

    sram_port #(.ADDR_BITS(8)) u_coef0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr[7:0]),
        .din       (din),
        .bm        (2'b11),
        .dout      (dout[12]),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[12])
    );

    sram_port #(.ADDR_BITS(8)) u_coef1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr[7:0]),
        .din       (din),
        .bm        (2'b11),
        .dout      (dout[13]),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[13])
    );

    // gather the macro pins that the datasheet's rule speaks of
    wire [13:0] pin_bist_en;
    wire [13:0] pin_bist_men;
    wire [13:0] pin_men;

    generate
        for (a = 0; a < 6; a = a + 1) begin : g_pins
            assign pin_bist_en[a]    = u_ff[a].u_sram.g_macro.u_macro.A_BIST_EN;
            assign pin_bist_men[a]   = u_ff[a].u_sram.g_macro.u_macro.A_BIST_MEN;
            assign pin_men[a]        = u_ff[a].u_sram.g_macro.u_macro.A_MEN;
            assign pin_bist_en[6+a]  = u_err[a].u_sram.g_macro.u_macro.A_BIST_EN;
            assign pin_bist_men[6+a] = u_err[a].u_sram.g_macro.u_macro.A_BIST_MEN;
            assign pin_men[6+a]      = u_err[a].u_sram.g_macro.u_macro.A_MEN;
        end
    endgenerate

    assign pin_bist_en[12]  = u_coef0.g_macro.u_macro.A_BIST_EN;
    assign pin_bist_men[12] = u_coef0.g_macro.u_macro.A_BIST_MEN;
    assign pin_men[12]      = u_coef0.g_macro.u_macro.A_MEN;
    assign pin_bist_en[13]  = u_coef1.g_macro.u_macro.A_BIST_EN;
    assign pin_bist_men[13] = u_coef1.g_macro.u_macro.A_BIST_MEN;
    assign pin_men[13]      = u_coef1.g_macro.u_macro.A_MEN;

    // Check the datasheet rule at every edge: no access in the cycle before
    // and the cycle after A_BIST_EN changes, seen as the macro samples.
    logic [13:0] en_history [0:2];
    logic [13:0] busy_history [0:2];
    int          guard_errors = 0;
    int          enable_changes = 0;

    always @(posedge clk) begin
        en_history[0]   <= pin_bist_en;
        en_history[1]   <= en_history[0];
        en_history[2]   <= en_history[1];
        busy_history[0] <= pin_men | pin_bist_men;
        busy_history[1] <= busy_history[0];
        busy_history[2] <= busy_history[1];
        if (rst_n) begin
            for (int m = 0; m < 14; m++) begin
                if (en_history[1][m] !== en_history[2][m]) begin
                    enable_changes++;
                    if (busy_history[2][m] || busy_history[1][m] || busy_history[0][m]) begin
                        guard_errors++;
                        $display("FAIL access next to an A_BIST_EN change on memory %0d at %0t", m, $time);
                    end
                end
            end
        end
    end

    // count the finished pulses and watch the results while done is high
    int          finished_count = 0;
    int          unstable_results = 0;
    int          active_mismatch = 0;
    logic [13:0] held_fail;
    logic        done_seen = 1'b0;

    always @(posedge clk) begin
        if (mbist_finished) begin
            finished_count++;
        end
        if (mbist_active !== bist_active) begin
            active_mismatch++;
        end
        done_seen <= mbist_done;
        if (mbist_done && !done_seen) begin
            held_fail <= mbist_fail;
        end
        if (mbist_done && done_seen && mbist_fail !== held_fail) begin
            unstable_results++;
        end
    end

    task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
        if (seen === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: %h, expected %h", what, seen, expected);
        end
    endtask

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic logic [63:0] fill_word(input int memory, input int word);
        return {memory[7:0], word[15:0], 8'h5A, ~word[15:0], memory[7:0], 8'hC3};
    endfunction

    // Step to just after the next rising edge. Stimulus changes there, so the
    // requester's registers never race with the bench.
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    // write every word of every memory through the functional port
    task automatic fill_memories();
        for (int word = 0; word < 512; word++) begin
            tick();
            request       = 1'b1;
            request_write = 1'b1;
            request_addr  = word[8:0];
            request_data  = fill_word(0, word);
        end
        tick();
        request       = 1'b0;
        request_write = 1'b0;
    endtask

    // Read every word back and compare it with the expected contents. The
    // 256-word memories keep the second write of each word from the fill.
    task automatic read_memories(input string what, input logic expect_zero);
        int errors = 0;
        for (int word = 0; word < 512; word++) begin
            tick();
            request       = 1'b1;
            request_write = 1'b0;
            request_addr  = word[8:0];
            tick();
            request = 1'b0;
            tick();
            tick();
            for (int m = 0; m < 14; m++) begin
                if (m < 12 || word < 256) begin
                    if (dout[m] !== (expect_zero ? 64'd0 : fill_word(0, (m < 12) ? word : word + 256))) begin
                        errors++;
                    end
                end
            end
        end
        check(what, errors, 0);
    endtask

    // read two words back to back and watch dout change at edge k + 2
    task automatic read_latency();
        tick();
        request       = 1'b1;
        request_write = 1'b0;
        request_addr  = 9'd5;
        tick();
        request_addr  = 9'd6;
        tick();
        request = 1'b0;
        check("word 5 not yet on dout after edge k + 1", dout[0] === fill_word(0, 5), 1'b0);
        tick();
        check("word 5 on dout after edge k + 2", dout[0], fill_word(0, 5));
        tick();
        check("word 6 on dout one cycle later", dout[0], fill_word(0, 6));
        tick();
        tick();
        check("dout holds the last word read", dout[0], fill_word(0, 6));
    endtask

    task automatic wait_for_done(output int run_cycles);
        run_cycles = 0;
        while (!bist_active && run_cycles < 100) begin
            @(posedge clk);
            run_cycles++;
        end
        run_cycles = 0;
        while (!mbist_done && run_cycles < 20000) begin
            @(posedge clk);
            run_cycles++;
        end
    endtask

    task automatic refused_start(input string what);
        int active_cycles = 0;
        #13.7;
        mbist_start = 1'b1;
        repeat (40) begin
            @(posedge clk);
            if (bist_active) begin
                active_cycles++;
            end
        end
        check({what, ": refused"}, mbist_refused, 1'b1);
        check({what, ": nothing runs"}, active_cycles, 0);
        #21.1;
        mbist_start = 1'b0;
        cycles(10);
        check({what, ": refused cleared"}, mbist_refused, 1'b0);
    endtask

    int run_cycles;
    int changes_before;
    int finished_before;

    initial begin
        $display("mbist_ctrl_tb: reset");
        #100;
        rst_n = 1'b1;
        cycles(5);
        check("idle after reset", {bist_active, mbist_done, mbist_refused}, 3'b000);

        $display("mbist_ctrl_tb: fill the memories");
        fill_memories();
        cycles(4);
        read_latency();

        $display("mbist_ctrl_tb: refused starts");
        halt = 1'b0;
        refused_start("running servo");
        halt = 1'b1;
        scan_busy = 1'b1;
        refused_start("scan armed");
        scan_busy = 1'b0;
        learn_busy = 1'b1;
        refused_start("update running");
        learn_busy = 1'b0;
        read_memories("memories untouched by refused starts", 1'b0);

        $display("mbist_ctrl_tb: full run on 14 memories under functional reads");
        tick();
        request = 1'b1;
        request_write = 1'b0;
        finished_before = finished_count;
        changes_before = enable_changes;
        #7.3;
        mbist_start = 1'b1;
        wait_for_done(run_cycles);
        $display("mbist_ctrl_tb: run took %0d cycles", run_cycles);
        check("done", mbist_done, 1'b1);
        check("no fail", mbist_fail, 14'd0);
        check("not refused", mbist_refused, 1'b0);
        check("run length near 12,000 cycles", (run_cycles > 11000 && run_cycles < 13000), 1'b1);
        cycles(4);
        check("finished once", finished_count - finished_before, 1);
        check("A_BIST_EN rose and fell on every memory", enable_changes - changes_before, 28);
        check("functional side released", bist_active, 1'b0);
        cycles(500);
        check("results held while done", unstable_results, 0);
        check("done held", mbist_done, 1'b1);
        tick();
        request = 1'b0;
        cycles(4);
        read_memories("every word cleared", 1'b1);
        #3.1;
        mbist_start = 1'b0;
        cycles(6);
        check("done cleared by start low", mbist_done, 1'b0);

        $display("mbist_ctrl_tb: stop in mid-run");
        fill_memories();
        finished_before = finished_count;
        mbist_start = 1'b1;
        cycles(3000);
        check("running", bist_active, 1'b1);
        #5.5;
        mbist_start = 1'b0;
        cycles(20);
        check("stopped", bist_active, 1'b0);
        check("no done after stop", mbist_done, 1'b0);
        check("finished after stop", finished_count - finished_before, 1);
        check("A_BIST_EN low after stop", pin_bist_en, 14'd0);

        $display("mbist_ctrl_tb: reset in mid-run with the start bit held");
        cycles(10);
        mbist_start = 1'b1;
        cycles(2000);
        check("running before reset", bist_active, 1'b1);
        #2.9;
        rst_n = 1'b0;
        #1;
        check("A_BIST_EN dropped by reset", pin_bist_en, 14'd0);
        #100;
        rst_n = 1'b1;
        cycles(100);
        check("a start bit high at reset release starts nothing", {bist_active, mbist_refused}, 2'b00);
        mbist_start = 1'b0;
        cycles(10);

        $display("mbist_ctrl_tb: run with injected faults");
        // stuck-at-1 read bit on u_coef1 bit 13
        force u_coef1.macro_dout[13] = 1'b1;
        // bit mask pin 6 of u_ff[4] stuck enabled, seen only by the mask test
        force u_ff[4].u_sram.bist_bm[6] = 1'b1;
        fork
            begin
                mbist_start = 1'b1;
                wait_for_done(run_cycles);
            end
            // cell 300 bit 40 of u_err[1] stuck at 0
            begin
                while (!mbist_done) begin
                    @(negedge clk);
                    u_err[1].u_sram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][40] = 1'b0;
                end
            end
        join
        check("done with faults", mbist_done, 1'b1);
        check("fail bits name the faulty memories", mbist_fail, 14'b10_0000_1001_0000);
        release u_coef1.macro_dout[13];
        release u_ff[4].u_sram.bist_bm[6];
        mbist_start = 1'b0;
        cycles(10);

        check("no access next to an A_BIST_EN change", guard_errors, 0);
        check("mbist_active equals bist_active", active_mismatch, 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
