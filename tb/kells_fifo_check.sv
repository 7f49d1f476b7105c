`timescale 1ns/1ps
// Reach check of the reader's fast start against a full output FIFO (u_reader in every slice).
// A fast-start state is a cycle in which the job at the queue head would take the fast start
// but for the output FIFO's room: a completion that needs more than one piece and is not
// discarded, whose head piece lies in a copy of the writer's (last, older or third) or in the
// copy still being written, with the walker idle and no descriptor free owed, room for a frame
// record, and the data path idle. The fast start injects up to four copied words from its start
// cycle on; the fetch asks for a word only with at most two entries in the FIFO.
// At every clk edge with the reader out of reset before and after, the checker counts:
//   full   fast-start states with 6 or more of the FIFO's 8 entries in use, the first cycle of
//          each run of such cycles
//   fast   cycles in which a fast start is taken with 6 or more entries in use
// summed over the slices. An unknown value there is an error: a count taken past it would mean
// nothing. The bench prints the counts at its end and fails the run when fewer full states were
// counted than its case file asks for (OP_FCOVER). It reaches inside the slice, so only the
// builds that define KELLS_FIFO_CHECKS take this file (make fifo-check, in CI).

package kells_fifo_pkg;

    integer errors = 0;
    // fast-start states with the output FIFO at 6 or more entries, all slices
    integer full = 0;
    // fast starts taken with the output FIFO at 6 or more entries, all slices
    integer fast = 0;

endpackage

module kells_fifo_check (
    input wire       clk,
    input wire       rst,
    input wire       state,
    input wire       start_fast,
    input wire [3:0] out_count
);

    // armed after the first reset has ended: before it the registers are unknown
    reg armed = 1'b0;
    reg reset_was_seen = 1'b0;
    reg rst_before = 1'b1;
    reg full_before = 1'b0;

    string path;

    initial begin
        path = $sformatf("%m");
    end

    always @(posedge clk) begin
        if (armed && rst_before === 1'b0 && rst === 1'b0) begin
            if ($isunknown({state, start_fast, out_count})) begin
                kells_fifo_pkg::errors = kells_fifo_pkg::errors + 1;
                $display("ERROR %0.1f ns: %s: state %b, start_fast %b, out_count %h: unknown",
                         $realtime, path, state, start_fast, out_count);
                full_before = 1'b0;
            end else begin
                if (state && out_count >= 4'd6 && !full_before) begin
                    kells_fifo_pkg::full = kells_fifo_pkg::full + 1;
                end
                if (start_fast && out_count >= 4'd6) begin
                    kells_fifo_pkg::fast = kells_fifo_pkg::fast + 1;
                end
                full_before = state && out_count >= 4'd6;
            end
        end else begin
            full_before = 1'b0;
        end
        if (rst === 1'b1) begin
            reset_was_seen = 1'b1;
        end else if (rst === 1'b0 && reset_was_seen) begin
            armed = 1'b1;
        end
        rst_before = rst;
    end

endmodule

// The fast-start state, from the reader's own terms: the fast start's condition without the
// output FIFO's room (on RTL whose fast start has no room term, exactly start_fast).
bind kells_reader kells_fifo_check u_fifo_check (
    .clk        (clk),
    .rst        (rst),
    .state      (job_ready & (walk_state == W_IDLE) & ~free_owed & frame_room & ~next_discard
                 & start_needs & (hit_new | hit_old | hit_third | hit_fill) & path_idle),
    .start_fast (start_fast),
    .out_count  (out_count)
);
