// Control and status registers unit test

`timescale 1ns/1ps

module ctrl_regs_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.1665 clk = !clk;

    reg         host_valid = 1'b0;
    reg         host_write = 1'b0;
    reg  [2:0]  host_space = 3'd0;
    reg  [15:0] host_addr = 16'd0;
    reg  [63:0] host_wdata = 64'd0;
    wire        host_rvalid;
    wire [63:0] host_rdata;

    wire        mem_req;
    wire        mem_write;
    wire [2:0]  mem_space;
    wire [2:0]  mem_axis;
    wire [8:0]  mem_addr;
    wire [63:0] mem_wdata;
    reg         mem_ack = 1'b0;
    reg  [63:0] mem_rdata = 64'd0;

    wire        halt;
    wire        learn_en;
    wire        commit;
    wire        link_reset;
    wire        scan_arm;
    wire [10:0] scan_length;
    wire        stat_irq;
    wire        stat_fault;
    wire        stat_learn_busy;
    wire        stat_scan_active;

    reg         coef_bank = 1'b0;
    reg         state_bank = 1'b0;
    reg         commit_pending = 1'b0;
    reg         scan_armed = 1'b0;
    reg         scan_running = 1'b0;
    reg         learn_busy = 1'b0;
    reg  [10:0] scan_count = 11'd0;
    reg         update_done = 1'b0;
    reg         scan_aborted = 1'b0;
    reg         frame_drop = 1'b0;
    reg         frame_done = 1'b0;
    reg         mbist_active = 1'b0;
    reg         mbist_finished = 1'b0;

    ctrl_regs dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .host_valid       (host_valid),
        .host_write       (host_write),
        .host_space       (host_space),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_rvalid      (host_rvalid),
        .host_rdata       (host_rdata),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_space        (mem_space),
        .mem_axis         (mem_axis),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_ack          (mem_ack),
        .mem_rdata        (mem_rdata),
        .halt             (halt),
        .learn_en         (learn_en),
        .commit           (commit),
        .link_reset       (link_reset),
        .scan_arm         (scan_arm),
        .scan_length      (scan_length),
        .stat_irq         (stat_irq),
        .stat_fault       (stat_fault),
        .stat_learn_busy  (stat_learn_busy),
        .stat_scan_active (stat_scan_active),
        .coef_bank        (coef_bank),
        .state_bank       (state_bank),
        .commit_pending   (commit_pending),
        .scan_armed       (scan_armed),
        .scan_running     (scan_running),
        .learn_busy       (learn_busy),
        .scan_count       (scan_count),
        .update_done      (update_done),
        .scan_aborted     (scan_aborted),
        .frame_drop       (frame_drop),
        .frame_done       (frame_done),
        .mbist_active     (mbist_active),
        .mbist_finished   (mbist_finished)
    );

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL at %0.1f ns: %s", $realtime, message);
        end
    endtask

    // memory model with a random answer time, as trace_seq under servo bursts
    reg  [63:0] memory [bit [14:0]];
    integer     memory_requests = 0;
    reg  [14:0] last_key;

    function automatic [14:0] key(input [2:0] space, input [2:0] axis, input [8:0] addr);
        key = {space, axis, addr};
    endfunction

    initial begin
        forever begin
            @(posedge clk);
            if (mem_req) begin
                repeat ($urandom_range(100)) @(posedge clk);
                #0.5;
                last_key = key(mem_space, mem_axis, mem_addr);
                memory_requests++;
                if (mem_write) begin
                    memory[last_key] = mem_wdata;
                    mem_rdata = 64'hDEAD_DEAD_DEAD_DEAD;
                end else begin
                    mem_rdata = memory.exists(last_key) ? memory[last_key] : {49'h1_2345_6789_ABCD, last_key};
                end
                mem_ack = 1'b1;
                @(posedge clk);
                #0.5;
                mem_ack = 1'b0;
                mem_rdata = 64'hDEAD_DEAD_DEAD_DEAD;
            end
        end
    end

    // host accesses
    reg [63:0] read_data;

    task automatic access(input bit write, input [2:0] space, input [15:0] addr, input [63:0] wdata);
        integer timeout;
        @(posedge clk);
        #0.5;
        host_valid = 1'b1;
        host_write = write;
        host_space = space;
        host_addr = addr;
        host_wdata = wdata;
        @(posedge clk);
        #0.5;
        host_valid = 1'b0;
        read_data = 64'hFFFF_FFFF_FFFF_FFFF;
        timeout = 0;
        if (!write) begin
            while (!host_rvalid && timeout < 200) begin
                @(negedge clk);
                timeout++;
            end
            read_data = host_rdata;
            check(timeout < 200, "read answered");
        end
        while (mem_req) @(negedge clk);
        // the request fields change only with the next request
        host_write = 1'($urandom);
        host_space = 3'($urandom);
        host_addr = 16'($urandom);
        // the write data must stay put until the memory has taken it
        host_wdata = {$urandom, $urandom};
        repeat (2) @(negedge clk);
    endtask

    task automatic write_register(input [15:0] number, input [31:0] value);
        access(1'b1, 3'd0, number, {32'hFFFF_FFFF, value});
    endtask

    task automatic read_register(input [15:0] number);
        access(1'b0, 3'd0, number, 64'd0);
    endtask

    task automatic expect_register(input [15:0] number, input [31:0] value, input string name);
        read_register(number);
        check(read_data == {32'd0, value}, $sformatf("%s reads %h, expected %h", name, read_data, value));
    endtask

    // pulse counters
    integer commits = 0;
    integer arms = 0;
    integer link_reset_cycles = 0;
    integer irq_cycles = 0;

    always @(posedge clk) begin
        if (commit) commits++;
        if (scan_arm) arms++;
        if (link_reset) link_reset_cycles++;
        if (stat_irq) irq_cycles++;
    end

    task automatic pulse(ref reg signal);
        @(posedge clk);
        #0.5;
        signal = 1'b1;
        @(posedge clk);
        #0.5;
        signal = 1'b0;
    endtask

    // memory access with its expected outcome
    integer requests_before;
    reg     refused_before;

    task automatic memory_case(input bit write, input [2:0] space, input [15:0] addr, input bit allowed,
                               input bit refused, input string name);
        reg [63:0] value;
        write_register(5, 32'h0000_0800);
        requests_before = memory_requests;
        value = {$urandom, $urandom};
        access(write, space, addr, value);
        check((memory_requests - requests_before) == (allowed ? 1 : 0),
              $sformatf("%s: %0d memory requests", name, memory_requests - requests_before));
        if (allowed) begin
            if (space >= 3'd3) begin
                check(last_key == key(space, addr[11:9], addr[8:0]), $sformatf("%s: trace address", name));
            end else begin
                check(last_key == key(space, 3'd0, {1'b0, addr[7:0]}), $sformatf("%s: coefficient address", name));
            end
            if (write) begin
                check(memory[last_key] == value, $sformatf("%s: write data", name));
            end
        end else if (!write) begin
            check(read_data == 64'd0, $sformatf("%s: reads zero", name));
        end
        read_register(5);
        check(read_data[11] == refused, $sformatf("%s: access_refused %0d", name, read_data[11]));
    endtask

    integer start;

    initial begin
        $display("ctrl_regs_tb: reset");
        #40;
        check(halt && !learn_en && !commit && !link_reset && !scan_arm && !stat_irq && !stat_fault, "outputs in reset");
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;

        $display("ctrl_regs_tb: register values after reset");
        expect_register(0, 32'h4D574C43, "ID");
        expect_register(1, 32'd6, "CONFIG");
        expect_register(2, 32'd1, "CTRL");
        expect_register(3, 32'd0, "COMMAND");
        expect_register(4, 32'd0, "SCAN");
        expect_register(5, 32'h0000_0001, "STATUS");
        expect_register(6, 32'd0, "DROP_COUNT");
        expect_register(7, 32'd0, "FRAME_COUNT");
        expect_register(8, 32'd0, "UPDATE_CYCLES");
        expect_register(9, 32'd0, "register 9");
        expect_register(16'h8000, 32'd0, "register 0x8000");
        access(1'b0, 3'd6, 16'd0, 64'd0);
        check(read_data == 64'd0, "space 6 reads zero");

        $display("ctrl_regs_tb: halt needs a commit first");
        write_register(2, 32'd2);
        check(halt && learn_en, "halt kept, learn_en written");
        expect_register(5, 32'h0000_4001, "STATUS after a refused unhalt");
        write_register(5, 32'h0000_4000);
        expect_register(5, 32'h0000_0001, "STATUS after clearing unhalt_refused");
        write_register(3, 32'd1);
        check(commits == 1, "commit pulse");
        expect_register(5, 32'h0000_0003, "STATUS with coef_valid");
        write_register(2, 32'd0);
        check(!halt && !learn_en, "halt released after a commit");
        expect_register(2, 32'd0, "CTRL");
        expect_register(5, 32'h0000_0002, "STATUS running");
        write_register(2, 32'd1);
        check(halt, "halt set again");

        $display("ctrl_regs_tb: commit while one is pending");
        commit_pending = 1'b1;
        write_register(3, 32'd1);
        check(commits == 1, "no commit while one is pending");
        commit_pending = 1'b0;

        $display("ctrl_regs_tb: link reset length");
        write_register(3, 32'd2);
        repeat (30) @(posedge clk);
        check(link_reset_cycles == 24, $sformatf("link_reset high %0d cycles", link_reset_cycles));
        check(commits == 1, "no commit with a link reset");
        expect_register(3, 32'd0, "COMMAND");

        $display("ctrl_regs_tb: scan arm rules");
        foreach (bad_lengths[i]) begin
            write_register(4, bad_lengths[i]);
            check(arms == 0, $sformatf("length %0d not armed", bad_lengths[i]));
            expect_register(5, 32'h0000_0403, $sformatf("scan_refused after length %0d", bad_lengths[i]));
            write_register(5, 32'h0000_0400);
        end
        write_register(2, 32'd0);
        check(!halt, "servo running for the arms");
        write_register(4, 32'hFFFF_F800 | 32'd1024);
        check(arms == 1 && scan_length == 11'd1024, "length 1024 armed");
        scan_armed = 1'b1;
        write_register(4, 32'd5);
        check(arms == 1 && scan_length == 11'd1024, "no arm while armed");
        scan_armed = 1'b0;
        scan_running = 1'b1;
        write_register(4, 32'd5);
        scan_running = 1'b0;
        learn_busy = 1'b1;
        write_register(4, 32'd5);
        learn_busy = 1'b0;
        check(arms == 1, "no arm while running or updating");
        expect_register(5, 32'h0000_0402, "scan_refused while running");
        write_register(5, 32'h0000_0400);
        write_register(4, 32'd1);
        check(arms == 2 && scan_length == 11'd1, "length 1 armed");
        scan_count = 11'd1023;
        expect_register(4, {5'd0, 11'd1023, 5'd0, 11'd1}, "SCAN");
        scan_count = 11'd0;

        $display("ctrl_regs_tb: an arm while halted is ignored");
        write_register(2, 32'd1);
        write_register(4, 32'd300);
        check(arms == 2, "no scan_arm pulse while halted");
        check(scan_length == 11'd1, "scan_length kept while halted");
        expect_register(4, 32'd1, "SCAN keeps the last length armed");
        expect_register(5, 32'h0000_0003, "no scan_refused for an arm while halted");
        learn_busy = 1'b1;
        write_register(4, 32'd300);
        learn_busy = 1'b0;
        check(arms == 2 && scan_length == 11'd1, "no arm while halted and updating");
        expect_register(5, 32'h0000_0403, "scan_refused for an arm while halted and updating");
        write_register(5, 32'h0000_0400);

        $display("ctrl_regs_tb: sticky bits");
        pulse(frame_drop);
        pulse(scan_aborted);
        pulse(update_done);
        pulse(mbist_finished);
        expect_register(5, 32'h0000_3301, "sticky bits set, coef_valid cleared");
        check(stat_fault, "stat_fault follows frame_dropped");
        write_register(5, 32'h0000_FFFF);
        expect_register(5, 32'h0000_2001, "reload_required is not cleared by a write");
        check(!stat_fault, "stat_fault cleared");
        write_register(3, 32'd1);
        expect_register(5, 32'h0000_0003, "commit clears reload_required");
        // a set in the cycle of the clear wins
        fork
            write_register(5, 32'h0000_1100);
            begin
                @(posedge clk);
                #0.5;
                frame_drop = 1'b1;
                update_done = 1'b1;
                @(posedge clk);
                #0.5;
                frame_drop = 1'b0;
                update_done = 1'b0;
            end
        join
        expect_register(5, 32'h0000_1103, "set wins over clear");
        write_register(5, 32'h0000_1100);

        $display("ctrl_regs_tb: live status bits");
        coef_bank = 1'b1;
        state_bank = 1'b1;
        commit_pending = 1'b1;
        scan_armed = 1'b1;
        scan_running = 1'b1;
        learn_busy = 1'b1;
        mbist_active = 1'b1;
        expect_register(5, 32'h0000_80FF, "live bits");
        check(stat_learn_busy && stat_scan_active, "status pins high");
        // the status pins move on every other edge, so allow three
        scan_armed = 1'b0;
        learn_busy = 1'b0;
        repeat (3) @(posedge clk);
        check(!stat_learn_busy && stat_scan_active, "stat_scan_active from scan_running");
        scan_running = 1'b0;
        scan_armed = 1'b1;
        repeat (3) @(posedge clk);
        check(stat_scan_active, "stat_scan_active from scan_armed");
        coef_bank = 1'b0;
        state_bank = 1'b0;
        commit_pending = 1'b0;
        scan_armed = 1'b0;
        mbist_active = 1'b0;
        repeat (3) @(posedge clk);
        check(!stat_scan_active, "stat_scan_active low");

        $display("ctrl_regs_tb: counters");
        for (int frame = 0; frame < 5; frame++) pulse(frame_done);
        expect_register(7, 32'd5, "FRAME_COUNT");
        write_register(7, 32'd0);
        expect_register(7, 32'd5, "FRAME_COUNT is read only");
        expect_register(6, 32'd2, "DROP_COUNT after two drops");
        @(posedge clk);
        #0.5;
        frame_drop = 1'b1;
        repeat (70000) @(posedge clk);
        #0.5;
        frame_drop = 1'b0;
        expect_register(6, 32'd65535, "DROP_COUNT saturates");
        fork
            write_register(6, 32'd0);
            pulse(frame_drop);
        join
        expect_register(6, 32'd1, "a drop in the cycle of the clear counts");
        write_register(6, 32'd0);
        expect_register(6, 32'd0, "DROP_COUNT cleared");
        write_register(5, 32'h0000_0100);

        $display("ctrl_regs_tb: update cycles and interrupt");
        irq_cycles = 0;
        @(posedge clk);
        #0.5;
        learn_busy = 1'b1;
        repeat (1234) @(posedge clk);
        #0.5;
        learn_busy = 1'b0;
        update_done = 1'b1;
        @(posedge clk);
        #0.5;
        update_done = 1'b0;
        repeat (20) @(posedge clk);
        check(irq_cycles == 12, $sformatf("stat_irq high %0d cycles", irq_cycles));
        expect_register(8, 32'd1234, "UPDATE_CYCLES");
        expect_register(5, 32'h0000_1003, "update_done");
        write_register(5, 32'h0000_1000);

        $display("ctrl_regs_tb: memory requests");
        // bank 0 active and halted, coefficients of bank 1 may be written
        memory_case(1, 3'd1, 16'd0, 0, 1, "filter word 0, active bank");
        memory_case(1, 3'd1, 16'd38, 0, 1, "filter word 38, active bank");
        memory_case(1, 3'd1, 16'd39, 1, 0, "coef0 word 39");
        memory_case(1, 3'd1, 16'd64, 1, 0, "filter word 64, inactive bank");
        memory_case(1, 3'd1, 16'd102, 1, 0, "filter word 102, inactive bank");
        memory_case(1, 3'd2, 16'd17, 0, 1, "matrix word 17, active bank");
        memory_case(1, 3'd2, 16'd18, 1, 0, "coef1 word 18");
        memory_case(1, 3'd2, 16'd32, 1, 0, "matrix word 32, inactive bank");
        memory_case(0, 3'd1, 16'd5, 1, 0, "read of the active bank");
        memory_case(0, 3'd2, 16'd32, 1, 0, "read back of matrix word 32");
        coef_bank = 1'b1;
        memory_case(1, 3'd1, 16'd70, 0, 1, "filter word 70, active bank 1");
        memory_case(1, 3'd1, 16'd10, 1, 0, "filter word 10, inactive bank 0");
        memory_case(1, 3'd2, 16'd49, 0, 1, "matrix word 49, active bank 1");
        memory_case(1, 3'd2, 16'd50, 1, 0, "coef1 word 50");
        commit_pending = 1'b1;
        memory_case(1, 3'd1, 16'd10, 0, 1, "filter word 10 while a commit is pending");
        memory_case(1, 3'd2, 16'd0, 0, 1, "matrix word 0 while a commit is pending");
        memory_case(1, 3'd1, 16'd130, 1, 0, "taps while a commit is pending");
        commit_pending = 1'b0;
        coef_bank = 1'b0;
        learn_busy = 1'b1;
        memory_case(1, 3'd1, 16'd128, 0, 1, "tap word 128 during an update");
        memory_case(1, 3'd1, 16'd148, 0, 1, "tap word 148 during an update");
        memory_case(1, 3'd1, 16'd149, 1, 0, "coef0 word 149 during an update");
        memory_case(1, 3'd1, 16'd160, 0, 1, "L word 160 during an update");
        memory_case(1, 3'd1, 16'd171, 0, 1, "L word 171 during an update");
        memory_case(1, 3'd1, 16'd172, 1, 0, "coef0 word 172 during an update");
        memory_case(0, 3'd1, 16'd130, 1, 0, "tap read during an update");
        memory_case(0, 3'd4, 16'd3, 0, 1, "trace read during an update");
        learn_busy = 1'b0;
        memory_case(1, 3'd1, 16'd148, 1, 0, "tap word 148");
        memory_case(1, 3'd2, 16'd64, 1, 0, "state word 64 while halted");
        memory_case(1, 3'd2, 16'd151, 1, 0, "state word 151 while halted");
        write_register(2, 32'd0);
        check(!halt, "servo running");
        memory_case(1, 3'd2, 16'd64, 0, 1, "state word 64 while running");
        memory_case(1, 3'd2, 16'd87, 0, 1, "state word 87 while running");
        memory_case(1, 3'd2, 16'd88, 1, 0, "coef1 word 88 while running");
        memory_case(1, 3'd2, 16'd128, 0, 1, "state word 128 while running");
        memory_case(1, 3'd2, 16'd151, 0, 1, "state word 151 while running");
        memory_case(1, 3'd2, 16'd152, 1, 0, "coef1 word 152 while running");
        memory_case(0, 3'd2, 16'd64, 1, 0, "state read while running");
        write_register(2, 32'd1);
        memory_case(1, 3'd3, 16'h0BFF, 1, 0, "ff trace axis 5 word 511");
        memory_case(0, 3'd3, 16'h0BFF, 1, 0, "ff trace read back");
        memory_case(1, 3'd4, 16'h0201, 1, 0, "error trace axis 1 word 1");
        memory_case(0, 3'd4, 16'h0C00, 0, 0, "trace axis 6 is out of range");
        memory_case(0, 3'd3, 16'h1000, 0, 0, "trace address 0x1000 is out of range");
        memory_case(1, 3'd1, 16'h0100, 0, 0, "coef0 word 256 is out of range");
        scan_armed = 1'b1;
        memory_case(0, 3'd3, 16'd0, 0, 1, "trace read while a scan is armed");
        scan_armed = 1'b0;
        scan_running = 1'b1;
        memory_case(1, 3'd4, 16'd0, 0, 1, "trace write while a scan runs");
        scan_running = 1'b0;
        mbist_active = 1'b1;
        memory_case(0, 3'd1, 16'd200, 0, 1, "coef0 read during MBIST");
        memory_case(1, 3'd2, 16'd200, 0, 1, "coef1 write during MBIST");
        memory_case(0, 3'd3, 16'd200, 0, 1, "trace read during MBIST");
        expect_register(0, 32'h4D574C43, "ID during MBIST");
        mbist_active = 1'b0;

        $display("ctrl_regs_tb: unmapped addresses are never refused");
        mbist_active = 1'b1;
        memory_case(0, 3'd1, 16'h0100, 0, 0, "coef0 word 256 read during MBIST");
        memory_case(1, 3'd2, 16'h8000, 0, 0, "coef1 address 0x8000 write during MBIST");
        memory_case(0, 3'd4, 16'h0E00, 0, 0, "trace axis 7 read during MBIST");
        mbist_active = 1'b0;
        scan_armed = 1'b1;
        memory_case(0, 3'd3, 16'h0C00, 0, 0, "trace axis 6 read while a scan is armed");
        scan_armed = 1'b0;
        scan_running = 1'b1;
        memory_case(1, 3'd4, 16'h1000, 0, 0, "trace address 0x1000 write while a scan runs");
        scan_running = 1'b0;
        learn_busy = 1'b1;
        memory_case(1, 3'd3, 16'hF1FF, 0, 0, "trace address 0xF1FF write during an update");
        learn_busy = 1'b0;

        $display("ctrl_regs_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    int bad_lengths[4] = '{0, 1025, 2047, 32'hFFFF_F800};

    initial begin
        #20ms;
        $display("ctrl_regs_tb: watchdog expired");
        $display("ctrl_regs_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
