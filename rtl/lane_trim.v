// Active and shadow trim registers

module lane_trim #(
    parameter NUM_BINS = 4
) (
    input                       clk,
    input                       rst_n,
    input                       scan_en,
    input                       trim_wen,
    input  [5:0]                trim_addr,
    input  [31:0]               trim_wdata,
    input                       trim_apply,
    input                       tick,
    output [NUM_BINS*448-1:0]   active_trims,
    output reg                  copy,
    output reg                  trims_loaded
);

    localparam ROW_WIDTH = NUM_BINS * 8;

    // Register the trim port
    reg                 write_enable;
    reg [5:0]           write_address;
    reg [ROW_WIDTH-1:0] write_data;
    reg                 apply;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            apply <= 1'b0;
        end else begin
            write_enable <= trim_wen;
            apply <= trim_apply;
        end
    end

    always @(posedge clk) begin
        write_address <= trim_addr;
        write_data <= trim_wdata[ROW_WIDTH-1:0];
    end

    // Schedule the copy for the first read of the next frame. A tick seen
    // together with an apply takes the older request only, so that apply
    // waits for the following tick.
    reg pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            copy <= 1'b0;
        end else if (tick) begin
            pending <= apply;
            copy <= pending;
        end else begin
            pending <= pending | apply;
            copy <= 1'b0;
        end
    end

    // Check that no shadow row is written while an earlier apply waits for
    // its copy, since the copy would take that word one update early. A write
    // registered together with its apply belongs in that copy. The check
    // starts at the first reset, because the registers hold no state before
    // it.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= reset_seen | !rst_n;
        if (reset_seen && rst_n)
            assert (!(write_enable && pending));
    end

    always @(posedge clk) begin
        if (!rst_n)
            trims_loaded <= 1'b0;
        else if (copy)
            trims_loaded <= 1'b1;
    end

    // Write zeros to every shadow row during reset
    wire [ROW_WIDTH-1:0] row_data = write_data & {ROW_WIDTH{rst_n}};

    // Shadow and active rows, one per slice and bit. The active rows also
    // load during reset, so they read the cleared shadow after the second
    // reset cycle.
    genvar slice;
    genvar bit_number;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slices
            for (bit_number = 0; bit_number < 14; bit_number = bit_number + 1) begin : bits
                wire                 shadow_clk;
                wire                 active_clk;
                reg  [ROW_WIDTH-1:0] shadow_row;
                reg  [ROW_WIDTH-1:0] active_row;
                wire                 row_write = write_enable && write_address == (slice * 16 + bit_number);

                clk_gate shadow_gate (
                    .clk       (clk),
                    .enable    (row_write || !rst_n),
                    .scan_en   (scan_en),
                    .gated_clk (shadow_clk)
                );

                clk_gate active_gate (
                    .clk       (clk),
                    .enable    (copy || !rst_n),
                    .scan_en   (scan_en),
                    .gated_clk (active_clk)
                );

                always @(posedge shadow_clk) begin
                    shadow_row <= row_data;
                end

                always @(posedge active_clk) begin
                    active_row <= shadow_row;
                end

                assign active_trims[ROW_WIDTH*(slice*14+bit_number) +: ROW_WIDTH] = active_row;
            end
        end
    endgenerate

endmodule
