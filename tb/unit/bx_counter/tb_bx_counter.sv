`timescale 1ps / 1ps
module tb_bx_counter;

    // CLOCK GRID
    // Every clock is built from one tick of 1/48 BX, so bx_ref, core_clk and
    // the divided link clocks keep the phases of PLL_BX exactly.
    localparam integer TICK = 520;
    localparam integer BX = 48 * TICK;
    localparam integer RX_LATENCY = 3;
    localparam integer CABLE = 5;          // sender count minus the phase presented
    localparam integer LOCKS = 16;

    reg bx_ref = 1'b0;
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg sys_clk = 1'b0;
    reg bx_lock = 1'bx;                   // unknown at power-up
    reg sys_reset = 1'b1;
    reg align_request = 1'b0;
    reg [2:0] group0_offset = 3'd0;
    reg frame_valid = 1'b0;
    reg [2:0] frame_phase = 3'd0;

    wire        align_done;
    localparam integer RX_COPIES = 4;
    localparam integer CORE_COPIES = 3;

    wire [11:0] bx_count, core_bx, rx_bx, tx_bx;
    wire        core_phase;
    wire [1:0]  rx_phase, tx_phase;
    wire [12*RX_COPIES-1:0] rx_bx_copies;
    wire [2*RX_COPIES-1:0]  rx_phase_copies;
    wire [12*CORE_COPIES-1:0] core_bx_copies;
    wire [CORE_COPIES-1:0]    core_phase_copies;

    assign core_bx    = core_bx_copies[11:0];
    assign core_phase = core_phase_copies[0];

    assign rx_bx    = rx_bx_copies[11:0];
    assign rx_phase = rx_phase_copies[1:0];
    wire        rx_div_ok, tx_div_ok;

    bx_counter #(.RX_LATENCY(RX_LATENCY), .RX_COPIES(RX_COPIES), .CORE_COPIES(CORE_COPIES)) dut (
        .bx_ref(bx_ref), .core_clk(core_clk), .rx_clk(rx_clk), .tx_clk(tx_clk),
        .bx_lock(bx_lock),
        .sys_clk(sys_clk), .sys_reset(sys_reset),
        .align_request(align_request), .align_done(align_done), .group0_offset(group0_offset),
        .frame_valid(frame_valid), .frame_phase(frame_phase),
        .bx_count(bx_count), .core_bx(core_bx_copies), .core_phase(core_phase_copies),
        .rx_bx(rx_bx_copies), .rx_phase(rx_phase_copies), .tx_bx(tx_bx), .tx_phase(tx_phase),
        .rx_div_ok(rx_div_ok), .tx_div_ok(tx_div_ok)
    );

    integer checks = 0;
    integer errors = 0;

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            if (errors <= 60)
                $display("ERROR %0t ps: %s", $time, what);
        end
    endtask

    // CLOCK GENERATOR
    // A stopped clock is gated only while it is low, so it never carries a
    // runt pulse. rx_wanted and tx_wanted pick the divider phase: rising
    // 4.17 ns after bx_ref (wanted) or together with it.
    reg rx_run = 1'b1, tx_run = 1'b1, core_run = 1'b1;
    reg rx_gate = 1'b1, tx_gate = 1'b1, core_gate = 1'b1;
    reg rx_wanted = 1'b1, tx_wanted = 1'b1;
    integer tick = 0;
    integer n;
    reg rx_base, tx_base, core_base;

    always begin
        #TICK;
        tick = tick + 1;
        n = tick % 48;
        core_base = (n % 24) < 12;
        rx_base = ((n + 48 - (rx_wanted ? 8 : 0)) % 16) < 8;
        tx_base = ((n + 48 - (tx_wanted ? 8 : 0)) % 16) < 8;
        if (!core_base) core_gate = core_run;
        if (!rx_base) rx_gate = rx_run;
        if (!tx_base) tx_gate = tx_run;
        bx_ref = n < 24;
        core_clk = core_base & core_gate;
        rx_clk = rx_base & rx_gate;
        tx_clk = tx_base & tx_gate;
    end

    // sys_clk is asynchronous to the grid
    always #4003 sys_clk = ~sys_clk;

    // SENDER AND GROUP 0 RECEIVER
    // The sender counts every BX from time zero and never stops. A frame is
    // presented for one rx BX, from the rx edge 4.17 ns before a bx_ref edge.
    integer sender = 0;
    always @(posedge bx_ref) sender <= sender + 1;

    always @(posedge bx_ref) begin
        #(TICK * 40);
        frame_phase <= (sender + 1 - CABLE) & 7;
    end

    // EXPECTED COUNTER
    // Before its first edge after lock the counter must read zero. From then
    // on it counts by one, apart from at most one alignment step per lock,
    // which is allowed only while align_request is high.
    reg        counting = 1'b0;
    reg [11:0] count_before;
    integer    lock_time = 0;
    integer    steps = 0;
    integer    align_steps = 0;
    reg        aligned = 1'b0;
    bit        lead_seen [0:7];
    integer    lead_count [0:7];

    function automatic bit settled(input integer since);
        integer now;
        now = $time;
        settled = (now - since) > 4 * BX;
    endfunction

    always @(posedge bx_ref) begin
        count_before = bx_count;
        #10;
        if (!bx_lock) begin
            counting = 1'b0;
        end else if (!counting) begin
            if (bx_count != 12'd0) begin
                check(count_before == 12'd0 && bx_count == 12'd1,
                      $sformatf("first count after lock %0d -> %0d, expected 0 -> 1", count_before, bx_count));
                counting = 1'b1;
            end else begin
                check(($time - lock_time) < 5 * BX, "counter does not start within 5 BX of lock");
            end
        end else if (bx_count != count_before + 12'd1) begin
            align_steps = align_steps + 1;
            check(align_request && align_steps == 1,
                  $sformatf("count steps %0d -> %0d without an alignment request", count_before, bx_count));
            check(bx_count[11:3] == count_before[11:3] || bx_count[11:3] == count_before[11:3] + 9'd1,
                  $sformatf("alignment moves the upper bits, %0d -> %0d", count_before, bx_count));
        end else begin
            steps = steps + 1;
        end
    end

    // TIME BASE HELD WHILE UNLOCKED
    always @(negedge bx_lock) begin
        #1;
        check(bx_count == 0 && core_bx == 0 && rx_bx == 0 && tx_bx == 0,
              $sformatf("unlock does not clear the time base at once (%0d %0d %0d %0d)", bx_count, core_bx, rx_bx, tx_bx));
    end

    always @(posedge bx_ref)
        if (!bx_lock) begin
            #10;
            check(bx_count == 0 && core_bx == 0 && rx_bx == 0 && tx_bx == 0, "time base not held at zero while unlocked");
        end

    // DOMAIN PHASES AND COPIES
    // The checks of one domain pause for two BX after its clock restarts.
    integer core_restart = 0, rx_restart = 0, tx_restart = 0;
    reg [11:0] rx_loaded;
    reg        rx_loaded_valid = 1'b0;

    always @(posedge core_clk) begin : core_check
        integer m;
        m = tick % 48;
        #10;
        if (bx_lock && settled(lock_time) && settled(core_restart)) begin
            if (m == 24) begin
                check(core_phase == 1'b0, "core phase 0 does not start 12.5 ns after the bx_ref edge");
                check(core_bx == bx_count, $sformatf("core_bx %0d at phase 0, counter %0d", core_bx, bx_count));
            end else begin
                check(core_phase == 1'b1, "core phase 1 missing on the bx_ref edge");
                check(core_bx == count_before,
                      $sformatf("core_bx %0d changes outside phase 0 (counter was %0d)", core_bx, count_before));
            end
        end
    end

    always @(posedge tx_clk) begin : tx_check
        integer m;
        m = tick % 48;
        #10;
        if (bx_lock && tx_wanted && settled(lock_time) && settled(tx_restart)) begin
            check(tx_phase == ((m - 8) / 16), $sformatf("tx phase %0d at %0d/48 of the BX", tx_phase, m));
            if (m == 8)
                check(tx_bx == bx_count, $sformatf("tx_bx %0d at phase 0, counter %0d", tx_bx, bx_count));
            else
                check(tx_bx == bx_count, $sformatf("tx_bx %0d changes outside phase 0 (counter %0d)", tx_bx, bx_count));
        end
    end

    // The rx copy taken at phase 0 must equal what the next bx_ref edge
    // brings, which is checked on that edge.
    always @(posedge rx_clk) begin : rx_check
        integer m;
        m = tick % 48;
        #10;
        rx_loaded_valid = 1'b0;
        if (bx_lock && rx_wanted && settled(lock_time) && settled(rx_restart)) begin
            check(rx_phase == ((m / 16 + 1) % 3), $sformatf("rx phase %0d at %0d/48 of the BX", rx_phase, m));
            if (m == 40) begin
                rx_loaded = rx_bx;
                rx_loaded_valid = 1'b1;
            end else begin
                check(rx_bx == bx_count, $sformatf("rx_bx %0d in phase %0d, counter %0d", rx_bx, rx_phase, bx_count));
            end
        end
    end

    // Every rx copy equals the first on every edge, locked or not.
    always @(posedge rx_clk) begin : rx_copy_check
        integer c;
        #10;
        for (c = 1; c < RX_COPIES; c = c + 1)
            check(rx_bx_copies[12*c +: 12] === rx_bx && rx_phase_copies[2*c +: 2] === rx_phase,
                  $sformatf("rx copy %0d at %0d/%0d, first at %0d/%0d", c, rx_bx_copies[12*c +: 12],
                            rx_phase_copies[2*c +: 2], rx_bx, rx_phase));
    end

    // Every core copy equals the first on every edge, locked or not.
    always @(posedge core_clk) begin : core_copy_check
        integer c;
        #10;
        for (c = 1; c < CORE_COPIES; c = c + 1)
            check(core_bx_copies[12*c +: 12] === core_bx && core_phase_copies[c] === core_phase,
                  $sformatf("core copy %0d at %0d/%0d, first at %0d/%0d", c, core_bx_copies[12*c +: 12],
                            core_phase_copies[c], core_bx, core_phase));
    end

    always @(posedge bx_ref) begin
        #20;
        if (rx_loaded_valid && bx_lock)
            check(rx_loaded == bx_count, $sformatf("rx_bx %0d loaded at phase 0, the next bx_ref edge brings %0d", rx_loaded, bx_count));
        rx_loaded_valid = 1'b0;
    end

    // FRAME PHASE AGAINST THE COUNTER
    // In the rx BX of count c, a frame of group 0 must carry the pattern
    // phase c - RX_LATENCY - offset once the counter is aligned.
    integer lock_index = 0;
    always @(posedge bx_ref) begin : frame_check
        reg [2:0] lead;
        #30;
        if (bx_lock && counting && frame_valid && !align_request) begin
            lead = frame_phase + RX_LATENCY - bx_count[2:0];
            if (!aligned) begin
                lead_seen[lead] = 1'b1;
            end else begin
                check(((frame_phase + group0_offset + RX_LATENCY) & 7) == bx_count[2:0],
                      $sformatf("lock %0d: frame phase %0d + offset %0d + %0d in the BX of count %0d",
                                lock_index, frame_phase, group0_offset, RX_LATENCY, bx_count));
            end
        end
    end

    // ALIGNMENT HANDSHAKE, SYS_CLK
    task automatic align(input [2:0] offset);
        integer waited;
        @(posedge sys_clk);
        group0_offset <= offset;
        repeat (4) @(posedge sys_clk);
        align_request <= 1'b1;
        waited = 0;
        while (!align_done && waited < 200) begin
            @(posedge sys_clk);
            waited = waited + 1;
        end
        check(align_done, "align_done does not answer the request within 200 sys_clk cycles");
        align_request <= 1'b0;
        waited = 0;
        @(posedge sys_clk);
        while (align_done && waited < 200) begin
            @(posedge sys_clk);
            waited = waited + 1;
        end
        check(!align_done, "align_done does not drop after the request");
        aligned = 1'b1;
    endtask

    task automatic wait_bx(input integer count);
        repeat (count) @(posedge bx_ref);
    endtask

    // Lock lands in the middle of a tick, away from every clock edge.
    task automatic lock_at_next_bx;
        @(posedge bx_ref);
        #(TICK * 5 + TICK / 2);
        bx_lock = 1'b1;
        lock_time = $time;
        align_steps = 0;
        aligned = 1'b0;
    endtask

    task automatic unlock;
        @(posedge bx_ref);
        #(TICK * 17 + TICK / 2);
        bx_lock = 1'b0;
        frame_valid <= 1'b0;
    endtask

    // Stop a domain clock for a number of its own periods, away from whole BX.
    task automatic pause_rx(input integer periods);
        rx_run = 1'b0;
        #(periods * 16 * TICK);
        rx_run = 1'b1;
        rx_restart = $time + 16 * TICK;
    endtask

    task automatic pause_tx(input integer periods);
        tx_run = 1'b0;
        #(periods * 16 * TICK);
        tx_run = 1'b1;
        tx_restart = $time + 16 * TICK;
    endtask

    task automatic pause_core(input integer periods);
        core_run = 1'b0;
        #(periods * 24 * TICK);
        core_run = 1'b1;
        core_restart = $time + 24 * TICK;
    endtask

    // Switch a divider to the other phase as its restart would, then wait
    // 20 BX and expect the check result.
    task automatic divider_case(input bit rx_side, input bit wanted);
        integer k;
        if (rx_side) rx_run = 1'b0; else tx_run = 1'b0;
        wait_bx(2);
        if (rx_side) rx_wanted = wanted; else tx_wanted = wanted;
        wait_bx(1);
        if (rx_side) begin rx_run = 1'b1; rx_restart = $time; end
        else begin tx_run = 1'b1; tx_restart = $time; end
        wait_bx(20);
        for (k = 0; k < 10; k = k + 1) begin
            @(posedge bx_ref);
            #(TICK * 30);
            if (rx_side)
                check(rx_div_ok == wanted, $sformatf("rx_div_ok %0d with the divider in the %0s phase", rx_div_ok, wanted ? "wanted" : "other"));
            else
                check(tx_div_ok == wanted, $sformatf("tx_div_ok %0d with the divider in the %0s phase", tx_div_ok, wanted ? "wanted" : "other"));
        end
    endtask

    // SEQUENCE
    integer j;
    integer lead_total;
    reg [11:0] before_reset;

    initial begin
        for (j = 0; j < 8; j = j + 1)
            lead_seen[j] = 1'b0;

        // unlocked at start
        #100;
        bx_lock = 1'b0;
        wait_bx(6);
        sys_reset = 1'b0;
        wait_bx(4);

        // Lock sixteen times at successive BX, so the counter starts at every
        // phase of the sender's pattern, twice, with different offsets.
        for (j = 0; j < LOCKS; j = j + 1) begin
            lock_index = j;
            wait_bx(j % 3);
            lock_at_next_bx;
            wait_bx(4);
            frame_valid <= 1'b1;
            wait_bx(6);
            align((j * 5 + 3) & 7);
            wait_bx(30);

            // domain clocks stopped and restarted leave the count alone
            case (j % 4)
                0: pause_rx(4);
                1: pause_tx(5);
                2: pause_core(3);
                default: begin pause_rx(2); pause_tx(1); end
            endcase
            wait_bx(12);

            // sys_clk reset leaves the count alone
            if (j == 5) begin
                before_reset = bx_count;
                @(posedge sys_clk);
                sys_reset = 1'b1;
                repeat (3) @(posedge sys_clk);
                sys_reset = 1'b0;
                wait_bx(4);
                check(align_steps <= 1 && counting, "sys_clk reset disturbs the counter");
            end

            check(steps > 0, "counter never counted");
            unlock;
            wait_bx(5 + j);
        end

        // the pre-alignment lead took every value
        lead_total = 0;
        for (j = 0; j < 8; j = j + 1)
            lead_total = lead_total + lead_seen[j];
        check(lead_total == 8, $sformatf("only %0d of the 8 lock phases were exercised", lead_total));

        // DIVIDER PHASE CHECK
        lock_at_next_bx;
        wait_bx(30);
        check(rx_div_ok && tx_div_ok, "divider check fails with both dividers in the wanted phase");
        divider_case(1'b1, 1'b0);
        divider_case(1'b1, 1'b1);
        divider_case(1'b0, 1'b0);
        divider_case(1'b0, 1'b1);
        divider_case(1'b1, 1'b0);
        divider_case(1'b0, 1'b0);
        divider_case(1'b1, 1'b1);
        divider_case(1'b0, 1'b1);
        wait_bx(10);

        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

    initial begin
        #(BX * 20000);
        $display("ERROR simulation time-out");
        $display("RESULT fail errors=%0d checks=%0d", errors + 1, checks);
        $finish;
    end

endmodule
