// ============================================================================
// asu_fp_add.v : FP32 adder, three pipeline stages
// ============================================================================
module asu_fp_add (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [31:0] y
);

// ----------------------------------------------------------------------------
// Stage 1 : operand order and alignment
// ----------------------------------------------------------------------------
wire        swap                = (b[30:0] > a[30:0]);
wire [31:0] larger              = swap ? b : a;
wire [31:0] smaller             = swap ? a : b;
wire        larger_zero         = (larger[30:23] == 8'd0);
wire        smaller_zero        = (smaller[30:23] == 8'd0);
wire [23:0] larger_significand  = larger_zero ? 24'd0 : {1'b1, larger[22:0]};
wire [23:0] smaller_significand = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};

// the shift comes from the exponents alone, so it does not wait for the swap
wire [8:0]  difference_ab       = {1'b0, a[30:23]} - {1'b0, b[30:23]};
wire [7:0]  difference_ba       = b[30:23] - a[30:23];
wire [7:0]  exp_difference      = difference_ab[8] ? difference_ba : difference_ab[7:0];

// shifts of 27 or more leave only the sticky bit, so clamp to 31
wire [4:0]  shift               = (exp_difference[7:5] != 3'd0) ? 5'd31 : exp_difference[4:0];

// coarse shift by multiples of four here, the last two bits in stage 2
wire [26:0] coarse              = {smaller_significand, 3'd0} >> {shift[4:2], 2'b00};

// sticky from a mask of the bits that the whole shift moves past bit 0
reg  [23:0] lost_mask;
integer     bit_index;

always @(*) begin
    for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1)
        lost_mask[bit_index] = (bit_index + 3 < shift);
end

wire        lost                = (smaller_significand & lost_mask) != 24'd0;

reg  [23:0] larger_significand_1;
reg  [26:0] coarse_1;
reg  [1:0]  fine_shift_1;
reg         lost_1;
reg  [7:0]  exp_1;
reg         sign_1;
reg         subtract_1;

always @(posedge clk) begin
    larger_significand_1 <= larger_significand;
    coarse_1             <= coarse;
    fine_shift_1         <= shift[1:0];
    lost_1               <= lost;
    exp_1                <= larger[30:23];
    sign_1               <= larger[31];
    subtract_1           <= a[31] ^ b[31];
end

// ----------------------------------------------------------------------------
// Stage 2 : fine alignment and significand sum
// ----------------------------------------------------------------------------
wire [26:0] fine             = coarse_1 >> fine_shift_1;
wire [27:0] extended_larger  = {1'b0, larger_significand_1, 3'd0};
wire [27:0] extended_smaller = {1'b0, fine[26:1], fine[0] | lost_1};
// one adder with an inverted operand and carry in, which maps far better than a mux of two
wire [27:0] sum              = extended_larger + (extended_smaller ^ {28{subtract_1}}) + {27'd0, subtract_1};

reg  [27:0] sum_2;
reg  [7:0]  exp_2;
reg         sign_2;

always @(posedge clk) begin
    sum_2  <= sum;
    exp_2  <= exp_1;
    sign_2 <= sign_1;
end

// ----------------------------------------------------------------------------
// Stage 3 : normalization, rounding, flush and saturation
// ----------------------------------------------------------------------------
// A sum with its leading one in bits 27 to 25 is rounded after a shift of at
// most two. A sum below bit 25 comes only from a subtraction with exponents
// at most one apart, so it is exact and takes the full shift without rounding.
reg  [23:0] significand;
reg         guard;
reg         sticky;
reg  [1:0]  small_shift;

always @(*) begin
    if (sum_2[27]) begin
        significand = sum_2[27:4];
        guard       = sum_2[3];
        sticky      = sum_2[2:0] != 3'd0;
        small_shift = 2'd0;
    end else if (sum_2[26]) begin
        significand = sum_2[26:3];
        guard       = sum_2[2];
        sticky      = sum_2[1:0] != 2'd0;
        small_shift = 2'd1;
    end else begin
        significand = sum_2[25:2];
        guard       = sum_2[1];
        sticky      = sum_2[0];
        small_shift = 2'd2;
    end
end

wire        round_up    = guard & (sticky | significand[0]);
wire        round_carry = round_up & (significand == 24'hFFFFFF);
wire [22:0] fraction    = significand[22:0] + {22'd0, round_up};

// both exponents are ready before the rounding carry that selects one
wire signed [9:0] exp_normal = $signed({2'b00, exp_2}) + 10'sd1 - $signed({8'd0, small_shift});
wire [7:0]  exp_field   = round_carry ? exp_normal[7:0] + 8'd1 : exp_normal[7:0];
wire        underflow   = round_carry ? (exp_normal < 10'sd0) : (exp_normal < 10'sd1);
wire        overflow    = round_carry ? (exp_normal > 10'sd253) : (exp_normal > 10'sd254);

// exact path for deep cancellation
reg  [4:0]  leading_zeros;
integer     sum_index;

always @(*) begin
    leading_zeros = 5'd28;
    for (sum_index = 0; sum_index < 28; sum_index = sum_index + 1) begin
        if (sum_2[sum_index])
            leading_zeros = 5'd27 - sum_index[4:0];
    end
end

wire        exact_path      = (sum_2[27:25] == 3'd0);
wire        zero_sum        = (leading_zeros == 5'd28);
wire [27:0] normalized      = sum_2 << leading_zeros;
wire [7:0]  exact_exp_field = exp_2 + 8'd1 - {3'd0, leading_zeros};
wire        exact_underflow = ({3'd0, leading_zeros} > exp_2);

// an exact zero sum is +0, a flushed tiny sum keeps its sign
always @(posedge clk) begin
    if (exact_path) begin
        if (zero_sum)
            y <= 32'd0;
        else if (exact_underflow)
            y <= {sign_2, 31'd0};
        else
            y <= {sign_2, exact_exp_field, normalized[26:4]};
    end else begin
        if (underflow)
            y <= {sign_2, 31'd0};
        else if (overflow)
            y <= {sign_2, 31'h7F7FFFFF};
        else
            y <= {sign_2, exp_field, fraction};
    end
end

endmodule
