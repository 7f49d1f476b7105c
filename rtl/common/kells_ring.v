// Register ring station.
// The frame logic on ring_clk delays the byte stream by one cycle and serves
// frames for its own station (or, at a slice, writes to station 15). A register access
// crosses to clk as a request toggle with the address and write data held;
// the clk side answers with an acknowledge toggle and a read word held until
// the next request.
module kells_ring (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  station,

    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out,
    output reg         ring_out_frame,

    output reg         reg_wr,
    output reg         reg_rd,
    output reg  [7:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata
);

    localparam [3:0] BROADCAST = 4'hF;

    // Ring side state
    reg  [3:0]  position;
    reg         frame_skip;
    reg         frame_match;
    reg         frame_write;
    reg  [7:0]  frame_addr;
    reg  [23:0] write_bytes;
    reg         ring_reset_seen;
    reg         request_toggle;
    reg  [7:0]  hold_addr;
    reg  [31:0] hold_wdata;
    reg         hold_write;
    reg         read_wait;
    reg         read_ready;
    reg  [31:0] read_word;

    // Core side state
    reg         core_reset_seen;
    reg         acknowledge_toggle;
    reg  [1:0]  access_step;
    reg  [31:0] hold_rdata;

    wire        request_sync;
    wire        ring_reset_sync;
    wire        core_reset_sync;
    wire        acknowledge_sync;

    // Crossings
    kells_sync #(.STAGES(2)) u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    kells_sync #(.STAGES(2)) u_ring_reset_sync (
        .clk (clk),
        .d   (ring_reset_seen),
        .q   (ring_reset_sync)
    );

    kells_sync #(.STAGES(2)) u_core_reset_sync (
        .clk (ring_clk),
        .d   (core_reset_seen),
        .q   (core_reset_sync)
    );

    kells_sync #(.STAGES(2)) u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_sync)
    );

    // Frame decode
    // A station that leaves reset inside a frame (ring_in_frame high in its last cycle in reset)
    // can't find byte 0 of the frames that follow, so it serves nothing until ring_in_frame has
    // been low for a cycle and passes the bytes unchanged.
    wire       in_frame     = ring_in_frame && !frame_skip;
    wire [3:0] in_station   = ring_in[7:4];
    wire       in_write     = ring_in[0];
    wire       at_byte0     = in_frame && (position == 4'd0);
    wire       at_byte1     = in_frame && (position == 4'd1);
    wire       at_byte5     = in_frame && (position == 4'd5);
    wire       at_read_data = in_frame && (position >= 4'd6);
    // A frame whose byte 0 meets the clk domain in reset passes unserved. The reset gets here
    // through one clk flop and the synchronizer, within 3 ring_clk cycles of its start.
    wire       byte0_match  = ((in_station == station) || ((in_station == BROADCAST) && in_write && (station != 4'd0)))
                              && !core_reset_sync;
    wire       request_idle = (request_toggle == acknowledge_sync);
    wire       served_read  = frame_match && !frame_write;
    wire       issue_read   = at_byte1 && served_read && request_idle;
    wire       issue_write  = at_byte5 && frame_match && frame_write && request_idle;

    // Read data byte for positions 6 to 9
    reg  [7:0] read_byte;

    always @(*) begin
        case (position)
            4'd6:    read_byte = read_word[7:0];
            4'd7:    read_byte = read_word[15:8];
            4'd8:    read_byte = read_word[23:16];
            default: read_byte = read_word[31:24];
        endcase
    end

    reg  [7:0] out_byte;

    always @(*) begin
        out_byte = ring_in;
        if (at_byte0 && byte0_match) begin
            out_byte = ring_in | 8'h02;
        end
        if (at_read_data && served_read) begin
            out_byte = read_ready ? read_byte : 8'h00;
        end
    end

    // Ring side control
    always @(posedge ring_clk) begin
        ring_reset_seen <= ring_rst;
        if (ring_rst) begin
            position       <= 4'd0;
            frame_skip     <= ring_in_frame;
            frame_match    <= 1'b0;
            frame_write    <= 1'b0;
            read_wait      <= 1'b0;
            read_ready     <= 1'b0;
            ring_out       <= 8'h00;
            ring_out_frame <= 1'b0;
            // The toggle returns to zero only once the clk side is told of
            // the reset, so a toggle edge in reset is never taken as a request.
            if (ring_reset_seen) begin
                request_toggle <= 1'b0;
            end
        end else begin
            ring_out       <= out_byte;
            ring_out_frame <= ring_in_frame;

            if (!ring_in_frame || position == 4'd9) begin
                position <= 4'd0;
            end else begin
                position <= position + 4'd1;
            end

            if (!ring_in_frame) begin
                frame_skip <= 1'b0;
            end

            if (at_byte0) begin
                frame_match <= byte0_match;
                frame_write <= in_write;
            end

            if (issue_read || issue_write) begin
                request_toggle <= !request_toggle;
            end

            // A skipped read clears read_wait, so a late answer to an older
            // request is never returned in this frame.
            if (at_byte1 && served_read) begin
                read_wait  <= issue_read;
                read_ready <= 1'b0;
            end else if (read_wait && request_idle) begin
                read_wait  <= 1'b0;
                read_ready <= 1'b1;
            end
        end
    end

    // Ring side data
    always @(posedge ring_clk) begin
        if (at_byte1) begin
            frame_addr <= ring_in;
        end
        if (ring_in_frame && position >= 4'd2 && position <= 4'd4) begin
            write_bytes <= {ring_in, write_bytes[23:8]};
        end
        if (issue_read) begin
            hold_addr  <= ring_in;
            hold_write <= 1'b0;
        end
        if (issue_write) begin
            hold_addr  <= frame_addr;
            hold_wdata <= {ring_in, write_bytes};
            hold_write <= 1'b1;
        end
        // hold_rdata is stable from the acknowledge toggle until the next
        // request, in either reset too, so it is taken here once
        // acknowledge_sync has matched.
        if (read_wait && request_idle && !ring_rst) begin
            read_word <= hold_rdata;
        end
    end

    // Core side
    // Read round trip, counted in ring_clk edges from edge 0, which takes
    // byte 1 and toggles the request. The clk side takes 2 synchronizer
    // cycles, 1 to start, 1 with reg_rd high and 1 to load hold_rdata and
    // toggle the acknowledge: 5 clk cycles, at most 6 ns with the phase.
    // The acknowledge passes the two ring_clk flops at edges 1 and 2 and
    // read_word is loaded at edge 3. Byte 6 is taken at edge 5, so 2 ring
    // cycles are spare (1 if the first flop resolves a cycle late).
    wire request_new = (request_sync != acknowledge_toggle) && (access_step == 2'd0);

    always @(posedge clk) begin
        core_reset_seen <= rst;
        if (rst || ring_reset_sync) begin
            // Requests seen in either reset are answered without an access.
            acknowledge_toggle <= request_sync;
            access_step        <= 2'd0;
            reg_rd             <= 1'b0;
            reg_wr             <= 1'b0;
        end else begin
            reg_rd <= request_new && !hold_write;
            reg_wr <= request_new && hold_write;
            case (access_step)
                2'd0: begin
                    if (request_new) begin
                        access_step <= 2'd1;
                    end
                end
                2'd1: begin
                    access_step <= 2'd2;
                end
                default: begin
                    access_step        <= 2'd0;
                    acknowledge_toggle <= !acknowledge_toggle;
                end
            endcase
        end

        // hold_rdata changes only at an edge where the ring side can't load it:
        // at access step 2, before the acknowledge toggles, or with the toggle
        // that answers a request in reset, which returns zero. From the
        // toggle to the next request it holds, in either reset too.
        if (rst || ring_reset_sync) begin
            if (request_sync != acknowledge_toggle) begin
                hold_rdata <= 32'h0000_0000;
            end
        end else if (access_step == 2'd2) begin
            hold_rdata <= reg_rdata;
        end
    end

    always @(posedge clk) begin
        if (request_new) begin
            reg_addr  <= hold_addr;
            reg_wdata <= hold_wdata;
        end
    end

endmodule
