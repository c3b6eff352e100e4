// PRBS31 dither generator

module lane_prbs (
    input             lclk,
    input             rst_n,
    input             dither_enable,
    input      [1:0]  lane_id,
    output reg [55:0] prbs
);

    localparam [30:0] SEED = 31'h0BADF00D;

    reg  [30:0] state;
    reg  [86:0] stream;
    reg  [30:0] state_next;
    integer     step;

    // Run 56 steps of x^31 + x^28 + 1. stream[30:0] is the current
    // state with its oldest bit (s[30]) at index 0, and every new bit is
    // appended above it.
    always @* begin
        stream = 87'd0;
        for (step = 0; step < 31; step = step + 1)
            stream[step] = state[30-step];
        for (step = 31; step < 87; step = step + 1)
            stream[step] = stream[step-31] ^ stream[step-28];
        for (step = 0; step < 31; step = step + 1)
            state_next[step] = stream[86-step];
    end

    always @(posedge lclk) begin
        if (!rst_n)
            state <= SEED ^ ({29'd0, lane_id} << 24);
        else
            state <= state_next;
    end

    // Register the new bits at the pins, first bit in bit 0
    always @(posedge lclk) begin
        prbs <= stream[86:31] & {56{dither_enable}};
    end

endmodule
