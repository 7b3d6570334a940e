// Output scheduler holding every primitive until its slot 32 BX after its stamp.
module output_scheduler #(
    parameter FILTER = 0                 // phi: read the chamber filter before the handoff
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        phase,
    input  wire [5:0]  core_bx,

    input  wire        item_valid,
    input  wire [78:0] item,             // primitive item

    input  wire [4:0]  next_address,     // stamp[4:0] of the item due on the input in the next cycle
    input  wire [4:0]  later_address,    // the same two cycles ahead
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        input_killed,     // late-kill answer for the input item, from a register
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [27:0] held_ids,         // queries for the input entry's items one cycle ahead, bank b
    output wire [3:0]  held_uses,        // at [14b+13:14b] and [2b+1:2b]
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  held_killed,      // their answers, from a register
    input  wire        written_killed,   // answer for the previous input item, from a register
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [27:0] look_ids,         // queries for the next handoff or last look, bank b
    output wire [3:0]  look_uses,        // at [14b+13:14b] and [2b+1:2b]
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  look_killed,      // their answers, same cycle
    /* verilator lint_on UNUSEDSIGNAL */

    // chamber filter by slot cid[3:0], phi only, in place of the late-kill answers
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] filter_occupied,
    input  wire [15:0] filter_high,      // cid[4] of the occupant
    input  wire [15:0] filter_alive,
    input  wire [15:0] filter_named,
    input  wire [15:0] filter_named_next,
    input  wire [15:0] filter_occupied_next,
    input  wire [15:0] filter_high_next,
    input  wire        arriving_valid,   // cid of the next cycle's input item
    input  wire [4:0]  arriving_cid,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         slot_valid,
    output reg  [39:0] slot,
    output reg  [5:0]  slot_bx,

    output reg  [15:0] count_received,
    output reg  [15:0] count_late_drops,
    output reg  [15:0] count_slot_drops,
    output reg  [15:0] count_filter_cancels,
    output reg  [15:0] count_late_cancels,
    output reg  [15:0] count_sent,
    output reg  [15:0] count_empty_slots,
    output reg  [15:0] count_filter_kill_misses,
    output reg  [15:0] count_late_kill_misses,
    output reg  [15:0] count_crowded_losses
);

    localparam [6:0] LAST_ARRIVAL = 7'd59;
    localparam [5:0] HANDOFF_AHEAD = 6'd36;      // stamp b + 2 - 30, three cycles ahead of phase 0
    localparam [5:0] LOOK_AHEAD    = 6'd27;      // stamp b + 1 - 38, three cycles ahead of phase 1

    // INPUT FIELDS
    wire [39:0] in_slot    = item[39:0];
    wire [11:0] in_chi2    = item[51:40];
    wire [5:0]  in_stamp   = item[57:52];
    wire [13:0] in_ids     = item[71:58];
    wire [1:0]  in_uses    = item[73:72];
    wire [4:0]  in_cid     = item[78:74];
    wire [4:0]  in_address = in_stamp[4:0];
    wire [14:0] in_key     = {in_slot[39:37], ~in_chi2};

    // ENTRIES
    // Each entry keeps up to two items in two banks, and best names the bank
    // of the better one while both are held. An occupied item is held until
    // its handoff and sent until its last look. The input, the handoff and
    // the last look each expect one stamp at their address, so stamp[5] tells
    // a held item from a sent one. Only the occupied, best and crowded bits
    // are flip-flops.
    reg  [63:0] occupied;                        // bank b at [32b+31:32b]
    reg  [31:0] best;
    reg  [31:0] crowded;                         // an item was dropped from the full entry

    reg  [15:0] rank_ram0 [0:31];                // {stamp[5], quality, chi2}
    reg  [39:0] slot_ram0 [0:31];
    reg  [15:0] id_ram0 [0:31];                  // {uses, ids}
    reg  [5:0]  tag_ram0 [0:31];                 // {stamp[5], cid}
    reg  [15:0] rank_ram1 [0:31];
    reg  [39:0] slot_ram1 [0:31];
    reg  [15:0] id_ram1 [0:31];
    reg  [5:0]  tag_ram1 [0:31];

    wire        take, written;
    wire        target;                          // bank written by the input
    wire        take_best;                       // best bit of the input entry after the write
    wire [1:0]  write_bank = {take && target, take && !target};
    // An input that loses to both items leaves its target bank occupied and
    // best unchanged, so these are updated on every written input.
    wire [1:0]  fill_bank  = {written && target, written && !target};

    // ADDRESSES AHEAD
    // The handoff and last-look entry is known three cycles ahead from the BX
    // count, which advances by one after every phase 1 cycle. Three cycles
    // ahead of a handoff is a phase 1 cycle.
    reg  [5:0]  look_stamp, next_look, later_look;
    reg  [31:0] later_look_ids;                  // {uses, ids} of both banks at later_look

    wire [4:0]  look_address = look_stamp[4:0];

    // The ids are read one cycle before the queries and taken from the write
    // of that cycle where it hits the same entry, so the queries start from a
    // register.
    always @(posedge clk) begin
        later_look     <= core_bx + (phase ? HANDOFF_AHEAD : LOOK_AHEAD);
        next_look      <= later_look;
        look_stamp     <= next_look;
        later_look_ids <= {write_bank[1] && in_address == later_look[4:0] ? {in_uses, in_ids}
                                                                          : id_ram1[later_look[4:0]],
                           write_bank[0] && in_address == later_look[4:0] ? {in_uses, in_ids}
                                                                          : id_ram0[later_look[4:0]]};
    end

    assign look_ids  = {later_look_ids[29:16], later_look_ids[13:0]};
    assign look_uses = {later_look_ids[31:30], later_look_ids[15:14]};

    reg  [1:0]  look_high;                       // stamp[5] of bank b
    genvar k;

    // INPUT ENTRY AHEAD
    // The input entry's fields are selected one cycle ahead and taken from
    // the write of this cycle where it hits the same entry. The ranks are
    // registered with chi2 inverted, as keys that order like the item rule.
    // Synthesis would otherwise turn the registers into read ports with an
    // address register and move the RAM reads into the next cycle.
    wire [4:0]  next_in    = next_address;
    wire        next_same  = take && in_address == next_in;
    wire        next_fill  = written && in_address == next_in;
    wire [31:0] next_rank  = {rank_ram1[next_in], rank_ram0[next_in]};
    wire [1:0]  next_occupied, ahead_occupied;
    wire        next_best, ahead_best, ahead_crowded;
    wire [1:0]  live;                            // input entry's banks hold items of the input stamp
    wire [1:0]  look_clear;

    tile_select32 next_best_select (.data(best), .select(next_in), .picked(next_best));
    tile_select32 ahead_best_select (.data(best), .select(next_look[4:0]), .picked(ahead_best));
    tile_select32 ahead_crowded_select (.data(crowded), .select(next_look[4:0]),
                                        .picked(ahead_crowded));

    reg  [1:0]  in_held;                         // bank occupied
    reg  [1:0]  in_forward;                      // bank written in the previous cycle
    reg  [1:0]  in_high;                         // stamp[5] of the bank
    reg  [14:0] best_key, runner_key;            // {quality, ~chi2} of the best bank and the other
    reg         in_best;
    wire [29:0] next_key;                        // bank b at [15b+14:15b]
    wire        next_in_best = next_fill ? take_best : next_best;
    reg  [1:0]  look_late, look_forward;
    reg  [1:0]  look_occupied;                   // the same of the look entry
    reg         look_best, look_crowded;

    generate
        for (k = 0; k < 2; k = k + 1) begin : ahead
            tile_select32 next_select (.data(occupied[32*k +: 32]), .select(next_in),
                                       .picked(next_occupied[k]));
            tile_select32 ahead_select (.data(occupied[32*k +: 32]), .select(next_look[4:0]),
                                        .picked(ahead_occupied[k]));

            wire next_cleared = look_clear[k] && look_address == next_in;
            wire chosen = target == k;

            assign next_key[15*k +: 15] = next_same && chosen ? in_key
                                          : {next_rank[16*k+12 +: 3], ~next_rank[16*k +: 12]};

            always @(posedge clk) begin
                in_held[k]  <= !rst && ((next_fill && chosen) || (next_occupied[k] && !next_cleared));
                in_high[k]  <= next_fill && chosen ? in_stamp[5] : next_rank[16*k+15];
                in_forward[k] <= next_same && chosen;
                // An item written in this cycle passed the same records at the input.
                look_forward[k] <= write_bank[k] && in_address == next_look[4:0];
            end
        end
    endgenerate

    // HELD ITEMS NAMED BY THE TABLE
    // The table is asked about the input entry's items one cycle ahead and
    // answers for the records of the input cycle. Their ids are read two
    // cycles ahead into a register, which takes the write of that cycle. An
    // item written to the entry in the cycle ahead is too late for the
    // query, so the answer for the previous input item stands in for its
    // bank.
    reg  [31:0] next_ids;                        // {uses, ids} of both banks at next_address

    always @(posedge clk)
        next_ids <= {write_bank[1] && in_address == later_address ? {in_uses, in_ids}
                                                                  : id_ram1[later_address],
                     write_bank[0] && in_address == later_address ? {in_uses, in_ids}
                                                                  : id_ram0[later_address]};

    assign held_ids  = {next_ids[29:16], next_ids[13:0]};
    assign held_uses = {next_ids[31:30], next_ids[15:14]};

    // FILTER READINGS
    // In phi the chamber filter answers by slot in place of the table, and
    // every answer is taken one cycle ahead into a register: for the next
    // handoff or last look, both banks of the look entry and the item written
    // in this cycle; for the next input, both banks of its entry, this
    // cycle's item and the next item. A slot that holds another cid answers
    // for nobody. In phi an item that the filter reads dead at the input
    // ranks below every other item.
    wire       input_named;                      // the answers of the table's ports in theta
    wire [1:0] held_answer;
    wire       written_answer;
    wire [1:0] look_answer;
    wire [1:0] look_dead;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] held_dead;                        // held items of the input entry read dead
    wire       input_dead;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (FILTER) begin : reading
            wire [4:0] look_tag0 = tag_ram0[next_look[4:0]][4:0];
            wire [4:0] look_tag1 = tag_ram1[next_look[4:0]][4:0];
            wire [4:0] in_tag0   = tag_ram0[next_in][4:0];
            wire [4:0] in_tag1   = tag_ram1[next_in][4:0];

            reg  [1:0] dead_bank, held_named_q, in_dead_q;
            reg        written_named_q, written_dead_q, input_named_q, input_dead_q;
            wire [1:0] ram_dead  = {dead_of(filter_occupied, filter_high, filter_alive, in_tag1),
                                    dead_of(filter_occupied, filter_high, filter_alive, in_tag0)};
            wire       item_dead = dead_of(filter_occupied, filter_high, filter_alive, in_cid);

            always @(posedge clk) begin
                dead_bank       <= {dead_of(filter_occupied, filter_high, filter_alive, look_tag1),
                                    dead_of(filter_occupied, filter_high, filter_alive, look_tag0)};
                held_named_q    <= {named_of(filter_occupied_next, filter_high_next, filter_named_next, in_tag1),
                                    named_of(filter_occupied_next, filter_high_next, filter_named_next, in_tag0)};
                in_dead_q       <= ram_dead;
                written_named_q <= named_of(filter_occupied_next, filter_high_next, filter_named_next, in_cid);
                written_dead_q  <= item_dead;
                input_named_q   <= !rst && arriving_valid
                                   && named_of(filter_occupied_next, filter_high_next, filter_named_next,
                                               arriving_cid);
                input_dead_q    <= dead_of(filter_occupied, filter_high, filter_alive, arriving_cid);
            end

            assign input_named    = input_named_q;
            assign held_answer    = held_named_q;
            assign written_answer = written_named_q;
            assign look_answer    = {named_of(filter_occupied, filter_high, filter_named, look_tag1),
                                     named_of(filter_occupied, filter_high, filter_named, look_tag0)};
            assign look_dead      = (look_forward & {2{written_dead_q}}) | (~look_forward & dead_bank);
            assign held_dead      = (in_forward & {2{written_dead_q}}) | (~in_forward & in_dead_q);
            assign input_dead     = input_dead_q;
        end else begin : no_reading
            assign input_named    = input_killed;
            assign held_answer    = held_killed;
            assign written_answer = written_killed;
            assign look_answer    = look_killed;
            assign look_dead      = 2'b00;
            assign held_dead      = 2'b00;
            assign input_dead     = 1'b0;
        end
    endgenerate

    // The slot vectors are arguments, so that a continuous assignment that
    // calls the function follows them in every simulator. A slot that holds
    // another cid answers for nobody.
    function dead_of;
        input [15:0] occupied_slots, high_slots, alive_slots;
        input [4:0]  cid;
        begin
            dead_of = occupied_slots[cid[3:0]] && high_slots[cid[3:0]] == cid[4] && !alive_slots[cid[3:0]];
        end
    endfunction

    function named_of;
        input [15:0] occupied_slots, high_slots, named_slots;
        input [4:0]  cid;
        begin
            named_of = occupied_slots[cid[3:0]] && high_slots[cid[3:0]] == cid[4] && named_slots[cid[3:0]];
        end
    endfunction

    wire [1:0] held_named = (in_forward & {2{written_answer}}) | (~in_forward & held_answer);

    always @(posedge clk) begin
        in_best    <= next_in_best;
        best_key   <= next_in_best ? next_key[29:15] : next_key[14:0];
        runner_key <= next_in_best ? next_key[14:0] : next_key[29:15];
        look_late  <= look_answer;
    end

    // HANDOFF AND LAST LOOK
    // The best item that neither the table names nor the filter reads dead
    // is sent, otherwise the other one.
    wire [1:0]  look_live  = look_occupied & ~(look_high ^ {2{look_stamp[5]}});
    wire [1:0]  look_kill  = look_late & ~look_forward;
    wire [1:0]  sendable   = look_live & ~look_kill & ~look_dead;
    wire        look_bank  = sendable[look_best] ? look_best : !look_best;
    wire [39:0] look_slot  = look_bank ? slot_ram1[look_address] : slot_ram0[look_address];

    wire handoff      = !phase;
    wire handoff_send = handoff && |sendable;
    wire [1:0] handoff_kill = {2{handoff}} & look_live & look_kill;
    wire [1:0] handoff_dead = {2{handoff}} & look_live & ~look_kill & look_dead;
    wire handoff_drop = handoff && &sendable;
    wire last_look_kill = phase && |(look_live & look_kill);
    wire last_look_dead = phase && |(look_live & ~look_kill & look_dead);

    // A handoff clears every item of the entry but the one it sends.
    assign look_clear = look_live & ({2{phase}} | ~({2{handoff_send}} & {look_bank, !look_bank}));

    // WRITE
    // The deadline test is made one cycle ahead for both values of
    // stamp[5], from next_address and the next cycle's BX count, so the
    // write decision does not wait for the age subtraction.
    wire [5:0] next_bx   = phase ? core_bx + 6'd1 : core_bx;
    wire [5:0] age_low   = next_bx - {1'b0, next_address};
    wire [5:0] age_high  = next_bx - {1'b1, next_address};
    reg  [1:0] late_by_high;

    always @(posedge clk)
        late_by_high <= {{age_high, !phase} > LAST_ARRIVAL, {age_low, !phase} > LAST_ARRIVAL};

    wire       in_late   = late_by_high[in_stamp[5]];
    wire       in_late_kill = item_valid && input_named;
    wire       arriving  = item_valid && !in_late_kill;
    assign     written   = arriving && !in_late;

    // The input goes to a free bank, or else to the runner-up's bank if it
    // beats that item. A held item that the table names in this cycle is
    // not live, and its bank is free.
    wire [1:0] matching = in_held & ~(in_high ^ {2{in_stamp[5]}});
    wire [1:0] replaced = matching & held_named;
    assign live = matching & ~held_named;

    // The keys are registered as best and runner-up, so that the write
    // decision meets one comparison. Only the best bit needs the other.
    wire       wins_best   = in_key > best_key;
    wire       wins_runner = in_key > runner_key;
    wire [1:0] wins        = in_best ? {wins_best, wins_runner} : {wins_runner, wins_best};
    wire       crowd       = &live;

    wire       ranks_higher;

    generate
        if (FILTER) begin : ranking
            // A dead item is the lower of two whose other item is not dead.
            wire [1:0] dead  = live & held_dead;
            wire       lower = dead[in_best] && !dead[!in_best] ? in_best : !in_best;

            assign target       = live[0] && !(live[1] && !lower);
            assign ranks_higher = (!input_dead && dead[target])
                                  || (input_dead == dead[target] && (target == in_best ? wins_best : wins_runner));
            // A dead input can beat the best item by key and still be dropped.
            assign take_best    = crowd && !ranks_higher ? in_best
                                  : live[!target] && !wins[!target] ? !target : target;
        end else begin : by_key
            assign target       = live[0] && !(live[1] && in_best);
            assign ranks_higher = wins_runner;
            assign take_best    = live[!target] && !wins[!target] ? !target : target;
        end
    endgenerate

    (* keep *) wire take_unless_killed = !rst && item_valid && !in_late && (!crowd || ranks_higher);

    assign take = take_unless_killed && !input_named;

    always @(posedge clk) begin
        if (write_bank[0]) begin
            rank_ram0[in_address] <= {in_stamp[5], in_slot[39:37], in_chi2};
            slot_ram0[in_address] <= in_slot;
            id_ram0[in_address]   <= {in_uses, in_ids};
            tag_ram0[in_address]  <= {in_stamp[5], in_cid};
        end
        if (write_bank[1]) begin
            rank_ram1[in_address] <= {in_stamp[5], in_slot[39:37], in_chi2};
            slot_ram1[in_address] <= in_slot;
            id_ram1[in_address]   <= {in_uses, in_ids};
            tag_ram1[in_address]  <= {in_stamp[5], in_cid};
        end
    end

    // LOOK ENTRY AHEAD
    // The look entry's occupied bits, stamp[5], best and crowded bits are
    // registered one cycle ahead in the same way, so the handoff starts from
    // registers. The look entries of two cycles in a row are 8 or 9 apart,
    // so the look entry is never the one ahead, and its clear is left out.
    wire [4:0]  ahead_address = next_look[4:0];
    wire [1:0]  ahead_high    = {tag_ram1[ahead_address][5], tag_ram0[ahead_address][5]};
    wire        ahead_fill    = written && in_address == ahead_address;

    generate
        for (k = 0; k < 2; k = k + 1) begin : look_ahead
            wire set = fill_bank[k] && in_address == ahead_address;

            always @(posedge clk) begin
                look_occupied[k]    <= !rst && (set || ahead_occupied[k]);
                look_high[k]        <= write_bank[k] && in_address == ahead_address
                                       ? in_stamp[5] : ahead_high[k];
            end
        end
    endgenerate

    always @(posedge clk) begin
        look_best    <= ahead_fill ? take_best : ahead_best;
        look_crowded <= !rst && ((written && crowd && in_address == ahead_address) || ahead_crowded);
    end

    // A cleared bit that is written in the same cycle takes the new item.
    // Each bit is enabled by its set or clear and loads the set, so the
    // decoded addresses meet only at the flip-flop enables. A write clears
    // the other bank unless it holds a live item.
    wire [31:0] in_entry   = {31'd0, written} << in_address;
    wire [31:0] look_entry = {31'd0, handoff} << look_address;
    // The input address is unknown in simulation until the first item, so
    // the drop decoder is gated by its enable rather than shifted from it.
    wire [31:0] drop_entry = written && crowd ? 32'd1 << in_address : 32'd0;
    integer e;

    generate
        for (k = 0; k < 2; k = k + 1) begin : bits
            wire [31:0] set_entry   = {31'd0, fill_bank[k]} << in_address;
            wire [31:0] clear_entry = {31'd0, look_clear[k]} << look_address;
            integer i;

            always @(posedge clk)
                for (i = 0; i < 32; i = i + 1)
                    if (rst)
                        occupied[32*k+i] <= 1'b0;
                    else if (set_entry[i] || clear_entry[i])
                        occupied[32*k+i] <= set_entry[i];
        end
    endgenerate

    always @(posedge clk) begin
        for (e = 0; e < 32; e = e + 1) begin
            if (in_entry[e])
                best[e] <= take_best;
            if (rst)
                crowded[e] <= 1'b0;
            else if (drop_entry[e] || look_entry[e])
                crowded[e] <= drop_entry[e];
        end
    end

    // OUTPUT
    always @(posedge clk) begin
        if (rst || phase) begin
            slot_valid <= 1'b0;
            slot       <= 40'd0;
            slot_bx    <= 6'd0;
        end else begin
            slot_valid <= 1'b1;
            slot       <= handoff_send ? look_slot : 40'd0;
            slot_bx    <= core_bx + 6'd2;
        end
    end

    // COUNTERS
    // An empty slot is counted from the output register, which is one cycle
    // behind the handoff like the event register.
    reg  [13:0] events;

    always @(posedge clk) begin
        if (rst) begin
            events                   <= 14'd0;
            count_received           <= 16'd0;
            count_late_drops         <= 16'd0;
            count_slot_drops         <= 16'd0;
            count_filter_cancels     <= 16'd0;
            count_late_cancels       <= 16'd0;
            count_sent               <= 16'd0;
            count_empty_slots        <= 16'd0;
            count_filter_kill_misses <= 16'd0;
            count_late_kill_misses   <= 16'd0;
            count_crowded_losses     <= 16'd0;
        end else begin
            events <= {written && replaced[target], handoff && !(|sendable) && look_crowded,
                       handoff_drop, handoff_kill[1], last_look_dead, handoff_dead,
                       last_look_kill, handoff_send, handoff_kill[0], in_late_kill,
                       written && crowd, arriving && in_late, item_valid};
            count_received           <= count_received + {15'd0, events[0]};
            count_late_drops         <= count_late_drops + {15'd0, events[1]};
            count_slot_drops         <= count_slot_drops + {15'd0, events[2]} + {15'd0, events[11]};
            count_filter_cancels     <= count_filter_cancels + {15'd0, events[7]} + {15'd0, events[8]};
            count_late_cancels       <= count_late_cancels + {15'd0, events[3]} + {15'd0, events[4]}
                                        + {15'd0, events[10]} + {15'd0, events[13]};
            count_sent               <= count_sent + {15'd0, events[5]};
            count_empty_slots        <= count_empty_slots + {15'd0, slot_valid && slot == 40'd0};
            count_filter_kill_misses <= count_filter_kill_misses + {15'd0, events[9]};
            count_late_kill_misses   <= count_late_kill_misses + {15'd0, events[6]};
            count_crowded_losses     <= count_crowded_losses + {15'd0, events[12]};
        end
    end

endmodule
