`timescale 1ns/1ps
// Scan flush: a pattern shifted through every chain of a final netlist, compared at the scan outputs
module scan_flush_tb;

    // Chain table, written by the chain trace
    `include "scan_chains.svh"

    localparam integer CYCLES = MAX_LENGTH + 2 * PATTERN;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // The design's instance, written by the chain trace
    `include "scan_design.svh"

    // Shift clocks: both at 10 ns, rising together
    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    // sent[k][t] enters chain k before rising edge t + 1; seen[k][t] leaves it after rising edge t
    reg sent [0:CHAINS-1][0:CYCLES];
    reg seen [0:CHAINS-1][0:CYCLES];

    integer chain;
    integer cycle;
    integer offset;
    integer arrived;
    integer checked;
    integer wrong;
    integer unknown;
    integer failed;
    reg expected;
    reg match;

    initial begin
        // Pattern: 0011, then random bits
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
                if (cycle < 4) begin
                    sent[chain][cycle] = (cycle >= 2);
                end else begin
                    sent[chain][cycle] = $urandom_range(1, 0);
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = sent[chain][0];
        end

        // Sample and drive at the falling edge, half a period from either rising edge
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                scan_in[chain] = sent[chain][cycle];
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            // Arrival: the first shift count at which the whole pattern start comes out
            arrived = -1;
            for (offset = 1; offset + PATTERN - 1 <= CYCLES && arrived < 0; offset = offset + 1) begin
                match = 1'b1;
                for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
                    if (seen[chain][offset + cycle] !== (sent[chain][cycle] ^ INVERT[chain])) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    arrived = offset;
                end
            end

            // Every bit after the chain's length, compared with the bit sent that many cycles before
            checked = 0;
            wrong = 0;
            unknown = 0;
            for (cycle = LENGTH[chain]; cycle <= CYCLES; cycle = cycle + 1) begin
                expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
                checked = checked + 1;
                if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) begin
                    unknown = unknown + 1;
                end else if (seen[chain][cycle] !== expected) begin
                    wrong = wrong + 1;
                    if (wrong <= 5) begin
                        $display("scan_flush: wrong bit: chain %0d after %0d cycles reads %b, expected %b",
                                 chain, cycle, seen[chain][cycle], expected);
                    end
                end
            end

            if (arrived < 0) begin
                $display("scan_flush: chain %0d length %0d %0s: arrived after none, %0d bits checked, %0d wrong, %0d unknown",
                         chain, LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting", checked, wrong, unknown);
            end else begin
                $display("scan_flush: chain %0d length %0d %0s: arrived after %0d, %0d bits checked, %0d wrong, %0d unknown",
                         chain, LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting", arrived, checked, wrong, unknown);
            end
            if (arrived != LENGTH[chain] || wrong != 0 || unknown != 0) begin
                failed = failed + 1;
            end
        end

        if (failed != 0) begin
            $display("scan_flush: FAIL %0d chains", failed);
            $fatal(1, "scan flush failed");
        end
        $display("scan_flush: PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
