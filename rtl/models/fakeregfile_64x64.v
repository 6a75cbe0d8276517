// ============================================================================
// fakeregfile_64x64.v : behavioural 64x64 two-port register file
// ============================================================================
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire [5:0]  raddr_in,
    input  wire [5:0]  waddr_in,
    input  wire        ren_in,
    input  wire        wen_in,
    output reg  [63:0] rdata_out,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] memory [0:63];

// masked write
always @(posedge wclk) begin
    if (wen_in) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// A read and a write of one address at the same edge return the old word.
// The design never relies on this.
always @(posedge rclk) begin
    if (ren_in) begin
        rdata_out <= memory[raddr_in];
    end
end

endmodule
