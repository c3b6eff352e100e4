// ADC calibration corrector top level

module adccal (
    input          clk_core,
    input          lclk0,
    input          lclk1,
    input          lclk2,
    input          lclk3,
    input          pclk,
    input          rst_core_n,
    input          rst_lane0_n,
    input          rst_lane1_n,
    input          rst_lane2_n,
    input          rst_lane3_n,
    input          presetn,
    input  [55:0]  adc0_dec,
    input  [55:0]  adc0_dith,
    input          adc0_frame,
    output [55:0]  adc0_prbs,
    input  [55:0]  adc1_dec,
    input  [55:0]  adc1_dith,
    input          adc1_frame,
    output [55:0]  adc1_prbs,
    input  [55:0]  adc2_dec,
    input  [55:0]  adc2_dith,
    input          adc2_frame,
    output [55:0]  adc2_prbs,
    input  [55:0]  adc3_dec,
    input  [55:0]  adc3_dith,
    input          adc3_frame,
    output [55:0]  adc3_prbs,
    output [111:0] dout,
    output         dout_valid,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input          scan_en,
    input  [9:0]   scan_in,
    output [9:0]   scan_out
);

    // Synchronize the resets
    wire       rst_n;
    wire       presetn_sync;
    wire       core_ready_pclk;
    wire [3:0] lane_ready;

    reset_sync core_reset (
        .clk         (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (rst_n)
    );

    reset_sync apb_reset (
        .clk         (pclk),
        .rst_in_n  (presetn),
        .rst_out_n (presetn_sync)
    );

    // Sample the core reset in PCLK
    reset_sync core_reset_pclk (
        .clk         (pclk),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_ready_pclk)
    );

    reset_sync lane0_reset (
        .clk         (clk_core),
        .rst_in_n  (rst_lane0_n),
        .rst_out_n (lane_ready[0])
    );

    reset_sync lane1_reset (
        .clk         (clk_core),
        .rst_in_n  (rst_lane1_n),
        .rst_out_n (lane_ready[1])
    );

    reset_sync lane2_reset (
        .clk         (clk_core),
        .rst_in_n  (rst_lane2_n),
        .rst_out_n (lane_ready[2])
    );

    reset_sync lane3_reset (
        .clk         (clk_core),
        .rst_in_n  (rst_lane3_n),
        .rst_out_n (lane_ready[3])
    );

    // Connect the lane partitions
    wire [111:0] lane_dout;
    wire [3:0]   lane_dout_valid;
    wire [3:0]   feed_valid;
    wire [7:0]   feed_slice;
    wire [63:0]  feed_residue;
    wire [111:0] feed_bins;
    wire [55:0]  feed_signs;
    wire [3:0]   frame_seen;
    wire [3:0]   frame_tick;
    wire [3:0]   lane_aligned;
    wire [3:0]   align_err;
    wire [3:0]   trim_wen;
    wire [23:0]  trim_addr;
    wire [127:0] trim_wdata;
    wire [3:0]   trim_apply;
    wire         dither_enable;
    wire         trim_enable;

    adccal_lane u_lane0 (
        .lclk            (lclk0),
        .clk_core        (clk_core),
        .rst_lane_n      (rst_lane0_n),
        .rst_core_n      (rst_core_n),
        .adc_dec         (adc0_dec),
        .adc_dith        (adc0_dith),
        .adc_frame       (adc0_frame),
        .adc_prbs        (adc0_prbs),
        .lane_dout       (lane_dout[27:0]),
        .lane_dout_valid (lane_dout_valid[0]),
        .feed_valid      (feed_valid[0]),
        .feed_slice      (feed_slice[1:0]),
        .feed_residue    (feed_residue[15:0]),
        .feed_bins       (feed_bins[27:0]),
        .feed_signs      (feed_signs[13:0]),
        .frame_seen      (frame_seen[0]),
        .frame_tick      (frame_tick[0]),
        .lane_aligned    (lane_aligned[0]),
        .align_err       (align_err[0]),
        .trim_wen        (trim_wen[0]),
        .trim_addr       (trim_addr[5:0]),
        .trim_wdata      (trim_wdata[31:0]),
        .trim_apply      (trim_apply[0]),
        .cfg_dither_en   (dither_enable),
        .cfg_trim_en     (trim_enable),
        .cfg_lane_id     (2'd0),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0])
    );

    adccal_lane u_lane1 (
        .lclk            (lclk1),
        .clk_core        (clk_core),
        .rst_lane_n      (rst_lane1_n),
        .rst_core_n      (rst_core_n),
        .adc_dec         (adc1_dec),
        .adc_dith        (adc1_dith),
        .adc_frame       (adc1_frame),
        .adc_prbs        (adc1_prbs),
        .lane_dout       (lane_dout[55:28]),
        .lane_dout_valid (lane_dout_valid[1]),
        .feed_valid      (feed_valid[1]),
        .feed_slice      (feed_slice[3:2]),
        .feed_residue    (feed_residue[31:16]),
        .feed_bins       (feed_bins[55:28]),
        .feed_signs      (feed_signs[27:14]),
        .frame_seen      (frame_seen[1]),
        .frame_tick      (frame_tick[1]),
        .lane_aligned    (lane_aligned[1]),
        .align_err       (align_err[1]),
        .trim_wen        (trim_wen[1]),
        .trim_addr       (trim_addr[11:6]),
        .trim_wdata      (trim_wdata[63:32]),
        .trim_apply      (trim_apply[1]),
        .cfg_dither_en   (dither_enable),
        .cfg_trim_en     (trim_enable),
        .cfg_lane_id     (2'd1),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    adccal_lane u_lane2 (
        .lclk            (lclk2),
        .clk_core        (clk_core),
        .rst_lane_n      (rst_lane2_n),
        .rst_core_n      (rst_core_n),
        .adc_dec         (adc2_dec),
        .adc_dith        (adc2_dith),
        .adc_frame       (adc2_frame),
        .adc_prbs        (adc2_prbs),
        .lane_dout       (lane_dout[83:56]),
        .lane_dout_valid (lane_dout_valid[2]),
        .feed_valid      (feed_valid[2]),
        .feed_slice      (feed_slice[5:4]),
        .feed_residue    (feed_residue[47:32]),
        .feed_bins       (feed_bins[83:56]),
        .feed_signs      (feed_signs[41:28]),
        .frame_seen      (frame_seen[2]),
        .frame_tick      (frame_tick[2]),
        .lane_aligned    (lane_aligned[2]),
        .align_err       (align_err[2]),
        .trim_wen        (trim_wen[2]),
        .trim_addr       (trim_addr[17:12]),
        .trim_wdata      (trim_wdata[95:64]),
        .trim_apply      (trim_apply[2]),
        .cfg_dither_en   (dither_enable),
        .cfg_trim_en     (trim_enable),
        .cfg_lane_id     (2'd2),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4])
    );

    adccal_lane u_lane3 (
        .lclk            (lclk3),
        .clk_core        (clk_core),
        .rst_lane_n      (rst_lane3_n),
        .rst_core_n      (rst_core_n),
        .adc_dec         (adc3_dec),
        .adc_dith        (adc3_dith),
        .adc_frame       (adc3_frame),
        .adc_prbs        (adc3_prbs),
        .lane_dout       (lane_dout[111:84]),
        .lane_dout_valid (lane_dout_valid[3]),
        .feed_valid      (feed_valid[3]),
        .feed_slice      (feed_slice[7:6]),
        .feed_residue    (feed_residue[63:48]),
        .feed_bins       (feed_bins[111:84]),
        .feed_signs      (feed_signs[55:42]),
        .frame_seen      (frame_seen[3]),
        .frame_tick      (frame_tick[3]),
        .lane_aligned    (lane_aligned[3]),
        .align_err       (align_err[3]),
        .trim_wen        (trim_wen[3]),
        .trim_addr       (trim_addr[23:18]),
        .trim_wdata      (trim_wdata[127:96]),
        .trim_apply      (trim_apply[3]),
        .cfg_dither_en   (dither_enable),
        .cfg_trim_en     (trim_enable),
        .cfg_lane_id     (2'd3),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6])
    );

    assign scan_out[9:8] = 2'b00;

    // Place the frame tick
    wire       tick_now;
    wire       tick_next;
    wire       tick_running;
    wire       withhold;
    wire       tick_moved;
    wire [3:0] aligned;

    align_ctrl u_align_ctrl (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .frame_seen   (frame_seen),
        .lane_aligned (lane_aligned),
        .lane_ready   (lane_ready),
        .frame_tick   (frame_tick),
        .tick_now     (tick_now),
        .tick_next    (tick_next),
        .running      (tick_running),
        .withhold     (withhold),
        .tick_moved   (tick_moved),
        .aligned      (aligned)
    );

    // Register the output bus
    wire skipped;

    out_bus u_out_bus (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .lane_dout       (lane_dout),
        .lane_dout_valid (lane_dout_valid),
        .withhold        (withhold),
        .dout            (dout),
        .dout_valid      (dout_valid),
        .skipped         (skipped)
    );

    // Arbitrate the feed
    wire        window;
    wire        init_done;
    wire        engine_valid;
    wire        engine_read;
    wire        engine_clear;
    wire [6:0]  engine_addr;
    wire        op_valid;
    wire        op_read;
    wire        op_clear;
    wire [4:0]  op_addr_high;
    wire [27:0] op_bins;
    wire [13:0] op_signs;
    wire [15:0] op_residue;
    wire        dropped;

    acc_arb u_acc_arb (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .feed_valid   (feed_valid),
        .feed_slice   (feed_slice),
        .feed_residue (feed_residue),
        .feed_bins    (feed_bins),
        .feed_signs   (feed_signs),
        .window       (window),
        .init_done    (init_done),
        .engine_valid (engine_valid),
        .engine_read  (engine_read),
        .engine_clear (engine_clear),
        .engine_addr  (engine_addr),
        .op_valid     (op_valid),
        .op_read      (op_read),
        .op_clear     (op_clear),
        .op_addr_high (op_addr_high),
        .op_bins      (op_bins),
        .op_signs     (op_signs),
        .op_residue   (op_residue),
        .drop         (dropped)
    );

    // Accumulate one bit per bank
    wire [13:0] drain_valid;
    wire [13:0] drain_positive;
    wire [13:0] drain_negative;

    genvar bank;
    generate
        for (bank = 0; bank < 14; bank = bank + 1) begin : acc
            acc_bank u_acc_bank (
                .clk            (clk_core),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .op_valid       (op_valid),
                .op_read        (op_read),
                .op_clear       (op_clear),
                .op_addr_high   (op_addr_high),
                .op_bin         (op_bins[2*bank +: 2]),
                .op_sign        (op_signs[bank]),
                .op_residue     (op_residue),
                .drain_valid    (drain_valid[bank]),
                .drain_positive (drain_positive[bank]),
                .drain_negative (drain_negative[bank])
            );
        end
    endgenerate

    // Connect the register port
    wire        upd_enable;
    wire [3:0]  upd_step;
    wire [23:0] win_len;
    wire        reload_request;
    wire [3:0]  trims_loaded;
    wire        busy;
    wire        window_done;
    wire        image_request;
    wire        image_write;
    wire [7:0]  image_addr;
    wire        image_high;
    wire [31:0] image_wdata;
    wire        image_done;
    wire [31:0] image_rdata;

    apb_regs u_apb_regs (
        .pclk            (pclk),
        .presetn         (presetn_sync),
        .core_ready_pclk (core_ready_pclk),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .clk             (clk_core),
        .rst_n           (rst_n),
        .dither_enable   (dither_enable),
        .trim_enable     (trim_enable),
        .upd_enable      (upd_enable),
        .upd_step        (upd_step),
        .win_len         (win_len),
        .reload_request  (reload_request),
        .lane_aligned    (aligned),
        .trims_loaded    (trims_loaded),
        .init_done       (init_done),
        .busy            (busy),
        .window          (window),
        .out_valid       (dout_valid),
        .align_err       (align_err),
        .tick_moved      (tick_moved),
        .skipped         (skipped),
        .dropped         (dropped),
        .window_done     (window_done),
        .image_request   (image_request),
        .image_write     (image_write),
        .image_addr      (image_addr),
        .image_high      (image_high),
        .image_wdata     (image_wdata),
        .image_done      (image_done),
        .image_rdata     (image_rdata)
    );

    // Run the update engine
    upd_engine u_upd_engine (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .upd_enable     (upd_enable),
        .upd_step       (upd_step),
        .win_len        (win_len),
        .reload_request (reload_request),
        .lane_ready     (lane_ready),
        .tick_running   (tick_running),
        .tick_now       (tick_now),
        .tick_next      (tick_next),
        .drain_valid    (drain_valid),
        .drain_positive (drain_positive),
        .drain_negative (drain_negative),
        .image_request  (image_request),
        .image_write    (image_write),
        .image_addr     (image_addr),
        .image_high     (image_high),
        .image_wdata    (image_wdata),
        .image_done     (image_done),
        .image_rdata    (image_rdata),
        .window         (window),
        .init_done      (init_done),
        .busy           (busy),
        .window_done    (window_done),
        .trims_loaded   (trims_loaded),
        .engine_valid   (engine_valid),
        .engine_read    (engine_read),
        .engine_clear   (engine_clear),
        .engine_addr    (engine_addr),
        .trim_wen       (trim_wen),
        .trim_addr      (trim_addr),
        .trim_wdata     (trim_wdata),
        .trim_apply     (trim_apply)
    );

endmodule
