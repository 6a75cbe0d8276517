// ============================================================================
// asu_fp_exp.v : exponential E(x) = exp(-|x|), seven pipeline stages
// ============================================================================
module asu_fp_exp (
    input  wire        clk,
    input  wire [31:0] x,
    output reg  [31:0] y
);

// ----------------------------------------------------------------------------
// Table of 2^(i/64), i = 0 to 64
// ----------------------------------------------------------------------------
// Constant table T of doc/arithmetic.rst section 3, entered as printed there.
// The default arm is T[64], the only index above 63 that is read.
function [24:0] exp_table;
    input [6:0] index;
    begin
        case (index)
        7'd0  : exp_table = 25'h0800000;
        7'd1  : exp_table = 25'h08164D2;
        7'd2  : exp_table = 25'h082CD87;
        7'd3  : exp_table = 25'h0843A29;
        7'd4  : exp_table = 25'h085AAC3;
        7'd5  : exp_table = 25'h0871F62;
        7'd6  : exp_table = 25'h088980F;
        7'd7  : exp_table = 25'h08A14D5;
        7'd8  : exp_table = 25'h08B95C2;
        7'd9  : exp_table = 25'h08D1ADF;
        7'd10 : exp_table = 25'h08EA43A;
        7'd11 : exp_table = 25'h09031DC;
        7'd12 : exp_table = 25'h091C3D3;
        7'd13 : exp_table = 25'h0935A2B;
        7'd14 : exp_table = 25'h094F4F0;
        7'd15 : exp_table = 25'h096942D;
        7'd16 : exp_table = 25'h09837F0;
        7'd17 : exp_table = 25'h099E046;
        7'd18 : exp_table = 25'h09B8D3A;
        7'd19 : exp_table = 25'h09D3EDA;
        7'd20 : exp_table = 25'h09EF532;
        7'd21 : exp_table = 25'h0A0B051;
        7'd22 : exp_table = 25'h0A27043;
        7'd23 : exp_table = 25'h0A43516;
        7'd24 : exp_table = 25'h0A5FED7;
        7'd25 : exp_table = 25'h0A7CD94;
        7'd26 : exp_table = 25'h0A9A15B;
        7'd27 : exp_table = 25'h0AB7A3A;
        7'd28 : exp_table = 25'h0AD583F;
        7'd29 : exp_table = 25'h0AF3B79;
        7'd30 : exp_table = 25'h0B123F6;
        7'd31 : exp_table = 25'h0B311C4;
        7'd32 : exp_table = 25'h0B504F3;
        7'd33 : exp_table = 25'h0B6FD92;
        7'd34 : exp_table = 25'h0B8FBAF;
        7'd35 : exp_table = 25'h0BAFF5B;
        7'd36 : exp_table = 25'h0BD08A4;
        7'd37 : exp_table = 25'h0BF179A;
        7'd38 : exp_table = 25'h0C12C4D;
        7'd39 : exp_table = 25'h0C346CD;
        7'd40 : exp_table = 25'h0C5672A;
        7'd41 : exp_table = 25'h0C78D75;
        7'd42 : exp_table = 25'h0C9B9BE;
        7'd43 : exp_table = 25'h0CBEC15;
        7'd44 : exp_table = 25'h0CE248C;
        7'd45 : exp_table = 25'h0D06334;
        7'd46 : exp_table = 25'h0D2A81E;
        7'd47 : exp_table = 25'h0D4F35B;
        7'd48 : exp_table = 25'h0D744FD;
        7'd49 : exp_table = 25'h0D99D16;
        7'd50 : exp_table = 25'h0DBFBB8;
        7'd51 : exp_table = 25'h0DE60F5;
        7'd52 : exp_table = 25'h0E0CCDF;
        7'd53 : exp_table = 25'h0E33F89;
        7'd54 : exp_table = 25'h0E5B907;
        7'd55 : exp_table = 25'h0E8396A;
        7'd56 : exp_table = 25'h0EAC0C7;
        7'd57 : exp_table = 25'h0ED4F30;
        7'd58 : exp_table = 25'h0EFE4BA;
        7'd59 : exp_table = 25'h0F28177;
        7'd60 : exp_table = 25'h0F5257D;
        7'd61 : exp_table = 25'h0F7D0DF;
        7'd62 : exp_table = 25'h0FA83B3;
        7'd63 : exp_table = 25'h0FD3E0C;
        default : exp_table = 25'h1000000;
        endcase
    end
