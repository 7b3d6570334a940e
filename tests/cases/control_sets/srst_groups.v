// Test design for the FF control-set check: eight bookkeeping bits with a
// synchronous clear each (groups of one FF), and a 16-bit register with one
// shared synchronous clear and enable.
module srst_groups (
    input  wire        clk,
    input  wire [7:0]  set_bit,
    input  wire [7:0]  clear_bit,
    input  wire        clear_all,
    input  wire        load,
    input  wire [15:0] value,
    output reg  [7:0]  flags,
    output reg  [15:0] word
);
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1)
            if (clear_bit[i])
                flags[i] <= 1'b0;
            else if (set_bit[i])
                flags[i] <= 1'b1;
        if (clear_all)
            word <= 16'd0;
        else if (load)
            word <= value;
    end
endmodule
