// ============================================================================
// asu_scan_pins.v : partition scan chain port registers
// ============================================================================
module asu_scan_pins (
    input  wire        clk,

    input  wire [31:0] scan_in,
    output reg  [31:0] partition_scan_in,

    input  wire [31:0] partition_scan_out,
    output reg  [31:0] scan_out
);

// Each register is one stage of the partition chain that it serves. The scan
// stitch joins its SI to its D, so it takes the same bit with scan_en high or
// low and stays off the spine's chains. Nothing may stand before D.
always @(posedge clk) begin
    partition_scan_in <= scan_in;
    scan_out          <= partition_scan_out;
end

endmodule
