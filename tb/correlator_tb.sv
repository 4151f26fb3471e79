// Machakos-COR top-level testbench

`timescale 1ns/1ps

`include "correlator_config.vh"

module correlator_tb;

  localparam int TAPS = `CORRELATOR_TAPS_PER_COLUMN;
  localparam int TILE_WORDS = TAPS + 3;
  localparam int WINDOW_WORDS = 1 + 8 * TILE_WORDS;
  localparam int ROWS = 512;
  localparam int SLOTS = 512;
  localparam int FIFO_WORDS = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int DEFAULT_LENGTH = 1024;
  localparam int MAX_CASE_WORDS = 4 * 256;

  // The skip decision is taken inside the core some cycles after the last row
  // is sampled, so a window is called skipped for certain only when more than
  // a FIFO of words is still outstanding this many cycles after its last row.
  localparam int SKIP_SLACK = 24;

  // Timing bounds that the specification gives only roughly: a write applies
  // to a window that starts 8 ring cycles after it, the status is about 10
  // ring cycles old, and a configuration transfer after a reset is taken to
  // arrive within 30 ring cycles.
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WRITE_NS = 80.0;
  localparam real CONFIG_NS = 300.0;
  localparam real STATUS_NS = 300.0;
  localparam real NEVER = 1.0e15;

  // Readout ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_COUNT = 3;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [63:0] sensor_count;
  logic        sensor_frame_start;
  logic        window_start;
  logic        window_stop;
  logic [63:0] readout_data;
  logic        readout_valid;
  logic        readout_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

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

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         ring_phase_ns;
  real         watchdog_ns;
  bit          started;
  bit          finished;
  bit          trace;

  // Messages
  int errors;
  int error_limit;
  int bench_issues;

  function automatic string stamp();
    return $sformatf("[%0.3f ns, clk %0d, ring %0d]", $realtime, core_edge, ring_edge);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %s %s", stamp(), message);
    if (errors == error_limit)
      $display("ERROR further errors are counted, not printed");
  endtask

  // A bench issue is a test that set up a case the bench cannot predict.
  task automatic bench_issue(input string message);
    bench_issues++;
    fail({"bench cannot predict: ", message});
  endtask

  task automatic note(input string message);
    $display("%s %s", stamp(), message);
  endtask

  task automatic phase(input string name);
    $display("%s phase: %s", stamp(), name);
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("%s %0d windows checked, %0d errors", stamp(), windows_checked, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // Pseudo-random numbers, own generator so that runs repeat exactly
  logic [31:0] random_core;
  logic [31:0] random_ring;
  logic [31:0] random_test;

  function automatic logic [31:0] step_random(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Advance each generator in place, since Verilator can lose the copy-out of an inout argument
  function automatic logic [31:0] next_core_random();
    random_core = step_random(random_core);
    return random_core;
  endfunction

  function automatic logic [31:0] next_ring_random();
    random_ring = step_random(random_ring);
    return random_ring;
  endfunction

  function automatic logic [31:0] next_test_random();
    random_test = step_random(random_test);
    return random_test;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h ^= h >> 15;
    h = h * 32'h2C1B3C6D;
    h ^= h >> 12;
    h = h * 32'h297A2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // Sensor counts of the case patterns
  function automatic logic [3:0] hash_count(input logic [31:0] hash_seed, input logic [31:0] frame,
                                            input logic [31:0] row, input logic [31:0] column);
    logic [31:0] h;
    h = hash_seed * 32'h9E3779B1 + frame * 32'h85EBCA77 + row * 32'hC2B2AE3D + column * 32'h27D4EB2F;
    h = mix(h);
    return h[3:0];
  endfunction

  int          pattern_mode;
  logic [31:0] pattern_seed;
  int          pattern_first_frame;

  function automatic logic [63:0] pattern_row(input int frame, input int row);
    logic [63:0] counts;
    int n;
    int d;
    n = frame - pattern_first_frame;
    for (int c = 0; c < 16; c++) begin
      case (pattern_mode)
        1: begin
          d = 1 + ((row + 7 * c) % 48);
          counts[4*c +: 4] = (n == 52 || n == 52 + d) ? 4'd1 : 4'd0;
        end
        2: begin
          if (row == 5 && c == 3 && n >= 0)
            counts[4*c +: 4] = 4'(15 - (n % 16));
          else
            counts[4*c +: 4] = hash_count(pattern_seed, frame, row, c);
        end
        default:
          counts[4*c +: 4] = hash_count(pattern_seed, frame, row, c);
      endcase
    end
    return counts;
  endfunction

  `include "correlator_model.svh"
  `include "correlator_ring.svh"

  // Core side: stimulus and readout port, once per clk cycle
  longint      core_edge;
  logic [3:0]  rst_history;
  bit          core_known;
  bit          core_effect_last;
  bit          core_pending_last;
  int          core_reset_cycles;
  bit          core_reset_hold;
  longint      core_reset_first_edge;
  longint      core_honour_edge;
  int          core_reset_request;
  int          after_reset_offset;
  bit          after_reset_frame;
  bit          after_reset_start;

  bit          stream_on;
  longint      stream_begin_edge;
  bit          stream_begin_start;
  int          stream_begin_rows;
  int          stream_next_frame;
  int          stream_frame;
  int          stream_row;
  int          stream_frame_rows;
  int          frame_rows_override [int];

  bit          start_request;
  bit          stop_request;
  int          start_frame;
  int          start_row;
  int          stop_frame;
  int          stop_row;

  int          ready_mode;
  int          ready_low_percent;
  int          ready_count_limit;
  int          ready_low_run;
  bit          prev_valid;
  logic [63:0] prev_data;
  bit          prev_ready;
  bit          valid_at_negedge;

  function automatic int rows_of_frame(input int frame);
    if (frame_rows_override.exists(frame))
      return frame_rows_override[frame];
    return ROWS;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_RANDOM: begin
        if (ready_low_run > 0) begin
          ready_low_run--;
          return 0;
        end
        if (next_core_random() % 100 < ready_low_percent) begin
          ready_low_run = next_core_random() % 12;
          return 0;
        end
        return 1;
      end
      READY_LOW:
        return 0;
      READY_COUNT:
        return !(rx_active && rx_index >= ready_count_limit);
      default:
        return 1;
    endcase
  endfunction

  task automatic core_cycle();
    bit          valid_now;
    logic [63:0] data_now;
    bit          ready_next;
    bit          rst_value;
    bit          effect;
    bit          frame_start;
    bit          start_pulse;
    bit          stop_pulse;
    logic [63:0] counts;
    longint      next_edge;
    real         edge_time;

    core_edge++;

    // Check the readout port after this edge
    valid_now = readout_valid;
    data_now = readout_data;
    valid_at_negedge = valid_now;
    if (core_known) begin
      if (core_effect_last) begin
        if (valid_now)
          fail("readout_valid high while the core is in reset");
      end else if (!core_pending_last && prev_valid && !prev_ready) begin
        if (!valid_now)
          fail("readout_valid dropped while readout_ready was low");
        else if (data_now !== prev_data)
          fail($sformatf("readout_data changed from %016h to %016h while readout_ready was low",
                         prev_data, data_now));
      end
    end
    ready_next = choose_ready();
    readout_ready = ready_next;
    if (core_known && !core_effect_last) begin
      if (valid_now && ready_next)
        receive_word(data_now, core_edge + 1);
      else
        receive_idle(valid_now, ready_next);
    end
    prev_valid = valid_now && core_known && !core_effect_last;
    prev_data = data_now;
    prev_ready = ready_next;
    model_late_skips();

    // Drive the inputs sampled at the next edge
    next_edge = core_edge + 1;
    edge_time = $realtime + clk_low_ns;
    if (core_reset_request > 0) begin
      core_reset_cycles = core_reset_request;
      core_reset_first_edge = next_edge;
      core_honour_edge = next_edge + core_reset_request + 3;
      if (after_reset_frame || after_reset_start) begin
        stream_begin_edge = core_honour_edge + after_reset_offset;
        stream_begin_start = after_reset_start;
      end
      core_reset_request = 0;
    end
    rst_value = 1;
    if (core_reset_hold || core_reset_cycles > 0) begin
      rst_value = 0;
      if (core_reset_cycles > 0)
        core_reset_cycles--;
    end
    rst_history = {rst_history[2:0], rst_value};
    effect = !rst_history[3];

    frame_start = 0;
    start_pulse = 0;
    if (stream_begin_edge == next_edge) begin
      stream_on = 1;
      stream_frame = stream_next_frame;
      stream_next_frame++;
      stream_row = 0;
      stream_frame_rows = rows_of_frame(stream_frame);
      if (stream_begin_rows > 0)
        stream_frame_rows = stream_begin_rows;
      stream_begin_rows = 0;
      frame_start = 1;
      start_pulse = stream_begin_start;
      stream_begin_start = 0;
    end else if (stream_on) begin
      if (stream_row + 1 >= stream_frame_rows) begin
        stream_frame = stream_next_frame;
        stream_next_frame++;
        stream_row = 0;
        stream_frame_rows = rows_of_frame(stream_frame);
        frame_start = 1;
      end else begin
        stream_row++;
      end
    end
    if (stream_on)
      counts = pattern_row(stream_frame, stream_row);
    else
      counts = {next_core_random(), next_core_random()};

    start_pulse |= start_request;
    stop_pulse = stop_request;
    start_request = 0;
    stop_request = 0;
    if (stream_on && stream_frame == start_frame && stream_row == start_row) begin
      start_pulse = 1;
      start_frame = -1;
    end
    if (stream_on && stream_frame == stop_frame && stream_row == stop_row) begin
      stop_pulse = 1;
      stop_frame = -1;
    end

    if (trace && (start_pulse || stop_pulse || (frame_start && stream_on)))
      note($sformatf("drive edge %0d: frame start %0d (stream frame %0d), window_start %0d, window_stop %0d, rst_n %0d",
                     next_edge, frame_start, stream_frame, start_pulse, stop_pulse, rst_value));
    rst_n = rst_value;
    sensor_frame_start = frame_start;
    sensor_count = counts;
    window_start = start_pulse;
    window_stop = stop_pulse;

    if (effect)
      core_known = 1;
    model_edge(next_edge, edge_time, effect, frame_start, counts, start_pulse, stop_pulse);
    core_effect_last = effect;
    core_pending_last = (rst_history[2:0] != 3'b111) || effect;
  endtask

  always @(negedge clk)
    if (started && !finished)
      core_cycle();

  // readout_valid must not follow readout_ready within a cycle
  always @(negedge clk)
    if (started && !finished) begin
      #0.2;
      if (core_known && !core_effect_last && readout_valid !== valid_at_negedge)
        fail("readout_valid changed with readout_ready inside a cycle");
    end

  always @(negedge ring_clk)
    if (started && !finished)
      ring_cycle();

  // Watchdog
  initial begin
    #1;
    while (!finished) begin
      #1000;
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  `include "correlator_tests.svh"

  // Start-up
  initial begin
    int unsigned period_ps;
    started = 0;
    finished = 0;
    errors = 0;
    bench_issues = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 40;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    random_core = mix(32'h1234_5678 ^ seed) | 32'd1;
    random_ring = mix(32'h0BAD_F00D ^ (seed * 7)) | 32'd1;
    random_test = mix(32'h7E57_0000 ^ (seed * 13)) | 32'd1;
    ring_phase_ns = 1.0 + real'(mix(seed * 32'h9E37 + test_name.len()) % 8000) / 1000.0 + 0.137;
    watchdog_ns = 200000.0;

    core_init();
    model_init();
    ring_init();

    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    sensor_count = '0;
    sensor_frame_start = 0;
    window_start = 0;
    window_stop = 0;
    readout_ready = 1;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    $display("%s test %s, seed %0d, clk %0.3f ns (%0.3f high), ring_clk 10 ns from %0.3f ns, %0d taps per column",
             stamp(), test_name, seed, period_ns, clk_high_ns, ring_phase_ns, TAPS);
    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1;
          #5.0 ring_clk = 0;
          #5.0;
        end
      end
    join_none
    #0.001;
    started = 1;
    run_test();
    finish_run();
  end

  task automatic core_init();
    core_edge = 0;
    rst_history = 4'b1111;
    core_known = 0;
    core_effect_last = 0;
    core_pending_last = 1;
    core_reset_cycles = 0;
    core_reset_hold = 0;
    core_reset_first_edge = -1;
    core_honour_edge = -1;
    core_reset_request = 0;
    after_reset_offset = 0;
    after_reset_frame = 0;
    after_reset_start = 0;
    stream_on = 0;
    stream_begin_edge = -1;
    stream_begin_start = 0;
    stream_begin_rows = 0;
    stream_next_frame = 0;
    stream_frame = -1;
    stream_row = 0;
    stream_frame_rows = ROWS;
    frame_rows_override.delete();
    start_request = 0;
    stop_request = 0;
    start_frame = -1;
    start_row = 0;
    stop_frame = -1;
    stop_row = 0;
    ready_mode = READY_ALWAYS;
    ready_low_percent = 0;
    ready_count_limit = 0;
    ready_low_run = 0;
    prev_valid = 0;
    prev_data = '0;
    prev_ready = 1;
    valid_at_negedge = 0;
    pattern_mode = 0;
    pattern_seed = seed;
    pattern_first_frame = 0;
  endtask

endmodule
