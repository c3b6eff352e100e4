// Integrated clock gate

module clk_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

    reg enable_latched;

    // Hold the enable while the clock is high, as the ICG cell does
    always @* begin
        if (!clk)
            enable_latched = enable | scan_en;
    end

    assign gated_clk = clk & enable_latched;

endmodule
