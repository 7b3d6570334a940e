`timescale 1ns / 1ps
// Range test and square table of the refit's residual lanes. A present lane
// must be taken as saturating exactly when |q| >= 256 and must otherwise read
// q^2, and an absent lane must read 0. The lane registers are made ports of
// chamber_refit by the script.
module residual_check (
    input  wire         clk,
    input  wire         rst,
    input  wire         rec_valid,
    input  wire [247:0] rec,
    input  wire [31:0]  late_kill_mask0,
    input  wire [63:0]  late_kill_gen0,
    input  wire [31:0]  late_kill_mask1,
    input  wire [63:0]  late_kill_gen1,
    input  wire [179:0] rom_word,
    output wire         ok
);

    wire [51:0] residual_high;
    wire [31:0] residual_low;
    wire [3:0]  residual_present, oversize;
    wire [63:0] square_read;

    chamber_refit dut (
        .clk(clk), .rst(rst), .rec_valid(rec_valid), .rec(rec),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .rom_addr(), .rom_word(rom_word), .cand_valid(), .cand(), .count_refits(),
        .count_refit_drops(), .residual_high(residual_high), .residual_low(residual_low),
        .residual_present(residual_present), .oversize(oversize), .square_read(square_read));

    wire [3:0] above, lane_ok;
    reg  [3:0] above_next;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : lane
            wire signed [20:0] q_low = ~{residual_high[13*h +: 13], residual_low[8*h +: 8]};
            wire signed [24:0] q = q_low;
            wire        [24:0] magnitude = q[24] ? -q : q;
            wire        [49:0] square = magnitude * magnitude;
            wire        [15:0] read = square_read[16*h +: 16];

            assign above[h]   = residual_present[h] && magnitude >= 25'd256;
            assign lane_ok[h] = residual_present[h] ? above[h] || read == square[15:0] : read == 16'd0;
        end
    endgenerate

    // The range test is registered with the squares, a cycle after the residuals.
    always @(posedge clk)
        above_next <= above;

    assign ok = oversize == above_next && &lane_ok;

endmodule
