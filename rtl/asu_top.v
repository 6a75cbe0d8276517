// ============================================================================
// asu_top.v : Morioka-ASU top level, spine and four partitions
// ============================================================================

module asu_top (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rd0_valid,
    input  wire [7:0]   rd0_tag,
    input  wire [255:0] rd0_data,
    input  wire         rd1_valid,
    input  wire [7:0]   rd1_tag,
    input  wire [255:0] rd1_data,
    input  wire         rd2_valid,
    input  wire [7:0]   rd2_tag,
    input  wire [255:0] rd2_data,
    input  wire         rd3_valid,
    input  wire [7:0]   rd3_tag,
    input  wire [255:0] rd3_data,

    input  wire         pkt_valid,
    input  wire         pkt_first,
    input  wire [63:0]  pkt_data,
    output wire         pkt_ready,

    output wire         res_valid,
    output wire [127:0] res_data,
    output wire [7:0]   res_id,
    output wire         res_last,
    output wire         res_error,
    input  wire         res_ready,

    output wire         err_valid,
    output wire [3:0]   err_code,
    output wire [2:0]   err_slot,

    input  wire         scan_en,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

// ------------------------------------------------------------------------
// Spine to partition buses, group g in slice g
// ------------------------------------------------------------------------
wire [3:0]    partition_rst_n;
wire [3:0]    partition_rd_valid;
wire [31:0]   partition_rd_tag;
wire [1023:0] partition_rd_data;
wire [3:0]    partition_cmd_valid;
wire [7:0]    partition_cmd_op;
wire [11:0]   partition_cmd_slot;
wire [255:0]  partition_cmd_data;
wire [3:0]    partition_done_valid;
wire [11:0]   partition_done_slot;
wire [3:0]    partition_done_error;
wire [3:0]    partition_pt_valid;
wire [255:0]  partition_pt_data;
wire [3:0]    partition_pt_ready;
wire [3:0]    partition_err_valid;
wire [15:0]   partition_err_code;
wire [11:0]   partition_err_slot;
wire [31:0]   partition_scan_in;
wire [31:0]   partition_scan_out;

// ------------------------------------------------------------------------
// Spine
// ------------------------------------------------------------------------
asu_spine u_spine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rd0_valid            (rd0_valid),
    .rd0_tag              (rd0_tag),
    .rd0_data             (rd0_data),
    .rd1_valid            (rd1_valid),
    .rd1_tag              (rd1_tag),
    .rd1_data             (rd1_data),
    .rd2_valid            (rd2_valid),
    .rd2_tag              (rd2_tag),
    .rd2_data             (rd2_data),
    .rd3_valid            (rd3_valid),
    .rd3_tag              (rd3_tag),
    .rd3_data             (rd3_data),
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
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .partition_rst_n      (partition_rst_n),
    .partition_rd_valid   (partition_rd_valid),
    .partition_rd_tag     (partition_rd_tag),
    .partition_rd_data    (partition_rd_data),
    .partition_cmd_valid  (partition_cmd_valid),
    .partition_cmd_op     (partition_cmd_op),
    .partition_cmd_slot   (partition_cmd_slot),
    .partition_cmd_data   (partition_cmd_data),
    .partition_done_valid (partition_done_valid),
    .partition_done_slot  (partition_done_slot),
    .partition_done_error (partition_done_error),
    .partition_pt_valid   (partition_pt_valid),
    .partition_pt_data    (partition_pt_data),
    .partition_pt_ready   (partition_pt_ready),
    .partition_err_valid  (partition_err_valid),
    .partition_err_code   (partition_err_code),
    .partition_err_slot   (partition_err_slot),
    .partition_scan_in    (partition_scan_in),
    .partition_scan_out   (partition_scan_out)
);

