// ============================================================================
// asu_error_merge.v : error report merge, filter, queue and err launch
// ============================================================================
module asu_error_merge (
    input  wire        clk,
    input  wire        reset_n,

    input  wire [3:0]  report_valid,
    input  wire [15:0] report_code,
    input  wire [11:0] report_slot,

    input  wire        open_valid,
    input  wire [2:0]  open_slot,

    output reg         err_valid,
    output reg  [3:0]  err_code,
    output reg  [2:0]  err_slot
);

// ----------------------------------------------------------------------------
// Merge of one cycle's reports
// ----------------------------------------------------------------------------
// The first report of each slot carries the kinds of every report of that
// slot in the cycle, and the others are dropped.
reg [3:0] leader;
reg [3:0] merged_code [0:3];
integer   first;
integer   second;

always @(*) begin
    for (first = 0; first < 4; first = first + 1) begin
        leader[first]      = report_valid[first];
        merged_code[first] = 4'd0;
        for (second = 0; second < 4; second = second + 1) begin
            if (report_valid[second] && (report_slot[3*second +: 3] == report_slot[3*first +: 3])) begin
                merged_code[first] = merged_code[first] | report_code[4*second +: 4];
                if (second < first)
                    leader[first] = 1'b0;
            end
        end
    end
end

reg [3:0]  stage_valid;
reg [15:0] stage_code;
reg [11:0] stage_slot;

always @(posedge clk) begin
    if (!reset_n)
        stage_valid <= 4'd0;
    else
        stage_valid <= leader;
end

always @(posedge clk) begin
    stage_code <= {merged_code[3], merged_code[2], merged_code[1], merged_code[0]};
    stage_slot <= report_slot;
end

// ----------------------------------------------------------------------------
// Filter per slot and kind
// ----------------------------------------------------------------------------
// A kind is reported once for each slot between two openings. A kind whose
// report is lost to a full queue counts as reported, and the overflow report
// tells of the loss.
reg [3:0] reported [0:7];
reg [3:0] fresh_code [0:3];
reg [3:0] fresh;
integer   report;
integer   slot;

always @(*) begin
    for (report = 0; report < 4; report = report + 1) begin
        fresh_code[report] = stage_code[4*report +: 4] & ~reported[stage_slot[3*report +: 3]];
        fresh[report]      = stage_valid[report] & (fresh_code[report] != 4'd0);
    end
end

always @(posedge clk) begin
    if (!reset_n) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            reported[slot] <= 4'd0;
        end
    end else begin
        for (report = 0; report < 4; report = report + 1) begin
            if (fresh[report])
                reported[stage_slot[3*report +: 3]] <= reported[stage_slot[3*report +: 3]] | fresh_code[report];
        end
        if (open_valid)
            reported[open_slot] <= 4'd0;
    end
end

// each report keeps the number of reports ahead of it in its cycle
reg [1:0] ahead [0:3];

always @(*) begin
    ahead[0] = 2'd0;
    for (report = 1; report < 4; report = report + 1) begin
        ahead[report] = ahead[report-1] + {1'b0, fresh[report-1]};
    end
end

reg [3:0] filter_valid;
reg [6:0] filter_entry [0:3];
reg [1:0] filter_rank [0:3];

always @(posedge clk) begin
    if (!reset_n)
        filter_valid <= 4'd0;
    else
        filter_valid <= fresh;
end

always @(posedge clk) begin
    for (report = 0; report < 4; report = report + 1) begin
        filter_entry[report] <= {fresh_code[report], stage_slot[3*report +: 3]};
        filter_rank[report]  <= ahead[report];
    end
end

// ----------------------------------------------------------------------------
// Report queue
// ----------------------------------------------------------------------------
// Candidates in order: a pending overflow report, then reports 0 to 3. Each
// takes the next free entry, and a report with none left is lost.
reg [6:0] queue_entry [0:3];
reg [1:0] queue_head;
reg [1:0] queue_tail;
reg [2:0] queue_count;
reg       overflow_pending;

wire       pop  = (queue_count != 3'd0);
wire [2:0] room = pop ? (3'd5 - queue_count) : 3'd4;

reg [4:0] candidate;
reg [6:0] candidate_entry [0:4];
reg [2:0] candidate_rank [0:4];
reg [4:0] accepted;
reg [2:0] accepted_count;
reg       lost;
integer   index;

always @(*) begin
    candidate[0]       = overflow_pending;
    candidate_entry[0] = 7'd0;
    candidate_rank[0]  = 3'd0;
    for (index = 0; index < 4; index = index + 1) begin
        candidate[index+1]       = filter_valid[index];
        candidate_entry[index+1] = filter_entry[index];
        candidate_rank[index+1]  = {1'b0, filter_rank[index]} + {2'd0, overflow_pending};
    end
    accepted_count = 3'd0;
    lost           = 1'b0;
    for (index = 0; index < 5; index = index + 1) begin
        accepted[index] = candidate[index] & (candidate_rank[index] < room);
        accepted_count  = accepted_count + {2'd0, accepted[index]};
        if (index > 0)
            lost = lost | (candidate[index] & ~accepted[index]);
    end
end

always @(posedge clk) begin
    if (!reset_n) begin
        queue_head       <= 2'd0;
        queue_tail       <= 2'd0;
        queue_count      <= 3'd0;
        overflow_pending <= 1'b0;
    end else begin
        queue_head       <= queue_head + {1'b0, pop};
        queue_tail       <= queue_tail + accepted_count[1:0];
        queue_count      <= queue_count - {2'd0, pop} + accepted_count;
        overflow_pending <= (overflow_pending & ~accepted[0]) | lost;
    end
end

always @(posedge clk) begin
    for (index = 0; index < 5; index = index + 1) begin
        if (accepted[index])
            queue_entry[queue_tail + candidate_rank[index][1:0]] <= candidate_entry[index];
    end
end

// ----------------------------------------------------------------------------
// Error launch registers
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!reset_n)
        err_valid <= 1'b0;
    else
        err_valid <= pop;
end

always @(posedge clk) begin
    if (!reset_n) begin
        err_code <= 4'd0;
        err_slot <= 3'd0;
    end else if (pop) begin
        err_code <= queue_entry[queue_head][6:3];
        err_slot <= queue_entry[queue_head][2:0];
    end
end

endmodule
