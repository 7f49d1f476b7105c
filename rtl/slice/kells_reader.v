// Reader and stripper.
// Completed datagrams and bypass frames are taken in order from an 8-entry
// queue. A walker reads the descriptor list in offset order and hands pieces
// to a fetch stage, which reads the chain words (never ahead of the writer).
// The words are packed into aligned datagram words, the tunnel header is
// parsed from the first 32 bytes and stripped, and the inner frame is sent in
// 16-byte beats against egress grants and credits. When the head piece is the
// offset-0 fragment whose first four words (or all, if fewer) the writer kept,
// those words enter the packer from the job's start, which waits until the
// output FIFO holds at most two entries, and the fetch starts at word 4. An
// in-order completion of two pieces whose head lies wholly in the copy reads
// no descriptor, and the last piece is fetched before its append has run.
// Descriptors are freed as they are read, but for the last two of an in-order
// completion, which wait until its append has run. Owned chains go to the
// writer's deferred list, which is released once the whole list is fetched,
// by the final record or, for a datagram with pieces that are not sent, after
// the first of those.
module kells_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // in-order completions
    input  wire         cc_valid,
    input  wire [7:0]   cc_head,
    input  wire [7:0]   cc_old_tail,
    input  wire [7:0]   cc_last,
    input  wire [63:0]  cc_last_word,
    input  wire [14:0]  cc_bytes,
    input  wire [1:0]   cc_port,
    input  wire [7:0]   cc_proto,
    input  wire         cc_discard,
    input  wire [7:0]   cc_prior_idx,

    // completions by a walk
    input  wire         wc_valid,
    input  wire [7:0]   wc_head,
    input  wire [7:0]   wc_tail,
    input  wire [14:0]  wc_bytes,
    input  wire [1:0]   wc_port,
    input  wire [7:0]   wc_proto,
    input  wire         wc_discard,
    input  wire         wc_pair,
    input  wire [7:0]   wc_last,
    input  wire [22:0]  wc_last_word,
    input  wire [7:0]   wc_head_blk,
    input  wire         wc_open,

    // bypass frames
    input  wire         bp_valid,
    input  wire [7:0]   bp_blk,
    input  wire [14:0]  bp_bytes,
    input  wire [1:0]   bp_port,
    input  wire [7:0]   bp_proto,

    output reg          rq_space,
    input  wire [7:0]   oc_done_idx,

    // descriptor reads and frees
    output wire         pr_req,
    output wire         pr_walk,
    output wire [7:0]   pr_idx,
    input  wire         pr_gnt,
    input  wire         pr_rvalid,
    input  wire [63:0]  pr_rdata,
    output reg          fd_valid,
    output reg  [7:0]   fd_idx,
    output wire         fc_valid,
    output wire [7:0]   fc_blk,
    output wire         fc_release,
    output wire         fc_direct,
    input  wire         fc_ready,

    // writer state
    input  wire         wr_busy,
    input  wire [7:0]   wr_blk,
    input  wire [10:0]  wr_words,
    input  wire         wr_word_new,
    output wire [7:0]   short_query_blk,
    input  wire         short_hit,

    // first words of the last offset-0 fragment, and the last-fragment hint
    input  wire         sn_valid,
    input  wire [7:0]   sn_desc,
    input  wire [7:0]   sn_blk,
    input  wire [3:0]   sn_halves,
    input  wire         sn_whole,
    input  wire [127:0] sn_word0,
    input  wire [127:0] sn_word1,
    input  wire [127:0] sn_word2,
    input  wire [127:0] sn_word3,
    output wire         sn_hold,
    input  wire         sp_valid,
    input  wire [7:0]   sp_desc,
    input  wire [7:0]   sp_blk,
    input  wire [14:0]  sp_len,
    input  wire [15:0]  sp_end,
    input  wire         sn_filling,
    input  wire         sn_short,
    input  wire         sn_fill_ok,
    input  wire         so_valid,
    input  wire [7:0]   so_desc,
    input  wire [7:0]   so_blk,
    input  wire [3:0]   so_halves,
    input  wire         so_whole,
    input  wire [127:0] so_word0,
    input  wire [127:0] so_word1,
    input  wire [127:0] so_word2,
    input  wire [127:0] so_word3,
    output wire         so_hold,
    input  wire         st_valid,
    input  wire [7:0]   st_desc,
    input  wire [7:0]   st_blk,
    input  wire [3:0]   st_halves,
    input  wire         st_whole,
    input  wire [127:0] st_word0,
    input  wire [127:0] st_word1,
    input  wire [127:0] st_word2,
    input  wire [127:0] st_word3,
    output wire         st_hold,
    input  wire         s3_valid,
    input  wire [7:0]   s3_desc,
    input  wire [7:0]   s3_blk,
    input  wire [14:0]  s3_len,
    input  wire [15:0]  s3_end,
    input  wire         lh_valid,
    input  wire [1:0]   lh_port,
    input  wire         wh_valid,
    input  wire [1:0]   wh_port,

    // buffer ports
    output wire         rd_req,
    output wire [1:0]   rd_bank,
    output wire [7:0]   rd_row,
    output wire         rd_early,
    input  wire         rd_gnt,
    input  wire [127:0] rd_data,
    output wire         nx_req,
    output wire [7:0]   nx_blk,
    input  wire [7:0]   nx_next,

    // egress; inputs registered at the slice pins, outputs registered there
    input  wire         grant_in,
    input  wire         credit_in,
    output reg          out_req,
    output reg  [1:0]   out_port,
    output wire         out_release,
    output wire         out_valid,
    output wire         out_sof,
    output wire         out_eof,
    output wire [127:0] out_data,
    output wire [15:0]  out_keep,

    output reg          ev_sent,
    output reg          ev_drop,
    output wire         busy
);

    localparam [1:0] KIND_CC = 2'd0;
    localparam [1:0] KIND_WC = 2'd1;
    localparam [1:0] KIND_BP = 2'd2;
    // a walk's pair: the head in the copy, then the last piece, from its word
    localparam [1:0] KIND_WP = 2'd3;

    localparam [1:0] TUNNEL_NONE = 2'd0;
    localparam [1:0] TUNNEL_GRE  = 2'd1;
    localparam [1:0] TUNNEL_UDP  = 2'd2;

    integer i;

    function [1:0] tunnel_of;
        input [7:0] proto;
        begin
            if (proto == 8'd47) begin
                tunnel_of = TUNNEL_GRE;
            end else if (proto == 8'd17) begin
                tunnel_of = TUNNEL_UDP;
            end else begin
                tunnel_of = TUNNEL_NONE;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // completion queue; an empty queue shows the arriving entry at its head

    wire [1:0]  queue_kind    [0:7];
    wire [7:0]  queue_head    [0:7];
    reg  [7:0]  queue_tail    [0:7];
    wire [7:0]  queue_last    [0:7];
    wire [22:0] queue_word    [0:7];
    wire [14:0] queue_bytes   [0:7];
    wire [1:0]  queue_port    [0:7];
    wire [1:0]  queue_tunnel  [0:7];
    wire        queue_discard [0:7];
    wire [7:0]  queue_prior   [0:7];
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [3:0]  queue_count;
    // The read index again, one-hot, in three copies that select the head's
    // fields: the kind, head and discard bit that decide a start; the tail,
    // last descriptor and tunnel; the last piece and the length. Each copy
    // drives few loads, so the start decision and the piece that it pushes
    // need no decoder or buffer tree behind queue_read.
    reg  [7:0]  read_sel_start;
    reg  [7:0]  read_sel_list;
    reg  [7:0]  read_sel_piece;

    wire [2:0]  slot_wc = queue_write + {2'd0, cc_valid};
    wire [2:0]  slot_bp = slot_wc + {2'd0, wc_valid};
    wire [1:0]  queue_adds = {1'b0, cc_valid} + {1'b0, wc_valid} + {1'b0, bp_valid};
    wire        queue_pop;
    wire [3:0]  queue_count_next = queue_count + {2'd0, queue_adds} - {3'd0, queue_pop};
    wire        queue_empty = queue_count == 4'd0;

    always @(posedge clk) begin
        if (cc_valid) begin
            queue_tail[queue_write] <= cc_old_tail;
        end
        if (wc_valid) begin
            queue_tail[slot_wc] <= wc_tail;
        end
    end

    // The fields that every kind writes and those of completions alone (the
    // last piece; the prior index of an in-order one), each on a clock gate per
    // entry, open in the cycle that writes them. An entry written by two kinds
    // in one cycle takes the later one's fields.
    wire [29:0] cc_fields = {KIND_CC, cc_head, cc_bytes, cc_port, tunnel_of(cc_proto), cc_discard};
    wire [1:0]  wc_kind   = wc_pair ? KIND_WP : KIND_WC;
    wire [29:0] wc_fields = {wc_kind, wc_head, wc_bytes, wc_port, tunnel_of(wc_proto), wc_discard};
    wire [29:0] bp_fields = {KIND_BP, bp_blk, bp_bytes, bp_port, tunnel_of(bp_proto), 1'b0};
    wire [7:0]  queue_clk;
    wire [7:0]  queue_cc_clk;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_queue
            wire        cc_hit = cc_valid & (queue_write == e);
            wire        wc_hit = wc_valid & (slot_wc == e);
            wire        bp_hit = bp_valid & (slot_bp == e);
            reg  [29:0] fields;
            reg  [38:0] cc_only;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (cc_hit | wc_hit | bp_hit),
                .test_en (scan_en),
                .gclk    (queue_clk[e])
            );

            kells_icg u_cg_bank_cc (
                .clk     (clk),
                .en      (cc_hit | wc_hit),
                .test_en (scan_en),
                .gclk    (queue_cc_clk[e])
            );

            always @(posedge queue_clk[e]) begin
                fields <= bp_hit ? bp_fields : (wc_hit ? wc_fields : cc_fields);
            end

            always @(posedge queue_cc_clk[e]) begin
                cc_only <= cc_hit ? {cc_last, cc_last_word[35:13], cc_prior_idx} : {wc_last, wc_last_word, wc_head_blk};
            end

            assign queue_kind[e]    = fields[29:28];
            assign queue_head[e]    = fields[27:20];
            assign queue_bytes[e]   = fields[19:5];
            assign queue_port[e]    = fields[4:3];
            assign queue_tunnel[e]  = fields[2:1];
            assign queue_discard[e] = fields[0];
            assign queue_last[e]    = cc_only[38:31];
            assign queue_word[e]    = cc_only[30:8];
            assign queue_prior[e]   = cc_only[7:0];
        end
    endgenerate

    // An in-order completion waits for two indices: cc_prior_idx (every command
    // before its append) and cc_prior_idx + 1 (the append itself). oc_done_idx
    // counts every command and may pass an entry by 128 or more while the entry
    // waits behind a frame that egress holds, so a modulo-256 window can't judge
    // it then. The window is read only as the entry is written, when the index
    // is at most a queue of commands ahead; after that a flag per index is set
    // when oc_done_idx meets it (it steps by one) and stays set.
    wire [7:0]  done_before = oc_done_idx - 8'd1;
    wire [7:0]  cc_prior_distance  = oc_done_idx - cc_prior_idx;
    wire [7:0]  cc_append_distance = done_before - cc_prior_idx;
    reg  [7:0]  queue_prior_flag;
    reg  [7:0]  queue_append_flag;
    reg  [7:0]  queue_prior_now;
    reg  [7:0]  queue_append_now;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            queue_prior_now[i]  = queue_prior_flag[i] | (oc_done_idx == queue_prior[i]);
            queue_append_now[i] = queue_append_flag[i] | (done_before == queue_prior[i]);
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (rst) begin
                queue_prior_flag[i]  <= 1'b0;
                queue_append_flag[i] <= 1'b0;
            end else if (cc_valid & (queue_write == i)) begin
                queue_prior_flag[i]  <= ~cc_prior_distance[7];
                queue_append_flag[i] <= ~cc_append_distance[7];
            end else begin
                queue_prior_flag[i]  <= queue_prior_now[i];
                queue_append_flag[i] <= queue_append_now[i];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            read_sel_start <= 8'd1;
            read_sel_list  <= 8'd1;
            read_sel_piece <= 8'd1;
            queue_count <= 4'd0;
            rq_space    <= 1'b1;
        end else begin
            queue_write <= queue_write + {1'b0, queue_adds};
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
                read_sel_start <= {read_sel_start[6:0], read_sel_start[7]};
                read_sel_list  <= {read_sel_list[6:0], read_sel_list[7]};
                read_sel_piece <= {read_sel_piece[6:0], read_sel_piece[7]};
            end
            queue_count <= queue_count_next;
            rq_space    <= queue_count_next <= 4'd5;
        end
    end

    reg  [1:0]  next_kind;
    reg  [7:0]  next_head;
    reg  [7:0]  next_tail;
    reg  [7:0]  next_last;
    reg  [22:0] next_word;
    reg  [14:0] next_bytes;
    reg  [1:0]  next_port;
    reg  [1:0]  next_tunnel;
    reg         next_discard;
    reg  [7:0]  next_prior;
    reg         next_prior_done;
    reg         next_append_done;

    always @(*) begin
        next_kind    = 2'd0;
        next_head    = 8'd0;
        next_discard = 1'b0;
        next_tail    = 8'd0;
        next_last    = 8'd0;
        next_tunnel  = 2'd0;
        next_word    = 23'd0;
        next_bytes   = 15'd0;
        for (i = 0; i < 8; i = i + 1) begin
            next_kind    = next_kind    | ({2{read_sel_start[i]}} & queue_kind[i]);
            next_head    = next_head    | ({8{read_sel_start[i]}} & queue_head[i]);
            next_discard = next_discard | (read_sel_start[i] & queue_discard[i]);
            next_tail    = next_tail    | ({8{read_sel_list[i]}} & queue_tail[i]);
            next_last    = next_last    | ({8{read_sel_list[i]}} & queue_last[i]);
            next_tunnel  = next_tunnel  | ({2{read_sel_list[i]}} & queue_tunnel[i]);
            next_word    = next_word    | ({23{read_sel_piece[i]}} & queue_word[i]);
            next_bytes   = next_bytes   | ({15{read_sel_piece[i]}} & queue_bytes[i]);
        end
        next_port    = queue_port[queue_read];
        next_prior   = queue_prior[queue_read];
        next_prior_done  = queue_prior_now[queue_read];
        next_append_done = queue_append_now[queue_read];
        if (queue_empty) begin
            if (cc_valid) begin
                next_kind    = KIND_CC;
                next_head    = cc_head;
                next_tail    = cc_old_tail;
                next_last    = cc_last;
                next_word    = cc_last_word[35:13];
                next_bytes   = cc_bytes;
                next_port    = cc_port;
                next_tunnel  = tunnel_of(cc_proto);
                next_discard = cc_discard;
                next_prior   = cc_prior_idx;
                next_prior_done  = ~cc_prior_distance[7];
                next_append_done = ~cc_append_distance[7];
            end else if (wc_valid) begin
                next_kind    = wc_kind;
                next_head    = wc_head;
                next_tail    = wc_tail;
                next_last    = wc_last;
                next_word    = wc_last_word;
                next_prior   = wc_head_blk;
                next_bytes   = wc_bytes;
                next_port    = wc_port;
                next_tunnel  = tunnel_of(wc_proto);
                next_discard = wc_discard;
            end else begin
                next_kind    = KIND_BP;
                next_head    = bp_blk;
                next_bytes   = bp_bytes;
                next_port    = bp_port;
                next_tunnel  = tunnel_of(bp_proto);
                next_discard = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // walker: descriptor list to pieces

    localparam [2:0] W_IDLE  = 3'd0;
    localparam [2:0] W_READ  = 3'd1;
    localparam [2:0] W_WAIT  = 3'd2;
    localparam [2:0] W_LAST  = 3'd3;
    localparam [2:0] W_FINAL = 3'd4;
    localparam [2:0] W_TAIL  = 3'd5;
    localparam [2:0] W_HEAD  = 3'd6;
    localparam [2:0] W_REC3  = 3'd7;

    reg  [2:0]  walk_state;
    reg  [1:0]  job_kind;
    reg  [7:0]  job_cur;
    reg  [7:0]  job_tail;
    reg  [7:0]  job_last;
    // the last piece: block and length; a fragment's own descriptor has skip 0 and owns its chain
    reg  [22:0] job_word;
    reg  [14:0] job_bytes;
    reg  [1:0]  job_tunnel;
    reg         job_discard;
    reg  [7:0]  job_prior;
    reg         job_tail_free;
    reg         free_tail_next;
    reg         job_after_end;
    reg         job_fast;
    reg         job_early;
    reg         job_rec;
    reg  [7:0]  job_rec_desc;
    // the recorded third piece, pushed in the cycle after the start
    reg         job_rec3;
    reg  [7:0]  job_rec3_desc;
    reg  [7:0]  job_rec3_blk;
    reg  [14:0] job_rec3_len;
    // the old tail read in the start cycle, held while the third piece goes first
    reg         job_held;
    reg         held_ok;
    reg         held_own;
    reg  [7:0]  held_blk;
    reg  [10:0] held_skip;
    reg  [11:0] held_halves;
    reg  [12:0] job_expect;
    reg         job_expect_ok;
    reg         free_owed;
    reg         walk_drop;

    // piece FIFO, two entries; an empty FIFO shows the arriving piece at its head
    wire        piece_final   [0:1];
    wire        piece_send    [0:1];
    wire        piece_own     [0:1];
    wire        piece_fast    [0:1];
    wire [7:0]  piece_blk     [0:1];
    wire [10:0] piece_skip    [0:1];
    wire [11:0] piece_halves  [0:1];
    wire        piece_rest    [0:1];
    wire        piece_direct  [0:1];
    wire [14:0] piece_bytes   [0:1];
    wire [1:0]  piece_tunnel  [0:1];
    wire [1:0]  piece_clk;
    reg         piece_write;
    reg         piece_read;
    reg  [1:0]  piece_count;
    wire        piece_pop;

    // frame records for egress, four entries
    reg  [1:0]  frame_port [0:3];
    reg  [1:0]  frame_write;
    reg  [1:0]  frame_read;
    reg  [2:0]  frame_count;
    wire        frame_pop;

    // fast start: the head piece's first words are the writer's copy
    reg  [3:0]  inject_rest;
    // the copy is still being written: a word enters once the writer has written it
    reg         inject_fill;
    // the copy holds the first 8 bytes of datagram word 3
    reg         inject_w3;
    reg  [1:0]  inject_index;
    reg  [14:0] inject_bytes;
    reg  [1:0]  inject_tunnel;
    wire        path_idle;
    // a job that would start fast waits for room in the output FIFO
    wire        fast_wait;
    wire        out_room;

    wire        piece_room   = piece_count != 2'd2;
    wire        job_ready    = ~queue_empty | cc_valid | wc_valid | bp_valid;
    wire        frame_room   = frame_count != 3'd4;
    wire        walk_free    = ((walk_state == W_IDLE) | ((walk_state == W_FINAL) & piece_room)) & ~free_owed;
    // A walk pair or a walk's completion whose head is the fragment that the
    // copy is still taking starts on the copy when the walker and the data
    // path are idle: each copied word enters the packer once the writer has
    // written it, and a head longer than 64 bytes is fetched from its fifth
    // word on, behind the writer. Otherwise it waits until they are idle or
    // the copy is done.
    wire        hit_fill     = ((next_kind == KIND_WP) | (next_kind == KIND_WC)) & ~next_discard & sn_filling
                               & (sn_desc == next_head);
    wire        copy_wait    = hit_fill & ~(path_idle & (walk_state == W_IDLE));
    wire        job_start    = walk_free & job_ready & (frame_room | next_discard) & ~copy_wait & ~fast_wait;
    assign queue_pop = job_start;

    // the job's indices, judged as in the queue: flags loaded with the job, then
    // set when oc_done_idx meets the index
    reg         job_prior_flag;
    reg         job_append_flag;
    wire        job_prior_now  = job_prior_flag | (oc_done_idx == job_prior);
    // the append itself has run: its index is one past cc_prior_idx
    wire        job_append_now = job_append_flag | (done_before == job_prior);
    wire        prior_reached  = job_prior_now | (job_kind != KIND_CC);
    // a walk's list is read, and a walk pair's descriptors freed, once the
    // walk's pool writes are done
    wire        job_walk       = (job_kind == KIND_WC) | (job_kind == KIND_WP);
    wire        walk_written   = ~wc_open | ~job_walk;
    wire        append_reached = (job_kind == KIND_CC) ? job_append_now : walk_written;

    always @(posedge clk) begin
        if (rst) begin
            job_prior_flag  <= 1'b0;
            job_append_flag <= 1'b0;
        end else if (job_start) begin
            job_prior_flag  <= next_prior_done;
            job_append_flag <= next_append_done;
        end else begin
            job_prior_flag  <= job_prior_now;
            job_append_flag <= job_append_now;
        end
    end

    wire        start_needs    = (next_kind == KIND_WC) | (next_kind == KIND_WP)
                                 | ((next_kind == KIND_CC) & (next_head != next_last));
    // The head may lie in the last copy, the older one or the third; the newer
    // copy wins, and the second- and third-piece records belong to the last copy
    // alone.
    wire        hit_new        = sn_valid & (sn_desc == next_head);
    wire        hit_old        = so_valid & (so_desc == next_head) & ~hit_new;
    wire        hit_third      = st_valid & (st_desc == next_head) & ~hit_new & ~hit_old;
    wire [3:0]  copy_halves    = hit_third ? st_halves : (hit_old ? so_halves : sn_halves);
    wire        copy_whole     = hit_third ? st_whole : (hit_old ? so_whole : sn_whole);
    wire [7:0]  copy_blk       = hit_third ? st_blk : (hit_old ? so_blk : sn_blk);
    wire [127:0] copy_word0    = hit_third ? st_word0 : (hit_old ? so_word0 : sn_word0);
    wire        rec_valid      = sp_valid & hit_new;
    wire        start_fast     = job_start & ~next_discard & start_needs & (hit_new | hit_old | hit_third | hit_fill)
                                 & path_idle & (walk_state == W_IDLE);
    // The copied words enter the packer one a cycle from the start cycle on,
    // whatever the output FIFO holds: up to three beats. A job that would
    // start fast waits until the FIFO holds at most two entries (out_room),
    // the fill at which the fetch asks for a word.
    assign fast_wait = ~next_discard & start_needs & (hit_new | hit_old | hit_third | hit_fill)
                       & path_idle & (walk_state == W_IDLE) & ~out_room;
    wire        start_pair;
    wire        start_last  = (next_kind == KIND_BP) | ~start_needs | start_pair;

    // An idle walker acts in the job's start cycle. A job of one piece pushes it
    // at once, and so does a pair (in-order or walk) whose head lies wholly in
    // the copy: its last piece. A fast in-order completion of three or more
    // pieces whose head lies wholly in the copy pushes the second piece at once
    // when the writer's record of it is live (start_rec). When the record names
    // the old tail, the last piece follows in the next cycle. When the third
    // piece is recorded too, it follows in the next cycle (W_REC3), and the last
    // piece after it when it is the old tail. A walk pair reads
    // no descriptor: its head piece follows in the next cycle (W_HEAD). Any other
    // job reads its first descriptor, when it comes straight from a completion
    // input (never from the queue, whose head does not reach the pool's address),
    // an in-order one once its prior commands have run, a walk once its pool
    // writes are done (wc_open low): the old tail first for such an in-order
    // completion, which is the next piece when it starts where the head or the
    // recorded piece ends; the head otherwise.
    wire        start_idle  = job_start & (walk_state == W_IDLE) & piece_room;
    wire        start_push  = start_idle & start_last;
    wire        start_three = start_fast & (next_kind == KIND_CC) & (next_head != next_tail) & copy_whole;
    wire        start_rec   = start_idle & start_three & rec_valid;
    wire        rec_tail    = sp_desc == next_tail;
    // The third-piece record, when live, gives the third piece in the next cycle.
    // When it names the old tail, the last piece follows it and no descriptor is
    // read: the start cycle needs no prior command to have run. Otherwise the old
    // tail read now follows the third piece; with no read in the start cycle (prior
    // commands still running, or the port not granted) the walk from the head
    // follows it.
    wire        rec3_live   = rec_valid & s3_valid & ~rec_tail;
    wire        rec3_tail   = s3_desc == next_tail;
    wire        rec3_use    = rec3_live & ~rec3_tail;
    wire        start_rec3  = start_rec & rec3_live;
    wire        start_read  = start_idle & ~start_last & ~(start_rec & (rec_tail | (rec3_live & rec3_tail)))
                              & queue_empty
                              & ((next_kind == KIND_CC) ? next_prior_done : ((next_kind == KIND_WC) & ~wc_open));
    wire        start_early = start_three;

    // A walk reads the next descriptor in the cycle that the one before it
    // returns, from its link, when the FIFO is empty, so that the next push has
    // room; a job that pushed its old tail early reads one a cycle in two.
    wire        walk_next = (walk_state == W_WAIT) & pr_rvalid & ~job_early & (job_cur != job_tail)
                            & prior_reached & walk_written & (piece_count == 2'd0);
    // A walk's read (pr_walk) waits while an append of the ordering engine
    // with a command queued behind it needs the port; the job's first read
    // (start_read) does not.
    assign pr_walk = ((walk_state == W_READ) & prior_reached & walk_written & piece_room) | walk_next;
    assign pr_req = pr_walk | start_read;
    assign pr_idx = start_read ? (start_early ? next_tail : next_head) : (walk_next ? pr_rdata[54:47] : job_cur);

    // descriptor fields
    wire [14:0] desc_len  = pr_rdata[27:13];
    wire [7:0]  desc_blk  = pr_rdata[35:28];
    wire [10:0] desc_skip = pr_rdata[46:36];
    wire [7:0]  desc_link = pr_rdata[54:47];
    wire        desc_mf   = pr_rdata[55];
    wire        desc_own  = pr_rdata[56];

    wire [14:0] last_len  = job_word[14:0];
    wire [7:0]  last_blk  = job_word[22:15];
    wire [10:0] last_skip = 11'd0;
    wire        last_own  = 1'b1;
    // A walk pair's head is the new fragment: its first block comes with the
    // completion (in the prior index's place), and it ends where the last
    // piece starts.
    wire [14:0] pair_head_len = job_bytes - last_len;
    wire [7:0]  pair_head_blk = job_prior;
    wire        unused_fields = &{pr_rdata[63:57], pr_rdata[12:0], cc_last_word[63:36],
                                  cc_last_word[12:0], cc_prior_distance[6:0],
                                  cc_append_distance[6:0]};

    // The last piece is fetched as soon as there is room. The last descriptors
    // of an in-order completion are freed once its append has run, and the next
    // job waits for that.
    // The old tail read early is the next piece when it starts where the head (or
    // the recorded second piece) ends, holds data and has MF set; pieces between
    // them then have length 0. Otherwise it enters as a piece with nothing to send
    // or free, and the walk starts from the head. A walk of a job that pushed the
    // recorded piece pushes it again with nothing to send or free.
    wire        desc_offset_ok = job_expect_ok & (pr_rdata[12:0] == job_expect);
    wire        tail_ok    = desc_offset_ok & (desc_len != 15'd0) & desc_mf;
    wire        rec_again  = (job_rec & (job_cur == job_rec_desc)) | (job_rec3 & (job_cur == job_rec3_desc));

    wire        push_start = start_push | start_rec;
    wire        push_desc  = (walk_state == W_WAIT) & pr_rvalid;
    wire        push_tail  = (walk_state == W_TAIL) & (~job_held | piece_room);
    wire        push_rec3  = walk_state == W_REC3;
    // the old tail's fields: as read, or held in the cycle after the start
    wire        tail_now_ok  = job_held ? held_ok : tail_ok;
    wire        tail_own     = job_held ? held_own : desc_own;
    wire [7:0]  tail_blk     = job_held ? held_blk : desc_blk;
    wire [10:0] tail_skip    = job_held ? held_skip : desc_skip;
    wire        push_head  = (walk_state == W_HEAD) & piece_room;
    wire        push_last  = (walk_state == W_LAST) & piece_room;
    wire        push_final = (walk_state == W_FINAL) & piece_room & ~job_discard;
    wire        piece_push = push_desc | push_tail | push_head | push_last | push_start | push_final | push_rec3;

    // the last piece pushed in the start cycle takes the job's fields from the queue head
    wire [22:0] start_word  = (next_kind == KIND_BP) ? {next_head, next_bytes} : next_word;
    wire [14:0] start_len   = start_word[14:0];
    // a piece not read from the pool: the recorded second piece or the last piece
    // in the start cycle, a walk pair's head, or the last piece
    wire [14:0] piece_len   = push_start ? (start_rec ? sp_len : start_len)
                                         : (push_head ? pair_head_len : (push_rec3 ? job_rec3_len : last_len));
    wire [14:0] entry_bytes = push_start ? next_bytes : job_bytes;
    wire [1:0]  entry_tunnel = push_start ? next_tunnel : job_tunnel;

    wire        push_send  = push_start ? ~next_discard : (~job_discard & ~job_after_end);
    wire        push_own   = push_desc ? (desc_own & ~rec_again) : (push_tail ? (tail_own & tail_now_ok) : last_own);
    // a head piece, read from the pool or a walk pair's, starts after the copy when the job is fast
    wire        push_fast  = (push_desc | push_head) & job_fast;
    wire [7:0]  start_blk  = start_rec ? sp_blk : start_word[22:15];
    wire [7:0]  push_blk   = push_desc ? desc_blk
                           : (push_tail ? tail_blk
                                        : (push_start ? start_blk
                                                      : (push_head ? pair_head_blk
                                                                   : (push_rec3 ? job_rec3_blk : last_blk))));
    wire [10:0] push_skip  = push_desc ? desc_skip : (push_tail ? tail_skip : last_skip);
    // a piece's length in 8-byte halves, counted before the FIFO and its bypass
    wire [11:0] desc_halves = desc_len[14:3] + {11'd0, desc_len[2:0] != 3'd0};
    wire [11:0] last_halves = piece_len[14:3] + {11'd0, piece_len[2:0] != 3'd0};
    wire [11:0] push_halves = push_desc ? desc_halves
                                        : (push_tail ? (job_held ? held_halves : desc_halves) : last_halves);
    // halves are left to fetch: any for a plain piece, beyond the copy's 64 bytes for a fast one
    wire        desc_beyond = (|desc_len[14:7]) | (desc_len[6] & (|desc_len[5:0]));
    wire        head_beyond = (|pair_head_len[14:7]) | (pair_head_len[6] & (|pair_head_len[5:0]));
    wire        push_rest   = push_desc ? (~rec_again & (job_fast ? desc_beyond : (desc_len != 15'd0)))
                              : (push_tail ? tail_now_ok
                                           : ((push_head & job_fast) ? head_beyond : (piece_len != 15'd0)));
    // A bypass frame is one owned piece that no other piece reads: its chain goes straight
    // to the free list, and its final record releases nothing. Its piece is pushed in the
    // start cycle, before job_kind is loaded.
    wire        push_direct = push_start ? (next_kind == KIND_BP) : (job_kind == KIND_BP);

    // one clock gate per entry, open in the cycle that writes it
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_piece
            reg [53:0] entry;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (piece_push & (piece_write == e)),
                .test_en (scan_en),
                .gclk    (piece_clk[e])
            );

            always @(posedge piece_clk[e]) begin
                entry <= {push_direct, push_rest, push_final, push_send, push_own, push_fast, push_blk, push_skip,
                          push_halves, entry_bytes, entry_tunnel};
            end

            assign piece_direct[e] = entry[53];
            assign piece_rest[e]   = entry[52];
            assign piece_final[e]  = entry[51];
            assign piece_send[e]   = entry[50];
            assign piece_own[e]    = entry[49];
            assign piece_fast[e]   = entry[48];
            assign piece_blk[e]    = entry[47:40];
            assign piece_skip[e]   = entry[39:29];
            assign piece_halves[e] = entry[28:17];
            assign piece_bytes[e]  = entry[16:2];
            assign piece_tunnel[e] = entry[1:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            walk_state    <= W_IDLE;
            piece_write   <= 1'b0;
            piece_read    <= 1'b0;
            piece_count   <= 2'd0;
            frame_write   <= 2'd0;
            frame_read    <= 2'd0;
            frame_count   <= 3'd0;
            fd_valid      <= 1'b0;
            fd_idx        <= 8'd0;
            free_tail_next <= 1'b0;
            walk_drop     <= 1'b0;
            job_after_end <= 1'b0;
            job_fast      <= 1'b0;
            job_early     <= 1'b0;
            job_rec       <= 1'b0;
            job_rec3      <= 1'b0;
            job_held      <= 1'b0;
            free_owed     <= 1'b0;
        end else begin
            fd_valid       <= 1'b0;
            walk_drop      <= 1'b0;
            free_tail_next <= 1'b0;
            if (free_tail_next) begin
                fd_valid <= 1'b1;
                fd_idx   <= job_tail;
            end

            if (piece_push) begin
                piece_write <= ~piece_write;
            end
            if (piece_pop) begin
                piece_read <= ~piece_read;
            end
            piece_count <= piece_count + {1'b0, piece_push} - {1'b0, piece_pop};

            if (job_start & ~next_discard) begin
                frame_port[frame_write] <= next_port;
                frame_write <= frame_write + 2'd1;
            end
            if (frame_pop) begin
                frame_read <= frame_read + 2'd1;
            end
            frame_count <= frame_count + {2'd0, job_start & ~next_discard} - {2'd0, frame_pop};

            case (walk_state)
                W_READ: begin
                    if (pr_req & pr_gnt) begin
                        walk_state <= W_WAIT;
                    end
                end

                W_WAIT: begin
                    if (pr_rvalid) begin
                        // an in-order completion's old tail is freed after its append
                        fd_valid <= ~((job_kind == KIND_CC) & (job_cur == job_tail));
                        fd_idx   <= job_cur;
                        job_fast <= 1'b0;
                        if (~desc_mf) begin
                            job_after_end <= 1'b1;
                        end
                        if (job_early & (desc_link == job_tail)) begin
                            // the old tail and the last piece are in; the tail is not read again
                            free_owed  <= 1'b1;
                            walk_state <= W_FINAL;
                        end else if (job_cur == job_tail) begin
                            walk_state <= (job_kind == KIND_CC) ? W_LAST : W_FINAL;
                        end else begin
                            job_cur    <= desc_link;
                            walk_state <= (walk_next & pr_gnt) ? W_WAIT : W_READ;
                        end
                    end
                end

                // the old tail read in the start cycle: the last piece follows it at
                // once, then the walk from the head frees the descriptors before it
                W_TAIL: begin
                    if (push_tail) begin
                        job_held   <= 1'b0;
                        job_early  <= tail_now_ok;
                        walk_state <= tail_now_ok ? W_LAST : W_READ;
                    end
                end

                // the recorded third piece goes in. When it is the old tail, the last
                // piece follows it. Otherwise the old tail read in the start cycle is
                // held and follows it, or, with no read then, the walk from the head.
                W_REC3: begin
                    if (job_early) begin
                        walk_state <= W_LAST;
                    end else if (pr_rvalid) begin
                        job_held   <= 1'b1;
                        walk_state <= W_TAIL;
                    end else begin
                        walk_state <= W_READ;
                    end
                end

                // a walk pair's head, from the completion's fields; the last piece follows
                W_HEAD: begin
                    if (push_head) begin
                        job_fast   <= 1'b0;
                        walk_state <= W_LAST;
                    end
                end

                W_LAST: begin
                    if (push_last) begin
                        free_owed  <= ((job_kind == KIND_CC) & ~job_early) | (job_kind == KIND_WP);
                        walk_state <= job_early ? W_READ : W_FINAL;
                    end
                end

                W_FINAL: begin
                    if (piece_room) begin
                        walk_drop  <= job_discard;
                        walk_state <= W_IDLE;
                    end
                end

                default: ;
            endcase

            if (free_owed & append_reached) begin
                free_owed      <= 1'b0;
                fd_valid       <= 1'b1;
                fd_idx         <= job_last;
                free_tail_next <= job_tail_free;
            end

            // job load, also in the cycle the previous job's final record goes out
            if (job_start) begin
                job_cur       <= next_head;
                job_after_end <= 1'b0;
                job_fast      <= start_fast;
                job_early     <= start_rec & (rec_tail | (rec3_live & rec3_tail));
                job_rec       <= start_rec;
                job_rec3      <= start_rec3;
                if (start_rec & rec_tail) begin
                    walk_state <= W_LAST;
                end else if (start_push) begin
                    free_owed  <= (next_kind == KIND_CC) | (next_kind == KIND_WP);
                    walk_state <= W_FINAL;
                end else if (start_rec3) begin
                    walk_state <= W_REC3;
                end else if (start_read & pr_gnt) begin
                    walk_state <= start_early ? W_TAIL : W_WAIT;
                end else if (start_last) begin
                    walk_state <= W_LAST;
                end else if (next_kind == KIND_WP) begin
                    walk_state <= W_HEAD;
                end else begin
                    walk_state <= W_READ;
                end
            end
        end
    end

    // The job's fields, on a clock gate open in the cycle that loads a job.
    // A bypass frame is one owned piece at the start of its chain.
    wire job_write = ~rst & job_start;
    wire job_clk;

    kells_icg u_cg_job (
        .clk     (clk),
        .en      (job_write),
        .test_en (scan_en),
        .gclk    (job_clk)
    );

    always @(posedge job_clk) begin
        // a walk pair's head is freed after its last piece, as an in-order
        // pair's old tail is
        job_kind      <= next_kind;
        job_tail      <= (next_kind == KIND_WP) ? next_head : next_tail;
        job_last      <= next_last;
        job_bytes     <= next_bytes;
        job_tunnel    <= next_tunnel;
        job_discard   <= next_discard;
        job_prior     <= next_prior;
        job_tail_free <= ((next_kind == KIND_CC) & start_needs) | (next_kind == KIND_WP);
        // the old tail's offset, in 8-byte units, when it is the next piece
        job_expect    <= rec3_use ? s3_end[15:3] : (rec_valid ? sp_end[15:3] : {9'd0, copy_halves});
        job_expect_ok <= rec3_use ? (s3_end[2:0] == 3'd0) : (~rec_valid | (sp_end[2:0] == 3'd0));
        job_rec_desc  <= sp_desc;
        job_rec3_desc <= s3_desc;
        job_rec3_blk  <= s3_blk;
        job_rec3_len  <= s3_len;
        job_word      <= (next_kind == KIND_BP) ? {next_head, next_bytes} : next_word;
    end

    // The old tail read in the start cycle, held in the cycle after it while the
    // recorded third piece goes first, on a clock gate open in that cycle.
    wire held_write = ~rst & (walk_state == W_REC3) & pr_rvalid;
    wire held_clk;

    kells_icg u_cg_held (
        .clk     (clk),
        .en      (held_write),
        .test_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held_ok     <= tail_ok;
        held_own    <= desc_own;
        held_blk    <= desc_blk;
        held_skip   <= desc_skip;
        held_halves <= desc_halves;
    end

    // ------------------------------------------------------------------
    // fetch: chain words of each piece

    localparam [1:0] F_IDLE  = 2'd0;
    localparam [1:0] F_SKIP  = 2'd1;
    localparam [1:0] F_WORDS = 2'd2;

    reg  [1:0]  fetch_state;
    reg  [7:0]  chain_first;
    reg  [7:0]  chain_block;
    reg  [10:0] chain_word;
    reg  [11:0] halves_left;
    reg         word_first;
    reg         skip_odd;
    reg         piece_owned;
    reg         piece_freed_direct;
    reg  [7:0]  blocks_to_skip;
    reg  [14:0] fetch_bytes;
    reg  [1:0]  fetch_tunnel;
    reg         fetch_cut;
    reg  [3:0]  out_count;

    // chains to free and datagram releases, four entries
    reg  [7:0]  free_blk [0:3];
    reg         free_rel [0:3];
    reg         free_dir [0:3];
    reg  [1:0]  free_write;
    reg  [1:0]  free_read;
    reg  [2:0]  free_count;
    reg         release_owed;

    wire        piece_empty = piece_count == 2'd0;
    wire        head_final  = piece_empty ? push_final : piece_final[piece_read];
    wire        head_send   = piece_empty ? push_send : piece_send[piece_read];
    wire        head_own    = piece_empty ? push_own : piece_own[piece_read];
    wire        head_direct = piece_empty ? push_direct : piece_direct[piece_read];
    wire        head_fast   = piece_empty ? push_fast : piece_fast[piece_read];
    wire [7:0]  head_blk    = piece_empty ? push_blk : piece_blk[piece_read];
    wire [10:0] head_skip   = piece_empty ? push_skip : piece_skip[piece_read];
    wire [11:0] head_halves = piece_empty ? push_halves : piece_halves[piece_read];
    wire        head_rest   = piece_empty ? push_rest : piece_rest[piece_read];
    wire [14:0] head_bytes  = piece_empty ? entry_bytes : piece_bytes[piece_read];
    wire [1:0]  head_tunnel = piece_empty ? entry_tunnel : piece_tunnel[piece_read];
    wire        piece_ready = ~piece_empty | piece_push;
    assign      out_room    = out_count <= 4'd2;
    wire        free_room   = free_count != 3'd4;

    // Two pieces, the head wholly in the copy: no descriptor is read. The head's
    // descriptor is the old tail, freed after the append, and its chain enters
    // the free FIFO in the first cycle after the start with no other entry and
    // room (pair_owed). The last piece is pushed in the start cycle. A walk pair
    // whose head lies wholly in the copy is taken the same way: its head is the
    // new fragment, freed after the walk's pool writes.
    assign start_pair = start_fast & (((next_kind == KIND_CC) & (next_head == next_tail)) | (next_kind == KIND_WP))
                        & copy_whole & (free_count < 3'd3);

    // halves of the head piece; a fast piece starts after the copied 64 bytes, one block
    wire [8:0]  fast_eights = head_halves[11:3] - 9'd1;
    wire [11:0] load_halves = head_fast ? {fast_eights, head_halves[2:0]} : head_halves;
    // no fetched word may meet a copied word at the packer, but for the copy's last half
    // A copy still being written holds the fetch until all its words are written
    // and whole, or until the writer produces its last word, a half: that half
    // enters in the next cycle with the fetched word, or the frame is cut there
    // when the fragment ends short.
    wire [3:0]  copy_words  = {1'b0, sn_halves[3:1]} + {3'd0, sn_halves[0]};
    wire        copy_last   = sn_halves[0] & wr_word_new & (wr_words + 11'd1 == {7'd0, copy_words});
    wire        copy_held   = (inject_rest != 4'd0) & inject_fill & sn_filling
                              & ~(sn_fill_ok & ((wr_words >= {7'd0, copy_words}) | copy_last));
    wire        inject_wait = (inject_rest >= 4'd4) | copy_held;

    // A word is read once it is written, or in the cycle that the writer's
    // realigner produces it (an early read, which takes the write stage's word).
    wire        writer_on_chain = wr_busy & (wr_blk == chain_first);
    wire        word_early      = writer_on_chain & (chain_word == wr_words) & wr_word_new;
    wire        word_written    = ~writer_on_chain | (chain_word < wr_words) | word_early;
    wire        in_words        = fetch_state == F_WORDS;
    wire        chain_short     = in_words & word_written & short_hit & free_room & ~inject_wait;
    wire        word_lo         = ~(word_first & skip_odd);
    wire        word_hi         = (word_first & skip_odd) | (halves_left >= 12'd2);
    wire [11:0] word_halves     = {11'd0, word_lo} + {11'd0, word_hi};
    wire        block_end       = chain_word[1:0] == 2'b11;

    assign rd_req  = in_words & word_written & ~short_hit & out_room & free_room & ~inject_wait;
    assign rd_bank = chain_word[1:0];
    assign rd_row  = chain_block;
    assign rd_early = word_early;
    wire   word_read = rd_req & rd_gnt;
    wire   piece_end  = (word_read & (halves_left <= word_halves)) | chain_short;

    // The chain port is asked for in a cycle that skips a block or may read at a block
    // end, since the writer's chain-free engine steps only when the port is not asked
    // for. A fetch that waits at a block's last word, for the writer, output room or
    // free room, leaves the port to the engine. The short map stays out of the request:
    // a cut at a block's last word asks for the port for that one cycle.
    assign nx_req = (fetch_state == F_SKIP)
                    | (in_words & block_end & word_written & out_room & free_room & ~inject_wait);
    assign nx_blk = chain_block;

    assign short_query_blk = chain_first;

    reg         pair_owed;
    reg  [7:0]  pair_blk;

    // piece loads: any piece when idle, a data piece also in the cycle the last one ends
    wire        cut_now     = fetch_cut | chain_short;
    wire        head_data   = ~head_final & head_send & ~cut_now & head_rest;
    wire        load_idle   = (fetch_state == F_IDLE) & piece_ready
                              & (head_final ? (out_room & free_room & ~pair_owed)
                                            : (head_data | ~head_own | free_room));
    wire        load_next   = piece_end & piece_ready & head_data;
    wire        fetch_load  = load_idle | load_next;
    assign piece_pop = fetch_load;

    // the final record releases the datagram's chains, after every piece has been read
    // The head chain of a pair waits from the start cycle for a cycle with no other
    // entry and room, and the final record waits for it (pair_owed).
    wire        fetch_free = (piece_end & piece_owned) | (load_idle & head_final & ~head_direct)
                             | (load_idle & ~head_final & ~head_data & head_own);
    wire        pair_push = pair_owed & ~fetch_free & free_room;
    wire        free_push = fetch_free | pair_push;
    wire [7:0]  free_push_blk = piece_end ? chain_first : (fetch_free ? head_blk : pair_blk);
    wire        free_push_rel = load_idle & head_final & ~head_direct;
    wire        free_push_dir = piece_end ? piece_freed_direct : (load_idle & ~head_final & head_direct);
    // A discarded datagram has no final record. The deferred chains are released in the first
    // cycle after a piece that is not sent with room and no other entry. Pieces that are not
    // sent come after every sent piece of their datagram, whose reads have all been issued,
    // so no chain is read after its release.
    wire        unsent_free = load_idle & ~head_final & ~head_data & head_own & ~head_send;
    wire        release_push = release_owed & ~free_push & free_room;
    wire [7:0]  free_head = free_blk[free_read];
    wire        free_head_rel = free_rel[free_read];
    wire        free_head_dir = free_dir[free_read];

    // a chain is freed only once the writer has finished it
    assign fc_valid   = (free_count != 3'd0) & (free_head_rel | ~(wr_busy & (wr_blk == free_head)));
    assign fc_blk     = free_head;
    assign fc_release = free_head_rel;
    assign fc_direct  = free_head_dir & ~free_head_rel;
    wire   free_pop = fc_valid & fc_ready;

    always @(posedge clk) begin
        if (free_push) begin
            free_blk[free_write] <= free_push_blk;
            free_rel[free_write] <= free_push_rel;
            free_dir[free_write] <= free_push_dir & ~pair_push;
        end
        if (release_push) begin
            free_rel[free_write] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start_pair) begin
            pair_blk <= copy_blk;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pair_owed  <= 1'b0;
            free_write <= 2'd0;
            free_read  <= 2'd0;
            free_count <= 3'd0;
            release_owed <= 1'b0;
        end else begin
            if (start_pair) begin
                pair_owed <= 1'b1;
            end else if (pair_push) begin
                pair_owed <= 1'b0;
            end
            if (free_push | release_push) begin
                free_write <= free_write + 2'd1;
            end
            if (free_pop) begin
                free_read <= free_read + 2'd1;
            end
            free_count <= free_count + {2'd0, free_push | release_push} - {2'd0, free_pop};
            if (unsent_free) begin
                release_owed <= 1'b1;
            end else if (release_push | free_push_rel) begin
                release_owed <= 1'b0;
            end
        end
    end

    // tokens toward the data path
    reg         token_word;
    reg         token_lo;
    reg         token_hi;
    reg         token_final;
    reg         token_cut;
    reg  [14:0] token_bytes;
    reg  [1:0]  token_tunnel;

    always @(posedge clk) begin
        if (rst) begin
            fetch_state <= F_IDLE;
            fetch_cut   <= 1'b0;
            token_word  <= 1'b0;
            token_final <= 1'b0;
            token_cut   <= 1'b0;
        end else begin
            token_word  <= word_read;
            token_lo    <= word_lo;
            token_hi    <= word_hi;
            token_final <= load_idle & head_final;
            token_cut   <= chain_short & ~fetch_cut;

            if (word_read | chain_short) begin
                token_bytes  <= fetch_bytes;
                token_tunnel <= fetch_tunnel;
            end
            if (chain_short) begin
                fetch_cut <= 1'b1;
            end

            if (in_words & word_read) begin
                chain_word  <= chain_word + 11'd1;
                word_first  <= 1'b0;
                halves_left <= halves_left - word_halves;
                if (block_end) begin
                    chain_block <= nx_next;
                end
            end

            if (fetch_state == F_SKIP) begin
                chain_block    <= nx_next;
                blocks_to_skip <= blocks_to_skip - 8'd1;
                if (blocks_to_skip == 8'd1) begin
                    fetch_state <= F_WORDS;
                end
            end

            if (piece_end) begin
                fetch_state <= F_IDLE;
            end

            if (fetch_load) begin
                chain_first    <= head_blk;
                chain_block    <= head_blk;
                chain_word     <= head_fast ? 11'd4 : {1'b0, head_skip[10:1]};
                blocks_to_skip <= head_fast ? 8'd1 : head_skip[10:3];
                halves_left    <= load_halves;
                word_first     <= ~head_fast;
                skip_odd       <= head_skip[0];
                piece_owned    <= head_own;
                piece_freed_direct <= head_direct;
                fetch_bytes    <= head_bytes;
                fetch_tunnel   <= head_tunnel;
                if (head_final) begin
                    token_bytes  <= head_bytes;
                    token_tunnel <= head_tunnel;
                    fetch_cut    <= 1'b0;
                end else if (head_data) begin
                    fetch_state <= (head_fast | (head_skip[10:3] != 8'd0)) ? F_SKIP : F_WORDS;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // gather: halves into aligned datagram words

    reg          gather_valid;
    reg  [127:0] gather_data;
    reg          gather_final;
    reg          gather_cut;
    reg  [14:0]  gather_bytes;
    reg  [1:0]   gather_tunnel;
    reg          half_valid;
    reg  [63:0]  half_data;
    reg          final_hold;

    wire [63:0]  word_low   = rd_data[63:0];
    wire [63:0]  word_high  = rd_data[127:64];
    wire [63:0]  first_half = token_lo ? word_low : word_high;
    wire         injecting  = inject_rest != 4'd0;
    reg  [127:0] inject_word;
    // the injected copy: 0 the last, 1 the older, 2 the third
    reg  [1:0]   inject_src;
    wire         inject_ready = ~inject_fill | ~sn_filling | (sn_fill_ok & (wr_words > {9'd0, inject_index}));
    // the copied fragment ended short: the frame is cut where the copy ends
    wire         inject_abort = inject_fill & (sn_filling ? ~sn_fill_ok : sn_short);
    wire         start_ready  = ~hit_fill | (sn_fill_ok & (wr_words != 11'd0));
    // the copy's last half, which a fetched word in the same cycle follows
    wire         inject_half = injecting & inject_ready & ~inject_abort & (inject_rest[3:1] == 3'd0);
    wire         pack_half_valid = half_valid | inject_half;
    wire [63:0]  pack_half_data  = inject_half ? inject_word[63:0] : half_data;

    // Word 0 of the older and the third copy enters in the start cycle, so the
    // injector takes their words 1 to 3 only.
    always @(*) begin
        case ({inject_src, inject_index})
            4'b0000: inject_word = sn_word0;
            4'b0001: inject_word = sn_word1;
            4'b0010: inject_word = sn_word2;
            4'b0101: inject_word = so_word1;
            4'b0110: inject_word = so_word2;
            4'b0111: inject_word = so_word3;
            4'b1001: inject_word = st_word1;
            4'b1010: inject_word = st_word2;
            4'b1011: inject_word = st_word3;
            default: inject_word = sn_word3;
        endcase
    end

    // the writer keeps the copy that is injected as it is
    wire        inject_new   = inject_src == 2'd0;
    wire        inject_older = inject_src == 2'd1;
    wire        inject_third = inject_src == 2'd2;
    assign sn_hold = (start_fast & ~hit_old & ~hit_third) | (injecting & inject_new);
    assign so_hold = (start_fast & hit_old) | (injecting & inject_older);
    assign st_hold = (start_fast & hit_third) | (injecting & inject_third);

    always @(posedge clk) begin
        if (rst) begin
            gather_valid <= 1'b0;
            gather_final <= 1'b0;
            gather_cut   <= 1'b0;
            half_valid   <= 1'b0;
            final_hold   <= 1'b0;
            inject_rest  <= 4'd0;
        end else begin
            gather_valid <= 1'b0;
            gather_final <= 1'b0;
            gather_cut   <= 1'b0;

            // Copied words enter one a cycle from the start cycle on, and a last
            // half waits for the next piece. The fetch holds its reads until at
            // most the copy's last half is left: a fetched word in its cycle
            // follows it.
            if (start_fast) begin
                inject_index  <= 2'd1;
                inject_src    <= {hit_third, hit_old};
                inject_fill   <= hit_fill;
                inject_w3     <= copy_halves >= 4'd7;
                inject_bytes  <= next_bytes;
                inject_tunnel <= next_tunnel;
                gather_bytes  <= next_bytes;
                gather_tunnel <= next_tunnel;
                if (~start_ready) begin
                    // word 0 is not written yet: it enters from the injector
                    inject_index <= 2'd0;
                    inject_rest  <= copy_halves;
                end else if (copy_halves[3:1] != 3'd0) begin
                    inject_rest  <= copy_halves - 4'd2;
                    gather_valid <= 1'b1;
                    gather_data  <= copy_word0;
                end else begin
                    half_valid <= 1'b1;
                    half_data  <= copy_word0[63:0];
                end
            end
            if (injecting & inject_abort) begin
                inject_rest <= 4'd0;
                gather_cut  <= 1'b1;
                half_valid  <= 1'b0;
            end else if (injecting & inject_ready) begin
                inject_index <= inject_index + 2'd1;
                if (inject_rest[3:1] != 3'd0) begin
                    inject_rest   <= inject_rest - 4'd2;
                    gather_valid  <= 1'b1;
                    gather_data   <= inject_word;
                    gather_bytes  <= inject_bytes;
                    gather_tunnel <= inject_tunnel;
                end else begin
                    inject_rest <= 4'd0;
                    half_valid  <= 1'b1;
                    half_data   <= inject_word[63:0];
                end
            end

            if (token_word) begin
                gather_bytes  <= token_bytes;
                gather_tunnel <= token_tunnel;
                if (token_lo & token_hi) begin
                    gather_valid <= 1'b1;
                    if (pack_half_valid) begin
                        gather_data <= {word_low, pack_half_data};
                        half_valid  <= 1'b1;
                        half_data   <= word_high;
                    end else begin
                        gather_data <= rd_data;
                    end
                end else if (pack_half_valid) begin
                    gather_valid <= 1'b1;
                    gather_data  <= {first_half, pack_half_data};
                    half_valid   <= 1'b0;
                end else begin
                    half_valid <= 1'b1;
                    half_data  <= first_half;
                end
            end

            // a fetched word that meets the cut of a short copy is dropped
            if (injecting & inject_abort) begin
                gather_valid <= 1'b0;
                half_valid   <= 1'b0;
            end

            // the fetch leaves a cycle free after each final token
            if (token_final) begin
                gather_bytes  <= token_bytes;
                gather_tunnel <= token_tunnel;
                if (half_valid) begin
                    gather_valid <= 1'b1;
                    gather_data  <= {64'd0, half_data};
                    half_valid   <= 1'b0;
                    final_hold   <= 1'b1;
                end else begin
                    gather_final <= 1'b1;
                end
            end
            if (final_hold) begin
                final_hold   <= 1'b0;
                gather_final <= 1'b1;
            end

            if (token_cut) begin
                gather_cut <= 1'b1;
                half_valid <= 1'b0;
            end
        end
    end

    assign path_idle = (fetch_state == F_IDLE) & piece_empty & ~token_word & ~token_final
                       & ~token_cut & ~half_valid & ~final_hold & ~injecting;

    // ------------------------------------------------------------------
    // tunnel parse: the header length from word 0, corrected by word 1 for
    // an ERSPAN III header behind GRE options, whose O bit lies in word 1

    reg  [1:0]   gather_index;
    reg  [5:0]   strip_len;
    reg          strip_ok;
    reg          parse_erspan3;
    reg  [1:0]   parse_options;

    wire [7:0]   gre_flags   = gather_data[7:0];
    wire [7:0]   gre_version = gather_data[15:8];
    wire [15:0]  gre_type    = {gather_data[23:16], gather_data[31:24]};
    wire [1:0]   gre_options = {1'b0, gre_flags[7]} + {1'b0, gre_flags[5]} + {1'b0, gre_flags[4]};
    wire [5:0]   gre_len     = 6'd4 + {2'd0, gre_options, 2'b00};
    wire         gre_base_ok = ~gre_flags[6] & (gre_version[2:0] == 3'd0);
    wire [15:0]  udp_port    = {gather_data[23:16], gather_data[31:24]};
    wire [7:0]   vxlan_flag  = gather_data[71:64];
    wire         unused_parse = &{gre_flags[3:0], gre_version[7:3], vxlan_flag[7:4], vxlan_flag[2:0]};

    reg  [5:0]   first_len;
    reg          first_ok;
    reg          first_erspan3;

    always @(*) begin
        first_len     = 6'd0;
        first_ok      = 1'b0;
        first_erspan3 = 1'b0;
        if (gather_tunnel == TUNNEL_GRE) begin
            if (gre_base_ok & (gre_type == 16'h88BE)) begin
                first_len = gre_len + 6'd8;
                first_ok  = 1'b1;
            end else if (gre_base_ok & (gre_type == 16'h22EB)) begin
                // with no options the O bit is byte 15 of word 0
                first_len     = gre_len + 6'd12 + ((gre_options == 2'd0) & gather_data[120] ? 6'd8 : 6'd0);
                first_ok      = 1'b1;
                first_erspan3 = gre_options != 2'd0;
            end
        end else if (gather_tunnel == TUNNEL_UDP) begin
            if ((udp_port == 16'd4789) & vxlan_flag[3]) begin
                first_len = 6'd16;
                first_ok  = 1'b1;
            end
        end
    end

    // O bit at byte 19, 23 or 27 of the datagram
    reg          second_o;

    always @(*) begin
        case (parse_options)
            2'd1:    second_o = gather_data[24];
            2'd2:    second_o = gather_data[56];
            default: second_o = gather_data[88];
        endcase
    end

    wire         parse_first  = gather_valid & (gather_index == 2'd0);
    wire         parse_second = gather_valid & (gather_index == 2'd1) & parse_erspan3 & second_o;
    wire [15:0]  first_frame  = {1'b0, gather_bytes} - {10'd0, first_len};
    wire [15:0]  second_frame = {1'b0, gather_bytes} - {10'd0, strip_len} - 16'd8;

    // frame length behind the header: its last beat's bytes and its beat count
    reg  [3:0]   frame_rem;
    reg          frame_bad;
    reg  [10:0]  frame_beats;

    always @(posedge clk) begin
        if (rst) begin
            gather_index  <= 2'd0;
            strip_len     <= 6'd0;
            strip_ok      <= 1'b0;
            parse_erspan3 <= 1'b0;
            parse_options <= 2'd0;
            frame_rem     <= 4'd0;
            frame_bad     <= 1'b1;
            frame_beats   <= 11'd0;
        end else begin
            if (gather_valid & (gather_index != 2'd3)) begin
                gather_index <= gather_index + 2'd1;
            end
            if (parse_first) begin
                strip_len     <= first_len;
                strip_ok      <= first_ok;
                parse_erspan3 <= first_erspan3;
                parse_options <= gre_options;
                frame_rem     <= first_frame[3:0];
                frame_bad     <= ~first_ok | first_frame[15] | (first_frame == 16'd0);
                frame_beats   <= first_frame[14:4] + {10'd0, first_frame[3:0] != 4'd0};
            end
            if (parse_second) begin
                strip_len   <= strip_len + 6'd8;
                frame_rem   <= second_frame[3:0];
                frame_bad   <= ~strip_ok | second_frame[15] | (second_frame == 16'd0);
                frame_beats <= second_frame[14:4] + {10'd0, second_frame[3:0] != 4'd0};
            end
            if (gather_final | gather_cut) begin
                gather_index <= 2'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // strip and realign into beats

    reg  [10:0]  strip_index;
    reg  [127:0] strip_prev;
    reg  [10:0]  beat_count;
    reg          frame_started;
    reg          frame_over;

    wire [1:0]   skip_words   = strip_len[5:4];
    wire [3:0]   shift        = strip_len[3:0];
    wire [255:0] pair         = {gather_data, strip_prev};
    wire [127:0] pair_shifted = pair[{1'b0, shift, 3'b000} +: 128];
    wire [255:0] tail_pair    = {128'd0, strip_prev};
    wire [127:0] tail_shifted = tail_pair[{1'b0, shift, 3'b000} +: 128];
    wire         beat_last    = beat_count == (frame_beats - 11'd1);
    reg  [15:0]  last_keep;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            last_keep[i] = (frame_rem == 4'd0) | (i < frame_rem);
        end
    end

    // A 36-byte tunnel header ends 4 bytes into datagram word 2, so the first beat
    // needs word 2 and the first 4 bytes of word 3. When those 4 bytes wait in the
    // packer's half as word 2 reaches the strip, or while the strip holds word 2
    // with no word arriving, the first beat leaves then, and word 3 brings no beat
    // of its own (early_sent).
    reg          early_sent;
    wire         early_word = gather_valid ? (strip_index == 11'd2)
                                           : (~gather_final & ~gather_cut & (strip_index == 11'd3));
    // The first 4 bytes of word 3 may also be the copy's word 3, which the injector
    // has ready as the copied word 2 reaches the strip.
    wire         early_copy = gather_valid & inject_w3 & injecting & (inject_index == 2'd3) & inject_ready
                              & ~inject_abort;
    wire         early_beat = early_word & ~frame_over & ~frame_bad & (strip_len == 6'd36)
                              & (half_valid | early_copy) & (beat_count == 11'd0) & ~early_sent;
    wire [127:0] early_low  = gather_valid ? gather_data : strip_prev;
    wire [31:0]  early_high = half_valid ? half_data[31:0] : inject_word[31:0];
    wire [127:0] early_data = {early_high, early_low[127:32]};

    wire        word_beat  = (shift == 4'd0) ? (strip_index >= {9'd0, skip_words})
                                             : (strip_index > {9'd0, skip_words});
    wire        data_case  = gather_valid & ~frame_over & (strip_index != 11'd0);
    wire        data_bad   = data_case & frame_bad;
    wire        data_beat  = data_case & ~frame_bad & word_beat & (beat_count < frame_beats) & ~early_sent;
    wire        final_case = gather_final & ~frame_over;
    wire        final_none = frame_bad | (strip_index == 11'd0);
    wire        final_beat = final_case & ~final_none & (shift != 4'd0) & (beat_count < frame_beats);
    wire        final_miss = final_case & ~final_beat & (final_none | (beat_count < frame_beats));
    wire        cut_case   = gather_cut & ~frame_over;

    reg         push_valid;
    reg         push_abort;
    reg         push_eof;
    reg  [15:0] push_keep;
    reg  [127:0] push_data;
    reg         strip_drop;

    always @(*) begin
        push_valid = 1'b0;
        push_abort = 1'b0;
        push_eof   = 1'b0;
        push_keep  = 16'hFFFF;
        push_data  = (shift == 4'd0) ? gather_data : pair_shifted;
        strip_drop = 1'b0;
        if (data_bad) begin
            push_valid = 1'b1;
            push_abort = 1'b1;
            strip_drop = 1'b1;
        end else if (data_beat) begin
            push_valid = 1'b1;
            push_eof   = beat_last;
            push_keep  = beat_last ? last_keep : 16'hFFFF;
        end else if (early_beat) begin
            push_valid = 1'b1;
            push_eof   = beat_last;
            push_keep  = beat_last ? last_keep : 16'hFFFF;
            push_data  = early_data;
        end else if (final_beat) begin
            push_valid = 1'b1;
            push_eof   = 1'b1;
            push_keep  = beat_last ? last_keep : 16'hFFFF;
            push_data  = tail_shifted;
            strip_drop = ~beat_last;
        end else if (final_miss | cut_case) begin
            // a missing or short piece ends the frame with an empty last beat,
            // or drops it whole before its first beat
            push_valid = 1'b1;
            push_abort = ~frame_started;
            push_eof   = frame_started;
            push_keep  = 16'h0000;
            push_data  = 128'd0;
            strip_drop = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            strip_index   <= 11'd0;
            beat_count    <= 11'd0;
            frame_started <= 1'b0;
            frame_over    <= 1'b0;
            early_sent    <= 1'b0;
        end else begin
            if (gather_valid) begin
                strip_prev  <= gather_data;
                strip_index <= strip_index + 11'd1;
                early_sent  <= early_beat;
            end else if (early_beat) begin
                early_sent  <= 1'b1;
            end
            if (push_valid) begin
                beat_count    <= beat_count + 11'd1;
                frame_started <= 1'b1;
                if (push_eof | push_abort) begin
                    frame_over <= 1'b1;
                end
            end
            if (gather_final) begin
                strip_index   <= 11'd0;
                beat_count    <= 11'd0;
                frame_started <= 1'b0;
                frame_over    <= 1'b0;
                early_sent    <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // output FIFO, eight entries; an empty FIFO passes the new beat through

    wire [127:0] out_data_mem  [0:7];
    wire [15:0]  out_keep_mem  [0:7];
    wire         out_eof_mem   [0:7];
    wire         out_abort_mem [0:7];
    wire [7:0]   out_clk;
    reg  [2:0]   out_write;
    reg  [2:0]   out_read;
    wire         out_pop;
    wire         out_empty = out_count == 4'd0;

    // one clock gate per entry, open in the cycle that writes it
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_out
            reg [127:0] data;
            reg [15:0]  keep;
            reg         eof;
            reg         abort;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (push_valid & (out_write == e)),
                .test_en (scan_en),
                .gclk    (out_clk[e])
            );

            always @(posedge out_clk[e]) begin
                data  <= push_data;
                keep  <= push_keep;
                eof   <= push_eof;
                abort <= push_abort;
            end

            assign out_data_mem[e]  = data;
            assign out_keep_mem[e]  = keep;
            assign out_eof_mem[e]   = eof;
            assign out_abort_mem[e] = abort;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            out_write <= 3'd0;
            out_read  <= 3'd0;
            out_count <= 4'd0;
        end else begin
            if (push_valid) begin
                out_write <= out_write + 3'd1;
            end
            if (out_pop) begin
                out_read <= out_read + 3'd1;
            end
            out_count <= out_count + {3'd0, push_valid} - {3'd0, out_pop};
        end
    end

    // ------------------------------------------------------------------
    // egress: request, grant, credits, release

    localparam [1:0] E_IDLE = 2'd0;
    localparam [1:0] E_REQ  = 2'd1;
    localparam [1:0] E_SEND = 2'd2;

    // a grant can still arrive this long after a withdrawn request
    localparam [3:0] GUARD_CYCLES = 4'd8;

    // a request on a last-fragment hint waits this long for its datagram
    localparam [4:0] HINT_CYCLES = 5'd16;

    // A chained grant is seen within this many cycles after the end of the frame
    // that it follows; a grant seen later is a new one, with no credits carried.
    localparam [1:0] CHAIN_CYCLES = 2'd3;

    reg  [1:0]  egress_state;
    reg  [5:0]  credits;
    reg  [3:0]  guard;
    reg         first_beat;
    reg         hinted;
    reg  [4:0]  hint_left;
    reg         req_state;
    reg  [1:0]  port_state;
    reg         chain_asked;
    reg         chain_granted;
    reg  [1:0]  chain_left;

    wire        out_head    = ~out_empty | push_valid;
    wire        head_abort  = out_empty ? push_abort : out_abort_mem[out_read];
    wire        head_eof    = out_empty ? push_eof : out_eof_mem[out_read];
    wire        frame_empty = frame_count == 3'd0;
    wire        frame_ready = ~frame_empty | (job_start & ~next_discard);
    wire [1:0]  frame_next  = frame_empty ? next_port : frame_port[frame_read];
    wire        have_credit = credits != 6'd0;
    wire        credit_full = credits == 6'd63;

    // a hinted request ends when its datagram is not next or not on that port
    wire        hint_wrong  = hinted & (frame_ready ? (frame_next != port_state) : (hint_left == 5'd0));
    wire        hint_right  = hinted & frame_ready & (frame_next == port_state);
    wire        reader_idle = queue_empty & (walk_state == W_IDLE) & frame_empty & out_empty
                              & ~job_ready;

    wire        send_beat   = (egress_state == E_SEND) & ~hinted & out_head & ~head_abort & have_credit;
    wire        send_abort  = (egress_state == E_SEND) & ~hinted & out_head & head_abort;
    wire        withdraw    = (egress_state == E_REQ) & ~grant_in
                              & ((~hinted & out_head & head_abort) | hint_wrong);
    wire        hint_drop   = (egress_state == E_SEND) & hint_wrong;
    wire        idle_abort  = (egress_state == E_IDLE) & frame_ready & out_head & head_abort;
    wire        idle_request = (egress_state == E_IDLE) & (guard == 4'd0) & ~idle_abort;
    wire        frame_request = idle_request & frame_ready;
    wire        hint_request  = idle_request & ~frame_ready & (lh_valid | wh_valid) & reader_idle;

    // Chained request: while a frame is sent, a next frame record for the same port
    // asks for the port again, so that its grant is seen before or just after this
    // frame ends and its first beat follows with the credits that are left.
    wire [1:0]  frame_after  = frame_read + 2'd1;
    wire        chain_grant  = grant_in & (egress_state == E_SEND) & chain_asked & ~chain_granted;
    wire        frame_done   = (send_beat & head_eof) | send_abort;
    wire        chain_request = (egress_state == E_SEND) & ~hinted & ~chain_asked & ~req_state
                                & ~frame_done & (frame_count >= 3'd2)
                                & (frame_port[frame_after] == port_state);
    // A frame that starts on its grant (seen in E_REQ, or a chained grant at the end of the
    // frame before it) keeps the request up as a chained request when the frame record after
    // it is for the same port, so that a one-beat frame is followed without a new grant.
    wire [1:0]  frame_third  = frame_read + 2'd2;
    wire        keep_start   = (egress_state == E_REQ) & grant_in & ~hinted
                                & (frame_count >= 3'd2) & (frame_port[frame_after] == port_state);
    wire        keep_follow  = frame_done & (chain_granted | chain_grant)
                                & (frame_count >= 3'd3) & (frame_port[frame_third] == port_state);
    wire        chain_keep   = keep_start | keep_follow;
    wire        chain_wait   = (egress_state == E_REQ) & (chain_left != 2'd0);
    wire        stray_grant  = grant_in & (egress_state != E_REQ) & ~chain_grant;

    assign out_pop     = send_beat | send_abort | withdraw & ~hinted | idle_abort;
    assign frame_pop   = (send_beat & head_eof) | send_abort | (withdraw & ~hinted) | idle_abort;
    assign out_release = send_abort | stray_grant | hint_drop;
    assign out_valid   = send_beat;
    assign out_sof     = first_beat;
    assign out_eof     = head_eof;
    assign out_data    = out_empty ? push_data : out_data_mem[out_read];
    assign out_keep    = out_empty ? push_keep : out_keep_mem[out_read];

    // request and port go to the pin flops as next-state values
    always @(*) begin
        out_req  = req_state;
        out_port = port_state;
        if (frame_request) begin
            out_req  = 1'b1;
            out_port = frame_next;
        end else if (hint_request) begin
            out_req  = 1'b1;
            out_port = lh_valid ? lh_port : wh_port;
        end else if (chain_request | chain_keep) begin
            out_req  = 1'b1;
        end else if (((egress_state == E_REQ) & (grant_in | withdraw)) | chain_grant) begin
            out_req = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            egress_state <= E_IDLE;
            req_state    <= 1'b0;
            port_state   <= 2'd0;
            credits      <= 6'd0;
            guard        <= 4'd0;
            first_beat   <= 1'b1;
            hinted       <= 1'b0;
            hint_left    <= 5'd0;
            chain_asked  <= 1'b0;
            chain_granted <= 1'b0;
            chain_left   <= 2'd0;
        end else begin
            req_state  <= out_req;
            port_state <= out_port;
            if (chain_request | keep_start) begin
                chain_asked <= 1'b1;
            end
            if (chain_grant) begin
                chain_granted <= 1'b1;
            end
            if (chain_left != 2'd0) begin
                chain_left <= chain_left - 2'd1;
            end
            if (guard != 4'd0) begin
                guard <= guard - 4'd1;
            end
            if (hint_left != 5'd0) begin
                hint_left <= hint_left - 5'd1;
            end
            if (hint_right) begin
                hinted <= 1'b0;
            end

            case (egress_state)
                E_IDLE: begin
                    credits <= 6'd0;
                    if (frame_request | hint_request) begin
                        hinted       <= hint_request;
                        hint_left    <= HINT_CYCLES;
                        egress_state <= E_REQ;
                    end
                end

                E_REQ: begin
                    // after a chained request, credits count on until the grant or the window's end
                    if (chain_wait) begin
                        credits <= credits + {5'd0, credit_in & ~credit_full};
                    end else begin
                        credits <= 6'd0;
                    end
                    if (grant_in) begin
                        if (~chain_wait) begin
                            credits <= {5'd0, credit_in};
                        end
                        first_beat   <= 1'b1;
                        chain_left   <= 2'd0;
                        egress_state <= E_SEND;
                    end else if (withdraw) begin
                        hinted       <= 1'b0;
                        guard        <= GUARD_CYCLES;
                        chain_left   <= 2'd0;
                        egress_state <= E_IDLE;
                    end
                end

                default: begin
                    credits <= credits + {5'd0, credit_in & ~credit_full} - {5'd0, send_beat};
                    if (send_beat) begin
                        first_beat <= 1'b0;
                    end
                    if (frame_done & (chain_granted | chain_grant)) begin
                        // the chained frame follows at once, asking for the one after it
                        first_beat    <= 1'b1;
                        chain_asked   <= keep_follow;
                        chain_granted <= 1'b0;
                    end else if (frame_done & chain_asked) begin
                        // the answer to the chained request is still on its way
                        chain_asked  <= 1'b0;
                        chain_left   <= CHAIN_CYCLES;
                        egress_state <= E_REQ;
                    end else if (frame_done | hint_drop) begin
                        hinted       <= 1'b0;
                        egress_state <= E_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // events

    reg walk_drop_wait;

    always @(posedge clk) begin
        if (rst) begin
            ev_sent        <= 1'b0;
            ev_drop        <= 1'b0;
            walk_drop_wait <= 1'b0;
        end else begin
            ev_sent <= send_beat & head_eof;
            // the walker's drop waits one cycle when the strip stage counts one
            ev_drop        <= strip_drop | walk_drop | walk_drop_wait;
            walk_drop_wait <= strip_drop & (walk_drop | walk_drop_wait);
        end
    end

    // ------------------------------------------------------------------
    // checks

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(injecting & ~inject_half & ~inject_abort & token_word))
                else $error("kells_reader: fetched word met a copied word");
            assert (!(push_desc & job_early & push_rest))
                else $error("kells_reader: a descriptor read after the early pieces has data to send");
            assert (!((walk_state == W_REC3) & job_early & pr_rvalid))
                else $error("kells_reader: a descriptor read in the start cycle of a job whose third piece is the old tail");
            assert (!(start_pair & pair_owed))
                else $error("kells_reader: a pair started with the last pair's head chain still owed");
            assert (!(push_valid & (out_count == 4'd8)))
                else $error("kells_reader: output FIFO overflow");
            assert (!(start_fast & ~out_room))
                else $error("kells_reader: fast start with more than two entries in the output FIFO");
            assert (!(hinted & (egress_state == E_SEND) & ~out_empty))
                else $error("kells_reader: beats queued behind a hinted grant");
            assert (!(out_valid & (out_keep == 16'd0) & ~out_eof))
                else $error("kells_reader: empty beat without eof");
            assert (!(chain_asked & hinted))
                else $error("kells_reader: chained request on a hinted grant");
            assert ((read_sel_start == (8'd1 << queue_read)) & (read_sel_list == (8'd1 << queue_read))
                    & (read_sel_piece == (8'd1 << queue_read)))
                else $error("kells_reader: a one-hot read select differs from queue_read");
        end
    end

    assign busy = ~queue_empty | (walk_state != W_IDLE) | ~piece_empty
                  | (fetch_state != F_IDLE) | (free_count != 3'd0) | token_word | token_final
                  | token_cut | gather_valid | gather_final | gather_cut | final_hold | half_valid
                  | injecting | free_owed | pair_owed | ~out_empty | ~frame_empty | (egress_state != E_IDLE)
                  | (guard != 4'd0) | req_state | chain_asked | chain_granted | (chain_left != 2'd0)
                  | fd_valid | free_tail_next | ev_sent | ev_drop
                  | walk_drop | walk_drop_wait | release_owed;

endmodule
