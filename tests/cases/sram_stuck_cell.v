// SRAM core with one stuck cell in u_coef1

// Stands in for the kit's behavioral core of the single-port macros. Bit 45 of word 77 of the memory whose
// instance path contains u_coef1 always reads 0, so MBIST must set the u_coef1 fail bit (13) and no other.

module SRAM_1P_behavioral_bm_bist #(
    parameter P_DATA_WIDTH = 24,
    parameter P_ADDR_WIDTH = 14
) (
    input  [P_ADDR_WIDTH-1:0] A_ADDR,
    input  [P_DATA_WIDTH-1:0] A_DIN,
    input  [P_DATA_WIDTH-1:0] A_BM,
    input                     A_MEN,
    input                     A_WEN,
    input                     A_REN,
    input                     A_CLK,
    input                     A_DLY,
    output [P_DATA_WIDTH-1:0] A_DOUT,
    input                     A_BIST_EN,
    input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
    input  [P_DATA_WIDTH-1:0] A_BIST_DIN,
    input  [P_DATA_WIDTH-1:0] A_BIST_BM,
    input                     A_BIST_MEN,
    input                     A_BIST_WEN,
    input                     A_BIST_REN,
    input                     A_BIST_CLK
);

    localparam STUCK_WORD = 77;
    localparam STUCK_BIT = 45;

    reg [P_DATA_WIDTH-1:0] memory [0:(1 << P_ADDR_WIDTH) - 1];
    reg [P_DATA_WIDTH-1:0] read_word;
    reg                    stuck_here;

    // find the faulty instance by its path
    initial begin
        string path;
        path = $sformatf("%m");
        stuck_here = 1'b0;
        for (int index = 0; index + 7 <= path.len(); index++) begin
            if (path.substr(index, index + 6) == "u_coef1") stuck_here = 1'b1;
        end
        if (stuck_here) $display("sram_stuck_cell: bit %0d of word %0d stuck at 0 in %s", STUCK_BIT, STUCK_WORD, path);
    end

    // select the BIST port while A_BIST_EN is high
    wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

    function automatic [P_DATA_WIDTH-1:0] stored(input [P_ADDR_WIDTH-1:0] word_address, input [P_DATA_WIDTH-1:0] value);
        stored = value;
        if (stuck_here && word_address == STUCK_WORD) stored[STUCK_BIT] = 1'b0;
    endfunction

    // write through the bit mask, and read the written word in the same cycle
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= stored(address, (memory[address] & ~mask) | (data & mask));
            if (read) read_word <= stored(address, (memory[address] & ~mask) | (data & mask));
        end else if (enable && read) begin
            read_word <= memory[address];
        end
    end

    assign A_DOUT = read_word;

endmodule
