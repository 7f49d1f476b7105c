// Slice register file behind the ring station
module kells_slice_regs (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    output reg  [31:0] tick_period,
    output reg  [6:0]  timeout,
    output reg         scan_enable,

    input  wire        ev_accepted,
    input  wire        ev_sent,
    input  wire        ev_drop_ctx,
    input  wire        ev_drop_rd,
    input  wire        ev_drop_wr,
    input  wire        ev_timeout,
    input  wire        ev_bypass,
    input  wire        ev_refused_wr,
    input  wire        ev_refused_ctx,
    input  wire        ev_refused_short,
    input  wire [8:0]  free_blocks,
    input  wire [8:0]  free_descriptors
);

    localparam [31:0] IDENTIFIER   = 32'h4B53_0001;
    localparam [31:0] TICK_RESET   = 32'd1000000;
    localparam [31:0] TICK_MIN     = 32'd4096;
    localparam [6:0]  TIMEOUT_RESET = 7'd100;

    localparam [7:0] ADDR_ID       = 8'h00;
    localparam [7:0] ADDR_TICK     = 8'h01;
    localparam [7:0] ADDR_TIMEOUT  = 8'h02;
    localparam [7:0] ADDR_CONTROL  = 8'h03;
    localparam [7:0] ADDR_ACCEPTED = 8'h10;
    localparam [7:0] ADDR_SENT     = 8'h11;
    localparam [7:0] ADDR_DROPS    = 8'h12;
    localparam [7:0] ADDR_TIMEOUTS = 8'h13;
    localparam [7:0] ADDR_BYPASSED = 8'h14;
    localparam [7:0] ADDR_REFUSED  = 8'h15;
    localparam [7:0] ADDR_FREE     = 8'h16;

    reg [31:0] count_accepted;
    reg [31:0] count_sent;
    reg [31:0] count_drops;
    reg [31:0] count_timeouts;
    reg [31:0] count_bypassed;
    reg [31:0] count_refused;

    wire [1:0] drop_events    = {1'b0, ev_drop_ctx} + {1'b0, ev_drop_rd} + {1'b0, ev_drop_wr};
    wire [1:0] refused_events = {1'b0, ev_refused_wr} + {1'b0, ev_refused_ctx} + {1'b0, ev_refused_short};

    // written values outside the specified range act as the nearest limit
    wire [31:0] tick_written    = (reg_wdata < TICK_MIN) ? TICK_MIN : reg_wdata;
    wire [6:0]  timeout_written = (reg_wdata == 32'd0) ? 7'd1
                                  : (reg_wdata >= 32'd127) ? 7'd126 : reg_wdata[6:0];

    // configuration
    always @(posedge clk) begin
        if (rst) begin
            tick_period <= TICK_RESET;
            timeout     <= TIMEOUT_RESET;
            scan_enable <= 1'b1;
        end else if (reg_wr) begin
            case (reg_addr)
                ADDR_TICK:    tick_period <= tick_written;
                ADDR_TIMEOUT: timeout     <= timeout_written;
                ADDR_CONTROL: scan_enable <= reg_wdata[0];
                default:      ;
            endcase
        end
    end

    // counters
    always @(posedge clk) begin
        if (rst) begin
            count_accepted <= 32'd0;
            count_sent     <= 32'd0;
            count_drops    <= 32'd0;
            count_timeouts <= 32'd0;
            count_bypassed <= 32'd0;
            count_refused  <= 32'd0;
        end else begin
            count_accepted <= count_accepted + {31'd0, ev_accepted};
            count_sent     <= count_sent + {31'd0, ev_sent};
            count_drops    <= count_drops + {30'd0, drop_events};
            count_timeouts <= count_timeouts + {31'd0, ev_timeout};
            count_bypassed <= count_bypassed + {31'd0, ev_bypass};
            count_refused  <= count_refused + {30'd0, refused_events};
        end
    end

    // read data, sampled by the station the cycle after reg_rd
    always @(posedge clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else if (reg_rd) begin
            case (reg_addr)
                ADDR_ID:       reg_rdata <= IDENTIFIER;
                ADDR_TICK:     reg_rdata <= tick_period;
                ADDR_TIMEOUT:  reg_rdata <= {25'd0, timeout};
                ADDR_CONTROL:  reg_rdata <= {31'd0, scan_enable};
                ADDR_ACCEPTED: reg_rdata <= count_accepted;
                ADDR_SENT:     reg_rdata <= count_sent;
                ADDR_DROPS:    reg_rdata <= count_drops;
                ADDR_TIMEOUTS: reg_rdata <= count_timeouts;
                ADDR_BYPASSED: reg_rdata <= count_bypassed;
                ADDR_REFUSED:  reg_rdata <= count_refused;
                ADDR_FREE:     reg_rdata <= {7'd0, free_descriptors, 7'd0, free_blocks};
                default:       reg_rdata <= 32'd0;
            endcase
        end
    end

endmodule
