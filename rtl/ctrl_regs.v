// Control and status registers

module ctrl_regs #(
    parameter LANES = 6
) (
    input             clk,
    input             rst_n,

    input             host_valid,
    input             host_write,
    input      [2:0]  host_space,
    input      [15:0] host_addr,
    input      [63:0] host_wdata,
    output            host_rvalid,
    output     [63:0] host_rdata,

    output reg        mem_req,
    output reg        mem_write,
    output reg [2:0]  mem_space,
    output reg [2:0]  mem_axis,
    output reg [8:0]  mem_addr,
    output     [63:0] mem_wdata,
    input             mem_ack,
    input      [63:0] mem_rdata,

    output reg        halt,
    output reg        learn_en,
    output reg        commit,
    output reg        link_reset,
    output reg        scan_arm,
    output reg [10:0] scan_length,
    output reg        stat_irq,
    output reg        stat_fault,
    output reg        stat_learn_busy,
    output reg        stat_scan_active,

    input             coef_bank,
    input             state_bank,
    input             commit_pending,
    input             scan_armed,
    input             scan_running,
    input             learn_busy,
    input      [10:0] scan_count,
    input             update_done,
    input             scan_aborted,
    input             frame_drop,
    input             frame_done,
    input             mbist_active,
    input             mbist_finished
);

    localparam [31:0] ID_VALUE = 32'h4D574C43;
    localparam [7:0]  LANE_COUNT = LANES;

    // decode the request
    wire        idle = !mem_req;
    wire        request = host_valid && idle;
    wire        register_write = request && host_write && host_space == 3'd0;
    wire [15:0] write_word = host_wdata[15:0];
    wire [7:0]  word = host_addr[7:0];

    wire is_coef0 = host_space == 3'd1;
    wire is_coef1 = host_space == 3'd2;
    wire is_trace = host_space == 3'd3 || host_space == 3'd4;
    wire is_memory = is_coef0 || is_coef1 || is_trace;
    wire in_range = is_trace ? (host_addr[15:12] == 4'd0 && host_addr[11:9] < 3'd6) : host_addr[15:8] == 8'd0;

    // find the regions of u_coef0 and u_coef1
    wire filter_region = is_coef0 && !word[7] && word[5:0] <= 6'd38;
    wire matrix_region = is_coef1 && word[7:6] == 2'b00 && word[4:0] <= 5'd17;
    wire region_bank = is_coef0 ? word[6] : word[5];
    wire taps_region = is_coef0 && ((word[7:5] == 3'b100 && word[4:0] <= 5'd20) || (word[7:5] == 3'b101 && word[4:0] <= 5'd11));
    wire state_region = is_coef1 && (word[7:6] == 2'b01 || word[7:6] == 2'b10) && word[5:0] <= 6'd23;

    // apply the refusal rules
    wire coef_refused = (filter_region || matrix_region) && (region_bank == coef_bank || commit_pending);
    wire taps_refused = taps_region && learn_busy;
    wire state_refused = state_region && !halt;
    wire write_refused = host_write && in_range && (coef_refused || taps_refused || state_refused);
    wire trace_refused = is_trace && (scan_armed || scan_running || learn_busy);
    wire refused = is_memory && in_range && (mbist_active || trace_refused || write_refused);
    wire access_refused_set = request && refused;
    wire memory_access = request && is_memory && in_range && !refused;

    // hold a memory request until acknowledged
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_req <= 1'b0;
            mem_write <= 1'b0;
            mem_space <= 3'd0;
            mem_axis <= 3'd0;
            mem_addr <= 9'd0;
        end else if (memory_access) begin
            mem_req <= 1'b1;
            mem_write <= host_write;
            mem_space <= host_space;
            mem_axis <= is_trace ? host_addr[11:9] : 3'd0;
            mem_addr <= is_trace ? host_addr[8:0] : {1'b0, word};
        end else if (mem_ack) begin
            mem_req <= 1'b0;
        end
    end

    assign mem_wdata = host_wdata;

    // write CTRL
    reg coef_valid;
    wire ctrl_write = register_write && host_addr == 16'd2;
    wire unhalt_blocked = !coef_valid || mbist_active;
    wire unhalt_refused_set = ctrl_write && !write_word[0] && unhalt_blocked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halt <= 1'b1;
            learn_en <= 1'b0;
        end else if (ctrl_write) begin
            halt <= write_word[0] || unhalt_blocked;
            learn_en <= write_word[1];
        end
    end

    // take a commit
    wire command_write = register_write && host_addr == 16'd3;
    wire commit_accepted = command_write && write_word[0] && !commit_pending;
    reg  [4:0] link_reset_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
            coef_valid <= 1'b0;
        end else begin
            commit <= commit_accepted;
            if (mbist_finished) begin
                coef_valid <= 1'b0;
            end else if (commit_accepted) begin
                coef_valid <= 1'b1;
            end
        end
    end

    // time the link reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset <= 1'b0;
            link_reset_count <= 5'd0;
        end else if (command_write && write_word[1]) begin
            link_reset <= 1'b1;
            link_reset_count <= 5'd0;
        end else if (link_reset) begin
            link_reset <= link_reset_count != 5'd23;
            link_reset_count <= link_reset_count + 5'd1;
        end
    end

    // arm a scan
    wire scan_write = register_write && host_addr == 16'd4;
    wire [10:0] length = write_word[10:0];
    wire scan_busy = scan_armed || scan_running || learn_busy;
    wire scan_refused_set = scan_write && (length == 11'd0 || length > 11'd1024 || scan_busy);
    wire scan_taken = scan_write && !scan_refused_set && !halt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_arm <= 1'b0;
            scan_length <= 11'd0;
        end else begin
            scan_arm <= scan_taken;
            if (scan_taken) begin
                scan_length <= length;
            end
        end
    end

    // keep sticky bits, a set wins over a clear
    wire status_write = register_write && host_addr == 16'd5;
    reg frame_dropped;
    reg scan_aborted_flag;
    reg scan_refused;
    reg access_refused;
    reg update_done_flag;
    reg reload_required;
    reg unhalt_refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_dropped <= 1'b0;
            scan_aborted_flag <= 1'b0;
            scan_refused <= 1'b0;
            access_refused <= 1'b0;
            update_done_flag <= 1'b0;
            reload_required <= 1'b0;
            unhalt_refused <= 1'b0;
        end else begin
            frame_dropped <= frame_drop || (frame_dropped && !(status_write && write_word[8]));
            scan_aborted_flag <= scan_aborted || (scan_aborted_flag && !(status_write && write_word[9]));
            scan_refused <= scan_refused_set || (scan_refused && !(status_write && write_word[10]));
            access_refused <= access_refused_set || (access_refused && !(status_write && write_word[11]));
            update_done_flag <= update_done || (update_done_flag && !(status_write && write_word[12]));
            reload_required <= mbist_finished || (reload_required && !commit_accepted);
            unhalt_refused <= unhalt_refused_set || (unhalt_refused && !(status_write && write_word[14]));
        end
    end

    // assemble STATUS
    wire [15:0] status = {state_bank, unhalt_refused, reload_required, update_done_flag, access_refused,
                          scan_refused, scan_aborted_flag, frame_dropped, coef_bank, mbist_active,
                          learn_busy, scan_running, scan_armed, commit_pending, coef_valid, halt};

    // count drops, frames and update cycles
    reg [15:0] drop_count;
    reg [31:0] frame_count;
    reg [31:0] update_cycles;
    reg        learn_busy_last;
    wire       drop_count_clear = register_write && host_addr == 16'd6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
        end else if (drop_count_clear) begin
            drop_count <= {15'd0, frame_drop};
        end else if (frame_drop && drop_count != 16'hFFFF) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 32'd0;
        end else if (frame_done) begin
            frame_count <= frame_count + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_busy_last <= 1'b0;
            update_cycles <= 32'd0;
        end else begin
            learn_busy_last <= learn_busy;
            if (learn_busy && !learn_busy_last) begin
                update_cycles <= 32'd1;
            end else if (learn_busy) begin
                update_cycles <= update_cycles + 32'd1;
            end
        end
    end

    // pulse the interrupt for 12 cycles
    reg       irq_pulse;
    reg [3:0] irq_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_pulse <= 1'b0;
            irq_count <= 4'd0;
        end else if (update_done) begin
            irq_pulse <= 1'b1;
            irq_count <= 4'd0;
        end else if (irq_pulse) begin
            irq_pulse <= irq_count != 4'd11;
            irq_count <= irq_count + 4'd1;
        end
    end

    // The status pins are timed with two cycles of setup, so they move only on every other edge and hold each
    // level for two cycles at least.
    reg pin_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_phase <= 1'b0;
            stat_irq <= 1'b0;
            stat_fault <= 1'b0;
            stat_learn_busy <= 1'b0;
            stat_scan_active <= 1'b0;
        end else begin
            pin_phase <= !pin_phase;
            if (pin_phase) begin
                stat_irq <= irq_pulse;
                stat_fault <= frame_dropped;
                stat_learn_busy <= learn_busy;
                stat_scan_active <= scan_armed || scan_running;
            end
        end
    end

    // check the two-cycle hold that the output timing relies on
    status_pins_hold: assert property (@(posedge clk) disable iff (!rst_n)
        $changed({stat_irq, stat_fault, stat_learn_busy, stat_scan_active}) |=>
        $stable({stat_irq, stat_fault, stat_learn_busy, stat_scan_active}));

    // Select the read register in the cycle after the request. The SPI slave
    // holds the space and address until the next transaction's address bits,
    // and this saves a 32-bit read register.
    reg        register_rvalid;
    reg        register_selected;
    reg [31:0] register_word;
    wire       register_read = request && !host_write && !(is_memory && in_range && !refused);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_rvalid <= 1'b0;
            register_selected <= 1'b0;
        end else begin
            register_rvalid <= register_read;
            register_selected <= register_read && host_space == 3'd0;
        end
    end

    always @(*) begin
        case (host_addr)
            16'd0: register_word = ID_VALUE;
            16'd1: register_word = {24'd0, LANE_COUNT};
            16'd2: register_word = {30'd0, learn_en, halt};
            16'd4: register_word = {5'd0, scan_count, 5'd0, scan_length};
            16'd5: register_word = {16'd0, status};
            16'd6: register_word = {16'd0, drop_count};
            16'd7: register_word = frame_count;
            16'd8: register_word = update_cycles;
            default: register_word = 32'd0;
        endcase
    end

    assign host_rvalid = register_rvalid || (mem_req && mem_ack && !mem_write);
    assign host_rdata = mem_req ? mem_rdata : {32'd0, register_selected ? register_word : 32'd0};

endmodule
