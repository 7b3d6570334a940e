// Adders, subtractors and comparators of mixed widths for the carry-chain packing check.
module carry_mix (
    input  wire        clk,
    input  wire [16:0] a,
    input  wire [16:0] b,
    input  wire        carry_in,
    output reg  [72:0] result
);

always @(posedge clk) begin
    result[8:0]   <= a[8:0] + b[8:0];
    result[16:9]  <= a[7:0] - b[7:0];
    result[17]    <= a[12:0] < b[12:0];
    result[18]    <= $signed(a[9:0]) >= $signed(b[9:0]);
    result[35:19] <= a + b + carry_in;
    result[41:36] <= a[5:0] - b[16:11];
    result[48:42] <= {1'b0, a[5:0]} + 7'd1;
    result[49]    <= a[15:0] > 16'd1234;
    result[66:50] <= $signed(a) - $signed(b[10:0]);
    result[72:67] <= a[4:0] + b[4:0];
end

endmodule
