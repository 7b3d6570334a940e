// Two SL fronts sharing the laterality and chi-square tables, SL 2g on port A and 2g + 1 on port B.
module sl_front_pair #(
    parameter COUNT_BITS = 32,
    parameter LAT_TABLE  = "rtl/rom/lat_table.hex",
    parameter FIT_TABLE  = "rtl/rom/sl_fit_table.hex"
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    phase,
    input  wire [11:0]             core_bx,
    input  wire [1:0]              hit_valid,      // SL s on bit s
    input  wire [47:0]             hit,            // SL s on [24s+23:24s]
    input  wire [11:0]             hit_tag,        // SL s on [6s+5:6s]

    output wire [1:0]              segment_valid,
    output wire [191:0]            segment,        // SL s on [96s+95:96s]

    output wire [2*COUNT_BITS-1:0] count_hits_in,  // SL s on the upper or lower half
    output wire [2*COUNT_BITS-1:0] count_groups_formed,
    output wire [2*COUNT_BITS-1:0] count_groups_sent,
    output wire [2*COUNT_BITS-1:0] count_groups_dropped,
    output wire [2*COUNT_BITS-1:0] count_groups_empty,
    output wire [2*COUNT_BITS-1:0] count_fits_requested,
    output wire [2*COUNT_BITS-1:0] count_fits_dropped,
    output wire [2*COUNT_BITS-1:0] count_fits_done,
    output wire [2*COUNT_BITS-1:0] count_fits_rejected,
    output wire [2*COUNT_BITS-1:0] count_segments_out
);

    // TABLES
    wire [21:0] lat_addr;
    wire [31:0] lat_word;

    lat_table_pair #(
        .LAT_TABLE(LAT_TABLE)
    ) lat_table (
        .clk    (clk),
        .addr_a (lat_addr[10:0]),
        .word_a (lat_word[15:0]),
        .addr_b (lat_addr[21:11]),
        .word_b (lat_word[31:16])
    );

    // Chi-square of a 4-hit fit by class and |e|, {reject, chi2}. Classes 2
    // and 3 are addressed with e / 2, so their gains are doubled.
    function [10:0] chi2_entry(input [9:0] address);
        integer gain, width;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [31:0] square;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            case (address[9:8])
                2'd0:    gain = 1024;
                2'd1:    gain = 458;
                2'd2:    gain = 2 * 418;
                default: gain = 2 * 274;
            endcase
            width = (address[7:0] * gain + 128) >> 8;
            if (width >= 256)
                chi2_entry = 11'h400;
            else begin
                square     = (width * width + 32) >> 6;
                chi2_entry = square[10:0];
            end
        end
    endfunction

    reg  [10:0] chi2_rom [0:1023];
    wire [19:0] chi2_addr;
    reg  [21:0] chi2_word;
    integer     n;

    initial
        for (n = 0; n < 1024; n = n + 1)
            chi2_rom[n] = chi2_entry(n[9:0]);

    always @(posedge clk) begin
        chi2_word[10:0]  <= chi2_rom[chi2_addr[9:0]];
        chi2_word[21:11] <= chi2_rom[chi2_addr[19:10]];
    end

    // FRONTS
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : sl
            sl_front #(
                .COUNT_BITS(COUNT_BITS),
                .FIT_TABLE(FIT_TABLE)
            ) front (
                .clk                  (clk),
                .rst                  (rst),
                .phase                (phase),
                .core_bx              (core_bx),
                .hit_valid            (hit_valid[s]),
                .hit                  (hit[24*s +: 24]),
                .hit_tag              (hit_tag[6*s +: 6]),
                .segment_valid        (segment_valid[s]),
                .segment              (segment[96*s +: 96]),
                .lat_addr             (lat_addr[11*s +: 11]),
                .lat_word             (lat_word[16*s +: 16]),
                .chi2_addr            (chi2_addr[10*s +: 10]),
                .chi2_word            (chi2_word[11*s +: 11]),
                .count_hits_in        (count_hits_in[COUNT_BITS*s +: COUNT_BITS]),
                .count_groups_formed  (count_groups_formed[COUNT_BITS*s +: COUNT_BITS]),
                .count_groups_sent    (count_groups_sent[COUNT_BITS*s +: COUNT_BITS]),
                .count_groups_dropped (count_groups_dropped[COUNT_BITS*s +: COUNT_BITS]),
                .count_groups_empty   (count_groups_empty[COUNT_BITS*s +: COUNT_BITS]),
                .count_fits_requested (count_fits_requested[COUNT_BITS*s +: COUNT_BITS]),
                .count_fits_dropped   (count_fits_dropped[COUNT_BITS*s +: COUNT_BITS]),
                .count_fits_done      (count_fits_done[COUNT_BITS*s +: COUNT_BITS]),
                .count_fits_rejected  (count_fits_rejected[COUNT_BITS*s +: COUNT_BITS]),
                .count_segments_out   (count_segments_out[COUNT_BITS*s +: COUNT_BITS])
            );
        end
    endgenerate

endmodule
