// ============================================================================
// error_merge_tb.sv : asu_error_merge testbench against a queue model
// ============================================================================
`timescale 1ns/1ps

module error_merge_tb;

// ----------------------------------------------------------------------------
// Run settings
// ----------------------------------------------------------------------------
int seed;
int cycles;
int report_percent;
int open_percent;
int slot_span;

// ----------------------------------------------------------------------------
// Clock and design
// ----------------------------------------------------------------------------
logic clk = 1'b0;
always #0.5 clk = ~clk;

logic        rst_n;
logic [3:0]  report_valid;
logic [15:0] report_code;
logic [11:0] report_slot;
logic        open_valid;
logic [2:0]  open_slot;
wire         err_valid;
wire  [3:0]  err_code;
wire  [2:0]  err_slot;

// the bench's rst_n stands for the spine's reset_n
asu_error_merge dut (
    .clk          (clk),
    .reset_n      (rst_n),
    .report_valid (report_valid),
    .report_code  (report_code),
    .report_slot  (report_slot),
    .open_valid   (open_valid),
    .open_slot    (open_slot),
    .err_valid    (err_valid),
    .err_code     (err_code),
    .err_slot     (err_slot)
);

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------
// Reports of one cycle are merged by slot in the next cycle, filtered against
// the kinds already sent for the slot since it opened in the cycle after, and
// queued behind a pending overflow report in the third. The queue holds four,
// and an entry leaves for the pins in every cycle that it is not empty.
logic [3:0] model_reported [8];
logic [6:0] model_queue [$];
bit         model_overflow;
bit         model_stage_valid [4];
logic [3:0] model_stage_code [4];
logic [2:0] model_stage_slot [4];
logic [6:0] model_filtered [$];
bit         expect_valid;
logic [6:0] expect_entry;

int failures = 0;
int reports_out = 0;
int overflows_out = 0;
int merges_seen = 0;
int lost_seen = 0;
longint now = 0;

// last edge at which each slot and kind was sent, and each slot opened, to
// check the once-only rule with a margin for reports queued before an opening
longint sent_edge [8][4];
longint open_edge [8];

task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
        $display("FAIL at edge %0d: %s", now, message);
endtask

task automatic model_step(input logic [3:0] valid, input logic [15:0] code, input logic [11:0] slot,
                          input logic opened, input logic [2:0] opened_slot);
    int          room;
    logic [3:0]  fresh;
    bit          any_lost;

    // pins
    expect_valid = (model_queue.size() != 0);
    if (expect_valid)
        expect_entry = model_queue.pop_front();
    room = 4 - model_queue.size();

    // queue, from the reports filtered one cycle before
    any_lost = 1'b0;
    if (model_overflow && (room > 0)) begin
        model_queue.push_back(7'd0);
        room           = room - 1;
        model_overflow = 1'b0;
    end
    while (model_filtered.size() != 0) begin
        if (room > 0) begin
            model_queue.push_back(model_filtered.pop_front());
            room = room - 1;
        end else begin
            void'(model_filtered.pop_front());
            any_lost = 1'b1;
        end
    end
    if (any_lost) begin
        model_overflow = 1'b1;
        lost_seen      = lost_seen + 1;
    end

    // filter
    for (int index = 0; index < 4; index++) begin
        if (model_stage_valid[index]) begin
            fresh = model_stage_code[index] & ~model_reported[model_stage_slot[index]];
            if (fresh != 4'd0) begin
                model_reported[model_stage_slot[index]] = model_reported[model_stage_slot[index]] | fresh;
                model_filtered.push_back({fresh, model_stage_slot[index]});
            end
        end
    end
    if (opened)
        model_reported[opened_slot] = 4'd0;

    // merge of this cycle's reports
    for (int index = 0; index < 4; index++) begin
        model_stage_valid[index] = valid[index];
        model_stage_slot[index]  = slot[3*index +: 3];
        model_stage_code[index]  = code[4*index +: 4];
        for (int other = 0; other < 4; other++) begin
            if (valid[other] && (slot[3*other +: 3] == slot[3*index +: 3])) begin
                if (other < index)
                    model_stage_valid[index] = 1'b0;
                if (other != index)
                    model_stage_code[index] = model_stage_code[index] | code[4*other +: 4];
            end
        end
        if (valid[index] && !model_stage_valid[index])
            merges_seen = merges_seen + 1;
    end
endtask

task automatic model_reset();
    model_queue.delete();
    model_filtered.delete();
    model_overflow = 1'b0;
    expect_valid   = 1'b0;
    for (int index = 0; index < 8; index++) begin
        model_reported[index] = 4'd0;
        open_edge[index]      = 0;
        for (int kind = 0; kind < 4; kind++) begin
            sent_edge[index][kind] = 0;
        end
    end
    for (int index = 0; index < 4; index++) begin
        model_stage_valid[index] = 1'b0;
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus and checks
// ----------------------------------------------------------------------------
logic [3:0]  next_valid;
logic [15:0] next_code;
logic [11:0] next_slot;
logic        next_open;
logic [2:0]  next_open_slot;
int          reset_left;
bit          reset_sampled;
bit          expect_overflow;

initial begin
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
        cycles = 20000;
    if (!$value$plusargs("report_percent=%d", report_percent))
        report_percent = 20;
    if (!$value$plusargs("open_percent=%d", open_percent))
        open_percent = 5;
    if (!$value$plusargs("slot_span=%d", slot_span))
        slot_span = 8;
    expect_overflow = $test$plusargs("expect_overflow");
    void'($urandom(seed));
    reset_sampled = 1'b0;
    rst_n        = 1'b0;
    reset_left   = 4;
    report_valid = 4'd0;
    report_code  = 16'd0;
    report_slot  = 12'd0;
    open_valid   = 1'b0;
    open_slot    = 3'd0;
    model_reset();
end

always @(posedge clk) begin
    now = now + 1;

    // design outputs of the cycle that ends here, low from the cycle after
    // the first edge that samples rst_n low
    if (!reset_sampled) begin
        if (err_valid)
            fail("err_valid high in reset");
    end else begin
        if (err_valid !== expect_valid) begin
            fail($sformatf("err_valid %b, expected %b", err_valid, expect_valid));
        end else if (err_valid && ({err_code, err_slot} !== expect_entry)) begin
            fail($sformatf("report slot %0d code %b, expected slot %0d code %b",
                           err_slot, err_code, expect_entry[2:0], expect_entry[6:3]));
        end
        if (err_valid) begin
            if (err_code == 4'd0) begin
                overflows_out = overflows_out + 1;
                if (err_slot != 3'd0)
                    fail("overflow report with a slot");
            end else begin
                reports_out = reports_out + 1;
                for (int kind = 0; kind < 4; kind++) begin
                    if (err_code[kind]) begin
                        if (sent_edge[err_slot][kind] > open_edge[err_slot] + 8)
                            fail($sformatf("kind %0d of slot %0d sent twice", kind, err_slot));
                        sent_edge[err_slot][kind] = now;
                    end
                end
            end
        end
    end
    reset_sampled = rst_n;

    // model advance with the inputs of the cycle that ends here
    if (!rst_n) begin
        model_reset();
    end else begin
        model_step(report_valid, report_code, report_slot, open_valid, open_slot);
        if (open_valid)
            open_edge[open_slot] = now;
    end

    // next inputs
    for (int index = 0; index < 4; index++) begin
        next_valid[index]         = (($urandom % 100) < report_percent);
        next_code[4*index +: 4]   = 4'd1 + ($urandom % 15);
        next_slot[3*index +: 3]   = $urandom % slot_span;
    end
    next_open      = (($urandom % 100) < open_percent);
    next_open_slot = $urandom % slot_span;
    if ((now % 5000) == 2500)
        reset_left = 4;
    if (reset_left > 0) begin
        rst_n      <= 1'b0;
        reset_left  = reset_left - 1;
    end else begin
        rst_n <= 1'b1;
    end
    report_valid <= next_valid;
    report_code  <= next_code;
    report_slot  <= next_slot;
    open_valid   <= next_open;
    open_slot    <= next_open_slot;

    if (now >= cycles) begin
        $display("error_merge_tb: %0d reports, %0d overflow reports, %0d merged, %0d cycles with a loss",
                 reports_out, overflows_out, merges_seen, lost_seen);
        if ((reports_out == 0) || (merges_seen == 0))
            fail("the run did not reach reports and merges");
        if (expect_overflow && (overflows_out == 0))
            fail("the run did not reach an overflow report");
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end
end

endmodule
