`timescale 1ns / 1ps
module tb_filter_port;

    parameter ROM_DIR = "rtl/rom/";
    parameter SET     = "FAST";        // FAST, SHARED, DENSE, STAMP, SHARERS or CHAINS

    localparam GROUP = 1;
    localparam SHOW  = 24;

    // Scenario cycles are counted from phase 0 of core BX s. Reset is
    // asserted in the first four cycles, and the last slot of a case
    // (stamp s + 2) leaves in cycle 65.
    localparam START = 20;
    localparam STOP  = 80;

    // Station radius and sector centre (counts) for the sanity check
    localparam real RADIUS = 119500.0;   // station 2
    localparam real CENTRE = 30464.0;

    reg clk = 1'b1;
    always #5 clk = ~clk;

    // CORE TIME
    integer   now = 100;
    reg       rst = 1'b1;
    reg       phase = 1'b0;
    reg [5:0] core_bx = 6'd50;

    // DUT
    reg          cand_valid = 1'b0;
    reg  [80:0]  cand = 81'd0;
    reg  [31:0]  mask0 = 32'd0, mask1 = 32'd0;
    reg  [1:0]   released_valid = 2'b00;
    reg  [6:0]   released_id0 = 7'd0, released_id1 = 7'd0;
    reg  [63:0]  gen0 = 64'd0, gen1 = 64'd0;
    wire         slot_valid;
    wire [39:0]  slot;
    wire [5:0]   slot_bx;
    wire [319:0] counters;

    chamber_back_phi #(.GROUP(GROUP), .ROM_DIR(ROM_DIR)) dut (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .cand_valid(cand_valid), .cand(cand),
        .late_kill_mask0(mask0), .late_kill_gen0(gen0),
        .late_kill_mask1(mask1), .late_kill_gen1(gen1),
        .released_valid(released_valid), .released_id0(released_id0), .released_id1(released_id1),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx),
        .counters(counters)
    );

    // ARCTANGENT TABLES
    localparam [7:0] DIGIT = "0" + GROUP;

    reg [35:0] position_rom [0:511];
    reg [35:0] slope_rom [0:511];

    initial begin
        $readmemh({ROM_DIR, "atan_position_phi_g", DIGIT, ".hex"}, position_rom);
        $readmemh({ROM_DIR, "atan_slope.hex"}, slope_rom);
    end

    // CHECKS
    integer checks = 0, errors = 0, case_errors = 0, failed = 0, cases = 0;
    reg [8*64-1:0] name;

    task check(input ok, input [8*48-1:0] what, input [39:0] got, input [39:0] want);
        begin
            checks = checks + 1;
            if (!ok) begin
                errors      = errors + 1;
                case_errors = case_errors + 1;
                if (errors <= SHOW)
                    $display("ERROR %0s: %0s = %h, expected %h", name, what, got, want);
            end
        end
    endtask

    // CANDIDATE GEOMETRY
    // Candidate n of a case has its own crossing time, position and slope,
    // so every expected word tells which candidate left.
    localparam GEOMETRIES = 12;

    function [14:0] cand_t0(input integer n);
        cand_t0 = 15'h0400 + n * 15'h0731;
    endfunction

    function [17:0] cand_x(input integer n);
        cand_x = 30464 + (n - 5) * 1700;
    endfunction

    function [12:0] cand_slope(input integer n);
        cand_slope = -200 + 45 * n;
    endfunction

    // PRIMITIVE SLOT
    // The slot word as the interface's primitive slot defines it, with the
    // angles from the table rows by the arithmetic of the global coordinates.
    reg [35:0] position_row, slope_row;
    integer    a_position, b_position, a_slope, b_slope;
    integer    y_position, y_slope, angle, bend;

    function [39:0] slot_word(input [2:0] quality, input [14:0] t0, input [17:0] position,
                              input [12:0] slope);
        begin
            position_row = position_rom[{1'b0, position[17:10]}];
            slope_row    = slope_rom[{1'b0, slope[12:5]}];
            a_position   = $signed(position_row[35:18]);
            b_position   = $signed(position_row[17:0]);
            a_slope      = $signed(slope_row[35:18]);
            b_slope      = $signed(slope_row[17:0]);
            y_position   = a_position + ((b_position * $signed({22'd0, position[9:0]})) >>> 17);
            y_slope      = a_slope + ((b_slope * $signed({27'd0, slope[4:0]})) >>> 10);
            angle        = (y_position + 4) >>> 3;
            bend         = (y_slope - y_position + 64) >>> 7;
            if (angle > 4095) angle = 4095;
            if (angle < -4096) angle = -4096;
            if (bend > 1023) bend = 1023;
            if (bend < -1024) bend = -1024;
            slot_word = {quality, 1'b0, t0[11:0], angle[12:0], bend[10:0]};
        end
    endfunction

    // The table result must lie within the specification's error bounds of
    // the exact angles, so a wrong row, shift or rounding in this bench is seen.
    task check_angles(input [39:0] word, input [17:0] position, input [12:0] slope);
        real x, exact_position, exact_bending, got_position, got_bending;
        begin
            x              = $signed(position);
            exact_position = $atan((x - CENTRE) / RADIUS) * 8192.0;
            exact_bending  = ($atan($signed(slope) / 1024.0) - $atan((x - CENTRE) / RADIUS)) * 512.0;
            got_position   = $signed(word[23:11]);
            got_bending    = $signed(word[10:0]);
            check(got_position - exact_position <= 0.648 && exact_position - got_position <= 0.648,
                  "position against the exact angle", word[23:11], $rtoi(exact_position));
            check(got_bending - exact_bending <= 0.535 && exact_bending - got_bending <= 0.535,
                  "bending against the exact angle", word[10:0], $rtoi(exact_bending));
            check(^word !== 1'bx, "expected word known", word, 40'd0);
        end
    endtask

    // CASE TABLES
    localparam MAX_KILLS = 4;

    integer    candidates, kills;
    integer    cand_cycle [0:GEOMETRIES-1];
    reg [80:0] cand_word [0:GEOMETRIES-1];
    reg [39:0] item_word [0:GEOMETRIES-1];
    integer    release_cycle, release_stream;   // one release of a ghost-filter id
    reg [6:0]  release_id;
    integer    kill_cycle [0:MAX_KILLS-1];
    integer    kill_stream [0:MAX_KILLS-1];
    reg [6:0]  kill_id [0:MAX_KILLS-1];
    reg [39:0] due [0:63];                  // slot word by BX after s
    integer    cancels, cancels_max;        // filter_cancels, -1 unchecked
    integer    trial;

    task new_case;
        integer i;
        begin
            candidates  = 0;
            kills       = 0;
            release_cycle = -1;
            cancels     = -1;
            cancels_max = -1;
            for (i = 0; i < 64; i = i + 1)
                due[i] = 40'd0;
        end
    endtask

    // Segment ids differ in every case and trial, generation included.
    // Stream 0 carries the SL1 segments and stream 1 the SL3 segments.
    function [6:0] id_of(input integer segment);
        id_of = {segment[1:0] + trial[1:0], segment[4:0] * 5'd5 + trial[4:0] * 5'd3 + 5'd1};
    endfunction

    // Candidate n enters in cycle r, with its stamp given as BX after s.
    // Six hits give quality 3, seven give 4.
    task candidate(input integer r, input integer sl1, input integer sl3, input integer stamp,
                   input integer hits, input [11:0] chi2);
        reg [5:0] stamp_bits;
        reg [2:0] quality;
        integer   n;
        begin
            n             = candidates;
            quality       = hits - 3;
            stamp_bits    = stamp;        // s is added when the case runs
            cand_cycle[n] = r;
            cand_word[n]  = {id_of(sl3), id_of(sl1), stamp_bits, quality, chi2, cand_slope(n),
                             cand_x(n), cand_t0(n)};
            item_word[n]  = slot_word(quality, cand_t0(n), cand_x(n), cand_slope(n));
            candidates    = candidates + 1;
        end
    endtask

    // A late kill of segment id_of(segment) on a stream, raised in cycle r
    task late_kill(input integer r, input integer stream, input integer segment);
        begin
            kill_cycle[kills]  = r;
            kill_stream[kills] = stream;
            kill_id[kills]     = id_of(segment);
            kills              = kills + 1;
        end
    endtask

    // Candidate n is expected in the slot of BX s + bx.
    task due_in(input integer bx, input integer n);
        due[bx] = item_word[n];
    endtask

    // RUN
    integer base, r, s, slots, filled;

    // Scheduler counters on the wrapper's bus
    localparam FILTER_CANCELS = 11, SENT = 13, EMPTY_SLOTS = 14;

    task next_cycle;
        begin
            @(negedge clk);
            now     = now + 1;
            phase   = now[0];
            core_bx = now / 2;
        end
    endtask

    // Phase 1 cycles carry the slot of the phase 0 handoff before.
    task check_slot;
        reg [5:0] want_bx;
        integer   i;
        begin
            if (r > START + 4 && phase) begin
                want_bx = s + (r - 1) / 2 + 2;
                check(slot_valid === 1'b1 && slot_bx === want_bx && slot === due[want_bx - s[5:0]],
                      "slot", slot, due[want_bx - s[5:0]]);
                if (slot !== due[want_bx - s[5:0]] || slot_bx !== want_bx) begin
                    $display("      in BX s + %0d (slot_bx s + %0d)", (r - 1) / 2 + 2,
                             slot_bx - s[5:0]);
                    for (i = 0; i < candidates; i = i + 1)
                        if (slot === item_word[i] && slot !== 40'd0)
                            $display("      slot word of candidate %0d", i);
                end
                slots  = slots + 1;
                filled = filled + (due[want_bx - s[5:0]] != 40'd0);
            end else if (r > START) begin
                check(slot_valid === 1'b0 && slot === 40'd0, "idle slot port", slot, 40'd0);
            end
        end
    endtask

    task run_case(input [8*64-1:0] case_name);
        integer i;
        begin
            name        = case_name;
            case_errors = 0;
            cases       = cases + 1;
            $display("CASE %0s", name);
            if (now % 2 == 0)
                next_cycle;
            base   = now + 1 - START;
            s      = (base / 2) % 64;
            slots  = 0;
            filled = 0;

            for (r = START; r <= STOP; r = r + 1) begin
                next_cycle;
                check_slot;

                rst        = r < START + 4;
                cand_valid = 1'b0;
                cand       = 81'd0;
                mask0      = 32'd0;
                gen0       = 64'd0;
                mask1      = 32'd0;
                gen1       = 64'd0;
                released_valid = 2'b00;
                if (release_cycle == r) begin
                    released_valid[release_stream] = 1'b1;
                    if (release_stream == 0)
                        released_id0 = release_id;
                    else
                        released_id1 = release_id;
                end
                for (i = 0; i < candidates; i = i + 1)
                    if (cand_cycle[i] == r) begin
                        if (cand_valid)
                            check(1'b0, "one candidate per cycle in the case", i, 0);
                        cand_valid   = 1'b1;
                        cand         = cand_word[i];
                        cand[66:61]  = cand_word[i][66:61] + s[5:0];
                    end
                for (i = 0; i < kills; i = i + 1)
                    if (kill_cycle[i] == r) begin
                        if (kill_stream[i] == 0) begin
                            mask0[kill_id[i][4:0]]       = 1'b1;
                            gen0[2*kill_id[i][4:0] +: 2] = kill_id[i][6:5];
                        end else begin
                            mask1[kill_id[i][4:0]]       = 1'b1;
                            gen1[2*kill_id[i][4:0] +: 2] = kill_id[i][6:5];
                        end
                    end
            end

            // A slot seen in cycle STOP - 1 or earlier is in the counters
            // at STOP.
            if (cancels >= 0) begin
                if (cancels_max < cancels)
                    cancels_max = cancels;
                check(counters[SENT*16 +: 16] === filled, "sent", counters[SENT*16 +: 16], filled);
                check(counters[EMPTY_SLOTS*16 +: 16] === slots - filled, "empty_slots",
                      counters[EMPTY_SLOTS*16 +: 16], slots - filled);
                check(counters[FILTER_CANCELS*16 +: 16] >= cancels &&
                      counters[FILTER_CANCELS*16 +: 16] <= cancels_max, "filter_cancels",
                      counters[FILTER_CANCELS*16 +: 16], cancels);
            end

            if (case_errors > 0) begin
                failed = failed + 1;
                $display("FAIL case %0s (%0d errors)", name, case_errors);
            end
        end
    endtask

    // SEGMENTS
    // Every case names its segments by small numbers, which id_of turns
    // into ids. A candidate's SL1 and SL3 numbers are the segments it uses.
    localparam A1 = 0, A2 = 1, A3 = 2, A4 = 3, A5 = 4, A6 = 5;
    localparam B1 = 8, B2 = 9, B3 = 10, B4 = 11, B5 = 12, B6 = 13;
    localparam K1 = 16, K2 = 17, K3 = 18, K4 = 19;

    // A LATE-KILLED KILLER
    // L (six hits, stamp s) enters in cycle enter_l and K (seven hits,
    // stamp s + k_stamp) in cycle enter_k. K shares L's SL3 segment
    // (shared 1) or its SL1 segment (shared 0). The kill of K's other
    // segment is raised in cycle kill, on the stream of that segment, or
    // of L's unshared segment (kind 1), or of K's segment with the next
    // generation (kind 2). With a second loser, D (six hits, stamp s)
    // enters in cycle 46 and a live J (seven hits, stamp s + 1) beats it
    // in cycle 50.
    task fast(input [8*64-1:0] case_name, input integer enter_l, input integer enter_k,
              input integer k_stamp, input integer shared, input integer kill, input integer kind,
              input integer deferred, input integer l_due, input integer k_due);
        integer l, k, j;
        begin
            new_case;
            if (deferred) begin
                candidate(46, A3, B3, 0, 6, 12'd90);
                j = candidates;
                candidate(50, K3, B3, 1, 7, 12'd200);
            end
            l = candidates;
            candidate(enter_l, A1, B1, 0, 6, 12'd120);
            k = candidates;
            if (shared)
                candidate(enter_k, K1, B1, k_stamp, 7, 12'd300);
            else
                candidate(enter_k, A1, B2, k_stamp, 7, 12'd300);
            if (kill >= 0 && kind == 0)
                late_kill(kill, shared ? 0 : 1, shared ? K1 : B2);
            if (kill >= 0 && kind == 1)
                late_kill(kill, shared ? 0 : 1, shared ? A1 : B1);
            // A segment is late-killed only after its release, so the next
            // generation is released in the cycle before its kill.
            if (kill >= 0 && kind == 2) begin
                late_kill(kill, shared ? 0 : 1, shared ? K1 : B2);
                kill_id[0][6:5] = kill_id[0][6:5] + 2'd1;
                release_cycle   = kill - 1;
                release_stream  = shared ? 0 : 1;
                release_id      = kill_id[0];
            end
            if (l_due)
                due_in(32, l);
            if (k_due)
                due_in(32 + k_stamp, k);
            if (deferred)
                due_in(33, j);
            run_case(case_name);
        end
    endtask

    task fast_cases;
        integer enter_l, shared, kill, k_stamp;
        begin
            // The case as reported: L in BX s + 24, K (stamp s + 1) in
            // BX s + 28, K's SL1 segment late-killed in phase 1 of BX s + 28
            for (trial = 0; trial < 4; trial = trial + 1) begin
                $sformat(name, "reported case, trial %0d", trial);
                fast(name, 48, 56, 1, 1, 57, 0, 0, 1, 0);
            end

            // L from BX s + 23 to s + 27, the late kill raised in K's entry
            // cycle or the next, both SL shared, K one or two BX newer
            for (enter_l = 46; enter_l <= 54; enter_l = enter_l + 2)
                for (shared = 0; shared < 2; shared = shared + 1)
                    for (kill = 56; kill <= 57; kill = kill + 1)
                        for (k_stamp = 1; k_stamp <= 2; k_stamp = k_stamp + 1) begin
                            trial = enter_l + 3 * shared + kill + k_stamp;
                            $sformat(name, "L %0d, K %0d of stamp s + %0d, SL%0d shared, kill %0d",
                                     enter_l, 56, k_stamp, shared ? 3 : 1, kill);
                            fast(name, enter_l, 56, k_stamp, shared, kill, 0, 0, 1, 0);
                        end

            // Beside a loser of the same stamp whose killer lives
            for (shared = 0; shared < 2; shared = shared + 1)
                for (kill = 56; kill <= 57; kill = kill + 1) begin
                    trial = 2 * shared + kill;
                    $sformat(name, "with a deferred loser, SL%0d shared, kill %0d", shared ? 3 : 1,
                             kill);
                    fast(name, 48, 56, 1, shared, kill, 0, 1, 1, 0);
                end

            // Controls: no kill, K refused at its entry, L's own segment
            // killed, the next generation killed, and a deferred loser alone
            trial = 1;
            fast("control, no kill", 48, 56, 1, 1, -1, 0, 0, 0, 1);
            fast("control, no kill, SL1 shared", 50, 56, 2, 0, -1, 0, 0, 0, 1);
            fast("control, K killed before its entry", 48, 56, 1, 1, 55, 0, 0, 1, 0);
            fast("control, L's unshared segment killed", 48, 56, 1, 1, 57, 1, 0, 0, 1);
            fast("control, next generation killed", 48, 56, 1, 0, 57, 2, 0, 0, 1);
            fast("control, deferred loser, no kill", 48, 56, 1, 1, -1, 0, 1, 0, 1);
        end
    endtask

    // LOSERS OF ONE STAMP
    // Two losers L1 and L2 (six hits, stamp s) enter in BX s + 23 and
    // s + 24, and their killers K1 and K2 (seven hits, stamp s + 1) in
    // BX s + 25 and s + 26. Both losers are dead at the handoff reading of
    // stamp s. The better killer leaves in BX s + 33.
    task two_losers(input [8*64-1:0] case_name, input integer shared1, input integer shared2,
                    input [11:0] chi2_l1, input [11:0] chi2_l2, input [11:0] chi2_k1,
                    input [11:0] chi2_k2);
        begin
            new_case;
            candidate(46, A1, B1, 0, 6, chi2_l1);
            candidate(48, A2, B2, 0, 6, chi2_l2);
            candidate(50, shared1 ? K1 : A1, shared1 ? B1 : B3, 1, 7, chi2_k1);
            candidate(52, shared2 ? K2 : A2, shared2 ? B2 : B4, 1, 7, chi2_k2);
            due_in(33, chi2_k2 < chi2_k1 ? 3 : 2);
            run_case(case_name);
        end
    endtask

    task shared_cases;
        integer shared1, shared2, order;
        begin
            // The case as reported, with both segments and both orders of
            // the losers and the killers. Equal killers leave the one that
            // reached the scheduler first.
            for (trial = 0; trial < 3; trial = trial + 1)
                for (shared1 = 0; shared1 < 2; shared1 = shared1 + 1)
                    for (shared2 = 0; shared2 < 2; shared2 = shared2 + 1)
                        for (order = 0; order < 3; order = order + 1) begin
                            $sformat(name, "two losers, trial %0d, SL%0d and SL%0d shared, order %0d",
                                     trial, shared1 ? 3 : 1, shared2 ? 3 : 1, order);
                            two_losers(name, shared1, shared2,
                                       order == 1 ? 12'd80 : 12'd40, order == 1 ? 12'd40 : 12'd80,
                                       order == 0 ? 12'd150 : 12'd250, order == 1 ? 12'd150
                                       : order == 2 ? 12'd250 : 12'd250);
                        end

            // Three losers of stamp s, K1 beating L1 by SL1 and L2 by SL3
            for (trial = 0; trial < 4; trial = trial + 1) begin
                new_case;
                candidate(46, A1, B1, 0, 6, 12'd60 + 20 * trial);
                candidate(48, A2, B2, 0, 6, 12'd70);
                candidate(50, A3, B3, 0, 6, 12'd130 - 20 * trial);
                candidate(52, A1, B2, 1, 7, trial[0] ? 12'd300 : 12'd100);
                candidate(54, K2, B3, 1, 7, 12'd200);
                due_in(33, trial[0] ? 4 : 3);
                $sformat(name, "three losers, one killer of two, trial %0d", trial);
                run_case(name);
            end

            // Losers that die on entry against older killers (stamp s - 1),
            // alone and beside a loser of a newer killer
            for (trial = 0; trial < 4; trial = trial + 1) begin
                new_case;
                candidate(44, A1, K1, -1, 7, trial[0] ? 12'd90 : 12'd190);
                candidate(46, A1, B1, 0, 6, 12'd50);
                candidate(48, K2, B2, -1, 7, 12'd140);
                candidate(50, A2, B2, 0, 6, 12'd60);
                due_in(31, trial[0] ? 0 : 2);
                $sformat(name, "two losers of older killers, trial %0d", trial);
                run_case(name);

                new_case;
                candidate(44, K1, B1, -1, 7, 12'd100);
                candidate(46, A1, B1, 0, 6, trial[1] ? 12'd30 : 12'd90);
                candidate(48, A2, B2, 0, 6, 12'd60);
                candidate(52, A2, K2, 1, 7, 12'd100);
                due_in(31, 0);
                due_in(33, 3);
                $sformat(name, "losers of an older and a newer killer, trial %0d", trial);
                run_case(name);
            end

            // Controls: one loser alone, and two losers whose killers are
            // late-killed before the kills are due, so both leave
            trial = 2;
            new_case;
            candidate(48, A2, B2, 0, 6, 12'd80);
            candidate(52, K2, B2, 1, 7, 12'd150);
            due_in(33, 1);
            run_case("control, one loser");

            new_case;
            candidate(46, A1, B1, 0, 6, 12'd40);
            candidate(48, A2, B2, 0, 6, 12'd80);
            candidate(50, K1, B1, 1, 7, 12'd150);
            candidate(52, K2, B2, 1, 7, 12'd250);
            late_kill(54, 0, K1);
            late_kill(55, 0, K2);
            due_in(32, 0);
            run_case("control, both killers late-killed");
        end
    endtask

    // CANDIDATES IN PHASE 1
    // The filter takes a candidate in every cycle. These cases need two in
    // one BX, which the refit never delivers.
    task dense_cases;
        integer kill;
        begin
            // Fast kill of a late-killed killer, K (stamp s + 1) in phase 1 of
            // BX s + 27 and its verdict in phase 1 of BX s + 28
            for (trial = 0; trial < 2; trial = trial + 1)
                for (kill = 55; kill <= 56; kill = kill + 1) begin
                    $sformat(name, "K in phase 1, kill %0d, trial %0d", kill, trial);
                    fast(name, 48, 55, 1, trial, kill, 0, 0, 1, 0);
                end

            // A verdict in a phase 1 cycle. L1 loses to J (stamp s + 1), and
            // K (stamp s + 2, in phase 1 of BX s + 28) beats L2 by SL1 and L3
            // by SL3, which the handoff reading of stamp s does not see yet.
            // The rule leaves stamp s empty.
            for (trial = 0; trial < 4; trial = trial + 1) begin
                new_case;
                candidate(46, A1, B1, 0, 6, 12'd60);
                candidate(48, A2, B2, 0, 6, 12'd90);
                candidate(50, A3, B3, 0, 6, 12'd30);
                candidate(52, K1, B1, 1, 7, 12'd100);
                candidate(57, A2, B3, 2, 7, 12'd100);
                due_in(33, 3);
                due_in(34, 4);
                $sformat(name, "verdict in a phase 1 cycle, trial %0d", trial);
                run_case(name);
            end

            // Losers of three stamps. D1 and D2 (stamp s - 1) lose to J
            // (stamp s - 1) before their reading in cycle 57. X (stamp
            // s + 1, cycle 55) beats P1 by SL1 and P2 by SL3,
            // and Y (stamp s + 1, cycle 56) beats Q1 by SL1 and Q2 by SL3, all
            // of stamp s and due. Q2 is the best of them.
            for (trial = 0; trial < 4; trial = trial + 1) begin
                new_case;
                candidate(44, A1, B1, -1, 6, 12'd50);
                candidate(45, A2, B2, -1, 6, 12'd50);
                candidate(46, A3, B3, 0, 6, 12'd90);
                candidate(47, A4, B4, 0, 6, 12'd80);
                candidate(48, A5, B5, 0, 6, 12'd70);
                candidate(49, A6, B6, 0, 6, 12'd20);
                candidate(50, A1, B2, -1, 7, 12'd100);
                candidate(55, A3, B4, 1, 7, trial[0] ? 12'd150 : 12'd250);
                candidate(56, A5, B6, 1, 7, 12'd200);
                due_in(31, 6);
                due_in(33, trial[0] ? 7 : 8);
                $sformat(name, "losers of three stamps, trial %0d", trial);
                run_case(name);
            end
        end
    endtask

    // THREE AND FOUR LOSERS OF ONE STAMP
    // Losers L1 to L3 (six hits, stamp s) share no segment. Killer Kn (seven
    // hits, stamp s + k_stamp) shares the SL3 segment of Ln when bit n - 1 of
    // shared is set, and its SL1 segment otherwise. The order names the six
    // candidates in consecutive BX from cycle first on. The chi-squares of
    // L1 and K1 are in the low bits. With a reprieved loser n, the other
    // segment of Kn is late-killed in cycle kill, before the handoff reading
    // of the loser's slot in cycle 59.
    integer loser_of [0:3], killer_of [0:3];

    task one_stamp(input [8*64-1:0] case_name, input [8*6-1:0] order, input integer first,
                   input integer k_stamp, input [2:0] shared, input [35:0] chi2_l,
                   input [35:0] chi2_k, input integer reprieved, input integer kill);
        integer    i, losers, killers, rank, best;
        reg [11:0] chi2;
        begin
            new_case;
            losers  = 0;
            killers = 0;
            for (i = 0; i < 6; i = i + 1)
                if (order[8*(5-i) +: 8] == "L") begin
                    loser_of[losers] = candidates;
                    candidate(first + 2 * i, A1 + losers, B1 + losers, 0, 6,
                              chi2_l[12*losers +: 12]);
                    losers = losers + 1;
                end else begin
                    killer_of[killers] = candidates;
                    chi2 = chi2_k[12*killers +: 12];
                    if (shared[killers])
                        candidate(first + 2 * i, K1 + killers, B1 + killers, k_stamp, 7, chi2);
                    else
                        candidate(first + 2 * i, A1 + killers, K1 + killers, k_stamp, 7, chi2);
                    killers = killers + 1;
                end

            // A reprieved loser must be one of the two best of its stamp, or
            // the scheduler drops it beside the other two. When it is the
            // best, the runner-up beside it is either cancelled or dropped.
            cancels = 2;
            if (reprieved >= 0) begin
                late_kill(kill, shared[reprieved] ? 0 : 1, K1 + reprieved);
                due_in(32, loser_of[reprieved]);
                rank = 0;
                for (i = 0; i < 3; i = i + 1)
                    if (chi2_l[12*i +: 12] < chi2_l[12*reprieved +: 12])
                        rank = rank + 1;
                cancels     = rank == 0 ? 0 : 1;
                cancels_max = 1;
            end

            // Best live killer
            best = -1;
            for (i = 0; i < 3; i = i + 1)
                if (!(i == reprieved && kill <= 58 + 2 * k_stamp) &&
                    (best < 0 || chi2_k[12*i +: 12] < chi2_k[12*best +: 12]))
                    best = i;
            due_in(32 + k_stamp, killer_of[best]);
            run_case(case_name);
        end
    endtask

    // Four losers L1 to L4 of stamp s in BX s + 23 to s + 26 or s + 23 to
    // s + 27, beaten by killers of stamps s - 1 and s + 1 of which at least
    // one beats two of them. The better killer of each stamp leaves.
    task four_losers(input [8*64-1:0] case_name, input integer variant, input [47:0] chi2_l,
                     input [11:0] chi2_1, input [11:0] chi2_2);
        begin
            new_case;
            if (variant == 0)
                candidate(44, A1, K1, -1, 7, 12'd100);
            if (variant == 2)
                candidate(44, A1, B2, -1, 7, 12'd100);
            candidate(46, A1, B1, 0, 6, chi2_l[11:0]);
            if (variant == 1)
                candidate(48, A1, B2, -1, 7, 12'd100);
            candidate(variant == 1 ? 50 : 48, A2, B2, 0, 6, chi2_l[23:12]);
            candidate(variant == 1 ? 52 : 50, A3, B3, 0, 6, chi2_l[35:24]);
            candidate(variant == 1 ? 54 : 52, A4, B4, 0, 6, chi2_l[47:36]);
            if (variant == 0)
                candidate(54, A2, B3, 1, 7, chi2_1);
            if (variant == 1)
                candidate(56, A3, B4, 1, 7, chi2_1);
            if (variant == 2)
                candidate(54, A3, K2, 1, 7, chi2_1);
            if (variant != 1)
                candidate(56, K3, B4, 1, 7, chi2_2);
            due_in(31, variant == 1 ? 1 : 0);
            due_in(33, variant == 1 || chi2_1 < chi2_2 ? 5 : 6);
            cancels = 2;
            run_case(case_name);
        end
    endtask

    task stamp_cases;
        integer    order, killed;
        reg [47:0] orders [0:4];
        reg [2:0]  shared;
        reg [35:0] chi2_l, chi2_k;
        begin
            // Newer killers, L1 first and K3 last in BX s + 23 to s + 28
            orders[0] = "LLLKKK";
            orders[1] = "LKLKLK";
            orders[2] = "LLKLKK";
            orders[3] = "LLKKLK";
            for (order = 0; order < 4; order = order + 1)
                for (trial = 0; trial < 4; trial = trial + 1) begin
                    shared = trial == 0 ? 3'b000 : trial == 1 ? 3'b111
                           : trial == 2 ? 3'b010 : 3'b101;
                    chi2_l = trial == 0 ? {12'd100, 12'd70, 12'd40}
                           : trial == 1 ? {12'd40, 12'd70, 12'd100}
                           : trial == 2 ? {12'd40, 12'd100, 12'd70} : {12'd70, 12'd100, 12'd40};
                    chi2_k = trial == 0 ? {12'd200, 12'd250, 12'd150}
                           : trial == 1 ? {12'd200, 12'd150, 12'd250}
                           : trial == 2 ? {12'd150, 12'd250, 12'd200} : {12'd250, 12'd200, 12'd150};
                    $sformat(name, "newer killers %0s, trial %0d", orders[order], trial);
                    one_stamp(name, orders[order], 46, 1, shared, chi2_l, chi2_k, -1, -1);
                end

            // Older killers, K1 first and L3 last in BX s + 22 to s + 27
            orders[0] = "KLKLKL";
            orders[1] = "KKLLKL";
            orders[2] = "KKKLLL";
            orders[3] = "KLKKLL";
            orders[4] = "KLLKKL";
            for (order = 0; order < 5; order = order + 1)
                for (trial = 0; trial < 4; trial = trial + 1) begin
                    shared = trial == 0 ? 3'b111 : trial == 1 ? 3'b000
                           : trial == 2 ? 3'b101 : 3'b010;
                    chi2_l = trial == 0 ? {12'd40, 12'd70, 12'd100}
                           : trial == 1 ? {12'd100, 12'd70, 12'd40}
                           : trial == 2 ? {12'd70, 12'd40, 12'd100} : {12'd40, 12'd100, 12'd70};
                    chi2_k = trial == 0 ? {12'd250, 12'd150, 12'd200}
                           : trial == 1 ? {12'd150, 12'd200, 12'd250}
                           : trial == 2 ? {12'd200, 12'd250, 12'd150} : {12'd250, 12'd200, 12'd150};
                    $sformat(name, "older killers %0s, trial %0d", orders[order], trial);
                    one_stamp(name, orders[order], 44, -1, shared, chi2_l, chi2_k, -1, -1);
                end

            // One of three losers reprieved, as the best of its stamp (order
            // 0) or the second beside a better one that dies. The late kill
            // comes after the last entry and before the handoff reading of
            // the killer's own slot.
            for (order = 0; order < 2; order = order + 1)
                for (killed = 0; killed < 3; killed = killed + 1) begin
                    trial  = killed + order;
                    chi2_l = ({12'd90, 12'd60, 12'd30} << (12 * killed)) |
                             ({12'd90, 12'd60, 12'd30} >> (12 * (3 - killed)));
                    if (order)
                        chi2_l = ({12'd90, 12'd30, 12'd60} << (12 * killed)) |
                                 ({12'd90, 12'd30, 12'd60} >> (12 * (3 - killed)));
                    $sformat(name, "newer killers LLLKKK, L%0d reprieved, %0s", killed + 1,
                             order ? "second" : "best");
                    one_stamp(name, "LLLKKK", 46, 1, 3'b010, chi2_l, {12'd150, 12'd200, 12'd250},
                              killed, 57);
                    $sformat(name, "newer killers LKLKLK, L%0d reprieved, %0s", killed + 1,
                             order ? "second" : "best");
                    one_stamp(name, "LKLKLK", 46, 1, 3'b101, chi2_l, {12'd250, 12'd150, 12'd200},
                              killed, 57);
                    $sformat(name, "older killers KLKLKL, L%0d reprieved, %0s", killed + 1,
                             order ? "second" : "best");
                    one_stamp(name, "KLKLKL", 44, -1, 3'b011, chi2_l, {12'd150, 12'd200, 12'd250},
                              killed, 56);
                    $sformat(name, "older killers KKKLLL, L%0d reprieved, %0s", killed + 1,
                             order ? "second" : "best");
                    one_stamp(name, "KKKLLL", 44, -1, 3'b100, chi2_l, {12'd200, 12'd250, 12'd150},
                              killed, 56);
                end

            // Four losers, each of them the best in one trial
            for (order = 0; order < 3; order = order + 1)
                for (trial = 0; trial < 4; trial = trial + 1) begin
                    $sformat(name, "four losers, variant %0d, trial %0d", order, trial);
                    four_losers(name, order, {12'd120, 12'd90, 12'd60, 12'd30, 12'd120, 12'd90,
                                12'd60} >> (12 * trial), trial[0] ? 12'd250 : 12'd150, 12'd200);
                end

            // Control: killers that share no segment leave every candidate
            // in its duel, so the best loser and the best killer leave.
            trial = 1;
            new_case;
            candidate(46, A1, B1, 0, 6, 12'd70);
            candidate(48, A2, B2, 0, 6, 12'd40);
            candidate(50, A3, B3, 0, 6, 12'd100);
            candidate(52, K1, B4, 1, 7, 12'd200);
            candidate(54, A4, K2, 1, 7, 12'd150);
            candidate(56, K3, K4, 1, 7, 12'd250);
            due_in(32, 1);
            due_in(33, 4);
            cancels = 0;
            run_case("control, killers apart");
        end
    endtask

    // BETTER SHARERS AND LATE KILLS
    // L (six hits, stamp s) shares its SL1 segment with K1 (seven hits,
    // stamp s - 1) and its SL3 segment with K2 (seven hits, stamp s + 1), or
    // the other way round when mirrored. In cycle 54 (phase 0 of BX s + 27)
    // the other segment of K1 is late-killed when bit 0 of killed is set,
    // and that of K2 when bit 1 is set. L leaves only when both are.
    task two_sharers(input [8*64-1:0] case_name, input integer enter_l, input integer enter_1,
                     input integer enter_2, input integer mirror, input [1:0] killed);
        begin
            new_case;
            candidate(enter_l, A1, B1, 0, 6, 12'd60);
            if (mirror) begin
                candidate(enter_1, K1, B1, -1, 7, 12'd150);
                candidate(enter_2, A1, K2, 1, 7, 12'd250);
            end else begin
                candidate(enter_1, A1, K1, -1, 7, 12'd150);
                candidate(enter_2, K2, B1, 1, 7, 12'd250);
            end
            if (killed[0])
                late_kill(54, mirror ? 0 : 1, K1);
            if (killed[1])
                late_kill(54, mirror ? 1 : 0, K2);
            if (killed == 2'b11)
                due_in(32, 0);
            if (!killed[0])
                due_in(31, 1);
            if (!killed[1])
                due_in(33, 2);
            cancels = killed != 2'b11;
            run_case(case_name);
        end
    endtask

    // L (six hits, stamp s) shares its SL1 segment, or its SL3 segment when
    // mirrored, with K1 (seven hits, stamp s - 1) and K3 (seven hits, stamp
    // s + 1), which share it with each other and duel. Bits 0 and 1 of
    // killed late-kill the other segment of K1 and of K3 in cycle 54, before
    // every handoff reading. Each candidate leaves only when every better
    // sharer is late-killed and it is not. A late-killed loser of the duel
    // can be cancelled by the table or as a loser, so it may add to
    // filter_cancels.
    task one_segment(input [8*64-1:0] case_name, input integer k1_first, input integer mirror,
                     input integer k3_better, input [1:0] killed);
        integer k1_dead, k3_dead;
        begin
            new_case;
            candidate(46, A1, B1, 0, 6, 12'd60);
            if (mirror) begin
                candidate(k1_first ? 44 : 48, K1, B1, -1, 7, 12'd150);
                candidate(50, K2, B1, 1, 7, k3_better ? 12'd100 : 12'd200);
            end else begin
                candidate(k1_first ? 44 : 48, A1, K1, -1, 7, 12'd150);
                candidate(50, A1, K2, 1, 7, k3_better ? 12'd100 : 12'd200);
            end
            if (killed[0])
                late_kill(54, mirror ? 0 : 1, K1);
            if (killed[1])
                late_kill(54, mirror ? 0 : 1, K2);
            k1_dead = !killed[0] && k3_better && !killed[1];
            k3_dead = !killed[1] && !k3_better && !killed[0];
            if (killed == 2'b11)
                due_in(32, 0);
            if (!killed[0] && !k1_dead)
                due_in(31, 1);
            if (!killed[1] && !k3_dead)
                due_in(33, 2);
            cancels     = (killed != 2'b11) + k1_dead + k3_dead;
            cancels_max = cancels + (killed[0] && k3_better) + (killed[1] && !k3_better);
            run_case(case_name);
        end
    endtask

    // K (seven hits, stamp s + k_stamp) beats L (six hits, stamp s) through
    // L's SL3 segment (shared 1) or its SL1 segment, and K's other segment
    // is late-killed in cycle kill. The handoff reading of L's slot in cycle
    // 59 (phase 1 of BX s + 29) and that of K's in cycle 59 + 2 * k_stamp see
    // the kills raised in the cycles before them.
    task one_sharer(input [8*64-1:0] case_name, input integer enter_l, input integer enter_k,
                    input integer k_stamp, input integer shared, input integer kill);
        begin
            new_case;
            candidate(enter_l, A1, B1, 0, 6, 12'd80);
            if (shared)
                candidate(enter_k, K1, B1, k_stamp, 7, 12'd200);
            else
                candidate(enter_k, A1, K1, k_stamp, 7, 12'd200);
            late_kill(kill, shared ? 0 : 1, K1);
            if (kill <= 58)
                due_in(32, 0);
            if (kill > 58 + 2 * k_stamp)
                due_in(32 + k_stamp, 1);
            cancels = kill > 58;
            run_case(case_name);
        end
    endtask

    task sharer_cases;
        integer order, mirror, killed, k_stamp, shared, kill, enter_l;
        integer enter [0:14];
        begin
            // Entry cycles of L, K1 and K2 for five orders
            enter[0]  = 50; enter[1]  = 44; enter[2]  = 48;
            enter[3]  = 46; enter[4]  = 48; enter[5]  = 50;
            enter[6]  = 46; enter[7]  = 44; enter[8]  = 50;
            enter[9]  = 46; enter[10] = 50; enter[11] = 48;
            enter[12] = 50; enter[13] = 52; enter[14] = 48;
            for (order = 0; order < 5; order = order + 1)
                for (mirror = 0; mirror < 2; mirror = mirror + 1)
                    for (killed = 0; killed < 4; killed = killed + 1) begin
                        trial = order + 2 * mirror + 3 * killed;
                        $sformat(name, "two sharers, order %0d, K1 by SL%0d, %0s late-killed",
                                 order + 1, mirror ? 3 : 1, killed == 0 ? "none"
                                 : killed == 1 ? "K1" : killed == 2 ? "K2" : "both");
                        two_sharers(name, enter[3*order], enter[3*order+1], enter[3*order+2],
                                    mirror, killed);
                    end

            // Two better sharers of one segment
            for (order = 0; order < 2; order = order + 1)
                for (mirror = 0; mirror < 2; mirror = mirror + 1)
                    for (shared = 0; shared < 2; shared = shared + 1)
                        for (killed = 0; killed < 4; killed = killed + 1) begin
                            trial = order + 2 * mirror + shared + 3 * killed;
                            $sformat(name,
                                     "one segment, %0s first, SL%0d, K%0d better, %0s late-killed",
                                     order ? "K1" : "L", mirror ? 3 : 1, shared ? 3 : 1,
                                     killed == 0 ? "none" : killed == 1 ? "K1" : killed == 2 ? "K3"
                                     : "both");
                            one_segment(name, order, mirror, shared, killed);
                        end

            // One sharer, L first (L 48, K 52) or K first (K 50, L 52), K's
            // other segment killed before or after L's reading
            for (order = 0; order < 2; order = order + 1)
                for (k_stamp = -1; k_stamp <= 2; k_stamp = k_stamp + 1)
                    for (shared = 0; shared < 2; shared = shared + 1)
                        for (kill = 56; kill <= 62; kill = kill + 1)
                            if (k_stamp != 0 && kill != 57 && kill != 61) begin
                                trial = order + k_stamp + 2 * shared + kill;
                                $sformat(name,
                                         "one sharer, %0s first, K of s %0s %0d, SL%0d, kill %0d",
                                         order ? "K" : "L", k_stamp < 0 ? "-" : "+",
                                         k_stamp < 0 ? -k_stamp : k_stamp, shared ? 3 : 1, kill);
                                one_sharer(name, order ? 52 : 48, order ? 50 : 52, k_stamp, shared,
                                           kill);
                            end

            // K's other segment killed between K's entry and L's, while K
            // still duels in the history
            for (k_stamp = -1; k_stamp <= 2; k_stamp = k_stamp + 1)
                for (shared = 0; shared < 2; shared = shared + 1)
                    if (k_stamp != 0) begin
                        trial = k_stamp + 2 * shared;
                        enter_l = k_stamp < 0 ? 46 : 46 + 2 * k_stamp;
                        $sformat(name, "one sharer, killed before L, K of s %0s %0d, SL%0d",
                                 k_stamp < 0 ? "-" : "+", k_stamp < 0 ? -k_stamp : k_stamp,
                                 shared ? 3 : 1);
                        one_sharer(name, enter_l + 4, enter_l, k_stamp, shared, enter_l + 2);
                    end

            // Controls: the shared segment itself late-killed, which cancels
            // L and K alike. L's item may be cancelled by the table or by a
            // kill from the filter, whichever comes first.
            for (order = 0; order < 2; order = order + 1)
                for (shared = 0; shared < 2; shared = shared + 1) begin
                    trial = 5 + order + 2 * shared;
                    new_case;
                    candidate(order ? 52 : 48, A1, B1, 0, 6, 12'd80);
                    if (shared)
                        candidate(order ? 50 : 52, K1, B1, 1, 7, 12'd200);
                    else
                        candidate(order ? 50 : 52, A1, K1, 1, 7, 12'd200);
                    late_kill(56, shared, shared ? B1 : A1);
                    cancels     = 0;
                    cancels_max = 1;
                    $sformat(name, "control, %0s first, shared SL%0d segment killed",
                             order ? "K" : "L", shared ? 3 : 1);
                    run_case(name);
                end

            // L beaten in phase 0 of BX s + 29 by K (stamp s + 1 or s + 2,
            // cycle 56) whose other segment is killed in the next cycles
            for (enter_l = 46; enter_l <= 54; enter_l = enter_l + 4)
                for (k_stamp = 1; k_stamp <= 2; k_stamp = k_stamp + 1)
                    for (shared = 0; shared < 2; shared = shared + 1)
                        for (kill = 57; kill <= 59; kill = kill + 1) begin
                            trial = enter_l + k_stamp + 2 * shared + kill;
                            $sformat(name, "beaten at s + 29, L %0d, K of s + %0d, SL%0d, kill %0d",
                                     enter_l, k_stamp, shared ? 3 : 1, kill);
                            one_sharer(name, enter_l, 56, k_stamp, shared, kill);
                        end
        end
    endtask

    // EXPECTED FATES
    // Every case gives each candidate its fate by the one-at-a-time rule,
    // and the slot of each stamp expects the best live candidate of it.
    localparam LIVE = 0, DEAD = 1, KILLED = 2;

    integer fate [0:GEOMETRIES-1];

    function integer stamp_of(input integer n);
        stamp_of = $signed(cand_word[n][66:61]);
    endfunction

    // Candidate m is ahead of candidate n in their slot.
    function ahead(input integer m, input integer n);
        ahead = cand_word[m][60:58] > cand_word[n][60:58] ||
                cand_word[m][60:58] == cand_word[n][60:58] &&
                (cand_word[m][57:46] < cand_word[n][57:46] ||
                 cand_word[m][57:46] == cand_word[n][57:46] && cand_cycle[m] < cand_cycle[n]);
    endfunction

    // First cycle in which a late kill of either segment of candidate n is raised
    function integer first_kill(input integer n);
        integer i;
        begin
            first_kill = STOP + 1;
            for (i = 0; i < kills; i = i + 1)
                if (kill_id[i] == (kill_stream[i] ? cand_word[n][80:74] : cand_word[n][73:67]) &&
                    kill_cycle[i] < first_kill)
                    first_kill = kill_cycle[i];
        end
    endfunction

    // filter_cancels is checked only where the rule fixes it, which is when
    // every dead candidate is held at its handoff with nothing live beside
    // it. A late-killed candidate held at its handoff can be cancelled by the
    // table or as a loser, so it leaves the count open. An item reaches the
    // scheduler 5 cycles after its entry, and a kill raised up to 3 cycles
    // after the entry has it dropped at the input, one cycle to spare.
    task settle;
        integer i, j, best, beside, fixed, dead;
        begin
            fixed = 1;
            dead  = 0;
            for (i = 0; i < candidates; i = i + 1) begin
                if (fate[i] !== LIVE && fate[i] !== DEAD && fate[i] !== KILLED)
                    check(1'b0, "fate of every candidate set", i, 0);
                best   = fate[i] == LIVE;
                beside = 0;
                for (j = 0; j < candidates; j = j + 1)
                    if (j != i && stamp_of(j) == stamp_of(i)) begin
                        beside = beside + 1;
                        if (fate[i] == LIVE && fate[j] == LIVE && ahead(j, i))
                            best = 0;
                        if (fate[i] == LIVE && fate[j] == DEAD)
                            fixed = 0;
                    end
                if (best)
                    due_in(32 + stamp_of(i), i);
                if (beside > 1 || fate[i] == KILLED && first_kill(i) > cand_cycle[i] + 3)
                    fixed = 0;
                dead = dead + (fate[i] == DEAD);
            end
            cancels = fixed ? dead : -1;
            for (i = 0; i < GEOMETRIES; i = i + 1)
                fate[i] = -1;
        end
    endtask

    // Late-killed sharers in a case name
    function [8*12-1:0] kill_list(input [2:0] killed);
        case (killed)
            3'b000:  kill_list = "none";
            3'b001:  kill_list = "K1";
            3'b010:  kill_list = "K2";
            3'b011:  kill_list = "K1 K2";
            3'b100:  kill_list = "K3";
            3'b101:  kill_list = "K1 K3";
            3'b110:  kill_list = "K2 K3";
            default: kill_list = "K1 K2 K3";
        endcase
    endfunction

    // LATE-KILLED SHARERS OF ONE SEGMENT
    // L (six hits, stamp s) shares its SL1 segment, or its SL3 segment when
    // mirrored, with two or three seven-hit sharers. The other segment of Kn
    // is late-killed in cycle 54 when bit n - 1 of killed is set. On a
    // segment that all of them share, only the best candidate that is not
    // late-killed stays valid, so L lives only when every Kn is killed.
    task one_segment_killed(input [8*64-1:0] case_name, input integer order, input integer mirror,
                            input [35:0] chi2_k, input [2:0] killed);
        integer n, sharers, best;
        integer enter [0:3], stamp [0:3];
        begin
            new_case;

            // Entry cycles and stamps of L, K1, K2 and K3
            enter[0] = 46; stamp[0] = 0;
            case (order)
                0: begin
                    enter[1] = 44; stamp[1] = -1;
                    enter[2] = 50; stamp[2] = 1;
                end
                1: begin
                    enter[1] = 48; stamp[1] = 0;
                    enter[2] = 50; stamp[2] = 1;
                end
                2: begin
                    enter[1] = 44; stamp[1] = -1;
                    enter[2] = 48; stamp[2] = 0;
                    enter[3] = 50; stamp[3] = 1;
                end
                default: begin
                    enter[1] = 48; stamp[1] = -1;
                    enter[2] = 50; stamp[2] = 1;
                    enter[3] = 52; stamp[3] = 1;
                end
            endcase
            sharers = order < 2 ? 2 : 3;

            candidate(enter[0], A1, B1, stamp[0], 6, 12'd60);
            best = -1;
            for (n = 0; n < sharers; n = n + 1) begin
                if (mirror)
                    candidate(enter[n+1], K1 + n, B1, stamp[n+1], 7, chi2_k[12*n +: 12]);
                else
                    candidate(enter[n+1], A1, K1 + n, stamp[n+1], 7, chi2_k[12*n +: 12]);
                if (killed[n])
                    late_kill(54, mirror ? 0 : 1, K1 + n);
                else if (best < 0 || chi2_k[12*n +: 12] < chi2_k[12*best +: 12])
                    best = n;
            end

            fate[0] = best < 0 ? LIVE : DEAD;
            for (n = 0; n < sharers; n = n + 1)
                fate[n+1] = killed[n] ? KILLED : n == best ? LIVE : DEAD;
            settle;
            run_case(case_name);
        end
    endtask

    // A BETTER SHARER THAT DIED
    // K2 (stamp s - 1) beats L (six hits, stamp s) through segment b, or
    // through segment a when mirrored. Kx (stamp s + 1) shares L's other
    // segment and dies to K0 (stamp s - 1), whose chi2 is lower. Bit 0 of
    // killed late-kills K2's other segment d and bit 1 K0's other segment x
    // in cycle 54.
    task dead_sharer(input [8*64-1:0] case_name, input integer mirror, input [1:0] killed,
                     input [11:0] chi2_k2);
        begin
            new_case;
            if (mirror) begin
                candidate(44, A1, B2, -1, 7, chi2_k2);       // K2, d on SL3
                candidate(46, A1, B1, 0, 6, 12'd60);         // L
                candidate(48, A2, B3, -1, 7, 12'd200);       // K0, x on SL3
                candidate(50, A2, B1, 1, 7, 12'd300);        // Kx
            end else begin
                candidate(44, A2, B1, -1, 7, chi2_k2);
                candidate(46, A1, B1, 0, 6, 12'd60);
                candidate(48, A3, B2, -1, 7, 12'd200);
                candidate(50, A1, B2, 1, 7, 12'd300);
            end
            if (killed[0])
                late_kill(54, mirror, mirror ? B2 : A2);
            if (killed[1])
                late_kill(54, mirror, mirror ? B3 : A3);

            // Kx dies to K0 unless K0 is killed, and it then beats L. L lives
            // when K2 is killed and Kx has died.
            fate[0] = killed[0] ? KILLED : LIVE;
            fate[1] = killed == 2'b01 ? LIVE : DEAD;
            fate[2] = killed[1] ? KILLED : LIVE;
            fate[3] = killed[1] ? LIVE : DEAD;
            settle;
            run_case(case_name);
        end
    endtask

    // A LIVE CANDIDATE BESIDE TWO LOSERS OF ITS STAMP
    // L1 and L2 (six hits, stamp s) lose to K1 and K2 (seven hits), Kn sharing
    // the SL3 segment of Ln when bit n - 1 of shared is set and its SL1
    // segment otherwise. C (six hits, stamp s) shares nothing and has the
    // highest chi2 of its stamp. Nothing is late-killed.
    task live_beside_losers(input [8*64-1:0] case_name, input integer order, input [1:0] shared,
                            input [11:0] chi2_l1, input [11:0] chi2_l2, input [11:0] chi2_c,
                            input [11:0] chi2_k1, input [11:0] chi2_k2);
        integer    n, killer_stamp;
        integer    enter [0:4];
        reg [11:0] chi2;
        begin
            new_case;

            // Entry cycles of L1, L2, K1, K2 and C, and the stamp of K1 and K2
            case (order)
                0: begin
                    enter[0] = 46; enter[1] = 50; enter[2] = 44; enter[3] = 48; enter[4] = 52;
                    killer_stamp = -1;
                end
                1: begin
                    enter[0] = 46; enter[1] = 48; enter[2] = 50; enter[3] = 52; enter[4] = 54;
                    killer_stamp = 1;
                end
                2: begin
                    enter[0] = 48; enter[1] = 50; enter[2] = 52; enter[3] = 54; enter[4] = 46;
                    killer_stamp = 1;
                end
                default: begin
                    enter[0] = 50; enter[1] = 54; enter[2] = 48; enter[3] = 52; enter[4] = 46;
                    killer_stamp = -1;
                end
            endcase

            candidate(enter[0], A1, B1, 0, 6, chi2_l1);
            candidate(enter[1], A2, B2, 0, 6, chi2_l2);
            for (n = 0; n < 2; n = n + 1) begin
                chi2 = n ? chi2_k2 : chi2_k1;
                if (shared[n])
                    candidate(enter[n+2], K1 + n, B1 + n, killer_stamp, 7, chi2);
                else
                    candidate(enter[n+2], A1 + n, K1 + n, killer_stamp, 7, chi2);
            end
            candidate(enter[4], A3, B3, 0, 6, chi2_c);

            fate[0] = DEAD;
            fate[1] = DEAD;
            fate[2] = LIVE;
            fate[3] = LIVE;
            fate[4] = LIVE;
            settle;
            run_case(case_name);
        end
    endtask

    // A WORSE SHARER OF A REPRIEVED LOSER
    // K1 (seven hits, stamp s - 1 ahead of L, or stamp s after it) beats L
    // (six hits, stamp s) through segment a, or segment b when mirrored. M
    // (six hits, higher chi2 than L, stamp s + m_stamp) shares L's other
    // segment and enters in BX s + 25. The other segment of K1 is
    // late-killed in cycle 54 when kill is set.
    task worse_sharer(input [8*64-1:0] case_name, input integer k1_first, input integer m_stamp,
                      input integer mirror, input integer kill, input [11:0] chi2_l,
                      input [11:0] chi2_m);
        begin
            new_case;
            candidate(46, A1, B1, 0, 6, chi2_l);
            if (mirror) begin
                candidate(k1_first ? 44 : 48, K1, B1, k1_first ? -1 : 0, 7, 12'd150);
                candidate(50, A1, B2, m_stamp, 6, chi2_m);
            end else begin
                candidate(k1_first ? 44 : 48, A1, K1, k1_first ? -1 : 0, 7, 12'd150);
                candidate(50, A2, B1, m_stamp, 6, chi2_m);
            end
            if (kill)
                late_kill(54, mirror ? 0 : 1, K1);

            fate[0] = kill ? LIVE : DEAD;
            fate[1] = kill ? KILLED : LIVE;
            fate[2] = kill ? DEAD : LIVE;
            settle;
            run_case(case_name);
        end
    endtask

    // CHAINS OF THREE
    // K (seven hits, stamp s - 1) beats L1 (six hits, stamp s) through
    // segment a, or b when mirrored. L2 (stamp s + 1) shares L1's other
    // segment and L3 (stamp s + 2) shares L2's other segment, each worse
    // than the one before. K's other segment is late-killed in cycle kill,
    // which counts for a candidate when raised before its handoff reading in
    // cycle 59 + 2 * stamp. Without K, L1 lives, L2 dies and L3 lives.
    task newer_chain(input [8*64-1:0] case_name, input integer mirror, input integer kill);
        begin
            new_case;
            if (mirror) begin
                candidate(44, K1, B1, -1, 7, 12'd150);
                candidate(46, A1, B1, 0, 6, 12'd100);
                candidate(48, A1, B2, 1, 6, 12'd1000);
                candidate(50, A2, B2, 2, 6, 12'd2000);
            end else begin
                candidate(44, A1, K1, -1, 7, 12'd150);
                candidate(46, A1, B1, 0, 6, 12'd100);
                candidate(48, A2, B1, 1, 6, 12'd1000);
                candidate(50, A2, B2, 2, 6, 12'd2000);
            end
            if (kill >= 0)
                late_kill(kill, mirror ? 0 : 1, K1);

            // A kill from cycle 57 on is too late for K's own reading.
            fate[0] = kill < 0 || kill >= 57 ? LIVE : KILLED;
            fate[1] = kill < 0 ? DEAD : LIVE;
            fate[2] = kill < 0 ? LIVE : DEAD;
            fate[3] = kill < 0 ? DEAD : LIVE;
            settle;
            run_case(case_name);
        end
    endtask

    // O (six hits, stamp s - 2) shares segment b of L (six hits, stamp s),
    // or segment a when mirrored, and has a higher chi2. K (seven hits,
    // stamp s - 1) beats L through L's other segment. P (six hits, stamp
    // s + 1) shares O's other segment and has a higher chi2 than O. K's other
    // segment is late-killed in cycle kill. Without K, L takes O's segment
    // and P lives.
    task older_chain(input [8*64-1:0] case_name, input integer mirror, input integer kill);
        begin
            new_case;
            if (mirror) begin
                candidate(44, A1, B2, -2, 6, 12'd2000);
                candidate(46, K1, B1, -1, 7, 12'd150);
            end else begin
                candidate(44, A2, B1, -2, 6, 12'd2000);
                candidate(46, A1, K1, -1, 7, 12'd150);
            end
            candidate(48, A1, B1, 0, 6, 12'd100);
            candidate(50, A2, B2, 1, 6, 12'd2500);
            if (kill >= 0)
                late_kill(kill, mirror ? 0 : 1, K1);

            // The readings of O and K are in cycles 55 and 57.
            fate[0] = kill >= 0 && kill < 55 ? DEAD : LIVE;
            fate[1] = kill >= 0 && kill < 57 ? KILLED : LIVE;
            fate[2] = kill < 0 ? DEAD : LIVE;
            fate[3] = kill < 0 ? DEAD : LIVE;
            settle;
            run_case(case_name);
        end
    endtask

    task chain_cases;
        integer       order, mirror, better, killed, kill, shared, first, m_stamp, point, t;
        integer       kill_at [0:4];
        reg [35:0]    chi2_k;
        reg [8*8-1:0] kill_name;
        begin
            // Two sharers of one segment, K1 first (stamp s - 1) or L first
            // (K1 of stamp s), K2 (stamp s + 1) better or worse than K1
            for (order = 0; order < 2; order = order + 1)
                for (mirror = 0; mirror < 2; mirror = mirror + 1)
                    for (better = 0; better < 2; better = better + 1)
                        for (killed = 0; killed < 4; killed = killed + 1)
                            for (t = 0; t < 2; t = t + 1) begin
                                trial  = t + 2 * killed + 8 * better + 3 * mirror + order;
                                chi2_k = {12'd0, better ? 12'd100 : 12'd250, 12'd150};
                                $sformat(name, "2 sharers of SL%0d, %0s first, K2 %0s, kill %0s, trial %0d",
                                         mirror ? 3 : 1, order ? "L" : "K1", better ? "better" : "worse",
                                         kill_list(killed), trial);
                                one_segment_killed(name, order, mirror, chi2_k, killed);
                            end

            // Three sharers of one segment, each the best in turn
            for (order = 2; order < 4; order = order + 1)
                for (mirror = 0; mirror < 2; mirror = mirror + 1)
                    for (better = 0; better < 3; better = better + 1)
                        for (killed = 0; killed < 8; killed = killed + 1) begin
                            trial  = killed + 8 * better + 5 * mirror + order;
                            chi2_k = better == 0 ? {12'd250, 12'd200, 12'd150}
                                   : better == 1 ? {12'd200, 12'd150, 12'd250}
                                   : {12'd150, 12'd250, 12'd200};
                            $sformat(name, "3 sharers of SL%0d, %0s first, K%0d best, kill %0s, trial %0d",
                                     mirror ? 3 : 1, order == 3 ? "L" : "K1", better + 1,
                                     kill_list(killed), trial);
                            one_segment_killed(name, order, mirror, chi2_k, killed);
                        end

            // A better sharer that died at its own verdict, with K2 or K0
            // the better of the two when both live
            for (mirror = 0; mirror < 2; mirror = mirror + 1)
                for (killed = 0; killed < 4; killed = killed + 1)
                    for (better = 0; better < 2; better = better + 1)
                        for (t = 0; t < 2; t = t + 1) begin
                            trial = t + 2 * better + 4 * killed + mirror;
                            $sformat(name, "died sharer, L beaten on SL%0d, %0s best, kill %0s, trial %0d",
                                     mirror ? 1 : 3, better ? "K0" : "K2",
                                     killed == 0 ? "none" : killed == 1 ? "d" : killed == 2 ? "x"
                                     : "d x", trial);
                            dead_sharer(name, mirror, killed, better ? 12'd250 : 12'd150);
                        end

            // One live candidate beside two losers of its stamp
            for (order = 0; order < 4; order = order + 1)
                for (shared = 0; shared < 4; shared = shared + 1)
                    for (t = 0; t < 2; t = t + 1) begin
                        trial = t + 2 * shared + order;
                        $sformat(name, "live beside 2 losers, %0s, SL%0d SL%0d, trial %0d",
                                 order == 0 ? "older killers" : order == 1 ? "newer killers"
                                 : order == 2 ? "C first, newer killers" : "C first, older killers",
                                 shared[0] ? 3 : 1, shared[1] ? 3 : 1, trial);
                        live_beside_losers(name, order, shared, 12'd100 + 40 * t, 12'd180 - 50 * t,
                                           12'd2000 + 50 * shared[0], 12'd150 + 100 * t,
                                           12'd250 - 100 * t);
                    end

            // A worse sharer after a reprieved loser, with M of stamp s + 1,
            // s or s - 1
            for (first = 0; first < 2; first = first + 1)
                for (m_stamp = -1; m_stamp <= 1; m_stamp = m_stamp + 1)
                    for (mirror = 0; mirror < 2; mirror = mirror + 1)
                        for (kill = 0; kill < 2; kill = kill + 1)
                            for (t = 0; t < 2; t = t + 1) begin
                                trial = t + 2 * kill + 4 * mirror + m_stamp + first;
                                $sformat(name, "worse sharer, %0s first, M of s%0s, SL%0d, %0s, trial %0d",
                                         first ? "K1" : "L", m_stamp < 0 ? "-1" : m_stamp > 0 ? "+1" : "",
                                         mirror ? 3 : 1, kill ? "K1 killed" : "no kill", trial);
                                worse_sharer(name, first, m_stamp, mirror, kill, 12'd100 + 100 * t,
                                             12'd2000 + 100 * t);
                            end

            // Chains of three, the kill raised early, between the readings
            // of stamps s - 2 and s - 1, in the last cycle that counts for
            // stamp s, or not at all
            kill_at[0] = -1; kill_at[1] = 46; kill_at[2] = 50; kill_at[3] = 56; kill_at[4] = 58;
            for (point = 0; point < 5; point = point + 1)
                for (mirror = 0; mirror < 2; mirror = mirror + 1)
                    for (t = 0; t < 2; t = t + 1) begin
                        trial = t + 2 * mirror + point;
                        kill  = kill_at[point];
                        if (kill < 0)
                            kill_name = "no kill";
                        else
                            $sformat(kill_name, "kill %0d", kill);
                        $sformat(name, "chain through newer losers, SL%0d, %0s, trial %0d",
                                 mirror ? 3 : 1, kill_name, trial);
                        newer_chain(name, mirror, kill);
                        $sformat(name, "chain through an older sharer, SL%0d, %0s, trial %0d",
                                 mirror ? 3 : 1, kill_name, trial);
                        older_chain(name, mirror, kill);
                    end
        end
    endtask

    // CASES
    integer n;

    initial begin
        name = "expected words";
        for (n = 0; n < GEOMETRIES; n = n + 1)
            check_angles(slot_word(3'd4, cand_t0(n), cand_x(n), cand_slope(n)), cand_x(n),
                         cand_slope(n));

        if (SET == "FAST")
            fast_cases;
        else if (SET == "SHARED")
            shared_cases;
        else if (SET == "DENSE")
            dense_cases;
        else if (SET == "STAMP")
            stamp_cases;
        else if (SET == "SHARERS")
            sharer_cases;
        else if (SET == "CHAINS")
            chain_cases;
        else begin
            $display("ERROR set %0s unknown", SET);
            errors = errors + 1;
        end

        $display("%0d cases, %0d failed", cases, failed);
        if (errors == 0 && cases > 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
