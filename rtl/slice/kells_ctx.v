// Context pipeline over the two ways of the context table. Headers issue from
// a four-slot queue, oldest eligible first, so that headers of other sets pass
// one whose set waits for a walk. A header reads both ways of its set,
// compares both keys in the cycle the data returns, computes the new entry and
// writes it back in the slot three cycles after its read, which no other
// requester ever takes. Evictions, result writes and scanner reads use the
// slots that headers leave free. A header of a set whose walk is open issues
// once the walk's result is offered or is offered in the next cycle, and the
// compare stage forwards that result.
module kells_ctx (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // headers from the writer
    input  wire         hdr_valid,
    output wire         hdr_ready,
    input  wire [87:0]  hdr_key,
    input  wire [7:0]   hdr_set,
    input  wire [12:0]  hdr_offset,
    input  wire         hdr_mf,
    input  wire [15:0]  hdr_len,
    input  wire [1:0]   hdr_port,
    input  wire [7:0]   hdr_desc,
    input  wire [7:0]   hdr_blk,
    input  wire         hdr_refused,
    input  wire [7:0]   hdr_seq,

    // commands to the ordering engine
    output reg          oc_valid,
    input  wire         oc_ready,
    output reg  [1:0]   oc_type,
    output reg  [7:0]   oc_set,
    output reg          oc_way,
    output wire [127:0] oc_entry,
    output reg  [7:0]   oc_desc,
    output reg  [12:0]  oc_offset,
    output reg  [15:0]  oc_len,
    output reg  [7:0]   oc_blk,
    output reg          oc_mf,
    output reg  [7:0]   oc_seq,
    input  wire [7:0]   oc_idx,

    // writer state: the seq of the last fragment completely written
    input  wire [7:0]   wr_done_seq,
    input  wire         wr_done_any,

    // result writes from the ordering engine
    input  wire         or_valid,
    output wire         or_ready,
    input  wire [7:0]   or_set,
    input  wire         or_way,
    input  wire [127:0] or_entry,
    input  wire         or_next,
    input  wire [7:0]   or_next_set,

    // in-order completions to the reader
    output reg          cc_valid,
    output reg  [7:0]   cc_head,
    output reg  [7:0]   cc_old_tail,
    output reg  [7:0]   cc_last,
    output wire [63:0]  cc_last_word,
    output reg  [14:0]  cc_bytes,
    output reg  [1:0]   cc_port,
    output reg  [7:0]   cc_proto,
    output reg          cc_discard,
    output reg  [7:0]   cc_prior_idx,
    input  wire         rq_space,

    // walk hint to the reader
    output reg          wh_valid,
    output reg  [1:0]   wh_port,

    // head of a list that a walk is about to read, to the ordering engine
    output reg          pk_valid,
    output reg  [7:0]   pk_idx,

    // scanner
    input  wire         sv_valid,
    input  wire [7:0]   sv_set,
    output wire         sv_take,
    input  wire [6:0]   now_ts,
    input  wire [6:0]   timeout,

    output reg          init_done,

    // counter events
    output reg          ev_accepted,
    output reg          ev_drop_ctx,
    output reg          ev_timeout,
    output reg          ev_refused,

    output wire         busy
);

    // command types
    localparam [1:0] CMD_APPEND = 2'd0;
    localparam [1:0] CMD_WALK = 2'd1;
    localparam [1:0] CMD_EVICT = 2'd2;
    localparam [1:0] CMD_DROP = 2'd3;

    // header queue word
    localparam integer HQ_KEY = 0;
    localparam integer HQ_SET = 88;
    localparam integer HQ_OFFSET = 96;
    localparam integer HQ_MF = 109;
    localparam integer HQ_LEN = 110;
    localparam integer HQ_PORT = 126;
    localparam integer HQ_DESC = 128;
    localparam integer HQ_BLK = 136;
    localparam integer HQ_REFUSED = 144;
    localparam integer HQ_SEQ = 145;
    localparam integer HQ_WIDTH = 153;

    // timeout limits from the slice register map
    // An entry expires at an age above the timeout. The largest timeout, 126,
    // expires at age 127, the last tick before the 7-bit age wraps to 0; one
    // sweep visits every set within each tick, so that tick always sees it.
    wire [6:0] timeout_used = (timeout == 7'd0) ? 7'd1 :
                              (timeout == 7'd127) ? 7'd126 : timeout;

    // header queue
    // Four slots with an age matrix; a header never moves once written. The
    // oldest slot that may go is issued: its set is not pending, no older
    // slot holds the same set, and a slot that passes an older one has MF
    // set, so that no in-order completion overtakes an earlier fragment.
    wire [HQ_WIDTH-1:0] slot [0:3];
    wire [3:0]          slot_clk;
    reg  [3:0]          slot_valid;
    reg  [3:0]          slot_pending;
    reg  [3:0]          older [0:3];
    reg  [3:0]          same_set [0:3];
    wire                queue_push;
    wire                hdr_issue;

    wire [HQ_WIDTH-1:0] hdr_word = {hdr_seq, hdr_refused, hdr_blk, hdr_desc, hdr_port,
                                    hdr_len, hdr_mf, hdr_offset, hdr_set, hdr_key};

    assign hdr_ready = init_done & ~rst & ~(&slot_valid);
    assign queue_push = hdr_valid & hdr_ready;

    // free slot for the next header
    wire [3:0] free_slot = ~slot_valid[0] ? 4'b0001 :
                           ~slot_valid[1] ? 4'b0010 :
                           ~slot_valid[2] ? 4'b0100 : 4'b1000;

    // post-reset clearing
    reg [7:0] clear_set;

    always @(posedge clk) begin
        if (rst) begin
            clear_set <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            clear_set <= clear_set + 8'd1;
            if (clear_set == 8'd255) begin
                init_done <= 1'b1;
            end
        end
    end

    wire clearing = ~init_done;

    // pipeline stage registers
    reg                 c_valid;
    reg                 c_scan;
    reg  [7:0]          c_set;
    reg  [HQ_WIDTH-1:0] c_hdr;

    reg                 u_valid;
    reg  [HQ_WIDTH-1:0] u_hdr;
    reg                 u_hit0;
    reg                 u_hit1;
    reg                 u_valid0;
    reg                 u_valid1;
    reg                 u_equal0;
    reg                 u_equal1;
    reg                 u_beyond0;
    reg                 u_beyond1;
    reg  [127:0]        u_entry0;
    reg  [127:0]        u_entry1;

    reg                 w_valid;
    reg                 w_write;
    reg                 w_way;
    reg  [7:0]          w_set;
    reg  [127:0]        w_data;

    // eviction register
    reg                 evict_write;
    reg  [1:0]          evict_command;
    reg  [1:0]          evict_mask;
    reg  [7:0]          evict_set;
    reg  [28:0]         evict_list0;
    reg  [28:0]         evict_list1;
    reg  [1:0]          evict_wait;
    wire                evict_busy = evict_write | (evict_command != 2'd0);
    wire                evict_clk;

    // open walks
    // At most four walks are open, and their results come back in walk
    // order. Each open walk keeps its set, key and timestamp here: the set is
    // pending while the walk is open, and the key and timestamp are merged
    // into the result write, since the ordering engine gets and returns only
    // the entry fields that a walk changes. A header issues only while a
    // place is free, since it may open a walk.
    wire         walk_start;
    reg  [7:0]   u_set;
    wire         or_write;
    reg  [4:0]   walks_started;
    reg  [4:0]   walks_done;
    reg  [3:0]   walk_valid;
    wire [7:0]   walk_set [0:3];
    wire [94:0]  walk_key [0:3];
    wire [3:0]   walk_clk;
    wire [4:0]   walks_now = walks_started + {4'd0, walk_start};
    wire [4:0]   walks_open = walks_started - walks_done;
    wire         walk_room = (walks_open[4:2] == 3'd0);
    wire [3:0]   walk_add = {3'd0, walk_start} << walks_started[1:0];
    wire [3:0]   walk_remove = {3'd0, or_write} << walks_done[1:0];

    always @(posedge clk) begin
        if (rst) begin
            walks_started <= 5'd0;
            walks_done <= 5'd0;
            walk_valid <= 4'd0;
        end else begin
            walks_started <= walks_now;
            walks_done <= walks_done + {4'd0, or_write};
            walk_valid <= (walk_valid | walk_add) & ~walk_remove;
        end
    end

    // one clock gate per open-walk place, open in the cycle that writes it
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_walk
            reg [7:0]  set;
            reg [94:0] key;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (walk_start & (walks_started[1:0] == k)),
                .test_en (scan_en),
                .gclk    (walk_clk[k])
            );

            always @(posedge walk_clk[k]) begin
                set <= u_set;
                key <= {now_ts, u_hdr[HQ_KEY +: 88]};
            end

            assign walk_set[k] = set;
            assign walk_key[k] = key;
        end
    endgenerate

    wire [94:0]  result_key = walk_key[walks_done[1:0]];
    wire [127:0] or_merged = {or_entry[127:98], result_key[94:88], or_entry[90:88], result_key[87:0]};

    // pending lookups
    // A set is pending from the end of its walk's update cycle to the end of
    // its result write. Each slot looks its set up when the header is
    // written and then follows walk starts and result writes. The scanner's
    // bit is looked up one cycle ahead and tagged with its set. A header that
    // took a forwarded result can open a walk of that set in the cycle of the
    // result write, so a walk start sets the bit over a result write.
    function set_pending;
        input [3:0]  valid;
        input [31:0] sets;
        input [7:0]  index;
        integer k;
        begin
            set_pending = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                if (valid[k] & (sets[k * 8 +: 8] == index)) begin
                    set_pending = 1'b1;
                end
            end
        end
    endfunction

    wire [31:0] walk_sets = {walk_set[3], walk_set[2], walk_set[1], walk_set[0]};
    wire        push_pending = (set_pending(walk_valid, walk_sets, hdr_set) & ~(or_write & (or_set == hdr_set)))
                               | (walk_start & (u_set == hdr_set));
    reg         scan_pending;
    reg  [7:0]  scan_pending_set;

    always @(posedge clk) begin
        scan_pending <= (set_pending(walk_valid, walk_sets, sv_set) & ~(or_write & (or_set == sv_set)))
                        | (walk_start & (u_set == sv_set));
        scan_pending_set <= sv_set;
    end

    // walks opened by older headers
    // A header with MF clear can complete its datagram at once, so it waits
    // until every walk of a header that arrived before it has written its
    // result; that walk's completion then reaches the reader first. A slot
    // keeps the number of the newest such walk and a flag, set when that
    // walk's result is written, so the issue path reads only the flag. A
    // second flag is set while that walk is the only one left, and so the
    // oldest open walk: the header may then issue once its result is offered
    // now or in the next cycle and completes no datagram, since that walk
    // then sends no completion.
    reg  [4:0] slot_need [0:3];
    reg  [3:0] older_walks_done;
    reg  [3:0] older_walks_one;
    reg  [3:0] c_older;
    reg  [3:0] u_older;

    // header issue
    reg  [1:0] since_issue;
    wire       spacing_ok = (since_issue == 2'd3);

    wire [7:0] slot_set [0:3];
    reg  [3:0] slot_result;
    reg  [3:0] same_older;
    reg  [3:0] any_older;
    reg  [3:0] eligible;
    reg  [3:0] pick;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slot_fields
            assign slot_set[g] = slot[g][HQ_SET +: 8];
        end
    endgenerate

    // Result forwarding: the oldest open walk's result, which completes no
    // datagram, is offered now (or_valid, or_set) or in the next cycle
    // (or_next, with its set or_next_set). Results come in walk order, so the
    // oldest slot, if its set is that result's set, waits for no other walk,
    // and may issue: its read precedes the result write, which takes one of
    // the next two cycles (the eviction register may take the first), before
    // the header's write-back; the compare stage forwards the result. A
    // header that issues on an offered result holds its write back by that
    // read's cycle. A slot that would pass an older one waits for the result
    // write, so that an older slot that the write frees is not passed again.
    // Such a walk sends no completion, so a header with MF clear whose one
    // older walk left is that walk may issue too.
    // The oldest slot that may go is issued, so a forwarded oldest slot is
    // the pick. Both picks are formed from registers, and or_next, which
    // comes late from the ordering engine's walk, only selects between them.
    reg  [3:0] forward_ok;
    reg  [3:0] pick_base;
    // or_next and or_valid are never high together
    wire       result_soon = or_next | (or_valid & or_entry[88]);
    wire [7:0] result_set = or_valid ? or_set : or_next_set;

    always @(*) begin : issue_choice
        integer i;
        integer j;
        for (j = 0; j < 4; j = j + 1) begin
            slot_result[j] = (result_set == slot_set[j]);
            same_older[j] = 1'b0;
            any_older[j] = 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                if (slot_valid[i] & older[i][j]) begin
                    any_older[j] = 1'b1;
                    if (same_set[i][j]) begin
                        same_older[j] = 1'b1;
                    end
                end
            end
            eligible[j] = slot_valid[j] & ~slot_pending[j] & ~same_older[j]
                          & (~any_older[j] | slot[j][HQ_MF])
                          & (slot[j][HQ_MF] | older_walks_done[j]);
            // the oldest slot, with the walk's result offered in the next cycle
            forward_ok[j] = slot_valid[j] & ~any_older[j] & (~slot_pending[j] | slot_result[j])
                            & (slot[j][HQ_MF] | older_walks_done[j] | older_walks_one[j]);
        end
        for (j = 0; j < 4; j = j + 1) begin
            pick_base[j] = eligible[j];
            for (i = 0; i < 4; i = i + 1) begin
                if (eligible[i] & older[i][j]) begin
                    pick_base[j] = 1'b0;
                end
            end
        end
        pick = (result_soon & (|forward_ok)) ? forward_ok : pick_base;
    end

    wire [HQ_WIDTH-1:0] head = ({HQ_WIDTH{pick[0]}} & slot[0]) | ({HQ_WIDTH{pick[1]}} & slot[1])
                               | ({HQ_WIDTH{pick[2]}} & slot[2]) | ({HQ_WIDTH{pick[3]}} & slot[3]);
    wire [7:0]          head_set = head[HQ_SET +: 8];

    assign hdr_issue = init_done & (|pick) & spacing_ok & rq_space & oc_ready & walk_room;
    wire [3:0] issued = pick & {4{hdr_issue}};

    // slot words, one clock gate per slot, open in the cycle that writes it
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_slot
            reg [HQ_WIDTH-1:0] word;

            kells_icg u_cg_bank (
                .clk     (clk),
                .en      (queue_push & free_slot[g]),
                .test_en (scan_en),
                .gclk    (slot_clk[g])
            );

            always @(posedge slot_clk[g]) begin
                word <= hdr_word;
            end

            assign slot[g] = word;
        end
    endgenerate

    // slots, ages and pending bits
    wire [4:0] walks_done_now = walks_done + {4'd0, or_write};
    reg  [4:0] need_now [0:3];

    always @(*) begin : need_choice
        integer j;
        for (j = 0; j < 4; j = j + 1) begin
            need_now[j] = ((queue_push & free_slot[j]) | (walk_start & u_older[j])) ? walks_now : slot_need[j];
        end
    end

    always @(posedge clk) begin : slot_update
        integer i;
        integer j;
        if (rst) begin
            slot_valid <= 4'd0;
        end else begin
            slot_valid <= (slot_valid & ~issued) | (free_slot & {4{queue_push}});
        end
        for (j = 0; j < 4; j = j + 1) begin
            older_walks_one[j] <= ((need_now[j] - walks_done_now) == 5'd1);
            if (queue_push & free_slot[j]) begin
                slot_pending[j] <= push_pending;
                slot_need[j] <= walks_now;
                older_walks_done[j] <= ~walk_start & ((walks_open == 5'd0)
                                                      | ((walks_open == 5'd1) & or_write));
                older[j] <= 4'd0;
            end else begin
                slot_pending[j] <= (slot_pending[j] & ~(or_write & (or_set == slot_set[j])))
                                   | (walk_start & (u_set == slot_set[j]));
                if (walk_start & u_older[j]) begin
                    slot_need[j] <= walks_now;
                    older_walks_done[j] <= 1'b0;
                end else if (or_write & (walks_done + 5'd1 == slot_need[j])) begin
                    older_walks_done[j] <= 1'b1;
                end
            end
            // set matches are kept from the write, off the issue path
            for (i = 0; i < 4; i = i + 1) begin
                if (queue_push & free_slot[j] & (i != j)) begin
                    older[i][j] <= slot_valid[i] & ~issued[i];
                    same_set[i][j] <= (slot_set[i] == hdr_set);
                    same_set[j][i] <= (slot_set[i] == hdr_set);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            since_issue <= 2'd3;
        end else if (hdr_issue) begin
            since_issue <= 2'd0;
        end else if (!spacing_ok) begin
            since_issue <= since_issue + 2'd1;
        end
    end

    // which slots the headers in compare and update arrived before
    wire [3:0] push_mask = free_slot & {4{queue_push}};
    reg  [3:0] issued_row;

    always @(*) begin : issued_older
        integer i;
        issued_row = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (pick[i]) begin
                issued_row = issued_row | older[i];
            end
        end
    end

    always @(posedge clk) begin
        c_older <= issued_row | push_mask;
        u_older <= c_older | push_mask;
    end

    // port slot
    // Priority: clearing, write-back, header read, eviction write, result
    // write, scanner read. Headers are four cycles apart, so a header read
    // never meets a write-back.
    wire flexible = init_done & ~rst & ~w_valid & ~hdr_issue;
    wire evict_now = flexible & evict_write;

    assign or_ready = flexible & ~evict_write;
    assign or_write = or_valid & or_ready;

    wire scan_ready = sv_valid & (scan_pending_set == sv_set) & ~scan_pending
                      & ~(c_valid & c_scan) & ~evict_busy;

    assign sv_take = or_ready & ~or_valid & scan_ready;

    // way macros
    wire         way0_ce = clearing | hdr_issue | sv_take | (w_valid & w_write & ~w_way)
                           | (evict_now & evict_mask[0]) | (or_write & ~or_way);
    wire         way1_ce = clearing | hdr_issue | sv_take | (w_valid & w_write & w_way)
                           | (evict_now & evict_mask[1]) | (or_write & or_way);
    wire         port_write = clearing | w_valid | evict_now | or_write;
    // A header never issues during clearing or a write-back, so its address
    // is selected last, off the longer path through the other requesters.
    wire [7:0]   other_addr = clearing ? clear_set :
                              w_valid ? w_set :
                              evict_write ? evict_set :
                              or_valid ? or_set : sv_set;
    wire [7:0]   port_addr = hdr_issue ? head_set : other_addr;
    wire [127:0] port_data = (w_valid & ~clearing) ? w_data :
                             or_write ? or_merged : 128'd0;
    wire [127:0] rdata0;
    wire [127:0] rdata1;

    kells_sram_256x128 u_way0 (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (way0_ce),
        .we      (port_write),
        .addr    (port_addr),
        .wdata   (port_data),
        .rdata   (rdata0)
    );

    kells_sram_256x128 u_way1 (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (way1_ce),
        .we      (port_write),
        .addr    (port_addr),
        .wdata   (port_data),
        .rdata   (rdata1)
    );

    // read issue
    always @(posedge clk) begin
        if (rst) begin
            c_valid <= 1'b0;
            c_scan <= 1'b0;
        end else begin
            c_valid <= hdr_issue | sv_take;
            c_scan <= sv_take;
        end
        c_set <= port_addr;
        c_hdr <= head;
    end

    // compare stage
    wire [87:0]  c_key = c_hdr[HQ_KEY +: 88];
    wire [12:0]  c_offset = c_hdr[HQ_OFFSET +: 13];
    wire [14:0]  c_len = c_hdr[HQ_LEN +: 15];
    wire         c_mf = c_hdr[HQ_MF];
    wire         c_refused = c_hdr[HQ_REFUSED];
    wire         c_header = c_valid & ~c_scan;

    // An eviction not yet written when this header read its set is applied
    // here, and so is a walk's result not yet written then: a header issues
    // to a pending set only while its result is offered or in the cycle
    // before, and the result stays offered (or_valid) until the cycle of its
    // write.
    wire         forward_set = evict_write & (evict_set == c_set);
    wire         forward_result = or_valid & (or_set == c_set);
    wire [127:0] c_data0 = (forward_result & ~or_way) ? or_merged : rdata0;
    wire [127:0] c_data1 = (forward_result & or_way) ? or_merged : rdata1;
    wire         c_valid0 = c_data0[88] & ~(forward_set & evict_mask[0]);
    wire         c_valid1 = c_data1[88] & ~(forward_set & evict_mask[1]);
    wire         c_hit0 = c_valid0 & (c_data0[87:0] == c_key);
    wire         c_hit1 = c_valid1 & (c_data1[87:0] == c_key);
    wire         c_equal0 = (c_offset == {1'b0, c_data0[125:114]});
    wire         c_equal1 = (c_offset == {1'b0, c_data1[125:114]});
    wire         c_beyond0 = (c_offset >= {1'b0, c_data0[125:114]});
    wire         c_beyond1 = (c_offset >= {1'b0, c_data1[125:114]});
    wire         c_final0 = c_hit0 & ~c_data0[89] & c_equal0;
    wire         c_final1 = c_hit1 & ~c_data1[89] & c_equal1;
    wire         c_complete = c_header & ~c_mf & ~c_refused & (c_final0 | c_final1);

    always @(posedge clk) begin
        if (rst) begin
            u_valid <= 1'b0;
        end else begin
            u_valid <= c_header;
        end
        u_hdr <= c_hdr;
        u_set <= c_set;
        u_hit0 <= c_hit0;
        u_hit1 <= c_hit1;
        u_valid0 <= c_valid0;
        u_valid1 <= c_valid1;
        u_equal0 <= c_equal0;
        u_equal1 <= c_equal1;
        u_beyond0 <= c_beyond0;
        u_beyond1 <= c_beyond1;
        u_entry0 <= c_data0;
        u_entry1 <= c_data1;
    end

    // The completion's last descriptor word and the command's entry carry
    // only the fields that are not constant; the entry fields sit in their
    // context entry positions, and the key's other bits and the timestamp
    // are zero.
    reg  [35:0] cc_last_fields;
    reg  [40:0] oc_fields;

    assign cc_last_word = {7'd0, 1'b1, 1'b0, 8'd0, 11'd0, cc_last_fields};
    assign oc_entry = {oc_fields[29:0], 7'd0, oc_fields[32:30], 64'd0, oc_fields[40:33], 16'd0};

    // in-order completion, one cycle ahead of the append command
    // No command is loaded while a header is in compare or update, so the
    // append gets index oc_idx + oc_valid.
    wire [7:0]   c_head = c_hit1 ? c_data1[105:98] : c_data0[105:98];
    wire [7:0]   c_tail = c_hit1 ? c_data1[113:106] : c_data0[113:106];
    wire [1:0]   c_port = c_hit1 ? c_data1[127:126] : c_data0[127:126];
    wire         c_discard = c_hit1 ? c_data1[90] : c_data0[90];

    // Walk hint: an offset-0 fragment that finds its key opens a walk (or, on
    // an empty list, appends), and may complete its datagram, so the reader
    // may ask for the entry's egress port in the update cycle, as early as an
    // in-order completion's. So may a fragment with MF set that finds its key
    // with the gap set and starts at or below the count: its walk joins the
    // run from offset 0 and completes the datagram when the pieces beyond the
    // gap close it. A fragment with MF clear has the writer's last-fragment
    // hint.
    wire         c_join0 = c_hit0 & c_data0[89] & (~c_beyond0 | c_equal0);
    wire         c_join1 = c_hit1 & c_data1[89] & (~c_beyond1 | c_equal1);
    wire         c_hint = c_header & ~c_refused
                          & (((c_offset == 13'd0) & (c_hit0 | c_hit1)) | (c_mf & (c_join0 | c_join1)));
    // A header that will walk sends its list's head in the update cycle, so
    // that the ordering engine, when idle, reads it before the command comes.
    wire         c_walk = c_header & ~c_refused
                          & ((c_hit0 & (c_data0[89] | ~c_beyond0)) | (c_hit1 & (c_data1[89] | ~c_beyond1)));

    always @(posedge clk) begin
        if (rst) begin
            cc_valid <= 1'b0;
            wh_valid <= 1'b0;
            pk_valid <= 1'b0;
        end else begin
            cc_valid <= c_complete;
            wh_valid <= c_hint;
            pk_valid <= c_walk;
        end
        wh_port <= c_port;
        pk_idx <= c_head;
        cc_head <= c_head;
        cc_old_tail <= c_tail;
        cc_last <= c_hdr[HQ_DESC +: 8];
        cc_last_fields <= {c_hdr[HQ_BLK +: 8], c_len, c_offset};
        cc_bytes <= {c_offset[11:0], 3'd0} + c_len;
        cc_port <= c_port;
        cc_proto <= c_key[23:16];
        cc_discard <= c_discard;
        cc_prior_idx <= oc_idx + {7'd0, oc_valid} - 8'd1;
    end

    // scanner age check
    // A header in update or write-back on this set refreshes or clears its way,
    // so that way is left alone.
    wire        u_write;
    wire        u_way;
    wire        c_visit = c_valid & c_scan;
    wire        keep0 = (u_valid & u_write & (u_set == c_set) & ~u_way)
                        | (w_valid & w_write & (w_set == c_set) & ~w_way);
    wire        keep1 = (u_valid & u_write & (u_set == c_set) & u_way)
                        | (w_valid & w_write & (w_set == c_set) & w_way);
    wire [6:0]  age0 = now_ts - rdata0[97:91];
    wire [6:0]  age1 = now_ts - rdata1[97:91];
    wire        expired0 = c_visit & rdata0[88] & (age0 > timeout_used) & ~keep0;
    wire        expired1 = c_visit & rdata1[88] & (age1 > timeout_used) & ~keep1;

    // update stage
    wire [87:0]  u_key = u_hdr[HQ_KEY +: 88];
    wire [12:0]  u_offset = u_hdr[HQ_OFFSET +: 13];
    wire         u_mf = u_hdr[HQ_MF];
    wire [15:0]  u_len = u_hdr[HQ_LEN +: 16];
    wire [1:0]   u_port = u_hdr[HQ_PORT +: 2];
    wire [7:0]   u_desc = u_hdr[HQ_DESC +: 8];
    wire [7:0]   u_blk = u_hdr[HQ_BLK +: 8];
    wire         u_refused = u_hdr[HQ_REFUSED];
    wire [7:0]   u_seq = u_hdr[HQ_SEQ +: 8];

    wire         u_hit = u_hit0 | u_hit1;
    wire         u_full = u_valid0 & u_valid1;
    // fields of the hit entry, or of a new one; the key and timestamp come
    // from the header and the tick
    wire [29:0]  u_old_upper = u_hit1 ? u_entry1[127:98] : u_entry0[127:98];
    wire [1:0]   u_old_flags = u_hit1 ? u_entry1[90:89] : u_entry0[90:89];
    wire [29:0]  u_base_upper = u_hit ? u_old_upper : {u_port, 28'd0};
    wire [1:0]   u_base_flags = u_hit ? u_old_flags : 2'b00;
    wire         u_gap = u_base_flags[0];
    wire [11:0]  u_count = u_base_upper[27:16];
    wire         u_empty = (u_count == 12'd0) & ~u_gap;
    wire         u_equal = u_hit ? (u_hit1 ? u_equal1 : u_equal0) : (u_offset == 13'd0);
    wire         u_beyond = u_hit ? (u_hit1 ? u_beyond1 : u_beyond0) : 1'b1;

    assign u_way = u_hit ? u_hit1 : u_valid0;
    assign u_write = u_hit | ~u_full;

    wire         u_append = ~u_refused & u_write & ~u_gap & u_beyond;
    wire         u_walk = ~u_refused & u_hit & (u_gap | ~u_beyond);
    wire         u_drop = ~u_refused & ~u_write;
    wire         u_complete = u_append & u_equal & ~u_mf;

    assign walk_start = u_valid & u_walk;

    wire [11:0]  u_count_new = (u_append & u_equal) ? u_count + u_len[14:3] : u_count;
    wire [7:0]   u_head_new = (u_append & u_empty) ? u_desc : u_base_upper[7:0];
    wire [7:0]   u_tail_new = u_append ? u_desc : u_base_upper[15:8];
    wire         u_gap_new = u_append ? (u_gap | ~u_equal) : u_gap;
    wire [127:0] u_entry_new = {u_base_upper[29:28], u_count_new, u_tail_new, u_head_new, now_ts,
                                u_base_flags[1] | u_refused, u_gap_new, ~u_complete, u_key};

    always @(posedge clk) begin
        if (rst) begin
            w_valid <= 1'b0;
        end else begin
            w_valid <= u_valid;
        end
        w_write <= u_write;
        w_way <= u_way;
        w_set <= u_set;
        w_data <= u_entry_new;
    end

    // eviction register
    // A header in update loads its command unconditionally: its issue checked
    // oc_ready, which the ordering engine holds low with fewer than three free
    // entries. Evictions load only while no header is in compare or update.
    wire        evict_load = (evict_command != 2'd0) & ~evict_write & oc_ready
                             & ~c_header & ~u_valid;
    wire [1:0]  evict_pick = evict_command[0] ? 2'b01 : 2'b10;
    wire [28:0] evict_list = evict_pick[0] ? evict_list0 : evict_list1;

    always @(posedge clk) begin
        if (rst) begin
            evict_write <= 1'b0;
            evict_command <= 2'd0;
        end else begin
            if (expired0 | expired1) begin
                evict_write <= 1'b1;
                evict_command <= {expired1, expired0};
            end else begin
                if (evict_now) begin
                    evict_write <= 1'b0;
                end
                if (evict_load) begin
                    evict_command <= evict_command & ~evict_pick;
                end
            end
        end
    end

    // fragment in write
    // The writer takes a header, hands it here and then writes its words; it
    // takes the next header only after the last beat, and that header reaches
    // update after the writer has finished the fragment before it. So at most
    // one stored fragment whose header has passed update is not yet fully
    // written, and this record holds its set, way and seq. A stored header in
    // update whose seq is 1 to 3 ahead of wr_done_seq writes it; the record
    // is void once wr_done_seq has reached its seq (a modulo-256 distance below
    // 128: the record is looked at in every cycle with headers or visits, and
    // each fragment that the writer finishes passes this unit first). An
    // eviction waits for the writer only when the record names the evicted
    // entry's set and way, and then for the record's seq. Otherwise it carries
    // wr_done_seq, which the writer has reached.
    reg         rec_valid;
    reg  [7:0]  rec_set;
    reg         rec_way;
    reg  [7:0]  rec_seq;
    wire [7:0]  u_ahead = u_seq - wr_done_seq;
    wire        u_in_write = (u_ahead[7:2] == 6'd0) & (u_ahead[1:0] != 2'd0);
    wire        rec_take = u_valid & u_write & ~u_refused & u_in_write;
    wire [7:0]  rec_behind = wr_done_seq - rec_seq;
    wire        rec_live = rec_valid & ~(wr_done_any & ~rec_behind[7]);
    wire        rec_here = rec_live & (rec_set == c_set);
    wire        evict_waits = (evict_wait & evict_pick) != 2'd0;
    wire        rec_evict = evict_waits & rec_live & (rec_set == evict_set) & (rec_way == evict_pick[1]);

    always @(posedge clk) begin
        if (rst) begin
            rec_valid <= 1'b0;
        end else if (rec_take) begin
            rec_valid <= 1'b1;
        end else if (~rec_live | (evict_load & rec_evict)) begin
            // An eviction that waits for the recorded fragment takes the record
            // with it, so that a later eviction of the same way does not wait.
            rec_valid <= 1'b0;
        end
        if (rec_take) begin
            rec_set <= u_set;
            rec_way <= u_way;
            rec_seq <= u_seq;
        end
    end

    // the eviction's fields, on a clock gate open in the cycle that finds it
    kells_icg u_cg_evict (
        .clk     (clk),
        .en      (expired0 | expired1),
        .test_en (scan_en),
        .gclk    (evict_clk)
    );

    always @(posedge evict_clk) begin
        evict_mask <= {expired1, expired0};
        evict_wait <= {rec_here & rec_way, rec_here & ~rec_way};
        evict_set <= c_set;
        evict_list0 <= {rdata0[125:98], rdata0[89]};
        evict_list1 <= {rdata1[125:98], rdata1[89]};
    end

    // commands and events
    wire        u_command = u_valid & (u_append | u_walk | u_drop);

    always @(posedge clk) begin
        if (rst) begin
            oc_valid <= 1'b0;
            ev_accepted <= 1'b0;
            ev_drop_ctx <= 1'b0;
            ev_timeout <= 1'b0;
            ev_refused <= 1'b0;
        end else begin
            oc_valid <= u_command | evict_load;
            ev_accepted <= u_valid & (u_append | u_walk);
            ev_drop_ctx <= (u_valid & ~u_write) | evict_load;
            ev_timeout <= evict_load;
            ev_refused <= u_valid & u_drop;
        end

        if (u_valid) begin
            oc_type <= u_walk ? CMD_WALK : u_drop ? CMD_DROP : CMD_APPEND;
            oc_set <= u_set;
            oc_way <= u_way;
            // entry fields that the ordering engine reads
            oc_fields <= u_walk ? {u_key[23:16], u_entry_new[90:88], u_entry_new[127:98]}
                                : {u_key[23:16], u_base_flags, 1'b1, u_base_upper};
            oc_desc <= u_desc;
            oc_offset <= u_offset;
            oc_len <= u_len;
            oc_blk <= u_blk;
            oc_mf <= u_mf;
            oc_seq <= u_seq;
        end else begin
            oc_type <= CMD_EVICT;
            oc_set <= evict_set;
            oc_way <= evict_pick[1];
            oc_fields <= {8'd0, 1'b0, evict_list[0], 1'b1, 2'd0, evict_list[28:1]};
            oc_desc <= 8'd0;
            oc_offset <= 13'd0;
            oc_len <= 16'd0;
            oc_blk <= 8'd0;
            oc_mf <= 1'b0;
            oc_seq <= rec_evict ? rec_seq : wr_done_seq;
        end
    end

    assign busy = clearing | (|slot_valid) | c_valid | u_valid | w_valid | evict_busy
                  | oc_valid | cc_valid | wh_valid | pk_valid | ev_accepted | ev_drop_ctx | ev_timeout | ev_refused;

    // assertions
    // These checks and the shadow state behind them are read by assertions
    // only, so synthesis removes them.
    reg  [7:0] shadow0 [0:255];
    reg  [7:0] shadow1 [0:255];
    reg  [2:0] c_age;
    reg  [2:0] u_age;
    reg  [2:0] w_age;
    reg        c_fast;
    reg        u_fast;
    reg        w_fast;

    function [7:0] signature;
        input [127:0] word;
        integer b;
        begin
            signature = 8'd0;
            if (word[88]) begin
                for (b = 0; b < 16; b = b + 1) begin
                    signature = signature ^ word[b * 8 +: 8];
                end
                signature = {1'b1, signature[6:0] ^ {6'd0, signature[7]}};
            end
        end
    endfunction

    wire [5:0]   slot_grants = {clearing, w_valid, hdr_issue, evict_now, or_write, sv_take};
    wire [127:0] u_view0 = {u_entry0[127:89], u_valid0 & u_entry0[88], u_entry0[87:0]};
    wire [127:0] u_view1 = {u_entry1[127:89], u_valid1 & u_entry1[88], u_entry1[87:0]};
    // a result still offered in the update cycle is not yet in the shadow's
    // view; the header saw it forwarded
    wire         u_result = or_valid & (or_set == u_set);
    wire [7:0]   u_expect0 = (u_result & ~or_way) ? signature(or_merged) : shadow0[u_set];
    wire [7:0]   u_expect1 = (u_result & or_way) ? signature(or_merged) : shadow1[u_set];

    // or_next announces the oldest open walk's result for the next cycle
    reg        next_seen;
    reg  [7:0] next_seen_set;

    always @(posedge clk) begin
        next_seen <= ~rst & or_next;
        next_seen_set <= or_next_set;
    end

    // A header accepted into an empty queue, at least two cycles after the
    // previous header's read and to a set that is not pending, must issue in
    // the next cycle unless the reader queue or the command queue is full. Its
    // write-back is then four cycles after its acceptance.
    reg        fast_candidate;

    always @(posedge clk) begin : checks
        integer i;
        integer j;
        if (rst) begin
            fast_candidate <= 1'b0;
        end else begin
            fast_candidate <= queue_push & ~(|slot_valid) & since_issue[1]
                              & ~push_pending
                              & (hdr_mf | ((walks_open == 5'd0) & ~walk_start)
                                 | ((walks_open == 5'd1) & or_write & ~walk_start));
        end
        if (hdr_issue) begin
            c_fast <= fast_candidate;
            c_age <= 3'd2;
        end
        u_fast <= c_fast & c_header;
        u_age <= c_age + 3'd1;
        w_fast <= u_fast & u_valid;
        w_age <= u_age + 3'd1;

        if (clearing) begin
            shadow0[clear_set] <= 8'd0;
            shadow1[clear_set] <= 8'd0;
        end
        if (u_valid & u_write) begin
            if (u_way) begin
                shadow1[u_set] <= signature(u_entry_new);
            end else begin
                shadow0[u_set] <= signature(u_entry_new);
            end
        end
        if (expired0) begin
            shadow0[c_set] <= 8'd0;
        end
        if (expired1) begin
            shadow1[c_set] <= 8'd0;
        end
        // A header that updates the result's set and way in the result's write
        // cycle holds the result (forwarded) and writes its entry back a cycle
        // later, so the table ends with the header's entry.
        if (or_write & ~(u_valid & u_write & (u_set == or_set) & (u_way == or_way))) begin
            if (or_way) begin
                shadow1[or_set] <= signature(or_merged);
            end else begin
                shadow0[or_set] <= signature(or_merged);
            end
        end

        if (!rst) begin
            assert ((slot_grants & (slot_grants - 6'd1)) == 6'd0)
                else $error("two requesters granted one context port slot");
            assert (!(hdr_issue & (w_valid | (c_valid & ~c_scan) | u_valid)))
                else $error("header read within three cycles of the previous header");
            assert (!(c_header & c_hit0 & c_hit1))
                else $error("key found in both ways of set %0d", c_set);
            assert (!(queue_push & (hdr_offset == 13'd0) & ~hdr_mf))
                else $error("unfragmented header sent to the context pipeline");
            assert (!(or_write & ~(walk_valid[walks_done[1:0]] & (walk_set[walks_done[1:0]] == or_set))))
                else $error("result write to set %0d, which is not the oldest open walk", or_set);
            assert (!((walks_open == 5'd4) & walk_start))
                else $error("walk opened with no key store free");
            for (j = 0; j < 4; j = j + 1) begin
                assert (!(slot_valid[j] & (older_walks_done[j] != ((walks_done - slot_need[j]) < 5'd16))))
                    else $error("slot %0d older-walk flag disagrees with the walk count", j);
                assert (!(slot_valid[j] & (older_walks_one[j] != ((slot_need[j] - walks_done) == 5'd1))))
                    else $error("slot %0d one-walk flag disagrees with the walk count", j);
                for (i = 0; i < 4; i = i + 1) begin
                    assert (!((i != j) & slot_valid[i] & slot_valid[j]
                              & (same_set[i][j] != (slot_set[i] == slot_set[j]))))
                        else $error("slots %0d and %0d: set match disagrees with the sets", i, j);
                end
            end
            assert (!((walks_open == 5'd0) & or_write))
                else $error("result write with no walk open");
            assert (!(or_write & ((|or_entry[97:91]) | (|or_entry[87:0]))))
                else $error("result entry carries key or timestamp bits");
            assert (!(pk_valid & ~walk_start))
                else $error("list head sent for a header that does not walk");
            // an eviction that carries wr_done_seq needs a fragment written since reset
            assert (!(evict_load & ~rec_evict & ~wr_done_any & ((evict_list[28:17] != 12'd0) | evict_list[0])))
                else $error("eviction of set %0d carries no seq the writer has reached", evict_set);
            assert (!(rec_take & rec_live))
                else $error("stored header of seq %0d in update while the fragment of seq %0d is still written", u_seq, rec_seq);
            assert (!(u_valid & u_write & ~u_refused & ~u_in_write & ~u_ahead[7] & (u_ahead != 8'd0)))
                else $error("stored header of seq %0d in update more than 3 fragments ahead of the writer", u_seq);
            assert (!(sv_take & ~init_done))
                else $error("scanner visit before the table is cleared");
            assert (!(w_valid & w_fast & (w_age != 3'd4)))
                else $error("header took %0d cycles from acceptance to write-back", w_age);
            assert (!(fast_candidate & rq_space & oc_ready & walk_room & ~hdr_issue))
                else $error("unobstructed header not issued in the cycle after acceptance");
            if (u_valid) begin
                assert (signature(u_view0) == u_expect0)
                    else $error("header in set %0d used a stale entry in way 0", u_set);
                assert (signature(u_view1) == u_expect1)
                    else $error("header in set %0d used a stale entry in way 1", u_set);
            end
            assert (!(w_valid & w_write & or_valid & (or_set == w_set)))
                else $error("header write-back to set %0d before its walk's result write", w_set);
            assert (!(c_header & forward_result & forward_set))
                else $error("eviction and walk result both forwarded to set %0d", c_set);
            assert (!(or_next & (or_valid | ~walk_valid[walks_done[1:0]]
                                 | (walk_set[walks_done[1:0]] != or_next_set))))
                else $error("or_next for set %0d, not the oldest open walk's, or with a result offered", or_next_set);
            assert (!(next_seen & ~(or_valid & (or_set == next_seen_set) & or_entry[88])))
                else $error("result announced by or_next for set %0d not offered, or completing", next_seen_set);
            assert (!(walk_start & u_result & ~or_write))
                else $error("walk of set %0d starts before the result write of the set's open walk", u_set);
            if (c_visit & ~keep0) begin
                assert (signature(rdata0) == shadow0[c_set])
                    else $error("scanner visit to set %0d read a stale entry in way 0", c_set);
            end
            if (c_visit & ~keep1) begin
                assert (signature(rdata1) == shadow1[c_set])
                    else $error("scanner visit to set %0d read a stale entry in way 1", c_set);
            end
        end
    end

endmodule
