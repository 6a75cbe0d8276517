// ============================================================================
// asu_score.v : query-key dot product and score scaling
// ============================================================================
module asu_score (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         key_valid,
    input  wire [2:0]   key_slot,
    input  wire [127:0] key_elements,
    input  wire [2:0]   key_word,
    input  wire         key_row_last,
    input  wire [3:0]   key_row,
    input  wire         key_row_valid,
    input  wire         key_first_block,
    // the head dimension only sets how many groups make a row
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         key_hd128,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]  key_scale,

    output wire         query_read_enable,
    output wire [5:0]   query_read_addr,
    input  wire [127:0] query_read_data,

    output wire         score_valid,
    output wire [31:0]  score_value,
    output wire [2:0]   score_slot,
    output wire [3:0]   score_row,
    output wire         score_row_valid,
    output wire         score_first_block
);

// group stages 0 to 4, the row sum in 5 to 7, I(S) in 8 and 9 and the scale
// in 10 to 12
localparam GROUP_STAGES = 5;
localparam ROW_STAGES   = 8;

// row fields {scale, first_block, row_valid, row, slot}
localparam ROW_WIDTH = 25;

// |P| < 225 * 2^28 fits 37 bits with sign. The carry-save pairs are kept
// at the full 44 bits of the row sum, because the two words of a pair can't
// be sign-extended one by one.
localparam TERM_WIDTH  = 37;
localparam GROUP_WIDTH = 44;

genvar i;

