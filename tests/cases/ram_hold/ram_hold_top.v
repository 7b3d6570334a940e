// LUT RAMs whose write addresses come straight from FFs, for the RAM address hold repair.
module ram_hold_top (
    input  wire       xtal_clk,
    input  wire       seed,
    output wire [3:0] parity
);

    reg [63:0] lfsr = 64'h1;

    always @(posedge xtal_clk)
        lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59] ^ seed};

    // RAMS
    // Address, data and enable are picked from the LFSR so that Yosys merges
    // some address registers across RAMs, as in the core.
    wire [959:0] read;

    genvar i;
    generate
        for (i = 0; i < 480; i = i + 1) begin : ram
            reg [3:0] write_address, read_address;
            reg [1:0] write_data, read_data;
            reg       write_enable;
            reg [1:0] memory [0:15];

            always @(posedge xtal_clk) begin
                write_address <= lfsr[(i * 7) % 60 +: 4];
                read_address <= lfsr[(i * 11 + 3) % 60 +: 4];
                write_data <= lfsr[(i * 13 + 5) % 62 +: 2];
                write_enable <= lfsr[(i * 5) % 64];
                if (write_enable)
                    memory[write_address] <= write_data;
                read_data <= memory[read_address];
            end

            assign read[2 * i +: 2] = read_data;
        end
    endgenerate

    generate
        for (i = 0; i < 4; i = i + 1) begin : fold
            assign parity[i] = ^read[240 * i +: 240];
        end
    endgenerate

endmodule
