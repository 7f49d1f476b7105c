// Bench machinery shared by kells_slice_tb and kells_fra_tb

// Command words: [167:160] op, [159:128] argument, [127:0] data
localparam [7:0] OP_BEAT   = 8'h01;
localparam [7:0] OP_META   = 8'h02;
localparam [7:0] OP_GAP    = 8'h03;
localparam [7:0] OP_WAIT   = 8'h10;
localparam [7:0] OP_IDLE   = 8'h11;
localparam [7:0] OP_DRAIN  = 8'h12;
localparam [7:0] OP_RING   = 8'h20;
localparam [7:0] OP_RSYNC  = 8'h21;
localparam [7:0] OP_RALIGN = 8'h22;
localparam [7:0] OP_RPHASE = 8'h23;
localparam [7:0] OP_STRICT = 8'h24;
localparam [7:0] OP_RCOVER = 8'h25;
localparam [7:0] OP_CCOVER = 8'h26;
localparam [7:0] OP_FCOVER = 8'h27;
localparam [7:0] OP_RST_ON = 8'h30;
localparam [7:0] OP_READY  = 8'h31;
localparam [7:0] OP_RCLK   = 8'h32;
localparam [7:0] OP_RST_OFF = 8'h33;
localparam [7:0] OP_WSTART = 8'h40;
localparam [7:0] OP_WEND   = 8'h41;
localparam [7:0] OP_TIME   = 8'h42;
localparam [7:0] OP_LATMAX = 8'h43;
localparam [7:0] OP_LATBOUND = 8'h44;
localparam [7:0] OP_GATES  = 8'h45;
localparam [7:0] OP_MARK   = 8'h46;
localparam [7:0] OP_ORDER  = 8'h47;
localparam [7:0] OP_CHECK  = 8'h50;
localparam [7:0] OP_END    = 8'hFF;

localparam integer CMD_DEPTH = 131072;
localparam integer EXP_DEPTH = 65536;
localparam integer QUEUE_DEPTH = 65536;
localparam integer FRAMES = 8192;
localparam integer RX_BEATS = 1100;
localparam integer RING_DEPTH = 1024;
localparam integer TAGS = 16;
localparam integer IDLE_LIMIT = 100000;
localparam integer CYCLE_LIMIT = 2000000;
localparam integer ERROR_LIMIT = 8;
// +error_limit=N lets a run go on past ERROR_LIMIT errors, to list every failing case
integer error_limit;

reg [167:0] command [0:CMD_DEPTH-1];
reg [167:0] expect_word [0:EXP_DEPTH-1];

string test_name;
// folder of the case files: tests/cases, or +cases=FOLDER (the walk sweep's generated runs)
string cases_folder;
string command_file;
string expect_file;
real period_ns;
real ring_period_ns;
integer errors;
longint cycle = 0;
reg bench_done;

// ingress queues of command indices, one per port
integer queue [0:3][0:QUEUE_DEPTH-1];
integer queue_head [0:3];
integer queue_tail [0:3];
longint accepted_beats [0:3];

// expected frames
integer frame_count;
integer frame_start [0:FRAMES-1];
integer frame_beats [0:FRAMES-1];
reg [1:0] frame_port [0:FRAMES-1];
reg frame_optional [0:FRAMES-1];
reg frame_any_port [0:FRAMES-1];
reg frame_prefix [0:FRAMES-1];
reg frame_ordered [0:FRAMES-1];
reg [3:0] frame_station [0:FRAMES-1];
reg [3:0] frame_tag [0:FRAMES-1];
reg [31:0] frame_hash [0:FRAMES-1];
reg frame_matched [0:FRAMES-1];
// place of each matched frame among the frames received, for OP_ORDER
integer frame_rx_order [0:FRAMES-1];
integer frames_received;
// frames whose last beat carries no byte
integer frames_empty_last;

// received frames, one buffer per egress port
reg [127:0] rx_data [0:3][0:RX_BEATS-1];
reg [15:0] rx_keep [0:3][0:RX_BEATS-1];
integer rx_count [0:3];
reg [31:0] rx_hash [0:3];
longint rx_first_cycle [0:3];
longint last_egress_cycle;

`ifdef KELLS_QUIET_CHECKS
// quiet check (block bench only): fragments whose first beat was taken, those of them tagged, and
// those taken while a slice was busy
integer quiet_fragments = 0;
integer quiet_tagged = 0;
integer quiet_busy = 0;
`endif
// latency marks
longint tag_start_cycle [0:TAGS-1];
integer latency_limit;
// 1: a latency over latency_limit is an error; 0: counted in the shape summary only
reg latency_judged;
integer latency_worst;
// Latency shapes (OP_MARK): the shape and slice position of the datagrams that follow, and the
// shape's own bound (0: none). Each shape's worst, its slice position, its datagrams and those
// over latency_limit are printed at the end.
localparam integer LATENCY_SHAPES = 64;
integer latency_shape;
integer latency_slice;
integer latency_shape_bound;
integer shape_worst [0:LATENCY_SHAPES-1];
integer shape_worst_slice [0:LATENCY_SHAPES-1];
integer shape_datagrams [0:LATENCY_SHAPES-1];
integer shape_over [0:LATENCY_SHAPES-1];
// bounds on single tags, judged without a figure
integer tag_bound [0:TAGS-1];

// windows
longint window_cycle;
longint window_beats [0:3];

// ring master
reg ring_run;
reg [7:0] ring_drive = 8'd0;
reg ring_drive_frame = 1'b0;
integer ring_queue [0:RING_DEPTH-1];
integer ring_queue_head;
integer ring_queue_tail;
integer ring_wait [0:RING_DEPTH-1];
longint ring_wait_sent [0:RING_DEPTH-1];
longint ring_cycle = 0;
longint ring_rx_start;
reg [31:0] ring_wait_tag [0:RING_DEPTH-1];
reg ring_wait_lossable [0:RING_DEPTH-1];
// judged although lossable: a read returns its value, its reset value or zero, or passes unserved
reg ring_wait_judged [0:RING_DEPTH-1];
// a read whose value is either of two (a register written while a reset began)
reg ring_wait_either [0:RING_DEPTH-1];
// a frame that reached its station in a clk-domain reset of 3 ring_clk cycles: passes unserved
reg ring_wait_unserved [0:RING_DEPTH-1];
// frame that the ring master sends in this ring_clk cycle
integer ring_send_slot;
integer ring_wait_head;
integer ring_wait_tail;
reg [7:0] ring_frame_bytes [0:9];
integer ring_bytes_left;
reg [7:0] ring_rx_bytes [0:9];
integer ring_rx_count;
reg [15:0] ring_sequence;
reg ring_loss_window;
integer ring_frames_lost;
// ring frames that start this long after a reset ends are served normally
localparam integer RING_SERVE_CYCLES = 170;
localparam integer RING_LOSS_CYCLES = 400;

