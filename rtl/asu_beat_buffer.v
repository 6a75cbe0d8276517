// ============================================================================
// asu_beat_buffer.v : value beat FIFO ahead of the value unit
// ============================================================================
module asu_beat_buffer #(
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push_valid,
    input  wire [255:0] push_data,
    input  wire         push_zero,
    input  wire [2:0]   push_slot,
    input  wire [3:0]   push_row,
    input  wire [1:0]   push_index,
    input  wire         push_hd128,
    input  wire         push_first_block,
    input  wire         push_last,
    output wire         full,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [255:0] beat_data,
    output wire [2:0]   beat_slot,
    output wire [3:0]   beat_row,
    output wire [1:0]   beat_index,
    output wire         beat_hd128,
    output wire         beat_first_block,
    output wire         beat_last
);

localparam POINTER_WIDTH = (DEPTH > 8) ? 4 : 3;

localparam integer LAST_NUMBER = DEPTH - 1;
localparam integer FULL_NUMBER = DEPTH;

localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_NUMBER[POINTER_WIDTH-1:0];
localparam [POINTER_WIDTH:0]   FULL_FILL  = FULL_NUMBER[POINTER_WIDTH:0];

// entry fields: data, then {last, first_block, hd128, index, row, slot, zero}
localparam META_WIDTH = 13;

// ----------------------------------------------------------------------------
// Pointers and fill level
// ----------------------------------------------------------------------------
reg [POINTER_WIDTH-1:0] write_pointer;
reg [POINTER_WIDTH-1:0] read_pointer;
reg [POINTER_WIDTH:0]   fill;

wire push = push_valid & ~full;
wire pop  = beat_valid & beat_ready;

assign full       = (fill == FULL_FILL);
assign beat_valid = (fill != {(POINTER_WIDTH+1){1'b0}});

always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 0;
        read_pointer  <= 0;
        fill          <= 0;
    end else begin
        if (push) begin
            write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
        end
        if (pop) begin
            read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
        end
        if (push & ~pop) begin
            fill <= fill + 1'b1;
        end else if (pop & ~push) begin
            fill <= fill - 1'b1;
        end
    end
end

// ----------------------------------------------------------------------------
// Entries
// ----------------------------------------------------------------------------
// Every entry's data and fields sit behind their own clock gate, which opens
// only when that entry is written.
wire [META_WIDTH-1:0] push_meta = {push_last, push_first_block, push_hd128, push_index,
                                   push_row, push_slot, push_zero};

wire [256*DEPTH-1:0]        entry_data;
wire [META_WIDTH*DEPTH-1:0] entry_meta;

genvar entry;
generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        reg [255:0]            data;
        reg [META_WIDTH-1:0]   meta;

        wire entry_clk;
        asu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
            data <= push_data;
            meta <= push_meta;
        end

        assign entry_data[256 * entry +: 256]               = data;
        assign entry_meta[META_WIDTH * entry +: META_WIDTH] = meta;
    end
endgenerate

// ----------------------------------------------------------------------------
// Head of queue
// ----------------------------------------------------------------------------
wire [255:0]          head_data = entry_data[256 * read_pointer +: 256];
wire [META_WIDTH-1:0] head_meta = entry_meta[META_WIDTH * read_pointer +: META_WIDTH];

// a beat consumed as zero data keeps its bits and leaves as zero
assign beat_data        = head_meta[0] ? 256'd0 : head_data;
assign beat_slot        = head_meta[3:1];
assign beat_row         = head_meta[7:4];
assign beat_index       = head_meta[9:8];
assign beat_hd128       = head_meta[10];
assign beat_first_block = head_meta[11];
assign beat_last        = head_meta[12];

endmodule
