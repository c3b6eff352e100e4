// ADC calibration lane partition

module adccal_lane #(
    parameter NUM_BINS = 4
) (
    input         lclk,
    input         clk_core,
    input         rst_lane_n,
    input         rst_core_n,
    input  [55:0] adc_dec,
    input  [55:0] adc_dith,
    input         adc_frame,
    output [55:0] adc_prbs,
    output [27:0] lane_dout,
    output        lane_dout_valid,
    output        feed_valid,
    output [1:0]  feed_slice,
    output [15:0] feed_residue,
    output [27:0] feed_bins,
    output [13:0] feed_signs,
    output        frame_seen,
    input         frame_tick,
    output        lane_aligned,
    output        align_err,
    input         trim_wen,
    input  [5:0]  trim_addr,
    input  [31:0] trim_wdata,
    input         trim_apply,
    input         cfg_dither_en,
    input         cfg_trim_en,
    input  [1:0]  cfg_lane_id,
    input         scan_en,
    input  [1:0]  scan_in,
    output [1:0]  scan_out
);

    // Synchronize the resets. The buffer and the core side are cleared by
    // either reset, the PRBS by the lane reset alone.
    wire buffer_reset_in_n = rst_lane_n & rst_core_n;
    wire prbs_rst_n;
    wire write_rst_n;
    wire core_rst_n;

    reset_sync prbs_reset (
        .clk       (lclk),
        .rst_in_n  (rst_lane_n),
        .rst_out_n (prbs_rst_n)
    );

    reset_sync write_reset (
        .clk       (lclk),
        .rst_in_n  (buffer_reset_in_n),
        .rst_out_n (write_rst_n)
    );

    reset_sync core_reset (
        .clk       (clk_core),
        .rst_in_n  (buffer_reset_in_n),
        .rst_out_n (core_rst_n)
    );

    // Dither generator
    wire dither_enable;

    cdc_sync #(
        .WIDTH (1)
    ) dither_enable_sync (
        .clk (lclk),
        .d   (cfg_dither_en),
        .q   (dither_enable)
    );

    lane_prbs dither_prbs (
        .lclk          (lclk),
        .rst_n         (prbs_rst_n),
        .dither_enable (dither_enable),
        .lane_id       (cfg_lane_id),
        .prbs          (adc_prbs)
    );

    // Capture and buffer
    wire [55:0]  captured_decisions;
    wire [55:0]  captured_dither;
    wire         captured_frame;
    wire [967:0] entries;
    wire [3:0]   write_gray;

    lane_rx rx (
        .lclk      (lclk),
        .adc_dec   (adc_dec),
        .adc_dith  (adc_dith),
        .adc_frame (adc_frame),
        .decisions (captured_decisions),
        .dither    (captured_dither),
        .frame     (captured_frame)
    );

    lane_ebuf ebuf (
        .lclk       (lclk),
        .rst_n      (write_rst_n),
        .scan_en    (scan_en),
        .decisions  (captured_decisions),
        .dither     (captured_dither),
        .frame      (captured_frame),
        .entries    (entries),
        .write_gray (write_gray)
    );

    // Register the trim enable at the boundary
    reg trim_enable;

    always @(posedge clk_core) begin
        trim_enable <= cfg_trim_en;
    end

    // Alignment and read
    wire        tick;
    wire        trims_loaded;
    wire        trims_copy;
    wire        running;
    wire        sample_read;
    wire        sample_valid;
    wire        read_half;
    wire [4:0]  pair_index;
    wire [13:0] even_decisions;
    wire [13:0] even_dither;
    wire [13:0] odd_decisions;
    wire [13:0] odd_dither;
    wire [1:0]  even_previous;
    wire [1:0]  odd_previous;

    lane_align align (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .write_gray     (write_gray),
        .entries        (entries),
        .frame_tick     (frame_tick),
        .trims_loaded   (trims_loaded),
        .trims_copy     (trims_copy),
        .tick           (tick),
        .frame_seen     (frame_seen),
        .lane_aligned   (lane_aligned),
        .align_err      (align_err),
        .dout_valid     (lane_dout_valid),
        .running        (running),
        .sample_read    (sample_read),
        .sample_valid   (sample_valid),
        .read_half      (read_half),
        .pair_index     (pair_index),
        .even_decisions (even_decisions),
        .even_dither    (even_dither),
        .odd_decisions  (odd_decisions),
        .odd_dither     (odd_dither),
        .even_previous  (even_previous),
        .odd_previous   (odd_previous)
    );

    // Trims
    wire [NUM_BINS*448-1:0] active_trims;

    lane_trim #(
        .NUM_BINS (NUM_BINS)
    ) trim (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .trim_wen     (trim_wen),
        .trim_addr    (trim_addr),
        .trim_wdata   (trim_wdata),
        .trim_apply   (trim_apply),
        .tick         (tick),
        .active_trims (active_trims),
        .copy         (trims_copy),
        .trims_loaded (trims_loaded)
    );

    // Correctors for the even and odd positions of each pair
    wire [27:0] even_bins;
    wire [27:0] odd_bins;
    wire [13:0] even_signs;
    wire [13:0] odd_signs;
    wire [15:0] even_residue;
    wire [15:0] odd_residue;

    lane_corr #(
        .NUM_BINS (NUM_BINS),
        .PARITY   (0)
    ) even_corr (
        .clk             (clk_core),
        .half            (read_half),
        .decisions       (even_decisions),
        .dither          (even_dither),
        .previous        (even_previous),
        .trim_enable     (trim_enable),
        .trims           (active_trims),
        .sample_bins     (even_bins),
        .signs           (even_signs),
        .residue         (even_residue),
        .corrected       (lane_dout[13:0])
    );

    lane_corr #(
        .NUM_BINS (NUM_BINS),
        .PARITY   (1)
    ) odd_corr (
        .clk             (clk_core),
        .half            (read_half),
        .decisions       (odd_decisions),
        .dither          (odd_dither),
        .previous        (odd_previous),
        .trim_enable     (trim_enable),
        .trims           (active_trims),
        .sample_bins     (odd_bins),
        .signs           (odd_signs),
        .residue         (odd_residue),
        .corrected       (lane_dout[27:14])
    );

    // Estimator feed
    lane_feed feed (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .sample_read  (sample_read),
        .sample_valid (sample_valid),
        .pair_index   (pair_index),
        .even_bins    (even_bins),
        .odd_bins     (odd_bins),
        .even_signs   (even_signs),
        .odd_signs    (odd_signs),
        .even_residue (even_residue),
        .odd_residue  (odd_residue),
        .feed_valid   (feed_valid),
        .feed_slice   (feed_slice),
        .feed_residue (feed_residue),
        .feed_bins    (feed_bins),
        .feed_signs   (feed_signs)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
