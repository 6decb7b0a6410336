// MBIST controller

module mbist_ctrl (
    input         clk,
    input         rst_n,
    input         mbist_start,
    input         halt,
    input         scan_busy,
    input         learn_busy,
    output        bist_active,
    output        mbist_active,
    output        mbist_finished,
    output        mbist_done,
    output        mbist_refused,
    output [13:0] mbist_fail,
    output [14:0] bist_bus,
    input  [13:0] bist_fail
);

    localparam IDLE  = 3'd0;
    localparam ENTER = 3'd1;
    localparam RUN   = 3'd2;
    localparam DRAIN = 3'd3;
    localparam EXIT  = 3'd4;
    localparam DONE  = 3'd5;

    localparam LAST_ELEMENT = 4'd13;

    // bring the TAP's start bit into the clock domain
    wire start_sync;

    sync2 u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_start),
        .q     (start_sync)
    );

    // The synchronizer reads 0 for two cycles after reset, so edges are
    // ignored until it has settled. A start bit already high at reset
    // release then starts nothing.
    reg [1:0] settle_count;
    reg       start_prev;

    wire settled    = &settle_count;
    wire start_rise = settled & start_sync & ~start_prev;
    wire start_low  = settled & ~start_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 2'd0;
            start_prev   <= 1'b1;
        end else begin
            if (!settled) begin
                settle_count <= settle_count + 2'd1;
            end
            start_prev <= settled ? start_sync : 1'b1;
        end
    end

    wire may_start = halt & ~scan_busy & ~learn_busy;

    reg  [3:0] element;
    reg        op_index;
    reg  [8:0] address_count;

    // March table: direction, second operation, then each operation as
    // {write, masked, checker, invert}
    reg        element_down;
    reg        element_two_ops;
    reg  [3:0] element_op0;
    reg  [3:0] element_op1;

    always @(*) begin
        element_down    = 1'b0;
        element_two_ops = 1'b1;
        element_op0     = 4'b0000;
        element_op1     = 4'b0000;
        case (element)
            // March C-, solid background
            4'd0: begin element_two_ops = 1'b0; element_op0 = 4'b1000; end
            4'd1: begin element_op0 = 4'b0000; element_op1 = 4'b1001; end
            4'd2: begin element_op0 = 4'b0001; element_op1 = 4'b1000; end
            4'd3: begin element_down = 1'b1; element_op0 = 4'b0000; element_op1 = 4'b1001; end
            4'd4: begin element_down = 1'b1; element_op0 = 4'b0001; element_op1 = 4'b1000; end
            4'd5: begin element_two_ops = 1'b0; element_op0 = 4'b0000; end
            // bit mask: ones through a checkerboard mask onto zeros
            4'd6: begin element_op0 = 4'b1101; element_op1 = 4'b0010; end
            // March C-, checkerboard background
            4'd7: begin element_two_ops = 1'b0; element_op0 = 4'b1010; end
            4'd8: begin element_op0 = 4'b0010; element_op1 = 4'b1011; end
            4'd9: begin element_op0 = 4'b0011; element_op1 = 4'b1010; end
            4'd10: begin element_down = 1'b1; element_op0 = 4'b0010; element_op1 = 4'b1011; end
            4'd11: begin element_down = 1'b1; element_op0 = 4'b0011; element_op1 = 4'b1010; end
            4'd12: begin element_two_ops = 1'b0; element_op0 = 4'b0010; end
            // clear every word
            default: begin element_two_ops = 1'b0; element_op0 = 4'b1000; end
        endcase
    end

    wire [3:0] operation    = op_index ? element_op1 : element_op0;
    wire [8:0] address      = element_down ? ~address_count : address_count;
    wire       last_op      = ~element_two_ops | op_index;
    wire       last_address = &address_count;

    reg  [2:0]  state;
    reg  [2:0]  wait_count;
    reg         active;
    reg         completed;
    reg         finished;
    reg         done;
    reg  [13:0] fail_result;

    reg         bus_enable;
    reg         bus_access;
    reg  [3:0]  bus_operation;
    reg  [8:0]  bus_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            wait_count    <= 3'd0;
            active        <= 1'b0;
            completed     <= 1'b0;
            finished      <= 1'b0;
            done          <= 1'b0;
            fail_result   <= 14'd0;
            element       <= 4'd0;
            op_index      <= 1'b0;
            address_count <= 9'd0;
            bus_enable    <= 1'b0;
            bus_access    <= 1'b0;
            bus_operation <= 4'd0;
            bus_address   <= 9'd0;
        end else begin
            finished   <= 1'b0;
            bus_access <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_rise && may_start) begin
                        state       <= ENTER;
                        wait_count  <= 3'd0;
                        active      <= 1'b1;
                        completed   <= 1'b0;
                        fail_result <= 14'd0;
                    end
                end

                // Hold both enables low around the rise of A_BIST_EN: four
                // cycles for the functional side to see bist_active, then
                // three with the BIST port enabled but idle.
                ENTER: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd3) begin
                        bus_enable <= 1'b1;
                    end
                    if (start_low) begin
                        state      <= DRAIN;
                        wait_count <= 3'd0;
                    end else if (wait_count == 3'd5) begin
                        state         <= RUN;
                        element       <= 4'd0;
                        op_index      <= 1'b0;
                        address_count <= 9'd0;
                    end
                end

                // issue one operation per cycle
                RUN: begin
                    bus_access    <= 1'b1;
                    bus_operation <= operation;
                    bus_address   <= address;
                    if (!last_op) begin
                        op_index <= 1'b1;
                    end else begin
                        op_index      <= 1'b0;
                        address_count <= address_count + 9'd1;
                        if (last_address) begin
                            element <= element + 4'd1;
                        end
                    end
                    if (start_low) begin
                        state      <= DRAIN;
                        wait_count <= 3'd0;
                        bus_access <= 1'b0;
                    end else if (last_op && last_address && element == LAST_ELEMENT) begin
                        state      <= DRAIN;
                        wait_count <= 3'd0;
                        completed  <= 1'b1;
                    end
                end

                // let the last reads reach the collars' fail bits
                DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd7) begin
                        state       <= EXIT;
                        wait_count  <= 3'd0;
                        bus_enable  <= 1'b0;
                        fail_result <= bist_fail;
                    end
                end

                // keep the functional side off for two cycles after the fall
                EXIT: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        active   <= 1'b0;
                        finished <= 1'b1;
                        if (completed && start_sync) begin
                            state <= DONE;
                            done  <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                DONE: begin
                    if (start_low) begin
                        state <= IDLE;
                        done  <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // refuse a start outside the idle, halted state
    reg refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (start_low) begin
            refused <= 1'b0;
        end else if (start_rise && !(state == IDLE && may_start)) begin
            refused <= 1'b1;
        end
    end

    assign bist_active    = active;
    assign mbist_active   = active;
    assign mbist_finished = finished;
    assign mbist_done     = done;
    assign mbist_refused  = refused;
    assign mbist_fail     = fail_result;
    assign bist_bus       = {bus_enable, bus_access, bus_operation, bus_address};

endmodule
