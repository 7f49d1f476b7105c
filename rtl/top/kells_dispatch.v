// Dispatch crossbar, 4 ports to SLICES slices.
// The arbiter at the west end grants a slice to one port for a whole fragment
// in the cycle that the fragment's first beat is at the parser's head, so the
// beat enters the spine register at the end of that cycle. Each port's stream
// crosses the spine in one register stage, and each slice taps the stream of
// the port that owns it. A beat is sent only against the slice's credit.
module kells_dispatch #(
    parameter integer SLICES = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,

    input  wire [3:0]           head_valid,
    input  wire [3:0]           head_drop,
    input  wire [3:0]           head_sof,
    input  wire [3:0]           head_eof,
    input  wire [4*8-1:0]       head_slice,
    input  wire [4*128-1:0]     head_data,
    input  wire [4*16-1:0]      head_keep,
    input  wire [4*136-1:0]     head_meta,
    output wire [3:0]           head_take,
    output reg                  dispatch_ready,

    output wire [SLICES-1:0]     d_valid,
    output wire [SLICES-1:0]     d_sof,
    output wire [SLICES-1:0]     d_eof,
    output wire [SLICES*128-1:0] d_data,
    output wire [SLICES*16-1:0]  d_keep,
    output wire [SLICES*136-1:0] d_meta,
    input  wire [SLICES-1:0]     d_credit
);

    // Credits and ownership, on the ungated clock
    reg  [SLICES-1:0] credit_return;
    reg  [SLICES-1:0] credited;
    reg  [4:0]        credit_count [0:SLICES-1];
    reg  [SLICES-1:0] credit_ok;
    reg  [SLICES-1:0] owner_valid;
    reg  [1:0]        priority_port [0:SLICES-1];
    reg  [3:0]        tap_select [0:SLICES-1];

    // Spine registers, one set per port, on the gated clock
    // The metadata's ingress port field is the spine's own index, so it is
    // not stored.
    reg  [3:0]        spine_valid;
    reg  [3:0]        spine_sof;
    reg  [3:0]        spine_eof;
    reg  [7:0]        spine_dest [0:3];
    reg  [127:0]      spine_data [0:3];
    reg  [15:0]       spine_keep [0:3];
    reg  [133:0]      spine_meta [0:3];

    // Requests for a slice from first beats at the heads
    wire [3:0]        wants_slice [0:SLICES-1];
    wire [3:0]        slice_grant [0:SLICES-1];
    wire [SLICES-1:0] slice_granted;

    genvar s;
    genvar p;

    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_arbiter
            for (p = 0; p < 4; p = p + 1) begin : g_request
                assign wants_slice[s][p] = head_valid[p] && head_sof[p] && !head_drop[p] && head_slice[p*8+s];
            end

            // Round robin: the first requester from priority_port upward
            wire       available = !owner_valid[s] && credit_ok[s];
            reg  [3:0] pick;
            reg  [1:0] candidate;
            integer    step;

            always @(*) begin
                pick = 4'b0000;
                for (step = 3; step >= 0; step = step - 1) begin
                    candidate = priority_port[s] + step[1:0];
                    if (wants_slice[s][candidate]) begin
                        pick = 4'b0000;
                        pick[candidate] = 1'b1;
                    end
                end
            end

            assign slice_grant[s]   = available ? pick : 4'b0000;
            assign slice_granted[s] = |slice_grant[s];
        end
    endgenerate

    // Head take
    reg  [3:0]        port_grant;
    reg  [SLICES-1:0] slice_sent;

    integer i;
    integer j;

    always @(*) begin
        port_grant = 4'b0000;
        slice_sent = {SLICES{1'b0}};
        for (i = 0; i < SLICES; i = i + 1) begin
            port_grant = port_grant | slice_grant[i];
        end
        for (j = 0; j < 4; j = j + 1) begin
            for (i = 0; i < SLICES; i = i + 1) begin
                if (head_take[j] && !head_drop[j] && head_slice[j*8+i]) begin
                    slice_sent[i] = 1'b1;
                end
            end
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_take
            wire body_credit = |(head_slice[p*8 +: SLICES] & credit_ok);
            assign head_take[p] = head_valid[p] &&
                                  (head_drop[p] || (head_sof[p] ? port_grant[p] : body_credit));
        end
    endgenerate

    // Credit counters
    // The count never passes 16 because each slice returns only what it was
    // sent plus its 16 initial credits.
    always @(posedge clk) begin
        if (rst) begin
            credit_return  <= {SLICES{1'b0}};
            credited       <= {SLICES{1'b0}};
            credit_ok      <= {SLICES{1'b0}};
            dispatch_ready <= 1'b0;
            for (i = 0; i < SLICES; i = i + 1) begin
                credit_count[i] <= 5'd0;
            end
        end else begin
            credit_return  <= d_credit;
            credited       <= credited | credit_return;
            dispatch_ready <= &credited;
            for (i = 0; i < SLICES; i = i + 1) begin
                if (credit_return[i] && !slice_sent[i]) begin
                    credit_count[i] <= credit_count[i] + 5'd1;
                    credit_ok[i]    <= 1'b1;
                end else if (!credit_return[i] && slice_sent[i]) begin
                    credit_count[i] <= credit_count[i] - 5'd1;
                    credit_ok[i]    <= credit_count[i] != 5'd1;
                end
            end
        end
    end

    // Ownership
    // tap_select is one-hot: the owning port while owner_valid is set, and
    // the last owner's port after the fragment's last beat has gone.
    always @(posedge clk) begin
        if (rst) begin
            owner_valid <= {SLICES{1'b0}};
            for (i = 0; i < SLICES; i = i + 1) begin
                priority_port[i] <= 2'd0;
                tap_select[i]    <= 4'b0001;
            end
        end else begin
            for (i = 0; i < SLICES; i = i + 1) begin
                if (slice_granted[i]) begin
                    tap_select[i] <= slice_grant[i];
                    for (j = 0; j < 4; j = j + 1) begin
                        if (slice_grant[i][j]) begin
                            owner_valid[i]   <= !head_eof[j];
                            priority_port[i] <= j[1:0] + 2'd1;
                        end
                    end
                end else if (owner_valid[i] && |(tap_select[i] & head_take & head_eof)) begin
                    owner_valid[i] <= 1'b0;
                end
            end
        end
    end

    // Spine
    wire gclk;
    wire gate_enable = rst || (|head_take) || (|spine_valid);

    kells_icg u_icg (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        if (rst) begin
            spine_valid <= 4'b0000;
        end else begin
            spine_valid <= head_take & ~head_drop;
        end
    end

    // Datapath without reset or enable: spine_valid qualifies it, and the
    // gated clock stops it while no port sends.
    always @(posedge gclk) begin
        for (j = 0; j < 4; j = j + 1) begin
            spine_sof[j]  <= head_sof[j];
            spine_eof[j]  <= head_eof[j];
            spine_dest[j] <= head_slice[j*8 +: 8];
            spine_data[j] <= head_data[j*128 +: 128];
            spine_keep[j] <= head_keep[j*16 +: 16];
            spine_meta[j] <= {head_meta[j*136+135], head_meta[j*136 +: 133]};
        end
    end

    // Slice taps, AND-OR over the one-hot tap select
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_tap
            reg         tap_valid;
            reg         tap_sof;
            reg         tap_eof;
            reg [127:0] tap_data;
            reg [15:0]  tap_keep;
            reg [135:0] tap_meta;
            integer     port;

            always @(*) begin
                tap_valid = |(tap_select[s] & spine_valid & {spine_dest[3][s], spine_dest[2][s], spine_dest[1][s], spine_dest[0][s]});
                tap_sof   = |(tap_select[s] & spine_sof);
                tap_eof   = |(tap_select[s] & spine_eof);
                tap_data  = 128'd0;
                tap_keep  = 16'd0;
                tap_meta  = 136'd0;
                for (port = 0; port < 4; port = port + 1) begin
                    tap_data = tap_data | ({128{tap_select[s][port]}} & spine_data[port]);
                    tap_keep = tap_keep | ({16{tap_select[s][port]}} & spine_keep[port]);
                    tap_meta = tap_meta | ({136{tap_select[s][port]}} & {spine_meta[port][133], port[1:0], spine_meta[port][132:0]});
                end
            end

            assign d_valid[s]           = tap_valid;
            assign d_sof[s]             = tap_sof;
            assign d_eof[s]             = tap_eof;
            assign d_data[s*128 +: 128] = tap_data;
            assign d_keep[s*16 +: 16]   = tap_keep;
            assign d_meta[s*136 +: 136] = tap_meta;
        end
    endgenerate

endmodule
