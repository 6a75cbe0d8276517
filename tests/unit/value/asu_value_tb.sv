// ============================================================================
// asu_value_tb.sv : value unit and accumulator memory bench
// ============================================================================
`timescale 1ns/1ps
`include "asu_defines.vh"

module asu_value_tb;

localparam LANES      = `ASU_VALUE_LANES;
localparam SPACING    = 32 / LANES;
localparam MAX_BEATS  = 8192;
localparam MAX_DRAINS = 64;
localparam WATCHDOG   = 400000;
localparam NONE       = 8'hFF;

// ----------------------------------------------------------------------------
// Case files
// ----------------------------------------------------------------------------
reg [283:0] beat_file     [0:MAX_BEATS-1];
reg [47:0]  weight_file   [0:MAX_BEATS-1];
reg [75:0]  drain_file    [0:MAX_DRAINS-1];
reg [63:0]  expected_file [0:MAX_BEATS-1];
reg [31:0]  count_file    [0:5];

string  case_name;
integer beat_count;
integer weight_count;
integer drain_count;
integer expected_count;
integer permit_mode;
integer random_seed;

initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
        $display("BENCH FAIL: no +case=FOLDER");
        $finish;
    end
    $readmemh({case_name, "/counts.hex"}, count_file);
    beat_count     = count_file[0];
    weight_count   = count_file[1];
    drain_count    = count_file[2];
    expected_count = count_file[3];
    permit_mode    = count_file[4];
    $readmemh({case_name, "/beats.hex"}, beat_file, 0, beat_count - 1);
    $readmemh({case_name, "/weights.hex"}, weight_file, 0, weight_count - 1);
    $readmemh({case_name, "/drains.hex"}, drain_file, 0, drain_count - 1);
    $readmemh({case_name, "/expected.hex"}, expected_file, 0, expected_count - 1);
    random_seed    = count_file[5];
    void'($urandom(random_seed));
end

// ----------------------------------------------------------------------------
// Clock and reset
// ----------------------------------------------------------------------------
reg     clk = 1'b0;
reg     rst_n = 1'b0;
integer cycle = 0;

always #0.5 clk = ~clk;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 5) begin
        rst_n <= 1'b1;
    end
end

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------
wire         beat_valid;
wire         beat_ready;
wire [255:0] beat_data;
wire [2:0]   beat_slot;
wire [3:0]   beat_row;
wire [1:0]   beat_index;
wire         beat_hd128;
wire         beat_first_block;
wire         beat_last;
reg          weight_valid;
reg  [4:0]   weight_index;
reg  [31:0]  weight_data;
wire         weight_free;
wire [2:0]   partial_slot;
reg  [31:0]  partial_m;
reg  [31:0]  partial_l;
wire         value_done_valid;
wire [2:0]   value_done_slot;
reg          drain_valid;
reg  [2:0]   drain_slot;
reg          drain_hd128;
wire         drain_busy;
reg          pt_permit;
wire         pt_launch;
wire [63:0]  pt_beat;
wire [3:0]   read_enable;
wire [27:0]  read_addr;
wire [255:0] read_data;
wire [3:0]   write_enable;
wire [27:0]  write_addr;
wire [255:0] write_data;
wire [255:0] write_mask;

asu_value #(
    .VALUE_LANES      (LANES)
) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_row         (beat_row),
    .beat_index       (beat_index),
    .beat_hd128       (beat_hd128),
    .beat_first_block (beat_first_block),
    .beat_last        (beat_last),
    .weight_valid     (weight_valid),
    .weight_index     (weight_index),
    .weight_data      (weight_data),
    .weight_free      (weight_free),
    .partial_slot     (partial_slot),
    .partial_m        (partial_m),
    .partial_l        (partial_l),
    .value_done_valid (value_done_valid),
    .value_done_slot  (value_done_slot),
    .drain_valid      (drain_valid),
    .drain_slot       (drain_slot),
    .drain_hd128      (drain_hd128),
    .drain_busy       (drain_busy),
    .pt_permit        (pt_permit),
    .pt_launch        (pt_launch),
    .pt_beat          (pt_beat),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_mask       (write_mask)
);

asu_accum_ram u_accum_ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
);

// ----------------------------------------------------------------------------
// Failure count
// ----------------------------------------------------------------------------
integer checks = 0;
integer failures = 0;

task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 12) begin
        $display("cycle %0d: %s", cycle, message);
    end
endtask

// ----------------------------------------------------------------------------
// Drain progress
// ----------------------------------------------------------------------------
integer drains_issued = 0;
integer drains_ended = 0;
integer expected_next = 0;

// ----------------------------------------------------------------------------
// Beat buffer
// ----------------------------------------------------------------------------
// A beat is presented a given number of cycles after the previous one is
// taken. The first beat of a request that reuses a slot waits until the
// earlier request of that slot has been drained.
integer beat_next = 0;
integer since_take = 0;
reg     beat_present = 1'b0;

wire [283:0] beat_word   = beat_file[beat_next];
wire [7:0]   beat_gap    = beat_word[275:268];

function automatic bit beat_may_start(input integer index);
    reg [283:0] word;
    word = beat_file[index];
    return (index < beat_count) && (word[283:276] == NONE || drains_ended > word[283:276]);
endfunction

assign beat_valid       = beat_present;
assign beat_data        = beat_word[255:0];
assign beat_slot        = beat_word[258:256];
assign beat_row         = beat_word[262:259];
assign beat_index       = beat_word[264:263];
assign beat_hd128       = beat_word[265];
assign beat_first_block = beat_word[266];
assign beat_last        = beat_word[267];

wire beat_take = beat_present & beat_ready;

always @(posedge clk) begin
    if (rst_n) begin
        if (beat_take) begin
            beat_next    <= beat_next + 1;
            since_take   <= 0;
            beat_present <= beat_may_start(beat_next + 1) && beat_file[beat_next + 1][275:268] == 8'd0;
        end else begin
            since_take <= since_take + 1;
            if (!beat_present && beat_may_start(beat_next) && since_take >= beat_gap) begin
                beat_present <= 1'b1;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Softmax weight writer
// ----------------------------------------------------------------------------
integer weight_next = 0;
integer weight_in_block = 0;
integer weight_wait = 0;
reg     weight_writing = 1'b0;

wire [47:0] weight_word = weight_file[weight_next];

always @(posedge clk) begin
    weight_valid <= 1'b0;
    if (rst_n && weight_next < weight_count) begin
        if (!weight_writing) begin
            if (weight_free) begin
                weight_writing <= 1'b1;
                weight_wait    <= 0;
            end
        end else if (weight_wait >= weight_word[47:40]) begin
            weight_valid    <= 1'b1;
            weight_index    <= weight_word[36:32];
            weight_data     <= weight_word[31:0];
            weight_next     <= weight_next + 1;
            weight_wait     <= 0;
            weight_in_block <= (weight_in_block == 16) ? 0 : weight_in_block + 1;
            if (weight_in_block == 16) begin
                weight_writing <= 1'b0;
            end
        end else begin
            weight_wait <= weight_wait + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// Pull rule
// ----------------------------------------------------------------------------
// A beat must be taken exactly when its row's weight and alpha are stored and
// the lanes have finished the previous beat's VALUE_SPACING steps.
reg  [16:0] stored_model = 17'd0;
integer     lanes_busy = 0;

wire row_last_beat  = beat_hd128 ? (beat_index == 2'd3) : (beat_index == 2'd1);
wire ready_expected = beat_present && stored_model[beat_row] && stored_model[16] && lanes_busy == 0;

always @(posedge clk) begin
    if (rst_n) begin
        checks = checks + 1;
        if ((^{beat_ready, weight_free, value_done_valid, drain_busy, pt_launch, read_enable, write_enable}) === 1'bx) begin
            fail($sformatf("unknown control output %b %b %b %b %b %b %b", beat_ready, weight_free, value_done_valid, drain_busy, pt_launch, read_enable, write_enable));
        end
        if (beat_ready !== ready_expected) begin
            fail($sformatf("beat_ready %b, expected %b (row %0d, weights %h, busy %0d)",
                           beat_ready, ready_expected, beat_row, stored_model, lanes_busy));
        end
        if (weight_free !== (stored_model == 17'd0)) begin
            fail($sformatf("weight_free %b with weights %h", weight_free, stored_model));
        end
        lanes_busy <= beat_take ? SPACING - 1 : (lanes_busy > 0 ? lanes_busy - 1 : 0);
        stored_model <= ((beat_take && beat_row == 4'd15 && row_last_beat) ? 17'd0 : stored_model)
                        | (weight_valid ? (17'd1 << weight_index) : 17'd0);
    end
end

// ----------------------------------------------------------------------------
// Completion
// ----------------------------------------------------------------------------
// value_done must follow the request's last write by one cycle, and no write
// may reach the slot afterwards until a new request takes it.
integer done_seen = 0;
integer last_write [0:7];
reg [7:0] slot_closed = 8'd0;
integer write_slot;
integer macro_index;

initial begin
    for (write_slot = 0; write_slot < 8; write_slot = write_slot + 1) begin
        last_write[write_slot] = -1;
    end
end

always @(posedge clk) begin
    if (rst_n) begin
        for (macro_index = 0; macro_index < 4; macro_index = macro_index + 1) begin
            if (write_enable[macro_index]) begin
                write_slot = write_addr[7*macro_index+4 +: 3];
                last_write[write_slot] = cycle;
                if (slot_closed[write_slot]) begin
                    fail($sformatf("write to slot %0d after its value_done", write_slot));
                end
            end
        end
        if (beat_take) begin
            slot_closed[beat_slot] <= 1'b0;
        end
        if (value_done_valid) begin
            checks = checks + 1;
            if (done_seen >= drain_count) begin
                fail("value_done beyond the last request");
            end else if (value_done_slot != drain_file[done_seen][66:64]) begin
                fail($sformatf("value_done slot %0d, expected %0d", value_done_slot, drain_file[done_seen][66:64]));
            end else if (last_write[value_done_slot] != cycle - 1) begin
                fail($sformatf("value_done for slot %0d, last write at cycle %0d", value_done_slot, last_write[value_done_slot]));
            end
            slot_closed[value_done_slot] <= 1'b1;
            done_seen <= done_seen + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// Drain commands and the softmax partial read
// ----------------------------------------------------------------------------
reg [31:0] slot_m [0:7];
reg [31:0] slot_l [0:7];
integer    drain_wait = 0;
integer    drain_start_cycle = 0;
integer    drain_cycles_max = 0;
integer    drain_cycles_total = 0;

wire [75:0] drain_word = drain_file[drains_issued];

always @(posedge clk) begin
    partial_m <= slot_m[partial_slot];
    partial_l <= slot_l[partial_slot];
end

always @(posedge clk) begin
    drain_valid <= 1'b0;
    if (rst_n && drains_issued < drain_count && drains_issued == drains_ended && done_seen > drains_issued
        && !drain_valid) begin
        if (drain_wait >= drain_word[75:68]) begin
            drain_valid   <= 1'b1;
            drain_slot    <= drain_word[66:64];
            drain_hd128   <= drain_word[67];
            slot_m[drain_word[66:64]] <= drain_word[63:32];
            slot_l[drain_word[66:64]] <= drain_word[31:0];
            drains_issued <= drains_issued + 1;
            drain_wait    <= 0;
            drain_start_cycle <= cycle + 1;
        end else begin
            drain_wait <= drain_wait + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// Partial port
// ----------------------------------------------------------------------------
reg     launch_previous = 1'b0;
integer beats_in_drain = 0;
integer permit_run = 0;

wire [7:0] expected_beats = drain_file[drains_ended][67] ? 8'd65 : 8'd33;

always @(posedge clk) begin
    if (!rst_n) begin
        pt_permit <= 1'b0;
    end else if (permit_mode == 0) begin
        pt_permit <= 1'b1;
    end else if (permit_mode == 1) begin
        pt_permit <= $urandom_range(0, 2) != 0;
    end else if (permit_run == 0) begin
        pt_permit  <= !pt_permit;
        permit_run <= $urandom_range(1, 60);
    end else begin
        permit_run <= permit_run - 1;
    end
end

always @(posedge clk) begin
    launch_previous <= pt_launch;
    if (rst_n && pt_launch) begin
        checks = checks + 1;
        if (!pt_permit) begin
            fail("pt_launch without pt_permit");
        end
        if (launch_previous) begin
            fail("pt_launch in two consecutive cycles");
        end
        if (drains_ended >= drains_issued || expected_next >= expected_count) begin
            fail("pt_launch with no drain in progress");
        end else begin
            if (pt_beat !== expected_file[expected_next]) begin
                fail($sformatf("drain %0d beat %0d: %h, expected %h", drains_ended, beats_in_drain,
                               pt_beat, expected_file[expected_next]));
            end
            expected_next <= expected_next + 1;
            if (beats_in_drain + 1 == expected_beats) begin
                // At two and four lanes a drain keeps one launch every two
                // cycles while the lanes run, after a start-up of at most 10.
                if (LANES != 8 && permit_mode == 0 && cycle - drain_start_cycle + 1 > 2 * expected_beats + 10) begin
                    fail($sformatf("drain %0d took %0d cycles for %0d beats", drains_ended,
                                   cycle - drain_start_cycle + 1, expected_beats));
                end
                beats_in_drain     <= 0;
                drains_ended       <= drains_ended + 1;
                drain_cycles_total <= drain_cycles_total + (cycle - drain_start_cycle + 1);
                if (cycle - drain_start_cycle + 1 > drain_cycles_max) begin
                    drain_cycles_max <= cycle - drain_start_cycle + 1;
                end
            end else begin
                beats_in_drain <= beats_in_drain + 1;
            end
        end
    end
    if (rst_n && drain_busy && (drains_issued == drains_ended) && !drain_valid) begin
        fail("drain_busy after the last beat");
    end
end

// ----------------------------------------------------------------------------
// End of case
// ----------------------------------------------------------------------------
integer idle_cycles = 0;

always @(posedge clk) begin
    if (drains_ended == drain_count && beat_next == beat_count && weight_next == weight_count) begin
        idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == 50 || cycle == WATCHDOG) begin
        if (cycle == WATCHDOG) begin
            fail($sformatf("watchdog: %0d of %0d beats, %0d of %0d weights, %0d of %0d drains",
                           beat_next, beat_count, weight_next, weight_count, drains_ended, drain_count));
        end
        if (done_seen != drain_count) begin
            fail($sformatf("%0d value_done strobes, expected %0d", done_seen, drain_count));
        end
        $display("case %s lanes %0d: %0d cycles, %0d beats, %0d drains, drain cycles mean %0d max %0d",
                 case_name, LANES, cycle, beat_count, drains_ended,
                 drains_ended ? drain_cycles_total / drains_ended : 0, drain_cycles_max);
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end
end

endmodule
