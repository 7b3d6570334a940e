// One input pair of a link group: nibble history, eye measurement, frame-bit hunt and frame delay line.
module link_lane #(
    parameter [7:0] PATTERN   = 8'b0010_0111,
    parameter       HUNT_LOCK = 32,             // BX of pattern match to accept a position
    parameter       MATCH_PHASE = 0             // phase at whose end the column match is taken
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  phase,
    input  wire [3:0]  q,                       // bit 0 received first

    input  wire        measure,                 // arriving nibbles count for the BX after theirs
    input  wire        measure_pairs,           // and so do their changes from the BX before
    input  wire        hold_stable,
    output wire        stable_now,              // stable tap, complete in phase 2
    output reg         stable,                  // the same, held

    input  wire        hunt_clear,
    input  wire        hunt_ahead,              // a hunt step ends this BX
    input  wire        hunt_edge,               // in phase 2 of such a BX
    output wire [7:0]  match_column,            // to a shared matcher
    input  wire        matched,
    input  wire [2:0]  matched_phase,
    output reg         found,
    output reg  [3:0]  position,
    output wire [2:0]  frame_phase,

    input  wire [3:0]  write_address,
    input  wire [1:0]  delay,
    output wire [3:0]  chunk                    // frame bits 4i to 4i+3 in the cycle of chunk i
);

    localparam integer LOCK_STAGES = HUNT_LOCK / 2;

    // NIBBLE HISTORY

    // The word of a BX is its three nibbles, the one of phase 0 in bits 3:0.
    // history holds the 23 nibbles before q_reg, newest in bits 3:0.
    reg  [3:0]  q_reg;
    reg  [91:0] history;

    always @(posedge clk) begin
        q_reg   <= q;
        history <= {history[87:0], q_reg};
    end

    // EYE MEASUREMENT

    // The nibbles of a BX are measured as they arrive, one phase of four
    // positions per cycle, against the same nibble 8 BX and 1 BX earlier.
    // The input is taken before q_reg so that a BX is measured by the end
    // of phase 1 and its result is complete in phase 2. A position is
    // stable when it never changed at lag 8 and did change at lag 1, which
    // over a contiguous span is the same as taking both values. The state
    // of the three groups circulates so that the arriving group is always
    // the one updated.
    reg  [7:0]  group [0:2];                    // lag-1 changes in 7:4, lag-8 changes in 3:0
    reg         stable_sum;
    wire [3:0]  lag8 = q ^ history[91:88];
    wire [3:0]  lag1 = q ^ history[7:4];
    wire        group_stable = |(group[0][7:4] & ~group[0][3:0]);

    always @(posedge clk) begin
        group[1] <= group[0];
        group[2] <= group[1];
        if (measure)
            group[0][3:0] <= group[2][3:0] | lag8;
        else
            group[0][3:0] <= 4'd0;
        if (measure_pairs)
            group[0][7:4] <= group[2][7:4] | lag1;
        else
            group[0][7:4] <= 4'd0;
    end

    always @(posedge clk)
        stable_sum <= ((phase == 2'd0) ? 1'b0 : stable_sum) | group_stable;

    assign stable_now = stable_sum | group_stable;

    always @(posedge clk)
        if (hold_stable)
            stable <= stable_now;

    // FRAME-BIT HUNT

    // A step tests the position's bits of the eight newest words. After a
    // failure the next step tests the following position, so its column is
    // collected during the BX before, from the cycle in which its nibble is
    // the newest in the history. Once a position agrees, only its newest bit
    // needs checking, because seven pattern bits fix the phase.
    wire [1:0]  bit_now  = position[1:0];
    wire [1:0]  nibble_now = position[3:2];
    wire        wrap_bit = hunt_ahead && (bit_now == 2'd3);
    wire [3:0]  target;
    reg  [7:0]  column;                         // bit 0 newest
    reg         newest;
    reg         any_match;
    reg  [2:0]  match_phase;
    reg         locked_ok;
    reg  [2:0]  phase_now;                      // phase of the bit at position in the newest word
    wire [2:0]  phase_next = phase_now + 3'd1;
    wire        hunt_step = !found && hunt_edge;
    reg         agree;

    // The agreements are counted by a Johnson counter of HUNT_LOCK / 2
    // stages (HUNT_LOCK must be even). Its all-zero state and its last
    // state are each told by two adjacent bits, and it needs neither an
    // adder nor a carry chain.
    reg  [LOCK_STAGES-1:0] lock_count;
    wire        fresh = !lock_count[0] && !lock_count[LOCK_STAGES-1];
    wire        lock_last = lock_count[LOCK_STAGES-1] && !lock_count[LOCK_STAGES-2];

    // The count, any_match and locked_ok hold from phase 1 to the step, so
    // agree is registered at the end of phase 1. A pair matched in phase 1
    // takes the matcher output directly.
    always @(posedge clk)
        if (phase == 2'd1)
            agree <= fresh ? ((MATCH_PHASE == 0) ? any_match : matched) : locked_ok;

    always @(posedge clk)
        if (rst || hunt_clear || (hunt_step && !agree))
            lock_count <= 0;
        else if (hunt_step)
            lock_count <= {lock_count[LOCK_STAGES-2:0], !lock_count[LOCK_STAGES-1]};

    assign target[1:0] = bit_now + {1'b0, hunt_ahead};
    assign target[3:2] = !wrap_bit ? nibble_now : (nibble_now == 2'd2) ? 2'd0 : nibble_now + 2'd1;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : column_bits
            wire [3:0] tap_nibble;
            if (l == 0) begin : newest_word
                assign tap_nibble = q_reg;
            end else begin : older_word
                assign tap_nibble = history[12 * l - 1 -: 4];
            end
            always @(posedge clk)
                if (phase == target[3:2])
                    column[l] <= tap_nibble[target[1:0]];
        end
    endgenerate

    always @(posedge clk) begin
        if (phase == nibble_now)
            newest <= q_reg[bit_now];
        if (phase == 2'd0)
            locked_ok <= (newest == PATTERN[phase_next]);
        if (phase == MATCH_PHASE) begin
            any_match   <= matched;
            match_phase <= matched_phase;
        end
    end

    // A pair matched in phase 1 shows the matcher the column as it was at
    // the end of phase 0, because a column of nibble 0 is replaced there.
    reg  [7:0]  column_held;

    always @(posedge clk)
        if (phase == 2'd0)
            column_held <= column;

    assign match_column = (MATCH_PHASE == 0) ? column : column_held;

    always @(posedge clk) begin
        if (rst || hunt_clear) begin
            found      <= 1'b0;
            position   <= 4'd0;
            phase_now  <= 3'd0;
        end else if (found) begin
            if (phase == 2'd0)
                phase_now <= phase_next;
        end else if (hunt_step) begin
            if (agree) begin
                phase_now  <= fresh ? match_phase : phase_next;
                if (lock_last)
                    found <= 1'b1;
            end else begin
                position   <= target;
            end
        end
    end

    // The newest complete frame starts in the word before the newest unless
    // its frame bit is at position 0.
    assign frame_phase = phase_now - {2'b00, position != 4'd0};

    // FRAME DELAY LINE

    // Nibbles realigned to the frame bit are written every cycle. A frame
    // starting at bit 4 * start_nibble + bit_now of the word two BX before
    // the BX of its check is read as three chunks in the cycles from the
    // phase 2 before that BX, delay BX later. The read address is
    // registered, one count ahead of the write address.
    reg  [3:0]  line [0:15];
    reg  [3:0]  read_address;
    wire [7:0]  pair_of_nibbles = {q_reg, history[3:0]};
    wire [3:0]  realigned = pair_of_nibbles[{1'b0, bit_now} +: 4];
    wire [1:0]  start_nibble = (position == 4'd0) ? 2'd3 : nibble_now;

    always @(posedge clk) begin
        line[write_address] <= realigned;
        read_address <= write_address - 4'd3 - {1'b0, delay, 1'b0} - {2'b00, delay} + {2'b00, start_nibble};
    end

    assign chunk = line[read_address];

endmodule

// Match of a hunt column against the eight phases of the frame pattern.
module link_pattern_match #(
    parameter [7:0] PATTERN = 8'b0010_0111
) (
    input  wire [7:0]  column,                  // bit 0 newest
    output reg         matched,
    output reg  [2:0]  matched_phase            // phase of the newest bit
);

    function [7:0] rotated;
        input integer newest_phase;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                rotated[k] = PATTERN[(newest_phase - k) & 7];
        end
    endfunction

    integer n;

    always @(*) begin
        matched       = 1'b0;
        matched_phase = 3'd0;
        for (n = 0; n < 8; n = n + 1)
            if (column == rotated(n)) begin
                matched       = 1'b1;
                matched_phase = n[2:0];
            end
    end

endmodule
