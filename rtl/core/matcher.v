// Phi SL matcher pairing SL1 and SL3 segments on fitted t0 through category queues.
module matcher #(
    parameter CATEGORIES = 3,               // 3 by hit count, 4 splits six-hit pairs on chi2
    parameter DEPTH      = 4,
    parameter [11:0] CHI2_CUT = 12'd0
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    phase,
    input  wire [5:0]              core_bx,

    input  wire [1:0]              seg_valid,        // SL1 on bit 0, SL3 on bit 1
    input  wire [205:0]            seg,              // side s on [103s+102:103s]

    input  wire [31:0]             late_kill_mask0,
    input  wire [63:0]             late_kill_gen0,
    input  wire [31:0]             late_kill_mask1,
    input  wire [63:0]             late_kill_gen1,

    input  wire [1:0]              hit_valid,
    input  wire [11:0]             hit_tag,          // side s on [6s+5:6s]
    input  wire [47:0]             hit,              // side s on [24s+23:24s]

    output reg                     rec_valid,
    output reg  [247:0]            rec,

    output reg  [15:0]             count_candidates,
    output reg  [16*CATEGORIES-1:0] count_pushes,
    output reg  [15:0]             count_queue_drops,
    output reg  [15:0]             count_cancelled,
    output reg  [15:0]             count_issued
);

    localparam SLOTS     = 32;
    localparam WINDOW    = 4;
    localparam RECORD_BITS = 57;            // {id[6:5], lat, mask, tags of layers 3 and 1, stamp, mid, t0[14:5]}
    localparam C         = CATEGORIES;
    localparam QD        = CATEGORIES * DEPTH;
    localparam [5:0] DEADLINE_BX = 6'd22;
    localparam [6:0] EMPTY_CELL  = 7'd127;

    integer q_select, q_chosen, e_sum, q_count;
    genvar  s, j, g, k;

    // KILLS
    // A kill raised in cycle v - 1 acts in cycle v. Every kill test is made
    // on the ports in cycle v - 1 and registered.
    wire [63:0]  port_mask = {late_kill_mask1, late_kill_mask0};
    wire [127:0] port_gen  = {late_kill_gen1, late_kill_gen0};

    // Every signal a function reads is an argument, so a continuous
    // assignment that calls it follows all of its inputs in simulation.
    //
    // The SL3 fields are moved up by half of each window, so one unsigned
    // range check remains. The differences are taken modulo 2^14 and 2^19,
    // which is exact because the slopes differ by less than 2^13 and the mid
    // positions by less than 2^19 - 2^18. The three subtractions share one
    // carry chain, because every chain costs a carry-in and a carry-out
    // cell. A separator bit of 1 over 0 between two fields passes exactly
    // the carry of a new subtraction to the field above. The separators are
    // the valid bits of both segments, since the result of an invalid pair
    // is not used.
    function compatible;
        input [14:0] t0_plus;
        input [14:0] t0;
        input [13:0] slope_plus;
        input [13:0] slope;
        input [18:0] mid_plus;
        input [18:0] mid;
        input        valid_plus;
        input        valid;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [49:0] d;                     // bits 15 and 30 are the separators
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            d = {mid_plus, valid_plus, slope_plus, valid_plus, t0_plus}
              - {mid, !valid, slope, !valid, t0};
            compatible = d[14:7] == 8'd0 && (!d[6] || d[5:0] == 6'd0)
                      && d[29:24] == 6'd0 && (!d[23] || d[22:16] == 7'd0)
                      && d[49:41] == 9'd0 && (!d[40] || d[39:31] == 9'd0);
        end
    endfunction

    // A compare written out bit by bit stays in LUTs, where a short carry
    // chain would take twice the cells.
    function above;
        input [5:0] value;
        input [5:0] limit;
        integer     b;
        begin
            above = 1'b0;
            for (b = 0; b < 6; b = b + 1)
                if (value[b] != limit[b])
                    above = value[b];
        end
    endfunction

    // Past the deadline in the next cycle, whose selection (in that cycle
    // or the one after) issues in BX core_bx + 2. The test
    // (core_bx + 2 - stamp) mod 64 > 22 is made as
    // (stamp - oldest) mod 64 > 22 with oldest = core_bx - 20, so each stamp
    // takes one subtraction, written out bit by bit to stay in LUTs.
    function late_next;
        input [5:0] oldest;
        input [5:0] stamp;
        reg   [5:0] margin;
        reg   [6:0] borrow;
        integer     b;
        begin
            borrow[0] = 1'b0;
            for (b = 0; b < 6; b = b + 1) begin
                margin[b]   = stamp[b] ^ oldest[b] ^ borrow[b];
                borrow[b+1] = (!stamp[b] && oldest[b]) || (!(stamp[b] ^ oldest[b]) && borrow[b]);
            end
            late_next = above(margin, DEADLINE_BX);
        end
    endfunction

    // Push positions after the pop: {accept1, accept0, full, write1, write0}.
    function [3*DEPTH+1:0] placement;
        input [DEPTH-1:0] full;
        input             has0;
        input             has1;
        reg   [DEPTH-1:0] free0, free1, mid, write0, write1;
        reg               accept0, accept1;
        begin
            free0   = ~full & {full[DEPTH-2:0], 1'b1};
            accept0 = has0 && !full[DEPTH-1];
            mid     = accept0 ? full | free0 : full;
            accept1 = has1 && !mid[DEPTH-1];
            free1   = accept0 ? {free0[DEPTH-2:0], 1'b0} : free0;
            write0  = accept0 ? free0 : {DEPTH{1'b0}};
            write1  = accept1 ? free1 : {DEPTH{1'b0}};
            placement = {accept1, accept0, mid | write1, write1, write0};
        end
    endfunction

    // ARRIVAL AND LOOKUP STAGE
    reg  [1:0]   look_live;                 // arrived and not named by a kill in its arrival cycle
    reg  [13:0]  look_id;
    reg  [19:0]  look_t0;                   // t0[14:5]
    reg  [37:0]  look_mid;

    // Only the SL3 compare fields are moved, and an SL1 segment takes its
    // SL3 partners as the moved operand, so SL1 needs no adders.
    reg  [29:0]  key_t0;                    // compare fields
    reg  [27:0]  key_slope;
    reg  [37:0]  key_mid;

    reg  [1:0]   look_four;                 // all four layers present
    reg  [1:0]   look_chi2_ok;
    reg  [7:0]   look_mask, look_lat;
    reg  [11:0]  look_stamp;
    reg  [47:0]  look_tags;
    wire [1:0]   arrival_named;             // arriving id named by a kill on the ports

    generate
        for (s = 0; s < 2; s = s + 1) begin : arrival
            wire [102:0]       word     = seg[103*s +: 103];
            wire [3:0]         mask     = word[27:24];
            wire [11:0]        chi2     = word[43:32];
            wire [14:0]        t0       = word[58:44];
            wire signed [17:0] position = word[76:59];
            wire signed [12:0] slope    = word[89:77];
            wire signed [19:0] slope_wide = {{7{slope[12]}}, slope};
            wire signed [19:0] slope_9  = (slope_wide <<< 3) + slope_wide;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [19:0] offset_45 = (slope_9 <<< 2) + slope_9;     // bits 3:0 only carry
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [18:0] offset   = {{3{offset_45[19]}}, offset_45[19:4]};
            wire signed [18:0] mid      = s == 0 ? {position[17], position} + offset
                                                 : {position[17], position} - offset;

            tile_kill32 arrival_kill (.mask(port_mask[32*s +: 32]), .gen(port_gen[64*s +: 64]),
                .id(word[102:96]), .named(arrival_named[s]));

            always @(posedge clk) begin
                look_live[s]              <= seg_valid[s] && !rst && !arrival_named[s];
                look_id[7*s +: 7]         <= word[102:96];
                look_t0[10*s +: 10]       <= t0[14:5];
                look_mid[19*s +: 19]      <= mid;
                key_t0[15*s +: 15]        <= s == 0 ? t0 : t0 + 15'd32;
                key_slope[14*s +: 14]     <= s == 0 ? {slope[12], slope} : {slope[12], slope} + 14'd64;
                key_mid[19*s +: 19]       <= s == 0 ? mid : mid + 19'sd256;
                look_four[s]              <= mask == 4'hF;
                look_chi2_ok[s]           <= chi2 <= CHI2_CUT;
                look_mask[4*s +: 4]       <= mask;
                look_lat[4*s +: 4]        <= word[31:28];
                look_stamp[6*s +: 6]      <= word[95:90];
                look_tags[24*s +: 24]     <= word[23:0];
            end
        end
    endgenerate

    // WINDOWS
    // The compare fields of the newest WINDOW live segments of each side in
    // arrival order, entry 0 the newest, side s at the upper half. An entry
    // pairs for 32 cycles after its write. A shift register marks the writes
    // of the last 32 cycles and a count follows its ones, so entry k is
    // valid while the count exceeds k.
    localparam W    = WINDOW;
    localparam HOLD = 32;

    reg  [14*W-1:0] win_id;
    reg  [30*W-1:0] win_t0;                 // compare fields
    reg  [28*W-1:0] win_slope;
    reg  [38*W-1:0] win_mid;
    reg  [2*W-1:0]  win_four;
    reg  [2*W-1:0]  win_chi2_ok;
    reg  [2*HOLD-1:0] win_recent;           // side s write in cycle c - 1 - n at [HOLD s + n]
    reg  [11:0]     win_count;              // ones of win_recent, side s at [6s+5:6s]
    reg  [2*W-1:0]  win_valid;
    wire [2*W-1:0]  win_held = win_valid;

    generate
        for (s = 0; s < 2; s = s + 1) begin : window
            wire       leaving = win_recent[HOLD*s + HOLD-1];
            wire [5:0] count   = win_count[6*s +: 6] + {{5{leaving && !look_live[s]}}, leaving ^ look_live[s]};

            for (k = 0; k < W; k = k + 1) begin : valid_bit
                localparam [5:0] HELD = k;

                always @(posedge clk)
                    win_valid[W*s + k] <= !rst && above(count, HELD);
            end

            always @(posedge clk) begin
                if (rst) begin
                    win_recent[HOLD*s +: HOLD] <= {HOLD{1'b0}};
                    win_count[6*s +: 6]        <= 6'd0;
                end else begin
                    win_recent[HOLD*s +: HOLD] <= {win_recent[HOLD*s +: HOLD-1], look_live[s]};
                    win_count[6*s +: 6]        <= count;
                end
                if (look_live[s]) begin
                    win_id[7*W*s +: 7*W]       <= {win_id[7*W*s +: 7*(W-1)], look_id[7*s +: 7]};
                    win_t0[15*W*s +: 15*W]     <= {win_t0[15*W*s +: 15*(W-1)], key_t0[15*s +: 15]};
                    win_slope[14*W*s +: 14*W]  <= {win_slope[14*W*s +: 14*(W-1)], key_slope[14*s +: 14]};
                    win_mid[19*W*s +: 19*W]    <= {win_mid[19*W*s +: 19*(W-1)], key_mid[19*s +: 19]};
                    win_four[W*s +: W]         <= {win_four[W*s +: W-1], look_four[s]};
                    win_chi2_ok[W*s +: W]      <= {win_chi2_ok[W*s +: W-1], look_chi2_ok[s]};
                end
            end
        end
    endgenerate

    // SLOT STATE
    // Slot j of side s is bit 32s + j.
    reg  [63:0]  alive_now;                 // alive after the kills that act in this cycle
    reg  [127:0] hold_gen;                  // id[6:5], since id[4:0] is the slot
    reg  [63:0]  write_slot;                // hold write of the lookup stage, one-hot per side
    wire [63:0]  claim_slot;
    wire [63:0]  slot_killed;

    // PAIRING
    // The segment in the lookup stage is checked against the other side's
    // window. An SL3 segment also sees the SL1 segment of its own lookup
    // cycle, ahead of the window. The checks are registered, and the push
    // stage takes the best pair: the lowest category, then the newest
    // partner.
    //
    // Every segment has three or four hits, so a pair's hit count is 6 plus
    // the number of its segments with four. With the new segment fixed, a
    // partner with four hits always gives the lowest category. Among the
    // six-hit pairs of four categories, a partner within the chi-square cut
    // gives category 2 when the new segment is within it too. A candidate
    // therefore needs only its check and these two bits, and the best pair
    // is the first candidate of the first of these groups that has one.
    localparam K = W + 1;                   // candidates per segment, 0 is the SL1 bypass

    reg  [1:0]     push_valid, push_killed;
    reg  [1:0]     push_four, push_chi2_ok;
    reg  [13:0]    push_id;
    reg  [11:0]    push_stamp;
    reg  [2*K-1:0] push_usable;             // side s candidate n at [Ks+n]
    reg  [2*K-1:0] push_usable_four;        // usable and with four hits
    reg  [2*K-1:0] push_usable_chi2;        // usable and within the chi-square cut
    reg  [1:0]     push_any, push_any_four, push_any_chi2;
    reg  [14*K-1:0] push_ids;
    wire [1:0]     found;                   // push-stage segment with a pair
    wire [13:0]    push_partner;
    wire [2*C-1:0] push_category;           // one-hot, side s at [Cs+C-1:Cs]

    generate
        for (s = 0; s < 2; s = s + 1) begin : pairing
            localparam O = 1 - s;
            wire [K-1:0]   usable, four, chi2_ok;
            wire [7*K-1:0] ids;

            assign usable[0] = s == 1 && look_live[0]
                            && compatible(key_t0[15 +: 15], key_t0[0 +: 15],
                                          key_slope[14 +: 14], key_slope[0 +: 14],
                                          key_mid[19 +: 19], key_mid[0 +: 19],
                                          look_live[1], look_live[0]);
            assign four[0]    = look_four[0];
            assign chi2_ok[0] = look_chi2_ok[0];
            assign ids[0 +: 7] = look_id[0 +: 7];

            for (k = 0; k < W; k = k + 1) begin : candidate
                localparam P = W * O + k;
                // the moved fields come from the SL3 side
                if (s == 1) begin : sl3_new
                    assign usable[k+1] = win_held[P]
                                      && compatible(key_t0[15 +: 15], win_t0[15*P +: 15],
                                                    key_slope[14 +: 14], win_slope[14*P +: 14],
                                                    key_mid[19 +: 19], win_mid[19*P +: 19],
                                                    look_live[1], win_held[P]);
                end else begin : sl1_new
                    assign usable[k+1] = win_held[P]
                                      && compatible(win_t0[15*P +: 15], key_t0[0 +: 15],
                                                    win_slope[14*P +: 14], key_slope[0 +: 14],
                                                    win_mid[19*P +: 19], key_mid[0 +: 19],
                                                    win_held[P], look_live[0]);
                end
                assign four[k+1]    = win_four[P];
                assign chi2_ok[k+1] = win_chi2_ok[P];
                assign ids[7*(k+1) +: 7] = win_id[7*P +: 7];
            end

            always @(posedge clk) begin
                push_valid[s]              <= !rst && look_live[s];
                push_killed[s]             <= (write_slot[32*s +: 32] & slot_killed[32*s +: 32]) != 32'd0;
                push_id[7*s +: 7]          <= look_id[7*s +: 7];
                push_stamp[6*s +: 6]       <= look_stamp[6*s +: 6];
                push_four[s]               <= look_four[s];
                push_chi2_ok[s]            <= look_chi2_ok[s];
                push_usable[K*s +: K]      <= usable;
                push_usable_four[K*s +: K] <= usable & four;
                push_usable_chi2[K*s +: K] <= usable & chi2_ok;
                push_any[s]                <= usable != {K{1'b0}};
                push_any_four[s]           <= (usable & four) != {K{1'b0}};
                push_any_chi2[s]           <= (usable & chi2_ok) != {K{1'b0}};
                push_ids[7*K*s +: 7*K]     <= ids;
            end

            // preferred group, then its first candidate
            wire [K-1:0] with_four = push_usable_four[K*s +: K];
            wire [K-1:0] with_chi2 = push_usable_chi2[K*s +: K];
            wire any_four = push_any_four[s];
            wire any_chi2 = C > 3 && push_chi2_ok[s] && !push_four[s] && push_any_chi2[s];
            wire [K-1:0] in_best = any_four ? with_four : any_chi2 ? with_chi2 : push_usable[K*s +: K];

            reg [C-1:0] best;
            reg [6:0]   partner;
            integer     n;

            always @* begin
                best = {C{1'b0}};
                if (push_four[s] && any_four)
                    best[0] = 1'b1;
                else if (push_four[s] || any_four)
                    best[1] = 1'b1;
                else if (C > 3 && !any_chi2)
                    best[C-1] = 1'b1;
                else
                    best[2] = 1'b1;
                partner = push_ids[7*K*s + 7*(K-1) +: 7];
                for (n = K - 2; n >= 0; n = n - 1)
                    if (in_best[n])
                        partner = push_ids[7*K*s + 7*n +: 7];
            end

            assign push_category[C*s +: C] = best;
            assign push_partner[7*s +: 7]  = partner;
        end
    endgenerate

    // The push stage, not the lookup, tests whether a pair was found, which
    // keeps that test off the compare path.
    assign found = push_valid & push_any;

    wire [1:0] push_live = found & ~push_killed;

    // HOLD STORE
    // The tags of layers 0 and 2 address the hit stores in the selection
    // cycle, so they are kept in distributed RAM. The rest of a segment's
    // record is kept in block RAM and read a cycle later.
    (* ram_style = "distributed" *)
    reg  [11:0] first_tags0 [0:SLOTS-1];    // {layer 2 tag, layer 0 tag}
    (* ram_style = "distributed" *)
    reg  [11:0] first_tags1 [0:SLOTS-1];

    always @(posedge clk) begin
        if (look_live[0])
            first_tags0[look_id[4:0]] <= {look_tags[17:12], look_tags[5:0]};
        if (look_live[1])
            first_tags1[look_id[11:7]] <= {look_tags[41:36], look_tags[29:24]};
    end

    // A segment is written to block RAM one cycle after its hold write,
    // from these registers and the generation of the newest window entry,
    // so a selection never reads a slot in its write cycle. A selection that meets the
    // delayed write reads the slot again in the next cycle and takes the
    // fields needed in that cycle from a copy of the write. This relies on
    // the ghost filter, which never gives one slot to two segments in
    // consecutive cycles.
    reg  [1:0]  pending;
    reg  [51:0] pending_fields;             // side s {lat, mask, layer 3 tag, layer 1 tag, stamp} at [26s+25:26s]
    reg  [57:0] pending_reference;          // side s {mid, t0[14:5]} at [29s+28:29s]

    always @(posedge clk) begin
        pending <= rst ? 2'd0 : look_live;
        if (look_live[0]) begin
            pending_fields[25:0]    <= {look_lat[3:0], look_mask[3:0], look_tags[23:18],
                                        look_tags[11:6], look_stamp[5:0]};
            pending_reference[28:0] <= {look_mid[18:0], look_t0[9:0]};
        end
        if (look_live[1]) begin
            pending_fields[51:26]    <= {look_lat[7:4], look_mask[7:4], look_tags[47:42],
                                         look_tags[35:30], look_stamp[11:6]};
            pending_reference[57:29] <= {look_mid[37:19], look_t0[19:10]};
        end
    end

    // The generation of a slot is taken when its segment arrives, a cycle
    // before the hold write, so the slot's own kill test also serves the
    // segment in the lookup stage. The segment it replaces is overwritten at
    // the end of that cycle, so its kills no longer matter.
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot_claim
            wire [4:0] slot = seg[103*s + 96 +: 5];

            wire claim = seg_valid[s] && !rst && !arrival_named[s];

            // slot decoded in two parts
            (* keep *)
            wire [3:0] claim_low = claim ? 4'd1 << slot[1:0] : 4'd0;
            (* keep *)
            wire [7:0] claim_high = 8'd1 << slot[4:2];

            for (j = 0; j < 32; j = j + 1) begin : decode
                assign claim_slot[32*s + j] = claim_low[j%4] && claim_high[j/4];
            end
        end

        for (j = 0; j < 64; j = j + 1) begin : slot_state
            // The generation test is kept as its own LUT, which saves one
            // LUT per slot.
            (* keep *)
            wire same_gen = port_gen[2*j +: 2] == hold_gen[2*j +: 2];

            assign slot_killed[j] = port_mask[j] && same_gen;

            always @(posedge clk) begin
                write_slot[j] <= claim_slot[j];
                if (rst)
                    alive_now[j] <= 1'b0;
                else
                    alive_now[j] <= (write_slot[j] || alive_now[j]) && !slot_killed[j];
                if (claim_slot[j])
                    hold_gen[2*j +: 2] <= seg[103*(j/32) + 101 +: 2];
            end
        end
    endgenerate

    // QUEUES
    // Occupancy is a thermometer code, entry 0 is the head. An entry keeps
    // the side of the segment that found the pair and its stamp. The ids of
    // the pair are kept in distributed RAM, one store for each side's
    // pushes, as a ring per queue with its own write and read pointers.
    localparam PB = DEPTH > 1 ? $clog2(DEPTH) : 1;

    reg  [QD-1:0]    entry_full, entry_side;
    reg  [6*QD-1:0]  entry_stamp;
    reg  [2*C*PB-1:0] write_pointer;        // side s queue g at [PB(Cs+g)+PB-1:PB(Cs+g)]
    reg  [2*C*PB-1:0] read_pointer;

    // Each head's deadline test is worked out a cycle early for every
    // source of the next head and registered.
    function [C-1:0] head_full_bits;
        input [QD-1:0] full;
        integer b;
        begin
            for (b = 0; b < C; b = b + 1)
                head_full_bits[b] = full[b*DEPTH];
        end
    endfunction

    reg  [C-1:0]     head_past;
    reg  [C-1:0]     head_ready;            // head full and not late
    wire [C-1:0]     head_late = head_past & head_full_bits(entry_full);
    reg  [C-1:0]     select_queue;          // one-hot, phase 0 only
    reg              select_any;
    reg  [1:0]       select_category;

    always @* begin
        select_queue    = {C{1'b0}};
        select_any      = 1'b0;
        select_category = 2'd0;
        for (q_select = C - 1; q_select >= 0; q_select = q_select - 1)
            if (phase == 1'b0 && head_ready[q_select]) begin
                select_queue           = {C{1'b0}};
                select_queue[q_select] = 1'b1;
                select_any             = 1'b1;
                select_category        = q_select[1:0];
            end
    end

    wire [2*C-1:0] accepted, refused;
    wire [5:0]     oldest_stamp = core_bx - (DEADLINE_BX - 6'd2);
    wire [6:0]     push_word0 = {1'b0, push_stamp[5:0]};
    wire [6:0]     push_word1 = {1'b1, push_stamp[11:6]};

    generate
        for (g = 0; g < C; g = g + 1) begin : queue
            localparam B0 = g * DEPTH;
            wire pop = entry_full[B0] && (select_queue[g] || head_late[g]);

            wire [DEPTH-1:0] full_after = pop ? {1'b0, entry_full[B0+1 +: DEPTH-1]}
                                              : entry_full[B0 +: DEPTH];
            wire has0 = push_live[0] && push_category[g];
            wire has1 = push_live[1] && push_category[C + g];
            wire [3*DEPTH+1:0] place = placement(full_after, has0, has1);
            wire [DEPTH-1:0] write0   = place[DEPTH-1:0];
            wire [DEPTH-1:0] write1   = place[2*DEPTH-1:DEPTH];
            wire [DEPTH-1:0] full_new = place[3*DEPTH-1:2*DEPTH];

            assign accepted[2*g +: 2] = place[3*DEPTH +: 2];
            assign refused[2*g +: 2]  = {has1, has0} & ~place[3*DEPTH +: 2];

            localparam SECOND = DEPTH > 1 ? B0 + 1 : B0;
            wire past_kept   = late_next(oldest_stamp, entry_stamp[6*B0 +: 6]);
            wire past_second = late_next(oldest_stamp, entry_stamp[6*SECOND +: 6]);
            wire past_push0  = late_next(oldest_stamp, push_stamp[5:0]);
            wire past_push1  = late_next(oldest_stamp, push_stamp[11:6]);

            wire past_next = write0[0] ? past_push0 : write1[0] ? past_push1
                           : pop ? past_second : past_kept;

            always @(posedge clk) begin
                head_past[g]  <= past_next;
                head_ready[g] <= !rst && full_new[0] && !past_next;
            end

            always @(posedge clk)
                if (rst)
                    entry_full[B0 +: DEPTH] <= {DEPTH{1'b0}};
                else
                    entry_full[B0 +: DEPTH] <= full_new;

            for (j = 0; j < DEPTH; j = j + 1) begin : entry
                localparam NEXT = j + 1 < DEPTH ? B0 + j + 1 : B0 + j;

                wire [6:0] incoming = write1[j] ? push_word1 : push_word0;

                always @(posedge clk)
                    if (write0[j] || write1[j])
                        {entry_side[B0+j], entry_stamp[6*(B0+j) +: 6]} <= incoming;
                    else if (pop) begin
                        entry_side[B0+j]           <= entry_side[NEXT];
                        entry_stamp[6*(B0+j) +: 6] <= entry_stamp[6*NEXT +: 6];
                    end
            end

            // ring pointers
            for (s = 0; s < 2; s = s + 1) begin : ring
                localparam R = PB * (C * s + g);

                always @(posedge clk)
                    if (rst) begin
                        write_pointer[R +: PB] <= {PB{1'b0}};
                        read_pointer[R +: PB]  <= {PB{1'b0}};
                    end else begin
                        if (accepted[2*g + s])
                            write_pointer[R +: PB] <= write_pointer[R +: PB] + 1'b1;
                        if (pop && entry_side[B0] == s)
                            read_pointer[R +: PB] <= read_pointer[R +: PB] + 1'b1;
                    end
            end
        end
    endgenerate

    // PAIR STORES
    // Store s keeps {SL3 id, SL1 id} of the pairs pushed by side s at
    // {queue, write pointer}.
    localparam PAIR_WORDS = 4 << PB;

    (* ram_style = "distributed" *)
    reg  [13:0] pair_store0 [0:PAIR_WORDS-1];
    (* ram_style = "distributed" *)
    reg  [13:0] pair_store1 [0:PAIR_WORDS-1];

    // The stores are read at the head of the first ready queue in every
    // cycle, and phase 0 alone uses the word. Leaving the phase out of the
    // address shortens the path from the ready bits to the hit stores.
    reg  [1:0]    push_queue0, push_queue1, head_queue;
    reg  [PB-1:0] push_place0, push_place1, head_place0, head_place1;
    reg           chosen_side;

    always @* begin
        push_queue0 = 2'd0;
        push_queue1 = 2'd0;
        push_place0 = {PB{1'b0}};
        push_place1 = {PB{1'b0}};
        for (q_chosen = 0; q_chosen < C; q_chosen = q_chosen + 1) begin
            if (push_category[q_chosen]) begin
                push_queue0 = q_chosen[1:0];
                push_place0 = write_pointer[PB*q_chosen +: PB];
            end
            if (push_category[C + q_chosen]) begin
                push_queue1 = q_chosen[1:0];
                push_place1 = write_pointer[PB*(C + q_chosen) +: PB];
            end
        end
        head_queue  = C - 1;
        head_place0 = read_pointer[PB*(C-1) +: PB];
        head_place1 = read_pointer[PB*(2*C-1) +: PB];
        chosen_side = entry_side[(C-1)*DEPTH];
        for (q_chosen = C - 2; q_chosen >= 0; q_chosen = q_chosen - 1)
            if (head_ready[q_chosen]) begin
                head_queue  = q_chosen[1:0];
                head_place0 = read_pointer[PB*q_chosen +: PB];
                head_place1 = read_pointer[PB*(C + q_chosen) +: PB];
                chosen_side = entry_side[q_chosen*DEPTH];
            end
    end

    wire [1:0] push_accepted;

    generate
        for (s = 0; s < 2; s = s + 1) begin : accepted_side
            wire [C-1:0] bits;

            for (g = 0; g < C; g = g + 1) begin : queue_bit
                assign bits[g] = accepted[2*g + s];
            end
            assign push_accepted[s] = bits != {C{1'b0}};
        end
    endgenerate

    always @(posedge clk) begin
        if (push_accepted[0])
            pair_store0[{push_queue0, push_place0}] <= {push_partner[6:0], push_id[6:0]};
        if (push_accepted[1])
            pair_store1[{push_queue1, push_place1}] <= {push_id[13:7], push_partner[13:7]};
    end

    // SELECTION
    // The pair selected in phase 0 of BX t - 1 reads both hold records in
    // that cycle, the hits of layers 0 and 2 in phase 1 and those of layers 1
    // and 3 in phase 0 of BX t, which registers the record.
    wire [13:0] pair0 = pair_store0[{head_queue, head_place0}];
    wire [13:0] pair1 = pair_store1[{head_queue, head_place1}];
    wire [6:0]  chosen_sl1 = chosen_side ? pair1[6:0] : pair0[6:0];
    wire [6:0]  chosen_sl3 = chosen_side ? pair1[13:7] : pair0[13:7];

    reg         issue_valid;
    reg         issue_side;
    reg  [1:0]  issue_category;
    reg  [13:0] issue_ids;                  // expected SL1 and SL3 ids
    wire [23:0] first_tags = {first_tags1[chosen_sl3[4:0]], first_tags0[chosen_sl1[4:0]]};

    always @(posedge clk) begin
        if (rst)
            issue_valid <= 1'b0;
        else if (phase == 1'b0)
            issue_valid <= select_any;
        if (phase == 1'b0) begin
            issue_side     <= chosen_side;
            issue_category <= select_category;
            issue_ids      <= {chosen_sl3, chosen_sl1};
        end
    end

    wire [2*RECORD_BITS-1:0] record;        // side s at [57s+56:57s], from the cycle after the selection
    wire [31:0]              second;        // side s {mask, layer 3 tag, layer 1 tag} at [16s+15:16s]

    generate
        for (s = 0; s < 2; s = s + 1) begin : record_store
            (* ram_style = "block", no_rw_check *)
            reg  [RECORD_BITS-1:0] store [0:SLOTS-1];
            reg  [RECORD_BITS-1:0] word;
            reg                    written;     // delayed write in the selection cycle
            reg  [4:0]             written_slot;
            reg  [15:0]            written_fields;

            wire [4:0] pending_slot = win_id[7*W*s +: 5];
            wire [4:0] chosen_slot  = s == 0 ? chosen_sl1[4:0] : chosen_sl3[4:0];
            wire [4:0] issue_slot   = issue_ids[7*s +: 5];
            wire       again        = written && written_slot == issue_slot;

            always @(posedge clk) begin
                if (pending[s])
                    store[pending_slot] <= {win_id[7*W*s + 5 +: 2], pending_fields[26*s +: 26],
                                            pending_reference[29*s +: 29]};
                if (!phase || again)
                    word <= store[phase ? issue_slot : chosen_slot];
                if (!phase) begin
                    written        <= pending[s];
                    written_slot   <= pending_slot;
                    written_fields <= pending_fields[26*s + 6 +: 16];
                end
            end

            assign record[RECORD_BITS*s +: RECORD_BITS] = word;
            assign second[16*s +: 16] = again ? written_fields : record[RECORD_BITS*s + 35 +: 16];
        end
    endgenerate

    // HIT STORES
    // Every tag is cleared in phase 0 of its BX and the hit taken in that
    // phase 0 is written in phase 1. A tag reads as empty until its first
    // clear after reset, so the store needs no reset.
    reg  [6:0]  clears;                     // phase-0 clears since reset, up to 64
    reg  [5:0]  first_clear;                // tag of the first of them
    reg  [1:0]  hit_held;
    reg  [11:0] hit_held_tag;
    reg  [47:0] hit_held_word;

    wire [5:0]  clear_tag = core_bx - 6'd3;

    always @(posedge clk) begin
        if (rst) begin
            clears   <= 7'd0;
            hit_held <= 2'd0;
        end else if (phase == 1'b0) begin
            if (clears == 7'd0)
                first_clear <= clear_tag;
            if (!clears[6])
                clears <= clears + 7'd1;
            hit_held <= hit_valid;
        end else
            hit_held <= 2'd0;
        if (phase == 1'b0) begin
            hit_held_tag  <= hit_tag;
            hit_held_word <= hit;
        end
    end

    function fresh;
        input [5:0] tag;
        input [5:0] first;
        input [6:0] count;
        reg   [5:0] distance;
        integer     b;
        begin
            distance = tag - first;
            fresh = count[6];
            for (b = 0; b < 6; b = b + 1)
                if (distance[b] != count[b])
                    fresh = count[6] || count[b];
        end
    endfunction

    reg  [87:0] issue_hits;                 // side s layers 0 and 2 at [44s+43:44s]
    wire [87:0] record_hits;                // side s layers 1 and 3
    wire [3:0]  record_present;             // side s layers 1 and 3 at [2s+1:2s]

    generate
        for (s = 0; s < 2; s = s + 1) begin : hit_store
            // Copy A serves layers 0 and 1, copy B layers 2 and 3. Both are
            // block RAM, so each read is addressed one cycle ahead: layers 0
            // and 2 from the hold record read in phase 0, layers 1 and 3 from
            // the registered record in phase 1.
            (* ram_style = "block", no_rw_check *)
            reg  [23:0] store_a [0:63];
            (* ram_style = "block", no_rw_check *)
            reg  [23:0] store_b [0:63];
            reg  [23:0] word_a, word_b;

            wire        write = phase == 1'b0 ? !rst : hit_held[s];
            wire [5:0]  write_tag  = phase == 1'b0 ? clear_tag : hit_held_tag[6*s +: 6];
            // The clear writes only the layer, as one that the copy never
            // serves (2 in copy A, 0 in copy B), so a cleared entry fails
            // the layer test.
            wire [23:0] write_word_a = {hit_held_word[24*s + 23] || !phase,
                                        hit_held_word[24*s + 22] && phase,
                                        hit_held_word[24*s +: 22]};
            wire [23:0] write_word_b = {hit_held_word[24*s + 23] && phase,
                                        hit_held_word[24*s + 22] && phase,
                                        hit_held_word[24*s +: 22]};

            wire [11:0] tags_next = first_tags[12*s +: 12];
            wire [11:0] tags_late = second[16*s +: 12];    // layers 1 and 3, from block RAM
            wire [3:0]  mask = second[16*s + 12 +: 4];
            wire [5:0]  read_a = phase ? tags_late[5:0] : tags_next[5:0];
            wire [5:0]  read_b = phase ? tags_late[11:6] : tags_next[11:6];

            // Each read tag is registered for the freshness test of the
            // next cycle.
            reg  [5:0] tag_a, tag_b;

            always @(posedge clk) begin
                tag_a <= read_a;
                tag_b <= read_b;
            end

            always @(posedge clk) begin
                if (write) begin
                    store_a[write_tag] <= write_word_a;
                    store_b[write_tag] <= write_word_b;
                end
                word_a <= store_a[read_a];
                word_b <= store_b[read_b];
            end

            // A block RAM read that meets a write to its own tag returns
            // undefined data. The phase-0 write is the clear, so such a read
            // gives no hit. The hit written in phase 1 is taken from its
            // register, which holds it through the next phase 0.
            reg  collide_a, collide_b;

            always @(posedge clk) begin
                collide_a <= phase && hit_held[s] && tags_late[5:0] == hit_held_tag[6*s +: 6];
                collide_b <= phase && hit_held[s] && tags_late[11:6] == hit_held_tag[6*s +: 6];
            end

            // The presence tests are kept apart so that only three levels of
            // logic follow the block RAM output.
            wire [23:0] held = hit_held_word[24*s +: 24];
            wire held_a = held[23:22] == 2'd1 && held[21:15] != EMPTY_CELL;
            wire held_b = held[23:22] == 2'd3 && held[21:15] != EMPTY_CELL;
            (* keep *)
            wire [2:0] parts_a = {word_a[23:22] == {1'b0, !phase}, &word_a[21:19], &word_a[18:15]};
            (* keep *)
            wire [2:0] parts_b = {word_b[23:22] == {1'b1, !phase}, &word_b[21:19], &word_b[18:15]};
            (* keep *)
            wire word_ok_a = parts_a[2] && !(parts_a[1] && parts_a[0]);
            (* keep *)
            wire word_ok_b = parts_b[2] && !(parts_b[1] && parts_b[0]);
            (* keep *)
            wire fresh_a = fresh(tag_a, first_clear, clears) && !(phase && tag_a == clear_tag);
            (* keep *)
            wire fresh_b = fresh(tag_b, first_clear, clears) && !(phase && tag_b == clear_tag);
            (* keep *)
            wire wanted_a = (phase ? mask[0] : mask[1]) && fresh_a;
            (* keep *)
            wire wanted_b = (phase ? mask[2] : mask[3]) && fresh_b;

            wire present_a = wanted_a && (collide_a ? held_a : word_ok_a);
            wire present_b = wanted_b && (collide_b ? held_b : word_ok_b);
            wire [21:0] stored_a = collide_a ? held[21:0] : word_a[21:0];
            wire [21:0] stored_b = collide_b ? held[21:0] : word_b[21:0];

            // Absent hits are cleared through the register's synchronous
            // reset. No read of phase 1 meets a hit write.
            always @(posedge clk)
                if (phase == 1'b1) begin
                    issue_hits[44*s +: 22]      <= wanted_a && word_ok_a ? word_a[21:0] : 22'd0;
                    issue_hits[44*s + 22 +: 22] <= wanted_b && word_ok_b ? word_b[21:0] : 22'd0;
                end

            assign record_present[2*s +: 2] = {present_b, present_a};
            assign record_hits[44*s +: 44] = {stored_b, stored_a};
        end
    endgenerate

    // PAIR RECORD
    wire [28:0] own_reference = issue_side ? record[85:57] : record[28:0];   // {mid, t0[14:5]}
    // The later stamp is that of SL1 when (SL1 - SL3) mod 64 < 32 for an
    // SL1 pair and when it lies in 1 to 32 for an SL3 pair. Equal stamps
    // may take either, so only a gap of 32 tells the sides apart.
    wire [5:0]  sl1_stamp     = record[34:29];
    wire [5:0]  sl3_stamp     = record[91:86];
    wire [5:0]  stamp_gap     = sl1_stamp - sl3_stamp;
    wire        sl1_later     = !stamp_gap[5] || (issue_side && stamp_gap[4:0] == 5'd0);
    wire        same_segments = record[56:55] == issue_ids[6:5] && record[113:112] == issue_ids[13:12];
    wire [1:0]  issue_alive;
    wire        both_alive    = &issue_alive;
    wire        record_stage  = issue_valid && phase == 1'b0;
    wire        record_good   = same_segments && both_alive;

    tile_select32 alive_sl1 (.data(alive_now[31:0]), .select(issue_ids[4:0]), .picked(issue_alive[0]));
    tile_select32 alive_sl3 (.data(alive_now[63:32]), .select(issue_ids[11:7]), .picked(issue_alive[1]));

    always @(posedge clk) begin
        rec_valid <= !rst && record_stage && record_good;
        if (record_stage) begin
            rec[7:0]     <= {record[107:104], record[50:47]};
            rec[15:8]    <= {record[111:108], record[54:51]};
            rec[81:60]   <= issue_hits[43:22];
            rec[37:16]   <= issue_hits[21:0];
            rec[169:148] <= issue_hits[87:66];
            rec[125:104] <= issue_hits[65:44];
            rec[206:192] <= {own_reference[9:0], 5'd0};
            rec[225:207] <= own_reference[28:10];
            rec[231:226] <= sl1_later ? sl1_stamp : sl3_stamp;
            rec[238:232] <= issue_ids[6:0];
            rec[245:239] <= issue_ids[13:7];
            rec[247:246] <= issue_category;
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : record_hit
            localparam LOW = 38 + 44 * k;   // layers 1 and 3 of SL1, then of SL3

            always @(posedge clk)
                if (record_stage)
                    rec[LOW +: 22] <= record_present[k] ? record_hits[22*k +: 22] : 22'd0;
        end
    endgenerate

    // COUNTERS
    // Events are registered and summed in the following cycle, so a counter
    // shows the events of cycle c from cycle c + 2. A candidate is counted
    // from the push stage, which is the register of its lookup cycle.
    reg  [2*C-1:0] event_accepted, event_refused;
    reg  [C-1:0]   event_late;
    reg  [1:0]     event_push_cancel;
    reg            event_issued, event_issue_cancel;

    always @(posedge clk) begin
        if (rst) begin
            event_accepted     <= {2*C{1'b0}};
            event_refused      <= {2*C{1'b0}};
            event_late         <= {C{1'b0}};
            event_push_cancel  <= 2'd0;
            event_issued       <= 1'b0;
            event_issue_cancel <= 1'b0;
        end else begin
            event_accepted     <= accepted;
            event_refused      <= refused;
            event_late         <= head_late & ~select_queue;
            event_push_cancel  <= found & push_killed;
            event_issued       <= record_stage && record_good;
            event_issue_cancel <= record_stage && !record_good;
        end
    end

    reg [15:0] sum_drops;

    always @* begin
        sum_drops = 16'd0;
        for (e_sum = 0; e_sum < 2 * C; e_sum = e_sum + 1)
            sum_drops = sum_drops + {15'd0, event_refused[e_sum]};
        for (e_sum = 0; e_sum < C; e_sum = e_sum + 1)
            sum_drops = sum_drops + {15'd0, event_late[e_sum]};
    end

    always @(posedge clk) begin
        if (rst) begin
            count_candidates  <= 16'd0;
            count_pushes      <= {16*C{1'b0}};
            count_queue_drops <= 16'd0;
            count_cancelled   <= 16'd0;
            count_issued      <= 16'd0;
        end else begin
            count_candidates  <= count_candidates + {15'd0, found[0]} + {15'd0, found[1]};
            for (q_count = 0; q_count < C; q_count = q_count + 1)
                count_pushes[16*q_count +: 16] <= count_pushes[16*q_count +: 16]
                                          + {15'd0, event_accepted[2*q_count]}
                                          + {15'd0, event_accepted[2*q_count + 1]};
            count_queue_drops <= count_queue_drops + sum_drops;
            count_cancelled   <= count_cancelled + {15'd0, event_push_cancel[0]}
                               + {15'd0, event_push_cancel[1]} + {15'd0, event_issue_cancel};
            count_issued      <= count_issued + {15'd0, event_issued};
        end
    end

endmodule
