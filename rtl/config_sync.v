// Configuration and status transfer between ring_clk and clk

module config_sync (
    input  wire        ring_clk,
    input  wire        ring_reset_n,
    input  wire        ring_port_n,
    input  wire        config_write,
    input  wire        clear_request,
    input  wire [19:0] window_length,
    output reg  [18:0] ring_status,
    input  wire        clk,
    input  wire        core_reset_n,
    output reg         config_valid,
    output reg  [19:0] config_length,
    output reg         status_clear,
    input  wire [18:0] core_status
);

    // Ring side of the configuration transfer
    reg        config_request;
    reg [19:0] config_length_held;
    reg        config_clear_held;
    reg        send_pending;
    reg        clear_pending;
    wire       config_acknowledge_ring;

    // Core side of the configuration transfer
    reg        config_acknowledge;
    wire       config_request_core;

    // Core side of the status transfer
    reg        status_request;
    reg [18:0] status_held;
    reg [4:0]  status_holdoff;
    wire       status_acknowledge_core;

    // Ring side of the status transfer
    reg        status_acknowledge;
    wire       status_request_ring;

    // Synchronize each request and acknowledge in the receiving domain
    sync_cell u_sync_config_request (
        .clk      (clk),
        .data_in  (config_request),
        .data_out (config_request_core)
    );

    sync_cell u_sync_config_acknowledge (
        .clk      (ring_clk),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_ring)
    );

    sync_cell u_sync_status_request (
        .clk      (ring_clk),
        .data_in  (status_request),
        .data_out (status_request_ring)
    );

    sync_cell u_sync_status_acknowledge (
        .clk      (clk),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_core)
    );

    // Send the configuration after a write, after a ring reset, and while
    // the core reports that it holds none
    wire config_load = ~config_request & ~config_acknowledge_ring & (send_pending | ~ring_status[2]);

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            config_request <= 1'b0;
            send_pending <= 1'b1;
            clear_pending <= 1'b0;
        end else begin
            if (config_load) begin
                config_request <= 1'b1;
            end else if (config_acknowledge_ring) begin
                config_request <= 1'b0;
            end
            send_pending <= config_write | (send_pending & ~config_load);
            clear_pending <= clear_request | (clear_pending & ~config_load);
        end
    end

    // Hold the data from the request until the next one. The held bus has no
    // reset, so a ring reset never changes it under a stale request.
    always @(posedge ring_clk) begin
        if (config_load) begin
            config_length_held <= window_length;
            config_clear_held <= clear_pending;
        end
    end

    // Take no request while the ring_rst_n port is low
    wire ring_port_core_n;

    sync_cell u_sync_ring_port (
        .clk      (clk),
        .data_in  (ring_port_n),
        .data_out (ring_port_core_n)
    );

    wire config_take = config_request_core & ~config_acknowledge & ring_port_core_n;

    // Take the configuration in the core
    always @(posedge clk) begin
        if (!core_reset_n) begin
            config_acknowledge <= 1'b0;
            config_valid <= 1'b0;
            status_clear <= 1'b0;
        end else begin
            status_clear <= 1'b0;
            if (config_take) begin
                config_acknowledge <= 1'b1;
                config_valid <= 1'b1;
                status_clear <= config_clear_held;
            end else if (~config_request_core) begin
                config_acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (config_take) begin
            config_length <= config_length_held;
        end
    end

    // Send the status continuously. After a core reset, wait 31 cycles before
    // loading the held bus. The ring can still capture on the request from
    // before the reset for up to three ring_clk edges, and a 16-cycle reset
    // alone would let the bus change inside that window.
    wire status_holdoff_done = &status_holdoff;
    wire status_load = status_holdoff_done & ~status_request & ~status_acknowledge_core;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            status_request <= 1'b0;
            status_holdoff <= 5'd0;
        end else begin
            if (~status_holdoff_done) begin
                status_holdoff <= status_holdoff + 5'd1;
            end
            if (status_load) begin
                status_request <= 1'b1;
            end else if (status_acknowledge_core) begin
                status_request <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (status_load) begin
            status_held <= core_status;
        end
    end

    // Take the status in the ring
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            status_acknowledge <= 1'b0;
            ring_status <= 19'd0;
        end else begin
            if (status_request_ring & ~status_acknowledge) begin
                status_acknowledge <= 1'b1;
                ring_status <= status_held;
            end else if (~status_request_ring) begin
                status_acknowledge <= 1'b0;
            end
        end
    end

endmodule
