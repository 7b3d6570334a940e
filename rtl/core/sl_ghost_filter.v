// Superlayer ghost filter keeping every hit only in its best segment.
module sl_ghost_filter #(
    parameter HISTORY   = 32,
    parameter TAG_BITS  = 6,
    parameter CHI2_BITS = 12,
    parameter SLOT_BITS = $clog2(HISTORY),
    parameter GEN_BITS  = 7 - SLOT_BITS,
    parameter RELEASE   = 12                // cycles from entry to release
) (
    input  wire                        clk,
    input  wire                        rst,
    input  wire                        phase,
    input  wire [5:0]                  core_bx,
    input  wire                        in_valid,
    input  wire [95:0]                 in_segment,
    output reg                         out_valid,
    output wire [102:0]                out_segment,
    output reg  [HISTORY-1:0]          late_kill_mask,
    output reg  [HISTORY*GEN_BITS-1:0] late_kill_gen,
    output reg  [15:0]                 count_entered,
    output reg  [15:0]                 count_killed_on_entry,
    output reg  [15:0]                 count_entries_killed,
    output reg  [15:0]                 count_late_kills,
    output reg  [15:0]                 count_expired
);

    localparam H         = HISTORY;
    localparam TAG_FIELD = 4 * TAG_BITS;
    localparam KEY_BITS  = 2 + CHI2_BITS;
    localparam INDEXES   = 32;          // release bookkeeping by id[4:0]

    integer i;
    genvar  s, layer, k;

    // INPUT STAGE
    // The key is the hit count less one over inverted chi2. A segment
    // without hits shares none, so its key is never compared.
    reg  [6:0]           next_id;
    reg                  s1_valid;
    reg  [6:0]           s1_id;
    reg  [TAG_FIELD-1:0] s1_tags;
    reg  [3:0]           s1_mask;
    reg  [KEY_BITS-1:0]  s1_key;
    reg  [KEY_BITS-1:0]  s1_key_inverse; // for the key chains
    reg  [5:0]           s1_stamp;
    reg  [5:0]           window_base;  // stamp less 32
    reg  [5:0]           expiry_base;  // core_bx less 40
    reg                  phase_d1;
    reg  [H-1:0]         write_ring;   // slot of next_id, one-hot
    reg  [H-1:0]         s1_write;     // slot of s1_id while s1_valid

    wire [3:0] in_mask = in_segment[27:24];
    wire [1:0] in_rank = {1'b0, in_mask[0]} + {1'b0, in_mask[1]} + {1'b0, in_mask[2]} + {1'b0, in_mask[3]} - 2'd1;

    always @(posedge clk) begin
        if (rst) begin
            next_id    <= 7'd0;
            s1_valid   <= 1'b0;
            write_ring <= {{H-1{1'b0}}, 1'b1};
        end else begin
            if (in_valid) begin
                next_id    <= next_id + 7'd1;
                write_ring <= {write_ring[H-2:0], write_ring[H-1]};
            end
            s1_valid <= in_valid;
        end
        if (rst | ~in_valid)
            s1_write <= {H{1'b0}};
        else
            s1_write <= write_ring;
        s1_id       <= next_id;
        s1_tags     <= {in_segment[18 +: TAG_BITS], in_segment[12 +: TAG_BITS],
                        in_segment[6 +: TAG_BITS], in_segment[0 +: TAG_BITS]};
        s1_mask     <= in_mask;
        s1_key      <= {in_rank, ~in_segment[32 +: CHI2_BITS]};
        s1_stamp    <= in_segment[95:90];
        window_base <= in_segment[95:90] ^ 6'd32;
        expiry_base <= core_bx - 6'd40;
        phase_d1    <= phase;

        s1_key_inverse <= {~in_rank, in_segment[32 +: CHI2_BITS]};
    end

    // RELEASE LINE
    // Stage j holds the segment that entered j cycles ago. Segments leave in
    // entry order, so a counter gives the id of the next one to leave, and a
    // one-hot ring gives it one cycle ahead for the bookkeeping.
    localparam LAST = RELEASE - 1;

    reg  [LAST:1]      line_valid;
    reg  [6:0]         release_id;
    reg  [INDEXES-1:0] release_next;   // release_id of the next cycle, one-hot
    reg  [INDEXES-1:0] release_index;  // release_id, one-hot

    always @(posedge clk)
        if (rst) begin
            line_valid    <= {LAST{1'b0}};
            release_id    <= 7'd0;
            release_next  <= {{INDEXES-1{1'b0}}, 1'b1};
            release_index <= {{INDEXES-1{1'b0}}, 1'b1};
        end else begin
            line_valid    <= {line_valid[LAST-1:1], in_valid};
            release_index <= release_next;
            if (line_valid[LAST])
                release_id <= release_id + 7'd1;
            if (line_valid[LAST-1])
                release_next <= {release_next[INDEXES-2:0], release_next[INDEXES-1]};
        end

    // COMPARE TABLE
    // Written one cycle after entry, so a segment duels the one it displaces.
    // In that cycle the table holds exactly the entries that the expiry
    // sweep of the segment's entry cycle covers.
    reg  [H*TAG_FIELD-1:0] table_tags;
    reg  [H*4-1:0]         table_mask;
    reg  [H*KEY_BITS-1:0]  table_key;
    reg  [H*6-1:0]         table_stamp;

    reg                    s2_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [6:0]             s2_id;       // low bits only decoded below 32 slots
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [H-1:0]           s2_own, s2_victim, s2_beats;

    wire [H-1:0] victim, beats, expire;

    generate
        for (s = 0; s < H; s = s + 1) begin : duel
            wire [TAG_FIELD-1:0] tags  = table_tags[s*TAG_FIELD +: TAG_FIELD];
            wire [3:0]           mask  = table_mask[s*4 +: 4];
            wire [5:0]           stamp = table_stamp[s*6 +: 6];
            (* keep *)
            wire [3:0]           layer_match;

            // Tag bits are compared in pairs, one LUT each, and the masks of
            // the new segment join the layers two at a time, because the
            // mapper otherwise merges the masks in early and needs more LUTs.
            for (layer = 0; layer < 4; layer = layer + 1) begin : hit
                wire [TAG_BITS-1:0] differ = tags[layer*TAG_BITS +: TAG_BITS] ^ s1_tags[layer*TAG_BITS +: TAG_BITS];
                (* keep *)
                wire [(TAG_BITS+1)/2-1:0] pair_equal;

                for (k = 0; k < TAG_BITS; k = k + 2) begin : pair
                    assign pair_equal[k/2] = ~|differ[k +: ((TAG_BITS - k) < 2 ? 1 : 2)];
                end
                assign layer_match[layer] = mask[layer] & &pair_equal;
            end

            (* keep *)
            wire [1:0] half_shared = {layer_match[3] & s1_mask[3] | layer_match[2] & s1_mask[2],
                                      layer_match[1] & s1_mask[1] | layer_match[0] & s1_mask[0]};

            // Both stamp tests need only the top bits of a difference, so
            // the borrow from the low bits is formed in LUTs and the top
            // bits are tested without finishing the subtraction. The kept
            // steps are the ones the mapper does not find by itself. A carry
            // chain per slot and test costs more, with its feed-in and
            // feed-out.
            //
            // The window difference is zero in bits 5:4 exactly when bit 4
            // of the stamp plus the borrow matches the base, and bit 5 then
            // matches once the carry out of bit 4 is added, which is
            // stamp[4] & ~base[4] in that case. The expiry difference is 0
            // to 2 in bits 5:3 exactly when the same bits without the borrow
            // are 0 to 3, but not 3 without a borrow or 0 with one.
            (* keep *)
            wire       window_low    = window_base[1:0] < stamp[1:0];
            (* keep *)
            wire       window_b3     = window_base[2] < stamp[2] || (window_base[2] == stamp[2] && window_low);
            (* keep *)
            wire       window_borrow = window_base[3] < stamp[3] || (window_base[3] == stamp[3] && window_b3);
            (* keep *)
            wire       window_high   = (stamp[5] ^ (stamp[4] & ~window_base[4])) == window_base[5];
            (* keep *)
            wire       window_in     = (stamp[4] ^ window_borrow) == window_base[4] && window_high;
            wire       window_top    = ~window_in;

            (* keep *)
            wire       expiry_low    = expiry_base[1:0] < stamp[1:0];
            (* keep *)
            wire       expiry_borrow = expiry_base[2] < stamp[2] || (expiry_base[2] == stamp[2] && expiry_low);
            wire [1:0] expiry_top    = expiry_base[4:3] - stamp[4:3];
            (* keep *)
            wire       expiry_pair   = expiry_top[1] == expiry_top[0];
            (* keep *)
            wire       expiry_carry  = expiry_base[4:3] < stamp[4:3];
            (* keep *)
            wire       expiry_edge   = expiry_pair && expiry_top[0] != expiry_borrow;

            assign expire[s] = ~phase_d1 && (expiry_base[5] ^ stamp[5] ^ expiry_carry) == 1'b0 && !expiry_edge;
            assign victim[s] = |half_shared && |window_top;

            // The write ring needs no decoder. Tags and stamps are also
            // written in a cycle with rst high, which no result sees,
            // because reset clears the mask, valid and held bits of the
            // slot. Masks and keys are reset only to keep unknown values
            // out of the key chains in four-state simulation, where one
            // unknown bit makes the whole sum unknown. A zero mask clears
            // the victim.
            always @(posedge clk) begin
                if (s1_write[s]) begin
                    table_tags[s*TAG_FIELD +: TAG_FIELD] <= s1_tags;
                    table_stamp[s*6 +: 6]                <= s1_stamp;
                end
                if (rst) begin
                    table_mask[s*4 +: 4]                 <= 4'd0;
                    table_key[s*KEY_BITS +: KEY_BITS]    <= {KEY_BITS{1'b0}};
                end else if (s1_write[s]) begin
                    table_mask[s*4 +: 4]                 <= s1_mask;
                    table_key[s*KEY_BITS +: KEY_BITS]    <= s1_key;
                end
            end
        end
    endgenerate

    // KEY COMPARE
    // The keys of eight slots are compared in one carry chain, which pays
    // the feed-in and feed-out once. Each slot takes a 14-bit field (key
    // against inverted new key) and a guard bit above it that reads the
    // field's carry and starts the next field with a carry of one. The
    // guard is s1_valid, which keeps synthesis from cutting the chain at
    // constant bits. Without a valid segment the fields compare strictly,
    // which no verdict reads. The victim term joins in the verdict, so the
    // chains start at flip-flops and eight slots per chain meet timing.
    localparam GROUP = H < 8 ? H : 8;
    localparam FIELD = KEY_BITS + 1;

    generate
        for (s = 0; s < H; s = s + GROUP) begin : chain
            wire [GROUP*FIELD-1:0] entry_side, new_side;
            wire [GROUP*FIELD:0]   sum;

            for (k = 0; k < GROUP; k = k + 1) begin : field
                assign entry_side[k*FIELD +: FIELD] = {s1_valid, table_key[(s+k)*KEY_BITS +: KEY_BITS]};
                assign new_side[k*FIELD +: FIELD]   = {s1_valid, s1_key_inverse};
                assign beats[s+k] = sum[k*FIELD + FIELD];
            end
            assign sum = {entry_side, s1_valid} + {new_side, s1_valid};
        end
    endgenerate

    always @(posedge clk) begin
        s2_valid  <= s1_valid & ~rst;
        s2_id     <= s1_id;
        s2_victim <= victim;
        s2_beats  <= beats;
        if (rst)
            s2_own <= {H{1'b0}};
        else
            s2_own <= s1_write;
    end

    // VERDICT
    // The verdict is decided two cycles after entry and takes effect on
    // the ports two cycles later. The expiry sweep reaches the valid bits in
    // the compare cycle, after the verdict ahead has read them and before
    // the segment in compare reads them, so a victim needs no expiry term.
    reg  [H-1:0]          valid;
    reg  [H*GEN_BITS-1:0] entry_gen;    // written one cycle after the verdict
    reg  [INDEXES-1:0]    status;       // alive and never killed, by id[4:0]
    reg  [INDEXES-1:0]    gone;         // left on the output or leaving now, by id[4:0]
    reg                   after_valid, after_alive;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [6:0]            after_id;     // low bits only decoded below 32 slots
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [H-1:0]          after_own;
    reg  [H-1:0]          after_late;

    wire         alive = s2_valid & ~|(valid & s2_victim & s2_beats);
    wire [H-1:0] kill  = {H{alive}} & s2_victim & valid;

    wire [H-1:0]       late;
    wire [INDEXES-1:0] kill_index, own_index, after_index;

    // A valid bit takes the sweep and the kills through its enable, so
    // that only the shared reset reaches the flip-flop's reset. A clear of
    // its own would be built as logic in front of every flip-flop.
    (* keep *)
    wire [H-1:0] valid_load = expire | s2_own | {H{alive}} & s2_victim;
    (* keep *)
    wire [H-1:0] valid_next = ~expire & s2_own & {H{alive}};

    generate
        for (s = 0; s < H; s = s + 1) begin : entry
            wire [SLOT_BITS-1:0] slot = s;
            wire [GEN_BITS-1:0]  gen  = after_valid && after_own[s] ? after_id[6:SLOT_BITS]
                                                                    : entry_gen[s*GEN_BITS +: GEN_BITS];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [6:0]           id   = {gen, slot};
            /* verilator lint_on UNUSEDSIGNAL */
            assign late[s] = kill[s] & gone[id[4:0]];

            always @(posedge clk)
                if (rst)
                    valid[s] <= 1'b0;
                else if (valid_load[s])
                    valid[s] <= valid_next[s];
        end

        for (k = 0; k < INDEXES; k = k + 1) begin : index
            localparam integer   SLOT  = k % H;
            localparam [4:0]     INDEX = k;
            wire [GEN_BITS-1:0]  gen   = after_valid && after_own[SLOT] ? after_id[6:SLOT_BITS]
                                                                        : entry_gen[SLOT*GEN_BITS +: GEN_BITS];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [6:0]           id    = {gen, SLOT[SLOT_BITS-1:0]};
            /* verilator lint_on UNUSEDSIGNAL */
            assign kill_index[k] = kill[SLOT] & (id[4:0] == INDEX);
            if (H == INDEXES) begin : shared
                assign own_index[k]   = s2_own[k];
                assign after_index[k] = after_own[k];
            end else begin : decoded
                assign own_index[k]   = s2_valid && s2_id[4:0] == INDEX;
                assign after_index[k] = after_valid && after_id[4:0] == INDEX;
            end

            // The status of a new entry is written one cycle after its
            // verdict, so that the kills of that verdict, which may hit the
            // displaced segment, need no exception for the own index. A kill
            // by the next verdict has the priority.
            always @(posedge clk) begin
                if (kill_index[k])
                    status[k] <= 1'b0;
                else if (after_index[k])
                    status[k] <= after_alive;
                gone[k] <= gone[k] & ~own_index[k] | line_valid[LAST-1] & release_next[k];
            end
        end
    endgenerate

    wire release_now = ~rst & line_valid[LAST] & |(status & release_index);

    always @(posedge clk) begin
        if (rst) begin
            after_valid    <= 1'b0;
            after_late     <= {H{1'b0}};
            out_valid      <= 1'b0;
            late_kill_mask <= {H{1'b0}};
            late_kill_gen  <= {H*GEN_BITS{1'b0}};
        end else begin
            after_valid    <= s2_valid;
            after_late     <= late;
            out_valid      <= release_now;
            late_kill_mask <= after_late;
            for (i = 0; i < H; i = i + 1)
                late_kill_gen[i*GEN_BITS +: GEN_BITS] <= after_late[i] ? entry_gen[i*GEN_BITS +: GEN_BITS]
                                                                       : {GEN_BITS{1'b0}};
        end
        after_alive <= alive;
        after_id    <= s2_id;
        after_own   <= s2_own;

        for (i = 0; i < H; i = i + 1)
            if (after_own[i])
                entry_gen[i*GEN_BITS +: GEN_BITS] <= after_id[6:SLOT_BITS];
    end

    // PAYLOAD RAM
    // Read and write never meet on one address: the id being written is at
    // least one and at most eleven ahead of the id leaving. The read
    // register is cleared through the RAM's own reset while nothing leaves.
    (* ram_style = "block", no_rw_check *)
    reg  [95:0] payload [0:INDEXES-1];
    reg  [95:0] payload_out;
    reg  [6:0]  out_id;

    always @(posedge clk)
        if (in_valid && !rst)
            payload[next_id[4:0]] <= in_segment;

    always @(posedge clk)
        if (!release_now)
            payload_out <= 96'd0;
        else
            payload_out <= payload[release_id[4:0]];

    always @(posedge clk)
        out_id <= release_now ? release_id : 7'd0;

    assign out_segment = {out_id, payload_out};

    // COUNTERS
    // An entry cleared by one of the two verdicts before a sweep still
    // counts as expired by that sweep, and so does the segment written to
    // the table in the cycle before the sweep reaches the valid bits. Both
    // are held per slot until a sweep takes them. The sweep's clear is part
    // of the data, so that the held bits keep the shared reset.
    reg  [H-1:0] held, held_more;       // cleared one and two verdicts ago
    wire [H-1:0] expired = expire & (valid | held | held_more);

    generate
        for (s = 0; s < H; s = s + 1) begin : hold
            always @(posedge clk)
                if (rst) begin
                    held[s]      <= 1'b0;
                    held_more[s] <= 1'b0;
                end else begin
                    held[s]      <= s1_write[s] | ~expire[s] & (kill[s] | s2_own[s]);
                    held_more[s] <= (s1_write[s] | ~expire[s]) & held[s];
                end
        end
    endgenerate

    reg          event_entered, event_died;
    reg          sum_entered, sum_died, total_entered, total_died;
    reg  [H-1:0] event_killed, event_expired;
    reg  [6:0]   sum_killed, total_killed, sum_late;
    reg  [6:0]   sum_expired, total_expired, last_expired;

    function [6:0] ones;
        input [H-1:0] bits;
        integer b;
        begin
            ones = 7'd0;
            for (b = 0; b < H; b = b + 1)
                ones = ones + {6'd0, bits[b]};
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            event_entered         <= 1'b0;
            event_died            <= 1'b0;
            sum_entered           <= 1'b0;
            sum_died              <= 1'b0;
            sum_killed            <= 7'd0;
            sum_expired           <= 7'd0;
            total_entered         <= 1'b0;
            total_died            <= 1'b0;
            total_killed          <= 7'd0;
            total_expired         <= 7'd0;
            event_killed          <= {H{1'b0}};
            event_expired         <= {H{1'b0}};
            last_expired          <= 7'd0;
            sum_late              <= 7'd0;
            count_entered         <= 16'd0;
            count_killed_on_entry <= 16'd0;
            count_entries_killed  <= 16'd0;
            count_late_kills      <= 16'd0;
            count_expired         <= 16'd0;
        end else begin
            event_entered         <= s2_valid;
            event_died            <= s2_valid & ~alive;
            sum_entered           <= event_entered;
            sum_died              <= event_died;
            event_killed          <= kill;
            event_expired         <= expired;
            sum_killed            <= ones(event_killed);
            sum_expired           <= ones(event_expired);
            total_entered         <= sum_entered;
            total_died            <= sum_died;
            total_killed          <= sum_killed;
            total_expired         <= sum_expired;
            last_expired          <= total_expired;
            sum_late              <= ones(late_kill_mask);
            count_entered         <= count_entered + {15'd0, total_entered};
            count_killed_on_entry <= count_killed_on_entry + {15'd0, total_died};
            count_entries_killed  <= count_entries_killed + {9'd0, total_killed};
            count_late_kills      <= count_late_kills + {9'd0, sum_late};
            count_expired         <= count_expired + {9'd0, last_expired};
        end
    end

endmodule
