// Hit store, snapshot compare, match lists and the path finder of one SL pipeline.
module sl_grouping #(
    parameter COUNT_BITS = 32
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  phase,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]            bx,             // core BX, bits 1:0 used
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                  hit_valid,
    input  wire [23:0]           hit,
    input  wire [5:0]            hit_tag,

    output reg                   group_valid,
    output reg  [1:0]            group_ref,
    output reg  [3:0]            group_mask,
    output reg  [11:0]           group_cell,     // cell bits 2:0, layer k at [3k+2:3k]
    output reg  [47:0]           group_time,     // time bits 11:0, layer k at [12k+11:12k]
    output reg  [6:0]            group_ref_cell, // whole cell and time of the new hit
    output reg  [14:0]           group_ref_time,
    output reg  [23:0]           group_tag,      // layer k at [6k+5:6k]
    output reg  [2:0]            group_age,      // cycles from entry to step

    output reg  [COUNT_BITS-1:0] count_hits_in,
    output reg  [COUNT_BITS-1:0] count_groups_formed,
    output reg  [COUNT_BITS-1:0] count_groups_sent,
    output reg  [COUNT_BITS-1:0] count_groups_dropped
);

    localparam AGES  = 24;              // store ages 1 to 24 at the entry cycle
    localparam CHAIN = 3;               // ages per carry chain of the compare

    integer f, x;
    genvar  a, b, g, l;

    // HIT ENTRY
    wire [1:0]  hit_layer = hit[23:22];
    wire [6:0]  hit_cell  = hit[21:15];
    wire [14:0] hit_time  = hit[14:0];
    wire        accept    = hit_valid && !phase && hit_cell != 7'd127 && !rst;

    // COMPARE STORE
    // Position i holds the hit of age i + 1 in a phase 0 cycle. An empty
    // position holds cell 64, which no half-cell window reaches while its
    // valid bit is clear, so the decode needs no valid input. Its other
    // fields are cleared as well, so that no unknown value enters the
    // compare in simulation.
    reg  [AGES-1:0]    store_valid;
    reg  [2*AGES-1:0]  store_layer;
    reg  [7*AGES-1:0]  store_cell;
    reg  [15*AGES-1:0] store_time;         // time + 512, so the window is one compare

    // The entry position is cleared through its reset, which costs no logic.
    always @(posedge clk) begin
        if (rst || (!phase && !accept)) begin
            store_valid[0]    <= 1'b0;
            store_layer[1:0]  <= 2'd0;
            store_cell[6:0]   <= 7'd64;
            store_time[14:0]  <= 15'd0;
        end else if (!phase) begin
            store_valid[0]    <= 1'b1;
            store_layer[1:0]  <= hit_layer;
            store_cell[6:0]   <= hit_cell;
            store_time[14:0]  <= hit_time + 15'd512;
        end

        if (rst) begin
            store_valid[AGES-1:1]    <= {(AGES-1){1'b0}};
            store_layer[2*AGES-1:2]  <= {2*(AGES-1){1'b0}};
            store_cell[7*AGES-1:7]   <= {(AGES-1){7'd64}};
            store_time[15*AGES-1:15] <= {15*(AGES-1){1'b0}};
        end else if (!phase) begin
            store_valid[AGES-1:1]    <= store_valid[AGES-2:0];
            store_layer[2*AGES-1:2]  <= store_layer[2*AGES-3:0];
            store_cell[7*AGES-1:7]   <= store_cell[7*AGES-8:0];
            store_time[15*AGES-1:15] <= store_time[15*AGES-16:0];
        end
    end

    // SNAPSHOT COMPARE
    // Per age one subtraction gives f = half_slot - half_new + 3 in its low
    // 9 bits and the time difference + 512 in its upper 15 bits. The half
    // cells enter as {valid, half} - (half_new + 253), which borrows only
    // for f < 0, so the time field is exact whenever the cells match. The
    // ages share carry chains. A guard bit pair (valid, !valid) between two
    // ages stops the borrow for every valid position.
    wire [8:0]  half_low = {1'b0, hit_cell, hit_layer[0]} + 9'd253;
    wire [2:0]  shift_up = {hit_layer <= 2'd2, hit_layer <= 2'd1, hit_layer == 2'd0};
    wire        new_layer0 = hit_layer == 2'd0;
    wire        new_layer3 = hit_layer == 2'd3;
    wire [AGES-1:0] match0, match1, match2;

    generate
        for (a = 0; a < AGES; a = a + CHAIN) begin : compare
            wire [25*CHAIN-2:0] minuend, subtrahend;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [25*CHAIN-2:0] difference;         // guard bits unused
            /* verilator lint_on UNUSEDSIGNAL */

            for (b = 0; b < CHAIN; b = b + 1) begin : operand
                assign minuend[25*b +: 24]    = {store_time[15*(a+b) +: 15], store_valid[a+b],
                                                 store_cell[7*(a+b) +: 7], store_layer[2*(a+b)]};
                assign subtrahend[25*b +: 24] = {hit_time, half_low};
                if (b > 0) begin : guard
                    assign minuend[25*b-1]    = store_valid[a+b];
                    assign subtrahend[25*b-1] = ~store_valid[a+b];
                end
            end
            assign difference = minuend - subtrahend;

            // Half cells and layers have the same parity, so a difference of
            // up to 2 always passes and one of 3 needs layers 0 and 3. List k
            // holds layer k, or k + 1 when the new hit's layer is k or lower.
            for (b = 0; b < CHAIN; b = b + 1) begin : check
                wire [8:0]  near  = difference[25*b +: 9];
                wire [14:0] dt    = difference[25*b+9 +: 15];
                wire [1:0]  layer = store_layer[2*(a+b) +: 2];

`ifdef SYNTHESIS
                // The decode is placed as 12 LUTs per age, where the mapper
                // builds about 15 from the same logic.
                wire time_high, time_low, time_mid, time_edge, wide, cells_low, cells_high, cells, match;

                LUT4 #(.INIT(16'h0001)) time_high_lut (.A(dt[11]), .B(dt[12]), .C(dt[13]), .D(dt[14]), .Z(time_high));
                LUT4 #(.INIT(16'h0001)) time_low_lut  (.A(dt[0]), .B(dt[1]), .C(dt[2]), .D(dt[3]), .Z(time_low));
                LUT4 #(.INIT(16'h0001)) time_mid_lut  (.A(dt[4]), .B(dt[5]), .C(dt[6]), .D(dt[7]), .Z(time_mid));
                LUT4 #(.INIT(16'h0008)) time_edge_lut (.A(time_low), .B(time_mid), .C(dt[8]), .D(dt[9]), .Z(time_edge));
                LUT4 #(.INIT(16'h9180)) wide_lut      (.A(layer[0]), .B(layer[1]), .C(new_layer0), .D(new_layer3), .Z(wide));
                LUT4 #(.INIT(16'h7f3e)) cells_low_lut (.A(near[0]), .B(near[1]), .C(near[2]), .D(wide), .Z(cells_low));
                LUT4 #(.INIT(16'h0001)) cells_high_lut (.A(near[5]), .B(near[6]), .C(near[7]), .D(near[8]), .Z(cells_high));
                LUT4 #(.INIT(16'h0200)) cells_lut     (.A(cells_high), .B(near[3]), .C(near[4]), .D(cells_low), .Z(cells));
                LUT4 #(.INIT(16'h8808)) match_lut     (.A(cells), .B(time_high), .C(dt[10]), .D(time_edge), .Z(match));
                LUT4 #(.INIT(16'h0802)) list0_lut     (.A(match), .B(layer[0]), .C(layer[1]), .D(shift_up[0]), .Z(match0[a+b]));
                LUT4 #(.INIT(16'h2008)) list1_lut     (.A(match), .B(layer[0]), .C(layer[1]), .D(shift_up[1]), .Z(match1[a+b]));
                LUT4 #(.INIT(16'h8020)) list2_lut     (.A(match), .B(layer[0]), .C(layer[1]), .D(shift_up[2]), .Z(match2[a+b]));
`else
                wire        wide   = (new_layer0 && layer == 2'd3) || (new_layer3 && layer == 2'd0);
                wire        cells  = near[8:3] == 6'd0 && near[2:0] != 3'd7
                                     && (wide || (near[2:0] != 3'd0 && near[2:0] != 3'd6));
                wire        window = dt[14:11] == 4'd0 && (!dt[10] || dt[9:0] == 10'd0);
                wire        match  = cells && window;

                assign match0[a+b] = match && layer == {1'b0, shift_up[0]};
                assign match1[a+b] = match && layer == {shift_up[1], !shift_up[1]};
                assign match2[a+b] = match && layer == {1'b1, shift_up[2]};
`endif
            end
        end
    endgenerate

    // SNAPSHOT
    // The match vectors are taken at the entry and lose their lowest bit in
    // the next cycle, so one extraction gives the first entries in E + 1 and
    // the second entries in E + 2.
    reg             snap_valid, second_valid;
    reg  [AGES-1:0] snap0, snap1, snap2;
    reg  [1:0]      snap_slot;
    reg  [1:0]      snap_layer;
    reg  [5:0]      snap_tag;

    // index of the lowest set bit, found nibble by nibble
    function [4:0] lowest(input [AGES-1:0] v);
        reg [4:0] any;
        reg [2:0] nibble;
        reg [2:0] q;
        integer k;
        begin
            for (k = 0; k < 5; k = k + 1)
                any[k] = |v[4*k +: 4];
            nibble = any[0] ? 3'd0 : any[1] ? 3'd1 : any[2] ? 3'd2 : any[3] ? 3'd3 : any[4] ? 3'd4 : 3'd5;
            q = v[4*nibble +: 3];
            lowest = {nibble, q[0] ? 2'd0 : q[1] ? 2'd1 : q[2] ? 2'd2 : 2'd3};
        end
    endfunction

    // the vector without its lowest set bit
    function [AGES-1:0] without_lowest(input [AGES-1:0] v);
        reg [5:0] any;
        reg [5:0] earlier;               // a bit set in a lower nibble
        reg       below;
        integer k, j;
        begin
            for (k = 0; k < 6; k = k + 1)
                any[k] = |v[4*k +: 4];
            earlier[0] = 1'b0;
            for (k = 1; k < 6; k = k + 1)
                earlier[k] = earlier[k - 1] | any[k - 1];
            for (k = 0; k < AGES; k = k + 1) begin
                below = earlier[k / 4];
                for (j = 0; j < AGES; j = j + 1)
                    if (j >= k - k % 4 && j < k)
                        below = below | v[j];
                without_lowest[k] = v[k] & below;
            end
        end
    endfunction

    always @(posedge clk) begin
        snap_valid   <= accept;
        second_valid <= snap_valid && !rst;
        if (accept) begin
            snap0      <= match0;
            snap1      <= match1;
            snap2      <= match2;
            snap_slot  <= bx[1:0];
            snap_layer <= hit_layer;
            snap_tag   <= hit_tag;
        end else if (phase) begin
            snap0 <= without_lowest(snap0);
            snap1 <= without_lowest(snap1);
            snap2 <= without_lowest(snap2);
        end
    end

    // LIST EXTRACTION
    // The search ends in a register, and the tags are formed a cycle later,
    // the first entries in E + 2 and the second in E + 3. A step in those
    // cycles takes the new tags straight from the adders. The lists keep hit
    // tags. A member of age n has the new hit's tag minus n, and its store
    // slot is its tag modulo 32.
    reg  [4:0] index0, index1, index2;
    reg        third_valid;
    reg  [1:0] forming_slot;
    reg  [1:0] forming_layer;
    reg  [5:0] forming_tag;

    always @(posedge clk) begin
        index0      <= lowest(snap0);
        index1      <= lowest(snap1);
        index2      <= lowest(snap2);
        third_valid <= second_valid && !rst;
        if (snap_valid) begin
            forming_slot  <= snap_slot;
            forming_layer <= snap_layer;
            forming_tag   <= snap_tag;
        end
    end

    // the ages by layer, {1, ~index} for a member and 0 for the new hit
    wire [5:0] minus0 = {1'b1, ~index0};
    wire [5:0] minus1 = {1'b1, ~index1};
    wire [5:0] minus2 = {1'b1, ~index2};
    wire [5:0] minus_by_layer [0:3];

    assign minus_by_layer[0] = (forming_layer == 2'd0) ? 6'd0 : minus0;
    assign minus_by_layer[1] = (forming_layer == 2'd1) ? 6'd0 : (forming_layer == 2'd0) ? minus0 : minus1;
    assign minus_by_layer[2] = (forming_layer == 2'd2) ? 6'd0 : (forming_layer == 2'd3) ? minus2 : minus1;
    assign minus_by_layer[3] = (forming_layer == 2'd3) ? 6'd0 : minus2;

    wire [23:0] tags_by_layer;

    generate
        for (l = 0; l < 4; l = l + 1) begin : member_tag
            assign tags_by_layer[6*l +: 6] = forming_tag + minus_by_layer[l];
        end
    endgenerate

    // List sizes, from a flag per nibble for a bit and for two bits. The
    // flags are kept so that the sizes stay three LUTs deep.
    wire [2:0] snap_one, snap_two;

    generate
        for (l = 0; l < 3; l = l + 1) begin : size
            wire [AGES-1:0] vector = (l == 0) ? snap0 : (l == 1) ? snap1 : snap2;
            (* keep *) wire [5:0] any, pair;

            for (g = 0; g < 6; g = g + 1) begin : nibble
                wire [3:0] bits = vector[4*g +: 4];

                assign any[g]  = |bits;
                assign pair[g] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                               | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
            end

            wire low_one  = |any[2:0];
            wire high_one = |any[5:3];
            wire low_two  = (any[0] & any[1]) | (any[0] & any[2]) | (any[1] & any[2]);
            wire high_two = (any[3] & any[4]) | (any[3] & any[5]) | (any[4] & any[5]);

            assign snap_one[l] = low_one | high_one;
            assign snap_two[l] = (|pair) | low_two | high_two | (low_one & high_one);
        end
    endgenerate

    wire       snap_has = (snap_one[0] & snap_one[1]) | (snap_one[0] & snap_one[2]) | (snap_one[1] & snap_one[2]);
    wire       snap_many = (snap_one[0] & snap_one[1] & (snap_one[2] | snap_two[0] | snap_two[1]))
                         | (snap_one[0] & snap_one[2] & (snap_two[0] | snap_two[2]))
                         | (snap_one[1] & snap_one[2] & (snap_two[1] | snap_two[2]));

    // MATCH LISTS
    // One LUT RAM per layer, the first entry of snapshot place p at 2p and
    // the second at 2p + 1.
    reg  [5:0] list0 [0:7];
    reg  [5:0] list1 [0:7];
    reg  [5:0] list2 [0:7];
    reg  [5:0] list3 [0:7];

    always @(posedge clk) begin
        if (second_valid || third_valid) begin
            list0[{forming_slot, third_valid}] <= tags_by_layer[5:0];
            list1[{forming_slot, third_valid}] <= tags_by_layer[11:6];
            list2[{forming_slot, third_valid}] <= tags_by_layer[17:12];
            list3[{forming_slot, third_valid}] <= tags_by_layer[23:18];
        end
    end

    // GROUP ORDER
    // A group is {second entry per list, lists used}. The 4-hit groups come
    // first as an odometer with list 2 fastest, then the pairs (0, 1),
    // (0, 2) and (1, 2).
    function [5:0] first_group(input [2:0] one);
        begin
            if (one == 3'b111)
                first_group = {3'b000, 3'b111};
            else if (one[0] && one[1])
                first_group = {3'b000, 3'b011};
            else if (one[0] && one[2])
                first_group = {3'b000, 3'b101};
            else
                first_group = {3'b000, 3'b110};
        end
    endfunction

    function [5:0] next_group(input [5:0] group, input [2:0] one, input [2:0] two);
        reg [2:0] used, second, step;
        begin
            used   = group[2:0];
            second = group[5:3];
            step   = used & two & ~second;
            if (step[2])
                next_group = {1'b1, second[1:0], used};
            else if (step[1])
                next_group = {2'b01, second[0], used};
            else if (step[0])
                next_group = {3'b001, used};
            else if (used == 3'b111 && one[0] && one[1])
                next_group = {3'b000, 3'b011};
            else if ((used == 3'b111 || used == 3'b011) && one[0] && one[2])
                next_group = {3'b000, 3'b101};
            else
                next_group = {3'b000, 3'b110};
        end
    endfunction

    // the group is the last of its snapshot
    function last_group(input [5:0] group, input [2:0] one, input [2:0] two);
        reg [2:0] used, second;
        begin
            used   = group[2:0];
            second = group[5:3];
            last_group = (used & two & ~second) == 3'b000
                         && (used == 3'b110
                             || (used == 3'b101 && !(one[1] && one[2]))
                             || (used == 3'b011 && !(one[0] && one[2]) && !(one[1] && one[2])));
        end
    endfunction

    // {present, second} by layer of a group of the lists of the own layer
    function [7:0] by_layer(input [5:0] group, input [1:0] own);
        reg [2:0] used, second;
        begin
            used   = group[2:0];
            second = group[5:3];
            by_layer[4] = (own == 2'd0) | used[0];
            by_layer[5] = (own == 2'd1) | ((own == 2'd0) ? used[0] : used[1]);
            by_layer[6] = (own == 2'd2) | ((own == 2'd3) ? used[2] : used[1]);
            by_layer[7] = (own == 2'd3) | used[2];
            by_layer[0] = (own != 2'd0) & second[0];
            by_layer[1] = (own != 2'd1) & ((own == 2'd0) ? second[0] : second[1]);
            by_layer[2] = (own != 2'd2) & ((own == 2'd3) ? second[2] : second[1]);
            by_layer[3] = (own != 2'd3) & second[2];
        end
    endfunction

    // the group by list of a group by layer, the inverse of by_layer
    function [5:0] by_list(input [7:0] next, input [1:0] own);
        reg [2:0] shift;
        integer k;
        begin
            shift = {own <= 2'd2, own <= 2'd1, own == 2'd0};
            for (k = 0; k < 3; k = k + 1) begin
                by_list[k]     = shift[k] ? next[5 + k] : next[4 + k];
                by_list[3 + k] = shift[k] ? next[1 + k] : next[k];
            end
        end
    endfunction

    // PATH FINDER
    // Snapshot bx mod 4 takes the hit of that BX and steps in the three
    // BX after it, so in BX b the snapshot of b + 1 is the oldest and that
    // of b is left out. The snapshot that steps in a cycle is chosen in the
    // cycle earlier, oldest first. Each snapshot keeps its next group ready.
    reg  [3:0]      snapshot_valid;
    reg  [3:0]      snapshot_more;          // a group is left
    reg  [3:0]      snapshot_last;          // the next group is the last
    reg  [2:0]      snapshot_sent [0:3];
    reg  [7:0]      snapshot_sizes [0:3];   // {ref, two, one}, written at the load only
    reg  [7:0]      loaded_next [0:3];      // next group by layer, {present, second}, at the load
    reg  [7:0]      stepped_next [0:3];     // the same after a step
    reg  [3:0]      snapshot_stepped;       // the place has stepped since its load
    reg  [9:0]      snapshot_formed [0:3];
    reg  [3:0]      select;

    wire [1:0] ptr = bx[1:0];
    wire [1:0] ptr_next = phase ? ptr + 2'd1 : ptr;
    wire [3:0] eligible;

    generate
        for (g = 0; g < 4; g = g + 1) begin : snapshot
            wire loading = snap_valid && snap_slot == g[1:0];
            wire has = loading ? snap_has : select[g] ? !snapshot_last[g] : snapshot_more[g];
            assign eligible[g] = snapshot_valid[g] && has && ptr_next != g[1:0];
        end
    endgenerate

    wire [3:0] choice;

    generate
        for (g = 0; g < 4; g = g + 1) begin : choose
            wire [1:0] rank = ptr_next - g[1:0];    // 0 for the newest, 3 for the oldest
            wire [3:0] older;

            for (l = 0; l < 4; l = l + 1) begin : other
                wire [1:0] other_rank = ptr_next - l[1:0];
                assign older[l] = other_rank > rank;
            end
            assign choice[g] = eligible[g] && !(|(eligible & older));
        end
    endgenerate

    // The chosen place is registered in encoded form as well, which keeps
    // the encoder off the step paths.
    reg  [1:0] chosen;
    wire       step = |select;

    // the stepping snapshot's group after this one
    wire [5:0] load_group  = first_group(snap_one);
    wire [7:0] sizes       = snapshot_sizes[chosen];
    wire       stepped     = snapshot_stepped[chosen];
    wire [7:0] next        = stepped ? stepped_next[chosen] : loaded_next[chosen];
    wire [5:0] group_now   = by_list(next, sizes[7:6]);
    wire [5:0] later_group = next_group(group_now, sizes[2:0], sizes[5:3]);
    wire [7:0] later_next  = by_layer(later_group, sizes[7:6]);
    wire       later_last  = last_group(later_group, sizes[2:0], sizes[5:3]);

    // formed-count pipeline result
    reg         formed_valid;
    reg  [1:0]  formed_slot;
    reg  [9:0]  formed_count;

    // The next group has two LUT RAMs, because a load and a step of another
    // place can fall in one cycle.
    always @(posedge clk) begin
        if (snap_valid) begin
            snapshot_sizes[snap_slot] <= {snap_layer, snap_two, snap_one};
            loaded_next[snap_slot]    <= by_layer(load_group, snap_layer);
        end
        if (step)
            stepped_next[chosen] <= later_next;
    end

    always @(posedge clk) begin
        select    <= rst ? 4'd0 : choice;
        chosen    <= rst ? 2'd0 : {choice[3] | choice[2], choice[3] | choice[1]};
        for (f = 0; f < 4; f = f + 1) begin
            if (!phase && ptr == f[1:0])
                snapshot_valid[f] <= accept;
            if (snap_valid && snap_slot == f[1:0]) begin
                snapshot_sent[f]  <= 3'd0;
                snapshot_stepped[f] <= 1'b0;
                snapshot_more[f]  <= snap_has;
                snapshot_last[f]  <= !snap_many;
            end else if (select[f]) begin
                snapshot_sent[f]  <= snapshot_sent[f] + 3'd1;
                snapshot_stepped[f] <= 1'b1;
                snapshot_more[f]  <= !snapshot_last[f];
                snapshot_last[f]  <= later_last;
            end

            if (formed_valid && formed_slot == f[1:0])
                snapshot_formed[f] <= formed_count;
        end
        if (rst)
            snapshot_valid <= 4'd0;
    end

    // READOUT STORE
    // One copy per layer, written with every entering hit at slot tag mod 32,
    // read at the slot of the group's hit in that layer. Every member lies
    // within 512 counts and 3 half cells of the new hit, so the copies keep
    // only the low cell and time bits, and the new hit's whole cell and time
    // are kept per snapshot place.
    reg  [14:0] readout0 [0:31];
    reg  [14:0] readout1 [0:31];
    reg  [14:0] readout2 [0:31];
    reg  [14:0] readout3 [0:31];
    reg  [21:0] own_hit [0:3];

    always @(posedge clk) begin
        if (accept) begin
            readout0[hit_tag[4:0]] <= {hit_cell[2:0], hit_time[11:0]};
            readout1[hit_tag[4:0]] <= {hit_cell[2:0], hit_time[11:0]};
            readout2[hit_tag[4:0]] <= {hit_cell[2:0], hit_time[11:0]};
            readout3[hit_tag[4:0]] <= {hit_cell[2:0], hit_time[11:0]};
            own_hit[bx[1:0]] <= {hit_cell, hit_time};
        end
    end

    wire [5:0]  listed [0:3];
    wire [5:0]  member [0:3];

    assign listed[0] = list0[{chosen, next[0]}];
    assign listed[1] = list1[{chosen, next[1]}];
    assign listed[2] = list2[{chosen, next[2]}];
    assign listed[3] = list3[{chosen, next[3]}];

    generate
        for (l = 0; l < 4; l = l + 1) begin : address
            wire bypass = chosen == forming_slot && (second_valid || (third_valid && next[l]));

            assign member[l] = bypass ? tags_by_layer[6*l +: 6] : listed[l];
        end
    endgenerate

    wire [14:0] layer_word [0:3];
    assign layer_word[0] = readout0[member[0][4:0]];
    assign layer_word[1] = readout1[member[1][4:0]];
    assign layer_word[2] = readout2[member[2][4:0]];
    assign layer_word[3] = readout3[member[3][4:0]];

    // STEP OUTPUT
    always @(posedge clk) begin
        group_valid <= step && !rst;
        group_ref   <= sizes[7:6];
        group_mask  <= next[7:4];
        group_age   <= {ptr - chosen, phase};
        {group_ref_cell, group_ref_time} <= own_hit[chosen];
        // cell and time of an absent layer are left as read, only its tag is cleared
        for (x = 0; x < 4; x = x + 1) begin
            group_cell[3*x +: 3]   <= layer_word[x][14:12];
            group_time[12*x +: 12] <= layer_word[x][11:0];
            group_tag[6*x +: 6]    <= next[4 + x] ? member[x] : 6'd0;
        end
    end

    // FORMED COUNT
    // groups = (1 + n0)(1 + n1)(1 + n2) - 1 - n0 - n1 - n2 over the whole lists.
    // A store position matches one list at most, so n0 + n1 + n2 <= 24, the
    // partial product stays below 256 and the count below 1024.
    function [4:0] popcount24(input [AGES-1:0] v);
        reg [15:0] s3;
        reg [11:0] s6;
        reg [7:0]  s12;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                s3[2*k +: 2] = {1'b0, v[3*k]} + {1'b0, v[3*k+1]} + {1'b0, v[3*k+2]};
            for (k = 0; k < 4; k = k + 1)
                s6[3*k +: 3] = {1'b0, s3[4*k +: 2]} + {1'b0, s3[4*k+2 +: 2]};
            for (k = 0; k < 2; k = k + 1)
                s12[4*k +: 4] = {1'b0, s6[6*k +: 3]} + {1'b0, s6[6*k+3 +: 3]};
            popcount24 = {1'b0, s12[3:0]} + {1'b0, s12[7:4]};
        end
    endfunction

    // shift-and-add keeps these small products out of the multipliers
    function [7:0] product5(input [4:0] p, input [4:0] q);
        integer k;
        begin
            product5 = 8'd0;
            for (k = 0; k < 5; k = k + 1)
                product5 = product5 + (q[k] ? {3'd0, p} << k : 8'd0);
        end
    endfunction

    function [9:0] product8(input [7:0] p, input [4:0] q);
        integer k;
        begin
            product8 = 10'd0;
            for (k = 0; k < 5; k = k + 1)
                product8 = product8 + (q[k] ? {2'd0, p} << k : 10'd0);
        end
    endfunction

    reg             count2_valid, count3_valid;
    reg  [1:0]      count2_slot, count3_slot;
    reg  [4:0]      count2_n0, count2_n1, count2_n2;
    reg  [7:0]      count3_q01;
    reg  [4:0]      count3_n2;
    reg  [5:0]      count3_sum;

    always @(posedge clk) begin
        count2_valid  <= snap_valid && !rst;
        count2_slot   <= snap_slot;
        count2_n0     <= popcount24(snap0);
        count2_n1     <= popcount24(snap1);
        count2_n2     <= popcount24(snap2);

        count3_valid  <= count2_valid && !rst;
        count3_slot   <= count2_slot;
        count3_q01    <= product5(count2_n0 + 5'd1, count2_n1 + 5'd1);
        count3_n2     <= count2_n2;
        count3_sum    <= {1'b0, count2_n0} + {1'b0, count2_n1} + {1'b0, count2_n2} + 6'd1;

        formed_valid  <= count3_valid && !rst;
        formed_slot   <= count3_slot;
        formed_count  <= product8(count3_q01, count3_n2 + 5'd1) - {4'd0, count3_sum};
    end

    // COUNTERS
    wire [9:0]  retiring = snapshot_formed[ptr] - {7'd0, snapshot_sent[ptr]};

    always @(posedge clk) begin
        if (rst) begin
            count_hits_in        <= {COUNT_BITS{1'b0}};
            count_groups_formed  <= {COUNT_BITS{1'b0}};
            count_groups_sent    <= {COUNT_BITS{1'b0}};
            count_groups_dropped <= {COUNT_BITS{1'b0}};
        end else begin
            if (accept)
                count_hits_in <= count_hits_in + 1'b1;
            if (formed_valid)
                count_groups_formed <= count_groups_formed + {{(COUNT_BITS-10){1'b0}}, formed_count};
            if (group_valid)
                count_groups_sent <= count_groups_sent + 1'b1;
            if (!phase && snapshot_valid[ptr])
                count_groups_dropped <= count_groups_dropped + {{(COUNT_BITS-10){1'b0}}, retiring};
        end
    end

endmodule
