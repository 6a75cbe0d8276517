// ============================================================================
// asu_packet_parser.v : packet capture, queue, framing and slot opening
// ============================================================================
module asu_packet_parser (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        pkt_valid_pin,
    input  wire        pkt_first_pin,
    input  wire [63:0] pkt_data_pin,
    output reg         pkt_ready_launch,

    input  wire [7:0]  slot_busy,
    input  wire        command_grant,
    output wire        command_issue,
    output wire [1:0]  command_op,
    output wire [2:0]  command_slot,
    output wire [63:0] command_data,
    output wire [19:0] command_valid_rows,

    output wire        open_valid,
    output wire [2:0]  open_slot,
    output wire [7:0]  open_id,
    output wire        open_hd
);

localparam COMMAND_SETUP = 2'd0;
localparam COMMAND_QUERY = 2'd1;

// ----------------------------------------------------------------------------
// Capture registers and transfer detection
// ----------------------------------------------------------------------------
// A packet at the pins in cycle c is captured here in cycle c + 2. The
// pkt_ready that the sender saw with it is the launch register of cycle
// c - 1, which is delayed here instead of being brought back from the hub.
// ready_shown is cleared by the spine's reset, which is the rst_n port two
// cycles late, so it matches the hub's pin register that rst_n clears.
reg        pkt_valid_capture;
reg        pkt_first_capture;
reg [63:0] pkt_data_capture;
reg        ready_q1;
reg        ready_q2;
reg        ready_shown;

always @(posedge clk) begin
    pkt_valid_capture <= pkt_valid_pin;
    pkt_first_capture <= pkt_first_pin;
    pkt_data_capture  <= pkt_data_pin;
    ready_q1          <= pkt_ready_launch;
    ready_q2          <= ready_q1;
end

always @(posedge clk) begin
    if (!reset_n)
        ready_shown <= 1'b0;
    else
        ready_shown <= ready_q2;
end

wire transfer = pkt_valid_capture & ready_shown;

// ----------------------------------------------------------------------------
// Packet queue
// ----------------------------------------------------------------------------
reg  [5:0]   entry_valid;
wire [5:0]   entry_first;
wire [383:0] entry_data;
reg  [2:0]   write_pointer;
reg  [2:0]   read_pointer;
reg  [2:0]   queue_count;

wire        head_valid = entry_valid[read_pointer];
wire        head_first = entry_first[read_pointer];
wire [63:0] head_data  = entry_data[64*read_pointer +: 64];
wire        pop;

