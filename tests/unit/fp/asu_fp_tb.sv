// ============================================================================
// asu_fp_tb.sv : FP operator testbench against model vectors
// ============================================================================
`timescale 1ns/1ps

module asu_fp_tb;

// ----------------------------------------------------------------------------
// Clock, reset and vector files
// ----------------------------------------------------------------------------
reg clk = 1'b0;
reg rst_n = 1'b0;

always #1 clk = ~clk;

string  vector_dir;
integer cycle = 0;
integer failures = 0;

function integer open_vectors(input string name);
    integer handle;
    begin
        handle = $fopen({vector_dir, "/", name, ".hex"}, "r");
        if (handle == 0) begin
            $display("ERROR cannot open %s/%s.hex", vector_dir, name);
            failures = failures + 1;
        end
        open_vectors = handle;
    end
endfunction

initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
        vector_dir = "build/fp/vectors";
end

always @(posedge clk)
    cycle <= cycle + 1;

// ----------------------------------------------------------------------------
// Adder
// ----------------------------------------------------------------------------
integer     add_file;
integer     add_read = 0;
integer     add_checked;
integer     add_errors;
reg         add_live = 1'b0;
reg         add_end = 1'b0;
reg  [31:0] add_a = 32'd0;
reg  [31:0] add_b = 32'd0;
reg  [31:0] add_expected = 32'd0;
reg  [31:0] add_field_a;
reg  [31:0] add_field_b;
reg  [31:0] add_field_y;
wire [31:0] add_y;

initial add_file = open_vectors("asu_fp_add");

always @(posedge clk) begin
    if (rst_n & ~add_end) begin
        if ((add_file != 0) && ($fscanf(add_file, "%h %h %h\n", add_field_a, add_field_b, add_field_y) == 3)) begin
            add_a        <= add_field_a;
            add_b        <= add_field_b;
            add_expected <= add_field_y;
            add_live     <= 1'b1;
            add_read     <= add_read + 1;
        end else begin
            add_live <= 1'b0;
            add_end  <= 1'b1;
        end
    end
end

asu_fp_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (add_y)
);

asu_fp_tb_check #(.NAME("asu_fp_add"), .WIDTH(32), .LATENCY(3)) u_add_check (
    .clk      (clk),
    .live     (add_live),
    .operands ({32'd0, add_a, add_b}),
    .expected (add_expected),
    .actual   (add_y),
    .checked  (add_checked),
    .errors   (add_errors)
);

// ----------------------------------------------------------------------------
// Multiplier
// ----------------------------------------------------------------------------
integer     mul_file;
integer     mul_read = 0;
integer     mul_checked;
integer     mul_errors;
reg         mul_live = 1'b0;
reg         mul_end = 1'b0;
reg  [31:0] mul_a = 32'd0;
reg  [31:0] mul_b = 32'd0;
reg  [31:0] mul_expected = 32'd0;
reg  [31:0] mul_field_a;
reg  [31:0] mul_field_b;
reg  [31:0] mul_field_y;
wire [31:0] mul_y;

initial mul_file = open_vectors("asu_fp_mul");

always @(posedge clk) begin
    if (rst_n & ~mul_end) begin
        if ((mul_file != 0) && ($fscanf(mul_file, "%h %h %h\n", mul_field_a, mul_field_b, mul_field_y) == 3)) begin
            mul_a        <= mul_field_a;
            mul_b        <= mul_field_b;
            mul_expected <= mul_field_y;
            mul_live     <= 1'b1;
            mul_read     <= mul_read + 1;
        end else begin
            mul_live <= 1'b0;
            mul_end  <= 1'b1;
        end
    end
end

asu_fp_mul u_mul (
    .clk (clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
);

asu_fp_tb_check #(.NAME("asu_fp_mul"), .WIDTH(32), .LATENCY(3)) u_mul_check (
    .clk      (clk),
    .live     (mul_live),
    .operands ({32'd0, mul_a, mul_b}),
    .expected (mul_expected),
    .actual   (mul_y),
    .checked  (mul_checked),
    .errors   (mul_errors)
);

// ----------------------------------------------------------------------------
// E4M3 product
// ----------------------------------------------------------------------------
integer     element_file;
integer     element_read = 0;
integer     element_checked;
integer     element_errors;
reg         element_live = 1'b0;
reg         element_end = 1'b0;
reg  [31:0] element_a = 32'd0;
reg  [7:0]  element_e = 8'd0;
reg  [31:0] element_expected = 32'd0;
reg  [31:0] element_field_a;
reg  [7:0]  element_field_e;
reg  [31:0] element_field_y;
wire [31:0] element_y;

initial element_file = open_vectors("asu_fp_mul_e4m3");

always @(posedge clk) begin
    if (rst_n & ~element_end) begin
        if ((element_file != 0) && ($fscanf(element_file, "%h %h %h\n", element_field_a, element_field_e, element_field_y) == 3)) begin
            element_a        <= element_field_a;
            element_e        <= element_field_e;
            element_expected <= element_field_y;
            element_live     <= 1'b1;
            element_read     <= element_read + 1;
        end else begin
            element_live <= 1'b0;
            element_end  <= 1'b1;
        end
    end
end

asu_fp_mul_e4m3 u_mul_e4m3 (
    .clk (clk),
    .a   (element_a),
    .e   (element_e),
    .y   (element_y)
);

asu_fp_tb_check #(.NAME("asu_fp_mul_e4m3"), .WIDTH(32), .LATENCY(2)) u_mul_e4m3_check (
    .clk      (clk),
    .live     (element_live),
    .operands ({56'd0, element_a, element_e}),
    .expected (element_expected),
    .actual   (element_y),
    .checked  (element_checked),
    .errors   (element_errors)
);

// ----------------------------------------------------------------------------
// Exponential
// ----------------------------------------------------------------------------
integer     exp_file;
integer     exp_read = 0;
integer     exp_checked;
integer     exp_errors;
reg         exp_live = 1'b0;
reg         exp_end = 1'b0;
reg  [31:0] exp_x = 32'd0;
reg  [31:0] exp_expected = 32'd0;
reg  [31:0] exp_field_x;
reg  [31:0] exp_field_y;
wire [31:0] exp_y;

initial exp_file = open_vectors("asu_fp_exp");

always @(posedge clk) begin
    if (rst_n & ~exp_end) begin
        if ((exp_file != 0) && ($fscanf(exp_file, "%h %h\n", exp_field_x, exp_field_y) == 2)) begin
            exp_x        <= exp_field_x;
            exp_expected <= exp_field_y;
            exp_live     <= 1'b1;
            exp_read     <= exp_read + 1;
        end else begin
            exp_live <= 1'b0;
            exp_end  <= 1'b1;
        end
    end
end

asu_fp_exp u_exp (
    .clk (clk),
    .x   (exp_x),
    .y   (exp_y)
);

asu_fp_tb_check #(.NAME("asu_fp_exp"), .WIDTH(32), .LATENCY(7)) u_exp_check (
    .clk      (clk),
    .live     (exp_live),
    .operands ({64'd0, exp_x}),
    .expected (exp_expected),
    .actual   (exp_y),
    .checked  (exp_checked),
    .errors   (exp_errors)
);

// ----------------------------------------------------------------------------
// Score sum conversion
// ----------------------------------------------------------------------------
integer     sum_file;
integer     sum_read = 0;
integer     sum_checked;
integer     sum_errors;
reg         sum_live = 1'b0;
reg         sum_end = 1'b0;
reg  [43:0] sum_s = 44'd0;
reg  [31:0] sum_expected = 32'd0;
reg  [43:0] sum_field_s;
reg  [31:0] sum_field_y;
wire [31:0] sum_y;

initial sum_file = open_vectors("asu_fp_from_sum");

always @(posedge clk) begin
    if (rst_n & ~sum_end) begin
        if ((sum_file != 0) && ($fscanf(sum_file, "%h %h\n", sum_field_s, sum_field_y) == 2)) begin
            sum_s        <= sum_field_s;
            sum_expected <= sum_field_y;
            sum_live     <= 1'b1;
            sum_read     <= sum_read + 1;
        end else begin
            sum_live <= 1'b0;
            sum_end  <= 1'b1;
        end
    end
end

asu_fp_from_sum u_from_sum (
    .clk (clk),
    .s   (sum_s),
    .y   (sum_y)
);

asu_fp_tb_check #(.NAME("asu_fp_from_sum"), .WIDTH(32), .LATENCY(2)) u_from_sum_check (
    .clk      (clk),
    .live     (sum_live),
    .operands ({52'd0, sum_s}),
    .expected (sum_expected),
    .actual   (sum_y),
    .checked  (sum_checked),
    .errors   (sum_errors)
);

// ----------------------------------------------------------------------------
// BF16 rounding
// ----------------------------------------------------------------------------
integer     bf16_file;
integer     bf16_read = 0;
integer     bf16_checked;
integer     bf16_errors;
reg         bf16_live = 1'b0;
reg         bf16_end = 1'b0;
reg  [31:0] bf16_a = 32'd0;
reg  [15:0] bf16_expected = 16'd0;
reg  [31:0] bf16_field_a;
reg  [15:0] bf16_field_y;
wire [15:0] bf16_y;

initial bf16_file = open_vectors("asu_fp_to_bf16");

always @(posedge clk) begin
    if (rst_n & ~bf16_end) begin
        if ((bf16_file != 0) && ($fscanf(bf16_file, "%h %h\n", bf16_field_a, bf16_field_y) == 2)) begin
            bf16_a        <= bf16_field_a;
            bf16_expected <= bf16_field_y;
            bf16_live     <= 1'b1;
            bf16_read     <= bf16_read + 1;
        end else begin
            bf16_live <= 1'b0;
            bf16_end  <= 1'b1;
        end
    end
end

asu_fp_to_bf16 u_to_bf16 (
    .clk (clk),
    .a   (bf16_a),
    .y   (bf16_y)
);

asu_fp_tb_check #(.NAME("asu_fp_to_bf16"), .WIDTH(16), .LATENCY(1)) u_to_bf16_check (
    .clk      (clk),
    .live     (bf16_live),
    .operands ({64'd0, bf16_a}),
    .expected (bf16_expected),
    .actual   (bf16_y),
    .checked  (bf16_checked),
    .errors   (bf16_errors)
);

// ----------------------------------------------------------------------------
// Comparison
// ----------------------------------------------------------------------------
integer     greater_file;
integer     greater_read = 0;
integer     greater_checked;
integer     greater_errors;
reg         greater_live = 1'b0;
reg         greater_end = 1'b0;
reg  [31:0] greater_a = 32'd0;
reg  [31:0] greater_b = 32'd0;
reg  [0:0]  greater_expected = 1'b0;
reg  [31:0] greater_field_a;
reg  [31:0] greater_field_b;
reg  [0:0]  greater_field_y;
wire        greater_gt;

initial greater_file = open_vectors("asu_fp_greater");

always @(posedge clk) begin
    if (rst_n & ~greater_end) begin
        if ((greater_file != 0) && ($fscanf(greater_file, "%h %h %h\n", greater_field_a, greater_field_b, greater_field_y) == 3)) begin
            greater_a        <= greater_field_a;
            greater_b        <= greater_field_b;
            greater_expected <= greater_field_y;
            greater_live     <= 1'b1;
            greater_read     <= greater_read + 1;
        end else begin
            greater_live <= 1'b0;
            greater_end  <= 1'b1;
        end
    end
end

asu_fp_greater u_greater (
    .a  (greater_a),
    .b  (greater_b),
    .gt (greater_gt)
);

asu_fp_tb_check #(.NAME("asu_fp_greater"), .WIDTH(1), .LATENCY(0)) u_greater_check (
    .clk      (clk),
    .live     (greater_live),
    .operands ({32'd0, greater_a, greater_b}),
    .expected (greater_expected),
    .actual   (greater_gt),
    .checked  (greater_checked),
    .errors   (greater_errors)
);

// ----------------------------------------------------------------------------
// E4M3 decode
// ----------------------------------------------------------------------------
integer     decode_file;
integer     decode_read = 0;
integer     decode_checked;
integer     decode_errors;
reg         decode_live = 1'b0;
reg         decode_end = 1'b0;
reg  [7:0]  decode_e = 8'd0;
reg  [8:0]  decode_expected = 9'd0;
reg  [7:0]  decode_field_e;
reg  [0:0]  decode_field_sign;
reg  [3:0]  decode_field_significand;
reg  [3:0]  decode_field_exponent;
wire        decode_sign;
wire [3:0]  decode_significand;
wire [3:0]  decode_exponent;

initial decode_file = open_vectors("asu_e4m3_decode");

always @(posedge clk) begin
    if (rst_n & ~decode_end) begin
        if ((decode_file != 0) && ($fscanf(decode_file, "%h %h %h %h\n", decode_field_e, decode_field_sign, decode_field_significand, decode_field_exponent) == 4)) begin
            decode_e        <= decode_field_e;
            decode_expected <= {decode_field_sign, decode_field_significand, decode_field_exponent};
            decode_live     <= 1'b1;
            decode_read     <= decode_read + 1;
        end else begin
            decode_live <= 1'b0;
            decode_end  <= 1'b1;
        end
    end
end

asu_e4m3_decode u_decode (
    .e           (decode_e),
    .sign        (decode_sign),
    .significand (decode_significand),
    .exponent    (decode_exponent)
);

asu_fp_tb_check #(.NAME("asu_e4m3_decode"), .WIDTH(9), .LATENCY(0)) u_decode_check (
    .clk      (clk),
    .live     (decode_live),
    .operands ({88'd0, decode_e}),
    .expected (decode_expected),
    .actual   ({decode_sign, decode_significand, decode_exponent}),
    .checked  (decode_checked),
    .errors   (decode_errors)
);

// ----------------------------------------------------------------------------
// Divider
// ----------------------------------------------------------------------------
// Operands change at the falling edge, where busy and done of the cycle are
// settled. While busy, start is driven at random with junk operands, which
// the divider must ignore. The next vector starts in the done cycle itself.
localparam integer DIVIDE_LIMIT = 32;

integer     div_file;
integer     div_read = 0;
integer     div_checked = 0;
integer     div_errors = 0;
integer     div_start_cycle = 0;
integer     div_longest = 0;
integer     div_lost = 0;
reg         div_end = 1'b0;
reg         div_pending = 1'b0;
reg         div_flight = 1'b0;
reg         div_start = 1'b0;
reg  [31:0] div_a = 32'd0;
reg  [31:0] div_b = 32'd0;
reg  [31:0] div_flight_a = 32'd0;
reg  [31:0] div_flight_b = 32'd0;
reg  [31:0] div_flight_y = 32'd0;
reg  [31:0] div_next_a = 32'd0;
reg  [31:0] div_next_b = 32'd0;
reg  [31:0] div_next_y = 32'd0;
reg         div_reset_done = 1'b0;
wire        div_busy;
wire        div_done;
wire [31:0] div_y;
reg         div_rst_n = 1'b0;

initial div_file = open_vectors("asu_fp_div");

task automatic div_error(input string message);
    begin
        div_errors = div_errors + 1;
        if (div_errors <= 10)
            $display("MISMATCH asu_fp_div %s operands %h %h cycle %0d", message, div_flight_a, div_flight_b, cycle);
        if (div_errors >= 1000) begin
            $display("ERROR asu_fp_div stopped after %0d errors", div_errors);
            $display("FP BENCH FAIL");
            $finish;
        end
    end
endtask

always @(negedge clk) begin
    div_start = 1'b0;

    // the cycle after a reset edge must be idle
    if (!div_rst_n && (div_busy | div_done))
        div_error("busy or done after reset");

    // reset at the start and once in the middle of an operation
    if (!rst_n) begin
        div_rst_n = 1'b0;
    end else if (!div_reset_done && (div_read == 1000) && div_busy) begin
        div_rst_n      = 1'b0;
        div_reset_done = 1'b1;
        div_lost       = div_lost + (div_flight ? 1 : 0) + (div_pending ? 1 : 0);
        div_flight     = 1'b0;
        div_pending    = 1'b0;
    end else begin
        div_rst_n = 1'b1;
    end

    if (!div_rst_n) begin
        // start must be ignored in reset
        div_start = 1'b1;
        div_a     = $urandom;
        div_b     = $urandom;
    end else begin
        // result and timing of the operation in flight
        if (div_done) begin
            if (!div_flight) begin
                div_error("done without an operation");
            end else begin
                div_checked = div_checked + 1;
                if (div_y !== div_flight_y) begin
                    div_errors = div_errors + 1;
                    if (div_errors <= 10)
                        $display("MISMATCH asu_fp_div operands %h %h expected %h got %h", div_flight_a, div_flight_b, div_flight_y, div_y);
                end
                if (cycle - div_start_cycle > div_longest)
                    div_longest = cycle - div_start_cycle;
                if (cycle - div_start_cycle > DIVIDE_LIMIT)
                    div_error("done later than the limit");
            end
            div_flight = 1'b0;
        end else if (div_flight) begin
            if (!div_busy)
                div_error("busy low before done");
            if (cycle - div_start_cycle > DIVIDE_LIMIT) begin
                div_error("no done within the limit");
                div_flight = 1'b0;
            end
        end else if (div_busy) begin
            div_error("busy without an operation");
        end

        // next vector
        if (!div_pending && !div_end) begin
            if ((div_file != 0) && ($fscanf(div_file, "%h %h %h\n", div_next_a, div_next_b, div_next_y) == 3)) begin
                div_pending = 1'b1;
                div_read    = div_read + 1;
            end else begin
                div_end = 1'b1;
            end
        end

        // start or junk
        if (!div_busy && !div_flight && div_pending) begin
            div_start       = 1'b1;
            div_a           = div_next_a;
            div_b           = div_next_b;
            div_flight_a    = div_next_a;
            div_flight_b    = div_next_b;
            div_flight_y    = div_next_y;
            div_flight      = 1'b1;
            div_pending     = 1'b0;
            div_start_cycle = cycle;
        end else if (div_busy) begin
            div_start = $urandom_range(1, 0);
            div_a     = $urandom;
            div_b     = $urandom;
        end
    end
end

asu_fp_div u_div (
    .clk   (clk),
    .rst_n (div_rst_n),
    .start (div_start),
    .a     (div_a),
    .b     (div_b),
    .busy  (div_busy),
    .done  (div_done),
    .y     (div_y)
);

// ----------------------------------------------------------------------------
// Summary
// ----------------------------------------------------------------------------
task automatic report(input string name, input integer read, input integer checked, input integer errors);
    begin
        $display("%-16s vectors %7d checked %7d errors %0d", name, read, checked, errors);
        if ((errors != 0) || (checked != read) || (read == 0))
            failures = failures + 1;
    end
endtask

initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (add_end && mul_end && element_end && exp_end && sum_end && bf16_end && greater_end && decode_end && div_end && !div_flight);
    repeat (10) @(posedge clk);
    report("asu_fp_add", add_read, add_checked, add_errors);
    report("asu_fp_mul", mul_read, mul_checked, mul_errors);
    report("asu_fp_mul_e4m3", element_read, element_checked, element_errors);
    report("asu_fp_exp", exp_read, exp_checked, exp_errors);
    report("asu_fp_from_sum", sum_read, sum_checked, sum_errors);
    report("asu_fp_to_bf16", bf16_read, bf16_checked, bf16_errors);
    report("asu_fp_greater", greater_read, greater_checked, greater_errors);
    report("asu_e4m3_decode", decode_read, decode_checked, decode_errors);
    // vectors in flight at the reset are never checked
    report("asu_fp_div", div_read - div_lost, div_checked, div_errors);
    $display("asu_fp_div vectors lost to the reset %0d", div_lost);
    $display("asu_fp_div longest start to done %0d cycles", div_longest);
    if (!div_reset_done) begin
        $display("ERROR divider reset in flight was not applied");
        failures = failures + 1;
    end
    if (failures == 0)
        $display("FP BENCH PASS");
    else
        $display("FP BENCH FAIL");
    $finish;
end

// watchdog
initial begin
    #30000000;
    $display("ERROR watchdog");
    $display("FP BENCH FAIL");
    $finish;
end

endmodule
