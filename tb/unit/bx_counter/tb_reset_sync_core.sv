`timescale 1ns / 1ps
module tb_reset_sync_core;

    reg clk = 1'b0;
    reg reset_in = 1'b1;
    wire [2:0] reset_out;

    reset_sync #(.COPIES(3), .SYNC_ASSERT(1)) dut (.clk(clk), .reset_in(reset_in), .reset_out(reset_out));

    integer checks = 0;
    integer errors = 0;
    integer edges, offset;
    reg [2:0] held;

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %s at %0t", what, $time);
        end
    endtask

    task automatic tick;
        #5 clk = 1'b1;
        #5 clk = 1'b0;
    endtask

    // STABLE BETWEEN EDGES
    always @(reset_out)
        if ($time > 0)
            check(clk === 1'b1, "reset_out changes away from a rising edge");

    initial begin
        repeat (4) tick;
        check(reset_out === 3'b111, "reset_out not asserted after power-up with reset_in high");

        // RELEASE AND ASSERTION TAKE THREE EDGES, FROM ANY OFFSET
        for (offset = 1; offset < 10; offset = offset + 3) begin
            #(offset) reset_in = 1'b0;
            #(10 - offset) held = reset_out;
            for (edges = 1; edges <= 4; edges = edges + 1) begin
                tick;
                check(reset_out === (edges < 3 ? 3'b111 : 3'b000),
                      $sformatf("release: reset_out %b on edge %0d, offset %0d", reset_out, edges, offset));
            end
            #(offset) reset_in = 1'b1;
            held = reset_out;
            #(10 - offset) check(reset_out === held, "reset_out follows reset_in without a clock edge");
            for (edges = 1; edges <= 4; edges = edges + 1) begin
                tick;
                check(reset_out === (edges < 3 ? 3'b000 : 3'b111),
                      $sformatf("assertion: reset_out %b on edge %0d, offset %0d", reset_out, edges, offset));
            end
        end

        // A LEVEL OF TWO PERIODS IS NEVER MISSED
        reset_in = 1'b0;
        repeat (4) tick;
        edges = 0;
        fork
            begin
                #3 reset_in = 1'b1;
                #20 reset_in = 1'b0;
            end
            repeat (6) begin
                tick;
                if (reset_out === 3'b111)
                    edges = edges + 1;
            end
        join
        check(edges >= 2, "a reset_in level of two periods does not reach reset_out");

        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
