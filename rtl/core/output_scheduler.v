// Output scheduler holding every primitive until its slot 32 BX after its stamp.
module output_scheduler (
    input  wire        clk,
    input  wire        rst,
    input  wire        phase,
    input  wire [5:0]  core_bx,

    input  wire        item_valid,
    input  wire [78:0] item,             // primitive item

    input  wire [1:0]  kill_valid,
    input  wire [11:0] kill_stamp,
    input  wire [9:0]  kill_cid,

    input  wire [4:0]  next_address,     // stamp[4:0] of the item due on the input in the next cycle
    input  wire        input_killed,     // late-kill answer for the input item, from a register

    output wire [13:0] look_ids,         // late-kill query for the next cycle's handoff or last look
    output wire [1:0]  look_uses,
    input  wire        look_killed,      // its answer, same cycle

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
    output reg  [15:0] count_late_kill_misses
);

    localparam [6:0] LAST_ARRIVAL = 7'd59;
    localparam [6:0] LAST_HELD    = 7'd60;       // phase 0 of BX s + 30, before the handoff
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

    // ENTRIES
    // An occupied entry is held until its handoff and sent until its last
    // look. The input, the handoff and the last look each expect one stamp at
    // their address, so stamp[5] tells a held entry from a sent one. Only the
    // occupied bits are flip-flops.
    reg  [31:0] occupied;

    reg  [15:0] rank_ram [0:31];                 // {stamp[5], quality, chi2}
    reg  [39:0] slot_ram [0:31];
    reg  [15:0] id_ram [0:31];                   // {uses, ids}
    reg  [5:0]  tag_ram [0:31];                  // {stamp[5], cid}

    // ADDRESSES AHEAD
    // The handoff and last-look entry is known three cycles ahead from the BX
    // count, which advances by one after every phase 1 cycle. Three cycles
    // ahead of a handoff is a phase 1 cycle.
    reg  [5:0]  look_stamp, next_look, later_look;
    reg  [15:0] later_look_ids;                  // {uses, ids} of the entry of later_look

    wire        take;
    wire [4:0]  look_address = look_stamp[4:0];

    // The ids are read one cycle before the query and taken from the write of
    // that cycle where it hits the same entry, so the query starts from a register.
    always @(posedge clk) begin
        later_look     <= core_bx + (phase ? HANDOFF_AHEAD : LOOK_AHEAD);
        next_look      <= later_look;
        look_stamp     <= next_look;
        later_look_ids <= take && in_address == later_look[4:0] ? {in_uses, in_ids}
                                                                : id_ram[later_look[4:0]];
    end

    assign look_ids  = later_look_ids[13:0];
    assign look_uses = later_look_ids[15:14];

    // FILTER KILLS
    // A kill can only name the entry of its stamp, so that entry's tag is read.
    wire [1:0] kill_match, kill_held, kill_sent;
    wire [1:0] kill_at_input, kill_at_look;      // kill address is the input or look entry
    genvar p;

    generate
        for (p = 0; p < 2; p = p + 1) begin : port
            wire [5:0] stamp = kill_stamp[6*p +: 6];
            wire [5:0] tag   = tag_ram[stamp[4:0]];
            wire [5:0] delay = core_bx - stamp;
            wire       victim_occupied;

            back_mux32 occupied_select (.data(occupied), .select(stamp[4:0]), .out(victim_occupied));

            assign kill_match[p]    = kill_valid[p] && tag == {stamp[5], kill_cid[5*p +: 5]};
            assign kill_held[p]     = kill_match[p] && victim_occupied && {delay, phase} <= LAST_HELD;
            assign kill_sent[p]     = kill_match[p] && victim_occupied && {delay, phase} > LAST_HELD;
            assign kill_at_input[p] = stamp[4:0] == in_address;
            assign kill_at_look[p]  = stamp[4:0] == look_address;
        end
    endgenerate

    // The input entry's fields are selected one cycle ahead and taken from the
    // write of this cycle where it hits the same entry.
    wire [4:0]  next_in   = next_address;
    wire [15:0] next_rank = rank_ram[next_in];
    wire        next_occupied, look_occupied;

    back_mux32 next_select (.data(occupied), .select(next_in), .out(next_occupied));
    back_mux32 look_select (.data(occupied), .select(look_address), .out(look_occupied));

    reg         in_held;                         // the input entry is occupied
    reg         in_high;                         // stamp[5] of the input entry
    reg  [14:0] holder_key;                      // {quality, ~chi2} of the input entry
    reg         look_late, look_forward;

    wire        look_clear;

    // The holder is registered with chi2 inverted, as a key that orders like
    // the item rule. Synthesis would otherwise turn the register into a read
    // port with an address register and move the RAM read into the next cycle.
    wire next_cleared = (kill_match[0] && kill_stamp[4:0] == next_in)
                        || (kill_match[1] && kill_stamp[10:6] == next_in)
                        || (look_clear && look_address == next_in);

    always @(posedge clk) begin
        in_held      <= !rst && ((take && in_address == next_in) || (next_occupied && !next_cleared));
        in_high      <= take && in_address == next_in ? in_stamp[5] : next_rank[15];
        holder_key   <= take && in_address == next_in ? {in_slot[39:37], ~in_chi2}
                                                      : {next_rank[14:12], ~next_rank[11:0]};
        // An item written in this cycle passed the same records at the input.
        look_forward <= take && in_address == next_look[4:0];
        look_late    <= look_killed;
    end

    // HANDOFF AND LAST LOOK
    wire        look_high = tag_ram[look_address][5];
    wire [39:0] look_slot = slot_ram[look_address];
    // A kill at the look address has read the look entry's tag, so its match
    // tells whether it names that entry.
    wire        look_match = look_occupied && look_high == look_stamp[5];
    wire        look_live  = look_match && !(|(kill_match & kill_at_look));
    wire        look_kill = look_late && !look_forward;

    wire handoff_held = !phase && look_live;
    wire handoff_send = handoff_held && !look_kill;
    wire handoff_kill = handoff_held && look_kill;
    wire last_look    = phase && look_live;

    assign look_clear = look_match && (phase || look_kill);

    // WRITE
    // The input item is matched on its cid alone, as in the global
    // coordinates. It and every victim of the filter were accepted within 17
    // candidates of each other, so their cids differ unless they are the
    // same candidate. A kill at the input address has read the holder's tag.
    // Take is written out in its two kill terms, which synthesis otherwise
    // chains behind the event logic.
    (* keep *) wire kill_input  = (kill_valid[0] && kill_cid[4:0] == in_cid)
                                  || (kill_valid[1] && kill_cid[9:5] == in_cid);
    (* keep *) wire kill_holder = |(kill_match & kill_at_input);

    wire [5:0] in_delay  = core_bx - in_stamp;
    wire       in_late   = {in_delay, phase} > LAST_ARRIVAL;
    wire       in_cancelled = item_valid && kill_input;
    wire       in_late_kill = item_valid && !in_cancelled && input_killed;
    wire       arriving  = item_valid && !in_cancelled && !in_late_kill;
    wire       written   = arriving && !in_late;
    wire       wins      = {in_slot[39:37], ~in_chi2} > holder_key;

    wire       holder     = in_held && in_high == in_stamp[5];
    wire       still_held = holder && !kill_holder;
    // The late-kill answer is a register of the table, placed with the
    // table, so it meets only the final gate.
    (* keep *) wire take_unless_killed = !rst && item_valid && !in_late && !kill_input
                                         && (!holder || kill_holder || wins);

    assign take = take_unless_killed && !input_killed;

    always @(posedge clk) begin
        if (take) begin
            rank_ram[in_address] <= {in_stamp[5], in_slot[39:37], in_chi2};
            slot_ram[in_address] <= in_slot;
            id_ram[in_address]   <= {in_uses, in_ids};
            tag_ram[in_address]  <= {in_stamp[5], in_cid};
        end
    end

    // A cleared entry that is written in the same cycle takes the new item.
    // Each bit is enabled by its set or clear and loads the set, so the
    // decoded addresses meet only at the flip-flop enables.
    wire [31:0] set_entry   = {31'd0, take} << in_address;
    wire [31:0] clear_entry = ({31'd0, kill_match[0]} << kill_stamp[4:0])
                            | ({31'd0, kill_match[1]} << kill_stamp[10:6])
                            | ({31'd0, look_clear} << look_address);
    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 32; e = e + 1)
            if (rst)
                occupied[e] <= 1'b0;
            else if (set_entry[e] || clear_entry[e])
                occupied[e] <= set_entry[e];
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
    reg  [12:0] events;

    always @(posedge clk) begin
        if (rst) begin
            events                   <= 13'd0;
            count_received           <= 16'd0;
            count_late_drops         <= 16'd0;
            count_slot_drops         <= 16'd0;
            count_filter_cancels     <= 16'd0;
            count_late_cancels       <= 16'd0;
            count_sent               <= 16'd0;
            count_empty_slots        <= 16'd0;
            count_filter_kill_misses <= 16'd0;
            count_late_kill_misses   <= 16'd0;
        end else begin
            events <= {kill_sent, kill_held, last_look && look_kill,
                       !phase && (!handoff_send || look_slot == 40'd0),
                       handoff_send, handoff_kill, in_late_kill, in_cancelled,
                       written && still_held, arriving && in_late, item_valid};
            count_received           <= count_received + {15'd0, events[0]};
            count_late_drops         <= count_late_drops + {15'd0, events[1]};
            count_slot_drops         <= count_slot_drops + {15'd0, events[2]};
            count_filter_cancels     <= count_filter_cancels + {15'd0, events[3]}
                                        + {15'd0, events[9]} + {15'd0, events[10]};
            count_late_cancels       <= count_late_cancels + {15'd0, events[4]} + {15'd0, events[5]};
            count_sent               <= count_sent + {15'd0, events[6]};
            count_empty_slots        <= count_empty_slots + {15'd0, events[7]};
            count_filter_kill_misses <= count_filter_kill_misses + {15'd0, events[11]}
                                        + {15'd0, events[12]};
            count_late_kill_misses   <= count_late_kill_misses + {15'd0, events[8]};
        end
    end

endmodule