wire [2:0] write_next = (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
wire [2:0] read_next  = (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;

always @(posedge clk) begin
    if (!reset_n) begin
        entry_valid   <= 6'd0;
        write_pointer <= 3'd0;
        read_pointer  <= 3'd0;
        queue_count   <= 3'd0;
    end else begin
        if (transfer) begin
            entry_valid[write_pointer] <= 1'b1;
            write_pointer              <= write_next;
        end
        if (pop) begin
            entry_valid[read_pointer] <= 1'b0;
            read_pointer              <= read_next;
        end
        queue_count <= queue_count + {2'd0, transfer} - {2'd0, pop};
    end
end

// each entry sits behind its own clock gate, open only when it is written
genvar entry;
generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : entries
        reg         first;
        reg  [63:0] data;
        wire        entry_clk;

        asu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (transfer & (write_pointer == entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
            first <= pkt_first_capture;
            data  <= pkt_data_capture;
        end

        assign entry_first[entry]         = first;
        assign entry_data[64*entry +: 64] = data;
    end
endgenerate

// Checked from the first cycle after a reset, since the registers start
// at random in gate simulation and the reset pipeline with them
reg checks_armed = 1'b0;

always @(posedge clk) begin
    if (!reset_n)
        checks_armed <= 1'b1;
    if (reset_n && checks_armed) begin
        assert (!(transfer && (queue_count == 3'd6)))
            else $error("asu_packet_parser: packet transferred into a full queue");
    end
end

// ----------------------------------------------------------------------------
// Startup
// ----------------------------------------------------------------------------
// pkt_ready is launched from the second cycle out of the spine's reset, so
// it reaches the pins 4 cycles after the first edge that samples rst_n high,
// when every partition has left reset.
reg startup_done;

always @(posedge clk) begin
    if (!reset_n)
        startup_done <= 1'b0;
    else
        startup_done <= 1'b1;
end

// ----------------------------------------------------------------------------
// Ready
// ----------------------------------------------------------------------------
// A pkt_ready launched in cycle c is captured here with its packet in cycle
// c + 3, so the queue keeps room for the captured transfer, the three launch
// values in flight and the new one. A streaming sender keeps one entry
// queued, so six entries hold pkt_ready high. The pop stays out of the
// count, to keep it off this path.
//
// A header for a busy slot lowers pkt_ready from the capture stage, which
// the pins show 4 cycles after its transfer, and then from the queue for as
// long as it waits.
reg [5:0] entry_blocked;
integer   waiting;

always @(*) begin
    for (waiting = 0; waiting < 6; waiting = waiting + 1) begin
        entry_blocked[waiting] = entry_valid[waiting] & entry_first[waiting] & slot_busy[entry_data[64*waiting+8 +: 3]];
    end
end

wire       capture_blocked = transfer & pkt_first_capture & slot_busy[pkt_data_capture[10:8]];
wire [3:0] claimed         = {1'b0, queue_count} + {3'd0, transfer} + {3'd0, pkt_ready_launch} + {3'd0, ready_q1} + {3'd0, ready_q2};
wire       room            = (claimed <= 4'd5);

always @(posedge clk) begin
    if (!reset_n)
        pkt_ready_launch <= 1'b0;
    else
        pkt_ready_launch <= startup_done & room & ~capture_blocked & ~(|entry_blocked);
end

// ----------------------------------------------------------------------------
// Framing
// ----------------------------------------------------------------------------
reg       expect_query;
reg [2:0] query_slot;
reg [3:0] query_remaining;

wire [2:0] header_slot  = head_data[10:8];
wire       header_hd    = head_data[12];
wire       discard      = head_valid & ~expect_query & ~head_first;
wire       header_ready = head_valid & ~expect_query & head_first & ~slot_busy[header_slot];
wire       query_ready  = head_valid & expect_query;

assign command_issue = command_grant & (header_ready | query_ready);
assign pop           = discard | command_issue;

always @(posedge clk) begin
    if (!reset_n) begin
        expect_query <= 1'b0;
    end else if (command_issue) begin
        if (!expect_query)
            expect_query <= 1'b1;
        else if (query_remaining == 4'd0)
            expect_query <= 1'b0;
    end
end

always @(posedge clk) begin
    if (command_issue) begin
        if (!expect_query) begin
            query_slot      <= header_slot;
            query_remaining <= header_hd ? 4'd15 : 4'd7;
        end else begin
            query_remaining <= query_remaining - 4'd1;
        end
    end
end

// ----------------------------------------------------------------------------
// Setup fields
// ----------------------------------------------------------------------------
// A scale with exponent 255 is sent as the largest finite BF16 of its sign.
wire [15:0] scale         = head_data[63:48];
wire [15:0] scale_finite  = (scale[14:7] == 8'hFF) ? {scale[15], 15'h7F7F} : scale;
wire [5:0]  valid_keys    = head_data[37:32];
wire [63:0] setup_data    = {16'd0, scale_finite, 9'd0, head_data[11], head_data[12], 5'd0, head_data[31:16]};

// v_g = (nval + 4 - g) / 4, which is nval / 4 plus one where nval mod 4 >= g
wire [4:0]  key_groups    = {1'b0, valid_keys[5:2]};
wire [4:0]  rows_group0   = key_groups + 5'd1;
wire [4:0]  rows_group1   = key_groups + {4'd0, (valid_keys[1:0] >= 2'd1)};
wire [4:0]  rows_group2   = key_groups + {4'd0, (valid_keys[1:0] >= 2'd2)};
wire [4:0]  rows_group3   = key_groups + {4'd0, (valid_keys[1:0] == 2'd3)};
wire [19:0] setup_rows    = {rows_group3, rows_group2, rows_group1, rows_group0};

assign command_op         = expect_query ? COMMAND_QUERY : COMMAND_SETUP;
assign command_slot       = expect_query ? query_slot : header_slot;
assign command_data       = expect_query ? head_data : setup_data;
assign command_valid_rows = expect_query ? 20'd0 : setup_rows;

assign open_valid = command_issue & ~expect_query;
assign open_slot  = header_slot;
assign open_id    = head_data[7:0];
assign open_hd    = header_hd;

endmodule
