// Ordering engine over the descriptor pool. Commands from the context pipeline
// run one at a time in arrival order: an append writes the new descriptor and
// relinks the old tail, a walk follows a list from its head at one descriptor
// a cycle, trims or splits the older pieces that the new fragment overlaps,
// links it in and returns the new entry as one context write, and evictions
// and drops free their descriptors and chains once the writer has finished.
// The descriptor free map sits in flops with a prefetched allocation offer.
module kells_order (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // commands from the context pipeline
    input  wire         oc_valid,
    output wire         oc_ready,
    input  wire [1:0]   oc_type,
    input  wire [7:0]   oc_set,
    input  wire         oc_way,
    input  wire [127:0] oc_entry,
    input  wire [7:0]   oc_desc,
    input  wire [12:0]  oc_offset,
    input  wire [15:0]  oc_len,
    input  wire [7:0]   oc_blk,
    input  wire         oc_mf,
    input  wire [7:0]   oc_seq,
    output reg  [7:0]   oc_idx,
    output reg  [7:0]   oc_done_idx,
    input  wire         pk_valid,
    input  wire [7:0]   pk_idx,

    // result writes to the context pipeline
    output reg          or_valid,
    input  wire         or_ready,
    output reg  [7:0]   or_set,
    output reg          or_way,
    output wire [127:0] or_entry,
    output wire         or_next,
    output wire [7:0]   or_next_set,

    // pieces for the writer's second-piece record: a stop ahead that links the
    // new fragment to a piece as written (sa_), and a walk's change of an older
    // piece (tp_)
    output wire         sa_valid,
    output wire [7:0]   sa_head,
    output wire [7:0]   sa_desc,
    output wire [7:0]   sa_blk,
    output wire [14:0]  sa_len,
    output wire [15:0]  sa_end,
    output wire         tp_valid,
    output wire [7:0]   tp_idx,

    // walk completions to the reader
    output reg          wc_valid,
    output reg  [7:0]   wc_head,
    output reg  [7:0]   wc_tail,
    output reg  [14:0]  wc_bytes,
    output reg  [1:0]   wc_port,
    output reg  [7:0]   wc_proto,
    output reg          wc_discard,
    output reg          wc_pair,
    output reg  [7:0]   wc_last,
    output reg  [22:0]  wc_last_word,
    output reg  [7:0]   wc_head_blk,
    output reg          wc_open,
    output wire         wc_held,
    input  wire         rq_space,

    // descriptor allocation
    output wire         da_avail,
    output wire [7:0]   da_idx,
    input  wire         da_take,
    output reg  [8:0]   da_free_count,

    // writer state
    input  wire [7:0]   wr_done_seq,
    input  wire         wr_done_any,

    // descriptor reads and frees from the reader
    input  wire         pr_req,
    input  wire         pr_walk,
    input  wire [7:0]   pr_idx,
    output wire         pr_gnt,
    output reg          pr_rvalid,
    output wire [63:0]  pr_rdata,
    input  wire         fd_valid,
    input  wire [7:0]   fd_idx,

    // chain frees to the writer
    output reg          ec_valid,
    output reg  [7:0]   ec_blk,
    input  wire         ec_ready,

    output wire         busy
);

    // command types
    localparam [1:0] CMD_APPEND = 2'd0;
    localparam [1:0] CMD_WALK = 2'd1;
    localparam [1:0] CMD_EVICT = 2'd2;
    localparam [1:0] CMD_DROP = 2'd3;

    // sequencer states
    localparam [2:0] ST_IDLE = 3'd0;
    localparam [2:0] ST_APPEND = 3'd1;
    localparam [2:0] ST_WAIT = 3'd2;
    localparam [2:0] ST_EVICT = 3'd3;
    localparam [2:0] ST_WALK = 3'd4;

    // command queue word
    // Only the entry fields that this unit reads are queued: head, tail,
    // count, port, valid, gap, discard and the protocol byte of the key.
    localparam integer CQ_TYPE = 0;
    localparam integer CQ_SET = 2;
    localparam integer CQ_WAY = 10;
    localparam integer CQ_ENTRY = 11;
    localparam integer CQ_DESC = 52;
    localparam integer CQ_OFFSET = 60;
    localparam integer CQ_LEN = 73;
    localparam integer CQ_BLK = 88;
    localparam integer CQ_MF = 96;
    localparam integer CQ_SEQ = 97;
    localparam integer CQ_WIDTH = 105;

    // queued entry fields
    localparam integer EF_HEAD = 0;
    localparam integer EF_TAIL = 8;
    localparam integer EF_COUNT = 16;
    localparam integer EF_PORT = 28;
    localparam integer EF_VALID = 30;
    localparam integer EF_GAP = 31;
    localparam integer EF_DISCARD = 32;
    localparam integer EF_PROTO = 33;

    // command queue
    wire [CQ_WIDTH-1:0] command [0:7];
    wire [7:0]          command_clk;
    reg  [2:0]          write_ptr;
    reg  [2:0]          read_ptr;
    reg  [3:0]          command_count;
    wire                start;

    // An empty queue passes a new command straight to the sequencer.
    wire [CQ_WIDTH-1:0] incoming = {oc_seq, oc_mf, oc_blk, oc_len[14:0], oc_offset, oc_desc,
                                    oc_entry[23:16], oc_entry[90:88], oc_entry[127:98],
                                    oc_way, oc_set, oc_type};
    wire                queue_empty = (command_count == 4'd0);

    // Ready while three entries are free: the context pipeline may have that
    // many commands on their way when it sees ready.
    assign oc_ready = ~rst & (command_count <= 4'd5);

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            command_count <= 4'd0;
            oc_idx <= 8'd0;
        end else begin
            if (oc_valid) begin
                write_ptr <= write_ptr + 3'd1;
                oc_idx <= oc_idx + 8'd1;
            end
            if (start) begin
                read_ptr <= read_ptr + 3'd1;
            end
            command_count <= command_count + {3'd0, oc_valid} - {3'd0, start};
        end
    end

    // one clock gate per queue entry, open in the cycle that writes it
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_command
            reg [CQ_WIDTH-1:0] word;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (oc_valid & (write_ptr == e)),
                .test_en (scan_en),
                .gclk    (command_clk[e])
            );

            always @(posedge command_clk[e]) begin
                word <= incoming;
            end

            assign command[e] = word;
        end
    endgenerate

    wire [CQ_WIDTH-1:0] next_command = queue_empty ? incoming : command[read_ptr];
    wire [1:0]          next_type = next_command[CQ_TYPE +: 2];
    wire [7:0]          next_head = next_command[CQ_ENTRY + EF_HEAD +: 8];
    wire                next_empty = (next_command[CQ_ENTRY + EF_COUNT +: 12] == 12'd0)
                                     & ~next_command[CQ_ENTRY + EF_GAP];
    wire [15:0]         next_end = {next_command[CQ_OFFSET +: 13], 3'd0} + {1'b0, next_command[CQ_LEN +: 15]};

    // current command
    reg  [2:0]   state;
    reg  [1:0]   cur_type;
    reg  [7:0]   cur_set;
    reg          cur_way;
    reg  [40:0]  cur_fields;
    reg  [7:0]   cur_desc;
    reg  [12:0]  cur_offset;
    reg  [14:0]  cur_len;
    reg  [7:0]   cur_blk;
    reg          cur_mf;
    reg  [7:0]   cur_seq;

    // parked command and completion hold (see below)
    wire         park_now;
    reg          park_valid;
    reg          park_past;
    reg          park_drop;
    reg  [7:0]   park_first;
    reg  [7:0]   park_second;
    reg  [7:0]   park_seq;
    reg          cur_resumed;
    wire         wc_direct;
    wire         hold_pop;
    reg  [1:0]   hold_head;
    wire [41:0]  hold_word [0:3];

    wire [7:0]   cur_head = cur_fields[EF_HEAD +: 8];
    wire [7:0]   cur_tail = cur_fields[EF_TAIL +: 8];
    wire [1:0]   cur_port = cur_fields[EF_PORT +: 2];
    wire         cur_discard = cur_fields[EF_DISCARD];
    wire         cur_empty = (cur_fields[EF_COUNT +: 12] == 12'd0) & ~cur_fields[EF_GAP];
    wire [15:0]  frag_start = {cur_offset, 3'd0};
    reg  [15:0]  frag_end;
    wire [63:0]  frag_word = {7'd0, 1'b1, cur_mf, 8'd0, 11'd0, cur_blk, cur_len, cur_offset};

    // A walk starts without room in the reader queue: its completion waits in
    // the hold below. A parked command that may go now comes first.
    wire         finish;
    wire         park_ready;
    wire         ready_for_next = (state == ST_IDLE) | finish;
    assign start = ready_for_next & ~park_ready & (~queue_empty | oc_valid);

    // writer progress
    // An eviction or drop waits until the writer has finished the fragment of
    // its seq: the newest header that u_ctx had taken, or the fragment's own.
    // The modulo-256 distance is read only as the command arrives, when the
    // writer is a few fragments from that seq (the assertion below holds it to
    // 64). After that a flag per queue entry, and one for the current command,
    // is set when wr_done_seq, which steps by one, equals the seq, and stays
    // set: refused fragments advance the writer while a command waits behind a
    // long eviction, and a distance read then can be 128 or more.
    wire [7:0]   incoming_distance = wr_done_seq - oc_seq;
    wire         incoming_past = wr_done_any & ~incoming_distance[7];
    reg  [7:0]   entry_past;
    reg  [7:0]   entry_past_now;
    reg          cur_past;
    wire         cur_past_now = cur_past | (wr_done_any & (wr_done_seq == cur_seq));
    wire         writer_past = cur_past_now;
    wire         resume;
    wire         seq_command = (oc_type == CMD_EVICT) | (oc_type == CMD_DROP);

    integer      k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            entry_past_now[k] = entry_past[k] | (wr_done_any & (wr_done_seq == command[k][CQ_SEQ +: 8]));
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (rst) begin
                entry_past[k] <= 1'b0;
            end else if (oc_valid & (write_ptr == k)) begin
                entry_past[k] <= incoming_past;
            end else begin
                entry_past[k] <= entry_past_now[k];
            end
        end
        if (rst) begin
            cur_past <= 1'b0;
        end else if (start) begin
            cur_past <= queue_empty ? incoming_past : entry_past_now[read_ptr];
        end else if (resume) begin
            cur_past <= 1'b1;
        end else begin
            cur_past <= cur_past_now;
        end
    end

    // pool port
    reg          seq_req;
    reg          seq_we;
    reg  [7:0]   seq_addr;
    reg  [63:0]  seq_wdata;
    reg          reader_turn;
    wire [63:0]  pool_rdata;
    // the head read ahead's request and its answer (see below)
    wire         peek_req;
    reg          peek_wait;
    reg  [7:0]   peek_idx;

    // The reader and the sequencer alternate when both want the port, but an
    // append (three accesses in a row) with a command queued behind it wins
    // over a walk's read of the reader (pr_walk): such a read would push the
    // append and the commands behind it into the cycles that a walk of the
    // engine leaves idle, where the reader could have read. The reader's turn
    // is kept until the append has finished. An append with no command behind
    // it still alternates, so a walk read waits only where commands queue.
    wire         append_first = pr_walk & (state == ST_APPEND) & ~queue_empty;
    assign pr_gnt = pr_req & ~rst & (~seq_req | (reader_turn & ~append_first));
    wire         seq_gnt = seq_req & ~pr_gnt;

    wire         pool_ce = pr_gnt | seq_gnt;
    wire         pool_we = seq_gnt & seq_we;
    wire [7:0]   pool_addr = pr_gnt ? pr_idx : seq_addr;

    kells_sram_256x64 u_pool (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (pool_ce),
        .we      (pool_we),
        .addr    (pool_addr),
        .wdata   (seq_wdata),
        .rdata   (pool_rdata)
    );

    assign pr_rdata = pool_rdata;

    always @(posedge clk) begin
        if (rst) begin
            pr_rvalid <= 1'b0;
            reader_turn <= 1'b0;
            peek_wait <= 1'b0;
        end else begin
            pr_rvalid <= pr_gnt;
            reader_turn <= pr_req & seq_gnt;
            peek_wait <= peek_req & seq_gnt;
        end
        peek_idx <= pk_idx;
    end

    // append: tail read, descriptor write, tail write
    reg  [1:0]   append_step;
    reg          append_capture;
    reg  [63:0]  tail_word;
    wire         tail_clk;

    localparam [1:0] STEP_TAIL_READ = 2'd0;
    localparam [1:0] STEP_DESC_WRITE = 2'd1;
    localparam [1:0] STEP_TAIL_WRITE = 2'd2;

    always @(posedge clk) begin
        if (rst) begin
            append_capture <= 1'b0;
        end else begin
            append_capture <= (state == ST_APPEND) & (append_step == STEP_TAIL_READ) & seq_gnt;
        end
    end

    kells_icg u_cg_tail (
        .clk     (clk),
        .en      (append_capture),
        .test_en (scan_en),
        .gclk    (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_word <= {pool_rdata[63:55], cur_desc, pool_rdata[46:0]};
    end

    // eviction chase
    // A chase read is issued only while the chain-free output can take the
    // descriptor's chain, so the data is always used in the cycle it returns.
    reg  [7:0]   chase_idx;
    reg          chase_wait;

    wire         ec_free = ~ec_valid | ec_ready;
    wire         chase_data = (state == ST_EVICT) & chase_wait;
    wire         chase_last = (chase_idx == cur_tail);

    // descriptor frees by this unit
    wire         drop_free = (state == ST_WAIT) & (cur_type == CMD_DROP) & writer_past & ec_free;
    wire         own_free = chase_data | drop_free;
    wire [7:0]   own_free_idx = chase_data ? chase_idx : cur_desc;

    // walk
    // The fetch follows the original list from the head and keeps up to three
    // descriptors queued ahead of the evaluation. The evaluation emits the new
    // list one element a cycle (older pieces, the new fragment, the second
    // piece of a split) and rewrites an element only when it changed or when
    // its successor did.
    reg  [7:0]   fetch_next;
    reg          fetch_more;
    reg          fetch_wait;
    reg  [7:0]   fetch_wait_idx;

    wire [63:0]  queue_word [0:2];
    wire [7:0]   queue_idx [0:2];
    wire [15:0]  queue_end [0:2];
    wire         queue_before [0:2];
    wire         queue_after [0:2];
    wire [15:0]  queue_front_len [0:2];
    wire [12:0]  queue_skip_delta [0:2];
    reg  [1:0]   queue_count;

    wire [7:0]   write_idx [0:1];
    wire [63:0]  write_word [0:1];
    reg  [1:0]   write_count;

    reg          inserted;
    reg          split_pending;
    reg  [7:0]   split_idx;
    reg  [63:0]  split_word;
    reg  [15:0]  split_end;
    reg          last_was_frag;
    reg          clear_of_frag;
    reg          contiguous;
    reg          complete;
    reg          result_complete;

    // result entry
    // The context pipeline adds the key and the timestamp, so those bits are zero.
    reg  [32:0]  or_fields;

    assign or_entry = {or_fields[32:3], 7'd0, or_fields[2:0], 88'd0};
    reg  [15:0]  run_end;
    reg  [14:0]  total_bytes;
    reg          prev_valid;
    reg  [7:0]   prev_idx;
    reg  [63:0]  prev_word;
    reg          prev_dirty;
    reg  [7:0]   new_head;
    reg          discard_add;
    reg          walk_done;

    wire         walking = (state == ST_WALK) & ~walk_done;
    wire         fetch_more_now = fetch_wait ? (fetch_wait_idx != cur_tail) : fetch_more;
    wire [7:0]   fetch_addr = fetch_wait ? pool_rdata[54:47] : fetch_next;

    // Head read ahead of a walk: the context pipeline sends a walking header's
    // list head in its update cycle. An idle engine with no command queued or
    // arriving reads it then; nothing writes the pool before the walk's
    // command arrives in the next cycle, so a walk that starts then from idle
    // with that head fills its fetch queue with the word at once.
    assign peek_req = pk_valid & (state == ST_IDLE) & queue_empty & ~oc_valid;
    wire         fetch_room = ({1'b0, queue_count} + {2'd0, fetch_wait}) <= 3'd2;
    wire         fetch_req = walking & fetch_more_now & fetch_room;
    // A walk that starts from idle reads its head in the start cycle, unless
    // the head was read in the cycle before. From idle, start does not depend
    // on finish, so the pool request stays off the grant's own loop.
    wire         start_walk = (state == ST_IDLE) & ~park_ready & (~queue_empty | oc_valid)
                              & (next_type == CMD_WALK) & ~next_empty;
    // A head read ahead matches a walk that arrives at the idle engine with
    // its queue empty, so it is taken from the arriving command's fields,
    // off the queue's multiplexer.
    wire         oc_empty = (oc_entry[125:114] == 12'd0) & ~oc_entry[89];
    wire [15:0]  oc_end = {oc_offset, 3'd0} + {1'b0, oc_len[14:0]};
    wire         peek_hit = peek_wait & (state == ST_IDLE) & queue_empty & oc_valid & (oc_type == CMD_WALK)
                            & ~park_ready & ~oc_empty & (oc_entry[105:98] == peek_idx);
    wire         start_fetch = start_walk & ~peek_hit;
    // A walk whose head was read ahead reads the head's successor in its start
    // cycle, from the link of the word read ahead, when the head is not the
    // list's tail: the second piece reaches the fetch queue a cycle earlier.
    wire         peek_fetch = peek_hit & (peek_idx != oc_entry[113:106]);
    wire         fetch_issue = (((state == ST_WALK) & (write_count == 2'd0) & fetch_req) | start_fetch | peek_fetch)
                               & seq_gnt;
    wire         exhausted = ~fetch_more & ~fetch_wait & (queue_count == 2'd0);
    wire         have_piece = (queue_count != 2'd0);

    // head of the fetch queue
    wire [63:0]  piece = queue_word[0];
    wire [7:0]   piece_idx = queue_idx[0];
    wire [12:0]  piece_offset = piece[12:0];
    wire [14:0]  piece_len = piece[27:13];
    wire [10:0]  piece_skip = piece[46:36];
    wire         piece_mf = piece[55];
    wire [15:0]  piece_start = {piece_offset, 3'd0};
    wire [15:0]  piece_end = queue_end[0];

    // offset compare
    // Every overlap between an older piece and the new fragment is found here.
    wire         piece_empty = (piece_len == 15'd0);
    wire         piece_before = queue_before[0];
    wire         piece_after = queue_after[0];
    wire         piece_reaches = (piece_end > frag_start);
    wire         piece_passes = (piece_end > frag_end);
    wire         overlap_front = piece_before & piece_reaches & ~piece_passes & ~piece_empty;
    wire         overlap_encloses = piece_before & piece_passes & ~piece_empty;
    wire         overlap_covered = ~piece_before & ~piece_after & ~piece_passes & ~piece_empty;
    wire         overlap_back = ~piece_before & ~piece_after & piece_passes & ~piece_empty;

    // trimmed words
    wire [14:0]  back_len = piece_end[14:0] - frag_end[14:0];
    wire [10:0]  back_skip = piece_skip + queue_skip_delta[0][10:0];
    wire [63:0]  front_word = {piece[63:56], 1'b1, piece[54:28], queue_front_len[0][14:0], piece[12:0]};
    wire [63:0]  back_word = {piece[63:47], back_skip, piece[35:28], back_len, frag_end[15:3]};
    wire [63:0]  covered_word = {piece[63:28], 15'd0, piece[12:0]};
    wire [63:0]  second_word = {back_word[63:57], 1'b0, back_word[55:0]};

    // spare descriptor for a split
    // The free count follows the takes and frees one cycle late, to keep the
    // writer's take off the counter's carry chain.
    reg          take_late;
    reg  [1:0]   free_late;
    wire         spare_ready = da_avail & ~da_take;
    wire         spare_none = (da_free_count == 9'd0) & (free_late == 2'd0);

    // element choice
    wire         stop = inserted & ~split_pending
                        & (exhausted | (complete & ~last_was_frag) | (clear_of_frag & ~contiguous));
    wire         emit_frag = ~stop & ~inserted & (split_pending | exhausted | (have_piece & ~piece_before));
    wire         emit_second = ~stop & inserted & split_pending;
    wire         piece_turn = ~stop & ~emit_frag & ~emit_second & have_piece;
    wire         split_wait = piece_turn & ~inserted & overlap_encloses & ~spare_ready & ~spare_none;
    wire         emit_piece = piece_turn & ~split_wait;
    // A walk evaluates only once the previous result has been taken, since
    // its stop loads the result registers.
    wire         eval = walking & (write_count != 2'd2) & ~or_valid;
    wire         do_split = eval & emit_piece & ~inserted & overlap_encloses & spare_ready;
    wire         no_split = emit_piece & ~inserted & overlap_encloses & ~spare_ready;
    wire         emit = eval & (emit_frag | emit_second | emit_piece);
    // the emitted element marks the datagram for discard
    wire         mark_discard = no_split;

    // emitted element
    reg  [63:0]  element_word;
    reg  [7:0]   element_idx;
    reg          element_dirty;
    reg  [15:0]  element_start;
    reg  [15:0]  element_end;
    reg          element_nonzero;
    reg          element_mf;

    always @(*) begin
        element_word = piece;
        element_idx = piece_idx;
        element_dirty = 1'b0;
        element_start = piece_start;
        element_end = piece_end;
        element_nonzero = ~piece_empty;
        element_mf = piece_mf;
        if (emit_frag) begin
            element_word = frag_word;
            element_idx = cur_desc;
            element_dirty = 1'b1;
            element_start = frag_start;
            element_end = frag_end;
            element_nonzero = 1'b1;
            element_mf = cur_mf;
        end else if (emit_second) begin
            element_word = split_word;
            element_idx = split_idx;
            element_dirty = 1'b1;
            element_start = frag_end;
            element_end = split_end;
            element_nonzero = 1'b1;
            element_mf = split_word[55];
        end else if (~inserted) begin
            if (overlap_front | (overlap_encloses & ~no_split)) begin
                element_word = front_word;
                element_dirty = 1'b1;
                element_end = frag_start;
                element_mf = 1'b1;
            end
        end else begin
            if (overlap_covered) begin
                element_word = covered_word;
                element_dirty = 1'b1;
                element_nonzero = 1'b0;
            end else if (overlap_back) begin
                element_word = back_word;
                element_dirty = 1'b1;
                element_start = frag_end;
            end
        end
    end

    // contiguity
    wire         joins = (element_start <= run_end);
    wire [15:0]  run_next = (element_end > run_end) ? element_end : run_end;
    wire         counts = contiguous & ~complete & element_nonzero;

    // write queue entry for the previous element
    wire         write_prev = emit & prev_valid & (prev_dirty | emit_frag);
    wire         write_last = eval & stop & prev_dirty;
    wire         stop_ahead;
    wire         write_push = write_prev | write_last | stop_ahead;
    // a stop ahead writes the new fragment, the new head, linked to the piece behind it
    wire [7:0]   write_push_idx = stop_ahead ? cur_desc : prev_idx;
    wire [63:0]  write_push_word = stop_ahead ? {frag_word[63:55], piece_idx, frag_word[46:0]}
                                   : write_last ? prev_word
                                   : {prev_word[63:55], element_idx, prev_word[46:0]};
    wire         write_pop = (state == ST_WALK) & seq_gnt & seq_we;
    wire [1:0]   write_slot = write_count - {1'b0, write_pop};

    // walk result
    wire [7:0]   result_tail = exhausted ? prev_idx : cur_tail;

    // Early completion: an older piece, emitted after the new fragment, that
    // joins the run from offset 0 with MF clear completes the datagram. The
    // head is final then, the list still ends at the old tail, and the walk
    // stops at its next evaluation, so the completion goes to the reader at
    // once. The reader reads no descriptor of it before the walk's pool writes
    // are done (wc_open). A walk completed by the new fragment or by a split's
    // second piece completes in the cycle after its result write.
    // The completion is found one element ahead when the new fragment (MF set)
    // joins the run and the piece behind it in the fetch queue starts where
    // the run then ends, clear of the fragment, with MF clear: that piece is
    // the next element and completes the datagram unchanged.
    // A one-descriptor walk whose head was read ahead completes in its start
    // cycle: an offset-0 fragment (MF set) that ends where the list's only
    // piece starts, the piece with MF clear, no skip and its own chain. As for
    // every early completion, no result is waiting, so no completion is owed.
    reg          early_sent;
    wire [15:0]  ahead_end = (piece_end > run_next) ? piece_end : run_next;
    wire         ahead_complete = emit & emit_frag & counts & joins & cur_mf & have_piece & ~split_pending
                                  & piece_after & ~piece_empty & ~piece_mf & (piece_start <= run_next)
                                  & ~early_sent;
    wire [15:0]  one_start = {pool_rdata[12:0], 3'd0};
    wire         one_complete = peek_hit & ~or_valid & (peek_idx == oc_entry[113:106])
                                & (oc_offset == 13'd0) & oc_mf
                                & (one_start == oc_end) & (pool_rdata[27:13] != 15'd0) & ~pool_rdata[55]
                                & (pool_rdata[46:36] == 11'd0) & pool_rdata[56];
    wire         piece_complete = emit & emit_piece & inserted & counts & joins & ~element_mf & ~early_sent;
    // Run record: the pieces that the last append above the count of a list
    // with the gap clear (an empty list, or the run from offset 0) put behind
    // that run, while every later command on its set is a walk that places a
    // fragment after the list's tail, starting where the list ends, and
    // changes no older piece. The list is then the run from offset 0 to
    // rr_base (8-byte units, none for an empty list) and a run of pieces as
    // written from rr_start to rr_end, each starting where the one before it
    // ends; rr_open is the last piece's MF. A walk of a fragment with MF set
    // that starts at rr_base and ends where a closed run starts, on a list
    // other than a single piece, from idle and with no result waiting,
    // completes the datagram in its start cycle: the run from offset 0, the
    // fragment and the run are every byte of it. Its only pool writes are the
    // fragment and the link of the piece before it, so its list may be read
    // once they are done (run_written).
    reg          rr_valid;
    reg          rr_pending;
    reg  [7:0]   rr_set;
    reg          rr_way;
    reg  [7:0]   rr_head;
    reg  [7:0]   rr_tail;
    reg  [15:0]  rr_start;
    reg  [15:0]  rr_end;
    reg          rr_open;
    reg  [11:0]  rr_base;
    reg  [15:0]  rr_gap;
    reg          run_walk;
    wire [7:0]   next_set = next_command[CQ_SET +: 8];
    wire         next_way = next_command[CQ_WAY];
    wire [7:0]   next_tail = next_command[CQ_ENTRY + EF_TAIL +: 8];
    wire [7:0]   next_desc = next_command[CQ_DESC +: 8];
    wire [12:0]  next_offset = next_command[CQ_OFFSET +: 13];
    wire         next_mf = next_command[CQ_MF];
    wire         rr_list = rr_valid & (rr_set == next_set) & (rr_way == next_way)
                           & (rr_head == next_head) & (rr_tail == next_tail);
    wire [11:0]  next_count = next_command[CQ_ENTRY + EF_COUNT +: 12];
    wire         next_gap = next_command[CQ_ENTRY + EF_GAP];
    // the fragment fills the gap from rr_base to rr_start: rr_gap bytes; no
    // completion is held, so none leaves the hold in this cycle
    wire         hold_empty;
    wire         run_complete = start_walk & ~or_valid & hold_empty & rr_list & ~rr_open
                                & ~((rr_base == 12'd0) & (rr_head == rr_tail))
                                & (next_offset == {1'b0, rr_base}) & next_mf
                                & ({1'b0, next_command[CQ_LEN +: 15]} == rr_gap);
    wire         rr_extend = rr_list & rr_open & ({next_offset, 3'd0} == rr_end);
    wire         early_complete = one_complete | ahead_complete | piece_complete | run_complete;
    // The pair: the new fragment is the head, the piece the second and last
    // element, as written (no skip, its own chain), so the completion carries
    // the head's first block and the piece's block and length, and the reader
    // reads no descriptor.
    wire         early_pair = (ahead_complete ? ~prev_valid : (last_was_frag & (new_head == cur_desc)))
                              & (piece_idx == cur_tail) & (ahead_complete | ~element_dirty)
                              & (piece_skip == 11'd0) & piece[56];
    wire [7:0]   early_head = (ahead_complete & ~prev_valid) ? cur_desc : new_head;
    // A walk finishes in the cycle of its last pool write: a later command and
    // the reader use the pool from the next cycle.
    wire         walk_finish = (state == ST_WALK) & walk_done & ~fetch_wait
                               & ((write_count == 2'd0) | ((write_count == 2'd1) & write_pop));
    wire         result_write = ~rst & (state == ST_WALK) & eval & stop;
    // a walk completed from the run record has written the fragment and the
    // piece before it once an element after the fragment is out and the
    // write queue is empty or pops its last entry
    wire         run_written = run_walk & (state == ST_WALK) & inserted & ~last_was_frag & prev_valid
                               & ((write_count == 2'd0) | ((write_count == 2'd1) & write_pop));
    // Stop ahead: the new fragment, MF set, at offset 0 and emitted as the new
    // head, with the list's last piece alone behind it in the fetch queue,
    // that piece holding data, MF set and starting where the fragment ends.
    // The piece follows as written and extends the run, so the result is
    // known: head the new fragment, tail the piece, count to the piece's end,
    // no gap, no completion. The walk stops in this cycle, its one pool write
    // is the new fragment linked to the piece, and its result is offered in
    // the next cycle, as after a stop.
    assign       stop_ahead = ~rst & (state == ST_WALK) & eval & emit_frag & ~split_pending & ~prev_valid
                              & cur_mf & (cur_offset == 13'd0) & (queue_count == 2'd1) & ~fetch_more & ~fetch_wait
                              & piece_after & ~piece_empty & piece_mf & (piece_start == frag_end);
    // A result that completes no datagram is offered in the cycle after the
    // walk stops or stops ahead, while its pool writes may still run: every
    // later command runs after them, and the reader reads the pool for a
    // completion only once the commands before it, this walk among them, have
    // run. A result that completes its datagram waits for the pool writes,
    // since its completion follows its result write. or_next is high in the
    // cycle before such an early result is offered, with its set
    // (or_next_set): the context pipeline may issue a header of that set then
    // or while the result is offered, and forward the result at compare.
    wire         result_early = (result_write & ~complete) | stop_ahead;
    assign or_next = result_early;
    assign or_next_set = cur_set;

    // A stop ahead whose piece has no skip and owns its chain links the new
    // fragment to that piece as written: the writer records it as the second
    // piece when the new fragment is its copied offset-0 fragment. An emitted
    // piece that the walk trims, covers or splits is no longer as written,
    // and the writer drops a record of it.
    assign sa_valid = stop_ahead & (piece_skip == 11'd0) & piece[56];
    assign sa_head = cur_desc;
    assign sa_desc = piece_idx;
    assign sa_blk = piece[35:28];
    assign sa_len = piece_len;
    assign sa_end = piece_end;
    assign tp_valid = ~rst & (state == ST_WALK) & emit & emit_piece & element_dirty;
    assign tp_idx = piece_idx;

    // Fetch queue entries, one clock gate each. An evaluated piece moves
    // entries 1 and 2 down, and a returned descriptor fills the entry behind
    // the last; where both write one entry, the fill wins.
    wire         queue_shift = ~rst & emit & emit_piece;
    // a head read ahead fills entry 0 in the start cycle, against the
    // arriving command's offset and end
    wire         queue_fill = ~rst & ((fetch_wait & walking) | peek_hit);
    wire [1:0]   queue_fill_slot = queue_count - {1'b0, emit & emit_piece};
    wire [12:0]  fill_offset = peek_hit ? oc_offset : cur_offset;
    wire [15:0]  fill_end = peek_hit ? oc_end : frag_end;
    wire [7:0]   fill_idx = peek_hit ? peek_idx : fetch_wait_idx;
    wire [118:0] queue_fetched = {pool_rdata, fill_idx,
                                  {pool_rdata[12:0], 3'd0} + {1'b0, pool_rdata[27:13]},
                                  (pool_rdata[12:0] < fill_offset),
                                  ({pool_rdata[12:0], 3'd0} >= fill_end),
                                  {fill_offset - pool_rdata[12:0], 3'd0},
                                  fill_end[15:3] - pool_rdata[12:0]};
    wire [118:0] queue_entry [0:2];
    wire [2:0]   queue_clk;

    genvar q;
    generate
        for (q = 0; q < 3; q = q + 1) begin : g_queue
            wire         fill = queue_fill & (queue_fill_slot == q);
            wire [118:0] shifted;
            reg  [118:0] entry;

            if (q < 2) begin : g_shift
                assign shifted = queue_entry[q + 1];
            end else begin : g_last
                assign shifted = queue_fetched;
            end

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (fill | (queue_shift & (q < 2))),
                .test_en (scan_en),
                .gclk    (queue_clk[q])
            );

            always @(posedge queue_clk[q]) begin
                entry <= fill ? queue_fetched : shifted;
            end

            assign queue_entry[q] = entry;
            assign queue_word[q] = entry[118:55];
            assign queue_idx[q] = entry[54:47];
            assign queue_end[q] = entry[46:31];
            assign queue_before[q] = entry[30];
            assign queue_after[q] = entry[29];
            assign queue_front_len[q] = entry[28:13];
            assign queue_skip_delta[q] = entry[12:0];
        end
    endgenerate

    // Write queue entries, one clock gate each: a pop moves entry 1 down, and
    // a push fills the entry behind the last, which wins where both write one.
    wire         write_shift = ~rst & write_pop;
    wire         write_fill = ~rst & write_push;
    wire [1:0]   write_clk;

    generate
        for (q = 0; q < 2; q = q + 1) begin : g_write
            wire        fill = write_fill & (write_slot[0] == q);
            wire [71:0] shifted;
            reg  [7:0]  idx;
            reg  [63:0] word;

            if (q < 1) begin : g_shift
                assign shifted = {write_idx[q + 1], write_word[q + 1]};
            end else begin : g_last
                assign shifted = {write_push_idx, write_push_word};
            end

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (fill | (write_shift & (q < 1))),
                .test_en (scan_en),
                .gclk    (write_clk[q])
            );

            always @(posedge write_clk[q]) begin
                {idx, word} <= fill ? {write_push_idx, write_push_word} : shifted;
            end

            assign write_idx[q] = idx;
            assign write_word[q] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
            write_count <= 2'd0;
            fetch_wait <= 1'b0;
            walk_done <= 1'b0;
            early_sent <= 1'b0;
        end else begin
            fetch_wait <= fetch_issue;

            // A walk may stop with pieces still queued, and the next walk can
            // start in the same cycle, so the queue is emptied at every start.
            if (start | (state != ST_WALK)) begin
                queue_count <= {1'b0, peek_hit};
            end else begin
                queue_count <= queue_count + {1'b0, fetch_wait & walking} - {1'b0, emit & emit_piece};
            end

            // write queue
            write_count <= write_count + {1'b0, write_push} - {1'b0, write_pop};

            if (start) begin
                walk_done <= 1'b0;
            end else if ((eval & stop) | stop_ahead) begin
                walk_done <= 1'b1;
            end

            if (start) begin
                early_sent <= one_complete | run_complete;
            end else if (early_complete) begin
                early_sent <= 1'b1;
            end
        end

        if (fetch_issue) begin
            fetch_wait_idx <= start_fetch ? next_head : (peek_fetch ? pool_rdata[54:47] : fetch_addr);
        end

        // walk state
        if (start) begin
            fetch_next <= peek_hit ? pool_rdata[54:47] : next_head;
            fetch_more <= ~next_empty & ~fetch_issue & ~(peek_hit & (peek_idx == oc_entry[113:106]));
            inserted <= 1'b0;
            split_pending <= 1'b0;
            last_was_frag <= 1'b0;
            clear_of_frag <= 1'b0;
            contiguous <= 1'b1;
            complete <= 1'b0;
            run_end <= 16'd0;
            total_bytes <= 15'd0;
            prev_valid <= 1'b0;
            prev_dirty <= 1'b0;
            new_head <= next_head;
            discard_add <= 1'b0;
        end else if (state == ST_WALK) begin
            // The address of a granted read is used up; the next one comes
            // with its data.
            if (fetch_issue) begin
                fetch_more <= 1'b0;
            end else if (fetch_wait) begin
                fetch_next <= pool_rdata[54:47];
                fetch_more <= (fetch_wait_idx != cur_tail);
            end
            if (eval & stop) begin
                fetch_more <= 1'b0;
            end

            if (emit) begin
                prev_valid <= 1'b1;
                prev_dirty <= element_dirty;
                last_was_frag <= emit_frag;
                if (emit_frag & ~prev_valid) begin
                    new_head <= cur_desc;
                end
                if (emit_frag) begin
                    inserted <= 1'b1;
                end
                if (emit_second) begin
                    split_pending <= 1'b0;
                    clear_of_frag <= 1'b1;
                end
                if (emit_piece & inserted) begin
                    clear_of_frag <= piece_after;
                end
                if (do_split) begin
                    split_pending <= 1'b1;
                end
                if (mark_discard) begin
                    discard_add <= 1'b1;
                end
                if (counts) begin
                    if (joins) begin
                        run_end <= run_next;
                        if (~element_mf) begin
                            complete <= 1'b1;
                            total_bytes <= run_next[14:0];
                        end
                    end else begin
                        contiguous <= 1'b0;
                    end
                end
            end
        end
    end

    // The emitted element and a split's second piece are written seldom, each
    // on a clock gate open in the cycle that writes it.
    wire         element_write = ~start & (state == ST_WALK) & emit;
    wire         element_clk;
    wire         split_clk;

    kells_icg u_cg_element (
        .clk     (clk),
        .en      (element_write),
        .test_en (scan_en),
        .gclk    (element_clk)
    );

    kells_icg u_cg_split (
        .clk     (clk),
        .en      (element_write & do_split),
        .test_en (scan_en),
        .gclk    (split_clk)
    );

    always @(posedge element_clk) begin
        prev_idx <= element_idx;
        prev_word <= element_word;
    end

    always @(posedge split_clk) begin
        split_idx <= da_idx;
        split_word <= second_word;
        split_end <= piece_end;
    end

    // sequencer
    assign finish = ((state == ST_APPEND) & seq_gnt
                     & ((append_step == STEP_TAIL_WRITE) | ((append_step == STEP_DESC_WRITE) & cur_empty)))
                    | drop_free | park_now
                    | ((state == ST_WAIT) & (cur_type == CMD_EVICT) & cur_empty)
                    | (chase_data & chase_last)
                    | walk_finish;

    always @(*) begin
        seq_req = 1'b0;
        seq_we = 1'b0;
        seq_addr = cur_tail;
        seq_wdata = frag_word;
        case (state)
            ST_APPEND: begin
                seq_req = 1'b1;
                seq_we = (append_step != STEP_TAIL_READ);
                seq_addr = (append_step == STEP_DESC_WRITE) ? cur_desc : cur_tail;
                seq_wdata = (append_step == STEP_DESC_WRITE) ? frag_word : tail_word;
            end
            ST_EVICT: begin
                seq_req = ~chase_wait & ec_free;
                seq_addr = chase_idx;
            end
            ST_WALK: begin
                if (write_count != 2'd0) begin
                    seq_req = 1'b1;
                    seq_we = 1'b1;
                    seq_addr = write_idx[0];
                    seq_wdata = write_word[0];
                end else begin
                    seq_req = fetch_req;
                    seq_addr = fetch_addr;
                end
            end
            default: begin
                seq_req = start_fetch | peek_req | peek_fetch;
                seq_addr = peek_req ? pk_idx : (peek_fetch ? pool_rdata[54:47] : next_head);
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= ST_IDLE;
            oc_done_idx <= 8'hff;
            or_valid <= 1'b0;
            wc_valid <= 1'b0;
            wc_open <= 1'b0;
            run_walk <= 1'b0;
            ec_valid <= 1'b0;
            chase_wait <= 1'b0;
            append_step <= STEP_TAIL_READ;
        end else begin
            // An early completion goes in the cycle after the walk finds it.
            // Otherwise the completion follows in the cycle after the result
            // is taken, so that a header issued after the result completes
            // later.
            wc_valid <= wc_direct | hold_pop;
            if (early_complete) begin
                wc_open <= 1'b1;
            end else if (walk_finish | run_written) begin
                wc_open <= 1'b0;
            end
            if (start) begin
                run_walk <= run_complete;
            end
            if (or_valid & or_ready) begin
                or_valid <= 1'b0;
            end
            if (ec_valid & ec_ready) begin
                ec_valid <= 1'b0;
            end
            if (finish) begin
                state <= ST_IDLE;
            end
            // A resumed command was counted when it was parked.
            if (finish & ~cur_resumed) begin
                oc_done_idx <= oc_done_idx + 8'd1;
            end
            if (resume) begin
                state <= ST_WAIT;
            end

            case (state)
                ST_APPEND: begin
                    if (seq_gnt) begin
                        append_step <= append_step + 2'd1;
                    end
                end
                ST_WAIT: begin
                    if (drop_free) begin
                        ec_valid <= 1'b1;
                        ec_blk <= cur_blk;
                    end
                    if ((cur_type == CMD_EVICT) & ~cur_empty & writer_past) begin
                        state <= ST_EVICT;
                        chase_idx <= cur_head;
                    end
                end
                ST_EVICT: begin
                    if (seq_gnt) begin
                        chase_wait <= 1'b1;
                    end
                    if (chase_data) begin
                        chase_wait <= 1'b0;
                        chase_idx <= pool_rdata[54:47];
                        if (pool_rdata[56]) begin
                            ec_valid <= 1'b1;
                            ec_blk <= pool_rdata[35:28];
                        end
                    end
                end
                ST_WALK: begin
                    // A result that completes no datagram is offered in the
                    // cycle after the walk stops or stops ahead; one that
                    // completes its datagram once the pool writes are done. The sequencer
                    // goes on to the next command once they are done, while
                    // the result waits.
                    if (result_early) begin
                        or_valid <= 1'b1;
                        result_complete <= 1'b0;
                    end
                    if (walk_finish & complete) begin
                        or_valid <= 1'b1;
                        result_complete <= ~early_sent;
                    end
                end
                default: begin
                end
            endcase

            if (start) begin
                append_step <= next_empty ? STEP_DESC_WRITE : STEP_TAIL_READ;
                chase_wait <= 1'b0;
                case (next_type)
                    CMD_APPEND: state <= ST_APPEND;
                    CMD_WALK: state <= ST_WALK;
                    CMD_EVICT: state <= ST_WAIT;
                    default: state <= ST_WAIT;
                endcase
            end
        end

        // The fragment's end is loaded with the command; a walk first compares
        // with it when its first descriptor returns, one cycle after the start.
        frag_end <= start ? next_end : frag_start + {1'b0, cur_len};
    end

    // Run record (see run_complete). An append to an empty list starts it. A
    // walk that may extend it is pending until it stops: it extends the run
    // when the fragment became the tail and no older piece changed or split;
    // anything else on the set drops the record. An overlapped piece is
    // always a changed one (tp_valid), and a split without a spare descriptor
    // drops it too, so the record needs no discard mark of its own.
    always @(posedge clk) begin
        if (rst) begin
            rr_valid <= 1'b0;
            rr_pending <= 1'b0;
        end else if (start) begin
            rr_pending <= 1'b0;
            if ((next_type == CMD_APPEND) & ~next_gap & (next_offset > {1'b0, next_count})) begin
                rr_valid <= 1'b1;
                rr_set <= next_set;
                rr_way <= next_way;
                rr_head <= next_empty ? next_desc : next_head;
                rr_tail <= next_desc;
                rr_start <= {next_offset, 3'd0};
                rr_end <= next_end;
                rr_open <= next_mf;
                rr_base <= next_count;
                rr_gap <= {next_offset - {1'b0, next_count}, 3'd0};
            end else if ((next_type == CMD_WALK) & rr_extend & ~run_complete) begin
                rr_pending <= 1'b1;
            end else if (rr_valid & (rr_set == next_set)) begin
                rr_valid <= 1'b0;
            end
        end else if (rr_pending & (state == ST_WALK)) begin
            if (tp_valid | (eval & (do_split | no_split)) | stop_ahead) begin
                rr_pending <= 1'b0;
                rr_valid <= 1'b0;
            end else if (result_write) begin
                rr_pending <= 1'b0;
                if (result_tail == cur_desc) begin
                    rr_tail <= cur_desc;
                    rr_end <= frag_end;
                    rr_open <= cur_mf;
                end else begin
                    rr_valid <= 1'b0;
                end
            end
        end
    end

    // The walk's result and the current command, each on a clock gate open in
    // the cycle that writes it
    wire         complete_write = ~rst & (early_complete | (result_write & ~early_sent));
    wire         complete_load = complete_write | hold_pop;
    wire         result_clk;
    wire         complete_clk;
    wire         current_clk;

    kells_icg u_cg_result (
        .clk     (clk),
        .en      (result_write | stop_ahead),
        .test_en (scan_en),
        .gclk    (result_clk)
    );

    kells_icg u_cg_complete (
        .clk     (clk),
        .en      (complete_load),
        .test_en (scan_en),
        .gclk    (complete_clk)
    );

    kells_icg u_cg_current (
        .clk     (clk),
        .en      (start | resume),
        .test_en (scan_en),
        .gclk    (current_clk)
    );

    always @(posedge result_clk) begin
        or_set <= cur_set;
        or_way <= cur_way;
        // a stop ahead's result: the run to the piece's end, the piece as tail
        or_fields <= stop_ahead ? {cur_port, piece_end[14:3], piece_idx, cur_desc,
                                   cur_discard | discard_add, 1'b0, 1'b1}
                                : {cur_port, run_end[14:3], result_tail, new_head,
                                   cur_discard | discard_add, ~contiguous, ~complete};
    end

    // the completion's fields, early or with the result; a one-descriptor
    // completion takes them from the arriving command and the word read ahead
    always @(posedge complete_clk) begin
        if (hold_pop) begin
            // a held completion goes as a walk completion that reads its list
            {wc_head, wc_tail, wc_bytes, wc_port, wc_proto, wc_discard} <= hold_word[hold_head];
            wc_pair <= 1'b0;
        end else if (run_complete) begin
            wc_head <= (rr_base == 12'd0) ? next_desc : next_head;
            wc_tail <= next_tail;
            wc_bytes <= rr_end[14:0];
            wc_port <= next_command[CQ_ENTRY + EF_PORT +: 2];
            wc_proto <= next_command[CQ_ENTRY + EF_PROTO +: 8];
            wc_discard <= next_command[CQ_ENTRY + EF_DISCARD];
            wc_pair <= 1'b0;
            wc_last <= next_tail;
            wc_last_word <= 23'd0;
            wc_head_blk <= next_command[CQ_BLK +: 8];
        end else if (one_complete) begin
            wc_head <= oc_desc;
            wc_tail <= peek_idx;
            wc_bytes <= one_start[14:0] + pool_rdata[27:13];
            wc_port <= oc_entry[127:126];
            wc_proto <= oc_entry[23:16];
            wc_discard <= oc_entry[90];
            wc_pair <= 1'b1;
            wc_last <= peek_idx;
            wc_last_word <= {pool_rdata[35:28], pool_rdata[27:13]};
            wc_head_blk <= oc_blk;
        end else begin
            wc_head <= early_complete ? early_head : new_head;
            wc_port <= cur_port;
            wc_proto <= cur_fields[EF_PROTO +: 8];
            wc_last <= piece_idx;
            wc_last_word <= {piece[35:28], piece[27:13]};
            wc_head_blk <= cur_blk;
        end
        if (one_complete | hold_pop | run_complete) begin
        end else if (early_complete) begin
            wc_tail <= cur_tail;
            wc_bytes <= ahead_complete ? ahead_end[14:0] : run_next[14:0];
            wc_discard <= cur_discard | discard_add | mark_discard;
            wc_pair <= early_pair;
        end else begin
            wc_tail <= result_tail;
            wc_bytes <= total_bytes;
            wc_discard <= cur_discard | discard_add;
            wc_pair <= 1'b0;
        end
    end

    always @(posedge current_clk) begin
        if (resume) begin
            // the parked command: an eviction's head and tail with the gap set,
            // so that its list is not empty, or a drop's descriptor and chain
            cur_type <= park_drop ? CMD_DROP : CMD_EVICT;
            cur_fields <= {8'd0, 1'b0, 1'b1, 1'b1, 2'd0, 12'd0, park_second, park_first};
            cur_desc <= park_first;
            cur_blk <= park_second;
            cur_seq <= park_seq;
        end else begin
            cur_type <= next_type;
            cur_set <= next_command[CQ_SET +: 8];
            cur_way <= next_command[CQ_WAY];
            cur_fields <= next_command[CQ_ENTRY +: 41];
            cur_desc <= next_command[CQ_DESC +: 8];
            cur_offset <= next_command[CQ_OFFSET +: 13];
            cur_len <= next_command[CQ_LEN +: 15];
            cur_blk <= next_command[CQ_BLK +: 8];
            cur_mf <= next_command[CQ_MF];
            cur_seq <= next_command[CQ_SEQ +: 8];
        end
    end

    // Parked command
    // An eviction or drop that waits for the writer holds no other command:
    // once a command waits behind it, it leaves the sequencer for this
    // register and counts as finished (oc_done_idx). Every command before it
    // has run, and no later command touches its list or chain: the evicted
    // entry has left the table, and a dropped fragment is in no list. The
    // writer finishes fragments in order, so every waiting command waits for
    // the fragment in write; a second one that waits while this register is
    // full waits in the sequencer. The parked command goes back to the
    // sequencer, ahead of the queue, once the writer has reached its seq.
    assign       park_now = (state == ST_WAIT) & ~cur_past_now & ~cur_resumed & ~park_valid
                            & (~queue_empty | oc_valid) & ((cur_type == CMD_DROP) | ~cur_empty);
    wire         park_clk;

    assign park_ready = park_valid & park_past;
    assign resume = park_ready & (state == ST_IDLE);

    always @(posedge clk) begin
        if (rst) begin
            park_valid <= 1'b0;
            park_past <= 1'b0;
            cur_resumed <= 1'b0;
        end else begin
            if (park_now) begin
                park_valid <= 1'b1;
                park_past <= 1'b0;
            end else begin
                if (resume) begin
                    park_valid <= 1'b0;
                end
                if (wr_done_any & (wr_done_seq == park_seq)) begin
                    park_past <= 1'b1;
                end
            end
            if (resume) begin
                cur_resumed <= 1'b1;
            end else if (start) begin
                cur_resumed <= 1'b0;
            end
        end
    end

    kells_icg u_cg_park (
        .clk     (clk),
        .en      (park_now),
        .test_en (scan_en),
        .gclk    (park_clk)
    );

    always @(posedge park_clk) begin
        park_drop <= (cur_type == CMD_DROP);
        park_first <= (cur_type == CMD_DROP) ? cur_desc : cur_head;
        park_second <= (cur_type == CMD_DROP) ? cur_blk : cur_tail;
        park_seq <= cur_seq;
    end

    // Completion hold
    // A walk completion goes to the reader in the cycle after it is found
    // when the reader queue has room (rq_space) and none is held. Otherwise
    // it waits here, as a walk completion that reads its list, and the held
    // completions go in order, one in each cycle after one with rq_space in
    // which the sequencer is outside a walk and no result waits. While one is
    // held (wc_held), u_ctx issues no header, so no walk opens: every held
    // completion is of a walk open when the first was held, and at most four
    // walks are open.
    wire         wc_new = early_complete | (or_valid & or_ready & result_complete);
    reg  [2:0]   hold_count;
    reg          hold_copy;
    wire         hold_any = (hold_count != 3'd0) | hold_copy;
    assign       hold_empty = ~hold_any;
    assign       wc_direct = wc_new & rq_space & ~hold_any;
    assign       hold_pop = ~rst & rq_space & (hold_count != 3'd0) & (state != ST_WALK) & ~peek_wait & ~or_valid;
    wire [1:0]   hold_tail = hold_head + hold_count[1:0];
    wire [3:0]   hold_clk;

    assign wc_held = hold_any;

    always @(posedge clk) begin
        if (rst) begin
            hold_count <= 3'd0;
            hold_head <= 2'd0;
            hold_copy <= 1'b0;
        end else begin
            hold_copy <= wc_new & ~wc_direct;
            hold_count <= hold_count + {2'd0, hold_copy} - {2'd0, hold_pop};
            if (hold_pop) begin
                hold_head <= hold_head + 2'd1;
            end
        end
    end

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_hold
            reg [41:0] word;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (hold_copy & (hold_tail == q)),
                .test_en (scan_en),
                .gclk    (hold_clk[q])
            );

            always @(posedge hold_clk[q]) begin
                word <= {wc_head, wc_tail, wc_bytes, wc_port, wc_proto, wc_discard};
            end

            assign hold_word[q] = word;
        end
    endgenerate

    // one-hot set decode; an unknown index with valid low decodes to zero
    function [255:0] decode;
        input       valid;
        input [7:0] index;
        integer n;
        begin
            for (n = 0; n < 256; n = n + 1) begin
                decode[n] = valid & (index == n[7:0]);
            end
        end
    endfunction

    // descriptor free map and allocation offer
    // The first free descriptor is found in two registered steps: any and first
    // per group of 16, then the first group. A found descriptor leaves the map
    // at once and waits in a two-entry offer queue; a search starts only when
    // the previous one has left the map, so no descriptor is offered twice.
    reg  [255:0] free_map;
    reg          offer_valid;
    reg  [7:0]   offer_idx;
    reg          spare_valid;
    reg  [7:0]   spare_idx;
    reg          search_busy;
    reg          search_hold;
    reg  [15:0]  group_any;
    reg  [63:0]  group_first;
    wire         search_clk;

    wire         split_take = do_split;
    wire         take = (da_take | split_take) & offer_valid;
    wire         launch = ~search_busy & ~search_hold & ~(offer_valid & spare_valid);

    reg  [3:0]   found_group;
    reg          found;
    integer pick;
    always @(*) begin
        found = 1'b0;
        found_group = 4'd0;
        for (pick = 15; pick >= 0; pick = pick - 1) begin
            if (group_any[pick]) begin
                found = 1'b1;
                found_group = pick[3:0];
            end
        end
    end
    wire [7:0]   found_idx = {found_group, group_first[found_group * 4 +: 4]};
    wire         push_found = search_busy & found;

    reg  [15:0]  scan_any;
    reg  [63:0]  scan_first;
    integer group;
    integer bit_index;
    always @(*) begin
        scan_any = 16'd0;
        scan_first = 64'd0;
        for (group = 0; group < 16; group = group + 1) begin
            scan_any[group] = |free_map[group * 16 +: 16];
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
                if (free_map[group * 16 + bit_index]) begin
                    scan_first[group * 4 +: 4] = bit_index[3:0];
                end
            end
        end
    end

    wire [255:0] free_set_reader = decode(fd_valid, fd_idx);
    wire [255:0] free_set_own = decode(own_free, own_free_idx);
    wire [255:0] free_clear = decode(push_found, found_idx);

    always @(posedge clk) begin
        if (rst) begin
            free_map <= {256{1'b1}};
            da_free_count <= 9'd256;
            take_late <= 1'b0;
            free_late <= 2'd0;
            offer_valid <= 1'b0;
            spare_valid <= 1'b0;
            search_busy <= 1'b0;
            search_hold <= 1'b0;
        end else begin
            free_map <= (free_map & ~free_clear) | free_set_reader | free_set_own;
            take_late <= take;
            free_late <= {1'b0, fd_valid} + {1'b0, own_free};
            da_free_count <= da_free_count + {7'd0, free_late} - {8'd0, take_late};
            search_busy <= launch;
            if (fd_valid | own_free) begin
                search_hold <= 1'b0;
            end else if (search_busy & ~found) begin
                search_hold <= 1'b1;
            end

            // offer queue
            if (take) begin
                offer_valid <= spare_valid | push_found;
                offer_idx <= spare_valid ? spare_idx : found_idx;
                spare_valid <= spare_valid & push_found;
                spare_idx <= found_idx;
            end else if (push_found) begin
                if (offer_valid) begin
                    spare_valid <= 1'b1;
                    spare_idx <= found_idx;
                end else begin
                    offer_valid <= 1'b1;
                    offer_idx <= found_idx;
                end
            end
        end
    end

    // the map's scan, on a clock gate open in the cycle that launches a search
    kells_icg u_cg_search (
        .clk     (clk),
        .en      (launch),
        .test_en (scan_en),
        .gclk    (search_clk)
    );

    always @(posedge search_clk) begin
        group_any <= scan_any;
        group_first <= scan_first;
    end

    assign da_avail = offer_valid & ~rst;
    assign da_idx = offer_idx;

    assign busy = (command_count != 4'd0) | (state != ST_IDLE) | or_valid | wc_valid | wc_open | ec_valid | peek_wait
                  | park_valid | hold_any
                  | pr_rvalid | search_busy | (launch & (da_free_count != 9'd0))
                  | take_late | (free_late != 2'd0);

    // assertions
    reg [8:0] walk_steps;

    always @(posedge clk) begin
        if (start) begin
            walk_steps <= 9'd0;
        end else if (emit) begin
            walk_steps <= walk_steps + 9'd1;
        end

        if (!rst) begin
            assert (!(oc_valid & (command_count == 4'd8)))
                else $error("command queue overflow");
            assert (!(hold_copy & (hold_count == 3'd4) & ~hold_pop))
                else $error("walk completion hold overflow");
            assert (!(wc_direct & hold_pop))
                else $error("walk completion and held completion in one cycle");
            // only the fragment in write is waited for, and only one command waits for it
            assert (!((state == ST_WAIT) & ~cur_past_now & ~cur_resumed & park_valid & ~park_past
                      & (~queue_empty | oc_valid)))
                else $error("second eviction or drop waits for the writer while one is parked");
            assert (!(write_push & write_slot[1]))
                else $error("walk write queue overflow");
            // the run record's drop: every overlapped piece is emitted changed
            assert (!(eval & emit_piece & piece_reaches & ~piece_after & ~piece_empty & ~tp_valid & ~no_split))
                else $error("overlapped piece emitted unchanged");
            assert (!(oc_valid & ((|oc_entry[97:91]) | (|oc_entry[87:24]) | (|oc_entry[15:0]))))
                else $error("command entry carries key or timestamp bits");
            assert (!(oc_valid & oc_len[15]))
                else $error("command length above 32,767 bytes");
            assert (!(da_take & ~offer_valid))
                else $error("descriptor taken with none offered");
            assert (!(fd_valid & free_map[fd_idx]))
                else $error("reader freed descriptor %0d, which is free", fd_idx);
            assert (!(own_free & free_map[own_free_idx]))
                else $error("ordering engine freed descriptor %0d, which is free", own_free_idx);
            assert (!(fd_valid & own_free & (fd_idx == own_free_idx)))
                else $error("descriptor %0d freed twice in one cycle", fd_idx);
            assert (!(pr_gnt & seq_gnt))
                else $error("two requesters granted one pool port slot");
            // a completed walk's list is read only after its pool writes
            assert (!(pr_gnt & (state == ST_WALK)
                      & (((write_count != 2'd0) & (write_idx[0] == pr_idx))
                         | ((write_count == 2'd2) & (write_idx[1] == pr_idx))
                         | (walking & prev_valid & prev_dirty & (prev_idx == pr_idx)))))
                else $error("reader read descriptor %0d before the walk wrote it", pr_idx);
            // a stop ahead leaves the list's tail as the last element
            assert (!(stop_ahead & (piece_idx != cur_tail)))
                else $error("walk of set %0d stopped ahead of a piece that is not the list's tail", cur_set);
            // an early completion never meets a completion owed to a waiting result
            assert (!(early_complete & or_valid))
                else $error("early walk completion while a result waits");
            assert (!(walking & (fetch_wait | have_piece | exhausted) & (frag_end != frag_start + {1'b0, cur_len})))
                else $error("walk used the fragment end before it was ready");
            assert (!((state == ST_WALK) & ~cur_fields[EF_VALID]))
                else $error("walk on an invalid entry in set %0d", cur_set);
            assert (!((state == ST_WALK) & (walk_steps > 9'd300)))
                else $error("walk of set %0d does not reach its tail", cur_set);
            assert (!(oc_valid & seq_command & wr_done_any & (incoming_distance > 8'd64) & (incoming_distance < 8'd192)))
                else $error("eviction or drop arrives with seq %0d and the writer at seq %0d", oc_seq, wr_done_seq);
        end
    end

endmodule
