// BX counter on bx_ref and the BX phase, count and divider check of the rx, tx and core domains.
module bx_counter #(
    parameter integer RX_LATENCY = 3,    // BX from the input pins to a presented frame
    parameter integer CORE_COPIES = 1,   // identical core count registers, one per load group
    parameter integer RX_COPIES = 1,     // identical rx count registers, one per input group
    parameter integer TX_COPIES = 1      // identical tx count registers, one per output group
) (
    input  wire        bx_ref,
    input  wire        core_clk,
    input  wire        rx_clk,
    input  wire        tx_clk,
    input  wire        bx_lock,          // PLL_BX lock, asynchronous

    // COUNT ALIGNMENT, SYS_CLK
    input  wire        sys_clk,
    input  wire        sys_reset,
    input  wire        align_request,    // level, held until align_done
    output reg         align_done,
    input  wire [2:0]  group0_offset,    // static while aligning

    // GROUP 0 RECEIVER, RX_CLK
    input  wire        frame_valid,
    input  wire [2:0]  frame_phase,

    output reg  [11:0] bx_count,
    output wire [12*CORE_COPIES-1:0] core_bx,
    output wire [CORE_COPIES-1:0]    core_phase,
    output wire [12*RX_COPIES-1:0] rx_bx,
    output wire [2*RX_COPIES-1:0]  rx_phase,
    output wire [12*TX_COPIES-1:0] tx_bx,
    output wire [2*TX_COPIES-1:0]  tx_phase,
    output reg         rx_div_ok,
    output reg         tx_div_ok
);

    // TIME BASE RESETS
    // Only the PLL_BX lock resets the time base. Domain resets never reach it.
    wire lock_lost = ~bx_lock;
    wire bx_reset;
    wire core_reset;
    wire rx_reset;
    wire tx_reset;

    reset_sync bx_reset_sync (.clk(bx_ref), .reset_in(lock_lost), .reset_out(bx_reset));
    reset_sync core_reset_sync (.clk(core_clk), .reset_in(lock_lost), .reset_out(core_reset));
    reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(lock_lost), .reset_out(rx_reset));
    reset_sync tx_reset_sync (.clk(tx_clk), .reset_in(lock_lost), .reset_out(tx_reset));

    // ALIGNMENT REQUEST INTO BX_REF
    // The first stages feed only the second, and the alignment logic reads
    // the second and third stages, because ahead_next has to know one edge
    // early what count_next will add.
    reg [2:0] request_sync;
    reg       request_seen;
    reg [2:0] offset_meta, offset_sync, offset_held;
    reg [2:0] lead_meta, lead_sync, lead_held;
    reg [2:0] rx_lead;

    wire align_now = request_sync[2] & ~request_seen;

    always @(posedge bx_ref or posedge bx_reset) begin
        if (bx_reset) begin
            request_sync <= 3'b000;
            request_seen <= 1'b0;
            offset_meta <= 3'd0;
            offset_sync <= 3'd0;
            offset_held <= 3'd0;
            lead_meta <= 3'd0;
            lead_sync <= 3'd0;
            lead_held <= 3'd0;
        end else begin
            request_sync <= {request_sync[1:0], align_request};
            request_seen <= request_sync[2];
            offset_meta <= group0_offset;
            offset_sync <= offset_meta;
            offset_held <= offset_sync;
            lead_meta <= rx_lead;
            lead_sync <= lead_meta;
            lead_held <= lead_sync;
        end
    end

    // COUNTER
    // The alignment moves only the low three bits, so that from then on the
    // pattern phase received on group 0 plus its offset equals them at the
    // input pins.
    wire        align_next = request_sync[1] & ~request_sync[2];
    wire [11:0] count_next = align_now ? {bx_count[11:3], bx_count[2:0] + 3'd1 + lead_held + offset_held}
                                       : bx_count + 12'd1;
    // What bx_count becomes on the edge after the next one
    wire [11:0] ahead_next = align_next ? {count_next[11:3], count_next[2:0] + 3'd1 + lead_sync + offset_sync}
                                        : count_next + 12'd1;

    always @(posedge bx_ref or posedge bx_reset) begin
        if (bx_reset)
            bx_count <= 12'd0;
        else
            bx_count <= count_next;
    end

    // ALIGNMENT DONE, SYS_CLK
    reg [1:0] done_sync;

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            done_sync <= 2'b00;
            align_done <= 1'b0;
        end else begin
            done_sync <= {done_sync[0], request_seen};
            align_done <= done_sync[1];
        end
    end

    // CORE DOMAIN
    // The falling core edge takes the toggle and count 6.25 ns after the
    // bx_ref edge and 6.25 ns before the next one. A rising core edge falls
    // on every bx_ref edge, and sampling there would rest on the route
    // being longer than the hold time. The first rising core edge after the
    // fall capture starts phase 0 and takes the count, exactly as a rising
    // sample would.
    // Each copy feeds one group of units, so that no single register drives
    // the whole core. Every copy has its own toggle and count on bx_ref, its
    // own fall capture and its own compare, so both the crossing and the
    // half-period load enable stay beside the copy wherever it is placed.
    // The copies share their inputs, so keep stops synthesis from merging
    // them.
    genvar copy;
    generate
        for (copy = 0; copy < CORE_COPIES; copy = copy + 1) begin : core_count
            reg        toggle;
            reg [11:0] source;
            reg        fall_toggle;
            reg [11:0] fall_count;
            reg        sample;
            reg [11:0] count;
            reg        phase;

            (* keep *)
            always @(posedge bx_ref or posedge bx_reset) begin
                if (bx_reset) begin
                    toggle <= 1'b0;
                    source <= 12'd0;
                end else begin
                    toggle <= ~toggle;
                    source <= count_next;
                end
            end

            (* keep *)
            always @(negedge core_clk or posedge core_reset) begin
                if (core_reset) begin
                    fall_toggle <= 1'b0;
                    fall_count <= 12'd0;
                end else begin
                    fall_toggle <= toggle;
                    fall_count <= source;
                end
            end

            (* keep *)
            always @(posedge core_clk or posedge core_reset) begin
                if (core_reset) begin
                    sample <= 1'b0;
                    phase <= 1'b1;
                    count <= 12'd0;
                end else begin
                    sample <= fall_toggle;
                    if (fall_toggle != sample) begin
                        phase <= 1'b0;
                        count <= fall_count;
                    end else begin
                        phase <= 1'b1;
                    end
                end
            end

            assign core_bx[12 * copy +: 12] = count;
            assign core_phase[copy] = phase;
        end
    endgenerate

    // The falling core edge in phase 0 lies half an edge clock period from
    // every edge of rx_clk and tx_clk, whichever way their dividers started.
    // The rx and tx edges get a copy each, placed near their samplers, since
    // the mark's route counts against that half period.
    reg core_mark_rx, core_mark_tx;

    (* keep *)
    always @(negedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            core_mark_rx <= 1'b0;
            core_mark_tx <= 1'b0;
        end else if (!core_phase[0]) begin
            core_mark_rx <= ~core_mark_rx;
            core_mark_tx <= ~core_mark_tx;
        end
    end

    // RX DOMAIN
    // The rx BX starts one rx cycle ahead of the bx_ref edge, so that the
    // receiver assembles the word with the last bits of a pin BX one cycle
    // earlier, which the link-to-core crossing needs. The edge that sees the
    // toggle starts phase 1, and phase 0 takes the count that bx_ref reaches
    // 4.17 ns later. One copy per input group, each with its own toggle and
    // count on bx_ref, so that no phase decode is shared between groups and
    // the 4.17 ns crossing stays short beside each receiver.
    // next follows source on every rx edge and count loads on phase 2 alone,
    // so the toggle reaches only sample and phase. source holds still from
    // the toggle edge until after phase 2, so next carries the same value
    // that a load on the toggle would.
    reg        rx_mark_fall;
    reg        rx_mark_rise, rx_mark_prev, rx_fall_before;

    generate
        for (copy = 0; copy < RX_COPIES; copy = copy + 1) begin : rx_count
            reg        toggle;
            reg [11:0] source;                 // what bx_count becomes on the next edge
            reg        sample;
            reg [1:0]  phase;
            reg [11:0] next;
            reg [11:0] count;

            (* keep *)
            always @(posedge bx_ref or posedge bx_reset) begin
                if (bx_reset) begin
                    toggle <= 1'b0;
                    source <= 12'd1;
                end else begin
                    toggle <= ~toggle;
                    source <= ahead_next;
                end
            end

            (* keep *)
            always @(posedge rx_clk or posedge rx_reset) begin
                if (rx_reset) begin
                    sample <= 1'b0;
                    phase <= 2'd0;
                    next <= 12'd0;
                    count <= 12'd0;
                end else begin
                    sample <= toggle;
                    next <= source;
                    if (toggle != sample)
                        phase <= 2'd1;
                    else if (phase == 2'd1)
                        phase <= 2'd2;
                    else if (phase == 2'd2)
                        phase <= 2'd0;
                    if (phase == 2'd2)
                        count <= next;
                end
            end

            assign rx_bx[12 * copy +: 12] = count;
            assign rx_phase[2 * copy +: 2] = phase;
        end
    endgenerate

    // Divider check: in the wanted phase the rising edge of rx_clk sees the
    // core mark change before the falling edge does.
    always @(negedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            rx_mark_fall <= 1'b0;
        else
            rx_mark_fall <= core_mark_rx;
    end

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            rx_mark_rise <= 1'b0;
            rx_mark_prev <= 1'b0;
            rx_fall_before <= 1'b0;
            rx_div_ok <= 1'b0;
        end else begin
            rx_mark_rise <= core_mark_rx;
            rx_mark_prev <= rx_mark_rise;
            rx_fall_before <= rx_mark_fall;
            if (rx_mark_rise != rx_mark_prev)
                rx_div_ok <= (rx_fall_before == rx_mark_prev);
        end
    end

    // Pattern phase lead of group 0 over the count, quasi-static once the
    // group is aligned. A frame is presented from phase 0 to phase 2 of the
    // rx BX RX_LATENCY after the pin BX of its last bit, and phase 1 is
    // sampled.
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            rx_lead <= 3'd0;
        else if (frame_valid && rx_phase[1:0] == 2'd1)
            rx_lead <= frame_phase + RX_LATENCY[2:0] - rx_bx[2:0];
    end

    // TX DOMAIN
    // One copy per output group, kept apart as in the core domain. The
    // crossing from bx_ref has only 4.17 ns, so each copy also has its own
    // toggle and count on bx_ref, loaded like those of the core copies, which
    // can sit beside it at the far edge of the device.
    reg       tx_mark_fall;
    reg       tx_mark_rise, tx_mark_prev, tx_fall_before;

    generate
        for (copy = 0; copy < TX_COPIES; copy = copy + 1) begin : tx_count
            reg        toggle;
            reg [11:0] source;
            reg        sample;
            reg [1:0]  phase;
            reg [11:0] count;

            (* keep *)
            always @(posedge bx_ref or posedge bx_reset) begin
                if (bx_reset) begin
                    toggle <= 1'b0;
                    source <= 12'd0;
                end else begin
                    toggle <= ~toggle;
                    source <= count_next;
                end
            end

            (* keep *)
            always @(posedge tx_clk or posedge tx_reset) begin
                if (tx_reset) begin
                    sample <= 1'b0;
                    phase <= 2'd2;
                    count <= 12'd0;
                end else begin
                    sample <= toggle;
                    if (toggle != sample) begin
                        phase <= 2'd0;
                        count <= source;
                    end else if (phase != 2'd2) begin
                        phase <= phase + 2'd1;
                    end
                end
            end

            assign tx_bx[12 * copy +: 12] = count;
            assign tx_phase[2 * copy +: 2] = phase;
        end
    endgenerate

    always @(negedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            tx_mark_fall <= 1'b0;
        else
            tx_mark_fall <= core_mark_tx;
    end

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            tx_mark_rise <= 1'b0;
            tx_mark_prev <= 1'b0;
            tx_fall_before <= 1'b0;
            tx_div_ok <= 1'b0;
        end else begin
            tx_mark_rise <= core_mark_tx;
            tx_mark_prev <= tx_mark_rise;
            tx_fall_before <= tx_mark_fall;
            if (tx_mark_rise != tx_mark_prev)
                tx_div_ok <= (tx_fall_before == tx_mark_prev);
        end
    end

endmodule
