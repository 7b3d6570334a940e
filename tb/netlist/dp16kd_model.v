// Block RAM model for netlist simulation, for the DP16KD modes that Yosys's block RAM map uses.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // SUPPORTED MODES
    // The memory is kept as 1,024 words of 18 bits, the layout in which
    // Yosys writes INITVAL. Modes that the map never produces stop the run.
    initial begin
        if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36})
            || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || !(RESETMODE inside {"SYNC", "ASYNC"})
            || CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
            $display("ERROR: DP16KD model has no mode A %0d %s, B %0d %s, reset %s, decode %s %s (%m)",
                     DATA_WIDTH_A, REGMODE_A, DATA_WIDTH_B, REGMODE_B, RESETMODE, CSDECODE_A, CSDECODE_B);
            $fatal;
        end
    end

    reg [17:0] memory [0:1023];

    function automatic [319:0] row_of(input integer index);
        reg [319:0] row;
        case (index)
            'h00: row = INITVAL_00;
            'h01: row = INITVAL_01;
            'h02: row = INITVAL_02;
            'h03: row = INITVAL_03;
            'h04: row = INITVAL_04;
            'h05: row = INITVAL_05;
            'h06: row = INITVAL_06;
            'h07: row = INITVAL_07;
            'h08: row = INITVAL_08;
            'h09: row = INITVAL_09;
            'h0A: row = INITVAL_0A;
            'h0B: row = INITVAL_0B;
            'h0C: row = INITVAL_0C;
            'h0D: row = INITVAL_0D;
            'h0E: row = INITVAL_0E;
            'h0F: row = INITVAL_0F;
            'h10: row = INITVAL_10;
            'h11: row = INITVAL_11;
            'h12: row = INITVAL_12;
            'h13: row = INITVAL_13;
            'h14: row = INITVAL_14;
            'h15: row = INITVAL_15;
            'h16: row = INITVAL_16;
            'h17: row = INITVAL_17;
            'h18: row = INITVAL_18;
            'h19: row = INITVAL_19;
            'h1A: row = INITVAL_1A;
            'h1B: row = INITVAL_1B;
            'h1C: row = INITVAL_1C;
            'h1D: row = INITVAL_1D;
            'h1E: row = INITVAL_1E;
            'h1F: row = INITVAL_1F;
            'h20: row = INITVAL_20;
            'h21: row = INITVAL_21;
            'h22: row = INITVAL_22;
            'h23: row = INITVAL_23;
            'h24: row = INITVAL_24;
            'h25: row = INITVAL_25;
            'h26: row = INITVAL_26;
            'h27: row = INITVAL_27;
            'h28: row = INITVAL_28;
            'h29: row = INITVAL_29;
            'h2A: row = INITVAL_2A;
            'h2B: row = INITVAL_2B;
            'h2C: row = INITVAL_2C;
            'h2D: row = INITVAL_2D;
            'h2E: row = INITVAL_2E;
            'h2F: row = INITVAL_2F;
            'h30: row = INITVAL_30;
            'h31: row = INITVAL_31;
            'h32: row = INITVAL_32;
            'h33: row = INITVAL_33;
            'h34: row = INITVAL_34;
            'h35: row = INITVAL_35;
            'h36: row = INITVAL_36;
            'h37: row = INITVAL_37;
            'h38: row = INITVAL_38;
            'h39: row = INITVAL_39;
            'h3A: row = INITVAL_3A;
            'h3B: row = INITVAL_3B;
            'h3C: row = INITVAL_3C;
            'h3D: row = INITVAL_3D;
            'h3E: row = INITVAL_3E;
            'h3F: row = INITVAL_3F;
            default: row = 320'h0;
        endcase
        return row;
    endfunction

    initial begin
        for (int index = 0; index < 64; index++)
            for (int word = 0; word < 16; word++)
                memory[16 * index + word] = row_of(index)[20 * word +: 18];
    end

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;
    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;
    reg [17:0] out_wide = 18'd0;          // lower word of a 36-bit read
    wire [17:0] port_a_out = DATA_WIDTH_B == 36 ? out_wide : out_a;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a_out;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // Widths 9 and 18 address 9-bit halves and 18-bit words of the memory.
    // Width 36 writes through port A, with DIB as the upper word and ADA3 to
    // ADA0 as byte enables, and reads through port B onto DOA and DOB.
    function automatic [17:0] read_word(input [13:0] address, input integer width, input upper);
        reg [17:0] word;
        if (width == 36)
            word = memory[{address[13:5], upper}];
        else
            word = memory[address[13:4]];
        if (width == 9)
            return address[3] ? {9'd0, word[17:9]} : {9'd0, word[8:0]};
        return word;
    endfunction

    task automatic write_word(input [13:0] address, input integer width, input [17:0] data,
                              input [17:0] upper_data);
        if (width == 36) begin
            for (int half = 0; half < 2; half++) begin
                if (address[2 * half]) memory[{address[13:5], half[0]}][8:0] = half ? upper_data[8:0] : data[8:0];
                if (address[2 * half + 1]) memory[{address[13:5], half[0]}][17:9] = half ? upper_data[17:9] : data[17:9];
            end
        end else if (width == 18) begin
            if (address[0]) memory[address[13:4]][8:0] = data[8:0];
            if (address[1]) memory[address[13:4]][17:9] = data[17:9];
        end else if (address[3])
            memory[address[13:4]][17:9] = data[8:0];
        else
            memory[address[13:4]][8:0] = data[8:0];
    endtask

    // PORT A
    task automatic clock_port_a;
        if (CEA && select_a) begin
            if (WEA) begin
                if (WRITEMODE_A == "READBEFOREWRITE" && DATA_WIDTH_A != 36)
                    out_a <= read_word(address_a, DATA_WIDTH_A, 1'b0);
                write_word(address_a, DATA_WIDTH_A, data_a, data_b);
                if (WRITEMODE_A == "WRITETHROUGH" && DATA_WIDTH_A != 36)
                    out_a <= read_word(address_a, DATA_WIDTH_A, 1'b0);
            end else if (DATA_WIDTH_A != 36)
                out_a <= read_word(address_a, DATA_WIDTH_A, 1'b0);
        end
        if (RSTA)
            out_a <= 18'd0;
    endtask

    // PORT B
    task automatic clock_port_b;
        if (CEB && select_b) begin
            if (WEB && DATA_WIDTH_B != 36) begin
                if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= read_word(address_b, DATA_WIDTH_B, 1'b0);
                write_word(address_b, DATA_WIDTH_B, data_b, 18'd0);
                if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= read_word(address_b, DATA_WIDTH_B, 1'b0);
            end else if (DATA_WIDTH_B == 36) begin
                out_wide <= read_word(address_b, 36, 1'b0);
                out_b <= read_word(address_b, 36, 1'b1);
            end else
                out_b <= read_word(address_b, DATA_WIDTH_B, 1'b0);
        end
        if (RSTB) begin
            out_b <= 18'd0;
            out_wide <= 18'd0;
        end
    endtask

    // The output reset is a clocked term in SYNC mode and clears the output
    // at once in ASYNC mode.
    generate
        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) out_a <= 18'd0; else clock_port_a();
            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    out_b <= 18'd0;
                    out_wide <= 18'd0;
                end else
                    clock_port_b();
        end else begin : synchronous
            always @(posedge clock_a) clock_port_a();
            always @(posedge clock_b) clock_port_b();
        end
    endgenerate

endmodule
