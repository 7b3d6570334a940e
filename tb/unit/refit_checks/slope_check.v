`timescale 1ns / 1ps
// Output slope of the refit against round(slopef / 8) saturated to 13 bits, as
// in the model. slope_f and slope_7 are made ports of chamber_refit by the script.
module slope_check (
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

    wire [22:0] slope_f;
    wire [12:0] slope_7;

    chamber_refit dut (
        .clk(clk), .rst(rst), .rec_valid(rec_valid), .rec(rec),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .rom_addr(), .rom_word(rom_word), .cand_valid(), .cand(), .count_refits(),
        .count_refit_drops(), .slope_f(slope_f), .slope_7(slope_7));

    wire signed [23:0] slope   = {slope_f[22], slope_f};
    wire signed [20:0] rounded = (slope + 24'sd4) >>> 3;
    wire [12:0]        expected = rounded > 21'sd4095 ? 13'h0FFF
                                : rounded < -21'sd4096 ? 13'h1000 : rounded[12:0];
    reg  [12:0]        expected_7;

    always @(posedge clk)
        expected_7 <= expected;

    assign ok = slope_7 == expected_7;

endmodule
