// History row sequencer

module history_sequencer (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       frame_start,
    output wire       even_enable,
    output wire       even_write,
    output wire       even_write_ahead,
    output wire [7:0] even_address,
    output wire       odd_enable,
    output wire       odd_write,
    output wire       odd_write_ahead,
    output wire [7:0] odd_address,
    output reg        row_valid,
    output wire       row_bank,
    output reg        row_first,
    output reg        row_last,
    output reg        row_error
);

    reg [8:0] row_number;

    // Rows waiting for their write-back
    reg       write_valid_1;
    reg       write_valid_2;
    reg       write_valid_3;
    reg       write_valid_4;
    reg [8:0] write_row_1;
    reg [8:0] write_row_2;
    reg [8:0] write_row_3;
    reg [8:0] write_row_4;

    // Check the framing
    wire row_end = (row_number == 9'd511);
    wire early = frame_start & row_valid & ~row_end;
    wire missing = ~frame_start & row_valid & row_end;
    wire framing_error = early | missing;

    // Count rows while synchronized
    wire       next_valid = frame_start | (row_valid & ~row_end);
    wire [8:0] next_row = frame_start ? 9'd0 : row_number + 9'd1;

    // Drop the write of row r-5 on a framing error
    wire       write_valid = write_valid_4 & ~framing_error;
    wire [8:0] write_row = write_row_4;

    // Read row r in bank r mod 2, write row r-5 in the other
    wire even_read = next_valid & ~next_row[0];
    wire odd_read = next_valid & next_row[0];

    assign even_write = write_valid & ~write_row[0] & ~even_read;
    assign even_enable = even_read | even_write;
    assign even_address = even_read ? next_row[8:1] : write_row[8:1];

    assign odd_write = write_valid & write_row[0] & ~odd_read;
    assign odd_enable = odd_read | odd_write;
    assign odd_address = odd_read ? next_row[8:1] : write_row[8:1];

    // Announce each bank's write a cycle early, before its framing check
    wire write_valid_next = write_valid_3 & ~framing_error;

    assign even_write_ahead = write_valid_next & ~write_row_3[0];
    assign odd_write_ahead = write_valid_next & write_row_3[0];

    assign row_bank = row_number[0];

    // Register row r at S1
    always @(posedge clk) begin
        if (!reset_n) begin
            row_valid <= 1'b0;
            row_number <= 9'd0;
            row_first <= 1'b0;
            row_last <= 1'b0;
            row_error <= 1'b0;
        end else begin
            row_valid <= next_valid;
            row_number <= next_row;
            row_first <= frame_start;
            row_last <= next_valid & (next_row == 9'd511);
            row_error <= framing_error;
        end
    end

    // Delay the writes, clearing those in flight on a framing error
    always @(posedge clk) begin
        if (!reset_n) begin
            write_valid_1 <= 1'b0;
            write_valid_2 <= 1'b0;
            write_valid_3 <= 1'b0;
            write_valid_4 <= 1'b0;
        end else begin
            write_valid_1 <= row_valid & ~framing_error;
            write_valid_2 <= write_valid_1 & ~framing_error;
            write_valid_3 <= write_valid_2 & ~framing_error;
            write_valid_4 <= write_valid_3 & ~framing_error;
        end
    end

    always @(posedge clk) begin
        write_row_1 <= row_number;
        write_row_2 <= write_row_1;
        write_row_3 <= write_row_2;
        write_row_4 <= write_row_3;
    end

endmodule
