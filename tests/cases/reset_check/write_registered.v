// Slot memory whose write takes the reset through a register of the write clock.
module write_registered (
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
    reg  write_reset;

    reset_sync domain_reset (.clk(clk), .reset_in(reset_request), .reset_out(reset));

    always @(posedge clk)
        write_reset <= reset;

    reg  [4:0] slots [0:7];
    wire       accept = valid && !write_reset;
    wire [2:0] address = accept ? slot : now;

    always @(posedge clk)
        slots[address] <= {accept, data};

    assign read_data = slots[read_slot];

endmodule
