// ============================================================================
// asu_notch_pins.v : notch-side port registers in the hub
// ============================================================================
module asu_notch_pins (
    input  wire         clk,

    input  wire         rst_n,
    input  wire         pkt_valid,
    input  wire         pkt_first,
    input  wire [63:0]  pkt_data,
    input  wire         res_ready,

    output reg          rst_n_pin,
    output reg          pkt_valid_pin,
    output reg          pkt_first_pin,
    output reg  [63:0]  pkt_data_pin,
    output reg          res_ready_pin,

    input  wire         pkt_ready_launch,
    input  wire         res_valid_launch,
    input  wire [127:0] res_data_launch,
    input  wire [7:0]   res_id_launch,
    input  wire         res_last_launch,
    input  wire         res_error_launch,
    input  wire         err_valid_launch,
    input  wire [3:0]   err_code_launch,
    input  wire [2:0]   err_slot_launch,

    output reg          pkt_ready,
    output reg          res_valid,
    output reg  [127:0] res_data,
    output reg  [7:0]   res_id,
    output reg          res_last,
    output reg          res_error,
    output reg          err_valid,
    output reg  [3:0]   err_code,
    output reg  [2:0]   err_slot
);

// ----------------------------------------------------------------------------
// Input pin registers
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    rst_n_pin     <= rst_n;
    pkt_valid_pin <= pkt_valid;
    pkt_first_pin <= pkt_first;
    pkt_data_pin  <= pkt_data;
    res_ready_pin <= res_ready;
end

// ----------------------------------------------------------------------------
// Output pin registers
// ----------------------------------------------------------------------------
// The valid and ready outputs are cleared by the rst_n port itself, because
// they must be low in the cycle after the first edge that samples rst_n low,
// three cycles before the clear of their launch registers by the spine's
// reset reaches the pins. The port and these registers both sit at the notch.
always @(posedge clk) begin
    pkt_ready <= pkt_ready_launch & rst_n;
    res_valid <= res_valid_launch & rst_n;
    err_valid <= err_valid_launch & rst_n;
end

always @(posedge clk) begin
    res_data  <= res_data_launch;
    res_id    <= res_id_launch;
    res_last  <= res_last_launch;
    res_error <= res_error_launch;
    err_code  <= err_code_launch;
    err_slot  <= err_slot_launch;
end

endmodule