// ------------------------------------------------------------------------
// Partitions, bank group g on u_partition<g>
// ------------------------------------------------------------------------
asu_partition u_partition0 (
    .clk        (clk),
    .rst_n      (partition_rst_n[0]),
    .rd_valid   (partition_rd_valid[0]),
    .rd_tag     (partition_rd_tag[7:0]),
    .rd_data    (partition_rd_data[255:0]),
    .cmd_valid  (partition_cmd_valid[0]),
    .cmd_op     (partition_cmd_op[1:0]),
    .cmd_slot   (partition_cmd_slot[2:0]),
    .cmd_data   (partition_cmd_data[63:0]),
    .done_valid (partition_done_valid[0]),
    .done_slot  (partition_done_slot[2:0]),
    .done_error (partition_done_error[0]),
    .pt_valid   (partition_pt_valid[0]),
    .pt_data    (partition_pt_data[63:0]),
    .pt_ready   (partition_pt_ready[0]),
    .err_valid  (partition_err_valid[0]),
    .err_code   (partition_err_code[3:0]),
    .err_slot   (partition_err_slot[2:0]),
    .scan_en    (scan_en),
    .scan_in    (partition_scan_in[7:0]),
    .scan_out   (partition_scan_out[7:0])
);

asu_partition u_partition1 (
    .clk        (clk),
    .rst_n      (partition_rst_n[1]),
    .rd_valid   (partition_rd_valid[1]),
    .rd_tag     (partition_rd_tag[15:8]),
    .rd_data    (partition_rd_data[511:256]),
    .cmd_valid  (partition_cmd_valid[1]),
    .cmd_op     (partition_cmd_op[3:2]),
    .cmd_slot   (partition_cmd_slot[5:3]),
    .cmd_data   (partition_cmd_data[127:64]),
    .done_valid (partition_done_valid[1]),
    .done_slot  (partition_done_slot[5:3]),
    .done_error (partition_done_error[1]),
    .pt_valid   (partition_pt_valid[1]),
    .pt_data    (partition_pt_data[127:64]),
    .pt_ready   (partition_pt_ready[1]),
    .err_valid  (partition_err_valid[1]),
    .err_code   (partition_err_code[7:4]),
    .err_slot   (partition_err_slot[5:3]),
    .scan_en    (scan_en),
    .scan_in    (partition_scan_in[15:8]),
    .scan_out   (partition_scan_out[15:8])
);

asu_partition u_partition2 (
    .clk        (clk),
    .rst_n      (partition_rst_n[2]),
    .rd_valid   (partition_rd_valid[2]),
    .rd_tag     (partition_rd_tag[23:16]),
    .rd_data    (partition_rd_data[767:512]),
    .cmd_valid  (partition_cmd_valid[2]),
    .cmd_op     (partition_cmd_op[5:4]),
    .cmd_slot   (partition_cmd_slot[8:6]),
    .cmd_data   (partition_cmd_data[191:128]),
    .done_valid (partition_done_valid[2]),
    .done_slot  (partition_done_slot[8:6]),
    .done_error (partition_done_error[2]),
    .pt_valid   (partition_pt_valid[2]),
    .pt_data    (partition_pt_data[191:128]),
    .pt_ready   (partition_pt_ready[2]),
    .err_valid  (partition_err_valid[2]),
    .err_code   (partition_err_code[11:8]),
    .err_slot   (partition_err_slot[8:6]),
    .scan_en    (scan_en),
    .scan_in    (partition_scan_in[23:16]),
    .scan_out   (partition_scan_out[23:16])
);

asu_partition u_partition3 (
    .clk        (clk),
    .rst_n      (partition_rst_n[3]),
    .rd_valid   (partition_rd_valid[3]),
    .rd_tag     (partition_rd_tag[31:24]),
    .rd_data    (partition_rd_data[1023:768]),
    .cmd_valid  (partition_cmd_valid[3]),
    .cmd_op     (partition_cmd_op[7:6]),
    .cmd_slot   (partition_cmd_slot[11:9]),
    .cmd_data   (partition_cmd_data[255:192]),
    .done_valid (partition_done_valid[3]),
    .done_slot  (partition_done_slot[11:9]),
    .done_error (partition_done_error[3]),
    .pt_valid   (partition_pt_valid[3]),
    .pt_data    (partition_pt_data[255:192]),
    .pt_ready   (partition_pt_ready[3]),
    .err_valid  (partition_err_valid[3]),
    .err_code   (partition_err_code[15:12]),
    .err_slot   (partition_err_slot[11:9]),
    .scan_en    (scan_en),
    .scan_in    (partition_scan_in[31:24]),
    .scan_out   (partition_scan_out[31:24])
);

endmodule