endfunction

// ----------------------------------------------------------------------------
// Carry-save row count
// ----------------------------------------------------------------------------
// rows left after a given count of 3:2 levels
function integer rows_after;
    input integer rows;
    input integer levels;
    integer count;
    integer step;
    begin
        count = rows;
        for (step = 0; step < levels; step = step + 1)
            count = 2 * (count / 3) + (count % 3);
        rows_after = count;
    end
endfunction

// ----------------------------------------------------------------------------
// Stage 1 : significand times log2(e)
// ----------------------------------------------------------------------------
// The scale word 0x3FB8AA3B has exponent field 127 and significand 0xB8AA3B,
// which in signed digits is
// 2^24 - 2^22 - 2^19 + 2^15 + 2^13 + 2^11 + 2^9 + 2^6 - 2^2 - 1.
// A negative digit at 2^k adds the inverted significand at 2^k, and the
// 2^k - 2^(k+24) that each one leaves is summed into the constant row
// 0xB7FFFB480005.
localparam integer PRODUCT_ROWS   = 11;
localparam integer PRODUCT_LEVELS = 5;

wire [23:0] significand_x = {1'b1, x[22:0]};
wire [23:0] inverted_x    = ~significand_x;

wire [47:0] product_tree [0:PRODUCT_ROWS*(PRODUCT_LEVELS+1)-1];

assign product_tree[0]  = {significand_x, 24'd0};
assign product_tree[1]  = {9'd0, significand_x, 15'd0};
assign product_tree[2]  = {11'd0, significand_x, 13'd0};
assign product_tree[3]  = {13'd0, significand_x, 11'd0};
assign product_tree[4]  = {15'd0, significand_x, 9'd0};
assign product_tree[5]  = {18'd0, significand_x, 6'd0};
assign product_tree[6]  = {2'd0, inverted_x, 22'd0};
assign product_tree[7]  = {5'd0, inverted_x, 19'd0};
assign product_tree[8]  = {22'd0, inverted_x, 2'd0};
assign product_tree[9]  = {24'd0, inverted_x};
assign product_tree[10] = 48'hB7FFFB480005;

genvar row;
genvar level;

generate
    for (level = 0; level < PRODUCT_LEVELS; level = level + 1) begin : g_product_level
        localparam integer COUNT  = rows_after(PRODUCT_ROWS, level);
        localparam integer GROUPS = COUNT / 3;
        localparam integer BASE   = PRODUCT_ROWS * level;
        localparam integer NEXT   = PRODUCT_ROWS * (level + 1);

        for (row = 0; row < GROUPS; row = row + 1) begin : g_compress
            wire [47:0] first  = product_tree[BASE + 3*row];
            wire [47:0] second = product_tree[BASE + 3*row + 1];
            wire [47:0] third  = product_tree[BASE + 3*row + 2];

            assign product_tree[NEXT + 2*row]     = first ^ second ^ third;
            assign product_tree[NEXT + 2*row + 1] = {(first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]), 1'b0};
        end

        for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
            assign product_tree[NEXT + 2*GROUPS + row] = product_tree[BASE + 3*GROUPS + row];
        end

        for (row = 2*GROUPS + COUNT % 3; row < PRODUCT_ROWS; row = row + 1) begin : g_unused
            assign product_tree[NEXT + row] = 48'd0;
        end
    end
endgenerate

// The significand 0xB8AA3B is odd, so the low k bits of the product are zero
// exactly when the low k bits of x are. The sticky bit needs no product bit.
reg  [47:0] partial_sum_1;
reg  [47:0] partial_carry_1;
reg         low_zero_1;
reg         bit_22_1;
reg  [7:0]  exp_1;
reg         zero_1;

always @(posedge clk) begin
    partial_sum_1   <= product_tree[PRODUCT_ROWS*PRODUCT_LEVELS];
    partial_carry_1 <= product_tree[PRODUCT_ROWS*PRODUCT_LEVELS + 1];
    low_zero_1      <= (x[21:0] == 22'd0);
    bit_22_1        <= x[22];
    exp_1           <= x[30:23];
    zero_1          <= (x[30:23] == 8'd0);
end

// ----------------------------------------------------------------------------
// Stage 2 : carry-propagate sum
// ----------------------------------------------------------------------------
wire [47:0] product = partial_sum_1 + partial_carry_1;

reg  [25:0] product_2;
reg         low_zero_2;
reg         bit_22_2;
reg  [7:0]  exp_2;
reg         zero_2;

always @(posedge clk) begin
    product_2  <= product[47:22];
    low_zero_2 <= low_zero_1;
    bit_22_2   <= bit_22_1;
    exp_2      <= exp_1;
    zero_2     <= zero_1;
end

// ----------------------------------------------------------------------------
// Stage 3 : rounding, flush and saturation as in mul()
// ----------------------------------------------------------------------------
// Both normalizations are rounded in parallel and the product carry picks
// one, which keeps the select off the increment. The exponent sum less the
// bias is the exponent field of x, at least 1 for a nonzero x, so no product
// flushes.
wire        product_carry = product_2[25];
wire        sticky_low    = ~low_zero_2;
wire        sticky_high   = ~low_zero_2 | bit_22_2;
wire        round_low     = product_2[0] & (sticky_low | product_2[1]);
wire        round_high    = product_2[1] & (sticky_high | product_2[2]);
wire [23:0] rounded_low   = {1'b0, product_2[23:1]} + {23'd0, round_low};
wire [23:0] rounded_high  = {1'b0, product_2[24:2]} + {23'd0, round_high};
wire [23:0] rounded       = product_carry ? rounded_high : rounded_low;

// exponent for either rounding carry, picked late
wire [8:0]  exp_normal    = {1'b0, exp_2} + {8'd0, product_carry};
wire [8:0]  exp_next      = {1'b0, exp_2} + {8'd0, product_carry} + 9'd1;
wire [8:0]  exp_rounded   = rounded[23] ? exp_next : exp_normal;
wire        overflow      = rounded[23] ? (exp_next >= 9'd255) : (exp_normal >= 9'd255);

reg  [30:0] scaled;

always @(posedge clk) begin
    if (zero_2)
        scaled <= 31'd0;
    else if (overflow)
        scaled <= 31'h7F7FFFFF;
    else
        scaled <= {exp_rounded[7:0], rounded[22:0]};
end

// ----------------------------------------------------------------------------
// Stage 4 : fixed point with 16 fraction bits
// ----------------------------------------------------------------------------
wire        out_of_range = (scaled >= 31'h42FC0000);
wire [7:0]  scaled_exp   = scaled[30:23];
wire [7:0]  right_shift  = 8'd134 - scaled_exp;
wire        shift_out    = (scaled_exp < 8'd110);
wire [23:0] shifted      = {1'b1, scaled[22:0]} >> right_shift[4:0];
wire [22:0] fixed        = (shift_out | (scaled_exp == 8'd0)) ? 23'd0 : shifted[22:0];

reg  [22:0] fixed_4;
reg         low_fraction_zero_4;
reg         zero_4;

always @(posedge clk) begin
    fixed_4             <= fixed;
    low_fraction_zero_4 <= (fixed[9:0] == 10'd0);
    zero_4              <= out_of_range;
end

// ----------------------------------------------------------------------------
// Stage 5 : negation and table lookup
// ----------------------------------------------------------------------------
// The upper six bits of -f are ~f[15:10], plus one when the low ten bits of f
// are zero, so the lookup does not wait for a 16-bit negation.
wire        fraction_nonzero  = ~low_fraction_zero_4 | (fixed_4[15:10] != 6'd0);
wire [5:0]  table_index       = ~fixed_4[15:10] + {5'd0, low_fraction_zero_4};
wire [9:0]  remainder         = 10'd0 - fixed_4[9:0];
wire [7:0]  exponent          = 8'd127 - {1'b0, fixed_4[22:16]} - {7'd0, fraction_nonzero};

// entries and steps T[i + 1] - T[i] are constants folded at elaboration
wire [23:0] table_values [0:63];
wire [17:0] step_values  [0:63];

genvar entry;

generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_table
        wire [24:0] low  = exp_table(entry);
        wire [24:0] high = exp_table(entry + 1);

        assign table_values[entry] = low[23:0];
        assign step_values[entry]  = high[17:0] - low[17:0];
    end
endgenerate

reg  [23:0] table_low_5;
reg  [17:0] table_step_5;
reg  [9:0]  remainder_5;
reg  [7:0]  exp_5;
reg         zero_5;

always @(posedge clk) begin
    table_low_5  <= table_values[table_index];
    table_step_5 <= step_values[table_index];
    remainder_5  <= remainder;
    exp_5        <= exponent;
    zero_5       <= zero_4;
end

// ----------------------------------------------------------------------------
// Stage 6 : interpolation product in carry-save form
// ----------------------------------------------------------------------------
// Rows are T 2^10 and the step times each bit of r. The low ten bits of
// T 2^10 are zero, so the sum truncates like the floor of the step term.
localparam integer ROWS   = 11;
localparam integer LEVELS = 5;

wire [33:0] tree [0:ROWS*(LEVELS+1)-1];

generate
    for (row = 0; row < 10; row = row + 1) begin : g_rows
        wire [43:0] placed = {26'd0, table_step_5 & {18{remainder_5[row]}}} << row;

        assign tree[row] = placed[33:0];
    end

    assign tree[10] = {table_low_5, 10'd0};

    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
        localparam integer COUNT  = rows_after(ROWS, level);
        localparam integer GROUPS = COUNT / 3;
        localparam integer BASE   = ROWS * level;
        localparam integer NEXT   = ROWS * (level + 1);

        for (row = 0; row < GROUPS; row = row + 1) begin : g_compress
            wire [33:0] first  = tree[BASE + 3*row];
            wire [33:0] second = tree[BASE + 3*row + 1];
            wire [33:0] third  = tree[BASE + 3*row + 2];

            assign tree[NEXT + 2*row]     = first ^ second ^ third;
            assign tree[NEXT + 2*row + 1] = {(first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]), 1'b0};
        end

        for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
            assign tree[NEXT + 2*GROUPS + row] = tree[BASE + 3*GROUPS + row];
        end

        for (row = 2*GROUPS + COUNT % 3; row < ROWS; row = row + 1) begin : g_unused
            assign tree[NEXT + row] = 34'd0;
        end
    end
endgenerate

reg  [33:0] partial_sum_6;
reg  [33:0] partial_carry_6;
reg  [7:0]  exp_6;
reg         zero_6;

always @(posedge clk) begin
    partial_sum_6   <= tree[ROWS*LEVELS];
    partial_carry_6 <= tree[ROWS*LEVELS + 1];
    exp_6           <= exp_5;
    zero_6          <= zero_5;
end

// ----------------------------------------------------------------------------
// Stage 7 : interpolated significand
// ----------------------------------------------------------------------------
wire [33:0] interpolated = partial_sum_6 + partial_carry_6;

always @(posedge clk) begin
    if (zero_6)
        y <= 32'd0;
    else
        y <= {1'b0, exp_6, interpolated[32:10]};
end

endmodule
