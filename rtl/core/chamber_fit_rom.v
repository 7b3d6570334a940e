// Chamber C table shared by two chambers, one on each port of the EBRs.
module chamber_fit_rom #(
    parameter ROM_DIR = "rtl/rom/"
) (
    input  wire         clk,
    input  wire [11:0]  addr_a,
    output wire [179:0] word_a,
    input  wire [11:0]  addr_b,
    output wire [179:0] word_b
);

    genvar column, block;

    // One 18-bit column per file, three 1K x 18 blocks deep. Every block
    // clears its read word when another block is addressed, using the
    // synchronous output reset of the EBR, so the column word is the OR of
    // the three block words instead of a multiplexer on registered address
    // bits.
    generate
        for (column = 0; column < 10; column = column + 1) begin : slice
            localparam [7:0] DIGIT = "0" + column;
            localparam FILE = {ROM_DIR, "chamber_fit_table_col", DIGIT, ".hex"};

            wire [17:0] block_a [0:2];
            wire [17:0] block_b [0:2];

            for (block = 0; block < 3; block = block + 1) begin : bank
                localparam [1:0] INDEX = block;

                // Each block loads the whole file and reads only its own
                // 1K words, so synthesis keeps that part of the contents.
                (* ram_style = "block" *)
                reg [17:0] table_rom [0:3071];
                reg [17:0] read_a, read_b;

                initial $readmemh(FILE, table_rom);

                always @(posedge clk) begin
                    if (addr_a[11:10] != INDEX)
                        read_a <= 18'd0;
                    else
                        read_a <= table_rom[{INDEX, addr_a[9:0]}];
                    if (addr_b[11:10] != INDEX)
                        read_b <= 18'd0;
                    else
                        read_b <= table_rom[{INDEX, addr_b[9:0]}];
                end

                assign block_a[block] = read_a;
                assign block_b[block] = read_b;
            end

            assign word_a[18*column +: 18] = block_a[0] | block_a[1] | block_a[2];
            assign word_b[18*column +: 18] = block_b[0] | block_b[1] | block_b[2];
        end
    endgenerate

endmodule
