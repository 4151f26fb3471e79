// History shift and coarsening

module history_shift (
    input  wire         clk,
    input  wire [127:0] word,
    input  wire [3:0]   count,
    input  wire         level1_enable,
    input  wire         level2_enable,
    output wire [127:0] shifted
);

    // Split the word by level
    wire [63:0] level0 = word[63:0];
    wire [39:0] level1 = word[103:64];
    wire [23:0] level2 = word[127:104];

    // Sum the two oldest entries as read
    wire [4:0] level1_entry = {1'b0, level0[63:60]} + {1'b0, level0[59:56]};
    wire [5:0] level2_entry = {1'b0, level1[39:35]} + {1'b0, level1[34:30]};

    reg [127:0] shifted_inverted;

    // Shift level 0 every frame and the coarse levels on their frames
    always @(posedge clk) begin
        shifted_inverted[63:0] <= ~{level0[59:0], count};
        if (level1_enable)
            shifted_inverted[103:64] <= ~{level1[34:0], level1_entry};
        else
            shifted_inverted[103:64] <= ~level1;
        if (level2_enable)
            shifted_inverted[127:104] <= ~{level2[17:0], level2_entry};
        else
            shifted_inverted[127:104] <= ~level2;
    end

    // Hold the word inverted, because the flops have only a QN output and
    // the output pins then need no inverter
    assign shifted = ~shifted_inverted;

endmodule
