// Shift clock stagger

module clock_stagger (
    input        clk,
    input        test_mode,
    input        scan_en,
    output [5:0] clk_group
);

    wire       shift;
    wire [5:0] tap;
    wire [5:1] step_first;
    wire [5:1] step_second;

    // select the delayed clocks in shift only
    sg13g2_and2_1 u_shift_select (
        .A (test_mode),
        .B (scan_en),
        .X (shift)
    );

    assign tap[0] = clk;

    // Build each step from two dlygate4sd3 cells and one dlygate4sd1. Two
    // dlygate4sd3 alone give 0.49 ns at the fast corner, short of the 0.5 ns
    // step. The three give 0.56 ns fast and 1.3 to 1.4 ns slow.
    genvar step;
    generate
        for (step = 1; step < 6; step = step + 1) begin : g_step
            sg13g2_dlygate4sd3_1 u_delay_first (
                .A (tap[step-1]),
                .X (step_first[step])
            );

            sg13g2_dlygate4sd3_1 u_delay_second (
                .A (step_first[step]),
                .X (step_second[step])
            );

            sg13g2_dlygate4sd1_1 u_delay_third (
                .A (step_second[step]),
                .X (tap[step])
            );
        end
    endgenerate

    // mux every group, group 0 included, for equal insertion delay
    genvar group;
    generate
        for (group = 0; group < 6; group = group + 1) begin : g_group
            clock_mux u_mux (
                .clk0    (clk),
                .clk1    (tap[group]),
                .select  (shift),
                .clk_out (clk_group[group])
            );
        end
    endgenerate

endmodule
