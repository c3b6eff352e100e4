// Window, drain and trim update engine

module upd_engine (
    input              clk,
    input              rst_n,
    input              upd_enable,
    input      [3:0]   upd_step,
    input      [23:0]  win_len,
    input              reload_request,
    input      [3:0]   lane_ready,
    input              tick_running,
    input              tick_now,
    input              tick_next,
    input      [13:0]  drain_valid,
    input      [13:0]  drain_positive,
    input      [13:0]  drain_negative,
    input              image_request,
    input              image_write,
    input      [7:0]   image_addr,
    input              image_high,
    input      [31:0]  image_wdata,
    output reg         image_done,
    output reg [31:0]  image_rdata,
    output reg         window,
    output reg         init_done,
    output             busy,
    output reg         window_done,
    output reg [3:0]   trims_loaded,
    output reg         engine_valid,
    output reg         engine_read,
    output reg         engine_clear,
    output reg [6:0]   engine_addr,
    output reg [3:0]   trim_wen,
    output reg [23:0]  trim_addr,
    output reg [127:0] trim_wdata,
    output reg [3:0]   trim_apply
);

    localparam [3:0] INIT = 4'd0;
    localparam [3:0] INIT_APPLY = 4'd1;
    localparam [3:0] IDLE = 4'd2;
    localparam [3:0] IMAGE = 4'd3;
    localparam [3:0] IMAGE_WAIT = 4'd4;
    localparam [3:0] IMAGE_END = 4'd5;
    localparam [3:0] DRAIN = 4'd6;
    localparam [3:0] COLLECT = 4'd7;
    localparam [3:0] UPDATE = 4'd8;
    localparam [3:0] FLUSH = 4'd9;
    localparam [3:0] APPLY = 4'd10;
    localparam [3:0] RELOAD = 4'd11;
    localparam [3:0] RELOAD_FLUSH = 4'd12;
    localparam [3:0] RELOAD_APPLY = 4'd13;

    localparam [1:0] KIND_UPDATE = 2'd0;
    localparam [1:0] KIND_RELOAD = 2'd1;
    localparam [1:0] KIND_IMAGE = 2'd2;

    reg [3:0] state;
    reg [8:0] init_count;
    reg [3:0] pair;
    reg [1:0] drain_bin;
    reg [3:0] bit_index;
    reg [1:0] reload_lane;
    reg [1:0] reload_slice;
    reg [3:0] reload_set;
    reg [3:0] reload_pending;
    reg       drain_window;
    reg       update_on;
    reg [3:0] step;
    reg       active;
    reg [23:0] window_timer;

    // Track reads through the image pipeline
    reg        read_valid;
    reg [1:0]  read_kind;
    reg [7:0]  read_tag;
    reg        out_valid;
    reg [1:0]  out_kind;
    reg [7:0]  out_tag;
    reg        data_valid;
    reg [1:0]  data_kind;
    reg [7:0]  data_tag;
    reg [63:0] data_word;
    reg        result_valid;
    reg [1:0]  result_kind;
    reg [7:0]  result_tag;
    reg [47:0] result_trims;

    wire pipe_empty = ~read_valid & ~out_valid & ~data_valid & ~result_valid;

    // Follow each lane's copy of its last apply, as the lane does, with the
    // tick and the apply one cycle earlier than the lane sees them. A lane
    // folds every trim write before its next tick into the copy, so no shadow
    // word may be written from the apply up to and including that tick.
    reg  [3:0] copy_pending;
    wire [3:0] copy_wait = copy_pending | trim_apply;

    always @(posedge clk) begin
        if (!rst_n)
            copy_pending <= 4'd0;
        else if (tick_now)
            copy_pending <= trim_apply & lane_ready;
        else
            copy_pending <= copy_wait & lane_ready;
    end

    // Apply one cycle after a tick. With no tick running the apply goes out
    // at once, because the lanes copy at their first tick in any case.
    wire apply_ok = tick_running ? tick_now : ~tick_next;

    wire [23:0] window_length = (win_len < 24'd64) ? 24'd64 : win_len;
    wire        window_expired = window_timer == 24'd0;
    wire [3:0]  reload_ready = reload_pending & lane_ready;

    wire last_bit = bit_index == 4'd13;
    wire image_reply = data_valid & (data_kind == KIND_IMAGE);

    assign busy = (state == DRAIN) | (state == COLLECT) | (state == UPDATE) | (state == FLUSH) |
                  (state == APPLY) | (state == RELOAD) | (state == RELOAD_FLUSH) |
                  (state == RELOAD_APPLY);

    // Collect the drained decisions
    reg        decision_valid;
    reg [13:0] decision_positive;
    reg [13:0] decision_negative;
    reg [1:0]  collect_bin;
    reg        collected;
    reg [55:0] positive_bins;
    reg [55:0] negative_bins;

    always @(posedge clk) begin
        if (!rst_n)
            decision_valid <= 1'b0;
        else
            decision_valid <= &drain_valid;
        decision_positive <= drain_positive;
        decision_negative <= drain_negative;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            collect_bin <= 2'd0;
            collected <= 1'b0;
        end else begin
            if (decision_valid)
                collect_bin <= collect_bin + 2'd1;
            if (state == DRAIN)
                collected <= 1'b0;
            else if (decision_valid && collect_bin == 2'd3)
                collected <= 1'b1;
        end
    end

    integer collect_slot;

    always @(posedge clk) begin
        for (collect_slot = 0; collect_slot < 4; collect_slot = collect_slot + 1) begin
            if (decision_valid && collect_bin == collect_slot) begin
                positive_bins[14*collect_slot +: 14] <= decision_positive;
                negative_bins[14*collect_slot +: 14] <= decision_negative;
            end
        end
    end

    // Select the image read
    reg       read_issue;
    reg [1:0] issue_kind;
    reg [7:0] issue_addr;

    always @* begin
        read_issue = 1'b0;
        issue_kind = KIND_UPDATE;
        issue_addr = {pair, bit_index};
        case (state)
            IMAGE: begin
                read_issue = 1'b1;
                issue_kind = KIND_IMAGE;
                issue_addr = image_addr;
            end
            UPDATE: begin
                read_issue = 1'b1;
            end
            RELOAD: begin
                read_issue = reload_set[reload_lane];
                issue_kind = KIND_RELOAD;
                issue_addr = {reload_lane, reload_slice, bit_index};
            end
            default: begin
                read_issue = 1'b0;
            end
        endcase
    end

    // Step through the engine states
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= INIT;
            init_count <= 9'd0;
            pair <= 4'd0;
            drain_bin <= 2'd0;
            bit_index <= 4'd0;
            reload_lane <= 2'd0;
            reload_slice <= 2'd0;
            reload_set <= 4'd0;
            reload_pending <= 4'd0;
            drain_window <= 1'b0;
            update_on <= 1'b0;
            step <= 4'd0;
            active <= 1'b0;
            window <= 1'b0;
            window_timer <= 24'd0;
            init_done <= 1'b0;
            window_done <= 1'b0;
            trims_loaded <= 4'd0;
            trim_apply <= 4'd0;
            image_done <= 1'b0;
            engine_valid <= 1'b0;
            engine_read <= 1'b0;
            engine_clear <= 1'b0;
            engine_addr <= 7'd0;
        end else begin
            window_done <= 1'b0;
            trim_apply <= 4'd0;
            image_done <= 1'b0;
            engine_valid <= 1'b0;
            engine_read <= 1'b0;
            engine_clear <= 1'b0;

            if (!window_expired)
                window_timer <= window_timer - 24'd1;

            reload_pending <= reload_pending | ~lane_ready | {4{reload_request}};
            reload_set <= reload_set & lane_ready;
            trims_loaded <= trims_loaded & lane_ready;

            case (state)
                // Clear the banks and images
                INIT: begin
                    engine_valid <= ~init_count[8] & ~init_count[7];
                    engine_clear <= 1'b1;
                    engine_addr <= init_count[6:0];
                    init_count <= init_count + 9'd1;
                    if (init_count == 9'd255)
                        state <= INIT_APPLY;
                end

                // Apply the reset trims
                INIT_APPLY: begin
                    if (apply_ok) begin
                        trim_apply <= lane_ready;
                        trims_loaded <= lane_ready;
                        reload_pending <= (reload_pending & ~lane_ready) | ~lane_ready | {4{reload_request}};
                        init_done <= 1'b1;
                        window <= 1'b0;
                        window_timer <= window_length - 24'd1;
                        state <= IDLE;
                    end
                end

                // Issue the first drain read with the swap, so that it meets the
                // closing window's last feed write through the bank bypass. After a
                // drain the swap waits for the last clear to leave the arbiter, so
                // the window reopens in the cycle in which that clear is written.
                // A reload, and a swap with updates on, also wait until the lanes
                // they write have copied the last apply, because the drain writes
                // lane 0's slice 0 words within its first frame.
                IDLE: begin
                    if (image_request) begin
                        state <= IMAGE;
                    end else if (|reload_ready) begin
                        if (!(|(reload_ready & copy_wait))) begin
                            reload_set <= reload_ready;
                            reload_pending <= (reload_pending & ~reload_ready) | ~lane_ready | {4{reload_request}};
                            reload_lane <= 2'd0;
                            reload_slice <= 2'd0;
                            bit_index <= 4'd0;
                            state <= RELOAD;
                        end
                    end else if (window_expired && !engine_valid && !(upd_enable && |copy_wait)) begin
                        window <= ~window;
                        drain_window <= window;
                        window_timer <= window_length - 24'd1;
                        update_on <= upd_enable;
                        step <= upd_step;
                        pair <= 4'd0;
                        drain_bin <= 2'd1;
                        engine_valid <= 1'b1;
                        engine_read <= 1'b1;
                        engine_clear <= 1'b1;
                        engine_addr <= {window, 4'd0, 2'd0};
                        state <= DRAIN;
                    end
                end

                // Serve the register port
                IMAGE: begin
                    state <= IMAGE_WAIT;
                end

                IMAGE_WAIT: begin
                    if (image_reply) begin
                        image_done <= 1'b1;
                        state <= IMAGE_END;
                    end
                end

                IMAGE_END: begin
                    state <= IDLE;
                end

                // Drain the bins of a pair
                DRAIN: begin
                    engine_valid <= 1'b1;
                    engine_read <= 1'b1;
                    engine_clear <= 1'b1;
                    engine_addr <= {drain_window, pair, drain_bin};
                    drain_bin <= drain_bin + 2'd1;
                    if (drain_bin == 2'd3) begin
                        if (update_on) begin
                            state <= COLLECT;
                        end else if (pair == 4'd15) begin
                            window_done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            pair <= pair + 4'd1;
                        end
                    end
                end

                COLLECT: begin
                    if (collected) begin
                        bit_index <= 4'd0;
                        state <= UPDATE;
                    end
                end

                // Read the image words
                UPDATE: begin
                    bit_index <= bit_index + 4'd1;
                    if (last_bit) begin
                        if (pair == 4'd15) begin
                            state <= FLUSH;
                        end else begin
                            pair <= pair + 4'd1;
                            state <= DRAIN;
                        end
                    end
                end

                FLUSH: begin
                    if (pipe_empty)
                        state <= APPLY;
                end

                // Swap the images
                APPLY: begin
                    if (apply_ok) begin
                        trim_apply <= trims_loaded & lane_ready;
                        active <= ~active;
                        window_done <= 1'b1;
                        state <= IDLE;
                    end
                end

                // Reload the waiting lanes
                RELOAD: begin
                    if (reload_set[reload_lane]) begin
                        bit_index <= bit_index + 4'd1;
                        if (last_bit) begin
                            bit_index <= 4'd0;
                            reload_slice <= reload_slice + 2'd1;
                        end
                    end
                    // Restart the word count for the next lane. A lane that goes into reset
                    // leaves the set mid-load, and the next lane must still start at word 0.
                    if (!reload_set[reload_lane] || (last_bit && reload_slice == 2'd3)) begin
                        bit_index <= 4'd0;
                        reload_slice <= 2'd0;
                        reload_lane <= reload_lane + 2'd1;
                        if (reload_lane == 2'd3)
                            state <= RELOAD_FLUSH;
                    end
                end

                RELOAD_FLUSH: begin
                    if (pipe_empty)
                        state <= RELOAD_APPLY;
                end

                RELOAD_APPLY: begin
                    if (apply_ok) begin
                        trim_apply <= reload_set & lane_ready;
                        trims_loaded <= (trims_loaded | reload_set) & lane_ready;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Shift the pipeline tags
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            out_valid <= 1'b0;
            data_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            read_valid <= read_issue;
            out_valid <= read_valid;
            data_valid <= out_valid;
            result_valid <= data_valid & (data_kind != KIND_IMAGE);
        end
        read_kind <= issue_kind;
        read_tag <= issue_addr;
        out_kind <= read_kind;
        out_tag <= read_tag;
        data_kind <= out_kind;
        data_tag <= out_tag;
        result_kind <= data_kind;
        result_tag <= data_tag;
    end

    // Register the image word
    wire [63:0] image_word_0;
    wire [63:0] image_word_1;

    always @(posedge clk) begin
        if (out_valid)
            data_word <= active ? image_word_1 : image_word_0;
    end

    // Step the four trims
    wire [47:0] stepped_trims;

    genvar bin;
    generate
        for (bin = 0; bin < 4; bin = bin + 1) begin : trim_step
            wire [11:0] trim_old = data_word[12*bin +: 12];
            wire        positive = positive_bins[14*bin + data_tag[3:0]];
            wire        negative = negative_bins[14*bin + data_tag[3:0]];
            wire [12:0] trim_wide = {trim_old[11], trim_old};
            wire [12:0] trim_up = trim_wide + {9'd0, step};
            wire [12:0] trim_down = trim_wide - {9'd0, step};
            wire [11:0] up_sat = (trim_up[12:11] == 2'b01) ? 12'h7FF : trim_up[11:0];
            wire [11:0] down_sat = (trim_down[12:11] == 2'b10) ? 12'h800 : trim_down[11:0];

            assign stepped_trims[12*bin +: 12] = negative ? up_sat : (positive ? down_sat : trim_old);
        end
    endgenerate

    always @(posedge clk) begin
        if (data_valid)
            result_trims <= (data_kind == KIND_UPDATE) ? stepped_trims : data_word[47:0];
    end

    // Answer the register port
    always @(posedge clk) begin
        if (image_reply)
            image_rdata <= image_high ? data_word[63:32] : data_word[31:0];
    end

    // Register the image RAM controls
    wire image_commit = image_reply & image_write;
    wire stage_write = result_valid & (result_kind == KIND_UPDATE);
    wire init_write = state == INIT;

    wire [63:0] merged_word = image_high ? {16'h0000, image_wdata[15:0], data_word[31:0]} :
                                           {data_word[63:32], image_wdata};

    reg        image_ce_0;
    reg        image_we_0;
    reg [7:0]  image_addr_0;
    reg        image_ce_1;
    reg        image_we_1;
    reg [7:0]  image_addr_1;
    reg [63:0] image_wdata_shared;

    wire active_access = read_issue | image_commit;
    wire [7:0] active_addr = image_commit ? image_addr : issue_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            image_ce_0 <= 1'b0;
            image_we_0 <= 1'b0;
            image_addr_0 <= 8'd0;
            image_ce_1 <= 1'b0;
            image_we_1 <= 1'b0;
            image_addr_1 <= 8'd0;
        end else if (init_write) begin
            image_ce_0 <= 1'b1;
            image_we_0 <= 1'b1;
            image_addr_0 <= init_count[7:0];
            image_ce_1 <= 1'b1;
            image_we_1 <= 1'b1;
            image_addr_1 <= init_count[7:0];
        end else if (active) begin
            image_ce_0 <= stage_write;
            image_we_0 <= stage_write;
            image_addr_0 <= result_tag;
            image_ce_1 <= active_access;
            image_we_1 <= image_commit;
            image_addr_1 <= active_addr;
        end else begin
            image_ce_0 <= active_access;
            image_we_0 <= image_commit;
            image_addr_0 <= active_addr;
            image_ce_1 <= stage_write;
            image_we_1 <= stage_write;
            image_addr_1 <= result_tag;
        end
    end

    always @(posedge clk) begin
        if (init_write)
            image_wdata_shared <= 64'd0;
        else if (image_commit)
            image_wdata_shared <= merged_word;
        else if (stage_write)
            image_wdata_shared <= {16'h0000, result_trims};
    end

    ram_sp_256x64 image_0 (
        .clk   (clk),
        .ce    (image_ce_0),
        .we    (image_we_0),
        .addr  (image_addr_0),
        .wdata (image_wdata_shared),
        .rdata (image_word_0)
    );

    ram_sp_256x64 image_1 (
        .clk   (clk),
        .ce    (image_ce_1),
        .we    (image_we_1),
        .addr  (image_addr_1),
        .wdata (image_wdata_shared),
        .rdata (image_word_1)
    );

    // Drive each lane's trim port
    wire [31:0] trim_word = {result_trims[47:40], result_trims[35:28], result_trims[23:16], result_trims[11:4]};

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : trim_port
            wire lane_write = result_valid & (result_tag[7:6] == lane);

            always @(posedge clk) begin
                if (!rst_n) begin
                    trim_wen[lane] <= 1'b0;
                    trim_addr[6*lane +: 6] <= 6'd0;
                end else begin
                    trim_wen[lane] <= lane_write;
                    if (lane_write)
                        trim_addr[6*lane +: 6] <= result_tag[5:0];
                end
            end

            always @(posedge clk) begin
                if (lane_write)
                    trim_wdata[32*lane +: 32] <= trim_word;
            end
        end
    endgenerate

endmodule
