// Top register file on the ring station's register bus
module kells_top_regs #(
    parameter integer SLICES = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_wr,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    output reg  [15:0] seed,

    input  wire [3:0]  ev_accepted,
    input  wire [3:0]  ev_malformed,
    input  wire [3:0]  ev_sent
);

    localparam [31:0] IDENTIFIER  = 32'h4B46_0001;
    localparam [31:0] SLICE_COUNT = SLICES;

    reg [31:0] accepted  [0:3];
    reg [31:0] malformed [0:3];
    reg [31:0] sent      [0:3];

    integer port;

    // Hash seed
    always @(posedge clk) begin
        if (rst) begin
            seed <= 16'hFFFF;
        end else if (reg_wr && reg_addr == 8'h02) begin
            seed <= reg_wdata;
        end
    end

    // Port counters
    always @(posedge clk) begin
        for (port = 0; port < 4; port = port + 1) begin
            if (rst) begin
                accepted[port]  <= 32'd0;
                malformed[port] <= 32'd0;
                sent[port]      <= 32'd0;
            end else begin
                if (ev_accepted[port] || ev_malformed[port]) begin
                    accepted[port] <= accepted[port] + 32'd1;
                end
                if (ev_malformed[port]) begin
                    malformed[port] <= malformed[port] + 32'd1;
                end
                if (ev_sent[port]) begin
                    sent[port] <= sent[port] + 32'd1;
                end
            end
        end
    end

    // Read data, one cycle after reg_rd; unknown addresses read zero
    // reg_addr holds from reg_rd until the read word is taken, so the word
    // is loaded in every cycle, without reset or enable.
    always @(posedge clk) begin
        case (reg_addr)
            8'h00:   reg_rdata <= IDENTIFIER;
            8'h01:   reg_rdata <= SLICE_COUNT;
            8'h02:   reg_rdata <= {16'd0, seed};
            8'h10:   reg_rdata <= accepted[0];
            8'h11:   reg_rdata <= accepted[1];
            8'h12:   reg_rdata <= accepted[2];
            8'h13:   reg_rdata <= accepted[3];
            8'h14:   reg_rdata <= malformed[0];
            8'h15:   reg_rdata <= malformed[1];
            8'h16:   reg_rdata <= malformed[2];
            8'h17:   reg_rdata <= malformed[3];
            8'h18:   reg_rdata <= sent[0];
            8'h19:   reg_rdata <= sent[1];
            8'h1A:   reg_rdata <= sent[2];
            8'h1B:   reg_rdata <= sent[3];
            default: reg_rdata <= 32'd0;
        endcase
    end

endmodule
