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
// and the guard bit, and step 26 rounds. Done follows 28 cycles after start.
localparam [4:0] FIRST_STEP = 5'd1;
localparam [4:0] LAST_STEP  = 5'd25;
localparam [4:0] ROUND_STEP = 5'd26;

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
// Restoring iteration
// ----------------------------------------------------------------------------
reg  [25:0] remainder;
reg  [23:0] divisor;
reg  [24:0] quotient;
reg  signed [9:0] exp_quotient;
reg         sign_quotient;
reg         zero_quotient;
reg         saturate_quotient;

wire [26:0] trial      = {1'b0, remainder} - {3'b000, divisor};
wire        trial_fits = ~trial[26];
wire        normalize  = busy & (step == 5'd0);
wire        iterate    = busy & (step >= FIRST_STEP) & (step <= LAST_STEP);

// a dividend below the divisor is doubled so that the quotient lies in [1, 2)
always @(posedge clk) begin
    if (accept) begin
        remainder         <= {2'b00, 1'b1, a[22:0]};
        divisor           <= {1'b1, b[22:0]};
        quotient          <= 25'd0;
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
        remainder <= trial_fits ? {trial[24:0], 1'b0} : {remainder[24:0], 1'b0};
        quotient  <= {quotient[23:0], trial_fits};
    end
end

// ----------------------------------------------------------------------------
// Rounding, flush and saturation
// ----------------------------------------------------------------------------
// the remainder is shifted once more after the last step, which keeps it zero or nonzero
wire        guard       = quotient[0];
wire        sticky      = remainder != 26'd0;
wire [23:0] significand = quotient[24:1];
wire        round_up    = guard & (sticky | significand[0]);
wire        round_carry = round_up & (significand == 24'hFFFFFF);
wire [22:0] fraction    = significand[22:0] + {22'd0, round_up};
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
