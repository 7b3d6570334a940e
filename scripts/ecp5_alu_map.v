// Carry-chain map for $alu on ECP5 that needs no nextpnr feed-in or feed-out cell.

(* techmap_celltype = "$alu $__ECP5_ALU_CO_READ" *)
module alu_ccu2c_chain (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH = 1;
	parameter B_WIDTH = 1;
	parameter Y_WIDTH = 1;

	parameter _TECHMAP_CELLTYPE_ = "";
	parameter _TECHMAP_CONSTMSK_CI_ = 0;
	parameter _TECHMAP_CONSTVAL_CI_ = 0;
	parameter _TECHMAP_CONSTMSK_BI_ = 0;
	parameter _TECHMAP_CONSTVAL_BI_ = 0;

	(* force_downto *) input [A_WIDTH-1:0] A;
	(* force_downto *) input [B_WIDTH-1:0] B;
	input CI, BI;
	(* force_downto *) output [Y_WIDTH-1:0] X, Y, CO;

	// Narrow adders stay with the standard map, which builds them from LUTs.
	wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

	// LAYOUT
	// With CI and BI constant the first half-cell can generate the carry
	// into bit 1 from A[0] and B[0] (fold). Otherwise it passes CI into the
	// chain and bit 0 moves up one half-cell (inject). Either way its LUT4 is
	// zero with C and D tied high, so the chain ignores the carry that
	// arrives on FCI and the first CIN is left open.
	//
	// Fold costs a LUT for Y[0] and inject one more half-cell. For an odd
	// width that half-cell is free, and the spare half then holds no carry
	// out, so inject is chosen unless the carry out is read.
	localparam CARRY_READ = _TECHMAP_CELLTYPE_ == "$__ECP5_ALU_CO_READ";
	localparam FOLD = _TECHMAP_CONSTMSK_CI_ && _TECHMAP_CONSTMSK_BI_ && (Y_WIDTH % 2 == 0 || CARRY_READ);
	localparam SHIFT = FOLD ? 0 : 1;
	localparam USED = Y_WIDTH + SHIFT;
	localparam SLICES = (USED + 1) / 2;
	localparam HALVES = 2 * SLICES;
	localparam SPARE = USED < HALVES;

	localparam CARRY_IN = _TECHMAP_CONSTVAL_CI_;
	localparam INVERT = _TECHMAP_CONSTVAL_BI_;

	// carry into bit 1 on (B, A) for the constant CI and BI
	localparam [3:0] GENERATE =
		CARRY_IN ? (INVERT ? 4'b1011 : 4'b1110)
		         : (INVERT ? 4'b0010 : 4'b1000);

	// OPERANDS
	(* force_downto *) wire [Y_WIDTH-1:0] a_ext, b_ext;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_pos (.A(A), .Y(a_ext));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_pos (.A(B), .Y(b_ext));

	(* force_downto *) wire [Y_WIDTH-1:0] b_eff = b_ext ^ {Y_WIDTH{BI}};
	(* force_downto *) wire [Y_WIDTH-1:0] propagate = a_ext ^ b_eff;
	(* force_downto *) wire [Y_WIDTH-1:0] generate_ = a_ext & b_eff;

	// HALF-CELLS
	function [15:0] half_init(input integer h);
		if (h == 0)
			half_init = FOLD ? {12'h000, GENERATE} : 16'h000a;
		else if (h < USED)
			half_init = 16'h96aa; // LUT4 is A ^ B ^ C with D high, LUT2 is A
		else
			half_init = 16'h0000; // spare half, S is the carry out of the last bit
	endfunction

	(* force_downto *) wire [HALVES-1:0] in_a, in_b, in_c, sum;

	genvar h;
	generate for (h = 0; h < HALVES; h = h + 1) begin : half
		if (h == 0 && FOLD) begin
			assign in_a[h] = a_ext[0];
			assign in_b[h] = b_ext[0];
			assign in_c[h] = 1'b1;
		end else if (h == 0) begin
			assign in_a[h] = CI;
			assign in_b[h] = 1'b1;
			assign in_c[h] = 1'b1;
		end else if (h < USED) begin
			assign in_a[h] = a_ext[h - SHIFT];
			assign in_b[h] = b_ext[h - SHIFT];
			assign in_c[h] = BI;
		end else begin
			assign in_a[h] = 1'b1;
			assign in_b[h] = 1'b1;
			assign in_c[h] = 1'b1;
		end
	end endgenerate

	// CHAIN
	// The first CIN and the last COUT stay unconnected, so nextpnr adds no
	// feed-in or feed-out cell.
	wire [SLICES:0] carry;

	genvar s;
	generate for (s = 0; s < SLICES; s = s + 1) begin : slice
		localparam [15:0] LOW = half_init(2 * s);
		localparam [15:0] HIGH = half_init(2 * s + 1);
		if (s == 0) begin
			CCU2C #(.INIT0(LOW), .INIT1(HIGH), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c (
				.CIN(),
				.A0(in_a[2*s]), .B0(in_b[2*s]), .C0(in_c[2*s]), .D0(1'b1),
				.A1(in_a[2*s+1]), .B1(in_b[2*s+1]), .C1(in_c[2*s+1]), .D1(1'b1),
				.S0(sum[2*s]), .S1(sum[2*s+1]), .COUT(carry[s+1]));
		end else if (s < SLICES - 1) begin
			CCU2C #(.INIT0(LOW), .INIT1(HIGH), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c (
				.CIN(carry[s]),
				.A0(in_a[2*s]), .B0(in_b[2*s]), .C0(in_c[2*s]), .D0(1'b1),
				.A1(in_a[2*s+1]), .B1(in_b[2*s+1]), .C1(in_c[2*s+1]), .D1(1'b1),
				.S0(sum[2*s]), .S1(sum[2*s+1]), .COUT(carry[s+1]));
		end else begin
			CCU2C #(.INIT0(LOW), .INIT1(HIGH), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c (
				.CIN(carry[s]),
				.A0(in_a[2*s]), .B0(in_b[2*s]), .C0(in_c[2*s]), .D0(1'b1),
				.A1(in_a[2*s+1]), .B1(in_b[2*s+1]), .C1(in_c[2*s+1]), .D1(1'b1),
				.S0(sum[2*s]), .S1(sum[2*s+1]), .COUT());
		end
	end endgenerate

	// OUTPUTS
	// A carry that fabric reads is rebuilt from the sum of its bit, because
	// a tap on the chain would cost nextpnr a feed-out cell.
	generate
		if (FOLD)
			assign Y = {sum[Y_WIDTH-1:1], propagate[0] ^ CARRY_IN[0]};
		else
			assign Y = sum[Y_WIDTH:1];
	endgenerate

	(* force_downto *) wire [Y_WIDTH-1:0] rebuilt = generate_ | (propagate & ~Y);

	generate
		if (SPARE && Y_WIDTH > 1)
			assign CO = {sum[USED], rebuilt[Y_WIDTH-2:0]};
		else if (SPARE)
			assign CO = sum[USED];
		else
			assign CO = rebuilt;
	endgenerate

	assign X = propagate;
endmodule
