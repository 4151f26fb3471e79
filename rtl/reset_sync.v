// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output reg  reset_out_n
);

    wire reset_settled_n;

    // Synchronize the asynchronous reset
    sync_cell u_sync (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (reset_settled_n)
    );

    // Register it once more to drive the domain
    always @(posedge clk) begin
        reset_out_n <= reset_settled_n;
    end

endmodule
