// Timeout scanner: the slice's own tick from the tick period register, the
// 7-bit timestamp, and one sweep of all 256 sets started at every tick. The
// context pipeline takes one visit per free port slot and does the age check.
// This unit is never clock gated, so a quiet ring stops no timeout.
module kells_tscan (
    input  wire        clk,
    input  wire        rst,
    input  wire        init_done,
    input  wire [31:0] tick_period,
    input  wire        scan_enable,

    output wire        sv_valid,
    output wire [7:0]  sv_set,
    input  wire        sv_take,

    output reg  [6:0]  now_ts,
    output reg         tick,
    output reg         sweep_late,
    output wire        busy
);

    // tick counter
    // Periods below 4,096 cycles act as 4,096, so a sweep of 256 sets at one
    // visit every few cycles always ends within its tick. The count runs up
    // and is compared with the period, so a new period applies at once.
    wire        period_short = (tick_period[31:12] == 20'd0);

    reg  [31:0] period_last;
    reg  [31:0] tick_count;
    wire        tick_now = (tick_count >= period_last);

    always @(posedge clk) begin
        period_last <= period_short ? 32'd4095 : tick_period - 32'd1;
        if (rst) begin
            tick_count <= 32'd0;
            tick <= 1'b0;
            now_ts <= 7'd0;
        end else begin
            tick <= tick_now;
            if (tick_now) begin
                tick_count <= 32'd0;
                now_ts <= now_ts + 7'd1;
            end else begin
                tick_count <= tick_count + 32'd1;
            end
        end
    end

    // sweep cursor
    reg        sweeping;
    reg        sweep_again;
    reg  [7:0] cursor;
    wire       sweep_end = sweeping & sv_take & (cursor == 8'd255);

    always @(posedge clk) begin
        if (rst) begin
            sweeping <= 1'b0;
            sweep_again <= 1'b0;
            cursor <= 8'd0;
            sweep_late <= 1'b0;
        end else begin
            sweep_late <= 1'b0;

            if (sv_take) begin
                cursor <= cursor + 8'd1;
            end

            // A tick during a sweep lets the sweep finish, then starts the next.
            if (tick_now & scan_enable & init_done) begin
                if (sweeping & ~sweep_end) begin
                    sweep_late <= 1'b1;
                    sweep_again <= 1'b1;
                end else begin
                    sweeping <= 1'b1;
                    sweep_again <= 1'b0;
                end
            end else if (sweep_end) begin
                sweeping <= sweep_again;
                sweep_again <= 1'b0;
            end
        end
    end

    assign sv_valid = sweeping & init_done;
    assign sv_set = cursor;
    assign busy = sweeping;

    // sweep pacing check
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(tick_now & scan_enable & init_done & sweeping & ~sweep_end))
                else $error("scanner sweep not finished within one tick");
        end
    end

endmodule
