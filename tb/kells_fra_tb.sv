`timescale 1ns/1ps
// Self-checking bench of kells_fra at its ports
module kells_fra_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;

    reg [127:0] ig_tdata [0:3] = '{default: '0};
    reg [15:0] ig_tkeep [0:3] = '{default: '0};
    reg [3:0] ig_tlast = 4'd0;
    reg [3:0] ig_tvalid = 4'd0;
    wire [3:0] ig_tready;

    wire [127:0] eg_tdata [0:3];
    wire [15:0] eg_tkeep [0:3];
    wire [3:0] eg_tlast;
    wire [3:0] eg_tvalid;
    reg [3:0] eg_tready = 4'd0;

    wire [7:0] ring_out;
    wire ring_out_frame;
    wire [8:0] scan_out;

    // frame order is checked where one source feeds the bench's egress
    localparam bit ORDER_CHECK = 1'b0;
    localparam integer RING_DELAY_MAX = 11;
    // a byte driven at one ring_clk edge is at ring_out for the bench nine edges later:
    // the top's station, six slices, the top's output flop and the bench's sample
    localparam integer RING_LOG_DELAY = 9;
    // minimum rst_n low time (interface, "Reset"): 16 ring_clk cycles, 160 clk cycles
    localparam integer RST_N_MIN_RING_CYCLES = 16;
    localparam integer RST_N_MIN_CLK_CYCLES = 160;
    // igP_tready rises no earlier than 256 and the ports accept beats no later than 320
    // cycles after rst_n rises (interface, "Reset")
    localparam integer READY_FIRST = 256;
    localparam integer ACCEPT_LAST = 320;

    `include "tb/kells_tb_common.svh"

    // Design

    kells_fra dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ig0_tdata      (ig_tdata[0]),
        .ig0_tkeep      (ig_tkeep[0]),
        .ig0_tlast      (ig_tlast[0]),
        .ig0_tvalid     (ig_tvalid[0]),
        .ig0_tready     (ig_tready[0]),
        .ig1_tdata      (ig_tdata[1]),
        .ig1_tkeep      (ig_tkeep[1]),
        .ig1_tlast      (ig_tlast[1]),
        .ig1_tvalid     (ig_tvalid[1]),
        .ig1_tready     (ig_tready[1]),
        .ig2_tdata      (ig_tdata[2]),
        .ig2_tkeep      (ig_tkeep[2]),
        .ig2_tlast      (ig_tlast[2]),
        .ig2_tvalid     (ig_tvalid[2]),
        .ig2_tready     (ig_tready[2]),
        .ig3_tdata      (ig_tdata[3]),
        .ig3_tkeep      (ig_tkeep[3]),
        .ig3_tlast      (ig_tlast[3]),
        .ig3_tvalid     (ig_tvalid[3]),
        .ig3_tready     (ig_tready[3]),
        .eg0_tdata      (eg_tdata[0]),
        .eg0_tkeep      (eg_tkeep[0]),
        .eg0_tlast      (eg_tlast[0]),
        .eg0_tvalid     (eg_tvalid[0]),
        .eg0_tready     (eg_tready[0]),
        .eg1_tdata      (eg_tdata[1]),
        .eg1_tkeep      (eg_tkeep[1]),
        .eg1_tlast      (eg_tlast[1]),
        .eg1_tvalid     (eg_tvalid[1]),
        .eg1_tready     (eg_tready[1]),
        .eg2_tdata      (eg_tdata[2]),
        .eg2_tkeep      (eg_tkeep[2]),
        .eg2_tlast      (eg_tlast[2]),
        .eg2_tvalid     (eg_tvalid[2]),
        .eg2_tready     (eg_tready[2]),
        .eg3_tdata      (eg_tdata[3]),
        .eg3_tkeep      (eg_tkeep[3]),
        .eg3_tlast      (eg_tlast[3]),
        .eg3_tvalid     (eg_tvalid[3]),
        .eg3_tready     (eg_tready[3]),
        .ring_in        (ring_drive),
        .ring_in_frame  (ring_drive_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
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

    // Reset

    reg reset_request = 1'b1;
    longint reset_assert_cycle = 0;

    always @(posedge clk) begin
        rst_n <= !reset_request;
    end

    // rst_n low time, and the edges of each clock that sample it low. A reset that the
    // script marks as minimal must be exactly the interface's minimum.
    realtime rst_n_fall_ns = 0.0;
    realtime rst_n_rise_ns = 0.0;
    integer rst_n_clk_samples = 0;
    integer rst_n_ring_samples = 0;
    reg rst_n_minimum = 1'b0;
    reg rst_n_seen = 1'b0;

    always @(negedge rst_n) begin
        rst_n_fall_ns = $realtime;
        rst_n_clk_samples = 0;
        rst_n_ring_samples = 0;
    end

    always @(posedge rst_n) begin
        rst_n_rise_ns = $realtime;
        rst_n_seen = 1'b1;
        // frames that begin at ring_in within 16 ring_clk cycles of the rise may be cut
        ring_serve_from_ns = $realtime + RING_SERVE_NS;
        if (ring_strict || rst_n_minimum) begin
            $display("reset: rst_n low for %0.3f ns, %0d clk and %0d ring_clk edges, rises at %0.3f ns",
                     rst_n_rise_ns - rst_n_fall_ns, rst_n_clk_samples, rst_n_ring_samples, rst_n_rise_ns);
        end
        if (rst_n_minimum && (rst_n_clk_samples != RST_N_MIN_CLK_CYCLES
                              || rst_n_ring_samples != RST_N_MIN_RING_CYCLES)) begin
            report_error($sformatf("rst_n low for %0d clk and %0d ring_clk cycles, not the minimum of %0d and %0d",
                                   rst_n_clk_samples, rst_n_ring_samples,
                                   RST_N_MIN_CLK_CYCLES, RST_N_MIN_RING_CYCLES));
        end
        rst_n_minimum = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rst_n_clk_samples = rst_n_clk_samples + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            rst_n_ring_samples = rst_n_ring_samples + 1;
        end
    end

    // whole clk cycles from the last rise of rst_n to this edge (the cast rounds to the nearest)
    function automatic integer cycles_since_rise();
        cycles_since_rise = int'(($realtime - rst_n_rise_ns) / period_ns);
    endfunction

    function automatic integer cycles_since_fall();
        cycles_since_fall = int'(($realtime - rst_n_fall_ns) / period_ns);
    endfunction

    task automatic bench_strict(input [31:0] arg);
    endtask

    // The script runs at a clk edge, where the reset flops also sample the request: the
    // request changes 0.1 ns later, so the reset starts and ends at the next edge in any simulator.
    task automatic bench_reset_on(input [31:0] arg);
        #0.1;
        core_reset = 1'b1;
        reset_request = 1'b1;
        reset_assert_cycle = cycle + 1;
        if (arg[2]) begin
            flush_queues();
        end
        ring_reset_begins();
    endtask

    // frames cut by the reset are dropped from the receive buffers at release
    task automatic bench_reset_off(input [31:0] arg);
        integer p;
        #0.1;
        $asserton(0);
        core_reset = 1'b0;
        reset_request = 1'b0;
        reset_release_cycle = cycle + 1;
        ring_release_cycle = cycle + 1;
        rst_n_minimum = arg[8];
        for (p = 0; p < 4; p = p + 1) begin
            rx_count[p] = 0;
        end
    endtask

    // Ingress drivers

    integer driven_index [0:3];
    // a beat accepted since the last rise of rst_n, per port, and when one was first offered
    reg [3:0] accepted_since_rise = 4'd0;
    integer first_offer [0:3];

    always @(posedge rst_n) begin
        integer p;
        accepted_since_rise = 4'd0;
        for (p = 0; p < 4; p = p + 1) begin
            first_offer[p] = -1;
        end
    end

    reg [31:0] junk = 32'h3C91_7E25;

    // Under Verilator 5.046 the NBAs to bits of one vector from this loop kept
    // only the last port, so each vector's next value is built and assigned once
    always @(posedge clk) begin : ingress
        integer p;
        integer index;
        reg [167:0] word;
        reg [3:0] next_valid;
        reg [3:0] next_last;
        next_valid = 4'd0;
        next_last = ig_tlast;
        for (p = 0; p < 4; p = p + 1) begin
            if (rst_n && rst_n_seen && ig_tvalid[p] && first_offer[p] < 0) begin
                first_offer[p] = cycles_since_rise();
            end
            if (ig_tvalid[p] && ig_tready[p] === 1'b1) begin
                // the ports stop within 8 cycles of rst_n falling
                if (!rst_n && cycle - reset_assert_cycle > 8) begin
                    report_error($sformatf("ingress port %0d accepted a beat in reset", p));
                end
                if (rst_n && rst_n_seen && !accepted_since_rise[p]) begin
                    accepted_since_rise[p] = 1'b1;
                    if (ring_strict && first_offer[p] <= ACCEPT_LAST) begin
                        $display("reset: port %0d takes its first beat %0d cycles after rst_n rises (offered from cycle %0d)",
                                 p, cycles_since_rise(), first_offer[p]);
                    end
                    if (cycles_since_rise() < READY_FIRST) begin
                        report_error($sformatf("ingress port %0d took a beat %0d cycles after rst_n rose", p,
                                               cycles_since_rise()));
                    end
                end
                if (queue_head[p] != queue_tail[p]
                    && queue[p][queue_head[p] % QUEUE_DEPTH] == driven_index[p]) begin
                    mark_accepted(p, driven_index[p]);
                    queue_head[p] = queue_head[p] + 1;
                end
            end
            // ready falls within 8 cycles of rst_n falling and stays low 256 cycles past its rise
            if (ig_tready[p] === 1'b1 && !rst_n && cycle - reset_assert_cycle > 8) begin
                report_error($sformatf("ingress port %0d ready in reset", p));
            end
            if (ig_tready[p] === 1'b1 && rst_n && cycle - reset_release_cycle < 256) begin
                report_error($sformatf("ingress port %0d ready within 256 cycles of reset", p));
            end
            if (rst_n && cycle - reset_release_cycle > 8 && $isunknown(ig_tready[p])) begin
                report_error($sformatf("ingress port %0d: tready unknown", p));
            end
            // a beat offered since rst_n rose is taken no later than 320 cycles after the rise
            if (rst_n && rst_n_seen && cycles_since_rise() == ACCEPT_LAST && ig_tvalid[p]
                && !accepted_since_rise[p] && ig_tready[p] !== 1'b1) begin
                report_error($sformatf("ingress port %0d: a beat offered and not taken %0d cycles after rst_n rose",
                                       p, ACCEPT_LAST));
            end

            // tdata, tkeep and tlast are don't-care while tvalid is low: junk on them
            junk = next_lfsr(junk);
            if (queue_head[p] != queue_tail[p]) begin
                index = queue[p][queue_head[p] % QUEUE_DEPTH];
                word = command[index];
                if (word[167:160] == OP_GAP) begin
                    queue_head[p] = queue_head[p] + 1;
                    driven_index[p] = -1;
                end else begin
                    next_valid[p] = 1'b1;
                    ig_tdata[p] <= word[127:0];
                    ig_tkeep[p] <= word[147:132];
                    next_last[p] = word[130];
                    driven_index[p] = index;
                end
            end else begin
                driven_index[p] = -1;
            end
            if (!next_valid[p]) begin
                ig_tdata[p] <= {junk, ~junk, {junk[15:0], junk[31:16]}, junk ^ 32'hA5A5_5A5A};
                ig_tkeep[p] <= junk[31:16];
                next_last[p] = junk[0];
            end
        end
        ig_tvalid <= next_valid;
        ig_tlast <= next_last;
    end

    // Egress monitors

    reg [3:0] held = 4'd0;
    reg [127:0] held_data [0:3] = '{default: '0};
    reg [15:0] held_keep [0:3] = '{default: '0};
    reg [3:0] held_last = 4'd0;

    always @(posedge clk) begin : egress
        integer p;
        reg [31:0] random_bits;
        reg [3:0] next_held;
        reg [3:0] next_ready;
        next_held = 4'd0;
        // egP_tvalid is low from at most 8 cycles after rst_n falls
        if (!rst_n && rst_n_fall_ns > 0.0 && cycles_since_fall() > 8) begin
            for (p = 0; p < 4; p = p + 1) begin
                if (eg_tvalid[p] !== 1'b0) begin
                    report_error($sformatf("egress port %0d: tvalid %b %0d cycles after rst_n fell", p, eg_tvalid[p],
                                           cycles_since_fall()));
                end
            end
        end
        if (rst_n && cycle - reset_release_cycle > 8) begin
            for (p = 0; p < 4; p = p + 1) begin
                if ($isunknown(eg_tvalid[p])) begin
                    report_error($sformatf("egress port %0d: tvalid unknown", p));
                end
                if (held[p] && (eg_tvalid[p] !== 1'b1 || eg_tdata[p] !== held_data[p]
                                || eg_tkeep[p] !== held_keep[p] || eg_tlast[p] !== held_last[p])) begin
                    report_error($sformatf("egress port %0d: beat changed while tready was low", p));
                end
                if (eg_tvalid[p] && eg_tready[p]) begin
                    egress_beat(p, eg_tdata[p], eg_tkeep[p], eg_tlast[p]);
                end
                next_held[p] = eg_tvalid[p] && !eg_tready[p];
                held_data[p] <= eg_tdata[p];
                held_keep[p] <= eg_tkeep[p];
            end
            held_last <= eg_tlast;
        end
        held <= next_held;

        lfsr = next_lfsr(lfsr);
        random_bits = lfsr;
        for (p = 0; p < 4; p = p + 1) begin
            case (ready_mode[p])
                2'd0: next_ready[p] = 1'b1;
                2'd1: next_ready[p] = 1'b0;
                2'd2: next_ready[p] = random_bits[3 * p];
                default: next_ready[p] = random_bits[8 * p +: 8] < 8'd77;
            endcase
        end
        eg_tready <= next_ready;
    end

    // Ring master

    longint ring_reset_cycle = 0;

    always @(posedge ring_clk) begin
        ring_send_step();
        if (ring_strict) begin
            ring_strict_step(!$isunknown(ring_out_frame), ring_out_frame === 1'b1, ring_out);
        end
        if (!core_reset) begin
            if (!ring_strict) begin
                ring_receive_step(ring_out_frame === 1'b1, ring_out);
            end
            ring_reset_cycle = ring_cycle;
        end else begin
            ring_rx_count = 0;
            // ring_out_frame is low from at most 8 ring_clk cycles after rst_n falls
            if (ring_cycle - ring_reset_cycle > 8 && ring_out_frame !== 1'b0) begin
                report_error("ring_out_frame not low in reset");
            end
        end
    end

    // Script

    initial begin : main
        integer p;
        // the design's assertions judge nothing before the first reset has acted
        $assertoff(0);
        init_common();
        core_reset = 1'b1;
        // rst_n resets both domains; core_reset stands for both here
        ring_reset = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            driven_index[p] = -1;
        end
        load_files("fra");
        run_script();
    end

`ifdef KELLS_GATE_CHECKS
    // Root clock gate checks of every slice and of the top's own gates. They read
    // the gates inside the design, so only the sign-off's extra bench builds them
    // (KELLS-FRA microarchitecture, section "Root clock gates"). The slices' pins
    // lie inside the design too, so the window is judged from its start.
    wire [31:0] gate_slice_errors;
    wire [31:0] gate_top_errors;
    integer gate_errors_seen = 0;

    kells_gate_window #(.NAME("the slices"), .FIRST(0), .COUNT(24)) u_gate_slices (
        .clk         (clk),
        .scan_en     (1'b0),
        .idle_window (gate_idle_window),
        .quiet       (-64'sd1),
        .errors      (gate_slice_errors)
    );

    kells_gate_window #(.NAME("the top"), .FIRST(32), .COUNT(6)) u_gate_top (
        .clk         (clk),
        .scan_en     (1'b0),
        .idle_window (gate_idle_window),
        .quiet       (-64'sd1),
        .errors      (gate_top_errors)
    );

    always @(posedge clk) begin
        if (gate_slice_errors + gate_top_errors != gate_errors_seen) begin
            gate_errors_seen = gate_slice_errors + gate_top_errors;
            report_error("root clock gate check failed (line above)");
        end
    end
`endif

`ifdef KELLS_RING_CHECKS
    // Read-word crossing check of every ring station (tb/kells_ring_check.sv). It reads the
    // stations inside the design, so only make ring-check builds it.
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

`ifdef KELLS_QUIET_CHECKS
    // Quiet check of the latency runs' spacing (make latency-walks): when an ingress port
    // takes the first beat of a frame, the writer, the ordering engine and the reader of
    // every slice must be idle, so the slice has finished with every fragment before it.
    // It reads inside the six slices, so only make latency-walks builds it. Its counts are
    // declared in tb/kells_tb_common.svh, which prints them at the end.
    wire quiet_slices_busy = dut.u_slice0.writer_busy | dut.u_slice0.order_busy | dut.u_slice0.reader_busy
                             | dut.u_slice1.writer_busy | dut.u_slice1.order_busy | dut.u_slice1.reader_busy
                             | dut.u_slice2.writer_busy | dut.u_slice2.order_busy | dut.u_slice2.reader_busy
                             | dut.u_slice3.writer_busy | dut.u_slice3.order_busy | dut.u_slice3.reader_busy
                             | dut.u_slice4.writer_busy | dut.u_slice4.order_busy | dut.u_slice4.reader_busy
                             | dut.u_slice5.writer_busy | dut.u_slice5.order_busy | dut.u_slice5.reader_busy;

    task automatic quiet_check_fragment(input integer tag);
        quiet_fragments = quiet_fragments + 1;
        if (tag != 0) begin
            quiet_tagged = quiet_tagged + 1;
        end
        if (quiet_slices_busy !== 1'b0) begin
            quiet_busy = quiet_busy + 1;
            report_error($sformatf("quiet check: a frame's first beat (tag %0d) taken while a slice is busy", tag));
        end
    endtask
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
