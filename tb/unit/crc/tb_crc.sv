`timescale 1ns / 1ps
module tb_crc;

    reg  [39:0] data40;
    wire [3:0]  crc4_out;

    crc4 dut4 (.data(data40), .crc(crc4_out));

    reg [39:0] vec4 [0:2047];
    reg [31:0] counts [0:0];
    integer checks = 0;
    integer errors = 0;
    integer i;

    initial begin
        $readmemh("counts.hex", counts);
        $readmemh("crc4.hex", vec4);

        // CRC-4, seed 0xF
        for (i = 0; i < counts[0]; i = i + 1) begin
            data40 = vec4[2 * i];
            #1;
            checks = checks + 1;
            if (crc4_out !== vec4[2 * i + 1][3:0]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR crc4(%h) = %h, expected %h", data40, crc4_out, vec4[2 * i + 1][3:0]);
            end
        end

        if (counts[0] < 100) begin
            errors = errors + 1;
            $display("ERROR too few vectors: %0d", counts[0]);
        end
        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
