// Scan shift and capture testbench on the netlist

`timescale 1ns/1ps

module shift_tb;

    import sim_checks::*;

`include "pins.svh"

`include "scan.svh"

    // test clock: high from 0 to 10 ns, inputs at 5 ns, scan_en at 30 ns, strobe at 35 ns
    localparam real INPUT_AT = 5.0;
    localparam real CLOCK_LOW_AT = 10.0;
    localparam real SCAN_ENABLE_AT = 30.0;
    localparam real STROBE_AT = 35.0;
    localparam real PERIOD = 40.0;

    int passed = 0;
    int failed = 0;
    bit timed;
    bit shift_only;
    string run_name;
    int first_load;
    int position;
    bit [7:0] inputs;
    string steps;
    bit staggered;
    string late_heads;
    bit heads_in_time;
    real latest_head;
    real earliest_change;
    string response_file;
    string quiet_file;
    int patterns;
    int loads;
    int sequence_length;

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

    // Fill of parallel pattern k, weighted towards ones or zeros in most patterns so that wide conditions such
    // as counter carries and address matches come true in some of them
    function automatic int fill_weight(input int pattern);
        case (pattern % 8)
            2: return 8;
            3: return 56;
            4: return 2;
            5: return 62;
            6: return 16;
            7: return 48;
            default: return 32;
        endcase
    endfunction

    function automatic bit [5:0] mixed_bits(input int pattern, input int index);
        bit [31:0] mixed;
        mixed = index * 32'h9E3779B1 + pattern * 32'h7FEB352D + 32'h165667B1;
        mixed = mixed ^ (mixed >> 16);
        mixed = mixed * 32'h85EBCA6B;
        mixed = mixed ^ (mixed >> 13);
        mixed = mixed * 32'hC2B2AE35;
        mixed = mixed ^ (mixed >> 16);
        return mixed[31:26];
    endfunction

    function automatic bit fill_bit(input int pattern, input int index);
        return mixed_bits(pattern, index) < fill_weight(pattern);
    endfunction

    // Input link and SPI pins for each capture cycle of a parallel pattern, so that frames, beats and SPI bits
    // arrive while the pattern runs. The clock and SPI data are even, the rest weighted as the fill.
    localparam bit [19:0] IDLE_PINS = {1'b0, 16'h5A3C, 1'b0, 1'b1, 1'b0};

    function automatic bit [19:0] pin_values(input int pattern, input int step);
        bit [19:0] values;
        for (int pin = 0; pin < 20; pin++) values[pin] = fill_bit(pattern, SCAN_FLOPS + 20 * step + pin);
        values[2] = mixed_bits(pattern, SCAN_FLOPS + 20 * step + 2) < 32;
        values[0] = mixed_bits(pattern, SCAN_FLOPS + 20 * step) < 32;
        return values;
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

    // Capture with the functional inputs, noting which D pins change at their own capture edge. Rising-edge
    // flip-flops compare D before the edge with D before the pins move, and falling-edge ones D just before
    // their edge with D at the end of the cycle. Only the zero-delay run counts them. Parallel patterns read
    // the response from the flip-flops and load the next fill in the same cycle, so scan_en stays low until
    // the last one.
    localparam real READ_AT = 24.0;
    localparam real LOAD_AT = 25.0;

    logic [0:SCAN_FLOPS-1] data_before;
    logic [0:SCAN_FLOPS-1] data_rising;
    logic [0:SCAN_FLOPS-1] data_before_falling;
    logic [0:SCAN_FLOPS-1] data_falling;
    logic [0:SCAN_FLOPS-1] captured;
    bit   [0:SCAN_FLOPS-1] data_changed;
    logic [0:SCAN_FLOPS-1] responses [$];
    int captures = 0;

    task automatic capture_cycle(input bit last, input bit [19:0] pins, input bit load, input logic [0:SCAN_FLOPS-1] fill);
        read_flop_data(data_before);
        fork
            begin
                #(INPUT_AT - 1.0);
                read_flop_data(data_rising);
                #1.0;
                {ilink_valid, ilink_data, spi_sclk, spi_cs_n, spi_mosi} = pins;
                #(CLOCK_LOW_AT - 1.0 - INPUT_AT);
                read_flop_data(data_before_falling);
                #(READ_AT - CLOCK_LOW_AT + 1.0);
                read_flop_data(data_falling);
                read_flop_states(captured);
                #(LOAD_AT - READ_AT);
                if (load) load_flop_states(fill);
            end
        join_none
        tester_cycle(8'd0, last);
        note_stagger();
        for (int index = 0; index < SCAN_FLOPS; index++) begin
            logic first = flop_falling(index) ? data_before_falling[index] : data_before[index];
            logic second = flop_falling(index) ? data_falling[index] : data_rising[index];
            if ((first ^ second) === 1'b1) data_changed[index] = 1'b1;
        end
        captures++;
    endtask

    // Weighted random fill of parallel pattern k, loaded straight into the scan flip-flops
    function automatic logic [0:SCAN_FLOPS-1] parallel_fill(input int pattern);
        for (int index = 0; index < SCAN_FLOPS; index++) parallel_fill[index] = fill_bit(pattern, index);
    endfunction

    // Register names of the scan flip-flops without the cell suffix. A flip-flop that resets to one is mapped
    // onto a resetting cell with its state inverted, so a load writes the complement.
    string register_name [0:SCAN_FLOPS-1];
    bit    stored_inverted [0:SCAN_FLOPS-1];
    int    missing_bits = 0;
    logic [0:SCAN_FLOPS-1] fill;

    task automatic name_registers();
        for (int index = 0; index < SCAN_FLOPS; index++) begin
            string name = flop_name(index);
            int cut = name.len();
            stored_inverted[index] = 1'b0;
            for (int at = 0; at + 1 < name.len(); at++) begin
                if (name.substr(at, at + 1) == "$_" && cut == name.len()) cut = at;
                if (at + 2 < name.len() && name.substr(at, at + 2) == "PN1") stored_inverted[index] = 1'b1;
            end
            register_name[index] = name.substr(0, cut - 1);
        end
    endtask

    // Write the low width bits of a register into the fill under construction
    task automatic set_register(input string register, input int width, input bit [63:0] value);
        int found = 0;
        string prefix = {register, "["};
        for (int index = 0; index < SCAN_FLOPS; index++) begin
            string name = register_name[index];
            int bit_index = -1;
            if (name == register) begin
                bit_index = 0;
            end else if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix
                         && name.substr(name.len() - 1, name.len() - 1) == "]") begin
                string digits = name.substr(prefix.len(), name.len() - 2);
                bit_index = digits.atoi();
            end
            if (bit_index < 0 || bit_index >= width) continue;
            fill[index] = value[bit_index] ^ stored_inverted[index];
            found++;
        end
        if (found != width) begin
            missing_bits++;
            $display("directed loads: %0d of %0d bits of %s found among the scan flip-flops", found, width, register);
        end
    endtask

    // SPI slave at the rising sclk edge of the last data bit of a write, so that host_valid rises at the next
    // capture edge. The data register shifts mosi in at that edge.
    task automatic spi_last_bit(input bit [2:0] space, input bit [15:0] address, input bit [15:0] data,
                                input bit mosi);
        set_register("u_core.u_spi.u_pin_sync.q", 3, {mosi, 2'b11});
        set_register("u_core.u_spi.u_pin_sync.sync_stage1", 3, {mosi, 2'b11});
        set_register("u_core.u_spi.deselect_seen", 1, 1);
        set_register("u_core.u_spi.sclk_last", 1, 0);
        set_register("u_core.u_spi.bit_count", 7, 87);
        set_register("u_core.u_spi.host_write", 1, 1);
        set_register("u_core.u_spi.host_space", 3, space);
        set_register("u_core.u_spi.command", 4, 0);
        set_register("u_core.u_spi.host_addr", 16, address);
        set_register("u_core.u_spi.host_wdata", 16, data);
        set_register("u_core.u_regs.halt", 1, 0);
    endtask

    // Input link with one word waiting in the FIFO for a frame under way
    task automatic link_word(input bit [16:0] word, input int beats);
        set_register("u_core.u_ilink.in_frame", 1, 1);
        set_register("u_core.u_ilink.forwarding", 1, 1);
        set_register("u_core.u_ilink.beat_count", 5, beats);
        set_register("u_core.u_ilink.u_fifo.u_write_gray_sync.q", 4, 1);
        set_register("u_core.u_ilink.u_fifo.u_write_gray_sync.sync_stage1", 4, 1);
        set_register("u_core.u_ilink.u_fifo.storage[0]", 17, word);
        set_register("u_core.u_regs.halt", 1, 0);
        set_register("u_core.u_servo.servo_busy", 1, 1);
    endtask

    // Directed loads start from the reset state and set up an enable that random fills rarely reach, with the
    // register behind it holding the complement of its next value
    localparam int DIRECTED_LOADS = 21;

    logic [0:SCAN_FLOPS-1] directed_fills [DIRECTED_LOADS];

    task automatic make_directed_fills();
        for (int load = 0; load < DIRECTED_LOADS; load++) begin
            fill = '0;
            case (load)
                // CTRL write refused while no coefficients are valid, which also sets learn_en
                0: spi_last_bit(3'd0, 16'd2, 16'h0001, 1'b0);
                // commit
                1: spi_last_bit(3'd0, 16'd3, 16'h0000, 1'b1);
                // scan of 1,023 samples over registers that hold 1,024
                2: begin
                    spi_last_bit(3'd0, 16'd4, 16'h01FF, 1'b1);
                    set_register("u_core.u_regs.scan_length", 11, 11'h400);
                    set_register("u_core.u_seq.scan_length_q", 11, 11'h400);
                    set_register("u_core.u_seq.scan_count", 11, 11'h7FF);
                end
                // scan of length zero
                3: spi_last_bit(3'd0, 16'd4, 16'h0000, 1'b0);
                // write to the active filter bank
                4: spi_last_bit(3'd1, 16'h0000, 16'h0000, 1'b0);
                // trace write over a request register that holds the complement
                5: begin
                    spi_last_bit(3'd3, 16'h0B55, 16'h0000, 1'b0);
                    set_register("u_core.u_regs.mem_space", 3, 3'b100);
                    set_register("u_core.u_regs.mem_axis", 3, 3'b010);
                    set_register("u_core.u_regs.mem_addr", 9, 9'h0AA);
                end
                // sclk rising in the address field
                6: begin
                    set_register("u_core.u_spi.u_pin_sync.q", 3, 3'b001);
                    set_register("u_core.u_spi.u_pin_sync.sync_stage1", 3, 3'b011);
                    set_register("u_core.u_spi.deselect_seen", 1, 1);
                    set_register("u_core.u_spi.bit_count", 7, 12);
                    set_register("u_core.u_spi.host_addr", 16, 16'h5555);
                end
                // end marker of a good frame while the servo result is ready
                7: begin
                    link_word(17'h10000, 24);
                    set_register("u_core.u_servo.result_ready", 1, 1);
                    set_register("u_core.u_regs.frame_count", 32, 32'hFFFFFFFF);
                end
                // Last beat of each axis, 16'h7FFF in beat_data and 16'h8000 next in the FIFO over a lower position of
                // 16'h8000, so the error goes from all ones to zero
                8, 9, 10, 11, 12, 13: begin
                    link_word(17'h08000, 4 * (load - 8) + 3);
                    set_register("u_core.u_ilink.beat_valid", 1, 1);
                    set_register("u_core.u_ilink.beat_index", 5, 4 * (load - 8) + 3);
                    set_register("u_core.u_ilink.beat_data", 16, 16'h7FFF);
                    set_register("u_core.u_servo.position_low", 16, 16'h8000);
                    set_register("u_core.u_servo.upper_borrowed", 17, 17'h1FFFF);
                end
                // third beat of axis 0 next in the FIFO over the complement of both upper differences
                14: begin
                    link_word(17'h01234, 2);
                    set_register("u_core.u_ilink.beat_valid", 1, 1);
                    set_register("u_core.u_ilink.beat_index", 5, 1);
                    set_register("u_core.u_servo.upper_difference", 17, 17'h1EDCB);
                    set_register("u_core.u_servo.upper_borrowed", 17, 17'h1EDCC);
                end
                // good frame of the last scan sample with learning on, which starts the update
                15: begin
                    set_register("u_core.u_ilink.frame_good", 1, 1);
                    set_register("u_core.u_servo.err_valid", 1, 1);
                    set_register("u_core.u_seq.frame_in_scan", 1, 1);
                    set_register("u_core.u_seq.scan_running", 1, 1);
                    set_register("u_core.u_seq.scan_length_q", 11, 1);
                    set_register("u_core.u_regs.halt", 1, 0);
                    set_register("u_core.u_regs.learn_en", 1, 1);
                    set_register("u_core.u_regs.update_cycles", 32, 32'hFFFFFFFF);
                end
                // write to the inactive filter bank, which raises c0_wen two capture edges later
                16: spi_last_bit(3'd1, 16'h0040, 16'h1234, 1'b0);
                // DROP_COUNT clear over a count with both upper bits set
                17: begin
                    spi_last_bit(3'd0, 16'd6, 16'h0000, 1'b0);
                    set_register("u_core.u_regs.drop_count", 16, 16'hC000);
                end
                // March element 7 one address before its last, so the element count steps from 7 to 8. Synthesis
                // encodes the MBIST state one-hot, with RUN on bit 2 (the FSM recoding in the synthesis log).
                18: begin
                    set_register("u_core.u_mbist.state", 6, 6'b000100);
                    set_register("u_core.u_mbist.element", 4, 4'd7);
                    set_register("u_core.u_mbist.address_count", 9, 9'h1FE);
                end
                // second beat of axis 0 next in the FIFO over the complement of the lower position
                19: begin
                    link_word(17'h04000, 1);
                    set_register("u_core.u_servo.position_low", 16, 16'hBFFF);
                end
                // last March element one address before its last, so that the run completes after one edge
                20: begin
                    set_register("u_core.u_mbist.state", 6, 6'b000100);
                    set_register("u_core.u_mbist.element", 4, 4'd13);
                    set_register("u_core.u_mbist.address_count", 9, 9'h1FE);
                end
            endcase
            directed_fills[load] = fill;
        end
    endtask

    // Booth digit 6 of the matrix multiplier takes coefficient bits 13 to 11, which are all the sign of the
    // upper half, or zero and bit 11 of the lower half, so it is never a two
    function automatic string constant_reason(input int index);
        if (register_name[index] == "u_core.u_servo.u_matrix.u_multiplier.digit_two[6]") begin
            return "D stays low, since Booth digit 6 of the matrix multiplier is never two for a 12-bit coefficient half";
        end
        return "";
    endfunction

    // Place each unloaded bit of the serial pattern at its flip-flop. The falling-edge heads pass their bit on
    // within the cycle, so they are not unloaded and stay z.
    task automatic keep_serial_response();
        logic [0:SCAN_FLOPS-1] captured;
        int next_position [CHAIN_COUNT];
        for (int chain = 0; chain < CHAIN_COUNT; chain++) next_position[chain] = 0;
        for (int index = 0; index < SCAN_FLOPS; index++) begin
            int chain = flop_chain(index);
            if (flop_falling(index)) begin
                captured[index] = 1'bz;
            end else begin
                captured[index] = response[chain][next_position[chain]];
                next_position[chain]++;
            end
        end
        responses.push_back(captured);
    endtask

    // One line per capture edge, one character per scan flip-flop in chain order, which the script compares
    // between the two capture runs
    task automatic write_responses();
        int file = $fopen(response_file, "w");
        if (file == 0) begin
            report(0, $sformatf("capture: cannot write %s", response_file));
            return;
        end
        foreach (responses[pattern]) $fdisplay(file, "%b", responses[pattern]);
        $fclose(file);
        $display("capture: %0d responses written to %s", responses.size(), response_file);
    endtask

    localparam int CONSTANT_FLOPS = 1;

    function automatic string kind_reason(input int kind, input int index);
        if (kind > STILL_KINDS) return constant_reason(index);
        return still_reason(kind);
    endfunction

    // Report the flip-flops whose D never changed at a capture edge, apart from those that cannot by structure or
    // by their logic
    task automatic report_data_changes();
        int quiet = 0;
        int fed = 0;
        int still = 0;
        int changed_still = 0;
        string quiet_names = "";
        int kind_count [STILL_KINDS + 2];
        string kind_examples [STILL_KINDS + 2];
        int constant_found = 0;
        int file;
        for (int kind = 0; kind <= STILL_KINDS + 1; kind++) begin
            kind_count[kind] = 0;
            kind_examples[kind] = "";
        end
        file = $fopen(quiet_file, "w");
        for (int index = 0; index < SCAN_FLOPS; index++) begin
            int kind = still_kind(index);
            if (kind == 0 && constant_reason(index) != "") begin
                kind = STILL_KINDS + 1;
                constant_found++;
            end
            if (!data_changed[index] && kind != 0) $fdisplay(file, "%s: %s", flop_name(index), kind_reason(kind, index));
            if (!data_changed[index] && kind == 0) $fdisplay(file, "%s: D never changed at a capture edge", flop_name(index));
            if (kind != 0) begin
                still++;
                if (data_changed[index]) changed_still++;
                if (kind_count[kind] < 3) kind_examples[kind] = {kind_examples[kind], " ", flop_name(index)};
                kind_count[kind]++;
            end else begin
                fed++;
                if (!data_changed[index]) begin
                    if (quiet < 10) quiet_names = {quiet_names, " ", flop_name(index)};
                    quiet++;
                end
            end
        end
        $fclose(file);
        for (int kind = 1; kind <= STILL_KINDS; kind++) begin
            $display("data changes: %0d scan flip-flops cannot change at a capture edge, %s, for example%s",
                     kind_count[kind], still_reason(kind), kind_examples[kind]);
        end
        $display("data changes: %0d scan flip-flops cannot change at a capture edge by their logic,%s",
                 kind_count[STILL_KINDS + 1], kind_examples[STILL_KINDS + 1]);
        report(constant_found == CONSTANT_FLOPS, $sformatf("data changes: %0d of the %0d flip-flops held by their logic found among the scan flip-flops",
                                                           constant_found, CONSTANT_FLOPS));
        report(changed_still == 0, $sformatf("data changes: %0d of the %0d scan flip-flops that cannot change by structure or logic changed D at a capture edge",
                                             changed_still, still));
        report(quiet == 0, $sformatf("data changes: %0d of %0d other scan flip-flops saw D change at one of %0d capture edges of %0d loads, %0d never did (all in %s)%s",
                                     fed - quiet, fed, captures, patterns + DIRECTED_LOADS + 1, quiet, quiet_file, quiet_names));
    endtask

    initial begin
        test_mode = 1'b1;
        scan_en = 1'b1;
`ifdef SIM_TIMED
        timed = 1'b1;
