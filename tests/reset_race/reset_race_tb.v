// Resets released together from a stale ring transfer

`timescale 1ns/1ps

module reset_race_tb;

    localparam ROWS = 512;
    localparam CORE_RESET_CYCLES = 16;
    localparam RING_RESET_CYCLES = 8;
    localparam WINDOW_FRAMES = 2;
    localparam TIME_LIMIT_NS = 3000;

    reg         clk;
    reg         rst_n;
    reg  [63:0] sensor_count;
    reg         sensor_frame_start;
    reg         window_start;
    reg         window_stop;
    wire [63:0] readout_data;
    wire        readout_valid;
    reg         readout_ready;
    reg         ring_clk;
    reg         ring_rst_n;
    reg         ring_in_valid;
    reg  [7:0]  ring_in_data;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [39:0] scan_out;

    correlator dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .sensor_count       (sensor_count),
        .sensor_frame_start (sensor_frame_start),
        .window_start       (window_start),
        .window_stop        (window_stop),
        .readout_data       (readout_data),
        .readout_valid      (readout_valid),
        .readout_ready      (readout_ready),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .scan_en            (1'b0),
        .scan_in            (40'd0),
        .scan_out           (scan_out)
    );

    // Power up the ring side in the middle of a configuration transfer. Its
    // request and the core's copy of it are high, the acknowledge has not come
    // back, and the held bus carries a window length of one frame. Everything
    // else starts unknown.
    initial begin
        dut.u_config_sync.config_request = 1'b1;
        dut.u_config_sync.config_length_held = 20'd0;
        dut.u_config_sync.config_clear_held = 1'b0;
        dut.u_config_sync.u_sync_config_request.stage_first = 1'b1;
        dut.u_config_sync.u_sync_config_request.stage_second = 1'b1;
        dut.u_config_sync.u_sync_config_acknowledge.stage_first = 1'b0;
        dut.u_config_sync.u_sync_config_acknowledge.stage_second = 1'b0;
    end

    // Clocks at 0.941 ns and 10 ns, out of phase
    initial begin
        clk = 1'b0;
        forever begin
            #0.471 clk = 1'b1;
            #0.470 clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #3.3;
        forever begin
            #5.0 ring_clk = 1'b1;
            #5.0 ring_clk = 1'b0;
        end
    end

    // Count clk edges
    integer clk_edge;

    initial clk_edge = 0;

    always @(posedge clk)
        clk_edge = clk_edge + 1;

    // Follow the ring's first transfer after its reset has acted
    reg        ring_cleared;
    reg        ring_requested;
    real       transfer_time;
    reg [19:0] transfer_length;

    initial begin
        ring_cleared = 1'b0;
        ring_requested = 1'b0;
        transfer_time = -1.0;
    end

    always @(negedge ring_clk) begin
        if (dut.ring_reset_n === 1'b0 && !ring_cleared) begin
            ring_cleared = 1'b1;
            @(posedge ring_clk);
            $display("reset-race: %0.3f ns, ring reset clears the ring registers", $realtime);
        end
    end

    always @(posedge dut.u_config_sync.config_request) begin
        if (ring_cleared && !ring_requested) begin
            ring_requested = 1'b1;
            $display("reset-race: %0.3f ns, ring raises its first configuration request", $realtime);
        end
    end

    // Sample the length after the edge that takes it
    always @(posedge dut.u_config_sync.config_acknowledge) begin
        if (ring_requested && transfer_time < 0.0) begin
            transfer_time = $realtime;
            #0.1;
            transfer_length = dut.config_length;
            $display("reset-race: %0.3f ns, core takes the ring's first transfer, frames per window %0d",
                     transfer_time, transfer_length + 1);
        end
    end

    // Watch the acquisition start
    real acquisition_time;

    initial acquisition_time = -1.0;

    always @(posedge dut.u_window_control.running) begin
        if (acquisition_time < 0.0) begin
            acquisition_time = $realtime;
            $display("reset-race: %0.3f ns, acquisition starts, frames per window %0d",
                     $realtime, dut.config_length + 1);
        end
    end

    // Record the first header
    integer    headers;
    real       header_time;
    reg [20:0] header_frames;

    initial begin
        headers = 0;
        header_time = -1.0;
    end

    always @(posedge clk) begin
        if (readout_valid === 1'b1 && readout_ready === 1'b1 && readout_data[63] === 1'b1) begin
            headers = headers + 1;
            $display("reset-race: %0.3f ns, header %h, frame count %0d", $realtime, readout_data, readout_data[20:0]);
            if (headers == 1) begin
                header_time = $realtime;
                header_frames = readout_data[20:0];
            end
        end
    end

    // Collect errors
    integer errors;
    string  first_error;

    initial begin
        errors = 0;
        first_error = "";
    end

    task report_error;
        input string message;
        begin
            if (errors == 0)
                first_error = message;
            errors = errors + 1;
            $display("reset-race: error, %0s", message);
        end
    endtask

    // Hold the core to the ring's first transfer
    task judge;
        begin
            if (transfer_time < 0.0)
                report_error($sformatf("the core took no transfer from the ring by %0.3f ns", $realtime));
            if (acquisition_time < 0.0)
                report_error($sformatf("no acquisition started by %0.3f ns", $realtime));
            else if (transfer_time < 0.0 || acquisition_time < transfer_time)
                report_error($sformatf("acquisition started at %0.3f ns, before the ring's first transfer was taken at %0.3f ns",
                                       acquisition_time, transfer_time));
            if (header_time < 0.0)
                report_error($sformatf("no header by %0.3f ns", $realtime));
            else if (transfer_time < 0.0 || header_time < transfer_time)
                report_error($sformatf("header sent at %0.3f ns, before the ring's first transfer was taken at %0.3f ns",
                                       header_time, transfer_time));
            else if (header_frames !== WINDOW_FRAMES)
                report_error($sformatf("first header at %0.3f ns has frame count %0d where the ring set %0d",
                                       header_time, header_frames, WINDOW_FRAMES));
            if (errors != 0)
                $display("reset-race: FAIL, %0s", first_error);
            else
                $display("reset-race: PASS");
        end
    endtask

    // Drive rows of count 1, a frame start every 512 rows
    integer stream_on;
    integer row;

    initial begin
        stream_on = 0;
        row = 0;
    end

    always @(negedge clk) begin
        if (stream_on) begin
            sensor_count <= {16{4'd1}};
            sensor_frame_start <= (row == 0);
            row = (row + 1) % ROWS;
        end
    end

    // Write one register over the ring and check the response
    integer response_flits;
    reg [7:0] response_first;

    initial response_flits = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (response_flits == 0)
                response_first = ring_out_data;
            response_flits = response_flits + 1;
        end
    end

    task ring_write;
        input [3:0]  register;
        input [23:0] data;
        integer flit;
        begin
            response_flits = 0;
            for (flit = 0; flit < 5; flit = flit + 1) begin
                @(negedge ring_clk);
                ring_in_valid <= 1'b1;
                case (flit)
                    0: ring_in_data <= 8'h00;
                    1: ring_in_data <= {4'h8, register};
                    2: ring_in_data <= data[7:0];
                    3: ring_in_data <= data[15:8];
                    default: ring_in_data <= data[23:16];
                endcase
            end
            @(negedge ring_clk);
            ring_in_valid <= 1'b0;
            repeat (4) @(negedge ring_clk);
            if (response_flits != 5 || response_first !== 8'h80)
                report_error($sformatf("ring write at %0.3f ns gave %0d response flits, flit 0 %h",
                                       $realtime, response_flits, response_first));
        end
    endtask

    // Give up at the time limit
    initial begin
        #(TIME_LIMIT_NS);
        $display("reset-race: time limit of %0d ns reached", TIME_LIMIT_NS);
        judge;
        $finish;
    end

    // Apply both resets from power-up at their minimum lengths
    initial begin
        rst_n = 1'b0;
        sensor_count = 64'd0;
        sensor_frame_start = 1'b0;
        window_start = 1'b0;
        window_stop = 1'b0;
        readout_ready = 1'b1;
        $display("reset-race: rst_n for %0d clk cycles and ring_rst_n for %0d ring_clk cycles from power-up",
                 CORE_RESET_CYCLES, RING_RESET_CYCLES);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset-race: %0.3f ns, rst_n rises", $realtime);

        // Start at the third edge after rst_n is sampled high, with the first
        // frame start one edge later
        repeat (3) @(posedge clk);
        @(negedge clk);
        window_start = 1'b1;
        stream_on <= 1;
        $display("reset-race: %0.3f ns, window_start at clk edge %0d, rows from the next edge", $realtime, clk_edge + 1);
        @(negedge clk);
        window_start = 1'b0;
    end

    initial begin
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("reset-race: %0.3f ns, ring_rst_n rises", $realtime);

        // Send flits from the edge after the third edge that follows the
        // sampling of ring_rst_n high, because that edge must see ring_in_valid low
        repeat (4) @(posedge ring_clk);
        ring_write(4'd1, WINDOW_FRAMES - 1);
        $display("reset-race: %0.3f ns, ring write of %0d frames per window answered", $realtime, WINDOW_FRAMES);
    end

    // Judge once the first header is in
    initial begin
        wait (header_time >= 0.0);
        repeat (20) @(posedge clk);
        judge;
        $finish;
    end

endmodule
