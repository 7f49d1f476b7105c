`timescale 1ns/1ps
// Step checks of the slice's done counters. u_order sets a waiting command's
// flag when wr_done_seq equals the command's seq, and u_reader sets a queued
// completion's flags when oc_done_idx equals their indices, so either counter
// must step by exactly one: a skipped value would leave a flag unset and its
// command or completion waiting for good. At every clk edge with the unit out
// of reset before and after, the checker requires the counter unchanged or one
// more (modulo 256), and counts the steps. It reaches inside the slice, so only
// make step-check builds this file (with KELLS_STEP_CHECKS).

package kells_step_pkg;

    integer errors = 0;
    // steps seen, all counters of all slices
    integer steps = 0;

endpackage

module kells_step_check #(
    parameter string NAME = "counter"
) (
    input wire       clk,
    input wire       rst,
    input wire [7:0] value
);

    // armed after the first reset has ended: before it the counters are unknown
    reg       armed = 1'b0;
    reg       reset_was_seen = 1'b0;
    reg       rst_before = 1'b1;
    reg [7:0] value_before = 8'd0;

    string path;

    initial begin
        path = $sformatf("%m");
    end

    always @(posedge clk) begin
        if (armed && rst_before === 1'b0 && rst === 1'b0) begin
            if ($isunknown(value)) begin
                kells_step_pkg::errors = kells_step_pkg::errors + 1;
                $display("ERROR %0.1f ns: %s: %s unknown", $realtime, path, NAME);
            end else if (value !== value_before && value !== value_before + 8'd1) begin
                kells_step_pkg::errors = kells_step_pkg::errors + 1;
                $display("ERROR %0.1f ns: %s: %s went from %0d to %0d", $realtime, path, NAME, value_before, value);
            end else if (value !== value_before) begin
                kells_step_pkg::steps = kells_step_pkg::steps + 1;
            end
        end
        if (rst === 1'b1) begin
            reset_was_seen = 1'b1;
        end else if (rst === 1'b0 && reset_was_seen) begin
            armed = 1'b1;
        end
        rst_before = rst;
        value_before = value;
    end

endmodule

bind kells_bufwr kells_step_check #(.NAME("wr_done_seq")) u_wr_done_step (
    .clk   (clk),
    .rst   (rst),
    .value (wr_done_seq)
);

bind kells_order kells_step_check #(.NAME("oc_done_idx")) u_oc_done_step (
    .clk   (clk),
    .rst   (rst),
    .value (oc_done_idx)
);
