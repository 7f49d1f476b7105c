`timescale 1ns/1ps
// Four-state check of the control outputs of kells_fra and of one kells_slice from an X start
module kells_fourstate_tb;

    localparam integer CYCLE_LIMIT = 6000;

    // frames 0 to 3 are bypass frames, 4 and 5 the two fragments of one datagram
    localparam integer FRAMES = 6;
    localparam integer FRAME_BYTES = 160;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    integer cycle = 0;
    integer errors = 0;

    // Clocks

    initial begin
        forever begin
            #0.5;
            clk = ~clk;
        end
    end

    // ring_clk is asynchronous to clk: an odd phase keeps its edges off clk's
    initial begin
        #1.37;
        forever begin
            #5.0;
            ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            $display("FOURSTATE FAIL: cycle limit of %0d reached", CYCLE_LIMIT);
            $error("fourstate: watchdog");
            $finish;
        end
    end

    // Faults by kind: the first few are printed whole, and every kind is summed up at the end
    localparam integer KINDS = 15;
    localparam integer K_TOP_RESET = 0;
    localparam integer K_TOP_CONTROL = 1;
    localparam integer K_TOP_DATA = 2;
    localparam integer K_TOP_RING_RESET = 3;
    localparam integer K_TOP_RING_CONTROL = 4;
    localparam integer K_TOP_RING_DATA = 5;
    localparam integer K_SLICE_RESET = 6;
    localparam integer K_SLICE_CONTROL = 7;
    localparam integer K_SLICE_DATA = 8;
    localparam integer K_SLICE_RING_RESET = 9;
    localparam integer K_SLICE_RING_CONTROL = 10;
    localparam integer K_SLICE_RING_DATA = 11;
    localparam integer K_TRAFFIC = 12;
    localparam integer K_TOP_LAST = 13;
    localparam integer K_TOP_KEEP = 14;

    integer kind_count [0:KINDS-1];
    integer kind_first [0:KINDS-1];
    integer kind_last [0:KINDS-1];

    initial begin
        integer k;
        for (k = 0; k < KINDS; k = k + 1) begin
            kind_count[k] = 0;
            kind_first[k] = 0;
            kind_last[k] = 0;
        end
    end

    function automatic string kind_name(input integer kind);
        case (kind)
            K_TOP_RESET: kind_name = "block: ig*_tready or eg*_tvalid not low in reset";
            K_TOP_CONTROL: kind_name = "block: ig*_tready, eg*_tvalid or scan_out unknown after reset";
            K_TOP_LAST: kind_name = "block: eg*_tlast unknown after reset";
            K_TOP_KEEP: kind_name = "block: eg*_tkeep unknown after reset";
            K_TOP_DATA: kind_name = "block: eg*_tdata unknown while eg*_tvalid is high";
            K_TOP_RING_RESET: kind_name = "block: ring_out_frame not low in reset";
            K_TOP_RING_CONTROL: kind_name = "block: ring_out_frame unknown after reset";
            K_TOP_RING_DATA: kind_name = "block: ring_out unknown while ring_out_frame is high";
            K_SLICE_RESET: kind_name = "slice: x_req, x_valid or x_release not low in reset";
            K_SLICE_CONTROL: kind_name = "slice: control output unknown after reset";
            K_SLICE_DATA: kind_name = "slice: x_data unknown while x_valid is high";
            K_SLICE_RING_RESET: kind_name = "slice: ring_out_frame not low in reset";
            K_SLICE_RING_CONTROL: kind_name = "slice: ring_out_frame unknown after reset";
            K_SLICE_RING_DATA: kind_name = "slice: ring_out unknown while ring_out_frame is high";
            default: kind_name = "traffic";
        endcase
    endfunction

    task automatic report(input integer kind, input string message);
        errors = errors + 1;
        if (kind_count[kind] == 0) begin
            kind_first[kind] = cycle;
        end
        kind_count[kind] = kind_count[kind] + 1;
        kind_last[kind] = cycle;
        if (kind_count[kind] <= 3) begin
            $display("FOURSTATE FAIL: %s at cycle %0d", message, cycle);
        end
    endtask

    // Block under test

    reg rst_n = 1'b0;
    reg [127:0] ig_tdata [0:3];
    reg [15:0] ig_tkeep [0:3];
    reg [3:0] ig_tlast = 4'd0;
    reg [3:0] ig_tvalid = 4'd0;
    wire [3:0] ig_tready;
    wire [127:0] eg_tdata [0:3];
    wire [15:0] eg_tkeep [0:3];
    wire [3:0] eg_tlast;
    wire [3:0] eg_tvalid;
    reg [3:0] eg_tready = 4'hF;
    reg [7:0] ring_in = 8'd0;
    reg ring_in_frame = 1'b0;
    wire [7:0] ring_out;
    wire ring_out_frame;
    wire [8:0] scan_out;

    initial begin
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            ig_tdata[p] = 128'd0;
            ig_tkeep[p] = 16'd0;
        end
    end

    kells_fra dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ig0_tdata      (ig_tdata[0]),
        .ig0_tkeep      (ig_tkeep[0]),
        .ig0_tlast      (ig_tlast[0]),
        .ig0_tvalid     (ig_tvalid[0]),
        .ig0_tready     (ig_tready[0]),
        .ig1_tdata      (ig_tdata[1]),
        .ig1_tkeep      (ig_tkeep[1]),
        .ig1_tlast      (ig_tlast[1]),
        .ig1_tvalid     (ig_tvalid[1]),
        .ig1_tready     (ig_tready[1]),
        .ig2_tdata      (ig_tdata[2]),
        .ig2_tkeep      (ig_tkeep[2]),
        .ig2_tlast      (ig_tlast[2]),
        .ig2_tvalid     (ig_tvalid[2]),
        .ig2_tready     (ig_tready[2]),
        .ig3_tdata      (ig_tdata[3]),
        .ig3_tkeep      (ig_tkeep[3]),
        .ig3_tlast      (ig_tlast[3]),
        .ig3_tvalid     (ig_tvalid[3]),
        .ig3_tready     (ig_tready[3]),
        .eg0_tdata      (eg_tdata[0]),
        .eg0_tkeep      (eg_tkeep[0]),
        .eg0_tlast      (eg_tlast[0]),
        .eg0_tvalid     (eg_tvalid[0]),
        .eg0_tready     (eg_tready[0]),
        .eg1_tdata      (eg_tdata[1]),
        .eg1_tkeep      (eg_tkeep[1]),
        .eg1_tlast      (eg_tlast[1]),
        .eg1_tvalid     (eg_tvalid[1]),
        .eg1_tready     (eg_tready[1]),
        .eg2_tdata      (eg_tdata[2]),
        .eg2_tkeep      (eg_tkeep[2]),
        .eg2_tlast      (eg_tlast[2]),
        .eg2_tvalid     (eg_tvalid[2]),
        .eg2_tready     (eg_tready[2]),
        .eg3_tdata      (eg_tdata[3]),
        .eg3_tkeep      (eg_tkeep[3]),
        .eg3_tlast      (eg_tlast[3]),
        .eg3_tvalid     (eg_tvalid[3]),
        .eg3_tready     (eg_tready[3]),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // Slice under test, alone

    reg s_rst = 1'b1;
    reg s_ring_rst = 1'b1;
    reg s_d_valid = 1'b0;
    reg s_d_sof = 1'b0;
    reg s_d_eof = 1'b0;
    reg [127:0] s_d_data = 128'd0;
    reg [15:0] s_d_keep = 16'd0;
    reg [135:0] s_d_meta = 136'd0;
    wire s_d_credit;
    wire s_x_req;
    reg s_x_grant = 1'b0;
    wire s_x_release;
    wire s_x_valid;
    wire s_x_sof;
    wire s_x_eof;
    wire [127:0] s_x_data;
    wire [15:0] s_x_keep;
    wire [1:0] s_x_port;
    reg s_x_credit = 1'b0;
    reg [7:0] s_ring_in = 8'd0;
    reg s_ring_in_frame = 1'b0;
    wire [7:0] s_ring_out;
    wire s_ring_out_frame;
    wire [1:0] s_scan_out;

    kells_slice u_slice (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (s_rst),
        .ring_rst       (s_ring_rst),
        .slice_id       (3'd0),
        .d_valid        (s_d_valid),
        .d_sof          (s_d_sof),
        .d_eof          (s_d_eof),
        .d_data         (s_d_data),
        .d_keep         (s_d_keep),
        .d_meta         (s_d_meta),
        .d_credit       (s_d_credit),
        .x_req          (s_x_req),
        .x_grant        (s_x_grant),
        .x_release      (s_x_release),
        .x_valid        (s_x_valid),
        .x_sof          (s_x_sof),
        .x_eof          (s_x_eof),
        .x_data         (s_x_data),
        .x_keep         (s_x_keep),
        .x_port         (s_x_port),
        .x_credit       (s_x_credit),
        .ring_in        (s_ring_in),
        .ring_in_frame  (s_ring_in_frame),
        .ring_out       (s_ring_out),
        .ring_out_frame (s_ring_out_frame),
        .scan_en        (1'b0),
        .scan_in        (2'd0),
        .scan_out       (s_scan_out)
    );

    // Checks from the end of each reset, and the reset's own bounds before it
    // (KELLS-FRA interface, "Reset" and "Slice resets")

    reg top_checking = 1'b0;
    reg top_ring_checking = 1'b0;
    reg slice_checking = 1'b0;
    reg slice_ring_checking = 1'b0;
    reg top_quiet = 1'b0;
    reg top_ring_quiet = 1'b0;
    reg slice_quiet = 1'b0;
    reg slice_ring_quiet = 1'b0;

    always @(negedge clk) begin
        integer p;
        if (top_quiet && (ig_tready !== 4'd0 || eg_tvalid !== 4'd0)) begin
            report(K_TOP_RESET, $sformatf("top in reset: ig_tready %b, eg_tvalid %b, expected 0", ig_tready, eg_tvalid));
        end
        if (top_checking) begin
            // tkeep qualifies the data bytes, so it counts as a control output
            if ($isunknown(ig_tready) || $isunknown(eg_tvalid) || $isunknown(scan_out)) begin
                report(K_TOP_CONTROL, $sformatf("top control output unknown: ig_tready %b eg_tvalid %b scan_out %b",
                    ig_tready, eg_tvalid, scan_out));
            end
            if ($isunknown(eg_tlast)) begin
                report(K_TOP_LAST, $sformatf("top control output unknown: eg_tlast %b (ports 3 to 0), eg_tvalid %b",
                    eg_tlast, eg_tvalid));
            end
            for (p = 0; p < 4; p = p + 1) begin
                if ($isunknown(eg_tkeep[p])) begin
                    report(K_TOP_KEEP, $sformatf("top control output unknown: eg%0d_tkeep %h, eg%0d_tvalid %b",
                        p, eg_tkeep[p], p, eg_tvalid[p]));
                end
                if (eg_tvalid[p] === 1'b1 && $isunknown(eg_tdata[p])) begin
                    report(K_TOP_DATA, $sformatf("eg%0d_tdata unknown while eg%0d_tvalid is high: %h", p, p, eg_tdata[p]));
                end
            end
        end
        if (slice_quiet && {s_x_req, s_x_valid, s_x_release} !== 3'd0) begin
            report(K_SLICE_RESET, $sformatf("slice in reset: x_req %b x_valid %b x_release %b, expected 0",
                s_x_req, s_x_valid, s_x_release));
        end
        if (slice_checking) begin
            if ($isunknown(s_d_credit) || $isunknown(s_x_req) || $isunknown(s_x_release) || $isunknown(s_x_valid)
                || $isunknown(s_x_sof) || $isunknown(s_x_eof) || $isunknown(s_x_port) || $isunknown(s_x_keep)
                || $isunknown(s_scan_out)) begin
                report(K_SLICE_CONTROL, $sformatf("slice control output unknown: d_credit %b x_req %b x_release %b x_valid %b x_sof %b x_eof %b x_port %b x_keep %h scan_out %b",
                    s_d_credit, s_x_req, s_x_release, s_x_valid, s_x_sof, s_x_eof, s_x_port, s_x_keep, s_scan_out));
            end
            if (s_x_valid === 1'b1 && $isunknown(s_x_data)) begin
                report(K_SLICE_DATA, $sformatf("slice x_data unknown while x_valid is high: %h", s_x_data));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (top_ring_quiet && ring_out_frame !== 1'b0) begin
            report(K_TOP_RING_RESET, $sformatf("top ring in reset: ring_out_frame %b, expected 0", ring_out_frame));
        end
        if (top_ring_checking) begin
            if ($isunknown(ring_out_frame)) begin
                report(K_TOP_RING_CONTROL, "top ring_out_frame unknown");
            end
            if (ring_out_frame === 1'b1 && $isunknown(ring_out)) begin
                report(K_TOP_RING_DATA, $sformatf("top ring_out %h unknown while ring_out_frame is high", ring_out));
            end
        end
        if (slice_ring_quiet && s_ring_out_frame !== 1'b0) begin
            report(K_SLICE_RING_RESET, $sformatf("slice ring in reset: ring_out_frame %b, expected 0", s_ring_out_frame));
        end
        if (slice_ring_checking) begin
            if ($isunknown(s_ring_out_frame)) begin
                report(K_SLICE_RING_CONTROL, "slice ring_out_frame unknown");
            end
            if (s_ring_out_frame === 1'b1 && $isunknown(s_ring_out)) begin
                report(K_SLICE_RING_DATA, $sformatf("slice ring_out %h unknown while ring_out_frame is high", s_ring_out));
            end
        end
    end

    // Frames: outer Ethernet and IPv4 headers, then the payload. The datagram's payload starts with
    // GRE (no options) and ERSPAN type II, 12 bytes that the reader strips.

    reg [7:0] frame_byte [0:FRAMES-1][0:FRAME_BYTES-1];
    integer frame_length [0:FRAMES-1];
    reg [135:0] frame_meta [0:FRAMES-1];

    function automatic [7:0] payload_byte(input integer id, input integer position);
        case (position)
            0, 1: payload_byte = 8'h00;
            2: payload_byte = 8'h88;
            3: payload_byte = 8'hBE;
            4: payload_byte = 8'h10;
            default: payload_byte = (position < 12) ? 8'h00 : 8'((position * 7 + id * 13) & 8'hFF);
        endcase
    endfunction

    task automatic build_frame(input integer index, input integer port, input integer id, input integer offset,
                               input bit more, input integer payload);
        integer i;
        reg [15:0] total;
        reg [15:0] flags;
        reg [87:0] key;
        total = 16'(20 + payload);
        flags = {2'b00, more, 13'(offset)};
        key = {32'h0A00_0001, 32'h0A00_0002, 8'd47, 16'(id)};
        for (i = 0; i < FRAME_BYTES; i = i + 1) begin
            frame_byte[index][i] = 8'h00;
        end
        for (i = 0; i < 12; i = i + 1) begin
            frame_byte[index][i] = 8'(8'h20 + i);
        end
        frame_byte[index][12] = 8'h08;
        frame_byte[index][13] = 8'h00;
        frame_byte[index][14] = 8'h45;
        frame_byte[index][16] = total[15:8];
        frame_byte[index][17] = total[7:0];
        frame_byte[index][18] = 8'(id >> 8);
        frame_byte[index][19] = 8'(id);
        frame_byte[index][20] = flags[15:8];
        frame_byte[index][21] = flags[7:0];
        frame_byte[index][22] = 8'd64;
        frame_byte[index][23] = 8'd47;
        for (i = 0; i < 8; i = i + 1) begin
            frame_byte[index][26 + i] = key[87 - 8 * i -: 8];
        end
        for (i = 0; i < payload; i = i + 1) begin
            frame_byte[index][34 + i] = payload_byte(id, 8 * offset + i);
        end
        frame_length[index] = 34 + payload;

        // the slice alone takes the parser's header fields as d_meta; its set is any value
        frame_meta[index] = 136'd0;
        frame_meta[index][87:0] = key;
        frame_meta[index][95:88] = 8'(id * 5);
        frame_meta[index][108:96] = 13'(offset);
        frame_meta[index][109] = more;
        frame_meta[index][125:110] = 16'(payload);
        frame_meta[index][132:126] = 7'd34;
        frame_meta[index][134:133] = 2'(port);
        frame_meta[index][135] = (!more && offset == 0);
    endtask

    function automatic [127:0] beat_data(input integer index, input integer beat);
        integer i;
        beat_data = 128'd0;
        for (i = 0; i < 16; i = i + 1) begin
            beat_data[8 * i +: 8] = frame_byte[index][16 * beat + i];
        end
    endfunction

    function automatic [15:0] beat_keep(input integer index, input integer beat);
        integer i;
        beat_keep = 16'd0;
        for (i = 0; i < 16; i = i + 1) begin
            beat_keep[i] = (16 * beat + i < frame_length[index]);
        end
    endfunction

    function automatic integer beat_count(input integer index);
        beat_count = (frame_length[index] + 15) / 16;
    endfunction

    // Block ingress. Each port sends its list of frames once ingress_run is set. Under Verilator
    // 5.046 NBAs to bits of one vector from several processes keep only one, so one block drives all.

    integer port_frame [0:3][0:2];
    integer port_frames [0:3];
    integer port_position [0:3];
    integer port_beat [0:3];
    reg ingress_run = 1'b0;

    initial begin
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            port_frame[p][0] = p;
            port_frames[p] = 1;
            port_position[p] = 0;
            port_beat[p] = 0;
        end
        port_frame[0][1] = 5;
        port_frame[0][2] = 4;
        port_frames[0] = 3;
    end

    function automatic bit ingress_done();
        integer p;
        ingress_done = 1'b1;
        for (p = 0; p < 4; p = p + 1) begin
            if (port_position[p] < port_frames[p]) begin
                ingress_done = 1'b0;
            end
        end
    endfunction

    always @(posedge clk) begin : ingress
        integer p;
        integer index;
        reg [3:0] next_valid;
        reg [3:0] next_last;
        next_valid = 4'd0;
        next_last = 4'd0;
        for (p = 0; p < 4; p = p + 1) begin
            if (ig_tvalid[p] && ig_tready[p] === 1'b1) begin
                index = port_frame[p][port_position[p]];
                if (port_beat[p] == beat_count(index) - 1) begin
                    port_position[p] = port_position[p] + 1;
                    port_beat[p] = 0;
                end else begin
                    port_beat[p] = port_beat[p] + 1;
                end
            end
            if (ingress_run && port_position[p] < port_frames[p]) begin
                index = port_frame[p][port_position[p]];
                ig_tdata[p] <= beat_data(index, port_beat[p]);
                ig_tkeep[p] <= beat_keep(index, port_beat[p]);
                next_valid[p] = 1'b1;
                next_last[p] = (port_beat[p] == beat_count(index) - 1);
            end
        end
        ig_tvalid <= next_valid;
        ig_tlast <= next_last;
    end

    // Block egress: tready falls one cycle in four, frames are counted

    integer top_frames_out = 0;

    always @(posedge clk) begin
        integer p;
        eg_tready <= (cycle % 4 == 3) ? 4'h0 : 4'hF;
        for (p = 0; p < 4; p = p + 1) begin
            if (top_checking && eg_tvalid[p] === 1'b1 && eg_tready[p] && eg_tlast[p] === 1'b1) begin
                top_frames_out = top_frames_out + 1;
            end
        end
    end

    // Ring frames: byte 0 station and flags, byte 1 address, bytes 2 to 9 data

    task automatic send_ring_read(input bit to_slice, input [3:0] station, input [7:0] address);
        integer i;
        for (i = 0; i < 10; i = i + 1) begin
            @(posedge ring_clk);
            if (to_slice) begin
                s_ring_in_frame <= 1'b1;
                s_ring_in <= (i == 0) ? {station, 4'b0000} : (i == 1) ? address : 8'd0;
            end else begin
                ring_in_frame <= 1'b1;
                ring_in <= (i == 0) ? {station, 4'b0000} : (i == 1) ? address : 8'd0;
            end
        end
        @(posedge ring_clk);
        if (to_slice) begin
            s_ring_in_frame <= 1'b0;
        end else begin
            ring_in_frame <= 1'b0;
        end
    endtask

    integer top_ring_bytes = 0;
    integer slice_ring_bytes = 0;
    reg [7:0] top_ring_frame [0:19];
    reg [7:0] slice_ring_frame [0:9];

    always @(posedge ring_clk) begin
        if (top_ring_checking && ring_out_frame === 1'b1) begin
            if (top_ring_bytes < 20) begin
                top_ring_frame[top_ring_bytes] <= ring_out;
            end
            top_ring_bytes <= top_ring_bytes + 1;
        end
        if (slice_ring_checking && s_ring_out_frame === 1'b1) begin
            if (slice_ring_bytes < 10) begin
                slice_ring_frame[slice_ring_bytes] <= s_ring_out;
            end
            slice_ring_bytes <= slice_ring_bytes + 1;
        end
    end

    // Slice dispatch: beats against credits

    integer slice_credits = 0;

    always @(posedge clk) begin
        if (slice_checking && s_d_credit === 1'b1) begin
            slice_credits = slice_credits + 1;
        end
    end

    task automatic send_slice(input integer index);
        integer beat;
        for (beat = 0; beat < beat_count(index); beat = beat + 1) begin
            while (slice_credits == 0) begin
                @(posedge clk);
            end
            slice_credits = slice_credits - 1;
            s_d_valid <= 1'b1;
            s_d_sof <= (beat == 0);
            s_d_eof <= (beat == beat_count(index) - 1);
            s_d_data <= beat_data(index, beat);
            s_d_keep <= beat_keep(index, beat);
            s_d_meta <= (beat == 0) ? frame_meta[index] : 136'd0;
            @(posedge clk);
        end
        s_d_valid <= 1'b0;
        s_d_sof <= 1'b0;
        s_d_eof <= 1'b0;
    endtask

    // Slice egress: grant 3 cycles after x_req rises, credits while the grant is held

    integer slice_frames_out = 0;
    integer request_age = 0;
    reg granted = 1'b0;

    always @(posedge clk) begin
        s_x_grant <= 1'b0;
        if (!slice_checking) begin
            request_age = 0;
            granted <= 1'b0;
            s_x_credit <= 1'b0;
        end else begin
            if (s_x_req === 1'b1 && !granted) begin
                request_age = request_age + 1;
                if (request_age == 3) begin
                    s_x_grant <= 1'b1;
                    granted <= 1'b1;
                    request_age = 0;
                end
            end else begin
                request_age = 0;
            end
            s_x_credit <= granted;
            if (granted && ((s_x_valid === 1'b1 && s_x_eof === 1'b1) || s_x_release === 1'b1)) begin
                granted <= 1'b0;
                s_x_credit <= 1'b0;
            end
            if (s_x_valid === 1'b1 && s_x_eof === 1'b1) begin
                slice_frames_out = slice_frames_out + 1;
            end
        end
    end

    // Sequences

    task automatic top_sequence();
        // rst_n low from power-up for the specification's minimum of 16 ring_clk cycles
        fork
            begin
                repeat (8) @(posedge clk);
                #0.1;
                top_quiet = 1'b1;
            end
            begin
                repeat (8) @(posedge ring_clk);
                #0.1;
                top_ring_quiet = 1'b1;
            end
            #160.0;
        join
        rst_n = 1'b1;
        top_quiet = 1'b0;
        top_ring_quiet = 1'b0;
        top_checking = 1'b1;
        top_ring_checking = 1'b1;

        // idle, then one bypass frame on every port, a two-fragment datagram out of order on
        // port 0, and ring reads of the top and of slice 0
        repeat (400) @(posedge clk);
        ingress_run = 1'b1;
        send_ring_read(1'b0, 4'd0, 8'h00);
        send_ring_read(1'b0, 4'd1, 8'h00);
        while (!ingress_done()) begin
            @(posedge clk);
        end
        while (top_frames_out < 5 || top_ring_bytes < 20) begin
            @(posedge clk);
        end
        repeat (200) @(posedge clk);

        if (top_frames_out != 5) begin
            report(K_TRAFFIC, $sformatf("top sent %0d frames, expected 5", top_frames_out));
        end
        if (top_ring_bytes != 20) begin
            report(K_TRAFFIC, $sformatf("top ring returned %0d frame bytes, expected 20", top_ring_bytes));
        end
        if ({top_ring_frame[9], top_ring_frame[8], top_ring_frame[7], top_ring_frame[6]} !== 32'h4B46_0001 ||
            top_ring_frame[0] !== 8'h02) begin
            report(K_TRAFFIC, "top identifier read over the ring did not return 0x4B460001 with done");
        end
        if ({top_ring_frame[19], top_ring_frame[18], top_ring_frame[17], top_ring_frame[16]} !== 32'h4B53_0001 ||
            top_ring_frame[10] !== 8'h12) begin
            report(K_TRAFFIC, "slice 0 identifier read over the ring did not return 0x4B530001 with done");
        end
    endtask

    task automatic slice_sequence();
        // rst for 32 clk cycles and ring_rst for 4 ring_clk cycles from power-up, the minimum lengths
        fork
            begin
                repeat (2) @(posedge clk);
                #0.1;
                slice_quiet = 1'b1;
                repeat (30) @(posedge clk);
                s_rst <= 1'b0;
                @(posedge clk);
                #0.1;
                slice_quiet = 1'b0;
                slice_checking = 1'b1;
            end
            begin
                repeat (2) @(posedge ring_clk);
                #0.1;
                slice_ring_quiet = 1'b1;
                repeat (2) @(posedge ring_clk);
                s_ring_rst <= 1'b0;
                @(posedge ring_clk);
                #0.1;
                slice_ring_quiet = 1'b0;
                slice_ring_checking = 1'b1;
            end
        join

        // idle, then a bypass frame and a two-fragment datagram out of order, and a ring read
        repeat (400) @(posedge clk);
        fork
            begin
                send_slice(2);
                send_slice(5);
                send_slice(4);
            end
            send_ring_read(1'b1, 4'd1, 8'h00);
        join
        while (slice_frames_out < 2 || slice_ring_bytes < 10) begin
            @(posedge clk);
        end
        repeat (200) @(posedge clk);

        if (slice_frames_out != 2) begin
            report(K_TRAFFIC, $sformatf("slice sent %0d frames, expected 2", slice_frames_out));
        end
        if ({slice_ring_frame[9], slice_ring_frame[8], slice_ring_frame[7], slice_ring_frame[6]} !== 32'h4B53_0001 ||
            slice_ring_frame[0] !== 8'h12) begin
            report(K_TRAFFIC, "slice identifier read over the ring did not return 0x4B530001 with done");
        end
    endtask

    initial begin
        integer k;
        build_frame(0, 0, 'h0100, 0, 1'b0, 76);
        build_frame(1, 1, 'h0201, 0, 1'b0, 92);
        build_frame(2, 2, 'h0302, 0, 1'b0, 108);
        build_frame(3, 3, 'h0403, 0, 1'b0, 124);
        build_frame(4, 0, 'h0504, 0, 1'b1, 64);
        build_frame(5, 0, 'h0504, 8, 1'b0, 60);

        fork
            top_sequence();
            slice_sequence();
        join

        $display("FOURSTATE top: %0d frames out, %0d ring bytes; slice: %0d frames out, %0d ring bytes; %0d cycles",
            top_frames_out, top_ring_bytes, slice_frames_out, slice_ring_bytes, cycle);
        for (k = 0; k < KINDS; k = k + 1) begin
            if (kind_count[k] != 0) begin
                $display("FOURSTATE FAIL: %s: %0d times, cycles %0d to %0d",
                    kind_name(k), kind_count[k], kind_first[k], kind_last[k]);
            end
        end
        if (errors != 0) begin
            $display("FOURSTATE FAIL: %0d faults", errors);
            $error("fourstate: %0d faults", errors);
        end else begin
            $display("FOURSTATE PASS: no unknown control output after reset");
        end
        $finish;
    end

endmodule
