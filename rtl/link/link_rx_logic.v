// Aligner and deframer of one input link group, behind its delay and gearing cells.
module link_rx_logic #(
    parameter SCAN_FILL    = 10,                // BX after a tap move before measuring
    parameter SCAN_MEASURE = 64,                // BX measured per tap
    parameter HUNT_LOCK    = 32,
    parameter HUNT_TIMEOUT = 1023,
    parameter MIN_EYE      = 16,                // taps
    parameter MAX_DELAY    = 2,                 // BX of deskew per pair
    parameter BAD_LIMIT    = 16                 // bad frames in 256 BX that restart
) (
    input  wire         rx_clk,
    input  wire         rx_rst,
    input  wire [1:0]   rx_phase,
    input  wire [11:0]  rx_bx,
    input  wire [2:0]   bx_offset,

    input  wire [19:0]  iddr_q,                 // pair k on [4k+3:4k], bit 4k received first
    output reg  [4:0]   delay_loadn,
    output reg  [4:0]   delay_move,
    output wire [4:0]   delay_direction,

    output reg  [23:0]  hit0,
    output reg  [23:0]  hit1,
    output reg          valid,
    output reg  [2:0]   frame_phase,
    output reg  [11:0]  frame_bx,
    output reg          crc_error,
    output reg          pattern_error,

    output reg  [2:0]   state,
    output reg  [34:0]  eye_centre,
    output reg  [39:0]  eye_width,
    output wire [19:0]  frame_position,
    output reg  [9:0]   deskew,
    output reg  [15:0]  crc_errors,
    output reg  [15:0]  pattern_errors,
    output reg  [15:0]  bad_frames,
    output reg  [15:0]  restarts
);

    localparam [7:0]  PATTERN   = 8'b0010_0111;
    localparam [23:0] EMPTY_HIT = 24'h3F8000;

    localparam [2:0] S_LOAD   = 3'd0;
    localparam [2:0] S_SCAN   = 3'd1;
    localparam [2:0] S_CENTRE = 3'd2;
    localparam [2:0] S_HUNT   = 3'd3;
    localparam [2:0] S_DESKEW = 3'd4;
    localparam [2:0] S_RUN    = 3'd5;

    localparam SCAN_LAST   = SCAN_FILL + SCAN_MEASURE;
    localparam CENTRE_LAST = 127 + SCAN_FILL + 1;

    reg  [9:0]  step;
    reg  [6:0]  tap;

    // Short compares and increments are written as gates, because Yosys
    // would put them on carry chains, each with a feed-in cell.
    function at_least;
        input [9:0] value;
        input [9:0] limit;
        integer i;
        begin
            at_least = 1'b1;
            for (i = 0; i < 10; i = i + 1)
                at_least = limit[i] ? (value[i] & at_least) : (value[i] | at_least);
        end
    endfunction

    function [3:0] nibble_next;
        input [3:0] value;
        begin
            nibble_next = value ^ {&value[2:0], &value[1:0], value[0], 1'b1};
        end
    endfunction

    function [6:0] tap_next;
        input [6:0] value;
        integer i;
        reg carry;
        begin
            carry = 1'b1;
            for (i = 0; i < 7; i = i + 1) begin
                tap_next[i] = value[i] ^ carry;
                carry = carry & value[i];
            end
        end
    endfunction

    // LANES

    wire        phase0 = (rx_phase == 2'd0);
    wire        eye_clear = (state == S_LOAD);
    wire        hunt_enable   = (state == S_HUNT);

    // The lanes measure the nibbles of a BX as they arrive, from phase 2
    // of the BX before to phase 1, with the enables of the BX after. In
    // phase 2 state and step already hold the values of that BX.
    // scan_last is state == S_SCAN && step == SCAN_LAST, registered as the
    // step is set, to keep the compare off the scoring path.
    reg         scan_last;
    wire        scan_body          = (state == S_SCAN) && !scan_last;
    wire        measure_here       = scan_body && at_least(step, SCAN_FILL);
    wire        measure_pairs_here = scan_body && at_least(step, SCAN_FILL + 1);
    reg         measure_held;
    reg         measure_pairs_held;

    always @(posedge rx_clk) begin
        if (rx_phase == 2'd2) begin
            measure_held       <= measure_here;
            measure_pairs_held <= measure_pairs_here;
        end
    end

    wire        measure       = (rx_phase == 2'd2) ? measure_here : measure_held;
    wire        measure_pairs = (rx_phase == 2'd2) ? measure_pairs_here : measure_pairs_held;

    // A hunt step ends a BX whose phase 2 is in HUNT. Before that edge the
    // state still holds the value of the BX, so the entry from CENTRE is
    // foreseen from its last step.
    wire        hunt_ahead = hunt_enable ||
                             (rx_phase != 2'd2 && state == S_CENTRE && step == CENTRE_LAST);

    wire        hunt_edge = hunt_enable && (rx_phase == 2'd2);

    reg  [3:0]  write_address;

    always @(posedge rx_clk)
        if (rx_rst)
            write_address <= 4'd0;
        else
            write_address <= write_address + 4'd1;

    // Pair 0 is scored as its flag completes and the others from the held
    // flags, so half of each vector is unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  stable_now;
    wire [4:0]  stable_held;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        score_first = (rx_phase == 2'd2) && scan_last;
    wire [4:0]  found;
    wire [9:0]  lane_delay;
    wire [14:0] lane_phase;
    wire [19:0] lane_chunk;

    // Pairs 0 and 1 share a matcher, pair 0 in phase 0 and pair 1 in
    // phase 1, and so do pairs 2 and 3. Pair 4 has its own.
    wire [39:0] match_column;
    wire [4:0]  matched;
    wire [14:0] matched_phase;
    wire [23:0] shared_column = (rx_phase == 2'd0) ?
                                {match_column[39:32], match_column[23:16], match_column[7:0]} :
                                {match_column[39:32], match_column[31:24], match_column[15:8]};
    wire [2:0]  shared_matched;
    wire [8:0]  shared_phase;

    assign matched       = {shared_matched[2], {2{shared_matched[1]}}, {2{shared_matched[0]}}};
    assign matched_phase = {shared_phase[8:6], {2{shared_phase[5:3]}}, {2{shared_phase[2:0]}}};

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : matcher
            link_pattern_match #(.PATTERN (PATTERN)) unit (
                .column        (shared_column[8 * p +: 8]),
                .matched       (shared_matched[p]),
                .matched_phase (shared_phase[3 * p +: 3])
            );
        end

        for (p = 0; p < 5; p = p + 1) begin : lane
            link_lane #(
                .PATTERN     (PATTERN),
                .HUNT_LOCK   (HUNT_LOCK),
                .MATCH_PHASE ((p == 1 || p == 3) ? 1 : 0)
            ) unit (
                .clk           (rx_clk),
                .rst           (rx_rst),
                .phase         (rx_phase),
                .q             (iddr_q[4 * p +: 4]),
                .measure       (measure),
                .measure_pairs (measure_pairs),
                .hold_stable   (score_first),
                .stable_now    (stable_now[p]),
                .stable        (stable_held[p]),
                .hunt_clear    (eye_clear),
                .hunt_ahead    (hunt_ahead),
                .hunt_edge     (hunt_edge),
                .match_column  (match_column[8 * p +: 8]),
                .matched       (matched[p]),
                .matched_phase (matched_phase[3 * p +: 3]),
                .found         (found[p]),
                .position      (frame_position[4 * p +: 4]),
                .frame_phase   (lane_phase[3 * p +: 3]),
                .write_address (write_address),
                .delay         (lane_delay[2 * p +: 2]),
                .chunk         (lane_chunk[4 * p +: 4])
            );
        end
    endgenerate

    // EYE SCORING

    // One scoring unit serves the five pairs, one per cycle from phase 2 of
    // the BX before the last one of a tap, when the stable flags are
    // complete. Every pair is scored by the end of phase 0 of the next BX,
    // in time for the width check at the start of CENTRE.
    integer     e;
    reg  [3:0]  score_later;
    wire [4:0]  scored = {score_later, score_first};
    wire        score_stable = score_first ? stable_now[0] : |(score_later & stable_held[4:1]);
    wire        score_update;
    wire [7:0]  score_width;
    wire [6:0]  score_centre;

    always @(posedge rx_clk)
        score_later <= {score_later[2:0], score_first};

    link_eye_score #(.PAIRS (5)) score (
        .clk    (rx_clk),
        .clear  (rx_rst || eye_clear),
        .rotate (|scored),
        .stable (score_stable),
        .tap    (tap),
        .update (score_update),
        .width  (score_width),
        .centre (score_centre)
    );

    always @(posedge rx_clk) begin
        for (e = 0; e < 5; e = e + 1)
            if (rx_rst || eye_clear) begin
                eye_width[8 * e +: 8]  <= 8'd0;
                eye_centre[7 * e +: 7] <= 7'd0;
            end else if (score_update && scored[e]) begin
                eye_width[8 * e +: 8]  <= score_width;
                eye_centre[7 * e +: 7] <= score_centre;
            end
    end

    // DELAY CONTROL

    // One tap move per BX, with MOVE high for one cycle and low for two.
    // Direction 0 increases the delay. In CENTRE a pair moves while the
    // step has not passed its centre, which is noted as the step changes.
    reg  [4:0]  before_centre;
    integer     k;

    always @(posedge rx_clk) begin
        if (rx_phase == 2'd1)
            for (k = 0; k < 5; k = k + 1)
                before_centre[k] <= (state != S_CENTRE)
                                    || (before_centre[k] && step[6:0] != eye_centre[7 * k +: 7]);
    end

    assign delay_direction = 5'b00000;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            delay_loadn <= 5'b00000;
            delay_move  <= 5'b00000;
        end else begin
            delay_loadn <= (state == S_LOAD || (state == S_CENTRE && step == 10'd0)) ? 5'b00000 : 5'b11111;
            if (phase0 && state == S_SCAN && step == 10'd0)
                delay_move <= 5'b11111;
            else if (phase0 && state == S_CENTRE)
                delay_move <= (step == 10'd0) ? 5'b00000 : before_centre;
            else
                delay_move <= 5'b00000;
        end
    end

    // DESKEW

    // Pairs are compared by the phase of the frame each one extracts in the
    // same BX. The latest pair shows the lowest phase and is not delayed.
    // Once every pair has found its frame bit all phases advance together,
    // so the differences are constant and are computed in registered steps
    // during the first BX of S_DESKEW. Pair 0 differs by zero from itself,
    // so the latest pair can only be accepted at -1 to -MAX_DELAY or 0. A
    // pair below that is caught by its own delay, taken modulo 8.
    reg  [2:0]  difference [0:4];
    reg  [2:0]  latest;
    reg  [2:0]  delay_of   [0:4];
    reg  [4:0]  pair_ok;
    reg  [2:0]  lowest;
    integer     d;
    integer     j;

    always @(*) begin
        lowest = 3'd0;
        for (j = 1; j <= MAX_DELAY; j = j + 1)
            for (d = 1; d < 5; d = d + 1)
                if (difference[d] == 3'd0 - j[2:0])
                    lowest = 3'd0 - j[2:0];
    end

    // The lanes take their delays from here rather than from deskew, which
    // is loaded only one cycle before the first frame is read. Both are the
    // same in RUN, where the phases no longer change.
    assign lane_delay = {delay_of[4][1:0], delay_of[3][1:0], delay_of[2][1:0],
                         delay_of[1][1:0], delay_of[0][1:0]};

    always @(posedge rx_clk) begin
        for (d = 0; d < 5; d = d + 1) begin
            difference[d] <= lane_phase[3 * d +: 3] - lane_phase[2:0];
            delay_of[d]   <= difference[d] - latest;
            pair_ok[d]    <= (delay_of[d] <= MAX_DELAY);
        end
        latest <= lowest;
    end

    // BAD-FRAME WINDOW

    reg  [4:0]  window_count;
    reg         window_valid;
    reg         bad;

    // STATE MACHINE

    wire        restart_now =
        (state == S_CENTRE && step == 10'd0 &&
         (eye_width[7:0]   < MIN_EYE || eye_width[15:8]  < MIN_EYE || eye_width[23:16] < MIN_EYE ||
          eye_width[31:24] < MIN_EYE || eye_width[39:32] < MIN_EYE)) ||
        (state == S_HUNT && !(&found) && step == HUNT_TIMEOUT - 10'd1) ||
        (state == S_DESKEW && step == 10'd2 && !(&pair_ok)) ||
        (state == S_RUN && window_count >= BAD_LIMIT);

    reg  [2:0]  reference_phase;                // phase of the deskewed frames
    wire [11:0] restarts_upper;
    wire        restarts_upper_full;
    wire        restarts_full = restarts_upper_full && (&restarts[3:0]);

    link_count_upper restarts_count (
        .clk      (rx_clk),
        .rst      (rx_rst),
        .load     (!rx_rst && rx_phase == 2'd1 && restart_now && !restarts_full && (&restarts[3:0])),
        .plus_one (restarts_upper),
        .full     (restarts_upper_full)
    );

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            state    <= S_LOAD;
            step     <= 10'd0;
            tap      <= 7'd0;
            deskew   <= 10'd0;
            restarts <= 16'd0;
        end else if (rx_phase == 2'd1) begin
            if (restart_now) begin
                state <= S_LOAD;
                step  <= 10'd0;
                if (!restarts_full) begin
                    restarts[3:0] <= nibble_next(restarts[3:0]);
                    if (&restarts[3:0])
                        restarts[15:4] <= restarts_upper;
                end
            end else begin
                case (state)
                    S_LOAD: begin
                        state <= S_SCAN;
                        step  <= 10'd1;
                        tap   <= 7'd0;
                    end
                    S_SCAN: begin
                        if (scan_last) begin
                            step <= 10'd0;
                            if (tap == 7'd127)
                                state <= S_CENTRE;
                        end else begin
                            step <= step + 10'd1;
                        end
                        if (step == 10'd0)
                            tap <= tap_next(tap);
                    end
                    S_CENTRE: begin
                        if (step == CENTRE_LAST) begin
                            state <= S_HUNT;
                            step  <= 10'd0;
                        end else begin
                            step <= step + 10'd1;
                        end
                    end
                    S_HUNT: begin
                        if (&found) begin
                            state <= S_DESKEW;
                            step  <= 10'd0;
                        end else begin
                            step <= step + 10'd1;
                        end
                    end
                    S_DESKEW: begin
                        if (step == 10'd2)
                            deskew <= {delay_of[4][1:0], delay_of[3][1:0], delay_of[2][1:0],
                                       delay_of[1][1:0], delay_of[0][1:0]};
                        if (step == 10'd3)
                            state <= S_RUN;
                        step <= step + 10'd1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // Neither LOAD nor SCAN can restart.
    always @(posedge rx_clk)
        if (rx_rst)
            scan_last <= 1'b0;
        else if (rx_phase == 2'd1)
            scan_last <= (state == S_SCAN && step == SCAN_LAST - 1) || (state == S_LOAD && SCAN_LAST == 1);

    always @(posedge rx_clk) begin
        if (rx_rst)
            reference_phase <= 3'd0;
        else if (rx_phase == 2'd0)
            reference_phase <= reference_phase + 3'd1;
        else if (rx_phase == 2'd1 && state == S_DESKEW && step == 10'd2)
            reference_phase <= lane_phase[2:0] + latest[2:0];
    end

    // FRAME CHECK AND OUTPUT

    // Each lane shifts in one chunk per cycle, so a frame is complete in
    // phase 1 with its last chunk still at the lane output, and in phase 2
    // from the shift registers alone.
    reg  [11:0] lane_frame [0:4];
    // Only the frame bits are taken from the whole frame, since the CRC is
    // summed from the chunks.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [59:0] check_frame;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (p = 0; p < 5; p = p + 1) begin : frames
            always @(posedge rx_clk)
                lane_frame[p] <= {lane_chunk[4 * p +: 4], lane_frame[p][11:4]};
            assign check_frame[12 * p +: 12] = {lane_chunk[4 * p +: 4], lane_frame[p][11:4]};
        end
    endgenerate

    wire [4:0]  frame_bits = {check_frame[48], check_frame[36], check_frame[24],
                              check_frame[12], check_frame[0]};
    wire [47:0] hits = {lane_frame[4][4:1], lane_frame[3][11:1], lane_frame[2][11:1],
                        lane_frame[1][11:1], lane_frame[0][11:1]};
    reg  [2:0]  check_phase;
    reg  [6:0]  syndrome;
    wire        crc_ok = (syndrome == 7'd0);
    reg         pattern_ok;
    wire        run = (state == S_RUN) && !rx_rst;

    // frame_bx is rx_bx + 1 less the age, the age being the distance from
    // its low bits down to check_phase + bx_offset, so only the carry into
    // the high part is computed.
    wire [2:0]  bx_low = rx_bx[2:0] + 3'd1;
    wire [2:0]  frame_low = check_phase + bx_offset;
    wire        bx_wraps = (rx_bx[2:0] == 3'd7);
    wire        frame_earlier = (bx_low < frame_low);
    wire [8:0]  frame_high = rx_bx[11:3] + {{8{frame_earlier && !bx_wraps}}, frame_earlier ^ bx_wraps};

    // CRC-7 SYNDROME

    // The syndrome is summed over the three chunks as they leave the lanes,
    // so that one set of XOR trees serves all three. A chunk bit weighs x^4
    // more than the same bit of the chunk before, so the sum is multiplied
    // by x^-4 (x^123, as x has order 127) at every chunk. Only the frame
    // bits of chunk 0 and the crc7 bits of pair 4 weigh differently by
    // chunk. The sum starts from x^60 times the seed, which leaves x^48
    // times the seed after the three steps.
    function [6:0] power;                       // x^n mod x^7 + x^3 + 1
        input integer n;
        integer i;
        begin
            power = 7'd1;
            for (i = 0; i < n; i = i + 1)
                power = {power[5:0], 1'b0} ^ (power[6] ? 7'h09 : 7'h00);
        end
    endfunction

    function [6:0] weight;
        input integer pair_index;
        input integer bit_index;
        input integer chunk_index;
        begin
            if (chunk_index == 0 && bit_index == 0)
                weight = 7'd0;
            else if (pair_index < 4)
                weight = power(11 * pair_index + 14 + bit_index);
            else if (chunk_index == 0 || (chunk_index == 1 && bit_index == 0))
                weight = power(58 + bit_index);
            else
                weight = power(3 + bit_index);
        end
    endfunction

    function [6:0] scaled_seed;
        input [6:0] seed;
        integer i;
        begin
            scaled_seed = 7'd0;
            for (i = 0; i < 7; i = i + 1)
                if (seed[i])
                    scaled_seed = scaled_seed ^ power(60 + i);
        end
    endfunction

    localparam [6:0] CRC_START = scaled_seed(7'h7F);

    reg  [6:0]  crc_sum;
    reg  [6:0]  crc_part;
    reg  [6:0]  crc_sum_next;
    integer     c;
    integer     t;

    always @(*) begin
        crc_part = 7'd0;
        for (c = 0; c < 5; c = c + 1)
            for (t = 0; t < 4; t = t + 1)
                if (lane_chunk[4 * c + t])
                    crc_part = crc_part ^ ((rx_phase == 2'd2) ? weight(c, t, 0) :
                                           (rx_phase == 2'd0) ? weight(c, t, 1) : weight(c, t, 2));
        crc_sum_next = crc_part;
        for (c = 0; c < 7; c = c + 1)
            crc_sum_next = crc_sum_next ^ (crc_sum[c] ? power(123 + c) : 7'd0);
    end

    always @(posedge rx_clk)
        crc_sum <= (rx_phase == 2'd1) ? CRC_START : crc_sum_next;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            check_phase <= 3'd0;
            syndrome    <= 7'd0;
            pattern_ok  <= 1'b0;
        end else if (rx_phase == 2'd1) begin
            check_phase <= reference_phase;
            syndrome    <= crc_sum_next;
            pattern_ok  <= (frame_bits == {5{PATTERN[reference_phase]}});
        end
    end

    // The frame outputs take their reset values from run, which is low
    // during rx_rst, so that the empty hit is a synchronous set or reset of
    // the output registers rather than a multiplexer.
    always @(posedge rx_clk) begin
        if (rx_rst || rx_phase == 2'd2) begin
            valid         <= run;
            hit0          <= (run && crc_ok && pattern_ok) ? hits[23:0]  : EMPTY_HIT;
            hit1          <= (run && crc_ok && pattern_ok) ? hits[47:24] : EMPTY_HIT;
            frame_phase   <= run ? check_phase : 3'd0;
            frame_bx      <= run ? {frame_high, frame_low} : 12'd0;
            crc_error     <= run && !crc_ok;
            pattern_error <= run && !pattern_ok;
            window_valid  <= run;
            bad           <= run && !(crc_ok && pattern_ok);
        end
    end

    // ERROR COUNTERS

    // The low four bits of a counter count by gates, and the upper twelve
    // load a value plus one that is formed serially after each load. The
    // upper bits load at most once in 16 BX, and the value is ready within
    // 24 cycles of the load.
    wire        crc_counts     = run && !crc_ok;
    wire        pattern_counts = run && !pattern_ok;
    wire        bad_counts     = run && !(crc_ok && pattern_ok);
    wire [11:0] crc_upper;
    wire [11:0] pattern_upper;
    wire [11:0] bad_upper;
    wire [2:0]  upper_full;
    wire        crc_full     = upper_full[0] && (&crc_errors[3:0]);
    wire        pattern_full = upper_full[1] && (&pattern_errors[3:0]);
    wire        bad_full     = upper_full[2] && (&bad_frames[3:0]);
    wire        count_edge   = !rx_rst && rx_phase == 2'd2;

    link_count_upper crc_count (
        .clk      (rx_clk),
        .rst      (rx_rst),
        .load     (count_edge && crc_counts && !crc_full && (&crc_errors[3:0])),
        .plus_one (crc_upper),
        .full     (upper_full[0])
    );

    link_count_upper pattern_count (
        .clk      (rx_clk),
        .rst      (rx_rst),
        .load     (count_edge && pattern_counts && !pattern_full && (&pattern_errors[3:0])),
        .plus_one (pattern_upper),
        .full     (upper_full[1])
    );

    link_count_upper bad_count (
        .clk      (rx_clk),
        .rst      (rx_rst),
        .load     (count_edge && bad_counts && !bad_full && (&bad_frames[3:0])),
        .plus_one (bad_upper),
        .full     (upper_full[2])
    );

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            crc_errors     <= 16'd0;
            pattern_errors <= 16'd0;
            bad_frames     <= 16'd0;
        end else if (rx_phase == 2'd2) begin
            if (crc_counts && !crc_full) begin
                crc_errors[3:0] <= nibble_next(crc_errors[3:0]);
                if (&crc_errors[3:0])
                    crc_errors[15:4] <= crc_upper;
            end
            if (pattern_counts && !pattern_full) begin
                pattern_errors[3:0] <= nibble_next(pattern_errors[3:0]);
                if (&pattern_errors[3:0])
                    pattern_errors[15:4] <= pattern_upper;
            end
            if (bad_counts && !bad_full) begin
                bad_frames[3:0] <= nibble_next(bad_frames[3:0]);
                if (&bad_frames[3:0])
                    bad_frames[15:4] <= bad_upper;
            end
        end
    end

    // The window holds the bad flags of the last 256 frames in RUN, newest
    // in bit 0, and counts the bad ones among them. It is a shift register
    // of FFs without logic in front of them.
    reg  [255:0] window_flags;
    wire        window_expire = window_flags[255];
    wire        window_restart = rx_rst || (rx_phase == 2'd0 && !window_valid);
    wire [4:0]  window_step = (window_expire && !bad) ? 5'h1F : {4'd0, bad && !window_expire};

    always @(posedge rx_clk) begin
        if (window_restart) begin
            window_flags <= 256'd0;
            window_count <= 5'd0;
        end else if (rx_phase == 2'd0) begin
            window_flags <= {window_flags[254:0], bad};
            window_count <= window_count + window_step;
        end
    end

endmodule

// Eye scoring over a ring of pairs: each rotation scores the pair at the head and appends it at the tail.
module link_eye_score #(
    parameter PAIRS = 3
) (
    input  wire        clk,
    input  wire        clear,
    input  wire        rotate,
    input  wire        stable,                  // of the pair at the head
    input  wire [6:0]  tap,
    output wire        update,
    output wire [7:0]  width,
    output wire [6:0]  centre
);

    // A run never exceeds the best run, so the run is at least as long as
    // the best one exactly when the two are equal. The centre of a run that
    // ends at tap is tap - floor(run / 2) before its increment.
    reg  [7:0]  run  [0:PAIRS-1];
    reg  [7:0]  best [0:PAIRS-1];
    wire [7:0]  run_next = run[0] + 8'd1;
    integer     i;

    assign update = stable && (run[0] == best[0]);
    assign width  = run_next;
    assign centre = tap - run[0][7:1];

    always @(posedge clk) begin
        if (clear) begin
            for (i = 0; i < PAIRS; i = i + 1) begin
                if (i < PAIRS - 1)
                    run[i] <= 8'd0;
                best[i] <= 8'd0;
            end
        end else if (rotate) begin
            for (i = 0; i < PAIRS - 1; i = i + 1) begin
                run[i]  <= run[i + 1];
                best[i] <= best[i + 1];
            end
            best[PAIRS - 1] <= update ? run_next : best[0];
        end
    end

    always @(posedge clk) begin
        if (clear || (rotate && !stable))
            run[PAIRS - 1] <= 8'd0;
        else if (rotate)
            run[PAIRS - 1] <= run_next;
    end

endmodule

// Upper bits plus one of a saturating counter, formed one bit per cycle after each load.
module link_count_upper #(
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire             rst,                // with the counter's reset to zero
    input  wire             load,               // the counter takes plus_one at this edge
    output reg  [WIDTH-1:0] plus_one,
    output reg              full                // the counter's upper bits are all ones
);

    // The sum circulates through a shift register, least significant bit
    // first from the cycle marked by slot[0], in which it is in order. An
    // increment is added as a carry that enters at that cycle, and the
    // carry left after the last bit tells an all-ones value.
    reg  [WIDTH-1:0] slot;
    reg  [WIDTH-1:0] sum;
    reg              pending;
    reg              adding;
    reg              carry;
    wire             aligned  = slot[0];
    wire             carry_in = aligned ? pending : carry;

    always @(posedge clk) begin
        if (rst) begin
            slot     <= 1;
            sum      <= 1;
            plus_one <= 1;
            pending  <= 1'b0;
            adding   <= 1'b0;
            carry    <= 1'b0;
            full     <= 1'b0;
        end else begin
            slot    <= {slot[0], slot[WIDTH-1:1]};
            sum     <= {sum[0] ^ carry_in, sum[WIDTH-1:1]};
            carry   <= carry_in && sum[0];
            pending <= load || (pending && !aligned);
            if (aligned) begin
                plus_one <= sum;
                adding   <= pending;
                if (adding)
                    full <= carry;
            end
        end
    end

endmodule
