// Output bus register

module out_bus (
    input              clk,
    input              rst_n,
    input      [111:0] lane_dout,
    input      [3:0]   lane_dout_valid,
    input              withhold,
    output reg [111:0] dout,
    output reg         dout_valid,
    output reg         skipped
);

    wire all_valid = &lane_dout_valid;

    // Register the output word
    always @(posedge clk) begin
        if (!rst_n) begin
            dout_valid <= 1'b0;
            skipped <= 1'b0;
        end else begin
            dout_valid <= all_valid & ~withhold;
            skipped <= all_valid & withhold;
        end
        dout <= lane_dout;
    end

endmodule
