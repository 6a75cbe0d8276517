// ============================================================================
// scan_tb.v : scan shift testbench for a gate-level netlist
// ============================================================================
`timescale 1ns/1ps

module scan_tb;

reg clk = 1'b0;
reg scan_en = 1'b1;

// Shift clock, 100 MHz
always #5 clk = ~clk;

// ----------------------------------------------------------------------------
// Traced chains and design
// ----------------------------------------------------------------------------
// The first include gives CHAINS, CYCLES and the lengths traced in the
// netlist. The second instantiates the netlist with every other input at 0.
integer traced_length [0:63];
integer traced_parity [0:63];

`include "scan_chains.vh"

reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;

`include "scan_dut.vh"

// ----------------------------------------------------------------------------
// Pseudo-random shift pattern
// ----------------------------------------------------------------------------
reg [31:0] lfsr [0:CHAINS-1];
reg [CHAINS-1:0] shifted_in  [0:CYCLES-1];
reg [CHAINS-1:0] shifted_out [0:CYCLES-1];
integer seed;
integer k;
integer t;

initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
    end
    for (k = 0; k < CHAINS; k = k + 1) begin
        lfsr[k] = 32'h9E3779B9 * (k + 1) ^ seed;
    end

    // Drive at the falling edge, sample the bit left by the last rising edge
    for (t = 0; t < CYCLES; t = t + 1) begin
        @(negedge clk);
        shifted_out[t] = scan_out;
        for (k = 0; k < CHAINS; k = k + 1) begin
            lfsr[k] = lfsr[k] ^ (lfsr[k] << 13);
            lfsr[k] = lfsr[k] ^ (lfsr[k] >> 17);
            lfsr[k] = lfsr[k] ^ (lfsr[k] << 5);
            scan_in[k] = lfsr[k][0];
        end
        shifted_in[t] = scan_in;
    end
    check_chains;
    $finish;
end

// ----------------------------------------------------------------------------
// Delay and polarity search
// ----------------------------------------------------------------------------
// out[t] must equal in[t - L], inverted when the chain inverts, at every
// cycle from L on. The search keeps at least 64 compared bits for any delay.
function delay_matches;
    input integer chain;
    input integer delay;
    input integer parity;
    integer cycle;
    begin
        delay_matches = 1'b1;
        for (cycle = delay; cycle < CYCLES && delay_matches; cycle = cycle + 1) begin
            if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ parity[0])) begin
                delay_matches = 1'b0;
            end
        end
    end
endfunction

function integer differences;
    input integer chain;
    input integer delay;
    input integer parity;
    integer cycle;
    begin
        differences = 0;
        for (cycle = delay; cycle < CYCLES; cycle = cycle + 1) begin
            if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ parity[0])) begin
                differences = differences + 1;
            end
        end
    end
endfunction

task check_chains;
    integer chain;
    integer delay;
    integer parity;
    integer found_length;
    integer found_parity;
    integer hits;
    integer failed;
    begin
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            hits = 0;
            found_length = -1;
            found_parity = -1;
            for (delay = 0; delay <= CYCLES - 64; delay = delay + 1) begin
                for (parity = 0; parity < 2; parity = parity + 1) begin
                    if (delay_matches(chain, delay, parity)) begin
                        hits = hits + 1;
                        if (found_length < 0) begin
                            found_length = delay;
                            found_parity = parity;
                        end
                    end
                end
            end
            if (hits == 1 && found_length == traced_length[chain]
                    && found_parity == traced_parity[chain]) begin
                $display("chain %0d: traced %0d, simulated %0d, %0s, pass", chain,
                         traced_length[chain], found_length,
                         found_parity ? "inverting" : "non-inverting");
            end else begin
                failed = failed + 1;
                if (traced_length[chain] < 0 && hits == 1) begin
                    $display("chain %0d: trace broken, simulated %0d, fail", chain, found_length);
                end else if (traced_length[chain] < 0 && hits == 0) begin
                    $display("chain %0d: trace broken, simulated none, fail", chain);
                end else if (traced_length[chain] < 0) begin
                    $display("chain %0d: trace broken, simulated %0d delays match, fail", chain, hits);
                end else if (hits == 0) begin
                    $display("chain %0d: traced %0d, simulated none, fail", chain, traced_length[chain]);
                end else if (hits > 1) begin
                    $display("chain %0d: traced %0d, simulated %0d delays match, fail", chain,
                             traced_length[chain], hits);
                end else begin
                    $display("chain %0d: traced %0d parity %0d, simulated %0d parity %0d, fail",
                             chain, traced_length[chain], traced_parity[chain],
                             found_length, found_parity);
                end
                if (traced_length[chain] >= 0 && traced_length[chain] <= CYCLES - 64) begin
                    $display("chain %0d: %0d of %0d bits differ at the traced length", chain,
                             differences(chain, traced_length[chain], traced_parity[chain]),
                             CYCLES - traced_length[chain]);
                end
            end
        end
        if (failed == 0) begin
            $display("SCAN SIM PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
        end else begin
            $display("SCAN SIM FAIL %0d of %0d chains", failed, CHAINS);
        end
    end
endtask

endmodule
