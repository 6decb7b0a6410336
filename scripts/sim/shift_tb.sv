// Scan shift and capture testbench on the netlist

`timescale 1ns/1ps

module shift_tb;

    import sim_timing::*;
    import sim_checks::*;

`include "pins.svh"

`include "scan.svh"
`include "delays.svh"

    // test clock: high from 0 to 10 ns, inputs at 5 ns, scan_en at 30 ns, strobe at 35 ns
    localparam real INPUT_AT = 5.0;
    localparam real CLOCK_LOW_AT = 10.0;
    localparam real SCAN_ENABLE_AT = 30.0;
    localparam real STROBE_AT = 35.0;
    localparam real PERIOD = 40.0;

    int passed = 0;
    int failed = 0;
    bit timed;
    int first_load;
    int position;
    bit [7:0] inputs;
    string steps;
    bit staggered;
    string late_heads;
    bit heads_in_time;
    real latest_head;
    real earliest_change;
    string capture_file;

    task automatic report(input bit ok, input string text);
        if (ok) begin
            passed++;
            $display("PASS %s", text);
        end else begin
            failed++;
            $display("FAIL %s", text);
        end
    endtask

    localparam int CODE_BITS = $clog2(LONGEST_CHAIN);

    // Bit k of a position for the first CODE_BITS loads, so every position reads back its own number, then
    // all ones, then a scattered fill for the capture
    function automatic bit pattern_bit(input int load, input int chain, input int position);
        bit [31:0] mixed;
        if (load < CODE_BITS) return position[load];
        if (load == CODE_BITS) return 1'b1;
        mixed = (position + 1) * 32'h9E3779B1 + chain * 32'h85EBCA6B;
        mixed = mixed ^ (mixed >> 16);
        return mixed[3];
    endfunction

    // one tester cycle
    realtime cycle_start;
    bit       shift_cycle;
    logic [7:0] strobed;

    task automatic tester_cycle(input bit [7:0] inputs, input bit enable_next);
        cycle_start = $realtime;
        shift_cycle = scan_en;
        clk = 1'b1;
        #(INPUT_AT);
        scan_in = inputs;
        #(CLOCK_LOW_AT - INPUT_AT);
        clk = 1'b0;
        #(SCAN_ENABLE_AT - CLOCK_LOW_AT);
        scan_en = enable_next;
        scan_enable = enable_next;
        #(STROBE_AT - SCAN_ENABLE_AT);
        strobed = scan_out;
        #(PERIOD - STROBE_AT);
    endtask

    // Measure the group clocks of every shift cycle, and check that no stagger mux switches while a clock
    // input is high (review finding R6)
    real rise_at [GROUP_COUNT];
    real step_min [GROUP_COUNT];
    real step_max [GROUP_COUNT];
    real latest_fall = 0.0;
    int  mux_switch_errors = 0;
    int  pin_switch_errors = 0;

    genvar group;
    generate
        for (group = 0; group < GROUP_COUNT; group = group + 1) begin : g_monitor
            always @(posedge group_clock[group]) begin
                if (checks_active && shift_cycle) rise_at[group] = $realtime - cycle_start;
            end

            always @(negedge group_clock[group]) begin
                if (checks_active && $realtime - cycle_start > latest_fall) begin
                    latest_fall = $realtime - cycle_start;
                end
            end

            always @(group_select[group]) begin
                if (checks_active && (group_input0[group] || group_input1[group] || group_clock[group])) begin
                    mux_switch_errors++;
                    if (mux_switch_errors <= 5) begin
                        $display("stagger mux of group %0d switched at %.2f ns into the cycle with a clock high",
                                 group, $realtime - cycle_start);
                    end
                end
            end
        end
    endgenerate

    always @(scan_en) begin
        if (checks_active && |group_clock) pin_switch_errors++;
    end

    // Record when the flip-flops and lockup latches that take scan_in directly close and when their input
    // changes
    real head_rise [CHAIN_COUNT];
    real head_change [CHAIN_COUNT];
    real head_flop_rise [CHAIN_COUNT];
    genvar head;
    generate
        for (head = 0; head < CHAIN_COUNT; head = head + 1) begin : g_head
            always @(posedge head_clock[head]) begin
                if (checks_active && shift_cycle && $realtime - cycle_start > head_rise[head]) begin
                    head_rise[head] = $realtime - cycle_start;
                end
            end

            always @(posedge head_flop_clock[head]) begin
                if (checks_active && shift_cycle && $realtime - cycle_start > head_flop_rise[head]) begin
                    head_flop_rise[head] = $realtime - cycle_start;
                end
            end

            always @(head_data[head]) begin
                if (checks_active && shift_cycle && $realtime - cycle_start < head_change[head]) begin
                    head_change[head] = $realtime - cycle_start;
                end
            end
        end
    endgenerate

    task automatic note_stagger();
        if (!shift_cycle) return;
        for (int step = 1; step < GROUP_COUNT; step++) begin
            real value = rise_at[step] - rise_at[step - 1];
            if (value < step_min[step]) step_min[step] = value;
            if (value > step_max[step]) step_max[step] = value;
        end
    endtask

    // observed position codes
    int observed_code [CHAIN_COUNT][LONGEST_CHAIN];
    bit observed_ones [CHAIN_COUNT][LONGEST_CHAIN];
    logic response [CHAIN_COUNT][LONGEST_CHAIN];
    int errors [CHAIN_COUNT];

    task automatic check_unload(input int load, input int cycle);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int position = chain_length(chain) - 1 - cycle;
            logic value = strobed[chain] ^ chain_inverted(chain);
            if (position < 0) continue;
            if (value !== pattern_bit(load, chain, position)) errors[chain]++;
            if (load < CODE_BITS) observed_code[chain][position] |= int'(value) << load;
            else if (load == CODE_BITS) observed_ones[chain][position] = value;
        end
    endtask

    task automatic report_chains();
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            string detail = "";
            int shown = 0;
            int early = 0;
            for (int position = 0; position < chain_length(chain); position++) begin
                if (position > 0 && observed_code[chain][position] == position - 1) early++;
                if (observed_code[chain][position] != position || !observed_ones[chain][position]) begin
                    if (shown < 3) begin
                        detail = {detail, $sformatf(", position %0d reads %0d%s", position,
                                  observed_code[chain][position], observed_ones[chain][position] ? "" : " and a 0 for 1")};
                    end
                    shown++;
                end
            end
            if (early > 0) detail = {detail, $sformatf(", %0d positions read the bit of the position before", early)};
            report(errors[chain] == 0 && shown == 0,
                   $sformatf("chain %0d shift: %0d positions, %0d bits wrong%s", chain, chain_length(chain),
                             errors[chain], detail));
        end
    endtask

    // write the zero-delay capture response, or compare with it
    task automatic check_capture();
        int file;
        int mismatches = 0;
        int unknown = 0;
        if (!timed) begin
            file = $fopen(capture_file, "w");
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                string line = "";
                for (int position = 0; position < chain_length(chain); position++) begin
                    line = {line, response[chain][position] === 1'b1 ? "1" : response[chain][position] === 1'b0 ? "0" : "x"};
                end
                $fdisplay(file, "%s", line);
            end
            $fclose(file);
            $display("capture response written to %s", capture_file);
            return;
        end
        file = $fopen(capture_file, "r");
        if (file == 0) begin
            report(0, $sformatf("capture: no zero-delay response in %s", capture_file));
            return;
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            string line;
            if ($fscanf(file, "%s", line) != 1 || line.len() != chain_length(chain)) begin
                mismatches += chain_length(chain);
                continue;
            end
            for (int position = 0; position < chain_length(chain); position++) begin
                logic expected = line[position] == "1" ? 1'b1 : line[position] == "0" ? 1'b0 : 1'bx;
                if (expected !== response[chain][position]) begin
                    if (mismatches < 5) $display("capture differs on chain %0d position %0d", chain, position);
                    mismatches++;
                end
                if (response[chain][position] === 1'bx) unknown++;
            end
        end
        $fclose(file);
        report(mismatches == 0, $sformatf("capture: %0d of %0d response bits differ from the zero-delay run, %0d unknown in both",
                                          mismatches, SCAN_FLOPS, unknown));
    endtask

    initial begin
        test_mode = 1'b1;
        scan_en = 1'b1;
        timed = $test$plusargs("timed");
        if (!$value$plusargs("capture_file=%s", capture_file)) capture_file = "capture.txt";
        timing_enabled = timed;
        scan_enable = 1'b1;
        for (int step = 0; step < GROUP_COUNT; step++) begin
            step_min[step] = 1.0e9;
            step_max[step] = -1.0e9;
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            head_rise[chain] = 0.0;
            head_change[chain] = PERIOD;
            head_flop_rise[chain] = 0.0;
        end
        $display("shift_tb: %s run, %0d chains up to %0d cycles long",
                 timed ? "slow-corner" : "zero-delay", CHAIN_COUNT, LONGEST_CHAIN);
        $fflush();

        // settle the delayed outputs before the first edge
        #1;
        timing_refresh = 1'b1;
        #(PERIOD - 1);
        checks_active = 1'b1;

        // The slow-corner run shifts the position codes and all ones, checking each load as the next goes in.
        // The zero-delay run only gives the reference capture.
        first_load = timed ? 0 : CODE_BITS + 1;
        for (int load = first_load; load <= CODE_BITS + 1; load++) begin
            for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
                inputs = 8'd0;
                position = LONGEST_CHAIN - 1 - cycle;
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    if (position < chain_length(chain)) inputs[chain] = pattern_bit(load, chain, position);
                end
                tester_cycle(inputs, 1'b1);
                note_stagger();
                if (load > first_load) check_unload(load - 1, cycle);
            end
            $display("load %0d of %0d shifted", load + 1, CODE_BITS + 2);
            $fflush();
        end

        // shift the last bit in and drop scan_en, capture, then unload the response
        tester_cycle(8'd0, 1'b0);
        note_stagger();
        for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
            tester_cycle(8'd0, 1'b1);
            note_stagger();
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                position = chain_length(chain) - 1 - cycle;
                if (position >= 0) response[chain][position] = strobed[chain] ^ chain_inverted(chain);
            end
        end
        $display("capture response unloaded");
        $fflush();
        checks_active = 1'b0;

        if (timed) report_chains();
        report(test_resets == 0, $sformatf("resets: %0d scan flip-flop resets while rst_n stayed high", test_resets));
        report(functional_captures == 0 && shift_edges > 0,
               $sformatf("R4: %0d of %0d scan flip-flop edges with scan_en high took the functional input",
                         functional_captures, shift_edges));
        if (timed) begin
            steps = "";
            staggered = 1'b1;
            for (int step = 1; step < GROUP_COUNT; step++) begin
                steps = {steps, $sformatf(" %.2f-%.2f", step_min[step], step_max[step])};
                if (step_min[step] < 0.5) staggered = 1'b0;
            end
            report(staggered, $sformatf("stagger: group clocks rise %.2f ns after the test clock, steps of%s ns",
                                        rise_at[0], steps));
            late_heads = "";
            latest_head = 0.0;
            earliest_change = PERIOD;
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (head_rise[chain] > latest_head) latest_head = head_rise[chain];
                if (head_change[chain] < earliest_change) earliest_change = head_change[chain];
                if (head_rise[chain] >= head_change[chain]) late_heads = {late_heads, $sformatf(" %0d", chain)};
            end
            // Give each chain's head group and the hold that its scan_in would need without a lockup latch
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (head_flop_rise[chain] == 0.0) begin
                    $display("chain %0d: head in group %0d on the falling edge", chain, head_group(chain));
                end else begin
                    $display("chain %0d: head in group %0d clocked at %.2f ns, scan_in reaches the chain at %.2f ns, %.2f ns after its pin; a head without a latch needs %.2f ns of scan_in hold at %.1f ns input delay and %.2f ns at 0 ns",
                             chain, head_group(chain), head_flop_rise[chain], head_change[chain], head_change[chain] - INPUT_AT,
                             head_flop_rise[chain] - head_change[chain], INPUT_AT, head_flop_rise[chain] - head_change[chain] + INPUT_AT);
                end
            end
            heads_in_time = late_heads == "";
            if (heads_in_time) late_heads = " none";
            report(heads_in_time, $sformatf("scan_in hold: the elements that take scan_in close up to %.2f ns into the cycle, scan_in reaches them from %.2f ns, late chains:%s",
                                            latest_head, earliest_change, late_heads));
            report(mux_switch_errors == 0 && pin_switch_errors == 0,
                   $sformatf("R6: every group clock low from %.2f ns, %0d mux switches and %0d scan_en changes with a clock high",
                             latest_fall, mux_switch_errors, pin_switch_errors));
        end
        check_capture();
        $display("shift_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
