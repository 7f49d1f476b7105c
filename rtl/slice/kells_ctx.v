// Context pipeline over the two ways of the context table. A header reads
// both ways of its set, compares both keys in the cycle the data returns,
// computes the new entry and writes it back in the slot three cycles after
// its read, which no other requester ever takes. Evictions, result writes and
// scanner reads use the slots that headers leave free. A scanner eviction that
// lands after a header's read is forwarded to that header's compare, and a
// header write still in flight masks the scanner's age check on its way.
module kells_ctx (
    input  wire         clk,
    input  wire         rst,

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
    output reg  [127:0] oc_entry,
    output reg  [7:0]   oc_desc,
    output reg  [12:0]  oc_offset,
    output reg  [15:0]  oc_len,
    output reg  [7:0]   oc_blk,
    output reg          oc_mf,
    output reg  [7:0]   oc_seq,
    input  wire [7:0]   oc_idx,

    // result writes from the ordering engine
    input  wire         or_valid,
    output wire         or_ready,
    input  wire [7:0]   or_set,
    input  wire         or_way,
    input  wire [127:0] or_entry,

    // in-order completions to the reader
    output reg          cc_valid,
    output reg  [7:0]   cc_head,
    output reg  [7:0]   cc_old_tail,
    output reg  [7:0]   cc_last,
    output reg  [63:0]  cc_last_word,
    output reg  [14:0]  cc_bytes,
    output reg  [1:0]   cc_port,
    output reg  [7:0]   cc_proto,
    output reg          cc_discard,
    output reg  [7:0]   cc_prior_idx,
    input  wire         rq_space,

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
    wire [6:0] timeout_used = (timeout == 7'd0) ? 7'd1 :
                              (timeout == 7'd127) ? 7'd126 : timeout;

    // header queue
    // A circular buffer, so that an issue moves two pointers and not the
    // whole queue.
    reg  [HQ_WIDTH-1:0] queue [0:3];
    reg  [2:0]          queue_count;
    reg  [1:0]          queue_write;
    reg  [1:0]          queue_read;
    wire                queue_push;
    wire                hdr_issue;

    wire [HQ_WIDTH-1:0] hdr_word = {hdr_seq, hdr_refused, hdr_blk, hdr_desc, hdr_port,
                                    hdr_len, hdr_mf, hdr_offset, hdr_set, hdr_key};
    wire [HQ_WIDTH-1:0] head = queue[queue_read];
    wire [7:0]          head_set = head[HQ_SET +: 8];

    assign hdr_ready = init_done & ~rst & (queue_count != 3'd4);
    assign queue_push = hdr_valid & hdr_ready;

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, hdr_issue};
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (hdr_issue) begin
                queue_read <= queue_read + 2'd1;
            end
        end
        if (queue_push) begin
            queue[queue_write] <= hdr_word;
        end
    end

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

    // pending sets (open walks)
    reg  [255:0] pending;
    wire [255:0] pending_next;
    wire         walk_start;
    reg  [7:0]   u_set;
    wire         or_write;

    assign pending_next = (pending | decode(walk_start, u_set)) & ~decode(or_write, or_set);

    always @(posedge clk) begin
        if (rst) begin
            pending <= 256'd0;
        end else begin
            pending <= pending_next;
        end
    end

    // The pending bit of the queue head and of the scanner's set is looked up
    // one cycle ahead and tagged with its set, to keep the 256:1 lookup out of
    // the issue path. A new head waits one cycle for its lookup.
    wire [7:0] head_lookup = (queue_count == 3'd0) ? hdr_set : head_set;
    reg        head_pending;
    reg  [7:0] head_pending_set;
    reg        scan_pending;
    reg  [7:0] scan_pending_set;

    always @(posedge clk) begin
        head_pending <= (pending[head_lookup] | (walk_start & (u_set == head_lookup)))
                        & ~(or_write & (or_set == head_lookup));
        head_pending_set <= head_lookup;
        scan_pending <= (pending[sv_set] | (walk_start & (u_set == sv_set)))
                        & ~(or_write & (or_set == sv_set));
        scan_pending_set <= sv_set;
    end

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
    wire                evict_busy = evict_write | (evict_command != 2'd0);

    // header issue
    reg  [1:0] since_issue;
    wire       spacing_ok = (since_issue == 2'd3);
    wire       head_ready = (queue_count != 3'd0) & (head_pending_set == head_set) & ~head_pending;

    assign hdr_issue = init_done & head_ready & spacing_ok & rq_space & oc_ready;

    always @(posedge clk) begin
        if (rst) begin
            since_issue <= 2'd3;
        end else if (hdr_issue) begin
            since_issue <= 2'd0;
        end else if (!spacing_ok) begin
            since_issue <= since_issue + 2'd1;
        end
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
    wire [7:0]   port_addr = clearing ? clear_set :
                             w_valid ? w_set :
                             hdr_issue ? head_set :
                             evict_now ? evict_set :
                             or_write ? or_set : sv_set;
    wire [127:0] port_data = (w_valid & ~clearing) ? w_data :
                             or_write ? or_entry : 128'd0;
    wire [127:0] rdata0;
    wire [127:0] rdata1;

    kells_sram_256x128 u_way0 (
        .clk   (clk),
        .ce    (way0_ce),
        .we    (port_write),
        .addr  (port_addr),
        .wdata (port_data),
        .rdata (rdata0)
    );

    kells_sram_256x128 u_way1 (
        .clk   (clk),
        .ce    (way1_ce),
        .we    (port_write),
        .addr  (port_addr),
        .wdata (port_data),
        .rdata (rdata1)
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

    // An eviction not yet written when this header read its set is applied here.
    wire         forward_set = evict_write & (evict_set == c_set);
    wire         c_valid0 = rdata0[88] & ~(forward_set & evict_mask[0]);
    wire         c_valid1 = rdata1[88] & ~(forward_set & evict_mask[1]);
    wire         c_hit0 = c_valid0 & (rdata0[87:0] == c_key);
    wire         c_hit1 = c_valid1 & (rdata1[87:0] == c_key);
    wire         c_equal0 = (c_offset == {1'b0, rdata0[125:114]});
    wire         c_equal1 = (c_offset == {1'b0, rdata1[125:114]});
    wire         c_beyond0 = (c_offset >= {1'b0, rdata0[125:114]});
    wire         c_beyond1 = (c_offset >= {1'b0, rdata1[125:114]});
    wire         c_final0 = c_hit0 & ~rdata0[89] & c_equal0;
    wire         c_final1 = c_hit1 & ~rdata1[89] & c_equal1;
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
        u_entry0 <= rdata0;
        u_entry1 <= rdata1;
    end

    // in-order completion, one cycle ahead of the append command
    // No command is loaded while a header is in compare or update, so the
    // append gets index oc_idx + oc_valid.
    wire [7:0]   c_head = c_hit1 ? rdata1[105:98] : rdata0[105:98];
    wire [7:0]   c_tail = c_hit1 ? rdata1[113:106] : rdata0[113:106];
    wire [1:0]   c_port = c_hit1 ? rdata1[127:126] : rdata0[127:126];
    wire         c_discard = c_hit1 ? rdata1[90] : rdata0[90];

    always @(posedge clk) begin
        if (rst) begin
            cc_valid <= 1'b0;
        end else begin
            cc_valid <= c_complete;
        end
        cc_head <= c_head;
        cc_old_tail <= c_tail;
        cc_last <= c_hdr[HQ_DESC +: 8];
        cc_last_word <= {7'd0, 1'b1, 1'b0, 8'd0, 11'd0, c_hdr[HQ_BLK +: 8], c_len, c_offset};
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
    wire        expired0 = c_visit & rdata0[88] & (age0 >= timeout_used) & ~keep0;
    wire        expired1 = c_visit & rdata1[88] & (age1 >= timeout_used) & ~keep1;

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
    wire [127:0] u_old = u_hit1 ? u_entry1 : u_entry0;
    wire [127:0] u_base = u_hit ? u_old : {u_port, 12'd0, 8'd0, 8'd0, 7'd0, 1'b0, 1'b0, 1'b1, u_key};
    wire         u_gap = u_base[89];
    wire [11:0]  u_count = u_base[125:114];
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
    wire [7:0]   u_head_new = (u_append & u_empty) ? u_desc : u_base[105:98];
    wire [7:0]   u_tail_new = u_append ? u_desc : u_base[113:106];
    wire         u_gap_new = u_append ? (u_gap | ~u_equal) : u_gap;
    wire [127:0] u_entry_new = {u_base[127:126], u_count_new, u_tail_new, u_head_new, now_ts,
                                u_base[90] | u_refused, u_gap_new, ~u_complete, u_key};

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
    reg  [7:0]  last_seq;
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
        if (expired0 | expired1) begin
            evict_mask <= {expired1, expired0};
            evict_set <= c_set;
            evict_list0 <= {rdata0[125:98], rdata0[89]};
            evict_list1 <= {rdata1[125:98], rdata1[89]};
        end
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
            last_seq <= 8'd0;
        end else begin
            oc_valid <= u_command | evict_load;
            ev_accepted <= u_valid & (u_append | u_walk);
            ev_drop_ctx <= (u_valid & ~u_write) | evict_load;
            ev_timeout <= evict_load;
            ev_refused <= u_valid & u_drop;
            if (u_valid & (u_append | u_walk)) begin
                last_seq <= u_seq;
            end
        end

        if (u_valid) begin
            oc_type <= u_walk ? CMD_WALK : u_drop ? CMD_DROP : CMD_APPEND;
            oc_set <= u_set;
            oc_way <= u_way;
            oc_entry <= u_walk ? u_entry_new : u_base;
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
            oc_entry <= {2'd0, evict_list[28:1], 7'd0, 1'b0, evict_list[0], 1'b1, 88'd0};
            oc_desc <= 8'd0;
            oc_offset <= 13'd0;
            oc_len <= 16'd0;
            oc_blk <= 8'd0;
            oc_mf <= 1'b0;
            oc_seq <= last_seq;
        end
    end

    assign busy = clearing | (queue_count != 3'd0) | c_valid | u_valid | w_valid | evict_busy
                  | oc_valid | cc_valid | ev_accepted | ev_drop_ctx | ev_timeout | ev_refused;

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
    wire [127:0] u_view0 = {u_entry0[127:89], u_valid0, u_entry0[87:0]};
    wire [127:0] u_view1 = {u_entry1[127:89], u_valid1, u_entry1[87:0]};

    // A header accepted into an empty queue, at least two cycles after the
    // previous header's read and to a set that is not pending, must issue in
    // the next cycle unless the reader queue or the command queue is full. Its
    // write-back is then four cycles after its acceptance.
    reg        fast_candidate;

    always @(posedge clk) begin
        if (rst) begin
            fast_candidate <= 1'b0;
        end else begin
            fast_candidate <= queue_push & (queue_count == 3'd0) & since_issue[1]
                              & ~pending_next[hdr_set];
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
        if (or_write) begin
            if (or_way) begin
                shadow1[or_set] <= signature(or_entry);
            end else begin
                shadow0[or_set] <= signature(or_entry);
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
            assert (!(or_write & ~pending[or_set]))
                else $error("result write to set %0d, which is not pending", or_set);
            assert (!(sv_take & ~init_done))
                else $error("scanner visit before the table is cleared");
            assert (!(w_valid & w_fast & (w_age != 3'd4)))
                else $error("header took %0d cycles from acceptance to write-back", w_age);
            assert (!(fast_candidate & rq_space & oc_ready & ~hdr_issue))
                else $error("unobstructed header not issued in the cycle after acceptance");
            if (u_valid) begin
                assert (signature(u_view0) == shadow0[u_set])
                    else $error("header in set %0d used a stale entry in way 0", u_set);
                assert (signature(u_view1) == shadow1[u_set])
                    else $error("header in set %0d used a stale entry in way 1", u_set);
            end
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
