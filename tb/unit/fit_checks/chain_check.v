`timescale 1ns / 1ps
// KIND 0: a + (c ^ d), 1: ~a + (b ? c : d), each with the carry input added.
module chain_check #(
    parameter WIDTH = 9,
    parameter [15:0] FUNCTION = 16'hA55A,
    parameter KIND = 0
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire [WIDTH-1:0] d,
    input  wire             carry,
    output wire             ok
);

    wire [WIDTH-1:0] chained, expected;
    wire [WIDTH-1:0] picked = (b & c) | (~b & d);

    sl_carry_chain #(.WIDTH(WIDTH), .FUNCTION(FUNCTION)) dut (
        .a(a), .b(b), .c(c), .d(d), .carry(carry), .sum(chained));

    assign expected = KIND == 0 ? a + (c ^ d) + carry : ~a + picked + carry;
    assign ok = chained == expected;

endmodule
