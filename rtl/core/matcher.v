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
    function named;
        input [63:0]  mask;
        input [127:0] gen;
        input         side;
        input [6:0]   id;
        begin
            named = mask[{side, id[4:0]}] && gen[{side, id[4:0], 1'b0} +: 2] == id[6:5];
        end
    endfunction

    // Each window is moved by its half width, so one unsigned range check
    // remains. The differences are taken modulo 2^14 and 2^19, which is exact
    // because the slopes differ by less than 2^13 and the mid positions by
    // less than 2^19 - 2^18. The three subtractions share one carry chain,
    // because every chain costs a carry-in and a carry-out cell. A separator
    // bit of 1 over 0 between two fields passes exactly the carry of a new
    // subtraction to the field above. The separators are the valid bits of
    // both segments, since the result of an invalid pair is not used.
    function compatible;
        input [14:0] t0_plus;
        input [14:0] t0;
        input [13:0] slope_plus;
        input [12:0] slope;
        input [18:0] mid_plus;
        input [18:0] mid;
        input        valid_new;
        input        valid_partner;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [49:0] d;                     // bits 15 and 30 are the separators
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            d = {mid_plus, valid_new, slope_plus, valid_new, t0_plus}
              - {mid, !valid_partner, slope[12], slope, !valid_partner, t0};
            compatible = d[14:7] == 8'd0 && (!d[6] || d[5:0] == 6'd0)
                      && d[29:24] == 6'd0 && (!d[23] || d[22:16] == 7'd0)
                      && d[49:41] == 9'd0 && (!d[40] || d[39:31] == 9'd0);
        end
    endfunction

    // Every segment has three or four hits, so a pair's hit count is 6 plus
    // the number of its segments with four.
    function [C-1:0] category;
        input       four_new;
        input       four_partner;
        input       chi2_ok_new;
        input       chi2_ok_partner;
        integer     index, b;
        begin
            if (four_new && four_partner)
                index = 0;
            else if (four_new || four_partner)
                index = 1;
            else
                index = C > 3 && !(chi2_ok_new && chi2_ok_partner) ? 3 : 2;
            for (b = 0; b < C; b = b + 1)
                category[b] = b == index;
        end
    endfunction

    // Past the deadline in the next cycle, whose selection (in that cycle
    // or the one after) issues in BX core_bx + 2. The test
    // (core_bx + 2 - stamp) mod 64 > 22 is made as
    // (stamp - oldest) mod 64 > 22 with oldest = core_bx - 20, so each stamp
    // takes one subtraction.
    function late_next;
        input [5:0] oldest;
        input [5:0] stamp;
        reg   [5:0] margin;
        begin
            margin    = stamp - oldest;
            late_next = margin > DEADLINE_BX;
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

    // FREE-RUNNING COUNT
    reg  [5:0] cycle_count;

    always @(posedge clk)
        if (rst)
            cycle_count <= 6'd0;
        else
            cycle_count <= cycle_count + 6'd1;

    // ARRIVAL AND LOOKUP STAGE
    reg  [1:0]   look_live;                 // arrived and not named by a kill in its arrival cycle
    reg  [13:0]  look_id;
    reg  [29:0]  look_t0, look_t0_plus;
    reg  [25:0]  look_slope;
    reg  [27:0]  look_slope_plus;
    reg  [37:0]  look_mid;
    reg  [37:0]  look_mid_plus;
    reg  [1:0]   look_four;                 // all four layers present
    reg  [1:0]   look_chi2_ok;
    reg  [7:0]   look_mask, look_lat;
    reg  [11:0]  look_stamp;
    reg  [47:0]  look_tags;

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

            always @(posedge clk) begin
                look_live[s]              <= seg_valid[s] && !rst
                                           && !named(port_mask, port_gen, s == 1, word[102:96]);
                look_id[7*s +: 7]         <= word[102:96];
                look_t0[15*s +: 15]       <= t0;
                look_t0_plus[15*s +: 15]  <= t0 + 15'd32;
                look_slope[13*s +: 13]    <= slope;
                look_slope_plus[14*s +: 14] <= {slope[12], slope} + 14'd64;
                look_mid[19*s +: 19]      <= mid;
                look_mid_plus[19*s +: 19] <= mid + 19'sd256;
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
    // The newest WINDOW live segments of each side in arrival order, entry 0
    // the newest, side s at the upper half. An entry pairs for 32 cycles
    // after its write. Its valid bit is cleared in the cycle where its age is
    // 32, so a valid entry is always held and the write cycle, kept modulo
    // 64, never comes round.
    localparam W = WINDOW;

    reg  [14*W-1:0] win_id;
    reg  [30*W-1:0] win_t0;
    reg  [26*W-1:0] win_slope;
    reg  [38*W-1:0] win_mid;
    reg  [2*W-1:0]  win_four;
    reg  [2*W-1:0]  win_chi2_ok;
    reg  [12*W-1:0] win_written;
    reg  [2*W-1:0]  win_valid;
    wire [2*W-1:0]  win_held;
    wire [2*W-1:0]  win_kept;               // still valid in the next cycle

    generate
        for (k = 0; k < 2 * W; k = k + 1) begin : window_age
            assign win_held[k] = win_valid[k];
            assign win_kept[k] = win_valid[k] && win_written[6*k +: 6] != {~cycle_count[5], cycle_count[4:0]};
        end

        for (s = 0; s < 2; s = s + 1) begin : window
            always @(posedge clk) begin
                if (rst)
                    win_valid[W*s +: W] <= {W{1'b0}};
                else if (look_live[s])
                    win_valid[W*s +: W] <= {win_kept[W*s +: W-1], 1'b1};
                else
                    win_valid[W*s +: W] <= win_kept[W*s +: W];
                if (look_live[s]) begin
                    win_id[7*W*s +: 7*W]       <= {win_id[7*W*s +: 7*(W-1)], look_id[7*s +: 7]};
                    win_t0[15*W*s +: 15*W]     <= {win_t0[15*W*s +: 15*(W-1)], look_t0[15*s +: 15]};
                    win_slope[13*W*s +: 13*W]  <= {win_slope[13*W*s +: 13*(W-1)], look_slope[13*s +: 13]};
                    win_mid[19*W*s +: 19*W]    <= {win_mid[19*W*s +: 19*(W-1)], look_mid[19*s +: 19]};
                    win_four[W*s +: W]         <= {win_four[W*s +: W-1], look_four[s]};
                    win_chi2_ok[W*s +: W]      <= {win_chi2_ok[W*s +: W-1], look_chi2_ok[s]};
                    win_written[6*W*s +: 6*W]  <= {win_written[6*W*s +: 6*(W-1)], cycle_count};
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
    localparam K = W + 1;                   // candidates per segment, 0 is the SL1 bypass

    reg  [1:0]     push_valid, push_killed;
    reg  [13:0]    push_id;
    reg  [11:0]    push_stamp;
    reg  [2*C*K-1:0] push_members;          // side s category q candidate n at [CKs+Kq+n]
    reg  [2*C-1:0] push_any;
    reg  [14*K-1:0] push_ids;
    wire [1:0]     found;                   // push-stage segment with a pair
    wire [13:0]    push_partner;
    wire [2*C-1:0] push_category;           // one-hot, side s at [Cs+C-1:Cs]

    generate
        for (s = 0; s < 2; s = s + 1) begin : pairing
            localparam O = 1 - s;
            wire [K-1:0]   usable;
            wire [C*K-1:0] kind;            // candidate n category at [Cn+C-1:Cn]
            wire [7*K-1:0] ids;
            wire [C*K-1:0] members;         // category q at [Kq+K-1:Kq]
            wire [C-1:0]   any;

            assign usable[0] = s == 1 && look_live[0]
                            && compatible(look_t0_plus[15 +: 15], look_t0[0 +: 15],
                                          look_slope_plus[14 +: 14], look_slope[0 +: 13],
                                          look_mid_plus[19 +: 19], look_mid[0 +: 19],
                                          look_live[1], look_live[0]);
            assign kind[0 +: C] = category(look_four[s], look_four[0],
                                           look_chi2_ok[s], look_chi2_ok[0]);
            assign ids[0 +: 7] = look_id[0 +: 7];

            for (k = 0; k < W; k = k + 1) begin : candidate
                localparam P = W * O + k;
                assign usable[k+1] = win_held[P]
                                  && compatible(look_t0_plus[15*s +: 15], win_t0[15*P +: 15],
                                                look_slope_plus[14*s +: 14], win_slope[13*P +: 13],
                                                look_mid_plus[19*s +: 19], win_mid[19*P +: 19],
                                                look_live[s], win_held[P]);
                assign kind[C*(k+1) +: C] = category(look_four[s], win_four[P],
                                                     look_chi2_ok[s], win_chi2_ok[P]);
                assign ids[7*(k+1) +: 7] = win_id[7*P +: 7];
            end

            for (g = 0; g < C; g = g + 1) begin : kinds
                for (k = 0; k < K; k = k + 1) begin : member
                    assign members[K*g + k] = usable[k] && kind[C*k + g];
                end
                assign any[g] = members[K*g +: K] != {K{1'b0}};
            end


            always @(posedge clk) begin
                push_valid[s]               <= !rst && look_live[s];
                push_killed[s]              <= (write_slot[32*s +: 32] & slot_killed[32*s +: 32]) != 32'd0;
                push_id[7*s +: 7]           <= look_id[7*s +: 7];
                push_stamp[6*s +: 6]        <= look_stamp[6*s +: 6];
                push_members[C*K*s +: C*K]  <= members;
                push_any[C*s +: C]          <= any;
                push_ids[7*K*s +: 7*K]      <= ids;
            end

            // lowest category with a candidate, then its first candidate
            reg [C-1:0] best;
            reg [K-1:0] in_best;
            reg [6:0]   partner;
            integer     n, q;

            always @* begin
                best    = {C{1'b0}};
                in_best = {K{1'b0}};
                for (q = C - 1; q >= 0; q = q - 1)
                    if (push_any[C*s + q]) begin
                        best    = {C{1'b0}};
                        best[q] = 1'b1;
                        in_best = push_members[C*K*s + K*q +: K];
                    end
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
    assign found[0] = push_valid[0] && push_any[0 +: C] != {C{1'b0}};
    assign found[1] = push_valid[1] && push_any[C +: C] != {C{1'b0}};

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
    // from the newest window entry and these registers, so a selection
    // never reads a slot in its write cycle. A selection that meets the
    // delayed write reads the slot again in the next cycle and takes the
    // fields needed in that cycle from a copy of the write. This relies on
    // the ghost filter, which never gives one slot to two segments in
    // consecutive cycles.
    reg  [1:0]  pending;
    reg  [51:0] pending_fields;             // side s {lat, mask, layer 3 tag, layer 1 tag, stamp} at [26s+25:26s]

    always @(posedge clk) begin
        pending <= rst ? 2'd0 : look_live;
        if (look_live[0])
            pending_fields[25:0] <= {look_lat[3:0], look_mask[3:0], look_tags[23:18],
                                     look_tags[11:6], look_stamp[5:0]};
        if (look_live[1])
            pending_fields[51:26] <= {look_lat[7:4], look_mask[7:4], look_tags[47:42],
                                      look_tags[35:30], look_stamp[11:6]};
    end

    // The generation of a slot is taken when its segment arrives, a cycle
    // before the hold write, so the slot's own kill test also serves the
    // segment in the lookup stage. The segment it replaces is overwritten at
    // the end of that cycle, so its kills no longer matter.
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot_claim
            wire [6:0] id = seg[103*s + 96 +: 7];

            wire claim = seg_valid[s] && !rst && !named(port_mask, port_gen, s == 1, id);

            // slot decoded in two parts
            (* keep *)
            wire [3:0] claim_low = claim ? 4'd1 << id[1:0] : 4'd0;
            (* keep *)
            wire [7:0] claim_high = 8'd1 << id[4:2];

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
    // the pair as SL1 and SL3 ids, and the side of the segment that found it.
    reg  [QD-1:0]    entry_full, entry_side;
    reg  [7*QD-1:0]  entry_sl1, entry_sl3;
    reg  [6*QD-1:0]  entry_stamp;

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
    wire [20:0]    push_word0 = {1'b0, push_id[6:0], push_partner[6:0], push_stamp[5:0]};
    wire [20:0]    push_word1 = {1'b1, push_partner[13:7], push_id[13:7], push_stamp[11:6]};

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

                wire [20:0] incoming = write1[j] ? push_word1 : push_word0;

                always @(posedge clk)
                    if (write0[j] || write1[j])
                        {entry_side[B0+j], entry_sl1[7*(B0+j) +: 7], entry_sl3[7*(B0+j) +: 7],
                         entry_stamp[6*(B0+j) +: 6]} <= incoming;
                    else if (pop) begin
                        entry_side[B0+j]           <= entry_side[NEXT];
                        entry_sl1[7*(B0+j) +: 7]   <= entry_sl1[7*NEXT +: 7];
                        entry_sl3[7*(B0+j) +: 7]   <= entry_sl3[7*NEXT +: 7];
                        entry_stamp[6*(B0+j) +: 6] <= entry_stamp[6*NEXT +: 6];
                    end
            end
        end
    endgenerate

    // SELECTION
    // The pair selected in phase 0 of BX t - 1 reads both hold records in
    // that cycle, the hits of layers 0 and 2 in phase 1 and those of layers 1
    // and 3 in phase 0 of BX t, which registers the record.
    reg         chosen_side;
    reg  [6:0]  chosen_sl1, chosen_sl3;

    always @* begin
        chosen_side = 1'b0;
        chosen_sl1  = 7'd0;
        chosen_sl3  = 7'd0;
        for (q_chosen = 0; q_chosen < C; q_chosen = q_chosen + 1)
            if (select_queue[q_chosen]) begin
                chosen_side = entry_side[q_chosen*DEPTH];
                chosen_sl1  = entry_sl1[7*q_chosen*DEPTH +: 7];
                chosen_sl3  = entry_sl3[7*q_chosen*DEPTH +: 7];
            end
    end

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
                                            win_mid[19*W*s +: 19], win_t0[15*W*s + 5 +: 10]};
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
    // Every tag is cleared in phase 0 of its BX (cell 127 marks it empty) and
    // the hit taken in that phase 0 is written in phase 1. A tag reads as
    // empty until its first clear after reset, so the store needs no reset.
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
        begin
            distance = tag - first;
            fresh = {1'b0, distance} < count;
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
            // The clear writes only the empty cell, since no other field of
            // an empty entry is read.
            wire [23:0] write_word = {hit_held_word[24*s + 22 +: 2],
                                      hit_held_word[24*s + 15 +: 7] | {7{!phase}},
                                      hit_held_word[24*s +: 15]};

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
                    store_a[write_tag] <= write_word;
                    store_b[write_tag] <= write_word;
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
    wire [5:0]  own_stamp     = issue_side ? record[91:86] : record[34:29];
    wire [5:0]  partner_stamp = issue_side ? record[34:29] : record[91:86];
    wire [5:0]  stamp_gap     = own_stamp - partner_stamp;
    wire        same_segments = record[56:55] == issue_ids[6:5] && record[113:112] == issue_ids[13:12];
    wire        both_alive    = alive_now[{1'b0, issue_ids[4:0]}] && alive_now[{1'b1, issue_ids[11:7]}];
    wire        record_stage  = issue_valid && phase == 1'b0;
    wire        record_good   = same_segments && both_alive;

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
            rec[231:226] <= stamp_gap < 6'd32 ? own_stamp : partner_stamp;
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
