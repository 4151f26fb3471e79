// Register ring node

module ring_node (
    input  wire        ring_clk,
    input  wire        reset_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    input  wire [18:0] status,
    output reg  [19:0] window_length,
    output reg         config_write,
    output reg         clear_request
);

`include "correlator_config.vh"

    localparam [7:0]  TAPS = `CORRELATOR_TAPS_PER_COLUMN;
    localparam [23:0] IDENTIFICATION = {8'hC0, TAPS, 8'h01};

    reg        armed;
    reg [2:0]  flit_count;
    reg        addressed;
    reg        write_request;
    reg [3:0]  register_index;
    reg [23:0] packet_data;
    reg [23:0] register_contents;
    reg [7:0]  flit_out;

    // Forward only after a cycle with ring_in_valid low
    wire accept = armed & ring_in_valid;
    wire first_flit = (flit_count == 3'd0);
    wire data_flit = addressed & (flit_count >= 3'd2) & (flit_count <= 3'd4);
    wire request_here = ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);
    wire packet_end = armed & ~ring_in_valid;
    wire write_here = packet_end & addressed & write_request & (flit_count == 3'd5);

    // Select the register named in flit 1
    always @(*) begin
        case (ring_in_data[3:0])
            4'd0: register_contents = IDENTIFICATION;
            4'd1: register_contents = {4'd0, window_length};
            4'd3: register_contents = {status[18:11], status[10:3], 5'd0, status[2:0]};
            default: register_contents = 24'd0;
        endcase
    end

    // Rewrite flit 0 of a request and the data of a read
    always @(*) begin
        flit_out = ring_in_data;
        if (first_flit & ~ring_in_data[7]) begin
            flit_out = request_here ? 8'h80 : {1'b0, ring_in_data[6:0] - 7'd1};
        end else if (data_flit & ~write_request) begin
            flit_out = packet_data[7:0];
        end
    end

    // Track the packet and act after it ends
    always @(posedge ring_clk) begin
        if (!reset_n) begin
            armed <= 1'b0;
            ring_out_valid <= 1'b0;
            flit_count <= 3'd0;
            addressed <= 1'b0;
            write_request <= 1'b0;
            window_length <= 20'd1023;
            config_write <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            armed <= armed | ~ring_in_valid;
            ring_out_valid <= accept;
            config_write <= 1'b0;
            clear_request <= 1'b0;

            if (accept) begin
                if (flit_count != 3'd6) begin
                    flit_count <= flit_count + 3'd1;
                end
                if (first_flit) begin
                    addressed <= request_here;
                end
                if (flit_count == 3'd1) begin
                    write_request <= ring_in_data[7];
                end
            end else begin
                flit_count <= 3'd0;
                addressed <= 1'b0;
            end

            if (write_here & (register_index == 4'd1)) begin
                window_length <= packet_data[19:0];
                config_write <= 1'b1;
            end
            if (write_here & (register_index == 4'd2)) begin
                clear_request <= packet_data[0];
                config_write <= 1'b1;
            end
        end
    end

    // Snapshot a register at flit 1, then shift the data flits through
    always @(posedge ring_clk) begin
        ring_out_data <= flit_out;
        if (accept & (flit_count == 3'd1)) begin
            register_index <= ring_in_data[3:0];
            packet_data <= register_contents;
        end else if (accept & data_flit) begin
            packet_data <= {ring_in_data, packet_data[23:8]};
        end
    end

endmodule
