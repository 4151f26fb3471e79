// Header of long windows

`timescale 1ns/1ps

module long_window_header_tb;

    localparam ROWS = 512;
    localparam CORE_RESET_CYCLES = 16;
    localparam WINDOWS = 4;
    localparam STOP_ROW = 100;
    localparam LENGTH_ROW = 10;

    // Window lengths in frames. Windows 1 and 2 have frame counts of 0x4000 and
    // 0x3FFF, and window 3 is stopped in its second frame under the longest length.
    localparam [20:0] LENGTH_0 = 21'd1;
    localparam [20:0] LENGTH_1 = 21'd16384;
    localparam [20:0] LENGTH_2 = 21'd16383;
    localparam [20:0] LENGTH_3 = 21'd1048576;
    localparam [20:0] STOPPED_FRAMES = 21'd2;

    reg         clk;
    reg         reset_n;
    reg         window_start;
    reg         window_stop;
    reg         row_valid;
    reg         row_first;
    reg         row_last;
    reg         row_bank;
    reg  [19:0] config_length;
    wire        control_copy;
    wire [63:0] header;
    wire        running;

    window_control dut (
        .clk                  (clk),
        .reset_n              (reset_n),
        .window_start         (window_start),
        .window_stop          (window_stop),
        .row_valid            (row_valid),
        .row_first            (row_first),
        .row_last             (row_last),
        .row_error            (1'b0),
        .row_bank             (row_bank),
        .config_valid         (1'b1),
        .config_length        (config_length),
        .status_clear         (1'b0),
        .readout_busy         (1'b0),
        .tile_control_valid   (),
        .tile_control_bank    (),
        .tile_control_frame   (),
        .tile_control_restart (),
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

    // Expected windows
    reg [20:0] frame_count [0:WINDOWS-1];
    reg [31:0] first_frame [0:WINDOWS-1];
    reg        stopped     [0:WINDOWS-1];

    integer window;

    initial begin
        frame_count[0] = LENGTH_0;
        frame_count[1] = LENGTH_1;
        frame_count[2] = LENGTH_2;
        frame_count[3] = STOPPED_FRAMES;
        first_frame[0] = 0;
        for (window = 1; window < WINDOWS; window = window + 1)
            first_frame[window] = first_frame[window-1] + frame_count[window-1];
        for (window = 0; window < WINDOWS; window = window + 1)
            stopped[window] = (window == WINDOWS - 1);
    end

    // Rows of the synchronized sensor at S1, frame after frame
    reg        rows_on;
    reg [8:0]  row;
    reg [31:0] frame;
    reg [31:0] last_row_frame;

    always @(posedge clk) begin
        if (!rows_on) begin
            row_valid <= 1'b0;
            row_first <= 1'b0;
            row_last <= 1'b0;
            row_bank <= 1'b0;
        end else begin
            row_valid <= 1'b1;
            row_first <= (row == 9'd0);
            row_last <= (row == ROWS - 1);
            row_bank <= row[0];
            row <= row + 9'd1;
            if (row == ROWS - 1)
                frame <= frame + 1;
        end
    end

    // Set the next window's length during the first frame of each window
    always @(posedge clk) begin
        if (rows_on && row == LENGTH_ROW) begin
            if (frame == first_frame[0])
                config_length <= LENGTH_1 - 21'd1;
            else if (frame == first_frame[1])
                config_length <= LENGTH_2 - 21'd1;
            else if (frame == first_frame[2])
                config_length <= LENGTH_3 - 21'd1;
        end
    end

    // Stop in the second frame of the last window
    always @(posedge clk) begin
        window_stop <= rows_on && frame == first_frame[WINDOWS-1] + 1 && row == STOP_ROW;
    end

    // Check each header against the window that it closes
    integer    copies;
    integer    errors;
    reg [63:0] expected;
    reg [5:0]  folded;

    always @(posedge clk) begin
        if (reset_n && control_copy) begin
            if (copies < WINDOWS) begin
                folded = (first_frame[copies] > 51) ? 6'd48 + first_frame[copies][1:0] : first_frame[copies][5:0];
                expected = 64'd0;
                expected[63] = 1'b1;
                expected[62] = stopped[copies];
                expected[47:32] = copies;
                expected[29:24] = folded;
                expected[20:0] = frame_count[copies];
                $display("long-window-header: window %0d header 0x%016h, frame count %0d, first frame %0d, sequence %0d",
                         copies, header, header[20:0], header[29:24], header[47:32]);
                if (header !== expected) begin
                    errors = errors + 1;
                    $display("long-window-header: window %0d expected 0x%016h, frame count %0d, first frame %0d, stopped %0d",
                             copies, expected, frame_count[copies], folded, stopped[copies]);
                end
            end else begin
                errors = errors + 1;
                $display("long-window-header: copy after the acquisition ended, header 0x%016h", header);
            end
            copies = copies + 1;
        end
    end

    // Report the progress every 4096 frames
    always @(posedge clk) begin
        if (rows_on && row == 0 && frame % 4096 == 0 && frame != 0)
            $display("long-window-header: frame %0d of %0d", frame, first_frame[WINDOWS-1] + STOPPED_FRAMES);
    end

    initial begin
        copies = 0;
        errors = 0;
        rows_on = 1'b0;
        row = 9'd0;
        frame = 0;
        reset_n = 1'b0;
        window_start = 1'b0;
        config_length = LENGTH_0 - 21'd1;

        // Reset the core, then start an acquisition at the first frame start
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        reset_n <= 1'b1;
        repeat (4) @(posedge clk);
        window_start <= 1'b1;
        @(posedge clk);
        window_start <= 1'b0;
        repeat (4) @(posedge clk);
        $display("long-window-header: windows of %0d, %0d and %0d frames, then a stopped one, %0d rows per frame",
                 LENGTH_0, LENGTH_1, LENGTH_2, ROWS);
        rows_on <= 1'b1;

        // Run two frames past the stopped window
        wait (frame == first_frame[WINDOWS-1] + STOPPED_FRAMES + 2);
        @(posedge clk);
        if (running) begin
            errors = errors + 1;
            $display("long-window-header: the acquisition still runs after the stopped window");
        end

        if (copies != WINDOWS) begin
            errors = errors + 1;
            $display("long-window-header: %0d headers, expected %0d", copies, WINDOWS);
        end
        if (errors == 0) begin
            $display("long-window-header: PASS, %0d headers checked", copies);
            $finish;
        end else begin
            $display("long-window-header: FAIL, %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
