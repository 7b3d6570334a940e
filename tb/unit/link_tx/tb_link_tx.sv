`timescale 1ps / 1ps
module tb_link_tx;

    localparam longint BIT = 2084;
    localparam integer MAX_ROWS = 2048;
    localparam integer FIRST_BX = 4;            // BX of row 0
    localparam [7:0] PATTERN = 8'b0010_0111;

    reg [39:0] rows_mem [0:7 * MAX_ROWS - 1];
    reg [31:0] count [0:0];
    integer rows;

    initial begin
        $readmemh("slots.hex", rows_mem);
        $readmemh("count.hex", count);
        rows = count[0];
    end

    function automatic [39:0] field(input integer n, input integer k);
        return rows_mem[7 * n + k];
    endfunction

    // CLOCKS

    reg eclk = 0;
    reg tx_clk = 0;
    longint cycle = -1;
    reg [1:0] tx_phase = 0;

    initial forever #(BIT) eclk = ~eclk;

    always @(posedge eclk) tx_clk <= #1 ~tx_clk;

    always @(posedge tx_clk) begin
        cycle    <= cycle + 1;
        tx_phase <= (cycle + 1) % 3;
    end

    // DUT

    reg         tx_rst = 1;
    reg         gear_rst = 1;
    reg  [39:0] slot = 0;
    reg  [2:0]  slot_phase = 0;
    reg         slot_valid = 0;
    wire [3:0]  pair_out;

    link_tx dut (
        .tx_clk(tx_clk), .link_eclk(eclk), .tx_rst(tx_rst), .gear_rst(gear_rst), .tx_phase(tx_phase),
        .slot(slot), .slot_phase(slot_phase), .slot_valid(slot_valid), .pair_out(pair_out)
    );

    integer checks = 0;
    integer errors = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 30)
                $display("ERROR %s", what);
        end
    endtask

    // STIMULUS

    // The slot is presented only in phase 1, whose ending edge takes it.
    // Phases 0 and 2 carry random values, so a framer that samples in
    // another phase sends the wrong frame.
    reg rst_of_cycle [0:3 * (MAX_ROWS + 16)];   // tx_rst seen at the edge ending the cycle
    integer seed = 5;

    always @(posedge tx_clk) begin : drive
        longint c, n;
        integer ph;
        reg [39:0] flags;
        c = cycle + 1;
        ph = c % 3;
        n = c / 3 - FIRST_BX;
        if (c == 6)
            gear_rst <= 0;
        if (n >= 0 && n < rows) begin
            flags = field(n, 0);
            tx_rst <= flags[1 + ph];
            rst_of_cycle[c] = flags[1 + ph];
        end else begin
            tx_rst <= (n < 0);
            rst_of_cycle[c] = (n < 0);
        end
        if (ph == 1 && n >= 0 && n < rows) begin
            slot       <= field(n, 1);
            slot_valid <= field(n, 0) & 1;
            slot_phase <= field(n, 2);
        end else begin
            slot       <= {$random(seed), $random(seed)};
            slot_valid <= $random(seed);
            slot_phase <= $random(seed);
        end
    end

    // LINE CAPTURE

    // Each pair is sampled in the middle of every bit. line[q][h] is the bit
    // that follows edge-clock edge h.
    reg line [0:3][0:24 * (MAX_ROWS + 16)];
    longint edges = 0;

    initial begin
        #(BIT / 2);
        forever begin
            #(BIT);
            edges++;
            for (int q = 0; q < 4; q++)
                line[q][edges] = pair_out[q];
        end
    end

    // EXPECTED FRAMES

    // Bits 0 to 3, 4 to 7 and 8 to 11 of each pair reach the gearing cells
    // at the edges ending phase 1, the next phase 2 and the next phase 0.
    // A reset seen at the edge that ends phase 0, where the slot register
    // ahead of the framer loads, or at any edge up to a group's load zeroes
    // that group.
    function automatic [11:0] expected_word(input integer n, input integer q);
        longint c;
        reg [11:0] word;
        bit cleared;
        c = 3 * (n + FIRST_BX) + 1;
        word = field(n, 3 + q);
        cleared = rst_of_cycle[c - 1] || rst_of_cycle[c];
        for (int g = 0; g < 3; g++) begin
            cleared = cleared || rst_of_cycle[c + g];
            if (cleared)
                word[4 * g +: 4] = 0;
        end
        return word;
    endfunction

    function automatic [11:0] received_word(input longint start, input integer q, input integer slip);
        reg [11:0] word;
        for (int b = 0; b < 12; b++)
            word[b] = line[q][start + b - slip];
        return word;
    endfunction

    // DOWNSTREAM RECEIVER

    function automatic [3:0] crc4(input [39:0] value);
        reg [3:0] r;
        r = 4'hF;
        for (int i = 39; i >= 0; i--)
            r = {r[2:0], 1'b0} ^ ((value[i] ^ r[3]) ? 4'h3 : 4'h0);
        return r;
    endfunction

    // Returns {crc_ok, pattern_ok} for the four words of one frame.
    function automatic [1:0] judge(input [47:0] words, input integer phase);
        reg [43:0] payload;
        bit pattern_ok;
        pattern_ok = 1;
        for (int q = 0; q < 4; q++) begin
            payload[11 * q +: 11] = words[12 * q + 1 +: 11];
            if (words[12 * q] != PATTERN[phase])
                pattern_ok = 0;
        end
        return {crc4(payload[39:0]) == payload[43:40], pattern_ok};
    endfunction

    // RUN AND CHECK

    initial begin : run
        longint start, base, reference;
        integer found, equal, phase, taken, zero_frames, bad_in_reset;
        integer slipped, caught, pattern_only, first_caught, sixteenth;
        reg [47:0] words, want;
        reg [1:0] verdict;

        #1;
        wait (cycle == 3 * (rows + FIRST_BX) + 12);

        // first taken frame after the first release, to find the line offset
        reference = -1;
        for (int n = 0; n < rows && reference < 0; n++)
            if (!rst_of_cycle[3 * (n + FIRST_BX) + 1] && field(n, 1) != 0 && (field(n, 0) & 1))
                reference = n;
        check(reference >= 0, "no frame to align on");

        // Bit 0 of a frame leaves after the framer's edge ending phase 1,
        // edge 4 (3 (n + FIRST_BX) + 2) + 1. Search the next 40 bits.
        found = 0;
        for (int offset = 0; offset < 40; offset++) begin
            start = 4 * (3 * (reference + FIRST_BX) + 2) + 1 + offset;
            equal = 1;
            for (int q = 0; q < 4; q++)
                if (received_word(start, q, 0) != expected_word(reference, q))
                    equal = 0;
            if (equal) begin
                found++;
                base = start - 12 * reference;
            end
        end
        check(found == 1, $sformatf("frame of row %0d found at %0d line offsets", reference, found));
        $display("frame of row n starts at edge %0d + 12 n (%0d bits after the edge ending phase 1)",
                 base, base - (4 * (3 * FIRST_BX + 2) + 1));
        // The gearing cells take bits 0 to 3 at the edge ending phase 1 and
        // send them from the end of the next cycle, which the latency counts on
        check(base - (4 * (3 * FIRST_BX + 2) + 1) == 4,
              $sformatf("frame starts %0d bits after the edge ending phase 1, not 4",
                        base - (4 * (3 * FIRST_BX + 2) + 1)));

        // every frame at the same offset, reset or not
        zero_frames = 0;
        bad_in_reset = 0;
        taken = 0;
        for (int n = 0; n < rows; n++) begin
            phase = field(n, 2);
            for (int q = 0; q < 4; q++) begin
                words[12 * q +: 12] = received_word(base + 12 * n, q, 0);
                want[12 * q +: 12] = expected_word(n, q);
            end
            check(words == want, $sformatf("row %0d frame %h, expected %h", n, words, want));
            verdict = judge(words, phase);
            if (want == 0) begin
                zero_frames++;
                check(verdict[1] == 0, $sformatf("all-zero frame of row %0d passes CRC-4", n));
                if (verdict != 2'b11)
                    bad_in_reset++;
            end else if (!rst_of_cycle[3 * (n + FIRST_BX) + 1] && !rst_of_cycle[3 * (n + FIRST_BX) + 2] &&
                         !rst_of_cycle[3 * (n + FIRST_BX) + 3] && !rst_of_cycle[3 * (n + FIRST_BX) + 4]) begin
                taken++;
                check(verdict == 2'b11, $sformatf("row %0d frame fails the receiver checks (%b)", n, verdict));
            end
        end
        check(zero_frames >= 10 && taken >= 1000, $sformatf("%0d zero frames, %0d whole frames", zero_frames, taken));

        // SLIP AT THE RECEIVER

        // Pair 2 is read one bit late from row 900 on. The frame-bit check
        // must catch slipped frames that pass CRC-4. A slip over empty slots
        // changes few bits, so not every slipped frame can fail.
        slipped = 0;
        caught = 0;
        pattern_only = 0;
        first_caught = -1;
        sixteenth = -1;
        for (int n = 900; n < 1100; n++) begin
            for (int q = 0; q < 4; q++)
                words[12 * q +: 12] = received_word(base + 12 * n, q, q == 2);
            verdict = judge(words, field(n, 2));
            slipped++;
            if (verdict != 2'b11) begin
                caught++;
                if (first_caught < 0)
                    first_caught = n;
                if (caught == 16)
                    sixteenth = n;
            end
            if (verdict == 2'b10)
                pattern_only++;
        end
        check(first_caught >= 900 && first_caught < 908, $sformatf("slip first caught in row %0d", first_caught));
        check(pattern_only > 0, "no slipped frame that passed CRC-4 was caught by its frame bits");
        // sixteen bad frames restart a receiver, so the slip must reach that quickly
        check(sixteenth >= 900 && sixteenth < 932, $sformatf("sixteenth slipped frame caught in row %0d", sixteenth));
        $display("slip: %0d of %0d frames caught, %0d by frame bits alone; reset frames %0d, %0d bad",
                 caught, slipped, pattern_only, zero_frames, bad_in_reset);

        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
