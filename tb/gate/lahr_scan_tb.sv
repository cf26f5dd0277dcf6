// ===========================================================================
// lahr_scan_tb.sv   Scan shift through every chain of the netlist
// ===========================================================================

`timescale 1ns/1ps

module lahr_scan_tb;

    localparam int  CHAINS     = 16;
    localparam int  COMPARED   = 512;
    localparam int  MAX_CYCLES = 8192;
    localparam real PERIOD_NS  = 40.0;

    // =======================================================================
    // Shift clocks
    // =======================================================================

    // The test controller drives both clock ports at 25 MHz and in phase.
    logic clk = 1'b0;
    always #(PERIOD_NS / 2.0) clk = ~clk;

    // =======================================================================
    // Design
    // =======================================================================

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Resets inactive, test_mode and scan_en high, functional inputs idle
    wire clk_core   = clk;
    wire clk_reg    = clk;
    wire rst_core_n = 1'b1;
    wire rst_reg_n  = 1'b1;
    wire test_mode  = 1'b1;
    wire scan_en    = 1'b1;

    `include "lahr_gate_dut.svh"

    // =======================================================================
    // Shift and compare
    // =======================================================================

    int                length     [CHAINS];
    int                mismatches [CHAINS];
    int                first_miss [CHAINS];
    logic [30:0]       pattern    [CHAINS];
    logic [CHAINS-1:0] inverted;
    logic [CHAINS-1:0] sent       [MAX_CYCLES];

    initial begin
        int longest;
        int cycles;
        int failed;
        logic [CHAINS-1:0] seen;

        // Chain lengths from the netlist
        failed  = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("miss: no length for chain %0d", chain);
                length[chain] = MAX_CYCLES;
                failed++;
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        if (!$value$plusargs("scan_inverted=%h", inverted)) begin
            $display("miss: no inversion mask");
            inverted = '0;
            failed++;
        end
        if (longest + COMPARED > MAX_CYCLES) begin
            $display("miss: the longest chain (%0d flops) leaves too few cycles", longest);
            longest = MAX_CYCLES - COMPARED;
            failed++;
        end
        cycles = longest + COMPARED;

        // Each chain gets its own 31-bit sequence, so that crossed chains
        // show as mismatches too.
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain]    = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0101_3a47);
            mismatches[chain] = 0;
            first_miss[chain] = -1;
        end

        // A bit driven before rising edge n leaves scan_out from edge
        // n + length - 1 on, and is sampled at the falling edge after it.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            seen = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && seen[chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain])) begin
                    if (mismatches[chain] == 0)
                        first_miss[chain] = cycle;
                    mismatches[chain]++;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain]     = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
                sent[cycle][chain] = pattern[chain][0];
            end
            scan_in = sent[cycle];
        end

        // Verdict
        $display("%6s %7s %9s %11s %10s", "chain", "flops", "compared", "mismatches", "first miss");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%6d %7d %9d %11d %10d", chain, length[chain], cycles - length[chain],
                     mismatches[chain], first_miss[chain]);
            if (mismatches[chain] != 0)
                failed++;
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d misses", failed);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
