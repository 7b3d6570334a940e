// Phi chamber filter keeping every SL segment only in its best chamber candidate.
module chamber_filter (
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

    output wire [13:0] killer_ids,       // {sl3_id, sl1_id} to the late-kill table
    input  wire        killer_named,

    output reg  [1:0]  kill_valid,
    output reg  [11:0] kill_stamp,       // port p at [6p+5:6p]
    output reg  [9:0]  kill_cid,         // port p at [5p+4:5p]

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
    localparam [4:0] DUE_AHEAD      = 5'd4;    // stamp of age 28, core_bx - 28 modulo 32

    integer i, j, k, n;
    genvar  e, k2;

    // ENTRY
    wire [14:0] cand_t0       = cand[14:0];
    wire [17:0] cand_position = cand[32:15];
    wire [12:0] cand_slope    = cand[45:33];
    wire [11:0] cand_chi2     = cand[57:46];
    wire [2:0]  cand_quality  = cand[60:58];
    wire [5:0]  cand_stamp    = cand[66:61];
    wire [6:0]  cand_sl1      = cand[73:67];
    wire [6:0]  cand_sl3      = cand[80:74];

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
    wire [5:0]  s1_stamp   = item[67:62];
    wire [4:0]  s1_cid     = item[88:84];

    // HISTORY
    // The ids of slot cid[3:0] are written in the compare stage, one cycle
    // before the verdict, so the candidate behind compares with them without
    // a bypass. The old entry's match was registered in the same cycle, and
    // its rank, stamp and valid bit stay until the verdict.
    reg  [H-1:0]   valid;
    reg  [H*7-1:0] history_id0, history_id1;
    reg  [H*5-1:0] history_stamp;            // stamp[4:0], for the expiry check

    // {unshared id, key} by slot, one copy per sharer: the SL3 id for the
    // SL1 sharer and the SL1 id for the SL3 sharer
    reg  [21:0]    record0 [0:H-1];
    reg  [21:0]    record1 [0:H-1];

    initial
        for (k = 0; k < H; k = k + 1) begin
            record0[k] = 22'd0;
            record1[k] = 22'd0;
        end

    reg            s2_valid;                 // verdict stage
    reg  [14:0]    s2_key;
    reg  [5:0]     s2_stamp;
    reg  [4:0]     s2_cid;
    reg  [13:0]    s2_ids;                   // {sl3_id, sl1_id}
    reg  [H-1:0]   s2_match0, s2_match1;
    reg  [H-1:0]   s2_either;                // either segment shared, valid candidate only
    reg  [H-1:0]   s2_own;                   // slot cid[3:0], valid candidate only

    // Kept as one signal, so that synthesis does not fold the duel into the
    // valid-bit logic behind it.
    (* keep *) wire dies;

    // COMPARE
    wire [H-1:0] match0, match1;

    generate
        for (e = 0; e < H; e = e + 1) begin : compare
            assign match0[e] = history_id0[7*e +: 7] == s1_id0;
            assign match1[e] = history_id1[7*e +: 7] == s1_id1;
        end
    endgenerate

    // A candidate in a reset cycle is not written, as it never gets a verdict.
    wire [H-1:0] slot = item_valid && !rst ? 16'd1 << s1_cid[3:0] : 16'd0;

    always @(posedge clk) begin
        s2_valid  <= item_valid && !rst;
        s2_key    <= s1_key;
        s2_stamp  <= s1_stamp;
        s2_cid    <= s1_cid;
        s2_ids    <= {s1_id1, s1_id0};
        s2_match0 <= match0;
        s2_match1 <= match1;
        s2_either <= (match0 | match1) & {H{item_valid && !rst}};
        s2_own    <= slot;

        for (j = 0; j < H; j = j + 1)
            if (slot[j]) begin
                history_id0[7*j +: 7] <= s1_id0;
                history_id1[7*j +: 7] <= s1_id1;
            end
    end

    // SHARER SLOTS
    // The sharers' slots are found in the compare stage, so that the verdict
    // reads the records at a registered address. The verdict of the
    // candidate ahead can only clear entries or validate its own slot, so a
    // sharer is either that slot, when the candidate ahead survives, or the
    // entry found here. That slot is left out of the search because its ids
    // are already the new ones while its valid bit is still the old entry's.
    wire [H-1:0] settled = valid & ~s2_own;
    wire [H-1:0] early0  = match0 & settled;
    wire [H-1:0] early1  = match1 & settled;

    reg  [3:0] early_index0, early_index1;

    always @(*) begin
        early_index0 = 4'd0;
        early_index1 = 4'd0;
        for (n = 0; n < H; n = n + 1) begin
            early_index0 = early_index0 | ({4{early0[n]}} & n[3:0]);
            early_index1 = early_index1 | ({4{early1[n]}} & n[3:0]);
        end
    end

    wire       ahead_lives = s2_valid && !dies;
    wire       ahead0      = ahead_lives && s2_ids[6:0] == s1_id0;
    wire       ahead1      = ahead_lives && s2_ids[13:7] == s1_id1;

    reg  [3:0] index0, index1;
    reg        same_entry;                   // one entry would share both segments

    always @(posedge clk) begin
        index0     <= ahead0 ? s2_cid[3:0] : early_index0;
        index1     <= ahead1 ? s2_cid[3:0] : early_index1;
        same_entry <= ahead0 ? ahead1 : !ahead1 && early_index0 == early_index1;
    end

    // VERDICT
    // Valid entries never share an SL1 id or an SL3 id with each other, so at
    // most one entry shares each of the candidate's segments.
    wire [H-1:0] own    = s2_own;
    wire [H-1:0] share0 = s2_match0 & valid;
    wire [H-1:0] share1 = s2_match1 & valid;

    // An entry that shares both segments is named once, as the SL1 sharer.
    wire        sharer0_valid = s2_valid && |share0;
    wire        sharer1_valid = s2_valid && |share1 && !(sharer0_valid && same_entry);
    wire [21:0] sharer0 = record0[index0];
    wire [21:0] sharer1 = record1[index1];

    // The key {quality, ~chi2} orders candidates as the duel does, so the
    // candidate is not better when its key is not above the sharer's.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] margin0     = {1'b0, sharer0[14:0]} - {1'b0, s2_key};
    wire [15:0] margin1     = {1'b0, sharer1[14:0]} - {1'b0, s2_key};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        not_better0 = !margin0[15];
    wire        not_better1 = !margin1[15];
    assign dies = (sharer0_valid && not_better0) || (sharer1_valid && not_better1);

    // Both outcomes of the valid bits are formed ahead of the duel, which
    // then only selects. Every entry is written at most 28 BX after its stamp
    // and checked at every phase 0 from the next BX on, so its age at a check
    // is 1 to 32 and the low five bits of the stamp tell an age of 32. No
    // valid entry has those bits in a phase 1 cycle, so the check needs no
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
        end
    endgenerate

    wire [H-1:0] expire = (dies ? left_if_dies : kept_if_lives) & expiring;

    always @(posedge clk) begin
        if (rst)
            valid <= {H{1'b0}};
        else
            valid <= next_valid;

        if (s2_valid) begin
            record0[s2_cid[3:0]] <= {s2_ids[13:7], s2_key};
            record1[s2_cid[3:0]] <= {s2_ids[6:0], s2_key};
        end

        for (i = 0; i < H; i = i + 1)
            if (own[i])
                history_stamp[5*i +: 5] <= s2_stamp[4:0];
    end

    // DEFERRED KILLS
    // A loser's kill waits until the loser is 28 BX old and is dropped if the
    // late-kill table then names its killer. Each verdict writes one killer
    // record at its own slot, which all its losers point to. A late kill of a
    // segment that the loser shares cancels the loser too, so the record may
    // hold every id of the killer.
    reg  [H-1:0]   pending;                  // kill waiting for its slot
    reg  [H-1:0]   due;                      // reached 28 BX at a phase 0
    reg  [H*4-1:0] verdict;                  // slot of the verdict that killed it

    reg  [13:0]    killers [0:H-1];          // {sl3_id, sl1_id}
    reg  [6:0]     victims [0:H-1];          // {cid[4], stamp}

    initial
        for (k = 0; k < H; k = k + 1) begin
            killers[k] = 14'd0;
            victims[k] = 7'd0;
        end

    wire [4:0]   due_bx  = core_bx[4:0] + DUE_AHEAD;
    wire [H-1:0] beaten  = share0 | (share1 & {H{sharer1_valid}});
    wire [H-1:0] ready   = pending & due;
    wire         own_due = s2_stamp[4:0] == due_bx && !phase;
    wire [13:0]  killer  = {sharer0_valid && not_better0 ? sharer0[21:15] : s2_ids[13:7],
                            sharer1_valid && not_better1 ? sharer1[21:15] : s2_ids[6:0]};

    // The two lowest ready slots are picked in cycle u, read in u + 1 into
    // the two kill lanes, asked of the table in u + 2 and on the kill ports
    // in u + 3. Slots 28 BX old at phase 1 are picked in time for the
    // scheduler's last cycle before the handoff, and the table is asked in
    // the same cycle as for the handoff.
    wire [H-1:0] picked0 = ready & (~ready + 16'd1);
    wire [H-1:0] rest    = ready & ~picked0;
    wire [H-1:0] picked1 = rest & (~rest + 16'd1);
    wire [3:0]   first0, first1;

    generate
        for (e = 0; e < 4; e = e + 1) begin : encode
            wire [H-1:0] odd;

            for (k2 = 0; k2 < H; k2 = k2 + 1) begin : bit_of
                assign odd[k2] = k2[e];
            end

            assign first0[e] = |(picked0 & odd);
            assign first1[e] = |(picked1 & odd);
        end
    endgenerate

    reg  [1:0]  pick_valid;                  // pick 1 only beside pick 0
    reg  [3:0]  pick_slot0, pick_slot1;
    wire [3:0]  pick_verdict0 = verdict[4*pick_slot0 +: 4];
    wire [3:0]  pick_verdict1 = verdict[4*pick_slot1 +: 4];
    wire [10:0] read0_kill    = {victims[pick_slot0], pick_slot0};    // {cid[4], stamp, cid[3:0]}
    wire [10:0] read1_kill    = {victims[pick_slot1], pick_slot1};

    // FAST KILLS
    // An entry that is already due when it is beaten has missed its pick.
    // Its kill goes into a lane that the reads leave free, SL1 sharer first,
    // with the candidate as its killer, and asks the table in the next cycle
    // like a deferred kill. A kill that finds no free lane waits for a pick.
    // The lane words are chosen ahead of the duel, which only gates the
    // valid bits.
    wire        due0 = |(share0 & due);
    wire        due1 = sharer1_valid && |(share1 & due);
    (* keep *) wire fast_any  = s2_valid && (due0 || due1);
    (* keep *) wire fast_both = s2_valid && due0 && due1;
    wire [10:0] fast0_kill  = {victims[index0], index0};
    wire [10:0] fast1_kill  = {victims[index1], index1};
    wire [10:0] fast_first  = due0 ? fast0_kill : fast1_kill;

    // KILL LANES
    // Lane 0 asks the killer query. Lane 1 asks the entry query, which is
    // free in every cycle without a candidate, and the refit gives its
    // candidates only in phase 0 cycles. A lane 1 kill in a cycle with a
    // candidate is sent without an answer.
    reg  [1:0]  lane_valid;
    reg  [10:0] lane0_kill, lane1_kill;
    reg  [13:0] lane0_ids, lane1_ids;

    assign killer_ids = lane0_ids;
    assign entry_ids  = cand_valid ? {cand_sl3, cand_sl1} : lane1_ids;

    wire lane1_named = !cand_valid && entry_killed;

    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 2'b00;
            lane_valid <= 2'b00;
            kill_valid <= 2'b00;
        end else begin
            pick_valid <= {|rest, |ready};
            lane_valid <= {pick_valid[1] || (!dies && (pick_valid[0] ? fast_any : fast_both)),
                           pick_valid[0] || (!dies && fast_any)};
            kill_valid <= {lane_valid[1] && !lane1_named, lane_valid[0] && !killer_named};
        end
        pick_slot0 <= first0;
        pick_slot1 <= first1;

        lane0_kill <= pick_valid[0] ? read0_kill : fast_first;
        lane0_ids  <= pick_valid[0] ? killers[pick_verdict0] : s2_ids;
        lane1_kill <= pick_valid[1] ? read1_kill : pick_valid[0] ? fast_first : fast1_kill;
        lane1_ids  <= pick_valid[1] ? killers[pick_verdict1] : s2_ids;

        kill_stamp <= {lane1_kill[9:4], lane0_kill[9:4]};
        kill_cid   <= {lane1_kill[10], lane1_kill[3:0], lane0_kill[10], lane0_kill[3:0]};
    end

    generate
        for (e = 0; e < H; e = e + 1) begin : defer
            (* keep *) wire reaches_due;
            (* keep *) wire pending_if_dies, pending_if_lives;
            wire            kept = pending[e] && !picked0[e] && !picked1[e] && !expiring[e];
            wire            lane = share0[e] ? !pick_valid[1] : due0 ? !pick_valid[0] : !pick_valid[1];

            assign reaches_due      = history_stamp[5*e +: 5] == due_bx && !phase;
            assign pending_if_dies  = own[e] || kept;
            assign pending_if_lives = !own[e] && (kept || (s2_valid && beaten[e] && !(due[e] && lane)
                                                           && !expiring[e]));

            always @(posedge clk) begin
                if (rst) begin
                    pending[e] <= 1'b0;
                    due[e]     <= 1'b0;
                end else begin
                    pending[e] <= dies ? pending_if_dies : pending_if_lives;
                    due[e]     <= own[e] ? own_due : due[e] || reaches_due;
                end

                if (own[e] || beaten[e])
                    verdict[4*e +: 4] <= s2_cid[3:0];
            end
        end
    endgenerate

    always @(posedge clk)
        if (s2_valid) begin
            killers[s2_cid[3:0]] <= killer;
            victims[s2_cid[3:0]] <= {s2_cid[4], s2_stamp};
        end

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

    reg  [6:0]   event_entry;        // {killed_on_entry, victims 1, victims 0, entered, late, late kill, candidate}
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
            event_entry            <= {dies, !dies && sharer1_valid, !dies && sharer0_valid, accept,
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
