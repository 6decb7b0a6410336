// Sequential cell and delay models for netlist simulation

`timescale 1ns/1ps

// Output delay of one cell pin. The testbench sets rise and fall per instance; with timing off the output
// follows the cell at once.
module sim_delay (
    input  in,
    output out
);

    import sim_timing::*;

    real rise = 0.0;
    real fall = 0.0;
    real delay;
    realtime due = 0.0;
    reg  late;

    // Hold each change back until the one before it is out, in whole picoseconds. A pulse shorter than the
    // difference of rise and fall, such as a glitch of the zero-delay logic ahead, would otherwise land in
    // reverse order and leave the output at the wrong level, and a time half a picosecond off the grid can
    // round either way.
    always @(in or timing_refresh) begin
        delay = $rtoi((in ? rise : fall) * 1000.0 + 0.5) / 1000.0;
        if ($realtime + delay < due) delay = due - $realtime;
        due = $realtime + delay;
        late <= #(delay) in;
    end

    assign out = timing_enabled ? late : in;

endmodule

// Flip-flop state with the instance's own clock-to-output delay, set by the testbench. With timing off the
// delay is zero and the update is an ordinary nonblocking one, so clock buffers without delay cause no race.
`define SIM_FLOP(next_value) \
    real rise = 0.0; \
    real fall = 0.0; \
    reg state; \
    always @(posedge CLK or negedge RESET_B) begin \
        if (!RESET_B) state <= #(timing_enabled ? fall : 0.0) 1'b0; \
        else state <= #(timing_enabled ? ((next_value) ? rise : fall) : 0.0) (next_value); \
    end

// Scan flip-flop state. Count the edges at which the scan_en pin is high and the functional input is
// selected all the same, and the resets while the test runs with rst_n high.
`define SIM_SCAN_FLOP \
    real rise = 0.0; \
    real fall = 0.0; \
    reg state; \
    always @(negedge RESET_B) begin \
        if (checks_active) begin \
            test_resets = test_resets + 1; \
            if (test_resets <= 3) $display("%m reset at %.1f ns", $realtime); \
        end \
    end \
    always @(posedge CLK or negedge RESET_B) begin \
        if (!RESET_B) begin \
            state <= #(timing_enabled ? fall : 0.0) 1'b0; \
        end else begin \
            state <= #(timing_enabled ? ((SCE ? SCD : D) ? rise : fall) : 0.0) (SCE ? SCD : D); \
            if (checks_active && scan_enable) begin \
                shift_edges = shift_edges + 1; \
                if (SCE !== 1'b1) functional_captures = functional_captures + 1; \
            end \
        end \
    end

// Latch state, open while gate_open is high
`define SIM_LATCH(gate_open) \
    real rise = 0.0; \
    real fall = 0.0; \
    reg state; \
    always @* begin \
        if (!RESET_B) state <= #(timing_enabled ? fall : 0.0) 1'b0; \
        else if (gate_open) state <= #(timing_enabled ? (D ? rise : fall) : 0.0) D; \
    end

// flip-flops
module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
    import sim_timing::*;
    `SIM_FLOP(D)
    assign Q = state;
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
    import sim_timing::*;
    `SIM_FLOP(D)
    assign Q = state;
endmodule

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
    import sim_timing::*;
    `SIM_FLOP(D)
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
    import sim_timing::*;
    `SIM_FLOP(D)
    assign Q = state;
    assign Q_N = !state;
endmodule

// scan flip-flops
module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_timing::*;
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_timing::*;
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_timing::*;
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    import sim_timing::*;
    import sim_checks::*;
    `SIM_SCAN_FLOP
    assign Q = state;
    assign Q_N = !state;
endmodule

// latches
module sg13g2_dllrq_1 (output Q, input D, input GATE_N, input RESET_B);
    import sim_timing::*;
    `SIM_LATCH(!GATE_N)
    assign Q = state;
endmodule

module sg13g2_dllr_1 (output Q, output Q_N, input D, input GATE_N, input RESET_B);
    import sim_timing::*;
    `SIM_LATCH(!GATE_N)
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_dlhrq_1 (output Q, input D, input GATE, input RESET_B);
    import sim_timing::*;
    `SIM_LATCH(GATE)
    assign Q = state;
endmodule

module sg13g2_dlhr_1 (output Q, output Q_N, input D, input GATE, input RESET_B);
    import sim_timing::*;
    `SIM_LATCH(GATE)
    assign Q = state;
    assign Q_N = !state;
endmodule

module sg13g2_dlhq_1 (output Q, input D, input GATE);
    import sim_timing::*;
    wire RESET_B = 1'b1;
    `SIM_LATCH(GATE)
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
