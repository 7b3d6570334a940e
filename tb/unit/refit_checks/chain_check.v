`timescale 1ns / 1ps
// KIND 0: a + (c ^ d), 1: ~a + (b ? c : d), 2: a + (b ? c : d), 3: a + (c ^ b) with d
// high, 4: (a ^ b) + (c ^ b) with d high, each with the carry input added.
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

    chamber_refit_chain #(.WIDTH(WIDTH), .FUNCTION(FUNCTION)) dut (
        .a(a), .b(b), .c(c), .d(KIND >= 3 ? {WIDTH{1'b1}} : d), .carry(carry), .sum(chained));

    assign expected = KIND == 0 ? a + (c ^ d) + carry
                    : KIND == 1 ? ~a + picked + carry
                    : KIND == 2 ? a + picked + carry
                    : KIND == 3 ? a + (c ^ b) + carry
                    :             (a ^ b) + (c ^ b) + carry;
    assign ok = chained == expected;

endmodule
