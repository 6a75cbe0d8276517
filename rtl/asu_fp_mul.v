// ============================================================================
// asu_fp_mul.v : FP32 multiplier, three pipeline stages
// ============================================================================
module asu_fp_mul (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [31:0] y
);

// ----------------------------------------------------------------------------
// Stage 1 : radix-4 Booth rows and carry-save tree
// ----------------------------------------------------------------------------
localparam integer ROWS   = 13;
localparam integer LEVELS = 4;

// number of carry-save rows left after a given count of 3:2 levels
function integer rows_after;
    input integer levels;
    integer count;
    integer step;
    begin
        count = ROWS;
        for (step = 0; step < levels; step = step + 1)
            count = 2 * (count / 3) + (count % 3);
        rows_after = count;
    end
endfunction

wire [23:0] significand_a = {1'b1, a[22:0]};
wire [23:0] significand_b = {1'b1, b[22:0]};
wire [26:0] booth_bits    = {2'b00, significand_b, 1'b0};

// Each row is {~neg, |d| A ^ neg} at weight 4^j. The -2^25 that every row
// carries is summed into the constant 0x2AAAAB in bits 47:25 of row 0, and
// the +1 of a negative row sits in the free bit 2j of the next row.
wire [47:0] tree   [0:ROWS*(LEVELS+1)-1];
wire [12:0] negate;

genvar row;
genvar level;

generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_booth
        wire [2:0]  digit     = booth_bits[2*row+2:2*row];
        wire        one       = digit[1] ^ digit[0];
        wire        two       = (digit == 3'b100) | (digit == 3'b011);
        wire [24:0] magnitude = ({25{one}} & {1'b0, significand_a}) | ({25{two}} & {significand_a, 1'b0});
        wire [24:0] selected  = magnitude ^ {25{negate[row]}};

        assign negate[row] = digit[2] & ~(digit[1] & digit[0]);

        if (row == 0) begin : g_first
            wire [22:0] high = 23'h2AAAAB + {22'd0, ~negate[0]};
            assign tree[row] = {high, selected};
        end else begin : g_next
            wire [73:0] placed = {{(48 - 2*row){1'b0}}, ~negate[row], selected, 1'b0, negate[row-1], {(2*row - 2){1'b0}}};
            assign tree[row] = placed[47:0];
        end
    end

    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
        localparam integer COUNT  = rows_after(level);
        localparam integer GROUPS = COUNT / 3;
        localparam integer BASE   = ROWS * level;
        localparam integer NEXT   = ROWS * (level + 1);

        for (row = 0; row < GROUPS; row = row + 1) begin : g_compress
            wire [47:0] first  = tree[BASE + 3*row];
            wire [47:0] second = tree[BASE + 3*row + 1];
            wire [47:0] third  = tree[BASE + 3*row + 2];

            assign tree[NEXT + 2*row]     = first ^ second ^ third;
            assign tree[NEXT + 2*row + 1] = {(first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]), 1'b0};
        end

        for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
            assign tree[NEXT + 2*GROUPS + row] = tree[BASE + 3*GROUPS + row];
        end

        for (row = 2*GROUPS + COUNT % 3; row < ROWS; row = row + 1) begin : g_unused
            assign tree[NEXT + row] = 48'd0;
        end
    end
endgenerate

wire        zero_operand = (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
wire [8:0]  exp_sum      = {1'b0, a[30:23]} + {1'b0, b[30:23]};

// the last 3:2 level of the 13 rows sits after the first register
reg  [47:0] partial_first_1;
reg  [47:0] partial_second_1;
reg  [47:0] partial_third_1;
reg         zero_1;
reg         sign_1;
reg  [8:0]  exp_sum_1;

always @(posedge clk) begin
    partial_first_1  <= tree[ROWS*LEVELS];
    partial_second_1 <= tree[ROWS*LEVELS + 1];
    partial_third_1  <= tree[ROWS*LEVELS + 2];
    zero_1           <= zero_operand;
    sign_1           <= a[31] ^ b[31];
    exp_sum_1        <= exp_sum;
end

// ----------------------------------------------------------------------------
// Stage 2 : last carry-save level and carry-propagate sum
// ----------------------------------------------------------------------------
wire [47:0] partial_sum   = partial_first_1 ^ partial_second_1 ^ partial_third_1;
wire [47:0] partial_carry = {(partial_first_1[46:0] & partial_second_1[46:0]) | (partial_first_1[46:0] & partial_third_1[46:0]) | (partial_second_1[46:0] & partial_third_1[46:0]), 1'b0};
wire [47:0] product       = partial_sum + partial_carry;

// Bits 21:0 of sum + carry are zero exactly when bit 0 of the XOR is zero and
// every higher XOR bit equals the OR of the bit below, so the sticky bit
// does not wait for the carry chain.
wire [21:0] half_sum      = partial_sum[21:0] ^ partial_carry[21:0];
wire [21:0] carry_out     = partial_sum[21:0] | partial_carry[21:0];
wire        low_zero      = (half_sum == {carry_out[20:0], 1'b0});

reg  [25:0] product_2;
reg         low_zero_2;
reg         zero_2;
reg         sign_2;
reg  signed [10:0] exp_base_2;

always @(posedge clk) begin
    product_2  <= product[47:22];
    low_zero_2 <= low_zero;
    zero_2     <= zero_1;
    sign_2     <= sign_1;
    exp_base_2 <= $signed({2'b00, exp_sum_1}) - 11'sd127;
end

// ----------------------------------------------------------------------------
// Stage 3 : normalization, rounding, flush and saturation
// ----------------------------------------------------------------------------
wire        product_carry = product_2[25];
wire [23:0] significand   = product_carry ? product_2[25:2] : product_2[24:1];
wire        guard         = product_carry ? product_2[1] : product_2[0];
wire        sticky        = (product_carry & product_2[0]) | ~low_zero_2;
wire        round_up      = guard & (sticky | significand[0]);
wire        round_carry   = round_up & (significand == 24'hFFFFFF);
wire [22:0] fraction      = significand[22:0] + {22'd0, round_up};

// both exponents are ready before the rounding carry that selects one
wire signed [10:0] exp_normal = exp_base_2 + $signed({10'd0, product_carry});
wire [7:0]  exp_field     = round_carry ? exp_normal[7:0] + 8'd1 : exp_normal[7:0];
wire        underflow     = round_carry ? (exp_normal < 11'sd0) : (exp_normal < 11'sd1);
wire        overflow      = round_carry ? (exp_normal > 11'sd253) : (exp_normal > 11'sd254);

always @(posedge clk) begin
    if (zero_2 | underflow)
        y <= {sign_2, 31'd0};
    else if (overflow)
        y <= {sign_2, 31'h7F7FFFFF};
    else
        y <= {sign_2, exp_field, fraction};
end

endmodule