// Strict ring checks (OP_STRICT): every byte at ring_out is compared with the byte
// that the master sent RING_LOG_DELAY ring_clk edges earlier, the delay being fixed
// (interface, "Register ring"). A frame comes back whole, cut, or not at all.
localparam integer RING_LOG = 64;
reg ring_strict;
reg [7:0] ring_log_byte [0:RING_LOG-1];
reg ring_log_frame [0:RING_LOG-1];
integer ring_log_pos [0:RING_LOG-1];
integer ring_log_slot [0:RING_LOG-1];
reg [7:0] strict_bytes [0:9];
reg [9:0] strict_seen;
integer strict_slot;
integer ring_frames_cut;
// whole frames back from a reset's loss window: done set, done clear
integer ring_frames_kept_served;
integer ring_frames_kept_unserved;
// ring frames that begin at ring_in this long after the reset ends are served normally
// (interface, "Reset": 16 ring_clk cycles after rst_n rises)
localparam real RING_SERVE_NS = 160.0;
realtime ring_serve_from_ns;
// extra delay of the next rising ring_clk edge (OP_RPHASE), which moves ring_clk's phase against clk
real ring_shift_ns;

// bench-side reset state
reg core_reset;
reg ring_reset;
longint reset_release_cycle;
longint ring_release_cycle;

// egress ready patterns: 0 ready, 1 stalled, 2 random (half of the cycles); in the block
// bench 3 is random in 77 of 256 cycles (about 30 %), in the slice bench as 2
reg [1:0] ready_mode [0:3];

// Read words of the ring stations' crossing that the run must see loaded with a reset
// between the acknowledge and the load (OP_RCOVER); judged where the ring check is built.
integer ring_cover_min;
// Headers that the run must see read a set after a walk result that an eviction write delayed into
// the update cycle of a header of that set (OP_CCOVER); judged where the context order check is built.
integer ctx_cover_min;
// Jobs that the reader's fast start would take, its output FIFO's room aside, met with 6 or more
// entries in that FIFO, that the run must see (OP_FCOVER); judged where the FIFO check is built.
integer fifo_cover_min;
reg [31:0] lfsr;

// $finish ends the run at the end of the time step: hold the caller until then
task automatic stop_bench();
    bench_done = 1'b1;
    $finish;
    forever #1000;
endtask

task automatic report_error(input string message);
    if (bench_done) begin
        return;
    end
    errors = errors + 1;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        stop_bench();
    end
endtask

task automatic bench_fail(input string message);
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", test_name);
    stop_bench();
endtask

