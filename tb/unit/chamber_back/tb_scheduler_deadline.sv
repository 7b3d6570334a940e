`timescale 1ns / 1ps
module tb_scheduler_deadline;

    parameter CYCLES = 20000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    reg         rst = 1'b1;
    reg         phase = 1'b0;
    reg  [5:0]  core_bx = 6'd0;
    reg         item_valid = 1'b0;
    reg  [78:0] item = 79'd0;
    reg  [4:0]  next_address = 5'd0;
    wire [27:0] look_ids;
    wire [3:0]  look_uses;
    wire        slot_valid;
    wire [39:0] slot;
    wire [5:0]  slot_bx;
    wire [15:0] received, late_drops, slot_drops, filter_cancels, late_cancels, sent, empty_slots;
    wire [15:0] filter_kill_misses, late_kill_misses, crowded_losses;

    output_scheduler dut (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .item_valid(item_valid), .item(item),
        .next_address(next_address), .later_address(5'd0), .input_killed(1'b0),
        .held_ids(), .held_uses(), .held_killed(2'b00), .written_killed(1'b0),
        .look_ids(look_ids), .look_uses(look_uses), .look_killed(2'b00),
        .filter_occupied(16'd0), .filter_high(16'd0), .filter_alive(16'd0), .filter_named(16'd0),
        .filter_named_next(16'd0), .filter_occupied_next(16'd0), .filter_high_next(16'd0),
        .arriving_valid(1'b0), .arriving_cid(5'd0),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx),
        .count_received(received), .count_late_drops(late_drops), .count_slot_drops(slot_drops),
        .count_filter_cancels(filter_cancels), .count_late_cancels(late_cancels), .count_sent(sent),
        .count_empty_slots(empty_slots), .count_filter_kill_misses(filter_kill_misses),
        .count_late_kill_misses(late_kill_misses), .count_crowded_losses(crowded_losses)
    );

    // STIMULUS AND CHECK
    // An item with a random stamp arrives in every cycle, its stamp[4:0]
    // announced on next_address in the cycle before. Every item that is too
    // late counts in late_drops two cycles later, so the count is compared
    // with the late items up to two cycles back.
    integer n, checks = 0, errors = 0, late = 0, in_time = 0;
    reg [15:0] expected [0:1];
    reg [5:0]  age;
    reg        stamp_high;

    initial begin
        expected[0] = 16'd0;
        expected[1] = 16'd0;
        for (n = 0; n < CYCLES; n = n + 1) begin
            @(negedge clk);
            if (n == 4)
                rst = 1'b0;
            if (!rst && item_valid) begin
                age = core_bx - item[57:52];
                if ({age, phase} > 7'd59)
                    late = late + 1;
                else
                    in_time = in_time + 1;
            end
            if (n > 6) begin
                checks = checks + 1;
                if (late_drops !== expected[1]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR cycle %0d: late_drops %0d, expected %0d", n, late_drops,
                                 expected[1]);
                end
            end
            expected[1] = expected[0];
            expected[0] = rst ? 16'd0 : late[15:0];

            // next cycle
            stamp_high = $random;
            @(posedge clk);
            #1;
            if (phase)
                core_bx = core_bx + 6'd1;
            phase      = !phase;
            item       = {$random, $random, $random};
            item[57:52] = {stamp_high, next_address};
            item_valid = !rst;
            next_address = $random;
        end
        if (errors == 0 && late > 1000 && in_time > 1000)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d late=%0d in_time=%0d", errors, late, in_time);
        $finish;
    end

endmodule
