// Acquisition and window control

module window_control (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        window_start,
    input  wire        window_stop,
    input  wire        row_valid,
    input  wire        row_first,
    input  wire        row_last,
    input  wire        row_error,
    input  wire        row_bank,
    input  wire        config_valid,
    input  wire [19:0] config_length,
    input  wire        status_clear,
    input  wire        readout_busy,
    output wire [7:0]  tile_control_valid,
    output wire [7:0]  tile_control_bank,
    output wire [47:0] tile_control_frame,
    output wire [7:0]  tile_control_restart,
    output wire [7:0]  tile_control_copy,
    output reg         control_copy,
    output reg  [63:0] header,
    output reg         framing_error,
    output reg         running,
    output reg  [7:0]  overrun_count,
    output reg  [7:0]  last_sequence
);

    // Window inputs at S0, then aligned with the row at S1
    reg start_port;
    reg stop_port;
    reg start_row;
    reg stop_row;

    // Acquisition state
    reg        waiting;
    reg        last_frame;
    reg        pending;
    reg        restarted;
    reg [5:0]  frame_code;

    // Window state
    reg        window_closed;
    reg [19:0] window_frames;
    reg [19:0] window_length;
    reg [5:0]  first_frame;
    reg        copy_due;
    reg        overrun_flag;
    reg [15:0] sequence_number;

    // Row control for the tiles
    reg        control_valid;
    reg        control_bank;
    reg [5:0]  control_frame;
    reg        control_restart;

    // Next state
    reg        running_next;
    reg        waiting_next;
    reg        last_next;
    reg        pending_next;
    reg        restarted_next;
    reg [5:0]  frame_next;
    reg        closed_next;
    reg [19:0] frames_next;
    reg [19:0] length_next;
    reg [5:0]  first_next;
    reg        restart_row;
    reg        active_row;
    reg        window_end;
    reg        window_stopped;

    // Frame numbers above 51 keep only n mod 4
    wire [5:0] frame_increment = (frame_code[5:4] == 2'b11) ? {4'b1100, frame_code[1:0] + 2'd1} : frame_code + 6'd1;

    wire window_full = (window_frames == window_length);

    always @(*) begin
        running_next = running;
        waiting_next = waiting;
        last_next = last_frame;
        pending_next = pending;
        restarted_next = restarted;
        frame_next = frame_code;
        closed_next = window_closed;
        frames_next = window_frames;
        length_next = window_length;
        first_next = first_frame;
        restart_row = 1'b0;
        window_end = 1'b0;
        window_stopped = 1'b0;

        // Wait for the next frame start after a missing one
        if (row_error & ~row_valid & running) begin
            closed_next = 1'b0;
            if (last_frame) begin
                running_next = 1'b0;
                last_next = 1'b0;
            end else begin
                waiting_next = 1'b1;
            end
        end

        // Begin a frame: next frame, restart, end or new acquisition
        if (row_first) begin
            if (running & ~waiting & ~row_error) begin
                frame_next = frame_increment;
                if (window_closed) begin
                    restart_row = 1'b1;
                    closed_next = 1'b0;
                    frames_next = 20'd0;
                    length_next = config_length;
                    first_next = frame_increment;
                end else begin
                    frames_next = window_frames + 20'd1;
                end
            end else if (running) begin
                waiting_next = 1'b0;
                closed_next = 1'b0;
                if (last_frame) begin
                    running_next = 1'b0;
                    last_next = 1'b0;
                end else begin
                    restart_row = 1'b1;
                    restarted_next = 1'b1;
                    frame_next = 6'd0;
                    frames_next = 20'd0;
                    length_next = config_length;
                    first_next = 6'd0;
                end
            end

            if (~running_next & pending & config_valid) begin
                running_next = 1'b1;
                pending_next = 1'b0;
                closed_next = 1'b0;
                restart_row = 1'b1;
                restarted_next = 1'b0;
                frame_next = 6'd0;
                frames_next = 20'd0;
                length_next = config_length;
                first_next = 6'd0;
            end
        end

        active_row = row_valid & running_next & ~waiting_next;

        // Stop marks the frame of this row as the last, and ends at once an
        // acquisition that waits for a frame start
        if (stop_row) begin
            pending_next = 1'b0;
            if (running_next & waiting_next) begin
                running_next = 1'b0;
                waiting_next = 1'b0;
                last_next = 1'b0;
            end else if (running_next) begin
                last_next = 1'b1;
            end
        end

        // Start waits for a frame start
        if (start_row & (~running_next | last_next)) begin
            pending_next = 1'b1;
        end

        // End the window with row 511 of its last frame
        if (row_last & running & ~waiting & (window_full | last_next)) begin
            window_end = 1'b1;
            window_stopped = ~window_full;
            closed_next = 1'b1;
            if (last_next) begin
                running_next = 1'b0;
                last_next = 1'b0;
            end
        end
    end

    // Register the window inputs
    always @(posedge clk) begin
        if (!reset_n) begin
            start_port <= 1'b0;
            stop_port <= 1'b0;
            start_row <= 1'b0;
            stop_row <= 1'b0;
        end else begin
            start_port <= window_start;
            stop_port <= window_stop;
            start_row <= start_port;
            stop_row <= stop_port;
        end
    end

    // Update the acquisition and window state at S2
    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            waiting <= 1'b0;
            last_frame <= 1'b0;
            pending <= 1'b0;
            restarted <= 1'b0;
            frame_code <= 6'd0;
            window_closed <= 1'b0;
            window_frames <= 20'd0;
            first_frame <= 6'd0;
        end else begin
            running <= running_next;
            waiting <= waiting_next;
            last_frame <= last_next;
            pending <= pending_next;
            restarted <= restarted_next;
            frame_code <= frame_next;
            window_closed <= closed_next;
            window_frames <= frames_next;
            first_frame <= first_next;
        end
    end

    // The length is used only while running, so it needs no reset
    always @(posedge clk) begin
        window_length <= length_next;
    end

    // Copy or skip at the end of a window
    always @(posedge clk) begin
        if (!reset_n) begin
            copy_due <= 1'b0;
            control_copy <= 1'b0;
            overrun_flag <= 1'b0;
            overrun_count <= 8'd0;
            sequence_number <= 16'd0;
            last_sequence <= 8'd0;
            framing_error <= 1'b0;
        end else begin
            copy_due <= window_end & ~readout_busy;
            control_copy <= copy_due;

            if (window_end) begin
                sequence_number <= sequence_number + 16'd1;
                last_sequence <= sequence_number[7:0];
            end

            if (window_end & readout_busy) begin
                overrun_flag <= 1'b1;
            end else if (window_end) begin
                overrun_flag <= 1'b0;
            end

            if (window_end & readout_busy & (status_clear | (overrun_count != 8'd255))) begin
                overrun_count <= status_clear ? 8'd1 : overrun_count + 8'd1;
            end else if (status_clear) begin
                overrun_count <= 8'd0;
            end

            framing_error <= row_error | (framing_error & ~status_clear);
        end
    end

    // Build the header of a window that is read out
    always @(posedge clk) begin
        if (window_end & ~readout_busy) begin
            header <= {1'b1, window_stopped, restarted, overrun_flag, 4'd0, overrun_count, sequence_number, 2'd0, first_frame, 3'd0, {1'b0, window_frames} + 21'd1};
        end
    end

    // Register the row control centrally at S2
    always @(posedge clk) begin
        if (!reset_n) begin
            control_valid <= 1'b0;
            control_restart <= 1'b0;
        end else begin
            control_valid <= active_row;
            control_restart <= restart_row;
        end
    end

    always @(posedge clk) begin
        control_bank <= row_bank;
        control_frame <= frame_next;
    end

    // Give each tile its own copy at S3
    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            reg       valid_tile;
            reg       restart_tile;
            reg       copy_tile;
            reg       bank_tile;
            reg [5:0] frame_tile;

            always @(posedge clk) begin
                if (!reset_n) begin
                    valid_tile <= 1'b0;
                    restart_tile <= 1'b0;
                    copy_tile <= 1'b0;
                end else begin
                    valid_tile <= control_valid;
                    restart_tile <= control_restart;
                    copy_tile <= control_copy;
                end
            end

            always @(posedge clk) begin
                bank_tile <= control_bank;
                frame_tile <= control_frame;
            end

            assign tile_control_valid[tile] = valid_tile;
            assign tile_control_restart[tile] = restart_tile;
            assign tile_control_copy[tile] = copy_tile;
            assign tile_control_bank[tile] = bank_tile;
            assign tile_control_frame[6*tile+5:6*tile] = frame_tile;
        end
    endgenerate

endmodule
