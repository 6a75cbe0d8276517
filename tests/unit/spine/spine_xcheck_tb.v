// ============================================================================
// spine_xcheck_tb.v : four-state check of asu_spine control outputs
// ============================================================================
`timescale 1ns/1ps

module spine_xcheck_tb;

reg clk;
reg rst_n;

initial clk = 1'b0;
always #0.5 clk = ~clk;

// ----------------------------------------------------------------------------
// Design, data inputs left unknown
// ----------------------------------------------------------------------------
reg  [3:0]    rd_valid;
reg           pkt_valid;
reg           pkt_first;
reg  [63:0]   pkt_data;
reg           res_ready;
reg  [3:0]    done_valid;
reg  [3:0]    pt_valid;
reg  [3:0]    report_valid;
wire          pkt_ready;
wire          res_valid;
wire [127:0]  res_data;
wire [7:0]    res_id;
wire          res_last;
wire          res_error;
wire          err_valid;
wire [3:0]    err_code;
wire [2:0]    err_slot;
wire [39:0]   scan_out;
wire [31:0]   partition_scan_in;
wire [3:0]    partition_rst_n;
wire [3:0]    partition_rd_valid;
wire [31:0]   partition_rd_tag;
wire [1023:0] partition_rd_data;
wire [3:0]    partition_cmd_valid;
wire [7:0]    partition_cmd_op;
wire [11:0]   partition_cmd_slot;
wire [255:0]  partition_cmd_data;
wire [3:0]    partition_pt_ready;

asu_spine dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rd0_valid            (rd_valid[0]),
    .rd0_tag              (8'bx),
    .rd0_data             (256'bx),
    .rd1_valid            (rd_valid[1]),
    .rd1_tag              (8'bx),
    .rd1_data             (256'bx),
    .rd2_valid            (rd_valid[2]),
    .rd2_tag              (8'bx),
    .rd2_data             (256'bx),
    .rd3_valid            (rd_valid[3]),
    .rd3_tag              (8'bx),
    .rd3_data             (256'bx),
    .pkt_valid            (pkt_valid),
    .pkt_first            (pkt_first),
    .pkt_data             (pkt_data),
    .pkt_ready            (pkt_ready),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_id               (res_id),
    .res_last             (res_last),
    .res_error            (res_error),
    .res_ready            (res_ready),
    .err_valid            (err_valid),
    .err_code             (err_code),
    .err_slot             (err_slot),
    .scan_en              (1'b0),
    .scan_in              (40'd0),
    .scan_out             (scan_out),
    .partition_rst_n      (partition_rst_n),
    .partition_rd_valid   (partition_rd_valid),
    .partition_rd_tag     (partition_rd_tag),
    .partition_rd_data    (partition_rd_data),
    .partition_cmd_valid  (partition_cmd_valid),
    .partition_cmd_op     (partition_cmd_op),
    .partition_cmd_slot   (partition_cmd_slot),
    .partition_cmd_data   (partition_cmd_data),
    .partition_done_valid (done_valid),
    .partition_done_slot  (12'bx),
    .partition_done_error (4'bx),
    .partition_pt_valid   (pt_valid),
    .partition_pt_data    (256'bx),
    .partition_pt_ready   (partition_pt_ready),
    .partition_err_valid  (report_valid),
    .partition_err_code   (16'bx),
    .partition_err_slot   (12'bx),
    .partition_scan_in    (partition_scan_in),
    .partition_scan_out   (32'd0)
);

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Every register starts unknown. rst_n is low for four edges, then one
// header and eight query packets go in while pkt_ready allows.
integer edge_count;
integer packets_sent;
integer failures;

initial begin
    edge_count   = 0;
    packets_sent = 0;
    failures     = 0;
    rst_n        = 1'b0;
    rd_valid     = 4'd0;
    pkt_valid    = 1'b0;
    pkt_first    = 1'b0;
    pkt_data     = 64'd0;
    res_ready    = 1'b1;
    done_valid   = 4'd0;
    pt_valid     = 4'd0;
    report_valid = 4'd0;
end

always @(posedge clk) begin
    edge_count = edge_count + 1;

    // pkt_ready, res_valid and err_valid are known from the cycle after the
    // first edge with rst_n low, the partition side two edges later
    if (edge_count >= 2) begin
        if ((pkt_ready !== 1'b0) && (pkt_ready !== 1'b1)) begin
            $display("FAIL at edge %0d: pkt_ready unknown", edge_count);
            failures = failures + 1;
        end
        if ((res_valid !== 1'b0) && (res_valid !== 1'b1)) begin
            $display("FAIL at edge %0d: res_valid unknown", edge_count);
            failures = failures + 1;
        end
        if ((err_valid !== 1'b0) && (err_valid !== 1'b1)) begin
            $display("FAIL at edge %0d: err_valid unknown", edge_count);
            failures = failures + 1;
        end
    end
    if (edge_count >= 4) begin
        if ((^partition_rst_n === 1'bx) || (^partition_rd_valid === 1'bx) ||
            (^partition_cmd_valid === 1'bx) || (^partition_pt_ready === 1'bx)) begin
            $display("FAIL at edge %0d: partition control unknown", edge_count);
            failures = failures + 1;
        end
    end
    // the other control outputs and the scan ports from the first edge that
    // samples rst_n high
    if ((edge_count >= 6) && (^{res_last, res_error, err_code, err_slot, scan_out} === 1'bx)) begin
        $display("FAIL at edge %0d: res, err flags or scan_out unknown", edge_count);
        failures = failures + 1;
    end
    if ((edge_count >= 12) && partition_cmd_valid[0] && (^partition_cmd_op[1:0] === 1'bx)) begin
        $display("FAIL at edge %0d: command op unknown", edge_count);
        failures = failures + 1;
    end

    rst_n <= (edge_count >= 4);

    // packets, taken when pkt_ready was high at this edge
    if (pkt_valid && pkt_ready)
        packets_sent = packets_sent + 1;
    if ((edge_count >= 10) && (packets_sent < 9)) begin
        pkt_valid <= 1'b1;
        pkt_first <= (packets_sent == 0);
        pkt_data  <= (packets_sent == 0) ? 64'h3E00_0000_0000_0305 : {8{packets_sent[7:0]}};
    end else begin
        pkt_valid <= 1'b0;
    end

    if (edge_count == 200) begin
        if (packets_sent != 9) begin
            $display("FAIL: %0d of 9 packets transferred", packets_sent);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end
end

endmodule
