// ============================================================================
// asu_fp_greater.v : FP32 sign-magnitude compare, b above a
// ============================================================================
module asu_fp_greater (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire        gt
);

wire b_above = (b[30:0] > a[30:0]);
wire b_below = (b[30:0] < a[30:0]);
wire both_zero = (a[30:0] == 31'd0) & (b[30:0] == 31'd0);

// -0 and +0 compare equal
assign gt = (~a[31] & ~b[31] & b_above) | (a[31] & b[31] & b_below) | (a[31] & ~b[31] & ~both_zero);

endmodule
