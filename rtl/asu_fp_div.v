// ============================================================================
// asu_fp_div.v : FP32 divider, iterative radix 2
// ============================================================================
module asu_fp_div (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg         busy,
    output reg         done,
    output reg  [31:0] y
);

// ----------------------------------------------------------------------------
// Control
// ----------------------------------------------------------------------------
// Step 0 normalizes the dividend, steps 1 to 25 give 24 significant bits
// and the guard bit, step 26 finds the sticky bit and step 27 rounds. Done
// follows 29 cycles after start.
localparam [4:0] FIRST_STEP  = 5'd1;
localparam [4:0] LAST_STEP   = 5'd25;
localparam [4:0] STICKY_STEP = 5'd26;
localparam [4:0] ROUND_STEP  = 5'd27;

wire        accept = start & ~busy;
reg  [4:0]  step;

always @(posedge clk) begin
    if (!rst_n) begin
        busy <= 1'b0;
        done <= 1'b0;
        step <= 5'd0;
    end else begin
        done <= 1'b0;
        if (accept) begin
            busy <= 1'b1;
            step <= 5'd0;
        end else if (busy) begin
            step <= step + 5'd1;
            if (step == ROUND_STEP) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Non-restoring iteration
// ----------------------------------------------------------------------------
// The partial remainder r stays in [-2D, 2D) as a 26-bit two's complement
// number. Each step adds D to a negative r and subtracts it from any other,
// so the adder control comes from a register and no result mux follows the
// adder. The quotient bit is 1 where the new value is not negative, which
// gives the same bits as restoring division.
reg  [25:0] remainder;
reg  [23:0] divisor;
reg  [24:0] quotient;
reg  [24:0] quotient_plus;
reg  signed [9:0] exp_quotient;
reg         sign_quotient;
reg         zero_quotient;
reg         saturate_quotient;
reg         sticky;

wire        add_divisor = remainder[25];
wire [25:0] trial       = remainder + ({2'b00, divisor} ^ {26{~add_divisor}}) + {25'd0, ~add_divisor};
wire        trial_fits  = ~trial[25];
wire        normalize   = busy & (step == 5'd0);
wire        iterate     = busy & (step >= FIRST_STEP) & (step <= LAST_STEP);

// A negative final r = 2t leaves the true remainder t + D, which is zero
// exactly when r + 2D is zero. That sum is tested without a carry chain:
// bit 0 of the XOR is zero and every higher XOR bit equals the OR below.
wire [25:0] double_divisor = {1'b0, divisor, 1'b0};
wire [25:0] half_sum       = remainder ^ double_divisor;
wire [25:0] carry_out      = remainder | double_divisor;
wire        rescued_zero   = (half_sum == {carry_out[24:0], 1'b0});
wire        remainder_zero = add_divisor ? rescued_zero : (remainder == 26'd0);

// a dividend below the divisor is doubled so that the quotient lies in [1, 2)
always @(posedge clk) begin
    if (accept) begin
        remainder         <= {2'b00, 1'b1, a[22:0]};
        divisor           <= {1'b1, b[22:0]};
        quotient          <= 25'd0;
        quotient_plus     <= 25'd1;
        exp_quotient      <= $signed({2'b00, a[30:23]}) - $signed({2'b00, b[30:23]}) + 10'sd127;
        sign_quotient     <= a[31] ^ b[31];
        zero_quotient     <= (a[30:23] == 8'd0);
        saturate_quotient <= (b[30:23] == 8'd0);
    end else if (normalize) begin
        if (!trial_fits) begin
            remainder    <= {remainder[24:0], 1'b0};
            exp_quotient <= exp_quotient - 10'sd1;
        end
    end else if (iterate) begin
        remainder <= {trial[24:0], 1'b0};
        quotient  <= {quotient[23:0], trial_fits};
        if (step != LAST_STEP)
            quotient_plus <= trial_fits ? {quotient_plus[23:0], 1'b0} : {quotient[23:0], 1'b1};
    end
    if (busy & (step == STICKY_STEP))
        sticky <= ~remainder_zero;
end

// ----------------------------------------------------------------------------
// Rounding, flush and saturation
// ----------------------------------------------------------------------------
// The incremented significand is built beside the quotient, one bit a step
// (Q + 1 becomes 2(Q + 1) after a one and 2Q + 1 after a zero), so rounding
// selects it instead of waiting for a carry chain.
wire        guard       = quotient[0];
wire [23:0] significand = quotient[24:1];
wire        round_up    = guard & (sticky | significand[0]);
wire        round_carry = round_up & quotient_plus[24];
wire [22:0] fraction    = round_up ? quotient_plus[22:0] : significand[22:0];
wire [7:0]  exp_field   = round_carry ? exp_quotient[7:0] + 8'd1 : exp_quotient[7:0];
wire        underflow   = round_carry ? (exp_quotient < 10'sd0) : (exp_quotient < 10'sd1);
wire        overflow    = round_carry ? (exp_quotient > 10'sd253) : (exp_quotient > 10'sd254);

always @(posedge clk) begin
    if (busy & (step == ROUND_STEP)) begin
        if (zero_quotient | (underflow & ~saturate_quotient))
            y <= {sign_quotient, 31'd0};
        else if (overflow | saturate_quotient)
            y <= {sign_quotient, 31'h7F7FFFFF};
        else
            y <= {sign_quotient, exp_field, fraction};
    end
end

endmodule
