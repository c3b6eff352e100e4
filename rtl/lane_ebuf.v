// Elastic buffer storage and write pointer

module lane_ebuf (
    input            lclk,
    input            rst_n,
    input            scan_en,
    input  [55:0]    decisions,
    input  [55:0]    dither,
    input            frame,
    output [903:0]   entries,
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

    // Store one entry per lane cycle, marker in the top bit
    wire [112:0] entry_data = {frame, dither, decisions};

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : slots
            wire          slot_clk;
            reg  [112:0]  slot_data;

            clk_gate slot_gate (
                .clk       (lclk),
                .enable    (rst_n && write_pointer[2:0] == entry),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data <= entry_data;
            end

            assign entries[113*entry +: 113] = slot_data;
        end
    endgenerate

endmodule
