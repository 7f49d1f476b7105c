// KELLS-FRA dispatch top.
// Four parsers feed the dispatch crossbar, which sends each fragment whole to
// the slice its key hashes to; the egress crossbar returns the slices' frames
// to the four egress ports. The ring enters at the top's station, passes the
// slices in order and leaves through the top again.
module kells_fra #(
    parameter integer SLICES = 6
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,

    input  wire [127:0] ig0_tdata,
    input  wire [15:0]  ig0_tkeep,
    input  wire         ig0_tlast,
    input  wire         ig0_tvalid,
    output wire         ig0_tready,

    input  wire [127:0] ig1_tdata,
    input  wire [15:0]  ig1_tkeep,
    input  wire         ig1_tlast,
    input  wire         ig1_tvalid,
    output wire         ig1_tready,

    input  wire [127:0] ig2_tdata,
    input  wire [15:0]  ig2_tkeep,
    input  wire         ig2_tlast,
    input  wire         ig2_tvalid,
    output wire         ig2_tready,

    input  wire [127:0] ig3_tdata,
    input  wire [15:0]  ig3_tkeep,
    input  wire         ig3_tlast,
    input  wire         ig3_tvalid,
    output wire         ig3_tready,

    output wire [127:0] eg0_tdata,
    output wire [15:0]  eg0_tkeep,
    output wire         eg0_tlast,
    output wire         eg0_tvalid,
    input  wire         eg0_tready,

    output wire [127:0] eg1_tdata,
    output wire [15:0]  eg1_tkeep,
    output wire         eg1_tlast,
    output wire         eg1_tvalid,
    input  wire         eg1_tready,

    output wire [127:0] eg2_tdata,
    output wire [15:0]  eg2_tkeep,
    output wire         eg2_tlast,
    output wire         eg2_tvalid,
    input  wire         eg2_tready,

    output wire [127:0] eg3_tdata,
    output wire [15:0]  eg3_tkeep,
    output wire         eg3_tlast,
    output wire         eg3_tvalid,
    input  wire         eg3_tready,

    input  wire [7:0]   ring_in,
    input  wire         ring_in_frame,
    output reg  [7:0]   ring_out,
    output reg          ring_out_frame,

    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // Scan chains are stitched at scan insertion; the RTL leaves them open.
    input  wire [8:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [8:0]   scan_out
);

    // Resets
    wire              rst;
    wire              ring_rst;
    wire [SLICES-1:0] slice_rst;
    wire [SLICES-1:0] slice_ring_rst;

    kells_reset_sync #(.SLICES(SLICES)) u_reset_sync (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .rst            (rst),
        .ring_rst       (ring_rst),
        .slice_rst      (slice_rst),
        .slice_ring_rst (slice_ring_rst)
    );

    // Parser heads
    wire [3:0]       head_valid;
    wire [3:0]       head_drop;
    wire [3:0]       head_sof;
    wire [3:0]       head_eof;
    wire [4*8-1:0]   head_slice;
    wire [4*128-1:0] head_data;
    wire [4*16-1:0]  head_keep;
    wire [4*136-1:0] head_meta;
    wire [3:0]       head_take;
    wire             dispatch_ready;
    wire [15:0]      seed;
    wire [3:0]       ev_accepted;
    wire [3:0]       ev_malformed;
    wire [3:0]       ev_sent;

    // Parsers

    kells_parser #(.SLICES(SLICES), .PORT(2'd0)) u_parser0 (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .seed           (seed),
        .dispatch_ready (dispatch_ready),
        .ig_tdata       (ig0_tdata),
        .ig_tkeep       (ig0_tkeep),
        .ig_tlast       (ig0_tlast),
        .ig_tvalid      (ig0_tvalid),
        .ig_tready      (ig0_tready),
        .head_valid     (head_valid[0]),
        .head_drop      (head_drop[0]),
        .head_sof       (head_sof[0]),
        .head_eof       (head_eof[0]),
        .head_slice     (head_slice[0*8 +: 8]),
        .head_data      (head_data[0*128 +: 128]),
        .head_keep      (head_keep[0*16 +: 16]),
        .head_meta      (head_meta[0*136 +: 136]),
        .head_take      (head_take[0]),
        .ev_accepted    (ev_accepted[0]),
        .ev_malformed   (ev_malformed[0])
    );

    kells_parser #(.SLICES(SLICES), .PORT(2'd1)) u_parser1 (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .seed           (seed),
        .dispatch_ready (dispatch_ready),
        .ig_tdata       (ig1_tdata),
        .ig_tkeep       (ig1_tkeep),
        .ig_tlast       (ig1_tlast),
        .ig_tvalid      (ig1_tvalid),
        .ig_tready      (ig1_tready),
        .head_valid     (head_valid[1]),
        .head_drop      (head_drop[1]),
        .head_sof       (head_sof[1]),
        .head_eof       (head_eof[1]),
        .head_slice     (head_slice[1*8 +: 8]),
        .head_data      (head_data[1*128 +: 128]),
        .head_keep      (head_keep[1*16 +: 16]),
        .head_meta      (head_meta[1*136 +: 136]),
        .head_take      (head_take[1]),
        .ev_accepted    (ev_accepted[1]),
        .ev_malformed   (ev_malformed[1])
    );

    kells_parser #(.SLICES(SLICES), .PORT(2'd2)) u_parser2 (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .seed           (seed),
        .dispatch_ready (dispatch_ready),
        .ig_tdata       (ig2_tdata),
        .ig_tkeep       (ig2_tkeep),
        .ig_tlast       (ig2_tlast),
        .ig_tvalid      (ig2_tvalid),
        .ig_tready      (ig2_tready),
        .head_valid     (head_valid[2]),
        .head_drop      (head_drop[2]),
        .head_sof       (head_sof[2]),
        .head_eof       (head_eof[2]),
        .head_slice     (head_slice[2*8 +: 8]),
        .head_data      (head_data[2*128 +: 128]),
        .head_keep      (head_keep[2*16 +: 16]),
        .head_meta      (head_meta[2*136 +: 136]),
        .head_take      (head_take[2]),
        .ev_accepted    (ev_accepted[2]),
        .ev_malformed   (ev_malformed[2])
    );

    kells_parser #(.SLICES(SLICES), .PORT(2'd3)) u_parser3 (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .seed           (seed),
        .dispatch_ready (dispatch_ready),
        .ig_tdata       (ig3_tdata),
        .ig_tkeep       (ig3_tkeep),
        .ig_tlast       (ig3_tlast),
        .ig_tvalid      (ig3_tvalid),
        .ig_tready      (ig3_tready),
        .head_valid     (head_valid[3]),
        .head_drop      (head_drop[3]),
        .head_sof       (head_sof[3]),
        .head_eof       (head_eof[3]),
        .head_slice     (head_slice[3*8 +: 8]),
        .head_data      (head_data[3*128 +: 128]),
        .head_keep      (head_keep[3*16 +: 16]),
        .head_meta      (head_meta[3*136 +: 136]),
        .head_take      (head_take[3]),
        .ev_accepted    (ev_accepted[3]),
        .ev_malformed   (ev_malformed[3])
    );

    // Dispatch
    wire [SLICES-1:0]     d_valid;
    wire [SLICES-1:0]     d_sof;
    wire [SLICES-1:0]     d_eof;
    wire [SLICES*128-1:0] d_data;
    wire [SLICES*16-1:0]  d_keep;
    wire [SLICES*136-1:0] d_meta;
    wire [SLICES-1:0]     d_credit;

    kells_dispatch #(.SLICES(SLICES)) u_dispatch (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_drop      (head_drop),
        .head_sof       (head_sof),
        .head_eof       (head_eof),
        .head_slice     (head_slice),
        .head_data      (head_data),
        .head_keep      (head_keep),
        .head_meta      (head_meta),
        .head_take      (head_take),
        .dispatch_ready (dispatch_ready),
        .d_valid        (d_valid),
        .d_sof          (d_sof),
        .d_eof          (d_eof),
        .d_data         (d_data),
        .d_keep         (d_keep),
        .d_meta         (d_meta),
        .d_credit       (d_credit)
    );

    // Egress
    wire [SLICES-1:0]     x_req;
    wire [SLICES-1:0]     x_grant;
    wire [SLICES-1:0]     x_release;
    wire [SLICES-1:0]     x_valid;
    // verilator lint_off UNUSEDSIGNAL
    // The egress ports carry no start flag, so x_sof is not used at the top.
    wire [SLICES-1:0]     x_sof;
    // verilator lint_on UNUSEDSIGNAL
    wire [SLICES-1:0]     x_eof;
    wire [SLICES*128-1:0] x_data;
    wire [SLICES*16-1:0]  x_keep;
    wire [SLICES*2-1:0]   x_port;
    wire [SLICES-1:0]     x_credit;
    wire [4*128-1:0]      eg_tdata;
    wire [4*16-1:0]       eg_tkeep;
    wire [3:0]            eg_tlast;
    wire [3:0]            eg_tvalid;

    kells_egress #(.SLICES(SLICES)) u_egress (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .x_req     (x_req),
        .x_port    (x_port),
        .x_release (x_release),
        .x_valid   (x_valid),
        .x_eof     (x_eof),
        .x_data    (x_data),
        .x_keep    (x_keep),
        .x_grant   (x_grant),
        .x_credit  (x_credit),
        .eg_tdata  (eg_tdata),
        .eg_tkeep  (eg_tkeep),
        .eg_tlast  (eg_tlast),
        .eg_tvalid (eg_tvalid),
        .eg_tready ({eg3_tready, eg2_tready, eg1_tready, eg0_tready}),
        .ev_sent   (ev_sent)
    );

    assign eg0_tdata  = eg_tdata[0*128 +: 128];
    assign eg0_tkeep  = eg_tkeep[0*16 +: 16];
    assign eg0_tlast  = eg_tlast[0];
    assign eg0_tvalid = eg_tvalid[0];
    assign eg1_tdata  = eg_tdata[1*128 +: 128];
    assign eg1_tkeep  = eg_tkeep[1*16 +: 16];
    assign eg1_tlast  = eg_tlast[1];
    assign eg1_tvalid = eg_tvalid[1];
    assign eg2_tdata  = eg_tdata[2*128 +: 128];
    assign eg2_tkeep  = eg_tkeep[2*16 +: 16];
    assign eg2_tlast  = eg_tlast[2];
    assign eg2_tvalid = eg_tvalid[2];
    assign eg3_tdata  = eg_tdata[3*128 +: 128];
    assign eg3_tkeep  = eg_tkeep[3*16 +: 16];
    assign eg3_tlast  = eg_tlast[3];
    assign eg3_tvalid = eg_tvalid[3];

    // Ring station 0 and register file
    wire [(SLICES+1)*8-1:0] ring_link;
    wire [SLICES:0]         ring_link_frame;
    wire                    reg_wr;
    // verilator lint_off UNUSEDSIGNAL
    // The top's read word is loaded in every cycle, so reg_rd goes unused.
    wire                    reg_rd;
    // verilator lint_on UNUSEDSIGNAL
    wire [7:0]              reg_addr;
    // verilator lint_off UNUSEDSIGNAL
    // The only writable top register, the hash seed, has 16 bits.
    wire [31:0]             reg_wdata;
    // verilator lint_on UNUSEDSIGNAL
    wire [31:0]             reg_rdata;

    kells_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (rst),
        .station        (4'd0),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_link[7:0]),
        .ring_out_frame (ring_link_frame[0]),
        .reg_wr         (reg_wr),
        .reg_rd         (reg_rd),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    kells_top_regs #(.SLICES(SLICES)) u_top_regs (
        .clk          (clk),
        .rst          (rst),
        .reg_wr       (reg_wr),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata[15:0]),
        .reg_rdata    (reg_rdata),
        .seed         (seed),
        .ev_accepted  (ev_accepted),
        .ev_malformed (ev_malformed),
        .ev_sent      (ev_sent)
    );

    // Ring return: the stream leaves through one more flop at the top
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out       <= 8'h00;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out       <= ring_link[SLICES*8 +: 8];
            ring_out_frame <= ring_link_frame[SLICES];
        end
    end

    // Slices
    // verilator lint_off UNUSEDSIGNAL
    wire [SLICES*2-1:0] slice_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    kells_slice u_slice0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (slice_rst[0]),
        .ring_rst       (slice_ring_rst[0]),
        .slice_id       (3'd0),
        .d_valid        (d_valid[0]),
        .d_sof          (d_sof[0]),
        .d_eof          (d_eof[0]),
        .d_data         (d_data[0*128 +: 128]),
        .d_keep         (d_keep[0*16 +: 16]),
        .d_meta         (d_meta[0*136 +: 136]),
        .d_credit       (d_credit[0]),
        .x_req          (x_req[0]),
        .x_grant        (x_grant[0]),
        .x_release      (x_release[0]),
        .x_valid        (x_valid[0]),
        .x_sof          (x_sof[0]),
        .x_eof          (x_eof[0]),
        .x_data         (x_data[0*128 +: 128]),
        .x_keep         (x_keep[0*16 +: 16]),
        .x_port         (x_port[0*2 +: 2]),
        .x_credit       (x_credit[0]),
        .ring_in        (ring_link[0*8 +: 8]),
        .ring_in_frame  (ring_link_frame[0]),
        .ring_out       (ring_link[1*8 +: 8]),
        .ring_out_frame (ring_link_frame[1]),
        .scan_en        (scan_en),
        .scan_in        (2'b00),
        .scan_out       (slice_scan_out[0*2 +: 2])
    );

    kells_slice u_slice1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (slice_rst[1]),
        .ring_rst       (slice_ring_rst[1]),
        .slice_id       (3'd1),
        .d_valid        (d_valid[1]),
        .d_sof          (d_sof[1]),
        .d_eof          (d_eof[1]),
        .d_data         (d_data[1*128 +: 128]),
        .d_keep         (d_keep[1*16 +: 16]),
        .d_meta         (d_meta[1*136 +: 136]),
        .d_credit       (d_credit[1]),
        .x_req          (x_req[1]),
        .x_grant        (x_grant[1]),
        .x_release      (x_release[1]),
        .x_valid        (x_valid[1]),
        .x_sof          (x_sof[1]),
        .x_eof          (x_eof[1]),
        .x_data         (x_data[1*128 +: 128]),
        .x_keep         (x_keep[1*16 +: 16]),
        .x_port         (x_port[1*2 +: 2]),
        .x_credit       (x_credit[1]),
        .ring_in        (ring_link[1*8 +: 8]),
        .ring_in_frame  (ring_link_frame[1]),
        .ring_out       (ring_link[2*8 +: 8]),
        .ring_out_frame (ring_link_frame[2]),
        .scan_en        (scan_en),
        .scan_in        (2'b00),
        .scan_out       (slice_scan_out[1*2 +: 2])
    );

    kells_slice u_slice2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (slice_rst[2]),
        .ring_rst       (slice_ring_rst[2]),
        .slice_id       (3'd2),
        .d_valid        (d_valid[2]),
        .d_sof          (d_sof[2]),
        .d_eof          (d_eof[2]),
        .d_data         (d_data[2*128 +: 128]),
        .d_keep         (d_keep[2*16 +: 16]),
        .d_meta         (d_meta[2*136 +: 136]),
        .d_credit       (d_credit[2]),
        .x_req          (x_req[2]),
        .x_grant        (x_grant[2]),
        .x_release      (x_release[2]),
        .x_valid        (x_valid[2]),
        .x_sof          (x_sof[2]),
        .x_eof          (x_eof[2]),
        .x_data         (x_data[2*128 +: 128]),
        .x_keep         (x_keep[2*16 +: 16]),
        .x_port         (x_port[2*2 +: 2]),
        .x_credit       (x_credit[2]),
        .ring_in        (ring_link[2*8 +: 8]),
        .ring_in_frame  (ring_link_frame[2]),
        .ring_out       (ring_link[3*8 +: 8]),
        .ring_out_frame (ring_link_frame[3]),
        .scan_en        (scan_en),
        .scan_in        (2'b00),
        .scan_out       (slice_scan_out[2*2 +: 2])
    );

    kells_slice u_slice3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (slice_rst[3]),
        .ring_rst       (slice_ring_rst[3]),
        .slice_id       (3'd3),
        .d_valid        (d_valid[3]),
        .d_sof          (d_sof[3]),
        .d_eof          (d_eof[3]),
        .d_data         (d_data[3*128 +: 128]),
        .d_keep         (d_keep[3*16 +: 16]),
        .d_meta         (d_meta[3*136 +: 136]),
        .d_credit       (d_credit[3]),
        .x_req          (x_req[3]),
        .x_grant        (x_grant[3]),
        .x_release      (x_release[3]),
        .x_valid        (x_valid[3]),
        .x_sof          (x_sof[3]),
        .x_eof          (x_eof[3]),
        .x_data         (x_data[3*128 +: 128]),
        .x_keep         (x_keep[3*16 +: 16]),
        .x_port         (x_port[3*2 +: 2]),
        .x_credit       (x_credit[3]),
        .ring_in        (ring_link[3*8 +: 8]),
        .ring_in_frame  (ring_link_frame[3]),
        .ring_out       (ring_link[4*8 +: 8]),
        .ring_out_frame (ring_link_frame[4]),
        .scan_en        (scan_en),
        .scan_in        (2'b00),
        .scan_out       (slice_scan_out[3*2 +: 2])
    );

    kells_slice u_slice4 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (slice_rst[4]),
        .ring_rst       (slice_ring_rst[4]),
        .slice_id       (3'd4),
        .d_valid        (d_valid[4]),
        .d_sof          (d_sof[4]),
        .d_eof          (d_eof[4]),
        .d_data         (d_data[4*128 +: 128]),
        .d_keep         (d_keep[4*16 +: 16]),
        .d_meta         (d_meta[4*136 +: 136]),
        .d_credit       (d_credit[4]),
        .x_req          (x_req[4]),
        .x_grant        (x_grant[4]),
        .x_release      (x_release[4]),
        .x_valid        (x_valid[4]),
        .x_sof          (x_sof[4]),
        .x_eof          (x_eof[4]),
        .x_data         (x_data[4*128 +: 128]),
        .x_keep         (x_keep[4*16 +: 16]),
        .x_port         (x_port[4*2 +: 2]),
        .x_credit       (x_credit[4]),
        .ring_in        (ring_link[4*8 +: 8]),
        .ring_in_frame  (ring_link_frame[4]),
        .ring_out       (ring_link[5*8 +: 8]),
        .ring_out_frame (ring_link_frame[5]),
        .scan_en        (scan_en),
        .scan_in        (2'b00),
        .scan_out       (slice_scan_out[4*2 +: 2])
    );

    kells_slice u_slice5 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst            (slice_rst[5]),
        .ring_rst       (slice_ring_rst[5]),
        .slice_id       (3'd5),
        .d_valid        (d_valid[5]),
        .d_sof          (d_sof[5]),
        .d_eof          (d_eof[5]),
        .d_data         (d_data[5*128 +: 128]),
        .d_keep         (d_keep[5*16 +: 16]),
        .d_meta         (d_meta[5*136 +: 136]),
        .d_credit       (d_credit[5]),
        .x_req          (x_req[5]),
        .x_grant        (x_grant[5]),
        .x_release      (x_release[5]),
        .x_valid        (x_valid[5]),
        .x_sof          (x_sof[5]),
        .x_eof          (x_eof[5]),
        .x_data         (x_data[5*128 +: 128]),
        .x_keep         (x_keep[5*16 +: 16]),
        .x_port         (x_port[5*2 +: 2]),
        .x_credit       (x_credit[5]),
        .ring_in        (ring_link[5*8 +: 8]),
        .ring_in_frame  (ring_link_frame[5]),
        .ring_out       (ring_link[6*8 +: 8]),
        .ring_out_frame (ring_link_frame[6]),
        .scan_en        (scan_en),
        .scan_in        (2'b00),
        .scan_out       (slice_scan_out[5*2 +: 2])
    );

    // Slices 6 and 7 exist for SLICES of 7 and 8
    generate
        if (SLICES > 6) begin : g_slice6
            kells_slice u_slice6 (
                .clk            (clk),
                .ring_clk       (ring_clk),
                .rst            (slice_rst[6]),
                .ring_rst       (slice_ring_rst[6]),
                .slice_id       (3'd6),
                .d_valid        (d_valid[6]),
                .d_sof          (d_sof[6]),
                .d_eof          (d_eof[6]),
                .d_data         (d_data[6*128 +: 128]),
                .d_keep         (d_keep[6*16 +: 16]),
                .d_meta         (d_meta[6*136 +: 136]),
                .d_credit       (d_credit[6]),
                .x_req          (x_req[6]),
                .x_grant        (x_grant[6]),
                .x_release      (x_release[6]),
                .x_valid        (x_valid[6]),
                .x_sof          (x_sof[6]),
                .x_eof          (x_eof[6]),
                .x_data         (x_data[6*128 +: 128]),
                .x_keep         (x_keep[6*16 +: 16]),
                .x_port         (x_port[6*2 +: 2]),
                .x_credit       (x_credit[6]),
                .ring_in        (ring_link[6*8 +: 8]),
                .ring_in_frame  (ring_link_frame[6]),
                .ring_out       (ring_link[7*8 +: 8]),
                .ring_out_frame (ring_link_frame[7]),
                .scan_en        (scan_en),
                .scan_in        (2'b00),
                .scan_out       (slice_scan_out[6*2 +: 2])
            );
        end
        if (SLICES > 7) begin : g_slice7
            kells_slice u_slice7 (
                .clk            (clk),
                .ring_clk       (ring_clk),
                .rst            (slice_rst[7]),
                .ring_rst       (slice_ring_rst[7]),
                .slice_id       (3'd7),
                .d_valid        (d_valid[7]),
                .d_sof          (d_sof[7]),
                .d_eof          (d_eof[7]),
                .d_data         (d_data[7*128 +: 128]),
                .d_keep         (d_keep[7*16 +: 16]),
                .d_meta         (d_meta[7*136 +: 136]),
                .d_credit       (d_credit[7]),
                .x_req          (x_req[7]),
                .x_grant        (x_grant[7]),
                .x_release      (x_release[7]),
                .x_valid        (x_valid[7]),
                .x_sof          (x_sof[7]),
                .x_eof          (x_eof[7]),
                .x_data         (x_data[7*128 +: 128]),
                .x_keep         (x_keep[7*16 +: 16]),
                .x_port         (x_port[7*2 +: 2]),
                .x_credit       (x_credit[7]),
                .ring_in        (ring_link[7*8 +: 8]),
                .ring_in_frame  (ring_link_frame[7]),
                .ring_out       (ring_link[8*8 +: 8]),
                .ring_out_frame (ring_link_frame[8]),
                .scan_en        (scan_en),
                .scan_in        (2'b00),
                .scan_out       (slice_scan_out[7*2 +: 2])
            );
        end
    endgenerate

    // Scan chains are stitched at scan insertion
    assign scan_out = 9'd0;

endmodule
