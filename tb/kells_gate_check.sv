`timescale 1ns/1ps
// Clock gate checks: the contract of KELLS-FRA microarchitecture, section "Root
// clock gates", and the macro and storage gates of section "Storage clock gates".
// A spy bound to the kit's clock-gate cell copies each gate's pins into
// kells_gate_pkg; it finds every gate by the cell's own name, which the RTL and
// the flattened netlists of the sign-off's mutant runs share. Checkers bound to
// the units and the macro wrappers compare the storage gates with their write
// conditions; the flattened netlists have no such modules, so these run on the
// RTL only. The checks reach inside the design, so only the sign-off's extra
// benches build this file (with KELLS_GATE_CHECKS); the design's own benches stay
// at the pins, as their gate-level runs need.

package kells_gate_pkg;

    // slots: 4 x slice + (0 u_cg_in, 1 u_cg_wr, 2 u_cg_rd, 3 u_cg_ctx) for slices
    // 0 to 7; 32 to 35 the parsers, 36 the dispatch spine, 37 the egress spine
    localparam integer SLOTS = 38;
    localparam integer TOP_SLOT = 32;

    // gates below the root gates: a macro's (u_cg_mem) or a storage group's
    localparam integer KIND_MACRO = 1;
    localparam integer KIND_BANK = 2;

    // Every clock-gate cell's pins, by the order in which the spies start. The
    // spies keep no more than an index, since the design holds thousands of
    // gates; the names are sorted into slots once, by the first check that runs.
    localparam integer GATES = 4096;

    integer gate_count = 0;
    string gate_name [0:GATES-1];
    logic gate_ena [0:GATES-1];
    bit gate_se [0:GATES-1];
    longint gate_rises [0:GATES-1];

    bit classified = 1'b0;
    integer root_gate [0:SLOTS-1];
    integer unmapped = 0;
    integer inner_count = 0;
    integer inner_gate [0:GATES-1];
    integer inner_kind [0:GATES-1];

    // failures of the checkers bound to the units and wrappers, reported by the
    // window check that judges the inner gates
    integer bound_errors = 0;

    function automatic bit has(input string text, input string part);
        has = 1'b0;
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                has = 1'b1;
            end
        end
    endfunction

    // the slot of a root gate cell from its hierarchical name, -1 if it is none of the above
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
        if (has(path, "u_cg_in.")) gate = 0;
        if (has(path, "u_cg_wr.")) gate = 1;
        if (has(path, "u_cg_rd.")) gate = 2;
        if (has(path, "u_cg_ctx.")) gate = 3;
        slot_of = (gate >= 0) ? 4 * slice + gate : -1;
        for (int p = 0; p < 4; p++) begin
            if (has(path, $sformatf("u_parser%0d.u_icg.", p))) begin
                slot_of = TOP_SLOT + p;
            end
        end
        if (has(path, "u_dispatch.u_icg.")) slot_of = TOP_SLOT + 4;
        if (has(path, "u_egress.u_icg.")) slot_of = TOP_SLOT + 5;
    endfunction

    // the kind of a gate below the root gates, 0 if it is none; a flattened
    // netlist escapes the names, so no pattern starts at a separator
    function automatic integer kind_of(input string path);
        kind_of = 0;
        if (has(path, "u_cg_")) kind_of = KIND_BANK;
        if (has(path, "u_cg_mem.")) kind_of = KIND_MACRO;
    endfunction

    // sorts the started spies into root slots and inner gates, once
    function automatic void classify();
        integer slot;
        integer kind;
        if (classified) begin
            return;
        end
        classified = 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
            root_gate[s] = -1;
        end
        for (int g = 0; g < gate_count; g++) begin
            slot = slot_of(gate_name[g]);
            kind = kind_of(gate_name[g]);
            if (slot >= 0) begin
                root_gate[slot] = g;
            end else if (kind != 0) begin
                inner_gate[inner_count] = g;
                inner_kind[inner_count] = kind;
                inner_count = inner_count + 1;
            end else begin
                unmapped = unmapped + 1;
                $display("ERROR: clock gate %s is not one of the gates that the checks know", gate_name[g]);
            end
        end
    endfunction

    // a root slot's gate: found, enable, test enable, clock rises
    function automatic bit present(input integer slot);
        present = root_gate[slot] >= 0;
    endfunction

    function automatic logic ena(input integer slot);
        ena = (root_gate[slot] >= 0) ? gate_ena[root_gate[slot]] : 1'b0;
    endfunction

    function automatic bit se(input integer slot);
        se = (root_gate[slot] >= 0) ? gate_se[root_gate[slot]] : 1'b0;
    endfunction

    function automatic longint rises(input integer slot);
        rises = (root_gate[slot] >= 0) ? gate_rises[root_gate[slot]] : 0;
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

    integer index = -1;

    initial begin
        if (kells_gate_pkg::gate_count < kells_gate_pkg::GATES) begin
            index = kells_gate_pkg::gate_count;
            kells_gate_pkg::gate_count = kells_gate_pkg::gate_count + 1;
            kells_gate_pkg::gate_name[index] = $sformatf("%m");
            kells_gate_pkg::gate_ena[index] = ENA;
            kells_gate_pkg::gate_se[index] = SE;
            kells_gate_pkg::gate_rises[index] = 0;
        end else begin
            kells_gate_pkg::unmapped = kells_gate_pkg::unmapped + 1;
        end
    end

    always @(ENA or SE) begin
        if (index >= 0) begin
            kells_gate_pkg::gate_ena[index] = ENA;
            kells_gate_pkg::gate_se[index] = SE;
        end
    end

    always @(posedge GCLK) begin
        if (index >= 0) begin
            kells_gate_pkg::gate_rises[index] = kells_gate_pkg::gate_rises[index] + 1;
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
// The instance with FIRST 0 also judges every gate below the root gates:
//   7. its test enable follows scan_en;
//   8. with scan_en low, a macro gate's clock rises exactly at the edges where
//      its enable (the macro's ce) was high, and a storage gate's only at such
//      edges, since its own clock stops while its root gate is closed;
// and it reports the failures of the bound checkers.
// Each cycle is judged at the falling clock edge: the enable then is the value
// the gate's latch passes to the next rising edge, and a clock edge counted
// since the previous falling edge belongs to the cycle before.
// In the four-state simulator the enables are unknown until the reset has
// passed the top's synchronizers and pipeline. An edge after an unknown enable
// is not judged, and an enable still unknown after KNOWN_CYCLES is a failure.
module kells_gate_window #(
    parameter string  NAME = "gates",
    parameter integer FIRST = 0,
    parameter integer COUNT = 4,
    parameter integer QUIET_CYCLES = 16384,
    parameter integer KNOWN_CYCLES = 16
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
    longint inner_rises_seen [0:kells_gate_pkg::GATES-1];
    logic inner_enable_before [0:kells_gate_pkg::GATES-1];
    integer bound_errors_seen = 0;
    longint inner_pulses [1:2];

    initial begin
        errors = 0;
        for (int g = 0; g < COUNT; g++) begin
            rises_seen[g] = 0;
        end
        for (int g = 0; g < kells_gate_pkg::GATES; g++) begin
            inner_rises_seen[g] = 0;
            inner_enable_before[g] = 1'b0;
        end
        inner_pulses[1] = 0;
        inner_pulses[2] = 0;
    end

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0.1f ns: clock gates of %s: %s", $realtime, NAME, message);
    endtask

    always @(negedge clk) begin : judge
        bit rose;
        integer slot;
        kells_gate_pkg::classify();
        cycle = cycle + 1;
        if (cycle == 4) begin
            if (kells_gate_pkg::unmapped != 0) begin
                fail($sformatf("%0d clock gate cells not known to the checks", kells_gate_pkg::unmapped));
            end
            for (int g = 0; g < COUNT; g++) begin
                if (!kells_gate_pkg::present(FIRST + g)) begin
                    fail($sformatf("gate %s not found in the design", kells_gate_pkg::slot_name(FIRST + g)));
                end
            end
        end
        for (int g = 0; g < COUNT; g++) begin
            slot = FIRST + g;
            rose = kells_gate_pkg::rises(slot) != rises_seen[g];
            rises_seen[g] = kells_gate_pkg::rises(slot);
            // nothing is judged before the enables have been sampled once
            if (cycle > 2) begin
                if (kells_gate_pkg::se(slot) !== scan_en) begin
                    fail($sformatf("%s test enable %b with scan_en %b", kells_gate_pkg::slot_name(slot),
                                   kells_gate_pkg::se(slot), scan_en));
                end
                if (enable_before[g] === 1'bx && cycle > KNOWN_CYCLES) begin
                    fail($sformatf("%s enable unknown", kells_gate_pkg::slot_name(slot)));
                end
                if (!scan_en && rose && enable_before[g] === 1'b0) begin
                    fail($sformatf("%s clock rose at an edge with its enable low", kells_gate_pkg::slot_name(slot)));
                end
                if (!scan_en && !rose && enable_before[g] === 1'b1) begin
                    fail($sformatf("%s clock did not rise at an edge with its enable high",
                                   kells_gate_pkg::slot_name(slot)));
                end
            end
            if (idle_window && (quiet < 0 || quiet >= QUIET_CYCLES)
                && kells_gate_pkg::ena(slot) !== 1'b0) begin
                if (quiet < 0) begin
                    fail($sformatf("%s open in the idle window", kells_gate_pkg::slot_name(slot)));
                end else begin
                    fail($sformatf("%s open in the idle window, %0d cycles after the last pin event",
                                   kells_gate_pkg::slot_name(slot), quiet));
                end
            end
            enable_before[g] = kells_gate_pkg::ena(slot);
        end
        if (FIRST == 0) begin
            judge_inner();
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

    task automatic judge_inner();
        bit rose;
        integer kind;
        integer gate;
        if (cycle == 4) begin
            integer macros;
            integer banks;
            macros = 0;
            banks = 0;
            for (int g = 0; g < kells_gate_pkg::inner_count; g++) begin
                if (kells_gate_pkg::inner_kind[g] == kells_gate_pkg::KIND_MACRO) macros++;
                if (kells_gate_pkg::inner_kind[g] == kells_gate_pkg::KIND_BANK) banks++;
            end
            $display("clock gates of %s: %0d macro gates and %0d storage gates below the root gates",
                     NAME, macros, banks);
            if (macros == 0 || banks == 0) begin
                fail("no macro or no storage gate found in the design");
            end
        end
        for (int g = 0; g < kells_gate_pkg::inner_count; g++) begin
            gate = kells_gate_pkg::inner_gate[g];
            kind = kells_gate_pkg::inner_kind[g];
            rose = kells_gate_pkg::gate_rises[gate] != inner_rises_seen[g];
            inner_rises_seen[g] = kells_gate_pkg::gate_rises[gate];
            if (cycle > 2) begin
                if (kells_gate_pkg::gate_se[gate] !== scan_en) begin
                    fail($sformatf("%s test enable %b with scan_en %b", kells_gate_pkg::gate_name[gate],
                                   kells_gate_pkg::gate_se[gate], scan_en));
                end
                if (inner_enable_before[g] === 1'bx && cycle > KNOWN_CYCLES) begin
                    fail($sformatf("%s enable unknown", kells_gate_pkg::gate_name[gate]));
                end
                if (!scan_en && rose && inner_enable_before[g] === 1'b0) begin
                    fail($sformatf("%s clock rose at an edge with its enable low", kells_gate_pkg::gate_name[gate]));
                end
                if (!scan_en && !rose && inner_enable_before[g] === 1'b1 && kind == kells_gate_pkg::KIND_MACRO) begin
                    fail($sformatf("%s clock did not rise at an edge with its enable (the macro's ce) high",
                                   kells_gate_pkg::gate_name[gate]));
                end
                if (rose) begin
                    inner_pulses[kind] = inner_pulses[kind] + 1;
                end
            end
            inner_enable_before[g] = kells_gate_pkg::gate_ena[gate];
        end
        if (kells_gate_pkg::bound_errors != bound_errors_seen) begin
            bound_errors_seen = kells_gate_pkg::bound_errors;
            fail("a storage or macro gate checker failed (line above)");
        end
    endtask

    final begin
        if (FIRST == 0) begin
            $display("clock gates of %s: %0d macro gate pulses and %0d storage gate pulses judged", NAME,
                     inner_pulses[1], inner_pulses[2]);
        end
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
        open_now = kells_gate_pkg::ena(FIRST + gate);
    endfunction

    always @(negedge clk) begin : judge
        bit active;
        bit reset_now;
        bit all_closed;
        kells_gate_pkg::classify();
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

// Storage and macro gate check, bound to a unit or a macro wrapper: with scan_en
// low, each gate of a group pulses exactly at the edges of the unit's clock that
// end a cycle in which the group's write condition is high. The condition comes
// from the unit's own signals, as the writes were written before the gates.
module kells_bank_gate_check #(
    parameter string  NAME = "group",
    parameter integer GATES = 1
) (
    input wire             clk,
    input wire             scan_en,
    input wire [GATES-1:0] write,
    input wire [GATES-1:0] gclk
);

    localparam integer SHOWN = 10;

    reg [GATES-1:0] write_at_edge = '0;
    bit rose [0:GATES-1];
    bit sampled = 1'b0;
    string path;
    integer failures = 0;
    longint writes = 0;
    longint pulses = 0;

    task automatic report(input string message);
        failures = failures + 1;
        kells_gate_pkg::bound_errors = kells_gate_pkg::bound_errors + 1;
        if (failures <= SHOWN) begin
            $display("ERROR %0.1f ns: clock gates of %s (%s): %s", $realtime, path, NAME, message);
        end
    endtask

    initial begin
        path = $sformatf("%m");
        for (int g = 0; g < GATES; g++) begin
            rose[g] = 1'b0;
        end
    end

    // values before the edge: the unit's registers change after it
    always @(posedge clk) begin
        write_at_edge = write;
        sampled = 1'b1;
    end

    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : g_gate
            always @(posedge gclk[g]) begin
                rose[g] = 1'b1;
            end
        end
    endgenerate

    always @(negedge clk) begin
        for (int g = 0; g < GATES; g++) begin
            if (sampled && scan_en === 1'b0) begin
                if (rose[g] && write_at_edge[g] === 1'b0) begin
                    report($sformatf("gate %0d pulsed in a cycle without its write", g));
                end
                if (!rose[g] && write_at_edge[g] === 1'b1) begin
                    report($sformatf("gate %0d did not pulse in a cycle with its write", g));
                end
            end
            if (sampled && write_at_edge[g] === 1'b1) begin
                writes = writes + 1;
            end
            if (sampled && rose[g]) begin
                pulses = pulses + 1;
            end
            rose[g] = 1'b0;
        end
    end

    final begin
        $display("clock gates of %s (%s): %0d gates, %0d writes, %0d pulses, %0d failures", path, NAME, GATES,
                 writes, pulses, failures);
    end

endmodule

// Macro gates: the wrapper's ce
bind kells_sram_256x128 kells_bank_gate_check #(.NAME("macro clock"), .GATES(1)) u_gate_check (
    .clk (clk), .scan_en (test_en), .write (ce), .gclk (macro_clk));

bind kells_sram_256x64 kells_bank_gate_check #(.NAME("macro clock"), .GATES(1)) u_gate_check (
    .clk (clk), .scan_en (test_en), .write (ce), .gclk (macro_clk));

// Input FIFO storage, on the FIFO's storage clock
bind kells_infifo kells_bank_gate_check #(.NAME("beat_mem"), .GATES(7)) u_beat_check (
    .clk (store_clk), .scan_en (scan_en), .write (take_input ? (7'd1 << write_ptr) : 7'd0), .gclk (beat_clk));

bind kells_infifo kells_bank_gate_check #(.NAME("meta_mem"), .GATES(3)) u_meta_check (
    .clk (store_clk), .scan_en (scan_en), .write ((take_input & in_sof) ? (3'd1 << meta_write_ptr) : 3'd0),
    .gclk (meta_clk));

// Writer storage
bind kells_bufwr kells_bank_gate_check #(.NAME("next_blk"), .GATES(256)) u_next_blk_check (
    .clk (clk), .scan_en (scan_en), .write (link_write ? (256'd1 << link_addr) : 256'd0), .gclk (next_blk_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("sn_word0..3"), .GATES(4)) u_snoop_word_check (
    .clk (clk), .scan_en (scan_en),
    .write ((rst | ~snoop_word) ? 4'd0 : (4'd1 << word_count[1:0])),
    .gclk (snoop_word_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("forwarded word"), .GATES(1)) u_forward_check (
    .clk (clk), .scan_en (scan_en), .write (~rst & rd_forward), .gclk (forward_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("copy fields"), .GATES(1)) u_snoop_fields_check (
    .clk (clk), .scan_en (scan_en), .write (~rst & first_frag & ~sn_hold), .gclk (snoop_fields_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("second-piece record"), .GATES(1)) u_sp_fields_check (
    .clk (clk), .scan_en (scan_en), .write (~rst & (sp_take | sp_link)), .gclk (sp_fields_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("older copy"), .GATES(1)) u_so_check (
    .clk (clk), .scan_en (scan_en), .write (so_shift), .gclk (so_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("third copy"), .GATES(1)) u_st_check (
    .clk (clk), .scan_en (scan_en), .write (st_shift), .gclk (st_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("third-piece record"), .GATES(1)) u_s3_fields_check (
    .clk (clk), .scan_en (scan_en), .write (~rst & s3_take), .gclk (s3_fields_clk));

bind kells_bufwr kells_bank_gate_check #(.NAME("frame, hdr_*, bp_*"), .GATES(3)) u_header_check (
    .clk (clk), .scan_en (scan_en),
    .write ({~rst & header_accept & meta_bypass, ~rst & header_accept & ~meta_bypass, ~rst & header_accept}),
    .gclk ({bypass_clk, hdr_clk, frame_clk}));

// Context pipeline storage
bind kells_ctx kells_bank_gate_check #(.NAME("slot"), .GATES(4)) u_slot_check (
    .clk (clk), .scan_en (scan_en), .write (queue_push ? free_slot : 4'd0), .gclk (slot_clk));

bind kells_ctx kells_bank_gate_check #(.NAME("walk_set, walk_key"), .GATES(4)) u_walk_check (
    .clk (clk), .scan_en (scan_en), .write (walk_start ? (4'd1 << walks_started[1:0]) : 4'd0), .gclk (walk_clk));

bind kells_ctx kells_bank_gate_check #(.NAME("eviction fields"), .GATES(1)) u_evict_check (
    .clk (clk), .scan_en (scan_en), .write (expired0 | expired1), .gclk (evict_clk));

// Ordering engine storage
bind kells_order kells_bank_gate_check #(.NAME("command"), .GATES(8)) u_command_check (
    .clk (clk), .scan_en (scan_en), .write (oc_valid ? (8'd1 << write_ptr) : 8'd0), .gclk (command_clk));

bind kells_order kells_bank_gate_check #(.NAME("fetch queue"), .GATES(3)) u_queue_check (
    .clk (clk), .scan_en (scan_en),
    .write (rst ? 3'd0 : ({1'b0, {2{emit & emit_piece}}}
                          | ((fetch_wait & walking) ? (3'd1 << (queue_count - {1'b0, emit & emit_piece})) : 3'd0)
                          | {2'd0, peek_hit})),
    .gclk (queue_clk));

bind kells_order kells_bank_gate_check #(.NAME("write queue"), .GATES(2)) u_write_check (
    .clk (clk), .scan_en (scan_en),
    .write (rst ? 2'd0 : ({1'b0, write_pop} | (write_push ? (2'd1 << write_slot[0]) : 2'd0))),
    .gclk (write_clk));

bind kells_order kells_bank_gate_check #(.NAME("search, current, result, completion, split, element, tail"),
    .GATES(7)) u_fields_check (
    .clk (clk), .scan_en (scan_en),
    .write ({launch, start, ~rst & (((state == ST_WALK) & eval & stop) | stop_ahead),
             ~rst & (early_complete | ((state == ST_WALK) & eval & stop & ~early_sent)),
             ~start & (state == ST_WALK) & emit & do_split, ~start & (state == ST_WALK) & emit, append_capture}),
    .gclk ({search_clk, current_clk, result_clk, complete_clk, split_clk, element_clk, tail_clk}));

// Reader storage
bind kells_reader kells_bank_gate_check #(.NAME("queue fields"), .GATES(8)) u_queue_check (
    .clk (clk), .scan_en (scan_en),
    .write ((cc_valid ? (8'd1 << queue_write) : 8'd0) | (wc_valid ? (8'd1 << slot_wc) : 8'd0)
            | (bp_valid ? (8'd1 << slot_bp) : 8'd0)),
    .gclk (queue_clk));

bind kells_reader kells_bank_gate_check #(.NAME("queue completion fields"), .GATES(8)) u_queue_cc_check (
    .clk (clk), .scan_en (scan_en),
    .write ((cc_valid ? (8'd1 << queue_write) : 8'd0) | (wc_valid ? (8'd1 << slot_wc) : 8'd0)), .gclk (queue_cc_clk));

bind kells_reader kells_bank_gate_check #(.NAME("piece FIFO"), .GATES(2)) u_piece_check (
    .clk (clk), .scan_en (scan_en), .write (piece_push ? (2'd1 << piece_write) : 2'd0), .gclk (piece_clk));

bind kells_reader kells_bank_gate_check #(.NAME("output FIFO"), .GATES(8)) u_out_check (
    .clk (clk), .scan_en (scan_en), .write (push_valid ? (8'd1 << out_write) : 8'd0), .gclk (out_clk));

bind kells_reader kells_bank_gate_check #(.NAME("job fields"), .GATES(1)) u_job_check (
    .clk (clk), .scan_en (scan_en), .write (~rst & job_start), .gclk (job_clk));

bind kells_reader kells_bank_gate_check #(.NAME("held old tail"), .GATES(1)) u_held_check (
    .clk (clk), .scan_en (scan_en), .write (held_write), .gclk (held_clk));
