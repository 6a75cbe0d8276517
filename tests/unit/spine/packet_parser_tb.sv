// ============================================================================
// packet_parser_tb.sv : asu_packet_parser testbench behind a hub model
// ============================================================================
`timescale 1ns/1ps

module packet_parser_tb;

localparam int MAX_PACKETS = 4096;

// ----------------------------------------------------------------------------
// Run settings
// ----------------------------------------------------------------------------
int seed;
int requests;
int slot_span;
int grant_percent;
int valid_percent;
int busy_cycles;
int min_queue_peak;

// ----------------------------------------------------------------------------
// Clock, hub model and design
// ----------------------------------------------------------------------------
// The hub's pin registers are modelled here, pkt_ready with its clear by the
// rst_n port, and the spine's reset is rst_n two cycles late.
logic clk = 1'b0;
always #0.5 clk = ~clk;

logic        rst_n;
logic        rst_n_pin;
logic        reset_n;
logic        pkt_valid;
logic        pkt_first;
logic [63:0] pkt_data;
logic        pkt_valid_pin;
logic        pkt_first_pin;
logic [63:0] pkt_data_pin;
logic        pkt_ready;
wire         pkt_ready_launch;
logic [7:0]  slot_busy;
logic        command_grant;
wire         command_issue;
wire  [1:0]  command_op;
wire  [2:0]  command_slot;
wire  [63:0] command_data;
wire  [19:0] command_valid_rows;
wire         open_valid;
wire  [2:0]  open_slot;
wire  [7:0]  open_id;
wire         open_hd;

always @(posedge clk) begin
    rst_n_pin     <= rst_n;
    reset_n       <= rst_n_pin;
    pkt_valid_pin <= pkt_valid;
    pkt_first_pin <= pkt_first;
    pkt_data_pin  <= pkt_data;
    pkt_ready     <= pkt_ready_launch & rst_n;
end

asu_packet_parser dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .pkt_valid_pin      (pkt_valid_pin),
    .pkt_first_pin      (pkt_first_pin),
    .pkt_data_pin       (pkt_data_pin),
    .pkt_ready_launch   (pkt_ready_launch),
    .slot_busy          (slot_busy),
    .command_grant      (command_grant),
    .command_issue      (command_issue),
    .command_op         (command_op),
    .command_slot       (command_slot),
    .command_data       (command_data),
    .command_valid_rows (command_valid_rows),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_id            (open_id),
    .open_hd            (open_hd)
);

// ----------------------------------------------------------------------------
// Packet list
// ----------------------------------------------------------------------------
logic        packet_first [0:MAX_PACKETS-1];
logic [63:0] packet_data  [0:MAX_PACKETS-1];
int          packet_slot  [0:MAX_PACKETS-1];
int          packet_total;

task automatic build_packets();
    logic [63:0] header;
    int          slot;
    bit          hd128;
    packet_total = 0;
    for (int request = 0; request < requests; request++) begin
        slot   = $urandom % slot_span;
        hd128  = $urandom % 2;
        header = {$urandom, $urandom};
        header[7:0]  = request[7:0];
        header[10:8] = slot[2:0];
        header[12]   = hd128;
        for (int packet = 0; packet <= (hd128 ? 16 : 8); packet++) begin
            packet_first[packet_total] = (packet == 0);
            packet_data[packet_total]  = (packet == 0) ? header : {$urandom, $urandom};
            packet_slot[packet_total]  = slot;
            packet_total               = packet_total + 1;
        end
    end
endtask

// ----------------------------------------------------------------------------
// Bench state
// ----------------------------------------------------------------------------
longint now = 0;
int     failures = 0;
int     packet_next;
int     expected [$];
int     queue_peak;
int     held_checked;
longint release_edge [8];
bit     open_seen;
int     open_seen_slot;
logic [7:0] busy_history [8];
longint held_check_edge [$];
int     held_check_slot [$];
longint held_check_cycle [$];

task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
        $display("FAIL at edge %0d: %s", now, message);
endtask

initial begin
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("requests=%d", requests))
        requests = 200;
    if (!$value$plusargs("slot_span=%d", slot_span))
        slot_span = 8;
    if (!$value$plusargs("grant_percent=%d", grant_percent))
        grant_percent = 100;
    if (!$value$plusargs("valid_percent=%d", valid_percent))
        valid_percent = 100;
    if (!$value$plusargs("busy_cycles=%d", busy_cycles))
        busy_cycles = 40;
    if (!$value$plusargs("min_queue_peak=%d", min_queue_peak))
        min_queue_peak = 0;
    void'($urandom(seed));
    build_packets();

    rst_n         = 1'b0;
    pkt_valid     = 1'b0;
    pkt_first     = 1'b0;
    pkt_data      = 64'd0;
    slot_busy     = 8'd0;
    command_grant = 1'b0;
    packet_next   = 0;
    queue_peak    = 0;
    held_checked  = 0;
    open_seen     = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
        release_edge[slot] = -1;
    end
end

// ----------------------------------------------------------------------------
// Every edge
// ----------------------------------------------------------------------------
// The values of the cycle that ends at this edge are checked, and the next
// cycle is driven with nonblocking assignments.
always @(posedge clk) begin
    int which;
    now = now + 1;
    busy_history[(now - 1) % 8] = slot_busy;

    // ------------------------------------------------------------------------
    // Transfers at the pins
    // ------------------------------------------------------------------------
    if ((now > 8) && pkt_valid && pkt_ready && (packet_next < packet_total)) begin
        expected.push_back(packet_next);
        if (packet_first[packet_next]) begin
            held_check_edge.push_back(now + 4);
            held_check_slot.push_back(packet_slot[packet_next]);
            held_check_cycle.push_back(now + 1);
        end
        packet_next = packet_next + 1;
    end

    // A header transferred in cycle h waits if its slot is busy in cycle
    // h + 2, and pkt_ready must then be low in cycle h + 4.
    while ((held_check_edge.size() != 0) && (held_check_edge[0] == now)) begin
        if (busy_history[held_check_cycle[0] % 8][held_check_slot[0]]) begin
            held_checked = held_checked + 1;
            if (pkt_ready)
                fail($sformatf("pkt_ready high four cycles after a header for busy slot %0d", held_check_slot[0]));
        end
        void'(held_check_edge.pop_front());
        void'(held_check_slot.pop_front());
        void'(held_check_cycle.pop_front());
    end

    // ------------------------------------------------------------------------
    // Commands, in transfer order
    // ------------------------------------------------------------------------
    if (reset_n && command_issue) begin
        if (expected.size() == 0) begin
            fail("command with no packet transferred");
        end else begin
            which = expected.pop_front();
            if (packet_first[which]) begin
                if ((command_op !== 2'd0) || !open_valid || (open_slot !== packet_slot[which][2:0])
                    || (open_id !== packet_data[which][7:0]) || (open_hd !== packet_data[which][12]))
                    fail($sformatf("packet %0d: header issued as op %0d slot %0d id %h", which, command_op, open_slot, open_id));
                if (slot_busy[open_slot])
                    fail($sformatf("packet %0d: header issued for busy slot %0d", which, open_slot));
            end else begin
                if ((command_op !== 2'd1) || open_valid || (command_slot !== packet_slot[which][2:0])
                    || (command_data !== packet_data[which]))
                    fail($sformatf("packet %0d: query issued as op %0d slot %0d data %h", which, command_op, command_slot, command_data));
            end
        end
    end
    if (reset_n && (dut.queue_count > queue_peak))
        queue_peak = dut.queue_count;

    // ------------------------------------------------------------------------
    // Slot state, set two cycles after an opening as in the spine
    // ------------------------------------------------------------------------
    for (int slot = 0; slot < 8; slot++) begin
        if (release_edge[slot] == now) begin
            slot_busy[slot]    <= 1'b0;
            release_edge[slot] = -1;
        end
    end
    if (open_seen) begin
        slot_busy[open_seen_slot]    <= 1'b1;
        release_edge[open_seen_slot] = now + 1 + ($urandom % busy_cycles);
    end
    open_seen      = reset_n && command_issue && open_valid;
    open_seen_slot = open_slot;

    // ------------------------------------------------------------------------
    // Next cycle
    // ------------------------------------------------------------------------
    rst_n         <= (now >= 4);
    command_grant <= (($urandom % 100) < grant_percent);
    if (packet_next < packet_total) begin
        if (!pkt_valid || pkt_ready || (($urandom % 100) < 2)) begin
            pkt_valid <= (($urandom % 100) < valid_percent);
            pkt_first <= packet_first[packet_next];
            pkt_data  <= packet_data[packet_next];
        end
    end else begin
        pkt_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------
    if (((packet_next == packet_total) && (expected.size() == 0) && (now > 100)) || (now > 200000)) begin
        if (now > 200000)
            fail($sformatf("watchdog: %0d of %0d packets transferred, %0d not issued", packet_next, packet_total, expected.size()));
        if (queue_peak < min_queue_peak)
            fail($sformatf("packet queue peak %0d, the test must reach %0d", queue_peak, min_queue_peak));
        $display("packet_parser_tb: %0d packets in %0d edges, queue peak %0d, %0d waiting headers checked",
                 packet_total, now, queue_peak, held_checked);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end
end

endmodule
