// Reset synchronizer

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg reset_stage1;
    reg reset_stage2;

    // assert at once, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_stage1 <= 1'b0;
            reset_stage2 <= 1'b0;
        end else begin
            reset_stage1 <= 1'b1;
            reset_stage2 <= reset_stage1;
        end
    end

    // Pass the pin reset straight through in test mode so that scan
    // controls it. A kit mux keeps this bypass visible to timing and the
    // crossing check.
    sg13g2_mux2_2 u_bypass (
        .A0 (reset_stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
