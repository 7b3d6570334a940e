// Theta two-chamber selection through the category queues.
module theta_select #(
    parameter CHI2_CUT = -1,             // chi-square category off when negative
    parameter DEPTH    = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         phase,
    input  wire [5:0]   core_bx,

    input  wire [1:0]   seg_valid,       // stream 0 chamber 2g, stream 1 chamber 2g+1
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [102:0] seg0,            // tags and laterality unused
    input  wire [102:0] seg1,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [13:0]  entry_ids,       // {stream 1 id, stream 0 id} to the late-kill table
    input  wire [1:0]   entry_killed,

    output reg          item_valid,
    output reg  [88:0]  item,

    output reg  [15:0]  count_segments,
    output reg  [15:0]  count_entry_late_kills,
    output reg  [15:0]  count_pushed,
    output reg  [15:0]  count_popped,
    output reg  [15:0]  count_overflow_drops,
    output reg  [15:0]  count_late_drops
);

    localparam CATEGORIES = CHI2_CUT < 0 ? 2 : 3;
    localparam CAT_BITS   = CATEGORIES > 2 ? 2 : 1;
    localparam PTR_BITS   = $clog2(DEPTH);
    localparam COUNT_BITS = PTR_BITS + 1;
    localparam WORDS      = CATEGORIES << PTR_BITS;
    localparam RING_BITS  = PTR_BITS + 1;            // payload ring of 2 DEPTH words
    localparam RING_WORDS = CATEGORIES << RING_BITS;
    localparam [6:0] LAST_POP_AGE = 7'd54;   // last arrival 59 less 5 cycles to the scheduler
    localparam WIDTH      = 71;              // {id, stamp, chi2, slope, position, t0}

    integer i;
    genvar  q;

    // ENTRY
    wire [1:0] entering = seg_valid & ~entry_killed;

    function [WIDTH-1:0] payload;
        input [70:0] seg;                // segment bits [102:32]
        begin
            payload = {seg[70:64], seg[63:58], seg[11:0], seg[57:45], seg[44:27], seg[26:12]};
        end
    endfunction

    function [1:0] category;
        input [3:0]  mask;
        input [11:0] chi2;
        begin
            if (mask == 4'hf)
                category = 2'd0;
            else if (CHI2_CUT >= 0 && {20'd0, chi2} > CHI2_CUT)
                category = 2'd2;
            else
                category = 2'd1;
        end
    endfunction

    assign entry_ids = {seg1[102:96], seg0[102:96]};

    wire [WIDTH-1:0] payload0  = payload(seg0[102:32]);
    wire [WIDTH-1:0] payload1  = payload(seg1[102:32]);
    wire [1:0]       category0 = category(seg0[27:24], seg0[43:32]);
    wire [1:0]       category1 = category(seg1[27:24], seg1[43:32]);

    // QUEUES
    // Each stream writes its own bank, in which every category has DEPTH
    // words, so neither the other stream nor the late kill steers the data.
    // The order of a category's items over the two banks is kept as a list
    // of stream bits. The payload sits in block RAM, read at the pop, in a
    // ring of 2 DEPTH words per category, so a push never writes the word
    // that the pop of the same cycle reads. The stamps are kept again in a
    // ring of DEPTH words with an asynchronous read for the next head.
    (* ram_style = "block", no_rw_check *)
    reg  [WIDTH-1:0] bank0 [0:RING_WORDS-1];
    (* ram_style = "block", no_rw_check *)
    reg  [WIDTH-1:0] bank1 [0:RING_WORDS-1];
    reg  [5:0]       stamp0 [0:WORDS-1];
    reg  [5:0]       stamp1 [0:WORDS-1];

    wire [CATEGORIES-1:0] head_late, head_ready, leaving, head_stream, full;
    wire [CATEGORIES-1:0] overflow0, overflow1, pushed0, pushed1;
    wire [CATEGORIES*RING_BITS-1:0] read0, read1, write0, write1;

    // Lowest ready queue pops.
    reg  [CATEGORIES-1:0] pop;
    reg                   popping;
    reg  [1:0]            pop_index;

    always @(*) begin
        pop       = {CATEGORIES{1'b0}};
        popping   = 1'b0;
        pop_index = 2'd0;
        for (i = CATEGORIES - 1; i >= 0; i = i - 1)
            if (head_ready[i]) begin
                pop       = {CATEGORIES{1'b0}};
                pop[i]    = 1'b1;
                popping   = 1'b1;
                pop_index = i[1:0];
            end
    end

    generate
        for (q = 0; q < CATEGORIES; q = q + 1) begin : queue
            reg  [RING_BITS-1:0]  read_ptr0, read_ptr1, write_ptr0, write_ptr1;
            reg  [COUNT_BITS-1:0] count;
            reg  [DEPTH-1:0]      order;         // stream of each item, oldest at bit 0
            reg  [5:0]            head_stamp;

            wire [5:0] delay   = core_bx - head_stamp;
            wire       present = count != 0;

            assign head_late[q]   = present && {delay, phase} > LAST_POP_AGE;
            assign head_ready[q]  = present && !head_late[q];
            assign leaving[q]     = head_late[q] || pop[q];
            assign head_stream[q] = order[0];
            assign full[q]        = count == DEPTH;

            wire want0  = entering[0] && category0 == q;
            wire want1  = entering[1] && category1 == q;
            wire nearly = count == DEPTH - 1;
            wire room0  = !full[q] || leaving[q];
            wire room1  = !(full[q] && !leaving[q]) && !(nearly && !leaving[q] && want0)
                          && !(full[q] && leaving[q] && want0);

            assign pushed0[q]   = want0 && room0;
            assign overflow0[q] = want0 && !room0;
            assign pushed1[q]   = want1 && room1;
            assign overflow1[q] = want1 && !room1;

            assign read0[RING_BITS*q +: RING_BITS]  = read_ptr0;
            assign read1[RING_BITS*q +: RING_BITS]  = read_ptr1;
            assign write0[RING_BITS*q +: RING_BITS] = write_ptr0;
            assign write1[RING_BITS*q +: RING_BITS] = write_ptr1;

            // Order after the head leaves, then the pushes of the cycle
            wire [COUNT_BITS-1:0] kept    = count - {{(COUNT_BITS-1){1'b0}}, leaving[q]};
            wire [DEPTH-1:0]      shifted = leaving[q] ? order >> 1 : order;
            wire [COUNT_BITS-1:0] second  = kept + {{(COUNT_BITS-1){1'b0}}, pushed0[q]};
            reg  [DEPTH-1:0]      appended;

            always @(*) begin
                appended = shifted;
                for (i = 0; i < DEPTH; i = i + 1) begin
                    if (pushed0[q] && kept == i[COUNT_BITS-1:0])
                        appended[i] = 1'b0;
                    if (pushed1[q] && second == i[COUNT_BITS-1:0])
                        appended[i] = 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    read_ptr0  <= {RING_BITS{1'b0}};
                    read_ptr1  <= {RING_BITS{1'b0}};
                    write_ptr0 <= {RING_BITS{1'b0}};
                    write_ptr1 <= {RING_BITS{1'b0}};
                    count      <= {COUNT_BITS{1'b0}};
                    order      <= {DEPTH{1'b0}};
                end else begin
                    read_ptr0  <= read_ptr0 + {{(RING_BITS-1){1'b0}}, leaving[q] && !order[0]};
                    read_ptr1  <= read_ptr1 + {{(RING_BITS-1){1'b0}}, leaving[q] && order[0]};
                    write_ptr0 <= write_ptr0 + {{(RING_BITS-1){1'b0}}, pushed0[q]};
                    write_ptr1 <= write_ptr1 + {{(RING_BITS-1){1'b0}}, pushed1[q]};
                    count      <= second + {{(COUNT_BITS-1){1'b0}}, pushed1[q]};
                    order      <= appended;
                end
            end

            // The head's stamp is kept in a register, so the deadline test of the
            // head does not wait for the queue memory.
            wire                next_same   = order[1] == order[0];
            wire [PTR_BITS-1:0] next_ptr0   = next_same ? read_ptr0[PTR_BITS-1:0] + {{(PTR_BITS-1){1'b0}}, 1'b1}
                                                        : read_ptr0[PTR_BITS-1:0];
            wire [PTR_BITS-1:0] next_ptr1   = next_same ? read_ptr1[PTR_BITS-1:0] + {{(PTR_BITS-1){1'b0}}, 1'b1}
                                                        : read_ptr1[PTR_BITS-1:0];
            wire [5:0]          next_stamp  = order[1] ? stamp1[q * DEPTH + next_ptr1] : stamp0[q * DEPTH + next_ptr0];
            wire [5:0]          push_stamp  = want0 ? payload0[63:58] : payload1[63:58];

            always @(posedge clk) begin
                if (leaving[q])
                    head_stamp <= count == 1 ? push_stamp : next_stamp;
                else if (count == 0)
                    head_stamp <= push_stamp;
            end
        end
    endgenerate

    // A refused push writes its stream's next word, which is outside the live
    // items unless the category is full and keeps its head.
    wire write_bank0 = seg_valid[0] && (!full[category0[CAT_BITS-1:0]] || leaving[category0[CAT_BITS-1:0]]);
    wire write_bank1 = seg_valid[1] && (!full[category1[CAT_BITS-1:0]] || leaving[category1[CAT_BITS-1:0]]);
    wire [CAT_BITS+RING_BITS-1:0] word0 = {category0[CAT_BITS-1:0], write0[RING_BITS*category0 +: RING_BITS]};
    wire [CAT_BITS+RING_BITS-1:0] word1 = {category1[CAT_BITS-1:0], write1[RING_BITS*category1 +: RING_BITS]};

    always @(posedge clk) begin
        if (write_bank0) begin
            bank0[word0]                                   <= payload0;
            stamp0[{category0[CAT_BITS-1:0], word0[PTR_BITS-1:0]}] <= payload0[63:58];
        end
        if (write_bank1) begin
            bank1[word1]                                   <= payload1;
            stamp1[{category1[CAT_BITS-1:0], word1[PTR_BITS-1:0]}] <= payload1[63:58];
        end
    end

    // OUTPUT
    wire [CAT_BITS-1:0] chosen_category = pop_index[CAT_BITS-1:0];
    reg  [WIDTH-1:0]    head0, head1;
    reg                 chamber;
    reg                 quality_high;

    always @(posedge clk) begin
        head0 <= bank0[{chosen_category, read0[RING_BITS*chosen_category +: RING_BITS]}];
        head1 <= bank1[{chosen_category, read1[RING_BITS*chosen_category +: RING_BITS]}];
    end

    always @(posedge clk) begin
        if (rst)
            item_valid <= 1'b0;
        else
            item_valid <= popping;
        chamber      <= head_stream[chosen_category];
        quality_high <= pop_index == 2'd0;
    end

    wire [WIDTH-1:0] chosen = chamber ? head1 : head0;
    wire [6:0]       id     = chosen[70:64];

    always @(*)
        item = {5'd0, chamber, !chamber, chamber ? id : 7'd0, chamber ? 7'd0 : id,
                chosen[63:58], chosen[57:46], chosen[45:33], chosen[32:15], chosen[14:0],
                chamber, quality_high ? 3'd2 : 3'd1};

    // COUNTERS
    function [2:0] ones;
        input [2:0] bits;
        begin
            ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]};
        end
    endfunction

    wire [2:0] late_bits = {{(3-CATEGORIES){1'b0}}, head_late};
    wire [2:0] push_bits = {1'b0, |pushed1, |pushed0};
    wire [2:0] full_bits = {1'b0, |overflow1, |overflow0};

    reg  [1:0] event_segments, event_late_kills;
    reg  [2:0] event_pushed, event_overflow, event_late;
    reg        event_popped;

    always @(posedge clk) begin
        if (rst) begin
            event_segments         <= 2'd0;
            event_late_kills       <= 2'd0;
            event_pushed           <= 3'd0;
            event_overflow         <= 3'd0;
            event_late             <= 3'd0;
            event_popped           <= 1'b0;
            count_segments         <= 16'd0;
            count_entry_late_kills <= 16'd0;
            count_pushed           <= 16'd0;
            count_popped           <= 16'd0;
            count_overflow_drops   <= 16'd0;
            count_late_drops       <= 16'd0;
        end else begin
            event_segments         <= seg_valid;
            event_late_kills       <= seg_valid & entry_killed;
            event_pushed           <= push_bits;
            event_overflow         <= full_bits;
            event_late             <= late_bits;
            event_popped           <= popping;
            count_segments         <= count_segments + {13'd0, ones({1'b0, event_segments})};
            count_entry_late_kills <= count_entry_late_kills + {13'd0, ones({1'b0, event_late_kills})};
            count_pushed           <= count_pushed + {13'd0, ones(event_pushed)};
            count_popped           <= count_popped + {15'd0, event_popped};
            count_overflow_drops   <= count_overflow_drops + {13'd0, ones(event_overflow)};
            count_late_drops       <= count_late_drops + {13'd0, ones(event_late)};
        end
    end

endmodule
