`timescale 1ps / 1ps

// Top-level testbench: plays a model case into the link pins and checks every output frame bit for bit.
module tb_top #(
    parameter IMAGE = "PHI",
    parameter integer MAX_ROWS = 2048               // longest case
);

    import "DPI-C" function void exit(input int code);

    localparam [7:0]   FRAME_PATTERN = 8'b0010_0111;
    localparam integer LATENCY_BX = 32;
    localparam integer HISTORY = 384;               // output samples kept, 32 BX
    localparam integer LOCK_FRAMES = 16;            // good frames to lock on an output group
    localparam integer UNLOCK_FRAMES = 16;          // consecutive bad frames to drop the lock
    localparam integer MAX_REPORTS = 48;

    // SETTINGS
    string  case_dir;
    string  mode;
    real    bx_ppm, xtal_ppm, rxc_ppm;
    real    bx_period, bit_period, xtal_period, rxc_period;
    real    t0;                                     // first BX clock edge
    real    in_phase;                               // first bit of a row after its BX edge
    real    pair_delay [20];
    integer jitter_ps;
    integer timeout_us;
    integer loss_us;
    integer xtal_stop_ns;
    integer group_offset_value;                     // +group_offset, added to the cable offsets
    bit     settings_ready = 1'b0;

    initial begin
        integer value;
        integer g, p;

        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "";
        if (!$value$plusargs("mode=%s", mode))
            mode = "case";

        bx_ppm = 0.0;
        xtal_ppm = 0.0;
        rxc_ppm = 0.0;
        if ($value$plusargs("bx_ppm=%d", value)) bx_ppm = value;
        if ($value$plusargs("xtal_ppm=%d", value)) xtal_ppm = value;
        if ($value$plusargs("rxc_ppm=%d", value)) rxc_ppm = value;

        // A positive offset is a faster clock
        bx_period = 25000.0 / (1.0 + bx_ppm * 1.0e-6);
        bit_period = bx_period / 12.0;
        xtal_period = 8000.0 / (1.0 + xtal_ppm * 1.0e-6);
        rxc_period = 8000.0 / (1.0 + rxc_ppm * 1.0e-6);
        t0 = 100000.0;

        in_phase = 0.0;
        if ($value$plusargs("in_phase_ps=%d", value)) in_phase = value;

        // Per-pair delay in ps, +pair_skew_ps=S gives pair 5g+p a delay of
        // ((5g+p) * S) mod one bit, and +delay_g<g>p<p>=ps sets one pair.
        for (g = 0; g < 4; g = g + 1)
            for (p = 0; p < 5; p = p + 1) begin
                pair_delay[5 * g + p] = 0.0;
                if ($value$plusargs("pair_skew_ps=%d", value))
                    pair_delay[5 * g + p] = ((5 * g + p) * value) % $rtoi(bit_period);
                if ($value$plusargs($sformatf("delay_g%0dp%0d=%%d", g, p), value))
                    pair_delay[5 * g + p] = value;
            end

        jitter_ps = 0;
        void'($value$plusargs("jitter_ps=%d", jitter_ps));
        timeout_us = 3000;
        void'($value$plusargs("timeout_us=%d", timeout_us));
        loss_us = 20;
        void'($value$plusargs("loss_us=%d", loss_us));
        xtal_stop_ns = 2000;
        void'($value$plusargs("xtal_stop_ns=%d", xtal_stop_ns));
        group_offset_value = 0;
        void'($value$plusargs("group_offset=%h", group_offset_value));

        settings_ready = 1'b1;
    end

    // REPORTING
    integer failures = 0;
    integer reports = 0;

    // Repeated errors of one kind are counted but shown only a few times
    task automatic fail_counted(input integer seen, input integer shown, input string message);
        if (seen <= shown)
            fail(message);
        else
            failures = failures + 1;
    endtask

    task automatic fail(input string message);
        failures = failures + 1;
        if (reports < MAX_REPORTS)
            $display("[%0.3f us] ERROR: %s", $realtime / 1.0e6, message);
        else if (reports == MAX_REPORTS)
            $display("further errors not shown");
        reports = reports + 1;
    endtask

    task automatic note(input string message);
        $display("[%0.3f us] %s", $realtime / 1.0e6, message);
    endtask

    task automatic wait_until(input real when);
        if (when > $realtime)
            #(when - $realtime);
    endtask

    function automatic longint floor_div(input real value, input real step);
        return longint'($floor(value / step));
    endfunction

    function automatic integer modulo(input longint value, input integer span);
        return integer'(((value % span) + span) % span);
    endfunction

    // CASE FILES
    logic [15:0] link_word [4][MAX_ROWS * 5];
    logic [39:0] slot_flag [4][MAX_ROWS];
    logic [39:0] slot_value [4][MAX_ROWS];
    logic [31:0] expect_value [22];
    integer      rows = 0;
    integer      expected_slots;                    // rows with a non-empty expected slot

    logic [15:0] load_words [MAX_ROWS * 5];
    logic [39:0] load_slots [MAX_ROWS * 2];

    function automatic bit file_exists(input string path);
        integer fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case;
        string path;
        integer g, i;

        for (i = 0; i < 22; i = i + 1)
            expect_value[i] = 32'hFFFF_FFFF;
        path = {case_dir, "/expect.hex"};
        if (!file_exists(path)) begin
            fail({"cannot open ", path});
            return;
        end
        $readmemh(path, expect_value);
        rows = integer'(expect_value[1]);
        if (expect_value[0] != (IMAGE == "THETA" ? 32'd1 : 32'd0))
            fail($sformatf("case image %0d does not match the image %s", expect_value[0], IMAGE));
        if (rows < 48 || rows > MAX_ROWS || rows % 8 != 0) begin
            fail($sformatf("case row count %0d unusable", rows));
            rows = 0;
            return;
        end
        for (i = 2; i < 22; i = i + 1)
            if (expect_value[i] == 32'hFFFF_FFFF)
                fail($sformatf("expect.hex value %0d missing", i));

        expected_slots = 0;
        for (g = 0; g < 4; g = g + 1) begin
            for (i = 0; i < MAX_ROWS * 5; i = i + 1)
                load_words[i] = 16'hFFFF;
            path = $sformatf("%s/link_g%0d.hex", case_dir, g);
            if (!file_exists(path))
                fail({"cannot open ", path});
            else
                $readmemh(path, load_words);
            for (i = 0; i < rows * 5; i = i + 1) begin
                if (load_words[i] > 16'h0FFF)
                    fail($sformatf("%s short or bad at value %0d", path, i));
                link_word[g][i] = load_words[i];
            end

            for (i = 0; i < MAX_ROWS * 2; i = i + 1)
                load_slots[i] = {40{1'b1}};
            path = $sformatf("%s/slot_g%0d.hex", case_dir, g);
            if (!file_exists(path))
                fail({"cannot open ", path});
            else
                $readmemh(path, load_slots);
            for (i = 0; i < rows; i = i + 1) begin
                if (load_slots[2 * i] > 40'd1 || load_slots[2 * i + 1] == {40{1'b1}})
                    fail($sformatf("%s short or bad at row %0d", path, i));
                slot_flag[g][i] = load_slots[2 * i];
                slot_value[g][i] = load_slots[2 * i + 1];
                if (load_slots[2 * i] == 40'd1 && load_slots[2 * i + 1] != 40'd0)
                    expected_slots = expected_slots + 1;
            end
        end
    endtask

    // CABLE OFFSETS
    // A group's frame is assigned the BX in which its last bit reaches the
    // pins, and the offset is programmed for that, as the host would for
    // its cable. The delay of each pair is read from the frame bit of the
    // empty frames in rows 0 to 7: frame f starts at bit 12 f + 12 L + pos
    // when bit pos of row r carries the frame bit of phase r - L.
    integer arrival_shift [4];                      // BX of a row's last bit, from the row's BX
    integer output_shift [4];                       // output row of input row n is n + 32 + this
    integer offset_field [4];

    task automatic find_cable_offsets;
        integer g, p, r, lag, pos, bits, found, shift, extra;
        real    last_bit;
        bit     match;
        for (g = 0; g < 4; g = g + 1) begin
            arrival_shift[g] = 0;
            for (p = 0; p < 5; p = p + 1) begin
                found = 0;
                bits = 0;
                for (lag = 0; lag < 8; lag = lag + 1)
                    for (pos = 0; pos < 12; pos = pos + 1) begin
                        match = 1'b1;
                        for (r = 0; r < 8; r = r + 1)
                            if (link_word[g][5 * r + p][pos] != FRAME_PATTERN[(r - lag) & 7])
                                match = 1'b0;
                        if (match) begin
                            found = found + 1;
                            bits = 12 * lag + pos;
                        end
                    end
                if (found != 1)
                    fail($sformatf("group %0d pair %0d: frame bit found %0d times in rows 0 to 7", g, p, found));
                last_bit = in_phase + pair_delay[5 * g + p] + (bits + 11) * bit_period;
                shift = integer'($floor(last_bit / bx_period));
                if (shift > arrival_shift[g])
                    arrival_shift[g] = shift;
            end
        end
        for (g = 0; g < 4; g = g + 1) begin
            offset_field[g] = (group_offset_value >> (3 * g)) & 7;
            // A group whose offset differs from group 0's is stamped that
            // many BX late or early, modulo 8
            extra = modulo(offset_field[g] - offset_field[0] + 4, 8) - 4;
            output_shift[g] = arrival_shift[g] + extra;
            note($sformatf("group %0d: last bit %0d BX after its row, offset %0d, output rows shifted by %0d",
                           g, arrival_shift[g], modulo(arrival_shift[g] + offset_field[g], 8), output_shift[g]));
        end
    endtask

    function automatic logic [11:0] programmed_offsets();
        logic [11:0] value;
        integer g;
        for (g = 0; g < 4; g = g + 1)
            value[3 * g +: 3] = 3'(modulo(arrival_shift[g] + offset_field[g], 8));
        return value;
    endfunction

    // TEST PLAN
    // Modes: case, reset_rx, reset_core, reset_tx, tx_release, reset_sys,
    // bx_loss. The reset and loss modes play the case in a loop.
    bit     stream_set = 1'b0;                      // stream_start decided
    longint stream_start;                           // BX of row 0, a multiple of 8
    bit     loop_case = 1'b0;
    longint loss_first = -1;                        // first BX without a clock edge
    longint loss_count = 0;
    real    xtal_stop_from = -1.0;
    real    xtal_stop_to = -1.0;

    // DISTURBANCE WINDOWS
    // Frame errors are excused from the BX before the disturbance, whose
    // frame is still leaving the pins when it starts, to its end plus
    // excuse_margin BX. Slots whose arrival lies from 40 BX before the
    // disturbance to 24 BX after its end are not compared.
    longint disturbance_start = -1;
    longint disturbance_end = 64'h3FFF_FFFF_FFFF_FFFF;
    integer excuse_margin = 40;
    bit     excuse_frames = 1'b0;
    integer compared_after = 0;

    function automatic bit tolerated(input longint k);
        return excuse_frames && disturbance_start >= 0 && k >= disturbance_start - 1
               && k <= disturbance_end + excuse_margin;
    endfunction

    function automatic bit ignored(input longint arrival);
        return disturbance_start >= 0 && arrival >= disturbance_start - 40 && arrival <= disturbance_end + 24;
    endfunction

    function automatic real bx_time(input longint k);
        return t0 + k * bx_period;
    endfunction

    function automatic bit bx_lost(input longint k);
        return loss_first >= 0 && k >= loss_first && k < loss_first + loss_count;
    endfunction

    // Rows 0 to 7 are repeated before row 0 and after the last row, so the
    // pattern phase of BX k is k mod 8 throughout.
    function automatic integer stream_row(input longint k);
        if (!stream_set || k < stream_start || rows == 0)
            return modulo(k, 8);
        if (loop_case)
            return modulo(k - stream_start, rows);
        if (k - stream_start < rows)
            return integer'(k - stream_start);
        return modulo(k - stream_start, 8);
    endfunction

    // CLOCKS
    logic   bx_clk = 1'b0;
    logic   xtal = 1'b0;
    logic   rxc = 1'b0;
    longint bx_index = -1;                          // BX now at the pins

    initial begin : bx_clock
        longint k;
        wait (settings_ready);
        for (k = 0; ; k = k + 1) begin
            wait_until(bx_time(k));
            bx_index = k;
            if (!bx_lost(k))
                bx_clk = 1'b1;
            wait_until(bx_time(k) + bx_period / 2.0);
            bx_clk = 1'b0;
        end
    end

    initial begin : crystal
        longint i;
        real    edge_time;
        wait (settings_ready);
        for (i = 0; ; i = i + 1) begin
            edge_time = 3000.0 + i * xtal_period;
            wait_until(edge_time);
            if (!(edge_time >= xtal_stop_from && edge_time < xtal_stop_to))
                xtal = 1'b1;
            wait_until(edge_time + xtal_period / 2.0);
            xtal = 1'b0;
        end
    end

    initial begin : rgmii_receive_clock
        longint i;
        wait (settings_ready);
        for (i = 0; ; i = i + 1) begin
            wait_until(5000.0 + i * rxc_period);
            rxc = 1'b1;
            wait_until(5000.0 + i * rxc_period + rxc_period / 2.0);
            rxc = 1'b0;
        end
    end

    // INPUT SERIALIZERS
    // Each pair runs on its own timeline: bit i of BX k leaves at the BX edge
    // plus i bit periods, the row phase, the pair's delay and the jitter.
    logic [19:0] link_in;

    genvar gi, pi;
    generate
        for (gi = 0; gi < 4; gi = gi + 1) begin : input_group
            for (pi = 0; pi < 5; pi = pi + 1) begin : input_pair
                logic level = 1'b0;

                initial begin : serializer
                    longint j;
                    longint k;
                    integer i;
                    integer row;
                    real    spread;
                    integer draw;
                    wait (settings_ready);
                    for (j = 0; ; j = j + 1) begin
                        k = j / 12;
                        i = integer'(j % 12);
                        spread = 0.0;
                        if (jitter_ps > 0)
                        begin
                            draw = $urandom % 2001;
                            spread = (draw - 1000) * jitter_ps / 2000.0;
                        end
                        wait_until(bx_time(k) + in_phase + i * bit_period + pair_delay[5 * gi + pi] + spread);
                        row = stream_row(k);
                        level = bx_lost(k) ? 1'b0 : link_word[gi][5 * row + pi][i];
                    end
                end

                assign link_in[5 * gi + pi] = level;
            end
        end
    endgenerate

    // DESIGN
    wire [15:0] link_out;
    wire [31:0] sdram_dq;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [3:0]  sdram_dqm;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        phy_mdc, phy_mdio, phy_reset_n;

`ifdef NETLIST
    dttp_top dut (
`else
    dttp_top #(
        .IMAGE(IMAGE)
    ) dut (
`endif
        .link_in_p    (link_in),
        .bx_clk_p     (bx_clk),
        .link_out_p   (link_out),
        .sdram_dq     (sdram_dq),
        .sdram_a      (sdram_a),
        .sdram_ba     (sdram_ba),
        .sdram_dqm    (sdram_dqm),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .rgmii_rxc    (rxc),
        .rgmii_rx_ctl (1'b0),
        .rgmii_rxd    (4'd0),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .xtal_clk     (xtal)
    );

    // UNBUILT INTERFACES
    // The SDRAM and the Ethernet PHY are held inactive until their units
    // exist: SDRAM deselected with its clock low, PHY in reset, transmit idle.
    integer idle_errors = 0;

    always @(posedge xtal) begin
        if ({sdram_cs_n, sdram_cke, sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n} != 6'b100111
            || sdram_dqm != 4'hF || sdram_a != 13'd0 || sdram_ba != 2'd0
            || {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n} != 8'd0) begin
            idle_errors = idle_errors + 1;
            fail_counted(idle_errors, 3, "SDRAM or Ethernet pins not held inactive");
        end
    end

    // STATUS PROBES
    // Hierarchical until the register bus exists. Every name inside the
    // design that the bench reads is in this section.
`ifdef NETLIST
    // The synthesized netlist keeps few of these names. The supervisor's core
    // reset request stands for running, a group counts as aligned once it has
    // delivered a frame. The receiver counters are trimmed away and hit_valid
    // is left without a driver, so neither the counters nor the hits offered
    // in core reset are checked.
    logic [3:0] frames_seen = 4'd0;
    always @(posedge dut.rx_clk)
        frames_seen <= dut.rx_rst ? 4'd0 : frames_seen | dut.frame_valid;

    wire        probe_running = !dut.\supervision.core_reset_request ;
    wire        probe_count_aligned = probe_running;
    wire        probe_bx_clock_ok = 1'b1;
    wire [11:0] probe_link_state = {frames_seen[3] ? 3'd5 : 3'd0, frames_seen[2] ? 3'd5 : 3'd0,
                                    frames_seen[1] ? 3'd5 : 3'd0, frames_seen[0] ? 3'd5 : 3'd0};
    wire        probe_pll_bx_lock = dut.pll_bx_lock;
    wire        probe_sys_reset = dut.sys_reset;
    wire        probe_rx_rst = dut.rx_rst;
    wire        probe_core_rst = dut.core_rst_copy[0];
    wire        probe_tx_rst = dut.tx_rst[0];
    wire        probe_sys_clk = dut.sys_clk;
    wire        probe_bx_ref = dut.bx_ref;
    wire [11:0] probe_bx_count = dut.bx_count;
    wire [15:0] probe_crc_errors [4] = '{default: 16'd0};
    wire [15:0] probe_pattern_errors [4] = '{default: 16'd0};
    wire [15:0] probe_bad_frames [4] = '{default: 16'd0};
    wire [15:0] probe_restarts [4] = '{default: 16'd0};
    wire [34:0] probe_eye_centre [4];
    wire [39:0] probe_eye_width [4];
    assign probe_eye_centre[0] = dut.\input_group[0].eye_centre ;
    assign probe_eye_centre[1] = dut.\input_group[1].eye_centre ;
    assign probe_eye_centre[2] = dut.\input_group[2].eye_centre ;
    assign probe_eye_centre[3] = dut.\input_group[3].eye_centre ;
    assign probe_eye_width[0] = dut.\input_group[0].eye_width ;
    assign probe_eye_width[1] = dut.\input_group[1].eye_width ;
    assign probe_eye_width[2] = dut.\input_group[2].eye_width ;
    assign probe_eye_width[3] = dut.\input_group[3].eye_width ;
`else
    wire        probe_running = dut.running;
    wire        probe_count_aligned = dut.count_aligned;
    wire        probe_bx_clock_ok = dut.bx_clock_ok;
    wire [11:0] probe_link_state = dut.link_state;
    wire        probe_pll_bx_lock = dut.pll_bx_lock;
    wire        probe_sys_reset = dut.sys_reset;
    wire        probe_rx_rst = dut.rx_rst;
    wire        probe_core_rst = dut.core_rst_copy[0];
    wire        probe_tx_rst = dut.tx_rst[0];
    wire [3:0]  probe_tx_rst_group = dut.tx_rst;
    wire [7:0]  probe_tx_phase = dut.tx_phase;
    wire [47:0] probe_tx_bx = dut.tx_bx;
    wire        probe_sys_clk = dut.sys_clk;
    wire        probe_bx_ref = dut.bx_ref;
    wire [11:0] probe_bx_count = dut.bx_count;
    wire [7:0]  probe_recoveries = dut.recoveries;
    wire [15:0] probe_crc_errors [4];
    wire [15:0] probe_pattern_errors [4];
    wire [15:0] probe_bad_frames [4];
    wire [15:0] probe_restarts [4];
    wire [34:0] probe_eye_centre [4];
    wire [39:0] probe_eye_width [4];

    generate
        for (gi = 0; gi < 4; gi = gi + 1) begin : probe
            assign probe_crc_errors[gi] = dut.input_group[gi].crc_errors;
            assign probe_pattern_errors[gi] = dut.input_group[gi].pattern_errors;
            assign probe_bad_frames[gi] = dut.input_group[gi].bad_frames;
            assign probe_restarts[gi] = dut.input_group[gi].restarts;
            assign probe_eye_centre[gi] = dut.input_group[gi].eye_centre;
            assign probe_eye_width[gi] = dut.input_group[gi].eye_width;
        end
    endgenerate
`endif

    // Register commands do not exist yet, so the supervisor's command inputs
    // are forced. A forced constant is never released, because the tie-off
    // would not come back.
    task automatic pulse_command(input string domain);
`ifdef NETLIST
        fail("the netlist has no reset commands, only mode case runs on it");
`else
        @(posedge probe_sys_clk);
        #1;
        case (domain)
            "rx":   force dut.supervision.rx_reset_command = 1'b1;
            "core": force dut.supervision.core_reset_command = 1'b1;
            default: force dut.supervision.tx_reset_command = 1'b1;
        endcase
        @(posedge probe_sys_clk);
        #1;
        case (domain)
            "rx":   force dut.supervision.rx_reset_command = 1'b0;
            "core": force dut.supervision.core_reset_command = 1'b0;
            default: force dut.supervision.tx_reset_command = 1'b0;
        endcase
`endif
    endtask

    bit offsets_ready = 1'b0;

    initial begin
        wait (offsets_ready);
`ifdef NETLIST
        if (programmed_offsets() != 12'd0)
            fail("the netlist has its group offsets tied to 0");
`else
        if (programmed_offsets() != 12'd0)
            force dut.group_offset = programmed_offsets();
`endif
    end

    wire all_aligned = (probe_link_state == {4{3'd5}});
    wire design_ready = probe_running && all_aligned;

    // OUTPUT SAMPLING
    // The output bit clock is locked to the BX clock, so the samples sit on
    // the bench's own bit grid. The phase of the grid is taken half a bit
    // away from the mean phase of the first output transitions.
    bit     out_calibrated = 1'b0;
    real    sample_phase;
    real    first_phase;
    real    phase_sum = 0.0;
    integer phase_count = 0;
    logic [15:0] out_history [HISTORY];
    longint sample_index;
    integer timing_errors = 0;
    integer tolerated_timing = 0;

    function automatic real bit_phase(input real when);
        real offset;
        offset = when - t0;
        return offset - bit_period * $floor(offset / bit_period);
    endfunction

    always @(link_out) begin : transitions
        real phase;
        real distance;
        if (!out_calibrated && probe_running) begin
            phase = bit_phase($realtime);
            if (phase_count == 0)
                first_phase = phase;
            distance = phase - first_phase;
            if (distance > bit_period / 2.0)
                distance = distance - bit_period;
            if (distance < -bit_period / 2.0)
                distance = distance + bit_period;
            phase_sum = phase_sum + distance;
            phase_count = phase_count + 1;
            if (phase_count == 64) begin
                sample_phase = bit_phase(t0 + first_phase + phase_sum / 64.0 + bit_period / 2.0);
                out_calibrated = 1'b1;
                note($sformatf("output transitions at %0.1f ps in the bit, sampling at %0.1f ps",
                               bit_phase(t0 + first_phase + phase_sum / 64.0), sample_phase));
            end
        end else if (out_calibrated) begin
            phase = bit_phase($realtime - sample_phase);
            distance = (phase < bit_period / 2.0) ? phase : bit_period - phase;
            if (distance < bit_period / 4.0) begin
                if (tolerated(floor_div($realtime - t0, bx_period)))
                    tolerated_timing = tolerated_timing + 1;
                else begin
                    timing_errors = timing_errors + 1;
                    if (timing_errors <= 3)
                        fail($sformatf("output transition %0.1f ps from a sampling point", distance));
                end
            end
        end
    end

    initial begin : sampler
        longint j;
        wait (out_calibrated);
        j = floor_div($realtime - t0 - sample_phase, bit_period) + 2;
        j = j + (12 - modulo(j, 12));
        sample_index = j;
        forever begin
            wait_until(t0 + j * bit_period + sample_phase);
            out_history[modulo(j, HISTORY)] = link_out;
            check_unknown();
            if (modulo(j, 12) == 11 && j - sample_index > 12 * 10)
                check_frames(j / 12);
            j = j + 1;
        end
    end

    // UNKNOWN OUTPUTS
    integer unknown_outputs = 0;

    task automatic check_unknown;
        if (probe_running && ($isunknown(link_out) || $isunknown(sdram_a) || $isunknown(sdram_ba)
                || $isunknown(sdram_dqm) || $isunknown({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                   sdram_cas_n, sdram_we_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n}))) begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs == 1)
                fail("unknown value on an output after reset");
        end
    endtask

    // OUTPUT FRAME CHECK
    // The downstream receiver's rule: find the position whose bit 0 follows
    // the 8-BX pattern on all four pairs for LOCK_FRAMES BX, then check the
    // pattern and the CRC-4 of every frame.
    function automatic logic [3:0] crc4(input logic [39:0] data);
        logic [3:0] crc;
        logic       feedback;
        integer     i;
        crc = 4'hF;
        for (i = 39; i >= 0; i = i - 1) begin
            feedback = crc[3] ^ data[i];
            crc = {crc[2:0], 1'b0} ^ (feedback ? 4'h3 : 4'h0);
        end
        return crc;
    endfunction

    bit     out_locked [4] = '{0, 0, 0, 0};
    integer out_position [4];
    integer out_phase [4];                          // pattern phase of the next frame
    integer candidate_position [4];
    integer candidate_phase [4];
    integer agreements [4] = '{0, 0, 0, 0};
    integer bad_run [4];

    integer frames_checked = 0;
    integer frame_errors = 0, tolerated_frame_errors = 0;
    integer latency_errors = 0, tolerated_latency_errors = 0;
    integer lock_losses = 0;
    integer compared = 0, mismatches = 0;
    integer unexpected_slots = 0;
    integer primitives [4] = '{0, 0, 0, 0};
    integer rows_seen [4] = '{0, 0, 0, 0};
    longint last_row_done [4];
    real    latency_min, latency_max;
    real    offset_min, offset_max;
    integer latency_samples = 0;

    function automatic bit output_bit(input longint j, input integer pin);
        return out_history[modulo(j, HISTORY)][pin];
    endfunction

    // Pattern phase of the frame bit at j on all four pairs of a group over
    // eight BX, or -1. The pattern has eight distinct rotations.
    function automatic integer pattern_phase(input integer g, input longint j);
        integer n, i, q;
        bit     match;
        for (n = 0; n < 8; n = n + 1) begin
            match = 1'b1;
            for (i = 0; i < 8; i = i + 1)
                for (q = 0; q < 4; q = q + 1)
                    if (output_bit(j - 12 * i, 4 * g + q) != FRAME_PATTERN[(n - i) & 7])
                        match = 1'b0;
            if (match)
                return n;
        end
        return -1;
    endfunction

    task automatic check_frames(input longint word);
        integer g, q, b, n;
        longint j;
        logic [43:0] payload;
        logic [3:0]  frame_bits;
        bit          pattern_ok, crc_ok;

        for (g = 0; g < 4; g = g + 1) begin
            if (!out_locked[g]) begin
                j = 12 * (word - 1) + candidate_position[g];
                n = pattern_phase(g, j);
                if (agreements[g] > 0 && n >= 0 && n == ((candidate_phase[g] + 1) & 7)) begin
                    agreements[g] = agreements[g] + 1;
                    candidate_phase[g] = n;
                end else begin
                    agreements[g] = 0;
                    for (q = 0; q < 12 && agreements[g] == 0; q = q + 1) begin
                        n = pattern_phase(g, 12 * (word - 1) + q);
                        if (n >= 0) begin
                            candidate_position[g] = q;
                            candidate_phase[g] = n;
                            agreements[g] = 1;
                        end
                    end
                end
                if (agreements[g] >= LOCK_FRAMES) begin
                    out_locked[g] = 1'b1;
                    out_position[g] = candidate_position[g];
                    out_phase[g] = (candidate_phase[g] + 1) & 7;
                    bad_run[g] = 0;
                    note($sformatf("output group %0d in frame, frame bit at position %0d", g, out_position[g]));
                end
            end else begin
                j = 12 * (word - 1) + out_position[g];
                for (q = 0; q < 4; q = q + 1) begin
                    frame_bits[q] = output_bit(j, 4 * g + q);
                    for (b = 1; b < 12; b = b + 1)
                        payload[11 * q + b - 1] = output_bit(j + b, 4 * g + q);
                end
                pattern_ok = (frame_bits == {4{FRAME_PATTERN[out_phase[g]]}});
                crc_ok = (crc4(payload[39:0]) == payload[43:40]);
                check_frame(g, j, out_phase[g], payload[39:0], pattern_ok, crc_ok);
                out_phase[g] = (out_phase[g] + 1) & 7;
                if (pattern_ok && crc_ok) begin
                    bad_run[g] = 0;
                end else begin
                    bad_run[g] = bad_run[g] + 1;
                    if (bad_run[g] >= UNLOCK_FRAMES) begin
                        out_locked[g] = 1'b0;
                        agreements[g] = 0;
                        lock_losses = lock_losses + 1;
                        if (!tolerated(word))
                            fail($sformatf("output group %0d out of frame", g));
                    end
                end
            end
        end
    endtask

    // A frame is placed in the BX kb in which its first bit starts to leave
    // the pins, and carries the items whose last input bit reached the pins
    // in BX kb - 32, which are those of input row kb - 32 less the group's
    // arrival shift. Its pattern phase must be the BX count of kb modulo 8,
    // which is kb plus group 0's extra offset. The slot is compared even
    // when the phase is wrong, so that a time-base fault and a core fault
    // can be told apart.
    integer latency_seen [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};   // 28 to 36 BX
    integer latency_unknown = 0;

    // Latency of a non-empty slot, found by looking for it among the
    // expected slots of the rows 28 to 36 BX before, or -1
    function automatic integer slot_latency(input integer g, input longint kb, input logic [39:0] slot);
        integer d, found, r;
        longint row;
        found = -1;
        for (d = LATENCY_BX - 4; d <= LATENCY_BX + 4; d = d + 1) begin
            row = kb - stream_start - output_shift[g] - (d - LATENCY_BX);
            if (row < 0 || (!loop_case && row >= rows))
                continue;
            r = modulo(row, rows);
            if (slot_flag[g][r] == 40'd1 && slot_value[g][r] == slot) begin
                if (found >= 0)
                    return -1;
                found = d;
            end
        end
        return found;
    endfunction

    task automatic check_frame(input integer g, input longint j, input integer phase,
                               input logic [39:0] slot, input bit pattern_ok, input bit crc_ok);
        real    start;
        longint kb, arrival, row;
        integer expected_phase, r, d;
        real    latency;
        bit     excused;

        start = t0 + j * bit_period + sample_phase - bit_period / 2.0;
        kb = floor_div(start - t0, bx_period);
        arrival = kb - LATENCY_BX;
        expected_phase = modulo(kb + offset_field[0], 8);
        excused = tolerated(kb);
        frames_checked = frames_checked + 1;

        if (!(pattern_ok && crc_ok)) begin
            if (excused)
                tolerated_frame_errors = tolerated_frame_errors + 1;
            else begin
                frame_errors = frame_errors + 1;
                if (pattern_ok)
                    fail_counted(frame_errors, 8, $sformatf("group %0d frame in BX %0d failed its CRC-4 check", g, kb));
                else
                    fail_counted(frame_errors, 8, $sformatf("group %0d frame in BX %0d failed its frame bit check", g, kb));
            end
            return;
        end

        if (phase != expected_phase) begin
            if (excused)
                tolerated_latency_errors = tolerated_latency_errors + 1;
            else begin
                latency_errors = latency_errors + 1;
                fail_counted(latency_errors, 4, $sformatf("group %0d frame in BX %0d has phase %0d, not %0d",
                               g, kb, phase, expected_phase));
            end
        end

        if (!excused && phase == expected_phase) begin
            latency = start - bx_time(arrival);
            if (latency_samples == 0 || latency < latency_min) latency_min = latency;
            if (latency_samples == 0 || latency > latency_max) latency_max = latency;
            if (latency_samples == 0 || start - bx_time(kb) < offset_min) offset_min = start - bx_time(kb);
            if (latency_samples == 0 || start - bx_time(kb) > offset_max) offset_max = start - bx_time(kb);
            latency_samples = latency_samples + 1;
        end

        // Slot against the case, by output row: row n carries the items of
        // input row n - 32 and leaves in BX n plus the group's shift
        if (!stream_set || kb - output_shift[g] < stream_start) begin
            if (slot != 40'd0 && !excused) begin
                unexpected_slots = unexpected_slots + 1;
                fail($sformatf("group %0d slot %010h from the empty lead-in", g, slot));
            end
            return;
        end
        row = kb - output_shift[g] - stream_start;
        if (!loop_case && row >= rows) begin
            last_row_done[g] = row;
            return;
        end
        r = modulo(row, rows);
        if (!loop_case) begin
            rows_seen[g] = rows_seen[g] + 1;
            last_row_done[g] = row;
            if (slot != 40'd0)
                primitives[g] = primitives[g] + 1;
        end
        if (slot != 40'd0 && !excused && !ignored(arrival)) begin
            d = slot_latency(g, kb, slot);
            if (d < 0)
                latency_unknown = latency_unknown + 1;
            else
                latency_seen[d - (LATENCY_BX - 4)] = latency_seen[d - (LATENCY_BX - 4)] + 1;
        end
        if (slot_flag[g][r] == 40'd1 && !ignored(arrival)) begin
            compared = compared + 1;
            if (mode != "case" && arrival > disturbance_end)
                compared_after = compared_after + 1;
            if (slot != slot_value[g][r]) begin
                mismatches = mismatches + 1;
                fail_counted(mismatches, 24, $sformatf("group %0d row %0d slot %010h, expected %010h", g, r, slot, slot_value[g][r]));
            end
        end
    endtask

    // FIRST FRAMES AFTER A TX RELEASE
    // From every release of a group's tx reset its pairs must stay low until
    // a complete frame, and from then on every frame must carry the pattern
    // at the phase of the BX count and a good CRC. The output grid and the
    // frame position are known only once the group is in frame, so the pins
    // are logged and the frames after a release are read back from the log
    // later.
    localparam integer RELEASE_FRAMES = 24;        // frames read after a release
    localparam integer FRAMES_AFTER_FIRST = 6;

    real    log_time [$];
    logic [15:0] log_value [$];
    real    release_time [$];
    integer release_group [$];
    integer release_phase [$];                      // rotated tx phase of the first cycle
    integer releases_checked = 0;
    integer release_errors = 0;
    integer first_frame_delay [RELEASE_FRAMES] = '{default: 0};
    bit     release_coverage [3][8] = '{default: '{default: 1'b0}};  // rotated phase, count modulo 8, group 0

    always @(link_out) begin
        log_time.push_back($realtime);
        log_value.push_back(link_out);
    end

    function automatic logic [15:0] pins_at(input real when);
        integer low, high, middle;
        low = 0;
        high = log_time.size() - 1;
        if (high < 0 || log_time[0] > when)
            return 16'hxxxx;
        while (low < high) begin
            middle = (low + high + 1) / 2;
            if (log_time[middle] <= when)
                low = middle;
            else
                high = middle - 1;
        end
        return log_value[low];
    endfunction

    generate
        for (gi = 0; gi < 4; gi = gi + 1) begin : release_watch
            always @(negedge probe_tx_rst_group[gi]) begin : noted
                integer rotated;
                #1;
                rotated = (probe_tx_phase[2 * gi +: 2] == 2'd0) ? 2 : probe_tx_phase[2 * gi +: 2] - 1;
                log_time.push_back($realtime);
                log_value.push_back(link_out);
                release_time.push_back($realtime - 1.0);
                release_group.push_back(gi);
                release_phase.push_back(rotated);
                if (gi == 0 && rotated >= 0 && rotated < 3)
                    release_coverage[rotated][probe_tx_bx[2:0]] = 1'b1;
            end
        end
    endgenerate

    task automatic check_release(input integer g, input real released, input integer rotated);
        longint m, j, kb;
        integer n, q, b, expected_phase, frames;
        logic [15:0] pins;
        logic [3:0]  frame_bits;
        logic [43:0] payload;
        bit          framing, nonzero;

        framing = 1'b0;
        frames = 0;
        m = floor_div(released - t0 - sample_phase - out_position[g] * bit_period, 12.0 * bit_period);
        for (n = 0; n < RELEASE_FRAMES && frames < FRAMES_AFTER_FIRST; n = n + 1) begin
            j = 12 * (m + n) + out_position[g];
            nonzero = 1'b0;
            for (b = 0; b < 12; b = b + 1) begin
                pins = pins_at(t0 + (j + b) * bit_period + sample_phase);
                for (q = 0; q < 4; q = q + 1) begin
                    if (b == 0)
                        frame_bits[q] = pins[4 * g + q];
                    else
                        payload[11 * q + b - 1] = pins[4 * g + q];
                    if (pins[4 * g + q] !== 1'b0)
                        nonzero = 1'b1;
                end
            end
            kb = floor_div(j * bit_period + sample_phase - bit_period / 2.0, bx_period);
            expected_phase = modulo(kb + offset_field[0], 8);
            if (!framing && !nonzero)
                continue;
            if (!framing)
                first_frame_delay[n] = first_frame_delay[n] + 1;
            framing = 1'b1;
            frames = frames + 1;
            if (frame_bits !== {4{FRAME_PATTERN[expected_phase]}} || crc4(payload[39:0]) !== payload[43:40]) begin
                release_errors = release_errors + 1;
                fail_counted(release_errors, 8,
                             $sformatf("group %0d, tx release at %0.3f us (rotated phase %0d): frame %0d in BX %0d has frame bits %b and CRC %s, expected frame bit %0d of pattern phase %0d",
                                       g, released / 1.0e6, rotated, frames, kb, frame_bits,
                                       crc4(payload[39:0]) === payload[43:40] ? "good" : "bad",
                                       FRAME_PATTERN[expected_phase], expected_phase));
            end
        end
        if (!framing) begin
            release_errors = release_errors + 1;
            fail_counted(release_errors, 8, $sformatf("group %0d sent no frame in the %0d BX after its tx release at %0.3f us",
                                                      g, RELEASE_FRAMES, released / 1.0e6));
        end
        releases_checked = releases_checked + 1;
    endtask

    // A release is read back once its group is in frame and the frames after
    // it are on the log. The log is kept from two BX before the oldest
    // release that waits.
    initial begin : release_reader
        integer g;
        real    keep_from;
        wait (settings_ready);
        forever begin
            @(bx_index);
            while (release_time.size() > 0) begin
                g = release_group[0];
                if (!(out_calibrated && out_locked[g]
                      && $realtime > release_time[0] + (RELEASE_FRAMES + 2) * bx_period))
                    break;
                check_release(g, release_time[0], release_phase[0]);
                void'(release_time.pop_front());
                void'(release_group.pop_front());
                void'(release_phase.pop_front());
            end
            keep_from = (release_time.size() > 0 ? release_time[0] : $realtime) - 2.0 * bx_period;
            while (log_time.size() > 1 && log_time[1] <= keep_from) begin
                void'(log_time.pop_front());
                void'(log_value.pop_front());
            end
        end
    end

    task automatic report_releases;
        integer n;
        string  line;
        line = "";
        for (n = 0; n < RELEASE_FRAMES; n = n + 1)
            if (first_frame_delay[n] != 0)
                line = {line, $sformatf(" %0d: %0d,", n, first_frame_delay[n])};
        note($sformatf("%0d group tx releases checked, %0d errors, first frame at frame index after the release:%s",
                       releases_checked, release_errors, line));
        if (release_time.size() != 0)
            fail($sformatf("%0d group tx releases never checked, the first at %0.3f us",
                           release_time.size(), release_time[0] / 1.0e6));
        if (releases_checked < 4)
            fail("no tx release checked on all four groups");
    endtask

    // DOMAIN WATCH
    // Counts the rising edges of every domain reset, and checks that the BX
    // count steps by one on every bx_ref edge while PLL_BX is locked.
    integer rx_resets = 0, core_resets = 0, tx_resets = 0, sys_resets = 0, lock_drops = 0;
    integer count_jumps = 0;
    logic [11:0] last_bx_count;
    bit          count_seen = 1'b0;

    always @(posedge probe_rx_rst) rx_resets = rx_resets + 1;
    always @(posedge probe_core_rst) core_resets = core_resets + 1;
    always @(posedge probe_tx_rst) tx_resets = tx_resets + 1;
    always @(posedge probe_sys_reset) sys_resets = sys_resets + 1;
    always @(negedge probe_pll_bx_lock) lock_drops = lock_drops + 1;

    always @(posedge probe_bx_ref) begin
        #1;
        if (!probe_pll_bx_lock || !probe_count_aligned)
            count_seen = 1'b0;
        else begin
            if (count_seen && probe_bx_count != last_bx_count + 12'd1) begin
                count_jumps = count_jumps + 1;
                fail($sformatf("bx_count stepped from %0d to %0d", last_bx_count, probe_bx_count));
            end
            count_seen = 1'b1;
        end
        last_bx_count = probe_bx_count;
    end

    // COUNT AT THE PINS
    // Sampled in the middle of every BX: bx_count minus the pattern phase of
    // the row sent in that BX, modulo 8. Group 0's programmed offset holds
    // its arrival shift, so the alignment makes this the extra offset given
    // with +group_offset.
    integer count_lead = -1;

    initial begin : count_watch
        longint k;
        wait (settings_ready);
        for (k = 1; ; k = k + 1) begin
            wait_until(bx_time(k) + bx_period / 2.0);
            count_lead = (probe_pll_bx_lock && probe_count_aligned) ? modulo(probe_bx_count - k, 8) : -1;
        end
    end

    // Every non-empty slot must leave 32 BX after the BX in which the last
    // bit of its newest input frame reached the pins
    task automatic report_latency;
        integer d, total;
        string  line;
        total = 0;
        line = "";
        for (d = 0; d < 9; d = d + 1)
            if (latency_seen[d] != 0) begin
                line = {line, $sformatf(" %0d BX: %0d,", LATENCY_BX - 4 + d, latency_seen[d])};
                total = total + latency_seen[d];
                if (d != 4)
                    fail($sformatf("%0d non-empty slots left %0d BX after their input", latency_seen[d],
                                   LATENCY_BX - 4 + d));
            end
        note($sformatf("measured latency of non-empty slots:%s %0d not found nearby", line, latency_unknown));
        if (total == 0 && expected_slots > 0)
            fail("no non-empty slot to measure the latency on");
    endtask

    // MAIN SEQUENCE
    task automatic wait_bx(input longint k);
        while (bx_index < k)
            @(bx_index);
    endtask

    task automatic wait_ready(input string what);
        while (!(design_ready && out_calibrated && out_locked[0] && out_locked[1]
                 && out_locked[2] && out_locked[3]))
            @(bx_index);
        note($sformatf("%s: receivers in RUN, outputs in frame, count aligned %0d, count leads the input pattern by %0d",
                       what, probe_count_aligned, count_lead));
        report_eyes();
        if (count_lead != offset_field[0])
            fail($sformatf("bx_count at the input pins leads the pattern phase by %0d, not by %0d",
                           count_lead, offset_field[0]));
    endtask

    task automatic report_eyes;
        integer g, p;
        string  line;
        for (g = 0; g < 4; g = g + 1) begin
            line = $sformatf("group %0d eye centre/width per pair:", g);
            for (p = 0; p < 5; p = p + 1)
                line = {line, $sformatf(" %0d/%0d", probe_eye_centre[g][7 * p +: 7], probe_eye_width[g][8 * p +: 8])};
            note({line, $sformatf(", restarts %0d", probe_restarts[g])});
        end
    endtask

    task automatic start_stream;
        stream_start = ((bx_index + 24) / 8 + 1) * 8;
        stream_set = 1'b1;
        note($sformatf("row 0 in BX %0d", stream_start));
    endtask

    // Counters are compared over the case, from a snapshot taken as row 0
    // reaches the pins. Restarts before that belong to the start-up.
    logic [15:0] counter_base [4][4];

    task automatic snapshot_counters;
        integer g;
        for (g = 0; g < 4; g = g + 1) begin
            counter_base[g][0] = probe_crc_errors[g];
            counter_base[g][1] = probe_pattern_errors[g];
            counter_base[g][2] = probe_bad_frames[g];
            counter_base[g][3] = probe_restarts[g];
            if (probe_restarts[g] != 16'd0 || probe_bad_frames[g] != 16'd0)
                note($sformatf("group %0d start-up: %0d restarts, %0d CRC errors, %0d pattern errors before row 0",
                               g, probe_restarts[g], probe_crc_errors[g], probe_pattern_errors[g]));
        end
    endtask

    task automatic check_counters;
        integer g;
        string  names [4];
        names[0] = "CRC errors";
        names[1] = "pattern errors";
        names[2] = "bad frames";
        names[3] = "alignment restarts";
`ifdef NETLIST
        note("receiver counters not checked, the netlist has none");
        return;
`endif
        for (g = 0; g < 4; g = g + 1) begin
            check_counter(g, names[0], probe_crc_errors[g] - counter_base[g][0], expect_value[2 + 4 * g]);
            check_counter(g, names[1], probe_pattern_errors[g] - counter_base[g][1], expect_value[3 + 4 * g]);
            check_counter(g, names[2], probe_bad_frames[g] - counter_base[g][2], expect_value[4 + 4 * g]);
            check_counter(g, names[3], probe_restarts[g] - counter_base[g][3], expect_value[5 + 4 * g]);
        end
    endtask

    task automatic check_counter(input integer g, input string name, input logic [15:0] seen,
                                 input logic [31:0] wanted);
        if ({16'd0, seen} != wanted)
            fail($sformatf("group %0d %s %0d, expected %0d", g, name, seen, wanted));
    endtask

    task automatic run_case;
        integer g;
        start_stream();
        wait_bx(stream_start);
        snapshot_counters();
        wait_bx(stream_start + rows + 8);
        check_counters();
        while (!(last_row_done[0] >= rows - 1 && last_row_done[1] >= rows - 1
                 && last_row_done[2] >= rows - 1 && last_row_done[3] >= rows - 1))
            @(bx_index);
        for (g = 0; g < 4; g = g + 1) begin
            if (rows_seen[g] != rows)
                fail($sformatf("group %0d: %0d of %0d output rows received in frame", g, rows_seen[g], rows));
            if (primitives[g] != integer'(expect_value[18 + g]))
                fail($sformatf("group %0d sent %0d primitives, expected %0d", g, primitives[g],
                               expect_value[18 + g]));
        end
    endtask

    // Mid-traffic disturbance: one domain reset, a crystal stop or a BX
    // clock loss, placed after one full pass of the case.
    real recovery_time;

    task automatic run_disturbance;
        longint k;
        real    returned;
        integer rx_before, core_before, tx_before, sys_before, drops_before;
        integer transitions_during;
        integer sys_edges_during;
        real    latency_before_min, latency_before_max;

        loop_case = 1'b1;
        excuse_frames = (mode == "reset_tx" || mode == "tx_release" || mode == "reset_sys" || mode == "bx_loss");
        if (mode == "reset_tx" || mode == "tx_release")
            excuse_margin = 2;
        start_stream();
        wait_bx(stream_start + rows + LATENCY_BX + 8);
        if (compared == 0)
            fail("nothing compared before the disturbance");
        latency_before_min = latency_min;
        latency_before_max = latency_max;
        rx_before = rx_resets;
        core_before = core_resets;
        tx_before = tx_resets;
        sys_before = sys_resets;
        drops_before = lock_drops;

        // Place the disturbance a few BX ahead of a row with hits
        k = bx_index + 4;
        disturbance_start = k;
        wait_bx(k);
        note($sformatf("%s in BX %0d, row %0d of the pass", mode, k, modulo(k - stream_start, rows)));

        case (mode)
            "reset_rx", "reset_core", "reset_tx": begin
                pulse_command(mode.substr(6, mode.len() - 1));
                if (mode == "reset_rx") begin
                    wait (probe_rx_rst);
                    wait (!probe_rx_rst);
                    note("rx reset released");
                    first_cycle_rx();
                    wait (all_aligned);
                end else if (mode == "reset_core") begin
                    wait (probe_core_rst);
                    wait (!probe_core_rst);
                    note("core reset released");
                    first_cycle_core();
                end else begin
                    wait (probe_tx_rst);
                    wait (!probe_tx_rst);
                    note("tx reset released");
                end
                disturbance_end = bx_index;
            end

            // Repeated tx resets until group 0 has been released in every
            // rotated phase at every count modulo 8. 76 sys_clk cycles are
            // 72.96 tx_clk cycles, so each release lands a little less than
            // one tx_clk cycle later in the 8 BX pattern than the one before
            // and no cycle is skipped.
            "tx_release": begin
                integer pulses, phase, count, missing;
                missing = 24;
                for (pulses = 0; pulses < 150 && missing != 0; pulses = pulses + 1) begin
                    pulse_command("tx");
                    repeat (74) @(posedge probe_sys_clk);
                    if (probe_tx_rst)
                        fail("tx reset not released 74 sys_clk cycles after its command");
                    missing = 0;
                    for (phase = 0; phase < 3; phase = phase + 1)
                        for (count = 0; count < 8; count = count + 1)
                            if (!release_coverage[phase][count])
                                missing = missing + 1;
                end
                note($sformatf("%0d tx resets, %0d of 24 release phases not reached", pulses, missing));
                if (missing != 0)
                    fail($sformatf("tx releases missed %0d of the 24 tx cycles of 8 BX", missing));
                disturbance_end = bx_index;
            end

            "reset_sys": begin
                xtal_stop_from = $realtime;
                xtal_stop_to = $realtime + xtal_stop_ns * 1000.0;
                wait (probe_sys_reset);
                note("sys_clk domain in reset");
                wait (!probe_sys_reset);
                note("sys_clk domain released");
                wait (!probe_running);
                wait (design_ready);
                disturbance_end = bx_index;
            end

            default: begin
                loss_first = k + 1;
                loss_count = longint'(loss_us * 1.0e6 / bx_period);
                transitions_during = 0;
                sys_edges_during = 0;
                wait_bx(loss_first + 80);
                fork
                    begin
                        wait_bx(loss_first + loss_count);
                    end
                    begin
                        forever begin
                            @(link_out);
                            transitions_during = transitions_during + 1;
                        end
                    end
                    begin
                        forever begin
                            @(posedge probe_sys_clk);
                            sys_edges_during = sys_edges_during + 1;
                        end
                    end
                join_any
                disable fork;
                returned = bx_time(loss_first + loss_count);
                note($sformatf("BX clock back after %0d us, %0d output transitions and %0d sys_clk edges in the gap",
                               loss_us, transitions_during, sys_edges_during));
                if (transitions_during != 0)
                    fail("outputs toggled while the BX clock was lost");
                if (sys_edges_during == 0)
                    fail("sys_clk stopped while the BX clock was lost");
                if (probe_bx_clock_ok)
                    fail("supervisor did not report the BX clock lost");
                wait (design_ready);
                disturbance_end = bx_index;
                recovery_time = $realtime - returned;
            end
        endcase
        note($sformatf("disturbance over in BX %0d", disturbance_end));

        // Which domains went through reset
        check_resets("rx", rx_resets - rx_before, mode == "reset_rx" || mode == "reset_sys" || mode == "bx_loss");
        check_resets("core", core_resets - core_before, mode != "reset_rx" && mode != "reset_tx" && mode != "tx_release");
        check_resets("tx", tx_resets - tx_before, mode == "reset_tx" || mode == "tx_release" || mode == "reset_sys"
                     || mode == "bx_loss");
        check_resets("sys_clk", sys_resets - sys_before, mode == "reset_sys");
        if ((lock_drops - drops_before != 0) != (mode == "bx_loss"))
            fail($sformatf("PLL_BX lost lock %0d times", lock_drops - drops_before));
        if (mode == "reset_core" && tx_resets != tx_before)
            fail("core reset reached the tx domain");

        // A full pass after recovery, checked at the old latency
        wait_bx(disturbance_end + rows + LATENCY_BX + 64);
        if (mode == "bx_loss" || mode == "reset_sys") begin
            while (!(out_locked[0] && out_locked[1] && out_locked[2] && out_locked[3]))
                @(bx_index);
            if (mode == "bx_loss")
                note($sformatf("recovery: design ready %0.3f ms after the BX clock returned", recovery_time / 1.0e9));
            if (mode == "bx_loss" && recovery_time > 10.0e9)
                fail("recovery took longer than 10 ms");
        end
        if (!probe_count_aligned)
            fail("count not aligned after recovery");
        if (count_lead != offset_field[0])
            fail($sformatf("after recovery bx_count leads the input pattern by %0d", count_lead));
        if (compared_after == 0)
            fail("nothing compared after the disturbance");
        if (latency_min < latency_before_min - 1.0 || latency_max > latency_before_max + 1.0)
            fail($sformatf("latency changed from %0.1f-%0.1f ns to %0.1f-%0.1f ns",
                           latency_before_min / 1000.0, latency_before_max / 1000.0,
                           latency_min / 1000.0, latency_max / 1000.0));
    endtask

    task automatic check_resets(input string domain, input integer count, input bit wanted);
        if (wanted && count == 0)
            fail({domain, " domain was not reset"});
        if (!wanted && count != 0)
            fail($sformatf("%s domain reset %0d times", domain, count));
    endtask

    // First cycle after a reset. The receivers restart, so no frame may be
    // valid, and the core sees the first hits the buffer offers.
    task automatic first_cycle_rx;
        @(posedge dut.rx_clk);
        #1;
        if (dut.frame_valid != 4'd0)
            fail("frame valid in the first rx cycle after reset");
        if (link_in == 20'd0)
            fail("no traffic on the pins in the first rx cycle after reset");
    endtask

    task automatic first_cycle_core;
        integer cycles;
        @(posedge dut.core_clk);
        #1;
        note($sformatf("first core cycle after reset: phase %0d, hit_valid %02h",
                       dut.core_phase_copy[0], dut.hit_valid));
        for (cycles = 1; cycles < 64 && dut.hit_valid == 8'd0; cycles = cycles + 1) begin
            @(posedge dut.core_clk);
            #1;
        end
        note($sformatf("first hits offered to the core %0d cycles after reset", cycles));
    endtask

    // NOTHING ACCEPTED IN RESET
    integer held_transfers = 0;

    // Registered outputs keep their value for one edge after reset arrives,
    // and at power-up the registers are random until the first edges.
    integer rx_reset_cycles = 0;
    integer core_reset_cycles = 0;

    always @(posedge dut.rx_clk) begin
        if (probe_rx_rst && rx_reset_cycles > 2 && dut.frame_valid != 4'd0) begin
            held_transfers = held_transfers + 1;
            if (held_transfers == 1)
                fail("receiver delivered a frame in rx reset");
        end
        rx_reset_cycles = probe_rx_rst ? rx_reset_cycles + 1 : 0;
    end

`ifndef NETLIST
    always @(posedge dut.core_clk) begin
        if (probe_core_rst && core_reset_cycles > 2 && dut.hit_valid != 8'd0) begin
            held_transfers = held_transfers + 1;
            if (held_transfers == 1)
                fail("hits offered to the core in core reset");
        end
        core_reset_cycles = probe_core_rst ? core_reset_cycles + 1 : 0;
    end
`endif

    // The framer sends zeros one word after tx reset reaches it
    integer tx_reset_cycles = 0;

    always @(posedge dut.tx_clk) begin
        #1;
        if (probe_tx_rst && tx_reset_cycles > 3 && link_out != 16'd0) begin
            held_transfers = held_transfers + 1;
            if (held_transfers == 1)
                fail("outputs not idle in tx reset");
        end
    end

    always @(posedge dut.tx_clk)
        tx_reset_cycles = probe_tx_rst ? tx_reset_cycles + 1 : 0;

    initial begin : main
        integer g;
        string  verdict;

        wait (settings_ready);
        for (g = 0; g < 4; g = g + 1) begin
            last_row_done[g] = -1;
            candidate_position[g] = 0;
        end
        if (case_dir == "")
            fail("no case given, use +case=DIR");
        else
            load_case();
        if (rows > 0)
            find_cable_offsets();
        offsets_ready = 1'b1;
        note($sformatf("mode %s, case %s, %0d rows, BX %0.0f ppm, crystal %0.0f ppm, RXC %0.0f ppm, jitter %0d ps",
                       mode, case_dir, rows, bx_ppm, xtal_ppm, rxc_ppm, jitter_ps));
        if (failures == 0 && rows > 0) begin
            fork
                begin
                    wait_ready("start-up");
                    if (mode == "case")
                        run_case();
                    else if (mode == "reset_rx" || mode == "reset_core" || mode == "reset_tx" || mode == "tx_release"
                             || mode == "reset_sys" || mode == "bx_loss")
                        run_disturbance();
                    else
                        fail({"unknown mode ", mode});
                end
                begin
                    #(timeout_us * 1.0e6);
                    fail($sformatf("time-out after %0d us", timeout_us));
                end
            join_any
            disable fork;
        end

        if (compared == 0)
            fail("no slot compared");
        if (latency_samples > 0) begin
            note($sformatf("latency %0.3f to %0.3f ns from the start of the BX of the last input bit (frame start %0.3f to %0.3f ns from its BX edge), %0d frames",
                           latency_min / 1000.0, latency_max / 1000.0, offset_min / 1000.0,
                           offset_max / 1000.0, frames_checked));
            if (latency_max - latency_min >= bit_period)
                fail("latency spread of a bit or more");
        end
        report_latency();
        report_releases();
        verdict = (failures == 0) ? "PASS" : "FAIL";
        if (tolerated_frame_errors + tolerated_latency_errors + tolerated_timing != 0)
            note($sformatf("excused in the disturbance: %0d bad frames, %0d phase errors, %0d timing errors",
                           tolerated_frame_errors, tolerated_latency_errors, tolerated_timing));
        $display("tb_top %s %s %s: slots compared %0d, mismatches %0d, frame errors %0d, latency errors %0d, other errors %0d",
                 verdict, mode, case_dir, compared, mismatches, frame_errors, latency_errors,
                 failures - mismatches - frame_errors - latency_errors);
        $fflush;
`ifdef TB_COVERAGE
        // exit() leaves without the coverage write of Verilator's main
        $c("vlSymsp->_vm_contextp__->coveragep()->write();");
`endif
        exit(failures == 0 ? 0 : 1);
    end

endmodule
