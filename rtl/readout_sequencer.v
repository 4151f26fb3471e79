// Window readout sequencer

module readout_sequencer #(
    parameter WORDS_PER_TILE = 31
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        window_copy,
    input  wire [63:0] header,
    input  wire [4:0]  fifo_occupancy,
    output reg         request_valid,
    output reg  [2:0]  request_hop,
    output reg  [4:0]  request_index,
    input  wire        column_valid,
    input  wire [2:0]  column_hop,
    input  wire [4:0]  column_index,
    input  wire [63:0] column_data,
    output wire        push,
    output wire [63:0] push_data,
    output reg         busy
);

    localparam [4:0] LAST_INDEX = WORDS_PER_TILE - 1;

    // The copy reaches the shadows at E4 of the copy slot, and tile 0 reads
    // them one edge after a request. Waiting 3 cycles leaves 2 cycles of margin.
    localparam [2:0] COPY_WAIT = 3'd3;

    reg [2:0] wait_count;
    reg       header_issued;
    reg       issue_done;
    reg [2:0] tile;
    reg [4:0] index;
    reg [4:0] in_flight;

    // The header takes the same 10 cycles as a request, so it enters
    // the FIFO just ahead of the first result word.
    reg [9:0] header_delay;

    // Return from tile 7, registered once on the way to the FIFO
    reg        return_valid;
    reg [2:0]  return_hop;
    reg [4:0]  return_index;
    reg [43:0] return_data;

    // Issue only while the free slots exceed the words in flight
    wire [5:0] committed = {1'b0, fifo_occupancy} + {1'b0, in_flight};
    wire       room = (committed < 6'd16);
    wire       issue = busy & (wait_count == 3'd0) & ~issue_done & room;
    wire       issue_request = issue & header_issued;
    wire       last_index = (index == LAST_INDEX);

    assign push = return_valid | header_delay[9];
    assign push_data = header_delay[9] ? header : {8'd0, return_hop, return_index, 4'd0, return_data};

    wire [4:0] in_flight_next = in_flight + {4'd0, issue} - {4'd0, push};

    // Walk the header, then every word of tile 0 to 7
    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            wait_count <= 3'd0;
            header_issued <= 1'b0;
            issue_done <= 1'b0;
            tile <= 3'd0;
            index <= 5'd0;
        end else if (window_copy) begin
            busy <= 1'b1;
            wait_count <= COPY_WAIT;
            header_issued <= 1'b0;
            issue_done <= 1'b0;
            tile <= 3'd0;
            index <= 5'd0;
        end else begin
            if (wait_count != 3'd0) begin
                wait_count <= wait_count - 3'd1;
            end
            if (issue) begin
                header_issued <= 1'b1;
            end
            if (issue_request) begin
                index <= last_index ? 5'd0 : index + 5'd1;
                if (last_index) begin
                    tile <= tile + 3'd1;
                end
                if (last_index & (tile == 3'd7)) begin
                    issue_done <= 1'b1;
                end
            end
            if (issue_done & (in_flight_next == 5'd0)) begin
                busy <= 1'b0;
            end
        end
    end

    // Count the words in flight and pipeline the requests
    always @(posedge clk) begin
        if (!reset_n) begin
            in_flight <= 5'd0;
            request_valid <= 1'b0;
            header_delay <= 10'd0;
            return_valid <= 1'b0;
        end else begin
            in_flight <= in_flight_next;
            request_valid <= issue_request;
            header_delay <= {header_delay[8:0], issue & ~header_issued};
            return_valid <= column_valid;
        end
    end

    always @(posedge clk) begin
        request_hop <= tile;
        request_index <= index;
        return_hop <= column_hop;
        return_index <= column_index;
        return_data <= column_data[43:0];
    end

endmodule
