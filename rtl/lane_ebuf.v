// Elastic buffer storage and write pointer

module lane_ebuf (
    input            lclk,
    input            rst_n,
    input            scan_en,
    input  [55:0]    decisions,
    input  [55:0]    dither,
    input            frame,
    output [967:0]   entries,
    output reg [3:0] write_gray
);

    // Advance the write pointer every lane cycle out of reset
    reg [3:0] write_pointer;

    wire [3:0] write_pointer_next = write_pointer + 4'd1;

    always @(posedge lclk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // Keep decisions 0 and 1 of every position for the next entry, which
    // carries them as its previous-sample bits, so that they reach the core
    // side with the entry whether or not the lane read this one
    reg [7:0] previous_bits;

    always @(posedge lclk) begin
        if (!rst_n)
            previous_bits <= 8'd0;
        else
            previous_bits <= {decisions[43:42], decisions[29:28], decisions[15:14], decisions[1:0]};
    end

    // Store one entry per lane cycle, marker in the top bit
    wire [120:0] entry_data = {frame, previous_bits, dither, decisions};

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : slots
            wire          slot_clk;
            reg  [120:0]  slot_data;

            clk_gate slot_gate (
                .clk       (lclk),
                .enable    (rst_n && write_pointer[2:0] == entry),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data <= entry_data;
            end

            assign entries[121*entry +: 121] = slot_data;
        end
    endgenerate

endmodule
