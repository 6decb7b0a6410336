    // JTAG probe at 10 MHz: TMS and TDI change at the falling edge of TCK, TDO is read just before the
    // rising edge, which is where the chip's TDO, launched by the rising edge, is stable
    localparam real TCK_HALF = 50.0;

    task automatic tck_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_HALF - 1.0);
        tdo_value = tdo;
        #1.0;
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    // shift a data register from Run-Test/Idle and return there, least significant bit first
    task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic bit_out;
        data_out = 32'd0;
        tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        for (int index = 0; index < length; index++) begin
            tck_cycle(index == length - 1, data_in[index], bit_out);
            data_out[index] = bit_out;
        end
        tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
    endtask

    // load an instruction from Run-Test/Idle and return there, with the captured instruction bits
    task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic bit_out;
        tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        for (int index = 0; index < 4; index++) begin
            tck_cycle(index == 3, instruction[index], bit_out);
            captured[index] = bit_out;
        end
        tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
    endtask
