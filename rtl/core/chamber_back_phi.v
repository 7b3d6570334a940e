// Back end of one phi group from the chamber refit to the output slot.
module chamber_back_phi #(
    parameter GROUP   = 0,
    parameter ROM_DIR = "rtl/rom/"
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         phase,
    input  wire [5:0]   core_bx,

    input  wire         cand_valid,
    input  wire [80:0]  cand,

    input  wire [31:0]  late_kill_mask0,    // SL1 ghost filter
    input  wire [63:0]  late_kill_gen0,
    input  wire [31:0]  late_kill_mask1,    // SL3 ghost filter
    input  wire [63:0]  late_kill_gen1,

    input  wire [1:0]   released_valid,     // ids released by the two ghost filters
    input  wire [6:0]   released_id0,
    input  wire [6:0]   released_id1,

    output wire         slot_valid,
    output wire [39:0]  slot,
    output wire [5:0]   slot_bx,

    output wire [319:0] counters            // counter n at [16n+15:16n]
);

    wire [13:0] entry_ids;
    wire        entry_killed;
    wire [4:0]  next_address, later_address;

    wire        item_valid, primitive_valid;
    wire [88:0] item;
    wire [78:0] primitive_item;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] primitive_query;
    wire [27:0] held_ids, look_ids;
    wire [3:0]  held_uses, look_uses;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] slot_occupied, slot_high, slot_alive, slot_named, slot_named_next;
    wire [15:0] slot_occupied_next, slot_high_next;
    wire        arriving_valid;
    wire [4:0]  arriving_cid;

    // LATE KILLS
    // The table answers the filter's entry alone. The filter keeps the late
    // kills of its history slots from then on and answers the scheduler.
    late_kill_table #(.QUERIES(1)) table_of_kills (
        .clk(clk), .rst(rst), .core_bx(core_bx),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .query_ids(entry_ids), .query_uses(2'b11), .query_killed(entry_killed),
        .count_recorded(counters[17*16 +: 16]), .count_overwrites(counters[18*16 +: 16])
    );

    // CHAMBER FILTER
    chamber_filter filter (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .cand_valid(cand_valid), .cand(cand),
        .entry_ids(entry_ids), .entry_killed(entry_killed),
        .late_kill_mask0(late_kill_mask0), .late_kill_mask1(late_kill_mask1),
        .released_valid(released_valid), .released_ids({released_id1, released_id0}),
        .item_valid(item_valid), .item(item),
        .slot_occupied(slot_occupied), .slot_high(slot_high), .slot_alive(slot_alive),
        .slot_named(slot_named), .slot_named_next(slot_named_next),
        .slot_occupied_next(slot_occupied_next), .slot_high_next(slot_high_next),
        .arriving_valid(arriving_valid), .arriving_cid(arriving_cid),
        .count_candidates(counters[0*16 +: 16]), .count_entry_late_kills(counters[1*16 +: 16]),
        .count_late_drops(counters[2*16 +: 16]), .count_entered(counters[3*16 +: 16]),
        .count_killed_on_entry(counters[4*16 +: 16]), .count_entries_killed(counters[5*16 +: 16]),
        .count_expired(counters[6*16 +: 16])
    );

    // GLOBAL COORDINATES
    global_coords #(.IMAGE("PHI"), .GROUP(GROUP), .ROM_DIR(ROM_DIR)) coords (
        .clk(clk), .rst(rst),
        .in_valid(item_valid), .in_item(item),
        .out_valid(primitive_valid), .out_item(primitive_item),
        .next_address(next_address), .later_address(later_address), .next_query(primitive_query),
        .count_converted(counters[7*16 +: 16])
    );

    // SCHEDULER
    output_scheduler #(.FILTER(1)) scheduler (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .item_valid(primitive_valid), .item(primitive_item),
        .next_address(next_address), .later_address(later_address), .input_killed(1'b0),
        .held_ids(held_ids), .held_uses(held_uses), .held_killed(2'b00),
        .written_killed(1'b0),
        .look_ids(look_ids), .look_uses(look_uses), .look_killed(2'b00),
        .filter_occupied(slot_occupied), .filter_high(slot_high), .filter_alive(slot_alive),
        .filter_named(slot_named), .filter_named_next(slot_named_next),
        .filter_occupied_next(slot_occupied_next), .filter_high_next(slot_high_next),
        .arriving_valid(arriving_valid), .arriving_cid(arriving_cid),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx),
        .count_received(counters[8*16 +: 16]), .count_late_drops(counters[9*16 +: 16]),
        .count_slot_drops(counters[10*16 +: 16]), .count_filter_cancels(counters[11*16 +: 16]),
        .count_late_cancels(counters[12*16 +: 16]), .count_sent(counters[13*16 +: 16]),
        .count_empty_slots(counters[14*16 +: 16]), .count_filter_kill_misses(counters[15*16 +: 16]),
        .count_late_kill_misses(counters[16*16 +: 16]), .count_crowded_losses(counters[19*16 +: 16])
    );

endmodule
