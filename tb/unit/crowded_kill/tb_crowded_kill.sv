`timescale 1ns / 1ps
module tb_crowded_kill;

    parameter ROM_DIR = "rtl/rom/";

    localparam GROUP = 2;
    localparam SHOW  = 24;

    // Scenario cycles are counted from phase 0 of core BX s. Reset is
    // asserted in the first four cycles, and the slot of stamp s + 8 leaves
    // in cycle 77.
    localparam START = 20;
    localparam STOP  = 84;

    // Station radius and sector centre (counts) for the sanity check
    localparam real RADIUS0 = 102400.0;     // chamber 4, station 1
    localparam real RADIUS1 = 119500.0;     // chamber 5, station 2
    localparam real CENTRE  = 28928.0;

    reg clk = 1'b1;
    always #5 clk = ~clk;

    // CORE TIME
    integer   now = 100;
    reg       rst = 1'b1;
    reg       phase = 1'b0;
    reg [5:0] core_bx = 6'd50;

    // DUT
    reg  [1:0]   seg_valid = 2'd0;
    reg  [102:0] seg0 = 103'd0, seg1 = 103'd0;
    reg  [31:0]  mask0 = 32'd0, mask1 = 32'd0;
    reg  [63:0]  gen0 = 64'd0, gen1 = 64'd0;
    wire         slot_valid;
    wire [39:0]  slot;
    wire [5:0]   slot_bx;
    wire [303:0] counters;

    chamber_back_theta #(.GROUP(GROUP), .ROM_DIR(ROM_DIR)) dut (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .seg_valid(seg_valid), .seg0(seg0), .seg1(seg1),
        .late_kill_mask0(mask0), .late_kill_gen0(gen0),
        .late_kill_mask1(mask1), .late_kill_gen1(gen1),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx),
        .counters(counters)
    );

    // ARCTANGENT TABLES
    localparam [7:0] DIGIT = "0" + GROUP;

    reg [35:0] position_rom [0:511];
    reg [35:0] slope_rom [0:511];

    initial begin
        $readmemh({ROM_DIR, "atan_position_theta_g", DIGIT, ".hex"}, position_rom);
        $readmemh({ROM_DIR, "atan_slope.hex"}, slope_rom);
    end

    // CHECKS
    integer checks = 0, errors = 0, case_errors = 0, failed = 0, cases = 0;
    reg [8*56-1:0] name;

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

    // SEGMENT GEOMETRY
    // Segment n of a case has its own crossing time, position and slope,
    // so every expected word tells which segment left.
    function [14:0] seg_t0(input integer n);
        seg_t0 = 15'h1200 + n * 15'h0517;
    endfunction

    function [17:0] seg_x(input integer n);
        seg_x = 28928 + (n - 3) * 1500;
    endfunction

    function [12:0] seg_slope(input integer n);
        seg_slope = -120 + 40 * n;
    endfunction

    // PRIMITIVE SLOT
    // The slot word as the interface's primitive slot defines it, with the
    // angles from the table rows by the arithmetic of the global coordinates.
    reg [35:0] position_row, slope_row;
    integer    a_position, b_position, a_slope, b_slope;
    integer    y_position, y_slope, angle, bend;

    function [39:0] slot_word(input [2:0] quality, input chamber, input [14:0] t0,
                              input [17:0] position, input [12:0] slope);
        begin
            position_row = position_rom[{chamber, position[17:10]}];
            slope_row    = slope_rom[{chamber, slope[12:5]}];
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
            slot_word = {quality, chamber, t0[11:0], angle[12:0], bend[10:0]};
        end
    endfunction

    // The table result must lie within the specification's error bounds of
    // the exact angles, so a wrong row, shift or rounding in this bench is seen.
    task check_angles(input [39:0] word, input [17:0] position, input [12:0] slope,
                      input real radius);
        real x, exact_position, exact_bending, got_position, got_bending;
        begin
            x              = $signed(position);
            exact_position = $atan((x - CENTRE) / radius) * 8192.0;
            exact_bending  = ($atan($signed(slope) / 1024.0) - $atan((x - CENTRE) / radius)) * 512.0;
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
    localparam MAX_SEGMENTS = 8;
    localparam MAX_KILLS    = 8;

    integer        segments, kills;
    integer        seg_cycle [0:MAX_SEGMENTS-1];
    integer        seg_stream [0:MAX_SEGMENTS-1];
    reg [6:0]      seg_id [0:MAX_SEGMENTS-1];
    integer        seg_stamp [0:MAX_SEGMENTS-1];    // BX after s
    integer        seg_hits [0:MAX_SEGMENTS-1];
    reg [11:0]     seg_chi2 [0:MAX_SEGMENTS-1];
    reg [39:0]     seg_word [0:MAX_SEGMENTS-1];
    integer        kill_cycle [0:MAX_KILLS-1];
    integer        kill_stream [0:MAX_KILLS-1];
    reg [6:0]      kill_id [0:MAX_KILLS-1];
    reg [39:0]     due [0:63];                      // slot word by BX after s

    task new_case;
        integer i;
        begin
            segments = 0;
            kills    = 0;
            for (i = 0; i < 64; i = i + 1)
                due[i] = 40'd0;
        end
    endtask

    // Segment n is released in cycle r on a stream, with its stamp given
    // as BX after s. Three hits give quality 1, four give quality 2.
    task segment(input integer r, input integer stream, input [6:0] id, input integer stamp,
                 input integer hits, input [11:0] chi2);
        integer n;
        begin
            n                = segments;
            seg_cycle[n]     = r;
            seg_stream[n]    = stream;
            seg_id[n]        = id;
            seg_stamp[n]     = stamp;
            seg_hits[n]      = hits;
            seg_chi2[n]      = chi2;
            seg_word[n]      = slot_word(hits == 4 ? 3'd2 : 3'd1, stream[0], seg_t0(n), seg_x(n),
                                         seg_slope(n));
            segments         = segments + 1;
        end
    endtask

    // A late kill of a segment id on a stream, raised in cycle r
    task late_kill(input integer r, input integer stream, input [6:0] id);
        begin
            kill_cycle[kills]  = r;
            kill_stream[kills] = stream;
            kill_id[kills]     = id;
            kills              = kills + 1;
        end
    endtask

    // Segment n is expected in the slot of BX s + bx.
    task due_in(input integer bx, input integer n);
        due[bx] = seg_word[n];
    endtask

    function [102:0] theta_segment(input [6:0] id, input [5:0] stamp, input [3:0] mask,
                                   input [11:0] chi2, input [14:0] t0, input [17:0] position,
                                   input [12:0] slope);
        begin
            theta_segment = {id, stamp, slope, position, t0, chi2, mask & 4'b0101, mask,
                             mask[3] ? 6'd41 : 6'd0, mask[2] ? 6'd40 : 6'd0,
                             mask[1] ? 6'd39 : 6'd0, mask[0] ? 6'd38 : 6'd0};
        end
    endfunction

    // RUN
    integer base, r, s;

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
        begin
            if (r > START + 4 && phase) begin
                want_bx = s + (r - 1) / 2 + 2;
                check(slot_valid === 1'b1 && slot_bx === want_bx && slot === due[want_bx - s[5:0]],
                      "slot", slot, due[want_bx - s[5:0]]);
                if (slot !== due[want_bx - s[5:0]] || slot_bx !== want_bx)
                    $display("      in BX s + %0d (slot_bx s + %0d)", (r - 1) / 2 + 2,
                             slot_bx - s[5:0]);
            end else if (r > START) begin
                check(slot_valid === 1'b0 && slot === 40'd0, "idle slot port", slot, 40'd0);
            end
        end
    endtask

    task run_case(input [8*56-1:0] case_name);
        integer i;
        reg [3:0] mask;
        begin
            name        = case_name;
            case_errors = 0;
            cases       = cases + 1;
            if (now % 2 == 0)
                next_cycle;
            base = now + 1 - START;
            s    = (base / 2) % 64;

            for (r = START; r <= STOP; r = r + 1) begin
                next_cycle;
                check_slot;

                rst       = r < START + 4;
                seg_valid = 2'd0;
                seg0      = 103'd0;
                seg1      = 103'd0;
                mask0     = 32'd0;
                gen0      = 64'd0;
                mask1     = 32'd0;
                gen1      = 64'd0;
                for (i = 0; i < segments; i = i + 1)
                    if (seg_cycle[i] == r) begin
                        if (seg_valid[seg_stream[i]])
                            check(1'b0, "one segment per stream and cycle in the case", i, 0);
                        mask = seg_hits[i] == 4 ? 4'b1111 : 4'b1011;
                        seg_valid[seg_stream[i]] = 1'b1;
                        if (seg_stream[i] == 0)
                            seg0 = theta_segment(seg_id[i], s + seg_stamp[i], mask, seg_chi2[i],
                                                 seg_t0(i), seg_x(i), seg_slope(i));
                        else
                            seg1 = theta_segment(seg_id[i], s + seg_stamp[i], mask, seg_chi2[i],
                                                 seg_t0(i), seg_x(i), seg_slope(i));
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

            if (case_errors > 0) begin
                failed = failed + 1;
                $display("FAIL case %0s (%0d errors)", name, case_errors);
            end
        end
    endtask

    // CASES
    // A and B (four hits, stamp s) are held in one entry, A the better by
    // chi2. C (three hits, stamp s) is worse than both and reaches the
    // scheduler six cycles after its release, at release_c + 6. Kill cycles
    // below zero mean no kill. The killers of A and B (four hits, stamp
    // s + 8) take the slot of BX s + 40.
    localparam A = 0, B = 1, C = 2, KILLER_A = 3, KILLER_B = 4;

    function [6:0] id_of(input integer n, input integer trial);
        id_of = {n[1:0] + trial[1:0], n[4:0] * 5'd7 + trial[4:0] * 5'd3 + 5'd2};
    endfunction

    task crowded(input [8*56-1:0] case_name, input integer trial, input integer stream_a,
                 input integer stream_c, input integer release_c, input integer kill_a,
                 input integer kill_b, input integer kill_c, input integer killers, input integer due_n);
        begin
            new_case;
            segment(32, stream_a, id_of(A, trial), 0, 4, 12'd100);
            segment(33, 1 - stream_a, id_of(B, trial), 0, 4, 12'd150);
            if (release_c >= 0)
                segment(release_c, stream_c, id_of(C, trial), 0, 3, 12'd20);
            else
                segment(-1, stream_c, id_of(C, trial), 0, 3, 12'd20);
            segment(killers, stream_a, id_of(KILLER_A, trial), 8, 4, 12'd60);
            segment(killers + 1, 1 - stream_a, id_of(KILLER_B, trial), 8, 4, 12'd90);
            if (kill_a >= 0)
                late_kill(kill_a, stream_a, id_of(A, trial));
            if (kill_b >= 0)
                late_kill(kill_b, 1 - stream_a, id_of(B, trial));
            if (kill_c >= 0)
                late_kill(kill_c, stream_c, id_of(C, trial));
            if (due_n >= 0)
                due_in(32, due_n);
            due_in(40, KILLER_A);
            run_case(case_name);
        end
    endtask

    integer trial, swap, release_c, timing, kill_a, kill_b;

    initial begin
        // Expected words do not depend on the stamp, so the sanity check
        // runs once on the words of every segment in both chambers.
        name = "expected words";
        for (trial = 0; trial < 5; trial = trial + 1) begin
            check_angles(slot_word(3'd2, 1'b0, seg_t0(trial), seg_x(trial), seg_slope(trial)),
                         seg_x(trial), seg_slope(trial), RADIUS0);
            check_angles(slot_word(3'd2, 1'b1, seg_t0(trial), seg_x(trial), seg_slope(trial)),
                         seg_x(trial), seg_slope(trial), RADIUS1);
        end

        // THE CASE AS REPORTED
        // Late kills of A and B recorded in cycles 40 and 41, C on the input
        // in cycle 45, killers released in cycles 48 and 49
        for (trial = 0; trial < 4; trial = trial + 1)
            for (swap = 0; swap < 2; swap = swap + 1) begin
                $sformat(name, "reported case, trial %0d, A on stream %0d, C on %0d", trial, swap,
                         swap ^ trial[0]);
                crowded(name, trial, swap, swap ^ trial[0], 39, 40, 41, -1, 48, C);
            end

        // SWEEP
        // C released from cycle 39 to 49. Both held items are named at C's
        // input, or one of them is, and the other is killed after C's input
        // and before the handoff reading (cycle 57 at the latest).
        for (release_c = 39; release_c <= 49; release_c = release_c + 2)
            for (timing = 0; timing < 4; timing = timing + 1)
                for (swap = 0; swap < 2; swap = swap + 1) begin
                    trial  = release_c + timing + swap;
                    kill_a = timing == 0 ? 40 : timing == 1 ? release_c + 3 : timing == 2 ? 39 : 57;
                    kill_b = timing == 0 ? release_c + 3 : timing == 1 ? release_c + 3
                           : timing == 2 ? (release_c + 8 < 57 ? release_c + 8 : 57) : 41;
                    $sformat(name, "C %0d, kills of A %0d and B %0d, A on stream %0d", release_c,
                             kill_a, kill_b, swap);
                    crowded(name, trial, swap, swap ^ timing[0], release_c, kill_a, kill_b, -1, 62, C);
                end

        // CONTROLS
        crowded("control, no kill", 1, 0, 0, 39, -1, -1, -1, 62, A);
        crowded("control, no kill, A on stream 1", 2, 1, 0, 45, -1, -1, -1, 62, A);
        crowded("control, A killed alone", 3, 0, 0, 39, 40, -1, -1, 62, B);
        crowded("control, B killed alone", 0, 1, 1, 43, -1, 41, -1, 62, A);
        crowded("control, A, B and C killed", 1, 0, 1, 41, 40, 41, 40, 62, -1);
        crowded("control, A and B killed, no C", 2, 1, 0, -1, 40, 41, -1, 62, -1);

        $display("%0d cases, %0d failed", cases, failed);
        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
