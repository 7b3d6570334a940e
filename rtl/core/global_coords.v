// Global position and bending angles from two piecewise-linear arctangents.
module global_coords #(
    parameter IMAGE   = "PHI",
    parameter GROUP   = 0,
    parameter ROM_DIR = "rtl/rom/"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [88:0] in_item,          // coordinate item

    output reg         out_valid,
    output reg  [78:0] out_item,         // primitive item
    output wire [4:0]  next_address,     // stamp[4:0] of the item due on the output in the next cycle
    output wire [4:0]  later_address,    // the same two cycles ahead
    output reg  [15:0] next_query,       // {uses, id1, id0} of the next cycle's out_item, for the late-kill query

    output reg  [15:0] count_converted
);

    localparam [7:0] DIGIT = "0" + GROUP;
    localparam PHI_ROM      = {ROM_DIR, "atan_position_phi_g", DIGIT, ".hex"};
    localparam THETA_ROM    = {ROM_DIR, "atan_position_theta_g", DIGIT, ".hex"};

    // The shorter name is padded with leading zero bytes, which $readmemh skips.
    /* verilator lint_off WIDTHEXPAND */
    localparam POSITION_ROM = IMAGE == "PHI" ? PHI_ROM : THETA_ROM;
    /* verilator lint_on WIDTHEXPAND */
    localparam SLOPE_ROM    = {ROM_DIR, "atan_slope.hex"};

    // COEFFICIENT ROMS
    (* ram_style = "block" *)
    reg  [35:0] position_rom [0:511];
    (* ram_style = "block" *)
    reg  [35:0] slope_rom [0:511];
    reg  [35:0] position_row, slope_row;

    initial begin
        $readmemh(POSITION_ROM, position_rom);
        $readmemh(SLOPE_ROM, slope_rom);
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] in_t0 = in_item[18:4];       // t0[14:12] is not in the slot
    /* verilator lint_on UNUSEDSIGNAL */
    wire        in_chamber = in_item[3];
    wire [17:0] in_position = in_item[36:19];
    wire [12:0] in_slope = in_item[49:37];

    always @(posedge clk) begin
        position_row <= position_rom[{in_chamber, in_position[17:10]}];
        slope_row    <= slope_rom[{in_chamber, in_slope[12:5]}];
    end

    // STAGE 0, ADDRESS
    // Item fields carried to the output: {cid, uses, id1, id0, stamp, chi2},
    // then quality, chamber and t0[11:0] for the slot.
    localparam CARRY = 39;

    reg              v0, v1, v2;
    reg  [CARRY-1:0] carry0, carry1, carry2;
    reg  [15:0]      head0, head1, head2;      // {quality, chamber, t0[11:0]}
    reg  [9:0]       d_position0;
    reg  [4:0]       d_slope0;

    always @(posedge clk) begin
        v0          <= in_valid && !rst;
        carry0      <= in_item[88:50];
        head0       <= {in_item[2:0], in_chamber, in_t0[11:0]};
        d_position0 <= in_position[9:0];
        d_slope0    <= in_slope[4:0];
    end

    // STAGE 1, MULTIPLIER INPUTS
    reg  signed [17:0] a_position1, a_slope1;

    always @(posedge clk) begin
        v1          <= v0 && !rst;
        carry1      <= carry0;
        head1       <= head0;
        a_position1 <= position_row[35:18];
        a_slope1    <= slope_row[35:18];
    end

    // STAGE 2, PRODUCTS
    // The constant terms are summed here, so the last stage adds only two
    // products to one register for each angle. The multiplier blocks hold
    // the stage 1 operands and the stage 2 products.
    wire signed [11:0] step_position2;         // product >>> 17
    wire signed [13:0] step_slope2;            // product >>> 10

    global_coords_product #(.A_WIDTH(18), .B_WIDTH(11), .P_LOW(17), .P_WIDTH(12)) position_product (
        .clk(clk), .a(position_row[17:0]), .b({1'b0, d_position0}), .p(step_position2));
    global_coords_product #(.A_WIDTH(18), .B_WIDTH(6), .P_LOW(10), .P_WIDTH(14)) slope_product (
        .clk(clk), .a(slope_row[17:0]), .b({1'b0, d_slope0}), .p(step_slope2));

    reg  signed [19:0] base_position2;         // A_position + 4
    reg  signed [19:0] base_slope2;            // A_slope + 68

    always @(posedge clk) begin
        v2                <= v1 && !rst;
        carry2            <= carry1;
        head2             <= head1;
        base_position2    <= {{2{a_position1[17]}}, a_position1} + 20'sd4;
        base_slope2       <= {{2{a_slope1[17]}}, a_slope1} + 20'sd68;
    end

    // STAGE 3, SUMS AND CLAMPS
    assign next_address  = carry2[16:12];
    assign later_address = carry1[16:12];

    wire signed [11:0] step_position = step_position2;
    wire signed [13:0] step_slope    = step_slope2;

    // The bending sum A_slope - A_position + 64 + step_slope - step_position
    // is formed as A_slope + 68 + step_slope - phi_sum, which takes one
    // carry chain less than forming the difference of the A terms first.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] phi_sum     = {base_position2[19], base_position2} + {{9{step_position[11]}}, step_position};
    wire signed [20:0] slope_sum   = {base_slope2[19], base_slope2} + {{7{step_slope[13]}}, step_slope};
    wire signed [20:0] bending_sum = slope_sum - phi_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [17:0] phi_wide     = phi_sum[20:3];
    wire signed [13:0] bending_wide = bending_sum[20:7];

    // Saturation on overflow
    wire        phi_over     = phi_wide[17:12] != {6{phi_wide[17]}};
    wire        bending_over = bending_wide[13:10] != {4{bending_wide[13]}};
    wire [12:0] phi          = phi_over ? {phi_wide[17], {12{!phi_wide[17]}}} : phi_wide[12:0];
    wire [10:0] bending      = bending_over ? {bending_wide[13], {10{!bending_wide[13]}}} : bending_wide[10:0];

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= v2;
        if (v2)
            out_item <= {carry2, head2, phi, bending};
    end

    // The query copy is kept apart from carry2, which drives the output
    // register, so that the late-kill selections load only their own flip-flops.
    (* keep *)
    always @(posedge clk)
        next_query <= carry1[33:18];

    // COUNTERS
    reg converted;

    always @(posedge clk) begin
        if (rst) begin
            converted       <= 1'b0;
            count_converted <= 16'd0;
        end else begin
            converted       <= in_valid;
            count_converted <= count_converted + {15'd0, converted};
        end
    end

endmodule

// Signed product with both operands and the result registered, two cycles
// from a and b to p. Synthesis places the three registers in a MULT18X18D.
module global_coords_product #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 11,
    parameter P_LOW   = 17,
    parameter P_WIDTH = 12
) (
    input  wire               clk,
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    output wire [P_WIDTH-1:0] p                // bits from P_LOW up of a b
);

`ifdef SYNTHESIS
    wire [17:0] a_wide = $signed(a);              // sign extended
    wire [17:0] b_wide = $signed(b);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] p_wide;
    /* verilator lint_on UNUSEDSIGNAL */

    // Every register takes CLK0 with CE0 held high and RST0 held low, so it
    // loads on every edge like the registers of the other branch.
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
        .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE0"), .REG_INPUTB_RST("RST0"),
        .REG_PIPELINE_CLK("NONE"),
        .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
        .RESETMODE("SYNC")
    ) block (
        .A17(a_wide[17]), .A16(a_wide[16]), .A15(a_wide[15]), .A14(a_wide[14]), .A13(a_wide[13]),
        .A12(a_wide[12]), .A11(a_wide[11]), .A10(a_wide[10]), .A9(a_wide[9]), .A8(a_wide[8]),
        .A7(a_wide[7]), .A6(a_wide[6]), .A5(a_wide[5]), .A4(a_wide[4]), .A3(a_wide[3]),
        .A2(a_wide[2]), .A1(a_wide[1]), .A0(a_wide[0]),
        .B17(b_wide[17]), .B16(b_wide[16]), .B15(b_wide[15]), .B14(b_wide[14]), .B13(b_wide[13]),
        .B12(b_wide[12]), .B11(b_wide[11]), .B10(b_wide[10]), .B9(b_wide[9]), .B8(b_wide[8]),
        .B7(b_wide[7]), .B6(b_wide[6]), .B5(b_wide[5]), .B4(b_wide[4]), .B3(b_wide[3]),
        .B2(b_wide[2]), .B1(b_wide[1]), .B0(b_wide[0]),
        .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0),
        .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0),
        .C2(1'b0), .C1(1'b0), .C0(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
        .P35(p_wide[35]), .P34(p_wide[34]), .P33(p_wide[33]), .P32(p_wide[32]), .P31(p_wide[31]),
        .P30(p_wide[30]), .P29(p_wide[29]), .P28(p_wide[28]), .P27(p_wide[27]), .P26(p_wide[26]),
        .P25(p_wide[25]), .P24(p_wide[24]), .P23(p_wide[23]), .P22(p_wide[22]), .P21(p_wide[21]),
        .P20(p_wide[20]), .P19(p_wide[19]), .P18(p_wide[18]), .P17(p_wide[17]), .P16(p_wide[16]),
        .P15(p_wide[15]), .P14(p_wide[14]), .P13(p_wide[13]), .P12(p_wide[12]), .P11(p_wide[11]),
        .P10(p_wide[10]), .P9(p_wide[9]), .P8(p_wide[8]), .P7(p_wide[7]), .P6(p_wide[6]),
        .P5(p_wide[5]), .P4(p_wide[4]), .P3(p_wide[3]), .P2(p_wide[2]), .P1(p_wide[1]),
        .P0(p_wide[0]));

    assign p = p_wide[P_LOW +: P_WIDTH];
`else
    reg signed [A_WIDTH-1:0] a_held;
    reg signed [B_WIDTH-1:0] b_held;
    reg        [P_WIDTH-1:0] product;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [A_WIDTH+B_WIDTH-1:0] full = a_held * b_held;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        a_held  <= a;
        b_held  <= b;
        product <= full[P_LOW +: P_WIDTH];
    end

    assign p = product;
`endif

endmodule
