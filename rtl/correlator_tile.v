// Correlator tile

`include "correlator_config.vh"

module correlator_tile #(
    parameter TAPS_PER_COLUMN = `CORRELATOR_TAPS_PER_COLUMN
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire [255:0] history_even_rd,
    input  wire [255:0] history_odd_rd,
    output wire [255:0] history_even_wr,
    output wire [255:0] history_odd_wr,
    input  wire [7:0]   count,
    input  wire         control_valid,
    input  wire         control_bank,
    input  wire [5:0]   control_frame,
    input  wire         control_restart,
    input  wire         control_copy,
    input  wire         column_in_valid,
    input  wire [2:0]   column_in_hop,
    input  wire [4:0]   column_in_index,
    input  wire [63:0]  column_in_data,
    output wire         column_out_valid,
    output wire [2:0]   column_out_hop,
    output wire [4:0]   column_out_index,
    output wire [63:0]  column_out_data
);

    localparam WORDS = TAPS_PER_COLUMN + 3;

    genvar t;

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // Decode the tap masks from the frame number; invalid rows mask every tap
    wire [TAPS_PER_COLUMN-1:0] mask_next;

    generate
        for (t = 0; t < TAPS_PER_COLUMN; t = t + 1) begin : fill
            if (t < 16) begin : level0
                localparam [5:0] FIRST = t + 1;
                assign mask_next[t] = control_frame >= FIRST;
            end else if (t < 24) begin : level1
                localparam [5:0] FIRST = 18 + 2 * (t - 16);
                assign mask_next[t] = control_frame[0] & (control_frame >= FIRST);
            end else begin : level2
                localparam [5:0] FIRST = 36 + 4 * (t - 24);
                assign mask_next[t] = (&control_frame[1:0]) & (control_frame >= FIRST);
            end
        end
    endgenerate

    // Select the bank and form the current values ahead of the E2 register,
    // which keeps the adders out of the product stage
    wire [255:0] word_read = control_bank ? history_odd_rd : history_even_rd;
    wire [5:0]   newest_0 = {2'd0, word_read[3:0]} + {2'd0, word_read[7:4]} + {2'd0, word_read[11:8]};
    wire [5:0]   newest_1 = {2'd0, word_read[131:128]} + {2'd0, word_read[135:132]} + {2'd0, word_read[139:136]};

    // Register the row at E2
    reg [255:0] row_word;
    reg [3:0]   current0_0;
    reg [3:0]   current0_1;
    reg [4:0]   current1_0;
    reg [4:0]   current1_1;
    reg [5:0]   current2_0;
    reg [5:0]   current2_1;

    always @(posedge clk) begin
        row_word <= word_read;
        current0_0 <= count[3:0];
        current0_1 <= count[7:4];
        current1_0 <= {1'b0, count[3:0]} + {1'b0, word_read[3:0]};
        current1_1 <= {1'b0, count[7:4]} + {1'b0, word_read[131:128]};
        current2_0 <= {2'd0, count[3:0]} + newest_0;
        current2_1 <= {2'd0, count[7:4]} + newest_1;
    end

    reg                       row_valid;
    reg                       row_level1;
    reg                       row_level2;
    reg [TAPS_PER_COLUMN-1:0] row_mask;
    reg                       row_restart;
    reg                       row_copy;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_level1 <= 1'b0;
            row_level2 <= 1'b0;
            row_mask <= {TAPS_PER_COLUMN{1'b0}};
            row_restart <= 1'b0;
            row_copy <= 1'b0;
        end else begin
            row_valid <= control_valid;
            row_level1 <= control_frame[0];
            row_level2 <= &control_frame[1:0];
            row_mask <= mask_next & {TAPS_PER_COLUMN{control_valid}};
            row_restart <= control_restart;
            row_copy <= control_copy;
        end
    end

    // Split the row by column
    wire [127:0] word_0 = row_word[127:0];
    wire [127:0] word_1 = row_word[255:128];

    // Shift and coarsen into the write-back register at E3
    wire [255:0] shifted;

    history_shift u_history_0 (
        .clk           (clk),
        .word          (word_0),
        .count         (current0_0),
        .level1_enable (row_level1),
        .level2_enable (row_level2),
        .shifted       (shifted[127:0])
    );

    history_shift u_history_1 (
        .clk           (clk),
        .word          (word_1),
        .count         (current0_1),
        .level1_enable (row_level1),
        .level2_enable (row_level2),
        .shifted       (shifted[255:128])
    );

    assign history_even_wr = shifted;
    assign history_odd_wr = shifted;

    // Register the tap products at E3
    wire [WORDS*13-1:0] increment;

    generate
        for (t = 0; t < TAPS_PER_COLUMN; t = t + 1) begin : tap
            if (t < 16) begin : level0
                tap_product #(
                    .WIDTH (4)
                ) u_product (
                    .clk       (clk),
                    .mask      (row_mask[t]),
                    .current_0 (current0_0),
                    .current_1 (current0_1),
                    .entry_0   (word_0[4*t +: 4]),
                    .entry_1   (word_1[4*t +: 4]),
                    .product   (increment[13*t +: 13])
                );
            end else if (t < 24) begin : level1
                tap_product #(
                    .WIDTH (5)
                ) u_product (
                    .clk       (clk),
                    .mask      (row_mask[t]),
                    .current_0 (current1_0),
                    .current_1 (current1_1),
                    .entry_0   (word_0[64+5*(t-16) +: 5]),
                    .entry_1   (word_1[64+5*(t-16) +: 5]),
                    .product   (increment[13*t +: 13])
                );
            end else begin : level2
                tap_product #(
                    .WIDTH (6)
                ) u_product (
                    .clk       (clk),
                    .mask      (row_mask[t]),
                    .current_0 (current2_0),
                    .current_1 (current2_1),
                    .entry_0   (word_0[104+6*(t-24) +: 6]),
                    .entry_1   (word_1[104+6*(t-24) +: 6]),
                    .product   (increment[13*t +: 13])
                );
            end
        end
    endgenerate

    // Register the normalization increments at E3
    reg [4:0] norm0;
    reg [5:0] norm1;
    reg [6:0] norm2;

    always @(posedge clk) begin
        if (row_valid)
            norm0 <= {1'b0, current0_0} + {1'b0, current0_1};
        else
            norm0 <= 5'd0;
        if (row_valid & row_level1)
            norm1 <= {1'b0, current1_0} + {1'b0, current1_1};
        else
            norm1 <= 6'd0;
        if (row_valid & row_level2)
            norm2 <= {1'b0, current2_0} + {1'b0, current2_1};
        else
            norm2 <= 7'd0;
    end

    assign increment[13*TAPS_PER_COLUMN +: 13] = {8'd0, norm0};
    assign increment[13*(TAPS_PER_COLUMN+1) +: 13] = {7'd0, norm1};
    assign increment[13*(TAPS_PER_COLUMN+2) +: 13] = {6'd0, norm2};

    // Register the accumulator strobes at E3. They stay high in reset, and
    // reset reaches the accumulators and shadows only through them: the
    // increments are zero from the second reset edge, the accumulators from
    // the third and the shadows from the fourth, so rst_n must stay low for
    // at least four cycles.
    reg product_clear;
    reg product_copy;
    reg level1_open;
    reg level2_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_clear <= 1'b1;
            product_copy <= 1'b1;
            level1_open <= 1'b1;
            level2_open <= 1'b1;
        end else begin
            product_clear <= row_restart;
            product_copy <= row_copy;
            level1_open <= (row_valid & row_level1) | row_restart;
            level2_open <= (row_valid & row_level2) | row_restart;
        end
    end

    // Accumulate at E4, taps first and then the level sums
    wire [WORDS*44-1:0] shadow;

    generate
        for (t = 0; t < WORDS; t = t + 1) begin : word
            localparam LEVEL = (t >= TAPS_PER_COLUMN) ? t - TAPS_PER_COLUMN : (t < 16) ? 0 : (t < 24) ? 1 : 2;

            tap_accumulator #(
                .GATED (LEVEL != 0)
            ) u_accumulator (
                .clk              (clk),
                .scan_en          (scan_en),
                .accumulator_open ((LEVEL == 2) ? level2_open : level1_open),
                .shadow_open      (product_copy),
                .clear            (product_clear),
                .increment        (increment[13*t +: 13]),
                .shadow           (shadow[44*t +: 44])
            );
        end
    endgenerate

    // Read the shadows over the column bus
    column_node #(
        .WORDS (WORDS)
    ) u_column (
        .clk       (clk),
        .rst_n     (rst_n),
        .shadow    (shadow),
        .in_valid  (column_in_valid),
        .in_hop    (column_in_hop),
        .in_index  (column_in_index),
        .in_data   (column_in_data),
        .out_valid (column_out_valid),
        .out_hop   (column_out_hop),
        .out_index (column_out_index),
        .out_data  (column_out_data)
    );

endmodule
