// Estimator feed selection

module lane_feed (
    input             clk,
    input             rst_n,
    input             sample_read,
    input             sample_valid,
    input      [4:0]  pair_index,
    input      [27:0] even_bins,
    input      [27:0] odd_bins,
    input      [13:0] even_signs,
    input      [13:0] odd_signs,
    input      [15:0] even_residue,
    input      [15:0] odd_residue,
    output reg        feed_valid,
    output reg [1:0]  feed_slice,
    output reg [15:0] feed_residue,
    output reg [27:0] feed_bins,
    output reg [13:0] feed_signs
);

    // Tag each pair read. Slot k is pairs 4k to 4k+3 and picks sample 9k,
    // which is in pair 4k + k/2 on the datapath of k's parity.
    wire pick = sample_read && pair_index[1:0] == pair_index[4:3];
    wire slot_end = sample_read && pair_index[1:0] == 2'd3;

    reg [3:0] pick_stage;
    reg       read_valid;
    reg [3:0] end_stage;
    reg [3:0] odd_stage;
    reg [1:0] slice_stage [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_stage <= 4'd0;
            end_stage <= 4'd0;
        end else begin
            pick_stage <= {pick_stage[2:0], pick};
            end_stage <= {end_stage[2:0], slot_end};
        end
    end

    always @(posedge clk) begin
        read_valid <= sample_valid;
        odd_stage <= {odd_stage[2:0], pair_index[2]};
        slice_stage[0] <= pair_index[3:2];
        slice_stage[1] <= slice_stage[0];
        slice_stage[2] <= slice_stage[1];
        slice_stage[3] <= slice_stage[2];
    end

    // Hold the picked bins and signs in one bank per slot parity, because
    // the next slot picks before this slot is presented
    reg [27:0] hold_bins [0:1];
    reg [13:0] hold_signs [0:1];
    reg [1:0]  hold_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 2'b00;
        end else if (pick_stage[0]) begin
            hold_valid[odd_stage[0]] <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (pick_stage[0]) begin
            hold_bins[odd_stage[0]] <= odd_stage[0] ? odd_bins : even_bins;
            hold_signs[odd_stage[0]] <= odd_stage[0] ? odd_signs : even_signs;
        end
    end

    // Hold the residue until the slot ends
    wire [15:0] picked_residue = odd_stage[3] ? odd_residue : even_residue;
    reg  [15:0] hold_residue;

    always @(posedge clk) begin
        if (pick_stage[3])
            hold_residue <= picked_residue;
    end

    // Take the slot's bins, signs and valid flag from its bank two cycles
    // after its last pair, the first cycle in which a pick in that pair has
    // landed. The next frame's first pick, which a pull-in can bring right
    // after this pair, lands in bank 0 one cycle later.
    reg [27:0] end_bins;
    reg [13:0] end_signs;
    reg        end_valid;

    always @(posedge clk) begin
        if (!rst_n)
            end_valid <= 1'b0;
        else if (end_stage[1])
            end_valid <= hold_valid[odd_stage[1]];
    end

    always @(posedge clk) begin
        if (end_stage[1]) begin
            end_bins <= hold_bins[odd_stage[1]];
            end_signs <= hold_signs[odd_stage[1]];
        end
    end

    // Present the feed word with the last pair of the slot
    always @(posedge clk) begin
        if (!rst_n)
            feed_valid <= 1'b0;
        else
            feed_valid <= end_stage[3] && end_valid;
    end

    always @(posedge clk) begin
        if (end_stage[3]) begin
            feed_slice <= slice_stage[3];
            feed_residue <= pick_stage[3] ? picked_residue : hold_residue;
            feed_bins <= end_bins;
            feed_signs <= end_signs;
        end
    end

endmodule
