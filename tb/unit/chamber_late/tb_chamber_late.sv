`timescale 1ns / 1ps
module tb_chamber_late;

    parameter GROUP   = 2;
    parameter ROM_DIR = "rtl/rom/";

    localparam [5:0] STAMP_A = 6'd17;
    localparam [5:0] STAMP_B = 6'd18;
    localparam [6:0] A_SL1 = 7'h25;        // generation 1, ghost-filter slot 5
    localparam [6:0] A_SL3 = 7'h4A;        // generation 2, slot 10
    localparam [6:0] B_SL1 = 7'h13;
    localparam [6:0] B_SL3 = 7'h31;

    reg clk = 1'b1;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg          phase = 1'b0;
    reg  [5:0]   core_bx = 6'd0;
    reg          cand_valid = 1'b0;
    reg  [80:0]  cand = 81'd0;
    reg  [31:0]  late_kill_mask0 = 32'd0, late_kill_mask1 = 32'd0;
    reg  [63:0]  late_kill_gen0 = 64'd0, late_kill_gen1 = 64'd0;
    wire         slot_valid;
    wire [39:0]  slot;
    wire [5:0]   slot_bx;
    wire [319:0] counters;

    chamber_back_phi #(.GROUP(GROUP), .ROM_DIR(ROM_DIR)) dut (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .cand_valid(cand_valid), .cand(cand),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .released_valid(2'b00), .released_id0(7'd0), .released_id1(7'd0),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx), .counters(counters)
    );

    integer checks = 0;
    integer errors = 0;

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            $display("ERROR %0t ns: %s", $time, what);
        end
    endtask

    // CORE TIME
    // Inputs change on the falling edge. Phase 0 starts a new BX.
    task automatic step;
        @(negedge clk);
        cand_valid = 1'b0;
        late_kill_mask0 = 32'd0;
        late_kill_mask1 = 32'd0;
        late_kill_gen0 = 64'd0;
        late_kill_gen1 = 64'd0;
        phase = !phase;
        if (!phase)
            core_bx = core_bx + 6'd1;
    endtask

    // OUTPUT SLOTS
    // The slot of stamp s leaves the scheduler with slot_bx s + 32.
    reg [39:0] slot_seen [0:63];
    reg        slot_taken [0:63];
    integer    i;

    always @(posedge clk)
        if (!rst && slot_valid) begin
            slot_seen[slot_bx] <= slot;
            slot_taken[slot_bx] <= 1'b1;
        end

    // CANDIDATES
    function automatic [80:0] candidate(input [6:0] sl3, input [6:0] sl1, input [5:0] stamp,
                                        input [2:0] quality, input [11:0] chi2, input [12:0] slope,
                                        input [17:0] position, input [14:0] t0);
        candidate = {sl3, sl1, stamp, quality, chi2, slope, position, t0};
    endfunction

    wire [80:0] cand_a = candidate(A_SL3, A_SL1, STAMP_A, 3'd5, 12'd40, 13'h0123, 18'h01234, 15'h0456);
    reg  [80:0] cand_b;

    // SCENARIO
    // From a reset, A enters at phase 0 of BX STAMP_A + 23, the refit's
    // earliest. A late kill of one of A's segments (kill_stream 0 for SL1,
    // 1 for SL3, -1 for none) comes kill_after cycles after A's entry, and B
    // enters b_after cycles after A. The slots of both stamps are returned.
    task automatic scenario(input bit send_a, input integer kill_stream, input integer kill_after,
                            input integer b_after, output reg [39:0] slot_a, output reg [39:0] slot_b,
                            output reg taken_a, output reg taken_b);
        integer cycle;
        rst = 1'b1;
        for (i = 0; i < 64; i = i + 1)
            slot_taken[i] = 1'b0;
        repeat (8) step;
        rst = 1'b0;
        while (!(core_bx == STAMP_A + 6'd22 && phase == 1'b1))
            step;

        for (cycle = 0; cycle < 2 * 50; cycle = cycle + 1) begin
            step;
            if (cycle == 0 && send_a) begin
                cand_valid = 1'b1;
                cand = cand_a;
            end
            if (cycle == b_after) begin
                cand_valid = 1'b1;
                cand = cand_b;
            end
            if (cycle == kill_after && send_a && kill_stream == 0) begin
                late_kill_mask0[A_SL1[4:0]] = 1'b1;
                late_kill_gen0[2 * A_SL1[4:0] +: 2] = A_SL1[6:5];
            end
            if (cycle == kill_after && send_a && kill_stream == 1) begin
                late_kill_mask1[A_SL3[4:0]] = 1'b1;
                late_kill_gen1[2 * A_SL3[4:0] +: 2] = A_SL3[6:5];
            end
        end
        step;
        slot_a = slot_seen[STAMP_A + 6'd32];
        slot_b = slot_seen[STAMP_B + 6'd32];
        taken_a = slot_taken[STAMP_A + 6'd32];
        taken_b = slot_taken[STAMP_B + 6'd32];
    endtask

    reg [39:0] alone_b, alone_a, slot_a, slot_b;
    reg        taken_a, taken_b;

    task automatic late_case(input integer shared, input integer kill_after, input integer b_after);
        string name;
        name = $sformatf("SL%0d of A killed %0d cycles after its entry, B %0d cycles after A",
                         shared == 0 ? 1 : 3, kill_after, b_after);
        scenario(1'b1, shared == 0 ? 0 : 1, kill_after, b_after, slot_a, slot_b, taken_a, taken_b);
        check(taken_a && slot_a == 40'd0, {name, $sformatf(": A leaves %010h", slot_a)});
        check(taken_b && slot_b == alone_b, {name, $sformatf(": B's slot %010h, B alone %010h", slot_b, alone_b)});
    endtask

    // CASES
    // B shares one segment with A and is worse, so with both segments of A
    // alive B loses its duel. Once the other segment of A is late-killed,
    // A is no longer a candidate and B must leave in its own slot, exactly
    // as it does alone.
    integer    shared, kill_after, b_after;

    initial begin
        for (shared = 0; shared < 2; shared = shared + 1) begin
            // shared = 0: B takes A's SL3 segment and A's SL1 is killed
            cand_b = shared == 0 ? candidate(A_SL3, B_SL1, STAMP_B, 3'd4, 12'd25, 13'h0101, 18'h01100, 15'h0321)
                                 : candidate(B_SL3, A_SL1, STAMP_B, 3'd4, 12'd25, 13'h0101, 18'h01100, 15'h0321);

            scenario(1'b0, -1, 0, 2, slot_a, alone_b, taken_a, taken_b);
            check(taken_b && alone_b != 40'd0, $sformatf("shared %0d: B alone leaves no primitive", shared));

            scenario(1'b1, -1, 0, 2, alone_a, slot_b, taken_a, taken_b);
            check(taken_a && alone_a != 40'd0, $sformatf("shared %0d: A leaves no primitive without a late kill", shared));
            check(taken_b && slot_b == 40'd0,
                  $sformatf("shared %0d: B leaves %010h although A beats it", shared, slot_b));

            // A's segment killed before B's verdict: well before B's entry,
            // in the cycle before it, in it, and while B is compared
            for (kill_after = 1; kill_after <= 10; kill_after = kill_after + 1)
                for (b_after = 2; b_after <= 10; b_after = b_after + 1)
                    if (kill_after == 1 || b_after == 10 || (b_after >= kill_after - 1 && b_after <= kill_after + 1))
                        late_case(shared, kill_after, b_after);

            // killed after B lost its duel, up to B's age of 27 BX
            for (kill_after = 4; kill_after <= 10; kill_after = kill_after + 2)
                late_case(shared, kill_after, 2);
        end

        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

    initial begin
        #10000000;
        $display("ERROR simulation time-out");
        $display("RESULT fail errors=%0d checks=%0d", errors + 1, checks);
        $finish;
    end

endmodule
