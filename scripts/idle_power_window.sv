`timescale 1ns/1ps
// Ends a run of the block bench at the end of an activity window (+power_end_ns)
module idle_power_window;

    real end_ns;

    initial begin
        if ($value$plusargs("power_end_ns=%f", end_ns)) begin
            #(end_ns);
            $display("power window end %0.1f ns", $realtime);
            $finish;
        end
    end

endmodule

bind kells_fra_tb idle_power_window u_power_window ();
