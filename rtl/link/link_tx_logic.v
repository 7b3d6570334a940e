// Framer of one output link group, ahead of its gearing cells.
module link_tx_logic (
    input  wire         tx_clk,
    input  wire         tx_rst,
    input  wire [1:0]   tx_phase,
    input  wire [39:0]  slot,
    input  wire [2:0]   slot_phase,             // slot BX modulo 8
    input  wire         slot_valid,
    output reg  [15:0]  oddr_d                  // pair q on [4q+3:4q], bit 4q sent first
);

    localparam [7:0] PATTERN = 8'b0010_0111;

    // The CRC is taken over the slot as it comes and corrected to the CRC of
    // an empty slot when slot_valid is low, so the slot bits need no masking
    // ahead of the parity trees.
    wire [3:0]  slot_crc;
    wire [3:0]  empty_crc;
    wire [3:0]  crc = slot_valid ? slot_crc : empty_crc;
    wire [43:0] payload = {crc, slot};
    wire        frame_bit = PATTERN[slot_phase];
    wire [47:0] words = {payload[43:33], frame_bit, payload[32:22], frame_bit,
                         payload[21:11], frame_bit, payload[10:0],  frame_bit};
    wire [43:0] valid_bits = {4'hF, {40{slot_valid}}};
    wire [47:0] frame_mask = {valid_bits[43:33], 1'b1, valid_bits[32:22], 1'b1,
                              valid_bits[21:11], 1'b1, valid_bits[10:0],  1'b1};
    reg  [31:0] later;                          // bits 4 to 11, pair q on [8q+7:8q]
    reg  [31:0] later_kept;
    reg         started;                        // a phase 0 has ended since reset
    integer     q;
    integer     k;

    crc4 slot_check (
        .data (slot),
        .crc  (slot_crc)
    );

    crc4 empty_check (
        .data (40'd0),
        .crc  (empty_crc)
    );

    // FRAME

    // Slot bits of an absent slot are cleared by the synchronous reset of
    // their registers.
    always @* begin
        for (q = 0; q < 4; q = q + 1)
            later_kept[8 * q +: 8] = frame_mask[12 * q + 4 +: 8];
    end

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : later_bit
            localparam integer WORD_BIT = 12 * (b / 8) + 4 + b % 8;
            always @(posedge tx_clk) begin
                if (tx_rst || (tx_phase == 2'd1 && !later_kept[b]))
                    later[b] <= 1'b0;
                else if (tx_phase == 2'd1)
                    later[b] <= words[WORD_BIT];
            end
        end
    endgenerate

    // FIRST FRAME
    // The slot register ahead of the framer loads at the end of phase 0, so
    // a frame built in the first phase 1 after a release that comes later
    // would carry its reset value. The output stays zero until that load.
    always @(posedge tx_clk) begin
        if (tx_rst)
            started <= 1'b0;
        else if (tx_phase == 2'd0)
            started <= 1'b1;
    end

    // SERIALIZER FEED

    // The gearing cells register their inputs at the end of each phase and
    // send them from the end of the next one. Bits 0 to 3 therefore go to
    // them straight from the slot in phase 1, since a registered copy would
    // leave one BX late. The slot must come from a register, and these bits
    // hold no CRC.
    always @* begin
        for (k = 0; k < 4; k = k + 1)
            case (tx_phase)
                2'd1:    oddr_d[4 * k +: 4] = words[12 * k +: 4] & frame_mask[12 * k +: 4];
                2'd2:    oddr_d[4 * k +: 4] = later[8 * k +: 4];
                default: oddr_d[4 * k +: 4] = later[8 * k + 4 +: 4];
            endcase
        if (tx_rst || !started)
            oddr_d = 16'd0;
    end

endmodule
