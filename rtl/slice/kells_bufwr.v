// Buffer writer and byte realigner.
// At each frame header the writer reserves the fragment's blocks and a
// descriptor, or refuses the fragment and consumes it at line rate. Stored
// payload is realigned to byte 0 and written one word a cycle into bank
// (w mod 4). The first block is popped from the free list at the header and
// the others as their words are written, so a fragment's chain is the list's
// own order. Chains freed by the reader wait on a deferred list until the
// reader releases its datagram.
module kells_bufwr (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // input FIFO
    input  wire         ff_valid,
    input  wire         ff_sof,
    input  wire         ff_eof,
    input  wire [127:0] ff_data,
    input  wire [4:0]   ff_bytes,
    input  wire [135:0] ff_meta,
    input  wire [8:0]   ff_blocks,
    input  wire         ff_over_end,
    output wire         ff_pop,

    // descriptor allocation
    input  wire         da_avail,
    input  wire [7:0]   da_idx,
    output wire         da_take,

    // header to the context pipeline
    output reg          hdr_valid,
    input  wire         hdr_ready,
    output reg  [87:0]  hdr_key,
    output reg  [7:0]   hdr_set,
    output reg  [12:0]  hdr_offset,
    output reg          hdr_mf,
    output reg  [15:0]  hdr_len,
    output reg  [1:0]   hdr_port,
    output reg  [7:0]   hdr_desc,
    output reg  [7:0]   hdr_blk,
    output reg          hdr_refused,
    output reg  [7:0]   hdr_seq,

    // bypass frames to the reader
    input  wire         rq_space,
    output reg          bp_valid,
    output reg  [7:0]   bp_blk,
    output reg  [14:0]  bp_bytes,
    output reg  [1:0]   bp_port,
    output reg  [7:0]   bp_proto,

    // writer state
    output reg          wr_busy,
    output reg  [7:0]   wr_blk,
    output wire [10:0]  wr_words,
    output wire         wr_word_new,
    output reg  [7:0]   wr_done_seq,
    output reg          wr_done_any,
    input  wire [7:0]   short_query_blk,
    output wire         short_hit,

    // chain frees
    input  wire         fc_valid,
    input  wire [7:0]   fc_blk,
    input  wire         fc_release,
    input  wire         fc_direct,
    output wire         fc_ready,
    input  wire         ec_valid,
    input  wire [7:0]   ec_blk,
    output wire         ec_ready,

    // reader word port
    input  wire         rd_req,
    input  wire [1:0]   rd_bank,
    input  wire [7:0]   rd_row,
    input  wire         rd_early,
    output wire         rd_gnt,
    output reg  [127:0] rd_data,

    // reader chain port
    input  wire         nx_req,
    input  wire [7:0]   nx_blk,
    output wire [7:0]   nx_next,

    // first words of the last offset-0 fragment, and the last-fragment hint
    output wire         sn_valid,
    output reg  [7:0]   sn_desc,
    output reg  [7:0]   sn_blk,
    output reg  [3:0]   sn_halves,
    output reg          sn_whole,
    output reg  [127:0] sn_word0,
    output reg  [127:0] sn_word1,
    output reg  [127:0] sn_word2,
    output reg  [127:0] sn_word3,
    input  wire         sn_hold,
    output wire         sp_valid,
    output reg  [7:0]   sp_desc,
    output reg  [7:0]   sp_blk,
    output reg  [14:0]  sp_len,
    output reg  [15:0]  sp_end,
    output wire         sn_filling,
    output reg          sn_short,
    output wire         sn_fill_ok,
    // the copy before the last one, kept when a new offset-0 fragment replaces it
    output reg          so_valid,
    output reg  [7:0]   so_desc,
    output reg  [7:0]   so_blk,
    output reg  [3:0]   so_halves,
    output reg          so_whole,
    output reg  [127:0] so_word0,
    output reg  [127:0] so_word1,
    output reg  [127:0] so_word2,
    output reg  [127:0] so_word3,
    input  wire         so_hold,
    // the copy before the older one, kept when a new offset-0 fragment moves the
    // older copy
    output reg          st_valid,
    output reg  [7:0]   st_desc,
    output reg  [7:0]   st_blk,
    output reg  [3:0]   st_halves,
    output reg          st_whole,
    output reg  [127:0] st_word0,
    output reg  [127:0] st_word1,
    output reg  [127:0] st_word2,
    output reg  [127:0] st_word3,
    input  wire         st_hold,
    // the third piece, stored after the recorded second piece where it ends
    output wire         s3_valid,
    output reg  [7:0]   s3_desc,
    output reg  [7:0]   s3_blk,
    output reg  [14:0]  s3_len,
    output reg  [15:0]  s3_end,
    output reg          lh_valid,
    output reg  [1:0]   lh_port,

    // placed fragments, from the command to the ordering engine: the egress
    // port of the copied fragment's datagram
    input  wire         oc_valid,
    input  wire [1:0]   oc_type,
    input  wire [7:0]   oc_desc,
    input  wire [1:0]   oc_port,

    // the ordering engine's stop ahead (the new fragment linked to a piece as
    // written) and its changes of older pieces, for the second-piece record
    input  wire         sa_valid,
    input  wire [7:0]   sa_head,
    input  wire [7:0]   sa_desc,
    input  wire [7:0]   sa_blk,
    input  wire [14:0]  sa_len,
    input  wire [15:0]  sa_end,
    input  wire         tp_valid,
    input  wire [7:0]   tp_idx,

    // completions to the reader, for the records: the in-order and the walk
    // completion, each with its list's head
    input  wire         cc_valid,
    input  wire [7:0]   cc_head,
    input  wire         wc_valid,
    input  wire [7:0]   wc_head,

    output reg  [8:0]   free_blocks,
    output reg          init_done,
    output wire         busy,
    output reg          ev_bypass,
    output reg          ev_refused,
    output reg          ev_short,
    output reg          ev_drop
);


    // metadata fields
    wire [87:0] meta_key     = ff_meta[87:0];
    wire [7:0]  meta_set     = ff_meta[95:88];
    wire [12:0] meta_offset  = ff_meta[108:96];
    wire        meta_mf      = ff_meta[109];
    wire [15:0] meta_len     = ff_meta[125:110];
    wire [6:0]  meta_start   = ff_meta[132:126];
    wire [1:0]  meta_port    = ff_meta[134:133];
    wire        meta_bypass  = ff_meta[135];

    // next-block table and free list
    wire [7:0]  next_blk [0:255];
    wire [255:0] next_blk_clk;
    reg  [7:0]  list_head;
    reg  [7:0]  list_tail;
    reg  [8:0]  list_count;
    reg  [255:0] short_map;
    reg         pop_owed;
    reg  [8:0]  return_count;
    reg  [7:0]  defer_head;
    reg  [7:0]  defer_tail;
    reg  [8:0]  defer_count;
    reg         free_defer;

    // frame state
    reg         in_frame;
    reg         frame_stored;
    reg  [3:0]  frame_shift;
    reg  [2:0]  frame_start_beat;
    reg  [14:0] payload_end;
    reg  [14:0] frame_len;
    reg  [10:0] frame_words;
    reg  [7:0]  frame_first;
    reg  [11:0] beat_count;
    reg  [10:0] word_count;
    reg  [7:0]  word_row;
    reg  [127:0] prev_beat;

    // fragment end, processed the cycle after the last beat
    reg         tail_pending;
    reg         tail_stored;
    reg         tail_flush;
    reg         tail_short;
    reg         tail_has_seq;

    reg  [7:0]  seq_count;

    // write stage
    reg         write_we;
    reg  [1:0]  write_bank;
    reg  [7:0]  write_row;
    reg  [127:0] write_data;
    reg         write_last;
    reg         write_done;
    reg  [7:0]  write_seq;
    reg  [7:0]  tail_seq;

    // chain-free engine
    reg         free_busy;
    reg  [7:0]  free_cur;
    reg  [8:0]  init_count;


    // header decision
    wire [8:0]  blocks_needed = ff_blocks;
    wire        over_end      = ff_over_end;
    // blocks_needed > free_blocks without the rounding carry: ceil(len / 64) > n
    // holds when len / 64 >= n with a remainder, or len / 64 > n without one
    wire [9:0]  whole_blocks  = meta_len[15:6];
    wire        short_blocks  = (meta_len[5:0] != 6'd0) ? ({1'b0, whole_blocks} >= {2'b00, free_blocks})
                                                        : ({1'b0, whole_blocks} > {2'b00, free_blocks});
    wire        refuse        = short_blocks | over_end | (~meta_bypass & ~da_avail);

    wire        header_beat   = ff_valid & ff_sof;
    wire        header_room   = ~pop_owed & (meta_bypass ? (rq_space & ~bp_valid) : (~hdr_valid | hdr_ready));
    wire        header_accept = header_beat & header_room;
    wire        body_accept   = ff_valid & ~ff_sof;

    assign ff_pop  = header_accept | body_accept;
    assign da_take = header_accept & ~meta_bypass & ~refuse;

    // word from the current beat
    wire [255:0] beat_pair     = {ff_data, prev_beat};
    wire [127:0] realigned     = beat_pair[{1'b0, frame_shift, 3'b000} +: 128];
    wire [11:0]  word_beat     = {9'd0, frame_start_beat} + {11'd0, frame_shift != 4'd0};
    wire [8:0]   frame_blocks  = frame_len[14:6] + {8'd0, frame_len[5:0] != 6'd0};
    wire         body_word     = body_accept & frame_stored & (beat_count >= word_beat)
                                 & (word_count < frame_words);
    wire [10:0]  words_after   = word_count + {10'd0, body_word};

    // Fragment length check at the last beat: the beat's bytes fall short of the payload
    // bytes still due before it. The bytes due come from registers alone, so the beat's
    // byte count meets a 5-bit compare only, on the path of wr_word_new.
    wire [16:0] bytes_due     = {2'b00, payload_end} - {1'b0, beat_count, 4'b0000};
    wire        eof_short     = ~bytes_due[16] & ((bytes_due[15:5] != 11'd0) | (ff_bytes < bytes_due[4:0]));
    // the last beat of a short fragment: its word, if any, holds bytes past the frame's end
    wire        eof_cut       = body_accept & ff_eof & eof_short;
    // From the payload's first beat on, every beat has produced one word until the
    // last is written, so the last beat needs a flush word exactly when it holds
    // bytes past the shift.
    wire        eof_flush     = frame_stored & (frame_shift != 4'd0) & (words_after < frame_words)
                                & (beat_count >= {9'd0, frame_start_beat})
                                & (ff_bytes > {1'b0, frame_shift});

    // pops: the first block at the header, a new block at every fourth word after it
    wire        word_new      = body_word | (tail_pending & tail_flush);
    wire        block_word    = (word_count[1:0] == 2'b00) & (word_count != 11'd0);
    wire        header_pop    = header_accept & ~refuse;
    wire        body_pop      = body_word & block_word;
    wire        tail_pop      = tail_pending & tail_flush & block_word;
    wire [1:0]  pops          = {1'b0, header_pop} + {1'b0, body_pop} + {1'b0, tail_pop};
    wire [7:0]  head_next     = next_blk[list_head];
    // The previous fragment's flush word and a header can pop in one cycle;
    // the header then takes the second block and the head catches up a cycle later.
    wire [7:0]  first_block   = tail_pop ? head_next : list_head;

    // block return at the fragment end
    wire [10:0] tail_words    = word_count + {10'd0, tail_flush};
    wire [8:0]  popped_sum    = tail_words[10:2] + {8'd0, tail_words[1:0] != 2'b00};
    wire [8:0]  tail_popped   = (popped_sum == 9'd0) ? 9'd1 : popped_sum;
    wire [8:0]  tail_return   = (tail_pending & tail_stored) ? (frame_blocks - tail_popped) : 9'd0;

    // chain-free engine and initial list
    wire        free_start_ok = ~tail_pending & ~write_last & init_done;
    assign ec_ready = free_start_ok & ~free_busy;
    assign fc_ready = free_start_ok & ~free_busy & ~ec_valid;
    wire        free_accept   = (ec_valid & ec_ready) | (fc_valid & fc_ready & ~fc_release);
    wire        splice        = fc_valid & fc_ready & fc_release & (defer_count != 9'd0);
    wire [7:0]  free_first    = ec_valid ? ec_blk : fc_blk;

    wire [7:0]  port_sel      = nx_req ? nx_blk : free_cur;
    wire [7:0]  port_next     = next_blk[port_sel];
    assign nx_next = port_next;

    // the chain end written after a fragment takes the table's write port, and a free step waits
    wire        free_step     = free_busy & ~nx_req & ~write_last;
    wire        defer_step    = free_step & free_defer;
    wire        init_step     = ~init_done;
    wire        push          = (free_step & ~free_defer) | init_step | splice;
    wire [7:0]  push_blk      = splice ? defer_head : (init_done ? free_cur : init_count[7:0]);
    wire [7:0]  push_last     = splice ? defer_tail : push_blk;
    wire [8:0]  push_count    = splice ? defer_count : 9'd1;
    wire [8:0]  count_popped  = list_count - {7'd0, pops};
    wire        reserve       = header_accept & ~refuse;
    // both outcomes of the header are summed ahead of its decision
    wire [8:0]  free_kept     = free_blocks + return_count + (push ? push_count : 9'd0);
    wire [8:0]  free_taken    = free_kept - blocks_needed;

    // Copy of the first four words of the last stored offset-0 fragment, or of
    // all its words when it is shorter. Its head piece stays as written until a
    // later fragment of the same key overlaps it or its descriptor is taken
    // again, and either drops the copy. Its port starts as the fragment's own
    // ingress port and becomes its datagram's egress port once the context
    // pipeline places the fragment (the append or walk command of its
    // descriptor).
    reg         snoop_live;
    reg         snoop_current;
    reg         snoop_done;
    reg  [87:0] snoop_key;
    reg  [15:0] snoop_len;
    reg  [7:0]  snoop_set;
    reg  [1:0]  snoop_port;

    wire        key_match    = meta_key == snoop_key;
    wire        stored_frag  = header_accept & ~meta_bypass & ~refuse;
    wire        first_frag   = stored_frag & (meta_offset == 13'd0);
    wire        snoop_hit    = snoop_live & stored_frag & (meta_offset != 13'd0)
                               & ((key_match & ({meta_offset, 3'b000} < snoop_len)) | (da_idx == sn_desc));
    wire        snoop_word   = snoop_current & word_new & (word_count < 11'd4);
    wire        port_placed  = oc_valid & ~oc_type[1] & (oc_desc == sn_desc);
    wire [1:0]  copy_port    = port_placed ? oc_port : snoop_port;

    // every word of the fragment up to the fourth is copied by the time it is done
    assign sn_valid = snoop_live & snoop_done;
    // the copied fragment is still being written; sn_short: it ended short (its
    // copy is then dropped), kept while the reader holds the copy
    assign sn_filling = snoop_current;
    // While it is written, every word written so far is whole: the frame goes on,
    // or it ended with its payload (the tail cycle of a fragment that is not short)
    assign sn_fill_ok = in_frame | ~tail_short;

    // copied words and the copy's fields, each group on a clock gate open in the cycle that writes it
    wire        snoop_start = ~rst & first_frag & ~sn_hold;
    wire [3:0]  snoop_write;
    wire [3:0]  snoop_word_clk;
    wire        snoop_fields_clk;

    assign snoop_write[0] = ~rst & snoop_word & (word_count[1:0] == 2'd0);
    assign snoop_write[1] = ~rst & snoop_word & (word_count[1:0] == 2'd1);
    assign snoop_write[2] = ~rst & snoop_word & (word_count[1:0] == 2'd2);
    assign snoop_write[3] = ~rst & snoop_word & (word_count[1:0] == 2'd3);

    kells_icg u_cg_snoop0 (
        .clk     (clk),
        .en      (snoop_write[0]),
        .test_en (scan_en),
        .gclk    (snoop_word_clk[0])
    );

    kells_icg u_cg_snoop1 (
        .clk     (clk),
        .en      (snoop_write[1]),
        .test_en (scan_en),
        .gclk    (snoop_word_clk[1])
    );

    kells_icg u_cg_snoop2 (
        .clk     (clk),
        .en      (snoop_write[2]),
        .test_en (scan_en),
        .gclk    (snoop_word_clk[2])
    );

    kells_icg u_cg_snoop3 (
        .clk     (clk),
        .en      (snoop_write[3]),
        .test_en (scan_en),
        .gclk    (snoop_word_clk[3])
    );

    kells_icg u_cg_snoop_fields (
        .clk     (clk),
        .en      (snoop_start),
        .test_en (scan_en),
        .gclk    (snoop_fields_clk)
    );

    always @(posedge snoop_word_clk[0]) begin
        sn_word0 <= realigned;
    end

    always @(posedge snoop_word_clk[1]) begin
        sn_word1 <= realigned;
    end

    always @(posedge snoop_word_clk[2]) begin
        sn_word2 <= realigned;
    end

    always @(posedge snoop_word_clk[3]) begin
        sn_word3 <= realigned;
    end

    // An offset-0 fragment has MF set, so its length is a multiple of 8 bytes.
    always @(posedge snoop_fields_clk) begin
        snoop_key  <= meta_key;
        snoop_len  <= meta_len;
        snoop_set  <= meta_set;
        sn_desc    <= da_idx;
        sn_blk     <= first_block;
        sn_halves  <= (meta_len >= 16'd64) ? 4'd8 : {1'b0, meta_len[5:3]};
        sn_whole   <= meta_len <= 16'd64;
    end

    always @(posedge clk) begin
        if (rst) begin
            snoop_live    <= 1'b0;
            snoop_current <= 1'b0;
            snoop_done    <= 1'b0;
            sn_short      <= 1'b0;
            lh_valid      <= 1'b0;
        end else begin
            lh_valid <= stored_frag & ~meta_mf & (meta_offset != 13'd0);
            lh_port  <= (snoop_live & key_match) ? copy_port : meta_port;

            if (tail_pending & snoop_current) begin
                snoop_current <= 1'b0;
                snoop_done    <= 1'b1;
                sn_short      <= tail_short;
                if (tail_short) begin
                    snoop_live <= 1'b0;
                end
            end

            // a new offset-0 fragment replaces the copy unless the reader is using it
            if (first_frag & ~sn_hold) begin
                snoop_live    <= 1'b1;
                snoop_current <= 1'b1;
                snoop_done    <= 1'b0;
                sn_short      <= 1'b0;
            end else if ((first_frag & sn_hold) | snoop_hit) begin
                snoop_live    <= 1'b0;
                snoop_current <= 1'b0;
            end
        end
    end

    // The copy's datagram: the one whose list has the copied fragment as its
    // head. It completes when an in-order or a walk completion names that head
    // (copy_complete); the copy is then closed until a new copy starts.
    // Fragments reach the context pipeline and the ordering engine in arrival
    // order, and a datagram's completion goes out after the command (append or
    // walk) of each of its pieces, the completing fragment's aside, which has
    // MF clear for an in-order completion and so is never a record. A fragment
    // of the key stored after the completing fragment belongs to a later
    // datagram, and its command comes after the completion: a header of the
    // set issues at least four cycles after the completing header; after a
    // walk that completes, only once its result is written and its completion
    // is sent or held (wc_held stops the headers). So a record belongs to the
    // copy's datagram exactly when its fragment was placed (append or walk
    // command of its descriptor) before the completion. At the completion a
    // record not placed is dropped, in that cycle for the reader as well, and
    // a closed copy takes no record.
    reg         snoop_closed;
    wire        copy_complete = (cc_valid & (cc_head == sn_desc)) | (wc_valid & (wc_head == sn_desc));
    wire        copy_closed   = snoop_closed | copy_complete;

    always @(posedge clk) begin
        if (rst) begin
            snoop_closed <= 1'b0;
        end else if (snoop_start) begin
            snoop_closed <= 1'b0;
        end else if (copy_complete) begin
            snoop_closed <= 1'b1;
        end
    end

    // Record of the second piece: the fragment stored after the copied one, with
    // its key and MF set, that starts where the copied fragment ends, while the
    // copy is open. It is the piece after the copied head, as written, until a
    // later fragment of the key overlaps it or its descriptor is taken again.
    // A new offset-0 fragment or a drop of the copy drops it too, and so does
    // the completion of the copy's datagram before the record's fragment is
    // placed (sp_void).
    // With no record, a stop ahead that links the copied fragment to a piece
    // stored before it (sp_link: no skip, its own chain, MF set, starting where
    // the copied fragment ends) records that piece. A fragment of the key stored
    // before the link that overlaps the piece walks after the stop ahead and
    // changes the piece, and the change drops the record (sp_changed); the drops
    // above hold for fragments stored after it. The fields' multiplexers select
    // on the stop ahead alone (sa_copy), off the header decision's paths, so a
    // fragment is not taken in that cycle.
    reg         sp_live;
    wire        sp_fields_clk;
    wire        sp_drop = first_frag | snoop_hit
                          | (sp_live & stored_frag & ((key_match & ({meta_offset, 3'b000} < sp_end))
                                                      | (da_idx == sp_desc)));
    wire        sa_copy = sa_valid & (sa_head == sn_desc);
    wire        sp_take = snoop_live & stored_frag & key_match & meta_mf & ({meta_offset, 3'b000} == snoop_len)
                          & ~sp_drop & ~sa_copy & ~copy_closed;
    wire        sp_link = snoop_live & sa_copy & ~sp_live & ~sp_drop;
    wire        sp_changed = sp_live & tp_valid & (tp_idx == sp_desc);
    // the record's fragment is placed: its command, or a stop ahead that links
    // the copied fragment to it in the list
    reg         sp_placed;
    wire        sp_void = copy_complete & ~sp_placed;

    assign sp_valid = sp_live & sn_valid & ~sp_void;

    always @(posedge clk) begin
        if (rst) begin
            sp_placed <= 1'b0;
        end else if (sp_take) begin
            sp_placed <= 1'b0;
        end else if (sp_link | (oc_valid & ~oc_type[1] & (oc_desc == sp_desc))) begin
            sp_placed <= 1'b1;
        end
    end

    kells_icg u_cg_sp_fields (
        .clk     (clk),
        .en      (~rst & (sp_take | sp_link)),
        .test_en (scan_en),
        .gclk    (sp_fields_clk)
    );

    always @(posedge sp_fields_clk) begin
        sp_desc <= sa_copy ? sa_desc : da_idx;
        sp_blk  <= sa_copy ? sa_blk : first_block;
        sp_len  <= sa_copy ? sa_len : meta_len[14:0];
        sp_end  <= sa_copy ? sa_end : ({meta_offset, 3'b000} + meta_len);
    end

    always @(posedge clk) begin
        if (rst) begin
            sp_live <= 1'b0;
        end else if (sp_drop) begin
            sp_live <= 1'b0;
        end else if (sp_take | sp_link) begin
            sp_live <= 1'b1;
        end else if (sp_changed | sp_void) begin
            sp_live <= 1'b0;
        end
    end

    // Older copy: a new offset-0 fragment of another key that replaces a whole,
    // valid copy moves it here, unless the reader is injecting the older copy or
    // the new fragment takes the copy's descriptor again. It stays as it is until
    // a stored fragment of its set starts below its end (its key's fragments
    // that overlap it, and a new offset-0 fragment of its key, among them) or
    // takes its descriptor again. The set stands for the key: a drop by another
    // key of the set costs only the copy.
    reg  [7:0]  so_set;
    reg  [12:0] so_units;
    wire        so_clk;
    wire        so_shift = snoop_start & sn_valid & ~key_match & ~so_hold & (da_idx != sn_desc);
    wire        so_drop  = stored_frag & (((meta_set == so_set) & (meta_offset < so_units)) | (da_idx == so_desc));

    kells_icg u_cg_so (
        .clk     (clk),
        .en      (so_shift),
        .test_en (scan_en),
        .gclk    (so_clk)
    );

    always @(posedge so_clk) begin
        so_word0  <= sn_word0;
        so_word1  <= sn_word1;
        so_word2  <= sn_word2;
        so_word3  <= sn_word3;
        so_desc   <= sn_desc;
        so_blk    <= sn_blk;
        so_halves <= sn_halves;
        so_whole  <= sn_whole;
        so_set    <= snoop_set;
        so_units  <= snoop_len[15:3];
    end

    always @(posedge clk) begin
        if (rst) begin
            so_valid <= 1'b0;
        end else if (so_shift) begin
            so_valid <= 1'b1;
        end else if (so_drop) begin
            so_valid <= 1'b0;
        end
    end

    // Third copy: a shift of the older copy moves a valid older copy here, unless
    // the new fragment drops it (a fragment of its set that starts below its end,
    // or that takes its descriptor again) or the reader is injecting the third
    // copy. Its drops are the older copy's, by its own set, end and descriptor.
    reg  [7:0]  st_set;
    reg  [12:0] st_units;
    wire        st_clk;
    wire        st_shift = so_shift & so_valid & ~so_drop & ~st_hold;
    wire        st_drop  = stored_frag & (((meta_set == st_set) & (meta_offset < st_units)) | (da_idx == st_desc));

    kells_icg u_cg_st (
        .clk     (clk),
        .en      (st_shift),
        .test_en (scan_en),
        .gclk    (st_clk)
    );

    always @(posedge st_clk) begin
        st_word0  <= so_word0;
        st_word1  <= so_word1;
        st_word2  <= so_word2;
        st_word3  <= so_word3;
        st_desc   <= so_desc;
        st_blk    <= so_blk;
        st_halves <= so_halves;
        st_whole  <= so_whole;
        st_set    <= so_set;
        st_units  <= so_units;
    end

    always @(posedge clk) begin
        if (rst) begin
            st_valid <= 1'b0;
        end else if (st_shift) begin
            st_valid <= 1'b1;
        end else if (st_drop) begin
            st_valid <= 1'b0;
        end
    end

    // Record of the third piece: the fragment stored after the recorded second
    // piece, with the copy's key and MF set, that starts where the second piece
    // ends, while the copy is open. Its drops are the second piece's, those of
    // its own end and descriptor, and the completion of the copy's datagram
    // before its fragment is placed (s3_void).
    reg         s3_live;
    reg         s3_placed;
    wire        s3_fields_clk;
    wire        s3_void = copy_complete & ~s3_placed;
    wire        s3_drop = sp_drop | sp_take | sp_link | sp_changed | sp_void | s3_void
                          | (s3_live & stored_frag & ((key_match & ({meta_offset, 3'b000} < s3_end))
                                                      | (da_idx == s3_desc)));
    wire        s3_take = sp_live & stored_frag & key_match & meta_mf & ({meta_offset, 3'b000} == sp_end)
                          & ~s3_drop & ~copy_closed;

    assign s3_valid = s3_live & sp_valid & ~s3_void;

    always @(posedge clk) begin
        if (rst) begin
            s3_placed <= 1'b0;
        end else if (s3_take) begin
            s3_placed <= 1'b0;
        end else if (oc_valid & ~oc_type[1] & (oc_desc == s3_desc)) begin
            s3_placed <= 1'b1;
        end
    end

    kells_icg u_cg_s3_fields (
        .clk     (clk),
        .en      (~rst & s3_take),
        .test_en (scan_en),
        .gclk    (s3_fields_clk)
    );

    always @(posedge s3_fields_clk) begin
        s3_desc <= da_idx;
        s3_blk  <= first_block;
        s3_len  <= meta_len[14:0];
        s3_end  <= {meta_offset, 3'b000} + meta_len;
    end

    always @(posedge clk) begin
        if (rst) begin
            s3_live <= 1'b0;
        end else if (s3_drop) begin
            s3_live <= 1'b0;
        end else if (s3_take) begin
            s3_live <= 1'b1;
        end
    end

    // The copy's port: the fragment's ingress port at a new copy, then the
    // egress port that the placing command carries. Command types 0 and 1
    // (append, walk) place a fragment; an eviction or a drop places none.
    always @(posedge clk) begin
        if (snoop_start) begin
            snoop_port <= meta_port;
        end else if (port_placed) begin
            snoop_port <= oc_port;
        end
    end

    assign short_hit = short_map[short_query_blk];
    assign wr_words  = word_count;

    // Reader word port: the writer wins a bank clash. A read of the word that is
    // being written takes the write data instead. An early read (rd_early) asks
    // for the word that the realigner produces in this cycle: it reads no bank
    // and takes the write stage's word in the next cycle, so that the reader can
    // follow the writer in step.
    // The word that a short fragment's last beat completes is not offered for an early
    // read: the chain's short mark, set at that beat, stops its read from the next cycle on.
    assign wr_word_new = word_new & ~eof_cut;
    wire   rd_clash   = rd_req & write_we & (write_bank == rd_bank);
    wire   rd_forward = rd_clash & (write_row == rd_row) & ~rd_early;
    assign rd_gnt = rd_req & (rd_early | ~(rd_clash & ~rd_forward));

    assign busy = ff_valid | in_frame | tail_pending | write_we | write_last | write_done
                  | hdr_valid | bp_valid | free_busy | ~init_done | fc_valid | ec_valid
                  | rd_req | ev_bypass | ev_refused | ev_short | ev_drop | lh_valid | pop_owed
                  | (return_count != 9'd0);

    // free list, deferred list and table, one write port
    wire        link_write = write_last | (push & (count_popped != 9'd0)) | (defer_step & (defer_count != 9'd0));
    wire [7:0]  link_addr  = write_last ? write_row : (defer_step ? defer_tail : list_tail);
    wire [7:0]  link_data  = write_last ? write_row : (defer_step ? free_cur : push_blk);

    // one clock gate per word, open in the cycle that writes the word
    genvar w;
    generate
        for (w = 0; w < 256; w = w + 1) begin : g_next_blk
            reg [7:0] word;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (link_write & (link_addr == w)),
                .test_en (scan_en),
                .gclk    (next_blk_clk[w])
            );

            always @(posedge next_blk_clk[w]) begin
                word <= link_data;
            end

            assign next_blk[w] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            list_head   <= 8'd0;
            list_tail   <= 8'd0;
            list_count  <= 9'd0;
            free_blocks <= 9'd0;
            return_count <= 9'd0;
            init_count  <= 9'd0;
            init_done   <= 1'b0;
            free_busy   <= 1'b0;
            free_defer  <= 1'b0;
            pop_owed    <= 1'b0;
            defer_count <= 9'd0;
        end else begin
            pop_owed <= 1'b0;
            if (push) begin
                list_tail <= push_last;
            end
            if (push & (count_popped == 9'd0)) begin
                list_head <= push_blk;
            end else if (pop_owed | (pops != 2'd0)) begin
                list_head <= head_next;
                pop_owed  <= (pops == 2'd2) & (count_popped != 9'd0);
            end
            list_count  <= count_popped + (push ? push_count : 9'd0);
            // blocks reserved but not used by a short fragment come back a cycle after its end
            return_count <= tail_return;
            free_blocks  <= reserve ? free_taken : free_kept;

            if (defer_step) begin
                defer_tail <= free_cur;
                if (defer_count == 9'd0) begin
                    defer_head <= free_cur;
                end
            end
            if (splice) begin
                defer_count <= 9'd0;
            end else begin
                defer_count <= defer_count + {8'd0, defer_step};
            end

            if (init_step) begin
                init_count <= init_count + 9'd1;
                if (init_count == 9'd255) begin
                    init_done <= 1'b1;
                end
            end

            if (free_accept) begin
                free_busy  <= 1'b1;
                free_cur   <= free_first;
                free_defer <= ~ec_valid & ~fc_direct;
            end else if (free_step) begin
                if (port_next == free_cur) begin
                    free_busy <= 1'b0;
                end else begin
                    free_cur <= port_next;
                end
            end
        end
    end

    // Short map: set at a short fragment's last beat, so that it is up in the cycle in which
    // word_count first counts the word that the beat completes, and in which the flush word
    // is made; a frame of one beat sets it in its tail cycle. Cleared when the chain is freed.
    wire        short_set = (frame_stored & eof_cut) | (tail_pending & tail_stored & tail_short);

    always @(posedge clk) begin
        if (init_step) begin
            short_map[init_count[7:0]] <= 1'b0;
        end
        if (free_accept) begin
            short_map[free_first] <= 1'b0;
        end
        if (short_set) begin
            short_map[frame_first] <= 1'b1;
        end
    end

    // Fields taken at a header: the frame's own, the context header's and the bypass
    // record's, each group on a clock gate open in the cycle that writes it.
    wire        frame_write  = ~rst & header_accept;
    wire        hdr_write    = frame_write & ~meta_bypass;
    wire        bypass_write = frame_write & meta_bypass;
    wire        frame_clk;
    wire        hdr_clk;
    wire        bypass_clk;

    kells_icg u_cg_frame (
        .clk     (clk),
        .en      (frame_write),
        .test_en (scan_en),
        .gclk    (frame_clk)
    );

    kells_icg u_cg_header (
        .clk     (clk),
        .en      (hdr_write),
        .test_en (scan_en),
        .gclk    (hdr_clk)
    );

    kells_icg u_cg_bypass (
        .clk     (clk),
        .en      (bypass_write),
        .test_en (scan_en),
        .gclk    (bypass_clk)
    );

    always @(posedge frame_clk) begin
        frame_shift      <= meta_start[3:0];
        frame_start_beat <= meta_start[6:4];
        payload_end      <= {8'd0, meta_start} + meta_len[14:0];
        frame_len        <= meta_len[14:0];
        frame_words      <= meta_len[14:4] + {10'd0, meta_len[3:0] != 4'd0};
        frame_first      <= first_block;
    end

    always @(posedge hdr_clk) begin
        hdr_key     <= meta_key;
        hdr_set     <= meta_set;
        hdr_offset  <= meta_offset;
        hdr_mf      <= meta_mf;
        hdr_len     <= meta_len;
        hdr_port    <= meta_port;
        hdr_desc    <= da_idx;
        hdr_blk     <= first_block;
        hdr_refused <= refuse;
        hdr_seq     <= seq_count;
    end

    always @(posedge bypass_clk) begin
        bp_blk   <= first_block;
        bp_bytes <= meta_len[14:0];
        bp_port  <= meta_port;
        bp_proto <= meta_key[23:16];
    end

    // frame processing
    always @(posedge clk) begin
        if (rst) begin
            in_frame      <= 1'b0;
            frame_stored  <= 1'b0;
            tail_pending  <= 1'b0;
            tail_stored   <= 1'b0;
            tail_flush    <= 1'b0;
            tail_short    <= 1'b0;
            tail_has_seq <= 1'b0;
            hdr_valid     <= 1'b0;
            bp_valid      <= 1'b0;
            seq_count     <= 8'd0;
            wr_busy       <= 1'b0;
            ev_bypass     <= 1'b0;
            ev_refused    <= 1'b0;
            ev_short      <= 1'b0;
            ev_drop       <= 1'b0;
        end else begin
            ev_bypass  <= 1'b0;
            ev_refused <= 1'b0;
            ev_drop    <= 1'b0;
            ev_short   <= tail_pending & tail_stored & tail_short;
            bp_valid   <= 1'b0;
            if (hdr_ready) begin
                hdr_valid <= 1'b0;
            end

            // fragment end
            if (tail_pending) begin
                tail_pending <= 1'b0;
                word_count   <= tail_words;
                wr_busy      <= 1'b0;
            end

            // header
            if (header_accept) begin
                in_frame         <= 1'b1;
                frame_stored     <= ~refuse;
                beat_count       <= 12'd1;
                word_count       <= 11'd0;
                prev_beat        <= ff_data;
                word_row         <= first_block;
                ev_refused       <= refuse;
                if (~refuse) begin
                    wr_busy <= 1'b1;
                    wr_blk  <= first_block;
                end
                if (meta_bypass) begin
                    bp_valid   <= ~refuse;
                    ev_bypass  <= ~refuse;
                    ev_drop    <= refuse;
                end else begin
                    hdr_valid   <= 1'b1;
                    seq_count   <= seq_count + 8'd1;
                end
                tail_has_seq <= ~meta_bypass;
                if (ff_eof) begin
                    in_frame     <= 1'b0;
                    tail_pending <= 1'b1;
                    tail_stored  <= ~refuse;
                    tail_flush   <= 1'b0;
                    tail_short   <= 1'b1;
                end
            end

            // body beats
            if (body_accept) begin
                prev_beat  <= ff_data;
                word_count <= words_after;
                if (beat_count != 12'hFFF) begin
                    beat_count <= beat_count + 12'd1;
                end
                if (body_pop) begin
                    word_row <= list_head;
                end
                if (ff_eof) begin
                    in_frame     <= 1'b0;
                    tail_pending <= 1'b1;
                    tail_stored  <= frame_stored;
                    tail_flush   <= eof_flush;
                    tail_short   <= eof_short;
                end
            end
        end
    end

    // write stage
    always @(posedge clk) begin
        if (rst) begin
            write_we    <= 1'b0;
            write_last  <= 1'b0;
            write_done  <= 1'b0;
            wr_done_seq <= 8'hFF;
            wr_done_any <= 1'b0;
            tail_seq    <= 8'd0;
        end else begin
            write_we   <= 1'b0;
            write_last <= 1'b0;
            write_done <= 1'b0;
            if (header_accept & ~meta_bypass) begin
                tail_seq <= seq_count;
            end

            if (body_word) begin
                write_we   <= 1'b1;
                write_bank <= word_count[1:0];
                write_row  <= body_pop ? list_head : word_row;
                write_data <= realigned;
            end

            if (tail_pending) begin
                write_we   <= tail_flush;
                write_bank <= word_count[1:0];
                write_row  <= tail_pop ? list_head : word_row;
                // the flush word takes the last beat's bytes; the rest lies past the payload
                write_data <= realigned;
                write_last <= tail_stored;
                write_done <= tail_has_seq;
                write_seq  <= tail_seq;
            end

            if (write_done) begin
                wr_done_seq <= write_seq;
                wr_done_any <= 1'b1;
            end
        end
    end

    // banks
    wire [3:0]   bank_write;
    wire [3:0]   bank_read;
    wire [127:0] bank_rdata [0:3];
    reg  [1:0]   read_bank_q;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_sel
            assign bank_write[b] = write_we & (write_bank == b);
            assign bank_read[b]  = rd_gnt & ~rd_forward & ~rd_early & (rd_bank == b);
        end
    endgenerate

    kells_sram_256x128 u_bank0 (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (bank_write[0] | bank_read[0]),
        .we      (bank_write[0]),
        .addr    (bank_write[0] ? write_row : rd_row),
        .wdata   (write_data),
        .rdata   (bank_rdata[0])
    );

    kells_sram_256x128 u_bank1 (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (bank_write[1] | bank_read[1]),
        .we      (bank_write[1]),
        .addr    (bank_write[1] ? write_row : rd_row),
        .wdata   (write_data),
        .rdata   (bank_rdata[1])
    );

    kells_sram_256x128 u_bank2 (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (bank_write[2] | bank_read[2]),
        .we      (bank_write[2]),
        .addr    (bank_write[2] ? write_row : rd_row),
        .wdata   (write_data),
        .rdata   (bank_rdata[2])
    );

    kells_sram_256x128 u_bank3 (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (bank_write[3] | bank_read[3]),
        .we      (bank_write[3]),
        .addr    (bank_write[3] ? write_row : rd_row),
        .wdata   (write_data),
        .rdata   (bank_rdata[3])
    );

    reg          forward_q;
    reg          early_q;
    reg  [127:0] forward_data;
    wire         forward_clk;

    always @(posedge clk) begin
        if (rd_gnt) begin
            read_bank_q <= rd_bank;
            forward_q   <= rd_forward | rd_early;
            early_q     <= rd_early;
        end
    end

    // forwarded word, on a clock gate open in the cycle that takes it
    kells_icg u_cg_forward (
        .clk     (clk),
        .en      (~rst & rd_forward),
        .test_en (scan_en),
        .gclk    (forward_clk)
    );

    always @(posedge forward_clk) begin
        forward_data <= write_data;
    end

    always @(*) begin
        rd_data = forward_q ? (early_q ? write_data : forward_data) : bank_rdata[read_bank_q];
    end

    // an early read is of the word that the realigner produces, in its bank and row
    wire [7:0] new_row = (body_pop | tail_pop) ? list_head : word_row;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(rd_req & rd_early & ~(word_new & (rd_bank == word_count[1:0]) & (rd_row == new_row))))
                else $error("kells_bufwr: early read of a word that is not being realigned");
        end
    end

endmodule
