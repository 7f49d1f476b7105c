// Reassembly slice: pin registers, input FIFO, writer, context pipeline,
// ordering engine, reader, timeout scanner and ring station. Four root clock
// gates cover the input FIFO's storage, the writer with the ordering engine,
// the reader and the context pipeline; the pin registers, FIFO control,
// scanner, register file and ring stay ungated.
module kells_slice (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst,
    input  wire         ring_rst,
    input  wire [2:0]   slice_id,

    input  wire         d_valid,
    input  wire         d_sof,
    input  wire         d_eof,
    input  wire [127:0] d_data,
    input  wire [15:0]  d_keep,
    input  wire [135:0] d_meta,
    output wire         d_credit,

    output reg          x_req,
    input  wire         x_grant,
    output reg          x_release,
    output reg          x_valid,
    output reg          x_sof,
    output reg          x_eof,
    output reg  [127:0] x_data,
    output reg  [15:0]  x_keep,
    output reg  [1:0]   x_port,
    input  wire         x_credit,

    input  wire [7:0]   ring_in,
    input  wire         ring_in_frame,
    output wire [7:0]   ring_out,
    output wire         ring_out_frame,

    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    // scan chains are inserted after synthesis
    assign scan_out = 2'b00;
    wire unused_scan = &{scan_in};

    // input pin registers; the core reset is registered at its pin like every other input
    reg         core_rst;
    reg         in_valid;
    reg         in_sof;
    reg         in_eof;
    reg [127:0] in_data;
    reg [15:0]  in_keep;
    reg [135:0] in_meta;
    reg         grant_in;
    reg         credit_in;

    always @(posedge clk) begin
        core_rst <= rst;
    end

    // context table cleared and writer's block list built after reset
    wire        init_done;
    wire        buffer_ready;

    // Dispatch beats are ignored until the context clearing after reset is over and the
    // writer's block list is built, since the first credit follows both.
    always @(posedge clk) begin
        if (core_rst) begin
            in_valid  <= 1'b0;
            grant_in  <= 1'b0;
            credit_in <= 1'b0;
        end else begin
            in_valid  <= d_valid & init_done & buffer_ready;
            grant_in  <= x_grant;
            credit_in <= x_credit;
        end
        in_sof  <= d_sof;
        in_eof  <= d_eof;
        in_data <= d_data;
        in_keep <= d_keep;
        in_meta <= d_meta;
    end

    // gated clocks
    wire gclk_in;
    wire gclk_wr;
    wire gclk_rd;
    wire gclk_ctx;
    wire enable_wr;
    wire enable_rd;
    wire enable_ctx;

    // the FIFO's storage takes a beat only in a cycle with in_valid set
    kells_icg u_cg_in (
        .clk     (clk),
        .en      (in_valid),
        .test_en (scan_en),
        .gclk    (gclk_in)
    );

    kells_icg u_cg_wr (
        .clk     (clk),
        .en      (enable_wr),
        .test_en (scan_en),
        .gclk    (gclk_wr)
    );

    kells_icg u_cg_rd (
        .clk     (clk),
        .en      (enable_rd),
        .test_en (scan_en),
        .gclk    (gclk_rd)
    );

    kells_icg u_cg_ctx (
        .clk     (clk),
        .en      (enable_ctx),
        .test_en (scan_en),
        .gclk    (gclk_ctx)
    );

    // input FIFO to writer
    wire         ff_valid;
    wire         ff_sof;
    wire         ff_eof;
    wire [127:0] ff_data;
    wire [4:0]   ff_bytes;
    wire [135:0] ff_meta;
    wire [8:0]   ff_blocks;
    wire         ff_over_end;
    wire         ff_pop;

    // header
    wire         hdr_valid;
    wire         hdr_ready;
    wire [87:0]  hdr_key;
    wire [7:0]   hdr_set;
    wire [12:0]  hdr_offset;
    wire         hdr_mf;
    wire [15:0]  hdr_len;
    wire [1:0]   hdr_port;
    wire [7:0]   hdr_desc;
    wire [7:0]   hdr_blk;
    wire         hdr_refused;
    wire [7:0]   hdr_seq;

    // descriptor allocation
    wire         da_avail;
    wire [7:0]   da_idx;
    wire         da_take;
    wire [8:0]   da_free_count;

    // writer state
    wire         wr_busy;
    wire [7:0]   wr_blk;
    wire [10:0]  wr_words;
    wire         wr_word_new;
    wire [7:0]   wr_done_seq;
    wire         wr_done_any;
    wire [7:0]   short_query_blk;
    wire         short_hit;

    // commands and results
    wire         oc_valid;
    wire         oc_ready;
    wire [1:0]   oc_type;
    wire [7:0]   oc_set;
    wire         oc_way;
    wire [127:0] oc_entry;
    wire [7:0]   oc_desc;
    wire [12:0]  oc_offset;
    wire [15:0]  oc_len;
    wire [7:0]   oc_blk;
    wire         oc_mf;
    wire [7:0]   oc_seq;
    wire [7:0]   oc_idx;
    wire [7:0]   oc_done_idx;
    wire         or_valid;
    wire         or_ready;
    wire [7:0]   or_set;
    wire         or_way;
    wire [127:0] or_entry;
    wire         or_next;
    wire [7:0]   or_next_set;

    // stop ahead and changed pieces, for the writer's second-piece record
    wire         sa_valid;
    wire [7:0]   sa_head;
    wire [7:0]   sa_desc;
    wire [7:0]   sa_blk;
    wire [14:0]  sa_len;
    wire [15:0]  sa_end;
    wire         tp_valid;
    wire [7:0]   tp_idx;

    // completions
    wire         cc_valid;
    wire [7:0]   cc_head;
    wire [7:0]   cc_old_tail;
    wire [7:0]   cc_last;
    wire [63:0]  cc_last_word;
    wire [14:0]  cc_bytes;
    wire [1:0]   cc_port;
    wire [7:0]   cc_proto;
    wire         cc_discard;
    wire [7:0]   cc_prior_idx;
    wire         wc_valid;
    wire [7:0]   wc_head;
    wire [7:0]   wc_tail;
    wire [14:0]  wc_bytes;
    wire [1:0]   wc_port;
    wire [7:0]   wc_proto;
    wire         wc_discard;
    wire         bp_valid;
    wire [7:0]   bp_blk;
    wire [14:0]  bp_bytes;
    wire [1:0]   bp_port;
    wire [7:0]   bp_proto;
    wire         rq_space;

    // descriptor reads and frees
    wire         pr_req;
    wire         pr_walk;
    wire [7:0]   pr_idx;
    wire         pr_gnt;
    wire         pr_rvalid;
    wire [63:0]  pr_rdata;
    wire         fd_valid;
    wire [7:0]   fd_idx;
    wire         fc_valid;
    wire [7:0]   fc_blk;
    wire         fc_release;
    wire         fc_direct;
    wire         fc_ready;
    wire         ec_valid;
    wire [7:0]   ec_blk;
    wire         ec_ready;

    // reader buffer ports
    wire         rd_req;
    wire [1:0]   rd_bank;
    wire [7:0]   rd_row;
    wire         rd_early;
    wire         rd_gnt;
    wire [127:0] rd_data;
    wire         nx_req;
    wire [7:0]   nx_blk;
    wire [7:0]   nx_next;

    // first-word copy and last-fragment hint
    wire         sn_valid;
    wire [7:0]   sn_desc;
    wire [7:0]   sn_blk;
    wire [3:0]   sn_halves;
    wire         sn_whole;
    wire [127:0] sn_word0;
    wire [127:0] sn_word1;
    wire [127:0] sn_word2;
    wire [127:0] sn_word3;
    wire         sn_hold;
    wire         sp_valid;
    wire [7:0]   sp_desc;
    wire [7:0]   sp_blk;
    wire [14:0]  sp_len;
    wire [15:0]  sp_end;
    wire         lh_valid;
    wire [1:0]   lh_port;
    wire         wh_valid;
    wire [1:0]   wh_port;
    wire         wc_open;
    wire         wc_held;
    wire         pk_valid;
    wire         sn_filling;
    wire         sn_short;
    wire         sn_fill_ok;
    wire         so_valid;
    wire [7:0]   so_desc;
    wire [7:0]   so_blk;
    wire [3:0]   so_halves;
    wire         so_whole;
    wire [127:0] so_word0;
    wire [127:0] so_word1;
    wire [127:0] so_word2;
    wire [127:0] so_word3;
    wire         so_hold;
    wire         st_valid;
    wire [7:0]   st_desc;
    wire [7:0]   st_blk;
    wire [3:0]   st_halves;
    wire         st_whole;
    wire [127:0] st_word0;
    wire [127:0] st_word1;
    wire [127:0] st_word2;
    wire [127:0] st_word3;
    wire         st_hold;
    wire         s3_valid;
    wire [7:0]   s3_desc;
    wire [7:0]   s3_blk;
    wire [14:0]  s3_len;
    wire [15:0]  s3_end;
    wire [7:0]   pk_idx;
    wire         wc_pair;
    wire [7:0]   wc_last;
    wire [22:0]  wc_last_word;
    wire [7:0]   wc_head_blk;

    // scanner
    wire         sv_valid;
    wire [7:0]   sv_set;
    wire         sv_take;
    wire [6:0]   now_ts;
    wire         tick;
    wire         sweep_late;

    // registers
    wire         reg_wr;
    wire         reg_rd;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [31:0]  reg_rdata;
    wire [31:0]  tick_period;
    wire [6:0]   timeout;
    wire         scan_enable;

    // status and events
    wire [8:0]   free_blocks;
    wire         writer_busy;
    wire         order_busy;
    wire         reader_busy;
    wire         ctx_busy;
    wire         scanner_busy;
    wire         ev_accepted;
    wire         ev_sent;
    wire         ev_drop_ctx;
    wire         ev_drop_rd;
    wire         ev_drop_wr;
    wire         ev_timeout;
    wire         ev_bypass;
    wire         ev_refused_wr;
    wire         ev_refused_ctx;
    wire         ev_short;
    wire         unused_status = &{tick, sweep_late, scanner_busy};

    // reader outputs toward the pins
    wire         out_req;
    wire [1:0]   out_port;
    wire         out_release;
    wire         out_valid;
    wire         out_sof;
    wire         out_eof;
    wire [127:0] out_data;
    wire [15:0]  out_keep;

    // clock enables: a unit's clock runs in reset, and while it has work or an input for it
    // (the writer's records take the in-order completion, cc_valid; wc_valid is in order_busy)
    assign enable_wr  = core_rst | ff_valid | writer_busy | order_busy | oc_valid | pk_valid | pr_req | fd_valid
                        | fc_valid | rd_req | cc_valid;
    assign enable_rd  = core_rst | cc_valid | wc_valid | bp_valid | lh_valid | wh_valid | reader_busy | grant_in
                        | credit_in;
    assign enable_ctx = core_rst | hdr_valid | or_valid | sv_valid | ctx_busy;

    kells_infifo u_infifo (
        .clk       (clk),
        .store_clk (gclk_in),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .init_done (init_done & buffer_ready),
        .in_valid  (in_valid),
        .in_sof    (in_sof),
        .in_eof    (in_eof),
        .in_data   (in_data),
        .in_keep   (in_keep),
        .in_meta   (in_meta),
        .ff_valid  (ff_valid),
        .ff_sof    (ff_sof),
        .ff_eof    (ff_eof),
        .ff_data   (ff_data),
        .ff_bytes  (ff_bytes),
        .ff_meta   (ff_meta),
        .ff_blocks   (ff_blocks),
        .ff_over_end (ff_over_end),
        .ff_pop    (ff_pop),
        .d_credit  (d_credit)
    );

    kells_bufwr u_bufwr (
        .clk             (gclk_wr),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .ff_valid        (ff_valid),
        .ff_sof          (ff_sof),
        .ff_eof          (ff_eof),
        .ff_data         (ff_data),
        .ff_bytes        (ff_bytes),
        .ff_meta         (ff_meta),
        .ff_blocks       (ff_blocks),
        .ff_over_end     (ff_over_end),
        .ff_pop          (ff_pop),
        .da_avail        (da_avail),
        .da_idx          (da_idx),
        .da_take         (da_take),
        .hdr_valid       (hdr_valid),
        .hdr_ready       (hdr_ready),
        .hdr_key         (hdr_key),
        .hdr_set         (hdr_set),
        .hdr_offset      (hdr_offset),
        .hdr_mf          (hdr_mf),
        .hdr_len         (hdr_len),
        .hdr_port        (hdr_port),
        .hdr_desc        (hdr_desc),
        .hdr_blk         (hdr_blk),
        .hdr_refused     (hdr_refused),
        .hdr_seq         (hdr_seq),
        .rq_space        (rq_space),
        .bp_valid        (bp_valid),
        .bp_blk          (bp_blk),
        .bp_bytes        (bp_bytes),
        .bp_port         (bp_port),
        .bp_proto        (bp_proto),
        .wr_busy         (wr_busy),
        .wr_blk          (wr_blk),
        .wr_words        (wr_words),
        .wr_word_new     (wr_word_new),
        .wr_done_seq     (wr_done_seq),
        .wr_done_any     (wr_done_any),
        .short_query_blk (short_query_blk),
        .short_hit       (short_hit),
        .fc_valid        (fc_valid),
        .fc_blk          (fc_blk),
        .fc_release      (fc_release),
        .fc_direct       (fc_direct),
        .fc_ready        (fc_ready),
        .ec_valid        (ec_valid),
        .ec_blk          (ec_blk),
        .ec_ready        (ec_ready),
        .rd_req          (rd_req),
        .rd_bank         (rd_bank),
        .rd_row          (rd_row),
        .rd_early        (rd_early),
        .rd_gnt          (rd_gnt),
        .rd_data         (rd_data),
        .nx_req          (nx_req),
        .nx_blk          (nx_blk),
        .nx_next         (nx_next),
        .sn_valid        (sn_valid),
        .sn_desc         (sn_desc),
        .sn_blk          (sn_blk),
        .sn_halves       (sn_halves),
        .sn_whole        (sn_whole),
        .sn_word0        (sn_word0),
        .sn_word1        (sn_word1),
        .sn_word2        (sn_word2),
        .sn_word3        (sn_word3),
        .sn_hold         (sn_hold),
        .sp_valid        (sp_valid),
        .sp_desc         (sp_desc),
        .sp_blk          (sp_blk),
        .sp_len          (sp_len),
        .sp_end          (sp_end),
        .sn_filling      (sn_filling),
        .sn_short        (sn_short),
        .sn_fill_ok      (sn_fill_ok),
        .so_valid        (so_valid),
        .so_desc         (so_desc),
        .so_blk          (so_blk),
        .so_halves       (so_halves),
        .so_whole        (so_whole),
        .so_word0        (so_word0),
        .so_word1        (so_word1),
        .so_word2        (so_word2),
        .so_word3        (so_word3),
        .so_hold         (so_hold),
        .st_valid        (st_valid),
        .st_desc         (st_desc),
        .st_blk          (st_blk),
        .st_halves       (st_halves),
        .st_whole        (st_whole),
        .st_word0        (st_word0),
        .st_word1        (st_word1),
        .st_word2        (st_word2),
        .st_word3        (st_word3),
        .st_hold         (st_hold),
        .s3_valid        (s3_valid),
        .s3_desc         (s3_desc),
        .s3_blk          (s3_blk),
        .s3_len          (s3_len),
        .s3_end          (s3_end),
        .lh_valid        (lh_valid),
        .lh_port         (lh_port),
        .oc_valid        (oc_valid),
        .oc_type         (oc_type),
        .oc_desc         (oc_desc),
        .oc_port         (oc_entry[127:126]),
        .sa_valid        (sa_valid),
        .sa_head         (sa_head),
        .sa_desc         (sa_desc),
        .sa_blk          (sa_blk),
        .sa_len          (sa_len),
        .sa_end          (sa_end),
        .tp_valid        (tp_valid),
        .tp_idx          (tp_idx),
        .cc_valid        (cc_valid),
        .cc_head         (cc_head),
        .wc_valid        (wc_valid),
        .wc_head         (wc_head),
        .free_blocks     (free_blocks),
        .init_done       (buffer_ready),
        .busy            (writer_busy),
        .ev_bypass       (ev_bypass),
        .ev_refused      (ev_refused_wr),
        .ev_short        (ev_short),
        .ev_drop         (ev_drop_wr)
    );

    kells_ctx u_ctx (
        .clk          (gclk_ctx),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .hdr_valid    (hdr_valid),
        .hdr_ready    (hdr_ready),
        .hdr_key      (hdr_key),
        .hdr_set      (hdr_set),
        .hdr_offset   (hdr_offset),
        .hdr_mf       (hdr_mf),
        .hdr_len      (hdr_len),
        .hdr_port     (hdr_port),
        .hdr_desc     (hdr_desc),
        .hdr_blk      (hdr_blk),
        .hdr_refused  (hdr_refused),
        .hdr_seq      (hdr_seq),
        .oc_valid     (oc_valid),
        .oc_ready     (oc_ready),
        .oc_type      (oc_type),
        .oc_set       (oc_set),
        .oc_way       (oc_way),
        .oc_entry     (oc_entry),
        .oc_desc      (oc_desc),
        .oc_offset    (oc_offset),
        .oc_len       (oc_len),
        .oc_blk       (oc_blk),
        .oc_mf        (oc_mf),
        .oc_seq       (oc_seq),
        .oc_idx       (oc_idx),
        .wr_done_seq  (wr_done_seq),
        .wr_done_any  (wr_done_any),
        .or_valid     (or_valid),
        .or_ready     (or_ready),
        .or_set       (or_set),
        .or_way       (or_way),
        .or_entry     (or_entry),
        .or_next      (or_next),
        .or_next_set  (or_next_set),
        .cc_valid     (cc_valid),
        .cc_head      (cc_head),
        .cc_old_tail  (cc_old_tail),
        .cc_last      (cc_last),
        .cc_last_word (cc_last_word),
        .cc_bytes     (cc_bytes),
        .cc_port      (cc_port),
        .cc_proto     (cc_proto),
        .cc_discard   (cc_discard),
        .cc_prior_idx (cc_prior_idx),
        .rq_space     (rq_space & ~wc_held),
        .wh_valid     (wh_valid),
        .wh_port      (wh_port),
        .pk_valid     (pk_valid),
        .pk_idx       (pk_idx),
        .sv_valid     (sv_valid),
        .sv_set       (sv_set),
        .sv_take      (sv_take),
        .now_ts       (now_ts),
        .timeout      (timeout),
        .init_done    (init_done),
        .ev_accepted  (ev_accepted),
        .ev_drop_ctx  (ev_drop_ctx),
        .ev_timeout   (ev_timeout),
        .ev_refused   (ev_refused_ctx),
        .busy         (ctx_busy)
    );

    kells_order u_order (
        .clk           (gclk_wr),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .oc_valid      (oc_valid),
        .oc_ready      (oc_ready),
        .oc_type       (oc_type),
        .oc_set        (oc_set),
        .oc_way        (oc_way),
        .oc_entry      (oc_entry),
        .oc_desc       (oc_desc),
        .oc_offset     (oc_offset),
        .oc_len        (oc_len),
        .oc_blk        (oc_blk),
        .oc_mf         (oc_mf),
        .oc_seq        (oc_seq),
        .oc_idx        (oc_idx),
        .oc_done_idx   (oc_done_idx),
        .pk_valid      (pk_valid),
        .pk_idx        (pk_idx),
        .or_valid      (or_valid),
        .or_ready      (or_ready),
        .or_set        (or_set),
        .or_way        (or_way),
        .or_entry      (or_entry),
        .or_next       (or_next),
        .or_next_set   (or_next_set),
        .sa_valid      (sa_valid),
        .sa_head       (sa_head),
        .sa_desc       (sa_desc),
        .sa_blk        (sa_blk),
        .sa_len        (sa_len),
        .sa_end        (sa_end),
        .tp_valid      (tp_valid),
        .tp_idx        (tp_idx),
        .wc_valid      (wc_valid),
        .wc_head       (wc_head),
        .wc_tail       (wc_tail),
        .wc_bytes      (wc_bytes),
        .wc_port       (wc_port),
        .wc_proto      (wc_proto),
        .wc_discard    (wc_discard),
        .wc_pair       (wc_pair),
        .wc_last       (wc_last),
        .wc_last_word  (wc_last_word),
        .wc_head_blk   (wc_head_blk),
        .wc_open       (wc_open),
        .wc_held       (wc_held),
        .rq_space      (rq_space),
        .da_avail      (da_avail),
        .da_idx        (da_idx),
        .da_take       (da_take),
        .da_free_count (da_free_count),
        .wr_done_seq   (wr_done_seq),
        .wr_done_any   (wr_done_any),
        .pr_req        (pr_req),
        .pr_walk       (pr_walk),
        .pr_idx        (pr_idx),
        .pr_gnt        (pr_gnt),
        .pr_rvalid     (pr_rvalid),
        .pr_rdata      (pr_rdata),
        .fd_valid      (fd_valid),
        .fd_idx        (fd_idx),
        .ec_valid      (ec_valid),
        .ec_blk        (ec_blk),
        .ec_ready      (ec_ready),
        .busy          (order_busy)
    );

    kells_reader u_reader (
        .clk             (gclk_rd),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .cc_valid        (cc_valid),
        .cc_head         (cc_head),
        .cc_old_tail     (cc_old_tail),
        .cc_last         (cc_last),
        .cc_last_word    (cc_last_word),
        .cc_bytes        (cc_bytes),
        .cc_port         (cc_port),
        .cc_proto        (cc_proto),
        .cc_discard      (cc_discard),
        .cc_prior_idx    (cc_prior_idx),
        .wc_valid        (wc_valid),
        .wc_head         (wc_head),
        .wc_tail         (wc_tail),
        .wc_bytes        (wc_bytes),
        .wc_port         (wc_port),
        .wc_proto        (wc_proto),
        .wc_discard      (wc_discard),
        .wc_pair         (wc_pair),
        .wc_last         (wc_last),
        .wc_last_word    (wc_last_word),
        .wc_head_blk     (wc_head_blk),
        .wc_open         (wc_open),
        .bp_valid        (bp_valid),
        .bp_blk          (bp_blk),
        .bp_bytes        (bp_bytes),
        .bp_port         (bp_port),
        .bp_proto        (bp_proto),
        .rq_space        (rq_space),
        .oc_done_idx     (oc_done_idx),
        .pr_req          (pr_req),
        .pr_walk         (pr_walk),
        .pr_idx          (pr_idx),
        .pr_gnt          (pr_gnt),
        .pr_rvalid       (pr_rvalid),
        .pr_rdata        (pr_rdata),
        .fd_valid        (fd_valid),
        .fd_idx          (fd_idx),
        .fc_valid        (fc_valid),
        .fc_blk          (fc_blk),
        .fc_release      (fc_release),
        .fc_direct       (fc_direct),
        .fc_ready        (fc_ready),
        .wr_busy         (wr_busy),
        .wr_blk          (wr_blk),
        .wr_words        (wr_words),
        .wr_word_new     (wr_word_new),
        .short_query_blk (short_query_blk),
        .short_hit       (short_hit),
        .sn_valid        (sn_valid),
        .sn_desc         (sn_desc),
        .sn_blk          (sn_blk),
        .sn_halves       (sn_halves),
        .sn_whole        (sn_whole),
        .sn_word0        (sn_word0),
        .sn_word1        (sn_word1),
        .sn_word2        (sn_word2),
        .sn_word3        (sn_word3),
        .sn_hold         (sn_hold),
        .sp_valid        (sp_valid),
        .sp_desc         (sp_desc),
        .sp_blk          (sp_blk),
        .sp_len          (sp_len),
        .sp_end          (sp_end),
        .sn_filling      (sn_filling),
        .sn_short        (sn_short),
        .sn_fill_ok      (sn_fill_ok),
        .so_valid        (so_valid),
        .so_desc         (so_desc),
        .so_blk          (so_blk),
        .so_halves       (so_halves),
        .so_whole        (so_whole),
        .so_word0        (so_word0),
        .so_word1        (so_word1),
        .so_word2        (so_word2),
        .so_word3        (so_word3),
        .so_hold         (so_hold),
        .st_valid        (st_valid),
        .st_desc         (st_desc),
        .st_blk          (st_blk),
        .st_halves       (st_halves),
        .st_whole        (st_whole),
        .st_word0        (st_word0),
        .st_word1        (st_word1),
        .st_word2        (st_word2),
        .st_word3        (st_word3),
        .st_hold         (st_hold),
        .s3_valid        (s3_valid),
        .s3_desc         (s3_desc),
        .s3_blk          (s3_blk),
        .s3_len          (s3_len),
        .s3_end          (s3_end),
        .lh_valid        (lh_valid),
        .lh_port         (lh_port),
        .wh_valid        (wh_valid),
        .wh_port         (wh_port),
        .rd_req          (rd_req),
        .rd_bank         (rd_bank),
        .rd_row          (rd_row),
        .rd_early        (rd_early),
        .rd_gnt          (rd_gnt),
        .rd_data         (rd_data),
        .nx_req          (nx_req),
        .nx_blk          (nx_blk),
        .nx_next         (nx_next),
        .grant_in        (grant_in),
        .credit_in       (credit_in),
        .out_req         (out_req),
        .out_port        (out_port),
        .out_release     (out_release),
        .out_valid       (out_valid),
        .out_sof         (out_sof),
        .out_eof         (out_eof),
        .out_data        (out_data),
        .out_keep        (out_keep),
        .ev_sent         (ev_sent),
        .ev_drop         (ev_drop_rd),
        .busy            (reader_busy)
    );

    kells_tscan u_tscan (
        .clk         (clk),
        .rst         (core_rst),
        .init_done   (init_done),
        .tick_period (tick_period),
        .scan_enable (scan_enable),
        .sv_valid    (sv_valid),
        .sv_set      (sv_set),
        .sv_take     (sv_take),
        .now_ts      (now_ts),
        .tick        (tick),
        .sweep_late  (sweep_late),
        .busy        (scanner_busy)
    );

    kells_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (core_rst),
        .station        ({1'b0, slice_id} + 4'd1),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .reg_wr         (reg_wr),
        .reg_rd         (reg_rd),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    kells_slice_regs u_regs (
        .clk              (clk),
        .rst              (core_rst),
        .reg_wr           (reg_wr),
        .reg_rd           (reg_rd),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .tick_period      (tick_period),
        .timeout          (timeout),
        .scan_enable      (scan_enable),
        .ev_accepted      (ev_accepted),
        .ev_sent          (ev_sent),
        .ev_drop_ctx      (ev_drop_ctx),
        .ev_drop_rd       (ev_drop_rd),
        .ev_drop_wr       (ev_drop_wr),
        .ev_timeout       (ev_timeout),
        .ev_bypass        (ev_bypass),
        .ev_refused_wr    (ev_refused_wr),
        .ev_refused_ctx   (ev_refused_ctx),
        .ev_refused_short (ev_short),
        .free_blocks      (free_blocks),
        .free_descriptors (da_free_count)
    );

    // output flops
    always @(posedge clk) begin
        if (core_rst) begin
            x_req     <= 1'b0;
            x_release <= 1'b0;
            x_valid   <= 1'b0;
            x_port    <= 2'd0;
            x_sof     <= 1'b0;
            x_eof     <= 1'b0;
            x_keep    <= 16'd0;
        end else begin
            x_req     <= out_req;
            x_release <= out_release;
            x_valid   <= out_valid;
            x_port    <= out_port;
            x_sof     <= out_sof;
            x_eof     <= out_eof;
            x_keep    <= out_keep;
        end
        x_data <= out_data;
    end

endmodule
