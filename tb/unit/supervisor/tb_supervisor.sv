`timescale 1ps / 1ps
module tb_supervisor;

    // SCALED shortens the lock time-out, the PLL reset pulse and the group 0
    // time-out so that the time-out paths fit in a short run.
    parameter integer SCALED = 0;

    localparam integer SYS_PERIOD = 8002;          // 250 ppm slow crystal
    localparam integer BX_HALF = 12500;
    localparam integer WINDOW = 4096;
    localparam integer LOCK_TIMEOUT = SCALED ? 12500 : 2000000;
    localparam integer PLL_RESET_CYCLES = SCALED ? 1250 : 125000;
    localparam integer ALIGN_TIMEOUT = SCALED ? 6250 : 250000;
    localparam integer COMMAND_CYCLES = 16;

    reg sys_clk = 1'b0;
    reg sys_reset = 1'b1;
    reg bx_clk_pin = 1'b0;
    reg rx_reset_command = 1'b0;
    reg core_reset_command = 1'b0;
    reg tx_reset_command = 1'b0;

    wire pll_bx_reset, rx_eclk_stop, tx_eclk_stop, rx_div_reset, tx_div_reset;
    wire rx_reset_request, core_reset_request, tx_reset_request, align_request;
    wire bx_clock_ok, running, count_aligned;
    wire pll_bx_lock, pll_sys_lock, core_clk, bx_ref, rx_eclk, tx_eclk, rx_clk, tx_clk;
    wire align_done, rx_div_ok, tx_div_ok;
    wire [11:0] bx_count, core_bx, rx_bx, tx_bx;
    wire core_phase;
    wire [1:0] rx_phase, tx_phase;
    wire [7:0] divider_restarts;
    reg  group0_aligned = 1'b0;
    reg  [2:0] frame_phase = 3'd0;

    // DESIGN
    clock_gen clocks (
        .bx_clk_pin(bx_clk_pin), .xtal_pin(1'b0),
        .pll_bx_reset(pll_bx_reset),
        .rx_eclk_stop(rx_eclk_stop), .tx_eclk_stop(tx_eclk_stop),
        .rx_div_reset(rx_div_reset), .tx_div_reset(tx_div_reset),
        .pll_bx_lock(pll_bx_lock), .pll_sys_lock(pll_sys_lock),
        .core_clk(core_clk), .bx_ref(bx_ref), .rx_eclk(rx_eclk), .tx_eclk(tx_eclk),
        .rx_clk(rx_clk), .tx_clk(tx_clk), .sys_clk(), .sdram_rd_clk()
    );

    bx_counter time_base (
        .bx_ref(bx_ref), .core_clk(core_clk), .rx_clk(rx_clk), .tx_clk(tx_clk),
        .bx_lock(pll_bx_lock),
        .sys_clk(sys_clk), .sys_reset(sys_reset),
        .align_request(align_request), .align_done(align_done), .group0_offset(3'd2),
        .frame_valid(group0_aligned), .frame_phase(frame_phase),
        .bx_count(bx_count), .core_bx(core_bx), .core_phase(core_phase),
        .rx_bx(rx_bx), .rx_phase(rx_phase), .tx_bx(tx_bx), .tx_phase(tx_phase),
        .rx_div_ok(rx_div_ok), .tx_div_ok(tx_div_ok)
    );

    generate
        if (SCALED) begin : scaled
            supervisor #(
                .LOCK_TIMEOUT(LOCK_TIMEOUT),
                .PLL_RESET_CYCLES(PLL_RESET_CYCLES),
                .ALIGN_TIMEOUT(ALIGN_TIMEOUT)
            ) dut (
                .sys_clk(sys_clk), .sys_reset(sys_reset), .bx_clk_pin(bx_clk_pin),
                .pll_bx_lock(pll_bx_lock), .rx_div_ok(rx_div_ok), .tx_div_ok(tx_div_ok),
                .group0_aligned(group0_aligned), .align_done(align_done),
                .rx_reset_command(rx_reset_command), .core_reset_command(core_reset_command),
                .tx_reset_command(tx_reset_command),
                .pll_bx_reset(pll_bx_reset), .rx_eclk_stop(rx_eclk_stop), .tx_eclk_stop(tx_eclk_stop),
                .rx_div_reset(rx_div_reset), .tx_div_reset(tx_div_reset),
                .rx_reset_request(rx_reset_request), .core_reset_request(core_reset_request),
                .tx_reset_request(tx_reset_request), .align_request(align_request),
                .bx_clock_ok(bx_clock_ok), .running(running), .count_aligned(count_aligned),
                .state(), .divider_restarts(divider_restarts), .pll_resets(), .recoveries()
            );
        end else begin : unscaled
            supervisor dut (
                .sys_clk(sys_clk), .sys_reset(sys_reset), .bx_clk_pin(bx_clk_pin),
                .pll_bx_lock(pll_bx_lock), .rx_div_ok(rx_div_ok), .tx_div_ok(tx_div_ok),
                .group0_aligned(group0_aligned), .align_done(align_done),
                .rx_reset_command(rx_reset_command), .core_reset_command(core_reset_command),
                .tx_reset_command(tx_reset_command),
                .pll_bx_reset(pll_bx_reset), .rx_eclk_stop(rx_eclk_stop), .tx_eclk_stop(tx_eclk_stop),
                .rx_div_reset(rx_div_reset), .tx_div_reset(tx_div_reset),
                .rx_reset_request(rx_reset_request), .core_reset_request(core_reset_request),
                .tx_reset_request(tx_reset_request), .align_request(align_request),
                .bx_clock_ok(bx_clock_ok), .running(running), .count_aligned(count_aligned),
                .state(), .divider_restarts(divider_restarts), .pll_resets(), .recoveries()
            );
        end
    endgenerate

    // DOMAIN RESETS
    wire rx_reset, core_reset, tx_reset;
    reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(rx_reset_request), .reset_out(rx_reset));
    reset_sync core_reset_sync (.clk(core_clk), .reset_in(core_reset_request), .reset_out(core_reset));
    reset_sync tx_reset_sync (.clk(tx_clk), .reset_in(tx_reset_request), .reset_out(tx_reset));

    integer checks = 0;
    integer errors = 0;
    reg     command_active = 1'b0;         // a register command test is under way

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            if (errors <= 40)
                $display("ERROR %0t ps: %s", $time, what);
        end
    endtask

    function automatic integer now;
        now = $time;
    endfunction

    // CLOCKS
    always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;

    reg bx_run = 1'b1;
    reg bx_stretch = 1'b0;                 // one long period, which loses PLL lock
    always begin
        #(BX_HALF);
        if (bx_stretch) begin
            bx_stretch = 1'b0;
            #(BX_HALF / 5);
        end
        bx_clk_pin = bx_run ? ~bx_clk_pin : 1'b0;
    end

    // Sender pattern phase. Its lead of the counter is compared between
    // alignments.
    reg [2:0] count_lead = 3'd0;
    reg [2:0] late_lead = 3'd0;
    reg [2:0] phase_step = 3'd0;
    always @(posedge bx_ref) frame_phase <= frame_phase + 3'd1 + phase_step;
    always @(posedge bx_ref) begin
        #10;
        count_lead = bx_count[2:0] - frame_phase;
    end

    // GROUP 0 RECEIVER
    // Aligns 2.5 us after its domain leaves reset, unless disabled.
    reg     receiver_enable = 1'b1;
    integer receiver_cycles = 0;
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            receiver_cycles <= 0;
            group0_aligned <= 1'b0;
        end else if (receiver_enable) begin
            receiver_cycles <= receiver_cycles + 1;
            if (receiver_cycles >= 300)
                group0_aligned <= 1'b1;
        end
    end

    // DIVIDER PHASE MEASUREMENT
    // The wanted phase rises 4.17 ns after bx_ref, the other one with it.
    integer last_bx = 0;
    integer last_rx = 0, last_tx = 0;
    reg     rx_wanted = 1'b0, tx_wanted = 1'b0;

    function automatic bit wanted_at(input integer t);
        integer r;
        r = (t - last_bx) % 8333;
        wanted_at = r > 3167 && r < 5167;
    endfunction

    always @(posedge bx_ref) last_bx = $time;
    always @(posedge rx_clk) begin last_rx = $time; rx_wanted = wanted_at($time); end
    always @(posedge tx_clk) begin last_tx = $time; tx_wanted = wanted_at($time); end

    // FORCED DIVIDER STARTS
    // The CLKDIVF model picks at reset whether it starts on the first or the
    // second edge clock edge. When the edge clock restarts, the first edge is
    // 2.08 ns away, and the choice is overwritten so that the first
    // wrong_rx (wrong_tx) starts of each recovery come up in the other phase.
    integer recovery = 0;
    integer rx_starts = 0, tx_starts = 0;
    integer wrong_rx [0:3];
    integer wrong_tx [0:3];
    integer rx_forced_wrong = 0, tx_forced_wrong = 0;

    always @(negedge rx_div_reset) if (!sys_reset) rx_starts = rx_starts + 1;
    always @(negedge tx_div_reset) if (!sys_reset) tx_starts = tx_starts + 1;

    always @(negedge clocks.rx_eclk_sync.stop_gate) begin : rx_force
        bit first_wanted, make_wrong;
        first_wanted = wanted_at($time + 2083);
        make_wrong = rx_starts <= wrong_rx[recovery];
        clocks.rx_divider.skip = make_wrong ? first_wanted : !first_wanted;
        if (make_wrong) rx_forced_wrong = rx_forced_wrong + 1;
    end

    always @(negedge clocks.tx_eclk_sync.stop_gate) begin : tx_force
        bit first_wanted, make_wrong;
        first_wanted = wanted_at($time + 2083);
        make_wrong = tx_starts <= wrong_tx[recovery];
        clocks.tx_divider.skip = make_wrong ? first_wanted : !first_wanted;
        if (make_wrong) tx_forced_wrong = tx_forced_wrong + 1;
    end

    // EDGE CLOCK STOPPED AROUND EVERY DIVIDER RESET
    // ECLKSYNCB takes STOP on its own input clock, so the edge clock must be
    // quiet from the third link clock edge after the stop on.
    integer rx_stop_edges = 0, tx_stop_edges = 0;
    always @(posedge clocks.link_clk) begin
        rx_stop_edges = rx_eclk_stop ? rx_stop_edges + 1 : 0;
        tx_stop_edges = tx_eclk_stop ? tx_stop_edges + 1 : 0;
    end

    always @(rx_div_reset) if (!sys_reset && $time > 0) begin
        check(rx_eclk_stop === 1'b1, "rx divider reset changes while the left edge clock runs");
        if (rx_div_reset && rx_starts > 0 && pll_bx_lock && bx_run)
            check(!rx_wanted, "rx divider restarted although it came up in the wanted phase");
    end
    always @(tx_div_reset) if (!sys_reset && $time > 0) begin
        check(tx_eclk_stop === 1'b1, "tx divider reset changes while the right edge clock runs");
        if (tx_div_reset && tx_starts > 0 && pll_bx_lock && bx_run)
            check(!tx_wanted, "tx divider restarted although it came up in the wanted phase");
    end

    always @(posedge rx_eclk)
        if (rx_div_reset && rx_eclk_stop && rx_stop_edges > 2)
            check(1'b0, "left edge clock runs while its divider is in reset");
    always @(posedge tx_eclk)
        if (tx_div_reset && tx_eclk_stop && tx_stop_edges > 2)
            check(1'b0, "right edge clock runs while its divider is in reset");

    // RELEASE ORDER
    integer rx_release_time = 0;
    reg     align_done_seen = 1'b0;
    reg     expect_alignment = 1'b1;
    integer releases = 0;
    integer restarts_expected = 0;

    always @(posedge align_done) align_done_seen = 1'b1;

    always @(negedge rx_reset_request) if (!sys_reset && !command_active) begin
        rx_release_time = $time;
        align_done_seen = 1'b0;
        releases = releases + 1;
        check(rx_wanted && now() - last_rx < 10000, "receivers released before rx_clk runs in the wanted phase");
        check(tx_wanted && now() - last_tx < 10000, "receivers released before tx_clk runs in the wanted phase");
        check(!rx_div_reset && !tx_div_reset && !rx_eclk_stop && !tx_eclk_stop, "receivers released before the dividers run");
        check(core_reset_request && tx_reset_request, "receivers released after the core or the framers");
        check(pll_bx_lock === 1'b1, "receivers released without PLL_BX lock");
        check(rx_starts == wrong_rx[recovery] + 1,
              $sformatf("%0d rx divider starts for %0d forced wrong", rx_starts, wrong_rx[recovery]));
        check(tx_starts == wrong_tx[recovery] + 1,
              $sformatf("%0d tx divider starts for %0d forced wrong", tx_starts, wrong_tx[recovery]));
        // every failed phase check counts once, whichever divider failed
        restarts_expected = restarts_expected
                          + (wrong_rx[recovery] > wrong_tx[recovery] ? wrong_rx[recovery] : wrong_tx[recovery]);
        check(divider_restarts == restarts_expected[7:0],
              $sformatf("divider_restarts %0d after %0d failed phase checks", divider_restarts, restarts_expected));
        recovery = recovery + 1;
        rx_starts = 0;
        tx_starts = 0;
    end

    always @(posedge align_request) begin
        check(!rx_reset_request && group0_aligned, "count alignment requested before group 0 is aligned");
        check(core_reset_request && tx_reset_request, "count alignment requested after the core is released");
    end

    task automatic check_late_release(input string domain);
        check(!rx_reset_request, {domain, " released before the receivers"});
        check(pll_bx_lock === 1'b1, {domain, " released without PLL_BX lock"});
        if (expect_alignment) begin
            check(align_done_seen, {domain, " released before the counter is aligned"});
        end else begin
            check(now() - rx_release_time >= (ALIGN_TIMEOUT - 4) * SYS_PERIOD,
                  {domain, " released before the group 0 time-out"});
            check(!count_aligned, "count_aligned high although group 0 never aligned");
        end
    endtask

    integer core_releases = 0;
    always @(negedge core_reset_request) if (!sys_reset && !command_active) begin
        core_releases = core_releases + 1;
        check_late_release("core");
    end
    always @(negedge tx_reset_request) if (!sys_reset && !command_active) check_late_release("framers");

    // TIME BASE UNTOUCHED BY DOMAIN RESETS
    reg [11:0] count_before;
    integer    lock_since = 0;
    integer    count_steps = 0;
    always @(posedge pll_bx_lock) lock_since = $time;
    always @(negedge pll_bx_lock) lock_since = 0;

    always @(posedge bx_ref) begin
        count_before = bx_count;
        #10;
        if (pll_bx_lock === 1'b1 && lock_since != 0 && now() - lock_since > 200000 && !align_request) begin
            check(bx_count == count_before + 12'd1, $sformatf("bx_count %0d -> %0d", count_before, bx_count));
            count_steps = count_steps + 1;
        end
    end

    always @(posedge core_clk) begin
        #10;
        if (pll_bx_lock === 1'b1 && lock_since != 0 && now() - lock_since > 200000 && core_phase == 1'b0)
            check(core_bx == bx_count, $sformatf("core_bx %0d at phase 0, counter %0d", core_bx, bx_count));
    end

    // BX CLOCK LOSS
    integer stop_time = 0;
    integer return_time = 0;
    reg     lost = 1'b0;                   // from 1 us after the stop to the return
    integer quiet_edges = 0;
    always @(rx_eclk or tx_eclk) if (lost) quiet_edges = quiet_edges + 1;
    always @(negedge rx_reset_request or negedge core_reset_request or negedge tx_reset_request)
        if (lost) check(1'b0, "a domain leaves reset while the BX clock is lost");

    // PLL RESET
    reg     expect_pll_reset = 1'b0;
    integer pll_reset_start = 0;
    integer pll_reset_pulses = 0;
    always @(posedge pll_bx_reset) if (!sys_reset) begin
        pll_reset_start = $time;
        pll_reset_pulses = pll_reset_pulses + 1;
        check(expect_pll_reset, "PLL reset although PLL_BX relocks by itself");
        check(!lost && return_time != 0, "PLL reset while the BX clock is lost");
        check(now() - return_time >= (WINDOW + LOCK_TIMEOUT - 2) * SYS_PERIOD,
              $sformatf("PLL reset %0d ns after the return, before one window and the lock time-out", (now() - return_time) / 1000));
        check(now() - return_time <= (2 * WINDOW + LOCK_TIMEOUT + 20) * SYS_PERIOD,
              $sformatf("PLL reset %0d ns after the return, later than two windows and the lock time-out", (now() - return_time) / 1000));
    end
    always @(negedge pll_bx_reset) if (!sys_reset) begin
        check((now() - pll_reset_start) >= (PLL_RESET_CYCLES - 2) * SYS_PERIOD
              && (now() - pll_reset_start) <= (PLL_RESET_CYCLES + 2) * SYS_PERIOD,
              $sformatf("PLL reset pulse of %0d ns", (now() - pll_reset_start) / 1000));
    end

    // REGISTER COMMANDS

    task automatic command(input integer domain);
        integer high, cycle;
        reg [2:0] request;
        command_active = 1'b1;
        @(posedge sys_clk);
        case (domain)
            0: rx_reset_command <= 1'b1;
            1: core_reset_command <= 1'b1;
            default: tx_reset_command <= 1'b1;
        endcase
        @(posedge sys_clk);
        rx_reset_command <= 1'b0;
        core_reset_command <= 1'b0;
        tx_reset_command <= 1'b0;
        high = 0;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            #1;
            request = {tx_reset_request, core_reset_request, rx_reset_request};
            if (request[domain]) high = high + 1;
            check((request & ~(3'b001 << domain)) == 3'b000,
                  $sformatf("command for domain %0d resets another domain (%b)", domain, request));
            check(running, "a register command stops the supervisor");
            @(posedge sys_clk);
        end
        check(high >= COMMAND_CYCLES && high <= COMMAND_CYCLES + 1,
              $sformatf("command resets domain %0d for %0d sys_clk cycles", domain, high));
        repeat (100) @(posedge sys_clk);
        command_active = 1'b0;
    endtask

    // SEQUENCE
    task automatic wait_running(input integer limit_us, input string what);
        integer start;
        start = $time;
        while (!running && now() - start < limit_us * 1000000)
            @(posedge sys_clk);
        check(running, {what, ": not running within the time limit"});
        if (running)
            $display("%s: running %0d us after the start", what, (now() - start) / 1000000);
        repeat (4) @(posedge sys_clk);
    endtask

    task automatic lose_bx(input integer length_us);
        integer k;
        @(posedge bx_clk_pin);
        bx_run = 1'b0;
        stop_time = $time;
        #500000;
        check(rx_reset_request && core_reset_request && tx_reset_request,
              "domains not in reset 0.5 us after the BX clock stops");
        check(rx_eclk_stop && tx_eclk_stop, "edge clocks not stopped 0.5 us after the BX clock stops");
        check(!running && !bx_clock_ok, "supervisor still running 0.5 us after the BX clock stops");
        #500000;
        quiet_edges = 0;
        lost = 1'b1;
        for (k = 0; k < length_us - 1; k = k + 1) begin
            #1000000;
            check(rx_reset_request && core_reset_request && tx_reset_request && rx_eclk_stop && tx_eclk_stop,
                  "domains or edge clocks not held while the BX clock is lost");
        end
        lost = 1'b0;
        check(quiet_edges == 0, $sformatf("%0d edge clock transitions while the BX clock is lost", quiet_edges));
        return_time = $time;
        bx_run = 1'b1;
    endtask

    integer start;

    initial begin
        wrong_rx[0] = 2; wrong_tx[0] = 1;
        wrong_rx[1] = 0; wrong_tx[1] = 2;
        wrong_rx[2] = 1; wrong_tx[2] = 1;
        wrong_rx[3] = 0; wrong_tx[3] = 0;
        #20000;
        @(posedge sys_clk);
        sys_reset <= 1'b0;

        if (!SCALED) begin
            // figures of the specification
            check(unscaled.dut.WINDOW_CYCLES == 4096 && unscaled.dut.MISSING_CYCLES == 32
                  && unscaled.dut.EDGES_MIN == 320 && unscaled.dut.EDGES_MAX == 336, "BX clock window figures");
            check(unscaled.dut.LOCK_TIMEOUT * 8 == 16000000, "lock time-out is not 16 ms");
            check(unscaled.dut.PLL_RESET_CYCLES * 8 == 1000000, "PLL reset pulse is not 1 ms");
            check(unscaled.dut.ALIGN_TIMEOUT * 8 == 2000000, "group 0 time-out is not 2 ms");
            check(unscaled.dut.DOMAIN_RESET_CYCLES == 16, "register command reset is not 16 cycles");

            // power-up, PLL locks by itself
            wait_running(400, "power-up");
            check(count_aligned, "power-up: counter not aligned");

            // each domain reset alone
            #5000000;
            command(0);
            command(1);
            command(2);

            // loss and return of the BX clock
            lose_bx(20);
            wait_running(400, "return");
            check(count_aligned, "return: counter not aligned");

            // lock lost while the BX clock stays present
            #5000000;
            @(posedge bx_clk_pin);
            bx_stretch = 1'b1;
            #1000000;
            check(!pll_bx_lock, "PLL model did not lose lock on the long period");
            check(rx_reset_request && core_reset_request && tx_reset_request && rx_eclk_stop && tx_eclk_stop,
                  "lost lock does not put the domains in reset");
            wait_running(400, "relock");
            check(count_aligned, "relock: counter not aligned");
            check(pll_reset_pulses == 0, "PLL reset pulsed");
            check(releases == 3, $sformatf("%0d receiver releases for three recoveries", releases));
        end else begin
            // power-up, group 0 never aligns
            receiver_enable = 1'b0;
            expect_alignment = 1'b0;
            wait_running(400, "power-up without group 0");
            check(!count_aligned, "count_aligned high without group 0");

            // group 0 aligns after the time-out: the core and the framers
            // go back to reset while the counter aligns
            #5000000;
            core_releases = 0;
            @(posedge bx_ref) phase_step <= 3'd3;   // the sender starts at another phase
            @(posedge bx_ref) phase_step <= 3'd0;
            receiver_enable = 1'b1;
            expect_alignment = 1'b1;
            start = $time;
            while (!(running && count_aligned) && now() - start < 100000000)
                @(posedge sys_clk);
            repeat (4) @(posedge sys_clk);
            check(running && count_aligned, "late group 0: counter not aligned within 100 us");
            check(core_releases == 1, $sformatf("late group 0: core released %0d times, expected once", core_releases));
            late_lead = count_lead;
            $display("late group 0: counter leads the pattern by %0d", late_lead);

            // loss and return with a PLL that relocks only after a reset
            #5000000;
            expect_pll_reset = 1'b1;
            lose_bx(20);
            wait_running(600, "return with a PLL reset");
            check(count_aligned, "return: counter not aligned");
            check(count_lead == late_lead,
                  $sformatf("counter leads the pattern by %0d after the late alignment, by %0d after a recovery",
                            late_lead, count_lead));
            check(pll_reset_pulses == 1, $sformatf("%0d PLL reset pulses, expected one", pll_reset_pulses));
            check(releases == 2, $sformatf("%0d receiver releases for two recoveries", releases));
        end

        check(rx_forced_wrong >= wrong_rx[0] + wrong_rx[1] && tx_forced_wrong >= wrong_tx[0] + wrong_tx[1],
              "the divider model was not forced to the other phase");
        check(count_steps > 1000, "time base never checked");
        #2000000;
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
