// ============================================================================
// asu_result_output.v : result row queue and res launch registers
// ============================================================================
module asu_result_output (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         res_ready_pin,
    output reg          res_valid,
    output reg  [127:0] res_data,
    output reg  [7:0]   res_id,
    output reg          res_last,
    output reg          res_error,

    input  wire [7:0]   request_id,
    input  wire         request_error,

    input  wire         row_reserve,
    output wire         row_available,

    input  wire         element_valid,
    input  wire [2:0]   element_position,
    input  wire [15:0]  element_data,
    input  wire         row_done,
    input  wire         row_last,

    output wire         release_valid
);

localparam ROWS = 4;

// ----------------------------------------------------------------------------
// Ready capture register
// ----------------------------------------------------------------------------
// res_ready of cycle c is seen here in cycle c + 2, through the hub's pin
// register, so a row popped then is launched in cycle c + 3 and is on the
// pins in cycle c + 4, the ready latency of res.
reg res_ready_q;

always @(posedge clk) begin
    res_ready_q <= res_ready_pin;
end

// ----------------------------------------------------------------------------
// Row queue
// ----------------------------------------------------------------------------
// A row is reserved when its first beat is joined and written element by
// element at the tail, so the merge never has to stop mid-row.
wire [128*ROWS-1:0] row_store;
reg  [ROWS-1:0]     row_final;
reg  [1:0]          write_row;
reg  [1:0]          read_row;
reg  [2:0]          rows_complete;
reg  [2:0]          rows_reserved;

wire pop = res_ready_q & (rows_complete != 3'd0);

assign row_available = (rows_reserved < ROWS);

always @(posedge clk) begin
    if (!reset_n) begin
        write_row     <= 2'd0;
        read_row      <= 2'd0;
        rows_complete <= 3'd0;
        rows_reserved <= 3'd0;
    end else begin
        if (row_done)
            write_row <= write_row + 2'd1;
        if (pop)
            read_row <= read_row + 2'd1;
        rows_complete <= rows_complete + {2'd0, row_done} - {2'd0, pop};
        rows_reserved <= rows_reserved + {2'd0, row_reserve} - {2'd0, pop};
    end
end

// Every element of every row sits behind its own clock gate. The store is
// a flat set of registers, not a memory, so that every tool reads the
// element writes into a row alike.
genvar row;
genvar element;
generate
    for (row = 0; row < ROWS; row = row + 1) begin : rows
        for (element = 0; element < 8; element = element + 1) begin : elements
            reg  [15:0] data;
            wire        element_clk;

            asu_clock_gate u_element_gate (
                .clk         (clk),
                .enable      (element_valid & (write_row == row) & (element_position == element)),
                .test_enable (scan_en),
                .gated_clk   (element_clk)
            );

            always @(posedge element_clk) begin
                data <= element_data;
            end

            assign row_store[128*row + 16*element +: 16] = data;
        end
    end
endgenerate

always @(posedge clk) begin
    if (row_done)
        row_final[write_row] <= row_last;
end

// ----------------------------------------------------------------------------
// Result launch registers
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!reset_n)
        res_valid <= 1'b0;
    else
        res_valid <= pop;
end

wire result_clk;

asu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
);

always @(posedge result_clk) begin
    res_data <= row_store[128*read_row +: 128];
    res_id   <= request_id;
end

// The flags are control outputs, so they are reset and never unknown.
always @(posedge clk) begin
    if (!reset_n) begin
        res_last  <= 1'b0;
        res_error <= 1'b0;
    end else if (pop) begin
        res_last  <= row_final[read_row];
        res_error <= request_error;
    end
end

// The slot is released as its last row leaves the launch register, a cycle
// before the row is on the pins, so the release needs no net from the hub.
assign release_valid = res_valid & res_last;

// Checked from the first cycle after a reset, since the registers start
// at random in gate simulation and the reset pipeline with them
reg checks_armed = 1'b0;

always @(posedge clk) begin
    if (!reset_n)
        checks_armed <= 1'b1;
    if (reset_n && checks_armed) begin
        assert (!(row_reserve && !row_available))
            else $error("asu_result_output: row reserved with no room");
    end
end

endmodule
