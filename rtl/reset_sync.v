// Reset synchronizer

module reset_sync (
    input  clk,
    input  rst_in_n,
    output rst_out_n
);

    reg stage_first;
    reg stage_second;

    // Sample the raw reset like data. Assertion is also taken after two
    // edges because no ASAP7 scan flop has an asynchronous clear, which is
    // why every reset must last longer than the synchronizer.
    always @(posedge clk) begin
        stage_first <= rst_in_n;
        stage_second <= stage_first;
    end

    assign rst_out_n = stage_second;

endmodule
