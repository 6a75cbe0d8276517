// ============================================================================
// partition_smoke_tb.v : partition requests against the model's partials
// ============================================================================
`timescale 1ns/1ps
`include "asu_defines.vh"

module partition_smoke_tb;

localparam VALUE_LANES = `ASU_VALUE_LANES;
localparam MAX_CYCLES  = 32768;
localparam DRAIN_OP    = 2'd2;

// ----------------------------------------------------------------------------
// Clock and vectors
// ----------------------------------------------------------------------------
reg clk = 1'b0;
always #0.5 clk = ~clk;

reg [336:0] stimulus [0:MAX_CYCLES-1];
reg [63:0]  partials [0:8*65-1];
reg [31:0]  counts   [0:10];
reg [7:0]   reports  [0:15];

string vectors;

// ----------------------------------------------------------------------------
// Device under test
// ----------------------------------------------------------------------------
reg         rst_n;
reg         rd_valid;
reg [7:0]   rd_tag;
reg [255:0] rd_data;
reg         cmd_valid;
reg [1:0]   cmd_op;
reg [2:0]   cmd_slot;
reg [63:0]  cmd_data;
reg         pt_ready;

wire        done_valid;
wire [2:0]  done_slot;
wire        done_error;
wire        pt_valid;
wire [63:0] pt_data;
wire        err_valid;
wire [3:0]  err_code;
wire [2:0]  err_slot;
wire [7:0]  scan_out;

asu_partition dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_valid   (rd_valid),
    .rd_tag     (rd_tag),
    .rd_data    (rd_data),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_data   (cmd_data),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .done_error (done_error),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .pt_ready   (pt_ready),
    .err_valid  (err_valid),
    .err_code   (err_code),
    .err_slot   (err_slot),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
);

// ----------------------------------------------------------------------------
// Bench state
// ----------------------------------------------------------------------------
integer cycle;
integer cycle_count;
integer errors;
integer requests;
integer finished;
integer slot;
integer report_count;

reg [7:0] done_pending;
reg       draining;
reg [2:0] drain_slot;
integer   drain_beat;
integer   drain_start;
integer   last_pt_cycle;
integer   fill_max;

// ----------------------------------------------------------------------------
// Done, drain and partial checks
// ----------------------------------------------------------------------------
// Outputs are sampled at the falling edge. A drain is issued in a cycle that
// carries no command of the stimulus, one request at a time.
always @(negedge clk) begin
    if (cycle >= 0 && cycle < cycle_count) begin
        if (done_valid) begin
            if (counts[1 + done_slot] == 0 || done_pending[done_slot]) begin
                $display("FAIL cycle %0d: done for slot %0d unexpected", cycle, done_slot);
                errors = errors + 1;
            end
            if (done_error !== counts[9][done_slot]) begin
                $display("FAIL cycle %0d: done_error %0d for slot %0d, expected %0d", cycle, done_error,
                         done_slot, counts[9][done_slot]);
                errors = errors + 1;
            end
            done_pending[done_slot] = 1'b1;
        end

        if (err_valid) begin
            if (report_count >= counts[10] || {1'b0, err_slot, err_code} !== reports[report_count]) begin
                $display("FAIL cycle %0d: error report code %x slot %0d unexpected", cycle, err_code, err_slot);
                errors = errors + 1;
            end
            report_count = report_count + 1;
        end

        if (pt_valid) begin
            if (!draining) begin
                $display("FAIL cycle %0d: partial beat without a drain", cycle);
                errors = errors + 1;
            end else begin
                if (pt_data !== partials[65 * drain_slot + drain_beat]) begin
                    $display("FAIL cycle %0d: slot %0d beat %0d got %016x, expected %016x", cycle, drain_slot,
                             drain_beat, pt_data, partials[65 * drain_slot + drain_beat]);
                    errors = errors + 1;
                end
                if (cycle - last_pt_cycle < 2) begin
                    $display("FAIL cycle %0d: partial beats in consecutive cycles", cycle);
                    errors = errors + 1;
                end
                last_pt_cycle = cycle;
                drain_beat = drain_beat + 1;
                if (drain_beat == counts[1 + drain_slot]) begin
                    draining = 1'b0;
                    finished = finished + 1;
                    $display("slot %0d drained in %0d cycles", drain_slot, cycle - drain_start);
                end
            end
        end

        if (dut.u_ingress.u_beat_buffer.fill > fill_max) begin
            fill_max = dut.u_ingress.u_beat_buffer.fill;
        end
    end
end

// pt_ready is a permission: a beat in cycle n needs pt_ready in cycle n - 2
reg [1:0] pt_ready_history;
always @(negedge clk) begin
    if (cycle > 1 && pt_valid && !pt_ready_history[1]) begin
        $display("FAIL cycle %0d: partial beat without permission", cycle);
        errors = errors + 1;
    end
    pt_ready_history <= {pt_ready_history[0], pt_ready};
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
task apply;
    input [336:0] word;
    begin
        rd_data   = word[255:0];
        rd_tag    = word[263:256];
        rd_valid  = word[264];
        cmd_valid = word[265];
        cmd_op    = word[267:266];
        cmd_slot  = word[270:268];
        cmd_data  = word[334:271];
        pt_ready  = word[335];
        rst_n     = word[336];
    end
endtask

initial begin
    errors        = 0;
    finished      = 0;
    requests      = 0;
    cycle         = -1;
    done_pending  = 8'd0;
    draining      = 1'b0;
    drain_beat    = 0;
    drain_start   = 0;
    last_pt_cycle = -10;
    fill_max      = 0;
    report_count  = 0;
    apply(337'd0);

    if (!$value$plusargs("vectors=%s", vectors)) begin
        $display("BENCH FAIL: no +vectors=DIR");
        $finish;
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/partials.hex"}, partials);
    $readmemh({vectors, "/reports.hex"}, reports);
    cycle_count = counts[0];
    for (slot = 0; slot < 8; slot = slot + 1) begin
        if (counts[1 + slot] != 0) requests = requests + 1;
    end
    $display("vectors %s: %0d cycles, %0d requests, lanes %0d", vectors, cycle_count, requests, VALUE_LANES);

    for (cycle = 0; cycle < cycle_count && finished < requests; cycle = cycle + 1) begin
        @(posedge clk);
        #0.1;
        apply(stimulus[cycle]);
        if (!cmd_valid && !draining && done_pending != 8'd0) begin
            for (slot = 7; slot >= 0; slot = slot - 1) begin
                if (done_pending[slot]) drain_slot = slot;
            end
            done_pending[drain_slot] = 1'b0;
            draining    = 1'b1;
            drain_beat  = 0;
            drain_start = cycle;
            cmd_valid   = 1'b1;
            cmd_op      = DRAIN_OP;
            cmd_slot    = drain_slot;
            cmd_data    = 64'd0;
        end
    end

    if (finished != requests) begin
        $display("FAIL: %0d of %0d requests drained in %0d cycles", finished, requests, cycle_count);
        errors = errors + 1;
    end
    if (report_count != counts[10]) begin
        $display("FAIL: %0d error reports, expected %0d", report_count, counts[10]);
        errors = errors + 1;
    end
    if (fill_max > dut.u_ingress.BUFFER_DEPTH - 2) begin
        $display("FAIL: beat buffer reached %0d of %0d entries on legal traffic", fill_max,
                 dut.u_ingress.BUFFER_DEPTH);
        errors = errors + 1;
    end
    $display("beat buffer peak %0d of %0d entries", fill_max, dut.u_ingress.BUFFER_DEPTH);
    $display("FIGURE partition_cycles %0d", cycle);

    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
end

initial begin
    #(MAX_CYCLES * 1.0 + 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
end

endmodule
