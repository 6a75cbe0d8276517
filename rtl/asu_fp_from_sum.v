// ============================================================================
// asu_fp_from_sum.v : 44-bit score sum to FP32, two pipeline stages
// ============================================================================
module asu_fp_from_sum (
    input  wire        clk,
    input  wire [43:0] s,
    output reg  [31:0] y
);

// ----------------------------------------------------------------------------
// Stage 1 : magnitude and leading zeros
// ----------------------------------------------------------------------------
// the magnitude needs all 44 bits because -2^43 is a legal sum
wire [43:0] magnitude = (s ^ {44{s[43]}}) + {43'd0, s[43]};

reg  [5:0]  leading_zeros;
integer     bit_index;

always @(*) begin
    leading_zeros = 6'd44;
    for (bit_index = 0; bit_index < 44; bit_index = bit_index + 1) begin
        if (magnitude[bit_index])
            leading_zeros = 6'd43 - bit_index[5:0];
    end
end

reg  [43:0] magnitude_1;
reg  [5:0]  leading_zeros_1;
reg         zero_1;
reg         sign_1;

always @(posedge clk) begin
    magnitude_1     <= magnitude;
    leading_zeros_1 <= leading_zeros;
    zero_1          <= (s == 44'd0);
    sign_1          <= s[43];
end

// ----------------------------------------------------------------------------
// Stage 2 : normalization and rounding
// ----------------------------------------------------------------------------
// the value is S 2^-18, so a leading one in bit 43 has biased exponent 152
wire [43:0] normalized  = magnitude_1 << leading_zeros_1;
wire [23:0] significand = normalized[43:20];
wire        guard       = normalized[19];
wire        sticky      = normalized[18:0] != 19'd0;
wire        round_up    = guard & (sticky | significand[0]);
wire        round_carry = round_up & (significand == 24'hFFFFFF);
wire [22:0] fraction    = significand[22:0] + {22'd0, round_up};
wire [7:0]  exp_normal  = 8'd152 - {2'd0, leading_zeros_1};
wire [7:0]  exp_field   = round_carry ? exp_normal + 8'd1 : exp_normal;

always @(posedge clk) begin
    if (zero_1)
        y <= 32'd0;
    else
        y <= {sign_1, exp_field, fraction};
end

endmodule
