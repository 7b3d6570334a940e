// Reset synchronizer: released after two clock edges, asserted at once or through the same two flops.
module reset_sync #(
    parameter integer COPIES = 1,         // identical outputs, one per load group
    parameter integer SYNC_ASSERT = 0     // 1: asserted on clk too
) (
    input  wire              clk,
    input  wire              reset_in,    // active high, any domain
    output wire [COPIES-1:0] reset_out    // active high, released on clk
);

    reg              first;
    reg [COPIES-1:0] last;

    // A domain whose logic gates memory writes with its reset takes the
    // reset on its own clock, so that no write sees the reset change inside
    // its setup window. The copies then follow a two-flop synchronizer.
    genvar copy;
    generate
        if (SYNC_ASSERT != 0) begin : sync_assert
            reg meta;

            always @(posedge clk) begin
                meta  <= reset_in;
                first <= meta;
            end
        end else begin : async_assert
            always @(posedge clk or posedge reset_in) begin
                if (reset_in)
                    first <= 1'b1;
                else
                    first <= 1'b0;
            end
        end

        // The copies share one input, so keep stops synthesis from merging
        // them. Keep holds only on a process of its own: the copies of one
        // vector process were merged into a single register driving the
        // whole core.
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copy_reg
            if (SYNC_ASSERT != 0) begin : sync_copy
                (* keep *)
                always @(posedge clk)
                    last[copy] <= first;
            end else begin : async_copy
                (* keep *)
                always @(posedge clk or posedge reset_in) begin
                    if (reset_in)
                        last[copy] <= 1'b1;
                    else
                        last[copy] <= first;
                end
            end
        end
    endgenerate

    assign reset_out = last;

endmodule
