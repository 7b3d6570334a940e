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

    output wire         slot_valid,
    output wire [39:0]  slot,
    output wire [5:0]   slot_bx,

    output wire [319:0] counters            // counter n at [16n+15:16n]
);

    wire [13:0] entry_ids;
    wire        entry_killed, input_killed;
    wire [1:0]  look_killed;
    wire [27:0] held_ids;
    wire [3:0]  held_uses;
    wire [1:0]  held_killed;
    wire        written_killed;
    wire [4:0]  next_address, later_address;
    wire [27:0] look_ids;
    wire [3:0]  look_uses;

    wire        item_valid, primitive_valid;
    wire [88:0] item;
    wire [78:0] primitive_item;
    wire [15:0] primitive_query;
    wire [9:0]  look_cids;
    wire [1:0]  look_input;
    wire [53:0] filter_records;
    wire [41:0] filter_ids;
    wire [5:0]  filter_uses;
    wire [2:0]  filter_named;

    // LATE KILLS
    // Queries: filter entry, both banks of the next handoff or last look,
    // then one cycle ahead the scheduler input, both banks of its entry and
    // the item written before it, then the better sharers of the filter
    // readings, every id named
    late_kill_table #(.QUERIES(10), .EARLY(10'b0001111000), .ALL(10'b1110000000)) table_of_kills (
        .clk(clk), .rst(rst), .core_bx(core_bx),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .query_ids({filter_ids, primitive_item[71:58], held_ids, primitive_query[13:0], look_ids,
                    entry_ids}),
        .query_uses({filter_uses, primitive_item[73:72], held_uses, primitive_query[15:14], look_uses,
                     2'b11}),
        .query_killed({filter_named, written_killed, held_killed, input_killed, look_killed,
                       entry_killed}),
        .count_recorded(counters[17*16 +: 16]), .count_overwrites(counters[18*16 +: 16])
    );

    // CHAMBER FILTER
    chamber_filter filter (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .cand_valid(cand_valid), .cand(cand),
        .entry_ids(entry_ids), .entry_killed(entry_killed),
        .item_valid(item_valid), .item(item),
        .read_cid(look_cids), .read_input(look_input), .read_record(filter_records[35:0]),
        .next_record(filter_records[53:36]),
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
        .next_address(next_address), .later_address(later_address), .input_killed(input_killed),
        .held_ids(held_ids), .held_uses(held_uses), .held_killed(held_killed),
        .written_killed(written_killed),
        .look_ids(look_ids), .look_uses(look_uses), .look_killed(look_killed),
        .look_cids(look_cids), .look_input(look_input), .filter_records(filter_records),
        .filter_ids(filter_ids),
        .filter_uses(filter_uses), .filter_named(filter_named),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx),
        .count_received(counters[8*16 +: 16]), .count_late_drops(counters[9*16 +: 16]),
        .count_slot_drops(counters[10*16 +: 16]), .count_filter_cancels(counters[11*16 +: 16]),
        .count_late_cancels(counters[12*16 +: 16]), .count_sent(counters[13*16 +: 16]),
        .count_empty_slots(counters[14*16 +: 16]), .count_filter_kill_misses(counters[15*16 +: 16]),
        .count_late_kill_misses(counters[16*16 +: 16]), .count_crowded_losses(counters[19*16 +: 16])
    );

endmodule
