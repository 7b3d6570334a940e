// Segment finder top level: pins, clocking, supervisor, links and trigger core.
module dttp_top #(
    parameter IMAGE = "PHI"                // "PHI" or "THETA"
) (
    // INPUT LINKS, BANK 6
    input  wire [19:0]  link_in_p,         // group g pair p on bit 5g+p, N side implied
    input  wire         bx_clk_p,          // 40 MHz, LLC PLL input pair

    // OUTPUT LINKS, BANK 3
    output wire [15:0]  link_out_p,        // group g pair q on bit 4g+q, N side implied

    // SDRAM, BANKS 0 AND 1
    inout  wire [31:0]  sdram_dq,
    output wire [12:0]  sdram_a,
    output wire [1:0]   sdram_ba,
    output wire [3:0]   sdram_dqm,
    output wire         sdram_clk,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,

    // ETHERNET PHY, BANK 4
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         rgmii_rxc,         // received, no Ethernet unit yet
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         phy_mdc,
    inout  wire         phy_mdio,
    output wire         phy_reset_n,

    // CRYSTAL, BANK 0
    input  wire         xtal_clk           // 125 MHz, ULC PLL input pin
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
    /* verilator lint_off UNUSEDSIGNAL */
    wire sdram_rd_clk;                     // no SDRAM controller yet
    /* verilator lint_on UNUSEDSIGNAL */

    wire pll_bx_reset;
    wire rx_eclk_stop;
    wire tx_eclk_stop;
    wire rx_div_reset;
    wire tx_div_reset;

    clock_gen clocks (
        .bx_clk_pin   (bx_clk_p),
        .xtal_pin     (xtal_clk),
        .pll_bx_reset (pll_bx_reset),
        .rx_eclk_stop (rx_eclk_stop),
        .tx_eclk_stop (tx_eclk_stop),
        .rx_div_reset (rx_div_reset),
        .tx_div_reset (tx_div_reset),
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

    // RESETS
    // The core reset, phase and BX count come in identical copies: 0 to 17
    // for the trigger core's units, 18 to 21 for the link-to-core buffers
    // and 22 to 25 for the core-to-link buffers and the slot BX beside them.
    localparam integer CORE_COPIES = 26;

    wire sys_reset;
    wire rx_reset_request;
    wire core_reset_request;
    wire tx_reset_request;
    wire rx_rst;
    wire [3:0] rx_gear_rst;                // one copy per input group
    wire [CORE_COPIES-1:0] core_rst_copy;
    wire [3:0] tx_rst;                     // one copy per output group
    wire [3:0] tx_gear_rst;                // one copy per output group

    reset_sync sys_reset_sync (.clk(sys_clk), .reset_in(~pll_sys_lock), .reset_out(sys_reset));
    reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(rx_reset_request), .reset_out(rx_rst));
    reset_sync #(.COPIES(4)) rx_gear_reset_sync (.clk(rx_clk), .reset_in(rx_reset_request), .reset_out(rx_gear_rst));
    reset_sync #(.COPIES(CORE_COPIES), .SYNC_ASSERT(1)) core_reset_sync (
        .clk(core_clk), .reset_in(core_reset_request), .reset_out(core_rst_copy));
    reset_sync #(.COPIES(4)) tx_reset_sync (.clk(tx_clk), .reset_in(tx_reset_request), .reset_out(tx_rst));
    reset_sync #(.COPIES(4)) tx_gear_reset_sync (.clk(tx_clk), .reset_in(tx_reset_request), .reset_out(tx_gear_rst));

    // LINK OFFSETS
    // Kept on sys_clk, so a link reset leaves them. Zero until the register
    // bus writes them.
    wire [11:0] group_offset = 12'd0;      // group g on [3g+2:3g]

    // BX TIME BASE
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] bx_count;                  // status for the register bus
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12*CORE_COPIES-1:0] core_bx_copy;
    wire [CORE_COPIES-1:0]    core_phase_copy;
    wire [47:0] rx_bx;                     // input group g on [12g+11:12g]
    wire [7:0]  rx_phase;                  // input group g on [2g+1:2g]
    wire [47:0] tx_bx;                     // output group g on [12g+11:12g]
    wire [7:0]  tx_phase;                  // output group g on [2g+1:2g]
    wire        rx_div_ok;
    wire        tx_div_ok;
    wire        align_request;
    wire        align_done;

    wire [3:0]  frame_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] frame_phase;               // group g on [3g+2:3g]
    /* verilator lint_on UNUSEDSIGNAL */

    bx_counter #(
        .CORE_COPIES(CORE_COPIES),
        .RX_COPIES(4), .TX_COPIES(4)
    ) time_base (
        .bx_ref        (bx_ref),
        .core_clk      (core_clk),
        .rx_clk        (rx_clk),
        .tx_clk        (tx_clk),
        .bx_lock       (pll_bx_lock),
        .sys_clk       (sys_clk),
        .sys_reset     (sys_reset),
        .align_request (align_request),
        .align_done    (align_done),
        .group0_offset (group_offset[2:0]),
        .frame_valid   (frame_valid[0]),
        .frame_phase   (frame_phase[2:0]),
        .bx_count      (bx_count),
        .core_bx       (core_bx_copy),
        .core_phase    (core_phase_copy),
        .rx_bx         (rx_bx),
        .rx_phase      (rx_phase),
        .tx_bx         (tx_bx),
        .tx_phase      (tx_phase),
        .rx_div_ok     (rx_div_ok),
        .tx_div_ok     (tx_div_ok)
    );

    // SUPERVISOR
    // Status outputs wait for the register bus.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] link_state;                // group g on [3g+2:3g]
    wire        bx_clock_ok;
    wire        running;
    wire        count_aligned;
    wire [3:0]  supervisor_state;
    wire [7:0]  divider_restarts;
    wire [7:0]  pll_resets;
    wire [7:0]  recoveries;
    /* verilator lint_on UNUSEDSIGNAL */

    // The aligner reports state 5 once its group is in frame.
    wire group0_aligned = (link_state[2:0] == 3'd5);

    supervisor supervision (
        .sys_clk            (sys_clk),
        .sys_reset          (sys_reset),
        .bx_clk_pin         (bx_clk_p),
        .pll_bx_lock        (pll_bx_lock),
        .rx_div_ok          (rx_div_ok),
        .tx_div_ok          (tx_div_ok),
        .group0_aligned     (group0_aligned),
        .align_done         (align_done),
        .rx_reset_command   (1'b0),
        .core_reset_command (1'b0),
        .tx_reset_command   (1'b0),
        .pll_bx_reset       (pll_bx_reset),
        .rx_eclk_stop       (rx_eclk_stop),
        .tx_eclk_stop       (tx_eclk_stop),
        .rx_div_reset       (rx_div_reset),
        .tx_div_reset       (tx_div_reset),
        .rx_reset_request   (rx_reset_request),
        .core_reset_request (core_reset_request),
        .tx_reset_request   (tx_reset_request),
        .align_request      (align_request),
        .bx_clock_ok        (bx_clock_ok),
        .running            (running),
        .count_aligned      (count_aligned),
        .state              (supervisor_state),
        .divider_restarts   (divider_restarts),
        .pll_resets         (pll_resets),
        .recoveries         (recoveries)
    );

    // INPUT LINKS
    wire [4*24-1:0]  link_hit0;
    wire [4*24-1:0]  link_hit1;
    wire [4*12-1:0]  frame_bx;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]       crc_error;
    wire [3:0]       pattern_error;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [7:0]       hit_valid;
    wire [191:0]     hit;
    wire [47:0]      hit_tag;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : input_group
            /* verilator lint_off UNUSEDSIGNAL */
            wire [34:0] eye_centre;
            wire [39:0] eye_width;
            wire [19:0] frame_position;
            wire [9:0]  deskew;
            wire [15:0] crc_errors;
            wire [15:0] pattern_errors;
            wire [15:0] bad_frames;
            wire [15:0] restarts;
            wire [4:0]  delay_limit;
            wire        late;
            /* verilator lint_on UNUSEDSIGNAL */

            link_rx receiver (
                .rx_clk         (rx_clk),
                .link_eclk      (rx_eclk),
                .rx_rst         (rx_rst),
                .gear_rst       (rx_gear_rst[g]),
                .rx_phase       (rx_phase[2 * g +: 2]),
                .rx_bx          (rx_bx[12 * g +: 12]),
                .bx_offset      (group_offset[3 * g +: 3]),
                .pair_in        (link_in_p[5 * g +: 5]),
                .hit0           (link_hit0[24 * g +: 24]),
                .hit1           (link_hit1[24 * g +: 24]),
                .valid          (frame_valid[g]),
                .frame_phase    (frame_phase[3 * g +: 3]),
                .frame_bx       (frame_bx[12 * g +: 12]),
                .crc_error      (crc_error[g]),
                .pattern_error  (pattern_error[g]),
                .state          (link_state[3 * g +: 3]),
                .eye_centre     (eye_centre),
                .eye_width      (eye_width),
                .frame_position (frame_position),
                .deskew         (deskew),
                .crc_errors     (crc_errors),
                .pattern_errors (pattern_errors),
                .bad_frames     (bad_frames),
                .restarts       (restarts),
                .delay_limit    (delay_limit)
            );

            // Link to core, one BX later by BX index
            wire        core_valid;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [11:0] core_frame_bx;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [47:0] core_hits;

            bx_buffer #(
                .WIDTH(48),
                .SLOT_BITS(3),
                .READ_DELAY(2),
                .LATE_AGE(4)
            ) link_to_core (
                .wr_clk   (rx_clk),
                .wr_rst   (rx_rst),
                .wr_phase (rx_phase[2 * g +: 2]),
                .wr_now   (rx_bx[12 * g +: 12]),
                .wr_valid (frame_valid[g]),
                .wr_bx    (frame_bx[12 * g +: 12]),
                .wr_data  ({link_hit1[24 * g +: 24], link_hit0[24 * g +: 24]}),
                .wr_late  (late),
                .rd_clk   (core_clk),
                .rd_rst   (core_rst_copy[18 + g]),
                .rd_phase ({1'b0, !core_phase_copy[18 + g]}),
                .rd_now   (core_bx_copy[12 * (18 + g) +: 12]),
                .rd_valid (core_valid),
                .rd_bx    (core_frame_bx),
                .rd_data  (core_hits)
            );

            // SL pipeline 2g+k takes stream k. A frame of arrival BX A is
            // written at the end of rx phase 0 of rx BX A+3, 4.17 ns after
            // the bx_ref edge, and read at the end of core phase 1 of core
            // BX A+2, 8.33 ns later. Its hits enter at phase 0 of BX A+3.
            assign hit_valid[2 * g] = core_valid && !core_phase_copy[18 + g];
            assign hit_valid[2 * g + 1] = core_valid && !core_phase_copy[18 + g];
            assign hit[48 * g +: 24] = core_hits[23:0];
            assign hit[48 * g + 24 +: 24] = core_hits[47:24];
            assign hit_tag[12 * g +: 6] = core_frame_bx[5:0];
            assign hit_tag[12 * g + 6 +: 6] = core_frame_bx[5:0];
        end
    endgenerate

    // TRIGGER CORE
    wire [3:0]   slot_valid;
    wire [159:0] slot;
    wire [47:0]  slot_bx;

    dttp_core #(
        .IMAGE(IMAGE)
    ) core (
        .core_clk   (core_clk),
        .core_rst   (core_rst_copy[17:0]),
        .core_phase (core_phase_copy[17:0]),
        .core_bx    (core_bx_copy[215:0]),
        .slot_now   (core_bx_copy[12 * 22 +: 48]),
        .hit_valid  (hit_valid),
        .hit        (hit),
        .hit_tag    (hit_tag),
        .slot_valid (slot_valid),
        .slot       (slot),
        .slot_bx    (slot_bx)
    );

    // OUTPUT LINKS
    generate
        for (g = 0; g < 4; g = g + 1) begin : output_group
            wire        tx_valid;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [11:0] tx_slot_bx;
            wire        late;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [39:0] tx_slot;

            // The scheduler shows the slot of BX n in phase 1 of BX n-2, and
            // the core writes it at the edge that starts tx phase 1 of BX
            // n-1. The reader and the framer therefore run one tx cycle
            // late, on the rotated phase, so the capture has 8.33 ns. The
            // frame starts to leave the pins at the end of tx phase 0 of BX n.
            wire [1:0] phase = tx_phase[2 * g +: 2];
            wire [1:0] late_phase = (phase == 2'd0) ? 2'd2 : phase - 2'd1;

            bx_buffer #(
                .WIDTH(40),
                .SLOT_BITS(3),
                .READ_DELAY(-1),
                .LATE_AGE(-1)
            ) core_to_link (
                .wr_clk   (core_clk),
                .wr_rst   (core_rst_copy[22 + g]),
                .wr_phase ({1'b0, !core_phase_copy[22 + g]}),
                .wr_now   (core_bx_copy[12 * (22 + g) +: 12]),
                .wr_valid (slot_valid[g]),
                .wr_bx    (slot_bx[12 * g +: 12]),
                .wr_data  (slot[40 * g +: 40]),
                .wr_late  (late),
                .rd_clk   (tx_clk),
                .rd_rst   (tx_rst[g]),
                .rd_phase (late_phase),
                .rd_now   (tx_bx[12 * g +: 12]),
                .rd_valid (tx_valid),
                .rd_bx    (tx_slot_bx),
                .rd_data  (tx_slot)
            );

            link_tx framer (
                .tx_clk     (tx_clk),
                .link_eclk  (tx_eclk),
                .tx_rst     (tx_rst[g]),
                .gear_rst   (tx_gear_rst[g]),
                .tx_phase   (late_phase),
                .slot       (tx_slot),
                .slot_phase (tx_slot_bx[2:0]),
                .slot_valid (tx_valid),
                .pair_out   (link_out_p[4 * g +: 4])
            );
        end
    endgenerate

    // SDRAM, HELD INACTIVE
    // Deselected with the clock low and the data lines released.
    assign sdram_dq = 32'bz;
    assign sdram_a = 13'd0;
    assign sdram_ba = 2'd0;
    assign sdram_dqm = 4'hF;
    assign sdram_clk = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;

    // ETHERNET, HELD INACTIVE
    // The PHY is held in reset, the transmit side idle and MDIO released.
    assign rgmii_txc = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = 4'd0;
    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;
    assign phy_reset_n = 1'b0;

endmodule
