`timescale 1ns/1ps
// Root clock gate checks: the contract of KELLS-FRA microarchitecture, section
// "Root clock gates". A spy bound to the kit's clock-gate cell copies each gate's
// pins into kells_gate_pkg; it finds every gate by the cell's own name, which the
// RTL and the flattened netlists of the sign-off's mutant runs share. The checks
// reach inside the design, so only the sign-off's extra benches build this file
// (with KELLS_GATE_CHECKS); the design's own benches stay at the pins, as their
// gate-level runs need.

package kells_gate_pkg;

    // slots: 4 x slice + (0 u_cg_in, 1 u_cg_wr, 2 u_cg_rd, 3 u_cg_ctx) for slices
    // 0 to 7; 32 to 35 the parsers, 36 the dispatch spine, 37 the egress spine
    localparam integer SLOTS = 38;
    localparam integer TOP_SLOT = 32;

    bit present [0:SLOTS-1];
    bit ena [0:SLOTS-1];
    bit se [0:SLOTS-1];
    longint rises [0:SLOTS-1];
    integer unmapped = 0;

    function automatic bit has(input string text, input string part);
        has = 1'b0;
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                has = 1'b1;
            end
        end
    endfunction

    // the slot of a gate cell from its hierarchical name, -1 if it is none of the above
    function automatic integer slot_of(input string path);
        integer slice;
        integer gate;
        slice = 0;
        for (int k = 0; k < 8; k++) begin
            if (has(path, $sformatf("u_slice%0d", k))) begin
                slice = k;
            end
        end
        gate = -1;
        if (has(path, "u_cg_in")) gate = 0;
        if (has(path, "u_cg_wr")) gate = 1;
        if (has(path, "u_cg_rd")) gate = 2;
        if (has(path, "u_cg_ctx")) gate = 3;
        slot_of = (gate >= 0) ? 4 * slice + gate : -1;
        for (int p = 0; p < 4; p++) begin
            if (has(path, $sformatf("u_parser%0d", p))) begin
                slot_of = TOP_SLOT + p;
            end
        end
        if (has(path, "u_dispatch")) slot_of = TOP_SLOT + 4;
        if (has(path, "u_egress")) slot_of = TOP_SLOT + 5;
    endfunction

    // a slot's gate, for the messages
    function automatic string slot_name(input integer slot);
        string gates [0:3] = '{"u_cg_in", "u_cg_wr", "u_cg_rd", "u_cg_ctx"};
        string tops [0:5] = '{"u_parser0", "u_parser1", "u_parser2", "u_parser3", "u_dispatch", "u_egress"};
        if (slot >= TOP_SLOT) begin
            slot_name = {tops[slot - TOP_SLOT], ".u_icg"};
        end else begin
            slot_name = $sformatf("slice %0d %s", slot / 4, gates[slot % 4]);
        end
    endfunction

endpackage

// Copies one clock-gate cell's pins into kells_gate_pkg
module kells_gate_spy (
    input wire CLK,
    input wire ENA,
    input wire SE,
    input wire GCLK
);

    integer slot = -1;

    initial begin
        slot = kells_gate_pkg::slot_of($sformatf("%m"));
        if (slot < 0) begin
            kells_gate_pkg::unmapped = kells_gate_pkg::unmapped + 1;
            $display("ERROR: clock gate %m is not one of the root gates that the checks know");
        end else begin
            kells_gate_pkg::present[slot] = 1'b1;
            kells_gate_pkg::ena[slot] = ENA;
            kells_gate_pkg::se[slot] = SE;
        end
    end

    always @(ENA or SE) begin
        if (slot >= 0) begin
            kells_gate_pkg::ena[slot] = ENA;
            kells_gate_pkg::se[slot] = SE;
        end
    end

    always @(posedge GCLK) begin
        if (slot >= 0) begin
            kells_gate_pkg::rises[slot] = kells_gate_pkg::rises[slot] + 1;
        end
    end

endmodule

bind ICGx2_ASAP7_75t_L kells_gate_spy u_gate_spy (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

// Checks on the gates of the given slots, every gate of them:
//   1. its test enable follows scan_en, and with scan_en low its clock rises
//      exactly at the edges where its enable was high;
//   2. in the bench's idle window it is closed, from QUIET_CYCLES after the
//      last pin event (given by the bench; -1 where the bench has no pins to
//      watch, and the window is then judged from its start).
// Each cycle is judged at the falling clock edge: the enable then is the value
// the gate's latch passes to the next rising edge, and a clock edge counted
// since the previous falling edge belongs to the cycle before.
module kells_gate_window #(
    parameter string  NAME = "gates",
    parameter integer FIRST = 0,
    parameter integer COUNT = 4,
    parameter integer QUIET_CYCLES = 16384
) (
    input wire        clk,
    input wire        scan_en,
    input wire        idle_window,
    input longint     quiet,          // cycles since the last pin event, or -1
    output reg [31:0] errors
);

    longint cycle = 0;
    longint rises_seen [0:COUNT-1];
    reg [COUNT-1:0] enable_before = '0;
    bit window_before = 1'b0;
    longint judged = 0;              // window cycles judged since the window opened

    initial begin
        errors = 0;
        for (int g = 0; g < COUNT; g++) begin
            rises_seen[g] = 0;
        end
    end

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0.1f ns: clock gates of %s: %s", $realtime, NAME, message);
    endtask

    always @(negedge clk) begin : judge
        bit rose;
        integer slot;
        cycle = cycle + 1;
        if (cycle == 4) begin
            if (kells_gate_pkg::unmapped != 0) begin
                fail($sformatf("%0d clock gate cells not known to the checks", kells_gate_pkg::unmapped));
            end
            for (int g = 0; g < COUNT; g++) begin
                if (!kells_gate_pkg::present[FIRST + g]) begin
                    fail($sformatf("gate %s not found in the design", kells_gate_pkg::slot_name(FIRST + g)));
                end
            end
        end
        for (int g = 0; g < COUNT; g++) begin
            slot = FIRST + g;
            rose = kells_gate_pkg::rises[slot] != rises_seen[g];
            rises_seen[g] = kells_gate_pkg::rises[slot];
            // nothing is judged before the enables have been sampled once
            if (cycle > 2) begin
                if (kells_gate_pkg::se[slot] !== scan_en) begin
                    fail($sformatf("%s test enable %b with scan_en %b", kells_gate_pkg::slot_name(slot),
                                   kells_gate_pkg::se[slot], scan_en));
                end
                if (!scan_en && rose && !enable_before[g]) begin
                    fail($sformatf("%s clock rose at an edge with its enable low", kells_gate_pkg::slot_name(slot)));
                end
                if (!scan_en && !rose && enable_before[g]) begin
                    fail($sformatf("%s clock did not rise at an edge with its enable high",
                                   kells_gate_pkg::slot_name(slot)));
                end
            end
            if (idle_window && (quiet < 0 || quiet >= QUIET_CYCLES)
                && kells_gate_pkg::ena[slot] !== 1'b0) begin
                if (quiet < 0) begin
                    fail($sformatf("%s open in the idle window", kells_gate_pkg::slot_name(slot)));
                end else begin
                    fail($sformatf("%s open in the idle window, %0d cycles after the last pin event",
                                   kells_gate_pkg::slot_name(slot), quiet));
                end
            end
            enable_before[g] = kells_gate_pkg::ena[slot];
        end
        // a window that ends before the bound was reached judged nothing: the case is wrong
        if (idle_window && (quiet < 0 || quiet >= QUIET_CYCLES)) begin
            judged = judged + 1;
        end
        if (window_before && !idle_window) begin
            if (judged == 0) begin
                fail("idle window closed before any cycle of it was judged");
            end
            $display("clock gates of %s: %0d idle window cycles judged", NAME, judged);
            judged = 0;
        end
        window_before = idle_window;
    end

endmodule

// Pin-side checks of one slice, whose pins the bench drives and watches:
//   3. u_cg_in is open exactly in the cycle after a beat at d_;
//   4. u_cg_wr is open from the cycle after a frame's first beat at d_ through
//      the cycle after its last, gaps included;
//   5. u_cg_rd is open in the cycle after x_grant or x_credit;
//   6. a fragment's first beat at a slice whose four gates are closed opens
//      u_cg_ctx two cycles later.
// It also counts the cycles since the slice's last pin event for the window
// check: a beat or credit at d_, x_req, x_grant, x_credit, x_valid or
// x_release, a grant held, rst, and the clearing after it up to the first credit.
module kells_gate_pins #(
    parameter string  NAME = "slice",
    parameter integer FIRST = 0
) (
    input wire        clk,
    input wire        rst,
    input wire        d_valid,
    input wire        d_sof,
    input wire        d_eof,
    input wire        d_bypass,
    input wire        d_credit,
    input wire        x_req,
    input wire        x_grant,
    input wire        x_credit,
    input wire        x_valid,
    input wire        x_eof,
    input wire        x_release,
    output longint    quiet,
    output reg [31:0] errors
);

    localparam integer IN = 0;
    localparam integer WR = 1;
    localparam integer RD = 2;
    localparam integer CTX = 3;

    longint cycle = 0;
    longint last_event = 0;
    reg d_valid_before = 1'b0;
    reg rst_before = 1'b1;
    reg rst_before2 = 1'b1;
    reg grant_or_credit_before = 1'b0;
    reg [1:0] header_on_closed = 2'd0;
    bit clearing = 1'b1;
    bit held = 1'b0;
    bit in_frame = 1'b0;
    bit frame_end = 1'b0;
    // how often each rule met its condition, printed at the end
    longint seen [3:6];

    initial begin
        errors = 0;
        quiet = 0;
        for (int r = 3; r <= 6; r++) begin
            seen[r] = 0;
        end
    end

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0.1f ns: clock gates of %s: %s", $realtime, NAME, message);
    endtask

    function automatic bit open_now(input integer gate);
        open_now = kells_gate_pkg::ena[FIRST + gate];
    endfunction

    always @(negedge clk) begin : judge
        bit active;
        bit reset_now;
        bit all_closed;
        cycle = cycle + 1;
        reset_now = rst | rst_before;
        all_closed = !open_now(IN) && !open_now(WR) && !open_now(RD) && !open_now(CTX);

        // rst reaches the units one cycle late, through the pin register
        if (!reset_now && !rst_before2) begin
            seen[3] = seen[3] + d_valid_before;
            if (open_now(IN) !== d_valid_before) begin
                fail($sformatf("u_cg_in enable %b in the cycle after d_valid %b", open_now(IN), d_valid_before));
            end
            if (in_frame || frame_end || d_valid_before) begin
                seen[4] = seen[4] + 1;
                if (open_now(WR) !== 1'b1) begin
                    fail("u_cg_wr closed while a frame is in progress at d_");
                end
            end
            if (grant_or_credit_before) begin
                seen[5] = seen[5] + 1;
                if (open_now(RD) !== 1'b1) begin
                    fail("u_cg_rd closed in the cycle after x_grant or x_credit");
                end
            end
            if (header_on_closed[1]) begin
                seen[6] = seen[6] + 1;
                if (open_now(CTX) !== 1'b1) begin
                    fail("u_cg_ctx closed two cycles after a fragment's first beat at a slice with its gates closed");
                end
            end
        end

        // pin events
        if (reset_now) begin
            clearing = 1'b1;
            held = 1'b0;
            in_frame = 1'b0;
        end else if (d_credit === 1'b1) begin
            clearing = 1'b0;
        end
        if (x_grant === 1'b1) begin
            held = 1'b1;
        end
        active = reset_now || clearing || held || d_valid === 1'b1 || d_credit === 1'b1
                 || x_req === 1'b1 || x_grant === 1'b1 || x_credit === 1'b1
                 || x_valid === 1'b1 || x_release === 1'b1;
        if ((x_valid === 1'b1 && x_eof === 1'b1) || x_release === 1'b1) begin
            held = 1'b0;
        end
        if (active) begin
            last_event = cycle;
        end
        quiet = cycle - last_event;

        // frame at the pins
        frame_end = 1'b0;
        if (d_valid === 1'b1 && !reset_now) begin
            if (d_sof === 1'b1) begin
                in_frame = 1'b1;
            end
            if (d_eof === 1'b1) begin
                in_frame = 1'b0;
                frame_end = 1'b1;
            end
        end
        header_on_closed = {header_on_closed[0],
                            d_valid === 1'b1 && d_sof === 1'b1 && d_bypass === 1'b0
                            && all_closed && !reset_now};
        grant_or_credit_before = x_grant === 1'b1 || x_credit === 1'b1;
        d_valid_before = d_valid === 1'b1;
        rst_before2 = rst_before;
        rst_before = rst;
    end

    final begin
        $display("clock gates of %s: rule 3 met %0d times, 4 %0d, 5 %0d, 6 %0d", NAME,
                 seen[3], seen[4], seen[5], seen[6]);
    end

endmodule
