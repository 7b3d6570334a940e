// The BX counter alone between its clocks, for the routed check of its synchronizers.
/* verilator lint_off UNUSEDSIGNAL */
module time_base_top (
    input  wire       bx_clk_p,               // 40 MHz, LLC PLL input pair
    input  wire       xtal_clk,               // 125 MHz, ULC PLL input pin
    input  wire       rgmii_rxc,              // unused, keeps the pin plan of the crossing design
    input  wire [3:0] data_in,
    output reg  [3:0] data_out
);

    // CLOCKS
    wire pll_bx_lock;
    wire pll_sys_lock;
    wire core_clk;
    wire bx_ref;
    wire rx_eclk;
    wire tx_eclk;
    wire rx_clk;
    wire tx_clk;
    wire sys_clk;
    wire sdram_rd_clk;

    clock_gen clocks (
        .bx_clk_pin   (bx_clk_p),
        .xtal_pin     (xtal_clk),
        .pll_bx_reset (1'b0),
        .rx_eclk_stop (1'b0),
        .tx_eclk_stop (1'b0),
        .rx_div_reset (1'b0),
        .tx_div_reset (1'b0),
        .pll_bx_lock  (pll_bx_lock),
        .pll_sys_lock (pll_sys_lock),
        .core_clk     (core_clk),
        .bx_ref       (bx_ref),
        .rx_eclk      (rx_eclk),
        .tx_eclk      (tx_eclk),
        .rx_clk       (rx_clk),
        .tx_clk       (tx_clk),
        .sys_clk      (sys_clk),
        .sdram_rd_clk (sdram_rd_clk)
    );

    wire sys_reset;

    reset_sync sys_reset_sync (.clk(sys_clk), .reset_in(~pll_sys_lock), .reset_out(sys_reset));

    // ALIGNMENT INPUTS
    reg       align_request;
    reg [2:0] group0_offset;
    reg       frame_valid;
    reg [2:0] frame_phase;

    always @(posedge sys_clk) begin
        align_request <= data_in[0];
        group0_offset <= data_in[3:1];
    end

    always @(posedge rx_clk) begin
        frame_valid <= data_in[0];
        frame_phase <= data_in[3:1];
    end

    // COUNTER
    wire        align_done;
    wire        rx_div_ok;
    wire        tx_div_ok;
    wire        core_phase;
    wire [11:0] bx_count;
    wire [11:0] core_bx;
    wire [11:0] rx_bx;
    wire [11:0] tx_bx;
    wire [1:0]  rx_phase;
    wire [1:0]  tx_phase;

    bx_counter counter (
        .bx_ref        (bx_ref),
        .core_clk      (core_clk),
        .rx_clk        (rx_clk),
        .tx_clk        (tx_clk),
        .bx_lock       (pll_bx_lock),
        .sys_clk       (sys_clk),
        .sys_reset     (sys_reset),
        .align_request (align_request),
        .align_done    (align_done),
        .group0_offset (group0_offset),
        .frame_valid   (frame_valid),
        .frame_phase   (frame_phase),
        .bx_count      (bx_count),
        .core_bx       (core_bx),
        .core_phase    (core_phase),
        .rx_bx         (rx_bx),
        .rx_phase      (rx_phase),
        .tx_bx         (tx_bx),
        .tx_phase      (tx_phase),
        .rx_div_ok     (rx_div_ok),
        .tx_div_ok     (tx_div_ok)
    );

    // LOADS
    (* keep *) reg core_load;
    (* keep *) reg rx_load;
    (* keep *) reg tx_load;

    always @(posedge core_clk)
        core_load <= ^core_bx ^ core_phase;

    always @(posedge rx_clk)
        rx_load <= ^rx_bx ^ ^rx_phase ^ rx_div_ok;

    always @(posedge tx_clk)
        tx_load <= ^tx_bx ^ ^tx_phase ^ tx_div_ok;

    always @(posedge sys_clk)
        data_out <= {align_done, 3'd0};

endmodule
/* verilator lint_on UNUSEDSIGNAL */
