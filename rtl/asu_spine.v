// ============================================================================
// asu_spine.v : spine, port registers, command issue and merge
// ============================================================================
module asu_spine (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          rd0_valid,
    input  wire [7:0]    rd0_tag,
    input  wire [255:0]  rd0_data,
    input  wire          rd1_valid,
    input  wire [7:0]    rd1_tag,
    input  wire [255:0]  rd1_data,
    input  wire          rd2_valid,
    input  wire [7:0]    rd2_tag,
    input  wire [255:0]  rd2_data,
    input  wire          rd3_valid,
    input  wire [7:0]    rd3_tag,
    input  wire [255:0]  rd3_data,

    input  wire          pkt_valid,
    input  wire          pkt_first,
    input  wire [63:0]   pkt_data,
    output wire          pkt_ready,

    output wire          res_valid,
    output wire [127:0]  res_data,
    output wire [7:0]    res_id,
    output wire          res_last,
    output wire          res_error,
    input  wire          res_ready,

    output wire          err_valid,
    output wire [3:0]    err_code,
    output wire [2:0]    err_slot,

    input  wire          scan_en,
    // the spine's chains 0 to 7 are stitched by the flow, so those bits of
    // scan_in have no RTL load
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [39:0]   scan_out,

    output wire [3:0]    partition_rst_n,
    output reg  [3:0]    partition_rd_valid,
    output reg  [31:0]   partition_rd_tag,
    output reg  [1023:0] partition_rd_data,
    output wire [3:0]    partition_cmd_valid,
    output wire [7:0]    partition_cmd_op,
    output wire [11:0]   partition_cmd_slot,
    output wire [255:0]  partition_cmd_data,
    input  wire [3:0]    partition_done_valid,
    input  wire [11:0]   partition_done_slot,
    input  wire [3:0]    partition_done_error,
    input  wire [3:0]    partition_pt_valid,
    input  wire [255:0]  partition_pt_data,
    output wire [3:0]    partition_pt_ready,
    input  wire [3:0]    partition_err_valid,
    input  wire [15:0]   partition_err_code,
    input  wire [11:0]   partition_err_slot,
    output wire [31:0]   partition_scan_in,
    input  wire [31:0]   partition_scan_out
);

localparam COMMAND_DRAIN = 2'd2;

assign scan_out[7:0] = 8'd0;

// ----------------------------------------------------------------------------
// Notch pin registers
// ----------------------------------------------------------------------------
// The hub under the notch holds these registers and nothing else. Every
// signal between them and the rest of the spine runs from a register to a
// register across the east channel.
wire         rst_n_pin;
wire         pkt_valid_pin;
wire         pkt_first_pin;
wire [63:0]  pkt_data_pin;
wire         res_ready_pin;
wire         pkt_ready_launch;
wire         res_valid_launch;
wire [127:0] res_data_launch;
wire [7:0]   res_id_launch;
wire         res_last_launch;
wire         res_error_launch;
wire         err_valid_launch;
wire [3:0]   err_code_launch;
wire [2:0]   err_slot_launch;

