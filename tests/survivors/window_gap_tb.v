// Windows across idle rows

`timescale 1ns/1ps

module window_gap_tb;

    localparam ROWS = 512;
    localparam CORE_RESET_CYCLES = 16;
    localparam GAP_ROWS = 6;
    localparam STOP_ROW = 100;
    localparam COPY_CYCLES = 8;
    localparam WINDOWS = 5;

    reg         clk;
    reg         reset_n;
    reg         window_start;
    reg         window_stop;
    reg         row_valid;
    reg         row_first;
    reg         row_last;
    reg         row_error;
    reg         row_bank;
    wire [7:0]  tile_control_restart;
    wire        control_copy;
    wire [63:0] header;
    wire        running;

    // Every window is two frames long
    window_control dut (
        .clk                  (clk),
        .reset_n              (reset_n),
        .window_start         (window_start),
        .window_stop          (window_stop),
        .row_valid            (row_valid),
        .row_first            (row_first),
        .row_last             (row_last),
        .row_error            (row_error),
        .row_bank             (row_bank),
        .config_valid         (1'b1),
        .config_length        (20'd1),
        .status_clear         (1'b0),
        .readout_busy         (1'b0),
        .tile_control_valid   (),
        .tile_control_bank    (),
        .tile_control_frame   (),
        .tile_control_restart (tile_control_restart),
        .tile_control_copy    (),
        .control_copy         (control_copy),
        .header               (header),
        .framing_error        (),
        .running              (running),
        .overrun_count        (),
        .last_sequence        ()
    );

    initial begin
        clk = 1'b0;
        forever begin
            #0.471 clk = 1'b1;
            #0.470 clk = 1'b0;
        end
    end

    // Expected windows: frame count, first frame, restarted and stopped
    reg [20:0] frame_count [0:WINDOWS-1];
    reg [5:0]  first_frame [0:WINDOWS-1];
    reg        restarted   [0:WINDOWS-1];
    reg        stopped     [0:WINDOWS-1];

    initial begin
        frame_count[0] = 2;  first_frame[0] = 0;  restarted[0] = 0;  stopped[0] = 0;
        frame_count[1] = 2;  first_frame[1] = 2;  restarted[1] = 0;  stopped[1] = 0;
        frame_count[2] = 2;  first_frame[2] = 4;  restarted[2] = 0;  stopped[2] = 0;
        frame_count[3] = 2;  first_frame[3] = 0;  restarted[3] = 1;  stopped[3] = 0;
        frame_count[4] = 1;  first_frame[4] = 2;  restarted[4] = 1;  stopped[4] = 1;
    end

    integer cycle;
    integer window_ends;
    integer end_cycle [0:WINDOWS-1];

    always @(posedge clk)
        cycle <= cycle + 1;

    // Present one frame of rows at S1, optionally the last of a window
    task frame;
        input closes;
        input stop;
        integer index;
        begin
            for (index = 0; index < ROWS; index = index + 1) begin
                @(posedge clk);
                row_valid <= 1'b1;
                row_first <= (index == 0);
                row_last <= (index == ROWS - 1);
                row_bank <= index[0];
                row_error <= 1'b0;
                window_stop <= stop && (index == STOP_ROW);
            end
            if (closes) begin
                end_cycle[window_ends] = cycle;
                window_ends = window_ends + 1;
            end
        end
    endtask

    // Present cycles without a row. A missing frame start comes with the first
    // of them, as the framing check reports it after row 511.
    task idle;
        input integer cycles;
        input         missing;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) begin
                @(posedge clk);
                row_valid <= 1'b0;
                row_first <= 1'b0;
                row_last <= 1'b0;
                row_error <= missing && (index == 0);
                window_stop <= 1'b0;
            end
        end
    endtask

    // Check each header and the cycle of its copy
    integer    copies;
    integer    restarts;
    integer    errors;
    reg [63:0] expected;

    always @(posedge clk) begin
        if (reset_n && tile_control_restart[0])
            restarts = restarts + 1;
        if (reset_n && control_copy) begin
            if (copies < WINDOWS) begin
                expected = 64'd0;
                expected[63] = 1'b1;
                expected[62] = stopped[copies];
                expected[61] = restarted[copies];
                expected[47:32] = copies;
                expected[29:24] = first_frame[copies];
                expected[20:0] = frame_count[copies];
                $display("window-gap: window %0d header 0x%016h, frame count %0d, first frame %0d, restarted %0d, stopped %0d",
                         copies, header, header[20:0], header[29:24], header[61], header[62]);
                if (header !== expected) begin
                    errors = errors + 1;
                    $display("window-gap: window %0d expected 0x%016h", copies, expected);
                end
                if (copies >= window_ends || cycle - end_cycle[copies] > COPY_CYCLES) begin
                    errors = errors + 1;
                    $display("window-gap: window %0d copied at cycle %0d, not within %0d cycles of its last row",
                             copies, cycle, COPY_CYCLES);
                end
            end else begin
                errors = errors + 1;
                $display("window-gap: extra copy, header 0x%016h", header);
            end
            copies = copies + 1;
        end
    end

    // Each window must be copied before the next one starts
    task expect_copies;
        input integer count;
        begin
            if (copies != count) begin
                errors = errors + 1;
                $display("window-gap: %0d windows copied by cycle %0d, expected %0d", copies, cycle, count);
            end
        end
    endtask

    initial begin
        cycle = 0;
        copies = 0;
        restarts = 0;
        errors = 0;
        window_ends = 0;
        reset_n = 1'b0;
        window_start = 1'b0;
        window_stop = 1'b0;
        row_valid = 1'b0;
        row_first = 1'b0;
        row_last = 1'b0;
        row_error = 1'b0;
        row_bank = 1'b0;

        // Reset the core and make a start pending
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        reset_n <= 1'b1;
        repeat (4) @(posedge clk);
        window_start <= 1'b1;
        @(posedge clk);
        window_start <= 1'b0;
        idle(4, 1'b0);

        // Run the first window, then leave cycles without a row before the next frame.
        // The framing check reports such a gap in the sensor rows as a missing frame
        // start, so a gap without one can only be given at this level.
        $display("window-gap: window of frames 0 and 1, then %0d cycles without a row", GAP_ROWS);
        frame(1'b0, 1'b0);
        frame(1'b1, 1'b0);
        idle(GAP_ROWS, 1'b0);
        expect_copies(1);

        $display("window-gap: windows of frames 2 and 3, 4 and 5");
        frame(1'b0, 1'b0);
        frame(1'b1, 1'b0);
        frame(1'b0, 1'b0);
        frame(1'b1, 1'b0);

        // A missing frame start after the window's last row restarts the acquisition
        $display("window-gap: missing frame start and %0d cycles without a row", GAP_ROWS);
        idle(GAP_ROWS, 1'b1);
        expect_copies(3);
        frame(1'b0, 1'b0);
        frame(1'b1, 1'b0);

        // Stop in the next window's first frame
        $display("window-gap: stop in the first frame of the next window");
        frame(1'b1, 1'b1);
        idle(COPY_CYCLES, 1'b0);
        frame(1'b0, 1'b0);
        idle(COPY_CYCLES, 1'b0);

        expect_copies(WINDOWS);
        if (restarts != WINDOWS) begin
            errors = errors + 1;
            $display("window-gap: %0d restarts sent to the tiles, expected %0d", restarts, WINDOWS);
        end
        if (running) begin
            errors = errors + 1;
            $display("window-gap: the acquisition still runs after the stop");
        end

        if (errors == 0) begin
            $display("window-gap: PASS, %0d headers and %0d restarts checked", copies, restarts);
            $finish;
        end else begin
            $display("window-gap: FAIL, %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
