// Frame tick placement

module align_ctrl (
    input            clk,
    input            rst_n,
    input      [3:0] frame_seen,
    input      [3:0] lane_aligned,
    input      [3:0] lane_ready,
    output reg [3:0] frame_tick,
    output reg       tick_now,
    output           tick_next,
    output reg       running,
    output           withhold,
    output reg       tick_moved,
    output reg [3:0] aligned
);

    // Register the lane status ports
    reg [3:0] seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen <= 4'd0;
            aligned <= 4'd0;
        end else begin
            seen <= frame_seen;
            aligned <= lane_aligned;
        end
    end

    reg        scheduled;
    reg [4:0]  countdown;
    reg [5:0]  phase;
    reg        withhold_hold;
    reg [3:0]  placed;
    reg [3:0]  reported;
    reg [3:0]  reported_waiting;
    reg [19:0] margins;
    reg        collecting;
    reg [3:0]  collect_age;
    reg [3:0]  collected;
    reg [3:0]  report_age;
    reg [3:0]  early;
    reg [2:0]  early_count;

    assign tick_next = scheduled & (countdown == 5'd0);
    assign withhold = withhold_hold | ~running;

    // Measure each marker against the tick it belongs to. A marker counts
    // for a tick from 15 cycles before its first read to 15 cycles after it,
    // and the margin is kept with an offset of 16 so that it compares
    // unsigned. Every ready lane is measured, waiting lanes included.
    wire       after_tick = running & ~scheduled & (phase <= 6'd18);
    wire       before_tick = running & scheduled & (countdown <= 5'd11);
    wire [4:0] margin_now = after_tick ? (5'd19 - phase[4:0]) : (countdown + 5'd20);
    wire [3:0] member = (placed | aligned) & lane_ready;

    // Take a waiting lane's report more than 10 cycles after the first read,
    // the decision cycle included, for the next tick. Its margin for a tick
    // 32 cycles later is 16 to 21, so it always needs a pull-in.
    wire       split_tick = running & ~scheduled & (phase >= 6'd14) & (phase <= 6'd19);
    wire [3:0] split = seen & lane_ready & ~member & {4{split_tick}};
    wire [3:0] accept = seen & lane_ready & {4{after_tick | before_tick}} & ~split;
    wire [3:0] accept_waiting = accept & ~member;

    // Pull the coming tick in when a lane reports at margin 11 or more, so
    // that it reads at 10. A re-placement at the decision would act only at
    // the tick after, when a running lane's frame at 11 has already been read.
    wire       pull_in = before_tick & (countdown >= 5'd7) & (|accept);
    wire [4:0] pull = countdown - 5'd6;

    // Place the next tick 10 cycles after the first of those early reports.
    // A report in phase p is at margin 35 - p for a tick 32 cycles after
    // this one, which the countdown loaded at the decision reaches at p - 14.
    wire [2:0] split_count = early == 4'd0 ? phase[2:0] - 3'd6 : early_count;
    wire [4:0] split_countdown = {2'b00, split_count};

    // Find the least margin of the lanes measured for this tick and of the
    // waiting lanes
    reg [4:0] margin_min;
    reg [4:0] waiting_min;
    integer   lane;

    always @* begin
        margin_min = 5'd31;
        waiting_min = 5'd31;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (reported[lane] && margins[5*lane +: 5] < margin_min)
                margin_min = margins[5*lane +: 5];
            if (reported_waiting[lane] && margins[5*lane +: 5] < waiting_min)
                waiting_min = margins[5*lane +: 5];
        end
    end

    // Move late by 1 - m for a waiting lane at margin m, so that it joins at
    // margin 1. A running lane is late only at margin 0 at legal skew, and it
    // moves the tick by one cycle also below 0, where a misplaced marker
    // puts it.
    wire       decide = running & ~scheduled & (phase == 6'd19);
    wire       late = margin_min <= 5'd16;
    wire       late_waiting = waiting_min <= 5'd16;
    wire [4:0] late_countdown = late_waiting ? (5'd28 - waiting_min) : 5'd12;

    // Collect the first markers
    wire       report_now = |(seen & lane_ready);
    wire [3:0] collected_next = (collecting ? collected : 4'd0) | (seen & lane_ready);
    wire       collect_start = collecting | report_now;
    wire       collect_done = ~running & collect_start & (|lane_ready) &
                              ((collected_next & lane_ready) == lane_ready);

    // Count the placement from the newest report, because the collection
    // can also complete when a lane that has not reported goes into reset
    wire [4:0] place_countdown = report_now ? 5'd28 : (5'd27 - {1'b0, report_age});

    // Place and check the tick
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            scheduled <= 1'b0;
            countdown <= 5'd0;
            phase <= 6'd0;
            withhold_hold <= 1'b0;
            placed <= 4'd0;
            reported <= 4'd0;
            reported_waiting <= 4'd0;
            collecting <= 1'b0;
            collect_age <= 4'd0;
            collected <= 4'd0;
            report_age <= 4'd0;
            early <= 4'd0;
            early_count <= 3'd0;
            tick_moved <= 1'b0;
            tick_now <= 1'b0;
            frame_tick <= 4'd0;
        end else begin
            tick_moved <= 1'b0;
            tick_now <= tick_next;
            frame_tick <= {4{tick_next}};
            placed <= placed & lane_ready;

            if (tick_next)
                phase <= 6'd0;
            else if (phase != 6'd63)
                phase <= phase + 6'd1;

            if (tick_next)
                scheduled <= 1'b0;
            else if (pull_in)
                countdown <= 5'd5;
            else if (scheduled)
                countdown <= countdown - 5'd1;

            if (!scheduled && phase == 6'd6)
                withhold_hold <= 1'b0;

            reported <= reported | accept;
            reported_waiting <= reported_waiting | accept_waiting;
            early <= early | split;
            early_count <= split_count;

            if (pull_in) begin
                withhold_hold <= 1'b1;
                tick_moved <= 1'b1;
            end

            if (!running) begin
                placed <= 4'd0;
                if (collect_start)
                    report_age <= report_now ? 4'd0 : report_age + 4'd1;
                if (collect_done) begin
                    running <= 1'b1;
                    scheduled <= 1'b1;
                    countdown <= place_countdown;
                    withhold_hold <= 1'b1;
                    placed <= collected_next & lane_ready;
                    reported <= 4'd0;
                    reported_waiting <= 4'd0;
                    collecting <= 1'b0;
                end else if (collecting) begin
                    collected <= collected_next;
                    collect_age <= collect_age + 4'd1;
                    if (collect_age == 4'd14)
                        collecting <= 1'b0;
                end else if (collect_start) begin
                    collecting <= 1'b1;
                    collect_age <= 4'd0;
                    collected <= collected_next;
                end
            end else if (decide) begin
                reported <= early | split;
                reported_waiting <= early | split;
                early <= 4'd0;
                if (early != 4'd0 || split != 4'd0) begin
                    scheduled <= 1'b1;
                    countdown <= split_countdown;
                    withhold_hold <= 1'b1;
                    tick_moved <= 1'b1;
                end else if (reported == 4'd0) begin
                    running <= 1'b0;
                    collecting <= 1'b0;
                end else if (late) begin
                    scheduled <= 1'b1;
                    countdown <= late_countdown;
                    tick_moved <= 1'b1;
                end else begin
                    scheduled <= 1'b1;
                    countdown <= 5'd11;
                end
            end
        end
    end

    // Store the lane margins
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : margin_store
            always @(posedge clk) begin
                if (accept[index])
                    margins[5*index +: 5] <= pull_in ? 5'd26 : margin_now;
                else if (split[index])
                    margins[5*index +: 5] <= 5'd26;
                else if (pull_in)
                    margins[5*index +: 5] <= margins[5*index +: 5] - pull;
            end
        end
    endgenerate

endmodule
