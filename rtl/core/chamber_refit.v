// Chamber refit: eight-layer least-squares fit of one SL1 and SL3 segment pair per BX.
module chamber_refit (
    input  wire         clk,
    input  wire         rst,

    input  wire         rec_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [247:0] rec,               // category unused
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [31:0]  late_kill_mask0,
    input  wire [63:0]  late_kill_gen0,
    input  wire [31:0]  late_kill_mask1,
    input  wire [63:0]  late_kill_gen1,

    output wire [11:0]  rom_addr,          // half row, registered by the table
    input  wire [179:0] rom_word,

    output reg          cand_valid,
    output reg  [80:0]  cand,

    output reg  [15:0]  count_refits,
    output reg  [15:0]  count_refit_drops
);

    localparam [33:0] ROUND_T0       = 34'd512;    // round(S0, 10)
    localparam [33:0] ROUND_POSITION = 34'd2048;   // round(S1, 12)
    localparam [33:0] ROUND_SLOPE    = 34'd1024;   // round(S2, 11)

    // Carry chain functions, see chamber_refit_chain
    localparam [15:0] CHAIN_SELECT_MINUS = 16'hA695;   // ~a + (b ? c : d)
    localparam [15:0] CHAIN_PLUS_SELECT  = 16'h596A;   // a + (b ? c : d)
    localparam [15:0] CHAIN_PLUS_XOR     = 16'hA55A;   // a + (c ^ d)
    localparam [15:0] CHAIN_PLUS_FLIP    = 16'h96AA;   // a + (c ^ b), d high
    localparam [15:0] CHAIN_BOTH_FLIP    = 16'h5A66;   // (a ^ b) + (c ^ b), d high
    localparam [15:0] CHAIN_CARRY        = 16'h000A;   // carry a into the next field, c and d high

    integer k;
    genvar  h, m;

    // KILLS OF THE PREVIOUS CYCLE
    reg [63:0]  kill_mask;
    reg [127:0] kill_gen;

    always @(posedge clk) begin
        if (rst) begin
            kill_mask <= 64'd0;
            kill_gen  <= 128'd0;
        end else begin
            kill_mask <= {late_kill_mask1, late_kill_mask0};
            kill_gen  <= {late_kill_gen1, late_kill_gen0};
        end
    end

    // Lat bits of a four-layer SL with one layer missing, in layer order.
    function [2:0] squeeze;
        input [3:0] lat;
        input [3:0] mask;
        begin
            case (mask)
                4'b1110: squeeze = lat[3:1];
                4'b1101: squeeze = {lat[3:2], lat[0]};
                4'b1011: squeeze = {lat[3], lat[1:0]};
                default: squeeze = lat[2:0];
            endcase
        end
    endfunction

    function [1:0] missing;
        input [3:0] mask;
        begin
            case (mask)
                4'b1110: missing = 2'd0;
                4'b1101: missing = 2'd1;
                4'b1011: missing = 2'd2;
                default: missing = 2'd3;
            endcase
        end
    endfunction

    // STAGE 1: ROW AND RECORD
    // Stage n registers hold an item n cycles after its pair record arrived.
    wire [7:0]  in_mask = rec[7:0];
    wire [7:0]  in_lat  = rec[15:8];
    wire [13:0] in_ids  = rec[245:232];

    wire        mirrored = in_mask[0] ? in_lat[0] : in_mask[1] ? in_lat[1]
                         : in_mask[2] ? in_lat[2] : in_lat[3];
    wire [7:0]  lat_kept = in_lat ^ {8{mirrored}};
    wire        full1 = in_mask[3:0] == 4'hF;
    wire        full3 = in_mask[7:4] == 4'hF;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  short1 = squeeze(lat_kept[3:0], in_mask[3:0]);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  short3 = squeeze(lat_kept[7:4], in_mask[7:4]);
    wire [1:0]  miss1 = missing(in_mask[3:0]);
    wire [1:0]  miss3 = missing(in_mask[7:4]);
    reg  [10:0] in_row;

    always @* begin
        if (full1 && full3)
            in_row = {4'd0, lat_kept[7:4], lat_kept[3:1]};
        else if (full3)
            in_row = 11'd128 + {3'd0, miss1, 6'd0} + {5'd0, lat_kept[7:4], short1[2:1]};
        else if (full1)
            in_row = 11'd384 + {3'd0, miss3, 6'd0} + {5'd0, short3, lat_kept[3:1]};
        else
            in_row = 11'd640 + {2'd0, miss1, miss3, 5'd0} + {6'd0, short3, short1[2:1]};
    end

    wire        singular = (in_lat & in_mask) == 8'd0 || (in_lat & in_mask) == in_mask;
    wire [2:0]  in_quality = full1 && full3 ? 3'd5 : full1 || full3 ? 3'd4 : 3'd3;

    // Records are at least two cycles apart, so the record register still
    // holds the SL3 hits in the cycle after the SL1 hit values are formed.
    reg          occupied1;
    reg  [10:0]  row1;
    reg  [175:0] hits1;                    // {cell, time} of hit h at [22h+21:22h]
    reg  [14:0]  t_ref1;
    reg  [17:0]  x_ref1;
    reg  [8:0]   x_low1;                   // -x_ref mod 512
    reg          x_exact1;                 // x_ref[8:0] == 0
    wire [8:0]   x_low;

    chamber_refit_adder #(.WIDTH(9), .SUBTRACT(1)) x_negate (
        .a(9'd0), .b(rec[215:207]), .carry(1'b0), .sum(x_low));

    always @(posedge clk) begin
        occupied1 <= !rst && rec_valid;
        if (rec_valid) begin
            row1      <= in_row;
            hits1     <= rec[191:16];
            t_ref1    <= rec[206:192];
            x_ref1    <= rec[224:207];
            x_low1    <= x_low;
            x_exact1  <= rec[215:207] == 9'd0;
        end
    end

    assign rom_addr = occupied1 ? {row1, 1'b1} : {in_row, 1'b0};

    // LATE KILLS
    // Records are at least two cycles apart, so of stages 2g - 1 and 2g at
    // most one holds an item, and one lookup serves the pair as group g.
    // Group 0 is the arriving record.
    reg  [8:1]   valid;
    reg  [55:0]  ids;                      // group g at [14g-1:14g-14]
    reg  [71:0]  tags;                     // stage n at [9n-1:9n-9], {quality, stamp}
    reg  [5:1]   mirror;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [79:0]  lat_mask;                 // stage n at [16n-1:16n-16], {lat, mask}
    /* verilator lint_on UNUSEDSIGNAL */

    wire [13:0]  group_ids [0:4];
    wire [4:0]   group_killed;

    assign group_ids[0] = in_ids;
    assign group_ids[1] = ids[13:0];
    assign group_ids[2] = ids[27:14];
    assign group_ids[3] = ids[41:28];
    assign group_ids[4] = ids[55:42];

    // Each lookup tests the item's slot in both SLs.
    generate
        for (h = 0; h < 5; h = h + 1) begin : lookup
            wire [1:0] named;

            tile_kill32 sl1 (.mask(kill_mask[31:0]), .gen(kill_gen[63:0]),
                .id(group_ids[h][6:0]), .named(named[0]));
            tile_kill32 sl3 (.mask(kill_mask[63:32]), .gen(kill_gen[127:64]),
                .id(group_ids[h][13:7]), .named(named[1]));

            assign group_killed[h] = named != 2'd0;
        end
    endgenerate

    wire [8:1]   stage_killed = {{2{group_killed[4]}}, {2{group_killed[3]}}, {2{group_killed[2]}},
                                 {2{group_killed[1]}}};
    wire         in_take = rec_valid && !group_killed[0] && !singular;

    // The ids of a group move on when its item leaves, and are held otherwise.
    always @(posedge clk) begin
        if (rec_valid) ids[13:0]  <= in_ids;
        if (valid[2])  ids[27:14] <= ids[13:0];
        if (valid[4])  ids[41:28] <= ids[27:14];
        if (valid[6])  ids[55:42] <= ids[41:28];
    end

    always @(posedge clk) begin
        if (rst)
            valid <= 8'd0;
        else
            valid <= {valid[7:1] & ~stage_killed[7:1], in_take};
        tags       <= {tags[62:0], in_quality, rec[231:226]};
        mirror     <= {mirror[4:1], mirrored};
        lat_mask   <= {lat_mask[63:0], in_lat, in_mask};
    end

    // STAGES 2 AND 3: HIT VALUES
    // Four units form the SL1 values in stage 1 and the SL3 values in stage 2,
    // straight into the multiplier input registers.
    reg  [71:0] value;                     // layer l at [18l+17:18l]
    wire [71:0] value_next;
    wire [3:0]  lat1 = lat_mask[11:8];     // SL1 lat bits in stage 1
    wire [3:0]  lat2 = lat_mask[31:28];    // SL3 lat bits in stage 2

    // The SL selection and the drift sign are taken by the carry cells.
    generate
        for (h = 0; h < 4; h = h + 1) begin : values
            wire [21:0] hit1   = hits1[22*h +: 22];
            wire [21:0] hit3   = hits1[22*(h+4) +: 22];
            wire        parity = h % 2 == 1;
            wire        lat    = occupied1 ? lat1[h] : lat2[h];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [43:0] sum;                 // separators at 15 and 25
            /* verilator lint_on UNUSEDSIGNAL */
            wire [14:0] drift     = sum[14:0];
            wire [8:0]  wire_high = sum[24:16];

            // drift, wire position and value as three fields of one chain
            chamber_refit_chain #(.WIDTH(44), .FUNCTIONS({{18{CHAIN_PLUS_XOR}}, CHAIN_CARRY,
                    {9{CHAIN_SELECT_MINUS}}, CHAIN_CARRY, {15{CHAIN_SELECT_MINUS}}})) fields (
                .a({wire_high, x_low1, !lat, x_ref1[17:9], x_exact1, t_ref1}),
                .b({19'd0, {9{occupied1}}, 1'b0, {15{occupied1}}}),
                .c({{3{drift[14]}}, drift, 1'b1, 1'b0, hit1[21:15], parity, 1'b1, hit1[14:0]}),
                .d({{18{!lat}}, 1'b1, 1'b0, hit3[21:15], parity, 1'b1, hit3[14:0]}),
                .carry(1'b1), .sum(sum));

            assign value_next[18*h +: 18] = sum[43:26];
        end
    endgenerate

    // y of the SL1 layers leaves the delay at stage 4 and of the SL3 layers at stage 5.
    reg  [143:0] value_delay;              // delay n at [72n-1:72n-72]

    always @(posedge clk) begin
        value       <= value_next;
        value_delay <= {value_delay[71:0], value};
    end

    // STAGES 3 AND 4: PRODUCTS
    // The multipliers take half row 0 in stage 2 and half row 1 in stage 3.
    wire [383:0] products;                 // coefficient 4p + layer at [32k+31:32k]

    // The multiplier blocks hold their own copy of the hit values, loaded
    // with value, so both operands and the product are registered inside.
    generate
        for (m = 0; m < 12; m = m + 1) begin : multiplier
            chamber_refit_product #(.A_WIDTH(15), .B_WIDTH(18), .P_WIDTH(32)) multiply (
                .clk(clk), .a(rom_word[15*m +: 15]), .b(value_next[18*(m % 4) +: 18]),
                .p(products[32*m +: 32]));
        end
    endgenerate

    // STAGES 4 AND 5: SUMS
    // The last adder of each row takes the rounding term with half row 0 in
    // stage 3 and the registered half sum with half row 1 in stage 4. A
    // mirrored pattern starts the t0 sum at -513 and inverts it, because
    // ~(P - 513) = 512 - P rounds the negated sum.
    // Each row is one chain of four fields. The residuals are formed modulo
    // 2^21, so the t0 row is needed modulo 2^31 only. A position half row
    // sums to less than 0.56 per count and fits 32 bits.
    reg  [5:2]  occupied;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [30:0] t0_full;
    wire [32:0] position_full;
    wire [33:0] slope_full;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        occupied <= {occupied[4:2], occupied1 && !rst};

    generate
        for (m = 0; m < 3; m = m + 1) begin : row
            localparam PAIR  = m == 0 ? 31 : 32;
            localparam HALF  = m == 0 ? 31 : m == 1 ? 32 : 33;
            localparam FULL  = m == 0 ? 31 : m == 1 ? 33 : 34;
            localparam WIDTH = 2*PAIR + HALF + FULL + 3;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0]      product0 = products[32*(4*m) +: 32];
            wire [31:0]      product1 = products[32*(4*m+1) +: 32];
            wire [31:0]      product2 = products[32*(4*m+2) +: 32];
            wire [31:0]      product3 = products[32*(4*m+3) +: 32];
            wire [WIDTH-1:0] sum;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [PAIR-1:0]  pair0 = sum[PAIR-1:0];
            wire [PAIR-1:0]  pair1 = sum[2*PAIR:PAIR+1];
            wire [HALF-1:0]  half  = sum[2*PAIR+HALF+1:2*PAIR+2];
            wire [FULL-1:0]  full  = sum[WIDTH-1:WIDTH-FULL];
            wire [FULL-1:0]  rounding = m == 0 ? ROUND_T0[FULL-1:0] ^ {FULL{mirror[3]}}
                                      : m == 1 ? ROUND_POSITION[FULL-1:0] : ROUND_SLOPE[FULL-1:0];
            reg  [FULL-1:0]  accumulator;

            chamber_refit_chain #(.WIDTH(WIDTH), .FUNCTIONS({{FULL{CHAIN_PLUS_SELECT}}, CHAIN_CARRY,
                    {HALF{CHAIN_PLUS_XOR}}, CHAIN_CARRY, {PAIR{CHAIN_PLUS_XOR}}, CHAIN_CARRY,
                    {PAIR{CHAIN_PLUS_XOR}}})) tree (
                .a({{(FULL-HALF){half[HALF-1]}}, half, 1'b0, {(HALF-PAIR){pair0[PAIR-1]}}, pair0,
                    1'b0, product2[PAIR-1:0], 1'b0, product0[PAIR-1:0]}),
                .b({{FULL{occupied[4]}}, {(HALF+2*PAIR+3){1'b0}}}),
                .c({accumulator, 1'b1, {(HALF-PAIR){pair1[PAIR-1]}}, pair1, 1'b1, product3[PAIR-1:0],
                    1'b1, product1[PAIR-1:0]}),
                .d({rounding, 1'b1, {HALF{1'b0}}, 1'b1, {PAIR{1'b0}}, 1'b1, {PAIR{1'b0}}}),
                .carry(1'b0), .sum(sum));

            always @(posedge clk)
                accumulator <= full;

            if (m == 0) begin : t0
                assign t0_full = full;
            end else if (m == 1) begin : position
                assign position_full = full;
            end else begin : slope
                assign slope_full = full;
            end
        end
    endgenerate

    // The sums are held for the two cycles of the residual lanes.
    reg  [20:0] t0_sum;                    // t0q modulo 2^21, inverted for a mirrored pattern
    reg  [20:0] position_q;                // quarter counts modulo 2^21
    reg  [22:0] slope_f;                   // 2^-13

    always @(posedge clk) begin
        if (occupied[4]) begin
            t0_sum     <= t0_full[30:10];
            position_q <= position_full[32:12];
            slope_f    <= slope_full[33:11];
        end
    end

    // STAGES 6 AND 7: SLOPE TERMS AND RESIDUALS
    // B_k = (4779 + 634 k) slopef is the slope term of SL3 layer k, and of SL1
    // layer 3 - k with the opposite sign. Lane k takes SL1 layer k in stage 5
    // and SL3 layer k in stage 6, and its last adder selects the term.
    // B_k is built from 3 and 9 times slopef in three adder levels. In stage
    // 5 the first level takes ~slopef, every adder takes a carry of 1 and
    // every shift fills with ones, so each node gives ~(c slopef) exactly.
    // The residuals are formed modulo 2^21, so every node is kept modulo 2^33.
    // The low bits of a shifted operand pass unchanged, so each adder starts
    // at its shift, with the carry that the filled bits would give.
    wire         invert = occupied[5];
    wire [32:0]  slope_wide = {{10{slope_f[22]}}, slope_f};
    wire [24:0]  slope3;
    wire [26:0]  slope9;
    wire [32:0]  slope3073;
    wire [28:0]  slope381;                 // modulo 2^29, shifted by 4 in B_3
    wire [29:0]  slope99;
    wire [32:0]  slope585;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0]  term0;                    // B_0[32:3]
    wire [30:0]  term1;                    // B_1[32:2]
    wire [32:0]  term2;                    // B_2[32:0]
    wire [28:0]  term3;                    // B_3[32:4]
    /* verilator lint_on UNUSEDSIGNAL */
    wire [83:0]  slope_z = {term3[28:8], term2[32:12], term1[30:10], term0[29:9]};    // B_k[32:12]

    // Carry chains are kept apart here, because timing analysis would carry
    // the arrival of a lower field through the whole chain.
    chamber_refit_chain #(.WIDTH(25), .FUNCTION(CHAIN_BOTH_FLIP)) times3 (
        .a(slope_wide[24:0]), .b({25{invert}}), .c({slope_wide[23:0], 1'b0}), .d({25{1'b1}}),
        .carry(invert), .sum(slope3));
    chamber_refit_chain #(.WIDTH(27), .FUNCTION(CHAIN_BOTH_FLIP)) times9 (
        .a(slope_wide[26:0]), .b({27{invert}}), .c({slope_wide[23:0], 3'b000}), .d({27{1'b1}}),
        .carry(invert), .sum(slope9));
    chamber_refit_adder #(.WIDTH(25)) times99 (
        .a(slope3), .b({{5{slope3[24]}}, slope3[24:5]}), .carry(invert), .sum(slope99[29:5]));
    chamber_refit_adder #(.WIDTH(29), .SUBTRACT(1)) times381 (
        .a({slope3[21:0], {7{invert}}}), .b({{4{slope3[24]}}, slope3}), .carry(invert), .sum(slope381));
    chamber_refit_adder #(.WIDTH(27)) times585 (
        .a(slope9), .b({{6{slope9[26]}}, slope9[26:6]}), .carry(invert), .sum(slope585[32:6]));
    chamber_refit_chain #(.WIDTH(33), .FUNCTION(CHAIN_PLUS_FLIP)) times3073 (
        .a({slope3[22:0], {10{invert}}}), .b({33{invert}}), .c(slope_wide), .d({33{1'b1}}),
        .carry(invert), .sum(slope3073));
    chamber_refit_adder #(.WIDTH(30)) slope_term0 (
        .a(slope585[29:0]), .b({{3{slope99[29]}}, slope99[29:3]}), .carry(invert), .sum(term0));
    chamber_refit_adder #(.WIDTH(31)) slope_term1 (
        .a(slope585[30:0]), .b(slope3073[32:2]), .carry(invert), .sum(term1));
    chamber_refit_adder #(.WIDTH(33), .SUBTRACT(1)) slope_term2 (
        .a({slope3073[31:0], invert}), .b({{3{slope99[29]}}, slope99}), .carry(invert), .sum(term2));
    chamber_refit_adder #(.WIDTH(29)) slope_term3 (
        .a(slope381), .b(slope585[32:4]), .carry(invert), .sum(term3));

    assign slope99[4:0]  = slope3[4:0];
    assign slope585[5:0] = slope9[5:0];

    // REFERENCES FROM STAGE 2 TO STAGE 5
    reg  [32:0] x_ref_t0_2, x_ref_t0_3, x_ref_t0_4, x_ref_t0_5;    // {x_ref, t_ref}

    always @(posedge clk) begin
        x_ref_t0_2 <= {x_ref1[17:0], t_ref1};
        x_ref_t0_3 <= x_ref_t0_2;
        x_ref_t0_4 <= x_ref_t0_3;
        x_ref_t0_5 <= x_ref_t0_4;
    end

    // OFFSETS AND OUTPUT FIELDS
    // With X the registered t0 sum, posq + X and posq - X - 1 give posq +- t0q
    // for either orientation, up to a 1 that the residual takes as its borrow.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [91:0] fields;                    // separators at 21, 43, 59 and 78
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0] offset_plus   = fields[20:0];
    wire [20:0] offset_minus  = fields[42:22];
    wire [14:0] t0_out        = fields[58:44];
    wire [17:0] position_out  = fields[77:60];
    wire [12:0] slope_rounded = fields[91:79];
    wire        slope_high = !slope_f[22] && (|slope_f[21:15] || &slope_f[14:2]);
    wire        slope_low  = slope_f[22] && !(&slope_f[21:15]);
    reg  [14:0] t0_6, t0_7, t0_8;
    reg  [17:0] position_6, position_7, position_8;
    reg  [12:0] slope_7, slope_8;

    chamber_refit_chain #(.WIDTH(92), .FUNCTIONS({{13{CHAIN_PLUS_XOR}}, CHAIN_CARRY,
            {18{CHAIN_PLUS_XOR}}, CHAIN_CARRY, {15{CHAIN_PLUS_XOR}}, CHAIN_CARRY,
            {21{CHAIN_PLUS_XOR}}, CHAIN_CARRY, {21{CHAIN_PLUS_XOR}}})) offsets (
        .a({slope_f[15:3], slope_f[2], x_ref_t0_5[32:15], position_q[1], x_ref_t0_5[14:0],
            t0_sum[1] ^ mirror[5], position_q, 1'b0, position_q}),
        .b(92'd0),
        .c({13'd0, 1'b1, position_q[19:2], 1'b1, t0_sum[16:2], 1'b1, t0_sum, 1'b1, t0_sum}),
        .d({13'd0, 1'b1, 18'd0, 1'b1, {15{mirror[5]}}, 1'b1, {21{1'b1}}, 1'b1, 21'd0}),
        .carry(1'b0), .sum(fields));

    always @(posedge clk) begin
        t0_6       <= t0_out;
        position_6 <= position_out;
        slope_7    <= slope_high ? 13'h0FFF : slope_low ? 13'h1000 : slope_rounded;
        t0_7 <= t0_6;             t0_8 <= t0_7;
        position_7 <= position_6; position_8 <= position_7;
        slope_8 <= slope_7;
    end

    // Lane inputs of SL1 from stage 4 and of SL3 from stage 5.
    wire [3:0]  lat4  = lat_mask[59:56];   // SL1
    wire [3:0]  mask4 = lat_mask[51:48];
    wire [3:0]  lat5  = lat_mask[79:76];   // SL3
    wire [3:0]  mask5 = lat_mask[71:68];
    reg  [71:0] lane_y;                    // lane k at [18k+17:18k]
    reg  [3:0]  lane_minus, lane_pick, lane_present;

    // q = 4y - (s t0q + posq) - floor(A / 4096) in quarter counts, where A is
    // -B_(3-k) for SL1 layer k and +B_k for SL3 layer k. In stage 5 the term
    // is ~B, and floor(-B / 4096) is floor(~B / 4096) + 1 when slopef is a
    // multiple of 4096 (every factor 4779 + 634 k is odd) and floor(~B / 4096)
    // otherwise. Every residual of the table's rows lies within +-2^20 for
    // hit values within +-2^17, so 21 bits hold it exactly.
    wire         exact   = slope_f[11:0] == 12'd0;
    wire         correct = invert && exact;
    wire [39:0]  square_addr;              // lane k at [10k+9:10k], {present, ~q[8:0]}
    reg  [51:0]  residual_high;            // lane k at [13k+12:13k], ~q[20:8]
    reg  [31:0]  residual_low;             // lane k at [8k+7:8k], ~q[7:0]
    reg  [3:0]   residual_present;

    always @(posedge clk)
        lane_y <= value_delay[143:72];

    generate
        for (h = 0; h < 4; h = h + 1) begin : residuals
            always @(posedge clk) begin
                if (occupied[4]) begin
                    lane_minus[h]   <= !lat4[h];
                    lane_pick[h]    <= lat4[h] ^ mirror[4];
                    lane_present[h] <= mask4[h];
                end else begin
                    lane_minus[h]   <= !lat5[h];
                    lane_pick[h]    <= lat5[h] ^ mirror[5];
                    lane_present[h] <= mask5[h];
                end
            end
        end

        // The lane works on ~q = ~line + slope term + correction, which lets
        // the offset and the term selections go into the carry cells.
        for (h = 0; h < 4; h = h + 1) begin : lane
            /* verilator lint_off UNUSEDSIGNAL */
            wire [42:0] sum;                 // separator at 21
            /* verilator lint_on UNUSEDSIGNAL */
            wire [20:0] four_y = {lane_y[18*h+17], lane_y[18*h +: 18], 2'b00};

            chamber_refit_chain #(.WIDTH(43), .FUNCTIONS({{21{CHAIN_PLUS_SELECT}}, CHAIN_CARRY,
                    {21{CHAIN_SELECT_MINUS}}})) fit (
                .a({sum[20:0], correct, four_y}),
                .b({{21{invert}}, 1'b0, {21{lane_pick[h]}}}),
                .c({slope_z[21*(3-h) +: 21], 1'b1, offset_plus}),
                .d({slope_z[21*h +: 21], 1'b1, offset_minus}),
                .carry(lane_minus[h]), .sum(sum));

            assign square_addr[10*h +: 10] = {lane_present[h], sum[30:22]};

            always @(posedge clk) begin
                residual_high[13*h +: 13] <= sum[42:30];
                residual_low[8*h +: 8]    <= sum[29:22];
                residual_present[h]       <= lane_present[h];
            end
        end
    endgenerate

    // STAGES 7 AND 8: SQUARES
    // The squares come from two block RAM tables of 1K x 16 with two read
    // ports each. Entry {1, ~q[8:0]} holds q^2, and an absent layer reads the
    // zero half. The table output is registered in the fabric.
    reg  [15:0] square_table_a [0:1023];
    reg  [15:0] square_table_b [0:1023];
    reg  [63:0] square_read;
    reg  [63:0] square;                    // lane k at [16k+15:16k]
    reg  [3:0]  oversize, oversize_first;
    reg  [8:0]  magnitude;
    integer     entry;
    wire [3:0]  above;

    // A residual of 256 or more saturates the chi-square on its own.
    generate
        for (h = 0; h < 4; h = h + 1) begin : range
            wire [12:0] high = residual_high[13*h +: 13];
            wire [7:0]  low  = residual_low[8*h +: 8];

            // ~q[20:8] not all equal to its sign, or q = -256. Each LUT
            // compares three bits with the sign.
            (* keep *)
            wire [3:0]  differ = {high[11:9] != {3{high[12]}}, high[8:6] != {3{high[12]}},
                                  high[5:3] != {3{high[12]}}, high[2:0] != {3{high[12]}}};

            assign above[h] = residual_present[h] && (differ != 4'd0 || !high[12] && &low);
        end
    endgenerate

    initial begin
        for (entry = 0; entry < 1024; entry = entry + 1) begin
            magnitude = entry[8] ? ~entry[8:0] : entry[8:0] + 9'd1;
            square_table_a[entry] = entry[9] ? magnitude * magnitude : 16'd0;
            square_table_b[entry] = entry[9] ? magnitude * magnitude : 16'd0;
        end
    end

    always @(posedge clk) begin
        square_read[15:0]  <= square_table_a[square_addr[9:0]];
        square_read[31:16] <= square_table_a[square_addr[19:10]];
        square_read[47:32] <= square_table_b[square_addr[29:20]];
        square_read[63:48] <= square_table_b[square_addr[39:30]];
        square             <= square_read;
        oversize           <= above;
    end

    // STAGES 8 AND 9: CHI-SQUARE AND CANDIDATE
    // One adder tree sums the SL1 squares in stage 8 and the SL3 squares in
    // stage 9, and the SL1 sum is kept for the total.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [73:0] chi2_chain;                // separators at 17, 35 and 54
    wire [18:0] chi2_sum   = chi2_chain[73:55];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16:0] chi2_pair0 = chi2_chain[16:0];
    wire [16:0] chi2_pair1 = chi2_chain[34:18];
    wire [17:0] chi2_half  = chi2_chain[53:36];
    reg  [17:0] chi2_first;

    chamber_refit_chain #(.WIDTH(74), .FUNCTIONS({{19{CHAIN_PLUS_XOR}}, CHAIN_CARRY,
            {18{CHAIN_PLUS_XOR}}, CHAIN_CARRY, {17{CHAIN_PLUS_XOR}}, CHAIN_CARRY,
            {17{CHAIN_PLUS_XOR}}})) chi2_tree (
        .a({1'b0, chi2_first, 1'b0, 1'b0, chi2_pair0, 1'b0, 1'b0, square[47:32], 1'b0, 1'b0,
            square[15:0]}),
        .b(74'd0),
        .c({1'b0, chi2_half, 1'b1, 1'b0, chi2_pair1, 1'b1, 1'b0, square[63:48], 1'b1, 1'b0,
            square[31:16]}),
        .d({19'd0, 1'b1, 18'd0, 1'b1, 17'd0, 1'b1, 17'd0}),
        .carry(1'b0), .sum(chi2_chain));

    always @(posedge clk) begin
        chi2_first     <= chi2_half;
        oversize_first <= oversize;
    end

    wire [11:0] chi2 = |oversize || |oversize_first || |chi2_sum[18:16] ? 12'hFFF : chi2_sum[15:4];

    always @(posedge clk) begin
        cand_valid <= !rst && valid[8] && !stage_killed[8];
        cand       <= {ids[55:42], tags[68:63], tags[71:69], chi2, slope_8, position_8, t0_8};
    end

    // COUNTERS
    // Events are registered and summed in the following cycle, so a counter
    // shows the events of cycle c from cycle c + 2.
    reg  [4:0] event_drops;
    reg        event_refit;
    reg  [2:0] drops;

    always @(posedge clk) begin
        if (rst) begin
            event_drops <= 5'd0;
            event_refit <= 1'b0;
        end else begin
            event_drops <= {(valid[7] || valid[8]) && group_killed[4],
                            (valid[5] || valid[6]) && group_killed[3],
                            (valid[3] || valid[4]) && group_killed[2],
                            (valid[1] || valid[2]) && group_killed[1],
                            rec_valid && !in_take};
            event_refit <= rec_valid;
        end
    end

    always @* begin
        drops = 3'd0;
        for (k = 0; k < 5; k = k + 1)
            drops = drops + {2'd0, event_drops[k]};
    end

    always @(posedge clk) begin
        if (rst) begin
            count_refits      <= 16'd0;
            count_refit_drops <= 16'd0;
        end else begin
            count_refits      <= count_refits + {15'd0, event_refit};
            count_refit_drops <= count_refit_drops + {13'd0, drops};
        end
    end

endmodule

// Two-operand adder with a carry input, as one carry chain.
module chamber_refit_adder #(
    parameter WIDTH    = 8,
    parameter SUBTRACT = 0                 // a - b - carry instead of a + b + carry
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    localparam [15:0] PLUS_XOR = 16'hA55A;   // a + (c ^ d)

    // a - b - carry = a + ~b + !carry
    chamber_refit_chain #(.WIDTH(WIDTH), .FUNCTION(PLUS_XOR)) carry_chain (
        .a(a), .b({WIDTH{1'b0}}), .c(b), .d({WIDTH{SUBTRACT != 0}}),
        .carry(carry ^ (SUBTRACT != 0)), .sum(sum));

endmodule

// Carry chain of ECP5 carry cells with a four-input function per bit. Bit n
// propagates the carry when FUNCTIONS[16n + {d, c, b, a}] is set and
// otherwise passes on FUNCTIONS[16n + {b, a}], the value with c and d low, as
// the cell does. Simulation uses the same rule, so a testbench checks the
// functions.
module chamber_refit_chain #(
    parameter WIDTH = 8,
    parameter [15:0] FUNCTION = 16'hA55A,
    parameter [16*WIDTH-1:0] FUNCTIONS = {WIDTH{FUNCTION}}    // bit n at [16n+15:16n]
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire [WIDTH-1:0] d,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    genvar n;

`ifdef SYNTHESIS
    localparam CELLS = (WIDTH + 1) / 2;

    wire [2*CELLS-1:0] pad_a = {{(2*CELLS-WIDTH){1'b0}}, a};
    wire [2*CELLS-1:0] pad_b = {{(2*CELLS-WIDTH){1'b0}}, b};
    wire [2*CELLS-1:0] pad_c = {{(2*CELLS-WIDTH){1'b0}}, c};
    wire [2*CELLS-1:0] pad_d = {{(2*CELLS-WIDTH){1'b0}}, d};
    wire [2*CELLS-1:0] pad_sum;
    wire [CELLS:0]     chain;

    localparam [32*CELLS-1:0] PAD_FUNCTIONS = {{(2*CELLS-WIDTH){FUNCTION}}, FUNCTIONS};

    assign chain[0] = carry;

    generate
        for (n = 0; n < CELLS; n = n + 1) begin : link
            CCU2C #(.INIT0(PAD_FUNCTIONS[32*n +: 16]), .INIT1(PAD_FUNCTIONS[32*n+16 +: 16]),
                    .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
                .CIN(chain[n]),
                .A0(pad_a[2*n]), .B0(pad_b[2*n]), .C0(pad_c[2*n]), .D0(pad_d[2*n]),
                .A1(pad_a[2*n+1]), .B1(pad_b[2*n+1]), .C1(pad_c[2*n+1]), .D1(pad_d[2*n+1]),
                .S0(pad_sum[2*n]), .S1(pad_sum[2*n+1]), .COUT(chain[n+1]));
        end
    endgenerate

    assign sum = pad_sum[WIDTH-1:0];
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH:0] chain;
    /* verilator lint_on UNUSEDSIGNAL */

    assign chain[0] = carry;

    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : link
            localparam [15:0] F = FUNCTIONS[16*n +: 16];

            // Written as selections, so an input that does not matter can be
            // unknown in four-state simulation.
            wire propagate = b[n] ? (c[n] ? (d[n] ? (a[n] ? F[15] : F[14])
                                                  : (a[n] ? F[7] : F[6]))
                                          : (d[n] ? (a[n] ? F[11] : F[10])
                                                  : (a[n] ? F[3] : F[2])))
                                  : (c[n] ? (d[n] ? (a[n] ? F[13] : F[12])
                                                  : (a[n] ? F[5] : F[4]))
                                          : (d[n] ? (a[n] ? F[9] : F[8])
                                                  : (a[n] ? F[1] : F[0])));
            wire direct    = b[n] ? (a[n] ? F[3] : F[2])
                                  : (a[n] ? F[1] : F[0]);

            assign sum[n]     = propagate ^ chain[n];
            assign chain[n+1] = propagate ? chain[n] : direct;
        end
    endgenerate
`endif

endmodule

// Signed product with both operands and the result registered, two cycles
// from a and b to p. Synthesis places the three registers in a MULT18X18D.
module chamber_refit_product #(
    parameter A_WIDTH = 15,
    parameter B_WIDTH = 18,
    parameter P_WIDTH = 32
) (
    input  wire               clk,
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    output wire [P_WIDTH-1:0] p                // low bits of a b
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

    assign p = p_wide[P_WIDTH-1:0];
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
        product <= full[P_WIDTH-1:0];
    end

    assign p = product;
`endif

endmodule
