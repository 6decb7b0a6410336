// Clock buffer

module clock_buf (
    input  clk_in,
    output clk_out
);

    sg13g2_buf_4 u_buf (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
