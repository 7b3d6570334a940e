`timescale 1ns / 1ps
module tb_chamber_back_phi;

    parameter GROUP   = 1;
    parameter ROM_DIR = "rtl/rom/";

    localparam IN_PORTS     = 12;
    localparam OUT_PORTS    = 23;
    localparam COUNTER_BITS = 320;
    localparam MAX_ROWS     = 16384;
    localparam SHOW         = 12;

    reg clk = 1'b1;
    always #5 clk = ~clk;

    // DUT
    reg          rst = 1'b1;
    reg          phase = 1'b0;
    reg  [5:0]   core_bx = 6'd0;
    reg          cand_valid = 1'b0;
    reg  [80:0]  cand = 81'd0;
    reg  [31:0]  late_kill_mask0 = 32'd0, late_kill_mask1 = 32'd0;
    reg  [63:0]  late_kill_gen0 = 64'd0, late_kill_gen1 = 64'd0;
    reg  [1:0]   released_valid = 2'd0;
    reg  [6:0]   released_id0 = 7'd0, released_id1 = 7'd0;
    wire         slot_valid;
    wire [39:0]  slot;
    wire [5:0]   slot_bx;
    wire [COUNTER_BITS-1:0] counters;

    chamber_back_phi #(.GROUP(GROUP), .ROM_DIR(ROM_DIR)) dut (
        .clk(clk), .rst(rst), .phase(phase), .core_bx(core_bx),
        .cand_valid(cand_valid), .cand(cand),
        .late_kill_mask0(late_kill_mask0), .late_kill_gen0(late_kill_gen0),
        .late_kill_mask1(late_kill_mask1), .late_kill_gen1(late_kill_gen1),
        .released_valid(released_valid), .released_id0(released_id0), .released_id1(released_id1),
        .slot_valid(slot_valid), .slot(slot), .slot_bx(slot_bx), .counters(counters)
    );

    // counter n is output port 3 + n
    function [255:0] port_value(input integer k);
        case (k)
            0: port_value = {255'd0, slot_valid};
            1: port_value = {216'd0, slot};
            2: port_value = {250'd0, slot_bx};
            default: port_value = {240'd0, counters[16*(k-3) +: 16]};
        endcase
    endfunction

    function [8*24-1:0] port_name(input integer k);
        case (k)
            0: port_name = "slot_valid";
            1: port_name = "slot";
            2: port_name = "slot_bx";
            default: port_name = "counter";
        endcase
    endfunction

    // VECTORS
    reg [255:0] stimulus [0:MAX_ROWS*(IN_PORTS+1)-1];
    reg [255:0] expected [0:MAX_ROWS*(OUT_PORTS+1)-1];
    reg [31:0]  size [0:1];

    integer row, k, rows, base, checks, errors;
    reg [31:0]  mask;
    reg [255:0] want;

    initial begin
        checks = 0;
        errors = 0;
        $readmemh("size.hex", size);
        rows = size[0];
        if (rows > MAX_ROWS || rows < 1) begin
            $display("ERROR %0d rows do not fit the testbench's %0d", rows, MAX_ROWS);
            $display("RESULT fail errors=1 checks=0");
            $finish;
        end
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);

        for (row = 0; row < rows; row = row + 1) begin
            @(negedge clk);

            // compare the outputs of this cycle
            base = row * (OUT_PORTS + 1);
            mask = expected[base][31:0];
            for (k = 0; k < OUT_PORTS; k = k + 1)
                if (mask[k]) begin
                    want = expected[base + 1 + k];
                    checks = checks + 1;
                    if (port_value(k) !== want) begin
                        errors = errors + 1;
                        if (errors <= SHOW)
                            $display("ERROR row %0d model cycle %0d: %0s = %0h, expected %0h", row,
                                     $signed(stimulus[row * (IN_PORTS + 1)][31:0]),
                                     port_name(k), port_value(k), want);
                        if (k >= 3)
                            $display("      (counter %0d)", k - 3);
                    end
                end

            // drive the inputs of this cycle
            base = row * (IN_PORTS + 1);
            rst             = stimulus[base + 1][0];
            phase           = stimulus[base + 2][0];
            core_bx         = stimulus[base + 3][5:0];
            cand_valid      = stimulus[base + 4][0];
            cand            = stimulus[base + 5][80:0];
            late_kill_mask0 = stimulus[base + 6][31:0];
            late_kill_gen0  = stimulus[base + 7][63:0];
            late_kill_mask1 = stimulus[base + 8][31:0];
            late_kill_gen1  = stimulus[base + 9][63:0];
            released_valid  = stimulus[base + 10][1:0];
            released_id0    = stimulus[base + 11][6:0];
            released_id1    = stimulus[base + 12][6:0];
        end

        if (checks != size[1]) begin
            $display("ERROR %0d comparisons made, %0d expected", checks, size[1]);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("RESULT pass checks=%0d", checks);
        else
            $display("RESULT fail errors=%0d checks=%0d", errors, checks);
        $finish;
    end

endmodule
