// Unknown outputs after reset

`timescale 1ns/1ps

module reset_xsim_tb;

    localparam real CORE_NS = 0.941176;
    localparam real LANE_NS = 2.0 * CORE_NS;
    localparam real APB_NS = 10.0;
    localparam integer CHECK_CYCLES = 1000;

    reg clk_core = 1'b0;
    reg [3:0] lclk = 4'b0;
    reg pclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg [3:0] rst_lane_n = 4'b0;
    reg presetn = 1'b0;
    reg [55:0] adc_dec [0:3];
    reg [55:0] adc_dith [0:3];
    reg [3:0] adc_frame = 4'b0;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'h0;
    reg [31:0] apb_pwdata = 32'h0;
    reg scan_en = 1'b0;
    reg [9:0] scan_in = 10'h0;

    wire [55:0] adc_prbs [0:3];
    wire [111:0] dout;
    wire dout_valid;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [9:0] scan_out;

    adccal dut (
        .clk_core (clk_core), .lclk0 (lclk[0]), .lclk1 (lclk[1]), .lclk2 (lclk[2]), .lclk3 (lclk[3]),
        .pclk (pclk), .rst_core_n (rst_core_n), .rst_lane0_n (rst_lane_n[0]), .rst_lane1_n (rst_lane_n[1]),
        .rst_lane2_n (rst_lane_n[2]), .rst_lane3_n (rst_lane_n[3]), .presetn (presetn),
        .adc0_dec (adc_dec[0]), .adc0_dith (adc_dith[0]), .adc0_frame (adc_frame[0]), .adc0_prbs (adc_prbs[0]),
        .adc1_dec (adc_dec[1]), .adc1_dith (adc_dith[1]), .adc1_frame (adc_frame[1]), .adc1_prbs (adc_prbs[1]),
        .adc2_dec (adc_dec[2]), .adc2_dith (adc_dith[2]), .adc2_frame (adc_frame[2]), .adc2_prbs (adc_prbs[2]),
        .adc3_dec (adc_dec[3]), .adc3_dith (adc_dith[3]), .adc3_frame (adc_frame[3]), .adc3_prbs (adc_prbs[3]),
        .dout (dout), .dout_valid (dout_valid),
        .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
        .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
        .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
    );

    // Clocks, each lane at its own phase
    always #(CORE_NS / 2.0) clk_core = ~clk_core;
    always #(APB_NS / 2.0) pclk = ~pclk;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            initial begin
                #(0.3 * lane);
                forever #(LANE_NS / 2.0) lclk[lane] = ~lclk[lane];
            end

            // Present a counting sample and a marker every 16 lane cycles
            integer lane_cycle = 0;
            initial begin
                adc_dec[lane] = 56'h0;
                adc_dith[lane] = 56'h0;
            end
            always @(posedge lclk[lane]) begin
                lane_cycle <= lane_cycle + 1;
                adc_dec[lane] <= {4{lane_cycle[13:0]}};
                adc_dith[lane] <= {4{~lane_cycle[13:0]}};
                adc_frame[lane] <= (lane_cycle % 16) == 15;
            end
        end
    endgenerate

    // Resets at the specification's least lengths, or one left out by +skip_reset=NAME
    reg [8*16-1:0] skipped;
    integer errors = 0;
    integer valid_cycles = 0;
    integer reads = 0;
    reg checking = 1'b0;
    realtime released;


    task check_bus(input [8*16-1:0] name, input [111:0] value, input integer width);
        integer index;
        begin
            for (index = 0; index < width; index = index + 1)
                if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
                    if (errors < 10)
                        $display("reset_xsim: %0.3f ns: %0s[%0d] is %b", $realtime, name, index, value[index]);
                    errors = errors + 1;
                end
        end
    endtask

    initial begin
        if (!$value$plusargs("skip_reset=%s", skipped))
            skipped = "";
        if (skipped == "rst_core_n") rst_core_n = 1'b1;
        if (skipped == "rst_lane_n") rst_lane_n = 4'hF;
        if (skipped == "presetn") presetn = 1'b1;
        if (skipped != "")
            $display("reset_xsim: %0s is never asserted", skipped);
        fork
            begin
                repeat (8) @(posedge clk_core);
                rst_lane_n = 4'hF;
            end
            begin
                repeat (32) @(posedge clk_core);
                rst_core_n = 1'b1;
            end
            begin
                repeat (3) @(posedge pclk);
                presetn = 1'b1;
            end
        join
        released = $realtime;
        checking = 1'b1;
        $display("reset_xsim: every reset released at %0.3f ns, checking %0d core cycles", released, CHECK_CYCLES);
    end

    // Control outputs and the PRBS of every lane must be known in every cycle after reset
    always @(negedge clk_core) if (checking) begin
        check_bus("dout_valid", dout_valid, 1);
        check_bus("scan_out", scan_out, 10);
        if (dout_valid === 1'b1) begin
            check_bus("dout", dout, 112);
            valid_cycles = valid_cycles + 1;
        end
    end
    always @(negedge pclk) if (checking) begin
        check_bus("apb_pready", apb_pready, 1);
        check_bus("apb_pslverr", apb_pslverr, 1);
        if (apb_psel && apb_penable && apb_pready === 1'b1) begin
            check_bus("apb_prdata", apb_prdata, 32);
            reads = reads + 1;
        end
    end
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : prbs_checks
            always @(negedge lclk[lane]) if (checking)
                check_bus(lane == 0 ? "adc0_prbs" : lane == 1 ? "adc1_prbs" : lane == 2 ? "adc2_prbs" : "adc3_prbs",
                          adc_prbs[lane], 56);
        end
    endgenerate

    // Read ID and STATUS once the core has had time to initialise
    task apb_read(input [11:0] address);
        integer wait_cycles;
        begin
            @(posedge pclk);
            apb_psel <= 1'b1;
            apb_paddr <= address;
            apb_pwrite <= 1'b0;
            @(posedge pclk);
            apb_penable <= 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < 64) begin
                @(posedge pclk);
                wait_cycles = wait_cycles + 1;
            end
            $display("reset_xsim: read 0x%03h gives %h after %0d wait states", address, apb_prdata, wait_cycles);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    initial begin
        wait (checking);
        repeat (40) @(posedge pclk);
        apb_read(12'h000);
        apb_read(12'h00C);
    end

    initial begin
        wait (checking);
        repeat (CHECK_CYCLES) @(posedge clk_core);
        $display("reset_xsim: %0d core cycles checked, dout_valid high in %0d, %0d APB reads", CHECK_CYCLES, valid_cycles, reads);
        if (errors == 0)
            $display("RESET_XSIM PASS");
        else
            $display("RESET_XSIM FAIL %0d unknown output samples", errors);
        $finish;
    end

endmodule
