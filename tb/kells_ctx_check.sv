`timescale 1ns/1ps
// Reach check of one order of the context pipeline (u_ctx in every slice): a walk result that
// an eviction write delays into the update cycle of a header of its set that took the result
// forwarded, then another header of that set that reads the header's entry.
// Cycle by cycle: the header reads the table while the oldest open walk, of its set, announces
// its result (or_next) or offers it (or_valid); in the header's compare cycle the eviction
// register takes the port (evict_now), so the result is not written (or_ready low) and the
// header takes it forwarded; in the header's update cycle the result is written (or_write) to
// the set and way that the header updates (u_valid, u_write, u_set, u_way); the header writes
// its entry back in the next cycle, so the table holds the header's entry. The next header of
// that set reads that entry, and the context pipeline's stale-entry check compares it with its
// shadow of the way.
// At every clk edge with the unit out of reset before and after, the checker counts:
//   delayed  cycles with or_write to the set and way of the header in update, and evict_now in
//            the cycle before
//   read     headers that reach update in such a set, the first after each delayed write, with
//            no result write to that set and way between and no result of that set and way
//            offered in their update cycle: headers whose stale-entry check compares the
//            header's entry, as the table holds it, with the shadow
// summed over the slices. An unknown value there is an error: a count taken past it would mean
// nothing. The bench prints the counts at its end and fails the run when fewer reads were
// counted than its case file asks for (OP_CCOVER). It reaches inside the slice, so only the
// builds that define KELLS_CTX_CHECKS take this file (make ctx-check, and the sign-off's extra
// bench of this order).

package kells_ctx_pkg;

    integer errors = 0;
    // result writes delayed by an eviction write into the update cycle of a header of the same
    // set and way, all slices
    integer delayed = 0;
    // headers that compared a delayed write's set and way with the shadow, all slices
    integer read = 0;

endpackage

module kells_ctx_check (
    input wire       clk,
    input wire       rst,
    input wire       evict_now,
    input wire       or_write,
    input wire       or_valid,
    input wire [7:0] or_set,
    input wire       or_way,
    input wire       u_valid,
    input wire       u_write,
    input wire [7:0] u_set,
    input wire       u_way
);

    // armed after the first reset has ended: before it the registers are unknown
    reg armed = 1'b0;
    reg reset_was_seen = 1'b0;
    reg rst_before = 1'b1;
    reg evict_before = 1'b0;
    // set and way of a delayed result write whose next header has not reached update yet
    reg [255:0] waiting0 = 256'd0;
    reg [255:0] waiting1 = 256'd0;

    string path;

    initial begin
        path = $sformatf("%m");
    end

    always @(posedge clk) begin
        if (armed && rst_before === 1'b0 && rst === 1'b0) begin
            if ($isunknown({evict_now, or_write, or_valid, u_valid})
                || ((or_write === 1'b1 || or_valid === 1'b1) && $isunknown({or_set, or_way}))
                || (u_valid === 1'b1 && $isunknown({u_write, u_set, u_way}))) begin
                kells_ctx_pkg::errors = kells_ctx_pkg::errors + 1;
                $display("ERROR %0.1f ns: %s: evict_now %b, or_write %b, or_valid %b, or_set %h, or_way %b, u_valid %b, u_write %b, u_set %h, u_way %b: unknown",
                         $realtime, path, evict_now, or_write, or_valid, or_set, or_way, u_valid, u_write, u_set, u_way);
            end else begin
                // The header in update here read its set before this cycle's writes. Its check
                // compares way W with the shadow unless a result of that set and way is offered
                // now, which the header took forwarded.
                if (u_valid && ((waiting0[u_set] && !(or_valid && or_set == u_set && !or_way))
                                || (waiting1[u_set] && !(or_valid && or_set == u_set && or_way)))) begin
                    kells_ctx_pkg::read = kells_ctx_pkg::read + 1;
                end
                if (u_valid) begin
                    waiting0[u_set] = 1'b0;
                    waiting1[u_set] = 1'b0;
                end
                // a later result write to the way sets the shadow and the table alike
                if (or_write) begin
                    if (or_way) begin
                        waiting1[or_set] = 1'b0;
                    end else begin
                        waiting0[or_set] = 1'b0;
                    end
                end
                if (or_write && u_valid && u_write && u_set == or_set && u_way == or_way && evict_before) begin
                    kells_ctx_pkg::delayed = kells_ctx_pkg::delayed + 1;
                    if (or_way) begin
                        waiting1[or_set] = 1'b1;
                    end else begin
                        waiting0[or_set] = 1'b1;
                    end
                end
            end
        end
        if (rst === 1'b1) begin
            reset_was_seen = 1'b1;
            waiting0 = 256'd0;
            waiting1 = 256'd0;
        end else if (rst === 1'b0 && reset_was_seen) begin
            armed = 1'b1;
        end
        rst_before = rst;
        evict_before = (evict_now === 1'b1);
    end

endmodule

bind kells_ctx kells_ctx_check u_ctx_check (
    .clk       (clk),
    .rst       (rst),
    .evict_now (evict_now),
    .or_write  (or_write),
    .or_valid  (or_valid),
    .or_set    (or_set),
    .or_way    (or_way),
    .u_valid   (u_valid),
    .u_write   (u_write),
    .u_set     (u_set),
    .u_way     (u_way)
);
