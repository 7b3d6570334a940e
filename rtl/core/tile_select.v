// Kill tests and selections in the LUTs and multiplexers of a logic tile.

// Kill test of one id against the kill vectors of its SL: the mask bit of
// its slot, set with the same generation.
module tile_kill32 (
    input  wire [31:0] mask,
    input  wire [63:0] gen,                 // slot n at [2n+1:2n]
    input  wire [6:0]  id,
    output wire        named
);

    wire [31:0] gen_low, gen_high;
    wire [1:0]  set, low_equal, high_equal;

    genvar n;
    generate
        for (n = 0; n < 32; n = n + 1) begin : slot
            assign gen_low[n]  = gen[2*n];
            assign gen_high[n] = gen[2*n+1];
        end

        // The generation bits are compared in the first LUT of their
        // selection, whose fourth input is free.
        for (n = 0; n < 2; n = n + 1) begin : group
            tile_select16 mask_bit (.data(mask[16*n +: 16]), .select(id[3:0]), .against(1'b1),
                .picked(set[n]));
            tile_select16 low_bit (.data(gen_low[16*n +: 16]), .select(id[3:0]), .against(id[5]),
                .picked(low_equal[n]));
            tile_select16 high_bit (.data(gen_high[16*n +: 16]), .select(id[3:0]), .against(id[6]),
                .picked(high_equal[n]));
        end
    endgenerate

`ifdef SYNTHESIS
    wire [1:0] found;

    generate
        for (n = 0; n < 2; n = n + 1) begin : both
            LUT4 #(.INIT(16'h8080)) lut (.A(set[n]), .B(low_equal[n]), .C(high_equal[n]), .D(1'b0),
                .Z(found[n]));
        end
    endgenerate

    PFUMX last (.ALUT(found[1]), .BLUT(found[0]), .C0(id[4]), .Z(named));
`else
    assign named = id[4] ? set[1] && low_equal[1] && high_equal[1] : set[0] && low_equal[0] && high_equal[0];
`endif

endmodule

// 32-way selection in two 16-way groups and a 2-way step.
module tile_select32 (
    input  wire [31:0] data,
    input  wire [4:0]  select,
    output wire        picked
);

    wire [1:0] group_picked;

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : group
            tile_select16 step (.data(data[16*n +: 16]), .select(select[3:0]), .against(1'b1),
                .picked(group_picked[n]));
        end
    endgenerate

    assign picked = select[4] ? group_picked[1] : group_picked[0];

endmodule

// 16-way selection in the eight LUTs of a logic tile and its multiplexers,
// compared with against: picked is data[select] == against. Synthesis maps
// without wide LUTs, so the multiplexers are instantiated. nextpnr packs
// them with their LUTs and counts no further logic cells.
module tile_select16 (
    input  wire [15:0] data,
    input  wire [3:0]  select,
    input  wire        against,
    output wire        picked
);

`ifdef SYNTHESIS
    wire [7:0] two;
    wire [3:0] four;
    wire [1:0] eight;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : two_way
            LUT4 #(.INIT(16'hCA35)) lut (
                .A(data[2*n]), .B(data[2*n+1]), .C(select[0]), .D(against), .Z(two[n]));
        end
        for (n = 0; n < 4; n = n + 1) begin : four_way
            PFUMX mux (.ALUT(two[2*n+1]), .BLUT(two[2*n]), .C0(select[1]), .Z(four[n]));
        end
        for (n = 0; n < 2; n = n + 1) begin : eight_way
            L6MUX21 mux (.D0(four[2*n]), .D1(four[2*n+1]), .SD(select[2]), .Z(eight[n]));
        end
    endgenerate

    L6MUX21 sixteen_way (.D0(eight[0]), .D1(eight[1]), .SD(select[3]), .Z(picked));
`else
    assign picked = data[select] == against;
`endif

endmodule
