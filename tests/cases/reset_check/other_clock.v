// Reset of one clock taken by another clock once through a synchronizer and once as a logic term.
module other_clock (
    input  wire       clk,
    input  wire       other_clk,
    input  wire       reset_request,
    input  wire [3:0] data,
    output reg  [3:0] held,
    output wire       reset_seen
);

    wire      reset;
    reg [1:0] reset_sync_other;

    reset_sync domain_reset (.clk(clk), .reset_in(reset_request), .reset_out(reset));

    always @(posedge other_clk)
        reset_sync_other <= {reset_sync_other[0], reset};

    assign reset_seen = reset_sync_other[1];

    always @(posedge other_clk)
        held <= reset ? 4'd0 : data;

endmodule
