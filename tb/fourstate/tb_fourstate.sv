`timescale 1ps / 1ps

// Four-state start-up bench: no output pin may be unknown once every domain reset has ended.
module tb_fourstate #(
    parameter IMAGE = "PHI",
    parameter integer CHECK_BX = 400          // BX checked after the last reset ends
);

    localparam integer BX_PS = 25000;
    localparam integer TIMEOUT_US = 3000;

    // PINS
    reg  [19:0] link_in_p = 20'd0;
    reg         bx_clk_p = 1'b0;
    reg         xtal_clk = 1'b0;
    reg         rgmii_rxc = 1'b0;
    wire [15:0] link_out_p;
    wire [31:0] sdram_dq;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [3:0]  sdram_dqm;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        phy_mdc, phy_mdio, phy_reset_n;

    dttp_top #(.IMAGE(IMAGE)) dut (
        .link_in_p(link_in_p), .bx_clk_p(bx_clk_p), .link_out_p(link_out_p),
        .sdram_dq(sdram_dq), .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .xtal_clk(xtal_clk)
    );

    // CLOCKS
    always #(BX_PS / 2) bx_clk_p = ~bx_clk_p;
    always #4000 xtal_clk = ~xtal_clk;
    initial begin
        #1300;
        forever #4000 rgmii_rxc = ~rgmii_rxc;
    end

    // INPUT LINKS
    // Empty frames of rows 0 to 7 of the image's clean case, repeated, so
    // that the receivers align and the supervisor reaches its run state.
    reg [11:0] frames [0:159];
    string case_dir;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL no +case=DIR");
            $finish;
        end
        for (int g = 0; g < 4; g++) begin
            reg [11:0] rows [0:39];
            $readmemh($sformatf("%s/link_g%0d.hex", case_dir, g), rows, 0, 39);
            for (int n = 0; n < 40; n++)
                frames[40 * g + n] = rows[n];
        end
        for (int n = 0; n < 160; n++)
            if ($isunknown(frames[n])) begin
                $display("FAIL unreadable link words in %s", case_dir);
                $finish;
            end
    end

    initial begin
        longint bx;
        bx = 0;
        forever begin
            for (int bit_index = 0; bit_index < 12; bit_index++) begin
                #(bx * BX_PS + (bit_index * BX_PS) / 12 - $time);
                for (int g = 0; g < 4; g++)
                    for (int p = 0; p < 5; p++)
                        link_in_p[5 * g + p] = frames[40 * g + 5 * (bx % 8) + p][bit_index];
            end
            bx++;
        end
    end

    // CHECK WINDOW
    // Checks begin once every domain reset has been low for 16 cycles of its
    // clock, because the reset synchronizers hold their outputs for a few
    // edges after the supervisor lets go.
    integer rx_quiet = 0, core_quiet = 0, tx_quiet = 0, sys_quiet = 0;
    always @(posedge dut.rx_clk) rx_quiet <= dut.rx_rst !== 1'b0 ? 0 : rx_quiet + 1;
    always @(posedge dut.core_clk) core_quiet <= dut.core_rst_copy !== '0 ? 0 : core_quiet + 1;
    always @(posedge dut.tx_clk) tx_quiet <= dut.tx_rst !== '0 ? 0 : tx_quiet + 1;
    always @(posedge dut.sys_clk) sys_quiet <= dut.sys_reset !== 1'b0 ? 0 : sys_quiet + 1;
    wire out_of_reset = dut.running === 1'b1 && rx_quiet > 16 && core_quiet > 16
                        && tx_quiet > 16 && sys_quiet > 16;

    // OUTPUT CHECK
    // Every output pin except the two bidirectional buses, which are
    // released (Z) until their units exist.
    wire [56:0] checked = {link_out_p, sdram_a, sdram_ba, sdram_dqm, sdram_clk, sdram_cke, sdram_cs_n,
                           sdram_ras_n, sdram_cas_n, sdram_we_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd,
                           phy_mdc, phy_reset_n};
    integer checks = 0;
    integer unknown = 0;
    time    reset_end = 0;

    task automatic report_unknown();
        unknown++;
        if (unknown <= 10)
            $display("ERROR at %0.3f us: unknown output %b (link %b)", $realtime / 1.0e6, checked, link_out_p);
    endtask

    always @(checked)
        if (reset_end != 0 && $isunknown(checked))
            report_unknown();

    always @(posedge dut.tx_eclk or negedge dut.tx_eclk) begin
        if (reset_end != 0) begin
            checks++;
            if ($isunknown(checked))
                report_unknown();
        end
    end

    initial begin
        wait (out_of_reset);
        reset_end = $time;
        $display("every domain out of reset at %0.3f us, link state %o", $realtime / 1.0e6, dut.link_state);
        if ($isunknown(checked))
            report_unknown();
        #(CHECK_BX * BX_PS);
        $display("%0d output samples on 57 pins over %0d BX after reset, %0d unknown",
                 checks, CHECK_BX, unknown);
        if (unknown == 0 && checks > 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail unknown=%0d", unknown);
        $finish;
    end

    initial begin
        forever begin
            #100000000;
            if (reset_end == 0)
                $display("%0d us: running %b, link state %o", $time / 1000000, dut.running, dut.link_state);
        end
    end

    initial begin
        #(longint'(TIMEOUT_US) * 1000000);
        $display("RESULT fail time-out at %0d us, running %b, link state %o", TIMEOUT_US, dut.running,
                 dut.link_state);
        $finish;
    end

endmodule
