// Laterality table lookup and admission of hypotheses to the fit start slots.
module sl_laterality #(
    parameter COUNT_BITS = 32
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  group_valid,
    input  wire [1:0]            group_ref,
    input  wire [3:0]            group_mask,
    input  wire [11:0]           group_cell,     // cell bits 2:0 per layer
    input  wire [47:0]           group_time,     // time bits 11:0 per layer
    input  wire [6:0]            group_ref_cell,
    input  wire [14:0]           group_ref_time,
    input  wire [23:0]           group_tag,
    input  wire [2:0]            group_age,

    output wire [10:0]           lat_addr,       // registered by the table
    input  wire [15:0]           lat_word,       // one cycle after lat_addr

    // The candidate fields other than valid, mask and lat come straight from
    // the queue's block RAM.
    output wire [7:0]            fit_addr,       // {mask, lat} of the next candidate
    output reg                   cand_valid,
    output reg  [3:0]            cand_mask,
    output reg  [3:0]            cand_lat,
    output wire [1:0]            cand_ref,
    output wire [43:0]           cand_drift,     // d_k, 11 bits signed per layer
    output wire [11:0]           cand_step,      // h_k - h_ref, 3 bits signed per layer
    output wire [23:0]           cand_tag,
    output wire [14:0]           cand_time,      // time of the new hit
    output wire [7:0]            cand_half,      // half cell of the new hit
    output wire [9:0]            cand_drift_min, // -512 to 0
    output wire [9:0]            cand_drift_max, // 0 to 512

    output reg  [COUNT_BITS-1:0] count_groups_empty,
    output reg  [COUNT_BITS-1:0] count_fits_requested,
    output reg  [COUNT_BITS-1:0] count_fits_dropped,
    output reg  [COUNT_BITS-1:0] count_fits_done
);

    // {ref, drift, step, tag, time, cell, min, max} in block RAM
    localparam PAYLOAD = 2 + 44 + 12 + 24 + 15 + 7 + 20;

    genvar  i, j;

    // DIFFERENCES AND TIME ORDER
    // Every member lies within 512 counts and 3 half cells of the new hit,
    // so 4-bit half-cell differences between two members are exact, and 11
    // and 3 bits hold a member's offset from the new hit.
    wire [3:0]  half [0:3];
    wire [10:0] time_of [0:3];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] time_bits = group_time;     // bit 11 of each layer is not needed
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (i = 0; i < 4; i = i + 1) begin : layer
            assign half[i]    = {group_cell[3*i +: 3], i[0]};
            assign time_of[i] = time_bits[12*i +: 11];
        end
    endgenerate

    // pair (j, k), j < k: layer k minus layer j, pairs (0,1)=0 (0,2)=1 (0,3)=2 (1,2)=3 (1,3)=4 (2,3)=5;
    // later[P] is set when layer k is earlier than layer j
    localparam [15:0] SELECT_MINUS = 16'hA695;     // ~a + (b ? c : d), see sl_carry_chain

    wire [23:0] pair_half;
    wire [5:0]  pair_both, later;
    wire [10:0] pair_first [0:5];
    wire [10:0] pair_second [0:5];

    generate
        for (i = 0; i < 4; i = i + 1) begin : first
            for (j = i + 1; j < 4; j = j + 1) begin : second
                localparam integer P = (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
                assign pair_first[P]       = time_of[i];
                assign pair_second[P]      = time_of[j];
                assign pair_half[4*P +: 4] = half[j] - half[i];
                assign pair_both[P]        = group_mask[i] & group_mask[j];
            end
        end
    endgenerate

    // The six time differences share a chain, a guard bit before each field
    // restarting the carry at 1. Only their sign bits are used, in 11 bits.
    // Two members lie within 1024 counts, and a pair 1024 apart, whose sign
    // is wrong here, fails the time window, which rejects the group whatever
    // limits the order gives.
    wire [70:0] order_a, order_b, order_c, order_d;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [70:0] order_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (i = 0; i < 6; i = i + 1) begin : order_field
            assign order_a[12*i +: 11] = pair_first[i];
            assign order_b[12*i +: 11] = 11'h7ff;
            assign order_c[12*i +: 11] = pair_second[i];
            assign order_d[12*i +: 11] = 11'd0;
            assign later[i]            = order_sum[12*i+10];
            if (i < 5) begin : guard
                assign order_a[12*i+11] = 1'b0;
                assign order_b[12*i+11] = 1'b0;
                assign order_c[12*i+11] = 1'b0;
                assign order_d[12*i+11] = 1'b1;
            end
        end
    endgenerate

    sl_carry_chain #(.WIDTH(71), .FUNCTION(SELECT_MINUS)) order_chain (
        .a(order_a), .b(order_b), .c(order_c), .d(order_d), .carry(1'b1), .sum(order_sum));

    wire [14:0] ref_time = group_ref_time;
    wire [2:0]  ref_half = {group_ref_cell[1:0], group_ref[0]};
    wire [43:0] drift;
    wire [11:0] step_of;

    // An absent layer subtracts the reference from itself, so its drift and
    // step are 0 without a mask behind the chain. The four layers share a
    // chain, the guard bits restarting the carry at 1.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] drift_a, drift_b, drift_c, drift_d, drift_sum;  // bit 63 is left out
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (i = 0; i < 4; i = i + 1) begin : relative
            assign drift_a[16*i +: 16]   = {1'b0, ref_half, 1'b0, ref_time[10:0]};
            assign drift_b[16*i +: 16]   = {1'b0, {3{group_mask[i]}}, 1'b0, {11{group_mask[i]}}};
            assign drift_c[16*i +: 16]   = {1'b0, half[i][2:0], 1'b0, time_of[i]};
            assign drift_d[16*i +: 16]   = {1'b1, ref_half, 1'b1, ref_time[10:0]};
            assign drift[11*i +: 11]     = drift_sum[16*i +: 11];
            assign step_of[3*i +: 3]     = drift_sum[16*i+12 +: 3];
        end
    endgenerate

    sl_carry_chain #(.WIDTH(63), .FUNCTION(SELECT_MINUS)) drift_chain (
        .a(drift_a[62:0]), .b(drift_b[62:0]), .c(drift_c[62:0]), .d(drift_d[62:0]), .carry(1'b1),
        .sum(drift_sum[62:0]));

    assign drift_sum[63] = 1'b0;

    // EARLIEST AND LATEST HIT
    // Layer m precedes layer k when its time is lower, or equal with m < k.
    // The new hit is present with d = 0, so absent layers never set a limit.
    function precedes(input [5:0] order, input integer m, input integer k);
        reg [2:0] p;
        begin
            p = (m < k) ? ((m == 0) ? k[2:0] - 3'd1 : (m == 1) ? k[2:0] + 3'd1 : 3'd5)
                        : ((k == 0) ? m[2:0] - 3'd1 : (k == 1) ? m[2:0] + 3'd1 : 3'd5);
            precedes = (m < k) ? !order[p] : order[p];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  first_hit, last_hit;        // layer 0 is the index left at 0
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  first_layer, last_layer;
    wire [9:0]  earliest, latest;           // -512 to 0, 0 to 512

    generate
        for (i = 0; i < 4; i = i + 1) begin : order
            wire [3:0] leads, trails;
            for (j = 0; j < 4; j = j + 1) begin : other
                if (j == i) begin : self
                    assign leads[j]  = 1'b1;
                    assign trails[j] = 1'b1;
                end else begin : pair
                    assign leads[j]  = !group_mask[j] || precedes(later, i, j);
                    assign trails[j] = !group_mask[j] || precedes(later, j, i);
                end
            end
            assign first_hit[i] = group_mask[i] && &leads;
            assign last_hit[i]  = group_mask[i] && &trails;
        end
    endgenerate

    assign first_layer = {first_hit[3] | first_hit[2], first_hit[3] | first_hit[1]};
    assign last_layer  = {last_hit[3] | last_hit[2], last_hit[3] | last_hit[1]};

    // Bit 10 of either limit equals bit 9, so ten bits are chosen.
    generate
        for (i = 0; i < 10; i = i + 1) begin : limit_bit
            sl_select4 earliest_bit (
                .data({drift[33+i], drift[22+i], drift[11+i], drift[i]}), .select(first_layer),
                .picked(earliest[i]));
            sl_select4 latest_bit (
                .data({drift[33+i], drift[22+i], drift[11+i], drift[i]}), .select(last_layer),
                .picked(latest[i]));
        end
    endgenerate

    reg                look_valid;
    reg  [3:0]         look_mask;
    reg  [1:0]         look_ref;
    reg  [23:0]        look_pair_half;
    reg  [5:0]         look_both;
    reg  [43:0]        look_drift;
    reg  [11:0]        look_step;
    reg  [23:0]        look_tag;
    reg  [14:0]        look_time;
    reg  [6:0]         look_cell;
    reg  [2:0]         look_age;
    reg  [10:0]        look_min;
    reg  [9:0]         look_max;

    always @(posedge clk) begin
        look_valid     <= group_valid && !rst;
        look_mask      <= group_mask;
        look_ref       <= group_ref;
        look_pair_half <= pair_half;
        look_both      <= pair_both;
        look_drift     <= drift;
        look_step      <= step_of;
        look_tag       <= group_tag;
        look_time      <= ref_time;
        look_cell      <= group_ref_cell;
        look_age       <= group_age;
        look_min       <= {earliest[9], earliest};
        look_max       <= latest;
    end

    // ADDRESS AND PAIR CHECK
    // Each coarse code compares tau = d - min(d) with the two limits, and the
    // pairwise time window holds when no tau exceeds 512. The compares with
    // constants are written as logic so that they take no carry chain.
    function under(input [10:0] x, input [10:0] limit);
        integer k;
        reg less, equal;
        begin
            less  = 1'b0;
            equal = 1'b1;
            for (k = 10; k >= 0; k = k - 1) begin
                less  = less | (equal & ~x[k] & limit[k]);
                equal = equal & (x[k] == limit[k]);
            end
            under = less;
        end
    endfunction

    wire [5:0]  pair_ok;
    wire [3:0]  in_window;

    // a half-cell difference of at most 1, 2 or 3 in size, indexed by its 4 bits
    localparam [15:0] NEAR1 = 16'b1000_0000_0000_0011;
    localparam [15:0] NEAR2 = 16'b1100_0000_0000_0111;
    localparam [15:0] NEAR3 = 16'b1110_0000_0000_1111;

    generate
        for (i = 0; i < 6; i = i + 1) begin : pair
            localparam [15:0] NEAR = (i == 2) ? NEAR3 : (i == 1 || i == 4) ? NEAR2 : NEAR1;
            assign pair_ok[i] = !look_both[i] || NEAR[look_pair_half[4*i +: 4]];
        end
    endgenerate

    wire [7:0]  codes;
    wire [43:0] tau_of;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [46:0] tau_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    sl_carry_chain #(.WIDTH(47), .FUNCTION(SELECT_MINUS)) tau_chain (
        .a({look_min, 1'b0, look_min, 1'b0, look_min, 1'b0, look_min}),
        .b({11'h7ff, 1'b0, 11'h7ff, 1'b0, 11'h7ff, 1'b0, 11'h7ff}),
        .c({look_drift[43:33], 1'b0, look_drift[32:22], 1'b0, look_drift[21:11], 1'b0, look_drift[10:0]}),
        .d({11'd0, 1'b1, 11'd0, 1'b1, 11'd0, 1'b1, 11'd0}), .carry(1'b1), .sum(tau_sum));

    assign tau_of = {tau_sum[46:36], tau_sum[34:24], tau_sum[22:12], tau_sum[10:0]};

    generate
        for (i = 0; i < 4; i = i + 1) begin : code
            wire [10:0] tau = tau_of[11*i +: 11];
            assign codes[2*i +: 2] = !look_mask[i] ? 2'd3 : under(tau, 11'd171) ? 2'd0
                                   : under(tau, 11'd341) ? 2'd1 : 2'd2;
            assign in_window[i] = !look_mask[i] || under(tau, 11'd513);
        end
    endgenerate

    // steps, with the span rule across a missing inner layer
    wire [3:0] span02 = look_pair_half[7:4];
    wire [3:0] span13 = look_pair_half[19:16];
    wire [3:0] step01 = look_pair_half[3:0];
    wire [3:0] step12 = look_pair_half[15:12];
    wire [3:0] step23 = look_pair_half[23:20];
    wire [2:0] steps;

    assign steps[0] = !look_mask[1] ? !span02[3] : look_mask[0] & !step01[3] & |step01[2:0];
    assign steps[1] = !look_mask[2] ? !span13[3] : !look_mask[1] ? !span02[3] & |span02[2:0]
                    : !step12[3] & |step12[2:0];
    assign steps[2] = !look_mask[2] ? !span13[3] & |span13[2:0] : look_mask[3] & !step23[3] & |step23[2:0];

    assign lat_addr = {steps, codes};

    // TABLE WORD
    // The table word is registered before admission, because the EBR's
    // clock-to-output leaves too little of the cycle for the queue write.
    // The earliest d lies in -512 to 0 and the latest in 0 to 512, so each
    // is kept in 10 bits.
    reg                table_valid, table_ok;
    reg  [3:0]         table_mask;
    reg  [3:0]         table_slack;
    reg  [PAYLOAD-1:0] table_payload;

    always @(posedge clk) begin
        table_valid   <= look_valid && !rst;
        table_ok      <= &pair_ok && &in_window;
        table_mask    <= look_mask;
        table_slack   <= 4'd10 - {1'b0, look_age};
        table_payload <= {look_ref, look_drift, look_step, look_tag, look_time, look_cell, look_min[9:0],
                          look_max};
    end

    reg                admit_valid, admit_ok;
    reg  [3:0]         admit_mask;
    reg  [15:0]        admit_word;
    reg  [3:0]         admit_slack;

    always @(posedge clk) begin
        admit_valid   <= table_valid && !rst;
        admit_ok      <= table_ok;
        admit_mask    <= table_mask;
        admit_word    <= lat_word;
        admit_slack   <= table_slack;
    end

    // ADMISSION
    // A hypothesis of rank r takes the slot pending + r and is dropped
    // beyond the slack of its hit, so the kept ones form a prefix.
    reg  [3:0] pending;             // hypotheses waiting for a slot

    wire [3:0] listed;
    assign listed[0] = admit_word[3:0] != 4'd0;
    assign listed[1] = listed[0] & (admit_word[7:4] != 4'd0);
    assign listed[2] = listed[1] & (admit_word[11:8] != 4'd0);
    assign listed[3] = listed[2] & (admit_word[15:12] != 4'd0);

    wire       lookup = admit_valid & admit_ok;
    wire [3:0] room;
    assign room[0] = admit_slack > pending;
    assign room[1] = admit_slack > pending + 4'd1;
    assign room[2] = admit_slack > pending + 4'd2;
    assign room[3] = admit_slack > pending + 4'd3;

    wire [3:0] kept = listed & room & {4{lookup}};

    // kept and listed are prefixes, so their counts need no adder
    function [2:0] length(input [3:0] prefix);
        length = prefix[3] ? 3'd4 : prefix[2] ? 3'd3 : prefix[1] ? 3'd2 : prefix[0] ? 3'd1 : 3'd0;
    endfunction

    wire [2:0] kept_count = length(kept);

    // QUEUE
    // A group's entry is written in its table cycle, one cycle before its
    // admission, because the block RAM is read with a registered address. It
    // goes to the free slot after the group being admitted, and is simply
    // written over if the group is not admitted. The list RAM is written at
    // admission and read at the head, the entry at the candidate.
    (* ram_style = "block", no_rw_check *)
    reg  [PAYLOAD-1:0] entry_ram [0:15];
    reg  [21:0]        list_ram [0:15];     // {mask, word, last rank}
    reg  [PAYLOAD-1:0] entry;
    reg  [3:0]         write_ptr, read_ptr;
    reg  [1:0]         head_rank;

    wire [21:0]        head = list_ram[read_ptr];
    wire [3:0]         head_mask = head[21:18];
    wire [1:0]         head_last = head[1:0];
    wire [3:0]         head_lat = head[2 + 4*head_rank +: 4];
    wire               waiting = pending != 4'd0;
    wire               push = kept[0];

    wire               next_valid = waiting || kept[0];
    wire [3:0]         next_mask = waiting ? head_mask : admit_mask;
    wire [3:0]         next_lat = waiting ? head_lat : admit_word[3:0];
    // Every cycle with a candidate uses one slot. The sums are formed from
    // registers and chosen by the table word, which arrives late.
    wire [3:0]         pending_base = waiting ? pending - 4'd1 : 4'd0;
    wire [3:0]         pending_one  = waiting ? pending : 4'd0;
    wire [3:0]         pending_next = kept[3] ? pending_one + 4'd3 : kept[2] ? pending_one + 4'd2
                                    : kept[1] ? pending_one + 4'd1 : kept[0] ? pending_one
                                    : pending_base;

    assign fit_addr = {next_mask, next_lat};

    wire [3:0]         entry_slot = write_ptr + {3'd0, push};

    always @(posedge clk) begin
        if (table_valid) begin
            entry_ram[entry_slot] <= table_payload;
        end
        if (push && !rst)
            list_ram[write_ptr] <= {admit_mask, admit_word, kept_count[1:0] - 2'd1};
    end

    always @(posedge clk) begin
        if (rst) begin
            pending   <= 4'd0;
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            head_rank <= 2'd0;
        end else begin
            pending <= pending_next;
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (waiting) begin
                if (head_rank == head_last) begin
                    read_ptr  <= read_ptr + 4'd1;
                    head_rank <= 2'd0;
                end else
                    head_rank <= head_rank + 2'd1;
            end else if (kept[1])
                head_rank <= 2'd1;
            else if (kept[0])
                read_ptr <= read_ptr + 4'd1;
        end
    end

    // CANDIDATE
    wire [3:0]         next_index = waiting ? read_ptr : write_ptr;
    wire [6:0]         cand_cell;

    always @(posedge clk) begin
        cand_valid <= next_valid && !rst;
        cand_mask  <= next_mask;
        cand_lat   <= next_lat;
        entry      <= entry_ram[next_index];
    end

    assign {cand_ref, cand_drift, cand_step, cand_tag, cand_time, cand_cell, cand_drift_min,
            cand_drift_max} = entry;
    assign cand_half      = {cand_cell, cand_ref[0]};

    // COUNTERS
    reg       tally_lookup, tally_empty, tally_start;
    reg [2:0] tally_requested, tally_kept;

    always @(posedge clk) begin
        tally_lookup    <= lookup && !rst;
        tally_empty     <= admit_valid && !(admit_ok && listed[0]) && !rst;
        tally_start     <= next_valid && !rst;
        tally_requested <= length(listed);
        tally_kept      <= kept_count;
    end

    always @(posedge clk) begin
        if (rst) begin
            count_groups_empty   <= {COUNT_BITS{1'b0}};
            count_fits_requested <= {COUNT_BITS{1'b0}};
            count_fits_dropped   <= {COUNT_BITS{1'b0}};
            count_fits_done      <= {COUNT_BITS{1'b0}};
        end else begin
            if (tally_empty)
                count_groups_empty <= count_groups_empty + 1'b1;
            if (tally_lookup)
                count_fits_requested <= count_fits_requested + {{(COUNT_BITS-3){1'b0}}, tally_requested};
            if (tally_lookup)
                count_fits_dropped <= count_fits_dropped + {{(COUNT_BITS-3){1'b0}}, tally_requested - tally_kept};
            if (tally_start)
                count_fits_done <= count_fits_done + 1'b1;
        end
    end

endmodule
