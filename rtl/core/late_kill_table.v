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
    wire [63:0]  next_set = {late_kill_mask1, late_kill_mask0} | (fresh & ~change);
    wire [127:0] next_gen;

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

// Whether a stream's records name a segment id, through 4:1 multiplexers.
module late_kill_lookup #(
    parameter DIRECT = 0
) (
    input  wire [31:0] set,
    input  wire [63:0] generation,
    input  wire [6:0]  id,
    input  wire        used,
    output wire        named
);

    genvar g, b;

    generate
        if (DIRECT) begin : direct
            assign named = used && set[id[4:0]] && generation[2*id[4:0] +: 2] == id[6:5];
        end else begin : tree
            // Records 4g to 4g+3, then 16h to 16h+15
            wire [23:0] quarter;         // {gen[1], gen[0], set} of group g at [3g+2:3g]
            wire [5:0]  half;

            for (g = 0; g < 8; g = g + 1) begin : group
                back_mux4 set_select (.data(set[4*g +: 4]), .select(id[1:0]), .out(quarter[3*g]));
                for (b = 0; b < 2; b = b + 1) begin : column
                    back_mux4 gen_select (.data({generation[8*g+6+b], generation[8*g+4+b],
                                                generation[8*g+2+b], generation[8*g+b]}),
                                         .select(id[1:0]), .out(quarter[3*g+1+b]));
                end
            end

            for (g = 0; g < 2; g = g + 1) begin : side
                for (b = 0; b < 3; b = b + 1) begin : column
                    back_mux4 half_select (.data({quarter[3*(4*g+3)+b], quarter[3*(4*g+2)+b],
                                                 quarter[3*(4*g+1)+b], quarter[3*(4*g)+b]}),
                                          .select(id[3:2]), .out(half[3*g+b]));
                end
            end

            // The generation is compared in each half before id[4] picks
            // one, which saves a LUT level.
            (* keep *) wire [1:0] same_generation;
            (* keep *) wire [1:0] found;

            for (g = 0; g < 2; g = g + 1) begin : pick
                assign same_generation[g] = half[3*g+2 -: 2] == id[6:5];
                assign found[g]           = used && half[3*g] && same_generation[g] && id[4] == g;
            end

            assign named = |found;
        end
    endgenerate

endmodule

// 4:1 multiplexer in two LUT4s. The first LUT passes select[0] on when
// select[1] is high, which the second LUT then uses to pick data[3] or data[2].
module back_mux4 (
    input  wire [3:0] data,
    input  wire [1:0] select,
    output wire       out
);

    localparam [15:0] FIRST  = 16'hd9c8;     // A select[1], B select[0], C data[1], D data[0]
    localparam [15:0] SECOND = 16'he6c4;     // A select[1], B first, C data[3], D data[2]

    wire first;

`ifdef SYNTHESIS
    LUT4 #(.INIT(FIRST)) low (.A(select[1]), .B(select[0]), .C(data[1]), .D(data[0]), .Z(first));
    LUT4 #(.INIT(SECOND)) high (.A(select[1]), .B(first), .C(data[3]), .D(data[2]), .Z(out));
`else
    // Same tree as the LUT4 model, so an unknown input that the table does
    // not depend on gives a known output.
    function lut;
        input [15:0] init;
        input        pin_a, pin_b, pin_c, pin_d;
        reg   [7:0]  by_d;
        reg   [3:0]  by_c;
        reg   [1:0]  by_b;
        begin
            by_d = pin_d ? init[15:8] : init[7:0];
            by_c = pin_c ? by_d[7:4] : by_d[3:0];
            by_b = pin_b ? by_c[3:2] : by_c[1:0];
            lut  = pin_a ? by_b[1] : by_b[0];
        end
    endfunction

    assign first = lut(FIRST, select[1], select[0], data[1], data[0]);
    assign out   = lut(SECOND, select[1], first, data[3], data[2]);
`endif

endmodule

// 32:1 multiplexer from 4:1 multiplexers.
module back_mux32 (
    input  wire [31:0] data,
    input  wire [4:0]  select,
    output wire        out
);

    wire [7:0] quarter;
    wire [1:0] half;
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            back_mux4 low (.data(data[4*g +: 4]), .select(select[1:0]), .out(quarter[g]));
        end
        for (g = 0; g < 2; g = g + 1) begin : side
            back_mux4 high (.data(quarter[4*g +: 4]), .select(select[3:2]), .out(half[g]));
        end
    endgenerate

    assign out = select[4] ? half[1] : half[0];

endmodule

