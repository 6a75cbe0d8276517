// ============================================================================
// asu_e4m3_decode.v : E4M3 element to significand and exponent
// ============================================================================
module asu_e4m3_decode (
    input  wire [7:0] e,
    output wire       sign,
    output wire [3:0] significand,
    output wire [3:0] exponent
);

wire not_a_number = (e[6:0] == 7'h7F);
wire subnormal    = (e[6:3] == 4'd0);

// NaN codes read as zero
assign sign        = e[7];
assign significand = not_a_number ? 4'd0 : (subnormal ? {1'b0, e[2:0]} : {1'b1, e[2:0]});
assign exponent    = (not_a_number | subnormal) ? 4'd1 : e[6:3];

endmodule
