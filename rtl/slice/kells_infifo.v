// Slice input FIFO.
// Seven beats cover the credit round trip: a beat popped in cycle t returns
// its credit at the d_credit pin in t+1, the dispatch side puts the next beat
// on the d_ pins in t+6, and the pin register presents it here in t+7. An
// empty FIFO presents the registered input beat directly. Frames are at least
// three beats long, so three metadata entries serve seven beats.
module kells_infifo (
    input  wire         clk,
    input  wire         rst,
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
    input  wire         ff_pop,

    output reg          d_credit
);

    localparam [2:0] LAST_ENTRY      = 3'd6;
    localparam [1:0] LAST_META_ENTRY = 2'd2;
    localparam [2:0] INIT_CREDIT     = 3'd7;

    reg [134:0] beat_mem [0:6];
    reg [135:0] meta_mem [0:2];
    reg [2:0]   write_ptr;
    reg [2:0]   read_ptr;
    reg [2:0]   count;
    reg         empty;
    reg [1:0]   meta_write_ptr;
    reg [1:0]   meta_read_ptr;
    reg [2:0]   credit_owed;
    reg         credit_started;

    // bytes of the beat; tkeep is contiguous from byte 0
    reg [4:0] in_bytes;
    integer i;
    always @(*) begin
        in_bytes = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            in_bytes = in_bytes + {4'd0, in_keep[i]};
        end
    end

    wire [134:0] head_beat = beat_mem[read_ptr];

    // head: stored beat, or the input beat when empty
    assign ff_valid = ~empty | in_valid;
    assign ff_sof   = empty ? in_sof   : head_beat[134];
    assign ff_eof   = empty ? in_eof   : head_beat[133];
    assign ff_bytes = empty ? in_bytes : head_beat[132:128];
    assign ff_data  = empty ? in_data  : head_beat[127:0];
    assign ff_meta  = empty ? in_meta  : meta_mem[meta_read_ptr];

    wire take_input = in_valid & ~(empty & ff_pop);
    wire take_head  = ff_pop & ~empty;
    wire head_sof   = head_beat[134];

    wire [2:0] write_next      = (write_ptr == LAST_ENTRY) ? 3'd0 : write_ptr + 3'd1;
    wire [2:0] read_next       = (read_ptr == LAST_ENTRY) ? 3'd0 : read_ptr + 3'd1;
    wire [1:0] meta_write_next = (meta_write_ptr == LAST_META_ENTRY) ? 2'd0 : meta_write_ptr + 2'd1;
    wire [1:0] meta_read_next  = (meta_read_ptr == LAST_META_ENTRY) ? 2'd0 : meta_read_ptr + 2'd1;
    wire [2:0] count_next      = count + {2'd0, take_input} - {2'd0, take_head};

    // storage, no reset
    always @(posedge clk) begin
        if (take_input) begin
            beat_mem[write_ptr] <= {in_sof, in_eof, in_bytes, in_data};
        end
        if (take_input & in_sof) begin
            meta_mem[meta_write_ptr] <= in_meta;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr      <= 3'd0;
            read_ptr       <= 3'd0;
            count          <= 3'd0;
            empty          <= 1'b1;
            meta_write_ptr <= 2'd0;
            meta_read_ptr  <= 2'd0;
        end else begin
            if (take_input) begin
                write_ptr <= write_next;
            end
            if (take_head) begin
                read_ptr <= read_next;
            end
            count <= count_next;
            empty <= count_next == 3'd0;
            if (take_input & in_sof) begin
                meta_write_ptr <= meta_write_next;
            end
            if (take_head & head_sof) begin
                meta_read_ptr <= meta_read_next;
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
