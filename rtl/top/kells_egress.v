// Egress crossbar, SLICES slices to 4 ports.
// Four arbiters at the spine midpoint take registered frame requests and
// grant each port to one slice for a whole frame, round robin. The slice that
// holds a port may ask for it again for its next frame, by a request that it
// keeps up from the grant or raises later; with no other slice asking, it gets
// a chained grant and keeps the port and its credits. Credits
// for the granted slice come from the port's free entries (output register
// plus FIFO); credits left unused at the end of a grant are reclaimed. Beats
// cross the spine in one register per port and reach the egress register at
// the east end, around the FIFO while it is empty.
module kells_egress #(
    parameter integer SLICES = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire [SLICES-1:0]     x_req,
    input  wire [SLICES*2-1:0]   x_port,
    input  wire [SLICES-1:0]     x_release,
    input  wire [SLICES-1:0]     x_valid,
    input  wire [SLICES-1:0]     x_eof,
    input  wire [SLICES*128-1:0] x_data,
    input  wire [SLICES*16-1:0]  x_keep,
    output reg  [SLICES-1:0]     x_grant,
    output reg  [SLICES-1:0]     x_credit,

    output wire [4*128-1:0]      eg_tdata,
    output wire [4*16-1:0]       eg_tkeep,
    output wire [3:0]            eg_tlast,
    output wire [3:0]            eg_tvalid,
    input  wire [3:0]            eg_tready,

    output reg  [3:0]            ev_sent
);

    // Credit loop of one entry, by clock edge, with eg*_tready high:
    //   E0  the beat in the egress register leaves; freed is set
    //   E1  freed and the space count give a credit; x_credit is set
    //   E2  the slice's pin register takes x_credit
    //   E3  the slice's credit counter counts it
    //   E4  the slice's x_valid flop sends a beat
    //   E5  the spine register takes the beat
    //   E6  the beat enters the egress register (or the FIFO)
    //   E7  the beat leaves, and the entry is freed again
    // An entry is out of use for 7 cycles per beat, so DEPTH = 7 entries
    // (the egress register and a FIFO of 6) carry one beat per cycle.
    localparam integer DEPTH      = 7;
    localparam integer FIFO_DEPTH = DEPTH - 1;
    localparam integer BEAT       = 145;
    localparam integer ENTRY      = 134;
    localparam integer SLICE_TOP  = SLICES - 1;
    localparam [2:0]   LAST_SLICE = SLICE_TOP[2:0];
    localparam [2:0]   FULL_SPACE = DEPTH[2:0];

    // Midpoint: requests, arbiters, credits
    reg  [SLICES-1:0] request;
    reg  [1:0]        request_port [0:SLICES-1];
    reg  [3:0]        busy;
    reg  [SLICES-1:0] owner [0:3];
    reg  [2:0]        priority_slice [0:3];
    reg  [2:0]        space [0:3];
    reg  [2:0]        outstanding [0:3];
    reg  [3:0]        freed;
    // chained: the owner's next frame follows its current one. settle: cycles until the
    // owner's registered request answers its last grant (x_grant, the slice's pin
    // registers, the request register); a high request after that is a chained request
    reg  [3:0]        chained;
    reg  [1:0]        settle [0:3];

    integer i;
    integer k;

    // Slices that hold a port take part in no other arbitration, so one
    // slice never holds two ports.
    reg  [SLICES-1:0] slice_busy;

    always @(*) begin
        slice_busy = {SLICES{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            if (busy[k]) begin
                slice_busy = slice_busy | owner[k];
            end
        end
    end

    // Requests per port, arbitration within a port
    reg  [SLICES-1:0] candidate [0:3];
    reg  [SLICES-1:0] grant_port [0:3];
    reg  [3:0]        granting;
    reg  [2:0]        grant_slice [0:3];
    reg  [SLICES-1:0] grant_taken;
    integer step;
    reg     found_upper;

    always @(*) begin
        grant_taken = {SLICES{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            granting[k]    = 1'b0;
            grant_slice[k] = 3'd0;
            grant_port[k]  = {SLICES{1'b0}};
            for (i = 0; i < SLICES; i = i + 1) begin
                candidate[k][i] = request[i] && (request_port[i] == k[1:0]) && !slice_busy[i];
            end
            // Round robin: the lowest candidate from priority_slice upward,
            // else the lowest candidate
            found_upper = 1'b0;
            for (step = SLICES - 1; step >= 0; step = step - 1) begin
                if (candidate[k][step] && !busy[k]) begin
                    if (step[2:0] >= priority_slice[k]) begin
                        granting[k]    = 1'b1;
                        grant_slice[k] = step[2:0];
                        found_upper    = 1'b1;
                    end else if (!found_upper) begin
                        granting[k]    = 1'b1;
                        grant_slice[k] = step[2:0];
                    end
                end
            end
            if (granting[k]) begin
                grant_port[k][grant_slice[k]] = 1'b1;
            end
            grant_taken = grant_taken | grant_port[k];
        end
    end

    // Chained grants: the owner asks again for its own port, and no other slice does
    reg  [3:0] chain_grant;
    reg  [3:0] owner_request;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            owner_request[k] = 1'b0;
            for (i = 0; i < SLICES; i = i + 1) begin
                if (owner[k][i] && request[i] && (request_port[i] == k[1:0])) begin
                    owner_request[k] = 1'b1;
                end
            end
            chain_grant[k] = busy[k] && !chained[k] && (settle[k] == 2'd0) && owner_request[k]
                             && !(|candidate[k]);
        end
    end

    reg  [SLICES-1:0] grant_out;

    always @(*) begin
        grant_out = grant_taken;
        for (k = 0; k < 4; k = k + 1) begin
            if (chain_grant[k]) begin
                grant_out = grant_out | owner[k];
            end
        end
    end

    // Beats and ends from the owning slice
    // owner is one-hot, so each select is an AND-OR over the slices.
    reg  [3:0]   beat_in;
    reg  [3:0]   frame_end;
    reg  [3:0]   grant_end;
    reg  [3:0]   beat_eof;
    reg  [127:0] beat_data [0:3];
    reg  [15:0]  beat_keep [0:3];

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            beat_in[k]   = busy[k] && |(owner[k] & x_valid);
            frame_end[k] = busy[k] && |(owner[k] & ((x_valid & x_eof) | x_release));
            // a frame that a chained one follows ends no grant
            grant_end[k] = frame_end[k] && !chained[k] && !chain_grant[k];
            beat_eof[k]  = |(owner[k] & x_eof);
            beat_data[k] = 128'd0;
            beat_keep[k] = 16'd0;
            for (i = 0; i < SLICES; i = i + 1) begin
                beat_data[k] = beat_data[k] | ({128{owner[k][i]}} & x_data[i*128 +: 128]);
                beat_keep[k] = beat_keep[k] | ({16{owner[k][i]}} & x_keep[i*16 +: 16]);
            end
        end
    end

    // Credit issue: the grant cycle and every cycle of the grant while an
    // entry is free or is freed in this cycle
    reg  [3:0] space_free;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            space_free[k] = (space[k] != 3'd0) || freed[k];
        end
    end

    wire [3:0] issue = (busy | granting) & space_free;

    reg  [SLICES-1:0] credit_next;

    always @(*) begin
        credit_next = {SLICES{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            if (issue[k]) begin
                credit_next = credit_next | (busy[k] ? owner[k] : grant_port[k]);
            end
        end
    end

    // The counts are 3 bits wide; the sums wrap but end in 0 to DEPTH.
    reg  [2:0] space_next [0:3];

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            space_next[k] = space[k] - {2'd0, issue[k]} + {2'd0, freed[k]};
            if (grant_end[k]) begin
                space_next[k] = space_next[k] + outstanding[k] + {2'd0, issue[k]} - {2'd0, beat_in[k]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            request  <= {SLICES{1'b0}};
            x_grant  <= {SLICES{1'b0}};
            x_credit <= {SLICES{1'b0}};
            busy     <= 4'b0000;
            chained  <= 4'b0000;
            for (k = 0; k < 4; k = k + 1) begin
                settle[k]         <= 2'd0;
                priority_slice[k] <= 3'd0;
                space[k]          <= FULL_SPACE;
                outstanding[k]    <= 3'd0;
            end
        end else begin
            request  <= x_req;
            x_grant  <= grant_out;
            x_credit <= credit_next;
            for (k = 0; k < 4; k = k + 1) begin
                space[k] <= space_next[k];
                if (granting[k]) begin
                    busy[k]           <= 1'b1;
                    priority_slice[k] <= (grant_slice[k] == LAST_SLICE) ? 3'd0 : grant_slice[k] + 3'd1;
                    outstanding[k]    <= {2'd0, issue[k]};
                end else if (grant_end[k]) begin
                    busy[k]        <= 1'b0;
                    outstanding[k] <= 3'd0;
                end else begin
                    outstanding[k] <= outstanding[k] + {2'd0, issue[k]} - {2'd0, beat_in[k]};
                end

                if (granting[k] || chain_grant[k]) begin
                    settle[k] <= 2'd3;
                end else if (settle[k] != 2'd0) begin
                    settle[k] <= settle[k] - 2'd1;
                end
                // a chained grant in the cycle of the frame's end is used at once
                if (frame_end[k]) begin
                    chained[k] <= 1'b0;
                end else if (chain_grant[k]) begin
                    chained[k] <= 1'b1;
                end
            end
        end
    end

    // request_port and owner are read only with request and busy
    always @(posedge clk) begin
        for (i = 0; i < SLICES; i = i + 1) begin
            request_port[i] <= x_port[i*2 +: 2];
        end
        for (k = 0; k < 4; k = k + 1) begin
            if (granting[k]) begin
                owner[k] <= grant_port[k];
            end
        end
    end

    // Spine and east end, on the gated clock: beats are {eof, keep, data}.
    // Keep is a contiguous run from byte 0 and a frame's last beat may carry
    // no byte, so a FIFO entry holds {eof, no byte, last byte index, data}.
    reg  [3:0]            spine_valid;
    reg  [BEAT-1:0]       spine [0:3];
    reg  [3:0]            out_valid;
    reg  [BEAT-1:0]       out_beat [0:3];
    reg  [ENTRY-1:0]      fifo [0:3][0:FIFO_DEPTH-1];
    reg  [FIFO_DEPTH-1:0] fifo_read [0:3];
    reg  [FIFO_DEPTH-1:0] fifo_write [0:3];
    reg  [2:0]            fifo_count [0:3];

    wire [3:0] transfer = out_valid & eg_tready;
    reg  [3:0] fifo_busy;
    reg  [3:0] out_free;
    reg  [3:0] pop;
    reg  [3:0] push;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            fifo_busy[k] = fifo_count[k] != 3'd0;
            out_free[k]  = !out_valid[k] || transfer[k];
            pop[k]       = out_free[k] && fifo_busy[k];
            push[k]      = spine_valid[k] && !(out_free[k] && !fifo_busy[k]);
        end
    end

    // FIFO entry from the spine
    reg  [ENTRY-1:0] fifo_in [0:3];
    integer lane;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            fifo_in[k] = {spine[k][BEAT-1], !spine[k][128], 4'd0, spine[k][127:0]};
            for (lane = 1; lane < 16; lane = lane + 1) begin
                if (spine[k][128 + lane]) begin
                    fifo_in[k][131:128] = lane[3:0];
                end
            end
        end
    end

    // FIFO head, AND-OR over the one-hot read pointer
    reg  [ENTRY-1:0] fifo_entry [0:3];
    reg  [BEAT-1:0]  fifo_head [0:3];
    integer entry;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            fifo_entry[k] = {ENTRY{1'b0}};
            for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin
                fifo_entry[k] = fifo_entry[k] | ({ENTRY{fifo_read[k][entry]}} & fifo[k][entry]);
            end
            fifo_head[k] = {fifo_entry[k][ENTRY-1], 16'd0, fifo_entry[k][127:0]};
            fifo_head[k][128] = !fifo_entry[k][132];
            for (lane = 1; lane < 16; lane = lane + 1) begin
                fifo_head[k][128 + lane] = !fifo_entry[k][132] && (fifo_entry[k][131:128] >= lane[3:0]);
            end
        end
    end

    wire gclk;
    wire gate_enable = rst || (|beat_in) || (|spine_valid) || (|out_valid) || (|fifo_busy) || (|freed) || (|ev_sent);

    kells_icg u_icg (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        if (rst) begin
            spine_valid <= 4'b0000;
            out_valid   <= 4'b0000;
            freed       <= 4'b0000;
            ev_sent     <= 4'b0000;
            for (k = 0; k < 4; k = k + 1) begin
                fifo_read[k]  <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
                fifo_write[k] <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
                fifo_count[k] <= 3'd0;
            end
        end else begin
            spine_valid <= beat_in;
            freed       <= transfer;
            for (k = 0; k < 4; k = k + 1) begin
                ev_sent[k] <= transfer[k] && out_beat[k][BEAT-1];
                if (out_free[k]) begin
                    out_valid[k] <= fifo_busy[k] || spine_valid[k];
                end
                if (pop[k]) begin
                    fifo_read[k] <= {fifo_read[k][FIFO_DEPTH-2:0], fifo_read[k][FIFO_DEPTH-1]};
                end
                if (push[k]) begin
                    fifo_write[k] <= {fifo_write[k][FIFO_DEPTH-2:0], fifo_write[k][FIFO_DEPTH-1]};
                end
                fifo_count[k] <= fifo_count[k] + {2'd0, push[k]} - {2'd0, pop[k]};
            end
        end
    end

    // Datapath without reset. The spine register takes its input in every
    // cycle of the gated clock. Every spine beat is written at the FIFO's
    // write pointer and only the pointer waits for push, so eg*_tready stays
    // off the FIFO's write enables. The credits leave no beat in flight while
    // all DEPTH entries are full, so the entry at the write pointer is free.
    always @(posedge gclk) begin
        for (k = 0; k < 4; k = k + 1) begin
            spine[k] <= {beat_eof[k], beat_keep[k], beat_data[k]};
            for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin
                if (spine_valid[k] && fifo_write[k][entry]) begin
                    fifo[k][entry] <= fifo_in[k];
                end
            end
            if (pop[k]) begin
                out_beat[k] <= fifo_head[k];
            end else if (out_free[k] && spine_valid[k]) begin
                out_beat[k] <= spine[k];
            end
        end
    end

    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            assign eg_tdata[port*128 +: 128] = out_beat[port][127:0];
            // the beat register has no reset, so keep and last are held low without valid
            assign eg_tkeep[port*16 +: 16]   = {16{out_valid[port]}} & out_beat[port][143:128];
            assign eg_tlast[port]            = out_valid[port] & out_beat[port][BEAT-1];
            assign eg_tvalid[port]           = out_valid[port];
        end
    endgenerate

endmodule
