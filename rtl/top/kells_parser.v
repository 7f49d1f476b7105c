// Ingress parser for one port.
// Beats pass a four-stage pipeline while the header fields are taken at
// acceptance; the fragment header is decided once beat 2, which ends the key,
// or the frame's last beat has been accepted, whatever the IHL, and the first
// beat waits at the pipeline's head until then. IPv4 options are not waited
// for: a frame of more than 48 bytes that ends inside them reaches its slice
// as a short frame. The head beat leaves when the dispatch takes it;
// malformed frames are taken and dropped. Frames that end in beat 0 or 1 are
// malformed by length alone, so only a count of them is queued around the one
// full header result.
module kells_parser #(
    parameter integer SLICES = 8,
    parameter [1:0]   PORT   = 2'd0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [15:0]  seed,
    input  wire         dispatch_ready,

    input  wire [127:0] ig_tdata,
    input  wire [15:0]  ig_tkeep,
    input  wire         ig_tlast,
    input  wire         ig_tvalid,
    output reg          ig_tready,

    output wire         head_valid,
    output wire         head_drop,
    output wire         head_sof,
    output wire         head_eof,
    output wire [7:0]   head_slice,
    output wire [127:0] head_data,
    output wire [15:0]  head_keep,
    output wire [135:0] head_meta,
    input  wire         head_take,

    output reg          ev_accepted,
    output reg          ev_malformed
);

    // A beat is {sof, eof, last byte index, data}. Keep is a contiguous run
    // from byte 0, so it travels as the index of its last byte.
    localparam integer BEAT = 134;

    // CRC-16, polynomial 0x1021, most significant message bit first
    function [15:0] crc_key;
        input [15:0] start;
        input [87:0] message;
        integer i;
        reg [15:0] state;
        reg feedback;
        begin
            state = start;
            for (i = 87; i >= 0; i = i - 1) begin
                feedback = state[15] ^ message[i];
                state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
            crc_key = state;
        end
    endfunction

    // Number of valid bytes in a contiguous keep
    function [4:0] keep_count;
        input [15:0] keep;
        integer i;
        begin
            keep_count = 5'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (keep[i]) begin
                    keep_count = i[4:0] + 5'd1;
                end
            end
        end
    endfunction

    wire gclk;
    wire gate_enable;

    kells_icg u_icg (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Pipeline and skid entry
    reg  [3:0]      stage_valid;
    reg  [BEAT-1:0] stage [0:3];
    reg             skid_valid;
    reg  [BEAT-1:0] skid;

    // Header capture
    reg  [2:0]  beat_index;
    reg         frame_decided;
    reg         ethertype_ok;
    reg         version_ok;
    reg  [3:0]  ihl;
    reg  [15:0] total_length;
    reg  [15:0] ident;
    reg         more_fragments;
    reg  [12:0] offset;
    reg  [7:0]  protocol;
    reg  [31:0] source;
    reg  [31:0] destination;

    // Header decision
    reg         decide_pending;
    reg         decide_last;
    reg         decide_short;
    reg  [6:0]  decide_length;
    reg  [15:0] crc_partial;
    reg  [15:0] payload_length;
    reg         payload_none;

    // Header results in frame order: short_before short frames, the full
    // result, then short_after short frames
    reg  [2:0]  short_before;
    reg  [2:0]  short_after;
    reg         result_valid;
    reg         result_malformed;
    reg  [7:0]  result_slice;
    reg  [133:0] result_meta;

    // Frame at the head
    reg         frame_drop;
    reg  [7:0]  frame_slice;

    wire accept     = ig_tvalid && ig_tready;
    wire [4:0] keep_bytes = keep_count(ig_tkeep);
    wire head_full  = stage_valid[3];
    wire head_first = stage[3][BEAT-1];

    // Acceptance
    wire        beat_decides   = accept && !frame_decided && (ig_tlast || (beat_index >= 3'd2));

    always @(posedge gclk) begin
        if (rst) begin
            beat_index     <= 3'd0;
            frame_decided  <= 1'b0;
            decide_pending <= 1'b0;
        end else begin
            decide_pending <= beat_decides;
            if (accept) begin
                if (ig_tlast) begin
                    beat_index    <= 3'd0;
                    frame_decided <= 1'b0;
                end else begin
                    if (beat_index != 3'd7) begin
                        beat_index <= beat_index + 3'd1;
                    end
                    frame_decided <= frame_decided || beat_decides;
                end
            end
        end
    end

    always @(posedge gclk) begin
        if (beat_decides) begin
            decide_last   <= ig_tlast;
            decide_short  <= ig_tlast && (beat_index <= 3'd1);
            decide_length <= {beat_index[2:0], 4'b0000} + {2'b00, keep_bytes};
        end

        if (accept && beat_index == 3'd0) begin
            ethertype_ok <= {ig_tdata[103:96], ig_tdata[111:104]} == 16'h0800;
            version_ok   <= ig_tdata[119:116] == 4'd4;
            ihl          <= ig_tdata[115:112];
        end

        if (accept && beat_index == 3'd1) begin
            total_length          <= {ig_tdata[7:0], ig_tdata[15:8]};
            ident                 <= {ig_tdata[23:16], ig_tdata[31:24]};
            more_fragments        <= ig_tdata[37];
            offset                <= {ig_tdata[36:32], ig_tdata[47:40]};
            protocol              <= ig_tdata[63:56];
            source                <= {ig_tdata[87:80], ig_tdata[95:88], ig_tdata[103:96], ig_tdata[111:104]};
            destination[31:16]    <= {ig_tdata[119:112], ig_tdata[127:120]};
        end

        if (accept && beat_index == 3'd2) begin
            destination[15:0] <= {ig_tdata[7:0], ig_tdata[15:8]};
        end

        // The CRC is linear, so the seed and every key field but the low half
        // of the destination are folded in here, a cycle ahead.
        crc_partial    <= crc_key(seed, {source, destination[31:16], 16'h0000, protocol, ident});
        payload_length <= total_length - {10'd0, ihl, 2'b00};
        payload_none   <= total_length <= {10'd0, ihl, 2'b00};
    end

    // Decision
    wire [15:0] crc_final    = crc_partial ^ crc_key(16'h0000, {48'd0, destination[15:0], 24'd0});
    wire [7:0]  slice_onehot;
    wire [6:0]  header_end   = 7'd14 + {1'b0, ihl, 2'b00};
    wire        fragment_over = ({1'b0, offset, 3'b000} + {1'b0, payload_length}) > 17'h0FFFF;

    wire malformed = !ethertype_ok ||
                     !version_ok ||
                     (ihl < 4'd5) ||
                     ((protocol != 8'd17) && (protocol != 8'd47)) ||
                     (decide_last && (decide_length < header_end)) ||
                     payload_none ||
                     (more_fragments && (payload_length[2:0] != 3'd0)) ||
                     fragment_over;

    // Slice floor(h x N / 256) as one-hot: slice s takes h from
    // ceil(256 s / N) up to ceil(256 (s + 1) / N) - 1.
    genvar slice_number;
    generate
        for (slice_number = 0; slice_number < 8; slice_number = slice_number + 1) begin : g_slice
            localparam integer LOWER = (256 * slice_number + SLICES - 1) / SLICES;
            localparam integer UPPER = (256 * (slice_number + 1) + SLICES - 1) / SLICES;
            if (slice_number == 0) begin : g_first
                assign slice_onehot[slice_number] = {1'b0, crc_final[15:8]} < UPPER[8:0];
            end else if (slice_number == SLICES - 1) begin : g_last
                assign slice_onehot[slice_number] = {1'b0, crc_final[15:8]} >= LOWER[8:0];
            end else if (slice_number < SLICES) begin : g_middle
                assign slice_onehot[slice_number] = ({1'b0, crc_final[15:8]} >= LOWER[8:0]) &&
                                                    ({1'b0, crc_final[15:8]} < UPPER[8:0]);
            end else begin : g_unused
                assign slice_onehot[slice_number] = 1'b0;
            end
        end
    endgenerate

    wire [87:0]  key     = {source, destination, protocol, ident};
    wire         bypass  = !more_fragments && (offset == 13'd0);
    wire [133:0] meta    = {bypass, header_end, payload_length, more_fragments, offset, crc_final[7:0], key};

    wire head_short = short_before != 3'd0;
    wire head_known = head_short || result_valid;
    wire head_bad   = head_short || result_malformed;
    wire head_ready = head_full && (!head_first || head_known);
    wire take       = head_take && head_ready;
    wire take_first = take && head_first;

    // Result queue
    reg  [2:0] before_next;
    reg  [2:0] after_next;
    reg        valid_next;

    always @(*) begin
        before_next = short_before;
        after_next  = short_after;
        valid_next  = result_valid;
        if (take_first) begin
            if (head_short) begin
                before_next = short_before - 3'd1;
            end else begin
                valid_next  = 1'b0;
                before_next = short_after;
                after_next  = 3'd0;
            end
        end
        if (decide_pending) begin
            if (!decide_short) begin
                valid_next = 1'b1;
            end else if (valid_next) begin
                after_next = after_next + 3'd1;
            end else begin
                before_next = before_next + 3'd1;
            end
        end
    end

    always @(posedge gclk) begin
        if (rst) begin
            short_before <= 3'd0;
            short_after  <= 3'd0;
            result_valid <= 1'b0;
            frame_drop   <= 1'b0;
            ev_accepted  <= 1'b0;
            ev_malformed <= 1'b0;
        end else begin
            short_before <= before_next;
            short_after  <= after_next;
            result_valid <= valid_next;
            if (take_first) begin
                frame_drop <= head_bad;
            end
            ev_accepted  <= take_first && !head_bad;
            ev_malformed <= take_first && head_bad;
        end
    end

    always @(posedge gclk) begin
        if (decide_pending && !decide_short) begin
            result_malformed <= malformed;
            result_slice     <= slice_onehot;
            result_meta      <= meta;
        end
        if (take_first) begin
            frame_slice <= result_slice;
        end
    end

    assign head_valid = head_ready;
    assign head_drop  = head_first ? head_bad : frame_drop;
    assign head_sof   = head_first;
    assign head_eof   = stage[3][BEAT-2];
    assign head_slice = head_first ? result_slice : frame_slice;
    assign head_data  = stage[3][127:0];
    assign head_meta  = {result_meta[133], PORT, result_meta[132:0]};

    genvar lane;
    generate
        for (lane = 1; lane < 16; lane = lane + 1) begin : g_keep
            localparam [3:0] LANE = lane;
            assign head_keep[lane] = stage[3][131:128] >= LANE;
        end
    endgenerate

    // Every beat carries byte 0
    assign head_keep[0] = 1'b1;

    // Stage movement
    // While the head waits for its header decision the stages behind it
    // close up, so the beats that decide it can still enter. Otherwise the
    // pipeline moves as a whole, which keeps head_take off the chain.
    wire       waiting = head_full && head_first && !head_known;
    wire       advance = !head_full || take;
    wire [3:0] load;
    wire       free3   = !stage_valid[2];
    wire       free2   = !stage_valid[1] || free3;
    wire       free1   = !stage_valid[0] || free2;

    assign load[3] = waiting ? 1'b0  : advance;
    assign load[2] = waiting ? free3 : advance;
    assign load[1] = waiting ? free2 : advance;
    assign load[0] = waiting ? free1 : advance;

    wire [3:0]      last_lane  = keep_bytes[3:0] - 4'd1;
    wire [BEAT-1:0] in_beat    = {beat_index == 3'd0, ig_tlast, last_lane, ig_tdata};
    wire            skid_next = load[0] ? 1'b0 : (skid_valid || accept);

    always @(posedge gclk) begin
        if (rst) begin
            stage_valid <= 4'd0;
            skid_valid  <= 1'b0;
            ig_tready   <= 1'b0;
        end else begin
            if (load[3]) begin
                stage_valid[3] <= stage_valid[2];
            end
            if (load[2]) begin
                stage_valid[2] <= stage_valid[1];
            end
            if (load[1]) begin
                stage_valid[1] <= stage_valid[0];
            end
            if (load[0]) begin
                stage_valid[0] <= skid_valid || accept;
            end
            skid_valid <= skid_next;
            ig_tready  <= dispatch_ready && !skid_next;
        end
    end

    always @(posedge gclk) begin
        if (load[3]) begin
            stage[3] <= stage[2];
        end
        if (load[2]) begin
            stage[2] <= stage[1];
        end
        if (load[1]) begin
            stage[1] <= stage[0];
        end
        if (load[0]) begin
            stage[0] <= skid_valid ? skid : in_beat;
        end
        if (!load[0] && accept) begin
            skid <= in_beat;
        end
    end

    // Clock gate: run while a beat is offered or anything is in flight
    wire ready_change = ig_tready != (dispatch_ready && !skid_valid);

    assign gate_enable = rst || ig_tvalid || (|stage_valid) || skid_valid ||
                         decide_pending || result_valid || head_short || (short_after != 3'd0) ||
                         ev_accepted || ev_malformed ||
                         ready_change;

endmodule
