`timescale 1ns / 1ps
// Early late-kill queries against same-cycle queries of the same ids.
module tb_late_kill_early #(
    parameter integer CYCLES = 20000
);

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst = 1'b1;
    reg         phase = 1'b0;
    reg  [5:0]  core_bx = 6'd0;
    reg  [31:0] mask0 = 0, mask1 = 0;
    reg  [63:0] gen0 = 0, gen1 = 0;
    reg  [13:0] ids_now = 0, ids_next = 0;
    reg  [1:0]  uses_now = 0, uses_next = 0;

    // QUERIES
    // 0 and 1: same cycle on ids_now, tree and direct
    // 2 and 4: early on ids_next, tree and direct, answering for ids_now
    // 3: same cycle on ids_next, the answer on the records before the change
    wire [4:0]  killed;

    late_kill_table #(.QUERIES(5), .DIRECT(5'b10010), .EARLY(5'b10100)) dut (
        .clk(clk), .rst(rst), .core_bx(core_bx),
        .late_kill_mask0(mask0), .late_kill_gen0(gen0),
        .late_kill_mask1(mask1), .late_kill_gen1(gen1),
        .query_ids({ids_next, ids_next, ids_next, ids_now, ids_now}),
        .query_uses({uses_next, uses_next, uses_next, uses_now, uses_now}),
        .query_killed(killed),
        .count_recorded(), .count_overwrites()
    );

    integer checks = 0;
    integer errors = 0;
    integer newly_killed = 0;            // named by a record written in the cycle before
    integer newly_spared = 0;            // record aged out or overwritten in the cycle before
    integer cycle;
    reg     earlier;                     // same-cycle answer one cycle earlier
    reg     started = 1'b0;

    // STIMULUS
    // A few slots and generations per stream, so that queries often name
    // records that change in the cycle before. The density changes every
    // 2,048 cycles, and quiet stretches let records reach 48 BX.
    integer density;

    function [6:0] pick_id;
        input integer spread;
        begin
            pick_id = {$urandom_range(3, 0), 5'd0} | (spread ? $urandom_range(31, 0) : $urandom_range(3, 0));
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        phase <= ~phase;
        if (phase)
            core_bx <= core_bx + 6'd1;

        if (cycle % 2048 == 0)
            density <= $urandom_range(60, 2);

        rst <= cycle < 4 || $urandom_range(20000, 0) == 0;

        mask0 <= $urandom_range(density, 0) == 0 ? (32'd1 << $urandom_range(3, 0)) | ($urandom_range(7, 0) == 0 ? $urandom : 32'd0) : 32'd0;
        mask1 <= $urandom_range(density, 0) == 0 ? (32'd1 << $urandom_range(3, 0)) | ($urandom_range(7, 0) == 0 ? $urandom : 32'd0) : 32'd0;
        gen0  <= {$urandom, $urandom};
        gen1  <= {$urandom, $urandom};

        ids_now   <= ids_next;
        uses_now  <= uses_next;
        ids_next  <= {pick_id($urandom_range(9, 0) == 0), pick_id($urandom_range(9, 0) == 0)};
        uses_next <= $urandom_range(3, 0);
    end

    initial cycle = 0;
    initial density = 20;

    // CHECKS
    // Sampled before the edge, once the records are known after the first reset.
    always @(negedge clk) begin
        if (started) begin
            checks = checks + 2;
            if (killed[2] !== killed[0]) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("ERROR cycle %0d: early tree answer %b, same-cycle answer %b (ids %h uses %b)",
                             cycle, killed[2], killed[0], ids_now, uses_now);
            end
            if (killed[4] !== killed[1]) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("ERROR cycle %0d: early direct answer %b, same-cycle answer %b (ids %h uses %b)",
                             cycle, killed[4], killed[1], ids_now, uses_now);
            end
            if (!earlier && killed[0])
                newly_killed = newly_killed + 1;
            if (earlier && !killed[0])
                newly_spared = newly_spared + 1;
        end
        earlier = killed[3];
        if (cycle == 6)
            started = 1'b1;
        if (cycle == CYCLES) begin
            $display("%0d cycles, %0d answers killed by the cycle before, %0d spared by it",
                     cycle, newly_killed, newly_spared);
            if (newly_killed < 20 || newly_spared < 20) begin
                $display("ERROR too few answers changed by the cycle before");
                errors = errors + 1;
            end
            if (errors == 0)
                $display("RESULT pass checks=%0d", checks);
            else
                $display("RESULT fail errors=%0d", errors);
            $finish;
        end
    end

endmodule
