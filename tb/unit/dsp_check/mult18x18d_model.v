// MULT18X18D model for the equivalence proofs: input, pipeline and output registers of the 18x18 product.
module MULT18X18D (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

    parameter REG_INPUTA_CLK   = "NONE";
    parameter REG_INPUTA_CE    = "CE0";
    parameter REG_INPUTA_RST   = "RST0";
    parameter REG_INPUTB_CLK   = "NONE";
    parameter REG_INPUTB_CE    = "CE0";
    parameter REG_INPUTB_RST   = "RST0";
    parameter REG_INPUTC_CLK   = "NONE";
    parameter REG_INPUTC_CE    = "CE0";
    parameter REG_INPUTC_RST   = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE  = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK   = "NONE";
    parameter REG_OUTPUT_CE    = "CE0";
    parameter REG_OUTPUT_RST   = "RST0";
    parameter CLK0_DIV         = "ENABLED";
    parameter CLK1_DIV         = "ENABLED";
    parameter CLK2_DIV         = "ENABLED";
    parameter CLK3_DIV         = "ENABLED";
    parameter HIGHSPEED_CLK    = "NONE";
    parameter GSR              = "ENABLED";
    parameter CAS_MATCH_REG    = "FALSE";
    parameter SOURCEB_MODE     = "B_SHIFT";
    parameter MULT_BYPASS      = "DISABLED";
    parameter RESETMODE        = "SYNC";

    // The C input, the shift cascade (SOURCEA and SOURCEB high), the bypass
    // and the divided clocks are not modelled. The C input is never used by
    // the product, and the source select is checked below.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] c_unused = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0]  enables = {CE3, CE2, CE1, CE0};
    wire [3:0]  resets  = {RST3, RST2, RST1, RST0};

    // SELECTION PARAMETERS
    function integer line(input [8*4-1:0] name);
        begin
            case (name)
                "CLK0", "CE0", "RST0": line = 0;
                "CLK1", "CE1", "RST1": line = 1;
                "CLK2", "CE2", "RST2": line = 2;
                "CLK3", "CE3", "RST3": line = 3;
                default:               line = -1;
            endcase
        end
    endfunction

    generate
        if (MULT_BYPASS != "DISABLED" || (RESETMODE != "SYNC" && RESETMODE != "ASYNC"))
            $error("MULT18X18D model: unsupported MULT_BYPASS or RESETMODE");
        if (line(REG_INPUTA_CE) < 0 || line(REG_INPUTA_RST) < 0 || line(REG_INPUTB_CE) < 0
                || line(REG_INPUTB_RST) < 0 || line(REG_PIPELINE_CE) < 0 || line(REG_PIPELINE_RST) < 0
                || line(REG_OUTPUT_CE) < 0 || line(REG_OUTPUT_RST) < 0)
            $error("MULT18X18D model: unknown CE or RST selection");
        if ((REG_INPUTA_CLK != "NONE" && line(REG_INPUTA_CLK) < 0) || (REG_INPUTB_CLK != "NONE" && line(REG_INPUTB_CLK) < 0)
                || (REG_PIPELINE_CLK != "NONE" && line(REG_PIPELINE_CLK) < 0)
                || (REG_OUTPUT_CLK != "NONE" && line(REG_OUTPUT_CLK) < 0))
            $error("MULT18X18D model: unknown clock selection");
    endgenerate

    // A source other than the A and B inputs gives an unknown product, so a
    // proof fails if one is selected.
    wire direct = !SOURCEA && !SOURCEB;

    // INPUT REGISTERS
    // SIGNEDA and SIGNEDB are held with their operand.
    wire [18:0] a_stage, b_stage;

    mult18x18d_model_register #(.WIDTH(19), .CLOCK(line(REG_INPUTA_CLK)), .ENABLE(line(REG_INPUTA_CE)),
        .RESET(line(REG_INPUTA_RST)), .ASYNC(RESETMODE == "ASYNC")) input_a (
        .clocks(clocks), .enables(enables), .resets(resets), .d({SIGNEDA, a}), .q(a_stage));
    mult18x18d_model_register #(.WIDTH(19), .CLOCK(line(REG_INPUTB_CLK)), .ENABLE(line(REG_INPUTB_CE)),
        .RESET(line(REG_INPUTB_RST)), .ASYNC(RESETMODE == "ASYNC")) input_b (
        .clocks(clocks), .enables(enables), .resets(resets), .d({SIGNEDB, b}), .q(b_stage));

    // PRODUCT, PIPELINE AND OUTPUT REGISTERS
    wire signed [18:0] a_value = {a_stage[18] & a_stage[17], a_stage[17:0]};
    wire signed [18:0] b_value = {b_stage[18] & b_stage[17], b_stage[17:0]};
    wire signed [37:0] full    = a_value * b_value;
    wire [35:0]        product = direct ? full[35:0] : 36'bx;
    wire [35:0]        pipelined, p;

    mult18x18d_model_register #(.WIDTH(36), .CLOCK(line(REG_PIPELINE_CLK)), .ENABLE(line(REG_PIPELINE_CE)),
        .RESET(line(REG_PIPELINE_RST)), .ASYNC(RESETMODE == "ASYNC")) pipeline (
        .clocks(clocks), .enables(enables), .resets(resets), .d(product), .q(pipelined));
    mult18x18d_model_register #(.WIDTH(36), .CLOCK(line(REG_OUTPUT_CLK)), .ENABLE(line(REG_OUTPUT_CE)),
        .RESET(line(REG_OUTPUT_RST)), .ASYNC(RESETMODE == "ASYNC")) output_register (
        .clocks(clocks), .enables(enables), .resets(resets), .d(pipelined), .q(p));

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

endmodule

// Bypassed when CLOCK is negative. The reset takes priority over the enable.
module mult18x18d_model_register #(
    parameter WIDTH  = 18,
    parameter CLOCK  = -1,
    parameter ENABLE = 0,
    parameter RESET  = 0,
    parameter ASYNC  = 0
) (
    input  wire [3:0]       clocks,
    input  wire [3:0]       enables,
    input  wire [3:0]       resets,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    generate
        if (CLOCK < 0) begin : bypass
            assign q = d;
        end else if (ASYNC) begin : async_reset
            reg [WIDTH-1:0] held;
            always @(posedge clocks[CLOCK] or posedge resets[RESET])
                if (resets[RESET])
                    held <= {WIDTH{1'b0}};
                else if (enables[ENABLE])
                    held <= d;
            assign q = held;
        end else begin : sync_reset
            reg [WIDTH-1:0] held;
            always @(posedge clocks[CLOCK])
                if (resets[RESET])
                    held <= {WIDTH{1'b0}};
                else if (enables[ENABLE])
                    held <= d;
            assign q = held;
        end
    endgenerate

endmodule
