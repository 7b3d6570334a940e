// Reset synchronizer: asserted asynchronously, released after two clock edges.
module reset_sync #(
    parameter integer COPIES = 1          // identical outputs, one per load group
) (
    input  wire              clk,
    input  wire              reset_in,    // active high, any domain
    output wire [COPIES-1:0] reset_out    // active high, released on clk
);

    reg              first;
    reg [COPIES-1:0] last;

    always @(posedge clk or posedge reset_in) begin
        if (reset_in)
            first <= 1'b1;
        else
            first <= 1'b0;
    end

    // The copies share one input, so keep stops synthesis from merging them.
    // Keep holds only on a process of its own: the copies of one vector
    // process were merged into a single register driving the whole core.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copy_reg
            (* keep *)
            always @(posedge clk or posedge reset_in) begin
                if (reset_in)
                    last[copy] <= 1'b1;
                else
                    last[copy] <= first;
            end
        end
    endgenerate

    assign reset_out = last;

endmodule
