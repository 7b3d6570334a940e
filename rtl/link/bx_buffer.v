// BX-indexed buffer between two of the related link and core clocks.
module bx_buffer #(
    parameter WIDTH      = 48,
    parameter SLOT_BITS  = 3,                   // 8 slots
    parameter integer READ_DELAY = 1,           // BX from the data's BX to its read
    parameter integer LATE_AGE   = READ_DELAY   // a write this old or older is late
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire [1:0]       wr_phase,
    input  wire [11:0]      wr_now,             // writer's BX count
    input  wire             wr_valid,
    input  wire [11:0]      wr_bx,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_late,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire [1:0]       rd_phase,
    input  wire [11:0]      rd_now,             // reader's BX count
    output reg              rd_valid,
    output reg  [11:0]      rd_bx,
    output reg  [WIDTH-1:0] rd_data             // meaningful with rd_valid only
);

    localparam SLOTS = 1 << SLOT_BITS;
    localparam TAG_BITS = 12 - SLOT_BITS;

    reg  [WIDTH+TAG_BITS:0] slot_mem [0:SLOTS-1];   // {valid, BX above the slot bits, data}

    // WRITE

    // wr_rst is asserted asynchronously, so it reaches the memory only
    // through a register of the write clock. A reset edge inside the setup
    // window of a write could otherwise give the address and the valid bit
    // different values. The write at the edge that first sees the reset is
    // therefore still taken.
    reg wr_reset_seen;

    always @(posedge wr_clk)
        wr_reset_seen <= wr_rst;

    // Exactly one write per writer BX, at the end of phase 0. Without valid
    // data the slot of the present BX is marked empty, so a slot left from
    // before a gap or a reset never reads as valid 4096 BX later. The data
    // and BX of an empty slot are written as they come, since the read
    // clears the data of an empty slot and the slot number holds the low BX
    // bits of a valid one.
    wire              accept = wr_valid && !wr_reset_seen;
    wire [11:0]       age    = wr_now - wr_bx;
    wire [SLOT_BITS-1:0] wr_slot = accept ? wr_bx[SLOT_BITS-1:0] : wr_now[SLOT_BITS-1:0];

    always @(posedge wr_clk) begin
        if (wr_phase == 2'd0)
            slot_mem[wr_slot] <= {accept, wr_bx[11:SLOT_BITS], wr_data};
    end

    // The signed age is compared with the constant bit by bit, so that the
    // test is a few gates instead of a second carry chain.
    localparam [11:0] LATE = LATE_AGE[11:0];

    function at_least;
        input [10:0] value;
        input [10:0] limit;
        integer i;
        reg decided;
        begin
            at_least = 1'b1;
            decided  = 1'b0;
            for (i = 10; i >= 0; i = i - 1)
                if (!decided && value[i] != limit[i]) begin
                    at_least = value[i];
                    decided  = 1'b1;
                end
        end
    endfunction

    wire low_at_least = at_least(age[10:0], LATE[10:0]);
    wire old_enough   = LATE[11] ? (!age[11] || low_at_least) : (!age[11] && low_at_least);

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_late <= 1'b0;
        else if (wr_phase == 2'd0)
            wr_late <= accept && old_enough;
        else
            wr_late <= 1'b0;
    end

    // READ

    // An empty slot reads as zero data through the synchronous reset of
    // rd_data, which costs no multiplexer.
    wire [11:0]       want  = rd_now - READ_DELAY[11:0];
    wire [WIDTH+TAG_BITS:0] entry = slot_mem[want[SLOT_BITS-1:0]];
    wire              filled = entry[WIDTH+TAG_BITS];
    wire              hit   = filled && (entry[WIDTH+TAG_BITS-1:WIDTH] == want[11:SLOT_BITS]);
    wire              load  = rd_phase == 2'd0;

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_valid <= 1'b0;
            rd_bx    <= 12'd0;
        end else if (load) begin
            rd_valid <= hit;
            rd_bx    <= want;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_rst || (load && !filled))
            rd_data <= {WIDTH{1'b0}};
        else if (load)
            rd_data <= entry[WIDTH-1:0];
    end

endmodule
