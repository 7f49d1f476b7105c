// Block reset: rst_n synchronized into each clock domain, then pipelined
module kells_reset_sync #(
    parameter integer SLICES = 8
) (
    input  wire              clk,
    input  wire              ring_clk,
    input  wire              rst_n,

    output reg               rst,
    output reg               ring_rst,
    output reg  [SLICES-1:0] slice_rst,
    output reg  [SLICES-1:0] slice_ring_rst
);

    wire core_request;
    wire ring_request;

    // Three flops without reset per domain
    kells_sync #(.STAGES(3)) u_core_sync (
        .clk (clk),
        .d   (!rst_n),
        .q   (core_request)
    );

    kells_sync #(.STAGES(3)) u_ring_sync (
        .clk (ring_clk),
        .d   (!rst_n),
        .q   (ring_request)
    );

    // One flop per slice so that no net drives all slices from the spine
    // centre; the top's own copy is taken at the same stage.
    always @(posedge clk) begin
        rst       <= core_request;
        slice_rst <= {SLICES{core_request}};
    end

    always @(posedge ring_clk) begin
        ring_rst       <= ring_request;
        slice_ring_rst <= {SLICES{ring_request}};
    end

endmodule
