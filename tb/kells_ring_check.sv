`timescale 1ns/1ps
// Ring station read-word crossing check. The ring side of kells_ring loads
// read_word from hold_rdata, a clk-domain register, with no synchroniser:
// the crossing waivers of the sign-off configurations rest on hold_rdata
// being held on clk from the acknowledge toggle to the next request, in
// either domain's reset too. A zero-delay run can't show bits taken at
// different times, so this checker judges the hold itself:
//   1. at every clk edge where the station's clk side was idle before and
//      after (request_sync equal to acknowledge_toggle), hold_rdata is
//      unchanged;
//   2. at every ring_clk edge that loads read_word, hold_rdata equals the
//      word that it held when the acknowledge toggled.
// It also counts the read words loaded with a reset of the clk side between
// the acknowledge and the load, the case that a clear in reset breaks.
// The checker reaches inside the design, so only make ring-check builds this
// file (with KELLS_RING_CHECKS); the design's own benches stay at the pins,
// as their gate-level runs need.

package kells_ring_pkg;

    integer errors = 0;
    // read words that the ring side loaded, all stations
    integer loads = 0;
    // of these, words whose acknowledge answered an access, loaded with rst
    // high at a clk edge between the acknowledge toggle and the load
    integer reset_loads = 0;

endpackage

module kells_ring_check (
    input wire        clk,
    input wire        ring_clk,
    input wire        rst,
    input wire        ring_rst,
    input wire        acknowledge_toggle,
    input wire        request_sync,
    input wire [31:0] hold_rdata,
    input wire        read_wait,
    input wire        request_idle
);

    // The checks start after the first reset of the clk side has ended:
    // before it, every register may hold a random or unknown value.
    reg        armed = 1'b0;
    // +ring_check_trace prints each acknowledge and load with its time
    bit        trace = $test$plusargs("ring_check_trace");
    reg        reset_was_seen = 1'b0;
    // the clk side's state after the previous clk edge
    reg        idle_before = 1'b0;
    reg [31:0] hold_before = 32'd0;
    reg        rst_before = 1'b0;
    // the word at the acknowledge toggle; whether the toggle answered an
    // access (rst low) and a reset of the clk side began after it
    reg [31:0] window_word = 32'd0;
    reg        window_access = 1'b0;
    reg        window_reset = 1'b0;

    string path;

    initial begin
        path = $sformatf("%m");
    end

    task automatic check_error(input string message);
        kells_ring_pkg::errors = kells_ring_pkg::errors + 1;
        $display("ERROR %0.1f ns: ring station %s: %s", $realtime, path, message);
    endtask

    // Processes at a clk edge read the registers as they were before the edge,
    // so each edge compares the state after the previous edge with this one.
    always @(posedge clk) begin
        reg idle_now;
        idle_now = (request_sync === acknowledge_toggle);
        if (armed) begin
            if (idle_before && idle_now && hold_rdata !== hold_before) begin
                check_error($sformatf("hold_rdata changed from %h to %h between the acknowledge and the next request%s",
                                      hold_before, hold_rdata, rst ? ", in reset" : ""));
            end
            if (idle_now && !idle_before) begin
                // the acknowledge has toggled: a new window opens
                window_word = hold_rdata;
                window_access = (rst_before !== 1'b1);
                window_reset = 1'b0;
                if (trace) begin
                    $display("ring check %m: acknowledge toggled before %0.3f ns, word %h", $realtime, hold_rdata);
                end
            end
            if (idle_now && window_access && rst === 1'b1) begin
                window_reset = 1'b1;
            end
        end
        if (rst === 1'b1) begin
            reset_was_seen = 1'b1;
        end else if (rst === 1'b0 && reset_was_seen && !armed) begin
            armed = 1'b1;
            window_word = hold_rdata;
            window_access = 1'b0;
            window_reset = 1'b0;
        end
        idle_before = idle_now;
        rst_before = (rst === 1'b1);
        hold_before = hold_rdata;
    end

    // The ring side's load condition, as kells_ring writes it, on the values
    // before the edge. A ring_clk edge that meets a clk edge can't load a word
    // whose window opened at that edge: the acknowledge passes two ring_clk
    // flops before request_idle allows the load.
    always @(posedge ring_clk) begin
        if (armed && read_wait === 1'b1 && request_idle === 1'b1 && ring_rst === 1'b0) begin
            kells_ring_pkg::loads = kells_ring_pkg::loads + 1;
            if (trace) begin
                $display("ring check %m: read_word loaded at %0.3f ns, word %h%s", $realtime, hold_rdata,
                         window_reset ? ", reset since the acknowledge" : "");
            end
            if (window_reset) begin
                kells_ring_pkg::reset_loads = kells_ring_pkg::reset_loads + 1;
            end
            if (hold_rdata !== window_word) begin
                check_error($sformatf("read_word loaded %h, but hold_rdata was %h at the acknowledge%s",
                                      hold_rdata, window_word,
                                      window_reset ? " (reset between the acknowledge and the load)" : ""));
            end
        end
    end

endmodule

bind kells_ring kells_ring_check u_ring_check (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst                (rst),
    .ring_rst           (ring_rst),
    .acknowledge_toggle (acknowledge_toggle),
    .request_sync       (request_sync),
    .hold_rdata         (hold_rdata),
    .read_wait          (read_wait),
    .request_idle       (request_idle)
);
