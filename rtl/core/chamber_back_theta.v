// Back end of one theta group from the two ghost filters to the output slot.
module chamber_back_theta #(
    parameter GROUP    = 0,
    parameter CHI2_CUT = -1,
    parameter ROM_DIR  = "rtl/rom/"
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         phase,
    input  wire [5:0]   core_bx,

    input  wire [1:0]   seg_valid,          // stream 0 chamber 2g, stream 1 chamber 2g+1
    input  wire [102:0] seg0,
    input  wire [102:0] seg1,

    input  wire [31:0]  late_kill_mask0,    // chamber 2g ghost filter
    input  wire [63:0]  late_kill_gen0,
    input  wire [31:0]  late_kill_mask1,    // chamber 2g+1 ghost filter
    input  wire [63:0]  late_kill_gen1,

    output wire         slot_valid,
    output wire [39:0]  slot,
    output wire [5:0]   slot_bx,

    output wire [303:0] counters            // counter n at [16n+15:16n]
);

    wire [13:0] entry_ids;                  // {id of seg1, id of seg0}
    wire [1:0]  entry_killed;
    wire        input_killed;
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

    // LATE KILLS
    // Queries: stream 0 and stream 1 at the selection, both banks of the
    // next handoff or last look, then one cycle ahead the scheduler input,
    // both banks of its entry and the item written before it
    late_kill_table #(.QUERIES(8), .DIRECT(8'b00000011), .EARLY(8'b11110000)) table_of_kills (
        .clk(clk), .rst(rst), .core_bx(core_bx),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .query_ids({primitive_item[71:58], held_ids, primitive_query[13:0], look_ids,
                    entry_ids[13:7], 7'd0, 7'd0, entry_ids[6:0]}),
        .query_uses({primitive_item[73:72], held_uses, primitive_query[15:14], look_uses, 2'b10, 2'b01}),
        .query_killed({written_killed, held_killed, input_killed, look_killed, entry_killed}),
        .count_recorded(counters[16*16 +: 16]), .count_overwrites(counters[17*16 +: 16])
    );

    // TWO-CHAMBER SELECTION
    theta_select #(.CHI2_CUT(CHI2_CUT)) select (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .seg_valid(seg_valid), .seg0(seg0), .seg1(seg1),
        .entry_ids(entry_ids), .entry_killed(entry_killed),
        .item_valid(item_valid), .item(item),
        .count_segments(counters[0*16 +: 16]), .count_entry_late_kills(counters[1*16 +: 16]),
        .count_pushed(counters[2*16 +: 16]), .count_popped(counters[3*16 +: 16]),
        .count_overflow_drops(counters[4*16 +: 16]), .count_late_drops(counters[5*16 +: 16])
    );

    // GLOBAL COORDINATES
    global_coords #(.IMAGE("THETA"), .GROUP(GROUP), .ROM_DIR(ROM_DIR)) coords (
        .clk(clk), .rst(rst),
        .in_valid(item_valid), .in_item(item),
        .out_valid(primitive_valid), .out_item(primitive_item),
        .next_address(next_address), .later_address(later_address), .next_query(primitive_query),
        .count_converted(counters[6*16 +: 16])
    );

    // SCHEDULER
    output_scheduler scheduler (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .item_valid(primitive_valid), .item(primitive_item),
        .next_address(next_address), .later_address(later_address), .input_killed(input_killed),
        .held_ids(held_ids), .held_uses(held_uses), .held_killed(held_killed),
        .written_killed(written_killed),
        .look_ids(look_ids), .look_uses(look_uses), .look_killed(look_killed),
        .filter_occupied(16'd0), .filter_high(16'd0), .filter_alive(16'd0), .filter_named(16'd0),
        .filter_named_next(16'd0), .filter_occupied_next(16'd0), .filter_high_next(16'd0),
        .arriving_valid(1'b0), .arriving_cid(5'd0),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx),
        .count_received(counters[7*16 +: 16]), .count_late_drops(counters[8*16 +: 16]),
        .count_slot_drops(counters[9*16 +: 16]), .count_filter_cancels(counters[10*16 +: 16]),
        .count_late_cancels(counters[11*16 +: 16]), .count_sent(counters[12*16 +: 16]),
        .count_empty_slots(counters[13*16 +: 16]), .count_filter_kill_misses(counters[14*16 +: 16]),
        .count_late_kill_misses(counters[15*16 +: 16]), .count_crowded_losses(counters[18*16 +: 16])
    );

endmodule
