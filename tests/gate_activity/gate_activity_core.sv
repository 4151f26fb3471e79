// Gate-activity references

module gate_activity_core (
    input wire       clk,
    input wire       reset_n,
    input wire       scan_en,
    input wire       framing_flop,
    input wire [3:0] pointer_flops
);

    // Port samples of the core reset, newest in bit 0
    logic [6:0]  reset_low = '0;
    int          reset_length = 0;
    int unsigned reset_events = 0;
    bit          armed = 0;
    bit          framing_idle = 0;
    logic [3:0]  pointer_idle = '0;
    longint      edge_number = 0;
    longint      scan_low_edges = 0;
    longint      scan_high_edges = 0;

    // A design edge sees the port's reset three edges after the port is
    // sampled (two synchronizer stages and the output register), so the
    // window stays open for six edges after the last low sample.
    wire in_reset = |reset_low;

    // Sample the ports at the rising edge, half a cycle after the testbench drives them
    always @(posedge clk) begin
        edge_number <= edge_number + 1;
        reset_low <= {reset_low[5:0], ~reset_n};
        if (!reset_n) begin
            reset_length <= reset_length + 1;
            if (reset_length == 0) begin
                reset_events <= reset_events + 1;
            end
        end else begin
            reset_length <= 0;
        end
        if (scan_en !== 1'b0) begin
            scan_high_edges <= scan_high_edges + 1;
        end else begin
            scan_low_edges <= scan_low_edges + 1;
        end
    end

    // Take the reset levels of the framing flag and the write pointer
    // The netlist gives a register only as a flop output whose polarity
    // synthesis may have inverted. After eight low samples the core has been
    // in reset for five edges, so both registers hold zero and their flop
    // outputs show what zero looks like.
    always @(posedge clk) begin
        if (!reset_n && reset_length == 7) begin
            framing_idle <= framing_flop;
            pointer_idle <= pointer_flops;
            armed <= 1;
        end
    end

endmodule
