// Marker search and buffer read control

module lane_align (
    input             clk,
    input             rst_n,
    input  [3:0]      write_gray,
    input  [967:0]    entries,
    input             frame_tick,
    input             trims_loaded,
    input             trims_copy,
    output reg        tick,
    output reg        frame_seen,
    output reg        lane_aligned,
    output reg        align_err,
    output            dout_valid,
    output            running,
    output            sample_read,
    output            sample_valid,
    output reg        read_half,
    output reg [4:0]  pair_index,
    output [13:0]     even_decisions,
    output [13:0]     even_dither,
    output [13:0]     odd_decisions,
    output [13:0]     odd_dither,
    output [1:0]      even_previous,
    output [1:0]      odd_previous
);

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] RUN = 2'd2;

    // Synchronize the Gray write pointer
    wire [3:0] gray_synced;

    cdc_sync #(
        .WIDTH (4)
    ) pointer_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (gray_synced)
    );

    wire [3:0] write_binary = {
        gray_synced[3],
        ^gray_synced[3:2],
        ^gray_synced[3:1],
        ^gray_synced[3:0]
    };

    // Check the marker of the newest entry one cycle before it becomes
    // visible, so that frame_seen and the visible count rise together
    reg [3:0] write_count;
    reg [3:0] visible_count;
    reg [3:0] marker_entry;
    reg       newest_marker;
    integer   marker_slot;

    wire [3:0] newest_entry = write_count - 4'd1;

    always @* begin
        newest_marker = 1'b0;
        for (marker_slot = 0; marker_slot < 8; marker_slot = marker_slot + 1) begin
            if (newest_entry[2:0] == marker_slot[2:0])
                newest_marker = entries[121*marker_slot+120];
        end
    end

    wire       marker_found = write_count != visible_count && newest_marker;
    wire [3:0] marker_next = marker_found ? newest_entry : marker_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_count <= 4'd0;
            visible_count <= 4'd0;
            marker_entry <= 4'd0;
            frame_seen <= 1'b0;
            tick <= 1'b0;
        end else begin
            write_count <= write_binary;
            visible_count <= write_count;
            marker_entry <= marker_next;
            frame_seen <= marker_found;
            tick <= frame_tick;
        end
    end

    // Read state
    reg [1:0] state;
    reg       reading;
    reg       frame_done;
    reg [3:0] read_entry;

    // Check occupancy where an entry is read whole. The entry must be
    // visible and at most 6 entries behind the visible count. One entry more
    // and its slot is written again, 16 core cycles after the first write
    // landed, before the stage 1 registers take it.
    wire [3:0] read_ahead = visible_count - read_entry;
    wire       read_fail = reading && !read_half && (read_ahead == 4'd0 || read_ahead > 4'd6);

    // Join a tick from WAIT only at a margin of 1 or more, with the held
    // marker visible in the tick cycle and no new marker arriving in it.
    // Until this frame's marker shows, the held one is the previous frame's,
    // which has the same 4-bit pointer and lies 0 or 8 to 15 entries back,
    // so the lane skips the tick and raises no error.
    wire [3:0] marker_ahead = visible_count - marker_entry;
    wire       marker_ready = !marker_found && marker_ahead != 4'd0 && marker_ahead <= 4'd7;

    wire frame_start = tick && (state == RUN || (state == WAIT && marker_ready));
    // At a regular tick the last pair is read in the tick's own cycle, before
    // frame_done is set, so that cycle counts as the end of the frame too.
    wire frame_end = frame_done || (reading && pair_index == 5'd31);
    wire order_fail = frame_start && state == RUN && frame_end && marker_next != read_entry + 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= SEARCH;
            reading <= 1'b0;
            frame_done <= 1'b0;
            read_entry <= 4'd0;
            read_half <= 1'b0;
            pair_index <= 5'd0;
            align_err <= 1'b0;
        end else begin
            align_err <= read_fail || order_fail;

            if (read_fail) begin
                state <= SEARCH;
                reading <= 1'b0;
                frame_done <= 1'b0;
            end else if (frame_start) begin
                state <= RUN;
                reading <= 1'b1;
                frame_done <= 1'b0;
                read_entry <= marker_next;
                read_half <= 1'b0;
                pair_index <= 5'd0;
            end else begin
                if (state == SEARCH && marker_found)
                    state <= WAIT;

                if (reading) begin
                    read_half <= ~read_half;
                    pair_index <= pair_index + 5'd1;
                    if (pair_index == 5'd31) begin
                        reading <= 1'b0;
                        frame_done <= 1'b1;
                    end else if (read_half) begin
                        read_entry <= read_entry + 4'd1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            lane_aligned <= 1'b0;
        else
            lane_aligned <= state == RUN && trims_loaded;
    end

    // Delay the read valid through the five corrector stages
    reg [4:0] valid_stage;

    always @(posedge clk) begin
        if (!rst_n)
            valid_stage <= 5'd0;
        else
            valid_stage <= {valid_stage[3:0], sample_valid};
    end

    assign dout_valid = valid_stage[4];

    assign running = state == RUN;
    assign sample_read = reading;
    assign sample_valid = reading && !read_fail && (trims_loaded || trims_copy);

    // Read the entry whole in its first cycle: decisions, dither bits and the
    // previous entry's decisions 0 and 1, two bits a position
    reg [119:0] read_word;
    integer     read_slot;

    always @* begin
        read_word = 120'd0;
        for (read_slot = 0; read_slot < 8; read_slot = read_slot + 1) begin
            if (read_entry[2:0] == read_slot[2:0])
                read_word = entries[121*read_slot +: 120];
        end
    end

    // Hold positions 2 and 3 for the second cycle, so that the slot is no
    // longer read once the first pair has left it
    reg [59:0] second_pair;

    always @(posedge clk) begin
        if (!read_half)
            second_pair <= {read_word[119:116], read_word[111:84], read_word[55:28]};
    end

    assign even_decisions = read_half ? second_pair[13:0] : read_word[13:0];
    assign odd_decisions = read_half ? second_pair[27:14] : read_word[27:14];
    assign even_dither = read_half ? second_pair[41:28] : read_word[69:56];
    assign odd_dither = read_half ? second_pair[55:42] : read_word[83:70];
    assign even_previous = read_half ? second_pair[57:56] : read_word[113:112];
    assign odd_previous = read_half ? second_pair[59:58] : read_word[115:114];

endmodule
