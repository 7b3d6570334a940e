// Slot memory whose write address and valid bit take an asynchronously asserted reset as a logic term.
module write_gated (
    input  wire       clk,
    input  wire       reset_request,
    input  wire       valid,
    input  wire [2:0] slot,
    input  wire [2:0] now,
    input  wire [3:0] data,
    input  wire [2:0] read_slot,
    output wire [4:0] read_data
);

    wire reset;

    reset_sync domain_reset (.clk(clk), .reset_in(reset_request), .reset_out(reset));

    reg  [4:0] slots [0:7];
    wire       accept = valid && !reset;
    wire [2:0] address = accept ? slot : now;

    always @(posedge clk)
        slots[address] <= {accept, data};

    assign read_data = slots[read_slot];

endmodule
