`timescale 1ns / 1ps
module tb_scheduler_kill;

    parameter IMAGE   = "THETA";
    parameter ROM_DIR = "rtl/rom/";

    localparam THETA_GROUP = 2;
    localparam PHI_GROUP   = 1;
    localparam SHOW        = 20;

    // Scenario cycles are counted from phase 0 of core BX s, the stamp of
    // every item but the phi candidate C (stamp s + 1). Reset is asserted in
    // the first four cycles, and the last look of stamp s + 1 is in cycle 79.
    localparam START = 20;
    localparam STOP  = 84;

    // Station radius and sector centre (counts) for the sanity check
    localparam real THETA_RADIUS0 = 102400.0;    // chamber 4, station 1
    localparam real THETA_RADIUS1 = 119500.0;    // chamber 5, station 2
    localparam real THETA_CENTRE  = 28928.0;
    localparam real PHI_RADIUS    = 119500.0;    // station 2
    localparam real PHI_CENTRE    = 30464.0;

    reg clk = 1'b1;
    always #5 clk = ~clk;

    // CORE TIME
    integer   now = 100;
    reg       rst = 1'b1;
    reg       phase = 1'b0;
    reg [5:0] core_bx = 6'd50;

    // THETA BACK END
    reg  [1:0]   seg_valid = 2'd0;
    reg  [102:0] seg0 = 103'd0, seg1 = 103'd0;
    reg  [31:0]  theta_mask0 = 32'd0, theta_mask1 = 32'd0;
    reg  [63:0]  theta_gen0 = 64'd0, theta_gen1 = 64'd0;
    wire         theta_slot_valid;
    wire [39:0]  theta_slot;
    wire [5:0]   theta_slot_bx;
    wire [303:0] theta_counters;

    // Only the image under test is built, which halves the run time.
    generate
        if (IMAGE == "THETA") begin : theta_image
            chamber_back_theta #(.GROUP(THETA_GROUP), .ROM_DIR(ROM_DIR)) theta (
                .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
                .seg_valid(seg_valid), .seg0(seg0), .seg1(seg1),
                .late_kill_mask0(theta_mask0), .late_kill_gen0(theta_gen0),
                .late_kill_mask1(theta_mask1), .late_kill_gen1(theta_gen1),
                .slot_valid(theta_slot_valid), .slot(theta_slot), .slot_bx(theta_slot_bx),
                .counters(theta_counters)
            );
        end
    endgenerate

    // PHI BACK END
    reg          cand_valid = 1'b0;
    reg  [80:0]  cand = 81'd0;
    reg  [31:0]  phi_mask0 = 32'd0, phi_mask1 = 32'd0;
    reg          phi_released = 1'b0;
    reg  [6:0]   phi_released_id = 7'd0;
    reg  [63:0]  phi_gen0 = 64'd0, phi_gen1 = 64'd0;
    wire         phi_slot_valid;
    wire [39:0]  phi_slot;
    wire [5:0]   phi_slot_bx;
    wire [319:0] phi_counters;

    generate
        if (IMAGE == "PHI") begin : phi_image
            chamber_back_phi #(.GROUP(PHI_GROUP), .ROM_DIR(ROM_DIR)) phi (
                .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
                .cand_valid(cand_valid), .cand(cand),
                .late_kill_mask0(phi_mask0), .late_kill_gen0(phi_gen0),
                .late_kill_mask1(phi_mask1), .late_kill_gen1(phi_gen1),
                .released_valid({1'b0, phi_released}), .released_id0(phi_released_id),
                .released_id1(7'd0),
                .slot_valid(phi_slot_valid), .slot(phi_slot), .slot_bx(phi_slot_bx),
                .counters(phi_counters)
            );
        end
    endgenerate

    // ARCTANGENT TABLES
    localparam [7:0] THETA_DIGIT = "0" + THETA_GROUP;
    localparam [7:0] PHI_DIGIT   = "0" + PHI_GROUP;

    reg [35:0] theta_position_rom [0:511];
    reg [35:0] phi_position_rom [0:511];
    reg [35:0] slope_rom [0:511];

    initial begin
        $readmemh({ROM_DIR, "atan_position_theta_g", THETA_DIGIT, ".hex"}, theta_position_rom);
        $readmemh({ROM_DIR, "atan_position_phi_g", PHI_DIGIT, ".hex"}, phi_position_rom);
        $readmemh({ROM_DIR, "atan_slope.hex"}, slope_rom);
    end

    // CHECKS
    integer checks = 0, errors = 0, scenario_errors = 0, failed = 0;

    task check(input ok, input [8*64-1:0] what, input [8*40-1:0] scenario, input [39:0] got,
               input [39:0] want);
        begin
            checks = checks + 1;
            if (!ok) begin
                errors          = errors + 1;
                scenario_errors = scenario_errors + 1;
                if (errors <= SHOW)
                    $display("ERROR %0s: %0s = %0h, expected %0h", scenario, what, got, want);
            end
        end
    endtask

    // PRIMITIVE SLOT
    // The slot word as the interface's primitive slot defines it, with the
    // angles from the table rows by the arithmetic of the global coordinates.
    reg [35:0] position_row, slope_row;
    integer    a_position, b_position, a_slope, b_slope;
    integer    y_position, y_slope, angle, bend;

    function [39:0] slot_word(input is_phi, input [2:0] quality, input chamber, input [14:0] t0,
                              input [17:0] position, input [12:0] slope);
        begin
            position_row = is_phi ? phi_position_rom[{1'b0, position[17:10]}]
                                  : theta_position_rom[{chamber, position[17:10]}];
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
    task check_angles(input [8*40-1:0] name, input [39:0] word, input [17:0] position,
                      input [12:0] slope, input real radius, input real centre);
        real x, exact_position, exact_bending, got_position, got_bending;
        begin
            x              = $signed(position);
            exact_position = $atan((x - centre) / radius) * 8192.0;
            exact_bending  = ($atan($signed(slope) / 1024.0) - $atan((x - centre) / radius)) * 512.0;
            got_position   = $signed(word[23:11]);
            got_bending    = $signed(word[10:0]);
            check(got_position - exact_position <= 0.648 && exact_position - got_position <= 0.648,
                  "position against the exact angle", name, word[23:11], $rtoi(exact_position));
            check(got_bending - exact_bending <= 0.535 && exact_bending - got_bending <= 0.535,
                  "bending against the exact angle", name, word[10:0], $rtoi(exact_bending));
            check(^word !== 1'bx, "expected word known", name, word, 40'd0);
        end
    endtask

    // ITEMS
    // Theta A: chamber 4, four hits, id 5 (slot 5, generation 0)
    // Theta B: chamber 5, three hits, id 0x4c (slot 12, generation 2)
    // Phi A: eight hits, SL1 id 0x11, SL3 id 0x23
    // Phi B: six hits, SL1 id 0x16, SL3 id 0x2a (slot 10, generation 1)
    // Phi C: eight hits, stamp s + 1, shares SL1 id 0x11 with A
    localparam [6:0]  THETA_A_ID = 7'h05, THETA_B_ID = 7'h4c;
    localparam [14:0] THETA_A_T0 = 15'h5a6b, THETA_B_T0 = 15'h2c3d;
    localparam [17:0] THETA_A_X  = 18'd28928, THETA_B_X = 18'd24928;
    localparam [12:0] THETA_A_SLOPE = 13'd0, THETA_B_SLOPE = -13'sd80;

    localparam [6:0]  PHI_A_SL1 = 7'h11, PHI_A_SL3 = 7'h23, PHI_B_SL1 = 7'h16, PHI_B_SL3 = 7'h2a;
    localparam [6:0]  PHI_C_SL3 = 7'h35;
    localparam [14:0] PHI_A_T0 = 15'h4321, PHI_B_T0 = 15'h0abc, PHI_C_T0 = 15'h7e01;
    localparam [17:0] PHI_A_X  = 18'd30464, PHI_B_X = 18'd42414, PHI_C_X = 18'd25464;
    localparam [12:0] PHI_A_SLOPE = 13'd0, PHI_B_SLOPE = 13'd102, PHI_C_SLOPE = -13'sd200;

    reg [39:0] theta_a_word, theta_b_word, phi_a_word, phi_b_word, phi_c_word;

    function [102:0] theta_segment(input [6:0] id, input [5:0] stamp, input [3:0] mask,
                                   input [11:0] chi2, input [14:0] t0, input [17:0] position,
                                   input [12:0] slope);
        begin
            theta_segment = {id, stamp, slope, position, t0, chi2, mask & 4'b0101, mask,
                             mask[3] ? 6'd41 : 6'd0, mask[2] ? 6'd40 : 6'd0,
                             mask[1] ? 6'd39 : 6'd0, mask[0] ? 6'd38 : 6'd0};
        end
    endfunction

    function [80:0] candidate(input [6:0] sl1, input [6:0] sl3, input [5:0] stamp,
                              input [2:0] quality, input [11:0] chi2, input [14:0] t0,
                              input [17:0] position, input [12:0] slope);
        begin
            candidate = {sl3, sl1, stamp, quality, chi2, slope, position, t0};
        end
    endfunction

    // CYCLE
    integer base, r, s, slots, scenarios;

    task next_cycle;
        begin
            @(negedge clk);
            now     = now + 1;
            phase   = now[0];
            core_bx = now / 2;
        end
    endtask

    // Cycle START of the scenario is the next cycle, on an even count.
    task begin_scenario;
        begin
            if (now % 2 == 0)
                next_cycle;
            base      = now + 1 - START;
            s         = (base / 2) % 64;
            slots           = 0;
            scenarios       = scenarios + 1;
            scenario_errors = 0;
        end
    endtask

    task end_scenario(input [8*40-1:0] name);
        begin
            if (scenario_errors > 0) begin
                failed = failed + 1;
                $display("FAIL scenario %0s (%0d errors)", name, scenario_errors);
            end
        end
    endtask

    // Phase 1 cycles carry the slot of the phase 0 handoff before. A slot
    // seen in cycle STOP - 1 or earlier is in the counters at STOP.
    task check_slot(input [8*40-1:0] name, input valid, input [39:0] word, input [5:0] bx,
                    input [39:0] due0, input [39:0] due1);
        reg [5:0]  want_bx, due_bx;
        reg [39:0] want;
        begin
            if (r > START + 4 && phase) begin
                want_bx = s + (r - 1) / 2 + 2;
                due_bx  = s + 32;
                want    = want_bx == due_bx ? due0 : want_bx == due_bx + 6'd1 ? due1 : 40'd0;
                check(valid === 1'b1 && bx === want_bx && word === want, "slot", name, word, want);
                if (bx !== want_bx)
                    $display("      slot_bx %0d, expected %0d (s + %0d)", bx, want_bx, want_bx - s);
                slots = slots + 1;
            end else if (r > START) begin
                check(valid === 1'b0 && word === 40'd0, "idle slot port", name, word, 40'd0);
            end
        end
    endtask

    task check_counter(input [8*40-1:0] name, input [8*64-1:0] what, input [15:0] got,
                       input integer want);
        begin
            check(got === want[15:0], what, name, got, want);
        end
    endtask

    // THETA SCENARIO
    // Release cycles of A and B, A's late kill and its kind (0 its own slot
    // and generation, 1 the next generation, 2 the other stream) and B's
    // late kill, -1 for none. Due is the word expected in BX s + 32. A
    // negative slot_drops checks only that slot_drops and late_cancels add
    // up to late_cancels.
    task theta_case(input [8*40-1:0] name, input integer release_a, input integer release_b,
                    input integer kill_a, input integer kill_kind, input integer kill_b,
                    input [39:0] due, input integer slot_drops, input integer late_cancels,
                    input integer late_kill_misses);
        integer released, recorded, sent;
        reg [1:0] generation;
        begin
            begin_scenario;
            released = (release_a >= 0) + (release_b >= 0);
            recorded = (kill_a >= 0) + (kill_b >= 0);
            sent     = due != 40'd0;

            for (r = START; r <= STOP; r = r + 1) begin
                next_cycle;
                check_slot(name, theta_slot_valid, theta_slot, theta_slot_bx, due, 40'd0);

                rst         = r < START + 4;
                seg_valid   = {r == release_b, r == release_a};
                seg0        = theta_segment(THETA_A_ID, s, 4'b1111, 12'd150, THETA_A_T0, THETA_A_X,
                                            THETA_A_SLOPE);
                seg1        = theta_segment(THETA_B_ID, s, 4'b1011, 12'd40, THETA_B_T0, THETA_B_X,
                                            THETA_B_SLOPE);
                theta_mask0 = 32'd0;
                theta_gen0  = 64'd0;
                theta_mask1 = 32'd0;
                theta_gen1  = 64'd0;
                generation  = THETA_A_ID[6:5] + (kill_kind == 1);
                if (r == kill_a && kill_kind != 2) begin
                    theta_mask0[THETA_A_ID[4:0]]       = 1'b1;
                    theta_gen0[2*THETA_A_ID[4:0] +: 2] = generation;
                end
                if (r == kill_a && kill_kind == 2) begin
                    theta_mask1[THETA_A_ID[4:0]]       = 1'b1;
                    theta_gen1[2*THETA_A_ID[4:0] +: 2] = generation;
                end
                if (r == kill_b) begin
                    theta_mask1[THETA_B_ID[4:0]]       = 1'b1;
                    theta_gen1[2*THETA_B_ID[4:0] +: 2] = THETA_B_ID[6:5];
                end
            end

            check_counter(name, "segments", theta_counters[0*16 +: 16], released);
            check_counter(name, "selection entry_late_kills", theta_counters[1*16 +: 16], 0);
            check_counter(name, "pushed", theta_counters[2*16 +: 16], released);
            check_counter(name, "popped", theta_counters[3*16 +: 16], released);
            check_counter(name, "overflow_drops", theta_counters[4*16 +: 16], 0);
            check_counter(name, "selection late_drops", theta_counters[5*16 +: 16], 0);
            check_counter(name, "converted", theta_counters[6*16 +: 16], released);
            check_counter(name, "received", theta_counters[7*16 +: 16], released);
            check_counter(name, "scheduler late_drops", theta_counters[8*16 +: 16], 0);
            if (slot_drops >= 0) begin
                check_counter(name, "slot_drops", theta_counters[9*16 +: 16], slot_drops);
                check_counter(name, "late_cancels", theta_counters[11*16 +: 16], late_cancels);
            end else begin
                check_counter(name, "slot_drops + late_cancels",
                              theta_counters[9*16 +: 16] + theta_counters[11*16 +: 16], late_cancels);
            end
            check_counter(name, "filter_cancels", theta_counters[10*16 +: 16], 0);
            check_counter(name, "sent", theta_counters[12*16 +: 16], sent);
            check_counter(name, "empty_slots", theta_counters[13*16 +: 16], slots - sent);
            check_counter(name, "filter_kill_misses", theta_counters[14*16 +: 16], 0);
            check_counter(name, "late_kill_misses", theta_counters[15*16 +: 16], late_kill_misses);
            check_counter(name, "recorded", theta_counters[16*16 +: 16], recorded);
            check_counter(name, "overwrites", theta_counters[17*16 +: 16], 0);
            check_counter(name, "crowded_losses", theta_counters[18*16 +: 16], 0);
            end_scenario(name);
        end
    endtask

    // PHI SCENARIO
    // Entry cycles of A and B, the late kill of A's SL1 segment (kind as in
    // theta, kind 2 on the SL3 stream) and of B's SL3 segment, and the entry
    // cycle of C, which beats A (kind 1) or loses to it (kind 2). Due is
    // the word expected in BX s + 32. C is expected in BX s + 33 when it
    // wins.
    task phi_case(input [8*40-1:0] name, input integer enter_a, input integer enter_b,
                  input integer kill_a, input integer kill_kind, input integer kill_b,
                  input integer enter_c, input integer c_kind,
                  input [39:0] due, input integer slot_drops, input integer late_cancels,
                  input integer late_kill_misses);
        integer entered, recorded, sent, c_wins, c_loses;
        reg [1:0] generation;
        begin
            begin_scenario;
            c_wins   = enter_c >= 0 && c_kind == 1;
            c_loses  = enter_c >= 0 && c_kind == 2;
            entered  = (enter_a >= 0) + (enter_b >= 0) + (enter_c >= 0);
            recorded = (kill_a >= 0) + (kill_b >= 0);
            sent     = (due != 40'd0) + c_wins;

            for (r = START; r <= STOP; r = r + 1) begin
                next_cycle;
                check_slot(name, phi_slot_valid, phi_slot, phi_slot_bx, due,
                           c_wins ? phi_c_word : 40'd0);

                rst        = r < START + 4;
                cand_valid = r == enter_a || r == enter_b || r == enter_c;
                if (r == enter_a)
                    cand = candidate(PHI_A_SL1, PHI_A_SL3, s, 3'd5, 12'd200, PHI_A_T0, PHI_A_X,
                                     PHI_A_SLOPE);
                else if (r == enter_b)
                    cand = candidate(PHI_B_SL1, PHI_B_SL3, s, 3'd3, 12'd30, PHI_B_T0, PHI_B_X,
                                     PHI_B_SLOPE);
                else if (r == enter_c)
                    cand = candidate(PHI_A_SL1, PHI_C_SL3, s + 6'd1, c_wins ? 3'd5 : 3'd4, 12'd100,
                                     PHI_C_T0, PHI_C_X, PHI_C_SLOPE);
                else
                    cand = 81'd0;
                phi_mask0  = 32'd0;
                phi_gen0   = 64'd0;
                phi_mask1  = 32'd0;
                phi_gen1   = 64'd0;
                generation = PHI_A_SL1[6:5] + (kill_kind == 1);
                // A segment is late-killed only after its release, so the next
                // generation of A's slot is released in the cycle before its kill.
                phi_released    = kill_kind == 1 && r == kill_a - 1;
                phi_released_id = {generation, PHI_A_SL1[4:0]};
                if (r == kill_a && kill_kind != 2) begin
                    phi_mask0[PHI_A_SL1[4:0]]       = 1'b1;
                    phi_gen0[2*PHI_A_SL1[4:0] +: 2] = generation;
                end
                if (r == kill_a && kill_kind == 2) begin
                    phi_mask1[PHI_A_SL1[4:0]]       = 1'b1;
                    phi_gen1[2*PHI_A_SL1[4:0] +: 2] = generation;
                end
                if (r == kill_b) begin
                    phi_mask1[PHI_B_SL3[4:0]]       = 1'b1;
                    phi_gen1[2*PHI_B_SL3[4:0] +: 2] = PHI_B_SL3[6:5];
                end
            end

            // Every entry ages out at BX stamp + 32 inside the scenario. The
            // loser of A and C is cancelled at its own handoff, when the
            // scheduler reads the filter about it.
            check_counter(name, "candidates", phi_counters[0*16 +: 16], entered);
            check_counter(name, "filter entry_late_kills", phi_counters[1*16 +: 16], 0);
            check_counter(name, "filter late_drops", phi_counters[2*16 +: 16], 0);
            check_counter(name, "entered", phi_counters[3*16 +: 16], entered);
            check_counter(name, "killed_on_entry", phi_counters[4*16 +: 16], c_loses);
            check_counter(name, "entries_killed", phi_counters[5*16 +: 16], c_wins);
            check_counter(name, "expired", phi_counters[6*16 +: 16], entered);
            check_counter(name, "converted", phi_counters[7*16 +: 16], entered);
            check_counter(name, "received", phi_counters[8*16 +: 16], entered);
            check_counter(name, "scheduler late_drops", phi_counters[9*16 +: 16], 0);
            if (slot_drops >= 0) begin
                check_counter(name, "slot_drops", phi_counters[10*16 +: 16], slot_drops);
                check_counter(name, "late_cancels", phi_counters[12*16 +: 16], late_cancels);
            end else begin
                check_counter(name, "slot_drops + late_cancels",
                              phi_counters[10*16 +: 16] + phi_counters[12*16 +: 16], late_cancels);
            end
            check_counter(name, "filter_cancels", phi_counters[11*16 +: 16], c_wins + c_loses);
            check_counter(name, "sent", phi_counters[13*16 +: 16], sent);
            check_counter(name, "empty_slots", phi_counters[14*16 +: 16], slots - sent);
            check_counter(name, "filter_kill_misses", phi_counters[15*16 +: 16], 0);
            check_counter(name, "late_kill_misses", phi_counters[16*16 +: 16], late_kill_misses);
            check_counter(name, "recorded", phi_counters[17*16 +: 16], recorded);
            check_counter(name, "overwrites", phi_counters[18*16 +: 16], 0);
            check_counter(name, "crowded_losses", phi_counters[19*16 +: 16], 0);
            end_scenario(name);
        end
    endtask

    // SCENARIOS
    integer release_b, enter_b, enter_c, kill, k;
    reg [8*40-1:0] name;

    initial begin
        scenarios = 0;

        // Expected words. The stamp is not in the slot, so they hold for every s.
        theta_a_word = slot_word(1'b0, 3'd2, 1'b0, THETA_A_T0, THETA_A_X, THETA_A_SLOPE);
        theta_b_word = slot_word(1'b0, 3'd1, 1'b1, THETA_B_T0, THETA_B_X, THETA_B_SLOPE);
        phi_a_word   = slot_word(1'b1, 3'd5, 1'b0, PHI_A_T0, PHI_A_X, PHI_A_SLOPE);
        phi_b_word   = slot_word(1'b1, 3'd3, 1'b0, PHI_B_T0, PHI_B_X, PHI_B_SLOPE);
        phi_c_word   = slot_word(1'b1, 3'd5, 1'b0, PHI_C_T0, PHI_C_X, PHI_C_SLOPE);
        $display("expected theta A %h B %h, phi A %h B %h C %h", theta_a_word, theta_b_word,
                 phi_a_word, phi_b_word, phi_c_word);
        if (IMAGE == "THETA") begin
            check_angles("theta A word", theta_a_word, THETA_A_X, THETA_A_SLOPE, THETA_RADIUS0,
                         THETA_CENTRE);
            check_angles("theta B word", theta_b_word, THETA_B_X, THETA_B_SLOPE, THETA_RADIUS1,
                         THETA_CENTRE);
            theta_scenarios;
        end else if (IMAGE == "PHI") begin
            check_angles("phi A word", phi_a_word, PHI_A_X, PHI_A_SLOPE, PHI_RADIUS, PHI_CENTRE);
            check_angles("phi B word", phi_b_word, PHI_B_X, PHI_B_SLOPE, PHI_RADIUS, PHI_CENTRE);
            check_angles("phi C word", phi_c_word, PHI_C_X, PHI_C_SLOPE, PHI_RADIUS, PHI_CENTRE);
            phi_scenarios;
        end else begin
            $display("ERROR image %0s unknown", IMAGE);
            errors = errors + 1;
        end

        $display("%0d scenarios, %0d failed", scenarios, failed);
        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

    task theta_scenarios;
        begin
            // THETA, DIRECTED
            theta_case("theta A killed before B arrives", 32, 39, 40, 0, -1, theta_b_word, 0, 1, 0);
            theta_case("theta B loses, then A killed", 32, 39, 50, 0, -1, theta_b_word, 0, 1, 0);
            theta_case("theta B first, A wins, A killed", 32, 28, 45, 0, -1, theta_b_word, 0, 1, 0);
            theta_case("theta no kill", 32, 39, -1, 0, -1, theta_a_word, 1, 0, 0);
            theta_case("theta both killed", 32, 39, 45, 0, 50, 40'd0, -1, 2, 0);
            theta_case("theta A alone killed", 32, -1, 45, 0, -1, 40'd0, 0, 1, 0);
            theta_case("theta kill of next generation", 32, 39, 45, 1, -1, theta_a_word, 1, 0, 0);
            theta_case("theta kill on the other stream", 32, 39, 45, 2, -1, theta_a_word, 1, 0, 0);
            theta_case("theta kill after the handoff read", 32, 39, 59, 0, -1, theta_a_word, 1, 0, 1);

            // THETA, SWEEP
            // B released before, with or after A, up to the last release that
            // reaches the slot (cycle 53), and A killed in flight or held.
            for (k = 0; k < 5; k = k + 1) begin
                release_b = k == 0 ? 28 : k == 1 ? 32 : k == 2 ? 39 : k == 3 ? 45 : 53;
                for (kill = 33; kill <= 58; kill = kill + 1) begin
                    $sformat(name, "theta sweep B %0d kill %0d", release_b, kill);
                    theta_case(name, 32, release_b, kill, 0, -1, theta_b_word, 0, 1, 0);
                end
            end
        end
    endtask

    task phi_scenarios;
        begin
            // PHI, DIRECTED
            phi_case("phi A killed before B arrives", 40, 42, 46, 0, -1, -1, 0, phi_b_word, 0, 1, 0);
            phi_case("phi B loses, then A killed", 40, 42, 50, 0, -1, -1, 0, phi_b_word, 0, 1, 0);
            phi_case("phi B loses, then C kills A", 40, 42, -1, 0, -1, 46, 1, phi_b_word, 0, 0, 0);
            phi_case("phi no kill", 40, 42, -1, 0, -1, -1, 0, phi_a_word, 1, 0, 0);
            phi_case("phi both killed", 40, 42, 50, 0, 52, -1, 0, 40'd0, -1, 2, 0);
            phi_case("phi kill of next generation", 40, 42, 50, 1, -1, -1, 0, phi_a_word, 1, 0, 0);
            phi_case("phi kill on the SL3 stream", 40, 42, 50, 2, -1, -1, 0, phi_a_word, 1, 0, 0);
            phi_case("phi C loses to A", 40, 42, -1, 0, -1, 46, 2, phi_a_word, 1, 0, 0);
            phi_case("phi kill after the handoff read", 40, 42, 59, 0, -1, -1, 0, phi_a_word, 1, 0, 1);

            // PHI, SWEEP
            for (k = 0; k < 3; k = k + 1) begin
                enter_b = k == 0 ? 38 : k == 1 ? 42 : 50;
                for (kill = 40; kill <= 58; kill = kill + 1) begin
                    $sformat(name, "phi sweep B %0d kill %0d", enter_b, kill);
                    phi_case(name, 40, enter_b, kill, 0, -1, -1, 0, phi_b_word, 0, 1, 0);
                end
            end
            for (k = 0; k < 2; k = k + 1) begin
                enter_b = k == 0 ? 38 : 42;
                for (enter_c = 44; enter_c <= 56; enter_c = enter_c + (enter_c < 54 ? 2 : 1)) begin
                    $sformat(name, "phi sweep B %0d C %0d", enter_b, enter_c);
                    phi_case(name, 40, enter_b, -1, 0, -1, enter_c, 1, phi_b_word, 0, 0, 0);
                end
            end
        end
    endtask

endmodule
