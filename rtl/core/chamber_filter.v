// Phi chamber filter keeping every SL segment only in its best chamber candidate.
module chamber_filter #(
    parameter READS = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        phase,
    input  wire [5:0]  core_bx,

    input  wire        cand_valid,
    input  wire [80:0] cand,

    output wire [13:0] entry_ids,        // {sl3_id, sl1_id} to the late-kill table
    input  wire        entry_killed,

    output reg         item_valid,
    output reg  [88:0] item,

    input  wire [READS*5-1:0]  read_cid,     // reading r at [5r+4:5r]
    input  wire [READS-1:0]    read_input,   // reading r takes the scheduler's input item instead
    output reg  [READS*18-1:0] read_record,  // its record in the next cycle, at [18r+17:18r]
    output wire [17:0] next_record,      // the same for the item behind the input item

    output reg  [15:0] count_candidates,
    output reg  [15:0] count_entry_late_kills,
    output reg  [15:0] count_late_drops,
    output reg  [15:0] count_entered,
    output reg  [15:0] count_killed_on_entry,
    output reg  [15:0] count_entries_killed,
    output reg  [15:0] count_expired
);

    localparam H = 16;
    localparam [6:0] LAST_ENTRY_AGE = 7'd54;   // last arrival 59 less 5 cycles to the scheduler

    integer i, j, n;
    genvar  e, r;

    // ENTRY
    wire [14:0] cand_t0       = cand[14:0];
    wire [17:0] cand_position = cand[32:15];
    wire [12:0] cand_slope    = cand[45:33];
    wire [11:0] cand_chi2     = cand[57:46];
    wire [2:0]  cand_quality  = cand[60:58];
    wire [5:0]  cand_stamp    = cand[66:61];
    wire [6:0]  cand_sl1      = cand[73:67];
    wire [6:0]  cand_sl3      = cand[80:74];

    assign entry_ids = {cand_sl3, cand_sl1};

    wire [5:0] entry_delay = core_bx - cand_stamp;
    wire       in_time     = {entry_delay, phase} <= LAST_ENTRY_AGE;
    wire       accept      = cand_valid && !entry_killed && in_time;

    reg  [4:0] next_cid;

    always @(posedge clk) begin
        if (rst) begin
            next_cid   <= 5'd0;
            item_valid <= 1'b0;
        end else begin
            if (accept)
                next_cid <= next_cid + 5'd1;
            item_valid <= accept;
        end
        item <= {next_cid, 2'b11, cand_sl3, cand_sl1, cand_stamp, cand_chi2, cand_slope,
                 cand_position, cand_t0, 1'b0, cand_quality};
    end

    // Compare stage, the registered item
    wire [6:0]  s1_id0     = item[74:68];
    wire [6:0]  s1_id1     = item[81:75];
    wire [14:0] s1_key     = {item[2:0], ~item[61:50]};    // {quality, ~chi2}
    wire [4:0]  s1_stamp   = item[66:62];
    wire [4:0]  s1_cid     = item[88:84];

    // HISTORY
    // The ids and keys of slot cid[3:0] are written in the compare stage, one
    // cycle before the verdict, so the candidate behind compares with them
    // without a bypass. The old entry was compared in the same cycle, and its
    // stamp, valid and present bits stay until the verdict. A present entry
    // has been written and has not expired, whether valid or not.
    reg  [H-1:0]    valid, present;
    reg  [H*7-1:0]  history_id0, history_id1;
    reg  [H*15-1:0] history_key;             // {quality, ~chi2}
    reg  [H*5-1:0]  history_stamp;           // stamp[4:0], for the expiry check

    // Loser bits and the better-sharer records. A slot's record is split in
    // the part written at its own verdict, held in distributed RAM, and the
    // part that later, better candidates give it, held in flip-flops
    // (received). The two are joined only at the readings.
    reg  [H-1:0]    loser;
    reg  [H*4-1:0]  received0, received1;    // slot of the first later better sharer
    reg  [H-1:0]    received0_set, received1_set;
    reg  [H-1:0]    received0_over, received1_over;

    reg            s2_valid;                 // verdict stage
    reg  [4:0]     s2_stamp;                 // stamp[4:0]
    reg            s2_high;                  // cid[4]
    reg  [3:0]     s2_slot;                  // cid[3:0]
    reg  [13:0]    s2_ids;                   // {sl3_id, sl1_id}
    reg  [H-1:0]   s2_either;                // either segment shared, valid candidate only
    reg  [H-1:0]   s2_beaten;                // sharing and not worse, valid candidate only
    reg  [H-1:0]   s2_give0, s2_give1;       // present, worse and sharing SL1 or SL3, not own slot
    reg  [H-1:0]   s2_own;                   // slot cid[3:0], valid candidate only
    reg  [6:0]     s2_killer0, s2_killer1;   // the candidate's own record
    reg  [1:0]     s2_killer_set, s2_over;

    // Kept as one signal, so that synthesis does not fold the duel into the
    // valid-bit logic behind it.
    (* keep *) wire dies;
    wire [H-1:0] next_present;

    // At least two bits set, in groups of four so that it maps as a tree
    function several;
        input [H-1:0] bits;
        integer g;
        reg [3:0] any, two;
        begin
            for (g = 0; g < 4; g = g + 1) begin
                any[g] = |bits[4*g +: 4];
                two[g] = (bits[4*g] & bits[4*g+1]) | (bits[4*g+2] & bits[4*g+3])
                         | ((bits[4*g] | bits[4*g+1]) & (bits[4*g+2] | bits[4*g+3]));
            end
            several = |two | (any[0] & any[1]) | (any[2] & any[3])
                      | ((any[0] | any[1]) & (any[2] | any[3]));
        end
    endfunction

    // COMPARE
    wire [H-1:0] match0, match1, better;

    generate
        for (e = 0; e < H; e = e + 1) begin : compare
            assign match0[e] = history_id0[7*e +: 7] == s1_id0;
            assign match1[e] = history_id1[7*e +: 7] == s1_id1;
            assign better[e] = s1_key > history_key[15*e +: 15];
        end
    endgenerate

    // A candidate in a reset cycle is not written, as it never gets a verdict.
    wire [H-1:0] slot = item_valid && !rst ? 16'd1 << s1_cid[3:0] : 16'd0;

    // The candidate's own record, from the entries present at its verdict
    // other than its own slot that share a segment and are not worse
    wire [H-1:0] above0 = match0 & ~better & next_present & ~slot;
    wire [H-1:0] above1 = match1 & ~better & next_present & ~slot;
    reg  [3:0]   above0_at, above1_at;

    always @(*) begin
        above0_at = 4'd0;
        above1_at = 4'd0;
        for (n = 0; n < H; n = n + 1) begin
            above0_at = above0_at | ({4{above0[n]}} & n[3:0]);
            above1_at = above1_at | ({4{above1[n]}} & n[3:0]);
        end
    end

    // Copies of the history ids in distributed RAM, written with them. The
    // own record takes the other id of the sharer that it names from here.
    // An id is exact only with a single sharer, which is the only case in
    // which a record is used, and one whose set bit is clear is undefined.
    // A received record names a candidate at most 15 entries newer than the
    // entry, so that slot is written again only after the entry's own and
    // still holds the better sharer's ids while the entry is read.
    (* ram_style = "distributed" *)
    reg  [6:0]  sl1_of_slot [0:H-1];
    (* ram_style = "distributed" *)
    reg  [6:0]  sl3_of_slot [0:H-1];

    always @(posedge clk)
        if (item_valid && !rst) begin
            sl1_of_slot[s1_cid[3:0]] <= s1_id0;
            sl3_of_slot[s1_cid[3:0]] <= s1_id1;
        end

    wire [6:0] own_killer0 = sl3_of_slot[above0_at];
    wire [6:0] own_killer1 = sl1_of_slot[above1_at];

    always @(posedge clk) begin
        s2_valid      <= item_valid && !rst;
        s2_stamp      <= s1_stamp;
        s2_high       <= s1_cid[4];
        s2_slot       <= s1_cid[3:0];
        s2_ids        <= {s1_id1, s1_id0};
        s2_either     <= (match0 | match1) & {H{item_valid && !rst}};
        s2_beaten     <= (match0 | match1) & ~better & {H{item_valid && !rst}};
        s2_give0      <= match0 & better & next_present & ~slot & {H{item_valid && !rst}};
        s2_give1      <= match1 & better & next_present & ~slot & {H{item_valid && !rst}};
        s2_own        <= slot;
        s2_killer0    <= own_killer0;
        s2_killer1    <= own_killer1;
        s2_killer_set <= {|above1, |above0};
        s2_over       <= {several(above1), several(above0)};

        for (j = 0; j < H; j = j + 1)
            if (slot[j]) begin
                history_id0[7*j +: 7]  <= s1_id0;
                history_id1[7*j +: 7]  <= s1_id1;
                history_key[15*j +: 15] <= s1_key;
            end
    end

    // VERDICT
    // Valid entries never share an SL1 id or an SL3 id with each other, so at
    // most two valid entries share a segment with the candidate. The old
    // entry of its own slot still duels.
    wire [H-1:0] own    = s2_own;
    wire [H-1:0] sharer = s2_either & valid;

    assign dies = |(s2_beaten & valid);

    // Both outcomes of the valid bits are formed ahead of the duel, which
    // then only selects. Every entry is written at most 28 BX after its stamp
    // and checked at every phase 0 from the next BX on, so its age at a check
    // is 1 to 32 and the low five bits of the stamp tell an age of 32. No
    // present entry has those bits in a phase 1 cycle, so the check needs no
    // phase.
    wire [H-1:0] expiring;                   // stamp 32 BX old
    wire [H-1:0] left_if_dies, kept_if_lives, next_valid;

    generate
        for (e = 0; e < H; e = e + 1) begin : age
            (* keep *) wire [1:0] same;
            (* keep *) wire       old_entry;
            (* keep *) wire       keep_dies, keep_lives;

            assign same[0]    = history_stamp[5*e +: 2] == core_bx[1:0];
            assign same[1]    = history_stamp[5*e+2 +: 2] == core_bx[3:2];
            assign old_entry  = &same && history_stamp[5*e+4] == core_bx[4];
            assign keep_dies  = valid[e] && !own[e] && !old_entry;
            assign keep_lives = own[e] || (valid[e] && !s2_either[e] && !old_entry);

            assign expiring[e]      = old_entry;
            assign left_if_dies[e]  = valid[e] && !own[e];
            assign kept_if_lives[e] = valid[e] && !own[e] && !s2_either[e];
            assign next_valid[e]    = dies ? keep_dies : keep_lives;
            assign next_present[e]  = own[e] || (present[e] && !old_entry);
        end
    endgenerate

    wire [H-1:0] expire = (dies ? left_if_dies : kept_if_lives) & expiring;

    always @(posedge clk) begin
        if (rst) begin
            valid   <= {H{1'b0}};
            present <= {H{1'b0}};
        end else begin
            valid   <= next_valid;
            present <= next_present;
        end

        for (i = 0; i < H; i = i + 1)
            if (own[i])
                history_stamp[5*i +: 5] <= s2_stamp;
    end

    // RECORDS
    // A better candidate is recorded in every present entry that it shares a
    // segment with, the duel's outcome aside. The first one of a segment
    // after the entry's own verdict gives its slot, whose ids the readings
    // look up, and a second one sets the over bit. The verdict clears the
    // received part of its own slot.
    wire [H-1:0] loser_next;
    wire [H-1:0] take0 = s2_give0 & ~received0_set;
    wire [H-1:0] take1 = s2_give1 & ~received1_set;
    wire [H-1:0] received0_set_next  = ~s2_own & (received0_set | s2_give0);
    wire [H-1:0] received1_set_next  = ~s2_own & (received1_set | s2_give1);
    wire [H-1:0] received0_over_next = ~s2_own & (received0_over | (s2_give0 & received0_set));
    wire [H-1:0] received1_over_next = ~s2_own & (received1_over | (s2_give1 & received1_set));

    generate
        for (e = 0; e < H; e = e + 1) begin : record
            assign loser_next[e] = dies ? own[e] || loser[e] : !own[e] && (loser[e] || sharer[e]);

            always @(posedge clk) begin
                if (rst)
                    loser[e] <= 1'b0;
                else
                    loser[e] <= loser_next[e];
                if (take0[e])
                    received0[4*e +: 4] <= s2_slot;
                if (take1[e])
                    received1[4*e +: 4] <= s2_slot;
            end
        end
    endgenerate

    always @(posedge clk) begin
        received0_set  <= received0_set_next;
        received1_set  <= received1_set_next;
        received0_over <= received0_over_next;
        received1_over <= received1_over_next;
    end

    // Own record of every slot, {cid[4], over1, over0, k1_set, k0_set, k1, k0},
    // one write per verdict
    (* ram_style = "distributed" *)
    reg  [18:0] own_record [0:H-1];
    wire [18:0] s2_record = {s2_high, s2_over, s2_killer_set, s2_killer1, s2_killer0};

    always @(posedge clk)
        if (s2_valid)
            own_record[s2_slot] <= s2_record;

    // IN FLIGHT
    // A candidate reaches the scheduler's input three cycles after its
    // verdict. Its record is carried beside it from the verdict on and
    // updated by every later verdict as its slot is, so the scheduler's
    // input item and the one behind it need no reading of the slots. Its
    // slot is not written again and it does not expire in that time, so the
    // verdict's compare vectors at that slot tell the update. Stage k holds
    // the candidate of the verdict k cycles ago: {valid, loser, over1, over0,
    // k1_set, k0_set, k1, k0, one-hot slot}. The input item's record for the
    // next cycle is stage 3 after this verdict.
    localparam F = 36;

    reg  [F-1:0] flight [1:3];

    // The verdict's signals are arguments, so that a continuous assignment
    // that calls the function follows them in every simulator.
    function [F-1:0] later;
        input [F-1:0] held;
        input [H-1:0] give0_in, give1_in, either_in;
        input [13:0]  ids_in;
        input         dies_in;
        reg   [H-1:0] at;
        reg   [6:0]   k0, k1;
        reg           set0, set1, over0_held, over1_held, lost, live;
        reg           up0, up1, beaten;
        begin
            {live, lost, over1_held, over0_held, set1, set0, k1, k0, at} = held;
            up0    = |(at & give0_in);
            up1    = |(at & give1_in);
            beaten = live && |(at & either_in) && !dies_in;
            later  = {live && !beaten, lost || beaten,
                      over1_held || (up1 && set1), over0_held || (up0 && set0),
                      set1 || up1, set0 || up0,
                      up1 && !set1 ? ids_in[6:0] : k1, up0 && !set0 ? ids_in[13:7] : k0, at};
        end
    endfunction

    always @(posedge clk) begin
        flight[1] <= {s2_valid && !dies, s2_valid && dies, s2_over, s2_killer_set, s2_killer1,
                      s2_killer0, s2_own};
        flight[2] <= later(flight[1], s2_give0, s2_give1, s2_either, s2_ids, dies);
        flight[3] <= later(flight[2], s2_give0, s2_give1, s2_either, s2_ids, dies);
    end

    // The valid bit and the slot only serve the updates.
    function [17:0] reading_of;
        /* verilator lint_off UNUSEDSIGNAL */
        input [F-1:0] held;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            reading_of = {held[29:16], held[31:30],
                          held[33] || held[32] || !(held[31] || held[30]), held[34]};
        end
    endfunction

    assign next_record = reading_of(flight[3]);
    wire [17:0] input_record = reading_of(later(flight[3], s2_give0, s2_give1, s2_either, s2_ids, dies));

    // READINGS
    // Reading r names a candidate by its cid and answers in the next cycle
    // from the slot as it stands then: loser, blocked (over bit, or no better
    // sharer recorded), the two set bits and the two ids. A slot written by
    // another candidate since is no loser of that cid. The scheduler's input
    // item takes the reading's place when it is written to that bank. The
    // own record of a slot that takes its verdict in this cycle comes from
    // the verdict stage, as the RAM holds it only from the next cycle.
    // Slot terms by one-hot AND-OR
    generate
        for (r = 0; r < READS; r = r + 1) begin : reading
            wire [3:0]   at      = read_cid[5*r +: 4];
            wire [H-1:0] hot     = {{H-1{1'b0}}, 1'b1} << at;
            wire         written = s2_valid && s2_slot == at;
            wire [18:0]  stored  = written ? s2_record : own_record[at];
            wire         got0    = |(hot & received0_set_next);
            wire         got1    = |(hot & received1_set_next);
            wire         more    = |(hot & (received0_over_next | received1_over_next));
            wire         first0  = |(hot & take0);
            wire         first1  = |(hot & take1);
            wire         lost    = |(hot & loser_next);
            reg  [3:0]   from0, from1;

            always @(*) begin
                from0 = 4'd0;
                from1 = 4'd0;
                for (n = 0; n < H; n = n + 1) begin
                    from0 = from0 | ({4{hot[n]}} & received0[4*n +: 4]);
                    from1 = from1 | ({4{hot[n]}} & received1[4*n +: 4]);
                end
            end

            wire [6:0] id0   = sl3_of_slot[first0 ? s2_slot : from0];
            wire [6:0] id1   = sl1_of_slot[first1 ? s2_slot : from1];
            wire       set0  = stored[14] || got0;
            wire       set1  = stored[15] || got1;
            wire       over  = stored[16] || stored[17] || (stored[14] && got0) || (stored[15] && got1) || more;
            wire [6:0] killer0 = stored[14] ? stored[6:0] : id0;
            wire [6:0] killer1 = stored[15] ? stored[13:7] : id1;

            always @(posedge clk)
                read_record[18*r +: 18] <= read_input[r] ? input_record
                                           : {killer1, killer0, set1, set0, over || !(set0 || set1),
                                              stored[18] == read_cid[5*r+4] && lost};
        end
    endgenerate

    // COUNTERS
    function [4:0] ones;
        input [H-1:0] bits;
        integer b;
        begin
            ones = 5'd0;
            for (b = 0; b < H; b = b + 1)
                ones = ones + {4'd0, bits[b]};
        end
    endfunction

    reg  [6:0]   event_entry;        // {killed_on_entry, two victims, victims, entered, late, late kill, candidate}
    reg  [H-1:0] event_expired;

    always @(posedge clk) begin
        if (rst) begin
            event_entry            <= 7'd0;
            event_expired          <= {H{1'b0}};
            count_candidates       <= 16'd0;
            count_entry_late_kills <= 16'd0;
            count_late_drops       <= 16'd0;
            count_entered          <= 16'd0;
            count_killed_on_entry  <= 16'd0;
            count_entries_killed   <= 16'd0;
            count_expired          <= 16'd0;
        end else begin
            event_entry            <= {dies, !dies && several(sharer), !dies && |sharer, accept,
                                       cand_valid && !entry_killed && !in_time,
                                       cand_valid && entry_killed, cand_valid};
            event_expired          <= expire;
            count_candidates       <= count_candidates + {15'd0, event_entry[0]};
            count_entry_late_kills <= count_entry_late_kills + {15'd0, event_entry[1]};
            count_late_drops       <= count_late_drops + {15'd0, event_entry[2]};
            count_entered          <= count_entered + {15'd0, event_entry[3]};
            count_entries_killed   <= count_entries_killed + {15'd0, event_entry[4]}
                                      + {15'd0, event_entry[5]};
            count_killed_on_entry  <= count_killed_on_entry + {15'd0, event_entry[6]};
            count_expired          <= count_expired + {11'd0, ones(event_expired)};
        end
    end

endmodule
