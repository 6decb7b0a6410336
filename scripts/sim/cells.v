// Sequential cell models for netlist simulation

`timescale 1ns/1ps

// The slow-corner build delays each input by the wire delay into it and each output by the clock-to-output
// delay, both from the instance's parameters. The zero-delay build updates the state with an ordinary
// nonblocking assignment, so clock buffers without delay cause no race.
`ifdef SIM_TIMED
`define SIM_INPUT(pin) wire pin``_late; assign #(pin``_WIRE) pin``_late = pin;
`define SIM_DELAY(value) #(value)
`else
`define SIM_INPUT(pin) wire pin``_late = pin;
`define SIM_DELAY(value) #(0.0)
`endif

// flip-flop state
`define SIM_FLOP \
    `SIM_INPUT(CLK) \
    `SIM_INPUT(D) \
    reg state; \
    always @(posedge CLK_late or negedge RESET_B) begin \
        if (!RESET_B) state <= `SIM_DELAY(FALL) 1'b0; \
        else state <= `SIM_DELAY(D_late ? RISE : FALL) D_late; \
    end

// Scan flip-flop state. Count the edges at which the scan_en pin is high and the functional input is
// selected all the same, and the resets while the test runs with rst_n high.
`define SIM_SCAN_FLOP \
    `SIM_INPUT(CLK) \
    `SIM_INPUT(D) \
    `SIM_INPUT(SCD) \
    `SIM_INPUT(SCE) \
    reg state; \
    always @(negedge RESET_B) begin \
        if (checks_active) begin \
            test_resets = test_resets + 1; \
            if (test_resets <= 3) $display("%m reset at %.1f ns", $realtime); \
        end \
    end \
    always @(posedge CLK_late or negedge RESET_B) begin \
        if (!RESET_B) begin \
            state <= `SIM_DELAY(FALL) 1'b0; \
        end else begin \
            state <= `SIM_DELAY((SCE_late ? SCD_late : D_late) ? RISE : FALL) (SCE_late ? SCD_late : D_late); \
            if (checks_active && scan_enable) begin \
                shift_edges = shift_edges + 1; \
                if (SCE_late !== 1'b1) functional_captures = functional_captures + 1; \
            end \
        end \
    end

// Latch state, open while gate_open is high
`define SIM_LATCH(gate, gate_open) \
    `SIM_INPUT(D) \
    `SIM_INPUT(gate) \
    reg state; \
    always @* begin \
        if (!RESET_B) state <= `SIM_DELAY(FALL) 1'b0; \
        else if (gate_open) state <= `SIM_DELAY(D_late ? RISE : FALL) D_late; \
    end

// flip-flops
module sg13g2_dfrbpq_1 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0)
    (output Q, input CLK, input D, input RESET_B);
    `SIM_FLOP
    assign Q = state;
endmodule

module sg13g2_dfrbpq_2 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0)
    (output Q, input CLK, input D, input RESET_B);
    `SIM_FLOP
    assign Q = state;
endmodule

module sg13g2_dfrbp_1 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0)
    (output Q, output Q_N, input CLK, input D, input RESET_B);
    `SIM_FLOP
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_dfrbp_2 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0)
    (output Q, output Q_N, input CLK, input D, input RESET_B);
    `SIM_FLOP
    assign Q = state;
    assign Q_N = !state;
endmodule

// scan flip-flops
module sg13g2_sdfrbpq_1 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0, SCD_WIRE = 0.0, SCE_WIRE = 0.0)
    (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
endmodule

module sg13g2_sdfrbpq_2 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0, SCD_WIRE = 0.0, SCE_WIRE = 0.0)
    (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
endmodule

module sg13g2_sdfrbp_1 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0, SCD_WIRE = 0.0, SCE_WIRE = 0.0)
    (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_sdfrbp_2 #(parameter real RISE = 0.0, FALL = 0.0, CLK_WIRE = 0.0, D_WIRE = 0.0, SCD_WIRE = 0.0, SCE_WIRE = 0.0)
    (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
    assign Q_N = !state;
endmodule

// latches
module sg13g2_dllrq_1 #(parameter real RISE = 0.0, FALL = 0.0, D_WIRE = 0.0, GATE_N_WIRE = 0.0)
    (output Q, input D, input GATE_N, input RESET_B);
    `SIM_LATCH(GATE_N, !GATE_N_late)
    assign Q = state;
endmodule

module sg13g2_dllr_1 #(parameter real RISE = 0.0, FALL = 0.0, D_WIRE = 0.0, GATE_N_WIRE = 0.0)
    (output Q, output Q_N, input D, input GATE_N, input RESET_B);
    `SIM_LATCH(GATE_N, !GATE_N_late)
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_dlhrq_1 #(parameter real RISE = 0.0, FALL = 0.0, D_WIRE = 0.0, GATE_WIRE = 0.0)
    (output Q, input D, input GATE, input RESET_B);
    `SIM_LATCH(GATE, GATE_late)
    assign Q = state;
endmodule

module sg13g2_dlhr_1 #(parameter real RISE = 0.0, FALL = 0.0, D_WIRE = 0.0, GATE_WIRE = 0.0)
    (output Q, output Q_N, input D, input GATE, input RESET_B);
    `SIM_LATCH(GATE, GATE_late)
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_dlhq_1 #(parameter real RISE = 0.0, FALL = 0.0, D_WIRE = 0.0, GATE_WIRE = 0.0)
    (output Q, input D, input GATE);
    wire RESET_B = 1'b1;
    `SIM_LATCH(GATE, GATE_late)
    assign Q = state;
endmodule

// Clock gates. The enable latch is open while CLK is low, as in the kit's cells; their Liberty has no
// function for the gated clock, so read_liberty leaves them out.
module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
    reg enable;
    always @* begin
        if (!CLK) enable = GATE;
    end
    assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
    reg enable;
    always @* begin
        if (!CLK) enable = GATE | SCE;
    end
    assign GCLK = CLK & enable;
endmodule
