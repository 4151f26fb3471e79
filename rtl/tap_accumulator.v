// Accumulator with shadow

module tap_accumulator #(
    parameter GATED = 0
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        accumulator_open,
    input  wire        shadow_open,
    input  wire        clear,
    input  wire [12:0] increment,
    output reg  [43:0] shadow
);

    wire accumulator_clk;
    wire shadow_clk;
    reg  [43:0] accumulator;

    // Gate coarse levels between their frames
    generate
        if (GATED) begin : coarse
            clock_gate u_gate_accumulator (
                .clk         (clk),
                .enable      (accumulator_open),
                .test_enable (scan_en),
                .gated_clk   (accumulator_clk)
            );
        end else begin : every_frame
            assign accumulator_clk = clk;
        end
    endgenerate

    clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (shadow_open),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // Select after the adder, so that the clear strobe and its fanout tree
    // run beside the carry path and not in series with it
    wire [43:0] sum = accumulator + {31'd0, increment};

    always @(posedge accumulator_clk) begin
        if (clear)
            accumulator <= {31'd0, increment};
        else
            accumulator <= sum;
    end

    // Take the accumulator as it stands before this edge
    always @(posedge shadow_clk)
        shadow <= accumulator;

endmodule
