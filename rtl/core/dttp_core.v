// Trigger core of either image, from deframed hits to output slots.
module dttp_core #(
    parameter IMAGE = "PHI"
) (
    // Identical copies of the reset, phase and BX count, one per unit:
    // fronts on 0 to 3, ghost filters on 4 to 11, chamber pairs on 12 and 13,
    // back ends on 14 to 17.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          core_clk,
    input  wire [17:0]   core_rst,
    input  wire [17:0]   core_phase,
    input  wire [215:0]  core_bx,       // copy c on [12c+11:12c]
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [47:0]   slot_now,      // copy beside output group g on [12g+11:12g]

    input  wire [7:0]    hit_valid,     // SL s on bit s
    input  wire [191:0]  hit,           // SL s on [24s+23:24s]
    input  wire [47:0]   hit_tag,       // SL s on [6s+5:6s]

    output wire [3:0]    slot_valid,    // group g on bit g
    output wire [159:0]  slot,          // group g on [40g+39:40g]
    output wire [47:0]   slot_bx        // group g on [12g+11:12g]
);

    // SL PIPELINES
    wire [7:0]   segment_valid;
    wire [767:0] segment;               // SL s on [96s+95:96s]

    wire [7:0]   released_valid;
    wire [823:0] released;              // SL s on [103s+102:103s]
    wire [255:0] late_kill_mask;        // SL s on [32s+31:32s]
    wire [511:0] late_kill_gen;         // SL s on [64s+63:64s]

    genvar p, s, g;
    generate
        for (p = 0; p < 4; p = p + 1) begin : sl_pair
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] count_hits_in, count_groups_formed, count_groups_sent;
            wire [63:0] count_groups_dropped, count_groups_empty, count_fits_requested;
            wire [63:0] count_fits_dropped, count_fits_done, count_fits_rejected;
            wire [63:0] count_segments_out;
            /* verilator lint_on UNUSEDSIGNAL */

            sl_front_pair front (
                .clk                  (core_clk),
                .rst                  (core_rst[p]),
                .phase                (core_phase[p]),
                .core_bx              (core_bx[12 * p +: 12]),
                .hit_valid            (hit_valid[2 * p +: 2]),
                .hit                  (hit[48 * p +: 48]),
                .hit_tag              (hit_tag[12 * p +: 12]),
                .segment_valid        (segment_valid[2 * p +: 2]),
                .segment              (segment[192 * p +: 192]),
                .count_hits_in        (count_hits_in),
                .count_groups_formed  (count_groups_formed),
                .count_groups_sent    (count_groups_sent),
                .count_groups_dropped (count_groups_dropped),
                .count_groups_empty   (count_groups_empty),
                .count_fits_requested (count_fits_requested),
                .count_fits_dropped   (count_fits_dropped),
                .count_fits_done      (count_fits_done),
                .count_fits_rejected  (count_fits_rejected),
                .count_segments_out   (count_segments_out)
            );
        end

        for (s = 0; s < 8; s = s + 1) begin : ghost
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] count_entered, count_killed_on_entry, count_entries_killed;
            wire [15:0] count_late_kills, count_expired;
            /* verilator lint_on UNUSEDSIGNAL */

            sl_ghost_filter filter (
                .clk                   (core_clk),
                .rst                   (core_rst[4 + s]),
                .phase                 (core_phase[4 + s]),
                .core_bx               (core_bx[12 * (4 + s) +: 6]),
                .in_valid              (segment_valid[s]),
                .in_segment            (segment[96 * s +: 96]),
                .out_valid             (released_valid[s]),
                .out_segment           (released[103 * s +: 103]),
                .late_kill_mask        (late_kill_mask[32 * s +: 32]),
                .late_kill_gen         (late_kill_gen[64 * s +: 64]),
                .count_entered         (count_entered),
                .count_killed_on_entry (count_killed_on_entry),
                .count_entries_killed  (count_entries_killed),
                .count_late_kills      (count_late_kills),
                .count_expired         (count_expired)
            );
        end
    endgenerate

    // CHAMBER UNITS
    wire [23:0] group_slot_bx;          // group g on [6g+5:6g]

    generate
        if (IMAGE == "PHI") begin : phi
            wire [3:0]   cand_valid;
            wire [323:0] cand;          // chamber g on [81g+80:81g]

            for (p = 0; p < 2; p = p + 1) begin : chamber_pair
                /* verilator lint_off UNUSEDSIGNAL */
                wire [32*9-1:0] counters;
                /* verilator lint_on UNUSEDSIGNAL */

                chamber_pair_phi match_refit (
                    .clk            (core_clk),
                    .rst            (core_rst[12 + p]),
                    .phase          (core_phase[12 + p]),
                    .core_bx        (core_bx[12 * (12 + p) +: 6]),
                    .seg_valid      (released_valid[4 * p +: 4]),
                    .seg            (released[412 * p +: 412]),
                    .late_kill_mask (late_kill_mask[128 * p +: 128]),
                    .late_kill_gen  (late_kill_gen[256 * p +: 256]),
                    .hit_valid      (hit_valid[4 * p +: 4]),
                    .hit_tag        (hit_tag[24 * p +: 24]),
                    .hit            (hit[96 * p +: 96]),
                    .cand_valid     (cand_valid[2 * p +: 2]),
                    .cand           (cand[162 * p +: 162]),
                    .counters       (counters)
                );
            end

            for (g = 0; g < 4; g = g + 1) begin : chamber_back
                /* verilator lint_off UNUSEDSIGNAL */
                wire [319:0] counters;
                /* verilator lint_on UNUSEDSIGNAL */

                chamber_back_phi #(
                    .GROUP(g)
                ) back (
                    .clk             (core_clk),
                    .rst             (core_rst[14 + g]),
                    .phase           (core_phase[14 + g]),
                    .core_bx         (core_bx[12 * (14 + g) +: 6]),
                    .cand_valid      (cand_valid[g]),
                    .cand            (cand[81 * g +: 81]),
                    .late_kill_mask0 (late_kill_mask[64 * g +: 32]),
                    .late_kill_gen0  (late_kill_gen[128 * g +: 64]),
                    .late_kill_mask1 (late_kill_mask[64 * g + 32 +: 32]),
                    .late_kill_gen1  (late_kill_gen[128 * g + 64 +: 64]),
                    .released_valid  (released_valid[2 * g +: 2]),
                    .released_id0    (released[206 * g + 96 +: 7]),
                    .released_id1    (released[206 * g + 103 + 96 +: 7]),
                    .slot_valid      (slot_valid[g]),
                    .slot            (slot[40 * g +: 40]),
                    .slot_bx         (group_slot_bx[6 * g +: 6]),
                    .counters        (counters)
                );
            end
        end else begin : theta
            for (g = 0; g < 4; g = g + 1) begin : chamber_back
                /* verilator lint_off UNUSEDSIGNAL */
                wire [303:0] counters;
                /* verilator lint_on UNUSEDSIGNAL */

                chamber_back_theta #(
                    .GROUP(g)
                ) back (
                    .clk             (core_clk),
                    .rst             (core_rst[14 + g]),
                    .phase           (core_phase[14 + g]),
                    .core_bx         (core_bx[12 * (14 + g) +: 6]),
                    .seg_valid       (released_valid[2 * g +: 2]),
                    .seg0            (released[206 * g +: 103]),
                    .seg1            (released[206 * g + 103 +: 103]),
                    .late_kill_mask0 (late_kill_mask[64 * g +: 32]),
                    .late_kill_gen0  (late_kill_gen[128 * g +: 64]),
                    .late_kill_mask1 (late_kill_mask[64 * g + 32 +: 32]),
                    .late_kill_gen1  (late_kill_gen[128 * g + 64 +: 64]),
                    .slot_valid      (slot_valid[g]),
                    .slot            (slot[40 * g +: 40]),
                    .slot_bx         (group_slot_bx[6 * g +: 6]),
                    .counters        (counters)
                );
            end
        end
    endgenerate

    // SLOT BX
    // The scheduler names the slot's BX modulo 64, two BX ahead of the
    // present one, so the full count is rebuilt from the core's count. The
    // count copy of the output group is used, so that the back end's copy
    // has no load at the output edge.
    generate
        for (g = 0; g < 4; g = g + 1) begin : slot_count
            wire [11:0] now = slot_now[12 * g +: 12];
            wire [5:0]  ahead = group_slot_bx[6 * g +: 6] - now[5:0];

            assign slot_bx[12 * g +: 12] = now + {6'd0, ahead};
        end
    endgenerate

endmodule
