// ============================================================================
// asu_fp_mul_e4m3.v : FP32 times E4M3 element, two pipeline stages
// ============================================================================
module asu_fp_mul_e4m3 (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [7:0]  e,
    output reg  [31:0] y
);

// ----------------------------------------------------------------------------
// Stage 1 : element decode and product
// ----------------------------------------------------------------------------
wire        element_sign;
wire [3:0]  element_significand;
wire [3:0]  element_exponent;

asu_e4m3_decode u_decode (
    .e           (e),
    .sign        (element_sign),
    .significand (element_significand),
    .exponent    (element_exponent)
);

// The rows take the mantissa bits straight from the element and the hidden
// bit from its exponent field. A NaN code then gives a nonzero product, which
// the zero flag of the decoded significand clears.
wire [23:0] significand_a = {1'b1, a[22:0]};
wire [3:0]  multiplier    = {(e[6:3] != 4'd0), e[2:0]};
wire [27:0] row_0         = {4'd0, significand_a & {24{multiplier[0]}}};
wire [27:0] row_1         = {3'd0, significand_a & {24{multiplier[1]}}, 1'd0};
wire [27:0] row_2         = {2'd0, significand_a & {24{multiplier[2]}}, 2'd0};
wire [27:0] row_3         = {1'd0, significand_a & {24{multiplier[3]}}, 3'd0};
wire [27:0] first_sum     = row_0 ^ row_1 ^ row_2;
wire [27:0] first_carry   = {(row_0[26:0] & row_1[26:0]) | (row_0[26:0] & row_2[26:0]) | (row_1[26:0] & row_2[26:0]), 1'b0};
wire [27:0] second_sum    = first_sum ^ first_carry ^ row_3;
wire [27:0] second_carry  = {(first_sum[26:0] & first_carry[26:0]) | (first_sum[26:0] & row_3[26:0]) | (first_carry[26:0] & row_3[26:0]), 1'b0};
wire [27:0] product       = second_sum + second_carry;
wire        zero          = (a[30:23] == 8'd0) | (element_significand == 4'd0);

reg  [27:0] product_1;
reg  signed [10:0] exp_base_1;
reg         zero_1;
reg         sign_1;

// V(e) = M 2^(E-10), so the biased exponent is exp_a + E - 10 + leading position
always @(posedge clk) begin
    product_1  <= product;
    exp_base_1 <= $signed({3'b000, a[30:23]}) + $signed({7'd0, element_exponent}) - 11'sd10;
    zero_1     <= zero;
    sign_1     <= a[31] ^ element_sign;
end

// ----------------------------------------------------------------------------
// Stage 2 : normalization, rounding, flush and saturation
// ----------------------------------------------------------------------------
reg  [23:0] significand;
reg         guard;
reg         sticky;
reg  [2:0]  leading_position;

// the leading one lies in bits 27 to 23 because the element significand is 1 to 15
always @(*) begin
    if (product_1[27]) begin
        significand      = product_1[27:4];
        guard            = product_1[3];
        sticky           = product_1[2:0] != 3'd0;
        leading_position = 3'd4;
    end else if (product_1[26]) begin
        significand      = product_1[26:3];
        guard            = product_1[2];
        sticky           = product_1[1:0] != 2'd0;
        leading_position = 3'd3;
    end else if (product_1[25]) begin
        significand      = product_1[25:2];
        guard            = product_1[1];
        sticky           = product_1[0];
        leading_position = 3'd2;
    end else if (product_1[24]) begin
        significand      = product_1[24:1];
        guard            = product_1[0];
        sticky           = 1'b0;
        leading_position = 3'd1;
    end else begin
        significand      = product_1[23:0];
        guard            = 1'b0;
        sticky           = 1'b0;
        leading_position = 3'd0;
    end
end

wire        round_up    = guard & (sticky | significand[0]);
wire        round_carry = round_up & (significand == 24'hFFFFFF);
wire [22:0] fraction    = significand[22:0] + {22'd0, round_up};

// both exponents are ready before the rounding carry that selects one
wire signed [10:0] exp_normal = exp_base_1 + $signed({8'd0, leading_position});
wire [7:0]  exp_field   = round_carry ? exp_normal[7:0] + 8'd1 : exp_normal[7:0];
wire        underflow   = round_carry ? (exp_normal < 11'sd0) : (exp_normal < 11'sd1);
wire        overflow    = round_carry ? (exp_normal > 11'sd253) : (exp_normal > 11'sd254);

always @(posedge clk) begin
    if (zero_1 | underflow)
        y <= {sign_1, 31'd0};
    else if (overflow)
        y <= {sign_1, 31'h7F7FFFFF};
    else
        y <= {sign_1, exp_field, fraction};
end

endmodule
