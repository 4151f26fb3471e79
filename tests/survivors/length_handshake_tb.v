// Window length through the configuration handshake

`timescale 1ns/10fs

module length_handshake_tb;

    localparam CORE_RESET_CYCLES = 16;
    localparam RING_RESET_CYCLES = 8;
    localparam WRITES = 24;
    localparam TRANSFER_RING_CYCLES = 40;

    // The request passes two synchronizer stages, and the bus is captured at
    // the next edge: the first edge at which the core may take it, and one
    // edge later when the request arrives just after a sampling edge.
    localparam FIRST_TAKE_EDGE = 3;
    localparam LAST_TAKE_EDGE = 4;

    reg         ring_clk;
    reg         ring_reset_n;
    reg         ring_port_n;
    reg         config_write;
    reg  [19:0] window_length;
    wire [18:0] ring_status;
    reg         clk;
    reg         core_reset_n;
    wire        config_valid;
    wire [19:0] config_length;
    wire        status_clear;

    config_sync dut (
        .ring_clk      (ring_clk),
        .ring_reset_n  (ring_reset_n),
        .ring_port_n   (ring_port_n),
        .config_write  (config_write),
        .clear_request (1'b0),
        .window_length (window_length),
        .ring_status   (ring_status),
        .clk           (clk),
        .core_reset_n  (core_reset_n),
        .config_valid  (config_valid),
        .config_length (config_length),
        .status_clear  (status_clear),
        .core_status   ({16'd0, config_valid, 2'd0})
    );

    // Clocks at 0.941 ns and 10 ns. The ring clock is offset by 10 fs so that
    // no edges of the two clocks ever coincide.
    initial begin
        clk = 1'b0;
        forever begin
            #0.4705 clk = 1'b1;
            #0.4705 clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #3.30001;
        forever begin
            #5.0 ring_clk = 1'b1;
            #5.0 ring_clk = 1'b0;
        end
    end

    // Ring side's request of each transfer and the length that it carries
    realtime   request_time;
    reg        request_open;
    reg [19:0] sent_length;

    always @(posedge dut.config_request) begin
        request_time = $realtime;
        request_open = 1'b1;
        sent_length = window_length;
    end

    // Check the core's length at every clk edge. It may change only at the
    // edge where the core takes a transfer and raises its acknowledge.
    integer    errors;
    integer    transfers;
    integer    edges;
    realtime   edge_time;
    reg [19:0] length_held;
    reg        acknowledge_held;
    reg        acknowledge_rose;

    always @(posedge clk) begin
        edge_time = $realtime;
        #0.1;
        if (request_open && edge_time > request_time)
            edges = edges + 1;
        acknowledge_rose = dut.config_acknowledge && !acknowledge_held;

        if (config_length !== length_held && !acknowledge_rose) begin
            errors = errors + 1;
            if (errors <= 10 && request_open)
                $display("length-handshake: length 0x%05h at clk edge %0d after the request, before the core took the transfer",
                         config_length, edges);
            else if (errors <= 10)
                $display("length-handshake: length 0x%05h changed with no transfer at %0.3f ns", config_length, edge_time);
        end

        if (acknowledge_rose) begin
            transfers = transfers + 1;
            if (!request_open) begin
                errors = errors + 1;
                $display("length-handshake: transfer taken with no request");
            end else if (edges < FIRST_TAKE_EDGE || edges > LAST_TAKE_EDGE) begin
                errors = errors + 1;
                $display("length-handshake: transfer taken at clk edge %0d after the request, expected %0d to %0d",
                         edges, FIRST_TAKE_EDGE, LAST_TAKE_EDGE);
            end
            if (config_length !== sent_length || !config_valid) begin
                errors = errors + 1;
                $display("length-handshake: took length 0x%05h valid %b, expected 0x%05h valid 1",
                         config_length, config_valid, sent_length);
            end
            $display("length-handshake: transfer %0d took 0x%05h at clk edge %0d after the request",
                     transfers, config_length, edges);
            request_open = 1'b0;
            edges = 0;
        end

        length_held = config_length;
        acknowledge_held = dut.config_acknowledge;
    end

    // Write the window-length register as the ring node does, with the new
    // value and the write strobe from one ring_clk edge
    task write_length;
        input [19:0] value;
        begin
            @(posedge ring_clk);
            window_length <= value;
            config_write <= 1'b1;
            @(posedge ring_clk);
            config_write <= 1'b0;
        end
    endtask

    // Wait for the transfer after a write, then for both requests to fall
    task wait_transfer;
        input integer count;
        integer cycles;
        begin
            cycles = 0;
            while (transfers < count && cycles < TRANSFER_RING_CYCLES) begin
                @(posedge ring_clk);
                cycles = cycles + 1;
            end
            if (transfers < count) begin
                errors = errors + 1;
                $display("length-handshake: no transfer within %0d ring_clk cycles", TRANSFER_RING_CYCLES);
            end
            while ((dut.config_request || dut.config_acknowledge) && cycles < 2 * TRANSFER_RING_CYCLES) begin
                @(posedge ring_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    integer    write;
    integer    seed;
    reg [19:0] value;

    initial begin
        errors = 0;
        transfers = 0;
        edges = 0;
        request_time = 0.0;
        request_open = 1'b0;
        acknowledge_held = 1'b0;
        seed = 11;
        config_write = 1'b0;
        window_length = 20'd1023;
        ring_port_n = 1'b0;
        ring_reset_n = 1'b0;
        core_reset_n = 1'b0;

        // Release both resets, the ring's three edges after its port as the
        // reset synchronizer does
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                core_reset_n <= 1'b1;
            end
            begin
                repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                ring_port_n <= 1'b1;
                repeat (3) @(posedge ring_clk);
                ring_reset_n <= 1'b1;
            end
        join

        // The ring sends its reset value until the core reports a configuration
        $display("length-handshake: resets released, waiting for the first configuration");
        wait_transfer(1);
        repeat (20) @(posedge ring_clk);
        if (config_length !== 20'd1023 || !config_valid) begin
            errors = errors + 1;
            $display("length-handshake: core holds 0x%05h valid %b after the resets, expected 0x003ff", config_length,
                     config_valid);
        end

        // Write new lengths at drifting phases of the two clocks
        $display("length-handshake: %0d writes of the window length", WRITES);
        for (write = 0; write < WRITES; write = write + 1) begin
            case (write)
                0: value = 20'hFFFFF;
                1: value = 20'h00000;
                2: value = 20'h03FFF;
                3: value = 20'h04000;
                default: value = $random(seed);
            endcase
            if (value == config_length)
                value = ~value;
            write_length(value);
            wait_transfer(transfers + 1);
            repeat (write % 7) @(posedge ring_clk);
        end

        // Nothing may change while the ring is quiet
        repeat (50) @(posedge ring_clk);

        if (errors == 0) begin
            $display("length-handshake: PASS, %0d transfers checked", transfers);
            $finish;
        end else begin
            $display("length-handshake: FAIL, %0d errors in %0d transfers", errors, transfers);
            $fatal(1);
        end
    end

endmodule