function automatic [31:0] fold_beat(input [127:0] data, input [15:0] keep);
    reg [127:0] masked;
    integer i;
    begin
        masked = 128'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (keep[i]) begin
                masked[8*i +: 8] = data[8*i +: 8];
            end
        end
        fold_beat = masked[31:0] ^ masked[63:32] ^ masked[95:64] ^ masked[127:96] ^ {16'd0, keep};
    end
endfunction

function automatic [31:0] next_hash(input [31:0] hash, input [127:0] data, input [15:0] keep);
    next_hash = {hash[26:0], hash[31:27]} ^ (hash * 32'd33) ^ fold_beat(data, keep);
endfunction

function automatic [31:0] next_lfsr(input [31:0] value);
    next_lfsr = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
endfunction

// Files and tables

task automatic init_common();
    integer p;
    integer i;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
        error_limit = ERROR_LIMIT;
    end
    bench_done = 1'b0;
    frames_received = 0;
    frames_empty_last = 0;
    last_egress_cycle = 0;
    latency_limit = 0;
    latency_judged = 1'b1;
    latency_worst = 0;
    latency_shape = -1;
    latency_slice = 0;
    latency_shape_bound = 0;
    for (i = 0; i < LATENCY_SHAPES; i = i + 1) begin
        shape_worst[i] = 0;
        shape_worst_slice[i] = 0;
        shape_datagrams[i] = 0;
        shape_over[i] = 0;
    end
    window_cycle = 0;
    ring_run = 1'b1;
    ring_queue_head = 0;
    ring_queue_tail = 0;
    ring_wait_head = 0;
    ring_wait_tail = 0;
    ring_bytes_left = 0;
    ring_rx_count = 0;
    ring_sequence = 16'd0;
    ring_loss_window = 1'b0;
    ring_frames_lost = 0;
    ring_frames_cut = 0;
    ring_frames_kept_served = 0;
    ring_frames_kept_unserved = 0;
    ring_strict = 1'b0;
    ring_cover_min = 0;
    ctx_cover_min = 0;
    fifo_cover_min = 0;
    ring_send_slot = -1;
    ring_shift_ns = 0.0;
    ring_serve_from_ns = 0.0;
    strict_seen = 10'd0;
    strict_slot = -1;
    for (i = 0; i < RING_LOG; i = i + 1) begin
        ring_log_byte[i] = 8'd0;
        ring_log_frame[i] = 1'b0;
        ring_log_pos[i] = 0;
        ring_log_slot[i] = -1;
    end
    reset_release_cycle = 0;
    ring_release_cycle = 0;
    lfsr = 32'h1D2C_3B4A;
    for (p = 0; p < 4; p = p + 1) begin
        queue_head[p] = 0;
        queue_tail[p] = 0;
        accepted_beats[p] = 0;
        window_beats[p] = 0;
        rx_count[p] = 0;
        rx_hash[p] = 32'd0;
        rx_first_cycle[p] = 0;
        ready_mode[p] = 2'd0;
    end
    for (i = 0; i < TAGS; i = i + 1) begin
        tag_start_cycle[i] = -1;
        tag_bound[i] = 0;
    end
    for (i = 0; i < 10; i = i + 1) begin
        ring_frame_bytes[i] = 8'd0;
        ring_rx_bytes[i] = 8'd0;
    end
    // gate-level runs start variables at random: mark every entry unused first
    for (i = 0; i < CMD_DEPTH; i = i + 1) begin
        command[i] = {8'hFF, 160'd0};
    end
    for (i = 0; i < EXP_DEPTH; i = i + 1) begin
        expect_word[i] = {8'hFF, 160'd0};
    end

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
        bench_fail("no +test= given");
    end
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 1.0;
    end
    ring_period_ns = 10.0;
endtask

task automatic load_files(input string prefix);
    integer i;
    integer f;
    integer beat;
    integer fd;
    reg [31:0] hash;
    if (!$value$plusargs("cases=%s", cases_folder)) begin
        cases_folder = "tests/cases";
    end
    command_file = {cases_folder, "/", prefix, "_", test_name, "_cmd.hex"};
    expect_file = {cases_folder, "/", prefix, "_", test_name, "_exp.hex"};
    fd = $fopen(command_file, "r");
    if (fd == 0) begin
        bench_fail({"missing file ", command_file});
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
        bench_fail({"missing file ", expect_file});
    end
    $fclose(fd);
    $readmemh(command_file, command);
    $readmemh(expect_file, expect_word);

    // frame table
    frame_count = 0;
    beat = 0;
    i = 0;
    hash = 32'd0;
    while (i < EXP_DEPTH && expect_word[i][167:160] == 8'h01) begin
        if (beat == 0) begin
            if (frame_count >= FRAMES) begin
                bench_fail("too many expected frames");
            end
            frame_start[frame_count] = i;
            frame_port[frame_count] = expect_word[i][146:145];
            frame_optional[frame_count] = expect_word[i][147];
            frame_any_port[frame_count] = expect_word[i][148];
            frame_prefix[frame_count] = expect_word[i][149];
            frame_ordered[frame_count] = expect_word[i][150];
            frame_station[frame_count] = expect_word[i][155:152];
            frame_tag[frame_count] = expect_word[i][159:156];
            frame_matched[frame_count] = 1'b0;
            hash = 32'd0;
        end
        hash = next_hash(hash, expect_word[i][127:0], expect_word[i][143:128]);
        beat = beat + 1;
        if (expect_word[i][144]) begin
            frame_beats[frame_count] = beat;
            frame_hash[frame_count] = hash;
            frame_count = frame_count + 1;
            beat = 0;
        end
        i = i + 1;
    end
    if (i >= EXP_DEPTH || expect_word[i][167:160] != 8'hFF || beat != 0) begin
        bench_fail({"expectation file not parsed to its end marker: ", expect_file});
    end
    f = 0;
    while (f < CMD_DEPTH && command[f][167:160] != OP_END) begin
        f = f + 1;
    end
    if (f >= CMD_DEPTH) begin
        bench_fail({"command file has no end marker: ", command_file});
    end
    $display("bench %s: %0d commands, %0d expected frames", test_name, f, frame_count);
endtask

// Ingress queues and egress frames

function automatic bit queues_empty();
    integer p;
    queues_empty = 1'b1;
    for (p = 0; p < 4; p = p + 1) begin
        if (queue_head[p] != queue_tail[p]) begin
            queues_empty = 1'b0;
        end
    end
endfunction

task automatic push_queue(input integer port, input integer index);
    if (queue_tail[port] - queue_head[port] >= QUEUE_DEPTH) begin
        bench_fail("ingress queue overflow");
    end
    queue[port][queue_tail[port] % QUEUE_DEPTH] = index;
    queue_tail[port] = queue_tail[port] + 1;
endtask

// frames partly received stay until the reset ends, when the bench drops them
task automatic flush_queues();
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
        queue_head[p] = queue_tail[p];
    end
endtask

task automatic mark_accepted(input integer port, input integer index);
    reg [3:0] tag;
    accepted_beats[port] = accepted_beats[port] + 1;
    tag = command[index][151:148];
    if (tag != 4'd0) begin
        tag_start_cycle[tag] = cycle;
    end
`ifdef KELLS_QUIET_CHECKS
    // bit 3 of the beat's argument marks a frame's first beat
    if (command[index][131]) begin
        quiet_check_fragment(tag);
    end
`endif
endtask

// One beat seen at an egress port
task automatic egress_beat(input integer port, input [127:0] data, input [15:0] keep, input bit last);
    integer k;
    if (rx_count[port] >= RX_BEATS) begin
        report_error($sformatf("port %0d: frame longer than %0d beats", port, RX_BEATS));
        rx_count[port] = 0;
    end
    if (rx_count[port] == 0) begin
        rx_first_cycle[port] = cycle;
        rx_hash[port] = 32'd0;
    end
    if (!last && keep != 16'hFFFF) begin
        report_error($sformatf("port %0d: tkeep %h on a beat before the last", port, keep));
    end
    if (last) begin
        for (k = 1; k < 16; k = k + 1) begin
            if (keep[k] && !keep[k-1]) begin
                report_error($sformatf("port %0d: last tkeep %h not contiguous from byte 0", port, keep));
            end
        end
        // a frame cut at a short piece may end with a beat of no byte (interface, egress frames)
        if (keep == 16'h0000) begin
            frames_empty_last = frames_empty_last + 1;
        end
    end
    rx_data[port][rx_count[port]] = data;
    rx_keep[port][rx_count[port]] = keep;
    rx_hash[port] = next_hash(rx_hash[port], data, keep);
    rx_count[port] = rx_count[port] + 1;
    last_egress_cycle = cycle;
    if (last) begin
        match_frame(port);
        rx_count[port] = 0;
    end
endtask

function automatic bit beat_equal(input [127:0] a, input [15:0] a_keep, input [127:0] b, input [15:0] b_keep);
    integer i;
    beat_equal = (a_keep === b_keep);
    for (i = 0; i < 16; i = i + 1) begin
        if (b_keep[i] && a[8*i +: 8] !== b[8*i +: 8]) begin
            beat_equal = 1'b0;
        end
    end
endfunction

// The last beat of a truncated frame: each byte it carries lies inside the expected beat and
// equals it; past the expected frame's last beat (there is none) it carries no byte.
function automatic bit prefix_beat(input [127:0] data, input [15:0] keep, input bit present,
                                   input [127:0] want, input [15:0] want_keep);
    integer i;
    prefix_beat = 1'b1;
    for (i = 0; i < 16; i = i + 1) begin
        if (keep[i] && (!present || !want_keep[i] || data[8*i +: 8] !== want[8*i +: 8])) begin
            prefix_beat = 1'b0;
        end
    end
endfunction

task automatic match_frame(input integer port);
    integer f;
    integer b;
    integer found;
    integer count;
    bit same;
    integer latency;
    found = -1;
    count = rx_count[port];
    for (f = 0; f < frame_count && found < 0; f = f + 1) begin
        if (!frame_matched[f] && (frame_port[f] == port[1:0] || frame_any_port[f])) begin
            if (frame_prefix[f] && count <= frame_beats[f] + 1) begin
                // A truncated frame (interface, "Output frames"): every beat but the last as
                // expected, and every byte of the last beat the expected frame's byte at that
                // position. The expected frame ends at the last byte that may be sent, so a
                // byte past it fails; a last beat of no byte may follow its last beat.
                same = 1'b1;
                for (b = 0; b + 1 < count; b = b + 1) begin
                    if (b >= frame_beats[f]
                        || !beat_equal(rx_data[port][b], rx_keep[port][b],
                                       expect_word[frame_start[f] + b][127:0],
                                       expect_word[frame_start[f] + b][143:128])) begin
                        same = 1'b0;
                    end
                end
                if (!prefix_beat(rx_data[port][count - 1], rx_keep[port][count - 1], count - 1 < frame_beats[f],
                                 expect_word[frame_start[f] + count - 1][127:0],
                                 expect_word[frame_start[f] + count - 1][143:128])) begin
                    same = 1'b0;
                end
                if (same) begin
                    found = f;
                end
            end else if (count == frame_beats[f] && rx_hash[port] == frame_hash[f]) begin
                same = 1'b1;
                for (b = 0; b < count; b = b + 1) begin
                    if (!beat_equal(rx_data[port][b], rx_keep[port][b],
                                    expect_word[frame_start[f] + b][127:0],
                                    expect_word[frame_start[f] + b][143:128])) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    found = f;
                end
            end
        end
    end
    if (found < 0) begin
        report_error($sformatf("port %0d: unexpected frame of %0d beats, first beat %h keep %h",
                               port, count, rx_data[port][0], rx_keep[port][0]));
        for (b = 0; b < count; b = b + 1) begin
            if (b < 4 || b + 1 == count) begin
                $display("  beat %0d: %h %h", b, rx_data[port][b], rx_keep[port][b]);
            end
        end
        return;
    end
    // one source in order: every earlier required frame of this port is out already
    if (ORDER_CHECK && frame_ordered[found]) begin
        for (f = 0; f < found; f = f + 1) begin
            if (!frame_matched[f] && !frame_optional[f] && frame_ordered[f] && frame_port[f] == port[1:0]) begin
                report_error($sformatf("port %0d: expected frame %0d out before frame %0d", port, found, f));
                f = found;
            end
        end
    end
    frame_matched[found] = 1'b1;
    frame_rx_order[found] = frames_received;
    frames_received = frames_received + 1;
    if (frame_tag[found] != 4'd0) begin
        if (tag_start_cycle[frame_tag[found]] < 0) begin
            report_error($sformatf("latency tag %0d: frame out before its last fragment went in", frame_tag[found]));
        end else begin
            latency = int'(rx_first_cycle[port] - tag_start_cycle[frame_tag[found]]);
            if (tag_bound[frame_tag[found]] > 0) begin
                $display("latency tag %0d: %0d cycles, bound %0d", frame_tag[found], latency,
                         tag_bound[frame_tag[found]]);
                if (latency > tag_bound[frame_tag[found]]) begin
                    report_error($sformatf("latency tag %0d: %0d cycles over its bound of %0d",
                                           frame_tag[found], latency, tag_bound[frame_tag[found]]));
                end
                return;
            end
            $display("latency tag %0d: %0d cycles", frame_tag[found], latency);
            if (latency > latency_worst) begin
                latency_worst = latency;
            end
            if (latency_judged && latency_limit > 0 && latency > latency_limit) begin
                report_error($sformatf("latency %0d cycles over the limit of %0d", latency, latency_limit));
            end
            if (latency_shape >= 0) begin
                shape_datagrams[latency_shape] = shape_datagrams[latency_shape] + 1;
                if (latency > shape_worst[latency_shape]) begin
                    shape_worst[latency_shape] = latency;
                    shape_worst_slice[latency_shape] = latency_slice;
                end
                if (latency_limit > 0 && latency > latency_limit) begin
                    shape_over[latency_shape] = shape_over[latency_shape] + 1;
                end
                if (latency_shape_bound > 0 && latency > latency_shape_bound) begin
                    report_error($sformatf("latency shape %0d slice %0d: %0d cycles over the shape's bound of %0d",
                                           latency_shape, latency_slice, latency, latency_shape_bound));
                end
            end
        end
    end
endtask

// Expected frame 'first' was received, and before expected frame 'second'
task automatic check_order(input integer first, input integer second);
    if (first >= frame_count || second >= frame_count) begin
        bench_fail($sformatf("order check of frames %0d and %0d: only %0d expected frames", first, second,
                             frame_count));
    end
    if (!frame_matched[first] || !frame_matched[second]) begin
        report_error($sformatf("order check: expected frame %0d or %0d not received", first, second));
    end else if (frame_rx_order[first] > frame_rx_order[second]) begin
        report_error($sformatf("expected frame %0d (port %0d) received after frame %0d (port %0d)",
                               first, frame_port[first], second, frame_port[second]));
    end
endtask

// Required frames among the first 'limit' all seen
task automatic check_frames(input integer limit);
    integer f;
    integer missing;
    missing = 0;
    for (f = 0; f < frame_count && f < limit; f = f + 1) begin
        if (!frame_matched[f] && !frame_optional[f]) begin
            missing = missing + 1;
            if (missing <= 4) begin
                report_error($sformatf("expected frame %0d (port %0d, %0d beats) not received",
                                       f, frame_port[f], frame_beats[f]));
            end
        end
    end
endtask

function automatic integer optional_count(input [3:0] station, input bit matched);
    integer f;
    optional_count = 0;
    for (f = 0; f < frame_count; f = f + 1) begin
        if (frame_optional[f] && frame_station[f] == station && frame_matched[f] == matched) begin
            optional_count = optional_count + 1;
        end
    end
endfunction

// Ring master, on ring_clk

task automatic ring_load_frame();
    integer index;
    reg [159:0] word;
    reg [31:0] payload;
    index = ring_queue[ring_queue_head % RING_DEPTH];
    ring_queue_head = ring_queue_head + 1;
    word = command[index][159:0];
    if (word[136]) begin
        payload = word[31:0];
    end else begin
        ring_sequence = ring_sequence + 16'd1;
        payload = {16'hA5C3, ring_sequence};
    end
    ring_frame_bytes[0] = word[143:136];
    ring_frame_bytes[1] = word[135:128];
    ring_frame_bytes[2] = payload[7:0];
    ring_frame_bytes[3] = payload[15:8];
    ring_frame_bytes[4] = payload[23:16];
    ring_frame_bytes[5] = payload[31:24];
    ring_frame_bytes[6] = 8'd0;
    ring_frame_bytes[7] = 8'd0;
    ring_frame_bytes[8] = 8'd0;
    ring_frame_bytes[9] = 8'd0;
    if (ring_wait_tail - ring_wait_head >= RING_DEPTH) begin
        bench_fail("ring answer queue overflow");
    end
    ring_wait[ring_wait_tail % RING_DEPTH] = index;
    ring_wait_tag[ring_wait_tail % RING_DEPTH] = payload;
    ring_wait_sent[ring_wait_tail % RING_DEPTH] = ring_cycle;
    if (ring_strict) begin
        // the frame begins at ring_in at this edge
        ring_wait_lossable[ring_wait_tail % RING_DEPTH] = word[145] || core_reset || ring_reset
                                                          || $realtime < ring_serve_from_ns;
    end else begin
        ring_wait_lossable[ring_wait_tail % RING_DEPTH] = word[145] || core_reset || ring_reset
                                                          || cycle < ring_release_cycle + RING_SERVE_CYCLES;
    end
    ring_wait_judged[ring_wait_tail % RING_DEPTH] = word[146];
    ring_wait_either[ring_wait_tail % RING_DEPTH] = word[147];
    ring_wait_unserved[ring_wait_tail % RING_DEPTH] = 1'b0;
    ring_send_slot = ring_wait_tail;
    ring_wait_tail = ring_wait_tail + 1;
    ring_bytes_left = 10;
endtask

task automatic ring_send_step();
    ring_cycle = ring_cycle + 1;
    if (ring_bytes_left == 0 && ring_queue_head != ring_queue_tail) begin
        ring_load_frame();
    end
    if (ring_bytes_left > 0) begin
        ring_drive <= ring_frame_bytes[10 - ring_bytes_left];
        ring_drive_frame <= 1'b1;
        ring_log_byte[ring_cycle % RING_LOG] = ring_frame_bytes[10 - ring_bytes_left];
        ring_log_frame[ring_cycle % RING_LOG] = 1'b1;
        ring_log_pos[ring_cycle % RING_LOG] = 10 - ring_bytes_left;
        ring_log_slot[ring_cycle % RING_LOG] = ring_send_slot;
        ring_bytes_left = ring_bytes_left - 1;
    end else begin
        ring_drive <= 8'd0;
        ring_drive_frame <= 1'b0;
        ring_log_byte[ring_cycle % RING_LOG] = 8'd0;
        ring_log_frame[ring_cycle % RING_LOG] = 1'b0;
        ring_log_pos[ring_cycle % RING_LOG] = 0;
        ring_log_slot[ring_cycle % RING_LOG] = -1;
    end
endtask

// Strict ring checks, one ring_clk edge: the byte at ring_out is the one sent
// RING_LOG_DELAY edges earlier. Only done in byte 0 and the read data in bytes 6
// to 9 of a read may differ; a byte may be missing only in a reset's loss window.
task automatic ring_strict_step(input bit frame_known, input bit frame, input [7:0] data);
    longint source;
    integer index;
    integer position;
    integer slot;
    reg [159:0] word;
    bit same;
    if (!frame_known) begin
        report_error("ring_out_frame unknown");
    end
    source = ring_cycle - RING_LOG_DELAY;
    if (source < 1) begin
        return;
    end
    index = int'(source % RING_LOG);
    if (!ring_log_frame[index]) begin
        if (frame) begin
            report_error($sformatf("ring_out_frame high with byte %h where no frame byte was sent", data));
        end
        return;
    end
    position = ring_log_pos[index];
    slot = ring_log_slot[index];
    word = command[ring_wait[slot % RING_DEPTH]][159:0];
    if (position == 0) begin
        strict_seen = 10'd0;
        strict_slot = slot;
    end
    if (frame) begin
        if (^data === 1'bx) begin
            report_error("ring_out carries an unknown byte in a frame");
        end
        strict_bytes[position] = data;
        strict_seen[position] = 1'b1;
        if (position == 0) begin
            same = (data & 8'hFD) == ring_log_byte[index];
        end else if (position < 6 || word[136]) begin
            same = data == ring_log_byte[index];
        end else begin
            same = 1'b1;
        end
        if (!same) begin
            report_error($sformatf("ring byte %0d of the frame to station byte %h address %h came back as %h, sent %h",
                                   position, word[143:136], word[135:128], data, ring_log_byte[index]));
        end
    end else if (!ring_loss_window) begin
        report_error($sformatf("ring byte %0d of the frame to station byte %h address %h lost outside a reset",
                               position, word[143:136], word[135:128]));
    end
    if (position == 9) begin
        ring_strict_frame_end();
    end
endtask

// The frame whose byte 9 was due at ring_out in this cycle: whole, cut or lost
task automatic ring_strict_frame_end();
    integer slot;
    integer i;
    bit lossable;
    if (strict_slot != ring_wait_head) begin
        bench_fail($sformatf("strict ring check: frame %0d ends while %0d is the oldest", strict_slot, ring_wait_head));
    end
    slot = strict_slot % RING_DEPTH;
    lossable = ring_wait_lossable[slot];
    if (strict_seen == 10'h3FF) begin
        for (i = 0; i < 10; i = i + 1) begin
            ring_rx_bytes[i] = strict_bytes[i];
        end
        ring_rx_start = ring_cycle - 9;
        ring_wait_head = ring_wait_head + 1;
        ring_judge(slot);
    end else begin
        ring_wait_head = ring_wait_head + 1;
        if (ring_wait_unserved[slot] && !lossable) begin
            report_error($sformatf("ring frame %0d (station byte %h) to pass unserved came back with %0d of 10 bytes",
                                   strict_slot, command[ring_wait[slot]][143:136], $countones(strict_seen)));
        end else if (!lossable) begin
            report_error($sformatf("ring frame %0d (station byte %h address %h) came back with %0d of 10 bytes",
                                   strict_slot, command[ring_wait[slot]][143:136], command[ring_wait[slot]][135:128],
                                   $countones(strict_seen)));
        end else if (strict_seen == 10'd0) begin
            ring_frames_lost = ring_frames_lost + 1;
        end else begin
            ring_frames_cut = ring_frames_cut + 1;
        end
    end
endtask

// a request that a reset may cut and that has not come back by now never will
localparam integer RING_LOST_CYCLES = 48;

task automatic ring_receive_step(input bit frame, input [7:0] data);
    while (ring_wait_head != ring_wait_tail && ring_wait_lossable[ring_wait_head % RING_DEPTH]
           && ring_cycle - ring_wait_sent[ring_wait_head % RING_DEPTH] > RING_LOST_CYCLES) begin
        ring_frames_lost = ring_frames_lost + 1;
        ring_wait_head = ring_wait_head + 1;
    end
    if (frame) begin
        if (^data === 1'bx) begin
            report_error("ring_out carries an unknown byte in a frame");
        end
        if (ring_rx_count == 0) begin
            ring_rx_start = ring_cycle;
        end
        ring_rx_bytes[ring_rx_count] = data;
        ring_rx_count = ring_rx_count + 1;
        if (ring_rx_count == 10) begin
            ring_answer();
            ring_rx_count = 0;
        end
    end else if (ring_rx_count != 0) begin
        if (!ring_loss_window) begin
            report_error($sformatf("ring frame of %0d bytes", ring_rx_count));
        end
        ring_rx_count = 0;
    end
endtask

task automatic ring_answer();
    integer index;
    reg [159:0] word;
    reg [31:0] tag;
    reg [31:0] value;
    reg [31:0] expected;
    reg [31:0] mask;
    bit found;
    integer adjust;
    found = 1'b0;
    tag = {ring_rx_bytes[5], ring_rx_bytes[4], ring_rx_bytes[3], ring_rx_bytes[2]};
    value = {ring_rx_bytes[9], ring_rx_bytes[8], ring_rx_bytes[7], ring_rx_bytes[6]};
    while (!found && ring_wait_head != ring_wait_tail) begin
        index = ring_wait[ring_wait_head % RING_DEPTH];
        word = command[index][159:0];
        if (ring_rx_bytes[1] == word[135:128] && (ring_rx_bytes[0] & 8'hFD) == word[143:136]
            && tag == ring_wait_tag[ring_wait_head % RING_DEPTH]) begin
            found = 1'b1;
        end else if (ring_wait_lossable[ring_wait_head % RING_DEPTH]) begin
            ring_frames_lost = ring_frames_lost + 1;
            ring_wait_head = ring_wait_head + 1;
        end else begin
            report_error($sformatf("ring frame %h %h %h %h does not answer the oldest request (station byte %h, address %h)",
                                   ring_rx_bytes[0], ring_rx_bytes[1], tag, value, word[143:136], word[135:128]));
            ring_wait_head = ring_wait_head + 1;
            return;
        end
    end
    if (!found) begin
        if (!ring_loss_window) begin
            report_error($sformatf("ring frame %h %h with no request outstanding", ring_rx_bytes[0], ring_rx_bytes[1]));
        end
        return;
    end
    ring_wait_head = ring_wait_head + 1;
    ring_judge((ring_wait_head - 1) % RING_DEPTH);
endtask

// A whole frame back at ring_out (ring_rx_bytes), the answer to wait entry 'slot'
task automatic ring_judge(input integer slot);
    reg [159:0] word;
    reg [31:0] value;
    reg [31:0] expected;
    reg [31:0] other;
    reg [31:0] mask;
    integer adjust;
    word = command[ring_wait[slot]][159:0];
    value = {ring_rx_bytes[9], ring_rx_bytes[8], ring_rx_bytes[7], ring_rx_bytes[6]};
    mask = word[63:32];
    other = word[111:80];

    // driven after one edge, sampled by the first station at the next
    if (!ring_wait_lossable[slot]
        && ring_rx_start - ring_wait_sent[slot] - 1 > RING_DELAY_MAX) begin
        report_error($sformatf("ring delay of %0d ring_clk cycles, more than %0d",
                               ring_rx_start - ring_wait_sent[slot] - 1,
                               RING_DELAY_MAX));
    end

    // a station in a clk-domain reset passes the frame unserved: done clear, bytes unchanged
    if (ring_wait_unserved[slot]) begin
        if (ring_rx_bytes[0][1] || (!word[136] && value != 32'd0)) begin
            report_error($sformatf("ring station byte %h address %h: served (done %0d, read data %h), but byte 0 reached the station in its clk-domain reset of 3 ring_clk cycles or more",
                                   word[143:136], word[135:128], ring_rx_bytes[0][1], value));
        end
        return;
    end

    // a request that a reset may cut is judged only if it was served
    if (ring_wait_lossable[slot]) begin
        if (ring_rx_bytes[0][1]) begin
            ring_frames_kept_served = ring_frames_kept_served + 1;
        end else begin
            ring_frames_kept_unserved = ring_frames_kept_unserved + 1;
        end
        if (!ring_wait_judged[slot] || word[136]) begin
            // a request cut by a reset: served or not, a read may return its reset value or zero
            // (a write in flight is judged by the reads after it)
            return;
        end
        if (!ring_rx_bytes[0][1]) begin
            // passed unserved: the read data bytes are as sent
            if (value != 32'd0) begin
                report_error($sformatf("ring read station %0d address %h in flight at a reset: done clear with data %h",
                                       word[143:140], word[135:128], value));
            end
        end else if (word[65] && (value & mask) !== (word[31:0] & mask) && (value & mask) !== (other & mask)
                     && (value & mask) !== 32'd0) begin
            report_error($sformatf("ring read station %0d address %h in flight at a reset: %h, expected %h, %h or 0 under mask %h",
                                   word[143:140], word[135:128], value, word[31:0], other, mask));
        end
        return;
    end
    if (ring_rx_bytes[0][1] != word[64]) begin
        report_error($sformatf("ring station byte %h address %h: done %0d, expected %0d",
                               word[143:136], word[135:128], ring_rx_bytes[0][1], word[64]));
        return;
    end
    if (word[65]) begin
        adjust = int'(word[77:76]) * optional_count(word[75:72], 1'b1)
               + int'(word[79:78]) * optional_count(word[75:72], 1'b0);
        expected = word[31:0] + adjust;
        if (ring_wait_either[slot]) begin
            // a register written while a reset began: the write applied or not
            if ((value & mask) !== (expected & mask) && (value & mask) !== (other & mask)) begin
                report_error($sformatf("ring read station %0d address %h: %h, expected %h or %h under mask %h",
                                       word[143:140], word[135:128], value, expected, other, mask));
            end
        end else if ((value & mask) !== (expected & mask)) begin
            report_error($sformatf("ring read station %0d address %h: %h, expected %h under mask %h",
                                   word[143:140], word[135:128], value, expected, mask));
        end
    end
endtask

// Figures

task automatic print_time_figure(input integer id);
    case (id)
        10: $display("FIGURE load_start_ns %0.1f", $realtime);
        11: $display("FIGURE load_end_ns %0.1f", $realtime);
        12: $display("FIGURE idle_start_ns %0.1f", $realtime);
        13: $display("FIGURE idle_end_ns %0.1f", $realtime);
        default: ;
    endcase
endtask

task automatic window_end(input [127:0] data);
    longint beats;
    longint cycles;
    real rate;
    integer p;
    string name;
    beats = 0;
    for (p = 0; p < 4; p = p + 1) begin
        if (data[24 + p]) begin
            beats = beats + (accepted_beats[p] - window_beats[p]);
        end
    end
    for (p = 0; p < 4; p = p + 1) begin
        if (data[24 + p] && queue_head[p] == queue_tail[p]) begin
            report_error($sformatf("port %0d ran out of traffic inside the window", p));
        end
    end
    cycles = cycle - window_cycle;
    if (cycles <= 0) begin
        bench_fail("empty measurement window");
    end
    rate = real'(beats) / real'(cycles);
    case (data[7:0])
        8'd1: name = "ingress_beats_per_cycle";
        8'd2: name = "random_key_beats_per_cycle";
        8'd3: name = "slice_beats_per_cycle";
        8'd4: name = "other_port_beats_per_cycle";
        8'd5: name = "slice_swapped_beats_per_cycle";
        8'd6: name = "slice_bypass_beats_per_cycle";
        8'd7: name = "port_bypass_beats_per_cycle";
        8'd8: name = "bypass_beats_per_cycle";
        8'd9: name = "runt_vxlan_beats_per_cycle";
        8'd10: name = "runt_gre_beats_per_cycle";
        8'd11: name = "two_beat_bypass_beats_per_cycle";
        8'd12: name = "two_beat_gre_beats_per_cycle";
        default: name = "beats_per_cycle";
    endcase
    $display("FIGURE %s %0.3f", name, rate);
    $display("window %s: %0d beats in %0d cycles; by port %0d %0d %0d %0d", name, beats, cycles,
             accepted_beats[0] - window_beats[0], accepted_beats[1] - window_beats[1],
             accepted_beats[2] - window_beats[2], accepted_beats[3] - window_beats[3]);
    print_time_figure(int'(data[23:16]));
    if (data[63:32] != 32'd0 && rate * 1000.0 < real'(data[63:32])) begin
        report_error($sformatf("%s %0.3f below %0.3f", name, rate, real'(data[63:32]) / 1000.0));
    end
endtask

task automatic window_start(input [127:0] data);
    integer p;
    window_cycle = cycle;
    for (p = 0; p < 4; p = p + 1) begin
        window_beats[p] = accepted_beats[p];
    end
    print_time_figure(int'(data[15:8]));
endtask

// Waits

task automatic wait_idle(input integer quiet);
    longint start;
    longint drained;
    start = cycle;
    while (!queues_empty()) begin
        @(posedge clk);
        if (cycle - start > IDLE_LIMIT) begin
            bench_fail("ingress queues not drained within the idle limit");
        end
    end
    // quiet counts from the later of the drain and the last egress beat
    drained = cycle;
    while (cycle - (last_egress_cycle > drained ? last_egress_cycle : drained) < quiet
           || ring_wait_head != ring_wait_tail || ring_queue_head != ring_queue_tail) begin
        @(posedge clk);
        if (cycle - start > IDLE_LIMIT) begin
            bench_fail("egress or ring not quiet within the idle limit");
        end
    end
endtask

// In flight at a reset: every outstanding request may be lost
task automatic ring_reset_begins();
    integer i;
    for (i = ring_wait_head; i < ring_wait_tail; i = i + 1) begin
        ring_wait_lossable[i % RING_DEPTH] = 1'b1;
    end
    ring_loss_window = 1'b1;
endtask

always @(posedge clk) begin
    if (ring_loss_window && !core_reset && !ring_reset
        && cycle > ring_release_cycle + RING_LOSS_CYCLES) begin
        ring_loss_window = 1'b0;
    end
end

task automatic wait_ring();
    longint start;
    start = cycle;
    while (ring_wait_head != ring_wait_tail || ring_queue_head != ring_queue_tail) begin
        @(posedge clk);
        if (cycle - start > IDLE_LIMIT) begin
            bench_fail($sformatf("%0d ring requests unanswered", ring_wait_tail - ring_wait_head));
        end
    end
endtask

task automatic final_checks();
    integer p;
    integer i;
    check_frames(frame_count);
    if (ring_wait_head != ring_wait_tail) begin
        report_error("ring requests unanswered at the end");
    end
    for (p = 0; p < 4; p = p + 1) begin
        if (rx_count[p] != 0) begin
            report_error($sformatf("port %0d: frame unfinished at the end", p));
        end
    end
    // each marked shape's worst, then the figure, the worst last fragment of the run
    for (i = 0; i < LATENCY_SHAPES; i = i + 1) begin
        if (shape_datagrams[i] > 0) begin
            $display("latency shape %0d worst: %0d cycles in slice %0d, %0d datagrams, %0d over %0d",
                     i, shape_worst[i], shape_worst_slice[i], shape_datagrams[i], shape_over[i], latency_limit);
        end
    end
    if (latency_worst > 0) begin
        $display("FIGURE last_fragment_latency_cycles %0d", latency_worst);
    end
    $display("bench %s: %0d frames received, %0d cycles, %0d ring frames lost to resets",
             test_name, frames_received, cycle, ring_frames_lost);
    if (frames_empty_last != 0) begin
        $display("bench %s: %0d frames ended with a beat of no byte", test_name, frames_empty_last);
    end
`ifdef KELLS_RING_CHECKS
    $display("bench %s: ring check: %0d read words loaded, %0d with a reset between the acknowledge and the load",
             test_name, kells_ring_pkg::loads, kells_ring_pkg::reset_loads);
    if (kells_ring_pkg::reset_loads < ring_cover_min) begin
        report_error($sformatf("ring check: %0d read words loaded with a reset between the acknowledge and the load, fewer than %0d",
                               kells_ring_pkg::reset_loads, ring_cover_min));
    end
`else
    if (ring_cover_min > 0) begin
        $display("bench %s: ring check not built in this bench: the %0d read words with a reset between the acknowledge and the load are not judged here",
                 test_name, ring_cover_min);
    end
`endif
`ifdef KELLS_CTX_CHECKS
    $display("bench %s: context order check: %0d result writes delayed by an eviction write into a header's update of their set and way, %0d headers of those sets read after them",
             test_name, kells_ctx_pkg::delayed, kells_ctx_pkg::read);
    if (kells_ctx_pkg::errors != 0) begin
        report_error($sformatf("context order check: %0d unknown values (lines above)", kells_ctx_pkg::errors));
    end
    if (kells_ctx_pkg::read < ctx_cover_min) begin
        report_error($sformatf("context order check: %0d headers read a set after a delayed result write, fewer than %0d",
                               kells_ctx_pkg::read, ctx_cover_min));
    end
`else
    if (ctx_cover_min > 0) begin
        $display("bench %s: context order check not built in this bench: the %0d headers read after a delayed result write are not judged here",
                 test_name, ctx_cover_min);
    end
`endif
`ifdef KELLS_FIFO_CHECKS
    $display("bench %s: fifo check: %0d fast-start states with 6 or more entries in the output FIFO, %0d fast starts taken there",
             test_name, kells_fifo_pkg::full, kells_fifo_pkg::fast);
    if (kells_fifo_pkg::errors != 0) begin
        report_error($sformatf("fifo check: %0d unknown values (lines above)", kells_fifo_pkg::errors));
    end
    if (kells_fifo_pkg::full < fifo_cover_min) begin
        report_error($sformatf("fifo check: %0d fast-start states with 6 or more entries in the output FIFO, fewer than %0d",
                               kells_fifo_pkg::full, fifo_cover_min));
    end
`else
    if (fifo_cover_min > 0) begin
        $display("bench %s: fifo check not built in this bench: the %0d fast-start states with 6 or more entries in the output FIFO are not judged here",
                 test_name, fifo_cover_min);
    end
`endif
`ifdef KELLS_STEP_CHECKS
    $display("bench %s: step check: %0d steps of wr_done_seq and oc_done_idx", test_name, kells_step_pkg::steps);
    if (kells_step_pkg::steps == 0) begin
        report_error("step check: no step of wr_done_seq or oc_done_idx seen");
    end
`endif
`ifdef KELLS_QUIET_CHECKS
    // judged by make latency-walks
    $display("bench %s: quiet check: %0d fragments, %0d tagged, %0d taken while a slice was busy",
             test_name, quiet_fragments, quiet_tagged, quiet_busy);
`endif
`ifdef KELLS_REACH_CHECKS
    // judged by make reach-check, against the states that the run is listed for
    $display("bench %s: reach check: %0d parked, %0d resumed, %0d held, at most %0d at once, %0d swapped, at most %0d at a swap",
             test_name, kells_reach_pkg::parked, kells_reach_pkg::resumed, kells_reach_pkg::held,
             kells_reach_pkg::held_most, kells_reach_pkg::swapped, kells_reach_pkg::swapped_most);
`endif
    if (ring_strict) begin
        $display("bench %s: ring frames that a reset could cut: %0d back whole and served, %0d whole and unserved, %0d cut, %0d lost",
                 test_name, ring_frames_kept_served, ring_frames_kept_unserved, ring_frames_cut, ring_frames_lost);
    end
    if (errors != 0) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
        $display("BENCH PASS");
    end
    stop_bench();
endtask

// Command interpreter

task automatic run_script();
    integer pc;
    reg [167:0] word;
    reg [7:0] op;
    reg [31:0] arg;
    reg [127:0] data;
    longint start;
    pc = 0;
    forever begin
        word = command[pc];
        op = word[167:160];
        arg = word[159:128];
        data = word[127:0];
        case (op)
            OP_BEAT, OP_GAP: begin
                push_queue(int'(arg[1:0]), pc);
            end
            OP_META: begin
                // the argument holds metadata bits 135:128, not a port: the slice bench's one input
                push_queue(0, pc);
            end
            OP_WAIT: begin
                repeat (arg) @(posedge clk);
            end
            OP_IDLE: begin
                wait_idle(int'(arg));
            end
            OP_DRAIN: begin
                start = cycle;
                while (!queues_empty()) begin
                    @(posedge clk);
                    if (cycle - start > IDLE_LIMIT) begin
                        bench_fail("ingress queues not drained within the idle limit");
                    end
                end
            end
            OP_RING: begin
                if (ring_queue_tail - ring_queue_head >= RING_DEPTH) begin
                    bench_fail("ring request queue overflow");
                end
                ring_queue[ring_queue_tail % RING_DEPTH] = pc;
                ring_queue_tail = ring_queue_tail + 1;
            end
            OP_RSYNC: begin
                wait_ring();
            end
            OP_RALIGN: begin
                // the first clk edge after a ring_clk edge; where the edges meet, the next one
                @(posedge ring_clk);
                #0.001;
                @(posedge clk);
            end
            OP_RPHASE: begin
                ring_shift_ns = real'(arg) / 1000.0;
            end
            OP_STRICT: begin
                ring_strict = arg[0];
                bench_strict(arg);
            end
            OP_RCOVER: begin
                ring_cover_min = int'(arg);
            end
            OP_CCOVER: begin
                ctx_cover_min = int'(arg);
            end
            OP_FCOVER: begin
                fifo_cover_min = int'(arg);
            end
            OP_RST_ON: begin
                bench_reset_on(arg);
            end
            OP_RST_OFF: begin
                bench_reset_off(arg);
            end
            OP_READY: begin
                bench_ready(arg);
            end
            OP_RCLK: begin
                ring_run = arg[0];
            end
            OP_WSTART: begin
                window_start(data);
            end
            OP_WEND: begin
                window_end(data);
            end
            OP_TIME: begin
                print_time_figure(int'(arg));
            end
            OP_LATMAX: begin
                // [15:0] the limit; [16] set: counted in the shape summary, not an error
                latency_limit = int'(arg[15:0]);
                latency_judged = !arg[16];
            end
            OP_LATBOUND: begin
                tag_bound[arg[19:16]] = int'(arg[15:0]);
            end
            OP_GATES: begin
                gate_window(arg);
            end
            OP_ORDER: begin
                check_order(int'(arg[31:16]), int'(arg[15:0]));
            end
            OP_MARK: begin
                // names the shape and slice of the latency lines that follow; [23:16] the
                // shape's bound, 0 for none
                $display("latency shape %0d slice %0d", arg[15:8], arg[7:0]);
                latency_shape = int'(arg[15:8]);
                latency_slice = int'(arg[7:0]);
                latency_shape_bound = int'(arg[23:16]);
            end
            OP_CHECK: begin
                check_frames(int'(arg));
            end
            OP_END: begin
                final_checks();
            end
            default: begin
                bench_fail($sformatf("unknown command %h at line %0d", op, pc));
            end
        endcase
        pc = pc + 1;
    end
endtask

task automatic bench_ready(input [31:0] arg);
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
        if (arg[p]) begin
            ready_mode[p] = arg[5:4];
        end
    end
endtask

// Idle window of the root clock gates: no traffic in flight, no datagram held,
// no scanner sweep. Only the gate checks read it (KELLS-FRA microarchitecture, section
// "Root clock gates"); they run in the benches built with KELLS_GATE_CHECKS.
reg gate_idle_window = 1'b0;

task automatic gate_window(input [31:0] arg);
    gate_idle_window = arg[0];
    $display("gate idle window %s at cycle %0d", arg[0] ? "opens" : "closes", cycle);
endtask
