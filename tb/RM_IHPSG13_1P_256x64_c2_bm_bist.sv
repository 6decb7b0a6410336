// SG13G2 SRAM 256x64, behavioural with fault injection

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    localparam int ADDRESS_BITS = 8;
    localparam int WORDS = 1 << ADDRESS_BITS;

    reg [63:0] cells [0:WORDS-1];
    reg [63:0] read_data;

    // Port selection
    wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0]             data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [63:0]             mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // Fault from +sram_fault=PATH:BIT:KIND[:AGGRESSOR:VICTIM], several separated by commas
    bit          fault_stuck = 1'b0;
    bit          fault_level = 1'b0;
    bit          fault_coupling = 1'b0;
    int          fault_bit = 0;
    int          fault_aggressor = 0;
    int          fault_victim = 0;

    function automatic string strip(input string text);
        string result = "";
        for (int index = 0; index < text.len(); index++)
            if (text[index] != "\\" && text[index] != " ")
                result = {result, text.substr(index, index)};
        return result;
    endfunction

    function automatic bit names_this(input string path, input string instance_name);
        for (int start = 0; start + path.len() <= instance_name.len(); start++)
            if (instance_name.substr(start, start + path.len() - 1) == path &&
                (start + path.len() == instance_name.len() || instance_name[start + path.len()] == "."))
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin : parse_fault
        string list;
        string instance_name;
        string fields [$];
        string field;
        instance_name = strip($sformatf("%m"));
        instance_name = instance_name.substr(0, instance_name.len() - 13);
        if ($value$plusargs("sram_fault=%s", list)) begin
            list = {list, ","};
            field = "";
            for (int index = 0; index < list.len(); index++) begin
                if (list[index] == ":" || list[index] == ",") begin
                    fields.push_back(field);
                    field = "";
                end else begin
                    field = {field, list.substr(index, index)};
                end
                if (list[index] != ",")
                    continue;
                if (fields.size() >= 3 && names_this(fields[0], instance_name) &&
                    !fault_stuck && !fault_coupling) begin
                    fault_bit = fields[1].atoi();
                    if (fields[2] == "stuck0" || fields[2] == "stuck1") begin
                        fault_stuck = 1'b1;
                        fault_level = (fields[2] == "stuck1");
                        $display("%s: bit %0d stuck at %0d in every word", instance_name, fault_bit, fault_level);
                    end else if (fields[2] == "coupling" && fields.size() == 5) begin
                        fault_coupling = 1'b1;
                        fault_aggressor = fields[3].atoi();
                        fault_victim = fields[4].atoi();
                        $display("%s: bit %0d of word %0d set when bit %0d of word %0d rises as its neighbour falls",
                                 instance_name, fault_bit, fault_victim, fault_bit, fault_aggressor);
                    end else begin
                        $error("%s: fault kind %s not known", instance_name, fields[2]);
                    end
                end
                fields.delete();
            end
        end
    end

    function automatic [63:0] sensed(input [63:0] word);
        sensed = word;
        if (fault_stuck)
            sensed[fault_bit] = fault_level;
    endfunction

    // Bit lines couple only when neighbours switch in opposite directions, which no solid background does.
    function automatic bit couples(input [63:0] old_word, input [63:0] new_word);
        int neighbour = (fault_bit == 63) ? 62 : fault_bit + 1;
        return !old_word[fault_bit] && new_word[fault_bit] && old_word[neighbour] && !new_word[neighbour];
    endfunction

    // Access
    always @(posedge clock) begin
        if (enable && write) begin
            reg [63:0] written;
            written = (cells[address] & ~mask) | (data & mask);
            cells[address] <= written;
            if (read)
                read_data <= sensed(written);
            if (fault_coupling && address == ADDRESS_BITS'(fault_aggressor) && couples(cells[address], written))
                cells[fault_victim][fault_bit] <= 1'b1;
        end else if (enable && read) begin
            read_data <= sensed(cells[address]);
        end
    end

    assign A_DOUT = read_data;

endmodule
