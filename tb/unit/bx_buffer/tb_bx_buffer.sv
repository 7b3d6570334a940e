`timescale 1ps / 1ps
module tb_bx_buffer #(
    parameter WIDTH       = 48,
    parameter SLOT_BITS   = 3,
    parameter integer READ_DELAY = 2,
    parameter integer LATE_AGE   = 3,
    parameter WR_CYCLES   = 3,                  // writer cycles per BX
    parameter RD_CYCLES   = 2,
    parameter WR_OFFSET   = 0,                  // start of phase 0 after the BX edge, ps
    parameter RD_OFFSET   = 0,
    parameter BX_BASE     = 4000
);

    localparam longint BXT = 25008;
    localparam integer MAX_ROWS = 6000;
    localparam integer SLOTS = 1 << SLOT_BITS;

    reg [47:0] rows_mem [0:4 * MAX_ROWS - 1];
    reg [31:0] count [0:0];
    integer rows;

    initial begin
        $readmemh("rows.hex", rows_mem);
        $readmemh("count.hex", count);
        rows = count[0];
    end

    // CLOCKS AND BX COUNTS

    reg wr_clk = 0, rd_clk = 0;
    longint wr_cycle = -1, rd_cycle = -1;
    reg [1:0]  wr_phase = 0, rd_phase = 0;
    reg [11:0] wr_now = 0, rd_now = 0;

    initial begin
        #(BXT + WR_OFFSET);
        forever begin
            wr_clk = 1;
            #(BXT / WR_CYCLES / 2);
            wr_clk = 0;
            #(BXT / WR_CYCLES / 2);
        end
    end

    initial begin
        #(BXT + RD_OFFSET);
        forever begin
            rd_clk = 1;
            #(BXT / RD_CYCLES / 2);
            rd_clk = 0;
            #(BXT / RD_CYCLES / 2);
        end
    end

    // DUT

    reg              wr_rst = 1, rd_rst = 1;
    reg              wr_valid = 0;
    reg  [11:0]      wr_bx = 0;
    reg  [WIDTH-1:0] wr_data = 0;
    wire             wr_late;
    wire             rd_valid;
    wire [11:0]      rd_bx;
    wire [WIDTH-1:0] rd_data;

    bx_buffer #(.WIDTH(WIDTH), .SLOT_BITS(SLOT_BITS), .READ_DELAY(READ_DELAY), .LATE_AGE(LATE_AGE)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_phase(wr_phase), .wr_now(wr_now), .wr_valid(wr_valid),
        .wr_bx(wr_bx), .wr_data(wr_data), .wr_late(wr_late),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_phase(rd_phase), .rd_now(rd_now),
        .rd_valid(rd_valid), .rd_bx(rd_bx), .rd_data(rd_data)
    );

    integer checks = 0;
    integer errors = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 30)
                $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // WRITER

    // Valid inputs are presented only in phase 0, whose ending edge writes.
    // The other phases carry random values.
    integer seed = 17;

    always @(posedge wr_clk) begin : write_side
        longint c, n;
        integer ph;
        reg [47:0] flags;
        c = wr_cycle + 1;
        ph = c % WR_CYCLES;
        n = c / WR_CYCLES;
        wr_cycle <= c;
        wr_phase <= ph;
        wr_now   <= BX_BASE + n;
        flags = (n < rows) ? rows_mem[4 * n] : 0;
        wr_rst <= (n < rows) ? flags[1 + ph] : 0;
        if (ph == 0 && n < rows) begin
            wr_valid <= flags[0];
            wr_bx    <= BX_BASE + n - rows_mem[4 * n + 1][11:0];
            wr_data  <= rows_mem[4 * n + 2];
        end else begin
            wr_valid <= $random(seed);
            wr_bx    <= $random(seed);
            wr_data  <= {$random(seed), $random(seed)};
        end
    end

    always @(posedge rd_clk) begin : read_side
        longint c, n;
        integer ph;
        c = rd_cycle + 1;
        ph = c % RD_CYCLES;
        n = c / RD_CYCLES;
        rd_cycle <= c;
        rd_phase <= ph;
        rd_now   <= BX_BASE + n;
        rd_rst   <= (n < rows) ? rows_mem[4 * n + 3][ph] : 0;
    end

    // REFERENCE

    reg              mem_valid [0:SLOTS-1];
    reg [11:0]       mem_bx [0:SLOTS-1];
    reg [WIDTH-1:0]  mem_data [0:SLOTS-1];
    reg              want_late = 0;
    reg              want_valid = 0;
    reg [11:0]       want_bx = 0;
    reg [WIDTH-1:0]  want_data = 0;

    // BX counts whose data was written in time and must be read back
    reg              pending [0:4095];
    reg [WIDTH-1:0]  pending_data [0:4095];
    integer          reads_valid = 0, reads_empty = 0, lates = 0, round_trips = 0;

    initial for (int i = 0; i < 4096; i++) pending[i] = 0;
    initial for (int i = 0; i < SLOTS; i++) mem_valid[i] = 0;

    // The buffer sees wr_rst through a register, so a write follows the
    // reset of the cycle before it.
    reg              wr_rst_before = 1;

    always @(posedge wr_clk) begin : write_model
        reg [11:0] age;
        if (wr_cycle >= 0) begin
            want_late = 0;
            if (wr_phase == 0) begin
                age = wr_now - wr_bx;
                if (wr_valid && !wr_rst_before) begin
                    mem_valid[wr_bx[SLOT_BITS-1:0]] = 1;
                    mem_bx[wr_bx[SLOT_BITS-1:0]]    = wr_bx;
                    mem_data[wr_bx[SLOT_BITS-1:0]]  = wr_data;
                    want_late = $signed(age) >= LATE_AGE;
                    lates += want_late;
                    // A late write may or may not beat the read, so that BX
                    // is not followed. Nor is an early write out of the
                    // stimulus range, which a gap can mark empty.
                    pending[wr_bx] = $signed(age) < LATE_AGE && $signed(age) >= LATE_AGE - 3;
                    pending_data[wr_bx] = wr_data;
                end else begin
                    mem_valid[wr_now[SLOT_BITS-1:0]] = 0;
                    mem_bx[wr_now[SLOT_BITS-1:0]]    = 0;
                end
            end
            if (wr_rst)
                want_late = 0;
        end
        wr_rst_before = wr_rst;
    end

    always @(posedge rd_clk) begin : read_model
        reg [11:0] b;
        if (rd_cycle >= 0) begin
            b = rd_now - READ_DELAY;
            if (rd_rst) begin
                want_valid = 0;
                want_bx = 0;
                want_data = 0;
                if (rd_phase == 0)
                    pending[b] = 0;
            end else if (rd_phase == 0) begin
                want_bx = b;
                want_valid = mem_valid[b[SLOT_BITS-1:0]] && mem_bx[b[SLOT_BITS-1:0]] == b;
                want_data = mem_data[b[SLOT_BITS-1:0]];
                if (want_valid)
                    reads_valid++;
                else
                    reads_empty++;
                // a write in time is read exactly READ_DELAY BX later
                if (pending[b]) begin
                    check(want_valid && want_data == pending_data[b],
                          $sformatf("BX %0d written in time but not read back", b));
                    round_trips++;
                    pending[b] = 0;
                end
            end
        end
    end

    // OUTPUT CHECKS

    reg rd_rst_seen = 1;
    always @(posedge rd_clk) rd_rst_seen <= rd_rst;

    always @(negedge wr_clk) if (wr_cycle >= 0)
        check(wr_late === want_late, $sformatf("wr_late %b, expected %b (writer BX %0d phase %0d)",
                                               wr_late, want_late, wr_now, wr_phase));

    always @(negedge rd_clk) if (rd_cycle >= 0) begin
        check(rd_valid === want_valid && rd_bx === want_bx,
              $sformatf("rd_valid %b rd_bx %0d, expected %b %0d (reader BX %0d phase %0d)",
                        rd_valid, rd_bx, want_valid, want_bx, rd_now, rd_phase));
        if (want_valid)
            check(rd_data === want_data, $sformatf("rd_data %h, expected %h (BX %0d)", rd_data, want_data, rd_bx));
        if (rd_rst_seen)
            check(rd_data === 0, "rd_data not zero in reset");
    end

    initial begin
        #(BXT * (MAX_ROWS + 8));
        $display("ERROR time-out");
        $finish;
    end

    initial begin
        wait (rd_cycle > RD_CYCLES * (rows + 4));
        check(reads_valid > 700 && reads_empty > 4096 && lates >= 10 && round_trips > 700,
              $sformatf("coverage: %0d valid reads, %0d empty reads, %0d late writes, %0d round trips",
                        reads_valid, reads_empty, lates, round_trips));
        $display("%0d valid reads, %0d empty reads, %0d late writes, %0d writes read back",
                 reads_valid, reads_empty, lates, round_trips);
        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
