// Accumulator bank

module acc_bank (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             op_valid,
    input             op_read,
    input             op_clear,
    input      [4:0]  op_addr_high,
    input      [1:0]  op_bin,
    input             op_sign,
    input      [15:0] op_residue,
    output reg        drain_valid,
    output reg        drain_positive,
    output reg        drain_negative
);

    // Register the feed word
    wire feed_clk;

    clk_gate feed_gate (
        .clk       (clk),
        .enable    (op_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (feed_clk)
    );

    reg        feed_valid;
    reg        feed_read;
    reg        feed_clear;
    reg [6:0]  feed_addr;
    reg        feed_sign;
    reg [15:0] feed_residue;

    always @(posedge clk) begin
        if (!rst_n) begin
            feed_valid <= 1'b0;
            feed_read <= 1'b0;
        end else begin
            feed_valid <= op_valid;
            feed_read <= op_valid & op_read;
        end
    end

    always @(posedge feed_clk) begin
        if (!rst_n) begin
            feed_clear <= 1'b0;
            feed_addr <= 7'd0;
        end else begin
            feed_clear <= op_clear;
            feed_addr <= {op_addr_high, op_bin};
        end
        feed_sign <= op_sign;
        feed_residue <= op_residue;
    end

    // Form the signed addend
    wire [16:0] residue_wide = {feed_residue[15], feed_residue};
    wire [16:0] feed_addend = feed_sign ? residue_wide : 17'd0 - residue_wide;

    // Declare the write stage and the bypass
    reg        write_valid;
    reg        write_clear;
    reg        write_drain;
    reg        write_hit;
    reg        take_read;
    reg        take_bypass;
    reg [6:0]  write_addr;
    reg [16:0] write_addend;

    reg        bypass_valid;
    reg [6:0]  bypass_addr;
    reg [63:0] bypass_word;

    // Compare the feed address with the word that the bypass will hold when
    // this op adds. The selects are registered because they fan out to all
    // 64 data bits on the critical path.
    wire [6:0] last_addr = write_valid ? write_addr : bypass_addr;
    wire       feed_hit = (write_valid | bypass_valid) & (last_addr == feed_addr);

    // Register the write stage
    wire write_clk;

    clk_gate write_gate (
        .clk       (clk),
        .enable    (feed_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= feed_valid;
    end

    always @(posedge write_clk) begin
        if (!rst_n) begin
            write_clear <= 1'b0;
            write_drain <= 1'b0;
            write_hit <= 1'b0;
            take_read <= 1'b0;
            take_bypass <= 1'b0;
            write_addr <= 7'd0;
        end else begin
            write_clear <= feed_clear;
            write_drain <= feed_read & feed_clear;
            write_hit <= feed_hit;
            take_read <= ~feed_hit & ~feed_clear;
            take_bypass <= feed_hit & ~feed_clear;
            write_addr <= feed_addr;
        end
        write_addend <= feed_clear ? 17'd0 : feed_addend;
    end

    // Update the bypass on every write
    wire        bypass_clk;
    wire [63:0] write_word;

    clk_gate bypass_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (bypass_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            bypass_valid <= 1'b0;
        else if (write_valid)
            bypass_valid <= 1'b1;
    end

    always @(posedge bypass_clk) begin
        bypass_addr <= write_addr;
        bypass_word <= write_word;
    end

    // Connect the accumulator RAM
    wire [63:0] read_word;

    ram_2p_128x64 ram (
        .clk   (clk),
        .ren   (feed_read),
        .raddr (feed_addr),
        .rdata (read_word),
        .wen   (write_valid),
        .waddr (write_addr),
        .wdata (write_word)
    );

    // Select the read word or the bypass. A clear forces both selects low
    // on the adder copy, so that no gate follows the adders on the critical
    // path from the read data to the write data.
    wire [63:0] add_base = (read_word & {64{take_read}}) | (bypass_word & {64{take_bypass}});
    wire [63:0] drain_word = write_hit ? bypass_word : read_word;

    // Add to the count and the sum
    wire [31:0] count_next = add_base[63:32] + {31'd0, ~write_clear};
    wire [31:0] sum_next = add_base[31:0] + {{15{write_addend[16]}}, write_addend};

    assign write_word = {count_next, sum_next};

    // Classify the drained word. Only its sign and the zero tests go on to
    // the engine, so the drain is registered as two bits instead of 64.
    wire drain_now = write_valid & write_drain;
    wire count_zero = drain_word[63:32] == 32'd0;
    wire sum_zero = drain_word[31:0] == 32'd0;

    always @(posedge clk) begin
        if (!rst_n)
            drain_valid <= 1'b0;
        else
            drain_valid <= drain_now;
        if (drain_now) begin
            drain_positive <= ~count_zero & ~sum_zero & ~drain_word[31];
            drain_negative <= ~count_zero & drain_word[31];
        end
    end

endmodule
