// Accumulator range of full-scale windows

`timescale 1ns/1ps

module accumulator_range_tb;

    // A row adds at most 2 x 63 x 63, and a window has at most 2^29 rows
    localparam FULL_SCALE = 7938;
    localparam [63:0] WINDOW_BOUND = 64'd536870912 * FULL_SCALE;

    // The long window passes 2^32 and is copied every SNAPSHOT_ROWS rows
    localparam LONG_ROWS = 541200;
    localparam SNAPSHOT_ROWS = 4096;
    localparam SHORT_WINDOWS = 24;
    localparam BOUND_ROWS = 2000;

    reg         clk;
    reg         clear;
    reg         shadow_open;
    reg  [12:0] increment;
    wire [43:0] shadow;

    tap_accumulator #(
        .GATED (0)
    ) dut (
        .clk              (clk),
        .scan_en          (1'b0),
        .accumulator_open (1'b1),
        .shadow_open      (shadow_open),
        .clear            (clear),
        .increment        (increment),
        .shadow           (shadow)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #0.471 clk = 1'b1;
            #0.470 clk = 1'b0;
        end
    end

    reg [63:0] window_sum;
    reg [63:0] power;
    integer    errors;
    integer    checks;
    integer    seed;
    integer    window;
    integer    length;
    integer    index;

    // Compare the shadow with the sum that it must hold
    task check_shadow;
        input [63:0] expected;
        begin
            checks = checks + 1;
            if ({20'd0, shadow} !== expected) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("accumulator-range: shadow 0x%011h, expected 0x%011h (%0d)", shadow, expected[43:0], expected);
            end
        end
    endtask

    // Present one row's increment and strobes half a cycle before the edge that takes them
    task row;
        input [12:0] value;
        input        restart;
        input        copy;
        reg   [63:0] previous;
        begin
            @(negedge clk);
            increment = value;
            clear = restart;
            shadow_open = copy;
            previous = window_sum;
            @(posedge clk);
            #0.1;
            window_sum = restart ? {51'd0, value} : window_sum + value;
            if (copy)
                check_shadow(previous);
        end
    endtask

    function [12:0] random_increment;
        input integer limit;
        begin
            random_increment = $unsigned($random(seed)) % (limit + 1);
        end
    endfunction

    // Short windows of random products, each copied at the next window's first row
    task short_windows;
        begin
            for (window = 0; window < SHORT_WINDOWS; window = window + 1) begin
                length = 1 + $unsigned($random(seed)) % 40;
                row(random_increment(FULL_SCALE), 1'b1, 1'b1);
                for (index = 1; index < length; index = index + 1)
                    row(random_increment(FULL_SCALE), 1'b0, 1'b0);
            end
            row(random_increment(FULL_SCALE), 1'b1, 1'b1);
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        seed = 7;
        window_sum = 64'd0;
        clear = 1'b0;
        shadow_open = 1'b0;
        increment = 13'd0;

        // Start with a restart, since the accumulator has no reset
        row(13'd0, 1'b1, 1'b0);

        $display("accumulator-range: %0d short windows of random products", SHORT_WINDOWS);
        short_windows;

        // One window at full scale past 2^32, with a copy every SNAPSHOT_ROWS rows
        $display("accumulator-range: full-scale window of %0d rows, copied every %0d rows", LONG_ROWS, SNAPSHOT_ROWS);
        row(FULL_SCALE, 1'b1, 1'b1);
        power = 64'd1 << 26;
        for (index = 1; index < LONG_ROWS; index = index + 1) begin
            row(FULL_SCALE, 1'b0, (index % SNAPSHOT_ROWS) == 0);
            if (window_sum >= power) begin
                $display("accumulator-range: sum passed 2^%0d at row %0d, %0d copies checked, %0d errors",
                         $clog2(power), index, checks, errors);
                power = power << 1;
            end
        end
        $display("accumulator-range: window ends at %0d (0x%011h)", window_sum, window_sum[43:0]);
        row(random_increment(FULL_SCALE), 1'b1, 1'b1);

        // Clear the upper bits again with short windows
        $display("accumulator-range: short windows after the long one");
        short_windows;

        // End a window of 2^20 frames. The accumulator is loaded with the sum of
        // all but its last rows, because simulating 2^29 rows would take hours.
        $display("accumulator-range: last %0d rows of a full-scale window of 2^29 rows", BOUND_ROWS);
        row(FULL_SCALE, 1'b1, 1'b0);
        window_sum = WINDOW_BOUND - (BOUND_ROWS - 1) * FULL_SCALE;
        dut.accumulator = window_sum[43:0];
        for (index = 1; index < BOUND_ROWS; index = index + 1)
            row(FULL_SCALE, 1'b0, 1'b0);
        if (window_sum !== WINDOW_BOUND)
            $display("accumulator-range: bench error, the window sums to %0d", window_sum);
        row(13'd0, 1'b1, 1'b1);
        $display("accumulator-range: bound 0x%011h read back as 0x%011h", WINDOW_BOUND[43:0], shadow);
        row(13'd0, 1'b0, 1'b1);

        if (errors == 0 && checks > 0) begin
            $display("accumulator-range: PASS, %0d copies checked", checks);
            $finish;
        end else begin
            $display("accumulator-range: FAIL, %0d of %0d copies wrong", errors, checks);
            $fatal(1);
        end
    end

endmodule
