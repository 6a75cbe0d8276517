// ============================================================================
// asu_tb.sv : self-checking top-level testbench of asu_top
// ============================================================================

`timescale 1ns/1ps
`include "asu_defines.vh"

module asu_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int LANES         = `ASU_VALUE_LANES;
  localparam int VALUE_GAP     = 32 / LANES;
  localparam int HALF_BLOCK    = 64 + 32 * VALUE_GAP;

  localparam int MAX_REQUESTS  = 64;
  localparam int RECORD_WORDS  = 32;
  localparam int MAX_ORDER     = 512;
  localparam int MAX_POOL      = 8192;
  localparam int MAX_INJECT    = 64;

  // reset and result timing of the interface
  localparam int RESET_CYCLES      = 4;
  localparam int READY_AFTER_RESET = 4;
  localparam int RES_READY_LATENCY = 4;

  localparam int START_RESET   = 2 * RESET_CYCLES;
  localparam int MAX_RESETS    = 8;
  localparam int TRAFFIC_LIMIT = 4000;
  localparam int PROBE_LOW     = 6;
  localparam int PROBE_HIGH    = 7;
  localparam int FIRST_BEAT    = 16;
  localparam int EARLY_DELAY   = 24;
  localparam int HOLD_MARGIN   = 64;
  localparam int OPEN_MARGIN   = 16;
  localparam int LOSS_MARGIN   = 32;
  localparam int DRAIN_CYCLES  = 300;
  localparam int STALL_CYCLES  = 6000;
  localparam int PULSE_PERIOD  = 16;

  localparam logic [63:0] CASE_MAGIC = 64'h4153_5543_4153_4531;

  localparam int ENTRY_BLOCK = 0;
  localparam int ENTRY_STRAY = 1;
  localparam int ENTRY_WAIT  = 2;
  localparam int ENTRY_SYNC  = 3;
  localparam int ENTRY_END   = 15;

  localparam int INJECT_PACE       = 1;
  localparam int INJECT_PACE_VALUE = 2;
  localparam int INJECT_SEQUENCE   = 3;
  localparam int INJECT_KIND       = 4;

  localparam int KIND_STRAY    = 0;
  localparam int KIND_PACING   = 1;
  localparam int KIND_SEQUENCE = 2;
  localparam int KIND_EARLY    = 3;

  localparam int EXPECT_RESULT    = 0;
  localparam int EXPECT_CANCELLED = 1;

  localparam int STATE_NONE     = 0;
  localparam int STATE_MAYBE    = 1;
  localparam int STATE_DEFINITE = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic [3:0]   rd_valid;
  logic [7:0]   rd_tag  [4];
  logic [255:0] rd_data [4];
  logic         pkt_valid;
  logic         pkt_first;
  logic [63:0]  pkt_data;
  wire          pkt_ready;
  wire          res_valid;
  wire  [127:0] res_data;
  wire  [7:0]   res_id;
  wire          res_last;
  wire          res_error;
  logic         res_ready;
  wire          err_valid;
  wire  [3:0]   err_code;
  wire  [2:0]   err_slot;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  asu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd0_valid  (rd_valid[0]),
    .rd0_tag    (rd_tag[0]),
    .rd0_data   (rd_data[0]),
    .rd1_valid  (rd_valid[1]),
    .rd1_tag    (rd_tag[1]),
    .rd1_data   (rd_data[1]),
    .rd2_valid  (rd_valid[2]),
    .rd2_tag    (rd_tag[2]),
    .rd2_data   (rd_data[2]),
    .rd3_valid  (rd_valid[3]),
    .rd3_tag    (rd_tag[3]),
    .rd3_data   (rd_data[3]),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_ready  (pkt_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_id     (res_id),
    .res_last   (res_last),
    .res_error  (res_error),
    .res_ready  (res_ready),
    .err_valid  (err_valid),
    .err_code   (err_code),
    .err_slot   (err_slot),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Case memories
  // ==========================================================================
  logic [63:0]  index_memory   [0:15];
  logic [63:0]  request_memory [0:MAX_REQUESTS*RECORD_WORDS+1];
  logic [127:0] row_memory     [0:MAX_REQUESTS*16+1];
  logic [63:0]  order_memory   [0:4*(MAX_ORDER+2)-1];
  logic [255:0] beat_memory    [0:4*(MAX_POOL+2)-1];
  logic [63:0]  inject_memory  [0:MAX_INJECT+1];

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  test_name;
  string  case_dir;
  real    period_ns;
  int     seed;
  int     cycle;
  int     failures;
  int     failure_limit;
  int     last_activity;
  int     watchdog_limit;
  bit     draining;
  int     drain_start;
  int     run_start;
  bit     finished;
  bit     stopped;

  // test knobs
  int     ready_mode;
  int     ready_percent;
  bit     ready_pulses;
  bit     beats_continue;
  bit     packets_continue;
  bit     overflow_expected;
  bit     reset_probes;
  string  figure_name;

  // reset
  int     reset_start;
  int     reset_length;
  int     reset_count;
  bit     cancel_pending;
  int     random_reset;
  int     reset_header   [MAX_RESETS];
  int     reset_expected [MAX_RESETS];

  // start state, left uninitialised so that it shows the simulator's random reset
  logic [31:0] start_probe;
  int          start_seed;
  string       start_kind;

  // requests
  int          request_count;
  logic [63:0] header_word         [MAX_REQUESTS];
  int          request_id          [MAX_REQUESTS];
  int          request_slot        [MAX_REQUESTS];
  int          request_gen         [MAX_REQUESTS];
  int          request_hd          [MAX_REQUESTS];
  int          request_blocks      [MAX_REQUESTS];
  int          request_expect      [MAX_REQUESTS];
  bit          request_error       [MAX_REQUESTS];
  bit          request_early       [MAX_REQUESTS];
  int          request_early_group [MAX_REQUESTS];
  bit          request_reopen_gate [MAX_REQUESTS];
  bit          request_noise       [MAX_REQUESTS];
  int          request_after_reset [MAX_REQUESTS];
  bit          request_first_query [MAX_REQUESTS];
  int          request_reset_packet[MAX_REQUESTS];
  int          request_start       [MAX_REQUESTS];

  int  header_cycle    [MAX_REQUESTS];
  int  query_cycle     [MAX_REQUESTS];
  int  packets_sent    [MAX_REQUESTS];
  int  held_by         [MAX_REQUESTS];
  int  release_cycle   [MAX_REQUESTS];
  int  previous_owner  [MAX_REQUESTS];
  bit  cancelled       [MAX_REQUESTS];
  bit  complete        [MAX_REQUESTS];
  int  complete_cycle  [MAX_REQUESTS];
  int  rows_received   [MAX_REQUESTS];
  int  last_beat_cycle [MAX_REQUESTS];
  int  early_cycle     [MAX_REQUESTS];
  int  reset_epoch     [MAX_REQUESTS];
  int  beats_sent      [MAX_REQUESTS*4];
  bit  beats_skipped   [MAX_REQUESTS*4];

  // packet sender
  int  packet_request;
  int  packet_index;
  int  noise_left;
  bit  noise_done;

  // slots and held headers
  int  slot_owner      [8];
  int  slot_gen_last   [8];
  int  slot_open_cycle [8];
  int  slot_open_margin[8];
  int  slot_opens      [8];
  int  blocker_queue   [MAX_REQUESTS];
  int  blocker_head;
  int  blocker_tail;
  int  last_release;
  int  newest_blocker;

  // beat senders
  int  order_count      [4];
  int  order_index      [4];
  int  block_beat       [4];
  int  last_beat        [4];
  int  last_value       [4];
  bit  group_done       [4];
  bit  sync_arrived     [4];
  int  sync_arrivals;
  int  sync_passed;
  int  sync_release;
  int  first_beat_cycle;
  int  last_row_cycle;
  int  query_waits      [4];
  int  pool_count       [4];

  // injections
  int  inject_count;
  int  inject_type    [MAX_INJECT];
  int  inject_group   [MAX_INJECT];
  int  inject_request [MAX_INJECT];
  int  inject_beat    [MAX_INJECT];

  // results
  int  streaming_request;
  bit  ready_history [8];

  // error reports, indexed by slot * 4 + kind
  int  committed_definite [32];
  int  committed_maybe    [32];
  int  previous_state     [32];
  int  current_state      [32];
  int  previous_definite  [32];
  int  current_definite   [32];
  int  delivered          [32];
  int  forgiven           [32];
  int  overflow_reports;
  int  group_mask         [8];
  int  cycle_mask         [8];
  int  cycle_fresh        [8];
  bit  cycle_ambiguous    [8];

  // ==========================================================================
  // Failures and finish
  // ==========================================================================
  // stop at the failure limit, to keep failing runs short
  task automatic fail(input string message);
    if (stopped)
      return;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= failure_limit) begin
      $display("BENCH FAIL %0d failures, run %s stopped", failures, test_name);
      stopped  = 1'b1;
      finished = 1'b1;
      $finish;
    end
  endtask

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================
  function automatic string case_file(input string name);
    return {case_dir, "/", test_name, "/", name};
  endfunction

  task automatic load_case();
    int base;
    int count;
    logic [63:0] control;
    for (int i = 0; i < 16; i++) index_memory[i] = '0;
    for (int i = 0; i <= MAX_REQUESTS*RECORD_WORDS+1; i++) request_memory[i] = '0;
    for (int i = 0; i <= MAX_REQUESTS*16+1; i++) row_memory[i] = '0;
    for (int i = 0; i < 4*(MAX_ORDER+2); i++) order_memory[i] = '0;
    for (int i = 0; i < 4*(MAX_POOL+2); i++) beat_memory[i] = '0;
    for (int i = 0; i <= MAX_INJECT+1; i++) inject_memory[i] = '0;

    $readmemh(case_file("index.hex"), index_memory);
    if (index_memory[0] != CASE_MAGIC) begin
      fail({"no case index in ", case_file("index.hex")});
      return;
    end
    request_count = int'(index_memory[1]);
    inject_count  = int'(index_memory[10]);
    for (int g = 0; g < 4; g++) begin
      order_count[g] = int'(index_memory[2 + g]);
      pool_count[g]  = int'(index_memory[6 + g]);
    end
    if (request_count < 1 || request_count > MAX_REQUESTS || inject_count > MAX_INJECT)
      fail("case index out of range");

    // requests and expected rows
    $readmemh(case_file("request.hex"), request_memory);
    if (request_memory[0] != CASE_MAGIC || request_memory[request_count*RECORD_WORDS+1] != CASE_MAGIC)
      fail("request.hex missing or truncated");
    $readmemh(case_file("rows.hex"), row_memory);
    if (row_memory[0][63:0] != CASE_MAGIC || row_memory[request_count*16+1][63:0] != CASE_MAGIC)
      fail("rows.hex missing or truncated");

    // bank group orders and beat pools
    for (int g = 0; g < 4; g++) begin
      base = g * (MAX_ORDER + 2);
      $readmemh(case_file($sformatf("order%0d.hex", g)), order_memory, base);
      if (order_memory[base] != CASE_MAGIC || order_memory[base+order_count[g]+1] != CASE_MAGIC)
        fail($sformatf("order%0d.hex missing or truncated", g));
      base = g * (MAX_POOL + 2);
      $readmemh(case_file($sformatf("beats%0d.hex", g)), beat_memory, base);
      if (beat_memory[base][63:0] != CASE_MAGIC || beat_memory[base+pool_count[g]+1][63:0] != CASE_MAGIC)
        fail($sformatf("beats%0d.hex missing or truncated", g));
    end

    // injections
    $readmemh(case_file("inject.hex"), inject_memory);
    if (inject_memory[0] != CASE_MAGIC || inject_memory[inject_count+1] != CASE_MAGIC)
      fail("inject.hex missing or truncated");
    for (int i = 0; i < inject_count; i++) begin
      inject_type[i]    = int'(inject_memory[i+1][63:60]);
      inject_group[i]   = int'(inject_memory[i+1][57:56]);
      inject_request[i] = int'(inject_memory[i+1][47:40]);
      inject_beat[i]    = int'(inject_memory[i+1][31:0]);
    end

    // request fields
    for (int r = 0; r < request_count; r++) begin
      base    = 1 + r * RECORD_WORDS;
      header_word[r]         = request_memory[base];
      control                = request_memory[base + 17];
      request_id[r]          = int'(header_word[r][7:0]);
      request_slot[r]        = int'(header_word[r][10:8]);
      request_gen[r]         = int'(header_word[r][11]);
      request_hd[r]          = header_word[r][12] ? 128 : 64;
      request_blocks[r]      = int'(header_word[r][31:16]) + 1;
      request_expect[r]      = int'(control[1:0]);
      request_error[r]       = control[2];
      request_early[r]       = control[3];
      request_early_group[r] = int'(control[5:4]);
      request_reopen_gate[r] = control[6];
      request_noise[r]       = control[7];
      request_after_reset[r] = int'(control[15:8]);
      request_first_query[r] = control[16];
      request_reset_packet[r] = int'(control[23:17]);
      if (request_reset_packet[r] > 0 && (request_noise[r] || request_early[r]))
        fail($sformatf("case fault: request %0d has a reset at a packet and noise or an early beat", r));
      request_start[r]       = int'(request_memory[base + 18][31:0]);
    end

    // watchdog from the longest bank group order
    watchdog_limit = 0;
    for (int g = 0; g < 4; g++) begin
      count = 0;
      for (int i = 0; i < order_count[g]; i++) begin
        if (order_word(g, i) >> 60 == ENTRY_BLOCK)
          count += 2 * HALF_BLOCK * request_hd[int'(order_word(g, i) >> 40) & 8'hFF] / 128;
        else if (order_word(g, i) >> 60 == ENTRY_WAIT)
          count += HALF_BLOCK * int'((order_word(g, i) >> 32) & 8'hFF);
        else if (order_word(g, i) >> 60 == ENTRY_STRAY)
          count += 2 * VALUE_GAP * int'((order_word(g, i) >> 24) & 16'hFFFF);
      end
      watchdog_limit = maximum(watchdog_limit, count);
    end
    watchdog_limit = 2 * watchdog_limit + 20000;
  endtask

  function automatic logic [63:0] order_word(input int g, input int i);
    return order_memory[g * (MAX_ORDER + 2) + 1 + i];
  endfunction

  function automatic logic [255:0] pool_beat(input int g, input int i);
    return beat_memory[g * (MAX_POOL + 2) + 1 + i];
  endfunction

  function automatic logic [63:0] query_word(input int r, input int i);
    return request_memory[1 + r * RECORD_WORDS + 1 + i];
  endfunction

  function automatic logic [127:0] expected_row(input int r, input int i);
    return row_memory[1 + r * 16 + i];
  endfunction

  // ==========================================================================
  // Test knobs
  // ==========================================================================
  task automatic configure_test();
    ready_mode        = 0;
    ready_percent     = 100;
    ready_pulses      = 1'b0;
    beats_continue    = 1'b0;
    packets_continue  = 1'b0;
    overflow_expected = 1'b0;
    reset_probes      = 1'b0;
    figure_name       = "";
    random_reset      = -1;
    case (test_name)
      "workload":          figure_name = "block_cycles";
      "hd64_back_to_back": figure_name = "hd64_block_cycles";
      "offset":            figure_name = "offset_block_cycles";
      "errors":            ;
      "reset_reopen":      beats_continue = 1'b1;
      "padding":           ;
      "error_merge":       overflow_expected = 1'b1;
      "basic":             ;
      "framing": begin
        beats_continue   = 1'b1;
        packets_continue = 1'b1;
      end
      "backpressure":      ready_mode = 2;
      "reset_length": begin
        ready_mode    = 1;
        ready_percent = 75;
        reset_probes  = 1'b1;
        reset_length  = RESET_CYCLES;
        run_start     = ready_cycle();
      end
      default:             fail({"unknown test ", test_name});
    endcase
  endtask

  // ==========================================================================
  // Error report model
  // ==========================================================================
  function automatic int upper_bound(input int i);
    return committed_definite[i] + committed_maybe[i]
           + ((previous_state[i] != STATE_NONE) ? 1 : 0)
           + ((current_state[i] != STATE_NONE) ? 1 : 0);
  endfunction

  function automatic int lower_bound(input int i);
    return committed_definite[i]
           + ((previous_state[i] == STATE_DEFINITE) ? 1 : 0)
           + ((current_state[i] == STATE_DEFINITE) ? 1 : 0);
  endfunction

  task automatic commit_state(input int i, input int state);
    if (state == STATE_DEFINITE)
      committed_definite[i]++;
    else if (state == STATE_MAYBE)
      committed_maybe[i]++;
  endtask

  // a processed header opens a new report window for its slot
  task automatic open_window(input int s, input int margin);
    for (int k = 0; k < 4; k++) begin
      commit_state(s * 4 + k, previous_state[s * 4 + k]);
      previous_state[s * 4 + k]    = current_state[s * 4 + k];
      previous_definite[s * 4 + k] = current_definite[s * 4 + k];
      current_state[s * 4 + k]     = STATE_NONE;
    end
    slot_open_cycle[s]  = cycle;
    slot_open_margin[s] = margin;
  endtask

  // reports still queued at a reset may be lost with it
  task automatic close_windows();
    for (int i = 0; i < 32; i++) begin
      if (previous_state[i] == STATE_DEFINITE && previous_definite[i] >= cycle - LOSS_MARGIN)
        previous_state[i] = STATE_MAYBE;
      if (current_state[i] == STATE_DEFINITE && current_definite[i] >= cycle - LOSS_MARGIN)
        current_state[i] = STATE_MAYBE;
      commit_state(i, previous_state[i]);
      commit_state(i, current_state[i]);
      previous_state[i] = STATE_NONE;
      current_state[i]  = STATE_NONE;
    end
    for (int s = 0; s < 8; s++) begin
      slot_open_cycle[s] = -1;
      group_mask[s]      = 0;
    end
  endtask

  // an event whose report is owed, seen at the pins in this cycle
  task automatic note_event(input int s, input int mask);
    bit ambiguous;
    int i;
    ambiguous = slot_open_cycle[s] >= 0 && cycle < slot_open_cycle[s] + slot_open_margin[s];
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        i = s * 4 + k;
        if (ambiguous) begin
          if (previous_state[i] == STATE_NONE)
            previous_state[i] = STATE_MAYBE;
          if (current_state[i] == STATE_NONE)
            current_state[i] = STATE_MAYBE;
        end else if (current_state[i] != STATE_DEFINITE) begin
          if (current_state[i] == STATE_NONE)
            cycle_fresh[s] |= (1 << k);
          current_state[i]   = STATE_DEFINITE;
          current_definite[i] = cycle;
        end
      end
    end
    cycle_mask[s] |= mask;
    if (ambiguous)
      cycle_ambiguous[s] = 1'b1;
  endtask

  // kinds first raised in one cycle for one slot must share a report
  task automatic settle_cycle_events();
    for (int s = 0; s < 8; s++) begin
      if (cycle_mask[s] != 0 && !cycle_ambiguous[s] && cycle_fresh[s] == cycle_mask[s]
          && $countones(cycle_mask[s]) >= 2 && group_mask[s] == 0)
        group_mask[s] = cycle_mask[s];
      cycle_mask[s]      = 0;
      cycle_fresh[s]     = 0;
      cycle_ambiguous[s] = 1'b0;
    end
  endtask

  task automatic collect_errors();
    int s;
    int i;
    if (!err_valid)
      return;
    last_activity = cycle;
    s = int'(err_slot);
    if (err_code == 4'd0) begin
      overflow_reports++;
      if (err_slot != 3'd0)
        fail($sformatf("overflow report with err_slot %0d", s));
      for (int j = 0; j < 32; j++)
        forgiven[j] = maximum(forgiven[j], lower_bound(j) - delivered[j]);
      $display("note cycle %0d: overflow report", cycle);
      return;
    end
    $display("note cycle %0d: error report slot %0d code %b", cycle, s, err_code);
    if (group_mask[s] != 0 && (int'(err_code) & group_mask[s]) != 0) begin
      if ((int'(err_code) & group_mask[s]) != group_mask[s])
        fail($sformatf("kinds %b of one cycle for slot %0d split over reports (got %b)",
                       group_mask[s][3:0], s, err_code));
      group_mask[s] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (err_code[k]) begin
        i = s * 4 + k;
        delivered[i]++;
        if (delivered[i] > upper_bound(i))
          fail($sformatf("error report kind %0d for slot %0d not owed (report %0d, at most %0d)",
                         k, s, delivered[i], upper_bound(i)));
      end
    end
  endtask

  task automatic check_error_totals();
    int slack;
    for (int i = 0; i < 32; i++)
      if (upper_bound(i) != 0 || delivered[i] != 0)
        $display("note slot %0d kind %0d: %0d reports, %0d to %0d owed", i / 4, i % 4,
                 delivered[i], lower_bound(i) - forgiven[i], upper_bound(i));
    for (int i = 0; i < 32; i++) begin
      if (delivered[i] < lower_bound(i) - forgiven[i])
        fail($sformatf("missing error report kind %0d for slot %0d (%0d of at least %0d)",
                       i % 4, i / 4, delivered[i], lower_bound(i)));
    end
    slack = 0;
    for (int i = 0; i < 32; i++)
      slack += upper_bound(i) - delivered[i];
    if (overflow_reports > slack)
      fail($sformatf("%0d overflow reports but at most %0d reports can have been lost",
                     overflow_reports, slack));
    if (overflow_expected && overflow_reports == 0)
      fail("no overflow report after the report queue was flooded");
    if (!overflow_expected && overflow_reports != 0)
      fail("overflow report in a run that never fills the report queue");
    for (int s = 0; s < 8; s++)
      if (group_mask[s] != 0)
        fail($sformatf("kinds %b raised together for slot %0d never reported", group_mask[s][3:0], s));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  function automatic bit in_reset_window(input int c);
    return c >= reset_start + 1 && c <= reset_start + reset_length + READY_AFTER_RESET;
  endfunction

  // the first cycle with pkt_ready high after the reset
  function automatic int ready_cycle();
    return reset_start + reset_length + 1 + READY_AFTER_RESET;
  endfunction

  task automatic start_reset(input int length);
    reset_start  = cycle;
    reset_length = length;
    reset_count++;
    cancel_pending = 1'b1;
    if (reset_count < MAX_RESETS)
      reset_expected[reset_count] = ready_cycle();
    $display("note cycle %0d: reset for %0d cycles, %s", cycle, length, traffic_note());
  endtask

  task automatic drive_reset();
    rst_n = !(cycle >= reset_start && cycle < reset_start + reset_length);
  endtask

  // outputs while any part is in reset, and the first cycle after
  task automatic check_reset_outputs();
    if (in_reset_window(cycle)) begin
      if (pkt_ready)
        fail("pkt_ready high while in reset");
      if (res_valid)
        fail("res_valid high while in reset");
      if (err_valid)
        fail("err_valid high while in reset");
    end
    if (cycle == ready_cycle() && !pkt_ready)
      fail($sformatf("pkt_ready not high %0d cycles after the first edge with rst_n high", READY_AFTER_RESET));
  endtask

  // every request open at the edge that samples rst_n low is cleared
  task automatic apply_reset();
    if (!cancel_pending)
      return;
    cancel_pending = 1'b0;
    for (int r = 0; r < request_count; r++)
      if (header_cycle[r] >= 0 && !complete[r] && !cancelled[r]) begin
        cancelled[r] = 1'b1;
        $display("note cycle %0d: request %0d (id %0d) cancelled by reset", cycle, r, request_id[r]);
      end
    close_windows();
    for (int s = 0; s < 8; s++) begin
      slot_owner[s] = -1;
      slot_opens[s] = 0;
    end
    blocker_head      = 0;
    blocker_tail      = 0;
    newest_blocker    = -1;
    streaming_request = -1;
    if (packet_request < request_count && header_cycle[packet_request] >= 0 && !packets_continue) begin
      packet_request++;
      packet_index = 0;
      noise_done   = 1'b0;
      noise_left   = 0;
    end
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================
  function automatic int first_beat_allowed(input int r);
    int allowed;
    if (query_cycle[r] < 0)
      return -1;
    allowed = query_cycle[r] + FIRST_BEAT;
    if (held_by[r] >= 0) begin
      if (release_cycle[held_by[r]] < 0)
        return -1;
      allowed = maximum(allowed, release_cycle[held_by[r]] + HOLD_MARGIN);
    end
    return allowed;
  endfunction

  // every beat of the slot's requests from before the last reset is out
  function automatic bit old_beats_done(input int s);
    for (int q = 0; q < request_count; q++)
      if (request_slot[q] == s && header_cycle[q] >= 0 && reset_epoch[q] < reset_count)
        for (int g = 0; g < 4; g++)
          if (!beats_skipped[q * 4 + g] && beats_sent[q * 4 + g] < request_blocks[q] * request_hd[q])
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic int last_old_beat(input int s);
    int last;
    last = -1;
    for (int q = 0; q < request_count; q++)
      if (request_slot[q] == s && header_cycle[q] >= 0 && reset_epoch[q] < reset_count)
        last = maximum(last, last_beat_cycle[q]);
    return last;
  endfunction

  function automatic bit packet_gate_open(input int r);
    // a request that waits for a reset counts its start from the first cycle pkt_ready allows
    if (request_after_reset[r] == 0 && cycle < run_start + request_start[r])
      return 1'b0;
    // The sender learns of a reset only after the cycle in which rst_n falls, and a request
    // that waits for that reset goes once it ends.
    if (reset_count < request_after_reset[r] || cycle > reset_start && cycle < reset_start + reset_length)
      return 1'b0;
    if (cycle == reset_start && request_after_reset[r] == reset_count)
      return 1'b0;
    if (request_after_reset[r] > 0 && cycle < reset_expected[request_after_reset[r]] + request_start[r])
      return 1'b0;
    if (request_reopen_gate[r] && !old_beats_done(request_slot[r]))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic release_blockers();
    int b;
    while (blocker_head < blocker_tail) begin
      b = blocker_queue[blocker_head];
      if (!(complete[previous_owner[b]] || cancelled[previous_owner[b]]))
        break;
      last_release     = maximum(last_release, complete_cycle[previous_owner[b]]);
      release_cycle[b] = last_release;
      open_window(request_slot[b], HOLD_MARGIN);
      blocker_head++;
      if (newest_blocker == b)
        newest_blocker = -1;
    end
  endtask

  task automatic header_transferred(input int r);
    int s;
    int owner;
    s = request_slot[r];
    header_cycle[r] = cycle;
    reset_epoch[r]  = reset_count;

    // sender rules kept by the bench itself
    if (slot_gen_last[s] >= 0 && request_gen[r] == slot_gen_last[s])
      fail($sformatf("case fault: request %0d reuses slot %0d without flipping the generation", r, s));
    slot_gen_last[s] = request_gen[r];
    slot_opens[s]++;
    $display("note cycle %0d: header of request %0d (id %0d, slot %0d, generation %0d)%s", cycle, r,
             request_id[r], s, request_gen[r], request_reopen_gate[r] ?
             $sformatf(", last beat from before the reset in cycle %0d", last_old_beat(s)) : "");
    if (slot_opens[s] >= 2 && !old_beats_done(s))
      fail($sformatf("case fault: slot %0d opened twice while beats from before the reset remain", s));

    // a busy slot holds the header and everything behind it
    owner = slot_owner[s];
    slot_owner[s] = r;
    if (owner >= 0 && !cancelled[owner] && (!complete[owner] || complete_cycle[owner] >= cycle - 2)) begin
      previous_owner[r] = owner;
      blocker_queue[blocker_tail] = r;
      blocker_tail++;
      newest_blocker = r;
      release_blockers();
    end else begin
      open_window(s, OPEN_MARGIN);
    end
    if (reset_count < MAX_RESETS && reset_header[reset_count] < 0 && cycle >= reset_start + reset_length)
      reset_header[reset_count] = cycle;
    if (request_early[r] && newest_blocker >= 0)
      fail($sformatf("case fault: request %0d with an early beat waits for slot %0d", r, s));
  endtask

  task automatic drive_packets();
    bit          present;
    bit          first;
    logic [63:0] word;
    int          r;

    present = 1'b0;
    first   = 1'b0;
    word    = pkt_data;
    if (packet_request < request_count) begin
      r = packet_request;
      if (packet_index == 0 && request_noise[r] && !noise_done && noise_left == 0)
        noise_left = 3;
      if (packet_index > 0 || packet_gate_open(r) || packets_continue && cancelled[r]) begin
        if (noise_left > 0) begin
          present = 1'b1;
          word    = header_word[r] ^ 64'h0000_0000_0000_0580 ^ 64'(noise_left);
        end else if (packet_index == 0) begin
          present = 1'b1;
          first   = 1'b1;
          word    = header_word[r];
        end else if (!(request_early[r] && !cancelled[r]
                       && (early_cycle[r] < 0 || cycle < early_cycle[r] + 8))) begin
          present = 1'b1;
          first   = request_first_query[r] && packet_index == 4;
          word    = query_word(r, packet_index - 1);
        end
      end
    end

    pkt_valid = present;
    if (present) begin
      pkt_first = first;
      pkt_data  = word;
    end
    if (!(present && pkt_ready))
      return;

    // transfer in this cycle
    last_activity = cycle;
    if (noise_left > 0) begin
      noise_left--;
      if (noise_left == 0)
        noise_done = 1'b1;
      return;
    end
    if (newest_blocker >= 0)
      held_by[r] = newest_blocker;
    if (packet_index == 0)
      header_transferred(r);
    if (newest_blocker >= 0)
      held_by[r] = newest_blocker;
    packets_sent[r]++;
    packet_index++;
    if (packet_index == 1 + request_hd[r] / 8) begin
      query_cycle[r] = cycle;
      packet_request++;
      packet_index = 0;
      noise_done   = 1'b0;
    end
  endtask

  // a header held for a busy slot drops pkt_ready within 4 cycles
  task automatic check_held_ready();
    int b;
    release_blockers();
    if (blocker_head >= blocker_tail)
      return;
    b = blocker_queue[blocker_head];
    if (cycle >= maximum(header_cycle[b] + 4, last_release + 12) && pkt_ready)
      fail($sformatf("pkt_ready high while the header of request %0d waits for slot %0d",
                     b, request_slot[b]));
  endtask

  // ==========================================================================
  // Read beats
  // ==========================================================================
  function automatic int find_injections(input int r, input int g, input int index);
    int mask;
    mask = 0;
    for (int i = 0; i < inject_count; i++)
      if (inject_request[i] == r && inject_group[i] == g && inject_beat[i] == index)
        mask |= 1 << inject_type[i];
    return mask;
  endfunction

  // a beat that no open request can take
  task automatic stray_beat(input logic [7:0] tag);
    int s;
    int owner;
    s = int'(tag[6:4]);
    owner = slot_owner[s];
    if (owner >= 0 && !cancelled[owner] && !complete[owner] && request_gen[owner] == int'(tag[7]))
      fail($sformatf("case fault: stray beat tag %h matches open request %0d", tag, owner));
    note_event(s, 1 << KIND_STRAY);
  endtask

  task automatic send_beat(input int g, input logic [7:0] tag, input logic [255:0] data, input bit value);
    rd_valid[g]   = 1'b1;
    rd_tag[g]     = tag;
    rd_data[g]    = data;
    last_beat[g]  = cycle;
    if (value || tag[3])
      last_value[g] = cycle;
    last_activity = cycle;
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
  endtask

  // busy when the bank group sends or waits in this cycle
  task automatic block_entry(input int g, input logic [63:0] entry, output bit busy);
    int          r;
    int          b;
    int          offset;
    int          hd;
    int          j;
    int          index;
    int          phase_index;
    int          mask;
    int          earliest;
    int          allowed;
    int          events;
    bit          value;
    bit          early;
    bit          live;
    logic [2:0]  seq;
    logic        kind;
    logic [7:0]  tag;

    busy   = 1'b1;
    r      = int'(entry[47:40]);
    b      = int'(entry[39:24]);
    offset = int'(entry[23:0]);
    hd     = request_hd[r];

    // beats of a request cleared by reset stop once rst_n is high
    if (cancelled[r] && !beats_continue && cycle >= reset_start + reset_length) begin
      beats_skipped[r * 4 + g] = 1'b1;
      order_index[g]++;
      block_beat[g] = 0;
      busy = 1'b0;
      return;
    end

    j           = block_beat[g];
    index       = b * hd + j;
    value       = j >= hd / 2;
    phase_index = value ? j - hd / 2 : j;
    early       = request_early[r] && g == request_early_group[r] && index == 0;

    // first beat of the request
    if (early && !cancelled[r]) begin
      if (header_cycle[r] < 0 || cycle < header_cycle[r] + EARLY_DELAY)
        return;
    end else begin
      allowed = first_beat_allowed(r);
      if (allowed < 0 || cycle < allowed) begin
        if (last_beat[g] >= 0 && !cancelled[r] && cycle >= last_beat[g] + 2)
          query_waits[g]++;
        return;
      end
    end

    // pacing
    mask     = find_injections(r, g, index);
    earliest = last_beat[g] + 2;
    if (value)
      earliest = maximum(earliest, last_value[g] + VALUE_GAP);
    if (mask[INJECT_PACE])
      earliest = last_beat[g] + 1;
    // half the value spacing breaks the rule at every lane count without
    // overfilling the value beat buffer in a burst of three
    if (mask[INJECT_PACE_VALUE])
      earliest = maximum(last_beat[g] + 2, last_value[g] + VALUE_GAP / 2);
    if (cycle < earliest)
      return;

    // tag
    seq  = 3'(phase_index % 8);
    kind = value;
    if (mask[INJECT_SEQUENCE])
      seq = seq + 3'd1;
    if (mask[INJECT_KIND])
      kind = !kind;
    tag = {1'(request_gen[r]), 3'(request_slot[r]), kind, seq};
    send_beat(g, tag, pool_beat(g, offset + j), value);

    // owed reports
    live = !cancelled[r];
    if (rst_n) begin
      if (!live) begin
        stray_beat(tag);
      end else begin
        events = 0;
        if (early)
          events |= 1 << KIND_EARLY;
        if (mask[INJECT_PACE] || mask[INJECT_PACE_VALUE])
          events |= 1 << KIND_PACING;
        if (mask[INJECT_SEQUENCE] || mask[INJECT_KIND])
          events |= 1 << KIND_SEQUENCE;
        if (events != 0)
          note_event(request_slot[r], events);
      end
    end
    if (early)
      early_cycle[r] = cycle;
    beats_sent[r * 4 + g]++;
    last_beat_cycle[r] = cycle;

    block_beat[g]++;
    if (block_beat[g] == hd) begin
      block_beat[g] = 0;
      order_index[g]++;
    end
  endtask

  task automatic stray_entry(input int g, input logic [63:0] entry, output bit busy);
    logic [7:0] tag;
    int         count;
    int         offset;
    int         earliest;
    busy   = 1'b1;
    tag    = entry[47:40];
    count  = int'(entry[39:24]);
    offset = int'(entry[23:0]);
    earliest = last_beat[g] + 2;
    if (tag[3])
      earliest = maximum(earliest, last_value[g] + VALUE_GAP);
    if (cycle < earliest)
      return;
    send_beat(g, tag, pool_beat(g, offset), 1'b0);
    if (rst_n)
      stray_beat(tag);
    block_beat[g]++;
    if (block_beat[g] == count) begin
      block_beat[g] = 0;
      order_index[g]++;
    end
  endtask

  function automatic bit wait_entry(input logic [63:0] entry);
    int allowed;
    allowed = first_beat_allowed(int'(entry[47:40]));
    if (allowed < 0)
      return 1'b1;
    return cycle < allowed + HALF_BLOCK * int'(entry[39:32]) + int'(entry[15:0]);
  endfunction

  task automatic sync_entry(input int g, input logic [63:0] entry, output bit busy);
    busy = 1'b1;
    if (!sync_arrived[g]) begin
      sync_arrived[g] = 1'b1;
      sync_arrivals++;
      if (sync_arrivals == 4)
        sync_release = maximum(cycle + 2, run_start + 8);
    end
    if (sync_release < 0 || cycle < sync_release + int'(entry[15:8]))
      return;
    sync_arrived[g] = 1'b0;
    sync_passed++;
    if (sync_passed == 4) begin
      sync_arrivals = 0;
      sync_passed   = 0;
      sync_release  = -1;
    end
    busy = 1'b0;
  endtask

  // Every bank group sends a stray beat in each cycle with rst_n low, for a slot that no later
  // beat reaches, so that any report of them is unowed. The beat of the first cycle with rst_n
  // high is for another slot and owes a stray report.
  task automatic probe_beat(input int g);
    logic [7:0] tag;
    if (!rst_n) begin
      tag = {1'b0, 3'(PROBE_LOW), 1'b0, 3'(cycle)};
      send_beat(g, tag, 256'd0, 1'b0);
    end else begin
      tag = {1'b0, 3'(PROBE_HIGH), 1'b0, 3'd0};
      send_beat(g, tag, 256'd0, 1'b0);
      stray_beat(tag);
    end
  endtask

  task automatic drive_beats(input int g);
    logic [63:0] entry;
    bit          busy;
    rd_valid[g] = 1'b0;
    busy = 1'b0;
    if (reset_probes && cycle >= reset_start && cycle <= reset_start + reset_length) begin
      probe_beat(g);
      return;
    end
    for (int attempt = 0; attempt < 8 && !busy && !group_done[g]; attempt++) begin
      entry = order_word(g, order_index[g]);
      case (int'(entry[63:60]))
        ENTRY_BLOCK: block_entry(g, entry, busy);
        ENTRY_STRAY: stray_entry(g, entry, busy);
        ENTRY_WAIT: begin
          busy = wait_entry(entry);
          if (!busy)
            order_index[g]++;
        end
        ENTRY_SYNC: begin
          sync_entry(g, entry, busy);
          if (!busy)
            order_index[g]++;
        end
        ENTRY_END:   group_done[g] = 1'b1;
        default: begin
          fail($sformatf("bad order entry %h in bank group %0d", entry, g));
          group_done[g] = 1'b1;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================
  function automatic bit all_beats_sent(input int r);
    for (int g = 0; g < 4; g++)
      if (beats_sent[r * 4 + g] < request_blocks[r] * request_hd[r])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_request(input int id);
    for (int r = 0; r < request_count; r++)
      if (request_id[r] == id && header_cycle[r] >= 0)
        return r;
    return -1;
  endfunction

  task automatic collect_rows();
    int r;
    int row;
    if (!res_valid)
      return;
    last_activity = cycle;
    if (!ready_history[(cycle - RES_READY_LATENCY) & 7])
      fail($sformatf("res_valid without res_ready %0d cycles earlier", RES_READY_LATENCY));
    r = find_request(int'(res_id));
    if (r < 0) begin
      fail($sformatf("row with unknown res_id %0d", res_id));
      return;
    end
    if (cancelled[r]) begin
      fail($sformatf("row of request %0d (id %0d) after a reset cleared it", r, request_id[r]));
      return;
    end
    if (complete[r]) begin
      fail($sformatf("extra row of completed request %0d (id %0d)", r, request_id[r]));
      return;
    end
    if (streaming_request >= 0 && streaming_request != r)
      fail($sformatf("rows of request %0d interleave with request %0d", r, streaming_request));
    row = rows_received[r];
    if (row == 0) begin
      if (!all_beats_sent(r))
        fail($sformatf("request %0d returns before all its beats were sent", r));

      // requests that finish in one cycle return lower slot first
      for (int q = 0; q < request_count; q++)
        if (q != r && !cancelled[q] && rows_received[q] == 0 && header_cycle[q] >= 0
            && last_beat_cycle[q] == last_beat_cycle[r] && request_hd[q] == request_hd[r]
            && request_slot[q] < request_slot[r] && all_beats_sent(q))
          fail($sformatf("request %0d (slot %0d) returns before request %0d (slot %0d), which finished in the same cycle",
                         r, request_slot[r], q, request_slot[q]));
      for (int q = 0; q < request_count; q++)
        if (q != r && rows_received[q] > 0 && last_beat_cycle[q] == last_beat_cycle[r]
            && request_hd[q] == request_hd[r] && request_slot[q] < request_slot[r])
          $display("note cycle %0d: request %0d returns after request %0d of a lower slot, both finished in cycle %0d",
                   cycle, r, q, last_beat_cycle[r]);
    end
    if (res_data !== expected_row(r, row))
      fail($sformatf("request %0d id %0d row %0d data %h, expected %h",
                     r, request_id[r], row, res_data, expected_row(r, row)));
    if (res_last !== (row == request_hd[r] / 8 - 1))
      fail($sformatf("request %0d row %0d res_last %b", r, row, res_last));
    if (res_error !== request_error[r])
      fail($sformatf("request %0d row %0d res_error %b, expected %b", r, row, res_error, request_error[r]));
    rows_received[r]++;
    streaming_request = r;
    if (row == request_hd[r] / 8 - 1 || res_last) begin
      complete[r]       = 1'b1;
      complete_cycle[r] = cycle;
      streaming_request = -1;
      last_row_cycle    = cycle;
      release_blockers();
    end
  endtask

  task automatic drive_ready();
    // every other window lets one row out in PULSE_PERIOD cycles, so the merge stops at
    // every row start and the partial buffers refill in bursts
    if (ready_mode == 2 && cycle % 64 == 0) begin
      ready_pulses = (cycle / 64) % 2 == 1;
      case ($urandom_range(0, 4))
        0: ready_percent = 0;
        1: ready_percent = 25;
        2: ready_percent = 50;
        3: ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end
    if (ready_mode == 0)
      res_ready = 1'b1;
    else if (ready_pulses)
      res_ready = cycle % PULSE_PERIOD == 0;
    else
      res_ready = int'($urandom_range(0, 99)) < ready_percent;
    ready_history[cycle & 7] = res_ready;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic run_scenario();
    // a reset that starts in the cycle of a packet transfer that the case marks
    if (packet_reset_due())
      start_reset(RESET_CYCLES);

    case (test_name)
      // reset mid-request in the key phase so that an old beat falls in the first cycle with rst_n high
      "reset_reopen":
        if (reset_count == 0 && beats_sent[0] == 151 && last_beat[0] == cycle - 1)
          start_reset(RESET_CYCLES + 1);

      // reset right after the sixth query packet
      "framing":
        if (reset_count == 0 && packets_sent[0] == 7)
          start_reset(RESET_CYCLES);

      // first reset with packets, read beats and result rows in flight, the last at a random point
      "reset_length": begin
        if (reset_count == 0 && traffic_in_flight())
          start_reset(RESET_CYCLES);
        if (reset_count == 0 && cycle == run_start + TRAFFIC_LIMIT) begin
          fail("no cycle with packets, read beats and result rows in flight for the first reset");
          start_reset(RESET_CYCLES);
        end
        if (reset_count == 3 && random_reset < 0 && first_beat_of(first_request_after(3)) >= 0)
          random_reset = cycle + 200 + int'($urandom_range(0, 1200));
        if (reset_count == 3 && cycle == random_reset)
          start_reset(RESET_CYCLES);
      end
      default: ;
    endcase
  endtask

  // the packet of this cycle is transferred, and the case asks for a reset at it
  function automatic bit packet_reset_due();
    int r;
    if (packet_request >= request_count || cycle < reset_start + reset_length)
      return 1'b0;
    r = packet_request;
    return request_reset_packet[r] == packet_index + 1 && pkt_ready && (packet_index > 0 || packet_gate_open(r));
  endfunction

  // a result row at the pins with another permitted behind it, a header held for a busy slot
  // with the sender inside a request, and a read beat in the block's input registers
  function automatic bit traffic_in_flight();
    return rows_in_flight() && newest_blocker >= 0 && packet_index > 0 && beats_in_flight() > 0;
  endfunction

  function automatic bit rows_in_flight();
    return res_valid && streaming_request >= 0 && ready_history[(cycle - 1) & 7];
  endfunction

  function automatic int beats_in_flight();
    int count;
    count = 0;
    for (int g = 0; g < 4; g++)
      if (last_beat[g] >= cycle - 2)
        count++;
    return count;
  endfunction

  function automatic string traffic_note();
    string rows;
    string header;
    int    last;
    rows   = rows_in_flight() ? "rows in flight" : "no rows in flight";
    header = newest_blocker >= 0 ? "a header held" : "no header held";
    last   = -1000;
    for (int g = 0; g < 4; g++)
      last = maximum(last, last_beat[g]);
    return $sformatf("%s, %s, sender at packet %0d of a request, last read beat %0d cycles before",
                     rows, header, packet_index, cycle - last);
  endfunction

  function automatic int first_request_after(input int count);
    for (int r = 0; r < request_count; r++)
      if (request_after_reset[r] == count)
        return r;
    return 0;
  endfunction

  function automatic int first_beat_of(input int r);
    for (int g = 0; g < 4; g++)
      if (beats_sent[r * 4 + g] > 0)
        return last_beat_cycle[r];
    return -1;
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================
  function automatic bit work_remaining();
    if (packet_request < request_count)
      return 1'b1;
    for (int g = 0; g < 4; g++)
      if (!group_done[g])
        return 1'b1;
    for (int r = 0; r < request_count; r++)
      if (header_cycle[r] >= 0 && !cancelled[r] && !complete[r])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic finish_run();
    int total_blocks;
    int span;
    int last_beat_any;
    finished = 1'b1;
    last_beat_any = 0;
    for (int g = 0; g < 4; g++)
      last_beat_any = maximum(last_beat_any, last_beat[g]);

    // every request as the case expects
    for (int r = 0; r < request_count; r++) begin
      if (request_expect[r] == EXPECT_RESULT && !complete[r])
        fail($sformatf("request %0d (id %0d) never returned", r, request_id[r]));
      if (request_expect[r] == EXPECT_CANCELLED && !cancelled[r])
        fail($sformatf("request %0d (id %0d) was not cleared by a reset", r, request_id[r]));
      if (!cancelled[r] && !complete[r])
        fail($sformatf("request %0d (id %0d) open at the end", r, request_id[r]));
    end
    check_error_totals();

    // an access in the first cycle after every reset
    if (test_name == "reset_reopen" || test_name == "reset_length")
      for (int k = 1; k <= reset_count && k < MAX_RESETS; k++)
        if (reset_header[k] != reset_expected[k])
          fail($sformatf("no header transferred in the first cycle after reset %0d (%0d, expected %0d)",
                         k, reset_header[k], reset_expected[k]));

    // a throughput run never lets a bank group idle for want of a slot
    if (figure_name != "")
      for (int g = 0; g < 4; g++)
        if (query_waits[g] != 0)
          fail($sformatf("bank group %0d idled %0d cycles waiting for a request to open", g, query_waits[g]));

    // figure
    if (figure_name != "" && failures == 0) begin
      total_blocks = 0;
      for (int r = 0; r < request_count; r++)
        total_blocks += request_blocks[r];
      span = last_row_cycle - first_beat_cycle;
      $display("note first read beat cycle %0d, last read beat cycle %0d, last result row cycle %0d, %0d blocks per bank group",
               first_beat_cycle, last_beat_any, last_row_cycle, total_blocks);
      $display("FIGURE %s %0d", figure_name, (span + total_blocks - 1) / total_blocks);
    end

    if (stopped)
      return;
    $display("note run %s: %0d cycles, %0d value lanes, %0d resets, %0d error reports, %0d overflow reports",
             test_name, cycle, LANES, reset_count, sum_delivered(), overflow_reports);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
    $finish;
  endtask

  function automatic int sum_delivered();
    int total;
    total = 0;
    for (int i = 0; i < 32; i++)
      total += delivered[i];
    return total;
  endfunction

  task automatic check_progress();
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_limit));
      finish_run();
      return;
    end
    if (work_remaining()) begin
      draining = 1'b0;
      if (cycle - last_activity > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d cycles", STALL_CYCLES));
        for (int r = 0; r < request_count; r++)
          if (header_cycle[r] >= 0 && !cancelled[r] && !complete[r])
            $display("note request %0d id %0d open: %0d rows, beats %0d %0d %0d %0d", r, request_id[r],
                     rows_received[r], beats_sent[r*4], beats_sent[r*4+1], beats_sent[r*4+2], beats_sent[r*4+3]);
        finish_run();
      end
    end else if (!draining) begin
      draining    = 1'b1;
      drain_start = cycle;
    end else if (cycle >= drain_start + DRAIN_CYCLES) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  // Outputs are sampled and inputs driven at the falling edge, so every input holds
  // its value for the cycle and is taken at the next rising edge.
  task automatic step();
    cycle++;
    if (in_reset_window(cycle) || cycle == ready_cycle())
      check_reset_outputs();
    if (!in_reset_window(cycle)) begin
      collect_rows();
      collect_errors();
      check_held_ready();
    end
    run_scenario();
    drive_reset();
    drive_packets();
    apply_reset();
    for (int g = 0; g < 4; g++)
      drive_beats(g);
    settle_cycle_events();
    drive_ready();
    check_progress();
  endtask

  // the falling edge at time 0, from a random start value of clk, is not a cycle
  always @(negedge clk)
    if ($realtime > 0.0 && !finished)
      step();

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    // inputs from the first cycle
    rst_n     = 1'b0;
    rd_valid  = 4'b0;
    for (int g = 0; g < 4; g++) begin
      rd_tag[g]  = 8'd0;
      rd_data[g] = 256'd0;
    end
    pkt_valid = 1'b0;
    pkt_first = 1'b0;
    pkt_data  = 64'd0;
    res_ready = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 40'd0;

    // run state
    cycle             = 0;
    failures          = 0;
    finished          = 1'b0;
    stopped           = 1'b0;
    draining          = 1'b0;
    drain_start       = 0;
    last_activity     = 0;
    reset_start       = 0;
    reset_length      = START_RESET;
    reset_count       = 0;
    cancel_pending    = 1'b0;
    run_start         = ready_cycle();
    packet_request    = 0;
    packet_index      = 0;
    noise_left        = 0;
    noise_done        = 1'b0;
    blocker_head      = 0;
    blocker_tail      = 0;
    last_release      = 0;
    newest_blocker    = -1;
    sync_arrivals     = 0;
    sync_passed       = 0;
    sync_release      = -1;
    first_beat_cycle  = -1;
    last_row_cycle    = 0;
    streaming_request = -1;
    overflow_reports  = 0;
    request_count     = 0;
    inject_count      = 0;
    for (int i = 0; i < 8; i++)
      ready_history[i] = 1'b0;
    for (int i = 0; i < MAX_RESETS; i++) begin
      reset_header[i]   = -1;
      reset_expected[i] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      slot_owner[s]      = -1;
      slot_gen_last[s]   = -1;
      slot_open_cycle[s]  = -1;
      slot_open_margin[s] = OPEN_MARGIN;
      slot_opens[s]       = 0;
      group_mask[s]       = 0;
      cycle_mask[s]      = 0;
      cycle_fresh[s]     = 0;
      cycle_ambiguous[s] = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      committed_definite[i] = 0;
      committed_maybe[i]    = 0;
      previous_state[i]     = STATE_NONE;
      current_state[i]      = STATE_NONE;
      previous_definite[i]  = 0;
      current_definite[i]   = 0;
      delivered[i]          = 0;
      forgiven[i]           = 0;
    end
    for (int g = 0; g < 4; g++) begin
      order_index[g]  = 0;
      query_waits[g]  = 0;
      block_beat[g]   = 0;
      last_beat[g]    = -1000;
      last_value[g]   = -1000;
      group_done[g]   = 1'b0;
      sync_arrived[g] = 1'b0;
      order_count[g]  = 0;
      pool_count[g]   = 0;
    end
    for (int r = 0; r < MAX_REQUESTS; r++) begin
      header_cycle[r]    = -1;
      query_cycle[r]     = -1;
      packets_sent[r]    = 0;
      held_by[r]         = -1;
      release_cycle[r]   = -1;
      previous_owner[r]  = -1;
      cancelled[r]       = 1'b0;
      complete[r]        = 1'b0;
      complete_cycle[r]  = -1;
      rows_received[r]   = 0;
      last_beat_cycle[r] = -1;
      early_cycle[r]     = -1;
      reset_epoch[r]     = 0;
      for (int g = 0; g < 4; g++) begin
        beats_sent[r * 4 + g]    = 0;
        beats_skipped[r * 4 + g] = 1'b0;
      end
    end

    // plusargs
    failure_limit = 5;
    void'($value$plusargs("failures=%d", failure_limit));
    // without +seed the simulator's own seed stands, so random starts also move the bench's choices
    seed = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end

    load_case();
    configure_test();
    $display("note run %s from %s, %0d requests, %0d value lanes, watchdog %0d cycles",
             test_name, case_dir, request_count, LANES, watchdog_limit);

    // the start state follows +verilator+rand+reset and +verilator+seed, and this word shows which
    if (!$value$plusargs("verilator+seed+%d", start_seed))
      start_seed = 0;
    if (start_probe == 32'd0)
      start_kind = "zeros";
    else if (start_probe == 32'hFFFF_FFFF)
      start_kind = "ones";
    else
      start_kind = "random";
    $display("note start state %s, +verilator+seed+%0d, first reset %0d cycles",
             start_kind, start_seed, reset_length);
  end

endmodule
