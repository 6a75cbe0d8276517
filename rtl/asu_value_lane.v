// ============================================================================
// asu_value_lane.v : one FP32 accumulate lane
// ============================================================================
module asu_value_lane (
    input  wire        clk,
    input  wire [31:0] accumulator,
    input  wire [31:0] factor,
    input  wire [31:0] weight,
    input  wire [7:0]  element,
    output wire [31:0] result
);

// accumulator and factor enter one cycle before weight and element, so the
// rescaled value (3 cycles) and the product (2 cycles) meet at the adder
wire [31:0] rescaled;
wire [31:0] product;

asu_fp_mul u_rescale (
    .clk (clk),
    .a   (accumulator),
    .b   (factor),
    .y   (rescaled)
);

asu_fp_mul_e4m3 u_product (
    .clk (clk),
    .a   (weight),
    .e   (element),
    .y   (product)
);

asu_fp_add u_sum (
    .clk (clk),
    .a   (rescaled),
    .b   (product),
    .y   (result)
);

endmodule
