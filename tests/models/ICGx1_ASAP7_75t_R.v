// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural clock gate for project simulations
// ============================================================================
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

reg enable_latch;

// transparent while CLK is low
/* verilator lint_off LATCH */
always @(*) begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end
/* verilator lint_on LATCH */

assign GCLK = CLK & enable_latch;

endmodule
