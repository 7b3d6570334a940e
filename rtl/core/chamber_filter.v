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

    input  wire [31:0] late_kill_mask0,  // SL1 ghost filter
    input  wire [31:0] late_kill_mask1,  // SL3 ghost filter
    input  wire [1:0]  released_valid,   // ids released by the two ghost filters
    input  wire [13:0] released_ids,     // {SL3, SL1}

    output reg         item_valid,
    output reg  [88:0] item,

    // readings for the scheduler, by slot cid[3:0]
    output wire [15:0] slot_occupied,
    output wire [15:0] slot_high,        // cid[4] of the occupant
    output wire [15:0] slot_alive,
    output wire [15:0] slot_named,
    output wire [15:0] slot_named_next,
    output wire [15:0] slot_occupied_next,
    output wire [15:0] slot_high_next,
    output reg         arriving_valid,   // item on the scheduler's input in the next cycle
    output reg  [4:0]  arriving_cid,

    output reg  [15:0] count_candidates,
    output reg  [15:0] count_entry_late_kills,
    output reg  [15:0] count_late_drops,
    output reg  [15:0] count_entered,
    output reg  [15:0] count_killed_on_entry,
    output reg  [15:0] count_entries_killed,
    output reg  [15:0] count_expired
);

    localparam H = 16;
    localparam W = 10;                         // relations reach this many slots back
    localparam [6:0] LAST_ENTRY_AGE = 7'd54;   // last arrival 59 less 5 cycles to the scheduler

    integer i, j;
    genvar  e, f, g;

    // RELEASES
    // Ids are given in entry order, so a released id 32 or more past an
    // entering candidate's id means that a newer segment holds its ghost
    // filter slot. After entry, a release of the same slot with another
    // generation means the same. A late kill of that slot is then of
    // another segment.
    reg  [6:0] last_released0, last_released1;
    reg  [1:0] released_seen;

    always @(posedge clk) begin
        if (rst)
            released_seen <= 2'b00;
        else
            released_seen <= released_seen | released_valid;
        if (released_valid[0])
            last_released0 <= released_ids[6:0];
        if (released_valid[1])
            last_released1 <= released_ids[13:7];
    end

    function same_slot;
        input       valid;
        input [6:0] released, id;
        begin
            same_slot = valid && released[4:0] == id[4:0] && released[6:5] != id[6:5];
        end
    endfunction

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

    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] ahead0 = last_released0 - cand_sl1;
    wire [6:0] ahead1 = last_released1 - cand_sl3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0] entry_stale = {released_seen[1] && ahead1[6:5] != 2'b00,
                              released_seen[0] && ahead0[6:5] != 2'b00};
    wire [1:0] entry_hit;

    tile_select32 entry_select0 (.data(late_kill_mask0), .select(cand_sl1[4:0]), .picked(entry_hit[0]));
    tile_select32 entry_select1 (.data(late_kill_mask1), .select(cand_sl3[4:0]), .picked(entry_hit[1]));

    reg  [4:0] next_cid;
    reg        item_named;                   // a vector of the entry cycle named it
    reg  [1:0] item_stale;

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
        item_named <= |(entry_hit & ~entry_stale);
        item_stale <= entry_stale | {same_slot(released_valid[1], released_ids[13:7], cand_sl3),
                                     same_slot(released_valid[0], released_ids[6:0], cand_sl1)};
    end

    // Write stage, the registered item
    wire [6:0]  s1_id0   = item[74:68];
    wire [6:0]  s1_id1   = item[81:75];
    wire [14:0] s1_key   = {item[2:0], ~item[61:50]};    // {quality, ~chi2}
    wire [4:0]  s1_stamp = item[66:62];
    wire [4:0]  s1_cid   = item[88:84];

    // A candidate in a reset cycle is not written.
    wire         write = item_valid && !rst;
    wire [H-1:0] slot  = write ? 16'd1 << s1_cid[3:0] : 16'd0;

    // HISTORY
    reg  [H-1:0]    occupied, present;
    reg  [H-1:0]    high;                    // cid[4]
    reg  [H*7-1:0]  history_id0, history_id1;
    reg  [H*15-1:0] history_key;             // {quality, ~chi2}
    reg  [H*5-1:0]  history_stamp;           // stamp[4:0], for the expiry check
    reg  [H-1:0]    named, stale0, stale1;
    reg  [H-1:0]    surv, frozen;
    reg  [H-1:0]    newest_below;            // slot n at or below the newest slot

    // Relations, column n written when slot n is: row m is set when the entry
    // of slot m was present then and shares a segment with the occupant of n
    // (shared), and also is not worse (beats). A bit is meaningful while the
    // entry of slot m is older than that of slot n.
    reg  [H-1:0]    shared [0:H-1];          // shared[n][m]
    reg  [H-1:0]    beats  [0:H-1];

    // The thermometer of the newest slot gives the entry order of two slots.
    function older;
        input integer first, second;
        input [H-1:0] below;
        begin
            if (first < second)
                older = !(below[first] && !below[second]);
            else
                older = below[second] && !below[first];
        end
    endfunction

    // COMPARE
    // Every present entry that has not aged out in this cycle takes part. An
    // entry is checked at every phase 0 and is 1 to 32 BX old then, so the
    // low five bits of the stamp tell an age of 32, and the check needs no
    // phase.
    wire [H-1:0] match0, match1, better, expiring, taking_part;

    generate
        for (e = 0; e < H; e = e + 1) begin : compare
            (* keep *) wire [1:0] same;

            assign same[0]        = history_stamp[5*e +: 2] == core_bx[1:0];
            assign same[1]        = history_stamp[5*e+2 +: 2] == core_bx[3:2];
            assign expiring[e]    = present[e] && &same && history_stamp[5*e+4] == core_bx[4];
            assign taking_part[e] = present[e] && !expiring[e];
            assign match0[e]      = history_id0[7*e +: 7] == s1_id0;
            assign match1[e]      = history_id1[7*e +: 7] == s1_id1;
            assign better[e]      = s1_key > history_key[15*e +: 15];
        end
    endgenerate

    wire [H-1:0] sharing = (match0 | match1) & taking_part & ~slot;

    // LATE KILLS
    wire [H-1:0] hit0, hit1;

    generate
        for (e = 0; e < H; e = e + 1) begin : kill
            tile_select32 select0 (.data(late_kill_mask0), .select(history_id0[7*e +: 5]),
                                   .picked(hit0[e]));
            tile_select32 select1 (.data(late_kill_mask1), .select(history_id1[7*e +: 5]),
                                   .picked(hit1[e]));
        end
    endgenerate

    wire [1:0] item_hit;

    tile_select32 item_select0 (.data(late_kill_mask0), .select(s1_id0[4:0]), .picked(item_hit[0]));
    tile_select32 item_select1 (.data(late_kill_mask1), .select(s1_id1[4:0]), .picked(item_hit[1]));

    wire [H-1:0] hit        = (hit0 & ~stale0) | (hit1 & ~stale1);
    wire         item_named_now = item_named || |(item_hit & ~item_stale);
    wire [H-1:0] named_next = ((named | hit) & ~slot) | (slot & {H{item_named_now}});

    // REPLAY
    // The history is replayed in entry order without the late-killed
    // candidates, one step per cycle. A candidate survives its entry when no
    // older entry that beats it is still valid then, and an entry stops being
    // valid at the entry of the first newer sharer that survives, which beats
    // it. Taking only newer entries that beat it keeps a revived entry from
    // waiting a cycle for the worse ones it kills.
    wire [H-1:0] killer [0:H-1];             // killer[m][n]: n is newer, beats m, survives
    wire [H-1:0] valid_at [0:H-1];           // valid_at[n][m]: m is valid when n enters, late kills aside
    wire [H-1:0] surv_next, alive;

    generate
        for (f = 0; f < H; f = f + 1) begin : kills_of
            for (g = 0; g < H; g = g + 1) begin : by
                if (f == g || (g - f + H) % H > W) begin : apart
                    assign killer[f][g] = 1'b0;
                end else begin : other
                    assign killer[f][g] = shared[g][f] && !beats[g][f] && older(f, g, newest_below) && surv[g];
                end
            end
        end

        // The killers of m between m and n in the cyclic slot order
        for (e = 0; e < H; e = e + 1) begin : entering
            for (f = 0; f < H; f = f + 1) begin : older_entry
                if (f == e || (e - f + H) % H > W) begin : apart
                    assign valid_at[e][f] = 1'b0;
                end else begin : other
                    wire [H-1:0] between;

                    for (g = 0; g < H; g = g + 1) begin : slot_between
                        assign between[g] = ((g - f + H) % H) != 0 && ((g - f + H) % H) < ((e - f + H) % H);
                    end

                    assign valid_at[e][f] = surv[f] && !(|(killer[f] & between));
                end
            end

            wire [H-1:0] earlier;

            for (f = 0; f < H; f = f + 1) begin : order
                if (f == e) begin : self
                    assign earlier[f] = 1'b0;
                end else begin : other
                    assign earlier[f] = older(f, e, newest_below);
                end
            end

            // The late kills of this cycle come last, so they meet one
            // AND-OR tree of the history's own registers.
            (* keep *) wire [H-1:0] reach = beats[e] & valid_at[e] & earlier;
            wire beaten = |(reach & ~hit);

            assign surv_next[e] = !slot[e] && (frozen[e] ? surv[e] && !hit[e]
                                                         : occupied[e] && !named[e] && !hit[e] && !beaten);
            assign alive[e]     = surv[e] && !(|killer[e]);
        end
    endgenerate

    // WRITE
    // A candidate takes relations with the W slots before its own only. The
    // old entry of its slot is 16 candidates older and never among them.
    // Every entry that the old entry beat keeps its state from then on, so
    // that the slot's new occupant does not change its past.
    function [H-1:0] window;
        input integer newer;
        integer m;
        begin
            for (m = 0; m < H; m = m + 1)
                window[m] = m != newer && (newer - m + H) % H <= W;
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            occupied <= {H{1'b0}};
            present  <= {H{1'b0}};
            surv     <= {H{1'b0}};
        end else begin
            occupied <= occupied | slot;
            present  <= slot | (present & ~expiring);
            surv     <= surv_next;
        end
        named <= named_next;

        for (i = 0; i < H; i = i + 1) begin
            if (slot[i]) begin
                history_id0[7*i +: 7]   <= s1_id0;
                history_id1[7*i +: 7]   <= s1_id1;
                history_key[15*i +: 15] <= s1_key;
                history_stamp[5*i +: 5] <= s1_stamp;
                high[i]                 <= s1_cid[4];
                shared[i]               <= sharing & window(i);
                beats[i]                <= sharing & ~better & window(i);
                frozen[i]               <= 1'b0;
                stale0[i]               <= item_stale[0] || same_slot(released_valid[0], released_ids[6:0], s1_id0);
                stale1[i]               <= item_stale[1] || same_slot(released_valid[1], released_ids[13:7], s1_id1);
            end else begin
                frozen[i] <= frozen[i] || (write && |(slot & beats[i]) && occupied[i]);
                stale0[i] <= stale0[i] || same_slot(released_valid[0], released_ids[6:0], history_id0[7*i +: 7]);
                stale1[i] <= stale1[i] || same_slot(released_valid[1], released_ids[13:7], history_id1[7*i +: 7]);
            end
        end

        if (write)
            for (j = 0; j < H; j = j + 1)
                newest_below[j] <= j <= s1_cid[3:0];
    end

    // READINGS
    assign slot_occupied   = occupied;
    assign slot_high       = high;
    assign slot_alive      = alive;
    assign slot_named      = named;
    assign slot_named_next = named_next;
    assign slot_occupied_next = occupied | slot;
    assign slot_high_next  = (high & ~slot) | (slot & {H{s1_cid[4]}});

    // The item of a candidate written in cycle c reaches the scheduler in c + 4.
    reg [5:0] flight [1:2];

    always @(posedge clk) begin
        if (rst) begin
            flight[1]      <= 6'd0;
            flight[2]      <= 6'd0;
            arriving_valid <= 1'b0;
        end else begin
            flight[1]      <= {item_valid, s1_cid};
            flight[2]      <= flight[1];
            arriving_valid <= flight[2][5];
        end
        arriving_cid <= flight[2][4:0];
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

    reg  [H-1:0] fresh, written_before, alive_before;
    reg  [4:0]   event_entry;        // {killed on entry, entered, late, late kill, candidate}
    // A candidate's first replay step is in the cycle after its write, and
    // its result is counted from the registers one cycle later.
    reg  [H-1:0] event_killed, event_expired;

    always @(posedge clk) begin
        if (rst) begin
            fresh                  <= {H{1'b0}};
            written_before         <= {H{1'b0}};
            alive_before           <= {H{1'b0}};
            event_entry            <= 5'd0;
            event_killed           <= {H{1'b0}};
            event_expired          <= {H{1'b0}};
            count_candidates       <= 16'd0;
            count_entry_late_kills <= 16'd0;
            count_late_drops       <= 16'd0;
            count_entered          <= 16'd0;
            count_killed_on_entry  <= 16'd0;
            count_entries_killed   <= 16'd0;
            count_expired          <= 16'd0;
        end else begin
            fresh                  <= slot;
            written_before         <= fresh;
            alive_before           <= alive & ~fresh;
            event_entry            <= {|(written_before & ~surv & ~named), accept,
                                       cand_valid && !entry_killed && !in_time,
                                       cand_valid && entry_killed, cand_valid};
            event_killed           <= alive_before & ~alive & ~named & ~fresh & occupied;
            event_expired          <= phase ? {H{1'b0}} : expiring;
            count_candidates       <= count_candidates + {15'd0, event_entry[0]};
            count_entry_late_kills <= count_entry_late_kills + {15'd0, event_entry[1]};
            count_late_drops       <= count_late_drops + {15'd0, event_entry[2]};
            count_entered          <= count_entered + {15'd0, event_entry[3]};
            count_killed_on_entry  <= count_killed_on_entry + {15'd0, event_entry[4]};
            count_entries_killed   <= count_entries_killed + {11'd0, ones(event_killed)};
            count_expired          <= count_expired + {11'd0, ones(event_expired)};
        end
    end

endmodule