`else
        timed = 1'b0;
`endif
        shift_only = timed && $test$plusargs("shift");
        if (!$value$plusargs("response_file=%s", response_file)) response_file = "capture.txt";
        if (!$value$plusargs("patterns=%d", patterns)) patterns = 512;
        if (!$value$plusargs("sequence_length=%d", sequence_length)) sequence_length = 4;
        if (!$value$plusargs("quiet_file=%s", quiet_file)) quiet_file = "quiet.txt";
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
        name_registers();
        make_directed_fills();
        run_name = !timed ? "zero-delay capture" : shift_only ? "slow-corner shift" : "slow-corner capture";
        $display("shift_tb: %s run, %0d chains up to %0d cycles long", run_name, CHAIN_COUNT, LONGEST_CHAIN);
        $fflush();

        // settle the delayed outputs before the first edge
        #(PERIOD);
        checks_active = 1'b1;

        // The shift run shifts the position codes and all ones, checking each load as the next goes in. The
        // capture runs start with the scattered fill.
        first_load = shift_only ? 0 : CODE_BITS + 1;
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

        if (!shift_only) capture_patterns();
        checks_active = 1'b0;

        if (shift_only) report_chains();
        report(test_resets == 0, $sformatf("resets: %0d scan flip-flop resets while rst_n stayed high", test_resets));
        report(functional_captures == 0 && shift_edges > 0,
               $sformatf("R4: %0d of %0d scan flip-flop edges with scan_en high took the functional input",
                         functional_captures, shift_edges));
        if (shift_only) report_shift_timing();
        if (timed) begin
            report(rise_at[0] > 0.1, $sformatf("timing: group 0 clock rises %.2f ns after the test clock in shift", rise_at[0]));
            report(mux_switch_errors == 0 && pin_switch_errors == 0,
                   $sformatf("R6: every group clock low from %.2f ns, %0d mux switches and %0d scan_en changes with a clock high",
                             latest_fall, mux_switch_errors, pin_switch_errors));
        end
        if (!timed) report_data_changes();
        if (!shift_only) write_responses();
        $display("shift_tb: %s run, %0d passed, %0d failed", run_name, passed, failed);
        $finish;
    end

    // Capture the serial pattern and unload it, then run the parallel patterns
    task automatic capture_patterns();
        tester_cycle(8'd0, 1'b0);
        note_stagger();
        for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
            if (cycle == 0) begin
                capture_cycle(1'b1, IDLE_PINS, 1'b0, '0);
            end else begin
                tester_cycle(8'd0, 1'b1);
                note_stagger();
            end
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                position = chain_length(chain) - 1 - cycle;
                if (position >= 0) response[chain][position] = strobed[chain] ^ chain_inverted(chain);
            end
        end
        $display("capture response unloaded");
        $fflush();
        keep_serial_response();

        // Load the first parallel pattern after the last shift edge. Run each one for a few capture cycles with
        // the link and SPI pins moving, and load the next in the last of them. The directed loads follow with
        // the pins idle.
        loads = patterns + DIRECTED_LOADS;
        fork
            begin
                #(LOAD_AT);
                load_flop_states(next_fill(0));
            end
        join_none
        tester_cycle(8'd0, 1'b0);
        note_stagger();
        for (int pattern = 0; pattern < loads; pattern++) begin
            for (int step = 1; step <= sequence_length; step++) begin
                capture_cycle(pattern + 1 == loads && step == sequence_length,
                              pattern < patterns ? pin_values(pattern, step) : IDLE_PINS,
                              pattern + 1 < loads && step == sequence_length,
                              step == sequence_length ? next_fill(pattern + 1) : '0);
                responses.push_back(captured);
            end
            if ((pattern + 1) % 64 == 0 || pattern + 1 == patterns) begin
                $display("parallel pattern %0d of %0d captured", pattern + 1, patterns);
                $fflush();
            end
        end
        $display("directed loads: %0d captured", DIRECTED_LOADS);
        report(missing_bits == 0, $sformatf("directed loads: %0d registers with bits missing from the scan flip-flops", missing_bits));
    endtask

    function automatic logic [0:SCAN_FLOPS-1] next_fill(input int load);
        if (load < patterns) return parallel_fill(load);
        return directed_fills[load - patterns];
    endfunction

    // Report the stagger and the scan_in hold of the heads
    task automatic report_shift_timing();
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
    endtask

endmodule
