// Magway-ILC top-level testbench

`timescale 1ns/1ps

module magway_tb;

    // Registers and fields
    localparam int REG_ID = 0;
    localparam int REG_CONFIG = 1;
    localparam int REG_CTRL = 2;
    localparam int REG_COMMAND = 3;
    localparam int REG_SCAN = 4;
    localparam int REG_STATUS = 5;
    localparam int REG_DROP_COUNT = 6;
    localparam int REG_FRAME_COUNT = 7;
    localparam int REG_UPDATE_CYCLES = 8;

    localparam int HALTED = 0;
    localparam int COEF_VALID = 1;
    localparam int COMMIT_PENDING = 2;
    localparam int SCAN_ARMED = 3;
    localparam int SCAN_RUNNING = 4;
    localparam int LEARN_BUSY = 5;
    localparam int MBIST_ACTIVE = 6;
    localparam int COEF_BANK = 7;
    localparam int FRAME_DROPPED = 8;
    localparam int SCAN_ABORTED = 9;
    localparam int SCAN_REFUSED = 10;
    localparam int ACCESS_REFUSED = 11;
    localparam int UPDATE_DONE = 12;
    localparam int RELOAD_REQUIRED = 13;
    localparam int UNHALT_REFUSED = 14;
    localparam int STATE_BANK = 15;

    localparam int SPACE_REGISTERS = 0;
    localparam int SPACE_COEF0 = 1;
    localparam int SPACE_COEF1 = 2;
    localparam int SPACE_FF = 3;
    localparam int SPACE_ERR = 4;

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    localparam logic [31:0] CHIP_ID = 32'h4D574C43;
    localparam logic [31:0] JTAG_IDCODE = 32'h1A1C0001;
    localparam int LATENCY_LIMIT = 88;
    localparam int IRQ_CYCLES = 12;

    // Pins
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    logic ilink_clk = 1'b0;
    logic ilink_valid = 1'b0;
    logic [15:0] ilink_data = 16'h0000;
    wire olink_clk;
    wire olink_valid;
    wire [15:0] olink_data;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire spi_miso;
    logic tck = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic trst_n = 1'b1;
    wire tdo;
    wire stat_irq;
    wire stat_fault;
    wire stat_learn_busy;
    wire stat_scan_active;

    // Weak keepers tell a released tri-state pin from a driven one.
    logic probe_level = 1'b0;
    logic probe_active = 1'b0;
    assign (weak0, weak1) spi_miso = probe_level;
    assign (weak0, weak1) tdo = probe_level;

    magway_ilc dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .ilink_clk        (ilink_clk),
        .ilink_valid      (ilink_valid),
        .ilink_data       (ilink_data),
        .olink_clk        (olink_clk),
        .olink_valid      (olink_valid),
        .olink_data       (olink_data),
        .spi_sclk         (spi_sclk),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .tck              (tck),
        .tms              (tms),
        .tdi              (tdi),
        .trst_n           (trst_n),
        .tdo              (tdo),
        .stat_irq         (stat_irq),
        .stat_fault       (stat_fault),
        .stat_learn_busy  (stat_learn_busy),
        .stat_scan_active (stat_scan_active)
    );

    // Run selection
    string test_name;
    real period_ns;
    real clk_high_ns;
    real clk_low_ns;
    bit configured = 1'b0;
    bit finished = 1'b0;

    // Scan test clock: 25 MHz, high in the first quarter of its cycle
    localparam real TEST_PERIOD_NS = 40.0;
    localparam real TEST_HIGH_NS = 10.0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        if (test_name == "shift") begin
            clk_high_ns = TEST_HIGH_NS;
            clk_low_ns = TEST_PERIOD_NS - TEST_HIGH_NS;
        end
        configured = 1'b1;
    end

    // Clocks
    initial begin
        wait (configured);
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    // The input link clock is free-running and out of phase with clk. Runs may slow it between frames, and
    // stop it in capture configuration, where the link samples on clk.
    real ilink_half_ns = 10.0;
    bit ilink_running = 1'b1;

    initial begin
        #3.7;
        forever begin
            wait (ilink_running);
            #(ilink_half_ns) ilink_clk = 1'b1;
            #(ilink_half_ns) ilink_clk = 1'b0;
        end
    end

    // Pin checks start once the bench has applied its first reset.
    bit powered = 1'b0;
    bit reset_seen = 1'b0;

    always @(negedge rst_n)
        reset_seen = 1'b1;

    // Mismatch log
    int errors = 0;
    string first_error = "";

    function automatic void fail(string message);
        errors++;
        if (errors == 1)
            first_error = message;
        $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    endfunction

    final begin
        if (!finished && errors == 0)
            fail("simulation ended before the run completed");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("%0d mismatches, first: %s", errors, first_error);
            $display("BENCH FAIL");
        end
    end

    // Watchdog
    real watchdog_ns = 6.0e6;

    initial begin
        wait (configured);
        while ($realtime < watchdog_ns)
            #(watchdog_ns - $realtime);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $finish;
    end

    // Clock edge bookkeeping
    longint clk_cycles = 0;
    real last_clk_rise = -1.0;
    real last_clk_fall = -1.0;
    real last_tck_rise = -1.0;
    int cycles_since_reset = 0;

    int cycles_in_reset = 0;
    logic olink_clk_previous = 1'b0;

    always @(posedge clk) begin
        clk_cycles++;
        last_clk_rise = $realtime;
        if (rst_n) begin
            cycles_since_reset++;
            cycles_in_reset = 0;
        end else begin
            cycles_since_reset = 0;
            cycles_in_reset++;
        end

        // olink_clk is low in reset and toggles at every clk falling edge otherwise.
        if (reset_seen && cycles_in_reset >= 2 && olink_clk !== 1'b0)
            fail("olink_clk high during reset");
        if (reset_seen && cycles_in_reset == 2 && (olink_valid !== 1'b0 || olink_data !== 16'h0000))
            fail($sformatf("olink_valid %b and olink_data %04h in reset", olink_valid, olink_data));
        if (powered && cycles_since_reset > 8 && olink_clk === olink_clk_previous)
            fail("olink_clk did not toggle in a clk cycle");
        olink_clk_previous = olink_clk;
    end

    always @(negedge clk)
        last_clk_fall = $realtime;

    always @(posedge tck)
        last_tck_rise = $realtime;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Case files
    logic [31:0] frame_words [0:16383];
    logic [31:0] expect_words [0:16383];
    logic [63:0] write_words [0:1023];
    logic [63:0] read_words [0:1023];

    task automatic load_case();
        string base = {"tests/cases/", test_name};
        $readmemh({base, "_frames.hex"}, frame_words);
        $readmemh({base, "_expect.hex"}, expect_words);
        $readmemh({base, "_writes.hex"}, write_words);
        $readmemh({base, "_reads.hex"}, read_words);
        $display("[%0.3f ns] loaded %s: %0d frames, %0d rows, %0d writes, %0d reads", $realtime, base,
                 frame_words[0], expect_words[0], write_words[0], read_words[0]);
    endtask

    function automatic logic [15:0] frame_beat(input int index, input int beat);
        logic [31:0] value;
        if (beat >= 24)
            return 16'hA5C3 ^ 16'(beat);
        value = frame_words[1 + 12 * index + 2 * (beat / 4) + ((beat % 4) >= 2 ? 1 : 0)];
        return (beat % 2 == 0) ? value[31:16] : value[15:0];
    endfunction

    // Input link
    int frames_started = 0;
    longint frame_start_cycle = -100000;
    real frame_start_ns = 0.0;
    int beats_sent = 0;
    bit link_busy = 1'b0;
    int expect_queue[$];
    longint latency_queue[$];
    event frame_started;

    // One process drives the link, so that the frame loop is compiled once.
    int request_index;
    int request_beats;
    bit request_expect;
    bit request_aligned;
    bit frame_requested = 1'b0;

    // Drive each beat 5 ns after the rising edge of ilink_clk, inside the link's input delay window, or 2 ns
    // after the rising edge of clk in capture configuration.
    bit link_on_clk = 1'b0;

    task automatic link_edge();
        if (link_on_clk)
            @(posedge clk);
        else
            @(posedge ilink_clk);
    endtask

    task automatic beat_delay();
        if (link_on_clk)
            #2.0;
        else
            #5.0;
    endtask

    initial begin : frame_driver
        forever begin
            wait (frame_requested);
            link_busy = 1'b1;
            beats_sent = 0;
            if (!request_aligned) begin
                link_edge();
                beat_delay();
            end
            for (int beat = 0; beat < request_beats; beat++) begin
                ilink_valid = 1'b1;
                ilink_data = frame_beat(request_index, beat);
                link_edge();
                beats_sent = beat + 1;
                if (beat == 0) begin
                    frames_started++;
                    frame_start_cycle = clk_cycles;
                    frame_start_ns = $realtime;
                    ->frame_started;
                end
                if (beat == request_beats - 1 && request_expect) begin
                    // A clk edge at the same instant does not count towards latency.
                    latency_queue.push_back(clk_cycles - ((last_clk_rise == $realtime) ? 1 : 0));
                    expect_queue.push_back(request_index);
                end
                beat_delay();
            end
            ilink_valid = 1'b0;
            ilink_data = 16'h0000;
            link_busy = 1'b0;
            frame_requested = 1'b0;
        end
    end

    // An aligned frame starts at once, its first beat taken by the next ilink_clk edge.
    task automatic start_frame(input int index, input int beats, input bit expect_output, input bit aligned = 1'b0);
        if (index >= int'(frame_words[0]))
            fail($sformatf("frame %0d is not in the case file", index));
        wait (!frame_requested);
        request_index = index;
        request_beats = beats;
        request_expect = expect_output;
        request_aligned = aligned;
        frame_requested = 1'b1;
    endtask

    task automatic send_frame(input int index, input int beats, input bit expect_output, input bit aligned = 1'b0);
        start_frame(index, beats, expect_output, aligned);
        wait (!frame_requested);
    endtask

    task automatic frame_gap(input int cycles);
        while (clk_cycles < frame_start_cycle + cycles)
            @(posedge clk);
    endtask

    task automatic play(input int first, input int last, input int interval, input bit expect_output);
        for (int index = first; index <= last; index++) begin
            frame_gap(interval);
            send_frame(index, 24, expect_output);
        end
    endtask

    int players_running = 0;

    task automatic play_background(input int first, input int last, input int interval, input bit expect_output);
        players_running++;
        fork
            begin
                automatic int from = first;
                automatic int to = last;
                automatic int gap = interval;
                automatic bit expected = expect_output;
                play(from, to, gap, expected);
                players_running--;
            end
        join_none
        #0;
    endtask

    task automatic wait_players();
        wait (players_running == 0);
    endtask

    // Output link
    int out_beats = 0;
    logic [143:0] out_word;
    int outputs_seen = 0;
    int latency_worst = 0;
    longint latency_sum = 0;
    int latency_count = 0;
    bit switch_mode = 1'b0;
    int switch_frame = -1;

    function automatic logic [23:0] row_force(input int row, input int axis);
        logic [31:0] value = expect_words[1 + 7 * row + 1 + axis];
        return value[23:0];
    endfunction

    function automatic bit row_matches(input int row, input logic [143:0] word);
        for (int axis = 0; axis < 6; axis++)
            if (word[143 - 24 * axis -: 24] !== row_force(row, axis))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string row_text(input int row);
        string text = "";
        for (int axis = 0; axis < 6; axis++)
            text = {text, $sformatf(" %06h", row_force(row, axis))};
        return text;
    endfunction

    function automatic string word_text(input logic [143:0] word);
        string text = "";
        for (int axis = 0; axis < 6; axis++)
            text = {text, $sformatf(" %06h", word[143 - 24 * axis -: 24])};
        return text;
    endfunction

    // Rows of the switch table: the old set first, then for each switch frame k the rows of frames k on.
    function automatic int switch_row(input int switch_at, input int index);
        int count = frame_words[0];
        int start = count;
        for (int k = 0; k < switch_at; k++)
            start += count - k;
        return start + index - switch_at;
    endfunction

    function automatic void check_output(input logic [143:0] word);
        int index;
        outputs_seen++;
        if (expect_queue.size() == 0) begin
            fail($sformatf("output frame that no input frame should give:%s", word_text(word)));
            return;
        end
        index = expect_queue.pop_front();
        if (expect_words[1 + 7 * index] != 32'd1) begin
            fail($sformatf("frame %0d: output frame where the model gives none", index));
            return;
        end
        if (!switch_mode) begin
            if (!row_matches(index, word))
                fail($sformatf("frame %0d forces:%s, model:%s", index, word_text(word), row_text(index)));
            return;
        end
        if (switch_frame < 0) begin
            if (row_matches(index, word))
                return;
            if (row_matches(switch_row(index, index), word)) begin
                switch_frame = index;
                $display("[%0.3f ns] frame %0d runs with the new coefficient set", $realtime, index);
                return;
            end
            fail($sformatf("frame %0d forces:%s, old set:%s, new set:%s", index, word_text(word), row_text(index),
                           row_text(switch_row(index, index))));
            return;
        end
        if (!row_matches(switch_row(switch_frame, index), word))
            fail($sformatf("frame %0d forces:%s, new set from frame %0d:%s", index, word_text(word), switch_frame,
                           row_text(switch_row(switch_frame, index))));
    endfunction

    always @(posedge olink_clk) begin
        if (!powered) begin
            out_beats = 0;
        end else if (olink_valid) begin
            if (out_beats == 9) begin
                fail("output frame longer than nine beats");
                out_beats = 10;
            end else if (out_beats < 9) begin
                out_word = {out_word[127:0], olink_data};
                out_beats++;
                if (out_beats == 9)
                    check_output(out_word);
            end
        end else begin
            if (out_beats != 0 && out_beats < 9)
                fail($sformatf("output frame of %0d beats", out_beats));
            if (olink_data !== 16'h0000)
                fail($sformatf("olink_data %04h between frames", olink_data));
            out_beats = 0;
        end
    end

    // Sample latency
    always @(posedge olink_valid) begin
        if (powered && rst_n && latency_queue.size() != 0) begin
            automatic int latency = int'(clk_cycles - latency_queue.pop_front());
            latency_sum += latency;
            latency_count++;
            if (latency > latency_worst)
                latency_worst = latency;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("sample latency %0d cycles, above %0d", latency, LATENCY_LIMIT));
        end
    end

    // A reset cuts whatever frames are in flight.
    always @(negedge rst_n) begin
        expect_queue.delete();
        latency_queue.delete();
        out_beats = 0;
    end

    // Output link phase: beats change only at the clk rising edge a quarter period after olink_clk rises.
    always @(olink_valid or olink_data) begin
        if (powered && rst_n) begin
            if ($realtime != last_clk_rise)
                fail("olink_valid or olink_data changed away from a clk rising edge");
            else if (olink_clk !== 1'b1)
                fail("olink_valid or olink_data changed at the clk edge half a period after olink_clk fell");
        end
    end

    always @(olink_clk) begin
        if (powered && rst_n && $realtime != last_clk_fall)
            fail("olink_clk changed away from a clk falling edge");
    end

    // JTAG data out changes only after a rising tck edge.
    always @(tdo) begin
        if (powered && !probe_active && trst_n && $realtime != last_tck_rise)
            fail("tdo changed away from a rising tck edge");
    end

    // Status pins
    longint busy_cycles = 0;
    longint busy_rise_cycle = -1000;
    longint busy_fall_cycle = -1000;
    int busy_rises = 0;
    int busy_falls = 0;
    longint last_update_cycles = 0;
    real update_start_ns = 0.0;
    real update_end_ns = 0.0;
    int irq_cycles = 0;
    int irq_pulses = 0;
    longint irq_rise_cycle = 0;

    always @(posedge clk) begin
        if (stat_learn_busy === 1'b1)
            busy_cycles++;
        if (stat_irq === 1'b1)
            irq_cycles++;
    end

    always @(posedge stat_learn_busy) begin
        if (powered) begin
            busy_rises++;
            busy_cycles = 0;
            busy_rise_cycle = clk_cycles;
            update_start_ns = $realtime;
            $display("[%0.3f ns] update starts", $realtime);
        end
    end

    always @(negedge stat_learn_busy) begin
        if (powered && rst_n) begin
            busy_falls++;
            last_update_cycles = busy_cycles;
            busy_fall_cycle = clk_cycles;
            update_end_ns = $realtime;
            $display("[%0.3f ns] update ends after %0d cycles", $realtime, busy_cycles);
        end
    end

    always @(posedge stat_irq) begin
        irq_cycles = 0;
        irq_rise_cycle = clk_cycles;
    end

    always @(negedge stat_irq) begin
        if (powered && rst_n) begin
            irq_pulses++;
            if (irq_cycles != IRQ_CYCLES)
                fail($sformatf("stat_irq high for %0d cycles", irq_cycles));
            if (irq_rise_cycle > busy_fall_cycle + 2 || irq_rise_cycle + 2 < busy_fall_cycle)
                fail("stat_irq rose more than two cycles away from the fall of stat_learn_busy");
        end
    end

    // SPI master, mode 0 at 10 MHz
    int spi_bits = 0;
    logic [7:0] spi_command;
    logic [15:0] spi_address;
    logic [63:0] spi_write_data;
    logic [63:0] spi_read_data;
    int spi_data_bits;
    bit spi_requested = 1'b0;
    bit spi_active = 1'b0;
    real spi_last_rise_ns = 0.0;

    // mosi changes at the falling edge and miso is sampled at the rising edge.
    initial begin : spi_driver
        logic [23:0] header;
        forever begin
            wait (spi_requested);
            header = {spi_command, spi_address};
            spi_bits = 0;
            spi_active = 1'b1;
            spi_read_data = 64'h0;
            spi_cs_n = 1'b0;
            for (int bit_index = 0; bit_index < 24 + (spi_command[7] ? 0 : 16) + spi_data_bits; bit_index++) begin
                if (bit_index < 24)
                    spi_mosi = header[23 - bit_index];
                else if (bit_index >= 24 + (spi_command[7] ? 0 : 16))
                    spi_mosi = spi_write_data[63 - (bit_index - 24 - (spi_command[7] ? 0 : 16))];
                else
                    spi_mosi = 1'b0;
                #50.0;
                if (bit_index >= 40 && !spi_command[7])
                    spi_read_data[63 - (bit_index - 40)] = spi_miso;
                spi_sclk = 1'b1;
                spi_bits++;
                spi_last_rise_ns = $realtime;
                #50.0;
                spi_sclk = 1'b0;
            end
            #50.0;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            spi_active = 1'b0;
            #200.0;
            spi_requested = 1'b0;
        end
    end

    task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [63:0] write_data,
                                output logic [63:0] read_data, input int data_bits = 64);
        wait (!spi_requested);
        spi_command = command;
        spi_address = address;
        spi_write_data = write_data;
        spi_data_bits = data_bits;
        spi_requested = 1'b1;
        wait (!spi_requested);
        read_data = spi_read_data;
    endtask

    task automatic spi_write(input int space, input int address, input logic [63:0] data);
        logic [63:0] unused;
        spi_transfer({1'b1, 3'(space), 4'h0}, 16'(address), data, unused);
    endtask

    task automatic spi_read(input int space, input int address, output logic [63:0] data);
        spi_transfer({1'b0, 3'(space), 4'h0}, 16'(address), 64'h0, data);
    endtask

    task automatic reg_write(input int number, input logic [31:0] value);
        spi_write(SPACE_REGISTERS, number, {32'h0, value});
    endtask

    task automatic reg_read(input int number, output logic [31:0] value);
        logic [63:0] data;
        spi_read(SPACE_REGISTERS, number, data);
        if (data[63:32] !== 32'h0)
            fail($sformatf("register %0d reads %08h in bits 63:32", number, data[63:32]));
        value = data[31:0];
    endtask

    task automatic expect_register(input string label, input int number, input logic [31:0] mask,
                                   input logic [31:0] expected);
        logic [31:0] value;
        reg_read(number, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", label, number, value,
                           expected, mask));
    endtask

    logic [31:0] last_status;

    task automatic expect_status(input string label, input logic [15:0] mask, input logic [15:0] expected);
        reg_read(REG_STATUS, last_status);
        if ((last_status[15:0] & mask) !== (expected & mask))
            fail($sformatf("%s: STATUS %04h, expected %04h under mask %04h", label, last_status[15:0], expected,
                           mask));
    endtask

    function automatic logic [15:0] bits(input int first, input int second = -1, input int third = -1,
                                         input int fourth = -1, input int fifth = -1);
        logic [15:0] value = 16'h0;
        value[first] = 1'b1;
        if (second >= 0) value[second] = 1'b1;
        if (third >= 0) value[third] = 1'b1;
        if (fourth >= 0) value[fourth] = 1'b1;
        if (fifth >= 0) value[fifth] = 1'b1;
        return value;
    endfunction

    // Status fields that rst_n sets to known values, and the values
    localparam logic [15:0] RESET_MASK = 16'h5F7F;
    localparam logic [15:0] RESET_VALUE = 16'h0001;

    task automatic expect_refused(input string label);
        expect_status(label, bits(ACCESS_REFUSED), bits(ACCESS_REFUSED));
        reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED)));
    endtask

    task automatic check_miso_released();
        probe_active = 1'b1;
        probe_level = 1'b0;
        #1.0;
        if (spi_miso !== 1'b0)
            fail("spi_miso driven while spi_cs_n is high");
        probe_level = 1'b1;
        #1.0;
        if (spi_miso !== 1'b1)
            fail("spi_miso driven while spi_cs_n is high");
        probe_level = 1'b0;
        #1.0;
        probe_active = 1'b0;
    endtask

    // Memory loads and checks
    int loaded_bank = 0;

    task automatic load_block(input int block);
        logic [31:0] status;
        int count = 0;
        reg_read(REG_STATUS, status);
        loaded_bank = status[COEF_BANK] ? 0 : 1;
        for (int record = 0; record < int'(write_words[0]); record++) begin
            logic [63:0] header = write_words[1 + 2 * record];
            logic [63:0] data = write_words[2 + 2 * record];
            int space = int'(header[18:16]);
            int address = int'(header[15:0]);
            if (int'(header[63:56]) != block)
                continue;
            if (header[48] && loaded_bank == 1)
                address += (space == SPACE_COEF0) ? 64 : 32;
            spi_write(space, address, data);
            count++;
        end
        $display("[%0.3f ns] block %0d: %0d words written, coefficient bank %0d", $realtime, block, count,
                 loaded_bank);
    endtask

    function automatic logic [63:0] block_word(input int block, input int space, input int address);
        for (int record = 0; record < int'(write_words[0]); record++) begin
            logic [63:0] header = write_words[1 + 2 * record];
            if (int'(header[63:56]) == block && int'(header[18:16]) == space && int'(header[15:0]) == address)
                return write_words[2 + 2 * record];
        end
        return 64'h0;
    endfunction

    task automatic check_reads(input int checkpoint);
        int count = 0;
        for (int record = 0; record < int'(read_words[0]); record++) begin
            logic [63:0] header = read_words[1 + 2 * record];
            logic [63:0] expected = read_words[2 + 2 * record];
            logic [63:0] data;
            if (int'(header[63:56]) != checkpoint)
                continue;
            spi_read(int'(header[18:16]), int'(header[15:0]), data);
            count++;
            if (data !== expected)
                fail($sformatf("space %0d word %03h reads %016h, model %016h", header[18:16], header[15:0], data,
                               expected));
        end
        $display("[%0.3f ns] checkpoint %0d: %0d words read", $realtime, checkpoint, count);
    endtask

    // Commit while halted until the loaded bank is active.
    task automatic activate_loaded_bank();
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        reg_write(REG_COMMAND, 32'h1);
        if (status[COEF_BANK] == loaded_bank[0])
            reg_write(REG_COMMAND, 32'h1);
        expect_status("after commit", bits(COEF_VALID, COEF_BANK, COMMIT_PENDING, RELOAD_REQUIRED),
                      bits(COEF_VALID) | (loaded_bank[0] ? bits(COEF_BANK) : 16'h0));
    endtask

    task automatic wait_for_output(input string label);
        longint start = clk_cycles;
        while (olink_valid !== 1'b1 && clk_cycles - start < 400)
            @(posedge clk);
        if (olink_valid !== 1'b1)
            fail($sformatf("%s: no output frame within 400 cycles", label));
    endtask

    task automatic wait_for_update(input string label, input int count, input int limit);
        longint start = clk_cycles;
        while (busy_rises < count && clk_cycles - start < limit)
            @(posedge clk);
        if (busy_rises < count)
            fail($sformatf("%s: no update within %0d cycles", label, limit));
    endtask

    // An update of 1,024 samples may take 80,000 cycles at six lanes, and the time scales inversely with the
    // lane count. Every wait for an update allows that plus an eighth and 2,000 cycles.
    int lanes = 0;
    int update_limit = 0;
    int update_wait = 0;

    task automatic read_lanes();
        logic [31:0] value;
        reg_read(REG_CONFIG, value);
        lanes = int'(value[7:0]);
        if (lanes == 0) begin
            fail("CONFIG reads zero lanes");
            lanes = 1;
        end
        update_limit = 480000 / lanes;
        update_wait = update_limit + update_limit / 8 + 2000;
        watchdog_ns += real'(update_wait) * period_ns;
        $display("[%0.3f ns] %0d lanes, updates may take %0d cycles, waits last %0d", $realtime, lanes,
                 update_limit, update_wait);
    endtask

    task automatic wait_update_end(input string label, input int count);
        longint start = clk_cycles;
        while (busy_falls < count && clk_cycles - start < update_wait)
            @(posedge clk);
        if (busy_falls < count)
            fail($sformatf("%s: update not ended within %0d cycles", label, update_wait));
    endtask

    task automatic drain(input string label);
        int waited = 0;
        while (expect_queue.size() != 0 && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        if (expect_queue.size() != 0) begin
            fail($sformatf("%s: %0d output frames missing, next frame %0d", label, expect_queue.size(),
                           expect_queue[0]));
            expect_queue.delete();
            latency_queue.delete();
        end
        wait_cycles(200);
    endtask

    // JTAG master at 10 MHz; tms and tdi change at the falling edge and tdo is sampled at the rising edge.
    localparam int JTAG_CYCLE = 0;
    localparam int JTAG_IR = 1;
    localparam int JTAG_DR = 2;

    logic [3:0] current_ir = IR_IDCODE;
    int jtag_kind;
    int jtag_length;
    logic jtag_tms;
    logic [31:0] jtag_data_in;
    logic [31:0] jtag_data_out;
    bit jtag_requested = 1'b0;
    real jtag_update_ns = 0.0;

    // Scans go from Run-Test/Idle to Run-Test/Idle.
    initial begin : jtag_driver
        int length;
        int prefix;
        logic [31:0] data;
        forever begin
            wait (jtag_requested);
            length = (jtag_kind == JTAG_CYCLE) ? 1 : jtag_length;
            prefix = (jtag_kind == JTAG_IR) ? 4 : (jtag_kind == JTAG_DR) ? 3 : 0;
            data = 32'h0;
            for (int step = 0; step < prefix + length + ((jtag_kind == JTAG_CYCLE) ? 0 : 2); step++) begin
                if (jtag_kind == JTAG_CYCLE)
                    tms = jtag_tms;
                else if (step < prefix)
                    tms = (step == 0 || (step == 1 && jtag_kind == JTAG_IR));
                else if (step < prefix + length)
                    tms = (step == prefix + length - 1);
                else
                    tms = (step == prefix + length);
                tdi = (step >= prefix && step < prefix + length) ? jtag_data_in[step - prefix] : 1'b0;
                #50.0;
                if (step >= prefix && step < prefix + length)
                    data[step - prefix] = tdo;
                tck = 1'b1;
                #50.0;
                tck = 1'b0;
                if (jtag_kind != JTAG_CYCLE && step == prefix + length)
                    jtag_update_ns = $realtime;
            end
            jtag_data_out = data;
            jtag_requested = 1'b0;
        end
    end

    task automatic jtag_request(input int kind, input int length, input logic tms_value, input logic [31:0] data_in,
                                output logic [31:0] data_out);
        wait (!jtag_requested);
        jtag_kind = kind;
        jtag_length = length;
        jtag_tms = tms_value;
        jtag_data_in = data_in;
        jtag_requested = 1'b1;
        wait (!jtag_requested);
        data_out = jtag_data_out;
    endtask

    task automatic jtag_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
        logic [31:0] data;
        jtag_request(JTAG_CYCLE, 1, tms_value, {31'h0, tdi_value}, data);
        tdo_value = data[0];
    endtask

    task automatic jtag_move(input logic tms_value);
        logic unused;
        jtag_cycle(tms_value, 1'b0, unused);
    endtask

    task automatic tap_reset();
        repeat (5) jtag_move(1'b1);
        jtag_move(1'b0);
        current_ir = IR_IDCODE;
    endtask

    task automatic check_tdo_released(input string where);
        probe_active = 1'b1;
        probe_level = 1'b0;
        #1.0;
        if (tdo !== 1'b0)
            fail($sformatf("tdo driven in %s", where));
        probe_level = 1'b1;
        #1.0;
        if (tdo !== 1'b1)
            fail($sformatf("tdo driven in %s", where));
        probe_level = 1'b0;
        #1.0;
        probe_active = 1'b0;
    endtask

    task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
        logic [31:0] data;
        jtag_request(JTAG_IR, 4, 1'b0, {28'h0, instruction}, data);
        captured = data[3:0];
        current_ir = instruction;
    endtask

    task automatic select_ir(input logic [3:0] instruction);
        logic [3:0] captured;
        ir_scan(instruction, captured);
        if (captured !== 4'b0001)
            fail($sformatf("instruction register captured %04b", captured));
    endtask

    task automatic dr_scan(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        jtag_request(JTAG_DR, length, 1'b0, data_in, data_out);
    endtask

    task automatic expect_idcode(input string label);
        logic [31:0] value;
        if (current_ir != IR_IDCODE)
            select_ir(IR_IDCODE);
        dr_scan(32, 32'h0, value);
        if (value !== JTAG_IDCODE)
            fail($sformatf("%s: IDCODE %08h", label, value));
    endtask

    task automatic mbist_write(input logic start);
        logic [31:0] unused;
        if (current_ir != IR_MBIST_CTRL)
            select_ir(IR_MBIST_CTRL);
        dr_scan(1, {31'h0, start}, unused);
    endtask

    task automatic mbist_read(output logic [15:0] status);
        logic [31:0] value;
        if (current_ir != IR_MBIST_STATUS)
            select_ir(IR_MBIST_STATUS);
        dr_scan(16, 32'h0, value);
        status = value[15:0];
    endtask

    // Memories given a fault by +sram_fault, by fail bit: u_ff[0] to u_ff[5], u_err[0] to u_err[5], u_coef0, u_coef1
    logic [13:0] faulty_memories = 14'h0;

    function automatic int memory_number(input string path);
        string names [14] = '{"u_ff[0]", "u_ff[1]", "u_ff[2]", "u_ff[3]", "u_ff[4]", "u_ff[5]", "u_err[0]",
                              "u_err[1]", "u_err[2]", "u_err[3]", "u_err[4]", "u_err[5]", "u_coef0", "u_coef1"};
        for (int number = 0; number < 14; number++)
            for (int start = 0; start + names[number].len() <= path.len(); start++)
                if (path.substr(start, start + names[number].len() - 1) == names[number])
                    return number;
        return -1;
    endfunction

    initial begin : fault_list
        string list;
        string path;
        bit in_path;
        if ($value$plusargs("sram_fault=%s", list)) begin
            path = "";
            in_path = 1'b1;
            list = {list, ","};
            for (int index = 0; index < list.len(); index++) begin
                if (list[index] == ",") begin
                    if (memory_number(path) < 0)
                        fail($sformatf("fault on %s, which is no memory of the chip", path));
                    else
                        faulty_memories[memory_number(path)] = 1'b1;
                    path = "";
                    in_path = 1'b1;
                end else if (list[index] == ":") begin
                    in_path = 1'b0;
                end else if (in_path) begin
                    path = {path, list.substr(index, index)};
                end
            end
            $display("[%0.3f ns] MBIST must fail memories %04h", $realtime, faulty_memories);
        end
    end

    task automatic mbist_wait_done(input string label);
        logic [15:0] status;
        longint start = clk_cycles;
        do begin
            wait_cycles(1200);
            mbist_read(status);
        end while (!status[14] && clk_cycles - start < 60000);
        if (!status[14])
            fail($sformatf("%s: MBIST not done after %0d cycles", label, clk_cycles - start));
        else if (status[13:0] !== faulty_memories || status[15])
            fail($sformatf("%s: MBIST status %04h, fail bits %04h expected", label, status, faulty_memories));
        else if (faulty_memories != 14'h0)
            $display("[%0.3f ns] %s: MBIST fails exactly the faulty memories %04h within %0d cycles", $realtime,
                     label, faulty_memories, clk_cycles - start);
        else
            $display("[%0.3f ns] %s: MBIST passes on all 14 memories within %0d cycles", $realtime, label,
                     clk_cycles - start);
    endtask

    // Run MBIST from a halted servo and leave its start bit low.
    task automatic run_mbist(input string label);
        logic [15:0] status;
        mbist_write(1'b0);
        mbist_write(1'b1);
        mbist_wait_done(label);
        mbist_write(1'b0);
        mbist_read(status);
        if (status[15:14] !== 2'b00)
            fail($sformatf("%s: MBIST status %04h after the start bit was cleared", label, status));
    endtask

    // Resets
    // Both resets fall after time 0, so that asynchronous resets see an edge.
    task automatic power_on();
        #1.0;
        rst_n = 1'b0;
        trst_n = 1'b0;
        wait_cycles(4);
        #100.0;
        trst_n = 1'b1;
        #20.0;
        rst_n = 1'b1;
        powered = 1'b1;
        wait_cycles(4);
        jtag_move(1'b0);
    endtask



    task automatic pulse_rst_n();
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
    endtask

    task automatic first_cycle_after_reset();
        @(posedge clk);
        #1.0;
    endtask

    // Runs
    task automatic start_servo(input bit learn);
        run_mbist("start");
        load_block(0);
        activate_loaded_bank();
        reg_write(REG_CTRL, learn ? 32'h2 : 32'h0);
        expect_register("run", REG_CTRL, 32'h3, learn ? 32'h2 : 32'h0);
    endtask

    task automatic run_workload();
        logic [31:0] value;
        logic [63:0] data;
        int index;
        longint deadline;
        start_servo(1'b1);
        read_lanes();
        reg_write(REG_SCAN, 32'd1024);
        expect_status("armed", bits(SCAN_ARMED, SCAN_RUNNING), bits(SCAN_ARMED));
        if (stat_scan_active !== 1'b1)
            fail("stat_scan_active low while a scan is armed");

        $display("[%0.3f ns] scan of 1024 samples at 200-cycle frames", $realtime);
        play(0, 1023, 200, 1'b1);

        // Frames every 6,000 cycles through the update, and one more after it
        index = 1024;
        deadline = clk_cycles + update_wait;
        fork
            begin
                while (index < int'(frame_words[0]) && clk_cycles < deadline &&
                       !(busy_falls > 0 && clk_cycles > busy_fall_cycle + 10)) begin
                    frame_gap(6000);
                    send_frame(index, 24, 1'b1);
                    index++;
                end
                if (busy_falls == 0)
                    fail($sformatf("update not ended %0d cycles after the scan, %0d frames sent after it",
                                   update_wait, index - 1024));
                else if (index < int'(frame_words[0])) begin
                    frame_gap(6000);
                    send_frame(index, 24, 1'b1);
                    index++;
                end
            end
            begin
                wait_for_update("after the scan", 1, 2000);
                if (stat_scan_active !== 1'b0)
                    fail("stat_scan_active high during the update");
                spi_read(SPACE_ERR, 0, data);
                if (data !== 64'h0)
                    fail($sformatf("trace read during the update returns %016h", data));
                reg_write(REG_SCAN, 32'd16);
                spi_write(SPACE_COEF0, 128, 64'h0);
                expect_status("during the update", bits(LEARN_BUSY, ACCESS_REFUSED, SCAN_REFUSED, SCAN_RUNNING,
                                                        SCAN_ARMED),
                              bits(LEARN_BUSY, ACCESS_REFUSED, SCAN_REFUSED));
                reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED, SCAN_REFUSED)));
                expect_status("cleared", bits(ACCESS_REFUSED, SCAN_REFUSED), 16'h0);
            end
        join
        drain("after the update");
        if (busy_rises != 1 || busy_falls != 1)
            fail($sformatf("stat_learn_busy rose %0d and fell %0d times, expected once", busy_rises, busy_falls));
        if (irq_pulses != 1)
            fail($sformatf("%0d stat_irq pulses, expected one", irq_pulses));
        expect_status("after the update", bits(UPDATE_DONE, LEARN_BUSY, SCAN_ARMED, SCAN_RUNNING), bits(UPDATE_DONE));
        reg_read(REG_UPDATE_CYCLES, value);
        if (longint'(value) > last_update_cycles + 2 || longint'(value) + 2 < last_update_cycles)
            fail($sformatf("UPDATE_CYCLES %0d, stat_learn_busy high for %0d cycles", value, last_update_cycles));
        if (last_update_cycles > update_limit)
            fail($sformatf("update takes %0d cycles at %0d lanes, above %0d", last_update_cycles, lanes,
                           update_limit));
        check_reads(0);
        expect_register("frame count", REG_FRAME_COUNT, 32'hFFFFFFFF, 32'(index));

        $display("FIGURE latency_cycles %0d", latency_worst);
        $display("FIGURE update_cycles %0d", last_update_cycles);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE update_start_ns %0d", longint'(update_start_ns));
        $display("FIGURE update_end_ns %0d", longint'(update_end_ns));
        $display("[%0.3f ns] %0d frames after the scan, mean latency %0.1f cycles, UPDATE_CYCLES %0d", $realtime,
                 index - 1024, real'(latency_sum) / real'(latency_count), value);
    endtask

    task automatic run_jtag();
        logic [3:0] captured;
        logic [31:0] value;
        logic [31:0] pattern;
        logic unused;

        check_tdo_released("Run-Test/Idle");

        // IDCODE is selected by the reset
        expect_idcode("after trst_n");

        // BYPASS for 1111 and for an unused code
        for (int code = 0; code < 2; code++) begin
            logic [3:0] instruction = (code == 0) ? IR_BYPASS : 4'b0101;
            ir_scan(instruction, captured);
            if (captured !== 4'b0001)
                fail($sformatf("instruction register captured %04b", captured));
            pattern = 32'hB38F_0E5D;
            dr_scan(24, pattern, value);
            if (value[23:0] !== {pattern[22:0], 1'b0})
                fail($sformatf("BYPASS under %04b shifts %06h for %06h", instruction, value[23:0], pattern[23:0]));
        end

        // Test-Logic-Reset by five tms high edges
        tap_reset();
        check_tdo_released("Run-Test/Idle after five tms edges");
        expect_idcode("after five tms edges");

        // Data out is released in Pause-DR and driven again in Shift-DR
        jtag_move(1'b1);
        jtag_move(1'b0);
        check_tdo_released("Capture-DR");
        jtag_move(1'b0);
        jtag_cycle(1'b0, 1'b0, unused);
        if (unused !== JTAG_IDCODE[0])
            fail("first IDCODE bit");
        jtag_move(1'b1);
        jtag_move(1'b0);
        check_tdo_released("Pause-DR");
        jtag_move(1'b1);
        jtag_move(1'b1);
        jtag_move(1'b0);
        check_tdo_released("Run-Test/Idle");

        // MBIST registers after reset
        select_ir(IR_MBIST_CTRL);
        current_ir = IR_MBIST_CTRL;
        dr_scan(1, 32'h0, value);
        if (value[0] !== 1'b0)
            fail("MBIST_CTRL captures 1 after reset");
        begin
            logic [15:0] status;
            mbist_read(status);
            if (status[15:14] !== 2'b00)
                fail($sformatf("MBIST_STATUS %04h after reset", status));
        end

        // SPI identity and a released spi_miso
        check_miso_released();
        expect_register("ID", REG_ID, 32'hFFFFFFFF, CHIP_ID);
        check_miso_released();
        reg_read(REG_CONFIG, value);
        if (!(value[7:0] inside {8'd3, 8'd6, 8'd12}))
            fail($sformatf("CONFIG lanes %0d", value[7:0]));
        expect_status("after reset", RESET_MASK, RESET_VALUE);
    endtask

    task automatic run_mbist_refusal();
        logic [15:0] status;
        logic [63:0] data;

        // MBIST from reset clears the random memories
        mbist_write(1'b1);
        wait_cycles(50);
        expect_status("MBIST running", bits(MBIST_ACTIVE, HALTED), bits(MBIST_ACTIVE, HALTED));
        spi_read(SPACE_COEF0, 0, data);
        if (data !== 64'h0)
            fail($sformatf("memory read during MBIST returns %016h", data));
        expect_refused("memory read during MBIST");
        mbist_wait_done("from reset");
        expect_status("after MBIST", bits(MBIST_ACTIVE, RELOAD_REQUIRED, COEF_VALID), bits(RELOAD_REQUIRED));
        check_reads(0);
        mbist_write(1'b0);
        mbist_read(status);
        if (status[15:14] !== 2'b00)
            fail($sformatf("MBIST status %04h after the start bit was cleared", status));

        load_block(0);
        activate_loaded_bank();
        reg_write(REG_CTRL, 32'h0);
        play_background(0, 15, 1000, 1'b1);
        wait (frames_started >= 3);

        // Refused under the running servo
        mbist_write(1'b1);
        wait_cycles(100);
        mbist_read(status);
        if (status[15:14] !== 2'b10)
            fail($sformatf("MBIST status %04h after a start under the running servo", status));
        expect_status("start refused", bits(MBIST_ACTIVE, HALTED), 16'h0);
        mbist_write(1'b0);
        mbist_read(status);
        if (status[15:14] !== 2'b00)
            fail($sformatf("MBIST status %04h after the refused start was cleared", status));
        expect_status("still running", bits(MBIST_ACTIVE, HALTED), 16'h0);
        wait_players();
        drain("servo under the refused MBIST");

        // Halted, MBIST runs on all 14 memories
        reg_write(REG_CTRL, 32'h1);
        play(16, 17, 1000, 1'b0);
        mbist_write(1'b1);
        wait_cycles(50);
        expect_status("MBIST running", bits(MBIST_ACTIVE, HALTED), bits(MBIST_ACTIVE, HALTED));
        mbist_wait_done("halted");
        expect_status("after MBIST", bits(MBIST_ACTIVE, RELOAD_REQUIRED, COEF_VALID, HALTED),
                      bits(RELOAD_REQUIRED, HALTED));
        reg_write(REG_CTRL, 32'h0);
        expect_status("unhalt after MBIST", bits(UNHALT_REFUSED, HALTED), bits(UNHALT_REFUSED, HALTED));
        expect_register("halt kept", REG_CTRL, 32'h1, 32'h1);
        mbist_write(1'b0);
        drain("halted");
    endtask

    task automatic run_drop_scan();
        logic [31:0] value;
        start_servo(1'b1);
        reg_write(REG_SCAN, 32'd400);

        // A frame dropped before the first sample leaves the scan armed.
        send_frame(0, 23, 1'b0);
        wait_cycles(100);
        expect_status("short frame while armed", bits(SCAN_ARMED, SCAN_RUNNING, SCAN_ABORTED, FRAME_DROPPED),
                      bits(SCAN_ARMED, FRAME_DROPPED));
        expect_register("drop count", REG_DROP_COUNT, 32'hFFFF, 32'd1);
        reg_write(REG_STATUS, 32'(bits(FRAME_DROPPED)));
        reg_write(REG_DROP_COUNT, 32'h0);

        // Scan frame 300 is short.
        play(1, 300, 200, 1'b1);
        frame_gap(200);
        send_frame(301, 23, 1'b0);
        play(302, 306, 200, 1'b1);
        drain("after the dropped scan frame");
        expect_status("scan aborted", bits(SCAN_ARMED, SCAN_RUNNING, SCAN_ABORTED, LEARN_BUSY, UPDATE_DONE),
                      bits(SCAN_ABORTED));
        expect_register("drop count", REG_DROP_COUNT, 32'hFFFF, 32'd1);
        if (stat_scan_active !== 1'b0)
            fail("stat_scan_active high after the scan was aborted");
        wait_cycles(2000);
        if (busy_rises != 0 || irq_pulses != 0)
            fail("an update ran after the aborted scan");
        check_reads(0);
    endtask

    task automatic run_coef_switch();
        int expected_switch;
        start_servo(1'b0);
        switch_mode = 1'b1;
        play_background(0, 47, 2000, 1'b1);
        wait (frames_started >= 3);
        load_block(1);

        // Commit just after a first beat, so the next frame is the first with the new set.
        @(frame_started);
        expected_switch = frames_started;
        reg_write(REG_COMMAND, 32'h1);
        expect_status("commit pending", bits(COMMIT_PENDING), bits(COMMIT_PENDING));
        wait_players();
        drain("after the switch");
        if (switch_frame != expected_switch)
            fail($sformatf("new set from frame %0d, expected from frame %0d", switch_frame, expected_switch));
        expect_status("switched", bits(COMMIT_PENDING, COEF_BANK), loaded_bank[0] ? bits(COEF_BANK) : 16'h0);
    endtask

    task automatic run_link_errors();
        logic [31:0] value;
        start_servo(1'b0);

        play(0, 1, 1000, 1'b1);
        frame_gap(1000);
        send_frame(2, 23, 1'b0);
        play(3, 3, 1000, 1'b1);
        frame_gap(1000);
        send_frame(4, 25, 1'b0);
        play(5, 6, 1000, 1'b1);
        send_frame(7, 24, 1'b0);
        play(8, 9, 1000, 1'b1);
        drain("link errors");
        expect_status("drops", bits(FRAME_DROPPED, SCAN_ABORTED), bits(FRAME_DROPPED));
        if (stat_fault !== 1'b1)
            fail("stat_fault low while frame_dropped is set");
        expect_register("drop count", REG_DROP_COUNT, 32'hFFFF, 32'd3);
        expect_register("frame count", REG_FRAME_COUNT, 32'hFFFFFFFF, 32'd7);

        // Clear the sticky bit and the counter
        reg_write(REG_STATUS, 32'(bits(FRAME_DROPPED)));
        wait_cycles(4);
        if (stat_fault !== 1'b0)
            fail("stat_fault high after frame_dropped was cleared");
        expect_status("cleared", bits(FRAME_DROPPED), 16'h0);
        reg_write(REG_DROP_COUNT, 32'h1234);
        expect_register("drop count cleared", REG_DROP_COUNT, 32'hFFFF, 32'd0);

        // A write cut after 63 data bits does nothing.
        begin
            logic [63:0] unused;
            spi_transfer({1'b1, 3'(SPACE_REGISTERS), 4'h0}, 16'(REG_CTRL), 64'h3, unused, 63);
        end
        expect_register("cut write", REG_CTRL, 32'h3, 32'h0);
        reg_write(9, 32'hFFFFFFFF);
        expect_register("register 9", 9, 32'hFFFFFFFF, 32'h0);
        reg_write(REG_ID, 32'h0);
        expect_register("ID after a write", REG_ID, 32'hFFFFFFFF, CHIP_ID);

        // Halted frames are checked, not processed.
        reg_write(REG_CTRL, 32'h1);
        frame_gap(1000);
        send_frame(10, 23, 1'b0);
        play(11, 11, 1000, 1'b0);
        drain("halted");
        expect_register("drop count when halted", REG_DROP_COUNT, 32'hFFFF, 32'd1);
        expect_register("frame count when halted", REG_FRAME_COUNT, 32'hFFFFFFFF, 32'd7);

        // Slower input link clocks: at 5 MHz axis 5 arrives long after axes 0 to 4 are done
        reg_write(REG_CTRL, 32'h0);
        for (int index = 12; index < 24; index++) begin
            ilink_half_ns = (index < 16) ? 100.0 : (index < 20) ? 40.0 : 15.0;
            frame_gap(1500);
            send_frame(index, 24, 1'b1);
        end
        drain("slow input link");
        ilink_half_ns = 10.0;
        expect_register("frame count after the slow link", REG_FRAME_COUNT, 32'hFFFFFFFF, 32'd19);
    endtask

    // Halts that take effect 10 and 30 cycles into a frame, and 80 cycles after its first beat, which is past its
    // end but before its output frame. A register write takes effect three to four clk cycles after its last bit.
    localparam int HALT_POINTS = 3;
    localparam int WRITE_EFFECT_CYCLES = 3;

    task automatic check_halt_abandons_frame();
        int halt_cycles [HALT_POINTS] = '{10, 30, 80};
        logic [31:0] count_before;
        logic [31:0] count_after;
        int outputs_before;
        reg_write(REG_STATUS, 32'(bits(FRAME_DROPPED)));
        for (int point = 0; point < HALT_POINTS; point++) begin
            string label = $sformatf("halt %0d cycles after the first beat", halt_cycles[point]);

            // Halt against a good frame, the last one with a scan armed
            if (point == HALT_POINTS - 1) begin
                label = {label, " with a scan armed"};
                reg_write(REG_SCAN, 32'd3);
            end
            reg_read(REG_FRAME_COUNT, count_before);
            outputs_before = outputs_seen;
            write_against_frame(label, SPACE_REGISTERS, REG_CTRL, 64'h1, 20 + point,
                                real'(halt_cycles[point] - WRITE_EFFECT_CYCLES) * period_ns, 1'b0);

            // Wait past the output frame's time, then check that nothing was sent or counted
            wait_cycles(300);
            if (outputs_seen != outputs_before)
                fail($sformatf("%s: output frame sent for the abandoned frame", label));
            reg_read(REG_FRAME_COUNT, count_after);
            if (count_after !== count_before)
                fail($sformatf("%s: FRAME_COUNT %0d, %0d before the frame", label, count_after, count_before));
            expect_status(label, bits(HALTED, SCAN_ARMED, SCAN_RUNNING, FRAME_DROPPED), bits(HALTED));
            $display("[%0.3f ns] %s: FRAME_COUNT %0d, %0d before the frame, STATUS %04h", $realtime, label,
                     count_after, count_before, last_status[15:0]);

            // Restart the servo
            reg_write(REG_STATUS, 32'(bits(SCAN_ABORTED)));
            reg_write(REG_CTRL, 32'h0);
            expect_status($sformatf("restart after the %s", label), bits(HALTED, UNHALT_REFUSED), 16'h0);
        end
    endtask

    // An unmapped read returns zero, and no unmapped access sets access_refused, in a state that refuses mapped ones.
    task automatic expect_unmapped(input string state, input logic [15:0] state_mask, input logic [15:0] state_value,
                                   input int space, input int address, input bit write);
        string label = $sformatf("read of space %0d address %04h %s", space, address, state);
        logic [63:0] data;
        if (write)
            label = $sformatf("write of space %0d address %04h %s", space, address, state);
        reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED)));
        if (write) begin
            spi_write(space, address, 64'hFFFF_FFFF_FFFF_FFFF);
        end else begin
            spi_read(space, address, data);
            if (data !== 64'h0)
                fail($sformatf("%s returns %016h", label, data));
        end
        expect_status(label, state_mask | bits(ACCESS_REFUSED), state_value);
        $display("[%0.3f ns] %s: STATUS %04h", $realtime, label, last_status[15:0]);
    endtask

    task automatic expect_mapped_refused(input string state, input int space, input int address);
        string label = $sformatf("read of space %0d address %04h %s", space, address, state);
        logic [63:0] data;
        reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED)));
        spi_read(space, address, data);
        if (data !== 64'h0)
            fail($sformatf("%s returns %016h", label, data));
        expect_refused(label);
        $display("[%0.3f ns] %s: refused", $realtime, label);
    endtask

    // MBIST is restarted before each access, because a run is shorter than three SPI transactions.
    task automatic check_unmapped_addresses();
        string armed = "with a scan armed";
        string testing = "during MBIST";
        logic [15:0] armed_mask = bits(HALTED, SCAN_ARMED);
        logic [15:0] testing_mask = bits(HALTED, MBIST_ACTIVE);

        // Scan armed under the running servo
        reg_write(REG_SCAN, 32'd3);
        expect_unmapped(armed, armed_mask, bits(SCAN_ARMED), SPACE_FF, 16'h0C00, 1'b0);
        expect_unmapped(armed, armed_mask, bits(SCAN_ARMED), SPACE_ERR, 16'h0E03, 1'b0);
        expect_unmapped(armed, armed_mask, bits(SCAN_ARMED), SPACE_FF, 16'h1000, 1'b0);
        expect_unmapped(armed, armed_mask, bits(SCAN_ARMED), SPACE_ERR, 16'h8005, 1'b0);
        expect_unmapped(armed, armed_mask, bits(SCAN_ARMED), SPACE_FF, 16'h0C09, 1'b1);
        expect_unmapped(armed, armed_mask, bits(SCAN_ARMED), SPACE_ERR, 16'h2000, 1'b1);
        expect_mapped_refused(armed, SPACE_FF, 16'h0000);

        // Halted with MBIST running
        reg_write(REG_CTRL, 32'h1);
        for (int access = 0; access < 6; access++) begin
            mbist_write(1'b0);
            mbist_write(1'b1);
            case (access)
                0: expect_unmapped(testing, testing_mask, testing_mask, SPACE_COEF0, 16'h0100, 1'b0);
                1: expect_unmapped(testing, testing_mask, testing_mask, SPACE_FF, 16'h0C00, 1'b0);
                2: expect_unmapped(testing, testing_mask, testing_mask, SPACE_COEF0, 16'h8000, 1'b0);
                3: expect_unmapped(testing, testing_mask, testing_mask, SPACE_COEF1, 16'h01FF, 1'b1);
                4: expect_unmapped(testing, testing_mask, testing_mask, SPACE_ERR, 16'h1000, 1'b1);
                default: expect_mapped_refused(testing, SPACE_COEF0, 16'h0000);
            endcase
        end
        mbist_write(1'b0);
    endtask

    // The start bit is updated at the falling tck edge in Update-DR, so MBIST starts while tck is stopped low. The
    // instruction's update at the falling edge in Update-IR is not checked, because the pins show nothing of it
    // before the next rising edge.
    localparam int TCK_STOP_CYCLES = 2000;

    task automatic check_update_at_falling_tck();
        logic unused;
        longint stop_cycle;
        mbist_write(1'b0);
        wait_cycles(20);
        expect_status("before the data scan", bits(HALTED, MBIST_ACTIVE, SCAN_ARMED), bits(HALTED));

        // Shift a 1 into MBIST_CTRL and enter Update-DR
        jtag_move(1'b1);
        jtag_move(1'b0);
        jtag_move(1'b0);
        jtag_cycle(1'b1, 1'b1, unused);
        jtag_move(1'b1);
        stop_cycle = clk_cycles;
        $display("[%0.3f ns] tck stopped low in Update-DR for %0d clk cycles", $realtime, TCK_STOP_CYCLES);

        // Check MBIST while tck is stopped
        wait_cycles(100);
        expect_status("tck stopped low in Update-DR", bits(MBIST_ACTIVE), bits(MBIST_ACTIVE));
        $display("[%0.3f ns] STATUS %04h %0d clk cycles after tck stopped", $realtime, last_status[15:0],
                 clk_cycles - stop_cycle);
        while (clk_cycles < stop_cycle + TCK_STOP_CYCLES)
            @(posedge clk);

        // Resume tck into Run-Test/Idle, then stop MBIST
        jtag_move(1'b0);
        expect_status("tck resumed", bits(MBIST_ACTIVE), bits(MBIST_ACTIVE));
        mbist_write(1'b0);
    endtask

    task automatic check_arm_while_halted();
        logic [31:0] value;

        // Reset, then arm while halted
        pulse_rst_n();
        first_cycle_after_reset();
        expect_register("SCAN after rst_n", REG_SCAN, 32'h7FF, 32'h0);
        reg_write(REG_SCAN, 32'd10);
        reg_read(REG_SCAN, value);
        if (value[10:0] !== 11'h0)
            fail($sformatf("arm while halted: SCAN reads %03h in bits 10:0, expected 000", value[10:0]));
        expect_status("arm while halted", bits(HALTED, SCAN_ARMED, SCAN_RUNNING, SCAN_REFUSED), bits(HALTED));
        if (stat_scan_active !== 1'b0)
            fail("stat_scan_active high after an arm while halted");
        $display("[%0.3f ns] arm while halted: SCAN %08h, STATUS %04h", $realtime, value, last_status[15:0]);
    endtask

    // A read of space 4 address 0BF0 that rst_n cuts in its address, clocked to its end with data on spi_mosi
    localparam logic [63:0] TRACE_PATTERN = 64'h1234_5678_7654_3210;
    localparam logic [103:0] CUT_READ = {8'h40, 16'h0BF0, 16'h0000, 64'hA5A5_A5A5_A5A5_A5A5};
    localparam int CUT_AFTER_RISES = 11;
    localparam int CUT_DELAY_CYCLES = 4;

    task automatic check_cut_transfer();
        logic [63:0] data;
        spi_write(SPACE_FF, 0, TRACE_PATTERN);

        // Drive the pins here, because the SPI driver cannot pause for the reset
        spi_cs_n = 1'b0;
        for (int bit_index = 0; bit_index < 104; bit_index++) begin
            spi_mosi = CUT_READ[103 - bit_index];
            #50.0;
            spi_sclk = 1'b1;
            if (bit_index == CUT_AFTER_RISES - 1) begin
                fork
                    begin
                        wait_cycles(CUT_DELAY_CYCLES);
                        $display("[%0.3f ns] rst_n cuts the read after %0d sclk edges", $realtime, CUT_AFTER_RISES);
                        pulse_rst_n();
                    end
                join_none
            end
            #50.0;
            spi_sclk = 1'b0;
        end
        #50.0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #200.0;

        // Check that the cut read wrote nothing
        spi_read(SPACE_FF, 0, data);
        if (data !== TRACE_PATTERN)
            fail($sformatf("transaction cut by rst_n: feedforward word 0 of axis 0 reads %016h, expected %016h",
                           data, TRACE_PATTERN));
        $display("[%0.3f ns] after the cut transaction: feedforward word 0 of axis 0 reads %016h", $realtime, data);
    endtask

    // Interface rules checked after the link errors
    task automatic run_interface_rules();
        check_halt_abandons_frame();
        check_unmapped_addresses();
        check_update_at_falling_tck();
        check_arm_while_halted();
        check_cut_transfer();
    endtask

    task automatic run_saturation();
        start_servo(1'b0);
        reg_write(REG_SCAN, 32'd4);
        play(0, 11, 1000, 1'b1);
        drain("saturation");
        check_reads(0);
    endtask

    // Recover from rst_n: commit the loaded bank, run, and send frames 0 and 1 from zero states.
    task automatic restart_servo();
        activate_loaded_bank();
        reg_write(REG_CTRL, 32'h0);
        play(0, 1, 1000, 1'b1);
        drain("after reset");
    endtask

    bit jtag_done = 1'b0;

    task automatic run_resets();
        logic [31:0] value;
        logic [15:0] status;
        int started;
        start_servo(1'b0);
        play(0, 3, 1000, 1'b1);
        drain("before the resets");

        // rst_n alone, at points across one sample
        for (int step = 0; step < 10; step++) begin
            frame_gap(1000);
            if (step == 0) begin
                // released while a frame is under way, which the link then ignores
                start_frame(4, 24, 1'b0);
                wait (link_busy && beats_sent == 6);
                pulse_rst_n();
            end else if (step <= 7) begin
                send_frame(4, 24, 1'b0);
                wait_cycles(step - 1);
                pulse_rst_n();
            end else if (step == 8) begin
                send_frame(4, 24, 1'b1);
                wait_for_output("frame before rst_n");
                wait_cycles(3);
                pulse_rst_n();
            end else begin
                pulse_rst_n();
            end
            fork
                begin
                    first_cycle_after_reset();
                    // The short frame of the last step may already be counted.
                    expect_status($sformatf("first access after rst_n, step %0d", step),
                                  RESET_MASK & ~bits(FRAME_DROPPED), RESET_VALUE);
                end
                begin
                    // a short frame from the third ilink_clk edge is received and counted
                    if (step == 9) begin
                        repeat (2) @(posedge ilink_clk);
                        #5.0;
                        send_frame(5, 23, 1'b0, 1'b1);
                    end
                end
            join
            wait (!link_busy);
            expect_register($sformatf("drops after rst_n, step %0d", step), REG_DROP_COUNT, 32'hFFFF,
                            (step == 9) ? 32'd1 : 32'd0);
            restart_servo();
        end

        // trst_n alone, in the middle of a data scan, under running frames
        reg_write(REG_DROP_COUNT, 32'h0);
        started = frames_started;
        play_background(2, 7, 1000, 1'b1);
        wait (frames_started >= started + 2);
        begin
            logic out_bit;
            if (current_ir != IR_IDCODE)
                select_ir(IR_IDCODE);
            jtag_move(1'b1);
            jtag_move(1'b0);
            jtag_move(1'b0);
            repeat (10) jtag_cycle(1'b0, 1'b1, out_bit);
            #20.0;
            trst_n = 1'b0;
            #100.0;
            trst_n = 1'b1;
            current_ir = IR_IDCODE;
            jtag_move(1'b0);
            expect_idcode("first access after trst_n");
        end
        wait_players();
        drain("under trst_n");

        // Link reset alone cuts a frame under way, and the next frame after it is taken.
        fork
            reg_write(REG_COMMAND, 32'h2);
            begin
                wait (spi_active && spi_bits == 86);
                send_frame(8, 24, 1'b0);
            end
        join
        begin
            longint end_cycle = clk_cycles;
            while (clk_cycles < end_cycle + 40)
                @(posedge clk);
        end
        wait (!link_busy);
        send_frame(9, 24, 1'b1);
        play(10, 11, 1000, 1'b1);
        drain("after the link reset");
        expect_register("drops after the link reset", REG_DROP_COUNT, 32'hFFFF, 32'd1);
        expect_status("after the link reset", bits(FRAME_DROPPED, HALTED), bits(FRAME_DROPPED));
        reg_write(REG_STATUS, 32'(bits(FRAME_DROPPED)));

        // All three overlapping: rst_n and trst_n fall while the link reset runs. rst_n is held until the
        // SPI bus has been idle for 200 ns, so that the first access can start in its first clk cycle.
        frame_gap(1000);
        jtag_done = 1'b0;
        fork
            reg_write(REG_COMMAND, 32'h2);
            begin
                wait (spi_active && spi_bits == 84);
                send_frame(6, 24, 1'b0);
            end
            begin
                wait (spi_active && spi_bits == 88);
                #30.0;
                trst_n = 1'b0;
                #20.0;
                rst_n = 1'b0;
                #80.0;
                trst_n = 1'b1;
                current_ir = IR_IDCODE;
                fork
                    begin
                        jtag_move(1'b0);
                        expect_idcode("first access after trst_n with the link reset");
                        jtag_done = 1'b1;
                    end
                join_none
            end
        join
        rst_n = 1'b1;
        fork
            begin
                first_cycle_after_reset();
                expect_status("first access after the overlapping resets", RESET_MASK & ~bits(FRAME_DROPPED),
                              RESET_VALUE);
            end
            begin
                repeat (2) @(posedge ilink_clk);
                #5.0;
                send_frame(5, 23, 1'b0, 1'b1);
            end
        join
        wait (jtag_done);
        expect_register("drops after the overlapping resets", REG_DROP_COUNT, 32'hFFFF, 32'd1);
        restart_servo();
        play(2, 2, 1000, 1'b1);
        drain("after the overlapping resets");

        // trst_n and rst_n together at their minimum length under an output frame, then a link reset as the
        // first SPI access
        frame_gap(1000);
        send_frame(3, 24, 1'b1);
        wait_for_output("frame before the resets");
        wait_cycles(2);
        trst_n = 1'b0;
        #20.0;
        rst_n = 1'b0;
        #80.0;
        trst_n = 1'b1;
        current_ir = IR_IDCODE;
        fork
            begin
                jtag_move(1'b0);
                expect_idcode("first access after trst_n");
            end
            begin
                #20.0;
                rst_n = 1'b1;
                fork
                    begin
                        first_cycle_after_reset();
                        reg_write(REG_COMMAND, 32'h2);
                    end
                    begin
                        repeat (2) @(posedge ilink_clk);
                        #5.0;
                        send_frame(5, 23, 1'b0, 1'b1);
                    end
                join
            end
        join
        wait_cycles(40);
        send_frame(7, 23, 1'b0);
        wait_cycles(100);
        expect_register("drops after both resets and the link reset", REG_DROP_COUNT, 32'hFFFF, 32'd2);
        restart_servo();
        play(2, 2, 1000, 1'b1);
        drain("after both resets");

        // trst_n stops MBIST
        reg_write(REG_CTRL, 32'h1);
        mbist_write(1'b1);
        expect_status("MBIST running", bits(MBIST_ACTIVE), bits(MBIST_ACTIVE));
        wait_cycles(2000);
        trst_n = 1'b0;
        #100.0;
        trst_n = 1'b1;
        current_ir = IR_IDCODE;
        jtag_move(1'b0);
        expect_status("MBIST after trst_n", bits(MBIST_ACTIVE), 16'h0);

        // A start bit already high when rst_n ends starts nothing.
        mbist_write(1'b1);
        expect_status("MBIST running again", bits(MBIST_ACTIVE), bits(MBIST_ACTIVE));
        wait_cycles(1000);
        pulse_rst_n();
        first_cycle_after_reset();
        expect_status("MBIST after rst_n", RESET_MASK, RESET_VALUE);
        wait_cycles(3000);
        expect_status("no MBIST from a high start bit", bits(MBIST_ACTIVE), 16'h0);
        mbist_read(status);
        if (status[14] !== 1'b0)
            fail($sformatf("MBIST status %04h after rst_n", status));

        // A fresh start still runs to the end.
        run_mbist("after the resets");
    endtask

    // Capture configuration: test_mode high and scan_en low run the chip as in operation, with the input link
    // on clk and the TAP in reset. scan_en stays low, because the netlist runs of this bench would shift.
    task automatic run_capture();
        logic [31:0] status;
        logic unused;
        reg_write(REG_CTRL, 32'h1);
        reg_read(REG_STATUS, status);
        loaded_bank = status[COEF_BANK];
        reg_write(REG_DROP_COUNT, 32'h0);

        // Enter test mode in reset and stop ilink_clk
        rst_n = 1'b0;
        wait_cycles(2);
        test_mode = 1'b1;
        ilink_running = 1'b0;
        link_on_clk = 1'b1;
        wait_cycles(4);
        $display("[%0.3f ns] capture configuration", $realtime);

        // Release rst_n: with no synchronizer, olink_clk toggles from the first falling clk edge on, and the link
        // takes a frame that starts at the first rising edge.
        @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        fork
            for (int edge_count = 0; edge_count < 6; edge_count++) begin
                @(negedge clk);
                #0.5;
                if (olink_clk !== 1'(edge_count % 2 == 0))
                    fail($sformatf("olink_clk %b after clk falling edge %0d of test mode", olink_clk, edge_count + 1));
            end
            send_frame(0, 23, 1'b0, 1'b1);
        join
        wait_cycles(20);
        expect_register("short frame at the first edge of test mode", REG_DROP_COUNT, 32'hFFFF, 32'd1);
        expect_status("test mode after rst_n", RESET_MASK & ~bits(FRAME_DROPPED), RESET_VALUE);
        reg_write(REG_STATUS, 32'(bits(FRAME_DROPPED)));

        // The TAP stays in reset, so tdo is never driven.
        jtag_move(1'b1);
        jtag_move(1'b0);
        jtag_move(1'b0);
        for (int step = 0; step < 8; step++) begin
            jtag_cycle(1'b0, 1'b1, unused);
            check_tdo_released("Shift-DR in test mode");
        end
        jtag_move(1'b1);
        jtag_move(1'b1);
        jtag_move(1'b0);
        check_tdo_released("test mode");

        // Frames from zero states, checked against the model beat by beat
        activate_loaded_bank();
        reg_write(REG_CTRL, 32'h0);
        play(0, 5, 1000, 1'b1);
        drain("capture configuration");
        expect_register("frames in test mode", REG_FRAME_COUNT, 32'hFFFFFFFF, 32'd6);
    endtask

    task automatic run_halt_restart();
        run_mbist("start");

        // No output before coefficients are loaded and committed
        play(0, 1, 1000, 1'b0);
        reg_write(REG_CTRL, 32'h0);
        expect_status("unhalt before commit", bits(UNHALT_REFUSED, HALTED, COEF_VALID), bits(UNHALT_REFUSED, HALTED));
        expect_register("halt kept", REG_CTRL, 32'h1, 32'h1);
        play(2, 2, 1000, 1'b0);
        load_block(0);
        play(3, 3, 1000, 1'b0);
        activate_loaded_bank();
        play(4, 4, 1000, 1'b0);
        drain("halted");
        if (outputs_seen != 0)
            fail("output frames before the servo ran");
        reg_write(REG_STATUS, 32'(bits(UNHALT_REFUSED)));
        reg_write(REG_CTRL, 32'h0);
        expect_status("running", bits(UNHALT_REFUSED, HALTED), 16'h0);
        play(0, 5, 1000, 1'b1);
        drain("first run");

        // Halt, fill the state banks, and start again from zero states
        reg_write(REG_CTRL, 32'h1);
        load_block(1);
        expect_status("state writes while halted", bits(ACCESS_REFUSED, HALTED), bits(HALTED));
        play(6, 7, 1000, 1'b0);
        reg_write(REG_CTRL, 32'h0);
        play(0, 5, 1000, 1'b1);
        drain("second run");
        run_capture();
    endtask

    task automatic run_commit_pending();
        int active_bank;
        int inactive_bank;
        logic [63:0] data;
        run_mbist("start");
        load_block(0);
        activate_loaded_bank();
        load_block(1);
        reg_write(REG_CTRL, 32'h0);
        active_bank = 1 - loaded_bank;
        inactive_bank = loaded_bank;

        play_background(0, 7, 8000, 1'b1);
        wait (frames_started >= 3);
        reg_write(REG_COMMAND, 32'h1);
        spi_write(SPACE_COEF0, 64 * inactive_bank + 2, 64'h0000_1111_0000_2222);
        spi_write(SPACE_COEF1, 32 * active_bank + 1, 64'h0000_3333_0000_4444);
        expect_status("commit pending", bits(COMMIT_PENDING, COEF_BANK, ACCESS_REFUSED),
                      bits(COMMIT_PENDING, ACCESS_REFUSED) | (active_bank ? bits(COEF_BANK) : 16'h0));
        if (frames_started != 3)
            fail("commit checks ran past the next frame");

        // After the switch
        wait (frames_started >= 4);
        wait_cycles(200);
        expect_status("switched", bits(COMMIT_PENDING, COEF_BANK), inactive_bank ? bits(COEF_BANK) : 16'h0);
        spi_read(SPACE_COEF0, 64 * inactive_bank + 2, data);
        if (data !== block_word(1, SPACE_COEF0, 2))
            fail($sformatf("refused write changed coefficient word: %016h", data));
        spi_read(SPACE_COEF1, 32 * active_bank + 1, data);
        if (data !== block_word(0, SPACE_COEF1, 1))
            fail($sformatf("refused write changed matrix word: %016h", data));
        reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED)));
        spi_write(SPACE_COEF1, 32 * active_bank + 1, 64'h0000_3333_0000_4444);
        expect_status("write to the new inactive bank", bits(ACCESS_REFUSED), 16'h0);
        spi_write(SPACE_COEF0, 64 * inactive_bank + 2, 64'h0000_1111_0000_2222);
        expect_refused("write to the active bank");
        spi_write(SPACE_COEF1, 64 + 64 * inactive_bank, 64'h1);
        expect_refused("state write while running");
        spi_write(SPACE_COEF0, 150, 64'h0);
        expect_status("tap write without an update", bits(ACCESS_REFUSED), 16'h0);
        wait_players();
        drain("after the switch");
    endtask

    task automatic run_short_scans();
        logic [31:0] value;
        logic [31:0] scan_before;
        logic [63:0] data;
        start_servo(1'b0);
        read_lanes();

        // Refused lengths and a second arm change nothing.
        reg_read(REG_SCAN, scan_before);
        reg_write(REG_SCAN, 32'd0);
        expect_status("length 0", bits(SCAN_REFUSED, SCAN_ARMED), bits(SCAN_REFUSED));
        reg_write(REG_SCAN, 32'd1025);
        expect_register("refused lengths", REG_SCAN, 32'h7FF, scan_before);
        reg_write(REG_STATUS, 32'(bits(SCAN_REFUSED)));
        reg_write(REG_SCAN, 32'd6);
        reg_write(REG_SCAN, 32'd3);
        expect_status("second arm", bits(SCAN_REFUSED, SCAN_ARMED), bits(SCAN_REFUSED, SCAN_ARMED));
        expect_register("armed length", REG_SCAN, 32'h7FF, 32'd6);
        reg_write(REG_STATUS, 32'(bits(SCAN_REFUSED)));

        // Six samples without learning
        play_background(0, 5, 1000, 1'b1);
        wait (frames_started >= 2);
        spi_read(SPACE_FF, 0, data);
        if (data !== 64'h0)
            fail($sformatf("trace read during a scan returns %016h", data));
        expect_refused("trace read during a scan");
        wait_players();
        drain("six samples");
        expect_status("scan ended", bits(SCAN_ARMED, SCAN_RUNNING, UPDATE_DONE, LEARN_BUSY), 16'h0);
        expect_register("scan count", REG_SCAN, 32'h07FF07FF, 32'h00060006);
        play(6, 6, 1000, 1'b1);
        drain("after the scan");
        check_reads(0);

        // Five samples with learning
        reg_write(REG_CTRL, 32'h2);
        reg_write(REG_SCAN, 32'd5);
        play(7, 11, 1000, 1'b1);
        wait_update_end("five-sample scan", 1);
        if (busy_falls != 1)
            fail("no update after the five-sample scan");
        play(12, 13, 1000, 1'b1);
        drain("after the update");
        expect_status("update done", bits(UPDATE_DONE, LEARN_BUSY), bits(UPDATE_DONE));
        if (irq_pulses != 1)
            fail($sformatf("%0d stat_irq pulses, expected one", irq_pulses));
        reg_read(REG_UPDATE_CYCLES, value);
        if (longint'(value) > last_update_cycles + 2 || longint'(value) + 2 < last_update_cycles)
            fail($sformatf("UPDATE_CYCLES %0d, stat_learn_busy high for %0d cycles", value, last_update_cycles));
        check_reads(1);
    endtask

    // Plain writes of one block, without a bank offset
    task automatic write_block(input int block);
        for (int record = 0; record < int'(write_words[0]); record++) begin
            logic [63:0] header = write_words[1 + 2 * record];
            if (int'(header[63:56]) == block)
                spi_write(int'(header[18:16]), int'(header[15:0]), write_words[2 + 2 * record]);
        end
    endtask

    function automatic int block_record(input int block);
        for (int record = 0; record < int'(write_words[0]); record++)
            if (int'(write_words[1 + 2 * record][63:56]) == block)
                return record;
        fail($sformatf("block %0d is not in the case file", block));
        return 0;
    endfunction

    // The frame and the write start from one ilink_clk rising edge, the write up to 20 ns later, so that
    // its last data bit is taken last_bit_ns after the frame's first beat. That bit comes 8,750 ns after
    // spi_cs_n falls, and the frame ends 480 ns after its first beat.
    localparam real SPI_WRITE_NS = 8750.0;
    localparam real FRAME_NS = 480.0;

    task automatic write_against_frame(input string label, input int space, input int address,
                                       input logic [63:0] data, input int index, input real last_bit_ns,
                                       input bit expect_output = 1'b1);
        int first_beat_ns = 20 * int'($ceil((SPI_WRITE_NS - last_bit_ns) / 20.0));
        real delay_ns = real'(first_beat_ns) + last_bit_ns - SPI_WRITE_NS;
        wait (!spi_requested && !frame_requested && !link_busy);
        @(posedge ilink_clk);
        fork
            begin
                #(delay_ns);
                spi_write(space, address, data);
            end
            begin
                #(real'(first_beat_ns) - 15.0);
                start_frame(index, 24, expect_output, 1'b1);
            end
        join
        wait (!frame_requested);
        $display("[%0.3f ns] %s: last data bit %0.1f clk cycles after the first beat, %0.1f after the frame end",
                 $realtime, label, (spi_last_rise_ns - frame_start_ns) / period_ns,
                 (spi_last_rise_ns - frame_start_ns - FRAME_NS) / period_ns);
    endtask

    // The start bit is updated at the falling tck edge in Update-DR, 500 ns after the data scan starts.
    task automatic write_against_mbist(input string label, input int space, input int address,
                                       input logic [63:0] data, input int offset_cycles);
        logic [31:0] unused;
        wait (!spi_requested && !jtag_requested);
        fork
            spi_write(space, address, data);
            begin
                #(SPI_WRITE_NS - 500.0 + real'(offset_cycles) * period_ns);
                dr_scan(1, 32'h1, unused);
            end
        join
        $display("[%0.3f ns] %s: MBIST_CTRL updated %0.1f clk cycles after the last data bit", $realtime, label,
                 (jtag_update_ns - spi_last_rise_ns) / period_ns);
    endtask

    // Sweeps: L rows from L_FIRST cycles after the frame end, trace words from MBIST_FIRST cycles after the
    // last bit, one clk cycle apart
    localparam int L_POINTS = 12;
    localparam int L_FIRST = -3;
    localparam int MBIST_POINTS = 6;
    localparam int MBIST_FIRST = -9;

    function automatic string outcome(input int offset);
        if (last_status[ACCESS_REFUSED])
            return $sformatf(" %0d refused,", offset);
        return $sformatf(" %0d taken,", offset);
    endfunction

    task automatic run_sequencer();
        logic [15:0] status;
        string outcomes;
        start_servo(1'b0);
        read_lanes();

        // Scan armed 20 cycles into frame 2: no feedforward and no record for it, sample 0 from frame 3
        play(0, 1, 1000, 1'b1);
        write_against_frame("arm inside frame 2", SPACE_REGISTERS, REG_SCAN, 64'd4, 2, 20.0 * period_ns);
        drain("frame under the arm");
        expect_register("armed inside a frame", REG_SCAN, 32'h07FF07FF, 32'h00000004);
        expect_status("armed inside a frame", bits(SCAN_ARMED, SCAN_RUNNING, SCAN_REFUSED), bits(SCAN_ARMED));
        play(3, 7, 1000, 1'b1);
        drain("scan after the arm");
        expect_register("scan count", REG_SCAN, 32'h07FF07FF, 32'h00040004);
        check_reads(0);

        // Tap word 138 written six cycles before the last scan frame ends is used by the update.
        reg_write(REG_CTRL, 32'h2);
        reg_write(REG_SCAN, 32'd20);
        play(8, 26, 200, 1'b1);
        write_against_frame("tap word 138", SPACE_COEF0, 138, block_word(2, SPACE_COEF0, 138), 27,
                            FRAME_NS - 6.0 * period_ns);
        wait_update_end("tap word before the update", 1);
        expect_status("tap word before the update", bits(ACCESS_REFUSED, UPDATE_DONE, LEARN_BUSY),
                      bits(UPDATE_DONE));
        reg_write(REG_STATUS, 32'(bits(UPDATE_DONE)));
        play(28, 29, 1000, 1'b1);
        drain("after the update with new taps");
        check_reads(1);

        // Rows of L written around the update start are either used by it or refused.
        outcomes = "";
        for (int point = 0; point < L_POINTS; point++) begin
            int axis = point % 6;
            int address = 160 + 2 * axis;
            int first = 30 + 2 * point;
            int offset = L_FIRST + point;
            string label = $sformatf("L word %0d at %0d cycles after the frame end", address, offset);
            reg_write(REG_SCAN, 32'd2);
            play(first, first, 200, 1'b1);
            write_against_frame(label, SPACE_COEF0, address, block_word(10 + point, SPACE_COEF0, address),
                                first + 1, FRAME_NS + real'(offset) * period_ns);
            wait_update_end(label, 2 + point);
            expect_status(label, bits(UPDATE_DONE, LEARN_BUSY), bits(UPDATE_DONE));
            outcomes = {outcomes, outcome(offset)};
            reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED, UPDATE_DONE)));
            check_reads(last_status[ACCESS_REFUSED] ? 11 + 2 * point : 10 + 2 * point);
            write_block(40 + point);
        end
        $display("[%0.3f ns] L writes by cycles after the frame end:%s", $realtime, outcomes);
        play(30 + 2 * L_POINTS, 30 + 2 * L_POINTS, 1000, 1'b1);
        drain("after the L writes");

        // Error trace writes against the MBIST start: the transaction ends, MBIST passes and the word is zero.
        reg_write(REG_CTRL, 32'h1);
        outcomes = "";
        for (int point = 0; point < MBIST_POINTS; point++) begin
            int record = block_record(80 + point);
            logic [63:0] header = write_words[1 + 2 * record];
            int offset = MBIST_FIRST + point;
            string label = $sformatf("trace word %03h, MBIST start %0d cycles after the last bit", header[15:0],
                                     offset);
            select_ir(IR_MBIST_CTRL);
            write_against_mbist(label, int'(header[18:16]), int'(header[15:0]), write_words[2 + 2 * record],
                                offset);
            check_miso_released();
            expect_register(label, REG_ID, 32'hFFFFFFFF, CHIP_ID);
            expect_status(label, bits(MBIST_ACTIVE, HALTED), bits(MBIST_ACTIVE, HALTED));
            mbist_wait_done(label);
            mbist_write(1'b0);
            mbist_read(status);
            if (status[15:14] !== 2'b00)
                fail($sformatf("%s: MBIST status %04h after the start bit was cleared", label, status));
            expect_status(label, bits(MBIST_ACTIVE, RELOAD_REQUIRED, COEF_VALID), bits(RELOAD_REQUIRED));
            outcomes = {outcomes, outcome(offset)};
            reg_write(REG_STATUS, 32'(bits(ACCESS_REFUSED)));
            check_reads(5);
        end
        $display("[%0.3f ns] trace writes by cycles from the last bit to the MBIST start:%s", $realtime, outcomes);
    endtask

    // Scan shift with random fill on all eight chains. The netlist's chains must pass scan_in to scan_out after
    // their length, and the TAP stays in reset. Views without chains (RTL, synthesized netlist) keep scan_out low.
    localparam int SHIFT_CYCLES = 4800;
    localparam int CHAIN_MOST = 1200;
    localparam int CHAIN_SPREAD = 2;
    localparam real TEST_INPUT_NS = 5.0;
    localparam real SCAN_EN_NS = 30.0;
    localparam real STROBE_NS = 35.0;

    logic [7:0] shift_in [0:SHIFT_CYCLES-1];
    logic [7:0] shift_out [0:SHIFT_CYCLES-1];
    real shift_start_ns = 0.0;
    real shift_end_ns = 0.0;

    // Test clock protocol
    bit test_clock_checked = 1'b0;
    real test_rise_ns = -1.0;

    function automatic bit near(input real value, input real expected);
        return value > expected - 0.001 && value < expected + 0.001;
    endfunction

    always @(posedge clk) begin
        if (test_clock_checked && test_rise_ns >= 0.0 && !near($realtime - test_rise_ns, TEST_PERIOD_NS))
            fail($sformatf("test clock period %0.3f ns", $realtime - test_rise_ns));
        test_rise_ns = $realtime;
    end

    always @(negedge clk)
        if (test_clock_checked && !near($realtime - test_rise_ns, TEST_HIGH_NS))
            fail($sformatf("test clock high for %0.3f ns", $realtime - test_rise_ns));

    always @(scan_en)
        if (test_clock_checked && (clk !== 1'b0 || !near($realtime - test_rise_ns, SCAN_EN_NS)))
            fail($sformatf("scan_en changed %0.3f ns after the test clock rose", $realtime - test_rise_ns));

    always @(test_mode)
        if (test_clock_checked && !near($realtime - test_rise_ns, TEST_INPUT_NS))
            fail($sformatf("test_mode changed %0.3f ns after the test clock rose", $realtime - test_rise_ns));

    function automatic bit chain_repeats(input int chain, input int lag, input bit inverted);
        for (int cycle = CHAIN_MOST; cycle < SHIFT_CYCLES; cycle++)
            if (shift_out[cycle][chain] !== (shift_in[cycle - lag][chain] ^ inverted))
                return 1'b0;
        return 1'b1;
    endfunction

    // Count the cycles in which scan_out matches scan_in at one lag, to show how a chain is broken
    function automatic int chain_matches(input int chain, input int lag, input bit inverted);
        int count = 0;
        for (int cycle = CHAIN_MOST; cycle < SHIFT_CYCLES; cycle++)
            if (shift_out[cycle][chain] === (shift_in[cycle - lag][chain] ^ inverted))
                count++;
        return count;
    endfunction

    function automatic bit chain_low(input int chain);
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
            if (shift_out[cycle][chain] !== 1'b0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic run_shift();
        logic unused;
        int lag [8];
        bit inverted [8];
        int through = 0;
        int low = 0;
        int shortest = CHAIN_MOST;
        int longest = 0;
        string lengths = "";

        // Enter test mode, then shift. The functional pin checks stop here, because in the netlist every output
        // that a scan flop drives now carries fill.
        test_clock_checked = 1'b1;
        ilink_running = 1'b0;
        @(posedge clk);
        #(TEST_INPUT_NS);
        powered = 1'b0;
        test_mode = 1'b1;
        @(posedge clk);
        #(SCAN_EN_NS);
        scan_en = 1'b1;
        $display("[%0.3f ns] shift configuration, %0d cycles of random fill", $realtime, SHIFT_CYCLES);

        // Shift, and walk the TAP into Shift-DR meanwhile
        fork
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
                @(posedge clk);
                if (cycle == CHAIN_MOST)
                    shift_start_ns = $realtime;
                #(TEST_INPUT_NS);
                scan_in = 8'($urandom);
                shift_in[cycle] = scan_in;
                #(STROBE_NS - TEST_INPUT_NS);
                shift_out[cycle] = scan_out;
            end
            begin
                jtag_move(1'b1);
                jtag_move(1'b0);
                jtag_move(1'b0);
                for (int step = 0; step < 8; step++) begin
                    jtag_cycle(1'b0, 1'b1, unused);
                    check_tdo_released("Shift-DR in shift configuration");
                end
                jtag_move(1'b1);
                jtag_move(1'b1);
                jtag_move(1'b0);
            end
        join
        @(posedge clk);
        shift_end_ns = $realtime;

        // Leave shift, then test mode in reset
        #(SCAN_EN_NS);
        scan_en = 1'b0;
        @(posedge clk);
        #(TEST_INPUT_NS);
        test_mode = 1'b0;
        rst_n = 1'b0;
        scan_in = 8'h00;
        wait_cycles(4);
        test_clock_checked = 1'b0;

        // Restore the operating clock, then release rst_n
        @(posedge clk);
        #1.0;
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        ilink_running = 1'b1;
        wait_cycles(16);
        rst_n = 1'b1;
        powered = 1'b1;
        wait_cycles(4);
        expect_register("after shift", REG_ID, 32'hFFFFFFFF, CHIP_ID);
        expect_status("reset after shift", RESET_MASK, RESET_VALUE);

        // Find each chain's length as the lag at which scan_out repeats scan_in
        for (int chain = 0; chain < 8; chain++) begin
            lag[chain] = 0;
            inverted[chain] = 1'b0;
            for (int candidate = 1; candidate <= CHAIN_MOST && lag[chain] == 0; candidate++)
                for (int polarity = 0; polarity < 2 && lag[chain] == 0; polarity++)
                    if (chain_repeats(chain, candidate, 1'(polarity))) begin
                        lag[chain] = candidate;
                        inverted[chain] = 1'(polarity);
                    end
            if (lag[chain] != 0) begin
                through++;
                shortest = lag[chain] < shortest ? lag[chain] : shortest;
                longest = lag[chain] > longest ? lag[chain] : longest;
                lengths = {lengths, $sformatf(" %0d", lag[chain])};
                if (inverted[chain])
                    lengths = {lengths, " inverted"};
            end else if (chain_low(chain)) begin
                low++;
            end else begin
                int best = 0;
                int best_lag = 0;
                for (int candidate = 1; candidate <= CHAIN_MOST; candidate++)
                    for (int polarity = 0; polarity < 2; polarity++)
                        if (chain_matches(chain, candidate, 1'(polarity)) > best) begin
                            best = chain_matches(chain, candidate, 1'(polarity));
                            best_lag = candidate;
                        end
                fail($sformatf("scan_out[%0d] neither repeats scan_in within %0d cycles nor stays low (best lag %0d, %0d of %0d cycles)",
                               chain, CHAIN_MOST, best_lag, best, SHIFT_CYCLES - CHAIN_MOST));
            end
        end

        if (through > 0)
            $display("[%0.3f ns] chain lengths in cycles:%s", $realtime, lengths);

        // A view with chains must have all eight, balanced. The power workload asks for them with +scan_through.
        if (through == 8) begin
            $display("[%0.3f ns] scan_out repeats scan_in on all eight chains", $realtime);
            if (longest - shortest > CHAIN_SPREAD)
                fail($sformatf("chain lengths from %0d to %0d cycles, more than %0d apart", shortest, longest,
                               CHAIN_SPREAD));
        end else if (low == 8 && !$test$plusargs("scan_through")) begin
            $display("[%0.3f ns] scan_out low on all eight pins: this view has no chains", $realtime);
        end else begin
            fail($sformatf("%0d chains repeat scan_in and %0d keep scan_out low, expected all eight alike%s", through,
                           low, $test$plusargs("scan_through") ? " and repeating" : ""));
        end

        $display("FIGURE shift_chains %0d", through);
        $display("FIGURE shift_start_ns %0d", longint'(shift_start_ns));
        $display("FIGURE shift_end_ns %0d", longint'(shift_end_ns));
    endtask

    // Test modes from operation: capture, shift, capture again. Only what the RTL and both netlists share is
    // checked, because shift turns every scan flop of a netlist into a chain stage: the time at which an output
    // changes, and that the output link's divider, at the head of chain 0, changes at all.
    localparam real STAGGER_STEP_NS = 0.56;
    localparam int STATUS_GROUP = 2;
    localparam int OUTPUT_LINK_GROUP = 3;
    localparam int TEST_SHIFT_CYCLES = 64;
    localparam int TEST_CAPTURE_CYCLES = 8;

    bit phase_checked = 1'b0;
    bit staggered = 1'b0;
    int olink_clk_changes = 0;

    function automatic real group_offset(input int group);
        return staggered ? STAGGER_STEP_NS * real'(group) : 0.0;
    endfunction

    function automatic string configuration();
        return staggered ? "shift" : "capture";
    endfunction

    always @(olink_clk) begin
        if (phase_checked) begin
            olink_clk_changes++;
            if (!near($realtime - last_clk_fall, group_offset(OUTPUT_LINK_GROUP)))
                fail($sformatf("olink_clk changed %0.3f ns after the clk falling edge in %s, expected %0.3f ns",
                               $realtime - last_clk_fall, configuration(),
                               group_offset(OUTPUT_LINK_GROUP)));
        end
    end

    always @(olink_valid or olink_data) begin
        if (phase_checked && !near($realtime - last_clk_rise, group_offset(OUTPUT_LINK_GROUP)))
            fail($sformatf("olink_valid or olink_data changed %0.3f ns after the clk rising edge in %s, expected %0.3f ns",
                           $realtime - last_clk_rise, configuration(),
                           group_offset(OUTPUT_LINK_GROUP)));
    end

    always @(stat_irq or stat_fault or stat_learn_busy or stat_scan_active) begin
        if (phase_checked && !near($realtime - last_clk_rise, group_offset(STATUS_GROUP)))
            fail($sformatf("a status pin changed %0.3f ns after the clk rising edge in %s, expected %0.3f ns",
                           $realtime - last_clk_rise, configuration(), group_offset(STATUS_GROUP)));
    end

    task automatic run_test_modes();
        logic unused;
        if (!$test$plusargs("stagger_delays"))
            fail("the test modes need +stagger_delays, which gives the stagger line its delay");

        // Enter test mode in reset, on the test clock and with ilink_clk stopped
        rst_n = 1'b0;
        wait_cycles(2);
        @(posedge clk);
        #1.0;
        clk_high_ns = TEST_HIGH_NS;
        clk_low_ns = TEST_PERIOD_NS - TEST_HIGH_NS;
        ilink_running = 1'b0;
        @(posedge clk);
        #(TEST_INPUT_NS);
        test_clock_checked = 1'b1;
        test_mode = 1'b1;
        wait_cycles(4);
        #(TEST_INPUT_NS);
        rst_n = 1'b1;
        $display("[%0.3f ns] capture configuration after reset", $realtime);

        // Capture under the pin checks of operation
        wait_cycles(12);
        check_tdo_released("capture configuration");

        // Shift with random fill while the TAP, held in reset, is walked to Shift-DR
        #(TEST_INPUT_NS);
        powered = 1'b0;
        @(posedge clk);
        #(SCAN_EN_NS);
        scan_en = 1'b1;
        staggered = 1'b1;
        phase_checked = 1'b1;
        olink_clk_changes = 0;
        $display("[%0.3f ns] shift configuration, %0d cycles", $realtime, TEST_SHIFT_CYCLES);
        fork
            for (int cycle = 0; cycle < TEST_SHIFT_CYCLES; cycle++) begin
                @(posedge clk);
                #(TEST_INPUT_NS);
                scan_in = 8'($urandom);
            end
            begin
                jtag_move(1'b1);
                jtag_move(1'b0);
                jtag_move(1'b0);
                for (int step = 0; step < 8; step++) begin
                    jtag_cycle(1'b0, 1'b1, unused);
                    check_tdo_released("Shift-DR in shift configuration");
                end
                jtag_move(1'b1);
                jtag_move(1'b1);
                jtag_move(1'b0);
            end
        join
        #(SCAN_EN_NS - TEST_INPUT_NS);
        scan_en = 1'b0;
        staggered = 1'b0;
        if (olink_clk_changes == 0)
            fail($sformatf("olink_clk never changed in %0d shift cycles", TEST_SHIFT_CYCLES));
        else
            $display("[%0.3f ns] olink_clk changed %0d times in shift, each %0.2f ns after a clk falling edge",
                     $realtime, olink_clk_changes, STAGGER_STEP_NS * real'(OUTPUT_LINK_GROUP));

        // Capture again: the divider toggles at every clk falling edge
        olink_clk_changes = 0;
        repeat (TEST_CAPTURE_CYCLES) @(negedge clk);
        #1.0;
        if (olink_clk_changes != TEST_CAPTURE_CYCLES)
            fail($sformatf("olink_clk changed %0d times in %0d capture cycles after shift", olink_clk_changes,
                           TEST_CAPTURE_CYCLES));

        // Leave test mode in reset and restore the operating clock
        @(posedge clk);
        #(TEST_INPUT_NS);
        phase_checked = 1'b0;
        test_mode = 1'b0;
        rst_n = 1'b0;
        scan_in = 8'h00;
        wait_cycles(4);
        test_clock_checked = 1'b0;
        @(posedge clk);
        #1.0;
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        ilink_running = 1'b1;
        wait_cycles(16);
        rst_n = 1'b1;
        powered = 1'b1;
        wait_cycles(4);

        // SPI and the TAP work again, from their reset state
        expect_register("after the test modes", REG_ID, 32'hFFFFFFFF, CHIP_ID);
        expect_status("reset after the test modes", RESET_MASK, RESET_VALUE);
        current_ir = IR_IDCODE;
        jtag_move(1'b0);
        expect_idcode("after the test modes");
        check_tdo_released("Run-Test/Idle after the test modes");
    endtask

    // Test sequence
    function automatic bit known_run(input string name);
        return name == "workload" || name == "test_access" || name == "mbist" || name == "drop_scan" || name == "coef_switch" ||
               name == "link_errors" || name == "saturation" || name == "resets" || name == "halt_restart" ||
               name == "commit_pending" || name == "short_scans" || name == "sequencer" || name == "shift";
    endfunction
    bit run_done = 1'b0;
    bit run_started = 1'b0;
    bit run_known = 1'b0;

    initial begin
        wait (configured);
        $display("[%0.3f ns] run %s, clk period %0.3f ns", $realtime, test_name, clk_low_ns + clk_high_ns);
        run_known = known_run(test_name);
        if (!run_known)
            fail($sformatf("no run named %s", test_name));
        if (test_name != "test_access" && test_name != "shift")
            load_case();
        power_on();
        run_started = 1'b1;
        wait (run_done || !run_known);
        wait_cycles(100);
        $display("[%0.3f ns] run %s ends: %0d output frames, worst latency %0d cycles", $realtime, test_name,
                 outputs_seen, latency_worst);
        finished = 1'b1;
        $finish;
    end

    // Each run has a process of its own, which keeps the generated code of any one process small.
    initial begin wait (run_started); if (test_name == "workload") begin run_workload(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "test_access") begin run_jtag(); run_test_modes(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "mbist") begin run_mbist_refusal(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "drop_scan") begin run_drop_scan(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "coef_switch") begin run_coef_switch(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "link_errors") begin run_link_errors(); run_interface_rules(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "saturation") begin run_saturation(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "resets") begin run_resets(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "halt_restart") begin run_halt_restart(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "commit_pending") begin run_commit_pending(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "short_scans") begin run_short_scans(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "sequencer") begin run_sequencer(); run_done = 1'b1; end end
    initial begin wait (run_started); if (test_name == "shift") begin run_shift(); run_done = 1'b1; end end

endmodule
