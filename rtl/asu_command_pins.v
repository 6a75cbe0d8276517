// ============================================================================
// asu_command_pins.v : reset and command registers at one partition's pins
// ============================================================================
module asu_command_pins #(
    parameter [1:0] DRAIN_OP = 2'd2
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         rst_n_pin,

    input  wire         command_valid,
    input  wire [1:0]   command_op,
    input  wire [2:0]   command_slot,
    input  wire [63:0]  command_data,
    input  wire [4:0]   command_rows,

    output reg          partition_rst_n,
    output reg          cmd_valid,
    output reg  [1:0]   cmd_op,
    output reg  [2:0]   cmd_slot,
    output reg  [63:0]  cmd_data
);

// The partition's reset is captured from the hub's pin register here, at the
// same depth as the spine's own reset_n, so that it launches from the
// partition's pins like every other input of the partition.
always @(posedge clk) begin
    partition_rst_n <= rst_n_pin;
end

always @(posedge clk) begin
    if (!reset_n)
        cmd_valid <= 1'b0;
    else
        cmd_valid <= command_valid;
end

// The data of a drain command is cleared here, where the select comes
// from a register, to keep the drain request's fanout small.
always @(posedge clk) begin
    cmd_op   <= command_op;
    cmd_slot <= command_slot;
    cmd_data <= (command_op == DRAIN_OP) ? 64'd0 : (command_data | {43'd0, command_rows, 16'd0});
end

endmodule
