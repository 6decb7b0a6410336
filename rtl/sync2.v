// Two-register synchronizer

module sync2 #(
    parameter WIDTH = 1,
    parameter RESET = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;

    // A pin synchronizer may keep sampling through reset, so that the logic
    // behind it knows the pin's level when the reset ends.
    generate
        if (RESET) begin : g_reset
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sync_stage1 <= {WIDTH{1'b0}};
                    sync_stage2 <= {WIDTH{1'b0}};
                end else begin
                    sync_stage1 <= d;
                    sync_stage2 <= sync_stage1;
                end
            end
        end else begin : g_free
            always @(posedge clk) begin
                sync_stage1 <= d;
                sync_stage2 <= sync_stage1;
            end
        end
    endgenerate

    assign q = sync_stage2;

endmodule
