// ============================================================================
// asu_accum_ram.v : four 128x64 accumulator macros
// ============================================================================
module asu_accum_ram (
    input  wire         clk,

    input  wire [3:0]   read_enable,
    input  wire [27:0]  read_addr,
    output wire [255:0] read_data,

    input  wire [3:0]   write_enable,
    input  wire [27:0]  write_addr,
    input  wire [255:0] write_data,
    input  wire [255:0] write_mask
);

// Element d of a slot lies in macro d mod 4 at word {slot, d / 8}, in the
// upper half when (d / 4) mod 2 is 1. Odd rows at hd 64 use words 8 to 15.

fakeregfile_128x64 u_macro0 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr[6:0]),
    .waddr_in  (write_addr[6:0]),
    .ren_in    (read_enable[0]),
    .wen_in    (write_enable[0]),
    .rdata_out (read_data[63:0]),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask[63:0])
);

fakeregfile_128x64 u_macro1 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr[13:7]),
    .waddr_in  (write_addr[13:7]),
    .ren_in    (read_enable[1]),
    .wen_in    (write_enable[1]),
    .rdata_out (read_data[127:64]),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask[127:64])
);

fakeregfile_128x64 u_macro2 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr[20:14]),
    .waddr_in  (write_addr[20:14]),
    .ren_in    (read_enable[2]),
    .wen_in    (write_enable[2]),
    .rdata_out (read_data[191:128]),
    .wdata_in  (write_data[191:128]),
    .wmask_in  (write_mask[191:128])
);

fakeregfile_128x64 u_macro3 (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_addr[27:21]),
    .waddr_in  (write_addr[27:21]),
    .ren_in    (read_enable[3]),
    .wen_in    (write_enable[3]),
    .rdata_out (read_data[255:192]),
    .wdata_in  (write_data[255:192]),
    .wmask_in  (write_mask[255:192])
);

endmodule
