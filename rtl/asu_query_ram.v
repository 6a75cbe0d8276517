// ============================================================================
// asu_query_ram.v : query element memory, two 64x64 macros
// ============================================================================
module asu_query_ram (
    input  wire         clk,

    input  wire         read_enable,
    input  wire [5:0]   read_addr,
    output wire [127:0] read_data,

    input  wire         write_enable,
    input  wire [6:0]   write_addr,
    input  wire [63:0]  write_data
);

// Packet p of a slot goes to macro p[0] at word {slot, p[3:1]}, so one read
// address returns a whole 16-element group. A slot's query is read only once
// it is complete, or for a key beat consumed as zero data whose products are
// zero anyway, so the design never depends on a read that meets a write of
// the same word.
wire [5:0] write_word  = {write_addr[6:4], write_addr[3:1]};
wire       write_even  = write_enable & ~write_addr[0];
wire       write_odd   = write_enable &  write_addr[0];

fakeregfile_64x64 u_macro0 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_word),
    .ren_in    (read_enable),
    .wen_in    (write_even),
    .rdata_out (read_data[63:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
);

fakeregfile_64x64 u_macro1 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr),
    .waddr_in  (write_word),
    .ren_in    (read_enable),
    .wen_in    (write_odd),
    .rdata_out (read_data[127:64]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
);

endmodule
