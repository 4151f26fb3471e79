// Readout FIFO

module readout_fifo (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [63:0] push_data,
    output wire [4:0]  occupancy,
    input  wire        readout_ready,
    output reg         readout_valid,
    output reg  [63:0] readout_data
);

    reg [3:0]  write_pointer;
    reg [15:0] read_select;
    reg [4:0]  count;

    // Keep readout_ready off every adder and wide mux: it only enables the
    // port register, the one-hot read select and the count, because its
    // input budget leaves less than half the period.
    wire load = ~readout_valid | readout_ready;
    wire empty = (count == 5'd0);
    wire pop = load & ~empty;

    assign occupancy = count;

    // Store a word behind each entry's own clock gate
    // The FIFO is written only during a window's readout, so the gates keep
    // its storage still for most of the frame.
    wire [1023:0] selected;
    genvar index;

    generate
        for (index = 0; index < 16; index = index + 1) begin : storage
            wire       entry_clk;
            reg [63:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign selected[index * 64 +: 64] = entry & {64{read_select[index]}};
        end
    endgenerate

    // Select the oldest word by the one-hot read select
    reg [63:0] head;
    integer slot;

    always @(*) begin
        head = 64'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            head = head | selected[slot * 64 +: 64];
        end
    end

    // Move the oldest word to the port register
    always @(posedge clk) begin
        if (load) begin
            readout_data <= head;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_select <= 16'd1;
            count <= 5'd0;
            readout_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_select <= {read_select[14:0], read_select[15]};
            end
            count <= count + {4'd0, push} - {4'd0, pop};
            if (load) begin
                readout_valid <= ~empty;
            end
        end
    end

endmodule