asu_notch_pins u_notch_pins (
    .clk              (clk),
    .rst_n            (rst_n),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_data         (pkt_data),
    .res_ready        (res_ready),
    .rst_n_pin        (rst_n_pin),
    .pkt_valid_pin    (pkt_valid_pin),
    .pkt_first_pin    (pkt_first_pin),
    .pkt_data_pin     (pkt_data_pin),
    .res_ready_pin    (res_ready_pin),
    .pkt_ready_launch (pkt_ready_launch),
    .res_valid_launch (res_valid_launch),
    .res_data_launch  (res_data_launch),
    .res_id_launch    (res_id_launch),
    .res_last_launch  (res_last_launch),
    .res_error_launch (res_error_launch),
    .err_valid_launch (err_valid_launch),
    .err_code_launch  (err_code_launch),
    .err_slot_launch  (err_slot_launch),
    .pkt_ready        (pkt_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_id           (res_id),
    .res_last         (res_last),
    .res_error        (res_error),
    .err_valid        (err_valid),
    .err_code         (err_code),
    .err_slot         (err_slot)
);

// ----------------------------------------------------------------------------
// Reset capture register
// ----------------------------------------------------------------------------
// reset_n is the spine's own reset, rst_n two cycles late. Each partition's
// reset is captured at the same depth at its pins and registered once more
// inside, the depth of the read beats.
reg reset_n;

always @(posedge clk) begin
    reset_n <= rst_n_pin;
end

// ----------------------------------------------------------------------------
// Read data, pin registers and partition pin registers
// ----------------------------------------------------------------------------
// No stage is cleared here. A beat at the pins in cycle c meets the reset of
// rst_n in cycle c in its partition's input register, and a clear by the
// rst_n port would be a path from the notch to the south edge.
reg [3:0]    read_valid_pin;
reg [31:0]   read_tag_pin;
reg [1023:0] read_data_pin;

always @(posedge clk) begin
    read_valid_pin <= {rd3_valid, rd2_valid, rd1_valid, rd0_valid};
    read_tag_pin   <= {rd3_tag, rd2_tag, rd1_tag, rd0_tag};
    read_data_pin  <= {rd3_data, rd2_data, rd1_data, rd0_data};
end

always @(posedge clk) begin
    partition_rd_valid <= read_valid_pin;
    partition_rd_tag   <= read_tag_pin;
    partition_rd_data  <= read_data_pin;
end

// ----------------------------------------------------------------------------
// Partition output registers
// ----------------------------------------------------------------------------
reg [3:0]   done_valid_q;
reg [11:0]  done_slot_q;
reg [3:0]   done_error_q;
reg [3:0]   pt_valid_q;
reg [255:0] pt_data_q;
reg [3:0]   report_valid_q;
reg [15:0]  report_code_q;
reg [11:0]  report_slot_q;

always @(posedge clk) begin
    if (!reset_n) begin
        done_valid_q   <= 4'd0;
        pt_valid_q     <= 4'd0;
        report_valid_q <= 4'd0;
    end else begin
        done_valid_q   <= partition_done_valid;
        pt_valid_q     <= partition_pt_valid;
        report_valid_q <= partition_err_valid;
    end
end

always @(posedge clk) begin
    done_slot_q   <= partition_done_slot;
    done_error_q  <= partition_done_error;
    pt_data_q     <= partition_pt_data;
    report_code_q <= partition_err_code;
    report_slot_q <= partition_err_slot;
end

// ----------------------------------------------------------------------------
// Packet parser
// ----------------------------------------------------------------------------
wire [7:0]  slot_busy;
wire        drain_issue;
wire [2:0]  drain_slot;
wire        packet_issue;
wire [1:0]  packet_op;
wire [2:0]  packet_slot;
wire [63:0] packet_data;
wire [19:0] packet_valid_rows;
wire        open_valid;
wire [2:0]  open_slot;
wire [7:0]  open_id;
wire        open_hd;

asu_packet_parser u_packet_parser (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .pkt_valid_pin      (pkt_valid_pin),
    .pkt_first_pin      (pkt_first_pin),
    .pkt_data_pin       (pkt_data_pin),
    .pkt_ready_launch   (pkt_ready_launch),
    .slot_busy          (slot_busy),
    .command_grant      (~drain_issue),
    .command_issue      (packet_issue),
    .command_op         (packet_op),
    .command_slot       (packet_slot),
    .command_data       (packet_data),
    .command_valid_rows (packet_valid_rows),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_id            (open_id),
    .open_hd            (open_hd)
);

// ----------------------------------------------------------------------------
// Slot opening register
// ----------------------------------------------------------------------------
// The slot table and the error filter take an opening one cycle late. A
// header for the same slot is at least eight query packets behind, so it
// always sees the slot busy.
reg       open_valid_q;
reg [2:0] open_slot_q;
reg [7:0] open_id_q;
reg       open_hd_q;

always @(posedge clk) begin
    if (!reset_n)
        open_valid_q <= 1'b0;
    else
        open_valid_q <= open_valid;
end

always @(posedge clk) begin
    open_slot_q <= open_slot;
    open_id_q   <= open_id;
    open_hd_q   <= open_hd;
end

// ----------------------------------------------------------------------------
// Slot table and drain order
// ----------------------------------------------------------------------------
wire       release_valid;
wire       merge_start;
wire       request_hd;
wire [7:0] request_id;
wire       request_error;

asu_slot_table u_slot_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .open_valid    (open_valid_q),
    .open_slot     (open_slot_q),
    .open_id       (open_id_q),
    .open_hd       (open_hd_q),
    .done_valid    (done_valid_q),
    .done_slot     (done_slot_q),
    .done_error    (done_error_q),
    .release_valid (release_valid),
    .slot_busy     (slot_busy),
    .drain_issue   (drain_issue),
    .drain_slot    (drain_slot),
    .merge_start   (merge_start),
    .request_hd    (request_hd),
    .request_id    (request_id),
    .request_error (request_error)
);

