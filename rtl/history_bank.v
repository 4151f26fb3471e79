// History bank

module history_bank (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire         write_ahead,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    reg         sram_enable;
    reg         sram_write;
    reg [7:0]   sram_address;
    reg         read_open;
    reg         write_open;
    reg [255:0] write_back;
    reg [255:0] read_inverted;
    wire [255:0] sram_read_data;
    wire        read_clk;
    wire        write_clk;

    // Register the access at S1
    always @(posedge clk) begin
        if (!reset_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= enable;
            sram_write <= write;
        end
    end

    always @(posedge clk) begin
        sram_address <= address;
    end

    // Open the read-data gate for the edge after the SRAM's read, and the
    // write-back gate for the edge that registers the write. The write
    // strobe comes a cycle ahead of the framing check, so the write-back
    // register may load once with no write at a framing error or a reset;
    // the next write of that row loads it again.
    always @(posedge clk) begin
        if (!reset_n) begin
            read_open <= 1'b0;
            write_open <= 1'b0;
        end else begin
            read_open <= sram_enable & ~sram_write;
            write_open <= write_ahead;
        end
    end

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_open),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_open),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Register the read data at E1 and the tile's word at E4
    always @(posedge read_clk) begin
        read_inverted <= sram_read_data;
    end

    always @(posedge write_clk) begin
        write_back <= write_data;
    end

    // Store the word inverted, because the flops have only a QN output and
    // the inversion then costs no cell on either side of the macro
    assign read_data = ~read_inverted;

    history_sram u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (~write_back),
        .read_data  (sram_read_data)
    );

endmodule
