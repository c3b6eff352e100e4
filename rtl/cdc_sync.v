// Two-flop synchronizer

module cdc_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage_first;
    reg [WIDTH-1:0] stage_second;

    always @(posedge clk) begin
        stage_first <= d;
        stage_second <= stage_first;
    end

    assign q = stage_second;

endmodule
