`timescale 1ps / 1ps
module tb_late_align;

    // The lock time-out, the PLL reset pulse and the group 0 time-out are
    // scaled down so that a late group 0 fits in a short run.
    localparam integer SYS_PERIOD = 8002;          // 250 ppm slow crystal
    localparam integer BX_HALF = 12500;
    localparam integer RX_LATENCY = 3;
    localparam integer LOCK_TIMEOUT = 12500;
    localparam integer PLL_RESET_CYCLES = 1250;
    localparam integer ALIGN_TIMEOUT = 6250;       // 50 us
    localparam integer ALIGN_ALLOWANCE = 20000000; // in frame to aligned count, ps

    reg sys_clk = 1'b0;
    reg sys_reset = 1'b1;
    reg bx_clk_pin = 1'b0;
    reg rx_reset_command = 1'b0;

    wire pll_bx_reset, rx_eclk_stop, tx_eclk_stop, rx_div_reset, tx_div_reset;
    wire rx_reset_request, core_reset_request, tx_reset_request, align_request;
    wire bx_clock_ok, running, count_aligned;
    wire pll_bx_lock, core_clk, bx_ref, rx_eclk, tx_eclk, rx_clk, tx_clk;
    wire align_done, rx_div_ok, tx_div_ok;
    wire [11:0] bx_count, core_bx, rx_bx, tx_bx;
    wire core_phase;
    wire [1:0] rx_phase, tx_phase;

    reg  [2:0] group0_offset = 3'd0;
    reg  [2:0] frame_phase = 3'd0;
    reg        group0_aligned = 1'b0;            // also the receiver's frame valid

    // DESIGN
    clock_gen clocks (
        .bx_clk_pin(bx_clk_pin), .xtal_pin(1'b0),
        .pll_bx_reset(pll_bx_reset),
        .rx_eclk_stop(rx_eclk_stop), .tx_eclk_stop(tx_eclk_stop),
        .rx_div_reset(rx_div_reset), .tx_div_reset(tx_div_reset),
        .pll_bx_lock(pll_bx_lock), .pll_sys_lock(),
        .core_clk(core_clk), .bx_ref(bx_ref), .rx_eclk(rx_eclk), .tx_eclk(tx_eclk),
        .rx_clk(rx_clk), .tx_clk(tx_clk), .sys_clk(), .sdram_rd_clk()
    );

    bx_counter #(.RX_LATENCY(RX_LATENCY)) time_base (
        .bx_ref(bx_ref), .core_clk(core_clk), .rx_clk(rx_clk), .tx_clk(tx_clk),
        .bx_lock(pll_bx_lock),
        .sys_clk(sys_clk), .sys_reset(sys_reset),
        .align_request(align_request), .align_done(align_done), .group0_offset(group0_offset),
        .frame_valid(group0_aligned), .frame_phase(frame_phase),
        .bx_count(bx_count), .core_bx(core_bx), .core_phase(core_phase),
        .rx_bx(rx_bx), .rx_phase(rx_phase), .tx_bx(tx_bx), .tx_phase(tx_phase),
        .rx_div_ok(rx_div_ok), .tx_div_ok(tx_div_ok)
    );

    supervisor #(
        .LOCK_TIMEOUT(LOCK_TIMEOUT),
        .PLL_RESET_CYCLES(PLL_RESET_CYCLES),
        .ALIGN_TIMEOUT(ALIGN_TIMEOUT)
    ) dut (
        .sys_clk(sys_clk), .sys_reset(sys_reset), .bx_clk_pin(bx_clk_pin),
        .pll_bx_lock(pll_bx_lock), .rx_div_ok(rx_div_ok), .tx_div_ok(tx_div_ok),
        .group0_aligned(group0_aligned), .align_done(align_done),
        .rx_reset_command(rx_reset_command), .core_reset_command(1'b0), .tx_reset_command(1'b0),
        .pll_bx_reset(pll_bx_reset), .rx_eclk_stop(rx_eclk_stop), .tx_eclk_stop(tx_eclk_stop),
        .rx_div_reset(rx_div_reset), .tx_div_reset(tx_div_reset),
        .rx_reset_request(rx_reset_request), .core_reset_request(core_reset_request),
        .tx_reset_request(tx_reset_request), .align_request(align_request),
        .bx_clock_ok(bx_clock_ok), .running(running), .count_aligned(count_aligned),
        .state(), .divider_restarts(), .pll_resets(), .recoveries()
    );

    // DOMAIN RESETS
    wire rx_reset, core_reset, tx_reset;
    reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(rx_reset_request), .reset_out(rx_reset));
    reset_sync core_reset_sync (.clk(core_clk), .reset_in(core_reset_request), .reset_out(core_reset));
    reset_sync tx_reset_sync (.clk(tx_clk), .reset_in(tx_reset_request), .reset_out(tx_reset));

    integer checks = 0;
    integer errors = 0;

    integer shown = 0;

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            shown = shown + 1;
            if (shown <= 40)
                $display("ERROR %0t ps: %s", $time, what);
        end
    endtask

    function automatic integer now;
        now = $time;
    endfunction

    // CLOCKS
    always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;

    // The sender counts its own BX on, with or without the clock at the pin.
    reg     bx_run = 1'b1;
    reg     sender_clk = 1'b0;
    integer sender = 0;
    always begin
        #(BX_HALF);
        sender_clk = ~sender_clk;
        if (sender_clk)
            sender = sender + 1;
        bx_clk_pin = bx_run & sender_clk;
    end

    // SENDER PATTERN AT THE RECEIVER
    // A frame of pattern phase sender + shift is presented from 16.7 ns after
    // a bx_ref edge, which the receiver samples in rx phase 1 and the check
    // below reads at the next edge. The shift is drawn when group 0 first
    // comes in frame after a lock, so that the counter starts wrong_by BX off
    // the pattern, as a sender of random phase would leave it.
    reg  [2:0] shift = 3'd0;
    reg  [2:0] wrong_by = 3'd0;
    reg        draw_shift = 1'b0;
    reg        shift_ready = 1'b0;

    always @(posedge bx_ref) begin
        #16700;
        if (draw_shift) begin
            shift = bx_count[2:0] + 3'd1 - group0_offset - RX_LATENCY[2:0] - wrong_by - sender[2:0];
            draw_shift = 1'b0;
            shift_ready = 1'b1;
        end
        frame_phase = sender[2:0] + shift;
    end

    // GROUP 0 RECEIVER
    // In frame frame_delay rx cycles after its domain leaves reset.
    integer frame_delay = 300;
    integer receiver_cycles = 0;
    integer in_frame_time = 0;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            receiver_cycles <= 0;
            group0_aligned <= 1'b0;
        end else if (!group0_aligned) begin
            receiver_cycles <= receiver_cycles + 1;
            if (receiver_cycles == frame_delay && !shift_ready)
                draw_shift <= 1'b1;
            if (receiver_cycles >= frame_delay && shift_ready) begin
                group0_aligned <= 1'b1;
                in_frame_time = $time;
            end
        end
    end

    // COUNTER AGAINST THE PATTERN
    // Once group 0 has been in frame for ALIGN_ALLOWANCE, the count of every
    // BX must be the pattern phase presented in it plus the offset and
    // RX_LATENCY. The counter may step only while the core and the framers
    // are held in reset, and only on an alignment request.
    integer lock_since = 0;
    reg     locked_count = 1'b0;
    reg [11:0] count_before;
    integer steps_this_lock = 0;
    integer aligned_checks = 0;
    integer misaligned = 0;
    integer misaligned_this_lock = 0;

    always @(posedge pll_bx_lock) lock_since = $time;
    always @(negedge pll_bx_lock) begin
        lock_since = 0;
        locked_count = 1'b0;
        steps_this_lock = 0;
        misaligned_this_lock = 0;
    end

    always @(posedge bx_ref) begin
        count_before = bx_count;
        #30;
        if (pll_bx_lock === 1'b1 && lock_since != 0 && now() - lock_since > 200000) begin
            if (locked_count && bx_count != count_before + 12'd1) begin
                steps_this_lock = steps_this_lock + 1;
                check(align_request === 1'b1, $sformatf("count steps %0d -> %0d without a request",
                                                        count_before, bx_count));
                check(core_reset === 1'b1 && tx_reset === 1'b1,
                      $sformatf("count steps %0d -> %0d while the core or the framers run (core %b, tx %b)",
                                count_before, bx_count, core_reset, tx_reset));
                check(steps_this_lock == 1, "second alignment step in one lock");
            end
            locked_count = 1'b1;
        end

        if (group0_aligned && in_frame_time != 0 && now() - in_frame_time > ALIGN_ALLOWANCE && pll_bx_lock === 1'b1) begin
            aligned_checks = aligned_checks + 1;
            checks = checks + 1;
            if (((frame_phase + group0_offset + RX_LATENCY) & 7) != bx_count[2:0]) begin
                misaligned = misaligned + 1;
                misaligned_this_lock = misaligned_this_lock + 1;
                errors = errors + 1;
                if (misaligned_this_lock <= 3)
                    $display("ERROR %0t ps: count %0d in the BX of pattern phase %0d, offset %0d: %0d BX off", $time,
                             bx_count, frame_phase, group0_offset,
                             (bx_count - frame_phase - group0_offset - RX_LATENCY) & 7);
            end
        end
    end

    // The core copy equals the counter in phase 0 whenever the core runs
    always @(posedge core_clk) begin
        #10;
        if (pll_bx_lock === 1'b1 && lock_since != 0 && now() - lock_since > 200000 && !core_reset
            && core_phase == 1'b0)
            check(core_bx == bx_count, $sformatf("core_bx %0d at phase 0, counter %0d", core_bx, bx_count));
    end

    // RELEASE ORDER
    integer rx_release_time = 0;
    integer rx_releases = 0;
    reg     expect_rx_command = 1'b0;

    always @(negedge rx_reset_request) if (!sys_reset) begin
        if (!expect_rx_command) begin
            rx_release_time = $time;
            rx_releases = rx_releases + 1;
        end
    end

    // The receivers stay released from their release until the next loss,
    // unless a command resets them.
    always @(posedge rx_reset_request) if (!sys_reset && bx_run && pll_bx_lock === 1'b1)
        check(expect_rx_command, "receivers reset while the BX clock is present and locked");

    // Before the time-out the core and the framers leave reset only after an
    // alignment, and after it only while group 0 is still out of frame.
    task automatic check_release(input string domain);
        if (now() - rx_release_time < (ALIGN_TIMEOUT - 4) * SYS_PERIOD) begin
            check(count_aligned, {domain, " released before the group 0 time-out without an alignment"});
        end else if (!count_aligned) begin
            check(!group0_aligned || now() - in_frame_time < 2000000,
                  {domain, " released unaligned although group 0 is in frame"});
        end
        check(!rx_reset_request, {domain, " released before the receivers"});
    endtask

    always @(negedge core_reset_request) if (!sys_reset) check_release("core");
    always @(negedge tx_reset_request) if (!sys_reset) check_release("framers");

    always @(posedge align_request) if (!sys_reset) begin
        check(group0_aligned, "alignment requested while group 0 is out of frame");
        check(!count_aligned, "alignment requested although the count is aligned");
    end

    // SEQUENCE
    task automatic wait_running(input integer limit_us, input string what);
        integer start;
        start = $time;
        while (!running && now() - start < limit_us * 1000000)
            @(posedge sys_clk);
        check(running, {what, ": not running within the time limit"});
        if (running)
            $display("%s: running %0d us after the start", what, (now() - start) / 1000000);
    endtask

    task automatic wait_in_frame(input integer limit_us, input string what);
        integer start;
        start = $time;
        while (!group0_aligned && now() - start < limit_us * 1000000)
            @(posedge sys_clk);
        check(group0_aligned, {what, ": group 0 never in frame"});
    endtask

    // Prepares the receiver for the next lock.
    task automatic next_lock(input integer delay_cycles, input [2:0] offset, input [2:0] error);
        frame_delay = delay_cycles;
        group0_offset = offset;
        wrong_by = error;
        shift_ready = 1'b0;
        in_frame_time = 0;
    endtask

    // Running and released, count aligned to the pattern
    task automatic check_settled(input string what);
        check(running && count_aligned, $sformatf("%s: running %b, count_aligned %b", what, running, count_aligned));
        check(!rx_reset && !core_reset && !tx_reset,
              $sformatf("%s: domains in reset (rx %b, core %b, tx %b)", what, rx_reset, core_reset, tx_reset));
        @(posedge bx_ref);
        #30;
        check(((frame_phase + group0_offset + RX_LATENCY) & 7) == bx_count[2:0],
              $sformatf("%s: count %0d off the pattern phase %0d", what, bx_count, frame_phase));
    endtask

    task automatic lose_bx(input integer length_us);
        @(posedge bx_clk_pin);
        bx_run = 1'b0;
        #(length_us * 1000000);
        bx_run = 1'b1;
    endtask

    task automatic late_case(input string what);
        integer checked_before;
        checked_before = aligned_checks;
        wait_running(400, what);
        check(!count_aligned, {what, ": count_aligned high before group 0 is in frame"});
        check(now() - rx_release_time >= (ALIGN_TIMEOUT - 4) * SYS_PERIOD,
              {what, ": running before the group 0 time-out"});
        check(!group0_aligned, {what, ": group 0 in frame before the time-out"});
        #5000000;
        check(!core_reset && !tx_reset, {what, ": core or framers in reset after the time-out"});
        wait_in_frame(200, what);
        #(ALIGN_ALLOWANCE + 10000000);
        check_settled(what);
        check(steps_this_lock <= 1, {what, ": more than one alignment step"});
        check(aligned_checks - checked_before > 100, {what, ": alignment checked on too few BX"});
    endtask

    task automatic early_case(input string what);
        integer checked_before;
        checked_before = aligned_checks;
        wait_running(400, what);
        check(count_aligned, {what, ": released without the alignment"});
        check(group0_aligned, {what, ": running before group 0 is in frame"});
        #(ALIGN_ALLOWANCE + 10000000);
        check_settled(what);
        check(aligned_checks - checked_before > 100, {what, ": alignment checked on too few BX"});
    endtask

    integer    core_pulses = 0, tx_pulses = 0;
    always @(posedge core_reset) core_pulses = core_pulses + 1;
    always @(posedge tx_reset) tx_pulses = tx_pulses + 1;

    initial begin
        #20000;
        @(posedge sys_clk);
        sys_reset <= 1'b0;

        // power-up, group 0 in frame 25 us after the time-out
        next_lock(9000, 3'd2, 3'd5);
        late_case("power-up, late group 0");

        // receivers reset alone, the alignment is kept
        begin : rx_command
            integer core_before, tx_before, steps_before;
            core_before = core_pulses;
            tx_before = tx_pulses;
            steps_before = steps_this_lock;
            frame_delay = 300;
            expect_rx_command = 1'b1;
            @(posedge sys_clk);
            rx_reset_command <= 1'b1;
            @(posedge sys_clk);
            rx_reset_command <= 1'b0;
            #1000000;
            expect_rx_command = 1'b0;
            wait_in_frame(50, "rx command");
            #(ALIGN_ALLOWANCE);
            check(core_pulses == core_before && tx_pulses == tx_before, "rx command reset the core or the framers");
            check(steps_this_lock == steps_before, "rx command moved the counter");
            check_settled("rx command");
        end

        // loss and return, group 0 in frame before the time-out
        next_lock(300, 3'd0, 3'd3);
        lose_bx(20);
        wait (!running);
        early_case("return, early group 0");

        // loss and return, group 0 in frame long after the time-out
        next_lock(15000, 3'd7, 3'd6);
        lose_bx(20);
        wait (!running);
        late_case("return, late group 0");

        check(rx_releases == 3, $sformatf("%0d receiver releases for three locks", rx_releases));
        check(misaligned == 0, $sformatf("count off the pattern in %0d of %0d BX checked", misaligned, aligned_checks));
        $display("count checked against the pattern in %0d BX, %0d off", aligned_checks, misaligned);
        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

    initial begin
        #(64'd2000000000);
        $display("ERROR simulation time-out");
        $display("RESULT fail errors=%0d checks=%0d", errors + 1, checks);
        $finish;
    end

endmodule
