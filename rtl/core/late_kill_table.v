// Late kills of a group's two ghost filters, one record per stream and slot.
module late_kill_table #(
    parameter QUERIES = 3,
    parameter [QUERIES-1:0] DIRECT = 0,  // queries left to synthesis, which maps them shallower
    parameter [QUERIES-1:0] EARLY  = 0,  // queries asked one cycle ahead, answered from a register
    parameter [QUERIES-1:0] ALL    = 0   // queries that need every used id named, same cycle only
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [5:0]             core_bx,

    input  wire [31:0]            late_kill_mask0,   // stream 0 ghost filter
    input  wire [63:0]            late_kill_gen0,
    input  wire [31:0]            late_kill_mask1,   // stream 1 ghost filter
    input  wire [63:0]            late_kill_gen1,

    input  wire [QUERIES*14-1:0]  query_ids,         // query q: {id1, id0} at [14q+13:14q]
    input  wire [QUERIES*2-1:0]   query_uses,
    output wire [QUERIES-1:0]     query_killed,

    output reg  [15:0]            count_recorded,
    output reg  [15:0]            count_overwrites
);

    localparam [5:0] MEMORY_BX = 6'd48;

    genvar s, r;

    // RECORDS
    wire [63:0]  fresh;              // stream s at [32s+31:32s]
    wire [127:0] record_gen;
    wire [63:0]  change;             // record written or cleared at the end of this cycle
    wire [1:0]   overwrite;

    // A record is cleared at the end of the phase 1 cycle in which its age is
    // 47, so its set bit alone says that it names its segment. A record
    // written in the phase 0 cycle already holds the new BX by then. The
    // clearing is not gated by the phase. In a phase 0 cycle ageing_bx is 48
    // BX old, which no set record is, so it only meets cleared records.
    reg  [5:0]   ageing_bx;

    always @(posedge clk)
        ageing_bx <= core_bx - (MEMORY_BX - 6'd1);

    generate
        for (s = 0; s < 2; s = s + 1) begin : stream
            wire [31:0]  mask = s == 0 ? late_kill_mask0 : late_kill_mask1;
            wire [63:0]  gen  = s == 0 ? late_kill_gen0 : late_kill_gen1;
            reg  [31:0]  set;
            reg  [63:0]  generation;
            reg  [191:0] written_bx;
            integer      i;
            genvar       k;

            // The BX is compared in pairs of bits, kept apart so that every
            // record takes three compare LUTs and one enable LUT.
            for (k = 0; k < 32; k = k + 1) begin : record
                (* keep *) wire [2:0] same;

                assign same[0] = written_bx[6*k +: 2] == ageing_bx[1:0];
                assign same[1] = written_bx[6*k+2 +: 2] == ageing_bx[3:2];
                assign same[2] = written_bx[6*k+4 +: 2] == ageing_bx[5:4];

                assign change[32*s+k] = mask[k] || &same;

                always @(posedge clk)
                    if (rst)
                        set[k] <= 1'b0;
                    else if (change[32*s+k])
                        set[k] <= mask[k];
            end

            assign fresh[32*s +: 32]      = set;
            assign record_gen[64*s +: 64] = generation;
            // A kill of a slot whose record is still set replaces that record.
            assign overwrite[s]           = |(mask & set);

            always @(posedge clk)
                for (i = 0; i < 32; i = i + 1)
                    if (mask[i]) begin
                        generation[2*i +: 2] <= gen[2*i +: 2];
                        written_bx[6*i +: 6] <= core_bx;
                    end
        end
    endgenerate

    // RECORDS AHEAD
    // The records as they stand in the next cycle, shared by the early
    // queries. A record that changes takes the vector that writes it, and
    // one that ages out is cleared.
    // Unused where no query is early.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  next_set = {late_kill_mask1, late_kill_mask0} | (fresh & ~change);
    wire [127:0] next_gen;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (r = 0; r < 64; r = r + 1) begin : ahead
            wire written = r < 32 ? late_kill_mask0[r % 32] : late_kill_mask1[r % 32];
            wire [1:0] vector_gen = r < 32 ? late_kill_gen0[2*(r % 32) +: 2] : late_kill_gen1[2*(r % 32) +: 2];

            assign next_gen[2*r +: 2] = written ? vector_gen : record_gen[2*r +: 2];
        end
    endgenerate

    // LOOKUPS
    generate
        for (r = 0; r < QUERIES; r = r + 1) begin : query
            if (EARLY[r]) begin : early
                // The answer is registered for the next cycle, so it is
                // looked up in the records as they will stand then.
                wire hit_next0, hit_next1;
                reg  answer;

                late_kill_lookup #(.DIRECT(DIRECT[r])) next0 (
                    .set(next_set[31:0]), .generation(next_gen[63:0]),
                    .id(query_ids[14*r +: 7]), .used(query_uses[2*r]), .named(hit_next0));
                late_kill_lookup #(.DIRECT(DIRECT[r])) next1 (
                    .set(next_set[63:32]), .generation(next_gen[127:64]),
                    .id(query_ids[14*r+7 +: 7]), .used(query_uses[2*r+1]), .named(hit_next1));

                always @(posedge clk)
                    answer <= !rst && (hit_next0 || hit_next1);

                assign query_killed[r] = answer;
            end else if (ALL[r]) begin : every
                // Each id is looked up whether it is used or not, and an id
                // that is not used counts as named.
                wire       hit0, hit1;
                wire [1:0] used = query_uses[2*r +: 2];

                late_kill_lookup #(.DIRECT(DIRECT[r])) lookup0 (
                    .set(fresh[31:0]), .generation(record_gen[63:0]),
                    .id(query_ids[14*r +: 7]), .used(1'b1), .named(hit0));
                late_kill_lookup #(.DIRECT(DIRECT[r])) lookup1 (
                    .set(fresh[63:32]), .generation(record_gen[127:64]),
                    .id(query_ids[14*r+7 +: 7]), .used(1'b1), .named(hit1));

                assign query_killed[r] = |used && (hit0 || !used[0]) && (hit1 || !used[1]);
            end else begin : same_cycle
                wire hit0, hit1;

                late_kill_lookup #(.DIRECT(DIRECT[r])) lookup0 (
                    .set(fresh[31:0]), .generation(record_gen[63:0]),
                    .id(query_ids[14*r +: 7]), .used(query_uses[2*r]), .named(hit0));
                late_kill_lookup #(.DIRECT(DIRECT[r])) lookup1 (
                    .set(fresh[63:32]), .generation(record_gen[127:64]),
                    .id(query_ids[14*r+7 +: 7]), .used(query_uses[2*r+1]), .named(hit1));

                assign query_killed[r] = hit0 || hit1;
            end
        end
    endgenerate

    // COUNTERS
    // Each stream counts once per cycle in which it raises a vector.
    reg [1:0] event_recorded, event_overwrite;

    always @(posedge clk) begin
        if (rst) begin
            event_recorded   <= 2'd0;
            event_overwrite  <= 2'd0;
            count_recorded   <= 16'd0;
            count_overwrites <= 16'd0;
        end else begin
            event_recorded   <= {|late_kill_mask1, |late_kill_mask0};
            event_overwrite  <= overwrite;
            count_recorded   <= count_recorded + {15'd0, event_recorded[0]} + {15'd0, event_recorded[1]};
            count_overwrites <= count_overwrites + {15'd0, event_overwrite[0]}
                                + {15'd0, event_overwrite[1]};
        end
    end

endmodule

// Whether a stream's records name a segment id.
module late_kill_lookup #(
    parameter DIRECT = 0
) (
    input  wire [31:0] set,
    input  wire [63:0] generation,
    input  wire [6:0]  id,
    input  wire        used,
    output wire        named
);

    generate
        if (DIRECT) begin : direct
            assign named = used && set[id[4:0]] && generation[2*id[4:0] +: 2] == id[6:5];
        end else begin : tree
            wire hit;

            tile_kill32 select (.mask(set), .gen(generation), .id(id), .named(hit));

            assign named = used && hit;
        end
    endgenerate

endmodule
