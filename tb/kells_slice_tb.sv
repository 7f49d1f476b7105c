`timescale 1ns/1ps
// Self-checking bench of one kells_slice, driven as the top drives it
module kells_slice_tb;

    localparam [2:0] SLICE_ID = 3'd5;
    // dispatch credits the slice may have out: one per input FIFO entry (interface, "Dispatch protocol")
    localparam integer INPUT_CREDITS = 7;
    localparam integer EGRESS_CREDITS = 4;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst = 1'b1;
    reg ring_rst = 1'b1;

    reg d_valid = 1'b0;
    reg d_sof = 1'b0;
    reg d_eof = 1'b0;
    reg [127:0] d_data = 128'd0;
    reg [15:0] d_keep = 16'd0;
    reg [135:0] d_meta = 136'd0;
    wire d_credit;

    wire x_req;
    reg x_grant = 1'b0;
    wire x_release;
    wire x_valid;
    wire x_sof;
    wire x_eof;
    wire [127:0] x_data;
    wire [15:0] x_keep;
    wire [1:0] x_port;
    reg x_credit = 1'b0;

    wire [7:0] ring_out;
    wire ring_out_frame;
    wire [1:0] scan_out;

    // frame order is checked where one source feeds the bench's egress
    localparam bit ORDER_CHECK = 1'b1;
    localparam integer RING_DELAY_MAX = 1;
    // a byte driven at one ring_clk edge is at ring_out for the bench two edges later
    localparam integer RING_LOG_DELAY = 2;
    // minimum reset lengths (interface, "Slice resets")
    localparam integer RST_MIN_CYCLES = 32;
    localparam integer RING_RST_MIN_CYCLES = 4;
    // a station passes frames unserved once its clk domain has been in reset this long (interface, "Reset")
    localparam real UNSERVED_AFTER_NS = 30.0;
    // junk dispatch beats after rst falls, inside the 256-cycle clearing (interface, "Dispatch protocol")
    localparam integer JUNK_AFTER_RESET = 200;

    `include "tb/kells_tb_common.svh"

    // Design

    kells_slice dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (rst),
        .ring_rst       (ring_rst),
        .slice_id       (SLICE_ID),
        .d_valid        (d_valid),
        .d_sof          (d_sof),
        .d_eof          (d_eof),
        .d_data         (d_data),
        .d_keep         (d_keep),
        .d_meta         (d_meta),
        .d_credit       (d_credit),
        .x_req          (x_req),
        .x_grant        (x_grant),
        .x_release      (x_release),
        .x_valid        (x_valid),
        .x_sof          (x_sof),
        .x_eof          (x_eof),
        .x_data         (x_data),
        .x_keep         (x_keep),
        .x_port         (x_port),
        .x_credit       (x_credit),
        .ring_in        (ring_drive),
        .ring_in_frame  (ring_drive_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .scan_in        (2'd0),
        .scan_out       (scan_out)
    );

    // Clocks

    initial begin
        #1;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // ring_clk is asynchronous to clk: an odd phase keeps its edges off clk's.
    // OP_RPHASE stretches one low phase, which moves ring_clk against clk for the rest of the run.
    initial begin
        #1.37;
        forever begin
            #(ring_period_ns / 2.0);
            if (ring_run || ring_clk) begin
                if (!ring_clk && ring_shift_ns > 0.0) begin
                    #(ring_shift_ns);
                    ring_shift_ns = 0.0;
                end
                ring_clk = ~ring_clk;
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            bench_fail("watchdog: cycle limit reached");
        end
    end

    // Resets: rst on clk, ring_rst on ring_clk, both synchronous

    reg core_reset_request = 1'b1;
    reg ring_reset_request = 1'b1;
    longint reset_assert_cycle = 0;

    always @(posedge clk) begin
        rst <= core_reset_request;
    end

    always @(posedge ring_clk) begin
        ring_rst <= ring_reset_request;
    end

    // Reset lengths as the slice samples them, in cycles of each reset's clock. A reset that
    // the script marks as minimal must be exactly the interface's minimum.
    integer rst_samples = 0;
    integer ring_rst_samples = 0;
    reg rst_minimum = 1'b0;
    reg ring_rst_minimum = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            rst_samples = rst_samples + 1;
        end else if (rst_samples != 0) begin
            if (ring_strict || rst_minimum) begin
                $display("reset: rst high for %0d clk cycles, ends at %0.3f ns", rst_samples, $realtime);
            end
            if (rst_minimum && rst_samples != RST_MIN_CYCLES) begin
                report_error($sformatf("rst high for %0d clk cycles, not the minimum of %0d", rst_samples, RST_MIN_CYCLES));
            end
            rst_samples = 0;
            rst_minimum = 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_rst_samples = ring_rst_samples + 1;
        end else if (ring_rst_samples != 0) begin
            if (ring_strict || ring_rst_minimum) begin
                $display("reset: ring_rst high for %0d ring_clk cycles, ends at %0.3f ns", ring_rst_samples, $realtime);
            end
            if (ring_rst_minimum && ring_rst_samples != RING_RST_MIN_CYCLES) begin
                report_error($sformatf("ring_rst high for %0d ring_clk cycles, not the minimum of %0d",
                                       ring_rst_samples, RING_RST_MIN_CYCLES));
            end
            ring_rst_samples = 0;
            ring_rst_minimum = 1'b0;
        end
    end

    // The slice's clk domain is in reset one cycle behind rst (its pin register); the bench
    // keeps the same flop to know when that reset began.
    reg core_in_reset = 1'b1;
    realtime core_reset_since = 0.0;

    always @(posedge clk) begin
        if (rst && !core_in_reset) begin
            core_reset_since = $realtime;
        end
        core_in_reset <= rst;
    end

    // ring_out_frame is low while ring_rst is high: from the edge that takes ring_rst on
    reg ring_rst_taken = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_rst_taken && !$isunknown(ring_out_frame) && ring_out_frame !== 1'b0) begin
            report_error("ring_out_frame high while ring_rst is high");
        end
        ring_rst_taken <= ring_rst;
    end

    // strict mode: junk dispatch beats with d_valid high while rst is high and in the cycle
    // after it falls (junk_in_reset), and in the clearing after that (junk_in_clearing)
    reg junk_in_reset = 1'b0;
    reg junk_in_clearing = 1'b0;
    longint junk_until = 0;
    // strict mode: the first credits after a reset come 7 in 7 consecutive cycles
    integer credit_burst = -1;
    realtime rst_fall_ns = 0.0;

    always @(negedge rst) begin
        rst_fall_ns = $realtime;
    end

    task automatic bench_strict(input [31:0] arg);
        junk_in_reset = arg[1] || arg[2];
        junk_in_clearing = arg[2];
    endtask

    // The script runs at a clk edge, where the reset flops also sample the request: the
    // request changes 0.1 ns later, so the reset starts and ends at the next edge in any simulator.
    task automatic bench_reset_on(input [31:0] arg);
        #0.1;
        if (arg[0]) begin
            core_reset = 1'b1;
            core_reset_request = 1'b1;
            reset_assert_cycle = cycle + 1;
        end
        if (arg[1]) begin
            ring_reset = 1'b1;
            ring_reset_request = 1'b1;
        end
        if (arg[2]) begin
            flush_queues();
        end
        ring_reset_begins();
    endtask

    // frames cut by a core reset are dropped from the receive buffers at release
    task automatic bench_reset_off(input [31:0] arg);
        integer p;
        #0.1;
        $asserton(0);
        if (arg[0]) begin
            core_reset = 1'b0;
            core_reset_request = 1'b0;
            reset_release_cycle = cycle + 1;
            junk_until = cycle + 1 + JUNK_AFTER_RESET;
            credit_burst = 0;
            rst_minimum = arg[8];
            for (p = 0; p < 4; p = p + 1) begin
                rx_count[p] = 0;
            end
        end
        if (arg[1]) begin
            ring_reset = 1'b0;
            ring_reset_request = 1'b0;
            ring_rst_minimum = arg[8];
        end
        ring_release_cycle = cycle + 1;
        // frames that begin at ring_in within 16 ring_clk cycles of the reset's end may be cut
        ring_serve_from_ns = $realtime + RING_SERVE_NS;
    endtask

    // Dispatch side: beats only against credits

    integer input_credits;
    reg [135:0] pending_meta;
    reg meta_loaded;
    reg [31:0] junk = 32'h6B8F_12C5;

    // a beat with d_valid high and junk on every other d_ pin
    task automatic dispatch_junk();
        junk = next_lfsr(junk);
        d_valid <= 1'b1;
        d_sof <= junk[3];
        d_eof <= junk[5];
        d_keep <= junk[31:16];
        d_data <= {junk, ~junk, junk ^ 32'h0F0F_F0F0, {junk[15:0], junk[31:16]}};
        d_meta <= {junk[7:0], junk, ~junk, {junk[15:0], junk[31:16]}, junk};
    endtask

    // the d_ bus is don't-care while d_valid is low: drive junk on it
    task automatic dispatch_idle();
        junk = next_lfsr(junk);
        d_valid <= 1'b0;
        d_sof <= junk[0];
        d_eof <= junk[1];
        d_keep <= junk[31:16];
        d_data <= {junk, ~junk, {junk[15:0], junk[31:16]}, junk ^ 32'h5A5A_A5A5};
        d_meta <= {junk[7:0], ~junk, junk, {junk[15:0], junk[31:16]}, ~junk};
    endtask

    always @(posedge clk) begin : dispatch
        integer index;
        reg [167:0] word;
        bit sent;
        if (rst) begin
            input_credits = 0;
            dispatch_idle();
            if (junk_in_reset) begin
                dispatch_junk();
            end
            // outputs settle once rst has passed the pin register
            if (d_credit === 1'b1 && cycle - reset_assert_cycle > 4) begin
                report_error("d_credit pulsed in reset");
            end
        end else begin
            if (ring_strict && credit_burst >= 0) begin
                // the first 7 credits after a reset, in 7 consecutive cycles
                if (d_credit === 1'b1) begin
                    credit_burst = credit_burst + 1;
                end else if (credit_burst > 0) begin
                    report_error($sformatf("%0d credits in a row after reset, not %0d", credit_burst, INPUT_CREDITS));
                    credit_burst = -1;
                end
                if (credit_burst == 1) begin
                    $display("reset: first credit sampled %0d clk edges after rst falls",
                             int'(($realtime - rst_fall_ns) / period_ns));
                end
                if (credit_burst == INPUT_CREDITS) begin
                    credit_burst = -1;
                end
            end
            if (d_credit === 1'b1) begin
                if (cycle - reset_release_cycle < 256) begin
                    report_error("d_credit within 256 cycles of reset");
                end
                input_credits = input_credits + 1;
                if (input_credits > INPUT_CREDITS) begin
                    report_error($sformatf("%0d dispatch credits, more than the %0d FIFO entries",
                                           input_credits, INPUT_CREDITS));
                end
            end else if (cycle - reset_release_cycle > 8 && $isunknown(d_credit)) begin
                report_error("d_credit unknown");
            end

            sent = 1'b0;
            while (!sent && queue_head[0] != queue_tail[0]) begin
                index = queue[0][queue_head[0] % QUEUE_DEPTH];
                word = command[index];
                if (word[167:160] == OP_META) begin
                    pending_meta = {word[135:128], word[127:0]};
                    meta_loaded = 1'b1;
                    queue_head[0] = queue_head[0] + 1;
                end else if (word[167:160] == OP_GAP) begin
                    queue_head[0] = queue_head[0] + 1;
                    sent = 1'b1;
                    dispatch_idle();
                end else if (input_credits > 0) begin
                    if (word[131] && !meta_loaded) begin
                        bench_fail("first beat of a frame without its metadata");
                    end
                    d_valid <= 1'b1;
                    d_sof <= word[131];
                    d_eof <= word[130];
                    d_data <= word[127:0];
                    d_keep <= word[147:132];
                    // d_meta is don't-care past the first beat
                    junk = next_lfsr(junk);
                    d_meta <= word[131] ? pending_meta : {junk[7:0], junk, ~junk, junk, ~junk};
                    if (word[131]) begin
                        meta_loaded = 1'b0;
                    end
                    input_credits = input_credits - 1;
                    mark_accepted(0, index);
                    queue_head[0] = queue_head[0] + 1;
                    sent = 1'b1;
                end else begin
                    dispatch_idle();
                    sent = 1'b1;
                end
            end
            if (!sent) begin
                dispatch_idle();
            end
            // junk beats in the clearing, which the slice ignores; the rst branch above drives
            // them up to the edge at which rst falls, so the slice takes the last one in the
            // cycle after it falls
            if (junk_in_clearing && cycle < junk_until && input_credits == 0) begin
                dispatch_junk();
            end
        end
    end

    // Egress side: the arbiter and the credit source of the top

    localparam integer EGRESS_IDLE = 0;
    localparam integer EGRESS_DELAY = 1;
    localparam integer EGRESS_GRANTED = 2;

    integer egress_state;
    integer grant_delay;
    reg [1:0] grant_port;
    integer credits_issued;
    integer frame_beats_sent;
    longint grant_cycle;
    // chained grants (interface, "Egress protocol"): the request seen now answers the last
    // grant (a high one is a chained request), a chained grant goes out at the next edge, or
    // has gone out
    reg request_settled;
    reg chain_next;
    reg chained;
    // a grant ended at this edge: a request that is high then is answered as early as the
    // top can, in the second cycle after the edge
    reg grant_ended;

    always @(posedge clk) begin : egress
        reg [31:0] random_bits;
        bit port_ready;
        x_grant <= 1'b0;
        x_credit <= 1'b0;
        lfsr = next_lfsr(lfsr);
        random_bits = lfsr;
        grant_ended = 1'b0;
        if (rst) begin
            egress_state = EGRESS_IDLE;
            request_settled = 1'b0;
            chain_next = 1'b0;
            chained = 1'b0;
            if ((x_valid === 1'b1 || x_release === 1'b1 || x_req === 1'b1)
                && cycle - reset_assert_cycle > 4) begin
                report_error("egress activity in reset");
            end
        end else begin
            if (cycle - reset_release_cycle > 8
                && ($isunknown(x_valid) || $isunknown(x_req) || $isunknown(x_release))) begin
                report_error("egress control unknown");
            end

            // slice outputs of the cycle that ends here
            if (x_valid === 1'b1) begin
                if (egress_state != EGRESS_GRANTED) begin
                    report_error("x_valid without a grant");
                end else begin
                    if (frame_beats_sent >= credits_issued) begin
                        report_error("x_valid without a credit");
                    end
                    if (x_port !== grant_port) begin
                        report_error($sformatf("x_port %0d during a grant of port %0d", x_port, grant_port));
                    end
                    if (x_sof !== (frame_beats_sent == 0)) begin
                        report_error("x_sof not on the first beat of the frame");
                    end
                end
                egress_beat(int'(x_port), x_data, x_keep, x_eof === 1'b1);
                frame_beats_sent = frame_beats_sent + 1;
                if (x_eof === 1'b1) begin
                    end_of_grant();
                end
            end
            if (x_release === 1'b1) begin
                if (egress_state != EGRESS_GRANTED || frame_beats_sent != 0) begin
                    report_error("x_release without an unused grant");
                end
                end_of_grant();
            end
            // the grant passes the slice's pin register before x_req answers it: x_req falls,
            // or stays high as a chained request once no frame is ahead of the granted one
            if (egress_state == EGRESS_GRANTED && cycle - grant_cycle == 3) begin
                if (x_req === 1'b1 && chained) begin
                    report_error("x_req still high during a grant, with a chained grant out");
                end
                request_settled = 1'b1;
            end

            case (ready_mode[grant_port])
                2'd0: port_ready = 1'b1;
                2'd1: port_ready = 1'b0;
                default: port_ready = random_bits[5];
            endcase

            // A chained grant: decided at the edge that sees the request while the frame is
            // held, sent at the next one, as the top's registered request makes it. A port
            // in random mode refuses half of them for the rest of the frame, as another
            // slice's request there would; the slice then gets a new grant after the frame.
            if (chain_next) begin
                x_grant <= 1'b1;
                grant_cycle = cycle;
                chain_next = 1'b0;
            end
            if (egress_state == EGRESS_GRANTED && request_settled && !chained && x_req === 1'b1) begin
                if (x_port !== grant_port) begin
                    report_error($sformatf("chained request for port %0d during a grant of port %0d",
                                           x_port, grant_port));
                end else if (ready_mode[grant_port] == 2'd2 && random_bits[9]) begin
                    request_settled = 1'b0;
                end else begin
                    chain_next = 1'b1;
                    chained = 1'b1;
                    request_settled = 1'b0;
                end
            end

            // arbiter: grant three cycles after the request, even if withdrawn meanwhile
            case (egress_state)
                EGRESS_IDLE: begin
                    if (x_req === 1'b1) begin
                        egress_state = EGRESS_DELAY;
                        grant_delay = grant_ended ? 0 : 1;
                        grant_port = x_port;
                    end
                end
                EGRESS_DELAY: begin
                    if (grant_delay == 0) begin
                        x_grant <= 1'b1;
                        egress_state = EGRESS_GRANTED;
                        grant_cycle = cycle;
                        credits_issued = 0;
                        frame_beats_sent = 0;
                        request_settled = 1'b0;
                        chained = 1'b0;
                        if (port_ready) begin
                            x_credit <= 1'b1;
                            credits_issued = 1;
                        end
                    end else begin
                        grant_delay = grant_delay - 1;
                    end
                end
                default: begin
                    if (port_ready && credits_issued - frame_beats_sent < EGRESS_CREDITS) begin
                        x_credit <= 1'b1;
                        credits_issued = credits_issued + 1;
                    end
                end
            endcase
        end
    end

    // A frame ends its grant, or the chained frame takes the grant on with the credits left
    task automatic end_of_grant();
        if (chained) begin
            credits_issued = credits_issued - frame_beats_sent;
            frame_beats_sent = 0;
            chained = 1'b0;
        end else begin
            egress_state = EGRESS_IDLE;
            grant_ended = 1'b1;
        end
    endtask

    // Ring master

    always @(posedge ring_clk) begin
        integer index;
        if (ring_strict) begin
            // byte 0 driven at the last edge reaches the station at this one: a station whose clk
            // domain has been in reset for 3 ring_clk cycles passes the frame unserved
            index = int'(ring_cycle % RING_LOG);
            if (ring_log_frame[index] && ring_log_pos[index] == 0 && !ring_rst && core_in_reset
                && $realtime - core_reset_since >= UNSERVED_AFTER_NS) begin
                ring_wait_unserved[ring_log_slot[index] % RING_DEPTH] = 1'b1;
            end
        end
        ring_send_step();
        if (ring_strict) begin
            ring_strict_step(!$isunknown(ring_out_frame), ring_out_frame === 1'b1, ring_out);
        end else if (!ring_rst) begin
            ring_receive_step(ring_out_frame === 1'b1, ring_out);
        end else begin
            ring_rx_count = 0;
        end
    end

    // Script

    initial begin : main
        // the design's assertions judge nothing before the first reset has acted
        $assertoff(0);
        init_common();
        core_reset = 1'b1;
        ring_reset = 1'b1;
        input_credits = 0;
        pending_meta = 136'd0;
        meta_loaded = 1'b0;
        egress_state = EGRESS_IDLE;
        grant_delay = 0;
        grant_port = 2'd0;
        credits_issued = 0;
        frame_beats_sent = 0;
        grant_cycle = 0;
        request_settled = 1'b0;
        chain_next = 1'b0;
        chained = 1'b0;
        load_files("slice");
        run_script();
    end

`ifdef KELLS_GATE_CHECKS
    // Root clock gate checks. They read the gates inside the slice, so only the
    // sign-off's extra bench builds them (KELLS-FRA microarchitecture, section
    // "Root clock gates").
    wire [31:0] gate_pin_errors;
    wire [31:0] gate_window_errors;
    longint gate_quiet;
    integer gate_errors_seen = 0;

    kells_gate_pins #(.NAME("kells_slice"), .FIRST(0)) u_gate_pins (
        .clk       (clk),
        .rst       (rst),
        .d_valid   (d_valid),
        .d_sof     (d_sof),
        .d_eof     (d_eof),
        .d_bypass  (d_meta[135]),
        .d_credit  (d_credit),
        .x_req     (x_req),
        .x_grant   (x_grant),
        .x_credit  (x_credit),
        .x_valid   (x_valid),
        .x_eof     (x_eof),
        .x_release (x_release),
        .quiet     (gate_quiet),
        .errors    (gate_pin_errors)
    );

    kells_gate_window #(.NAME("kells_slice"), .FIRST(0), .COUNT(4)) u_gate_window (
        .clk         (clk),
        .scan_en     (1'b0),
        .idle_window (gate_idle_window),
        .quiet       (gate_quiet),
        .errors      (gate_window_errors)
    );

    always @(posedge clk) begin
        if (gate_pin_errors + gate_window_errors != gate_errors_seen) begin
            gate_errors_seen = gate_pin_errors + gate_window_errors;
            report_error("root clock gate check failed (line above)");
        end
    end
`endif

`ifdef KELLS_RING_CHECKS
    // Read-word crossing check of the slice's ring station (tb/kells_ring_check.sv). It reads
    // the station inside the slice, so only make ring-check builds it.
    integer ring_check_errors_seen = 0;

    always @(posedge clk) begin
        if (kells_ring_pkg::errors != ring_check_errors_seen) begin
            ring_check_errors_seen = kells_ring_pkg::errors;
            report_error("ring station read-word crossing check failed (line above)");
        end
    end
`endif

`ifdef KELLS_STEP_CHECKS
    // Step checks of wr_done_seq and oc_done_idx in every slice (tb/kells_step_check.sv).
    // They read inside the slice, so only make step-check builds them.
    integer step_check_errors_seen = 0;

    always @(posedge clk) begin
        if (kells_step_pkg::errors != step_check_errors_seen) begin
            step_check_errors_seen = kells_step_pkg::errors;
            report_error("done-counter step check failed (line above)");
        end
    end
`endif

`ifdef KELLS_REACH_CHECKS
    // Reach check of the parked command and the completion hold in every slice
    // (tb/kells_reach_check.sv). It reads inside the slice, so only make reach-check builds it.
    integer reach_check_errors_seen = 0;

    always @(posedge clk) begin
        if (kells_reach_pkg::errors != reach_check_errors_seen) begin
            reach_check_errors_seen = kells_reach_pkg::errors;
            report_error("ordering engine reach check failed (line above)");
        end
    end
`endif

endmodule
