// Four-state reset check of the top

`timescale 1ns/1ps

module four_state_tb;

    localparam ROWS = 512;
    localparam WINDOW_WORDS = 249;
    localparam CORE_RESET_CYCLES = 16;
    localparam RING_RESET_CYCLES = 8;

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
    reg         scan_en;
    reg  [39:0] scan_in;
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
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // Clocks: clk at 0.941 ns, ring_clk at 10 ns with an offset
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

    // Edge counts and the edges from which each reset has acted
    integer clk_edge;
    integer ring_edge;
    integer core_acted_edge;
    integer ring_acted_edge;
    integer core_reset_left;
    integer ring_reset_left;

    initial begin
        clk_edge = 0;
        ring_edge = 0;
        core_acted_edge = -1;
        ring_acted_edge = -1;
    end

    always @(posedge clk) begin
        clk_edge = clk_edge + 1;
        if (rst_n === 1'b0 && core_acted_edge < 0)
            core_acted_edge = clk_edge + 3;
    end

    always @(posedge ring_clk) begin
        ring_edge = ring_edge + 1;
        if (ring_rst_n === 1'b0 && ring_acted_edge < 0)
            ring_acted_edge = ring_edge + 3;
    end

    // Drive both resets for their minimum number of sampled edges
    always @(negedge clk) begin
        if (core_reset_left > 0) begin
            rst_n <= 1'b0;
            core_reset_left = core_reset_left - 1;
        end else begin
            rst_n <= 1'b1;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_reset_left > 0) begin
            ring_rst_n <= 1'b0;
            ring_reset_left = ring_reset_left - 1;
        end else begin
            ring_rst_n <= 1'b1;
        end
    end

    // Check the outputs in the middle of every clk cycle once each reset has acted
    integer unknown_count;
    integer checked_cycles;

    task report_unknown;
        input [8*24-1:0] name;
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 20)
                $display("FOUR-STATE ERROR at %0.3f ns, clk edge %0d: %0s is unknown (valid %b, data %h, ring valid %b, scan_out %h)",
                         $realtime, clk_edge, name, readout_valid, readout_data, ring_out_valid, scan_out);
        end
    endtask

    initial begin
        unknown_count = 0;
        checked_cycles = 0;
    end

    // Stitched chains drive scan_out from the last flop of each chain, a data
    // register without reset, so scan_out is checked only where it is tied low.
    reg check_scan_out;

    initial check_scan_out = !$test$plusargs("stitched");

    always @(negedge clk) begin
        if (core_acted_edge >= 0 && clk_edge >= core_acted_edge) begin
            checked_cycles = checked_cycles + 1;
            if (^readout_valid === 1'bx)
                report_unknown("readout_valid");
            else if (readout_valid && ^readout_data === 1'bx)
                report_unknown("readout_data");
            if (check_scan_out && ^scan_out === 1'bx)
                report_unknown("scan_out");
        end
        if (ring_acted_edge >= 0 && ring_edge >= ring_acted_edge) begin
            if (^ring_out_valid === 1'bx)
                report_unknown("ring_out_valid");
        end
    end

    // Readout receiver
    integer words;
    integer headers;
    integer ready_state;

    initial begin
        words = 0;
        headers = 0;
        ready_state = 32'h1ACE_B00C;
    end

    always @(negedge clk) begin
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        readout_ready <= (ready_state[3:0] != 4'd0);
    end

    always @(posedge clk) begin
        if (readout_valid === 1'b1 && readout_ready === 1'b1) begin
            words = words + 1;
            if (readout_data[63] === 1'b1) begin
                headers = headers + 1;
                $display("%0.3f ns: header %h", $realtime, readout_data);
            end
        end
    end

    // Sensor rows from a free-running frame counter
    integer stream_on;
    integer row;
    integer frame;
    reg [31:0] count_state;

    initial begin
        stream_on = 0;
        row = 0;
        frame = 0;
        count_state = 32'h0BAD_5EED;
    end

    always @(negedge clk) begin
        if (stream_on) begin
            count_state = count_state ^ (count_state << 13);
            count_state = count_state ^ (count_state >> 17);
            count_state = count_state ^ (count_state << 5);
            sensor_count <= {count_state, ~count_state};
            sensor_frame_start <= (row == 0);
            if (row == ROWS - 1) begin
                row = 0;
                frame = frame + 1;
            end else begin
                row = row + 1;
            end
        end else begin
            sensor_count <= 64'd0;
            sensor_frame_start <= 1'b0;
        end
    end

    // Ring packets of five flits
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

    task ring_packet;
        input [7:0] flit1;
        input [23:0] data;
        integer flit;
        begin
            response_flits = 0;
            for (flit = 0; flit < 5; flit = flit + 1) begin
                @(negedge ring_clk);
                ring_in_valid <= 1'b1;
                case (flit)
                    0: ring_in_data <= 8'h00;
                    1: ring_in_data <= flit1;
                    2: ring_in_data <= data[7:0];
                    3: ring_in_data <= data[15:8];
                    default: ring_in_data <= data[23:16];
                endcase
            end
            @(negedge ring_clk);
            ring_in_valid <= 1'b0;
            repeat (6) @(negedge ring_clk);
            if (response_flits != 5 || response_first !== 8'h80) begin
                $display("FOUR-STATE ERROR: ring packet %h gave %0d response flits, flit 0 %h", flit1, response_flits, response_first);
                unknown_count = unknown_count + 1;
            end
        end
    endtask

    task window_pulse;
        input is_start;
        begin
            @(negedge clk);
            if (is_start)
                window_start <= 1'b1;
            else
                window_stop <= 1'b1;
            @(negedge clk);
            window_start <= 1'b0;
            window_stop <= 1'b0;
        end
    endtask

    task wait_frame;
        input integer target;
        begin
            while (frame < target)
                @(negedge clk);
        end
    endtask

    task wait_words;
        input integer target;
        integer limit;
        begin
            limit = 0;
            while (words < target && limit < 8 * ROWS) begin
                @(negedge clk);
                limit = limit + 1;
            end
        end
    endtask

    // Watchdog
    initial begin
        #200000;
        $display("FOUR-STATE FAIL: watchdog at %0.3f ns", $realtime);
        $finish;
    end

    initial begin
        // Inputs are known from power-up, and every register and memory starts unknown
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_reset_left = CORE_RESET_CYCLES;
        ring_reset_left = RING_RESET_CYCLES;
        sensor_count = 64'd0;
        sensor_frame_start = 1'b0;
        window_start = 1'b0;
        window_stop = 1'b0;
        readout_ready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        scan_en = 1'b0;
        scan_in = 40'd0;

        // Wait for both resets and the first configuration transfer
        $display("four-state: both resets at their minimum length, %0d clk and %0d ring_clk cycles", CORE_RESET_CYCLES, RING_RESET_CYCLES);
        if (!check_scan_out)
            $display("four-state: scan chains are stitched, scan_out is not checked");
        repeat (40) @(negedge ring_clk);
        $display("four-state: core reset acted at clk edge %0d, ring reset at ring_clk edge %0d", core_acted_edge, ring_acted_edge);

        // Set a two-frame window and start the rows
        ring_packet(8'h81, 24'd1);
        $display("four-state: window length written at %0.3f ns", $realtime);
        stream_on = 1;

        // Start after four frames of rows. A masked tap multiplies its current
        // value by zero, and while the history is unknown the level 1 and 2
        // current values are too, which four-state simulation carries into the sums.
        wait_frame(4);
        $display("four-state: window_start in frame %0d", frame);
        window_pulse(1);
        wait_frame(7);
        window_pulse(0);
        $display("four-state: window_stop in frame %0d", frame);

        // Read out both windows, with a core reset alone in the middle of the second
        wait_words(WINDOW_WORDS + 100);
        $display("four-state: core reset alone after %0d words", words);
        core_reset_left = CORE_RESET_CYCLES;
        repeat (CORE_RESET_CYCLES + 8) @(negedge clk);

        // Run one more window after the core reset and a ring reset alone
        ring_reset_left = RING_RESET_CYCLES;
        repeat (40) @(negedge ring_clk);
        $display("four-state: ring reset alone at %0.3f ns", $realtime);
        ring_packet(8'h81, 24'd0);
        ring_packet(8'h03, 24'd0);
        $display("four-state: window_start in frame %0d", frame);
        window_pulse(1);
        wait_frame(frame + 2);
        window_pulse(0);
        wait_words(words + 2 * WINDOW_WORDS);
        repeat (200) @(negedge clk);

        $display("four-state: %0d cycles checked, %0d words with %0d headers read", checked_cycles, words, headers);
        if (headers < 4 || words < 3 * WINDOW_WORDS + 100) begin
            $display("FOUR-STATE FAIL: readout did not happen as driven (%0d headers, %0d words)", headers, words);
        end else if (unknown_count != 0) begin
            $display("FOUR-STATE FAIL: %0d unknown samples", unknown_count);
        end else begin
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

endmodule