// ----------------------------------------------------------------------------
// Command stage and partition command registers
// ----------------------------------------------------------------------------
// A drain command takes the stage ahead of a packet command in its cycle.
reg         command_valid_q;
reg [1:0]   command_op_q;
reg [2:0]   command_slot_q;
reg [63:0]  command_data_q;
reg [19:0]  command_rows_q;

always @(posedge clk) begin
    if (!reset_n)
        command_valid_q <= 1'b0;
    else
        command_valid_q <= drain_issue | packet_issue;
end

always @(posedge clk) begin
    command_op_q   <= drain_issue ? COMMAND_DRAIN : packet_op;
    command_slot_q <= drain_issue ? drain_slot : packet_slot;
    command_data_q <= packet_data;
    command_rows_q <= packet_valid_rows;
end

// One register set for each partition, reset included, placed at its pins.
// In one module synthesis merged the four sets, equal but for the row bits,
// into one that fed all four partitions from the hub.
genvar group;
generate
    for (group = 0; group < 4; group = group + 1) begin : command_pins
        asu_command_pins #(
            .DRAIN_OP (COMMAND_DRAIN)
        ) u_command_pins (
            .clk             (clk),
            .reset_n         (reset_n),
            .rst_n_pin       (rst_n_pin),
            .command_valid   (command_valid_q),
            .command_op      (command_op_q),
            .command_slot    (command_slot_q),
            .command_data    (command_data_q),
            .command_rows    (command_rows_q[5*group +: 5]),
            .partition_rst_n (partition_rst_n[group]),
            .cmd_valid       (partition_cmd_valid[group]),
            .cmd_op          (partition_cmd_op[2*group +: 2]),
            .cmd_slot        (partition_cmd_slot[3*group +: 3]),
            .cmd_data        (partition_cmd_data[64*group +: 64])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// Partial buffers
// ----------------------------------------------------------------------------
wire [3:0]   beat_valid;
wire [255:0] beat_data;
wire         beat_read;

generate
    for (group = 0; group < 4; group = group + 1) begin : partial_buffers
        asu_skid_buffer u_skid_buffer (
            .clk         (clk),
            .reset_n     (reset_n),
            .scan_en     (scan_en),
            .write_valid (pt_valid_q[group]),
            .write_data  (pt_data_q[64*group +: 64]),
            .read        (beat_read),
            .read_valid  (beat_valid[group]),
            .read_data   (beat_data[64*group +: 64]),
            .pt_ready    (partition_pt_ready[group])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// Merge
// ----------------------------------------------------------------------------
wire        row_available;
wire        row_reserve;
wire        element_valid;
wire [2:0]  element_position;
wire [15:0] element_data;
wire        row_done;
wire        row_last;

asu_merge u_merge (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (merge_start),
    .hd               (request_hd),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_read        (beat_read),
    .row_available    (row_available),
    .row_reserve      (row_reserve),
    .element_valid    (element_valid),
    .element_position (element_position),
    .element_data     (element_data),
    .row_done         (row_done),
    .row_last         (row_last)
);

// ----------------------------------------------------------------------------
// Result rows
// ----------------------------------------------------------------------------
asu_result_output u_result_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .res_ready_pin    (res_ready_pin),
    .res_valid        (res_valid_launch),
    .res_data         (res_data_launch),
    .res_id           (res_id_launch),
    .res_last         (res_last_launch),
    .res_error        (res_error_launch),
    .request_id       (request_id),
    .request_error    (request_error),
    .row_reserve      (row_reserve),
    .row_available    (row_available),
    .element_valid    (element_valid),
    .element_position (element_position),
    .element_data     (element_data),
    .row_done         (row_done),
    .row_last         (row_last),
    .release_valid    (release_valid)
);

// ----------------------------------------------------------------------------
// Error reports
// ----------------------------------------------------------------------------
asu_error_merge u_error_merge (
    .clk          (clk),
    .reset_n      (reset_n),
    .report_valid (report_valid_q),
    .report_code  (report_code_q),
    .report_slot  (report_slot_q),
    .open_valid   (open_valid_q),
    .open_slot    (open_slot_q),
    .err_valid    (err_valid_launch),
    .err_code     (err_code_launch),
    .err_slot     (err_slot_launch)
);

// ----------------------------------------------------------------------------
// Partition scan chain ports
// ----------------------------------------------------------------------------
asu_scan_pins u_scan_pins (
    .clk                (clk),
    .scan_in            (scan_in[39:8]),
    .partition_scan_in  (partition_scan_in),
    .partition_scan_out (partition_scan_out),
    .scan_out           (scan_out[39:8])
);

endmodule
