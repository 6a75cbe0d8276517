// ============================================================================
// asu_fp_tb_check.sv : latency-matched result checker for one operator
// ============================================================================
module asu_fp_tb_check #(
    parameter string  NAME    = "operator",
    parameter integer WIDTH   = 32,
    parameter integer LATENCY = 1
) (
    input  wire             clk,
    input  wire             live,
    input  wire [95:0]      operands,
    input  wire [WIDTH-1:0] expected,
    input  wire [WIDTH-1:0] actual,
    output integer          checked,
    output integer          errors
);

// Expected values travel through a delay line of the operator's latency, so
// a result is compared in the cycle that its own operands leave the pipeline.
localparam integer DEPTH = (LATENCY > 0) ? LATENCY : 1;

reg             live_line     [1:DEPTH];
reg [95:0]      operand_line  [1:DEPTH];
reg [WIDTH-1:0] expected_line [1:DEPTH];
integer         stage;

wire             live_out     = (LATENCY > 0) ? live_line[DEPTH] : live;
wire [95:0]      operand_out  = (LATENCY > 0) ? operand_line[DEPTH] : operands;
wire [WIDTH-1:0] expected_out = (LATENCY > 0) ? expected_line[DEPTH] : expected;

initial begin
    checked = 0;
    errors  = 0;
    for (stage = 1; stage <= DEPTH; stage = stage + 1)
        live_line[stage] = 1'b0;
end

always @(posedge clk) begin
    live_line[1]     <= live;
    operand_line[1]  <= operands;
    expected_line[1] <= expected;
    for (stage = 2; stage <= DEPTH; stage = stage + 1) begin
        live_line[stage]     <= live_line[stage-1];
        operand_line[stage]  <= operand_line[stage-1];
        expected_line[stage] <= expected_line[stage-1];
    end
end

// inputs change just after the rising edge, so compare at the falling edge
always @(negedge clk) begin
    if (live_out) begin
        checked = checked + 1;
        if (actual !== expected_out) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("MISMATCH %s operands %h expected %h got %h", NAME, operand_out, expected_out, actual);
        end
    end
end

endmodule
