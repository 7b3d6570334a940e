// Late kills of a group's two ghost filters, one record per stream and slot.
module late_kill_table #(
    parameter QUERIES = 3
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   phase,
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
    wire [1:0]   overwrite;

    // A record is cleared at the end of the phase 1 cycle in which its age is
    // 47, so its set bit alone says that it names its segment. A record
    // written in the phase 0 cycle already holds the new BX by then.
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
            wire [31:0]  ageing;
            integer      i;
            genvar       k;

            for (k = 0; k < 32; k = k + 1)
                assign ageing[k] = phase && written_bx[6*k +: 6] == ageing_bx;

            assign fresh[32*s +: 32]      = set;
            assign record_gen[64*s +: 64] = generation;
            // A kill of a slot whose record is still set replaces that record.
            assign overwrite[s]           = |(mask & set);

            always @(posedge clk) begin
                if (rst)
                    set <= 32'd0;
                else
                    set <= (set & ~ageing) | mask;
                for (i = 0; i < 32; i = i + 1)
                    if (mask[i]) begin
                        generation[2*i +: 2] <= gen[2*i +: 2];
                        written_bx[6*i +: 6] <= core_bx;
                    end
            end
        end
    endgenerate

    // LOOKUPS
    function named;
        input [31:0] set;
        input [63:0] generation;
        input [6:0]  id;
        reg   [1:0]  gen;
        begin
            gen   = generation[2*id[4:0] +: 2];
            named = set[id[4:0]] && gen == id[6:5];
        end
    endfunction

    generate
        for (r = 0; r < QUERIES; r = r + 1) begin : query
            wire hit0 = named(fresh[31:0], record_gen[63:0], query_ids[14*r +: 7]);
            wire hit1 = named(fresh[63:32], record_gen[127:64], query_ids[14*r+7 +: 7]);
            assign query_killed[r] = (query_uses[2*r] && hit0) || (query_uses[2*r+1] && hit1);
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
