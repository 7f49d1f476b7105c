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

    // The slices' ring resets begin with the top's and end in ring order, each 2 cycles after
    // that of the station before it. A station takes the frame flag in its last cycle in reset
    // to tell whether it leaves reset inside a frame; 2 cycles put there a byte that the
    // station before it passed, and not its idle output in reset, which would look like the
    // gap before a frame.
    reg [SLICES-1:0] slice_ring_delay;

    always @(posedge ring_clk) begin
        ring_rst         <= ring_request;
        slice_ring_delay <= {slice_ring_rst[SLICES-2:0], ring_rst};
        slice_ring_rst   <= slice_ring_delay | {SLICES{ring_request}};
    end

endmodule
