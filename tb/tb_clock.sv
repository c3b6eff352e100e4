// Clock source with phase drift
`timescale 1fs/1fs

module tb_clock (
    input  logic   enable,
    input  longint half_fs,
    input  longint start_fs,
    input  longint step_fs,
    output logic   clk,
    output longint drift_fs
);

    // Every delay is a whole number of femtoseconds, so the clocks never creep.
    initial begin
        clk = 1'b0;
        drift_fs = 0;
        wait (enable);
        #(start_fs);
        forever begin
            clk = 1'b1;
            #(half_fs);
            clk = 1'b0;
            drift_fs = drift_fs + step_fs;
            #(half_fs + step_fs);
        end
    end

endmodule
