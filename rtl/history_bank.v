// History bank

module history_bank (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    reg         sram_enable;
    reg         sram_write;
    reg [7:0]   sram_address;
    reg [255:0] write_back;
    reg [255:0] read_inverted;
    wire [255:0] sram_read_data;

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

    // Register the read data at E1 and the tile's word at E4
    always @(posedge clk) begin
        read_inverted <= sram_read_data;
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
