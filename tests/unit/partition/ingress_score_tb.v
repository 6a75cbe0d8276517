// ============================================================================
// ingress_score_tb.v : ingress, beat buffer and score unit bench
// ============================================================================
`timescale 1ns/1ps
`include "asu_defines.vh"

module ingress_score_tb;

localparam VALUE_LANES   = `ASU_VALUE_LANES;
localparam MAX_CYCLES    = 65536;
localparam MAX_SCORES    = 4096;
localparam MAX_BEATS     = 8192;
localparam MAX_REPORTS   = 1024;

// ----------------------------------------------------------------------------
// Clock and vectors
// ----------------------------------------------------------------------------
reg clk = 1'b0;
always #0.5 clk = ~clk;

reg [335:0] stimulus         [0:MAX_CYCLES-1];
reg [43:0]  expected_scores  [0:MAX_SCORES-1];
reg [271:0] expected_beats   [0:MAX_BEATS-1];
reg [7:0]   expected_reports [0:MAX_REPORTS-1];
reg [31:0]  counts           [0:4];

string vectors;

// ----------------------------------------------------------------------------
// Device under test
// ----------------------------------------------------------------------------
reg         rst_n;
reg         rd_valid;
reg [7:0]   rd_tag;
reg [255:0] rd_data;
reg         setup_valid;
reg         query_valid;
reg [2:0]   command_slot;
reg [63:0]  command_data;
reg         beat_ready;

wire [3:0]   query_index;
wire [7:0]   slot_hd128;
wire [7:0]   slot_error;
wire         report_valid;
wire [3:0]   report_code;
wire [2:0]   report_slot;

wire         key_valid;
wire [2:0]   key_slot;
wire [127:0] key_elements;
wire [2:0]   key_word;
wire         key_row_last;
wire [3:0]   key_row;
wire         key_row_valid;
wire         key_first_block;
wire         key_hd128;
wire [15:0]  key_scale;

wire         beat_valid;
wire [255:0] beat_data;
wire [2:0]   beat_slot;
wire [3:0]   beat_row;
wire [1:0]   beat_index;
wire         beat_hd128;
wire         beat_first_block;
wire         beat_last;

wire         query_read_enable;
wire [5:0]   query_read_addr;
wire [127:0] query_read_data;

wire         score_valid;
wire [31:0]  score_value;
wire [2:0]   score_slot;
wire [3:0]   score_row;
wire         score_row_valid;
wire         score_first_block;

asu_ingress #(
    .VALUE_LANES      (VALUE_LANES)
) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_data          (rd_data),
    .command_slot     (command_slot),
    .command_data     (command_data),
    .setup_valid      (setup_valid),
    .query_valid      (query_valid),
    .query_index      (query_index),
    .slot_hd128       (slot_hd128),
    .slot_error       (slot_error),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_slot      (report_slot),
    .key_valid        (key_valid),
    .key_slot         (key_slot),
    .key_elements     (key_elements),
    .key_word         (key_word),
    .key_row_last     (key_row_last),
    .key_row          (key_row),
    .key_row_valid    (key_row_valid),
    .key_first_block  (key_first_block),
    .key_hd128        (key_hd128),
    .key_scale        (key_scale),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_row         (beat_row),
    .beat_index       (beat_index),
    .beat_hd128       (beat_hd128),
    .beat_first_block (beat_first_block),
    .beat_last        (beat_last)
);

asu_query_ram u_query_ram (
    .clk          (clk),
    .read_enable  (query_read_enable),
    .read_addr    (query_read_addr),
    .read_data    (query_read_data),
    .write_enable (query_valid & rst_n),
    .write_addr   ({command_slot, query_index}),
    .write_data   (command_data)
);

asu_score u_score (
    .clk               (clk),
    .rst_n             (rst_n),
    .key_valid         (key_valid),
    .key_slot          (key_slot),
    .key_elements      (key_elements),
    .key_word          (key_word),
    .key_row_last      (key_row_last),
    .key_row           (key_row),
    .key_row_valid     (key_row_valid),
    .key_first_block   (key_first_block),
    .key_hd128         (key_hd128),
    .key_scale         (key_scale),
    .query_read_enable (query_read_enable),
    .query_read_addr   (query_read_addr),
    .query_read_data   (query_read_data),
    .score_valid       (score_valid),
    .score_value       (score_value),
    .score_slot        (score_slot),
    .score_row         (score_row),
    .score_row_valid   (score_row_valid),
    .score_first_block (score_first_block)
);

// ----------------------------------------------------------------------------
// Drive
// ----------------------------------------------------------------------------
integer cycle;
integer cycle_count;
integer score_count;
integer beat_count;
integer report_count;
integer errors;

task apply;
    input [335:0] word;
    begin
        rd_data      = word[255:0];
        rd_tag       = word[263:256];
        rd_valid     = word[264];
        setup_valid  = word[265];
        query_valid  = word[266];
        command_slot = word[269:267];
        command_data = word[333:270];
        beat_ready   = word[334];
        rst_n        = word[335];
    end
endtask

// ----------------------------------------------------------------------------
// Output checks
// ----------------------------------------------------------------------------
// Outputs are sampled at the falling edge, half a cycle after the inputs.
always @(negedge clk) begin
    if (cycle >= 0 && cycle < cycle_count) begin
        if (score_valid) begin
            if (score_count >= counts[1]) begin
                $display("FAIL cycle %0d: unexpected score slot %0d row %0d", cycle, score_slot, score_row);
                errors = errors + 1;
            end else if ({score_first_block, score_row_valid, score_row, score_slot, score_value}
                         !== expected_scores[score_count][40:0]) begin
                $display("FAIL cycle %0d: score %0d got first %0d valid %0d row %0d slot %0d value %08x, expected %011x",
                         cycle, score_count, score_first_block, score_row_valid, score_row, score_slot,
                         score_value, expected_scores[score_count]);
                errors = errors + 1;
            end
            score_count = score_count + 1;
        end

        if (report_valid && rst_n) begin
            if (report_count >= counts[3]) begin
                $display("FAIL cycle %0d: unexpected report code %x slot %0d", cycle, report_code, report_slot);
                errors = errors + 1;
            end else if ({1'b0, report_slot, report_code} !== expected_reports[report_count]) begin
                $display("FAIL cycle %0d: report %0d got code %x slot %0d, expected %02x",
                         cycle, report_count, report_code, report_slot, expected_reports[report_count]);
                errors = errors + 1;
            end
            report_count = report_count + 1;
        end

        if (beat_valid && beat_ready && rst_n) begin
            if (beat_count >= counts[2]) begin
                $display("FAIL cycle %0d: unexpected value beat slot %0d row %0d", cycle, beat_slot, beat_row);
                errors = errors + 1;
            end else if ({4'd0, beat_last, beat_first_block, beat_hd128, beat_index, beat_row, beat_slot, beat_data}
                         !== expected_beats[beat_count]) begin
                $display("FAIL cycle %0d: value beat %0d got last %0d first %0d hd128 %0d index %0d row %0d slot %0d",
                         cycle, beat_count, beat_last, beat_first_block, beat_hd128, beat_index, beat_row, beat_slot);
                errors = errors + 1;
            end
            beat_count = beat_count + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
initial begin
    errors       = 0;
    score_count  = 0;
    beat_count   = 0;
    report_count = 0;
    cycle        = -1;
    apply(336'd0);

    if (!$value$plusargs("vectors=%s", vectors)) begin
        $display("BENCH FAIL: no +vectors=DIR");
        $finish;
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    if (counts[1] != 0) $readmemh({vectors, "/scores.hex"}, expected_scores);
    if (counts[2] != 0) $readmemh({vectors, "/beats.hex"}, expected_beats);
    if (counts[3] != 0) $readmemh({vectors, "/reports.hex"}, expected_reports);
    cycle_count = counts[0];
    $display("vectors %s: %0d cycles, %0d scores, %0d value beats, %0d reports, lanes %0d",
             vectors, cycle_count, counts[1], counts[2], counts[3], VALUE_LANES);

    for (cycle = 0; cycle < cycle_count; cycle = cycle + 1) begin
        @(posedge clk);
        #0.1;
        apply(stimulus[cycle]);
    end
    @(posedge clk);
    #0.1;

    if (score_count != counts[1]) begin
        $display("FAIL: %0d scores, expected %0d", score_count, counts[1]);
        errors = errors + 1;
    end
    if (beat_count != counts[2]) begin
        $display("FAIL: %0d value beats, expected %0d", beat_count, counts[2]);
        errors = errors + 1;
    end
    if (report_count != counts[3]) begin
        $display("FAIL: %0d reports, expected %0d", report_count, counts[3]);
        errors = errors + 1;
    end
    if (slot_error !== counts[4][7:0]) begin
        $display("FAIL: error flags %02x, expected %02x", slot_error, counts[4][7:0]);
        errors = errors + 1;
    end

    $display("checked %0d scores, %0d value beats, %0d reports", score_count, beat_count, report_count);
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
end

// watchdog
initial begin
    #(MAX_CYCLES * 1.0 + 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
end

endmodule
