// Tap product of both columns

module tap_product #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             mask,
    input  wire [WIDTH-1:0] current_0,
    input  wire [WIDTH-1:0] current_1,
    input  wire [WIDTH-1:0] entry_0,
    input  wire [WIDTH-1:0] entry_1,
    output reg  [12:0]      product
);

    localparam PAD = 13 - WIDTH;

    // Mask at the entries, which settle before the current values
    wire [12:0] masked_0 = {{PAD{1'b0}}, entry_0 & {WIDTH{mask}}};
    wire [12:0] masked_1 = {{PAD{1'b0}}, entry_1 & {WIDTH{mask}}};
    wire [12:0] wide_0 = {{PAD{1'b0}}, current_0};
    wire [12:0] wide_1 = {{PAD{1'b0}}, current_1};

    // Register the sum of the column products
    always @(posedge clk)
        product <= wide_0 * masked_0 + wide_1 * masked_1;

endmodule
