// ============================================================================
// spine_tb.sv : asu_spine testbench with four partition models
// ============================================================================
`timescale 1ns/1ps

module spine_tb;

// ----------------------------------------------------------------------------
// Record layout, as written by gen_spine_vectors.py
// ----------------------------------------------------------------------------
localparam int RECORD_WORDS  = 320;
localparam int QUERY_BASE    = 1;
localparam int CONTROL_WORD  = 17;
localparam int DONE_BASE     = 18;
localparam int PARTIAL_BASE  = 22;
localparam int PARTIAL_BEATS = 65;
localparam int ROW_BASE      = 282;
localparam int ERROR_WORD    = 314;
localparam int MAX_RECORDS   = 64;
localparam int MAX_PACKETS   = 2048;

logic [63:0] records [0:MAX_RECORDS*RECORD_WORDS-1];
logic [31:0] record_total [0:0];
int          record_count;

// ----------------------------------------------------------------------------
// Run settings
// ----------------------------------------------------------------------------
string vectors;
int    seed;
int    ready_percent;
int    valid_percent;
int    gap_percent;
int    reset_count;
int    cycle_limit;
bit    framing;
bit    expect_full;
bit    inject_errors;
bit    expect_stall;
bit    full_rate;
bit    boundary;
int    min_queue_peak;
int    ready_period;
int    reset_cycles;
bit    trace;

// ----------------------------------------------------------------------------
// Clock and design
// ----------------------------------------------------------------------------
logic clk = 1'b0;
always #0.5 clk = ~clk;

logic          rst_n;
logic [3:0]    rd_valid;
logic [31:0]   rd_tag;
logic [1023:0] rd_data;
logic          pkt_valid;
logic          pkt_first;
logic [63:0]   pkt_data;
wire           pkt_ready;
wire           res_valid;
wire  [127:0]  res_data;
wire  [7:0]    res_id;
wire           res_last;
wire           res_error;
logic          res_ready;
wire           err_valid;
wire  [3:0]    err_code;
wire  [2:0]    err_slot;
logic [39:0]   scan_in;
wire  [39:0]   scan_out;

wire  [3:0]    partition_rst_n;
wire  [3:0]    partition_rd_valid;
wire  [31:0]   partition_rd_tag;
wire  [1023:0] partition_rd_data;
wire  [3:0]    partition_cmd_valid;
wire  [7:0]    partition_cmd_op;
wire  [11:0]   partition_cmd_slot;
wire  [255:0]  partition_cmd_data;
logic [3:0]    partition_done_valid;
logic [11:0]   partition_done_slot;
logic [3:0]    partition_done_error;
logic [3:0]    partition_pt_valid;
logic [255:0]  partition_pt_data;
wire  [3:0]    partition_pt_ready;
logic [3:0]    partition_err_valid;
logic [15:0]   partition_err_code;
logic [11:0]   partition_err_slot;
wire  [31:0]   partition_scan_in;
logic [31:0]   partition_scan_out;

asu_spine dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rd0_valid            (rd_valid[0]),
    .rd0_tag              (rd_tag[7:0]),
    .rd0_data             (rd_data[255:0]),
    .rd1_valid            (rd_valid[1]),
    .rd1_tag              (rd_tag[15:8]),
    .rd1_data             (rd_data[511:256]),
    .rd2_valid            (rd_valid[2]),
    .rd2_tag              (rd_tag[23:16]),
    .rd2_data             (rd_data[767:512]),
    .rd3_valid            (rd_valid[3]),
    .rd3_tag              (rd_tag[31:24]),
    .rd3_data             (rd_data[1023:768]),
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

// ----------------------------------------------------------------------------
// Failure count
// ----------------------------------------------------------------------------
int failures = 0;

task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
        $display("FAIL at edge %0d: %s", now, message);
endtask

// ----------------------------------------------------------------------------
// Record fields
// ----------------------------------------------------------------------------
function automatic logic [63:0] word(input int record, input int offset);
    return records[record*RECORD_WORDS + offset];
endfunction

function automatic int hd_of(input int record);
    logic [63:0] header;
    header = word(record, 0);
    return header[12] ? 128 : 64;
endfunction

function automatic int slot_of(input int record);
    logic [63:0] header;
    header = word(record, 0);
    return int'(header[10:8]);
endfunction

function automatic logic [7:0] id_of(input int record);
    logic [63:0] header;
    header = word(record, 0);
    return header[7:0];
endfunction

function automatic logic bit_of(input int record, input int offset, input int position);
    logic [63:0] value;
    value = word(record, offset);
    return value[position];
endfunction

// setup command fields of doc/interface.rst section 8
function automatic logic [63:0] setup_of(input int record, input int group);
    logic [63:0] header;
    logic [15:0] scale;
    int          rows;
    header = word(record, 0);
    scale  = header[63:48];
    if (scale[14:7] == 8'hFF)
        scale = {scale[15], 15'h7F7F};
    rows = (int'(header[37:32]) + 4 - group) / 4;
    return {16'd0, scale, 9'd0, header[11], header[12], rows[4:0], header[31:16]};
endfunction

// ----------------------------------------------------------------------------
// Packet list
// ----------------------------------------------------------------------------
logic        packet_first  [0:MAX_PACKETS-1];
logic [63:0] packet_data   [0:MAX_PACKETS-1];
int          packet_record [0:MAX_PACKETS-1];
int          packet_number [0:MAX_PACKETS-1];
int          packet_total;
int          reset_after_packet;

task automatic add_packet(input logic first, input logic [63:0] data, input int record, input int number);
    packet_first[packet_total]  = first;
    packet_data[packet_total]   = data;
    packet_record[packet_total] = record;
    packet_number[packet_total] = number;
    packet_total                = packet_total + 1;
endtask

task automatic build_packets();
    int junk;
    packet_total       = 0;
    reset_after_packet = -1;
    for (int record = 0; record < record_count; record++) begin
        if (framing && (record % 3 == 0)) begin
            for (junk = 0; junk < 3; junk++) begin
                add_packet(1'b0, {$urandom, $urandom}, -1, -1);
            end
        end
        add_packet(1'b1, word(record, 0), record, 0);
        for (int query = 0; query < hd_of(record) / 8; query++) begin
            add_packet(1'b0, word(record, QUERY_BASE + query), record, query + 1);
        end
        if (framing && (reset_after_packet < 0) && (record >= 2) && (hd_of(record) == 128))
            reset_after_packet = packet_total - hd_of(record) / 8 + 5;
    end
endtask

// ----------------------------------------------------------------------------
// Bench state
// ----------------------------------------------------------------------------
longint now = 0;

// reset
int     reset_remaining;
longint reset_low_edge;
longint reset_high_edge;
bit     reset_sampled_low;
bit     in_reset_window;
longint next_reset_edge;
int     resets_done;

// packets
int     packet_next;
int     waiting_headers;
longint wait_check_edge   [0:MAX_PACKETS-1];
int     wait_check_slot   [0:MAX_PACKETS-1];
int     wait_check_record [0:MAX_PACKETS-1];
int     wait_check_state  [0:MAX_PACKETS-1];   // 0 undecided, 1 must be low, 2 must be high
int     wait_check_total;
int     held_checked;
int     free_counted;
int     free_checked;
longint boundary_edge;
int     boundary_slot;

// commands expected at each partition
typedef struct {
    logic [1:0]  op;
    logic [2:0]  slot;
    logic [63:0] data;
    longint      transfer_edge;
    bit          exempt;
    bit          waited;
    int          record;
} command_t;

command_t expected_commands [4][$];

// slots and results
int     slot_owner   [8];
int     slot_pending [8][$];
bit     record_dropped  [MAX_RECORDS];
bit     record_returned [MAX_RECORDS];
bit     record_opened   [MAX_RECORDS];
int     done_mask    [8];
int     expected_order [$];
int     row_index;
int     draining;
int     rows_seen;
longint longest_processing;

// read data and ready history, by cycle modulo 8
logic [3:0]    history_valid [8];
logic [31:0]   history_tag   [8];
logic [1023:0] history_data  [8];
logic          history_reset [8];
logic          history_ready [8];

// values sampled at each edge, by the cycle that ends there modulo 8
logic          seen_rst_n      [8];
logic          seen_pkt_valid  [8];
logic          seen_pkt_first  [8];
logic [63:0]   seen_pkt_data   [8];
logic          seen_res_ready  [8];
logic          seen_pkt_ready  [8];
logic [39:0]   seen_scan_in    [8];
logic [31:0]   seen_scan_out   [8];
logic          seen_ready_launch [8];
logic [138:0]  seen_res_launch [8];
logic [7:0]    seen_err_launch [8];

// partition models
bit          model_reset  [4];
bit          model_cmd_valid [4];
logic [1:0]  model_cmd_op   [4];
logic [2:0]  model_cmd_slot [4];
logic [63:0] model_cmd_data [4];
bit          model_pt_ready [4];
int          model_record [4][8];
bit          model_open   [4][8];
int          model_queries [4][8];
bit          model_done_pending [4][8];
longint      model_done_due [4][8];
bit          model_done_sent [4][8];
bit          model_stream  [4];
int          model_stream_record [4];
int          model_stream_beat [4];
longint      model_last_launch [4];

// error reports expected on err, in order
logic [6:0]  expected_reports [$];
longint      expected_report_edge [$];
int          buffer_peak;
int          queue_peak;

// pkt_ready at full rate, from the first transfer to the last
longint      first_transfer_edge;
longint      last_transfer_edge;
int          ready_low_cycles;

// ----------------------------------------------------------------------------
// Reset of the bench's view
// ----------------------------------------------------------------------------
task automatic drop_everything();
    for (int group = 0; group < 4; group++) begin
        expected_commands[group].delete();
    end
    for (int slot = 0; slot < 8; slot++) begin
        if (slot_owner[slot] >= 0)
            record_dropped[slot_owner[slot]] = 1'b1;
        for (int index = 0; index < slot_pending[slot].size(); index++) begin
            record_dropped[slot_pending[slot][index]] = 1'b1;
        end
        slot_owner[slot] = -1;
        slot_pending[slot].delete();
        done_mask[slot] = 0;
    end
    expected_order.delete();
    row_index       = 0;
    draining        = -1;
    waiting_headers = 0;
    wait_check_total = 0;
endtask

// ----------------------------------------------------------------------------
// Start
// ----------------------------------------------------------------------------
initial begin
    if (!$value$plusargs("vectors=%s", vectors))
        vectors = "build/spine/vectors/merge";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("ready_percent=%d", ready_percent))
        ready_percent = 100;
    if (!$value$plusargs("valid_percent=%d", valid_percent))
        valid_percent = 100;
    if (!$value$plusargs("gap_percent=%d", gap_percent))
        gap_percent = 0;
    if (!$value$plusargs("resets=%d", reset_count))
        reset_count = 0;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
        cycle_limit = 100000;
    framing       = $test$plusargs("framing");
    expect_full   = $test$plusargs("expect_full");
    inject_errors = $test$plusargs("errors");
    expect_stall  = $test$plusargs("expect_stall");
    full_rate     = $test$plusargs("full_rate");
    boundary      = $test$plusargs("boundary");
    if (!$value$plusargs("min_queue_peak=%d", min_queue_peak))
        min_queue_peak = 0;
    if (!$value$plusargs("ready_period=%d", ready_period))
        ready_period = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
        reset_cycles = 0;
    trace         = $test$plusargs("trace");
    void'($urandom(seed));

    $readmemh({vectors, ".hex"}, records);
    $readmemh({vectors, "_count.hex"}, record_total);
    record_count = int'(record_total[0]);
    if ((record_count <= 0) || (record_count > MAX_RECORDS)) begin
        $display("BENCH FAIL: no records in %s", vectors);
        $finish;
    end
    build_packets();

    for (int slot = 0; slot < 8; slot++) begin
        slot_owner[slot] = -1;
    end
    drop_everything();
    for (int record = 0; record < MAX_RECORDS; record++) begin
        record_dropped[record]  = 1'b0;
        record_returned[record] = 1'b0;
        record_opened[record]   = 1'b0;
    end
    packet_next     = 0;
    rows_seen       = 0;
    longest_processing = 0;
    resets_done     = 0;
    buffer_peak     = 0;
    queue_peak      = 0;
    held_checked    = 0;
    free_counted    = 0;
    free_checked    = 0;
    boundary_edge   = -1;
    boundary_slot   = -1;
    first_transfer_edge = -1;
    ready_low_cycles    = 0;
    next_reset_edge = (reset_count > 0) ? 400 + ($urandom % 1500) : -1;

    // rst_n is low from time 0, so the first reset is one cycle longer than
    // reset_remaining
    rst_n                = 1'b0;
    reset_remaining      = (reset_cycles > 0) ? reset_cycles - 1 : 6;
    reset_sampled_low    = 1'b0;
    in_reset_window      = 1'b1;
    reset_low_edge       = -1;
    reset_high_edge      = -1;
    pkt_valid            = 1'b0;
    pkt_first            = 1'b0;
    pkt_data             = 64'd0;
    res_ready            = 1'b0;
    rd_valid             = 4'd0;
    rd_tag               = 32'd0;
    rd_data              = '0;
    partition_done_valid = 4'd0;
    partition_done_slot  = 12'd0;
    partition_done_error = 4'd0;
    partition_pt_valid   = 4'd0;
    partition_pt_data    = '0;
    partition_err_valid  = 4'd0;
    partition_err_code   = 16'd0;
    partition_err_slot   = 12'd0;
    scan_in              = 40'd0;
    partition_scan_out   = 32'd0;
    for (int group = 0; group < 4; group++) begin
        model_reset[group]     = 1'b0;
        model_stream[group]    = 1'b0;
        model_cmd_valid[group] = 1'b0;
        model_pt_ready[group]  = 1'b0;
        for (int slot = 0; slot < 8; slot++) begin
            model_open[group][slot]         = 1'b0;
            model_done_pending[group][slot] = 1'b0;
            model_done_sent[group][slot]    = 1'b0;
        end
    end
    for (int cycle = 0; cycle < 8; cycle++) begin
        history_valid[cycle] = 4'd0;
        history_reset[cycle] = 1'b0;
        history_ready[cycle] = 1'b0;
        history_tag[cycle]   = 32'd0;
        history_data[cycle]  = '0;
    end
end

// ----------------------------------------------------------------------------
// Every edge
// ----------------------------------------------------------------------------
// Everything below samples the values of the cycle that ends at this edge and
// drives the next cycle with nonblocking assignments, as registers would.
int          group;
int          slot;
int          record;
longint      cycle_before;
bit          finished;

always @(posedge clk) begin
    now = now + 1;
    cycle_before = now - 1;

    seen_rst_n[cycle_before % 8]        = rst_n;
    seen_pkt_valid[cycle_before % 8]    = pkt_valid;
    seen_pkt_first[cycle_before % 8]    = pkt_first;
    seen_pkt_data[cycle_before % 8]     = pkt_data;
    seen_res_ready[cycle_before % 8]    = res_ready;
    seen_pkt_ready[cycle_before % 8]    = pkt_ready;
    seen_scan_in[cycle_before % 8]      = scan_in;
    seen_scan_out[cycle_before % 8]     = partition_scan_out;
    seen_ready_launch[cycle_before % 8] = dut.pkt_ready_launch;
    seen_res_launch[cycle_before % 8]   = {dut.res_valid_launch, dut.res_last_launch, dut.res_error_launch,
                                           dut.res_id_launch, dut.res_data_launch};
    seen_err_launch[cycle_before % 8]   = {dut.err_valid_launch, dut.err_code_launch, dut.err_slot_launch};

    // ------------------------------------------------------------------------
    // Reset timing
    // ------------------------------------------------------------------------
    if (!rst_n && !reset_sampled_low) begin
        reset_sampled_low = 1'b1;
        reset_low_edge    = now;
        in_reset_window   = 1'b1;
        if (trace)
            $display("trace %0d: rst_n sampled low", now);
    end
    if (rst_n && reset_sampled_low) begin
        reset_sampled_low = 1'b0;
        reset_high_edge   = now;
        if (trace)
            $display("trace %0d: rst_n sampled high", now);
    end

    // outputs must be low from the cycle after the first low edge
    if (in_reset_window && (reset_low_edge >= 0) && (now > reset_low_edge)) begin
        if (res_valid)
            fail("res_valid high during reset");
        if (err_valid)
            fail("err_valid high during reset");
        if ((reset_high_edge < 0) || (now <= reset_high_edge + 4)) begin
            if (pkt_ready)
                fail("pkt_ready high before four cycles after reset");
        end else if (now == reset_high_edge + 5) begin
            if (!pkt_ready)
                fail("pkt_ready not high exactly four cycles after reset");
            in_reset_window = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read data and reset, two registers deep
    // ------------------------------------------------------------------------
    // Valid, tag and data of every cycle pass the same two stages with no
    // clear, and the partition's reset keeps the pin cycle's rst_n, so its
    // input register drops exactly the beats of cycles with rst_n low.
    if (now > 4) begin
        if (partition_rst_n !== {4{history_reset[(now - 3) % 8]}})
            fail("partition_rst_n is not rst_n two cycles late");
        if (dut.reset_n !== history_reset[(now - 3) % 8])
            fail("spine reset is not rst_n two cycles late");
        if (partition_rd_valid !== history_valid[(now - 3) % 8])
            fail("partition_rd_valid differs from the pins");
        if (partition_rd_tag !== history_tag[(now - 3) % 8])
            fail("partition_rd_tag differs from the pins");
        if (partition_rd_data !== history_data[(now - 3) % 8])
            fail("partition_rd_data differs from the pins");
        if ((partition_rd_valid & partition_rst_n) !== (history_valid[(now - 3) % 8] & {4{history_reset[(now - 3) % 8]}}))
            fail("a partition takes a beat from a cycle with rst_n low");
    end

    // ------------------------------------------------------------------------
    // Notch crossing, pin register then capture register
    // ------------------------------------------------------------------------
    if (now > 5) begin
        if ({dut.u_notch_pins.rst_n_pin, dut.u_notch_pins.pkt_valid_pin, dut.u_notch_pins.pkt_first_pin,
             dut.u_notch_pins.pkt_data_pin, dut.u_notch_pins.res_ready_pin}
            !== {seen_rst_n[(now - 2) % 8], seen_pkt_valid[(now - 2) % 8], seen_pkt_first[(now - 2) % 8],
                 seen_pkt_data[(now - 2) % 8], seen_res_ready[(now - 2) % 8]})
            fail("hub input pin registers are not the ports one cycle late");
        if ({dut.u_packet_parser.pkt_valid_capture, dut.u_packet_parser.pkt_first_capture,
             dut.u_packet_parser.pkt_data_capture, dut.u_result_output.res_ready_q}
            !== {seen_pkt_valid[(now - 3) % 8], seen_pkt_first[(now - 3) % 8],
                 seen_pkt_data[(now - 3) % 8], seen_res_ready[(now - 3) % 8]})
            fail("spine capture registers are not the ports two cycles late");
        if (dut.u_packet_parser.ready_shown !== seen_pkt_ready[(now - 3) % 8])
            fail("the parser's copy of pkt_ready differs from the pkt_ready at the pins");
        if (pkt_ready !== (seen_ready_launch[(now - 2) % 8] & seen_rst_n[(now - 2) % 8]))
            fail("pkt_ready is not its launch register one cycle late");
        if ({res_valid, res_last, res_error, res_id, res_data}
            !== (seen_res_launch[(now - 2) % 8] & {seen_rst_n[(now - 2) % 8], {138{1'b1}}}))
            fail("res is not its launch registers one cycle late");
        if ({err_valid, err_code, err_slot} !== (seen_err_launch[(now - 2) % 8] & {seen_rst_n[(now - 2) % 8], {7{1'b1}}}))
            fail("err is not its launch registers one cycle late");
    end

    // ------------------------------------------------------------------------
    // Partition scan chain port registers
    // ------------------------------------------------------------------------
    if (now > 3) begin
        if (partition_scan_in !== seen_scan_in[(now - 2) % 8][39:8])
            fail("partition scan_in is not scan_in[39:8] one cycle late");
        if (scan_out[39:8] !== seen_scan_out[(now - 2) % 8])
            fail("scan_out[39:8] is not the partition scan_out one cycle late");
        if (scan_out[7:0] !== 8'd0)
            fail("scan_out[7:0] driven in the RTL");
    end

    // ------------------------------------------------------------------------
    // pkt_ready at full rate and queue depth
    // ------------------------------------------------------------------------
    if (pkt_valid && pkt_ready && (first_transfer_edge < 0) && (packet_next < packet_total))
        first_transfer_edge = now;
    if (pkt_valid && pkt_ready && (packet_next < packet_total))
        last_transfer_edge = now;
    if (full_rate && (first_transfer_edge >= 0) && (packet_next < packet_total) && !pkt_ready)
        ready_low_cycles = ready_low_cycles + 1;
    if (!in_reset_window && (dut.u_packet_parser.queue_count > queue_peak))
        queue_peak = dut.u_packet_parser.queue_count;

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------
    // a packet taken at the edge that samples rst_n low is lost with its request
    if (pkt_valid && pkt_ready && (packet_next < packet_total)) begin
        record = packet_record[packet_next];
        if (!reset_sampled_low && !in_reset_window)
            accept_packet(packet_next);
        else if ((record >= 0) && (packet_number[packet_next] == 0))
            record_dropped[record] = 1'b1;
        if (packet_next == reset_after_packet) begin
            reset_remaining = 4;
        end
        packet_next = packet_next + 1;
    end

    // A header transferred at edge t waits if the slot's last row was not on
    // res by cycle t + 1, which the bench knows before the rows of edge t + 3
    // are collected. pkt_ready must then be low in cycle t + 3. A header that
    // does not wait counts for the processing time when it is alone, and in
    // the boundary run, where the sender holds nothing else back, pkt_ready
    // must stay high in cycle t + 3.
    for (int check = 0; check < wait_check_total; check++) begin
        if (wait_check_edge[check] == now) begin
            if (wait_check_state[check] == 1) begin
                held_checked = held_checked + 1;
                if (pkt_ready)
                    fail("pkt_ready high four cycles after a header for a busy slot");
            end else if (wait_check_state[check] == 2) begin
                free_checked = free_checked + 1;
                if (!pkt_ready)
                    fail("pkt_ready low four cycles after a header for a slot already free");
            end else if (is_pending(wait_check_slot[check], wait_check_record[check])) begin
                wait_check_state[check] = 1;
                wait_check_edge[check]  = now + 1;
            end else if (waiting_headers == 1) begin
                free_counted = free_counted + 1;
                count_processing(wait_check_record[check]);
                if (boundary) begin
                    wait_check_state[check] = 2;
                    wait_check_edge[check]  = now + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partition models
    // ------------------------------------------------------------------------
    model_cycle();

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    // the outputs before the first edge are the registers' start values
    if (res_valid && (now > 1)) begin
        if (!history_ready[(now - 5) % 8])
            fail("res_valid without res_ready four cycles before");
        check_row();
    end

    if (err_valid && (now > 1)) begin
        if (expected_reports.size() == 0) begin
            fail($sformatf("unexpected error report slot %0d code %b", err_slot, err_code));
        end else begin
            if ({err_code, err_slot} !== expected_reports[0])
                fail($sformatf("error report slot %0d code %b, expected slot %0d code %b",
                               err_slot, err_code, expected_reports[0][2:0], expected_reports[0][6:3]));
            if ((expected_report_edge[0] >= 0) && (now != expected_report_edge[0]))
                fail($sformatf("error report on the pins in cycle %0d, expected %0d", now - 1, expected_report_edge[0] - 1));
            void'(expected_reports.pop_front());
            void'(expected_report_edge.pop_front());
        end
    end

    // rows and reports of the cycle before the first low edge still count
    if (now == reset_low_edge)
        drop_everything();

    if (dut.partial_buffers[0].u_skid_buffer.occupied > buffer_peak)
        buffer_peak = dut.partial_buffers[0].u_skid_buffer.occupied;
    if (dut.partial_buffers[3].u_skid_buffer.occupied > buffer_peak)
        buffer_peak = dut.partial_buffers[3].u_skid_buffer.occupied;

    // ------------------------------------------------------------------------
    // Drive the next cycle
    // ------------------------------------------------------------------------
    drive_inputs();

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------
    finished = (packet_next >= packet_total) && (now > 200);
    for (record = 0; record < record_count; record++) begin
        if (!record_dropped[record] && !record_returned[record])
            finished = 1'b0;
    end
    if (expected_reports.size() != 0)
        finished = 1'b0;
    if (finished || (now >= cycle_limit)) begin
        if (!finished)
            fail("watchdog: requests still outstanding");
        for (record = 0; record < record_count; record++) begin
            if (!record_dropped[record] && !record_opened[record])
                fail($sformatf("record %0d never opened", record));
        end
        if (expect_full && (buffer_peak != 4))
            fail($sformatf("partial buffer peak %0d, the test must reach 4", buffer_peak));
        if (expect_stall && (longest_processing < 6))
            fail("no packet met a drain command in its cycle");
        if (full_rate && ((first_transfer_edge < 0) || (ready_low_cycles != 0)))
            fail($sformatf("pkt_ready low in %0d cycles at full packet rate", ready_low_cycles));
        if (queue_peak < min_queue_peak)
            fail($sformatf("packet queue peak %0d, the test must reach %0d", queue_peak, min_queue_peak));
        if (full_rate)
            $display("spine_tb: %0d packets in %0d cycles", packet_total, last_transfer_edge - first_transfer_edge + 1);
        $display("spine_tb: %0d waiting headers checked, %0d freed within three cycles, %0d of them checked",
                 held_checked, free_counted, free_checked);
        $display("spine_tb: %0d rows, %0d resets, buffer peak %0d, queue peak %0d, longest processing %0d, %0d edges",
                 rows_seen, resets_done, buffer_peak, queue_peak, longest_processing, now);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end
end

// ----------------------------------------------------------------------------
// A transferred packet
// ----------------------------------------------------------------------------
task automatic accept_packet(input int index);
    command_t command;
    int       packet_slot;
    int       which;
    which = packet_record[index];
    if (which < 0)
        return;
    if (packet_number[index] == 0) begin
        if (record_dropped[which])
            return;
        packet_slot = slot_of(which);
        command.op            = 2'd0;
        command.slot          = packet_slot[2:0];
        command.transfer_edge = now;
        command.record        = which;
        command.waited        = (slot_owner[packet_slot] >= 0);
        if (slot_owner[packet_slot] >= 0) begin
            slot_pending[packet_slot].push_back(which);
            waiting_headers                   = waiting_headers + 1;
            wait_check_edge[wait_check_total]   = now + 3;
            wait_check_slot[wait_check_total]   = packet_slot;
            wait_check_record[wait_check_total] = which;
            wait_check_state[wait_check_total]  = 0;
            wait_check_total                    = wait_check_total + 1;
        end else begin
            slot_owner[packet_slot] = which;
        end
        command.exempt = (waiting_headers != 0);
        for (int target = 0; target < 4; target++) begin
            command.data = setup_of(which, target);
            expected_commands[target].push_back(command);
        end
    end else begin
        // queries of a request cut by a reset are discarded by the parser
        if (record_dropped[which])
            return;
        command.op            = 2'd1;
        command.slot          = slot_of(which);
        command.waited        = 1'b0;
        command.data          = word(which, QUERY_BASE + packet_number[index] - 1);
        command.transfer_edge = now;
        command.exempt        = (waiting_headers != 0);
        command.record        = which;
        for (int target = 0; target < 4; target++) begin
            expected_commands[target].push_back(command);
        end
    end
endtask

// ----------------------------------------------------------------------------
// Waiting headers
// ----------------------------------------------------------------------------
function automatic bit held_back(input int index);
    int which;
    which = packet_record[index];
    if (!packet_first[index] || (which < 0))
        return 1'b0;
    if (slot_owner[slot_of(which)] < 0)
        return 1'b0;
    return !((now == boundary_edge) && (slot_of(which) == boundary_slot));
endfunction

function automatic bit is_pending(input int pending_slot, input int which);
    for (int index = 0; index < slot_pending[pending_slot].size(); index++) begin
        if (slot_pending[pending_slot][index] == which)
            return 1'b1;
    end
    return 1'b0;
endfunction

task automatic count_processing(input int which);
    for (int target = 0; target < 4; target++) begin
        for (int index = 0; index < expected_commands[target].size(); index++) begin
            if ((expected_commands[target][index].record == which) && (expected_commands[target][index].op == 2'd0))
                expected_commands[target][index].exempt = 1'b0;
        end
    end
endtask

// ----------------------------------------------------------------------------
// Partition models
// ----------------------------------------------------------------------------
task automatic model_cycle();
    logic [3:0]   next_done_valid;
    logic [11:0]  next_done_slot;
    logic [3:0]   next_done_error;
    logic [3:0]   next_pt_valid;
    logic [255:0] next_pt_data;
    int           beats;
    int           chosen;
    command_t     expected;
    next_done_valid = 4'd0;
    next_done_slot  = 12'd0;
    next_done_error = 4'd0;
    next_pt_valid   = 4'd0;
    next_pt_data    = '0;

    for (int target = 0; target < 4; target++) begin
        // commands registered at the previous edge
        if (model_reset[target] && model_cmd_valid[target])
            model_command(target);

        if (!model_reset[target]) begin
            model_stream[target] = 1'b0;
            for (int index = 0; index < 8; index++) begin
                model_open[target][index]         = 1'b0;
                model_done_pending[target][index] = 1'b0;
                model_done_sent[target][index]    = 1'b0;
            end
        end else begin
            // one done a cycle, lowest slot first
            chosen = -1;
            for (int index = 7; index >= 0; index--) begin
                if (model_done_pending[target][index] && (model_done_due[target][index] <= now))
                    chosen = index;
            end
            if (chosen >= 0) begin
                model_done_pending[target][chosen] = 1'b0;
                model_done_sent[target][chosen]    = 1'b1;
                next_done_valid[target]            = 1'b1;
                next_done_slot[3*target +: 3]      = chosen[2:0];
                next_done_error[target]            = bit_of(model_record[target][chosen], CONTROL_WORD, target);
                done_mask[chosen]                  = done_mask[chosen] | (1 << target);
            end

            // a beat launches only under the permission registered one cycle before
            if (model_stream[target] && model_pt_ready[target] && (now - model_last_launch[target] >= 2)
                && (($urandom % 100) >= gap_percent)) begin
                beats                   = 1 + hd_of(model_stream_record[target]) / 2;
                next_pt_valid[target]   = 1'b1;
                next_pt_data[64*target +: 64] = word(model_stream_record[target], PARTIAL_BASE + PARTIAL_BEATS * target + model_stream_beat[target]);
                model_last_launch[target] = now;
                model_stream_beat[target] = model_stream_beat[target] + 1;
                if (model_stream_beat[target] == beats)
                    model_stream[target] = 1'b0;
            end
        end
    end

    // requests whose last done goes out in this cycle, lower slot first
    for (int index = 0; index < 8; index++) begin
        if ((done_mask[index] == 15) && (slot_owner[index] >= 0)) begin
            expected_order.push_back(slot_owner[index]);
            done_mask[index] = 16;
            if (trace)
                $display("trace %0d: slot %0d record %0d finished", now, index, slot_owner[index]);
        end
    end

    partition_done_valid <= next_done_valid;
    partition_done_slot  <= next_done_slot;
    partition_done_error <= next_done_error;
    partition_pt_valid   <= next_pt_valid;
    partition_pt_data    <= next_pt_data;

    // partition input registers
    for (int target = 0; target < 4; target++) begin
        model_reset[target]     = partition_rst_n[target];
        model_cmd_valid[target] = partition_cmd_valid[target];
        model_cmd_op[target]    = partition_cmd_op[2*target +: 2];
        model_cmd_slot[target]  = partition_cmd_slot[3*target +: 3];
        model_cmd_data[target]  = partition_cmd_data[64*target +: 64];
        model_pt_ready[target]  = partition_pt_ready[target];
        if (partition_cmd_valid[target] && !in_reset_window)
            check_command(target);
    end
endtask

// ----------------------------------------------------------------------------
// Command checks at the partition input register
// ----------------------------------------------------------------------------
task automatic check_command(input int target);
    command_t expected;
    int       owner;
    logic [1:0]  op;
    logic [2:0]  command_slot;
    logic [63:0] data;
    op           = partition_cmd_op[2*target +: 2];
    command_slot = partition_cmd_slot[3*target +: 3];
    data         = partition_cmd_data[64*target +: 64];

    if (op == 2'd2) begin
        if (data !== 64'd0)
            fail($sformatf("partition %0d: drain command data %h", target, data));
        owner = slot_owner[command_slot];
        if (owner < 0) begin
            fail($sformatf("drain of slot %0d with no open request", command_slot));
        end else begin
            if (done_mask[command_slot] < 15)
                fail($sformatf("drain of slot %0d before all four done", command_slot));
            if ((expected_order.size() == 0) || (expected_order[0] != owner))
                fail($sformatf("drain of slot %0d out of completion order", command_slot));
            if ((target == 0) && (draining >= 0))
                fail("drain while another request drains");
            if (target == 0)
                draining = owner;
            if (trace && (target == 0))
                $display("trace %0d: drain slot %0d record %0d", now, command_slot, owner);
        end
        return;
    end

    if (expected_commands[target].size() == 0) begin
        fail($sformatf("partition %0d: unexpected command op %0d slot %0d", target, op, command_slot));
        return;
    end
    expected = expected_commands[target].pop_front();
    if ((op !== expected.op) || (command_slot !== expected.slot) || (data !== expected.data))
        fail($sformatf("partition %0d: command op %0d slot %0d data %h, expected op %0d slot %0d data %h",
                       target, op, command_slot, data, expected.op, expected.slot, expected.data));
    if (!expected.exempt && (now - expected.transfer_edge > 11))
        fail($sformatf("partition %0d: packet processed %0d cycles after its transfer", target, now - expected.transfer_edge));
    if (!expected.exempt && (now - expected.transfer_edge > longest_processing))
        longest_processing = now - expected.transfer_edge;
    if ((op == 2'd0) && (target == 0)) begin
        if (slot_owner[command_slot] != expected.record)
            fail($sformatf("setup of slot %0d while it is still busy", command_slot));
        record_opened[expected.record] = 1'b1;
        if (expected.waited)
            waiting_headers = waiting_headers - 1;
    end
endtask

// ----------------------------------------------------------------------------
// Command effect in a partition model
// ----------------------------------------------------------------------------
task automatic model_command(input int target);
    int          which;
    int          index;
    logic [63:0] done_word;
    index = int'(model_cmd_slot[target]);
    case (model_cmd_op[target])
        2'd0: begin
            model_record[target][index]       = int'(model_cmd_data[target][15:0]);
            model_open[target][index]         = 1'b1;
            model_queries[target][index]      = 0;
            model_done_pending[target][index] = 1'b0;
            model_done_sent[target][index]    = 1'b0;
            if (target == 0)
                done_mask[index] = 0;
        end
        2'd1: begin
            which = model_record[target][index];
            model_queries[target][index] = model_queries[target][index] + 1;
            if (model_queries[target][index] == hd_of(which) / 8) begin
                done_word = word(which, DONE_BASE + target);
                model_done_pending[target][index] = 1'b1;
                if (done_word[31])
                    model_done_due[target][index] = longint'(done_word[30:0]);
                else
                    model_done_due[target][index] = now + longint'(done_word[30:0]);
            end
        end
        2'd2: begin
            if (model_stream[target])
                fail($sformatf("partition %0d: drain while streaming", target));
            model_stream[target]        = 1'b1;
            model_stream_record[target] = model_record[target][index];
            model_stream_beat[target]   = 0;
        end
        default: begin
            fail($sformatf("partition %0d: command op 3", target));
        end
    endcase
endtask

// ----------------------------------------------------------------------------
// Result rows
// ----------------------------------------------------------------------------
task automatic check_row();
    int          which;
    int          rows;
    int          owner_slot;
    logic [127:0] expected_row;
    logic         expected_error;
    rows_seen = rows_seen + 1;
    if (trace)
        $display("trace %0d: row id %h last %b", now, res_id, res_last);
    if (expected_order.size() == 0) begin
        fail("result row with no finished request");
        return;
    end
    which          = expected_order[0];
    rows           = hd_of(which) / 8;
    expected_row   = {word(which, ROW_BASE + 2 * row_index + 1), word(which, ROW_BASE + 2 * row_index)};
    expected_error = bit_of(which, ERROR_WORD, 0);
    if (res_data !== expected_row)
        fail($sformatf("record %0d row %0d: data %h, expected %h", which, row_index, res_data, expected_row));
    if (res_id !== id_of(which))
        fail($sformatf("record %0d row %0d: id %h", which, row_index, res_id));
    if (res_error !== expected_error)
        fail($sformatf("record %0d row %0d: error %b", which, row_index, res_error));
    if (res_last !== (row_index == rows - 1))
        fail($sformatf("record %0d row %0d: last %b", which, row_index, res_last));
    if (draining != which)
        fail($sformatf("record %0d row %0d before its drain", which, row_index));
    row_index = row_index + 1;
    if (row_index == rows) begin
        row_index = 0;
        void'(expected_order.pop_front());
        record_returned[which] = 1'b1;
        draining   = -1;
        owner_slot = slot_of(which);
        done_mask[owner_slot] = 0;
        if (slot_pending[owner_slot].size() != 0)
            slot_owner[owner_slot] = slot_pending[owner_slot].pop_front();
        else
            slot_owner[owner_slot] = -1;
    end
endtask

// ----------------------------------------------------------------------------
// Inputs for the next cycle
// ----------------------------------------------------------------------------
task automatic drive_inputs();
    logic [3:0]    next_valid;
    logic [31:0]   next_tag;
    logic [1023:0] next_data;
    logic          next_ready;
    logic          next_reset;

    // reset requests
    if ((next_reset_edge >= 0) && (now == next_reset_edge) && (resets_done < reset_count)) begin
        reset_remaining = (reset_cycles > 0) ? reset_cycles : 4 + ($urandom % 4);
        next_reset_edge = now + 300 + ($urandom % 1500);
    end
    if (reset_remaining > 0) begin
        next_reset      = 1'b0;
        reset_remaining = reset_remaining - 1;
        if (reset_remaining == 0)
            resets_done = resets_done + ((now > 20) ? 1 : 0);
    end else begin
        next_reset = 1'b1;
    end
    rst_n <= next_reset;

    // In the boundary run the pulse that pops a request's last row puts that
    // row on res 4 cycles later, and a header for its slot is held back to
    // one of the 4 cycles up to then.
    if (boundary && (ready_period > 0) && ((now % ready_period) == 0) && (draining >= 0)
        && (row_index == hd_of(draining) / 8 - 1) && (dut.u_result_output.rows_complete != 0)) begin
        boundary_edge = now + 3 - ($urandom % 4);
        boundary_slot = slot_of(draining);
    end

    // packets, held until transferred
    if (packet_next < packet_total) begin
        if (!pkt_valid || (pkt_valid && pkt_ready) || (($urandom % 100) < 2)) begin
            if (!(pkt_valid && !pkt_ready) && boundary && held_back(packet_next)) begin
                pkt_valid <= 1'b0;
            end else if (($urandom % 100) < valid_percent) begin
                pkt_valid <= 1'b1;
                pkt_first <= packet_first[packet_next];
                pkt_data  <= packet_data[packet_next];
            end else begin
                pkt_valid <= 1'b0;
            end
        end
    end else begin
        pkt_valid <= 1'b0;
    end

    // read beats, random
    for (int lane = 0; lane < 4; lane++) begin
        next_valid[lane]          = $urandom % 2;
        next_tag[8*lane +: 8]     = $urandom;
        for (int part = 0; part < 8; part++) begin
            next_data[256*lane + 32*part +: 32] = $urandom;
        end
    end
    rd_valid <= next_valid;
    rd_tag   <= next_tag;
    rd_data  <= next_data;

    // scan chain ports, random in every cycle
    scan_in            <= 40'({$urandom, $urandom});
    partition_scan_out <= $urandom;

    if (ready_period > 0)
        next_ready = ((now % ready_period) == 0);
    else
        next_ready = (($urandom % 100) < ready_percent);
    res_ready <= next_ready;

    history_valid[now % 8] = next_valid;
    history_tag[now % 8]   = next_tag;
    history_data[now % 8]  = next_data;
    history_reset[now % 8] = next_reset;
    history_ready[now % 8] = next_ready;

    drive_errors();
endtask

// ----------------------------------------------------------------------------
// Error reports from the partition models
// ----------------------------------------------------------------------------
// Slots 4 to 7 are never opened in the error run, so every report is filtered
// only by the ones before it. The first report of a cycle is due on err 6
// cycles after the partition's output register holds it, the next one a
// cycle later.
task automatic drive_errors();
    logic [3:0]  valid;
    logic [15:0] code;
    logic [11:0] report_slot;
    valid       = 4'd0;
    code        = 16'd0;
    report_slot = 12'd0;
    if (inject_errors) begin
        case (now)
            300: begin
                valid       = 4'b1111;
                code        = {4'b0001, 4'b0001, 4'b0010, 4'b0001};
                report_slot = {3'd5, 3'd6, 3'd5, 3'd5};
                expected_reports.push_back({4'b0011, 3'd5});
                expected_reports.push_back({4'b0001, 3'd6});
                expected_report_edge.push_back(now + 7);
                expected_report_edge.push_back(now + 8);
            end
            400: begin
                valid       = 4'b0010;
                code        = {4'd0, 4'd0, 4'b0101, 4'd0};
                report_slot = {3'd0, 3'd0, 3'd5, 3'd0};
                expected_reports.push_back({4'b0100, 3'd5});
                expected_report_edge.push_back(now + 7);
            end
            500: begin
                valid       = 4'b1001;
                code        = {4'b1000, 4'd0, 4'd0, 4'b0001};
                report_slot = {3'd4, 3'd0, 3'd0, 3'd6};
                expected_reports.push_back({4'b1000, 3'd4});
                expected_report_edge.push_back(now + 7);
            end
            default: begin
            end
        endcase
    end
    partition_err_valid <= valid;
    partition_err_code  <= code;
    partition_err_slot  <= report_slot;
endtask

endmodule
