// Slice input FIFO.
// Seven beats cover the credit round trip: a beat popped in cycle t returns
// its credit at the d_credit pin in t+1, the dispatch side puts the next beat
// on the d_ pins in t+6, and the pin register presents it here in t+7. An
// empty FIFO presents the registered input beat directly. Frames are at least
// three beats long, so three metadata entries serve seven beats. The writer's
// allocation figures (blocks needed, end past 16,384 B) are derived here, off
// the path from the FIFO head to the allocation. The storage runs on its own
// gated clock, which is enabled whenever a beat is presented, and each entry
// below it on a gate of its own, open in the cycle that writes the entry.
module kells_infifo (
    input  wire         clk,
    input  wire         store_clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         init_done,

    input  wire         in_valid,
    input  wire         in_sof,
    input  wire         in_eof,
    input  wire [127:0] in_data,
    input  wire [15:0]  in_keep,
    input  wire [135:0] in_meta,

    output wire         ff_valid,
    output wire         ff_sof,
    output wire         ff_eof,
    output wire [127:0] ff_data,
    output wire [4:0]   ff_bytes,
    output wire [135:0] ff_meta,
    output wire [8:0]   ff_blocks,
    output wire         ff_over_end,
    input  wire         ff_pop,

    output reg          d_credit
);

    localparam [2:0] LAST_ENTRY      = 3'd6;
    localparam [1:0] LAST_META_ENTRY = 2'd2;
    localparam [2:0] INIT_CREDIT     = 3'd7;
    localparam [16:0] MAX_END        = 17'd16384;

    wire [134:0] beat_mem [0:6];
    wire [145:0] meta_mem [0:2];
    wire [6:0]   beat_clk;
    wire [2:0]   meta_clk;
    reg [2:0]   write_ptr;
    reg [6:0]   read_sel;
    reg [2:0]   count;
    reg         empty;
    reg [1:0]   meta_write_ptr;
    reg [2:0]   meta_read_sel;
    reg [2:0]   credit_owed;
    reg         credit_started;

    // allocation figures of the frame: 64-byte blocks and the datagram end
    wire [15:0] in_len      = in_meta[125:110];
    wire [12:0] in_offset   = in_meta[108:96];
    // blocks of a stored fragment, which is at most 16,384 B (256 blocks); larger ones
    // are refused, so bit 15 of the length is not needed and the sum does not wrap
    wire [8:0]  in_blocks   = in_len[14:6] + {8'd0, in_len[5:0] != 6'd0};
    wire [16:0] in_end      = {1'b0, in_offset, 3'b000} + {1'b0, in_len};
    wire        in_over_end = in_end > MAX_END;

    // bytes of the beat: tkeep is contiguous from byte 0, so its length is read off
    // the edge between its ones and its zeros instead of being counted
    reg [4:0] in_bytes;
    integer i;
    always @(*) begin
        in_bytes = {in_keep[15], 4'd0};
        for (i = 0; i < 15; i = i + 1) begin
            if (in_keep[i] & ~in_keep[i + 1]) begin
                in_bytes = in_bytes | (i[4:0] + 5'd1);
            end
        end
    end

    // head entries, AND-OR selected by one-hot read pointers
    reg [134:0] head_beat;
    reg [145:0] head_meta;
    always @(*) begin
        head_beat = 135'd0;
        for (i = 0; i < 7; i = i + 1) begin
            head_beat = head_beat | ({135{read_sel[i]}} & beat_mem[i]);
        end
        head_meta = 146'd0;
        for (i = 0; i < 3; i = i + 1) begin
            head_meta = head_meta | ({146{meta_read_sel[i]}} & meta_mem[i]);
        end
    end

    // head: stored beat, or the input beat when empty
    assign ff_valid = ~empty | in_valid;
    assign ff_sof   = empty ? in_sof   : head_beat[134];
    assign ff_eof   = empty ? in_eof   : head_beat[133];
    assign ff_bytes = empty ? in_bytes : head_beat[132:128];
    assign ff_data  = empty ? in_data  : head_beat[127:0];
    assign ff_meta     = empty ? in_meta     : head_meta[135:0];
    assign ff_blocks   = empty ? in_blocks   : head_meta[144:136];
    assign ff_over_end = empty ? in_over_end : head_meta[145];

    wire take_input = in_valid & ~(empty & ff_pop);
    wire take_head  = ff_pop & ~empty;
    wire head_sof   = head_beat[134];

    wire [2:0] write_next      = (write_ptr == LAST_ENTRY) ? 3'd0 : write_ptr + 3'd1;
    wire [1:0] meta_write_next = (meta_write_ptr == LAST_META_ENTRY) ? 2'd0 : meta_write_ptr + 2'd1;
    wire [2:0] count_next      = count + {2'd0, take_input} - {2'd0, take_head};

    // storage, no reset; one clock gate per entry, open in the cycle that writes it
    genvar e;
    generate
        for (e = 0; e < 7; e = e + 1) begin : g_beat
            reg [134:0] entry;

            kells_icg u_cg_bank (
                .clk     (store_clk),
                .en      (take_input & (write_ptr == e)),
                .test_en (scan_en),
                .gclk    (beat_clk[e])
            );

            always @(posedge beat_clk[e]) begin
                entry <= {in_sof, in_eof, in_bytes, in_data};
            end

            assign beat_mem[e] = entry;
        end

        for (e = 0; e < 3; e = e + 1) begin : g_meta
            reg [145:0] entry;

            kells_icg u_cg_bank (
                .clk     (store_clk),
                .en      (take_input & in_sof & (meta_write_ptr == e)),
                .test_en (scan_en),
                .gclk    (meta_clk[e])
            );

            always @(posedge meta_clk[e]) begin
                entry <= {in_over_end, in_blocks, in_meta};
            end

            assign meta_mem[e] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_ptr      <= 3'd0;
            read_sel       <= 7'b0000001;
            count          <= 3'd0;
            empty          <= 1'b1;
            meta_write_ptr <= 2'd0;
            meta_read_sel  <= 3'b001;
        end else begin
            if (take_input) begin
                write_ptr <= write_next;
            end
            if (take_head) begin
                read_sel <= {read_sel[5:0], read_sel[6]};
            end
            count <= count_next;
            empty <= count_next == 3'd0;
            if (take_input & in_sof) begin
                meta_write_ptr <= meta_write_next;
            end
            if (take_head & head_sof) begin
                meta_read_sel <= {meta_read_sel[1:0], meta_read_sel[2]};
            end
        end
    end

    // credits: the initial seven, then one in the cycle after each pop
    wire credit_send = ff_pop | (credit_owed != 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            credit_owed    <= 3'd0;
            credit_started <= 1'b0;
            d_credit       <= 1'b0;
        end else begin
            if (init_done & ~credit_started) begin
                credit_started <= 1'b1;
                credit_owed    <= INIT_CREDIT;
            end else begin
                credit_owed <= credit_owed + {2'd0, ff_pop} - {2'd0, credit_send};
            end
            d_credit <= credit_send;
        end
    end

    // overflow checks
    reg [1:0] meta_count;

    always @(posedge clk) begin
        if (rst) begin
            meta_count <= 2'd0;
        end else begin
            meta_count <= meta_count + {1'b0, take_input & in_sof} - {1'b0, take_head & head_sof};
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(take_input & ~take_head & (count == 3'd7)))
                else $error("kells_infifo: beat FIFO overflow");
            assert (!(take_input & in_sof & ~(take_head & head_sof) & (meta_count == 2'd3)))
                else $error("kells_infifo: metadata FIFO overflow");
            assert (!(ff_pop & ~ff_valid))
                else $error("kells_infifo: pop of an empty FIFO");
        end
    end

endmodule
