// Sample corrector datapath

module lane_corr #(
    parameter NUM_BINS = 4,
    parameter PARITY = 0
) (
    input                         clk,
    input                         half,
    input      [13:0]             decisions,
    input      [13:0]             dither,
    input      [1:0]              previous,
    input                         trim_enable,
    input      [NUM_BINS*448-1:0] trims,
    output reg [27:0]             sample_bins,
    output     [13:0]             signs,
    output     [15:0]             residue,
    output reg [13:0]             corrected
);

    // Fold the constant parts of all terms into one row. The dither signs
    // give 112, counting the low dither bits gives -224 and the offset trims
    // give -1792, which makes -1904.
    localparam [17:0] OFFSET = 18'h3F890;

    // Add three rows into a sum row and a carry row
    function [35:0] compress;
        input [17:0] first;
        input [17:0] second;
        input [17:0] third;
        reg   [17:0] carry;
        begin
            carry = ((first & second) | (first & third) | (second & third)) << 1;
            compress = {carry, first ^ second ^ third};
        end
    endfunction

    integer bin_bit;
    integer trim_bit;
    integer half_index;
    integer bin_index;

    // Register the sample read from the buffer
    reg [13:0] stage1_decisions;
    reg [13:0] stage1_dither;
    reg [1:0]  stage1_previous;
    reg        stage1_half;

    always @(posedge clk) begin
        stage1_decisions <= decisions;
        stage1_dither <= dither;
        stage1_previous <= previous;
        stage1_half <= half;
    end

    assign signs = stage1_dither;

    // Form the load-state bin of every bit from the two decisions before it
    wire [15:0] decision_history = {stage1_previous, stage1_decisions};

    always @* begin
        for (bin_bit = 0; bin_bit < 14; bin_bit = bin_bit + 1) begin
            if (NUM_BINS == 4)
                sample_bins[2*bin_bit +: 2] = {decision_history[bin_bit+1], decision_history[bin_bit+2]};
            else if (NUM_BINS == 3)
                sample_bins[2*bin_bit +: 2] = {1'b0, decision_history[bin_bit+1]} + {1'b0, decision_history[bin_bit+2]};
            else
                sample_bins[2*bin_bit +: 2] = {1'b0, decision_history[bin_bit+1]};
        end
    end

    // Select each bit's trim by slice and bin, and drop it when the bit
    // decided 0. The result is kept offset by 128 so that every term is
    // positive.
    reg [7:0]   selected;
    reg [7:0]   applied;
    reg [111:0] offset_terms;

    always @* begin
        for (trim_bit = 0; trim_bit < 14; trim_bit = trim_bit + 1) begin
            selected = 8'd0;
            for (half_index = 0; half_index < 2; half_index = half_index + 1) begin
                for (bin_index = 0; bin_index < NUM_BINS; bin_index = bin_index + 1) begin
                    if (stage1_half == half_index[0] && sample_bins[2*trim_bit +: 2] == bin_index[1:0])
                        selected = selected | trims[(((2*half_index+PARITY)*14+trim_bit)*NUM_BINS+bin_index)*8 +: 8];
                end
            end
            applied = (stage1_decisions[trim_bit] && trim_enable) ? selected : 8'd0;
            offset_terms[8*trim_bit +: 8] = {~applied[7], applied[6:0]};
        end
    end

    // Count the dither bits that are low
    wire [13:0] dither_low = ~stage1_dither;
    wire [1:0]  pair_count0 = {1'b0, dither_low[0]} + {1'b0, dither_low[1]};
    wire [1:0]  pair_count1 = {1'b0, dither_low[2]} + {1'b0, dither_low[3]};
    wire [1:0]  pair_count2 = {1'b0, dither_low[4]} + {1'b0, dither_low[5]};
    wire [1:0]  pair_count3 = {1'b0, dither_low[6]} + {1'b0, dither_low[7]};
    wire [1:0]  pair_count4 = {1'b0, dither_low[8]} + {1'b0, dither_low[9]};
    wire [1:0]  pair_count5 = {1'b0, dither_low[10]} + {1'b0, dither_low[11]};
    wire [1:0]  pair_count6 = {1'b0, dither_low[12]} + {1'b0, dither_low[13]};
    wire [2:0]  quad_count0 = {1'b0, pair_count0} + {1'b0, pair_count1};
    wire [2:0]  quad_count1 = {1'b0, pair_count2} + {1'b0, pair_count3};
    wire [2:0]  quad_count2 = {1'b0, pair_count4} + {1'b0, pair_count5};
    wire [3:0]  dither_count = {1'b0, quad_count0} + {1'b0, quad_count1} + {1'b0, quad_count2} + {2'b00, pair_count6};

    // Register the terms
    reg [111:0] stage2_terms;
    reg [13:0]  stage2_decisions;
    reg [3:0]   stage2_dither_count;

    always @(posedge clk) begin
        stage2_terms <= offset_terms;
        stage2_decisions <= stage1_decisions;
        stage2_dither_count <= dither_count;
    end

    // Build the 17 rows: 14 trims, the nominal weights, the dither count
    // and the constant
    wire [17*18-1:0] rows;

    genvar row;
    genvar group;

    generate
        for (row = 0; row < 14; row = row + 1) begin : trim_rows
            assign rows[18*row +: 18] = {10'd0, stage2_terms[8*row +: 8]};
        end
    endgenerate

    assign rows[18*14 +: 18] = {2'b00, stage2_decisions, 2'b00};
    assign rows[18*15 +: 18] = {10'd0, stage2_dither_count, 4'b0000};
    assign rows[18*16 +: 18] = OFFSET;

    // Compress 17 rows to 12, then 8, 6 and 4
    wire [12*18-1:0] layer1;
    wire [8*18-1:0]  layer2;
    wire [6*18-1:0]  layer3;
    wire [4*18-1:0]  layer4;

    generate
        for (group = 0; group < 5; group = group + 1) begin : layer1_adders
            assign layer1[36*group +: 36] = compress(rows[54*group +: 18], rows[54*group+18 +: 18], rows[54*group+36 +: 18]);
        end
        for (group = 0; group < 4; group = group + 1) begin : layer2_adders
            assign layer2[36*group +: 36] = compress(layer1[54*group +: 18], layer1[54*group+18 +: 18], layer1[54*group+36 +: 18]);
        end
        for (group = 0; group < 2; group = group + 1) begin : layer3_adders
            assign layer3[36*group +: 36] = compress(layer2[54*group +: 18], layer2[54*group+18 +: 18], layer2[54*group+36 +: 18]);
        end
        for (group = 0; group < 2; group = group + 1) begin : layer4_adders
            assign layer4[36*group +: 36] = compress(layer3[54*group +: 18], layer3[54*group+18 +: 18], layer3[54*group+36 +: 18]);
        end
    endgenerate

    assign layer1[18*10 +: 36] = rows[18*15 +: 36];
    assign layer3[18*4 +: 36] = layer2[18*6 +: 36];

    // Register four rows
    reg [4*18-1:0] stage3_rows;

    always @(posedge clk) begin
        stage3_rows <= layer4;
    end

    // Compress four rows to three, then two
    wire [3*18-1:0] layer5;
    wire [2*18-1:0] layer6;

    assign layer5[0 +: 36] = compress(stage3_rows[0 +: 18], stage3_rows[18 +: 18], stage3_rows[36 +: 18]);
    assign layer5[36 +: 18] = stage3_rows[54 +: 18];
    assign layer6 = compress(layer5[0 +: 18], layer5[18 +: 18], layer5[36 +: 18]);

    wire [17:0] final_sum = layer6[0 +: 18];
    wire [17:0] final_carry = layer6[18 +: 18];

    // Add the low nine bits, once as is and once with the rounding 2. Bit 0
    // of the carry row is always clear, so both sums fit ten bits.
    wire [9:0] low_value = {1'b0, final_sum[8:0]} + {1'b0, final_carry[8:0]};
    wire [9:0] low_rounded = {1'b0, final_sum[8:0]} + {1'b0, final_carry[8:0]} + 10'd2;

    // Register the upper rows and the low sums
    reg [8:0] stage4_sum;
    reg [8:0] stage4_carry;
    reg [9:0] stage4_low_value;
    reg [7:0] stage4_low_rounded;

    always @(posedge clk) begin
        stage4_sum <= final_sum[17:9];
        stage4_carry <= final_carry[17:9];
        stage4_low_value <= low_value;
        stage4_low_rounded <= low_rounded[9:2];
    end

    // Add the upper bits with either carry, round and saturate
    wire [8:0] high_sum = stage4_sum + stage4_carry;
    wire [8:0] high_sum_carried = stage4_sum + stage4_carry + 9'd1;

    wire [17:0] value = {stage4_low_value[9] ? high_sum_carried : high_sum, stage4_low_value[8:0]};
    wire [15:0] value_quarter = {stage4_low_rounded[7] ? high_sum_carried : high_sum, stage4_low_rounded[6:0]};

    always @(posedge clk) begin
        if (value_quarter[15])
            corrected <= 14'd0;
        else if (value_quarter[14])
            corrected <= 14'h3FFF;
        else
            corrected <= value_quarter[13:0];
    end

    // Bias the residue by -32768, which flips bit 15 inside the range
    assign residue = value[17] ? 16'h8000 : value[16] ? 16'h7FFF : {~value[15], value[14:0]};

endmodule
