`timescale 1ns/1ps
// Reach check of two states of the ordering engine (u_order in every slice).
// The parked command: an eviction or set-full drop that waits for the writer
// leaves the sequencer for one register while later commands run (park_now),
// and goes back to the sequencer once the writer has reached its seq (resume).
// The completion hold: a walk completion that finds no room in the reader's
// job queue is copied into a hold of four entries (hold_copy) and leaves it
// in order (hold_pop); hold_count is the number of entries held.
// A swap is a cycle with hold_copy and hold_pop: the copy writes entry
// hold_head + hold_count (modulo 4) while the pop reads entry hold_head, the
// same entry when hold_count is 4.
// At every clk edge with the unit out of reset before and after, the checker
// counts commands parked, parked commands resumed, completions pushed into
// the hold, the most entries held at once, swaps, and the most entries held
// in a swap's cycle, summed over the slices (each most: the largest of any
// one slice). An unknown value there is an error:
// a count taken past it would mean nothing. Each bench prints the counts at
// its end; make reach-check judges them. It reaches inside the slice, so only
// make reach-check builds this file (with KELLS_REACH_CHECKS).

package kells_reach_pkg;

    integer errors = 0;
    // cycles with park_now, all slices
    integer parked = 0;
    // cycles with resume, all slices
    integer resumed = 0;
    // cycles with hold_copy, all slices
    integer held = 0;
    // largest hold_count seen in any one slice
    integer held_most = 0;
    // cycles with hold_copy and hold_pop, all slices
    integer swapped = 0;
    // largest hold_count in a cycle with hold_copy and hold_pop, any one slice
    integer swapped_most = 0;

endpackage

module kells_reach_check (
    input wire       clk,
    input wire       rst,
    input wire       park_now,
    input wire       resume,
    input wire       hold_copy,
    input wire       hold_pop,
    input wire [2:0] hold_count
);

    // armed after the first reset has ended: before it the registers are unknown
    reg armed = 1'b0;
    reg reset_was_seen = 1'b0;
    reg rst_before = 1'b1;

    string path;

    initial begin
        path = $sformatf("%m");
    end

    always @(posedge clk) begin
        if (armed && rst_before === 1'b0 && rst === 1'b0) begin
            if ($isunknown({park_now, resume, hold_copy, hold_pop, hold_count})) begin
                kells_reach_pkg::errors = kells_reach_pkg::errors + 1;
                $display("ERROR %0.1f ns: %s: park_now %b, resume %b, hold_copy %b, hold_pop %b, hold_count %b: unknown",
                         $realtime, path, park_now, resume, hold_copy, hold_pop, hold_count);
            end else begin
                if (park_now) begin
                    kells_reach_pkg::parked = kells_reach_pkg::parked + 1;
                end
                if (resume) begin
                    kells_reach_pkg::resumed = kells_reach_pkg::resumed + 1;
                end
                if (hold_copy) begin
                    kells_reach_pkg::held = kells_reach_pkg::held + 1;
                end
                if (hold_count > kells_reach_pkg::held_most) begin
                    kells_reach_pkg::held_most = hold_count;
                end
                if (hold_copy && hold_pop) begin
                    kells_reach_pkg::swapped = kells_reach_pkg::swapped + 1;
                    if (hold_count > kells_reach_pkg::swapped_most) begin
                        kells_reach_pkg::swapped_most = hold_count;
                    end
                end
            end
        end
        if (rst === 1'b1) begin
            reset_was_seen = 1'b1;
        end else if (rst === 1'b0 && reset_was_seen) begin
            armed = 1'b1;
        end
        rst_before = rst;
    end

endmodule

bind kells_order kells_reach_check u_reach_check (
    .clk        (clk),
    .rst        (rst),
    .park_now   (park_now),
    .resume     (resume),
    .hold_copy  (hold_copy),
    .hold_pop   (hold_pop),
    .hold_count (hold_count)
);
