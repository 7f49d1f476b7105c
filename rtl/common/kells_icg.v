// Clock gate wrapper; test_en forces the clock on in scan shift
module kells_icg (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx2_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
