// Least-squares fit of one laterality hypothesis per cycle, b = C y.
module sl_fit #(
    parameter COUNT_BITS = 32,
    parameter FIT_TABLE  = "rtl/rom/sl_fit_table.hex"
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [7:0]            fit_addr,       // {mask, lat}, one cycle ahead
    input  wire                  cand_valid,
    input  wire [3:0]            cand_mask,
    input  wire [3:0]            cand_lat,
    input  wire [1:0]            cand_ref,
    input  wire [43:0]           cand_drift,
    input  wire [11:0]           cand_step,
    input  wire [23:0]           cand_tag,
    input  wire [14:0]           cand_time,
    input  wire [7:0]            cand_half,
    input  wire [9:0]            cand_drift_min, // -512 to 0
    input  wire [9:0]            cand_drift_max, // 0 to 512

    output wire [9:0]            chi2_addr,      // {class, |e|}, registered by the table
    input  wire [10:0]           chi2_word,      // {reject, chi2}, one cycle after chi2_addr

    output reg                   segment_valid,
    output reg  [95:0]           segment,

    output reg  [COUNT_BITS-1:0] count_fits_rejected,
    output reg  [COUNT_BITS-1:0] count_segments_out
);

    // Carry chain functions, see sl_carry_chain. Two sums of one stage share
    // a chain where that saves a feed-in cell.
    localparam [15:0] PLUS_XOR     = 16'hA55A;   // a + (c ^ d)
    localparam [15:0] SELECT_MINUS = 16'hA695;   // ~a + (b ? c : d)

    integer k;
    genvar  i;

    // FIT ROM
    reg  [107:0] fit_rom [0:255];
    reg  [107:0] rom_row;

    initial $readmemh(FIT_TABLE, fit_rom);

    always @(posedge clk)
        rom_row <= fit_rom[fit_addr];

    // RESIDUAL SELECTION
    // The residual of a 4-hit fit is e = X + Y with X of 0, P or 2 P and Y of
    // 0, Q, -Q or 2 Q, where P = h0 - 2 h1 + h2 and Q = h1 - 2 h2 + h3. Classes
    // 2 and 3 give e / 2, which the chi-square table scales back:
    // {class, X select, Y select}.
    function [5:0] residual(input [3:0] lat);
        integer n, alpha, beta;
        integer side [0:3];
        reg     same;
        begin
            for (n = 0; n < 4; n = n + 1)
                side[n] = lat[n] ? 1 : -1;
            alpha = (side[0] - side[1] - side[2] + side[3]) / 2;
            beta  = (side[0] - 3 * side[1] + 3 * side[2] - side[3]) / 2;
            same  = (beta > 0) == (alpha > 0);
            if (alpha == 0)
                residual = {2'd0, 2'd1, 2'd1};
            else if (beta == 0)
                residual = {2'd1, 2'd1, 2'd2};
            else if (beta == 1 || beta == -1)
                residual = same ? {2'd2, 2'd0, 2'd1} : {2'd2, 2'd1, 2'd0};
            else
                residual = same ? {2'd3, 2'd1, 2'd3} : {2'd3, 2'd2, 2'd1};
        end
    endfunction

    // STAGE 1: ROM ROW AND H
    // h = y for a hit right of its wire and y - 1 on the left, so no negation
    // is needed. The sums over h differ from those over y by constants of the
    // row (t0 by +84, position by 0 with 2 h + 1, slope by 0), which the
    // scaling below absorbs.
    reg                  s1_valid;
    reg  signed [12:0]   s1_h  [0:3];
    reg  [5:0]           s1_residual;
    reg  [3:0]           s1_mask, s1_lat;
    reg  [23:0]          s1_tag;
    reg  [5:0]           s1_stamp;
    reg  [14:0]          s1_time;
    reg  [7:0]           s1_half;
    reg  [9:0]           s1_min, s1_max;     // drift limits, -512 to 0 and 0 to 512

    wire [5:0]  residual_of [0:15];
    wire [12:0] h_next [0:3];

    generate
        for (i = 0; i < 16; i = i + 1) begin : residual_row
            assign residual_of[i] = residual(i[3:0]);
        end
        for (i = 0; i < 4; i = i + 1) begin : hit
            wire [10:0] d    = cand_drift[11*i +: 11];
            wire [2:0]  dh   = cand_step[3*i +: 3];
            wire [10:0] side = cand_lat[i] ? d : ~d;
            wire [3:0]  top  = {dh[2], dh} + {{2{side[10]}}, side[10:9]};
            assign h_next[i] = {top, side[8:0]};
        end
    endgenerate

    wire [5:0]  stamp;                       // tag of the new hit

    generate
        for (i = 0; i < 6; i = i + 1) begin : stamp_bit
            sl_select4 stamp_select (
                .data({cand_tag[18+i], cand_tag[12+i], cand_tag[6+i], cand_tag[i]}), .select(cand_ref),
                .picked(stamp[i]));
        end
    endgenerate

    always @(posedge clk) begin
        s1_valid <= cand_valid && !rst;
        for (k = 0; k < 4; k = k + 1)
            s1_h[k] <= h_next[k];
        s1_residual <= residual_of[cand_lat];
        s1_mask     <= cand_mask;
        s1_lat      <= cand_lat;
        s1_tag      <= cand_tag;
        s1_stamp    <= stamp;
        s1_time     <= cand_time;
        s1_half     <= cand_half;
        s1_min      <= cand_drift_min;
        s1_max      <= cand_drift_max;
    end

    // STAGE 2: PRODUCTS AND RESIDUAL SUMS
    reg                  s2_valid;
    wire signed [19:0]   s2_pt [0:3];
    wire signed [19:0]   s2_pp [0:3];
    wire signed [20:0]   s2_pm [0:3];
    reg  signed [13:0]   s2_s02, s2_s13;     // h0 + h2, h1 + h3
    reg  signed [12:0]   s2_h1, s2_h2;
    reg  [5:0]           s2_residual;
    reg  [3:0]           s2_mask, s2_lat;
    reg  [23:0]          s2_tag;
    reg  [5:0]           s2_stamp;
    reg  [14:0]          s2_time;
    reg  [7:0]           s2_half;
    reg  [9:0]           s2_min, s2_max;

    // The coefficients and hit positions are registered in stage 1 and the
    // products in stage 2 inside the multiplier blocks, see sl_fit_product.
    generate
        for (i = 0; i < 4; i = i + 1) begin : product
            sl_fit_product #(.A_WIDTH(9), .B_WIDTH(13), .P_WIDTH(20)) time_product (
                .clk(clk), .a(rom_row[9*i +: 9]), .b(h_next[i]), .p(s2_pt[i]));
            sl_fit_product #(.A_WIDTH(8), .B_WIDTH(14), .P_WIDTH(20)) position_product (
                .clk(clk), .a(rom_row[36 + 8*i +: 8]), .b({h_next[i], 1'b1}), .p(s2_pp[i]));
            sl_fit_product #(.A_WIDTH(10), .B_WIDTH(13), .P_WIDTH(21)) slope_product (
                .clk(clk), .a(rom_row[68 + 10*i +: 10]), .b(h_next[i]), .p(s2_pm[i]));
        end
    endgenerate

    always @(posedge clk) begin
        s2_valid <= s1_valid && !rst;
        s2_s02      <= {s1_h[0][12], s1_h[0]} + {s1_h[2][12], s1_h[2]};
        s2_s13      <= {s1_h[1][12], s1_h[1]} + {s1_h[3][12], s1_h[3]};
        s2_h1       <= s1_h[1];
        s2_h2       <= s1_h[2];
        s2_residual <= s1_residual;
        s2_mask     <= s1_mask;
        s2_lat      <= s1_lat;
        s2_tag      <= s1_tag;
        s2_stamp    <= s1_stamp;
        s2_time     <= s1_time;
        s2_half     <= s1_half;
        s2_min      <= s1_min;
        s2_max      <= s1_max;
    end

    // STAGE 3: PAIR SUMS AND SECOND DIFFERENCES
    // Each stage adds two operands at most, because Yosys turns longer sums
    // into LUT compressor trees that cost more than the carry chains.
    reg                  s3_valid;
    reg  signed [20:0]   s3_t01, s3_t23, s3_p01, s3_p23;
    reg  signed [21:0]   s3_m01, s3_m23;
    reg  [15:0]          s3_x, s3_y;         // X, and Q or 2 Q
    reg                  s3_minus;           // Y = -Q
    reg  [1:0]           s3_class;
    reg  [3:0]           s3_mask, s3_lat;
    reg  [23:0]          s3_tag;
    reg  [5:0]           s3_stamp;
    reg  [14:0]          s3_time;
    reg  [7:0]           s3_half;
    reg  [10:0]          s3_early, s3_late;  // min(d) + 33, max(d) - 544

    // pair sums, {m01, t23, t01} and {m23, p23, p01}
    /* verilator lint_off UNUSEDSIGNAL */
    wire [65:0] time_pairs, position_pairs;
    /* verilator lint_on UNUSEDSIGNAL */

    sl_carry_chain #(.WIDTH(66), .FUNCTION(PLUS_XOR)) time_pair_chain (
        .a({s2_pm[0][20], s2_pm[0], 1'b0, s2_pt[2][19], s2_pt[2], 1'b0, s2_pt[0][19], s2_pt[0]}), .b(66'd0),
        .c({s2_pm[1][20], s2_pm[1], 1'b0, s2_pt[3][19], s2_pt[3], 1'b0, s2_pt[1][19], s2_pt[1]}), .d(66'd0),
        .carry(1'b0), .sum(time_pairs));
    sl_carry_chain #(.WIDTH(66), .FUNCTION(PLUS_XOR)) position_pair_chain (
        .a({s2_pm[2][20], s2_pm[2], 1'b0, s2_pp[2][19], s2_pp[2], 1'b0, s2_pp[0][19], s2_pp[0]}), .b(66'd0),
        .c({s2_pm[3][20], s2_pm[3], 1'b0, s2_pp[3][19], s2_pp[3], 1'b0, s2_pp[1][19], s2_pp[1]}), .d(66'd0),
        .carry(1'b0), .sum(position_pairs));

    // Y of 0 is taken as Q of 0, and -Q is formed in the next stage. The
    // drift limits are moved by the constants of the drift check here, so
    // that the check in the last stage reads two sign bits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [54:0] second;
    /* verilator lint_on UNUSEDSIGNAL */

    sl_carry_chain #(.WIDTH(55), .FUNCTION(PLUS_XOR)) second_chain (
        .a({s2_min[9], s2_min, 1'b0, 1'b0, s2_max, 1'b1, s2_s13[13], s2_s13, 1'b1, s2_s02[13], s2_s02}),
        .b(55'd0),
        .c({11'd33, 1'b0, 11'd544, 1'b1, s2_h2[12], s2_h2, 1'b0, 1'b1, s2_h1[12], s2_h1, 1'b0}),
        .d({11'd0, 1'b0, 11'h7ff, 1'b0, 15'h7fff, 1'b0, 15'h7fff}), .carry(1'b1), .sum(second));

    wire [14:0] second_p = second[14:0];
    wire [14:0] second_q = second[30:16];
    wire [15:0] part_x   = (s2_residual[3:2] == 2'd1) ? {second_p[14], second_p}
                         : (s2_residual[3:2] == 2'd2) ? {second_p, 1'b0} : 16'd0;
    wire [15:0] part_y   = (s2_residual[1:0] == 2'd0) ? 16'd0
                         : (s2_residual[1:0] == 2'd3) ? {second_q, 1'b0} : {second_q[14], second_q};

    always @(posedge clk) begin
        s3_valid    <= s2_valid && !rst;
        s3_t01      <= time_pairs[20:0];
        s3_t23      <= time_pairs[42:22];
        s3_p01      <= position_pairs[20:0];
        s3_p23      <= position_pairs[42:22];
        s3_m01      <= time_pairs[65:44];
        s3_m23      <= position_pairs[65:44];
        s3_x        <= part_x;
        s3_y        <= part_y;
        s3_minus    <= s2_residual[1:0] == 2'd2;
        s3_class    <= s2_residual[5:4];
        s3_mask     <= s2_mask;
        s3_lat      <= s2_lat;
        s3_tag      <= s2_tag;
        s3_stamp    <= s2_stamp;
        s3_time     <= s2_time;
        s3_half     <= s2_half;
        s3_early    <= second[54:44];
        s3_late     <= second[42:32];
    end

    // STAGE 4: SUMS, TRIPLED, AND RESIDUAL
    // The sums are built from carry cells, so Yosys cannot merge them into the
    // tripling adds as four-operand trees. Beyond |S_t + 84| of 2^17 the fit
    // is rejected (|t0_rel| above 780), so the time path keeps 18 bits of the
    // sum and a flag.
    reg                  s4_valid;
    reg                  s4_near;            // |S_t + 84| below 2^17
    reg  signed [19:0]   s4_ut;              // 3 (S_t + 84)
    reg  signed [21:0]   s4_up;              // 3 (2 S_p)
    reg  signed [21:0]   s4_sm;              // S_m
    reg  signed [15:0]   s4_e;
    reg  [1:0]           s4_class;
    reg  [3:0]           s4_mask, s4_lat;
    reg  [23:0]          s4_tag;
    reg  [5:0]           s4_stamp;
    reg  [14:0]          s4_time;
    reg  [7:0]           s4_half;
    reg  [10:0]          s4_early, s4_late;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [65:0] sums;
    /* verilator lint_on UNUSEDSIGNAL */

    sl_carry_chain #(.WIDTH(66), .FUNCTION(PLUS_XOR)) sum_chain (
        .a({s3_m01, 1'b0, s3_p01, 1'b0, s3_t01}), .b(66'd0), .c({s3_m23, 1'b0, s3_p23, 1'b0, s3_t23}),
        .d(66'd0), .carry(1'b0), .sum(sums));

    wire [20:0] sum_t = sums[20:0];
    wire [20:0] sum_p = sums[42:22];

    wire        near_t = sum_t[20:17] == {4{sum_t[17]}};

    // {3 (2 S_p), 3 (S_t + 84), e}, with e = X + (Y ^ minus) + minus, the
    // inversion taken by the carry cells
    /* verilator lint_off UNUSEDSIGNAL */
    wire [59:0] tripled;
    /* verilator lint_on UNUSEDSIGNAL */

    sl_carry_chain #(.WIDTH(60), .FUNCTION(PLUS_XOR)) tripled_chain (
        .a({sum_p, 1'b0, 1'b0, {2{sum_t[17]}}, sum_t[17:0], 1'b0, s3_x}), .b(60'd0),
        .c({sum_p[20], sum_p, 1'b0, sum_t[17], sum_t[17:0], 1'b0, 1'b0, s3_y}),
        .d({22'd0, 1'b0, 20'd0, 1'b0, {16{s3_minus}}}), .carry(s3_minus), .sum(tripled));

    always @(posedge clk) begin
        s4_valid <= s3_valid && !rst;
        s4_near  <= near_t;
        s4_ut    <= tripled[36:17];
        s4_up    <= tripled[59:38];
        s4_sm    <= sums[65:44];
        s4_e     <= tripled[15:0];
        s4_class <= s3_class;
        s4_mask  <= s3_mask;
        s4_lat   <= s3_lat;
        s4_tag   <= s3_tag;
        s4_stamp <= s3_stamp;
        s4_time  <= s3_time;
        s4_half  <= s3_half;
        s4_early <= s3_early;
        s4_late  <= s3_late;
    end

    // CHI-SQUARE TABLE ADDRESS
    // |e| of 256 or more is rejected in every class, so it is cut to 255.
    // The negation flips every bit above the lowest set one.
    wire       e_negative = s4_e[15];
    wire [7:0] e_below;
    wire [7:0] e_size;

    generate
        for (i = 0; i < 8; i = i + 1) begin : size_bit
            if (i == 0) begin : lowest
                assign e_below[i] = 1'b0;
            end else begin : upper
                assign e_below[i] = e_below[i-1] | s4_e[i-1];
            end
            assign e_size[i] = s4_e[i] ^ (e_negative & e_below[i]);
        end
    endgenerate

    wire       e_large    = e_negative ? (s4_e[15:8] != 8'hff || s4_e[7:0] == 8'h00) : s4_e[15:8] != 8'h00;

    assign chi2_addr = {s4_class, e_large ? 8'hff : e_size};

    // STAGE 5: SCALING PRODUCTS
    // (12483 S + 2^20) >> 21 equals (U + ((65 U + 4) >> 12)) >> 9 with
    // U = 3 (S + 84), and the position takes U = 6 S_p with the rounding bit
    // added at the end. (65 U + 4) >> 12 is formed as (U + (U >> 6) + c) >> 6,
    // c being the carry of U[5:0] + 4, which enters the sum as a low bit of
    // both operands. The slope is (63 S + (3 S >> 9) + 2^12) >> 13, whose
    // sum >> 12 is formed as (S + (r >> 6)) >> 6 with r = (3 S >> 9) - S.
    reg                  s5_valid;
    reg                  s5_near;
    reg  signed [19:0]   s5_ut;
    reg  signed [13:0]   s5_vt;
    reg  signed [21:0]   s5_up;
    reg  signed [16:0]   s5_vp;
    reg  signed [21:0]   s5_sm;
    reg  signed [15:0]   s5_r;               // r >> 6
    reg  [3:0]           s5_mask, s5_lat;
    reg  [23:0]          s5_tag;
    reg  [5:0]           s5_stamp;
    reg  [14:0]          s5_time;
    reg  [7:0]           s5_half;
    reg  [10:0]          s5_early, s5_late;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        carry_t  = &s4_ut[5:2];
    // {wide_p, wide_t, 3 S_m}
    wire [69:0] wide;

    sl_carry_chain #(.WIDTH(70), .FUNCTION(PLUS_XOR)) wide_chain (
        .a({s4_up[21], s4_up, 1'b0, s4_ut, carry_t, 1'b0, s4_sm[21], s4_sm, 1'b0}), .b(70'd0),
        .c({{7{s4_up[21]}}, s4_up[21:6], 1'b0, {6{s4_ut[19]}}, s4_ut[19:6], carry_t, 1'b0,
            {2{s4_sm[21]}}, s4_sm}),
        .d(70'd0), .carry(1'b0), .sum(wide));

    wire [23:0] triple_m = wide[23:0];
    wire [20:0] wide_t   = wide[45:25];
    wire [22:0] wide_p   = wide[69:47];
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] slope_r;
    /* verilator lint_on UNUSEDSIGNAL */

    sl_carry_chain #(.WIDTH(22), .FUNCTION(SELECT_MINUS)) slope_chain (
        .a(s4_sm), .b(22'h3fffff), .c({{7{triple_m[23]}}, triple_m[23:9]}), .d(22'd0), .carry(1'b1),
        .sum(slope_r));

    always @(posedge clk) begin
        s5_valid <= s4_valid && !rst;
        s5_near  <= s4_near;
        s5_ut    <= s4_ut;
        s5_vt    <= wide_t[20:7];
        s5_up    <= s4_up;
        s5_vp    <= wide_p[22:6];
        s5_sm    <= s4_sm;
        s5_r     <= slope_r[21:6];
        s5_mask  <= s4_mask;
        s5_lat   <= s4_lat;
        s5_tag   <= s4_tag;
        s5_stamp <= s4_stamp;
        s5_time  <= s4_time;
        s5_half  <= s4_half;
        s5_early <= s4_early;
        s5_late  <= s4_late;
    end

    // STAGE 6: RESULTS BEFORE ROUNDING AND CHI-SQUARE
    reg                  s6_valid, s6_reject, s6_near;
    reg  [10:0]          s6_t0_rel;          // -1024 to 1023 while near
    reg  [14:0]          s6_wp;              // position sum >> 8
    reg  [15:0]          s6_q;               // slope sum >> 12
    reg  [9:0]           s6_chi2;
    reg  [3:0]           s6_mask, s6_lat;
    reg  [23:0]          s6_tag;
    reg  [5:0]           s6_stamp;
    reg  [14:0]          s6_time;
    reg  [7:0]           s6_half;
    reg  [10:0]          s6_early, s6_late;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [66:0] results;

    sl_carry_chain #(.WIDTH(67), .FUNCTION(PLUS_XOR)) result_chain (
        .a({s5_sm, 1'b0, s5_up[21], s5_up, 1'b0, s5_ut}), .b(67'd0),
        .c({{6{s5_r[15]}}, s5_r, 1'b0, {6{s5_vp[16]}}, s5_vp, 1'b0, {6{s5_vt[13]}}, s5_vt}),
        .d(67'd0), .carry(1'b0), .sum(results));

    wire [19:0] wt = results[19:0];
    wire [22:0] wp = results[43:21];
    wire [21:0] q  = results[66:45];
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [10:0] t0_rel = wt[19:9];

    always @(posedge clk) begin
        s6_valid  <= s5_valid && !rst;
        s6_near   <= s5_near;
        s6_t0_rel <= t0_rel;
        s6_wp     <= wp[22:8];
        s6_q      <= q[21:6];
        s6_reject <= chi2_word[10];
        s6_chi2   <= chi2_word[9:0];
        s6_mask   <= s5_mask;
        s6_lat    <= s5_lat;
        s6_tag    <= s5_tag;
        s6_stamp  <= s5_stamp;
        s6_time   <= s5_time;
        s6_half   <= s5_half;
        s6_early  <= s5_early;
        s6_late   <= s5_late;
    end

    // SEGMENT
    // The drift check requires t0_rel - max(d) of -544 or more and
    // t0_rel - min(d) below 33, which are the signs of t0_rel less the moved
    // limits, in 12 bits because an accepted t0_rel lies in -544 to 32. The
    // rounding bit of the position takes the free low bit of the wire
    // position.
    // One chain holds the two drift differences, the rounded slope, the
    // position and t0, each field started by a guard bit with its carry.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [73:0]        last_sums;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0]        t0_wide = {s6_t0_rel[10], s6_t0_rel};

    sl_carry_chain #(.WIDTH(74), .FUNCTION(PLUS_XOR)) last_chain (
        .a({s6_time, 1'b0, 1'b0, s6_half, 9'd0, s6_wp[0], 1'b0, s6_q[12:1], s6_q[0], t0_wide, 1'b1,
            t0_wide}),
        .b(74'd0),
        .c({{4{s6_t0_rel[10]}}, s6_t0_rel, 1'b0, {4{s6_wp[14]}}, s6_wp[14:1], s6_wp[0], 13'd0, s6_q[0],
            s6_early[10], s6_early, 1'b1, s6_late[10], s6_late}),
        .d({15'd0, 1'b0, 18'd0, 1'b0, 13'd0, 1'b0, 12'hfff, 1'b0, 12'hfff}),
        .carry(1'b1), .sum(last_sums));

    wire               in_time  = s6_near && !last_sums[11] && last_sums[24];
    wire               four     = s6_mask == 4'hf;
    wire               accepted = in_time && !(four && s6_reject);
    // The rounded slope x + r is saturated from the top bits of x and the
    // carry of the low 12 bits, so the add stays 12 bits wide.
    wire [12:0]        slope_low = last_sums[38:26];
    wire [2:0]         slope_top = s6_q[15:13] + {2'd0, slope_low[12]};
    wire               slope_high = !slope_top[2] && slope_top[1:0] != 2'd0;
    wire               slope_deep = slope_top[2] && slope_top[1:0] != 2'd3;
    wire [17:0]        position = last_sums[57:40];
    wire [14:0]        t0       = last_sums[73:59];

    always @(posedge clk) begin
        segment_valid <= s6_valid && accepted && !rst;
        segment       <= {s6_stamp,
                          slope_high ? 13'h0fff : slope_deep ? 13'h1000 : {slope_top[0], slope_low[11:0]},
                          position,
                          t0,
                          four ? {2'd0, s6_chi2} : 12'd0,
                          s6_lat, s6_mask, s6_tag};
    end

    // COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            count_fits_rejected <= {COUNT_BITS{1'b0}};
            count_segments_out  <= {COUNT_BITS{1'b0}};
        end else if (s6_valid) begin
            if (accepted)
                count_segments_out <= count_segments_out + 1'b1;
            else
                count_fits_rejected <= count_fits_rejected + 1'b1;
        end
    end

endmodule

// Signed product with both operands and the result registered, two cycles
// from a and b to p. Synthesis places the three registers in a MULT18X18D.
module sl_fit_product #(
    parameter A_WIDTH = 9,
    parameter B_WIDTH = 13,
    parameter P_WIDTH = 20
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

// Carry chain of ECP5 carry cells with a four-input function per bit. Bit n
// propagates the carry when FUNCTION[{d, c, b, a}] is set and otherwise
// passes on FUNCTION[{b, a}], the value with c and d low, as the cell does.
// A guard bit whose inputs make the function zero passes its own carry on,
// so one chain can hold several sums, each starting with its guard's carry.
module sl_carry_chain #(
    parameter WIDTH = 8,
    parameter [15:0] FUNCTION = 16'hA695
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
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*CELLS-1:0] pad_sum;
    wire [CELLS:0]     chain;
    /* verilator lint_on UNUSEDSIGNAL */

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

// 4-way selection in two LUTs. The first passes select[0] on when select[1]
// is set, so the second needs only four inputs.
(* keep_hierarchy *)
module sl_select4 (
    input  wire [3:0] data,
    input  wire [1:0] select,
    output wire       picked
);

    wire low;

    sl_select_low first (.data(data[1:0]), .select(select), .low(low));

    assign picked = select[1] ? (low ? data[3] : data[2]) : low;

endmodule

(* keep_hierarchy *)
module sl_select_low (
    input  wire [1:0] data,
    input  wire [1:0] select,
    output wire       low
);

    assign low = select[1] ? select[0] : (select[0] ? data[1] : data[0]);

endmodule
