// ============================================================================
// SDFHx2_ASAP7_75t_R.v : scan flop model for zero-delay simulation
// ============================================================================
// The kit's model changes QN through a UDP in the active region, so in a
// zero-delay run a flop behind a deeper clock path takes its neighbour's new
// value. The nonblocking update keeps every flop on the value before the edge.
module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);

output reg QN;
input      D;
input      SE;
input      SI;
input      CLK;

always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
end

endmodule
