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

    integer k;
    genvar  h, m, n;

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

    always @(posedge clk) begin
        occupied1 <= !rst && rec_valid;
        if (rec_valid) begin
            row1      <= in_row;
            hits1     <= rec[191:16];
            t_ref1    <= rec[206:192];
            x_ref1    <= rec[224:207];
            x_low1    <= 9'd0 - rec[215:207];
            x_exact1  <= rec[215:207] == 9'd0;
        end
    end

    assign rom_addr = occupied1 ? {row1, 1'b1} : {in_row, 1'b0};

    // LATE KILLS
    // Records are at least two cycles apart, so of each pair of neighbouring
    // stages at most one holds an item, and one lookup serves the pair.
    reg  [8:1]   valid;
    reg  [69:0]  ids;                      // group g at [14g+13:14g]
    reg  [71:0]  tags;                     // stage n at [9n-1:9n-9], {quality, stamp}
    reg  [5:1]   mirror;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [79:0]  lat_mask;                 // stage n at [16n-1:16n-16], {lat, mask}
    /* verilator lint_on UNUSEDSIGNAL */

    wire [13:0]  group_ids [0:4];
    wire [4:0]   group_killed;

    assign group_ids[0] = rec_valid ? in_ids : ids[13:0];
    assign group_ids[1] = ids[27:14];
    assign group_ids[2] = ids[41:28];
    assign group_ids[3] = ids[55:42];
    assign group_ids[4] = ids[69:56];

    // Each lookup selects the mask bit and the two generation bits of the
    // item's slot in both SLs.
    generate
        for (h = 0; h < 5; h = h + 1) begin : lookup
            wire [5:0] picked;             // {gen1, gen0, mask} of SL1, then SL3

            for (m = 0; m < 6; m = m + 1) begin : column
                wire [31:0] bits;

                for (n = 0; n < 32; n = n + 1) begin : slot
                    if (m % 3 == 0) begin : mask_bit
                        assign bits[n] = kill_mask[32*(m/3) + n];
                    end else begin : gen_bit
                        assign bits[n] = kill_gen[64*(m/3) + 2*n + (m%3) - 1];
                    end
                end

                chamber_refit_select32 selection (
                    .data(bits), .select(m < 3 ? group_ids[h][4:0] : group_ids[h][11:7]),
                    .picked(picked[m]));
            end

            assign group_killed[h] = picked[0] && picked[2:1] == group_ids[h][6:5]
                                  || picked[3] && picked[5:4] == group_ids[h][13:12];
        end
    endgenerate

    wire [8:1]   stage_killed = {group_killed[4], {2{group_killed[3]}}, {2{group_killed[2]}},
                                 {2{group_killed[1]}}, group_killed[0]};
    wire         in_take = rec_valid && !group_killed[0] && !singular;

    // The ids of a group move on when its item leaves, and are held otherwise.
    always @(posedge clk) begin
        ids[13:0] <= in_ids;
        if (valid[1]) ids[27:14] <= ids[13:0];
        if (valid[3]) ids[41:28] <= ids[27:14];
        if (valid[5]) ids[55:42] <= ids[41:28];
        if (valid[7]) ids[69:56] <= ids[55:42];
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
            wire [14:0] drift;
            wire [8:0]  wire_high;
            wire [17:0] y;

            chamber_refit_chain #(.WIDTH(15), .FUNCTION(CHAIN_SELECT_MINUS)) drift_sum (
                .a(t_ref1), .b({15{occupied1}}), .c(hit1[14:0]), .d(hit3[14:0]), .carry(1'b1),
                .sum(drift));
            chamber_refit_chain #(.WIDTH(9), .FUNCTION(CHAIN_SELECT_MINUS)) wire_sum (
                .a(x_ref1[17:9]), .b({9{occupied1}}), .c({1'b0, hit1[21:15], parity}),
                .d({1'b0, hit3[21:15], parity}), .carry(x_exact1), .sum(wire_high));
            chamber_refit_chain #(.WIDTH(18), .FUNCTION(CHAIN_PLUS_XOR)) value_sum (
                .a({wire_high, x_low1}), .b(18'd0), .c({{3{drift[14]}}, drift}), .d({18{!lat}}),
                .carry(!lat), .sum(y));

            assign value_next[18*h +: 18] = y;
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
    reg  [5:2]  occupied;
    wire [101:0] sums;                     // row p at [34p+33:34p]
    reg  [101:0] accumulator;
    wire [101:0] rounding = {ROUND_SLOPE, ROUND_POSITION, ROUND_T0 ^ {34{mirror[3]}}};

    always @(posedge clk)
        occupied <= {occupied[4:2], occupied1 && !rst};

    generate
        for (m = 0; m < 3; m = m + 1) begin : row
            wire [31:0] pair0, pair1;
            wire [32:0] half;

            chamber_refit_adder #(.WIDTH(32)) sum0 (
                .a(products[32*(4*m) +: 32]), .b(products[32*(4*m+1) +: 32]), .carry(1'b0),
                .sum(pair0));
            chamber_refit_adder #(.WIDTH(32)) sum1 (
                .a(products[32*(4*m+2) +: 32]), .b(products[32*(4*m+3) +: 32]), .carry(1'b0),
                .sum(pair1));
            chamber_refit_adder #(.WIDTH(33)) sum2 (
                .a({pair0[31], pair0}), .b({pair1[31], pair1}), .carry(1'b0), .sum(half));
            chamber_refit_chain #(.WIDTH(34), .FUNCTION(CHAIN_PLUS_SELECT)) sum3 (
                .a({half[32], half}), .b({34{occupied[4]}}), .c(accumulator[34*m +: 34]),
                .d(rounding[34*m +: 34]), .carry(1'b0), .sum(sums[34*m +: 34]));
        end
    endgenerate

    always @(posedge clk)
        accumulator <= sums;

    // The sums are held for the two cycles of the residual lanes.
    reg  [23:0] t0_sum;                    // t0q, inverted for a mirrored pattern
    reg  [20:0] position_q;                // quarter counts
    reg  [22:0] slope_f;                   // 2^-13

    always @(posedge clk) begin
        if (occupied[4]) begin
            t0_sum     <= sums[33:10];
            position_q <= sums[66:46];
            slope_f    <= sums[101:79];
        end
    end

    // STAGES 6 AND 7: SLOPE TERMS AND RESIDUALS
    // B_k = (4779 + 634 k) slopef is the slope term of SL3 layer k, and of SL1
    // layer 3 - k with the opposite sign. Lane k takes SL1 layer 3 - k in
    // stage 5 and SL3 layer k in stage 6, with the same adders.
    // B_k is built from 3 and 9 times slopef in three adder levels. In stage
    // 5 the first level takes ~slopef, every adder takes a carry of 1 and
    // every shift fills with ones, so each node gives ~(c slopef) exactly.
    wire         invert = occupied[5];
    wire [34:0]  slope_wide = {{12{slope_f[22]}}, slope_f};
    wire [24:0]  slope3;
    wire [26:0]  slope9;
    wire [29:0]  slope99;
    wire [31:0]  slope381;
    wire [32:0]  slope585;
    wire [34:0]  slope3073;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [143:0] slope_terms;              // B_k, or ~B_k in stage 5, at [36k+35:36k]
    /* verilator lint_on UNUSEDSIGNAL */

    chamber_refit_chain #(.WIDTH(25), .FUNCTION(CHAIN_BOTH_FLIP)) times3 (
        .a(slope_wide[24:0]), .b({25{invert}}), .c({slope_wide[23:0], 1'b0}), .d({25{1'b1}}),
        .carry(invert), .sum(slope3));
    chamber_refit_chain #(.WIDTH(27), .FUNCTION(CHAIN_BOTH_FLIP)) times9 (
        .a(slope_wide[26:0]), .b({27{invert}}), .c({slope_wide[23:0], 3'b000}), .d({27{1'b1}}),
        .carry(invert), .sum(slope9));
    chamber_refit_adder #(.WIDTH(30)) times99 (
        .a({slope3, {5{invert}}}), .b({{5{slope3[24]}}, slope3}), .carry(invert), .sum(slope99));
    chamber_refit_adder #(.WIDTH(32), .SUBTRACT(1)) times381 (
        .a({slope3, {7{invert}}}), .b({{7{slope3[24]}}, slope3}), .carry(invert), .sum(slope381));
    chamber_refit_adder #(.WIDTH(33)) times585 (
        .a({slope9, {6{invert}}}), .b({{6{slope9[26]}}, slope9}), .carry(invert), .sum(slope585));
    chamber_refit_chain #(.WIDTH(35), .FUNCTION(CHAIN_PLUS_FLIP)) times3073 (
        .a({slope3, {10{invert}}}), .b({35{invert}}), .c(slope_wide), .d({35{1'b1}}),
        .carry(invert), .sum(slope3073));
    chamber_refit_adder #(.WIDTH(36)) slope_term0 (
        .a({slope585, {3{invert}}}), .b({{6{slope99[29]}}, slope99}), .carry(invert),
        .sum(slope_terms[35:0]));
    chamber_refit_adder #(.WIDTH(36)) slope_term1 (
        .a({slope585[32], slope585, {2{invert}}}), .b({slope3073[34], slope3073}), .carry(invert),
        .sum(slope_terms[71:36]));
    chamber_refit_adder #(.WIDTH(36), .SUBTRACT(1)) slope_term2 (
        .a({slope3073, invert}), .b({{6{slope99[29]}}, slope99}), .carry(invert),
        .sum(slope_terms[107:72]));
    chamber_refit_adder #(.WIDTH(36)) slope_term3 (
        .a({slope381, {4{invert}}}), .b({{3{slope585[32]}}, slope585}), .carry(invert),
        .sum(slope_terms[143:108]));

    // With X the registered t0 sum, posq + X and posq - X - 1 give posq +- t0q
    // for either orientation, up to a 1 that the residual takes as its borrow.
    wire [24:0] t0_wide       = {t0_sum[23], t0_sum};
    wire [24:0] position_wide = {{4{position_q[20]}}, position_q};
    wire [24:0] offset_plus, offset_minus;

    chamber_refit_adder #(.WIDTH(25)) offset_add (
        .a(position_wide), .b(t0_wide), .carry(1'b0), .sum(offset_plus));
    chamber_refit_adder #(.WIDTH(25), .SUBTRACT(1)) offset_subtract (
        .a(position_wide), .b(t0_wide), .carry(1'b1), .sum(offset_minus));

    // REFERENCES FROM STAGE 2 TO STAGE 5
    reg  [32:0] x_ref_t0_2, x_ref_t0_3, x_ref_t0_4, x_ref_t0_5;    // {x_ref, t_ref}

    always @(posedge clk) begin
        x_ref_t0_2 <= {x_ref1[17:0], t_ref1};
        x_ref_t0_3 <= x_ref_t0_2;
        x_ref_t0_4 <= x_ref_t0_3;
        x_ref_t0_5 <= x_ref_t0_4;
    end

    // OUTPUT FIELDS
    wire [14:0] t0_out;
    wire [17:0] position_out;
    wire [12:0] slope_rounded;
    wire        slope_high = !slope_f[22] && (|slope_f[21:15] || &slope_f[14:2]);
    wire        slope_low  = slope_f[22] && !(&slope_f[21:15]);
    reg  [14:0] t0_6, t0_7, t0_8;
    reg  [17:0] position_6, position_7, position_8;
    reg  [12:0] slope_7, slope_8;

    chamber_refit_chain #(.WIDTH(15), .FUNCTION(CHAIN_PLUS_XOR)) t0_round (
        .a(x_ref_t0_5[14:0]), .b(15'd0), .c(t0_sum[16:2]), .d({15{mirror[5]}}),
        .carry(t0_sum[1] ^ mirror[5]), .sum(t0_out));
    chamber_refit_adder #(.WIDTH(18)) position_round (
        .a(x_ref_t0_5[32:15]), .b(position_q[19:2]), .carry(position_q[1]), .sum(position_out));
    chamber_refit_adder #(.WIDTH(13)) slope_round (
        .a(slope_f[15:3]), .b(13'd0), .carry(slope_f[2]), .sum(slope_rounded));

    always @(posedge clk) begin
        t0_6       <= t0_out;
        position_6 <= position_out;
        slope_7    <= slope_high ? 13'h0FFF : slope_low ? 13'h1000 : slope_rounded;
        t0_7 <= t0_6;             t0_8 <= t0_7;
        position_7 <= position_6; position_8 <= position_7;
        slope_8 <= slope_7;
    end

    // Lane inputs of SL1 from stage 4 and of SL3 from stage 5.
    wire [71:0] y_delay = value_delay[143:72];
    wire [3:0]  lat4  = lat_mask[59:56];   // SL1
    wire [3:0]  mask4 = lat_mask[51:48];
    wire [3:0]  lat5  = lat_mask[79:76];   // SL3
    wire [3:0]  mask5 = lat_mask[71:68];
    reg  [71:0] lane_y;                    // lane k at [18k+17:18k]
    reg  [3:0]  lane_lat, lane_pick, lane_present;

    // q = 4y - (s t0q + posq) - floor(A / 4096) in quarter counts, where A is
    // +B_k for SL3 layer k and -B_k for SL1 layer 3 - k. In stage 5 the term
    // is ~B_k, and floor(-B_k / 4096) is floor(~B_k / 4096) + 1 when slopef
    // is a multiple of 4096 (every factor 4779 + 634 k is odd) and
    // floor(~B_k / 4096) otherwise.
    wire         exact   = slope_f[11:0] == 12'd0;
    wire         correct = invert && exact;
    wire [39:0]  square_addr;              // lane k at [10k+9:10k], {present, ~q[8:0]}
    reg  [67:0]  residual_high;            // lane k at [17k+16:17k], ~q[24:8]
    reg  [31:0]  residual_low;             // lane k at [8k+7:8k], ~q[7:0]
    reg  [3:0]   residual_present;

    generate
        for (h = 0; h < 4; h = h + 1) begin : residuals
            wire [24:0] four_y  = {{5{lane_y[18*h+17]}}, lane_y[18*h +: 18], 2'b00};
            wire [23:0] slope_z = slope_terms[36*h+12 +: 24];
            wire [24:0] line_inverted;
            wire [24:0] q_inverted;

            always @(posedge clk) begin
                if (occupied[4]) begin
                    lane_y[18*h +: 18] <= y_delay[18*(3-h) +: 18];
                    lane_lat[h]        <= lat4[3-h];
                    lane_pick[h]       <= lat4[3-h] ^ mirror[4];
                    lane_present[h]    <= mask4[3-h];
                end else begin
                    lane_y[18*h +: 18] <= y_delay[18*h +: 18];
                    lane_lat[h]        <= lat5[h];
                    lane_pick[h]       <= lat5[h] ^ mirror[5];
                    lane_present[h]    <= mask5[h];
                end
            end

            // The lane works on ~q = ~line + slope term + correction, which
            // lets the offset selection go into the carry cells.
            chamber_refit_chain #(.WIDTH(25), .FUNCTION(CHAIN_SELECT_MINUS)) fit_offset (
                .a(four_y), .b({25{lane_pick[h]}}), .c(offset_plus), .d(offset_minus),
                .carry(!lane_lat[h]), .sum(line_inverted));
            chamber_refit_adder #(.WIDTH(25)) fit_slope (
                .a(line_inverted), .b({slope_z[23], slope_z}), .carry(correct), .sum(q_inverted));

            assign square_addr[10*h +: 10] = {lane_present[h], q_inverted[8:0]};

            always @(posedge clk) begin
                residual_high[17*h +: 17] <= q_inverted[24:8];
                residual_low[8*h +: 8]    <= q_inverted[7:0];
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
            wire [16:0] high = ~residual_high[17*h +: 17];
            wire [7:0]  low  = ~residual_low[8*h +: 8];

            assign above[h] = residual_present[h]
                           && (high[16] ? !(&high) || low == 8'd0 : |high[15:0]);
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
    wire [33:0] chi2_pairs;                // pair n at [17n+16:17n]
    wire [17:0] chi2_half;
    reg  [17:0] chi2_first;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] chi2_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (h = 0; h < 2; h = h + 1) begin : chi2_pair
            chamber_refit_adder #(.WIDTH(17)) pair (
                .a({1'b0, square[32*h +: 16]}), .b({1'b0, square[32*h+16 +: 16]}), .carry(1'b0),
                .sum(chi2_pairs[17*h +: 17]));
        end
    endgenerate

    chamber_refit_adder #(.WIDTH(18)) chi2_quad (
        .a({1'b0, chi2_pairs[16:0]}), .b({1'b0, chi2_pairs[33:17]}), .carry(1'b0), .sum(chi2_half));
    chamber_refit_adder #(.WIDTH(19)) chi2_total (
        .a({1'b0, chi2_first}), .b({1'b0, chi2_half}), .carry(1'b0), .sum(chi2_sum));

    always @(posedge clk) begin
        chi2_first     <= chi2_half;
        oversize_first <= oversize;
    end

    wire [11:0] chi2 = |oversize || |oversize_first || |chi2_sum[18:16] ? 12'hFFF : chi2_sum[15:4];

    always @(posedge clk) begin
        cand_valid <= !rst && valid[8] && !stage_killed[8];
        cand       <= {ids[69:56], tags[68:63], tags[71:69], chi2, slope_8, position_8, t0_8};
    end

    // COUNTERS
    // Events are registered and summed in the following cycle, so a counter
    // shows the events of cycle c from cycle c + 2.
    reg  [5:0] event_drops;
    reg        event_refit;
    reg  [2:0] drops;

    always @(posedge clk) begin
        if (rst) begin
            event_drops <= 6'd0;
            event_refit <= 1'b0;
        end else begin
            event_drops <= {valid[8] && group_killed[4],
                            (valid[6] || valid[7]) && group_killed[3],
                            (valid[4] || valid[5]) && group_killed[2],
                            (valid[2] || valid[3]) && group_killed[1],
                            valid[1] && group_killed[0] && !rec_valid,
                            rec_valid && !in_take};
            event_refit <= rec_valid;
        end
    end

    always @* begin
        drops = 3'd0;
        for (k = 0; k < 6; k = k + 1)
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

// 32-way selection in 4-way steps.
module chamber_refit_select32 (
    input  wire [31:0] data,
    input  wire [4:0]  select,
    output wire        picked
);

    wire [7:0] first;
    wire [1:0] second;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : level1
            chamber_refit_select4 step (.data(data[4*n +: 4]), .select(select[1:0]), .picked(first[n]));
        end
        for (n = 0; n < 2; n = n + 1) begin : level2
            chamber_refit_select4 step (.data(first[4*n +: 4]), .select(select[3:2]), .picked(second[n]));
        end
    endgenerate

    assign picked = select[4] ? second[1] : second[0];

endmodule

// 4-way selection in two LUTs. The first passes select[0] on when select[1]
// is set, so the second needs only four inputs.
(* keep_hierarchy *)
module chamber_refit_select4 (
    input  wire [3:0] data,
    input  wire [1:0] select,
    output wire       picked
);

    wire low;

    chamber_refit_select_low first (.data(data[1:0]), .select(select), .low(low));

    assign picked = select[1] ? (low ? data[3] : data[2]) : low;

endmodule

(* keep_hierarchy *)
module chamber_refit_select_low (
    input  wire [1:0] data,
    input  wire [1:0] select,
    output wire       low
);

    assign low = select[1] ? select[0] : (select[0] ? data[1] : data[0]);

endmodule

// Carry chain of ECP5 carry cells with a four-input function per bit. Bit n
// propagates the carry when FUNCTION[{d, c, b, a}] is set and otherwise
// passes on FUNCTION[{b, a}], the value with c and d low, as the cell does.
// Simulation uses the same rule, so a testbench checks the function.
module chamber_refit_chain #(
    parameter WIDTH = 8,
    parameter [15:0] FUNCTION = 16'hA55A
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

    assign chain[0] = carry;

    generate
        for (n = 0; n < CELLS; n = n + 1) begin : link
            CCU2C #(.INIT0(FUNCTION), .INIT1(FUNCTION), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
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
            // Written as selections, so an input that does not matter can be
            // unknown in four-state simulation.
            wire propagate = b[n] ? (c[n] ? (d[n] ? (a[n] ? FUNCTION[15] : FUNCTION[14])
                                                  : (a[n] ? FUNCTION[7] : FUNCTION[6]))
                                          : (d[n] ? (a[n] ? FUNCTION[11] : FUNCTION[10])
                                                  : (a[n] ? FUNCTION[3] : FUNCTION[2])))
                                  : (c[n] ? (d[n] ? (a[n] ? FUNCTION[13] : FUNCTION[12])
                                                  : (a[n] ? FUNCTION[5] : FUNCTION[4]))
                                          : (d[n] ? (a[n] ? FUNCTION[9] : FUNCTION[8])
                                                  : (a[n] ? FUNCTION[1] : FUNCTION[0])));
            wire direct    = b[n] ? (a[n] ? FUNCTION[3] : FUNCTION[2])
                                  : (a[n] ? FUNCTION[1] : FUNCTION[0]);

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
