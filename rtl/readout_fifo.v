// Readout FIFO

module readout_fifo (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        push,
    input  wire [63:0] push_data,
    output wire [4:0]  occupancy,
    input  wire        readout_ready,
    output reg         readout_valid,
    output reg  [63:0] readout_data
);

    reg [63:0] entry [0:15];
    reg [4:0]  write_pointer;
    reg [4:0]  read_pointer;

    wire empty = (write_pointer == read_pointer);

    // Keep readout_ready to one gate in front of the output register
    wire load = ~readout_valid | readout_ready;

    assign occupancy = write_pointer - read_pointer;

    // Store a word
    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer[3:0]] <= push_data;
        end
    end

    // Move the oldest word to the port register
    always @(posedge clk) begin
        if (load) begin
            readout_data <= entry[read_pointer[3:0]];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            readout_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (load) begin
                readout_valid <= ~empty;
            end
            if (load & ~empty) begin
                read_pointer <= read_pointer + 5'd1;
            end
        end
    end

endmodule
