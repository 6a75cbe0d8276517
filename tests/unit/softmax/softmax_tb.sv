// ============================================================================
// softmax_tb.sv : asu_softmax unit bench against the reference model
// ============================================================================
`timescale 1ns/1ps

module softmax_tb;

localparam EVENT_DEPTH   = 131072;
localparam BLOCK_DEPTH   = 4096;
localparam INITIAL_RESET = 6;
localparam WATCHDOG      = 2000000;
localparam KIND_SCORE    = 4'd1;
localparam KIND_INIT     = 4'd2;
localparam KIND_RESET    = 4'd3;
localparam KIND_READ     = 4'd4;
localparam KIND_HOLD     = 4'd5;
localparam KIND_END      = 4'd15;

// weight_valid cycles after row 15 at the port, with no wait for weight_free
localparam ALPHA_LATENCY = 13;
localparam P0_LATENCY    = 14;

// ----------------------------------------------------------------------------
// Clock and unit
// ----------------------------------------------------------------------------
reg clk = 1'b0;
always #0.5 clk = ~clk;

reg         rst_n             = 1'b0;
reg         score_valid       = 1'b0;
reg  [31:0] score_value       = 32'd0;
reg  [2:0]  score_slot        = 3'd0;
reg  [3:0]  score_row         = 4'd0;
reg         score_row_valid   = 1'b0;
reg         score_first_block = 1'b0;
reg         init_valid        = 1'b0;
reg  [2:0]  init_slot         = 3'd0;
reg  [2:0]  partial_slot      = 3'd0;
reg  [16:0] store_valid       = 17'd0;
wire        weight_valid;
wire [4:0]  weight_index;
wire [31:0] weight_data;
wire        weight_free       = (store_valid == 17'd0);
wire [31:0] partial_m;
wire [31:0] partial_l;

asu_softmax dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .score_valid       (score_valid),
    .score_value       (score_value),
    .score_slot        (score_slot),
    .score_row         (score_row),
    .score_row_valid   (score_row_valid),
    .score_first_block (score_first_block),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .weight_valid      (weight_valid),
    .weight_index      (weight_index),
    .weight_data       (weight_data),
    .weight_free       (weight_free),
    .partial_slot      (partial_slot),
    .partial_m         (partial_m),
    .partial_l         (partial_l)
);

// ----------------------------------------------------------------------------
// Case files
// ----------------------------------------------------------------------------
reg [127:0] events  [0:EVENT_DEPTH-1];
reg [63:0]  blocks  [0:BLOCK_DEPTH-1];
reg [31:0]  weights [0:17*BLOCK_DEPTH-1];
string      case_directory;
integer     block_count;

initial begin
    if (!$value$plusargs("case=%s", case_directory)) begin
        $display("BENCH FAIL: no +case=DIRECTORY");
        $finish;
    end
    $readmemh({case_directory, "/events.hex"}, events);
    $readmemh({case_directory, "/blocks.hex"}, blocks);
    $readmemh({case_directory, "/weights.hex"}, weights);
    block_count = 0;
    while (block_count < BLOCK_DEPTH && blocks[block_count][23:16] != 8'hFF)
        block_count = block_count + 1;
end

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
integer cycle           = 0;
integer errors          = 0;
integer writes_checked  = 0;
integer reads_checked   = 0;

task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
        $display("ERROR cycle %0d: %s", cycle, message);
endtask

// ----------------------------------------------------------------------------
// Cycle loop
// ----------------------------------------------------------------------------
// Each posedge ends cycle `cycle`: the unit's outputs of that cycle are checked
// first, then the inputs of the next cycle are driven.
integer event_index     = 0;
integer block_head      = 0;
integer received        = 0;
integer reset_from      = -1;
integer reset_until     = -1;
integer close_cycles [0:15];
integer close_head      = 0;
integer close_tail      = 0;
integer release_at      = 0;
reg     release_pending = 1'b0;
reg     read_a_valid    = 1'b0;
reg     read_b_valid    = 1'b0;
reg [2:0]  read_a_slot;
reg [2:0]  read_b_slot;
reg [63:0] read_a_expected;
reg [63:0] read_b_expected;
reg     previous_rst_n  = 1'b0;
reg     finished        = 1'b0;
integer latency_alpha   = -1;
integer latency_p0      = -1;
integer latency_p15     = -1;

function automatic integer expected_latency(input integer index, input integer wait_cycles);
    if (index == 16)
        expected_latency = ALPHA_LATENCY + wait_cycles;
    else if (index == 0)
        expected_latency = P0_LATENCY + wait_cycles;
    else
        expected_latency = P0_LATENCY + 1 + 3 * index + wait_cycles;
endfunction

always @(posedge clk) begin : cycle_loop
    reg [16:0]  store_next;
    reg [127:0] entry;
    reg [63:0]  info;
    integer     index;
    integer     latency;
    integer     next;

    store_next = store_valid;

    // partial read, registered one cycle
    if (read_b_valid) begin
        reads_checked = reads_checked + 1;
        if ({partial_m, partial_l} !== read_b_expected)
            fail($sformatf("slot %0d reads m %08x l %08x, expected m %08x l %08x", read_b_slot,
                 partial_m, partial_l, read_b_expected[63:32], read_b_expected[31:0]));
    end
    read_b_valid    = read_a_valid;
    read_b_slot     = read_a_slot;
    read_b_expected = read_a_expected;
    read_a_valid    = 1'b0;

    // no weight write out of a reset
    if (!previous_rst_n && weight_valid)
        fail("weight write in the cycle after a reset cycle");

    // weight write against the head block
    if (weight_valid && previous_rst_n) begin
        index = weight_index;
        if (block_head >= block_count) begin
            fail($sformatf("weight write %0d with no block expected", index));
        end else begin
            info = blocks[block_head];
            if (index > 16) begin
                fail($sformatf("weight index %0d", index));
            end else begin
                writes_checked = writes_checked + 1;
                if (store_valid[index])
                    fail($sformatf("block %0d writes index %0d twice", block_head, index));
                if (weight_data !== weights[17 * block_head + index])
                    fail($sformatf("block %0d index %0d: weight %08x, expected %08x", block_head, index,
                         weight_data, weights[17 * block_head + index]));
                if (close_head == close_tail) begin
                    fail("weight write with no closed block");
                end else begin
                    latency = cycle - close_cycles[close_head % 16];
                    if (latency != expected_latency(index, info[31:24]))
                        fail($sformatf("block %0d index %0d: latency %0d, expected %0d", block_head, index,
                             latency, expected_latency(index, info[31:24])));
                    if (info[31:24] == 0 && index == 16)
                        latency_alpha = latency;
                    if (info[31:24] == 0 && index == 0)
                        latency_p0 = latency;
                    if (info[31:24] == 0 && index == 15)
                        latency_p15 = latency;
                end
                store_next[index] = 1'b1;
                received = received + 1;
                if (info[23:16] != 8'd17 && received > info[23:16])
                    fail($sformatf("block %0d writes past the reset", block_head));
                if (info[23:16] == 8'd17 && received == 17) begin
                    release_pending = 1'b1;
                    release_at      = info[63:32];
                    block_head      = block_head + 1;
                    received        = 0;
                    close_head      = close_head + 1;
                end
            end
        end
    end

    // weight store release, which raises weight_free
    if (release_pending && (store_valid == 17'h1FFFF) && (cycle >= release_at)) begin
        store_next      = 17'd0;
        release_pending = 1'b0;
    end

    // first reset cycle, the cut block leaves with the writes made before it
    if (!rst_n && previous_rst_n) begin
        if (block_head < block_count) begin
            info = blocks[block_head];
            if (info[23:16] != 8'd17) begin
                if (received != info[23:16])
                    fail($sformatf("block %0d: %0d writes before the reset, expected %0d", block_head,
                         received, info[23:16]));
                block_head = block_head + 1;
            end
        end
        received        = 0;
        close_head      = close_tail;
        release_pending = 1'b0;
    end
    if (!rst_n)
        store_next = 17'd0;

    if (score_valid && (score_row == 4'd15)) begin
        close_cycles[close_tail % 16] = cycle;
        close_tail = close_tail + 1;
    end

    store_valid    <= store_next;
    previous_rst_n  = rst_n;

    // inputs of the next cycle, with noise on every field that no strobe covers
    next = cycle + 1;
    score_valid       <= 1'b0;
    score_value       <= $urandom;
    score_slot        <= $urandom;
    score_row         <= $urandom;
    score_row_valid   <= $urandom;
    score_first_block <= $urandom;
    init_valid        <= 1'b0;
    init_slot         <= $urandom;
    partial_slot      <= $urandom;
    while (!finished && events[event_index][127:96] == next) begin
        entry = events[event_index];
        case (entry[95:92])
        KIND_SCORE: begin
            score_valid       <= 1'b1;
            score_slot        <= entry[90:88];
            score_row         <= entry[87:84];
            score_row_valid   <= entry[80];
            score_first_block <= entry[81];
            score_value       <= entry[63:32];
        end
        KIND_INIT: begin
            init_valid <= 1'b1;
            init_slot  <= entry[90:88];
        end
        KIND_RESET: begin
            reset_from  = next;
            reset_until = next + entry[79:64];
        end
        KIND_READ: begin
            partial_slot    <= entry[90:88];
            read_a_valid     = 1'b1;
            read_a_slot      = entry[90:88];
            read_a_expected  = entry[63:0];
        end
        KIND_HOLD: begin
            store_valid <= store_next | (17'd1 << entry[68:64]);
        end
        KIND_END: begin
            finished = 1'b1;
        end
        default: begin
            fail($sformatf("event %0d has kind %0d", event_index, entry[95:92]));
        end
        endcase
        if (!finished)
            event_index = event_index + 1;
    end
    rst_n <= !((next < INITIAL_RESET) || ((next >= reset_from) && (next < reset_until)));
    cycle = next;

    // end of case
    if (finished) begin
        if (block_head != block_count)
            fail($sformatf("%0d of %0d blocks complete", block_head, block_count));
        $display("checked %0d weight writes of %0d blocks and %0d partial reads in %0d cycles",
                 writes_checked, block_count, reads_checked, cycle);
        $display("latency from row 15: alpha %0d, p_0 %0d, p_15 %0d cycles", latency_alpha, latency_p0, latency_p15);
        if (errors == 0 && writes_checked > 0 && reads_checked > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end
    if (cycle > WATCHDOG) begin
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
    end
end

endmodule
