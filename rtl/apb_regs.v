// APB3 register port

module apb_regs (
    input             pclk,
    input             presetn,
    input             core_ready_pclk,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [11:0] apb_paddr,
    input      [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg        apb_pready,
    output reg        apb_pslverr,
    input             clk,
    input             rst_n,
    output reg        dither_enable,
    output reg        trim_enable,
    output reg        upd_enable,
    output reg [3:0]  upd_step,
    output reg [23:0] win_len,
    output reg        reload_request,
    input      [3:0]  lane_aligned,
    input      [3:0]  trims_loaded,
    input             init_done,
    input             busy,
    input             window,
    input             out_valid,
    input      [3:0]  align_err,
    input             tick_moved,
    input             skipped,
    input             dropped,
    input             window_done,
    output reg        image_request,
    output            image_write,
    output     [7:0]  image_addr,
    output            image_high,
    output     [31:0] image_wdata,
    input             image_done,
    input      [31:0] image_rdata
);

    // Bits [7:4] are the metal revision and bits [3:0] the base revision
    localparam [31:0] ID_VALUE = 32'hADCA0003;

    // Synchronize the handshake levels
    reg  request;
    reg  acknowledge;
    wire request_core;
    wire acknowledge_pclk;

    cdc_sync #(
        .WIDTH (1)
    ) request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_core)
    );

    cdc_sync #(
        .WIDTH (1)
    ) acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_pclk)
    );

    // Decode the address
    wire addr_id = apb_paddr[11:2] == 10'd0;
    wire addr_register = (apb_paddr[11:2] != 10'd0) & (apb_paddr[11:2] <= 10'd8);
    wire addr_image = (apb_paddr[11:10] == 2'b01) | (apb_paddr[11:10] == 2'b10);
    wire addr_core = addr_register | addr_image;

    // Hold address and data stable until the core answers. While the core
    // is in reset, a core access ends at once with an error and a waiting
    // request is withdrawn.
    reg        waiting;
    reg [11:2] request_addr;
    reg        request_write;
    reg [31:0] request_wdata;
    reg [31:0] answer_data;

    wire access = apb_psel & ~apb_pready & ~waiting;

    // Cancel a waiting request two cycles after the core reset is seen. An
    // answer the core gave just before its reset is then already through
    // acknowledge_sync, so a performed access is never answered with an error.
    reg [1:0] cancel_count;
    wire      cancel_due = cancel_count == 2'd2;

    always @(posedge pclk) begin
        if (!presetn || !waiting || core_ready_pclk)
            cancel_count <= 2'd0;
        else if (!cancel_due)
            cancel_count <= cancel_count + 2'd1;
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            waiting <= 1'b0;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;

            if (waiting) begin
                if (acknowledge_pclk) begin
                    waiting <= 1'b0;
                    request <= 1'b0;
                    apb_pready <= 1'b1;
                    apb_prdata <= answer_data;
                end else if (cancel_due) begin
                    waiting <= 1'b0;
                    request <= 1'b0;
                    apb_pready <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata <= 32'd0;
                end
            end else if (access) begin
                if (addr_id) begin
                    apb_pready <= 1'b1;
                    apb_prdata <= apb_pwrite ? 32'd0 : ID_VALUE;
                end else if (!addr_core || !core_ready_pclk) begin
                    apb_pready <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata <= 32'd0;
                end else if (!acknowledge_pclk) begin
                    waiting <= 1'b1;
                    request <= 1'b1;
                end
            end
        end
    end

    always @(posedge pclk) begin
        if (access && !waiting) begin
            request_addr <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_wdata <= apb_pwdata;
        end
    end

    // Serve requests in the core
    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_EXEC = 2'd1;
    localparam [1:0] CORE_IMAGE = 2'd2;
    localparam [1:0] CORE_ANSWER = 2'd3;

    reg [1:0]  core_state;
    reg        armed;
    reg        abandoned;
    reg [11:2] core_addr;
    reg        core_write;
    reg [31:0] core_wdata;

    // Count the events
    reg [15:0] align_err_count;
    reg [15:0] tick_move_count;
    reg [31:0] skip_count;
    reg [31:0] drop_count;
    reg [31:0] window_count;
    reg [3:0]  align_err_seen;
    reg [3:0]  align_err_flag;

    wire [2:0]  align_err_sum = {2'd0, align_err_seen[0]} + {2'd0, align_err_seen[1]} +
                                {2'd0, align_err_seen[2]} + {2'd0, align_err_seen[3]};
    wire [16:0] align_err_next = {1'b0, align_err_count} + {14'd0, align_err_sum};
    wire [32:0] skip_next = {1'b0, skip_count} + 33'd8;

    always @(posedge clk) begin
        if (!rst_n) begin
            align_err_seen <= 4'd0;
            align_err_count <= 16'd0;
            tick_move_count <= 16'd0;
            skip_count <= 32'd0;
            drop_count <= 32'd0;
            window_count <= 32'd0;
        end else begin
            align_err_seen <= align_err;
            align_err_count <= align_err_next[16] ? 16'hFFFF : align_err_next[15:0];
            if (tick_moved && tick_move_count != 16'hFFFF)
                tick_move_count <= tick_move_count + 16'd1;
            if (skipped)
                skip_count <= skip_next[32] ? 32'hFFFFFFFF : skip_next[31:0];
            if (dropped && drop_count != 32'hFFFFFFFF)
                drop_count <= drop_count + 32'd1;
            if (window_done)
                window_count <= window_count + 32'd1;
        end
    end

    // Select the read value
    wire [31:0] ctrl_value = {23'd0, 1'b0, upd_step, 1'b0, upd_enable, trim_enable, dither_enable};
    wire [31:0] status_value = {16'd0, align_err_flag, out_valid, window, busy, init_done, trims_loaded, lane_aligned};
    reg  [31:0] register_value;

    always @* begin
        case (core_addr[5:2])
            4'd1: register_value = ctrl_value;
            4'd2: register_value = {8'd0, win_len};
            4'd3: register_value = status_value;
            4'd4: register_value = {16'd0, align_err_count};
            4'd5: register_value = {16'd0, tick_move_count};
            4'd6: register_value = skip_count;
            4'd7: register_value = drop_count;
            4'd8: register_value = window_count;
            default: register_value = 32'd0;
        endcase
    end

    wire core_image = core_addr[11] | core_addr[10];

    // STATUS.ALIGN_ERR: bit n is set by lane n's pulse and cleared by a write of 1 from software. A pulse in the
    // cycle of the clear sets the bit again.
    wire       status_write = core_state == CORE_EXEC && !core_image && core_write && core_addr[5:2] == 4'd3;
    wire [3:0] align_err_clear = status_write ? core_wdata[15:12] : 4'd0;

    always @(posedge clk) begin
        if (!rst_n)
            align_err_flag <= 4'd0;
        else
            align_err_flag <= align_err_seen | (align_err_flag & ~align_err_clear);
    end

    // Take a request only after the request level has been seen low since
    // reset, so a request left up from before a core reset is never served.
    // A request withdrawn while in service completes without an answer.
    always @(posedge clk) begin
        if (!rst_n) begin
            core_state <= CORE_IDLE;
            armed <= 1'b0;
            abandoned <= 1'b0;
            if (!request_core)
                acknowledge <= 1'b0;
            image_request <= 1'b0;
            reload_request <= 1'b0;
            dither_enable <= 1'b1;
            trim_enable <= 1'b1;
            upd_enable <= 1'b1;
            upd_step <= 4'd1;
            win_len <= 24'h020000;
        end else begin
            reload_request <= 1'b0;
            if (!request_core)
                armed <= 1'b1;

            case (core_state)
                CORE_IDLE: begin
                    if (armed && request_core) begin
                        abandoned <= 1'b0;
                        core_state <= CORE_EXEC;
                    end
                end

                CORE_EXEC: begin
                    if (!request_core)
                        abandoned <= 1'b1;
                    if (core_image) begin
                        image_request <= 1'b1;
                        core_state <= CORE_IMAGE;
                    end else begin
                        if (core_write && core_addr[5:2] == 4'd1) begin
                            dither_enable <= core_wdata[0];
                            trim_enable <= core_wdata[1];
                            upd_enable <= core_wdata[2];
                            upd_step <= core_wdata[7:4];
                            reload_request <= core_wdata[8];
                        end
                        if (core_write && core_addr[5:2] == 4'd2)
                            win_len <= core_wdata[23:0];
                        if (abandoned || !request_core) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            acknowledge <= 1'b1;
                            core_state <= CORE_ANSWER;
                        end
                    end
                end

                CORE_IMAGE: begin
                    if (!request_core)
                        abandoned <= 1'b1;
                    if (image_done) begin
                        image_request <= 1'b0;
                        if (abandoned || !request_core) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            acknowledge <= 1'b1;
                            core_state <= CORE_ANSWER;
                        end
                    end
                end

                CORE_ANSWER: begin
                    if (!request_core) begin
                        acknowledge <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end

                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Capture the request and hold the answer
    always @(posedge clk) begin
        if (core_state == CORE_IDLE && armed && request_core) begin
            core_addr <= request_addr;
            core_write <= request_write;
            core_wdata <= request_wdata;
        end
        if (core_state == CORE_EXEC && !core_image)
            answer_data <= core_write ? 32'd0 : register_value;
        if (core_state == CORE_IMAGE && image_done)
            answer_data <= core_write ? 32'd0 : image_rdata;
    end

    assign image_write = core_write;
    assign image_addr = {core_addr[11], core_addr[9:3]};
    assign image_high = core_addr[2];
    assign image_wdata = core_wdata;

endmodule
