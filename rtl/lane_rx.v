// Converter capture registers

module lane_rx (
    input             lclk,
    input      [55:0] adc_dec,
    input      [55:0] adc_dith,
    input             adc_frame,
    output reg [55:0] decisions,
    output reg [55:0] dither,
    output reg        frame
);

    always @(posedge lclk) begin
        decisions <= adc_dec;
        dither <= adc_dith;
        frame <= adc_frame;
    end

endmodule
