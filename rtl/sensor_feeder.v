// Sensor row feeder

module sensor_feeder (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [63:0] sensor_count,
    input  wire        sensor_frame_start,
    output reg         frame_start,
    output wire [63:0] tile_count
);

    reg [63:0] count_port;

    // Register the row at S0
    always @(posedge clk) begin
        count_port <= sensor_count;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            frame_start <= 1'b0;
        end else begin
            frame_start <= sensor_frame_start;
        end
    end

    // Carry each tile's two counts down its own strip to E2
    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            reg [7:0] count_s1;
            reg [7:0] count_e0;
            reg [7:0] count_e1;

            always @(posedge clk) begin
                count_s1 <= count_port[8*tile+7:8*tile];
                count_e0 <= count_s1;
                count_e1 <= count_e0;
            end

            assign tile_count[8*tile+7:8*tile] = count_e1;
        end
    endgenerate

endmodule
