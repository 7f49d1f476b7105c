// Two-flop synchronizer for one level signal
module kells_sync #(
    parameter integer STAGES = 2
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    (* keep *) reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
