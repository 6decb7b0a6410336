// Stagger delay cell

`timescale 1ns/1ps

// Each stagger step ends on the only dlygate4sd1 of its three delay cells, which takes the whole step of 0.56 ns,
// the fast-corner figure. The two dlygate4sd3 ahead of it keep the zero delay of every other cell, and so do the
// hold repair cells of this type. A delayed edge costs the simulator a time step, so only runs given
// +stagger_delays take the delay.
module sg13g2_dlygate4sd1_1 (
    output X,
    input  A
);

    bit timed = 1'b0;
    reg late = 1'b0;

    initial begin
        string path = $sformatf("%m");
        for (int start = 0; start + 10 <= path.len(); start++)
            if (path.substr(start, start + 9) == "u_stagger." && $test$plusargs("stagger_delays"))
                timed = 1'b1;
    end

    always @(A)
        if (timed)
            late <= #0.56 A;

    assign X = timed ? late : A;

endmodule
