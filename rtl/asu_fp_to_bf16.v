// ============================================================================
// asu_fp_to_bf16.v : FP32 to BF16 rounding, one pipeline stage
// ============================================================================
module asu_fp_to_bf16 (
    input  wire        clk,
    input  wire [31:0] a,
    output reg  [15:0] y
);

wire        zero     = (a[30:23] == 8'd0);
wire        round_up = a[15] & ((a[14:0] != 15'd0) | a[16]);
wire [15:0] rounded  = {1'b0, a[30:16]} + {15'd0, round_up};
wire        overflow = rounded[15] | (rounded[14:7] == 8'hFF);

always @(posedge clk) begin
    if (zero)
        y <= {a[31], 15'd0};
    else if (overflow)
        y <= {a[31], 15'h7F7F};
    else
        y <= {a[31], rounded[14:0]};
end

endmodule
