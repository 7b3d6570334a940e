`timescale 1ns / 1ps
module tb_sl_fit;

    parameter FIT_TABLE = "rtl/rom/sl_fit_table.hex";
    localparam MAX_ROWS = 262144;
    localparam LATENCY  = 7;
    localparam SHOW     = 12;

    reg clk = 1'b1;
    always #5 clk = ~clk;

    // CHI-SQUARE TABLE
    // The table function is taken from the SL front pair, which holds the table.
    `include "chi2_entry.vh"

    reg  [10:0] chi2_rom [0:1023];
    wire [9:0]  chi2_addr;
    reg  [10:0] chi2_word;
    integer     entry;

    initial
        for (entry = 0; entry < 1024; entry = entry + 1)
            chi2_rom[entry] = chi2_entry(entry[9:0]);

    always @(posedge clk)
        chi2_word <= chi2_rom[chi2_addr];

    // DUT
    reg          rst = 1'b1;
    reg          cand_valid = 1'b0;
    reg  [132:0] cand = 133'd0;
    reg  [132:0] next = 133'd0;
    wire         segment_valid;
    wire [95:0]  segment;
    wire [31:0]  count_fits_rejected, count_segments_out;

    sl_fit #(.FIT_TABLE(FIT_TABLE)) dut (
        .clk(clk), .rst(rst), .fit_addr({next[3:0], next[7:4]}), .cand_valid(cand_valid),
        .cand_mask(cand[3:0]), .cand_lat(cand[7:4]), .cand_ref(cand[9:8]),
        .cand_drift(cand[53:10]), .cand_step(cand[65:54]), .cand_tag(cand[89:66]),
        .cand_time(cand[104:90]), .cand_half(cand[112:105]),
        .cand_drift_min(cand[122:113]), .cand_drift_max(cand[132:123]),
        .chi2_addr(chi2_addr), .chi2_word(chi2_word),
        .segment_valid(segment_valid), .segment(segment),
        .count_fits_rejected(count_fits_rejected), .count_segments_out(count_segments_out)
    );

    // VECTORS
    reg [132:0] stimulus [0:MAX_ROWS-1];
    reg [96:0]  expected [0:MAX_ROWS-1];
    reg [31:0]  size [0:1];

    integer rows, limit, accepted, cycle, index, checks, errors;

    initial begin
        checks = 0;
        errors = 0;
        $readmemh("size.hex", size);
        rows = size[0];
        if (rows > MAX_ROWS || rows < 1) begin
            $display("ERROR %0d candidates do not fit the testbench's %0d", rows, MAX_ROWS);
            $display("RESULT fail errors=1 checks=0");
            $finish;
        end
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);

        // a four-state run can take the first candidates only
        if ($value$plusargs("limit=%d", limit) && limit < rows)
            rows = limit;
        accepted = 0;
        for (index = 0; index < rows; index = index + 1)
            accepted = accepted + expected[index][96];
        if (rows == size[0] && accepted != size[1]) begin
            $display("ERROR %0d accepted candidates in expected.hex, %0d in size.hex", accepted, size[1]);
            $display("RESULT fail errors=1 checks=0");
            $finish;
        end

        repeat (3) @(posedge clk);
        rst <= 1'b0;

        for (cycle = 0; cycle < rows + LATENCY + 3; cycle = cycle + 1) begin
            @(negedge clk);
            index = cycle - LATENCY;
            if (index >= 0 && index < rows) begin
                checks = checks + 1;
                if (segment_valid !== expected[index][96]
                        || (expected[index][96] && segment !== expected[index][95:0])) begin
                    errors = errors + 1;
                    if (errors <= SHOW)
                        $display("ERROR candidate %0d: segment_valid = %b segment = %h, expected %h",
                                 index, segment_valid, segment, expected[index]);
                end
            end
            cand_valid = cycle < rows;
            cand       = cycle < rows ? stimulus[cycle] : 133'd0;
            next       = cycle + 1 < rows ? stimulus[cycle + 1] : 133'd0;
        end

        // COUNTERS
        checks = checks + 2;
        if (count_segments_out !== accepted || count_fits_rejected !== rows - accepted) begin
            errors = errors + 1;
            $display("ERROR counters: %0d segments, %0d rejected, expected %0d and %0d",
                     count_segments_out, count_fits_rejected, accepted, rows - accepted);
        end

        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
