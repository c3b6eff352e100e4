// ADC calibration corrector testbench
`timescale 1ns/1fs

module adccal_tb;

    localparam int  RING = 1024;
    localparam int  RESET_SLACK = 6;      // entries from the last one presented in reset to the first written after it
    localparam int  MAX_GEN = 64;
    localparam int  MAX_REPORTS = 20;
    localparam int  MOVE_GAP = 1;
    localparam int  APB_TIMEOUT = 3000;
    localparam longint PCLK_PERIOD_FS = 10000000;
    localparam int  MATCH_TOLERANCE = 600;
    localparam real LATENCY_LIMIT = 24.0;

    // Synchronizer window: an edge placed WINDOW_FS before a core edge is taken on time, one WINDOW_FS after it a
    // cycle late
    localparam longint WINDOW_FS = 5000;
    localparam int WINDOW_OFF = 0;
    localparam int WINDOW_RANDOM = 1;
    localparam int WINDOW_MARKER = 2;
    localparam int WINDOW_MARKER_LATE = 3;

    // Slice 0 feed in the window runs: bits 5 and 9 in bin 0 with their own decisions 0
    localparam logic [13:0] SLICE0_DEC = 14'h311F;

    // Bypass sweep: 65 feed slots of lane 0 slice 0 per measured window, and one cycle of phase per round
    localparam int BYPASS_ROUNDS = 16;
    localparam int BYPASS_WIN_LEN = 1040;
    localparam int APPLY_COPY_UPDATES = 24;

    localparam int MODE_STREAM = 0;
    localparam int MODE_WINDOW = 1;
    localparam int MODE_FILL = 2;
    localparam int MODE_PROBE = 3;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_WIN_LEN = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_ALIGN_ERR_CNT = 12'h010;
    localparam logic [11:0] ADDR_TICK_MOVE_CNT = 12'h014;
    localparam logic [11:0] ADDR_SKIP_CNT = 12'h018;
    localparam logic [11:0] ADDR_DROP_CNT = 12'h01C;
    localparam logic [11:0] ADDR_WIN_CNT = 12'h020;
    localparam logic [11:0] ADDR_IMAGE = 12'h400;

    localparam logic [31:0] ID_VALUE = 32'hADCA0003;
    localparam logic [31:0] CTRL_RESET = 32'h00000017;
    localparam logic [31:0] WIN_LEN_RESET = 32'h00020000;

    // Run settings
    string       test_name;
    real         period_ns;
    longint      core_half_fs = 470588;
    int          num_bins;
    int          seed;
    int unsigned random_state;

    // Clocks and resets
    // Declaration values are set before any process starts, so random register contents cannot start the clocks early.
    logic       clock_enable = 1'b0;
    wire        clk_core;
    wire        pclk;
    wire  [3:0] lclk;
    longint     core_drift_fs;
    longint     pclk_drift_fs;
    longint     lane_start_fs [4] = '{default: 0};
    longint     lane_step_fs [4] = '{default: 0};
    longint     lane_drift_fs [4];
    longint     lane_offset_fs [4];
    longint     lane_target_fs [4];
    longint     phase_origin_fs [4];
    bit         lane_stepping [4];
    int         lane_window [4];
    logic       rst_core_n;
    logic [3:0] rst_lane_n;
    logic       presetn;
    realtime    core_release_time;

    // Converter side
    logic [55:0] adc_dec [4];
    logic [55:0] adc_dith [4];
    logic [3:0]  adc_frame;
    wire  [55:0] adc_prbs [4];

    // APB, scan and output
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic        scan_en;
    logic [9:0]  scan_in;
    wire  [9:0]  scan_out;
    wire [111:0] dout;
    wire         dout_valid;

    // Model vectors
    logic [119:0] corr_vectors_nb4 [0:2103];
    logic [119:0] corr_vectors_nb3 [0:2103];
    logic [119:0] corr_vectors_nb2 [0:2103];
    logic [31:0]  corr_trims [0:255];
    logic [91:0]  update_vectors [0:1102];
    logic [55:0]  prbs_vectors [0:1023];
    logic [115:0] stream_words [0:1535];
    logic [31:0]  lane_trim_words [0:255];
    logic [63:0]  image_words [0:255];
    logic [111:0] dout_trim [0:767];
    logic [111:0] dout_zero [0:767];
    logic [63:0]  feed_trim [0:767];
    logic [63:0]  feed_zero [0:767];

    // Driven samples
    logic [55:0] ring_dec [4][RING];
    logic [55:0] ring_dith [4][RING];
    longint      ring_q [4][RING];
    realtime     ring_capture [4][RING];
    longint      lane_edges [4];
    longint      lane_presented [4];
    longint      lane_captured [4];
    longint      lane_present_fs [4];
    int          lane_skew [4];
    int          mode_before;
    int          mode_after;
    longint      mode_switch_frame;

    // Trim sets and the bench's copy of the active image
    logic [7:0]  gen_trim [MAX_GEN][4][4][14][4];
    int          gen_count;
    int          gen_cur;
    int          gen_limit;
    int          gen_floor;
    longint      gen_switch_cycle;
    logic [47:0] image_model [256];

    // Output checker
    longint      core_cycle;
    realtime     core_edge_time;
    longint      core_edge_fs;
    bit          locked;
    bit          last_valid;
    int          gap_cycles;
    longint      next_word;
    longint      valid_words;
    longint      first_valid_cycle;
    longint      last_valid_cycle;
    longint      unplaced_words;
    longint      history [4][4];
    bit          fresh [4];
    longint      reset_entry [4];        // newest entry presented to a lane while its buffer's write side was in reset
    bit          reset_gap;
    bit          core_gap;
    bit          gap_since_reset;
    realtime     reset_deadline;
    int          moves_seen;
    int          moves_hidden;
    int          output_drops;
    int          replacements_seen;
    longint      skip_expected;
    longint      samples_missed;
    longint      frame_start_next;
    real         latency_max [4];
    real         latency_min [4];
    bit          latency_skew_check;
    bit          latency_frozen;
    int          frames_ok;
    int          frames_bad;
    int          discriminate_lane;
    bit          discriminate_armed;
    int          resumes;
    longint      resume_cycle;
    longint      marker_fault_frame;
    longint      marker_steady_frame;
    logic [3:0]  steady_lanes;
    longint      steady_previous_frame;
    logic [3:0]  steady_previous_lanes;
    int          align_err_expected;
    logic [3:0]  align_flags_expected;
    int          buffer_count;
    logic [111:0] buffer_dout [32];
    longint      buffer_word [32];
    realtime     buffer_time [32];
    longint      buffer_history [32][4][2];
    bit          buffer_fresh [32][4];
    bit          buffer_loose [32];
    bit          trim_loss_open;
    int          trimless_fields;

    // PRBS checker
    bit          prbs_locked [4];
    int          prbs_wait [4];
    bit          prbs_relaxed_seen [4];
    bit          prbs_held [4];
    logic [55:0] prbs_last [4];
    logic [30:0] prbs_state [4];
    longint      prbs_words [4];
    longint      prbs_zero_words [4];
    int          prbs_errors [4];
    bit          dither_off_window;
    bit          dither_settled;

    // Verdict
    int          failures;
    string       first_failure;

    // Design under test
    adccal dut (
        .clk_core    (clk_core),
        .lclk0       (lclk[0]),
        .lclk1       (lclk[1]),
        .lclk2       (lclk[2]),
        .lclk3       (lclk[3]),
        .pclk        (pclk),
        .rst_core_n  (rst_core_n),
        .rst_lane0_n (rst_lane_n[0]),
        .rst_lane1_n (rst_lane_n[1]),
        .rst_lane2_n (rst_lane_n[2]),
        .rst_lane3_n (rst_lane_n[3]),
        .presetn     (presetn),
        .adc0_dec    (adc_dec[0]),
        .adc0_dith   (adc_dith[0]),
        .adc0_frame  (adc_frame[0]),
        .adc0_prbs   (adc_prbs[0]),
        .adc1_dec    (adc_dec[1]),
        .adc1_dith   (adc_dith[1]),
        .adc1_frame  (adc_frame[1]),
        .adc1_prbs   (adc_prbs[1]),
        .adc2_dec    (adc_dec[2]),
        .adc2_dith   (adc_dith[2]),
        .adc2_frame  (adc_frame[2]),
        .adc2_prbs   (adc_prbs[2]),
        .adc3_dec    (adc_dec[3]),
        .adc3_dith   (adc_dith[3]),
        .adc3_frame  (adc_frame[3]),
        .adc3_prbs   (adc_prbs[3]),
        .dout        (dout),
        .dout_valid  (dout_valid),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clock sources
    tb_clock core_clock (
        .enable   (clock_enable),
        .half_fs  (core_half_fs),
        .start_fs (64'd0),
        .step_fs  (64'd0),
        .clk      (clk_core),
        .drift_fs (core_drift_fs)
    );

    tb_clock apb_clock (
        .enable   (clock_enable),
        .half_fs  (64'd5000000),
        .start_fs (64'd1300000),
        .step_fs  (64'd0),
        .clk      (pclk),
        .drift_fs (pclk_drift_fs)
    );

    for (genvar n = 0; n < 4; n++) begin : lane
        tb_clock clock (
            .enable   (clock_enable),
            .half_fs  (2 * core_half_fs),
            .start_fs (lane_start_fs[n]),
            .step_fs  (lane_step_fs[n]),
            .clk      (lclk[n]),
            .drift_fs (lane_drift_fs[n])
        );

        // Converter: drive after the edge, note which edge captures each word
        always @(posedge lclk[n]) begin
            if (clock_enable) begin
                if (lane_presented[n] >= 0) begin
                    ring_capture[n][lane_presented[n] % RING] = $realtime;
                    lane_captured[n] = lane_presented[n];
                end
                lane_edges[n] = lane_edges[n] + 1;
                place_next_edge(n);
                #(0.4);
                present_lane(n, lane_edges[n] + 2 - lane_skew[n]);
            end
        end

        // PRBS dither back from the lane
        always @(posedge lclk[n]) begin
            if (clock_enable)
                prbs_check(n);
        end
    end

    // Core cycle count
    always @(posedge clk_core) begin
        core_cycle = core_cycle + 1;
        core_edge_time = $realtime;
        core_edge_fs = now_fs();
    end

    // Output sampling, half a cycle after the presenting edge
    // Random start contents stay on dout until the first reset has passed its synchronizer.
    always @(negedge clk_core) begin
        if (clock_enable && core_cycle > 6) begin
            if (dout_valid === 1'b1) begin
                take_word(dout);
            end else begin
                if (last_valid) begin
                    gap_cycles = 1;
                    output_drops = output_drops + 1;
                end else begin
                    gap_cycles = gap_cycles + 1;
                end
                if (reset_gap)
                    gap_since_reset = 1'b1;
                last_valid = 1'b0;
            end
        end
    end

    // Reporting

    // Loops carry unroll_disable, so that Verilator keeps the bench small enough to compile in minutes.
    function automatic void fail(string text);
        failures = failures + 1;
        if (failures == 1)
            first_failure = text;
        if (failures <= MAX_REPORTS)
            $display("%0.3f ns: FAIL %s", $realtime, text);
    endfunction

    function automatic void phase(string text);
        $display("%0.3f ns: %s", $realtime, text);
    endfunction

    // Inside a larger expression $realtime comes rounded to whole nanoseconds in Verilator 5.046, so take it into
    // a variable first
    function automatic longint now_fs();
        realtime now;
        now = $realtime;
        return longint'(now * 1.0e6);
    endfunction

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    // Reference functions

    // The pure functions below are static, not automatic, because Verilator
    // 5.046 emits an invalid declaration for automatic pure functions when its
    // output is split into groups, as the sign-off build does.

    function int bin_of(logic [15:0] x, int j, int bin_count);
        case (bin_count)
            4: return 2 * int'(x[j + 1]) + int'(x[j + 2]);
            3: return int'(x[j + 1]) + int'(x[j + 2]);
            default: return int'(x[j + 1]);
        endcase
    endfunction

    function void correct(
        input  logic [13:0]  dec,
        input  logic [13:0]  dith,
        input  logic [1:0]   previous,
        input  bit           trim_enable,
        input  logic [447:0] trims,
        input  int           bin_count,
        output logic [13:0]  y,
        output logic [15:0]  residue,
        output logic [27:0]  bin_field,
        output logic [17:0]  value
    );
        logic [15:0] x;
        int v;
        int b;
        int t;
        int yv;
        int rv;
        x = {previous, dec};
        v = 0;
        /* verilator unroll_disable */
        for (int j = 0; j < 14; j++) begin
            b = bin_of(x, j, bin_count);
            bin_field[2 * j +: 2] = b[1:0];
            t = trim_enable ? int'($signed(trims[32 * j + 8 * b +: 8])) : 0;
            if (dec[j])
                v = v + 4 * (1 << j) + t;
            v = v - (dith[j] ? 8 : -8);
        end
        value = v[17:0];
        yv = (v + 2) >>> 2;
        if (yv < 0)
            yv = 0;
        if (yv > 16383)
            yv = 16383;
        y = yv[13:0];
        rv = v - 32768;
        if (rv < -32768)
            rv = -32768;
        if (rv > 32767)
            rv = 32767;
        residue = rv[15:0];
    endfunction

    function int sat12(int value);
        if (value > 2047)
            return 2047;
        if (value < -2048)
            return -2048;
        return value;
    endfunction

    function logic [11:0] sign_sign(logic [11:0] trim, logic [31:0] sum, logic [31:0] count, logic [3:0] step);
        int t;
        t = int'($signed(trim));
        if (count != 0 && sum != 0) begin
            if ($signed(sum) > 0)
                t = t - int'(step);
            else
                t = t + int'(step);
        end
        t = sat12(t);
        return t[11:0];
    endfunction

    function logic [30:0] prbs_seed(int lane_id);
        return 31'h0BADF00D ^ (31'(lane_id) << 24);
    endfunction

    function automatic logic [55:0] prbs_word(logic [30:0] state);
        logic [55:0] word;
        logic b;
        /* verilator unroll_disable */
        for (int i = 0; i < 56; i++) begin
            b = state[30] ^ state[27];
            state = {state[29:0], b};
            word[i] = b;
        end
        return word;
    endfunction

    function automatic logic [30:0] prbs_after(logic [30:0] state);
        /* verilator unroll_disable */
        for (int i = 0; i < 56; i++)
            state = {state[29:0], state[30] ^ state[27]};
        return state;
    endfunction

    // Stimulus

    function automatic int mode_of_frame(longint frame);
        return (frame >= mode_switch_frame) ? mode_after : mode_before;
    endfunction

    function automatic bit window_sign(int slice, int j, int b);
        int unsigned h;
        h = (slice * 131 + j * 29 + b * 7 + 3) * 32'h9E3779B1;
        return h[16];
    endfunction

    function automatic logic [13:0] kind_dec(int kind);
        case (kind)
            0: return 14'h0000;
            1: return 14'h2AAA;
            2: return 14'h1555;
            default: return 14'h3FFF;
        endcase
    endfunction

    function automatic logic [1:0] kind_previous(int kind);
        case (kind)
            0: return 2'b00;
            1: return 2'b10;
            2: return 2'b01;
            default: return 2'b11;
        endcase
    endfunction

    function automatic bit kind_positive(int kind);
        return (kind == 1) || (kind == 3);
    endfunction

    function automatic logic [13:0] kind_dith(int kind, int slice);
        logic [13:0] a;
        logic [15:0] x;
        int b;
        x = {kind_previous(kind), kind_dec(kind)};
        /* verilator unroll_disable */
        for (int j = 0; j < 14; j++) begin
            b = bin_of(x, j, num_bins);
            a[j] = (kind_positive(kind) == window_sign(slice, j, b));
        end
        return a;
    endfunction

    function automatic int window_kind(int slot, longint frame);
        return slot + ((frame % 2 == 1) ? 2 : 0);
    endfunction

    // Shape the fed samples and the ones just before them; the rest keep the sine
    function automatic void shape_sample(input int mode, input int p, input int entry, input longint frame,
                                         inout logic [13:0] d, inout logic [13:0] a);
        bit fed;
        bit before_fed;
        int kind;
        fed = (entry == 2 * p) || (entry == 9 + 2 * p);
        before_fed = (entry == (2 * p + 15) % 16) || (entry == 8 + 2 * p);
        case (mode)
            MODE_WINDOW: begin
                if (p == 0) begin
                    if (fed) begin
                        d = SLICE0_DEC;
                        a = (entry == 0) ? 14'h0020 : 14'h0200;
                    end else begin
                        d[5] = 1'b0;
                        d[9] = 1'b0;
                        if (before_fed)
                            d[1:0] = 2'b11;
                    end
                end else if (fed) begin
                    kind = window_kind((entry == 2 * p) ? 0 : 1, frame);
                    d = kind_dec(kind);
                    a = kind_dith(kind, p);
                end else if (before_fed) begin
                    kind = window_kind((entry == 2 * p - 1) ? 0 : 1, frame);
                    d[1:0] = kind_previous(kind);
                end
            end
            MODE_FILL: begin
                if (fed) begin
                    d = 14'h0001;
                    a = 14'h0000;
                end
            end
            MODE_PROBE: begin
                if (fed) begin
                    d = 14'h2000;
                    a = 14'h07FF;
                end else if (before_fed) begin
                    d[1:0] = 2'b00;
                end
            end
            default: ;
        endcase
    endfunction

    function automatic void stimulus(input int n, input longint q, output logic [55:0] dec, output logic [55:0] dith);
        logic [115:0] word;
        logic [13:0] d;
        logic [13:0] a;
        int mode;
        word = stream_words[384 * n + int'(q % 384)];
        dec = word[55:0];
        dith = word[111:56];
        mode = mode_of_frame(q / 16);
        if (mode == MODE_STREAM)
            return;
        /* verilator unroll_disable */
        for (int p = 0; p < 4; p++) begin
            d = dec[14 * p +: 14];
            a = dith[14 * p +: 14];
            shape_sample(mode, p, int'(q % 16), q / 16, d, a);
            dec[14 * p +: 14] = d;
            dith[14 * p +: 14] = a;
        end
    endfunction

    // Move markers from frame F on. An extra lane 0 marker two entries late moves the tick one cycle later, and
    // lane 0's next marker comes one entry early, so it is out of order at the moved tick. An extra lane 1 marker
    // moves the next tick as well, where lane 0 is out of order once more and takes up its own frames again.
    function automatic bit marker_fault(int n, longint q, bit marker);
        longint f;
        f = marker_fault_frame;
        if (n == 0 && (q == 16 * f + 2 || q == 16 * f + 15))
            return 1'b1;
        if (n == 0 && q == 16 * f + 16)
            return 1'b0;
        if (n == 1 && q == 16 * f + 18)
            return 1'b1;
        return marker;
    endfunction

    // The marker of frame G+1 one entry early on the steady lanes, with no tick move, so the order check acts at
    // regular ticks
    function automatic bit marker_steady_fault(int n, longint q, bit marker);
        longint g;
        g = marker_steady_frame;
        if (!steady_lanes[n])
            return marker;
        if (q == 16 * g + 15)
            return 1'b1;
        if (q == 16 * g + 16)
            return 1'b0;
        return marker;
    endfunction

    function automatic void present_lane(int n, longint q);
        logic [55:0] dec;
        logic [55:0] dith;
        int slot;
        stimulus(n, q, dec, dith);
        slot = int'(q % RING);
        ring_dec[n][slot] = dec;
        ring_dith[n][slot] = dith;
        ring_q[n][slot] = q;
        if (rst_lane_n[n] !== 1'b1 || rst_core_n !== 1'b1)
            reset_entry[n] = q;
        adc_dec[n] = dec;
        adc_dith[n] = dith;
        adc_frame[n] = (q % 16 == 0);
        if (marker_fault_frame > 0)
            adc_frame[n] = marker_fault(n, q, adc_frame[n]);
        if (marker_steady_frame > 0)
            adc_frame[n] = marker_steady_fault(n, q, adc_frame[n]);
        lane_presented[n] = q;
        lane_present_fs[n] = now_fs();
    endfunction

    // Move a lane's next edge toward its phase target, by at most half a core cycle per edge, and in the
    // synchronizer window put it on the late side at random, or for the entry after each marker only
    function automatic void place_next_edge(int n);
        longint goal;
        longint delta;
        longint q;
        if (lane_offset_fs[n] == lane_target_fs[n] && !lane_stepping[n] && lane_window[n] == WINDOW_OFF)
            return;
        goal = lane_target_fs[n];
        q = lane_edges[n] + 1 - longint'(lane_skew[n]);
        if (lane_window[n] == WINDOW_RANDOM && random32() % 2 == 1)
            goal = goal + 2 * WINDOW_FS;
        if (lane_window[n] == WINDOW_MARKER && q % 16 == 1)
            goal = goal + 2 * WINDOW_FS;
        if (lane_window[n] == WINDOW_MARKER_LATE && q % 16 == 0)
            goal = goal + 2 * WINDOW_FS;
        delta = goal - lane_offset_fs[n];
        if (delta > core_half_fs)
            delta = core_half_fs;
        if (delta < -core_half_fs)
            delta = -core_half_fs;
        lane_step_fs[n] = delta;
        lane_offset_fs[n] = lane_offset_fs[n] + delta;
        lane_stepping[n] = delta != 0;
    endfunction

    task automatic set_mode(int mode);
        longint newest;
        newest = 0;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (lane_presented[n] > newest)
                newest = lane_presented[n];
        while (newest / 16 < mode_switch_frame) begin
            @(posedge clk_core);
            /* verilator unroll_disable */
            for (int n = 0; n < 4; n++)
                if (lane_presented[n] > newest)
                    newest = lane_presented[n];
        end
        mode_before = mode_after;
        mode_after = mode;
        mode_switch_frame = newest / 16 + 2;
    endtask

    // Trim sets

    function automatic int gen_add();
        if (gen_count >= MAX_GEN) begin
            fail("too many trim sets for the bench");
            return gen_count - 1;
        end
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            for (int s = 0; s < 4; s++)
                for (int j = 0; j < 14; j++)
                    for (int b = 0; b < 4; b++)
                        gen_trim[gen_count][n][s][j][b] = 8'h00;
        gen_count = gen_count + 1;
        return gen_count - 1;
    endfunction

    function automatic int gen_from_image();
        int g;
        logic [11:0] t;
        g = gen_add();
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            for (int s = 0; s < 4; s++)
                for (int j = 0; j < 14; j++)
                    for (int b = 0; b < 4; b++) begin
                        t = image_model[n * 64 + s * 16 + j][12 * b +: 12];
                        gen_trim[g][n][s][j][b] = t[11:4];
                    end
        return g;
    endfunction

    // Image trim after a number of windows of window data; known is 0 where it depends on the window phase
    function automatic bit window_trim(int s, int j, int b, int updates, int step, output int t);
        t = 0;
        if (j > 13 || b >= num_bins)
            return 1'b1;
        if (s == 0) begin
            if (b != bin_of({2'b11, SLICE0_DEC}, j, num_bins))
                return 1'b1;
            if (j == 5 || j == 9)
                return 1'b0;
            t = sat12(updates * step);
            return 1'b1;
        end
        t = sat12(window_sign(s, j, b) ? -updates * step : updates * step);
        return 1'b1;
    endfunction

    // Image trim after a number of windows of probe data
    function automatic int probe_trim(int j, int b, int updates, int step);
        logic [15:0] x;
        logic [13:0] a;
        x = {2'b00, 14'h2000};
        a = 14'h07FF;
        if (j > 13 || b >= num_bins || b != bin_of(x, j, num_bins))
            return 0;
        return sat12(a[j] ? updates * step : -updates * step);
    endfunction

    // Trim set of an image of window data, or of probe data, whose moving words stand at each lane's magnitude
    function automatic int gen_from_data(bit probe, int magnitude [4]);
        int g;
        int t;
        logic [11:0] t12;
        g = gen_add();
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            for (int s = 0; s < 4; s++)
                for (int j = 0; j < 14; j++)
                    for (int b = 0; b < 4; b++) begin
                        if (probe)
                            t = probe_trim(j, b, 1, magnitude[n]);
                        else
                            void'(window_trim(s, j, b, 1, magnitude[n], t));
                        t12 = t[11:0];
                        gen_trim[g][n][s][j][b] = t12[11:4];
                    end
        return g;
    endfunction

    // The same magnitude on every lane after a number of updates of one step
    function automatic int gen_after_updates(bit probe, int updates, int step);
        int magnitude [4];
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            magnitude[n] = updates * step;
        return gen_from_data(probe, magnitude);
    endfunction

    function automatic logic [447:0] trims_of(int g, int n, int s);
        logic [447:0] packed_trims;
        /* verilator unroll_disable */
        for (int j = 0; j < 14; j++)
            for (int b = 0; b < 4; b++)
                packed_trims[32 * j + 8 * b +: 8] = gen_trim[g][n][s][j][b];
        return packed_trims;
    endfunction

    // Expected output

    function automatic logic [1:0] previous_bits(int n, longint hq, int p);
        if (hq < 0)
            return 2'b00;
        if (ring_q[n][hq % RING] != hq)
            return 2'b00;
        return ring_dec[n][hq % RING][14 * p +: 2];
    endfunction

    // Lane n's two fields of word w, with the given history and trim set
    function automatic logic [27:0] lane_expect(int n, longint w, longint h0, longint h1, int g, bit zero_history);
        logic [27:0] field;
        logic [13:0] y;
        logic [15:0] r;
        logic [27:0] bin_field;
        logic [17:0] v;
        logic [1:0] previous;
        longint q;
        int p;
        q = w / 2;
        for (int k = 0; k < 2; k++) begin
            p = 2 * int'(w % 2) + k;
            previous = zero_history ? 2'b00 : previous_bits(n, (k == 0) ? h0 : h1, p);
            correct(ring_dec[n][q % RING][14 * p +: 14], ring_dith[n][q % RING][14 * p +: 14],
                    previous, 1'b1, trims_of(g, n, p), num_bins, y, r, bin_field, v);
            field[14 * k +: 14] = y;
        end
        return field;
    endfunction

    function automatic bit word_available(longint w);
        longint q;
        q = w / 2;
        if (w < 0)
            return 1'b0;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            if (ring_q[n][q % RING] != q)
                return 1'b0;
            if (lane_captured[n] < q)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Number of fields off by more than the tolerance, for placing a word in the sequence
    function automatic int word_distance(longint w, logic [111:0] got, bit use_history, output int total);
        logic [27:0] field;
        longint q;
        longint h0;
        longint h1;
        int err;
        int count;
        q = w / 2;
        total = 0;
        count = 0;
        if (!word_available(w)) begin
            total = 1 << 30;
            return 8;
        end
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            h0 = use_history ? history[n][2 * int'(w % 2)] : q - 1;
            h1 = use_history ? history[n][2 * int'(w % 2) + 1] : q - 1;
            if (lane_skipped(w, n))
                continue;
            field = lane_expect(n, w, h0, h1, gen_cur, 1'b0);
            for (int k = 0; k < 2; k++) begin
                err = int'(field[14 * k +: 14]) - int'(got[28 * n + 14 * k +: 14]);
                if (err < 0)
                    err = -err;
                total = total + err;
                if (err > MATCH_TOLERANCE)
                    count = count + 1;
            end
        end
        return count;
    endfunction

    function automatic longint newest_frame();
        longint newest;
        newest = lane_captured[0];
        /* verilator unroll_disable */
        for (int n = 1; n < 4; n++)
            if (lane_captured[n] < newest)
                newest = lane_captured[n];
        return newest / 16;
    endfunction

    // Frame start matching the word, searching frames from the first given one
    function automatic longint find_frame_start(logic [111:0] got, longint first_frame);
        longint newest;
        longint best;
        int best_total;
        int total;
        newest = newest_frame();
        if (first_frame < newest - 8)
            first_frame = newest - 8;
        if (first_frame < 0)
            first_frame = 0;
        best = -1;
        best_total = 1 << 30;
        /* verilator unroll_disable */
        for (longint f = first_frame; f <= newest; f++) begin
            if (word_distance(32 * f, got, 1'b0, total) == 0 && total < best_total) begin
                best = 32 * f;
                best_total = total;
            end
        end
        return best;
    endfunction

    // A lane reads the frame after an early marker one entry early, and the frame after it with a stale history.
    // The steady fault before the last one still counts, because its frames may not have been checked yet.
    function automatic bit lane_skipped(longint w, int n);
        if (n == 0 && marker_fault_frame > 0 && w / 32 >= marker_fault_frame + 1 && w / 32 <= marker_fault_frame + 2)
            return 1'b1;
        if (steady_lanes[n] && marker_steady_frame > 0 && w / 32 >= marker_steady_frame + 1
            && w / 32 <= marker_steady_frame + 2)
            return 1'b1;
        return steady_previous_lanes[n] && steady_previous_frame > 0 && w / 32 >= steady_previous_frame + 1
            && w / 32 <= steady_previous_frame + 2;
    endfunction

    // Fields of lane n in word i that match neither trim set g nor zero trims; only loose words may take zero trims
    function automatic int lane_misses(int i, int n, int g, bit count_trimless);
        logic [27:0] got;
        logic [27:0] trimmed;
        logic [27:0] trimless;
        int misses;
        got = buffer_dout[i][28 * n +: 28];
        trimmed = lane_expect(n, buffer_word[i], buffer_history[i][n][0], buffer_history[i][n][1], g, 1'b0);
        if (!buffer_loose[i])
            return (trimmed == got) ? 0 : 2;
        trimless = lane_expect(n, buffer_word[i], buffer_history[i][n][0], buffer_history[i][n][1], 0, 1'b0);
        misses = 0;
        for (int k = 0; k < 2; k++)
            if (trimmed[14 * k +: 14] != got[14 * k +: 14])
                misses = misses + ((count_trimless || trimless[14 * k +: 14] != got[14 * k +: 14]) ? 1 : 0);
        return misses;
    endfunction

    function automatic bit lane_matches(int i, int n, int g);
        if (lane_skipped(buffer_word[i], n))
            return 1'b1;
        if (lane_misses(i, n, g, 1'b0) == 0)
            return 1'b1;
        if (buffer_fresh[i][n] && lane_expect(n, buffer_word[i], -1, -1, g, 1'b1) == buffer_dout[i][28 * n +: 28])
            return 1'b1;
        return 1'b0;
    endfunction

    // Count the fields of a checked frame that were corrected without trims
    function automatic void count_trimless(int g);
        /* verilator unroll_disable */
        for (int i = 0; i < buffer_count; i++)
            if (buffer_loose[i])
                for (int n = 0; n < 4; n++)
                    if (!lane_skipped(buffer_word[i], n))
                        trimless_fields = trimless_fields + lane_misses(i, n, g, 1'b1);
    endfunction

    function automatic bit frame_matches(int g);
        /* verilator unroll_disable */
        for (int i = 0; i < buffer_count; i++)
            for (int n = 0; n < 4; n++)
                if (!lane_matches(i, n, g))
                    return 1'b0;
        return 1'b1;
    endfunction

    function automatic void report_frame(int g);
        int bad;
        int first_i;
        int first_n;
        logic [27:0] expected;
        bad = 0;
        first_i = -1;
        first_n = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < buffer_count; i++)
            for (int n = 0; n < 4; n++)
                if (!lane_matches(i, n, g)) begin
                    bad = bad + 1;
                    if (first_i < 0) begin
                        first_i = i;
                        first_n = n;
                    end
                end
        expected = lane_expect(first_n, buffer_word[first_i], buffer_history[first_i][first_n][0],
                               buffer_history[first_i][first_n][1], g, 1'b0);
        fail($sformatf("frame %0d: %0d of %0d lane fields wrong with trim set %0d; first at word %0d (%0.3f ns) lane %0d: got %h_%h, expected %h_%h",
                       buffer_word[0] / 32, bad, 4 * buffer_count, g, buffer_word[first_i] % 32, buffer_time[first_i], first_n,
                       buffer_dout[first_i][28 * first_n + 14 +: 14], buffer_dout[first_i][28 * first_n +: 14],
                       expected[27:14], expected[13:0]));
    endfunction

    function automatic int gen_top();
        return (gen_limit < gen_count - 1) ? gen_limit : gen_count - 1;
    endfunction

    // Check the buffered words of one frame against the trim sets in force
    function automatic void flush_frame();
        int chosen;
        bit zero_too;
        if (buffer_count == 0)
            return;
        chosen = -1;
        /* verilator unroll_disable */
        for (int g = gen_cur; (g <= gen_top() || g == gen_cur) && chosen < 0; g++)
            if ((g == gen_cur || !core_gap || g < gen_floor) && frame_matches(g))
                chosen = g;
        if (chosen >= 0) begin
            if (chosen != gen_cur)
                gen_switch_cycle = core_cycle;
            gen_cur = chosen;
            frames_ok = frames_ok + 1;
            count_trimless(chosen);
            if (discriminate_armed) begin
                zero_too = 1'b1;
                /* verilator unroll_disable */
                for (int i = 0; i < buffer_count; i++)
                    if (!lane_matches(i, discriminate_lane, 0))
                        zero_too = 1'b0;
                if (zero_too)
                    fail($sformatf("first frame after the reset of lane %0d matches zero trims as well, so the trim check does not bite",
                                   discriminate_lane));
                discriminate_armed = 1'b0;
            end
        end else begin
            frames_bad = frames_bad + 1;
            report_frame(gen_cur);
        end
        buffer_count = 0;
    endfunction

    function automatic void store_word(longint w, logic [111:0] got);
        longint q;
        int h;
        int i;
        real latency;
        realtime captured;
        q = w / 2;
        h = int'(w % 2);
        if (buffer_count > 0 && buffer_word[buffer_count - 1] != w - 1)
            flush_frame();
        if (w % 32 == 0) begin
            flush_frame();
            frame_start_next = core_cycle + 32;
        end
        i = buffer_count;
        buffer_count = buffer_count + 1;
        buffer_dout[i] = got;
        buffer_word[i] = w;
        buffer_time[i] = core_edge_time;
        buffer_loose[i] = trim_loss_open;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            for (int k = 0; k < 2; k++) begin
                buffer_history[i][n][k] = history[n][2 * h + k];
                history[n][2 * h + k] = q;
            end
            // Zero previous-sample bits are right only for the first entry written after the buffer's reset, which
            // comes up to RESET_SLACK entries after the last one presented in reset (reset synchronizer and capture)
            buffer_fresh[i][n] = fresh[n] && (w % 32 < 2) && q - 1 <= reset_entry[n] + RESET_SLACK;
            if (w % 32 == 1)
                fresh[n] = 1'b0;
        end
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            captured = ring_capture[n][q % RING];
            latency = (core_edge_time - captured) / period_ns;
            if (latency > LATENCY_LIMIT + 0.001)
                fail($sformatf("lane %0d latency %0.3f core cycles at word %0d, limit %0.0f", n, latency, w, LATENCY_LIMIT));
            if (latency > latency_max[n] && !latency_frozen)
                latency_max[n] = latency;
            if (latency < latency_min[n] && !latency_frozen)
                latency_min[n] = latency;
            if (latency_skew_check && n != 1) begin
                real expected_difference;
                real difference;
                expected_difference = 2.0 * real'(lane_skew[1] - lane_skew[n]);
                difference = latency - (core_edge_time - ring_capture[1][q % RING]) / period_ns;
                if (difference - expected_difference > 0.02 || expected_difference - difference > 0.02)
                    fail($sformatf("lane %0d latency differs from lane 1 by %0.3f core cycles, skew gives %0.1f",
                                   n, difference, expected_difference));
            end
        end
        if (w % 32 == 31)
            flush_frame();
    endfunction

    // Set the history for a frame start after a gap: every position takes the entry before the frame's first,
    // whether the lane read that entry or a pull-in left it unread
    function automatic void resume_at(longint w);
        longint q;
        q = w / 2;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            for (int p = 0; p < 4; p++)
                history[n][p] = q - 1;
    endfunction

    function automatic void take_word(logic [111:0] got);
        longint w;
        longint start;
        int continuation_total;
        int start_total;
        int continuation_bad;
        longint delta;
        valid_words = valid_words + 1;
        if (first_valid_cycle < 0)
            first_valid_cycle = core_cycle;
        last_valid_cycle = core_cycle;
        if (reset_gap && !gap_since_reset && $realtime > reset_deadline)
            fail("dout_valid stayed high after a reset");
        if (!locked) begin
            start = find_frame_start(got, 0);
            if (start < 0) begin
                unplaced_words = unplaced_words + 1;
                if (unplaced_words == 1)
                    fail("first valid output word is no frame start of the driven samples");
                last_valid = 1'b1;
                return;
            end
            flush_frame();
            resume_at(start);
            if (gen_floor > gen_cur)
                gen_cur = gen_floor;
            locked = 1'b1;
            reset_gap = 1'b0;
            core_gap = 1'b0;
            resumes = resumes + 1;
            resume_cycle = core_cycle;
            w = start;
        end else if (last_valid) begin
            w = next_word;
        end else begin
            continuation_bad = word_distance(next_word, got, 1'b1, continuation_total);
            start = find_frame_start(got, (next_word + 31) / 32);
            if (start >= 0)
                void'(word_distance(start, got, 1'b0, start_total));
            if (continuation_bad == 0 && (start < 0 || start == next_word || continuation_total <= start_total)) begin
                w = next_word;
                if (reset_gap)
                    fail($sformatf("output continued at word %0d across a reset", next_word % 32));
                else if (gap_cycles != MOVE_GAP)
                    fail($sformatf("gap of %0d cycles inside the sample sequence at frame %0d word %0d",
                                   gap_cycles, next_word / 32, next_word % 32));
                else
                    moves_seen = moves_seen + 1;
            end else if (start >= 0) begin
                w = start;
                samples_missed = samples_missed + 8 * (start - next_word);
                flush_frame();
                if (reset_gap) begin
                    resume_at(start);
                    if (gen_floor > gen_cur)
                        gen_cur = gen_floor;
                    reset_gap = 1'b0;
                    core_gap = 1'b0;
                    resumes = resumes + 1;
                    resume_cycle = core_cycle;
                    if (discriminate_lane >= 0)
                        discriminate_armed = 1'b1;
                end else begin
                    delta = frame_start_next - core_cycle;
                    if (start / 32 != (next_word - 1) / 32 + 1 || delta <= 0 || delta >= 32) begin
                        fail($sformatf("%0d samples lost: output resumed at frame %0d after frame %0d word %0d with no re-placement",
                                       8 * (start - next_word), start / 32, next_word / 32, next_word % 32));
                        resume_at(start);
                    end else begin
                        replacements_seen = replacements_seen + 1;
                        skip_expected = skip_expected + 8 * gap_cycles;
                        phase($sformatf("tick re-placed %0d cycles earlier: %0d cycles withheld, %0d samples skipped",
                                        delta, gap_cycles, 8 * (start - next_word)));
                        resume_at(start);
                    end
                end
            end else begin
                fail($sformatf("word after a gap of %0d cycles is neither the next word (frame %0d word %0d) nor a frame start",
                               gap_cycles, next_word / 32, next_word % 32));
                flush_frame();
                locked = 1'b0;
                last_valid = 1'b1;
                return;
            end
        end
        store_word(w, got);
        next_word = w + 1;
        last_valid = 1'b1;
    endfunction

    // PRBS checker

    // Zero dither is allowed at power-up until the first core reset has settled, and while DITHER_EN is low.
    // A later core reset leaves DITHER_EN at its reset value of 1, so the dither must run on through it.
    function automatic bit dither_relaxed();
        return dither_off_window || !dither_settled;
    endfunction

    always @(posedge clk_core) begin
        if (!dither_settled && rst_core_n === 1'b1 && core_release_time > 0.0 && $realtime > core_release_time + 80.0)
            dither_settled = 1'b1;
    end

    function automatic void prbs_check(int n);
        logic [55:0] expected;
        logic [30:0] state;
        if (rst_lane_n[n] !== 1'b1) begin
            prbs_locked[n] = 1'b0;
            prbs_wait[n] = 0;
            prbs_relaxed_seen[n] = 1'b0;
            return;
        end
        if (!prbs_locked[n]) begin
            if (dither_relaxed())
                prbs_relaxed_seen[n] = 1'b1;
            state = prbs_seed(n);
            /* verilator unroll_disable */
            for (int c = 0; c < 32; c++) begin
                expected = prbs_word(state);
                state = prbs_after(state);
                if (adc_prbs[n] === expected && (c == 0 || prbs_relaxed_seen[n])) begin
                    prbs_locked[n] = 1'b1;
                    prbs_held[n] = 1'b1;
                    prbs_last[n] = expected;
                    prbs_state[n] = state;
                    prbs_words[n] = prbs_words[n] + 1;
                    return;
                end
            end
            prbs_wait[n] = prbs_wait[n] + 1;
            if (prbs_wait[n] == 24)
                fail($sformatf("lane %0d: PRBS word 0 not seen within 24 lane cycles of its reset", n));
            return;
        end
        // The first word may stay while the lane's reset synchronizer lets go
        if (prbs_held[n] && adc_prbs[n] === prbs_last[n]) begin
            prbs_wait[n] = prbs_wait[n] + 1;
            if (prbs_wait[n] == 24)
                fail($sformatf("lane %0d: adc_prbs stays at one word after its reset", n));
            return;
        end
        prbs_held[n] = 1'b0;
        expected = prbs_word(prbs_state[n]);
        prbs_state[n] = prbs_after(prbs_state[n]);
        if (adc_prbs[n] === expected) begin
            prbs_words[n] = prbs_words[n] + 1;
        end else if (adc_prbs[n] === 56'h0 && dither_relaxed()) begin
            prbs_zero_words[n] = prbs_zero_words[n] + 1;
        end else begin
            prbs_errors[n] = prbs_errors[n] + 1;
            if (prbs_errors[n] <= 2)
                fail($sformatf("lane %0d: adc_prbs %h, expected %h", n, adc_prbs[n], expected));
        end
    endfunction

    // Vectors and the reference check

    task automatic load_vectors();
        string suffix;
        suffix = (num_bins == 4) ? "" : (num_bins == 3) ? "_nb3" : "_nb2";
        /* verilator unroll_disable */
        for (int i = 0; i < 2104; i++) begin
            corr_vectors_nb4[i] = '1;
            corr_vectors_nb3[i] = '1;
            corr_vectors_nb2[i] = '1;
        end
        update_vectors[1102] = '1;
        prbs_vectors[1023] = '1;
        stream_words[1535] = '1;
        lane_trim_words[255] = '1;
        image_words[255] = '1;
        corr_trims[255] = '1;
        dout_trim[767] = '1;
        dout_zero[767] = '1;
        feed_trim[767] = '1;
        feed_zero[767] = '1;
        $readmemh("tests/cases/corr_vectors.hex", corr_vectors_nb4);
        $readmemh("tests/cases/corr_vectors_nb3.hex", corr_vectors_nb3);
        $readmemh("tests/cases/corr_vectors_nb2.hex", corr_vectors_nb2);
        $readmemh("tests/cases/corr_trims.hex", corr_trims);
        $readmemh("tests/cases/update_vectors.hex", update_vectors);
        $readmemh("tests/cases/image_words.hex", image_words);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            $readmemh($sformatf("tests/cases/prbs_lane%0d.hex", n), prbs_vectors, 256 * n, 256 * n + 255);
            $readmemh($sformatf("tests/cases/stream_lane%0d.hex", n), stream_words, 384 * n, 384 * n + 383);
            $readmemh($sformatf("tests/cases/lane_trims_%0d.hex", n), lane_trim_words, 64 * n, 64 * n + 63);
        end
        $readmemh({"tests/cases/dout_trim", suffix, ".hex"}, dout_trim);
        $readmemh("tests/cases/dout_zero.hex", dout_zero);
        $readmemh({"tests/cases/feed_trim", suffix, ".hex"}, feed_trim);
        $readmemh({"tests/cases/feed_zero", suffix, ".hex"}, feed_zero);
        if (&corr_vectors_nb4[2103] || &corr_vectors_nb3[2103] || &corr_vectors_nb2[2103] || &update_vectors[1102]
            || &prbs_vectors[1023] || &stream_words[1535] || &lane_trim_words[255] || &image_words[255]
            || &corr_trims[255] || &dout_trim[767] || &dout_zero[767] || &feed_trim[767] || &feed_zero[767])
            fail("a vector file in tests/cases is missing or short");
    endtask

    function automatic int check_corrector_vectors(int bin_count);
        logic [119:0] vector;
        logic [447:0] trims;
        logic [13:0] y;
        logic [15:0] r;
        logic [27:0] bin_field;
        logic [17:0] v;
        int bad;
        bad = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 2104; i++) begin
            vector = (bin_count == 4) ? corr_vectors_nb4[i] : (bin_count == 3) ? corr_vectors_nb3[i] : corr_vectors_nb2[i];
            /* verilator unroll_disable */
            for (int j = 0; j < 14; j++)
                trims[32 * j +: 32] = corr_trims[16 * int'(vector[119:116]) + j];
            correct(vector[109:96], vector[93:80], vector[113:112], vector[114], trims, bin_count, y, r, bin_field, v);
            if (bin_field != vector[79:52] || y != vector[49:36] || r != vector[35:20] || v != vector[17:0]) begin
                bad = bad + 1;
                if (bad <= 3)
                    fail($sformatf("corrector vector %0d (NUM_BINS %0d): bins %h y %h r %h v %h, model %h %h %h %h", i, bin_count,
                                   bin_field, y, r, v, vector[79:52], vector[49:36], vector[35:20], vector[17:0]));
            end
        end
        return bad;
    endfunction

    // Expected dout word and feed word of the model's stream. Word 0 is the first entry written after the
    // buffer's reset; every later entry carries the decisions of the one before it, whenever the lanes start.
    function automatic logic [111:0] stream_dout(int f, int m, bit zero);
        logic [111:0] word;
        logic [115:0] entry;
        logic [115:0] earlier;
        logic [447:0] trims;
        logic [13:0] y;
        logic [15:0] r;
        logic [27:0] bin_field;
        logic [17:0] v;
        logic [1:0] previous;
        int q;
        int p;
        q = 16 * f + m / 2;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            entry = stream_words[384 * n + q];
            for (int k = 0; k < 2; k++) begin
                p = 2 * (m % 2) + k;
                previous = 2'b00;
                if (q > 0) begin
                    earlier = stream_words[384 * n + q - 1];
                    previous = earlier[14 * p +: 2];
                end
                /* verilator unroll_disable */
                for (int j = 0; j < 14; j++)
                    trims[32 * j +: 32] = zero ? 32'h0 : lane_trim_words[64 * n + 16 * p + j];
                correct(entry[14 * p +: 14], entry[56 + 14 * p +: 14], previous, 1'b1, trims, num_bins, y, r, bin_field, v);
                word[28 * n + 14 * k +: 14] = y;
            end
        end
        return word;
    endfunction

    function automatic logic [63:0] stream_feed(int f, int k, int n, bit zero);
        logic [115:0] entry;
        logic [115:0] earlier;
        logic [447:0] trims;
        logic [13:0] y;
        logic [15:0] r;
        logic [27:0] bin_field;
        logic [17:0] v;
        logic [1:0] previous;
        int q;
        int p;
        q = 16 * f + (9 * k) / 4;
        p = (9 * k) % 4;
        entry = stream_words[384 * n + q];
        previous = 2'b00;
        if (q > 0) begin
            earlier = stream_words[384 * n + q - 1];
            previous = earlier[14 * p +: 2];
        end
        /* verilator unroll_disable */
        for (int j = 0; j < 14; j++)
            trims[32 * j +: 32] = zero ? 32'h0 : lane_trim_words[64 * n + 16 * p + j];
        correct(entry[14 * p +: 14], entry[56 + 14 * p +: 14], previous, 1'b1, trims, num_bins, y, r, bin_field, v);
        return {2'b00, p[1:0], r, bin_field, 2'b00, entry[56 + 14 * p +: 14]};
    endfunction

    task automatic check_reference();
        int bad;
        int checked;
        logic [91:0] u;
        logic [11:0] t_new;
        logic [30:0] state;
        logic [55:0] word;
        logic [11:0] t12;
        phase("reference check against the model's vectors");
        bad = check_corrector_vectors(4) + check_corrector_vectors(3) + check_corrector_vectors(2);
        checked = 3 * 2104;
        /* verilator unroll_disable */
        for (int i = 0; i < 1103; i++) begin
            u = update_vectors[i];
            t_new = sign_sign(u[91:80], u[79:48], u[47:16], u[15:12]);
            if (t_new != u[11:0]) begin
                bad = bad + 1;
                if (bad <= 3)
                    fail($sformatf("update vector %0d: T_new %h, model %h", i, t_new, u[11:0]));
            end
        end
        checked = checked + 1103;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            state = prbs_seed(n);
            /* verilator unroll_disable */
            for (int c = 0; c < 256; c++) begin
                word = prbs_word(state);
                state = prbs_after(state);
                if (word != prbs_vectors[256 * n + c]) begin
                    bad = bad + 1;
                    if (bad <= 3)
                        fail($sformatf("PRBS lane id %0d word %0d: %h, model %h", n, c, word, prbs_vectors[256 * n + c]));
                end
            end
        end
        checked = checked + 1024;
        /* verilator unroll_disable */
        for (int f = 0; f < 24; f++)
            for (int m = 0; m < 32; m++) begin
                if (stream_dout(f, m, 1'b0) != dout_trim[32 * f + m] || stream_dout(f, m, 1'b1) != dout_zero[32 * f + m]) begin
                    bad = bad + 1;
                    if (bad <= 3)
                        fail($sformatf("stream dout frame %0d word %0d differs from the model", f, m));
                end
            end
        /* verilator unroll_disable */
        for (int f = 0; f < 24; f++)
            for (int k = 0; k < 8; k++)
                for (int n = 0; n < 4; n++) begin
                    if (stream_feed(f, k, n, 1'b0) != feed_trim[32 * f + 4 * k + n]
                        || stream_feed(f, k, n, 1'b1) != feed_zero[32 * f + 4 * k + n]) begin
                        bad = bad + 1;
                        if (bad <= 3)
                            fail($sformatf("stream feed frame %0d slot %0d lane %0d differs from the model", f, k, n));
                    end
                end
        checked = checked + 2 * 768 + 2 * 768;
        /* verilator unroll_disable */
        for (int k = 0; k < 256; k++)
            for (int b = 0; b < 4; b++) begin
                t12 = image_words[k][12 * b +: 12];
                if ((k % 16) < 14 && t12[11:4] != lane_trim_words[k][8 * b +: 8]) begin
                    bad = bad + 1;
                    if (bad <= 3)
                        fail($sformatf("image word %0d bin %0d does not give lane trim %h", k, b, lane_trim_words[k][8 * b +: 8]));
                end
            end
        if (bad == 0)
            phase($sformatf("reference agrees with %0d model vectors", checked));
    endtask

    // APB master

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
        rdata = 32'h0;
        error = 1'b0;
        waits = 0;
        aborted = 1'b0;
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (presetn !== 1'b1) begin
                aborted = 1'b1;
                break;
            end
            if (apb_pready === 1'b1) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                break;
            end
            waits = waits + 1;
            if (waits >= APB_TIMEOUT) begin
                fail($sformatf("APB access to 0x%03h took more than %0d wait states", addr, APB_TIMEOUT));
                aborted = 1'b1;
                break;
            end
        end
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        apb_access(1'b1, addr, data, rdata, error, waits, aborted);
        if (error || aborted)
            fail($sformatf("APB write of %h to 0x%03h: pslverr %0d, aborted %0d", data, addr, error, aborted));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        int waits;
        bit aborted;
        apb_access(1'b0, addr, 32'h0, data, error, waits, aborted);
        if (error || aborted)
            fail($sformatf("APB read of 0x%03h: pslverr %0d, aborted %0d", addr, error, aborted));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) != value)
            fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    endtask

    // Accesses just after a core reset may still see the reset
    task automatic reg_write_retry(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
            apb_access(1'b1, addr, data, rdata, error, waits, aborted);
            if (!error && !aborted)
                return;
        end
        fail($sformatf("APB write of %h to 0x%03h kept failing after the reset", data, addr));
    endtask

    task automatic reg_read_retry(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        int waits;
        bit aborted;
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
            apb_access(1'b0, addr, 32'h0, data, error, waits, aborted);
            if (!error && !aborted)
                return;
        end
        fail($sformatf("APB read of 0x%03h kept failing after the reset", addr));
    endtask

    task automatic image_write(input int k, input logic [47:0] value);
        reg_write(ADDR_IMAGE + 12'(8 * k), value[31:0]);
        reg_write(ADDR_IMAGE + 12'(8 * k + 4), {16'h0, value[47:32]});
        image_model[k] = value;
    endtask

    task automatic image_read(input int k, output logic [47:0] value);
        logic [31:0] low;
        logic [31:0] high;
        reg_read(ADDR_IMAGE + 12'(8 * k), low);
        reg_read(ADDR_IMAGE + 12'(8 * k + 4), high);
        if (high[31:16] != 16'h0)
            fail($sformatf("IMAGE word %0d high half reads %h, bits 31:16 must be 0", k, high));
        value = {high[15:0], low};
    endtask

    // Write the model's image words for the given bits of every lane and slice
    task automatic load_image(input logic [15:0] bits);
        int count;
        count = 0;
        /* verilator unroll_disable */
        for (int k = 0; k < 256; k++)
            if (bits[k % 16] && (k % 16) < 14) begin
                image_write(k, image_words[k][47:0]);
                count = count + 1;
            end
        phase($sformatf("wrote %0d IMAGE words", count));
    endtask

    task automatic reload_trims(input logic [31:0] ctrl);
        int g;
        g = gen_from_image();
        reg_write(ADDR_CTRL, ctrl | 32'h100);
        wait_gen(g, 4000, "trim reload");
    endtask

    task automatic wait_not_busy(input int limit);
        logic [31:0] status;
        /* verilator unroll_disable */
        for (int i = 0; i < limit; i++) begin
            reg_read(ADDR_STATUS, status);
            if (!status[9])
                return;
        end
        fail("STATUS.BUSY stayed high");
    endtask

    // Waits

    task automatic run_cycles(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_frames(input int count, input int timeout, input string what);
        int target;
        int i;
        target = frames_ok + frames_bad + count;
        for (i = 0; i < timeout && frames_ok + frames_bad < target; i++)
            @(posedge clk_core);
        if (frames_ok + frames_bad < target)
            fail($sformatf("%s: fewer than %0d checked frames within %0d core cycles", what, count, timeout));
    endtask

    task automatic wait_gen(input int g, input int timeout, input string what);
        int i;
        for (i = 0; i < timeout && gen_cur < g; i++)
            @(posedge clk_core);
        if (gen_cur < g)
            fail($sformatf("%s: output never used trim set %0d within %0d core cycles (still %0d)", what, g, timeout, gen_cur));
    endtask

    task automatic wait_resume(input int old_resumes, input int timeout, input string what);
        int i;
        for (i = 0; i < timeout && resumes == old_resumes; i++)
            @(posedge clk_core);
        if (resumes == old_resumes)
            fail($sformatf("%s: output did not resume within %0d core cycles", what, timeout));
        wait_frames(1, 200, what);
    endtask

    // Resets

    function automatic void note_reset(logic [3:0] lanes, bit core);
        reset_gap = 1'b1;
        if (core)
            core_gap = 1'b1;
        gap_since_reset = !last_valid;
        reset_deadline = $realtime + 12.0 * period_ns;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (lanes[n] || core)
                fresh[n] = 1'b1;
        // The engine writes 0 to both images after a core reset
        if (core) begin
            gen_floor = gen_add();
            gen_limit = 1 << 20;
            /* verilator unroll_disable */
            for (int k = 0; k < 256; k++)
                image_model[k] = 48'h0;
            moves_seen = 0;
            moves_hidden = 0;
            replacements_seen = 0;
            skip_expected = 0;
            align_err_expected = 0;
            align_flags_expected = 4'b0000;
        end
    endfunction

    task automatic lane_reset_pulse(input int n, input int cycles);
        note_reset(4'b0001 << n, 1'b0);
        rst_lane_n[n] = 1'b0;
        #(cycles * period_ns);
        rst_lane_n[n] = 1'b1;
    endtask

    task automatic core_reset_pulse(input int cycles);
        phase("rst_core_n asserted");
        note_reset(4'b0000, 1'b1);
        rst_core_n = 1'b0;
        #(cycles * period_ns);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
    endtask

    task automatic all_resets_pulse();
        note_reset(4'b1111, 1'b1);
        rst_core_n = 1'b0;
        rst_lane_n = 4'b0000;
        presetn = 1'b0;
        fork
            begin
                #(8 * period_ns);
                rst_lane_n = 4'b1111;
            end
            begin
                #(30.0);
                presetn = 1'b1;
            end
            begin
                #(32 * period_ns);
                rst_core_n = 1'b1;
                core_release_time = $realtime;
            end
        join
    endtask

    // Start the clocks with every reset asserted, then release them
    task automatic power_up(input bit least);
        clock_enable = 1'b1;
        #(2.0);
        if (least) begin
            all_resets_pulse();
        end else begin
            note_reset(4'b1111, 1'b1);
            #(60.0);
            presetn = 1'b1;
            #(20.0);
            rst_lane_n = 4'b1111;
            #(20.0);
            rst_core_n = 1'b1;
            core_release_time = $realtime;
        end
    endtask

    task automatic lane_phases(input bit common);
        longint lane_period_fs;
        longint offset;
        lane_period_fs = 4 * core_half_fs;
        offset = longint'(random32() % 1000) * lane_period_fs / 1000;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            if (!common)
                offset = longint'(random32() % 1000) * lane_period_fs / 1000;
            lane_start_fs[n] = offset;
        end
    endtask

    task automatic drift(input real core_cycles, input int lane_cycles);
        longint step;
        step = longint'(core_cycles * real'(2 * core_half_fs) / real'(lane_cycles));
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            lane_step_fs[n] = step;
        run_cycles(2 * lane_cycles);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            lane_step_fs[n] = 0;
    endtask

    function automatic real drift_cycles();
        return real'(lane_drift_fs[0]) / real'(2 * core_half_fs);
    endfunction

    // Lane probe
    // One lane alone at its ports, on clocks of its own, for cases that the top reaches only now and then: pull-ins
    // of one and three cycles, the first trims after a reset copied at an early tick, a join with trims already
    // loaded, and a trim write in the cycle of its apply. Every dout and feed word of the probe is checked against the Corrector and Estimator feed
    // rules of the specification. It runs before the top's phases, while the top's clocks are still off.

    localparam int PROBE_RING = 256;
    localparam int PROBE_READS = 64;

    logic        probe_on = 1'b0;
    logic        probe_clk = 1'b0;
    logic        probe_lclk = 1'b0;
    logic        probe_rst_n;
    logic [55:0] probe_dec;
    logic [55:0] probe_dith;
    logic        probe_frame;
    logic        probe_tick;
    logic        probe_trim_wen;
    logic [5:0]  probe_trim_addr;
    logic [31:0] probe_trim_wdata;
    logic        probe_trim_apply;
    wire  [55:0] probe_prbs;
    wire  [27:0] probe_dout;
    wire         probe_dout_valid;
    wire         probe_feed_valid;
    wire  [1:0]  probe_feed_slice;
    wire  [15:0] probe_feed_residue;
    wire  [27:0] probe_feed_bins;
    wire  [13:0] probe_feed_signs;
    wire         probe_frame_seen;
    wire         probe_aligned;
    wire         probe_align_err;
    wire  [1:0]  probe_scan_out;

    adccal_lane probe (
        .lclk            (probe_lclk),
        .clk_core        (probe_clk),
        .rst_lane_n      (probe_rst_n),
        .rst_core_n      (probe_rst_n),
        .adc_dec         (probe_dec),
        .adc_dith        (probe_dith),
        .adc_frame       (probe_frame),
        .adc_prbs        (probe_prbs),
        .lane_dout       (probe_dout),
        .lane_dout_valid (probe_dout_valid),
        .feed_valid      (probe_feed_valid),
        .feed_slice      (probe_feed_slice),
        .feed_residue    (probe_feed_residue),
        .feed_bins       (probe_feed_bins),
        .feed_signs      (probe_feed_signs),
        .frame_seen      (probe_frame_seen),
        .frame_tick      (probe_tick),
        .lane_aligned    (probe_aligned),
        .align_err       (probe_align_err),
        .trim_wen        (probe_trim_wen),
        .trim_addr       (probe_trim_addr),
        .trim_wdata      (probe_trim_wdata),
        .trim_apply      (probe_trim_apply),
        .cfg_dither_en   (1'b0),
        .cfg_trim_en     (1'b1),
        .cfg_lane_id     (2'd0),
        .scan_en         (1'b0),
        .scan_in         (2'b00),
        .scan_out        (probe_scan_out)
    );

    // The core clock at the run's period, and the lane clock at half its rate, rising at core falling edges
    initial begin
        forever begin
            wait (probe_on);
            #(period_ns / 2.0);
            probe_clk = 1'b1;
            #(period_ns / 2.0);
            probe_clk = 1'b0;
        end
    end

    always @(negedge probe_clk)
        probe_lclk <= ~probe_lclk;

    // Converter side: entry e is presented after a lane edge, with its marker when markers are on
    longint      probe_cycle;
    longint      probe_entries;
    bit          probe_markers;
    logic [55:0] probe_entry_dec [PROBE_RING];
    logic [55:0] probe_entry_dith [PROBE_RING];
    bit          probe_entry_marker [PROBE_RING];
    longint      probe_entry_cycle [PROBE_RING];
    int unsigned probe_random;

    function automatic int unsigned probe_random32();
        probe_random = probe_random ^ (probe_random << 13);
        probe_random = probe_random ^ (probe_random >> 17);
        probe_random = probe_random ^ (probe_random << 5);
        return probe_random;
    endfunction

    always @(posedge probe_lclk) begin
        if (probe_on) begin
            #(0.1);
            probe_entries = probe_entries + 1;
            probe_dec = {probe_random32(), probe_random32()} & 56'hFFFFFFFFFFFFFF;
            probe_dith = {probe_random32(), probe_random32()} & 56'hFFFFFFFFFFFFFF;
            probe_frame = probe_markers && probe_entries % 16 == 0;
            probe_entry_dec[probe_entries % PROBE_RING] = probe_dec;
            probe_entry_dith[probe_entries % PROBE_RING] = probe_dith;
            probe_entry_marker[probe_entries % PROBE_RING] = probe_frame;
            probe_entry_cycle[probe_entries % PROBE_RING] = probe_cycle;
        end
    end

    // Model of the lane: markers seen, ticks, reads and trims
    int          probe_margin;           // margin of the ticks placed from here on
    bit          probe_ticks;            // place a tick after each marker report
    longint      probe_seen_entry;       // newest marker entry reported
    longint      probe_seen_cycle;
    longint      probe_tick_at;          // cycle of the coming tick, -1 for none
    longint      probe_last_tick;
    longint      probe_frame_marker;     // marker entry of the frame being read
    longint      probe_frame_first;      // cycle of its pair 0
    bit          probe_reading;
    bit          probe_running;
    longint      probe_join_entry;       // first entry read since the lane last joined
    bit          probe_join_loaded;      // trims loaded at that join
    int          probe_join_checked;     // dout words checked of frames read from a join with trims loaded
    longint      probe_write_at;         // cycle and row of a trim write, -1 for none
    int          probe_write_row;
    logic [31:0] probe_write_value;
    longint      probe_apply_at;         // cycle of the newest apply not yet copied, -1 for none
    logic [31:0] probe_shadow [56];
    logic [31:0] probe_active [56];
    bit          probe_loaded;
    longint      probe_pulls [4];        // pull-ins seen, by length
    int          probe_dout_checked;
    int          probe_feed_checked;
    int          probe_feed_held;        // finished slots of frames read without trims, checked not fed
    // Reads, by cycle
    bit          probe_read_valid [PROBE_READS];
    longint      probe_read_marker [PROBE_READS];
    int          probe_read_pair [PROBE_READS];
    bit          probe_read_loaded [PROBE_READS];
    logic [31:0] probe_read_trims [PROBE_READS][56];

    // Expected fields of one sample
    function automatic void probe_expect(int slot, longint entry, int position, output logic [13:0] y,
                                         output logic [15:0] residue, output logic [27:0] bin_field, output logic [13:0] signs);
        logic [447:0] trims;
        logic [17:0]  value;
        logic [1:0]   previous;
        /* verilator unroll_disable */
        for (int j = 0; j < 14; j++)
            trims[32 * j +: 32] = probe_read_trims[slot][14 * position + j];
        // Every entry carries decisions 0 and 1 of the entry written before it, also the first one read after the
        // lane joins. The probe's markers start 40 cycles after its reset, so that entry was written since then.
        previous = probe_entry_dec[(entry - 1) % PROBE_RING][14 * position +: 2];
        signs = probe_entry_dith[entry % PROBE_RING][14 * position +: 14];
        correct(probe_entry_dec[entry % PROBE_RING][14 * position +: 14], signs, previous, 1'b1, trims, 4, y, residue,
                bin_field, value);
    endfunction

    // Check the outputs of cycle c against the read of cycle c - 5
    function automatic void probe_check(longint c);
        int slot;
        int pair;
        int k;
        int pick;
        longint entry;
        logic [13:0] y [2];
        logic [15:0] residue;
        logic [27:0] bin_field;
        logic [13:0] signs;
        bit dout_due;
        bit feed_due;
        slot = int'((c - 5) % PROBE_READS);
        if (probe_align_err === 1'b1)
            fail($sformatf("probe: align_err in cycle %0d", c));
        dout_due = probe_read_valid[slot] && probe_read_loaded[slot];
        if (probe_dout_valid !== dout_due) begin
            fail($sformatf("probe: lane_dout_valid %b in cycle %0d, due %b", probe_dout_valid, c, dout_due));
            return;
        end
        if (dout_due) begin
            pair = probe_read_pair[slot];
            entry = probe_read_marker[slot] + pair / 2;
            /* verilator unroll_disable */
            for (int h = 0; h < 2; h++)
                probe_expect(slot, entry, 2 * (pair % 2) + h, y[h], residue, bin_field, signs);
            if (probe_dout !== {y[1], y[0]})
                fail($sformatf("probe: lane_dout %0d_%0d in cycle %0d (frame pair %0d, entry %0d), due %0d_%0d",
                               probe_dout[27:14], probe_dout[13:0], c, pair, entry % 16, y[1], y[0]));
            probe_dout_checked = probe_dout_checked + 1;
            if (probe_join_loaded && probe_read_marker[slot] == probe_join_entry)
                probe_join_checked = probe_join_checked + 1;
        end
        feed_due = dout_due && probe_read_pair[slot] % 4 == 3;
        if (probe_feed_valid !== feed_due) begin
            fail($sformatf("probe: feed_valid %b in cycle %0d, due %b", probe_feed_valid, c, feed_due));
            return;
        end
        if (probe_read_valid[slot] && !probe_read_loaded[slot] && probe_read_pair[slot] % 4 == 3)
            probe_feed_held = probe_feed_held + 1;
        if (feed_due) begin
            k = probe_read_pair[slot] / 4;
            pick = 4 * k + k / 2;
            entry = probe_read_marker[slot] + pick / 2;
            probe_expect(slot, entry, (9 * k) % 4, y[0], residue, bin_field, signs);
            if (probe_feed_slice !== 2'((9 * k) % 4) || probe_feed_residue !== residue || probe_feed_bins !== bin_field
                || probe_feed_signs !== signs)
                fail($sformatf("probe: feed word of slot %0d in cycle %0d: slice %0d residue %h bin_field %h signs %h, due %0d %h %h %h",
                               k, c, probe_feed_slice, probe_feed_residue, probe_feed_bins, probe_feed_signs,
                               (9 * k) % 4, residue, bin_field, signs));
            probe_feed_checked = probe_feed_checked + 1;
        end
    endfunction

    // One core cycle, at the falling edge: check the outputs, follow the lane's reads, then drive the inputs
    function automatic void probe_cycle_work();
        longint c;
        int slot;
        int pull;
        probe_cycle = probe_cycle + 1;
        c = probe_cycle;
        if (probe_rst_n === 1'b1)
            probe_check(c);
        // A marker report places the coming tick
        if (probe_frame_seen === 1'b1) begin
            probe_seen_cycle = c;
            probe_seen_entry = -1;
            /* verilator unroll_disable */
            for (longint e = probe_entries; e > probe_entries - 40 && probe_seen_entry < 0; e--)
                if (probe_entry_marker[e % PROBE_RING] && probe_entry_cycle[e % PROBE_RING] < c)
                    probe_seen_entry = e;
            if (probe_ticks)
                probe_tick_at = c + probe_margin - 2;
        end
        // The read of this cycle
        if (probe_running && c == probe_frame_first)
            probe_reading = 1'b1;
        slot = int'(c % PROBE_READS);
        probe_read_valid[slot] = probe_reading;
        probe_read_marker[slot] = probe_frame_marker;
        probe_read_pair[slot] = int'(c - probe_frame_first);
        probe_read_loaded[slot] = probe_loaded;
        probe_read_trims[slot] = probe_active;
        if (probe_reading && c - probe_frame_first == 31)
            probe_reading = 1'b0;
        // The tick, registered in the lane, starts a frame: a pending apply is copied and pair 0 is read next cycle
        if (probe_last_tick >= 0 && c == probe_last_tick + 1) begin
            if (probe_reading) begin
                pull = 32 - int'(c + 1 - probe_frame_first);
                probe_pulls[(pull < 3) ? pull : 3]++;
            end
            if (probe_apply_at >= 0 && probe_apply_at <= probe_last_tick - 1) begin
                probe_active = probe_shadow;
                probe_loaded = 1'b1;
                probe_apply_at = -1;
            end
            if (!probe_running) begin
                probe_join_entry = probe_seen_entry;
                probe_join_loaded = probe_loaded;
            end
            probe_running = 1'b1;
            probe_frame_marker = probe_seen_entry;
            probe_frame_first = c + 1;
            probe_reading = 1'b0;
        end
        // Inputs for this cycle
        probe_tick = (c == probe_tick_at);
        if (probe_tick) begin
            probe_last_tick = c;
            probe_tick_at = -1;
        end
        probe_trim_wen = (c == probe_write_at);
        probe_trim_addr = 6'(16 * (probe_write_row / 14) + probe_write_row % 14);
        probe_trim_wdata = probe_write_value;
        if (probe_trim_wen)
            probe_shadow[probe_write_row] = probe_write_value;
        probe_trim_apply = (c == probe_apply_at);
    endfunction

    always @(negedge probe_clk)
        if (probe_on)
            probe_cycle_work();

    // Step the scenario to the next rising edge, after the falling edge's work
    task automatic probe_step();
        @(posedge probe_clk);
    endtask

    task automatic probe_cycles(int count);
        /* verilator unroll_disable */
        for (int i = 0; i < count; i++)
            probe_step();
    endtask

    // Reset the lane, which clears its trims, and wait until it reports markers again; with ticks low, no tick
    // follows the reports, so the lane waits with a marker held
    task automatic probe_reset(bit ticks);
        probe_rst_n = 1'b0;
        probe_markers = 1'b0;
        probe_ticks = 1'b0;
        probe_running = 1'b0;
        probe_reading = 1'b0;
        probe_loaded = 1'b0;
        probe_apply_at = -1;
        probe_tick_at = -1;
        /* verilator unroll_disable */
        for (int r = 0; r < 56; r++) begin
            probe_shadow[r] = 32'h0;
            probe_active[r] = 32'h0;
        end
        probe_cycles(10);
        probe_rst_n = 1'b1;
        probe_cycles(40);
        probe_markers = 1'b1;
        probe_ticks = ticks;
    endtask

    // Write every trim row, one a cycle, with random values, and apply them in the next cycle if asked
    task automatic probe_write_trims(bit apply);
        /* verilator unroll_disable */
        for (int r = 0; r < 56; r++) begin
            probe_write_at = probe_cycle + 1;
            probe_write_row = r;
            probe_write_value = probe_random32();
            probe_step();
        end
        if (apply) begin
            probe_apply_at = probe_cycle + 1;
            probe_step();
        end
    endtask

    // Read the frames of the next count marker reports at the given margin
    task automatic probe_frames(int count, int margin);
        longint seen;
        probe_margin = margin;
        /* verilator unroll_disable */
        for (int f = 0; f < count; f++) begin
            seen = probe_seen_cycle;
            /* verilator unroll_disable */
            for (int i = 0; i < 40 && probe_seen_cycle == seen; i++)
                probe_step();
            if (probe_seen_cycle == seen)
                fail("probe: no marker report within 40 core cycles");
        end
        probe_cycles(margin);
    endtask

    task automatic run_lane_probe();
        probe_random = 32'h6C8E9CF5 ^ (seed * 32'h9E3779B9);
        probe_cycle = 0;
        probe_entries = 0;
        probe_last_tick = -1;
        probe_seen_cycle = -1;
        probe_seen_entry = -1;
        probe_write_at = -1;
        probe_write_row = 0;
        probe_write_value = 32'h0;
        probe_dout_checked = 0;
        probe_join_entry = -1;
        probe_join_loaded = 1'b0;
        probe_join_checked = 0;
        probe_feed_checked = 0;
        probe_feed_held = 0;
        probe_pulls = '{default: 0};
        probe_tick = 1'b0;
        probe_trim_wen = 1'b0;
        probe_trim_addr = 6'd0;
        probe_trim_wdata = 32'h0;
        probe_trim_apply = 1'b0;
        probe_dec = 56'h0;
        probe_dith = 56'h0;
        probe_frame = 1'b0;
        /* verilator unroll_disable */
        for (int i = 0; i < PROBE_READS; i++)
            probe_read_valid[i] = 1'b0;
        probe_margin = 11;
        probe_on = 1'b1;
        phase("lane probe: trims loaded, ticks at margin 11, then pull-ins of one and three cycles");
        probe_reset(1'b1);
        probe_write_trims(1'b1);
        probe_frames(3, 11);
        probe_frames(3, 10);
        probe_frames(3, 7);
        phase("lane probe: a trim write in the cycle of its apply");
        probe_cycles(6);
        probe_write_at = probe_cycle + 1;
        probe_write_row = 14 * 2 + 13;
        probe_write_value = probe_random32();
        probe_apply_at = probe_cycle + 1;
        probe_frames(3, 7);
        phase("lane probe: reset, frames read without trims, then the first trims copied at a tick three cycles early");
        probe_reset(1'b1);
        probe_frames(2, 10);
        probe_write_trims(1'b0);
        probe_frames(1, 10);
        probe_margin = 7;
        /* verilator unroll_disable */
        for (int i = 0; i < 40 && probe_tick_at < 0; i++)
            probe_step();
        /* verilator unroll_disable */
        while (probe_cycle < probe_tick_at - 2)
            probe_step();
        probe_apply_at = probe_cycle + 1;
        probe_frames(3, 7);
        phase("lane probe: reset, trims written and applied while the lane waits with a marker held, then its first tick");
        probe_reset(1'b0);
        probe_write_trims(1'b1);
        probe_ticks = 1'b1;
        probe_frames(3, 9);
        probe_on = 1'b0;
        phase($sformatf("lane probe: %0d dout words and %0d feed words checked, %0d slots read without trims not fed, pull-ins of 1 and 3 cycles: %0d and %0d, %0d words of a frame joined with trims loaded",
                        probe_dout_checked, probe_feed_checked, probe_feed_held, probe_pulls[1], probe_pulls[3],
                        probe_join_checked));
        if (probe_pulls[1] == 0 || probe_pulls[3] < 2 || probe_feed_held == 0 || probe_dout_checked < 300
            || probe_join_checked != 32)
            fail("probe: the lane probe did not reach every case");
    endtask

    // Runs

    task automatic bring_up(input logic [31:0] ctrl);
        power_up(1'b0);
        wait_frames(2, 4000, "first output after reset");
        reg_write(ADDR_CTRL, ctrl);
    endtask

    task automatic run_workload();
        phase("workload: sine input, model image loaded through IMAGE, updates off");
        lane_phases(1'b0);
        bring_up(32'h13);
        load_image(16'h3FFF);
        reg_expect(ADDR_IMAGE + 12'(8 * 77), 32'hFFFFFFFF, image_words[77][31:0], "IMAGE read back");
        reg_expect(ADDR_IMAGE + 12'(8 * 77 + 4), 32'hFFFFFFFF, {16'h0, image_words[77][47:32]}, "IMAGE read back");
        reload_trims(32'h13);
        phase("trims in use, sustained traffic");
        wait_frames(400, 400 * 40, "workload traffic");
    endtask

    task automatic run_latency();
        logic [31:0] value;
        phase("latency: no skew, one phase on every lane");
        lane_phases(1'b1);
        bring_up(32'h13);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            latency_max[n] = -1.0;
            latency_min[n] = 1.0e9;
        end
        wait_frames(24, 24 * 40, "latency traffic");

        // Keep the figures of the clean traffic, because the two late moves add two cycles on every lane
        latency_frozen = 1'b1;
        marker_fault_frame = lane_presented[1] / 16 + 3;
        phase($sformatf("misplaced markers on lanes 0 and 1 from frame %0d", marker_fault_frame));
        wait_frames(8, 8 * 40, "traffic around the misplaced markers");
        align_err_expected = 2;
        reg_read(ADDR_ALIGN_ERR_CNT, value);
        phase($sformatf("ALIGN_ERR_CNT %0d, %0d late moves after the misplaced markers", value, moves_seen));
        if (value != 32'(align_err_expected))
            fail($sformatf("ALIGN_ERR_CNT %0d after lane 0 read two frames out of order, expected 2", value));
        if (moves_seen != 2)
            fail($sformatf("%0d late tick moves for two markers in the guard cycle, expected 2", moves_seen));
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "lanes aligned after the misplaced markers");
        align_flags_expected = 4'b0001;
        expect_align_flags("STATUS.ALIGN_ERR after the misplaced markers, which put only lane 0 out of order");
        wait_frames(4, 4 * 40, "traffic after the misplaced markers");

        // Clear lane 0's bit, so that the early marker must set it again
        write_status(32'h00001000, "clear of lane 0's ALIGN_ERR bit");

        // An early marker raises align_err at the next regular tick, and again at the one after it, because
        // lane 0 has then read its frame one entry early and the following marker is not the next entry
        start_steady_fault(4'b0001, lane_presented[1] / 16 + 3);
        phase($sformatf("lane 0 marker one entry early at the regular tick of frame %0d", marker_steady_frame + 1));
        wait_frames(8, 8 * 40, "traffic around the early marker");
        reg_read(ADDR_ALIGN_ERR_CNT, value);
        phase($sformatf("ALIGN_ERR_CNT %0d after the early marker at a regular tick, %0d late moves", value, moves_seen));
        if (value != 32'(align_err_expected))
            fail($sformatf("ALIGN_ERR_CNT %0d after lane 0 read two more frames out of order at regular ticks, expected 4",
                           value));
        if (moves_seen != 2)
            fail($sformatf("%0d late tick moves after an early marker, which must not move the tick", moves_seen));
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "lanes aligned after the early marker");
        align_flags_expected = 4'b0001;
        expect_align_flags("STATUS.ALIGN_ERR after lane 0's early marker");
        wait_frames(4, 4 * 40, "traffic after the early marker");

        run_align_flags();
    endtask

    // STATUS.ALIGN_ERR

    task automatic expect_align_flags(input string what);
        reg_expect(ADDR_STATUS, 32'hFFFFF000, {16'h0, align_flags_expected, 12'h0}, what);
    endtask

    // Write STATUS, then check that exactly the ALIGN_ERR bits written 1 have cleared and the other bits stand
    task automatic write_status(input logic [31:0] data, input string what);
        logic [31:0] old_value;
        logic [31:0] new_value;
        reg_read(ADDR_STATUS, old_value);
        if (old_value[31:12] != {16'h0, align_flags_expected})
            fail($sformatf("%s: STATUS reads %h before the write, expected ALIGN_ERR %b", what, old_value, align_flags_expected));
        reg_write(ADDR_STATUS, data);
        align_flags_expected = align_flags_expected & ~data[15:12];
        reg_read(ADDR_STATUS, new_value);
        phase($sformatf("%s: STATUS %h, write of %h, then %h", what, old_value, data, new_value));
        if (new_value[31:12] != {16'h0, align_flags_expected} || (new_value & 32'h000009FF) != (old_value & 32'h000009FF))
            fail($sformatf("%s: STATUS reads %h after the write of %h, was %h, expected ALIGN_ERR %b",
                           what, new_value, data, old_value, align_flags_expected));
    endtask

    // First frame for a steady fault: no lane has presented its early marker yet, and the last fault is over
    function automatic longint next_fault_frame();
        longint newest;
        newest = 0;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (lane_presented[n] > newest)
                newest = lane_presented[n];
        if (marker_steady_frame > 0 && newest / 16 < marker_steady_frame)
            return marker_steady_frame + 3;
        return newest / 16 + 3;
    endfunction

    // Each steady fault raises two align_err pulses on each of its lanes
    function automatic void start_steady_fault(logic [3:0] lanes, longint frame);
        steady_previous_frame = marker_steady_frame;
        steady_previous_lanes = steady_lanes;
        marker_steady_frame = frame;
        steady_lanes = lanes;
        align_err_expected = align_err_expected + 2 * $countones(lanes);
    endfunction

    // Raise align_err on the given lanes and check the count and the bits
    task automatic steady_fault_pulses(input logic [3:0] lanes, input string what);
        start_steady_fault(lanes, next_fault_frame());
        align_flags_expected = align_flags_expected | lanes;
        phase($sformatf("%s: lanes %b with the marker one entry early at the regular tick of frame %0d",
                        what, lanes, marker_steady_frame + 1));
        wait_frames(8, 8 * 40, what);
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'(align_err_expected), $sformatf("ALIGN_ERR_CNT after %s", what));
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, $sformatf("lanes aligned after %s", what));
        expect_align_flags($sformatf("STATUS.ALIGN_ERR after %s", what));
    endtask

    // Core cycle in which the core executes an access that apb_access starts after the PCLK edge at edge_fs, or
    // -1 where the request would rise on a core edge. The request rises two PCLK edges later, the core takes it
    // through two flops and executes it in the cycle after.
    function automatic longint execute_cycle(longint edge_fs);
        longint since;
        since = edge_fs + 2 * PCLK_PERIOD_FS - core_edge_fs;
        if (since % (2 * core_half_fs) == 0)
            return -1;
        return core_cycle + since / (2 * core_half_fs) + 3;
    endfunction

    // Start a steady fault on lane n and an access that the core executes offset cycles after the core cycle in
    // which the lane presents the marker of frame G+2. The bench cannot reach the lane's align_err, and only the
    // PCLK edge that starts an access sets its execute cycle, so it looks ahead for an edge whose execute cycle
    // lies a whole number of frames after the first free fault frame, and puts the fault at that frame.
    task automatic placed_access(input int n, input int offset, input bit write, input logic [11:0] addr,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
        longint first_frame;
        longint start_fs;
        longint marker_fs;
        longint marker_cycle;
        longint cycle;
        longint distance;
        int edges;
        bit error;
        int waits;
        bit aborted;

        // Let the acknowledge of the last access fall in PCLK, so that the request rises at the expected edge
        repeat (3) @(posedge pclk);
        start_fs = now_fs();
        first_frame = next_fault_frame();
        marker_fs = lane_present_fs[n] + (16 * (first_frame + 2) - lane_presented[n]) * 4 * core_half_fs;
        marker_cycle = core_cycle + (marker_fs - core_edge_fs) / (2 * core_half_fs);
        distance = -1;
        /* verilator unroll_disable */
        for (edges = 0; edges < 320; edges++) begin
            cycle = execute_cycle(start_fs + longint'(edges) * PCLK_PERIOD_FS);
            distance = cycle - longint'(offset) - marker_cycle;
            if (cycle >= 0 && distance >= 0 && distance % 32 == 0)
                break;
        end
        if (edges == 320) begin
            fail($sformatf("no PCLK edge within 320 places an access %0d core cycles after lane %0d's marker", offset, n));
            rdata = 32'h0;
            return;
        end
        start_steady_fault(4'b0001 << n, first_frame + distance / 32);
        align_flags_expected[n] = 1'b1;
        repeat (edges) @(posedge pclk);
        apb_access(write, addr, wdata, rdata, error, waits, aborted);
        if (error || aborted)
            fail($sformatf("placed APB access to 0x%03h: pslverr %0d, aborted %0d", addr, error, aborted));
    endtask

    // Find the offset of the second pulse of a steady fault, the last at which a read of ALIGN_ERR_CNT does not
    // count it. An offset outside the search range fails the reads that confirm it on every lane.
    task automatic find_second_pulse(input int n, output int offset);
        logic [31:0] count;
        int low;
        int high;
        int middle;
        low = -8;
        high = 56;
        while (high - low > 1) begin
            middle = (low + high) / 2;
            placed_access(n, middle, 1'b0, ADDR_ALIGN_ERR_CNT, 32'h0, count);
            phase($sformatf("ALIGN_ERR_CNT read at offset %0d counts %0d of the fault's pulses", middle,
                            int'(count) - (align_err_expected - 2)));
            if (count == 32'(align_err_expected))
                high = middle;
            else
                low = middle;
        end
        offset = low;
    endtask

    // Reads in the cycle of the second pulse and in the cycle after it confirm the offset on lane n. Then lane n's
    // bit is cleared one cycle before the pulse, in its cycle and one cycle after it. A clear acts at the end of
    // its execute cycle, so the bit must stay set unless the pulse came in an earlier cycle.
    task automatic clear_against_pulse(input int n, input int second);
        logic [31:0] value;
        string where;
        placed_access(n, second, 1'b0, ADDR_ALIGN_ERR_CNT, 32'h0, value);
        if (value != 32'(align_err_expected - 1))
            fail($sformatf("lane %0d: ALIGN_ERR_CNT read in the cycle of the second pulse counts %0d of the fault's pulses, expected 1",
                           n, int'(value) - (align_err_expected - 2)));
        placed_access(n, second + 1, 1'b0, ADDR_ALIGN_ERR_CNT, 32'h0, value);
        if (value != 32'(align_err_expected))
            fail($sformatf("lane %0d: ALIGN_ERR_CNT read in the cycle after the second pulse counts %0d of the fault's pulses, expected 2",
                           n, int'(value) - (align_err_expected - 2)));
        /* verilator unroll_disable */
        for (int shift = -1; shift <= 1; shift++) begin
            placed_access(n, second + shift, 1'b1, ADDR_STATUS, 32'h00001000 << n, value);
            if (shift > 0)
                align_flags_expected[n] = 1'b0;
            if (shift < 0)
                where = "one cycle after the clear";
            else if (shift == 0)
                where = "in the cycle of the clear";
            else
                where = "one cycle before the clear";
            reg_read(ADDR_STATUS, value);
            phase($sformatf("lane %0d: pulse %s, STATUS %h", n, where, value));
            if (value[31:12] != {16'h0, align_flags_expected})
                fail($sformatf("lane %0d: STATUS reads %h with the pulse %s, expected ALIGN_ERR %b", n, value, where,
                               align_flags_expected));
        end
    endtask

    // STATUS.ALIGN_ERR cases, after the misplaced markers
    task automatic run_align_flags();
        logic [31:0] value;
        bit error;
        int waits;
        bit aborted;
        int old_resumes;
        int moves_before;
        int second;

        phase("latency: writes that must leave a set ALIGN_ERR bit");
        write_status(32'h00000000, "write of 0 to STATUS");
        write_status(32'hFFFF0FFF, "write of 1 to every other bit of STATUS");

        // Write bits 15:12 of other registers, and of the IMAGE half at STATUS's offset (0x40C)
        reg_write(ADDR_CTRL, 32'h0000F013);
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h00000013, "CTRL after a write with bits 15:12 set");
        reg_write(ADDR_WIN_LEN, 32'h0002F000);
        reg_expect(ADDR_WIN_LEN, 32'hFFFFFFFF, 32'h0002F000, "WIN_LEN read back");
        reg_write(ADDR_WIN_LEN, WIN_LEN_RESET);
        reg_write(ADDR_DROP_CNT, 32'hFFFFFFFF);
        image_write(1, 48'hF000_FFFFF000);
        reg_expect(ADDR_IMAGE + 12'hC, 32'hFFFFFFFF, 32'h0000F000, "IMAGE word 1 high half");
        image_write(1, 48'h0);
        expect_align_flags("STATUS.ALIGN_ERR after writes of bits 15:12 to CTRL, WIN_LEN, DROP_CNT and IMAGE");

        phase("latency: each lane's ALIGN_ERR bit alone");
        write_status(32'h0000F000, "clear of every ALIGN_ERR bit");
        /* verilator unroll_disable */
        for (int n = 1; n < 4; n++) begin
            steady_fault_pulses(4'b0001 << n, $sformatf("lane %0d's early marker", n));
            write_status(32'h00001000 << n, $sformatf("clear of lane %0d's ALIGN_ERR bit", n));
        end

        phase("latency: two lanes at once");
        steady_fault_pulses(4'b1010, "early markers of lanes 1 and 3 in one frame");
        write_status(32'h00002000, "clear of lane 1's bit with lane 3's set");
        steady_fault_pulses(4'b0101, "early markers of lanes 0 and 2 in one frame");
        write_status(32'h00000000, "write of 0 with three bits set");
        steady_fault_pulses(4'b0010, "lane 1's early marker with the other bits set");
        write_status(32'h00000000, "write of 0 with every bit set");

        // Read STATUS with PWDATA all ones, which a read must ignore
        apb_access(1'b0, ADDR_STATUS, 32'hFFFFFFFF, value, error, waits, aborted);
        if (error || aborted || value[31:12] != {16'h0, align_flags_expected})
            fail($sformatf("STATUS read with PWDATA all ones: %h, pslverr %0d, aborted %0d", value, error, aborted));
        expect_align_flags("STATUS.ALIGN_ERR after a read with PWDATA all ones");

        phase("latency: rst_core_n with every ALIGN_ERR bit set");
        old_resumes = resumes;
        core_reset_pulse(32);
        reg_read_retry(ADDR_STATUS, value);
        if (value[31:12] != 20'h0)
            fail($sformatf("STATUS reads %h right after rst_core_n, ALIGN_ERR must be 0", value));
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after rst_core_n");
        reg_write(ADDR_CTRL, 32'h13);
        wait_resume(old_resumes, 4000, "output after rst_core_n");
        reg_expect(ADDR_STATUS, 32'hFFFFF00F, 32'h0000000F, "every lane aligned and no ALIGN_ERR bit after rst_core_n");

        phase("latency: clears one cycle before, in and one cycle after an align_err pulse");
        moves_before = moves_seen;

        // Find the pulse with reads, then confirm it and clear against it on every lane
        find_second_pulse(0, second);
        phase($sformatf("the last read that does not count the second pulse executes %0d cycles after the marker", second));
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            clear_against_pulse(n, second);
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'(align_err_expected), "ALIGN_ERR_CNT after the placed accesses");
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "lanes aligned after the placed accesses");
        if (moves_seen != moves_before)
            fail($sformatf("%0d late tick moves during the steady faults, which must not move the tick", moves_seen - moves_before));
        wait_frames(4, 4 * 40, "traffic after the placed accesses");
    endtask

    // Put every lane's edge just before a core edge, so that the tick is placed with the latest lane at margin 1
    task automatic window_phases();
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            lane_start_fs[n] = 2 * core_half_fs - WINDOW_FS;
    endtask

    // Put lanes 0 and 3 on either side of the core edge at random. The first late marker of lane 3 moves the tick
    // from margins (1, 9) to (2, 10), and there it must stay.
    task automatic settle_at_rest();
        phase("phases at rest, lanes 0 and 3 with their edges in the synchronizer window");
        lane_window[0] = WINDOW_RANDOM;
        lane_window[3] = WINDOW_RANDOM;
        wait_frames(64, 64 * 40, "traffic at rest");
        phase($sformatf("at rest: %0d late moves, %0d re-placements, dout_valid dropped %0d times",
                        moves_seen, replacements_seen, output_drops));
        if (replacements_seen != 0)
            fail($sformatf("%0d re-placements with the phases at rest", replacements_seen));
        if (moves_seen != 1)
            fail($sformatf("%0d late tick moves with the phases at rest, 1 expected", moves_seen));
        if (output_drops != moves_seen)
            fail($sformatf("dout_valid dropped %0d times with the phases at rest and %0d late moves",
                           output_drops, moves_seen));
        lane_window[0] = WINDOW_OFF;
        lane_window[3] = WINDOW_OFF;
    endtask

    task automatic run_skew(input bit early);
        real moved;
        int moves_before;
        lane_skew[0] = -2;
        lane_skew[3] = 2;
        latency_skew_check = 1'b1;
        if (early)
            lane_phases(1'b1);
        else
            window_phases();
        bring_up(32'h13);
        if (!early)
            settle_at_rest();
        wait_frames(8, 8 * 40, "skewed traffic");
        moves_before = moves_seen;
        if (!early) begin
            phase("common drift later by 3.5 core cycles");
            drift(3.5, 16 * 120);
        end else begin
            phase("common drift earlier by 4 core cycles");
            drift(-4.0, 16 * 120);
        end
        wait_frames(8, 8 * 40, "traffic after the drift");
        moved = drift_cycles();
        phase($sformatf("lanes drifted %0.3f core cycles: %0d late moves, %0d re-placements seen",
                        moved, moves_seen - moves_before, replacements_seen));
        if (!early) begin
            if (real'(moves_seen - moves_before) < moved - 1.0 || real'(moves_seen - moves_before) > moved + 1.0
                    || moves_seen == moves_before)
                fail($sformatf("%0d late tick moves for a drift of %0.3f core cycles", moves_seen - moves_before, moved));
            if (replacements_seen != 0)
                fail($sformatf("%0d re-placements while drifting later", replacements_seen));
        end else begin
            // The early lane starts at margin 9 or 10, and a pull-in leaves it at 10, which reaches 11 again after
            // one core cycle of drift
            if (real'(replacements_seen) < -moved - 2.0 || real'(replacements_seen) > -moved + 1.0
                    || replacements_seen == 0)
                fail($sformatf("%0d pull-ins for a drift of %0.3f core cycles", replacements_seen, moved));
            if (skip_expected == 0)
                fail("no output samples were withheld by a pull-in");
            overrun_at_bound();
        end
    endtask

    // Move every lane's phase to the given offset from its origin, from the edge that writes the given entry of
    // lane 0's next frame
    task automatic step_at_entry(input longint offset_fs, input int entry);
        do
            @(negedge lclk[0]);
        while ((lane_edges[0] + 2 - longint'(lane_skew[0])) % 16 != longint'(entry));
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            lane_target_fs[n] = phase_origin_fs[n] + offset_fs;
    endtask

    // Move every lane at rest to the given place within the core cycle, the short way, and take that as the origin
    task automatic common_phase(input longint place_fs);
        longint cycle_fs;
        longint now;
        longint change;
        cycle_fs = 2 * core_half_fs;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            now = ((lane_start_fs[n] + lane_drift_fs[n]) % cycle_fs + cycle_fs) % cycle_fs;
            change = ((place_fs - now) % cycle_fs + cycle_fs) % cycle_fs;
            if (change > cycle_fs / 2)
                change = change - cycle_fs;
            lane_target_fs[n] = lane_offset_fs[n] + change;
            phase_origin_fs[n] = lane_target_fs[n];
        end
    endtask

    // Lanes at -2, 0, 0 and +2 lane cycles are placed from the middle of a core cycle at margins (1, 9), then rest
    // just before a core edge, where lane 0's marker edge falls late in its synchronizer window, so its frames are
    // read at margin 11 and show 10. Then they drift earlier together by a third of a core cycle per frame. The
    // first frame that shows 11 must pull the tick in, because the third step takes lane 0 across the core edge at
    // entry 2 of the next frame, which lands in the slot of entry 10 of a frame read at 11. No two frames hold
    // more than two steps, so the phases move less than a core cycle within two frames.
    task automatic overrun_at_bound();
        longint cycle_fs;
        int old_resumes;
        int moves_before;
        int pulls_before;
        cycle_fs = 2 * core_half_fs;

        // Keep the drift figures, the latency limit is still checked. The steps reach each lane at another
        // sample, so the latency differences follow the skew only at rest and are not checked.
        latency_frozen = 1'b1;
        latency_skew_check = 1'b0;
        old_resumes = resumes;
        phase("overrun: rst_core_n while every lane moves to the middle of a core cycle, margins (1, 9)");
        fork
            core_reset_pulse(64);
            begin
                run_cycles(8);
                common_phase(core_half_fs);
            end
        join
        wait_resume(old_resumes, 4000, "output after the core reset");
        wait_frames(8, 8 * 40, "skewed traffic, margins (1, 9)");

        phase("common phase to just before a core edge, margins (2, 10)");
        step_at_entry(-cycle_fs / 2 - WINDOW_FS, 0);
        wait_frames(4, 4 * 40, "traffic at margins (2, 10)");

        phase("one core cycle earlier in three steps, lane 0's marker edge late in its window, margins (3, 11) shown as (3, 10)");
        step_at_entry(-cycle_fs / 2 - WINDOW_FS - cycle_fs / 3, 1);
        step_at_entry(-cycle_fs / 2 - WINDOW_FS - 2 * cycle_fs / 3, 1);
        lane_window[0] = WINDOW_MARKER_LATE;
        step_at_entry(-3 * cycle_fs / 2 - WINDOW_FS, 1);
        wait_frames(4, 4 * 40, "traffic at margins (3, 11) shown as (3, 10)");
        if (replacements_seen != 0 || moves_seen != 0)
            fail($sformatf("%0d pull-ins and %0d late moves at rest", replacements_seen, moves_seen));

        phase("common drift earlier by a third of a core cycle per frame");
        moves_before = moves_seen;
        pulls_before = replacements_seen;
        step_at_entry(-3 * cycle_fs / 2 - cycle_fs / 3, 1);
        lane_window[0] = WINDOW_OFF;
        step_at_entry(-3 * cycle_fs / 2 - 2 * cycle_fs / 3, 1);
        step_at_entry(-3 * cycle_fs / 2 - 2 * cycle_fs / 3, 1);
        step_at_entry(-5 * cycle_fs / 2 - WINDOW_FS, 2);
        wait_frames(8, 8 * 40, "traffic after the drift");
        phase($sformatf("overrun: %0d pull-ins and %0d late moves in the drift", replacements_seen - pulls_before,
                        moves_seen - moves_before));
        if (replacements_seen == pulls_before)
            fail("no pull-in while lane 0 drifted past margin 10");
    endtask

    task automatic run_reset_lane();
        int old_resumes;
        longint started;
        lane_phases(1'b0);
        bring_up(32'h13);
        phase("load non-zero trims for bits 4, 9, 12 and 13");
        load_image(16'h3210);
        reload_trims(32'h13);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            run_cycles(64 + random_below(64));
            #(real'(random_below(1000)) * period_ns / 1000.0);
            phase($sformatf("rst_lane%0d_n for 8 core cycles", n));
            old_resumes = resumes;
            discriminate_lane = n;
            started = core_cycle;
            lane_reset_pulse(n, 8);
            wait_resume(old_resumes, 3000, $sformatf("rejoin of lane %0d", n));
            phase($sformatf("lane %0d rejoined, output back after %0d core cycles", n, resume_cycle - started));
            discriminate_lane = -1;
        end
        wait_frames(8, 8 * 40, "traffic after the lane resets");

        // Reset lane 2 again while the engine loads it, so that lane 3 is loaded after a lane that left the reload
        run_cycles(64 + random_below(64));
        phase("rst_lane2_n and rst_lane3_n for 8 core cycles, then rst_lane2_n again during lane 2's reload");
        old_resumes = resumes;
        discriminate_lane = 3;
        started = core_cycle;
        note_reset(4'b1100, 1'b0);
        rst_lane_n[3:2] = 2'b00;
        #(8 * period_ns);
        rst_lane_n[3:2] = 2'b11;
        #(30 * period_ns);
        lane_reset_pulse(2, 8);
        wait_resume(old_resumes, 3000, "rejoin of lanes 2 and 3");
        phase($sformatf("lanes 2 and 3 rejoined, output back after %0d core cycles", resume_cycle - started));
        discriminate_lane = -1;
        wait_frames(8, 8 * 40, "traffic after the second reset of lane 2");

        rejoin_behind(2, 0, WINDOW_OFF, "lane 3 held through a core reset, two lane cycles behind lanes 0 to 2");
        rejoin_behind(0, 3 * core_half_fs - WINDOW_FS, WINDOW_MARKER,
                      "lane 3 held through a core reset, its marker at margin 0 and the next entry a cycle late");
        rejoin_behind(0, 3 * core_half_fs - WINDOW_FS, WINDOW_MARKER_LATE,
                      "lane 3 held through a core reset, its marker a cycle late at margin -1");
        wait_frames(8, 8 * 40, "traffic after the rejoins");

        collect_through_reset(1, 3 * core_half_fs / 4, 3 * core_half_fs, 16, 28, 29,
                              "lane 1 1.75 lane cycles behind lane 0, lane 0's reset completes the collection, then lane 1's reset");
        collect_through_reset(3, 2 * core_half_fs - WINDOW_FS, 0, 22, -1, 62,
                              "lane 1 3 lane cycles behind lane 0 in its synchronizer window, lane 0's reset completes the collection");
        collect_through_reset(1, 3 * core_half_fs / 4, 3 * core_half_fs, -1, -1, -1,
                              "lane 1 1.75 lane cycles behind lane 0, no lane reset, so the collection of lane 1 is dropped");
        wait_frames(8, 8 * 40, "traffic after the collection cases");

        rejoin_drift(4'b1100, -39, -28, "lanes 2 and 3 held while every lane drifts 9.75 core cycles earlier, back 7 cycles ahead");
        rejoin_drift(4'b1100, -39, -24, "lanes 2 and 3 held while every lane drifts 9.75 core cycles earlier, back 6 cycles ahead");
        rejoin_drift(4'b1100, 19, 28, "lanes 2 and 3 held while every lane drifts 4.75 core cycles later, back 7 cycles behind");
        rejoin_drift(4'b1000, -39, -12, "lane 3 held while every lane drifts 9.75 core cycles earlier, back 3 cycles ahead");
        wait_frames(8, 8 * 40, "traffic after the rejoins with drift");

        rejoin_at_placement();
    endtask

    // Place the tick on the running lanes at margin 1 with the held lanes in reset, every edge three eighths into
    // a core cycle, so that no quarter step lands on a core edge. Drift every lane by a quarter core cycle per
    // frame, then move the held lanes on by the lead and release them. Drifting earlier, the running lanes are
    // pulled in once, at margin 11, and rest at 10. The held lanes must rejoin with one tick move and no
    // align_err. Drift and lead are in quarter core cycles, negative for earlier.
    task automatic rejoin_drift(input logic [3:0] held, input int drift_quarters, input int lead_quarters,
                                input string what);
        longint quarter_fs;
        logic [31:0] status;
        logic [31:0] moves_placed;
        logic [31:0] moves_drifted;
        logic [31:0] moves_total;
        int old_resumes;
        quarter_fs = core_half_fs / 2;
        phase(what);

        // Place the tick on the running lanes
        note_reset(held, 1'b0);
        rst_lane_n = ~held;
        fork
            core_reset_pulse(64);
            begin
                run_cycles(8);
                /* verilator unroll_disable */
                for (int n = 0; n < 4; n++) begin
                    lane_skew[n] = 0;
                    lane_window[n] = WINDOW_OFF;
                end
                place_phases(3 * core_half_fs / 4, 4'b0000, 0);
            end
        join

        // Check the frame cut short by the core reset now. The drift takes longer than the bench's sample ring,
        // and at the resume the ring would no longer hold that frame's samples.
        flush_frame();
        status = 32'h0;
        /* verilator unroll_disable */
        for (int i = 0; i < 100 && (status[3:0] | held) != 4'hF; i++)
            reg_read_retry(ADDR_STATUS, status);
        if ((status[3:0] | held) != 4'hF)
            fail($sformatf("running lanes not aligned with lanes %b held, STATUS %h", held, status));
        run_cycles(4 * 32);
        reg_read(ADDR_TICK_MOVE_CNT, moves_placed);

        // Drift every lane, then move the held lanes on
        /* verilator unroll_disable */
        for (int i = 0; i < (drift_quarters < 0 ? -drift_quarters : drift_quarters); i++) begin
            run_cycles(32);
            /* verilator unroll_disable */
            for (int n = 0; n < 4; n++)
                lane_target_fs[n] = lane_target_fs[n] + (drift_quarters < 0 ? -quarter_fs : quarter_fs);
        end
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (held[n])
                lane_target_fs[n] = lane_target_fs[n] + longint'(lead_quarters) * quarter_fs;
        run_cycles(8 * 32);
        reg_read(ADDR_TICK_MOVE_CNT, moves_drifted);
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after the drift");

        // Release the held lanes
        old_resumes = resumes;
        rst_lane_n = 4'b1111;
        wait_resume(old_resumes, 4000, "rejoin after the drift");
        wait_frames(4, 4 * 40, "traffic after the rejoin");
        reg_read(ADDR_TICK_MOVE_CNT, moves_total);
        moves_hidden = int'(moves_total) - moves_seen - replacements_seen;
        phase($sformatf("lanes %b rejoined: %0d tick moves in the drift, %0d after the release",
                        held, moves_drifted - moves_placed, moves_total - moves_drifted));
        if (moves_total - moves_drifted != 1)
            fail($sformatf("%0d tick moves after the release of lanes %b, expected 1", moves_total - moves_drifted, held));
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after the rejoin with drift");
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "every lane aligned after the rejoin with drift");
    endtask

    // Hold lanes 2 and 3 through a core reset and release rst_core_n a quarter cycle before lane 0 captures its
    // marker. Lane 0's write side then starts just after that marker, so lane 1 reports first and lane 0 only a
    // frame later, and lane 0's reset completes the collection on lane 1 alone. The pin times are core cycles
    // after the release, and a negative time leaves the pin alone. With no pin stepped, the collection of lane
    // 1 is dropped 15 cycles after its report, and the next one, started by lane 0's report, must complete on
    // lane 1's report and place the tick with lane 1 at margin 1: no tick move, no align_err, and lane 1's
    // latency that of margin 1 once the other lanes are back.
    task automatic collect_through_reset(input int lane1_skew, input longint place_fs, input longint lane1_delay_fs,
                                         input int lane0_assert, input int lane1_assert, input int lane0_release,
                                         input string what);
        longint cycle_fs;
        longint released;
        logic [31:0] status;
        logic [31:0] moves_total;
        logic [31:0] moves_placed;
        real expected_latency;
        int old_resumes;
        cycle_fs = 2 * core_half_fs;
        phase(what);

        // Set the lanes up during a core reset
        note_reset(4'b1100, 1'b1);
        rst_lane_n[2] = 1'b0;
        rst_lane_n[3] = 1'b0;
        rst_core_n = 1'b0;
        lane_skew[1] = lane1_skew;
        lane_skew[2] = lane1_skew / 2;
        lane_skew[3] = (lane1_skew + 1) / 2;
        lane_window[3] = WINDOW_OFF;
        run_cycles(8);
        place_phases(place_fs, 4'b0010, lane1_delay_fs);
        run_cycles(56);

        // Release just before lane 0 captures its marker, which it presents one lane cycle earlier
        @(posedge adc_frame[0]);
        #(1.75 * period_ns - 0.4);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
        released = core_cycle;

        // Step the lane pins
        if (lane0_assert >= 0) begin
            while (core_cycle < released + longint'(lane0_assert))
                @(posedge clk_core);
            note_reset(4'b0001, 1'b0);
            rst_lane_n[0] = 1'b0;
            phase($sformatf("rst_lane0_n asserted at cycle %0d", core_cycle - released));
        end
        if (lane1_assert >= 0) begin
            while (core_cycle < released + longint'(lane1_assert))
                @(posedge clk_core);
            note_reset(4'b0010, 1'b0);
            rst_lane_n[1] = 1'b0;
            phase($sformatf("rst_lane1_n asserted at cycle %0d", core_cycle - released));
        end
        if (lane0_release >= 0) begin
            while (core_cycle < released + longint'(lane0_release))
                @(posedge clk_core);
            rst_lane_n[0] = 1'b1;
            phase($sformatf("rst_lane0_n released at cycle %0d", core_cycle - released));
        end

        // Lane 0 must join without align_err
        status = 32'h0;
        /* verilator unroll_disable */
        for (int i = 0; i < 100 && !status[0]; i++)
            reg_read_retry(ADDR_STATUS, status);
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after lane 0 joined");
        phase($sformatf("STATUS %h with lanes 2 and 3 held", status));
        if (!status[0] || (lane1_assert < 0 && !status[1]))
            fail($sformatf("lane 0 or lane 1 not aligned after the collection case, STATUS %h", status));
        reg_read(ADDR_TICK_MOVE_CNT, moves_placed);

        // Release the other lanes
        old_resumes = resumes;
        rst_lane_n = 4'b1111;
        latency_max[1] = -1.0;
        wait_resume(old_resumes, 4000, "output after the collection case");
        wait_frames(4, 4 * 40, "traffic after the collection case");
        reg_read(ADDR_TICK_MOVE_CNT, moves_total);
        moves_hidden = int'(moves_total) - moves_seen - replacements_seen;
        if (lane0_assert < 0 && lane1_assert < 0 && lane0_release < 0) begin
            // At margin 1 the second pair leaves 14 core cycles after the capturing edge, less its place in the
            // cycle
            expected_latency = 14.0 - real'(((lane_start_fs[1] + lane_target_fs[1]) % cycle_fs + cycle_fs) % cycle_fs)
                                      / real'(cycle_fs);
            phase($sformatf("collection dropped: %0d tick moves before the release of lanes 2 and 3, %0d after, lane 1 latency %0.2f core cycles",
                            moves_placed, moves_total - moves_placed, latency_max[1]));
            if (moves_total != 0)
                fail($sformatf("%0d tick moves after the core reset, expected none", moves_total));
            if (latency_max[1] > expected_latency + 0.05 || latency_max[1] < expected_latency - 0.05)
                fail($sformatf("lane 1 latency up to %0.3f core cycles after the collection, margin 1 gives %0.3f",
                               latency_max[1], expected_latency));
        end
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after the collection case");
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "every lane aligned after the collection case");
    endtask

    // Put every lane at the given place within a core cycle, and the late lanes the given time after the others
    task automatic place_phases(input longint place_fs, input logic [3:0] late_lanes, input longint delay_fs);
        longint reference;
        longint now;
        reference = lane_start_fs[0] + lane_target_fs[0];
        reference = reference - reference % (2 * core_half_fs) + place_fs;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            now = lane_start_fs[n] + lane_target_fs[n];
            lane_target_fs[n] = lane_target_fs[n] + reference - now + (late_lanes[n] ? delay_fs : 64'sd0);
        end
    endtask

    // Place the tick on lanes 0 to 2 with lane 3 held, then let lane 3 rejoin behind it. Its first marker after
    // the release must move the next tick once and by exactly enough for a margin of 1, with no align_err. At
    // margin 1 the second pair of an entry leaves 14 core cycles after the capturing edge, less the edge's
    // place within its core cycle.
    task automatic rejoin_behind(input int lane3_skew, input longint lane3_delay_fs, input int lane3_window,
                                 input string what);
        logic [31:0] status;
        logic [31:0] moves_placed;
        logic [31:0] moves_total;
        int old_resumes;
        real expected_latency;
        phase(what);
        note_reset(4'b1000, 1'b0);
        rst_lane_n[3] = 1'b0;
        lane_skew[3] = lane3_skew;
        lane_window[3] = lane3_window;
        fork
            core_reset_pulse(64);
            begin
                run_cycles(8);
                place_phases(core_half_fs, 4'b1000, lane3_delay_fs);
            end
        join
        expected_latency = 14.0 - real'(((lane_start_fs[3] + lane_target_fs[3]) % (2 * core_half_fs) + 2 * core_half_fs)
                                        % (2 * core_half_fs)) / real'(2 * core_half_fs);

        // A marker taken late shows one cycle less margin, so the lane joins at 1 as it measures it and reads
        // every entry one cycle later
        if (lane3_window == WINDOW_MARKER_LATE)
            expected_latency = expected_latency + 1.0;

        // Wait for the tick on lanes 0 to 2
        status = 32'h0;
        /* verilator unroll_disable */
        for (int i = 0; i < 100 && status[2:0] != 3'b111; i++)
            reg_read_retry(ADDR_STATUS, status);
        if (status[2:0] != 3'b111)
            fail($sformatf("lanes 0 to 2 not aligned with lane 3 held, STATUS %h", status));
        run_cycles(4 * 32);
        reg_read(ADDR_TICK_MOVE_CNT, moves_placed);

        // Release lane 3
        old_resumes = resumes;
        latency_max[3] = -1.0;
        latency_min[3] = 1.0e9;
        rst_lane_n[3] = 1'b1;
        wait_resume(old_resumes, 4000, "rejoin of lane 3");
        wait_frames(4, 4 * 40, "traffic after the rejoin of lane 3");
        reg_read(ADDR_TICK_MOVE_CNT, moves_total);
        moves_hidden = int'(moves_total) - moves_seen - replacements_seen;
        phase($sformatf("lane 3 rejoined: %0d late moves before its release, %0d after, latency %0.2f to %0.2f core cycles",
                        moves_placed, moves_total - moves_placed, latency_min[3], latency_max[3]));
        if (moves_placed != 0 || moves_total - moves_placed != 1)
            fail($sformatf("%0d late moves before lane 3 was released and %0d after, expected 0 and 1",
                           moves_placed, moves_total - moves_placed));
        if (latency_max[3] > expected_latency + 0.05 || latency_max[3] < expected_latency - 0.05)
            fail($sformatf("lane 3 latency up to %0.3f core cycles after its rejoin, margin 1 gives %0.3f",
                           latency_max[3], expected_latency));
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after the rejoin of lane 3");
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "every lane aligned after the rejoin of lane 3");
    endtask

    // Hold lanes 0 and 3 through a core reset, 3.625 lane cycles behind lanes 1 and 2, and release them just after
    // lanes 1 and 2 have completed the collection. Their first marker is then visible 25 core cycles before the
    // first read, where it belongs to no tick, and they wait at the first tick with it 13 entries back. They must
    // skip that tick without align_err, move the next one late by 8 cycles and join it at margin 1.
    task automatic rejoin_at_placement();
        longint cycle_fs;
        logic [31:0] moves_total;
        real expected_latency;
        int old_resumes;
        cycle_fs = 2 * core_half_fs;
        phase("lanes 0 and 3 held through a core reset, 3.625 lane cycles behind lanes 1 and 2, released at the placement");

        // Set the phases during the core reset, lanes 1 and 2 just before a core edge, lanes 0 and 3 a quarter
        // cycle after one
        old_resumes = resumes;
        note_reset(4'b1001, 1'b1);
        rst_lane_n[0] = 1'b0;
        rst_lane_n[3] = 1'b0;
        rst_core_n = 1'b0;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            lane_skew[n] = (n == 0 || n == 3) ? 3 : 0;
            lane_window[n] = WINDOW_OFF;
        end
        run_cycles(8);
        place_phases(cycle_fs - WINDOW_FS, 4'b1001, 5 * cycle_fs / 4 + WINDOW_FS);
        run_cycles(56);

        // Release rst_core_n after lanes 1 and 2 present a marker, so that their write sides miss it and the
        // collection completes on their next one
        @(posedge adc_frame[1]);
        #(0.1);
        rst_core_n = 1'b1;
        core_release_time = $realtime;

        // Release lanes 0 and 3 an eighth of a core cycle before the edge that presents their marker of that
        // frame, so that the marker is the first entry they write and lane_ready rises the cycle after the
        // collection completes
        @(posedge adc_frame[0]);
        #(32.0 * period_ns - 0.4 - period_ns / 8.0);
        rst_lane_n[0] = 1'b1;
        rst_lane_n[3] = 1'b1;
        phase("rst_lane0_n and rst_lane3_n released");
        latency_max[0] = -1.0;
        latency_min[0] = 1.0e9;
        latency_max[3] = -1.0;
        latency_min[3] = 1.0e9;
        wait_resume(old_resumes, 4000, "output after the rejoin at the placement");
        wait_frames(4, 4 * 40, "traffic after the rejoin at the placement");
        reg_read(ADDR_TICK_MOVE_CNT, moves_total);
        moves_hidden = int'(moves_total) - moves_seen - replacements_seen;

        // At margin 1 the second pair leaves 14 core cycles after the capturing edge, less its place in the cycle
        expected_latency = 14.0 - real'(((lane_start_fs[0] + lane_target_fs[0]) % cycle_fs + cycle_fs) % cycle_fs)
                                  / real'(cycle_fs);
        phase($sformatf("lanes 0 and 3 rejoined: %0d tick moves, latency %0.2f and %0.2f core cycles",
                        moves_total, latency_max[0], latency_max[3]));
        if (moves_total != 1)
            fail($sformatf("%0d tick moves after the core reset, expected 1", moves_total));
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n += 3)
            if (latency_max[n] > expected_latency + 0.05 || latency_max[n] < expected_latency - 0.05)
                fail($sformatf("lane %0d latency up to %0.3f core cycles after its rejoin, margin 1 gives %0.3f",
                               n, latency_max[n], expected_latency));
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after the rejoin at the placement");
        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "every lane aligned after the rejoin at the placement");
    endtask

    function automatic int prbs_error_total();
        return prbs_errors[0] + prbs_errors[1] + prbs_errors[2] + prbs_errors[3];
    endfunction

    function automatic longint prbs_zero_total();
        return prbs_zero_words[0] + prbs_zero_words[1] + prbs_zero_words[2] + prbs_zero_words[3];
    endfunction

    // Write 0x44 to CTRL with rst_core_n falling delay_ns after PSEL rises. The write clears DITHER_EN and
    // TRIM_EN, so a write the core performs shows as zero adc_prbs words and dout fields without trims. Both are
    // accepted from the start of the access until 12 core cycles after the fall, and only for a write that
    // completes without apb_pslverr.
    task automatic pending_write(input int index, input string where, input real delay_ns,
                                 inout int cancelled, inout int performed);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        realtime selected;
        realtime asserted;
        realtime completed;
        int old_resumes;
        int frames_bad_before;
        int prbs_errors_before;
        longint zero_before;
        longint zero_words;
        int trimless_before;
        int trimless;
        logic [31:0] read_data;
        bit read_error;
        int read_waits;
        bit read_aborted;
        string outcome;

        // Load trims, so that a write that lands shows on dout
        load_image(16'h2000);
        reload_trims(32'h13);
        old_resumes = resumes;
        frames_bad_before = frames_bad;
        prbs_errors_before = prbs_error_total();
        zero_before = prbs_zero_total();
        trimless_before = trimless_fields;

        // Issue the write and the reset
        dither_off_window = 1'b1;
        trim_loss_open = 1'b1;
        fork
            begin
                apb_access(1'b1, ADDR_CTRL, 32'h44, rdata, error, waits, aborted);
                completed = $realtime;
            end
            begin
                wait (apb_psel === 1'b1);
                selected = $realtime;
                #(delay_ns);
                asserted = $realtime;
                fork
                    core_reset_pulse(32);
                    begin
                        #(12.0 * period_ns);
                        dither_off_window = 1'b0;
                        trim_loss_open = 1'b0;
                    end
                join
            end
        join

        // CTRL must read its reset value in either outcome
        apb_access(1'b0, ADDR_CTRL, 32'h0, read_data, read_error, read_waits, read_aborted);
        if (read_aborted || (!read_error && read_data != CTRL_RESET) || (read_error && read_data != 32'h0))
            fail($sformatf("write %0d: first CTRL read after the core reset: data %h, pslverr %0d", index, read_data, read_error));
        reg_read_retry(ADDR_CTRL, read_data);
        if (read_data != CTRL_RESET)
            fail($sformatf("write %0d: CTRL reads %h after the core reset, reset value %h", index, read_data, CTRL_RESET));
        wait_resume(old_resumes, 3000, $sformatf("output after the core reset of write %0d", index));

        // Sort the write into one of the two outcomes
        zero_words = prbs_zero_total() - zero_before;
        trimless = trimless_fields - trimless_before;
        outcome = "none";
        if (aborted) begin
            fail($sformatf("write %0d was aborted", index));
        end else if (completed < asserted) begin
            fail($sformatf("write %0d completed before the core reset, so it was not pending", index));
        end else if (error) begin
            outcome = "cancelled";
            cancelled = cancelled + 1;
            if (zero_words != 0 || trimless != 0)
                fail($sformatf("write %0d answered with apb_pslverr reached the lanes: %0d zero adc_prbs words, %0d dout fields without trims",
                               index, zero_words, trimless));
        end else begin
            outcome = "performed";
            performed = performed + 1;
        end
        if (frames_bad != frames_bad_before || prbs_error_total() != prbs_errors_before)
            fail($sformatf("write %0d (%s): dout or adc_prbs wrong around the core reset", index, outcome));
        phase($sformatf("write %0d, reset %s: rst_core_n %0.3f ns after PSEL, answer %0.3f ns after PSEL with %0d wait states: %s, %0d zero adc_prbs words, %0d dout fields without trims",
                        index, where, asserted - selected, completed - selected, waits, outcome, zero_words, trimless));
    endtask

    task automatic run_reset_core();
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        realtime selected;
        realtime completed;
        real span;
        real latest;
        int cancelled;
        int performed;
        int old_resumes;
        int windows_before;
        int windows_after;
        int updates;
        int g;
        logic [31:0] count;
        logic [47:0] word;
        int t;
        bit matched;
        lane_phases(1'b0);
        bring_up(32'h13);

        // Time an undisturbed CTRL write from PSEL to its answer
        fork
            begin
                apb_access(1'b1, ADDR_CTRL, 32'h13, rdata, error, waits, aborted);
                completed = $realtime;
            end
            begin
                wait (apb_psel === 1'b1);
                selected = $realtime;
            end
        join
        span = completed - selected;
        latest = span - 15.0;
        phase($sformatf("CTRL write answered %0.3f ns after PSEL with %0d wait states", span, waits));
        if (error || aborted || latest < 15.0) begin
            fail($sformatf("undisturbed CTRL write: pslverr %0d, aborted %0d, %0.3f ns", error, aborted, span));
            latest = 15.0;
        end

        // Place the reset in the setup phase, before the core can have seen the request, then late in the wait,
        // after the core has served it, then early in the access phase, then anywhere. The latest fall leaves
        // more than one PCLK cycle before the answer of an undisturbed write.
        phase("CTRL writes of 0x44 with rst_core_n for 32 core cycles at four times");
        cancelled = 0;
        performed = 0;
        pending_write(0, "in the setup phase", 0.5 + real'(random_below(7500)) / 1000.0, cancelled, performed);
        pending_write(1, "late in the wait", 14.0 + real'(random_below(int'((latest - 14.0) * 1000.0))) / 1000.0,
                      cancelled, performed);
        pending_write(2, "early in the access phase", 9.0 + real'(random_below(5000)) / 1000.0, cancelled, performed);
        pending_write(3, "anywhere", 0.5 + real'(random_below(int'((latest - 0.5) * 1000.0))) / 1000.0,
                      cancelled, performed);
        phase($sformatf("pending CTRL writes: %0d cancelled, %0d performed", cancelled, performed));
        if (cancelled == 0)
            fail("no pending write was cancelled, so the cancel was not exercised");
        if (performed == 0)
            fail("no pending write was performed before the core reset, so that outcome was not exercised");
        reg_write(ADDR_CTRL, 32'h13);

        // stale bank words must not survive the next reset
        phase("fill the banks with large residues, then switch to small ones");
        load_image(16'h3800);
        reload_trims(32'h13);
        set_mode(MODE_FILL);
        wait_frames(16, 16 * 40, "bank fill traffic");
        set_mode(MODE_PROBE);
        wait_frames(3, 3 * 40, "probe traffic");

        phase("rst_core_n for 32 core cycles with an access during it and one right after");
        old_resumes = resumes;
        fork
            core_reset_pulse(32);
            begin
                #(10.0);
                apb_access(1'b0, ADDR_WIN_LEN, 32'h0, rdata, error, waits, aborted);
                if (aborted || !error || waits != 0 || rdata != 32'h0)
                    fail($sformatf("WIN_LEN read during the core reset: pslverr %0d, %0d wait states, data %h", error, waits, rdata));
            end
        join
        gen_limit = gen_floor;
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++)
            g = gen_after_updates(1'b1, k + 1, 1);
        reg_write_retry(ADDR_WIN_LEN, 32'd1025);
        reg_read(ADDR_CTRL, rdata);
        if (rdata != CTRL_RESET)
            fail($sformatf("CTRL reads %h after the second core reset", rdata));
        wait_resume(old_resumes, 3000, "output after the second core reset");

        // two windows of probe data on cleared banks
        count = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 200 && count < 2; i++) begin
            reg_read(ADDR_WIN_CNT, count);
            gen_limit = gen_floor + int'(count) + 2;
        end
        windows_before = int'(count);
        reg_write(ADDR_CTRL, 32'h13);
        wait_not_busy(50);
        reg_read(ADDR_WIN_CNT, count);
        windows_after = int'(count);
        gen_limit = gen_floor + windows_after;
        phase($sformatf("%0d windows after the reset, checking the image", windows_before));
        if (windows_before < 2)
            fail("fewer than two windows completed after the core reset");
        updates = -1;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            for (int s = 0; s < 4; s++)
                for (int j = 9; j < 14; j++) begin
                    image_read(n * 64 + s * 16 + j, word);
                    if (updates < 0) begin
                        /* verilator unroll_disable */
                        for (int u = windows_before; u <= windows_after && updates < 0; u++) begin
                            matched = 1'b1;
                            /* verilator unroll_disable */
                            for (int b = 0; b < 4; b++) begin
                                t = probe_trim(j, b, u, 1);
                                if (word[12 * b +: 12] != t[11:0])
                                    matched = 1'b0;
                            end
                            if (matched)
                                updates = u;
                        end
                        if (updates < 0) begin
                            fail($sformatf("IMAGE word %0d reads %h, which is no probe update after %0d..%0d windows",
                                           n * 64 + s * 16 + j, word, windows_before, windows_after));
                            updates = windows_before;
                        end
                    end else begin
                        /* verilator unroll_disable */
                        for (int b = 0; b < 4; b++) begin
                            t = probe_trim(j, b, updates, 1);
                            if (word[12 * b +: 12] != t[11:0])
                                fail($sformatf("IMAGE lane %0d slice %0d bit %0d bin %0d reads %h, expected %h after %0d windows on cleared banks",
                                               n, s, j, b, word[12 * b +: 12], t[11:0], updates));
                        end
                    end
                end
        wait_frames(8, 8 * 40, "traffic after the image check");
    endtask

    task automatic run_reset_all();
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        int old_resumes;
        phase("every reset at its least length from a random state");
        lane_phases(1'b0);
        clock_enable = 1'b1;
        #(2.0);
        fork
            all_resets_pulse();
            begin
                #(30.0);
                apb_access(1'b0, ADDR_CTRL, 32'h0, rdata, error, waits, aborted);
                if (aborted || (!error && rdata != CTRL_RESET))
                    fail($sformatf("first access after the resets: CTRL %h, pslverr %0d, aborted %0d", rdata, error, aborted));
            end
        join
        reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after the resets");
        wait_frames(2, 4000, "first output after the resets");
        reg_write(ADDR_CTRL, 32'h13);
        load_image(16'h2000);
        reload_trims(32'h13);

        phase("every reset together during a WIN_LEN write");
        old_resumes = resumes;
        fork
            apb_access(1'b1, ADDR_WIN_LEN, 32'h1234, rdata, error, waits, aborted);
            begin
                wait (apb_penable === 1'b1);
                #(real'(random_below(20000)) / 1000.0);
                all_resets_pulse();
            end
        join
        apb_access(1'b0, ADDR_ID, 32'h0, rdata, error, waits, aborted);
        if (aborted || error || rdata != ID_VALUE)
            fail($sformatf("ID read right after the resets: %h, pslverr %0d, aborted %0d", rdata, error, aborted));
        reg_read_retry(ADDR_WIN_LEN, rdata);
        if (rdata != WIN_LEN_RESET)
            fail($sformatf("WIN_LEN reads %h after the core reset", rdata));
        wait_resume(old_resumes, 4000, "output after the resets");

        phase("presetn alone during a WIN_LEN write");
        fork
            apb_access(1'b1, ADDR_WIN_LEN, 32'h12345, rdata, error, waits, aborted);
            begin
                wait (apb_penable === 1'b1);
                #(real'(random_below(30000)) / 1000.0);
                presetn = 1'b0;

                // Offer an access once the master has let go, and allow the synchronizer two edges
                @(posedge pclk);
                #(2.0);
                apb_psel = 1'b1;
                apb_penable = 1'b1;
                apb_pwrite = 1'b0;
                apb_paddr = ADDR_ID;
                /* verilator unroll_disable */
                for (int edge_count = 2; edge_count <= 6; edge_count++) begin
                    @(posedge pclk);
                    if (edge_count >= 4 && apb_pready === 1'b1)
                        fail($sformatf("apb_pready high %0d PCLK edges into presetn", edge_count));
                end
                #(1.0);
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                presetn = 1'b1;
            end
        join
        apb_access(1'b0, ADDR_ID, 32'h0, rdata, error, waits, aborted);
        if (aborted || error || rdata != ID_VALUE)
            fail($sformatf("ID read right after presetn: %h, pslverr %0d, aborted %0d", rdata, error, aborted));
        reg_read(ADDR_WIN_LEN, rdata);
        if (rdata != WIN_LEN_RESET && rdata != 32'h12345)
            fail($sformatf("WIN_LEN reads %h after presetn during its write", rdata));
        reg_write(ADDR_WIN_LEN, WIN_LEN_RESET);
        reg_expect(ADDR_WIN_LEN, 32'hFFFFFFFF, WIN_LEN_RESET, "WIN_LEN after presetn");
        wait_frames(8, 8 * 40, "traffic after presetn");
    endtask

    task automatic run_apb();
        logic [31:0] rdata;
        logic [31:0] status;
        bit error;
        int waits;
        bit aborted;
        int g;
        logic [11:0] unmapped [8];
        logic [11:0] read_only [6];
        phase("apb: reset values");
        lane_phases(1'b0);
        power_up(1'b0);
        reg_read_retry(ADDR_STATUS, rdata);
        if (rdata != 32'h0)
            fail($sformatf("STATUS reads %h right after the core reset, reset value 0", rdata));
        reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID reset value");
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, CTRL_RESET, "CTRL reset value");
        reg_expect(ADDR_WIN_LEN, 32'hFFFFFFFF, WIN_LEN_RESET, "WIN_LEN reset value");
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT reset value");
        reg_expect(ADDR_TICK_MOVE_CNT, 32'hFFFFFFFF, 32'h0, "TICK_MOVE_CNT reset value");
        reg_expect(ADDR_SKIP_CNT, 32'hFFFFFFFF, 32'h0, "SKIP_CNT reset value");
        reg_expect(ADDR_DROP_CNT, 32'hFFFFFFFF, 32'h0, "DROP_CNT reset value");
        reg_expect(ADDR_WIN_CNT, 32'hFFFFFFFF, 32'h0, "WIN_CNT reset value");
        reg_expect(ADDR_IMAGE + 12'h10, 32'hFFFFFFFF, 32'h0, "IMAGE after reset");
        wait_frames(2, 4000, "first output after reset");
        reg_expect(ADDR_STATUS, 32'hFFFFFDFF, 32'h000009FF, "STATUS in operation");

        phase("apb: read and write");
        reg_write(ADDR_CTRL, 32'h000000F3);
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h000000F3, "CTRL read back");
        reg_write(ADDR_CTRL, 32'hFFFFFEFF);
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h000000F7, "CTRL unused bits");
        reg_write(ADDR_CTRL, 32'h13);
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h00000013, "CTRL read back");
        reg_write(ADDR_WIN_LEN, 32'hFFFFFFFF);
        reg_expect(ADDR_WIN_LEN, 32'hFFFFFFFF, 32'h00FFFFFF, "WIN_LEN width");
        reg_write(ADDR_WIN_LEN, 32'd10);
        reg_expect(ADDR_WIN_LEN, 32'hFFFFFFFF, 32'd10, "WIN_LEN below 64");
        reg_write(ADDR_WIN_LEN, WIN_LEN_RESET);
        reg_expect(ADDR_ID + 12'h1, 32'hFFFFFFFF, ID_VALUE, "byte address bits ignored");
        reg_expect(ADDR_CTRL + 12'h3, 32'hFFFFFFFF, 32'h00000013, "byte address bits ignored");

        phase("apb: read-only registers ignore writes");
        read_only[0] = ADDR_ID;
        read_only[1] = ADDR_ALIGN_ERR_CNT;
        read_only[2] = ADDR_TICK_MOVE_CNT;
        read_only[3] = ADDR_SKIP_CNT;
        read_only[4] = ADDR_DROP_CNT;
        read_only[5] = ADDR_WIN_CNT;
        /* verilator unroll_disable */
        for (int i = 0; i < 6; i++) begin
            apb_access(1'b1, read_only[i], 32'hFFFFFFFF, rdata, error, waits, aborted);
            if (error || aborted)
                fail($sformatf("write to read-only 0x%03h gave pslverr", read_only[i]));
        end
        apb_access(1'b1, ADDR_STATUS, 32'h0, rdata, error, waits, aborted);
        if (error || aborted)
            fail("write to STATUS gave pslverr");
        apb_access(1'b1, ADDR_STATUS, 32'hFFFFFFFF, rdata, error, waits, aborted);
        if (error || aborted)
            fail("write of all ones to STATUS gave pslverr");
        reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
        /* verilator unroll_disable */
        for (int i = 1; i < 6; i++)
            reg_expect(read_only[i], 32'hFFFFFFFF, 32'h0, "counter after a write");
        reg_expect(ADDR_STATUS, 32'hFFFFFDFF, 32'h000009FF, "STATUS after a write");

        phase("apb: unmapped addresses");
        unmapped[0] = 12'h024;
        unmapped[1] = 12'h028;
        unmapped[2] = 12'h03C;
        unmapped[3] = 12'h100;
        unmapped[4] = 12'h3FC;
        unmapped[5] = 12'hC00;
        unmapped[6] = 12'hC04;
        unmapped[7] = 12'hFFC;
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
            apb_access(1'b0, unmapped[i], 32'h0, rdata, error, waits, aborted);
            if (!error || rdata != 32'h0 || aborted)
                fail($sformatf("read of unmapped 0x%03h: data %h, pslverr %0d", unmapped[i], rdata, error));
            apb_access(1'b1, unmapped[i], 32'hDEADBEEF, rdata, error, waits, aborted);
            if (!error || aborted)
                fail($sformatf("write to unmapped 0x%03h without pslverr", unmapped[i]));
        end
        reg_expect(ADDR_IMAGE, 32'hFFFFFFFF, 32'h0, "IMAGE word 0 after unmapped writes");
        reg_expect(ADDR_IMAGE + 12'h4, 32'hFFFFFFFF, 32'h0, "IMAGE word 0 after unmapped writes");
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h00000013, "CTRL after unmapped writes");

        phase("apb: IMAGE read back");
        reg_write(ADDR_IMAGE + 12'(8 * 0), 32'h12345678);
        reg_write(ADDR_IMAGE + 12'(8 * 0 + 4), 32'hFFFFABCD);
        image_model[0] = 48'hABCD_12345678;
        reg_write(ADDR_IMAGE + 12'(8 * 77), 32'h9ABCDEF0);
        reg_write(ADDR_IMAGE + 12'(8 * 77 + 4), 32'h00001357);
        image_model[77] = 48'h1357_9ABCDEF0;
        reg_write(ADDR_IMAGE + 12'(8 * 255), 32'hFFFFFFFF);
        reg_write(ADDR_IMAGE + 12'(8 * 255 + 4), 32'hFFFFFFFF);
        image_model[255] = 48'hFFFF_FFFFFFFF;
        reg_expect(ADDR_IMAGE + 12'(8 * 0), 32'hFFFFFFFF, 32'h12345678, "IMAGE word 0 low");
        reg_expect(ADDR_IMAGE + 12'(8 * 0 + 4), 32'hFFFFFFFF, 32'h0000ABCD, "IMAGE word 0 high");
        reg_expect(ADDR_IMAGE + 12'(8 * 77), 32'hFFFFFFFF, 32'h9ABCDEF0, "IMAGE word 77 low");
        reg_expect(ADDR_IMAGE + 12'(8 * 77 + 4), 32'hFFFFFFFF, 32'h00001357, "IMAGE word 77 high");
        reg_expect(ADDR_IMAGE + 12'(8 * 255), 32'hFFFFFFFF, 32'hFFFFFFFF, "IMAGE word 255 low");
        reg_expect(ADDR_IMAGE + 12'(8 * 255 + 4), 32'hFFFFFFFF, 32'h0000FFFF, "IMAGE word 255 high");

        phase("apb: IMAGE access while the engine reloads");
        g = gen_from_image();
        reg_write(ADDR_CTRL, 32'h113);
        reg_read(ADDR_STATUS, status);
        if (!status[9])
            fail($sformatf("STATUS.BUSY low right after CTRL.RELOAD (STATUS %h)", status));
        apb_access(1'b0, ADDR_IMAGE + 12'(8 * 77), 32'h0, rdata, error, waits, aborted);
        if (error || aborted || rdata != 32'h9ABCDEF0)
            fail($sformatf("IMAGE read during the reload: %h, pslverr %0d", rdata, error));
        phase($sformatf("IMAGE read during the reload took %0d wait states", waits));
        wait_gen(g, 4000, "reload of the written image");

        phase("apb: DITHER_EN off and on again");
        dither_off_window = 1'b1;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            prbs_zero_words[n] = 0;
        reg_write(ADDR_CTRL, 32'h12);
        run_cycles(80);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (prbs_zero_words[n] == 0)
                fail($sformatf("lane %0d PRBS outputs did not go to 0 with DITHER_EN low", n));
        reg_write(ADDR_CTRL, 32'h13);
        run_cycles(80);
        dither_off_window = 1'b0;
        wait_frames(8, 8 * 40, "traffic after the register checks");
    endtask

    // Window data and an image check after many windows, with WIN_LEN one cycle off the frame
    task automatic window_setup(input int windows);
        int g;
        lane_phases(1'b0);
        mode_before = MODE_WINDOW;
        mode_after = MODE_WINDOW;
        power_up(1'b0);
        gen_limit = gen_floor + 1;
        /* verilator unroll_disable */
        for (int k = 1; k <= windows + 4; k++)
            g = gen_after_updates(1'b0, k, 2);
        reg_write_retry(ADDR_WIN_LEN, 32'd513);
        reg_write(ADDR_CTRL, 32'h27);
    endtask

    task automatic wait_windows(input int windows, input int timeout_reads);
        logic [31:0] count;
        count = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < timeout_reads && count < windows; i++) begin
            reg_read(ADDR_WIN_CNT, count);
            gen_limit = gen_floor + int'(count) + 2;
        end
        if (count < windows)
            fail($sformatf("only %0d windows completed, %0d expected", count, windows));
    endtask

    task automatic check_window_image(input int lanes_mask, input int windows_low, input int windows_high, input bit compare_lanes,
                                      output int updates);
        logic [47:0] word;
        logic [11:0] seen [4][4][14][4];
        int t;
        int value;
        bit known;
        // take the number of updates from a word that moves in every window
        updates = -1;
        /* verilator unroll_disable */
        for (int n = 0; n < 4 && updates < 0; n++)
            if (lanes_mask[n]) begin
                image_read(n * 64 + 16, word);
                value = int'($signed(word[11:0]));
                updates = (value < 0 ? -value : value) / 2;
                if (updates < windows_low || updates > windows_high) begin
                    fail($sformatf("image trim %0d after %0d..%0d windows of step 2", value, windows_low, windows_high));
                    updates = windows_low;
                end
            end
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            if (!lanes_mask[n])
                continue;
            /* verilator unroll_disable */
            for (int s = 0; s < 4; s++)
                for (int j = 0; j < 16; j++) begin
                    if (j >= 14 && !(n == 3 && s == 3))
                        continue;
                    image_read(n * 64 + s * 16 + j, word);
                    /* verilator unroll_disable */
                    for (int b = 0; b < 4; b++) begin
                        if (j < 14)
                            seen[n][s][j][b] = word[12 * b +: 12];
                        known = window_trim(s, j, b, updates, 2, t);
                        if (j >= 14) begin
                            if (word[12 * b +: 12] != 12'h0)
                                fail($sformatf("unused IMAGE word %0d bin %0d reads %h", n * 64 + s * 16 + j, b, word[12 * b +: 12]));
                        end else if (known) begin
                            if (word[12 * b +: 12] != t[11:0])
                                fail($sformatf("IMAGE lane %0d slice %0d bit %0d bin %0d reads %h, sign-sign update gives %h after %0d windows",
                                               n, s, j, b, word[12 * b +: 12], t[11:0], updates));
                        end else begin
                            value = int'($signed(word[12 * b +: 12]));
                            if (value % 2 != 0 || value > 2 * updates || value < -2 * updates)
                                fail($sformatf("IMAGE lane %0d slice %0d bit %0d bin %0d reads %0d, beyond %0d windows of step 2",
                                               n, s, j, b, value, updates));
                        end
                    end
                end
        end
        if (compare_lanes)
            for (int n = 1; n < 4; n++)
                for (int j = 0; j < 14; j++)
                    for (int b = 0; b < 4; b++)
                        if (seen[n][0][j][b] != seen[0][0][j][b])
                            fail($sformatf("slice 0 bit %0d bin %0d: lane %0d trim %h, lane 0 trim %h; a feed word was lost (bypass at the window swap)",
                                           j, b, n, seen[n][0][j][b], seen[0][0][j][b]));
    endtask

    // Wait until WIN_CNT reaches a count, polling it
    task automatic wait_win_cnt(input logic [31:0] target, input int timeout_reads, output logic [31:0] count);
        count = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < timeout_reads && count < target; i++)
            reg_read(ADDR_WIN_CNT, count);
        if (count < target)
            fail($sformatf("WIN_CNT %0d, expected %0d", count, target));
    endtask

    function automatic int bypass_bit(int b);
        return (b == 0) ? 5 : 9;
    endfunction

    // Windows alternate between a drain with updates off and one with updates on. The update of each
    // measured window must move lane 0's slice 0 words of bits 5 and 9 by one step. The window holds an odd
    // number of their feed words of alternating sign, so a lost last word leaves the sum at 0, and the swap
    // moves by one core cycle against the feed slots in every round.
    task automatic run_bypass_sweep(input int updates_start);
        logic [31:0] count;
        logic [31:0] low;
        logic [11:0] trim_before [2];
        int updates;
        int change [2];
        int lost;
        updates = updates_start;
        lost = 0;
        phase($sformatf("bypass: %0d rounds of a window of %0d cycles drained with updates on and one of %0d drained with updates off",
                        BYPASS_ROUNDS, BYPASS_WIN_LEN, BYPASS_WIN_LEN + 1));
        while (gen_count <= gen_floor + updates + BYPASS_ROUNDS + 2)
            void'(gen_after_updates(1'b0, gen_count - gen_floor, 2));

        // Start on a window opened by a drain with updates off
        reg_write(ADDR_CTRL, 32'h23);
        reg_write(ADDR_WIN_LEN, 32'(BYPASS_WIN_LEN));
        reg_read(ADDR_WIN_CNT, count);
        wait_win_cnt(count + 2, 200, count);
        /* verilator unroll_disable */
        for (int b = 0; b < 2; b++) begin
            reg_read(ADDR_IMAGE + 12'(8 * bypass_bit(b)), low);
            trim_before[b] = low[11:0];
        end

        /* verilator unroll_disable */
        for (int round = 0; round < BYPASS_ROUNDS; round++) begin
            // Update the measured window at its swap
            gen_limit = gen_floor + updates + 1;
            reg_write(ADDR_CTRL, 32'h27);
            reg_write(ADDR_WIN_LEN, 32'(BYPASS_WIN_LEN + 1));
            wait_win_cnt(count + 1, 100, count);
            updates = updates + 1;

            // Check that both words moved
            /* verilator unroll_disable */
            for (int b = 0; b < 2; b++) begin
                reg_read(ADDR_IMAGE + 12'(8 * bypass_bit(b)), low);
                change[b] = int'($signed(low[11:0] - trim_before[b]));
                trim_before[b] = low[11:0];
                if (change[b] == 0)
                    lost = lost + 1;
                if (change[b] != 2 && change[b] != -2)
                    fail($sformatf("bypass round %0d: lane 0 slice 0 bit %0d bin 0 moved by %0d, not by one step; %s",
                                   round, bypass_bit(b), change[b],
                                   (change[b] == 0) ? "the drain lost the last feed word of the window" : "wrong update"));
            end
            phase($sformatf("bypass round %0d: bit 5 moved %0d, bit 9 moved %0d", round, change[0], change[1]));

            // Open the next measured window with a drain that has updates off
            reg_write(ADDR_CTRL, 32'h23);
            reg_write(ADDR_WIN_LEN, 32'(BYPASS_WIN_LEN));
            wait_win_cnt(count + 1, 100, count);
        end
        phase($sformatf("bypass: %0d word updates of %0d saw no change", lost, 2 * BYPASS_ROUNDS));
        reg_write(ADDR_WIN_LEN, 32'd513);
    endtask

    task automatic run_window();
        logic [31:0] count;
        logic [31:0] drops;
        logic [47:0] word;
        int windows_before;
        int windows_after;
        int updates;
        int t;
        longint started;
        longint elapsed;
        phase("window: WIN_LEN 513, UPD_STEP 2, window data on every lane");
        window_setup(32);
        wait_frames(2, 4000, "first output after reset");
        phase("32 windows, so the window swap meets every feed slot");
        wait_windows(32, 2000);
        reg_read(ADDR_WIN_CNT, count);
        windows_before = int'(count);
        reg_write(ADDR_CTRL, 32'h23);
        wait_not_busy(50);
        reg_read(ADDR_WIN_CNT, count);
        windows_after = int'(count);
        gen_limit = gen_floor + windows_after + 1;
        phase($sformatf("updates stopped after %0d windows, checking the image", windows_before));
        check_window_image(4'b1111, windows_before, windows_after, 1'b1, updates);
        reg_read(ADDR_DROP_CNT, drops);
        reg_read(ADDR_WIN_CNT, count);
        phase($sformatf("DROP_CNT %0d after %0d drained windows", drops, count));
        if (drops < 60 * count || drops > 68 * (count + 1))
            fail($sformatf("DROP_CNT %0d after %0d windows; a drain takes the bank ports for 64 cycles, one feed word each",
                           drops, count));

        // WIN_LEN 10 acts as 64. With updates off each drain runs inside the next window, which lasts 65
        // cycles because its swap waits for the drain's last clear to be written.
        phase("WIN_LEN 10 with updates off");
        reg_write(ADDR_WIN_LEN, 32'd10);
        windows_before = int'(count);
        /* verilator unroll_disable */
        for (int i = 0; i < 100 && int'(count) < windows_before + 2; i++)
            reg_read(ADDR_WIN_CNT, count);

        // Time 256 windows with no IMAGE access
        windows_before = int'(count);
        started = core_cycle;
        run_cycles(256 * 65);
        reg_read(ADDR_WIN_CNT, count);
        elapsed = core_cycle - started;
        phase($sformatf("%0d windows in %0d core cycles, %0.1f expected", int'(count) - windows_before, elapsed, real'(elapsed) / 65.0));
        if (real'(int'(count) - windows_before) > real'(elapsed) / 65.0 + 1.5
            || real'(int'(count) - windows_before) < real'(elapsed) / 65.0 - 1.5)
            fail($sformatf("%0d windows in %0d core cycles; with WIN_LEN 64 and updates off each window must last 65 cycles",
                           int'(count) - windows_before, elapsed));

        // IMAGE reads may hold a swap back only while they are served. The lower bound allows four times that.
        phase("IMAGE reads while the windows run");
        windows_before = int'(count);
        started = core_cycle;
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
            image_read(16 + i % 14, word);
            /* verilator unroll_disable */
            for (int b = 0; b < 4; b++)
                if (window_trim(1, i % 14, b, updates, 2, t) && word[12 * b +: 12] != t[11:0])
                    fail($sformatf("IMAGE lane 0 slice 1 bit %0d bin %0d reads %h with updates off, expected %h",
                                   i % 14, b, word[12 * b +: 12], t[11:0]));
        end
        reg_read(ADDR_WIN_CNT, count);
        windows_after = int'(count);
        elapsed = core_cycle - started;
        phase($sformatf("%0d windows in %0d core cycles of IMAGE reads", windows_after - windows_before, elapsed));
        if (longint'(windows_after - windows_before) < elapsed / 256)
            fail($sformatf("only %0d windows of 64 cycles in %0d core cycles of IMAGE reads",
                           windows_after - windows_before, elapsed));
        if (longint'(windows_after - windows_before) > elapsed / 64 + 1)
            fail($sformatf("%0d windows in %0d core cycles, shorter than 64 cycles each", windows_after - windows_before, elapsed));
        reg_write(ADDR_WIN_LEN, 32'd513);
        wait_frames(8, 8 * 40, "traffic after the image check");

        run_bypass_sweep(updates);
        wait_frames(8, 8 * 40, "traffic after the bypass sweep");
    endtask

    task automatic run_rejoin();
        logic [31:0] status;
        logic [31:0] count;
        int n;
        int old_resumes;
        int updates;
        int windows_before;
        int windows_after;
        longint busy_seen;
        n = 1 + random_below(3);
        phase("rejoin: window data, a lane reset while an update loads trims");
        window_setup(12);
        wait_frames(2, 4000, "first output after reset");
        wait_windows(3, 600);
        status = 32'h200;
        /* verilator unroll_disable */
        for (int i = 0; i < 100 && status[9]; i++)
            reg_read(ADDR_STATUS, status);
        /* verilator unroll_disable */
        for (int i = 0; i < 100 && !status[9]; i++)
            reg_read(ADDR_STATUS, status);
        busy_seen = core_cycle;
        run_cycles(60);
        phase($sformatf("rst_lane%0d_n for 8 core cycles, %0d core cycles after BUSY was seen", n, core_cycle - busy_seen));
        old_resumes = resumes;
        discriminate_lane = n;
        lane_reset_pulse(n, 8);
        wait_resume(old_resumes, 4000, $sformatf("rejoin of lane %0d", n));
        discriminate_lane = -1;
        reg_read(ADDR_WIN_CNT, count);
        wait_windows(int'(count) + 3, 600);
        reg_read(ADDR_WIN_CNT, count);
        windows_before = int'(count);
        reg_write(ADDR_CTRL, 32'h23);
        wait_not_busy(50);
        reg_read(ADDR_WIN_CNT, count);
        windows_after = int'(count);
        gen_limit = gen_floor + windows_after + 1;
        phase($sformatf("updates stopped after %0d windows, checking lane %0d's image", windows_before, n));
        check_window_image(4'b0001 << n, windows_before, windows_after, 1'b0, updates);
        wait_frames(8, 8 * 40, "traffic after the rejoin");

        run_apply_copy();
    endtask

    // With updates on and WIN_LEN 64 every window has expired when the engine applies an update or a
    // reload, so the next drain can start at once and write lane 0's slice 0 words in the frame after the
    // apply. Those words must reach lane 0 only with the next apply. UPD_STEP 15 moves the 8-bit trims in
    // almost every update, and slice 0's fed samples use every bit of SLICE0_DEC but 5 and 9, so a word
    // taken one update early changes dout.
    task automatic run_apply_copy();
        logic [47:0] word;
        logic [31:0] count;
        logic [31:0] first_count;
        int magnitude [4];
        int stepped [4];
        int value;
        int first;
        int updates;
        longint started;
        phase("apply copy: UPD_STEP 15 with window data, WIN_LEN 513 for the first updates and 64 after them");

        // Take each lane's trim magnitude from a word that moves in every window
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            image_read(n * 64 + 16, word);
            value = int'($signed(word[11:0]));
            magnitude[n] = (value < 0) ? -value : value;
        end
        phase($sformatf("image magnitudes %0d %0d %0d %0d", magnitude[0], magnitude[1], magnitude[2], magnitude[3]));

        // Add the trim sets of the coming updates, the first of them in force now
        first = gen_count;
        /* verilator unroll_disable */
        for (int m = 0; m <= APPLY_COPY_UPDATES; m++) begin
            for (int n = 0; n < 4; n++)
                stepped[n] = magnitude[n] + 15 * m;
            void'(gen_from_data(1'b0, stepped));
        end
        gen_cur = first;
        gen_limit = gen_count - 1;

        // Let whole windows of 513 cycles take the first updates, so that every bank word has samples
        reg_read(ADDR_WIN_CNT, count);
        reg_write(ADDR_CTRL, 32'hF7);
        wait_win_cnt(count + 2, 200, count);
        reg_write(ADDR_WIN_LEN, 32'd64);
        wait_win_cnt(count + 2, 200, count);

        // Time the windows that open at 64 cycles
        phase("WIN_LEN 64 with updates on");
        first_count = count;
        started = core_cycle;
        wait_win_cnt(first_count + 4, 200, count);
        phase($sformatf("%0d windows with updates on in %0d core cycles, %0.1f each",
                        count - first_count, core_cycle - started,
                        real'(core_cycle - started) / real'(count - first_count)));

        // Reload every lane twice, each time after an update's apply and before an expired window
        /* verilator unroll_disable */
        for (int i = 0; i < 2; i++) begin
            phase("CTRL.RELOAD with updates on at WIN_LEN 64");
            reg_write(ADDR_CTRL, 32'h1F7);
            wait_win_cnt(count + 2, 200, count);
        end

        // Stop the updates, then check the image and the trim set in use
        reg_write(ADDR_CTRL, 32'h23);
        wait_not_busy(50);
        image_read(16, word);
        value = int'($signed(word[11:0]));
        value = (value < 0) ? -value : value;
        updates = (value - magnitude[0]) / 15;
        phase($sformatf("updates stopped after %0d updates of step 15", updates));
        if (updates < 4 || updates > APPLY_COPY_UPDATES || value != magnitude[0] + 15 * updates) begin
            fail($sformatf("lane 0 image trim magnitude %0d after updates of step 15 from %0d", value, magnitude[0]));
        end else begin
            /* verilator unroll_disable */
            for (int n = 1; n < 4; n++) begin
                image_read(n * 64 + 16, word);
                value = int'($signed(word[11:0]));
                value = (value < 0) ? -value : value;
                if (value != magnitude[n] + 15 * updates)
                    fail($sformatf("lane %0d image trim magnitude %0d, %0d expected after %0d updates of step 15",
                                   n, value, magnitude[n] + 15 * updates, updates));
            end
            wait_gen(first + updates, 4000, "last update at WIN_LEN 64");
        end
        reg_write(ADDR_WIN_LEN, 32'd513);
        wait_frames(8, 8 * 40, "traffic after the updates at WIN_LEN 64");
    endtask

    // Verdict

    task automatic finish_run();
        logic [31:0] value;
        real spc;
        bit equal;
        string prefix;
        phase("final register and stream checks");
        flush_frame();
        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'(align_err_expected), "ALIGN_ERR_CNT");
        reg_read(ADDR_TICK_MOVE_CNT, value);
        if (value != moves_seen + replacements_seen + moves_hidden)
            fail($sformatf("TICK_MOVE_CNT %0d, the output showed %0d late moves and %0d pull-ins, and %0d moves were made while it was off",
                           value, moves_seen, replacements_seen, moves_hidden));
        reg_read(ADDR_SKIP_CNT, value);
        if (value != skip_expected)
            fail($sformatf("SKIP_CNT %0d, the output withheld %0d samples (%0d samples missing)", value, skip_expected, samples_missed));
        reg_expect(ADDR_STATUS, 32'hFFFFF9FF, {16'h0, align_flags_expected, 12'h9FF}, "STATUS at the end");
        if (frames_ok == 0)
            fail("no output frame was checked");
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (prbs_words[n] < 16)
                fail($sformatf("lane %0d: only %0d PRBS words were checked", n, prbs_words[n]));
        phase($sformatf("%0d frames checked, %0d wrong, %0d valid words, %0d resumes, %0d PRBS words on lane 0",
                        frames_ok, frames_bad, valid_words, resumes, prbs_words[0]));
        if (test_name == "workload") begin
            spc = 8.0 * real'(valid_words) / real'(last_valid_cycle - first_valid_cycle + 1);
            $display("FIGURE samples_per_cycle %0.3f", spc);
            if (valid_words == 0 || last_valid_cycle - first_valid_cycle + 1 != valid_words)
                fail($sformatf("%0d valid words over %0d cycles, the output must be continuous",
                               valid_words, last_valid_cycle - first_valid_cycle + 1));
        end
        if (test_name == "latency" || test_name == "skew" || test_name == "drift_early") begin
            if (test_name == "skew")
                prefix = "skew_";
            else if (test_name == "drift_early")
                prefix = "drift_";
            /* verilator unroll_disable */
            for (int n = 0; n < 4; n++)
                $display("FIGURE %slatency_lane%0d %0.2f", prefix, n, latency_max[n]);
            if (test_name == "latency") begin
                equal = 1'b1;
                /* verilator unroll_disable */
                for (int n = 1; n < 4; n++)
                    if (latency_max[n] - latency_max[0] > 0.01 || latency_max[0] - latency_max[n] > 0.01)
                        equal = 1'b0;
                if (!equal)
                    fail("lane latencies differ with no skew");
            end
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed, first: %s", failures, first_failure);
            $error("%0d checks failed", failures);
        end
        $finish;
    endtask

    // Start

    task automatic init_state();
        clock_enable = 1'b0;
        rst_core_n = 1'b0;
        rst_lane_n = 4'b0000;
        presetn = 1'b0;
        core_release_time = 0.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        scan_en = 1'b0;
        scan_in = 10'h0;
        adc_frame = 4'b0000;
        dither_off_window = 1'b0;
        dither_settled = 1'b0;
        failures = 0;
        first_failure = "";
        core_cycle = 0;
        core_edge_time = 0.0;
        core_edge_fs = 0;
        locked = 1'b0;
        last_valid = 1'b0;
        gap_cycles = 0;
        next_word = 0;
        valid_words = 0;
        first_valid_cycle = -1;
        last_valid_cycle = -1;
        unplaced_words = 0;
        reset_gap = 1'b0;
        core_gap = 1'b0;
        gap_since_reset = 1'b0;
        reset_deadline = 0.0;
        moves_seen = 0;
        moves_hidden = 0;
        output_drops = 0;
        replacements_seen = 0;
        skip_expected = 0;
        samples_missed = 0;
        frame_start_next = 0;
        latency_skew_check = 1'b0;
        latency_frozen = 1'b0;
        frames_ok = 0;
        frames_bad = 0;
        discriminate_lane = -1;
        discriminate_armed = 1'b0;
        marker_fault_frame = -1;
        marker_steady_frame = -1;
        steady_lanes = 4'b0001;
        steady_previous_frame = -1;
        steady_previous_lanes = 4'b0000;
        trim_loss_open = 1'b0;
        trimless_fields = 0;
        align_err_expected = 0;
        align_flags_expected = 4'b0000;
        resumes = 0;
        resume_cycle = 0;
        buffer_count = 0;
        gen_count = 0;
        gen_cur = 0;
        gen_limit = 1 << 20;
        gen_floor = 0;
        gen_switch_cycle = 0;
        mode_before = MODE_STREAM;
        mode_after = MODE_STREAM;
        mode_switch_frame = 0;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            adc_dec[n] = 56'h0;
            adc_dith[n] = 56'h0;
            lane_start_fs[n] = 0;
            lane_step_fs[n] = 0;
            lane_offset_fs[n] = 0;
            lane_target_fs[n] = 0;
            phase_origin_fs[n] = 0;
            lane_stepping[n] = 1'b0;
            lane_window[n] = WINDOW_OFF;
            lane_edges[n] = -1;
            lane_presented[n] = -1;
            lane_captured[n] = -1;
            lane_present_fs[n] = 0;
            lane_skew[n] = 0;
            fresh[n] = 1'b1;
            latency_max[n] = -1.0;
            latency_min[n] = 1.0e9;
            prbs_locked[n] = 1'b0;
            prbs_wait[n] = 0;
            prbs_relaxed_seen[n] = 1'b0;
            prbs_held[n] = 1'b0;
            prbs_last[n] = 56'h0;
            prbs_state[n] = 31'h0;
            prbs_words[n] = 0;
            prbs_zero_words[n] = 0;
            prbs_errors[n] = 0;
            /* verilator unroll_disable */
            for (int p = 0; p < 4; p++)
                history[n][p] = -1;
            reset_entry[n] = -1;
            /* verilator unroll_disable */
            for (int i = 0; i < RING; i++) begin
                ring_q[n][i] = -1;
                ring_dec[n][i] = 56'h0;
                ring_dith[n][i] = 56'h0;
                ring_capture[n][i] = 0.0;
            end
        end
        /* verilator unroll_disable */
        for (int k = 0; k < 256; k++)
            image_model[k] = 48'h0;
        void'(gen_add());
    endtask

    initial begin
        init_state();
        test_name = "workload";
        period_ns = 0.941176;
        num_bins = 4;
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("num_bins=%d", num_bins));
        void'($value$plusargs("seed=%d", seed));
        core_half_fs = longint'(period_ns * 1.0e6 / 2.0 + 0.5);
        random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
        if (random_state == 0)
            random_state = 1;
        phase($sformatf("test %s, clk_core %0.6f ns, NUM_BINS %0d, seed %0d", test_name, period_ns, num_bins, seed));
        load_vectors();
        check_reference();
        case (test_name)
            "workload": run_workload();
            "latency": run_latency();
            "skew": run_skew(1'b0);
            "drift_early": run_skew(1'b1);
            "reset_lane": run_reset_lane();
            "reset_core": run_reset_core();
            "reset_all": run_reset_all();
            "apb": run_apb();
            "window": run_window();
            "rejoin": begin
                run_lane_probe();
                run_rejoin();
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    // Watchdog
    initial begin
        #(1.0e6);
        fail("watchdog: the run did not finish within 1 ms of simulated time");
        $display("BENCH FAIL %0d checks failed, first: %s", failures, first_failure);
        $error("watchdog");
        $finish;
    end

endmodule
