// Servo multiplier stage

module servo_multiplier (
    input                     clk,
    input      signed [31:0]  data,
    input      signed [24:0]  coef,
    output reg signed [44:0]  product_high,
    output reg signed [44:0]  product_low
);

    // Split the coefficient at bit 12, so each half fits one clock period.
    // The adder after this stage forms product_high * 4096 + product_low.
    wire signed [12:0] coef_high = coef[24:12];
    wire signed [12:0] coef_low = {1'b0, coef[11:0]};

    always @(posedge clk) begin
        product_high <= data * coef_high;
        product_low <= data * coef_low;
    end

endmodule