// ----------------------------------------------------------------------------
// Carry-save adder
// ----------------------------------------------------------------------------
function [2*GROUP_WIDTH-1:0] compress;
    input [GROUP_WIDTH-1:0] a;
    input [GROUP_WIDTH-1:0] b;
    input [GROUP_WIDTH-1:0] c;
    reg   [GROUP_WIDTH-2:0] carry;
    begin
        // the carry out of the top bit is dropped, the sums are modulo 2^44
        carry    = (a[GROUP_WIDTH-2:0] & b[GROUP_WIDTH-2:0]) | (a[GROUP_WIDTH-2:0] & c[GROUP_WIDTH-2:0])
                 | (b[GROUP_WIDTH-2:0] & c[GROUP_WIDTH-2:0]);
        compress = {carry, 1'b0, a ^ b ^ c};
    end
endfunction

// ----------------------------------------------------------------------------
// Group control and row fields
// ----------------------------------------------------------------------------
reg [GROUP_STAGES-1:0]           group_valid;
reg [GROUP_STAGES-1:0]           group_row_last;
reg [ROW_WIDTH*GROUP_STAGES-1:0] group_row;

always @(posedge clk) begin
    if (!rst_n) begin
        group_valid <= {GROUP_STAGES{1'b0}};
    end else begin
        group_valid <= {group_valid[GROUP_STAGES-2:0], key_valid};
    end
    group_row_last <= {group_row_last[GROUP_STAGES-2:0], key_row_last};
    group_row      <= {group_row[ROW_WIDTH*(GROUP_STAGES-1)-1:0],
                       key_scale, key_first_block, key_row_valid, key_row, key_slot};
end

// ----------------------------------------------------------------------------
// Stage 0 : key group and query read
// ----------------------------------------------------------------------------
// The query group is read at the edge that registers the key group, so both
// are ready together in stage 1.
assign query_read_enable = key_valid;
assign query_read_addr   = {key_slot, key_word};

reg [127:0] key_0;

always @(posedge clk) begin
    key_0 <= key_elements;
end

// ----------------------------------------------------------------------------
// Stages 1 to 3 : products and aligned terms
// ----------------------------------------------------------------------------
// P_d = M_q M_k 2^(E_q + E_k - 2). A negative term is kept as the ones'
// complement of |P_d|, and the missing +1 of every negative term is added
// with the group sum.
wire [TERM_WIDTH*16-1:0] term_3;
wire [15:0]              negative_1;

generate
    for (i = 0; i < 16; i = i + 1) begin : g_element
        wire       query_sign;
        wire [3:0] query_significand;
        wire [3:0] query_exponent;
        wire       key_sign;
        wire [3:0] key_significand;
        wire [3:0] key_exponent;

        asu_e4m3_decode u_query_decode (
            .e           (query_read_data[8 * i +: 8]),
            .sign        (query_sign),
            .significand (query_significand),
            .exponent    (query_exponent)
        );

        asu_e4m3_decode u_key_decode (
            .e           (key_0[8 * i +: 8]),
            .sign        (key_sign),
            .significand (key_significand),
            .exponent    (key_exponent)
        );

        // stage 1: decoded fields
        reg       sign_1;
        reg [3:0] query_significand_1;
        reg [3:0] key_significand_1;
        reg [3:0] query_exponent_1;
        reg [3:0] key_exponent_1;

        always @(posedge clk) begin
            sign_1              <= query_sign ^ key_sign;
            query_significand_1 <= query_significand;
            key_significand_1   <= key_significand;
            query_exponent_1    <= query_exponent;
            key_exponent_1      <= key_exponent;
        end

        // stage 2: significand product, shift E_q + E_k - 2 is 0 to 28
        reg       sign_2;
        reg [7:0] product_2;
        reg [4:0] shift_2;

        always @(posedge clk) begin
            sign_2    <= sign_1;
            product_2 <= query_significand_1 * key_significand_1;
            shift_2   <= {1'b0, query_exponent_1} + {1'b0, key_exponent_1} - 5'd2;
        end

        // stage 3: alignment and sign, then the first two tree levels below
        wire [TERM_WIDTH-2:0] aligned = {{(TERM_WIDTH-9){1'b0}}, product_2} << shift_2;

        assign term_3[TERM_WIDTH * i +: TERM_WIDTH] = {TERM_WIDTH{sign_2}} ^ {1'b0, aligned};
        assign negative_1[i]                        = sign_1;
    end
endgenerate

// ----------------------------------------------------------------------------
// Stage 3 : carry-save tree, 16 terms to 8
// ----------------------------------------------------------------------------
wire [GROUP_WIDTH-1:0] level_0 [0:15];

generate
    for (i = 0; i < 16; i = i + 1) begin : g_extend
        wire [TERM_WIDTH-1:0] term = term_3[TERM_WIDTH * i +: TERM_WIDTH];
        assign level_0[i] = {{(GROUP_WIDTH-TERM_WIDTH){term[TERM_WIDTH-1]}}, term};
    end
endgenerate

wire [2*GROUP_WIDTH-1:0] level_1_a = compress(level_0[0],  level_0[1],  level_0[2]);
wire [2*GROUP_WIDTH-1:0] level_1_b = compress(level_0[3],  level_0[4],  level_0[5]);
wire [2*GROUP_WIDTH-1:0] level_1_c = compress(level_0[6],  level_0[7],  level_0[8]);
wire [2*GROUP_WIDTH-1:0] level_1_d = compress(level_0[9],  level_0[10], level_0[11]);
wire [2*GROUP_WIDTH-1:0] level_1_e = compress(level_0[12], level_0[13], level_0[14]);

wire [2*GROUP_WIDTH-1:0] level_2_a = compress(level_1_a[GROUP_WIDTH-1:0], level_1_a[2*GROUP_WIDTH-1:GROUP_WIDTH],
                                              level_1_b[GROUP_WIDTH-1:0]);
wire [2*GROUP_WIDTH-1:0] level_2_b = compress(level_1_b[2*GROUP_WIDTH-1:GROUP_WIDTH], level_1_c[GROUP_WIDTH-1:0],
                                              level_1_c[2*GROUP_WIDTH-1:GROUP_WIDTH]);
wire [2*GROUP_WIDTH-1:0] level_2_c = compress(level_1_d[GROUP_WIDTH-1:0], level_1_d[2*GROUP_WIDTH-1:GROUP_WIDTH],
                                              level_1_e[GROUP_WIDTH-1:0]);

// negative terms, counted in stage 2 beside the products
integer bit_index;
reg [4:0] negative_count;
reg [4:0] negative_count_2;

always @(*) begin
    negative_count = 5'd0;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        negative_count = negative_count + {4'd0, negative_1[bit_index]};
    end
end

reg [GROUP_WIDTH*8-1:0] partial_3;
reg [4:0]               negative_count_3;

always @(posedge clk) begin
    negative_count_2 <= negative_count;
    partial_3        <= {level_1_e[2*GROUP_WIDTH-1:GROUP_WIDTH], level_0[15], level_2_c, level_2_b, level_2_a};
    negative_count_3 <= negative_count_2;
end

// ----------------------------------------------------------------------------
// Stage 4 : carry-save tree, 8 to 2
// ----------------------------------------------------------------------------
wire [GROUP_WIDTH-1:0] level_2 [0:7];

generate
    for (i = 0; i < 8; i = i + 1) begin : g_level_2
        assign level_2[i] = partial_3[GROUP_WIDTH * i +: GROUP_WIDTH];
    end
endgenerate

wire [2*GROUP_WIDTH-1:0] level_3_a = compress(level_2[0], level_2[1], level_2[2]);
wire [2*GROUP_WIDTH-1:0] level_3_b = compress(level_2[3], level_2[4], level_2[5]);

wire [2*GROUP_WIDTH-1:0] level_4_a = compress(level_3_a[GROUP_WIDTH-1:0], level_3_a[2*GROUP_WIDTH-1:GROUP_WIDTH],
                                              level_3_b[GROUP_WIDTH-1:0]);
wire [2*GROUP_WIDTH-1:0] level_4_b = compress(level_3_b[2*GROUP_WIDTH-1:GROUP_WIDTH], level_2[6], level_2[7]);

wire [2*GROUP_WIDTH-1:0] level_5   = compress(level_4_a[GROUP_WIDTH-1:0], level_4_a[2*GROUP_WIDTH-1:GROUP_WIDTH],
                                              level_4_b[GROUP_WIDTH-1:0]);

wire [2*GROUP_WIDTH-1:0] level_6   = compress(level_5[GROUP_WIDTH-1:0], level_5[2*GROUP_WIDTH-1:GROUP_WIDTH],
                                              level_4_b[2*GROUP_WIDTH-1:GROUP_WIDTH]);

reg [2*GROUP_WIDTH-1:0] partial_4;
reg [4:0]               negative_count_4;

always @(posedge clk) begin
    partial_4        <= level_6;
    negative_count_4 <= negative_count_3;
end

// ----------------------------------------------------------------------------
// Stage 5 : carry-save row accumulation
// ----------------------------------------------------------------------------
// The row sum is kept as a sum and carry pair, so that no carry chain sits in
// the accumulation loop. It restarts after every row's last group rather
// than at key_word 0, because a key beat consumed as zero data sends only
// its second group.
reg        row_fresh;
reg [43:0] total_sum_5;
reg [43:0] total_carry_5;

wire        valid_4    = group_valid[4];
wire        row_last_4 = group_row_last[4];
wire [43:0] base_sum   = row_fresh ? 44'd0 : total_sum_5;
wire [43:0] base_carry = row_fresh ? 44'd0 : total_carry_5;

wire [43:0] group_sum   = partial_4[GROUP_WIDTH-1:0];
wire [43:0] group_carry = partial_4[2*GROUP_WIDTH-1:GROUP_WIDTH];
wire [43:0] group_count = {39'd0, negative_count_4};

// four operands and the count in three carry-save levels
wire [87:0] first  = compress(base_sum, base_carry, group_sum);
wire [87:0] second = compress(first[43:0], first[87:44], group_carry);
wire [87:0] third  = compress(second[43:0], second[87:44], group_count);

always @(posedge clk) begin
    if (!rst_n) begin
        row_fresh <= 1'b1;
    end else if (valid_4) begin
        row_fresh <= row_last_4;
    end
    if (valid_4) begin
        total_sum_5   <= third[43:0];
        total_carry_5 <= third[87:44];
    end
end

// ----------------------------------------------------------------------------
// Stages 6 and 7 : carry-propagate, lower half then upper half
// ----------------------------------------------------------------------------
reg [22:0] lower_6;
reg [21:0] upper_sum_6;
reg [21:0] upper_carry_6;
reg [43:0] sum_7;

always @(posedge clk) begin
    lower_6       <= {1'b0, total_sum_5[21:0]} + {1'b0, total_carry_5[21:0]};
    upper_sum_6   <= total_sum_5[43:22];
    upper_carry_6 <= total_carry_5[43:22];
    sum_7         <= {upper_sum_6 + upper_carry_6 + {21'd0, lower_6[22]}, lower_6[21:0]};
end

// ----------------------------------------------------------------------------
// Stages 8 to 12 : I(S) and scale
// ----------------------------------------------------------------------------
reg [ROW_STAGES-1:0]   row_done;
reg [9*ROW_STAGES-1:0] row_fields;
reg [16*5-1:0]         row_scale;

wire [ROW_WIDTH-1:0] row_4 = group_row[ROW_WIDTH*GROUP_STAGES-1 -: ROW_WIDTH];

always @(posedge clk) begin
    if (!rst_n) begin
        row_done <= {ROW_STAGES{1'b0}};
    end else begin
        row_done <= {row_done[ROW_STAGES-2:0], valid_4 & row_last_4};
    end
    row_fields <= {row_fields[9*(ROW_STAGES-1)-1:0], row_4[8:0]};
    row_scale  <= {row_scale[16*4-1:0], row_4[24:9]};
end

wire [31:0] row_score_unscaled;

asu_fp_from_sum u_from_sum (
    .clk (clk),
    .s   (sum_7),
    .y   (row_score_unscaled)
);

asu_fp_mul u_scale (
    .clk (clk),
    .a   (row_score_unscaled),
    .b   ({row_scale[16*5-1 -: 16], 16'd0}),
    .y   (score_value)
);

wire [8:0] row_12 = row_fields[9*ROW_STAGES-1 -: 9];

assign score_valid       = row_done[ROW_STAGES-1];
assign score_slot        = row_12[2:0];
assign score_row         = row_12[6:3];
assign score_row_valid   = row_12[7];
assign score_first_block = row_12[8];

endmodule
