// Column bus node

module column_node #(
    parameter WORDS = 31
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [WORDS*44-1:0] shadow,
    input  wire               in_valid,
    input  wire [2:0]         in_hop,
    input  wire [4:0]         in_index,
    input  wire [63:0]        in_data,
    output reg                out_valid,
    output reg  [2:0]         out_hop,
    output reg  [4:0]         out_index,
    output reg  [63:0]        out_data
);

    // Pad to 32 words so that an index past the last word reads zero
    wire [32*44-1:0] padded = {{(32-WORDS)*44{1'b0}}, shadow};
    wire [43:0] selected = padded[in_index*44 +: 44];
    wire hit = in_valid & (in_hop == 3'd0);

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    // Answer a request addressed here, else pass the word on
    always @(posedge clk) begin
        out_hop <= in_hop - 3'd1;
        out_index <= in_index;
        if (hit)
            out_data <= {20'd0, selected};
        else
            out_data <= in_data;
    end

endmodule
