// Accumulator feed arbiter

module acc_arb (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [3:0]   feed_valid,
    input      [7:0]   feed_slice,
    input      [63:0]  feed_residue,
    input      [111:0] feed_bins,
    input      [55:0]  feed_signs,
    input              window,
    input              init_done,
    input              engine_valid,
    input              engine_read,
    input              engine_clear,
    input      [6:0]   engine_addr,
    output             op_valid,
    output             op_read,
    output             op_clear,
    output     [4:0]   op_addr_high,
    output     [27:0]  op_bins,
    output     [13:0]  op_signs,
    output     [15:0]  op_residue,
    output reg         drop
);

    // Capture the slot's feed words
    reg [3:0]  held_valid;
    reg [1:0]  slot_lane;
    reg        slot_active;
    wire [239:0] held_words;

    wire capture = |feed_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 4'd0;
            slot_lane <= 2'd0;
            slot_active <= 1'b0;
        end else if (capture) begin
            held_valid <= feed_valid;
            slot_lane <= 2'd0;
            slot_active <= 1'b1;
        end else if (slot_active) begin
            slot_lane <= slot_lane + 2'd1;
            if (slot_lane == 2'd3)
                slot_active <= 1'b0;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : capture_lane
            wire       lane_clk;
            reg [59:0] word;

            clk_gate lane_gate (
                .clk       (clk),
                .enable    (feed_valid[lane]),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            always @(posedge lane_clk) begin
                word <= {
                    feed_slice[2*lane +: 2],
                    feed_residue[16*lane +: 16],
                    feed_bins[28*lane +: 28],
                    feed_signs[14*lane +: 14]
                };
            end

            assign held_words[60*lane +: 60] = word;
        end
    endgenerate

    // Broadcast one lane per cycle
    wire [59:0] lane_word = held_words[60*slot_lane +: 60];
    wire        lane_valid = slot_active & held_valid[slot_lane];
    wire        feed_take = lane_valid & init_done & ~engine_valid;

    assign op_valid = engine_valid | feed_take;
    assign op_read = engine_valid ? engine_read : 1'b1;
    assign op_clear = engine_valid & engine_clear;
    assign op_addr_high = engine_valid ? engine_addr[6:2] : {window, slot_lane, lane_word[59:58]};
    assign op_bins = engine_valid ? {14{engine_addr[1:0]}} : lane_word[41:14];
    assign op_signs = lane_word[13:0];
    assign op_residue = lane_word[57:42];

    // Flag dropped feed words
    always @(posedge clk) begin
        if (!rst_n)
            drop <= 1'b0;
        else
            drop <= lane_valid & (engine_valid | ~init_done);
    end

endmodule
