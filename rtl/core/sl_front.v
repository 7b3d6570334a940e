// SL front of one SL pipeline: grouping, laterality pruning and SL fit.
module sl_front #(
    parameter COUNT_BITS = 32,
    parameter FIT_TABLE  = "rtl/rom/sl_fit_table.hex"
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  phase,
    input  wire [11:0]           core_bx,
    input  wire                  hit_valid,
    input  wire [23:0]           hit,
    input  wire [5:0]            hit_tag,

    output wire                  segment_valid,
    output wire [95:0]           segment,

    output wire [10:0]           lat_addr,       // registered by the table
    input  wire [15:0]           lat_word,       // one cycle after lat_addr
    output wire [9:0]            chi2_addr,      // registered by the table
    input  wire [10:0]           chi2_word,      // one cycle after chi2_addr

    output wire [COUNT_BITS-1:0] count_hits_in,
    output wire [COUNT_BITS-1:0] count_groups_formed,
    output wire [COUNT_BITS-1:0] count_groups_sent,
    output wire [COUNT_BITS-1:0] count_groups_dropped,
    output wire [COUNT_BITS-1:0] count_groups_empty,
    output wire [COUNT_BITS-1:0] count_fits_requested,
    output wire [COUNT_BITS-1:0] count_fits_dropped,
    output wire [COUNT_BITS-1:0] count_fits_done,
    output wire [COUNT_BITS-1:0] count_fits_rejected,
    output wire [COUNT_BITS-1:0] count_segments_out
);

    // GROUPING
    wire        group_valid;
    wire [1:0]  group_ref;
    wire [3:0]  group_mask;
    wire [11:0] group_cell;
    wire [47:0] group_time;
    wire [6:0]  group_ref_cell;
    wire [14:0] group_ref_time;
    wire [23:0] group_tag;
    wire [2:0]  group_age;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  bx_high = core_bx[11:5];
    /* verilator lint_on UNUSEDSIGNAL */

    sl_grouping #(
        .COUNT_BITS(COUNT_BITS)
    ) grouping (
        .clk                  (clk),
        .rst                  (rst),
        .phase                (phase),
        .bx                   (core_bx[4:0]),
        .hit_valid            (hit_valid),
        .hit                  (hit),
        .hit_tag              (hit_tag),
        .group_valid          (group_valid),
        .group_ref            (group_ref),
        .group_mask           (group_mask),
        .group_cell           (group_cell),
        .group_time           (group_time),
        .group_ref_cell       (group_ref_cell),
        .group_ref_time       (group_ref_time),
        .group_tag            (group_tag),
        .group_age            (group_age),
        .count_hits_in        (count_hits_in),
        .count_groups_formed  (count_groups_formed),
        .count_groups_sent    (count_groups_sent),
        .count_groups_dropped (count_groups_dropped)
    );

    // LATERALITY
    wire [7:0]  fit_addr;
    wire        cand_valid;
    wire [3:0]  cand_mask, cand_lat;
    wire [1:0]  cand_ref;
    wire [43:0] cand_drift;
    wire [11:0] cand_step;
    wire [23:0] cand_tag;
    wire [14:0] cand_time;
    wire [7:0]  cand_half;
    wire [9:0]  cand_drift_min, cand_drift_max;

    sl_laterality #(
        .COUNT_BITS(COUNT_BITS)
    ) laterality (
        .clk                  (clk),
        .rst                  (rst),
        .group_valid          (group_valid),
        .group_ref            (group_ref),
        .group_mask           (group_mask),
        .group_cell           (group_cell),
        .group_time           (group_time),
        .group_ref_cell       (group_ref_cell),
        .group_ref_time       (group_ref_time),
        .group_tag            (group_tag),
        .group_age            (group_age),
        .lat_addr             (lat_addr),
        .lat_word             (lat_word),
        .fit_addr             (fit_addr),
        .cand_valid           (cand_valid),
        .cand_mask            (cand_mask),
        .cand_lat             (cand_lat),
        .cand_ref             (cand_ref),
        .cand_drift           (cand_drift),
        .cand_step            (cand_step),
        .cand_tag             (cand_tag),
        .cand_time            (cand_time),
        .cand_half            (cand_half),
        .cand_drift_min       (cand_drift_min),
        .cand_drift_max       (cand_drift_max),
        .count_groups_empty   (count_groups_empty),
        .count_fits_requested (count_fits_requested),
        .count_fits_dropped   (count_fits_dropped),
        .count_fits_done      (count_fits_done)
    );

    // FIT
    sl_fit #(
        .COUNT_BITS(COUNT_BITS),
        .FIT_TABLE(FIT_TABLE)
    ) fit (
        .clk                  (clk),
        .rst                  (rst),
        .fit_addr             (fit_addr),
        .cand_valid           (cand_valid),
        .cand_mask            (cand_mask),
        .cand_lat             (cand_lat),
        .cand_ref             (cand_ref),
        .cand_drift           (cand_drift),
        .cand_step            (cand_step),
        .cand_tag             (cand_tag),
        .cand_time            (cand_time),
        .cand_half            (cand_half),
        .cand_drift_min       (cand_drift_min),
        .cand_drift_max       (cand_drift_max),
        .chi2_addr            (chi2_addr),
        .chi2_word            (chi2_word),
        .segment_valid        (segment_valid),
        .segment              (segment),
        .count_fits_rejected  (count_fits_rejected),
        .count_segments_out   (count_segments_out)
    );

endmodule
