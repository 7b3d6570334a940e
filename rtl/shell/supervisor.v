// Clock and link supervisor on sys_clk: BX clock watch, PLL_BX recovery, divider phase check and domain release.
module supervisor #(
    parameter integer WINDOW_CYCLES = 4096,       // BX clock measurement window
    parameter integer EDGES_MIN = 320,            // bx_clk / 8 edges per window, 327.7 nominal
    parameter integer EDGES_MAX = 336,
    parameter integer MISSING_CYCLES = 32,        // no bx_clk / 8 edge for this long is a loss
    parameter integer LOCK_TIMEOUT = 2000000,     // 16 ms, beyond the data sheet lock time
    parameter integer PLL_RESET_CYCLES = 125000,  // 1 ms
    parameter integer SETTLE_CYCLES = 64,         // divider start to phase check, 20 BX
    parameter integer ALIGN_TIMEOUT = 250000,     // 2 ms for group 0 to align
    parameter integer FLUSH_CYCLES = 64,          // 20 BX in reset after the counter moves
    parameter integer DOMAIN_RESET_CYCLES = 16
) (
    input  wire       sys_clk,
    input  wire       sys_reset,
    input  wire       bx_clk_pin,        // raw BX clock, measured against sys_clk

    input  wire       pll_bx_lock,       // asynchronous
    input  wire       rx_div_ok,         // rx_clk level
    input  wire       tx_div_ok,         // tx_clk level
    input  wire       group0_aligned,    // rx_clk level
    input  wire       align_done,        // sys_clk

    input  wire       rx_reset_command,  // sys_clk pulses from the register bus
    input  wire       core_reset_command,
    input  wire       tx_reset_command,

    output reg        pll_bx_reset,
    output reg        rx_eclk_stop,
    output reg        tx_eclk_stop,
    output reg        rx_div_reset,
    output reg        tx_div_reset,
    output reg        rx_reset_request,  // sys_clk levels, synchronized in each domain
    output reg        core_reset_request,
    output reg        tx_reset_request,
    output reg        align_request,

    output reg        bx_clock_ok,
    output reg        running,
    output reg        count_aligned,
    output reg  [3:0] state,
    output reg  [7:0] divider_restarts,
    output reg  [7:0] pll_resets,
    output reg  [7:0] recoveries
);

    // BX CLOCK DIVIDER
    // The divider runs on the raw BX clock. Its asynchronous release is
    // harmless because only its edges are counted.
    reg [2:0] bx_divider;

    always @(posedge bx_clk_pin or posedge sys_reset) begin
        if (sys_reset)
            bx_divider <= 3'd0;
        else
            bx_divider <= bx_divider + 3'd1;
    end

    // SYNCHRONIZERS
    reg [2:0] bx_sync;
    reg [1:0] lock_sync;
    reg [1:0] rx_ok_sync;
    reg [1:0] tx_ok_sync;
    reg [1:0] aligned_sync;

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            bx_sync <= 3'd0;
            lock_sync <= 2'd0;
            rx_ok_sync <= 2'd0;
            tx_ok_sync <= 2'd0;
            aligned_sync <= 2'd0;
        end else begin
            bx_sync <= {bx_sync[1:0], bx_divider[2]};
            lock_sync <= {lock_sync[0], pll_bx_lock};
            rx_ok_sync <= {rx_ok_sync[0], rx_div_ok};
            tx_ok_sync <= {tx_ok_sync[0], tx_div_ok};
            aligned_sync <= {aligned_sync[0], group0_aligned};
        end
    end

    wire bx_edge = bx_sync[2] ^ bx_sync[1];
    wire locked = lock_sync[1];

    // BX CLOCK MEASUREMENT
    // A window passes when its edge count is within tolerance. A gap longer
    // than MISSING_CYCLES ends the window at once as a failure.
    reg [12:0] window_count;
    reg [8:0]  edge_count;
    reg [5:0]  gap_count;
    reg        window_bad;
    reg        bx_lost;
    reg        window_good;     // one cycle at the end of a good window

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            window_count <= 13'd0;
            edge_count <= 9'd0;
            gap_count <= 6'd0;
            window_bad <= 1'b0;
            bx_lost <= 1'b1;
            window_good <= 1'b0;
            bx_clock_ok <= 1'b0;
        end else begin
            window_good <= 1'b0;

            if (bx_edge)
                gap_count <= 6'd0;
            else if (gap_count != 6'h3F)
                gap_count <= gap_count + 6'd1;

            if (!bx_edge && gap_count >= MISSING_CYCLES[5:0]) begin
                bx_lost <= 1'b1;
                bx_clock_ok <= 1'b0;
                window_bad <= 1'b1;
            end

            if (window_count == WINDOW_CYCLES[12:0] - 13'd1) begin
                window_count <= 13'd0;
                edge_count <= 9'd0;
                window_bad <= 1'b0;
                if (!window_bad && edge_count >= EDGES_MIN[8:0] && edge_count <= EDGES_MAX[8:0]) begin
                    window_good <= 1'b1;
                    bx_lost <= 1'b0;
                    bx_clock_ok <= 1'b1;
                end else begin
                    bx_lost <= 1'b1;
                    bx_clock_ok <= 1'b0;
                end
            end else begin
                window_count <= window_count + 13'd1;
                if (bx_edge && edge_count != 9'h1FF)
                    edge_count <= edge_count + 9'd1;
            end
        end
    end

    // RECOVERY SEQUENCE
    localparam [3:0] S_DOWN        = 4'd0;   // BX clock absent or unstable
    localparam [3:0] S_LOCK_WAIT   = 4'd1;   // waiting for PLL_BX to relock
    localparam [3:0] S_PLL_RESET   = 4'd2;   // lock time-out, PLL reset pulse
    localparam [3:0] S_DIV_STOP    = 4'd3;   // edge clocks stopped, dividers in reset
    localparam [3:0] S_DIV_RELEASE = 4'd4;   // dividers released, edge clocks stopped
    localparam [3:0] S_DIV_START   = 4'd5;   // edge clocks running, waiting to check
    localparam [3:0] S_RX_ALIGN    = 4'd6;   // receivers released, waiting for group 0
    localparam [3:0] S_COUNT_ALIGN = 4'd7;   // counter alignment handshake
    localparam [3:0] S_RUN         = 4'd8;
    localparam [3:0] S_LATE_ALIGN  = 4'd9;   // counter alignment after the time-out

    reg [20:0] timer;
    reg        rx_checked;       // left divider found in the wanted phase
    reg        tx_checked;
    reg [4:0]  rx_pulse, core_pulse, tx_pulse;

    wire timer_done = (timer == 21'd0);
    wire abort = bx_lost || (state >= S_DIV_STOP && !locked);

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            state <= S_DOWN;
            timer <= 21'd0;
            pll_bx_reset <= 1'b0;
            rx_eclk_stop <= 1'b1;
            tx_eclk_stop <= 1'b1;
            rx_div_reset <= 1'b1;
            tx_div_reset <= 1'b1;
            rx_checked <= 1'b0;
            tx_checked <= 1'b0;
            align_request <= 1'b0;
            count_aligned <= 1'b0;
            running <= 1'b0;
            divider_restarts <= 8'd0;
            pll_resets <= 8'd0;
            recoveries <= 8'd0;
        end else if (abort && state != S_DOWN && state != S_PLL_RESET) begin
            state <= S_DOWN;
            rx_eclk_stop <= 1'b1;
            tx_eclk_stop <= 1'b1;
            rx_div_reset <= 1'b1;
            tx_div_reset <= 1'b1;
            rx_checked <= 1'b0;
            tx_checked <= 1'b0;
            align_request <= 1'b0;
            count_aligned <= 1'b0;
            running <= 1'b0;
        end else begin
            if (!timer_done)
                timer <= timer - 21'd1;

            case (state)
                S_DOWN: begin
                    if (window_good) begin
                        state <= S_LOCK_WAIT;
                        timer <= LOCK_TIMEOUT[20:0];
                    end
                end

                // PLL_BX relocks by itself once its reference is back, so
                // it is reset only when lock does not come within the
                // time-out.
                S_LOCK_WAIT: begin
                    if (locked) begin
                        state <= S_DIV_STOP;
                        timer <= 21'd8;
                        rx_checked <= 1'b0;
                        tx_checked <= 1'b0;
                    end else if (timer_done) begin
                        state <= S_PLL_RESET;
                        timer <= PLL_RESET_CYCLES[20:0];
                        pll_bx_reset <= 1'b1;
                        if (pll_resets != 8'hFF)
                            pll_resets <= pll_resets + 8'd1;
                    end
                end

                S_PLL_RESET: begin
                    if (timer_done) begin
                        pll_bx_reset <= 1'b0;
                        state <= bx_lost ? S_DOWN : S_LOCK_WAIT;
                        timer <= LOCK_TIMEOUT[20:0];
                    end
                end

                // Stop, reset, release, restart: each edge whose divider
                // is not yet in the wanted phase goes round again.
                S_DIV_STOP: begin
                    rx_eclk_stop <= ~rx_checked | rx_eclk_stop;
                    tx_eclk_stop <= ~tx_checked | tx_eclk_stop;
                    if (timer_done) begin
                        rx_div_reset <= ~rx_checked;
                        tx_div_reset <= ~tx_checked;
                        state <= S_DIV_RELEASE;
                        timer <= 21'd8;
                    end
                end

                S_DIV_RELEASE: begin
                    if (timer_done) begin
                        rx_div_reset <= 1'b0;
                        tx_div_reset <= 1'b0;
                        state <= S_DIV_START;
                        timer <= 21'd8 + SETTLE_CYCLES[20:0];
                    end
                end

                S_DIV_START: begin
                    if (timer == SETTLE_CYCLES[20:0]) begin
                        rx_eclk_stop <= 1'b0;
                        tx_eclk_stop <= 1'b0;
                    end
                    if (timer_done) begin
                        rx_checked <= rx_ok_sync[1];
                        tx_checked <= tx_ok_sync[1];
                        if (rx_ok_sync[1] && tx_ok_sync[1]) begin
                            state <= S_RX_ALIGN;
                            timer <= ALIGN_TIMEOUT[20:0];
                        end else begin
                            state <= S_DIV_STOP;
                            timer <= 21'd8;
                            if (divider_restarts != 8'hFF)
                                divider_restarts <= divider_restarts + 8'd1;
                        end
                    end
                end

                S_RX_ALIGN: begin
                    if (aligned_sync[1]) begin
                        state <= S_COUNT_ALIGN;
                        timer <= 21'd2;
                    end else if (timer_done) begin
                        state <= S_RUN;
                        running <= 1'b1;
                        if (recoveries != 8'hFF)
                            recoveries <= recoveries + 8'd1;
                    end
                end

                // The request rises two cycles after entry, once the core
                // and framer resets are asserted. They stay asserted for
                // FLUSH_CYCLES after the counter has moved, so that every
                // slot of both BX buffers is rewritten under the new count
                // before it is read.
                S_COUNT_ALIGN, S_LATE_ALIGN: begin
                    if (!align_request && !count_aligned) begin
                        align_request <= timer_done;
                    end else if (align_request && align_done) begin
                        align_request <= 1'b0;
                        count_aligned <= 1'b1;
                        timer <= FLUSH_CYCLES[20:0];
                    end else if (count_aligned && timer_done) begin
                        state <= S_RUN;
                        running <= 1'b1;
                        if (state == S_COUNT_ALIGN && recoveries != 8'hFF)
                            recoveries <= recoveries + 8'd1;
                    end
                end

                // A group 0 that aligns after the time-out still aligns the
                // counter, with the core and the framers held in reset.
                S_RUN: begin
                    if (!count_aligned && aligned_sync[1] && !align_done) begin
                        state <= S_LATE_ALIGN;
                        timer <= 21'd2;
                        running <= 1'b0;
                    end
                end

                default: state <= S_DOWN;
            endcase
        end
    end

    // DOMAIN RESETS
    // Receivers leave reset once both dividers are checked, the core and the
    // framers once the counter is aligned. A command resets one domain alone
    // for DOMAIN_RESET_CYCLES.
    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            rx_pulse <= 5'd0;
            core_pulse <= 5'd0;
            tx_pulse <= 5'd0;
            rx_reset_request <= 1'b1;
            core_reset_request <= 1'b1;
            tx_reset_request <= 1'b1;
        end else begin
            rx_pulse <= rx_reset_command ? DOMAIN_RESET_CYCLES[4:0] : (rx_pulse != 5'd0 ? rx_pulse - 5'd1 : 5'd0);
            core_pulse <= core_reset_command ? DOMAIN_RESET_CYCLES[4:0] : (core_pulse != 5'd0 ? core_pulse - 5'd1 : 5'd0);
            tx_pulse <= tx_reset_command ? DOMAIN_RESET_CYCLES[4:0] : (tx_pulse != 5'd0 ? tx_pulse - 5'd1 : 5'd0);

            rx_reset_request <= abort || state < S_RX_ALIGN || rx_reset_command || rx_pulse != 5'd0;
            core_reset_request <= abort || !running || core_reset_command || core_pulse != 5'd0;
            tx_reset_request <= abort || !running || tx_reset_command || tx_pulse != 5'd0;
        end
    end

endmodule
