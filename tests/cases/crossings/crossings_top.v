// Small two-PLL design with one instance of every clock crossing of the shell, for the routed timing check.
/* verilator lint_off PINCONNECTEMPTY */
module crossings_top #(
    parameter integer EXTRA_CROSSING = 0,     // 1 adds a tx_clk to rx_clk path that no table lists
    parameter integer BAD_SYNCHRONIZER = 0    // 1 adds logic after one first stage and before another
) (
    input  wire       bx_clk_p,               // 40 MHz, LLC PLL input pair
    input  wire       xtal_clk,               // 125 MHz, ULC PLL input pin
    input  wire       rgmii_rxc,              // 125 MHz receive clock
    input  wire [3:0] data_in,
    output reg  [3:0] data_out
);

    // CLOCKS
    wire pll_bx_lock;
    wire pll_sys_lock;
    wire core_clk;
    wire bx_ref;
    /* verilator lint_off UNUSEDSIGNAL */
    wire rx_eclk;                             // no IOLOGIC in this design
    wire tx_eclk;
    /* verilator lint_on UNUSEDSIGNAL */
    wire rx_clk;
    wire tx_clk;
    wire sys_clk;
    wire sdram_rd_clk;
    wire eth_rx_clk;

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

    DCCA eth_buffer (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(eth_rx_clk));

    // RESETS
    wire sys_reset;
    wire core_rst;
    wire rx_rst;
    wire tx_rst;
    reg  domain_reset_request;

    reset_sync sys_reset_sync (.clk(sys_clk), .reset_in(~pll_sys_lock), .reset_out(sys_reset));
    reset_sync #(.SYNC_ASSERT(1)) core_reset_sync (.clk(core_clk), .reset_in(domain_reset_request), .reset_out(core_rst));
    reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(domain_reset_request), .reset_out(rx_rst));
    reset_sync tx_reset_sync (.clk(tx_clk), .reset_in(domain_reset_request), .reset_out(tx_rst));

    // SYS_CLK INPUTS
    reg       bus_level;
    reg       align_request;

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            domain_reset_request <= 1'b1;
            bus_level <= 1'b0;
            align_request <= 1'b0;
        end else begin
            domain_reset_request <= data_in[0] & data_in[1];
            bus_level <= data_in[2];
            align_request <= data_in[3];
        end
    end

    // TIME BASE
    // The count and toggle crossings of the time base without the alignment
    // arithmetic, so that no related path carries an adder.
    wire       bx_reset;
    reg        frame_valid;
    reg [2:0]  rx_lead;
    reg        bx_toggle;
    reg [11:0] bx_count;
    reg [1:0]  request_sync;
    reg [2:0]  lead_meta, lead_sync;

    reset_sync bx_reset_sync (.clk(bx_ref), .reset_in(~pll_bx_lock), .reset_out(bx_reset));

    always @(posedge bx_ref or posedge bx_reset) begin
        if (bx_reset) begin
            bx_toggle <= 1'b0;
            bx_count <= 12'd0;
            request_sync <= 2'd0;
            lead_meta <= 3'd0;
            lead_sync <= 3'd0;
        end else begin
            bx_toggle <= ~bx_toggle;
            bx_count <= bx_count + {9'd0, lead_sync} + (BAD_SYNCHRONIZER != 0 ? {9'd0, lead_meta} : 12'd0) + 12'd1;
            request_sync <= {request_sync[0], align_request};
            lead_meta <= rx_lead;
            lead_sync <= lead_meta;
        end
    end

    // CORE PHASE AND DIVIDER MARKS
    reg        core_fall_toggle;
    reg [11:0] core_fall_count;
    reg        core_sample;
    reg        core_phase;
    reg [11:0] core_bx;
    reg        rx_mark_source, tx_mark_source;

    always @(negedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            core_fall_toggle <= 1'b0;
            core_fall_count <= 12'd0;
        end else begin
            core_fall_toggle <= bx_toggle;
            core_fall_count <= bx_count;
        end
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            core_sample <= 1'b0;
            core_phase <= 1'b1;
            core_bx <= 12'd0;
        end else begin
            core_sample <= core_fall_toggle;
            core_phase <= core_fall_toggle == core_sample;
            if (core_fall_toggle != core_sample)
                core_bx <= core_fall_count;
        end
    end

    always @(negedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            rx_mark_source <= 1'b0;
            tx_mark_source <= 1'b0;
        end else if (!core_phase) begin
            rx_mark_source <= ~rx_mark_source;
            tx_mark_source <= ~tx_mark_source;
        end
    end

    // RX AND TX PHASES
    reg        rx_sample, tx_sample;
    reg [1:0]  rx_phase, tx_phase;
    reg [11:0] rx_bx, tx_bx;
    reg        rx_mark_rise, rx_mark_fall, tx_mark_rise, tx_mark_fall;
    reg        rx_div_ok, tx_div_ok;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            rx_sample <= 1'b0;
            rx_phase <= 2'd0;
            rx_bx <= 12'd0;
            rx_mark_rise <= 1'b0;
            rx_div_ok <= 1'b0;
            rx_lead <= 3'd0;
        end else begin
            rx_sample <= bx_toggle;
            rx_phase <= bx_toggle != rx_sample ? 2'd0 : rx_phase + 2'd1;
            if (bx_toggle != rx_sample)
                rx_bx <= bx_count;
            rx_mark_rise <= rx_mark_source;
            rx_div_ok <= rx_mark_rise ^ rx_mark_fall;
            rx_lead <= rx_bx[2:0] ^ {rx_mark_rise, rx_mark_fall, frame_valid};
        end
    end

    always @(negedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            rx_mark_fall <= 1'b0;
        else
            rx_mark_fall <= rx_mark_source;
    end

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            tx_sample <= 1'b0;
            tx_phase <= 2'd0;
            tx_bx <= 12'd0;
            tx_mark_rise <= 1'b0;
            tx_div_ok <= 1'b0;
        end else begin
            tx_sample <= bx_toggle;
            tx_phase <= bx_toggle != tx_sample ? 2'd0 : tx_phase + 2'd1;
            if (bx_toggle != tx_sample)
                tx_bx <= bx_count;
            tx_mark_rise <= tx_mark_source;
            tx_div_ok <= tx_mark_rise ^ tx_mark_fall;
        end
    end

    always @(negedge tx_clk or posedge tx_rst) begin
        if (tx_rst)
            tx_mark_fall <= 1'b0;
        else
            tx_mark_fall <= tx_mark_source;
    end

    // ALIGNMENT DONE AND DIVIDER STATUS INTO SYS_CLK
    reg [1:0] done_sync;
    wire      align_done = done_sync[1];

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset)
            done_sync <= 2'd0;
        else
            done_sync <= {done_sync[0], request_sync[1]};
    end

    // RX DOMAIN
    reg [3:0] rx_data;
    wire [3:0] rx_stray;                      // tx_clk capture of the unlisted crossing
    reg [1:0] rx_bus_sync;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            frame_valid <= 1'b0;
            rx_data <= 4'd0;
            rx_bus_sync <= 2'd0;
        end else begin
            frame_valid <= data_in[0];
            rx_data <= data_in ^ {4{rx_bus_sync[1]}} ^ rx_stray;
            rx_bus_sync <= {rx_bus_sync[0], bus_level};
        end
    end

    // LINK TO CORE BUFFER
    wire        core_valid;
    wire [11:0] core_read_bx;
    wire [3:0]  core_data;

    bx_buffer #(
        .WIDTH      (4),
        .SLOT_BITS  (3),
        .READ_DELAY (2),
        .LATE_AGE   (4)
    ) link_to_core (
        .wr_clk   (rx_clk),
        .wr_rst   (rx_rst),
        .wr_phase (rx_phase),
        .wr_now   (rx_bx),
        .wr_valid (frame_valid),
        .wr_bx    (rx_bx - 12'd3),
        .wr_data  (rx_data),
        .wr_late  (),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_phase ({1'b0, !core_phase}),
        .rd_now   (core_bx),
        .rd_valid (core_valid),
        .rd_bx    (core_read_bx),
        .rd_data  (core_data)
    );

    // CORE DOMAIN
    reg [3:0] core_slot;
    reg       core_slot_valid;
    reg [1:0] core_bus_sync;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            core_slot <= 4'd0;
            core_slot_valid <= 1'b0;
            core_bus_sync <= 2'd0;
        end else begin
            core_slot <= core_data ^ core_read_bx[3:0] ^ {3'd0, ^core_read_bx[11:4]} ^ {4{core_bus_sync[1]}};
            core_slot_valid <= core_valid;
            core_bus_sync <= {core_bus_sync[0], BAD_SYNCHRONIZER != 0 ? bus_level ^ align_request : bus_level};
        end
    end

    // CORE TO FRAMER BUFFER
    wire       tx_valid;
    wire [3:0] tx_data;

    bx_buffer #(
        .WIDTH      (4),
        .SLOT_BITS  (3),
        .READ_DELAY (-1),
        .LATE_AGE   (-1)
    ) core_to_framer (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst),
        .wr_phase ({1'b0, !core_phase}),
        .wr_now   (core_bx),
        .wr_valid (core_slot_valid),
        .wr_bx    (core_bx + 12'd2),
        .wr_data  (core_slot),
        .wr_late  (),
        .rd_clk   (tx_clk),
        .rd_rst   (tx_rst),
        .rd_phase (tx_phase),
        .rd_now   (tx_bx),
        .rd_valid (tx_valid),
        .rd_bx    (),
        .rd_data  (tx_data)
    );

    // TX DOMAIN
    reg [3:0] tx_slot;
    reg       tx_parity;
    reg [1:0] tx_bus_sync;

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            tx_slot <= 4'd0;
            tx_parity <= 1'b0;
            tx_bus_sync <= 2'd0;
        end else begin
            tx_slot <= (tx_valid ? tx_data : 4'd0) ^ {4{tx_bus_sync[1]}};
            tx_parity <= ^tx_slot;
            tx_bus_sync <= {tx_bus_sync[0], bus_level};
        end
    end

    // UNLISTED CROSSING
    generate
        if (EXTRA_CROSSING != 0) begin : stray
            reg [3:0] capture;

            always @(posedge rx_clk)
                capture <= tx_slot;

            assign rx_stray = capture;
        end else begin : no_stray
            assign rx_stray = 4'd0;
        end
    endgenerate

    // BX CLOCK DIVIDER
    reg [2:0] bx_divider;

    always @(posedge bx_clk_p or posedge sys_reset) begin
        if (sys_reset)
            bx_divider <= 3'd0;
        else
            bx_divider <= bx_divider + 3'd1;
    end

    // RECEIVED FRAMES AND SDRAM CAPTURE
    reg       eth_parity;
    reg [3:0] sdram_capture;

    always @(posedge eth_rx_clk)
        eth_parity <= ^data_in;

    always @(posedge sdram_rd_clk)
        sdram_capture <= data_in;

    // STATUS INTO SYS_CLK
    reg [1:0] core_status_sync;
    reg [1:0] rx_status_sync;
    reg [1:0] tx_status_sync;
    reg [1:0] tx_parity_sync;
    reg [1:0] spy_sync;
    reg [1:0] eth_sync;
    reg [2:0] bx_sync;
    reg [3:0] sdram_word;

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            core_status_sync <= 2'd0;
            rx_status_sync <= 2'd0;
            tx_status_sync <= 2'd0;
            tx_parity_sync <= 2'd0;
            spy_sync <= 2'd0;
            eth_sync <= 2'd0;
            bx_sync <= 3'd0;
            sdram_word <= 4'd0;
            data_out <= 4'd0;
        end else begin
            core_status_sync <= {core_status_sync[0], core_slot_valid};
            rx_status_sync <= {rx_status_sync[0], rx_div_ok};
            tx_status_sync <= {tx_status_sync[0], tx_div_ok};
            tx_parity_sync <= {tx_parity_sync[0], tx_parity};
            spy_sync <= {spy_sync[0], rx_data[3]};
            eth_sync <= {eth_sync[0], eth_parity};
            bx_sync <= {bx_sync[1:0], bx_divider[2]};
            sdram_word <= sdram_capture;
            data_out <= sdram_word ^ {core_status_sync[1], rx_status_sync[1] ^ tx_parity_sync[1],
                        tx_status_sync[1] ^ spy_sync[1] ^ eth_sync[1] ^ bx_sync[2], align_done};
        end
    end

endmodule
/* verilator lint_on PINCONNECTEMPTY */
