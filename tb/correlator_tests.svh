// Test sequences

  int case_pattern;
  int case_seed;
  int case_length;
  int case_count;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
    @(posedge clk);
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'(next_test_random() % (high - low + 1));
  endfunction

  task automatic wait_until_core_edge(input longint edge_number);
    while (core_edge < edge_number)
      @(posedge clk);
  endtask

  task automatic wait_stream(input int frame, input int row);
    while (!(stream_on && (stream_frame > frame || (stream_frame == frame && stream_row >= row))))
      @(posedge clk);
  endtask

  task automatic wait_running();
    int limit;
    limit = 0;
    while (!m_running && limit < 4 * ROWS) begin
      @(posedge clk);
      limit++;
    end
    if (!m_running)
      fail("the acquisition did not begin in the bench's model");
  endtask

  // Wait for row r of acquisition frame n, counted in stream frames
  task automatic wait_acquisition(input int frame, input int row);
    wait_stream(acq_stream_frame + frame, row);
  endtask

  task automatic start_now();
    start_request = 1;
    @(posedge clk);
  endtask

  task automatic stop_now();
    stop_request = 1;
    @(posedge clk);
  endtask

  task automatic wait_idle();
    int limit;
    bit busy;
    limit = 0;
    busy = 1;
    while (busy && limit < 40 * ROWS) begin
      @(posedge clk);
      limit++;
      busy = m_running || rx_active;
      foreach (windows[i])
        if (windows[i].skip == 0)
          busy = 1;
    end
    if (busy)
      fail($sformatf("readout not finished: %0d windows still expected", windows.size()));
    wait_cycles(64);
  endtask

  task automatic begin_stream();
    stream_begin_edge = core_edge + 8;
    while (!stream_on)
      @(posedge clk);
  endtask

  task automatic set_length(input int frames);
    ring_write(1, 24'(frames - 1));
    wait_ns(WRITE_NS + 20.0);
  endtask

  // Core reset of the minimum length; with access, a frame start and a
  // window_start at the first honoured edge plus offset
  task automatic core_reset(input bit access, input int offset, input int first_rows);
    after_reset_frame = access;
    after_reset_start = access;
    after_reset_offset = offset;
    stream_begin_rows = first_rows;
    core_reset_request = CORE_RESET_CYCLES;
    @(posedge clk);
    while (core_reset_request != 0)
      @(posedge clk);
    after_reset_frame = 0;
    after_reset_start = 0;
    note($sformatf("core reset from clk edge %0d, first honoured edge %0d", core_reset_first_edge, core_honour_edge));
    wait_until_core_edge(core_honour_edge + 2);
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    ring_reset_request = RING_RESET_CYCLES;
    while (ring_reset_request != 0)
      @(posedge ring_clk);
    note($sformatf("ring reset from ring edge %0d, first honoured edge %0d", ring_reset_first_edge, ring_honour_edge));
  endtask

  task automatic wait_ring_honoured();
    while (ring_edge < ring_honour_edge + 1)
      @(posedge ring_clk);
  endtask

  task automatic power_on();
    phase("power-on reset of both domains");
    core_reset_request = CORE_RESET_CYCLES;
    ring_reset_request = RING_RESET_CYCLES;
    @(posedge clk);
    while (core_reset_request != 0 || ring_reset_request != 0)
      @(posedge clk);
    wait_until_core_edge(core_honour_edge + 2);
    wait_ring_honoured();
    wait_ns(CONFIG_NS + 50.0);
  endtask

  // One acquisition of a given number of frames, stopped in its last frame
  task automatic acquisition(input int frames);
    start_now();
    wait_running();
    wait_acquisition(frames - 1, pick(50, 400));
    stop_now();
    wait_idle();
  endtask

  task automatic expect_checked(input int earlier, input int count, input string what);
    if (windows_checked - earlier != count)
      fail($sformatf("%s: %0d windows checked, expected %0d", what, windows_checked - earlier, count));
  endtask

  // Case files
  task automatic load_case(input string name, output bit ok);
    int          fd;
    logic [31:0] params [0:7];
    string       params_file;
    string       expect_file;
    int          words;

    ok = 0;
    params_file = {"tests/cases/", name, ".params.hex"};
    expect_file = {"tests/cases/", name, ".expect.hex"};
    fd = $fopen(params_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", params_file));
      return;
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", expect_file));
      return;
    end
    $fclose(fd);

    for (int i = 0; i < 8; i++)
      params[i] = '1;
    for (int i = 0; i < MAX_CASE_WORDS; i++)
      case_words[i] = '1;
    $readmemh(params_file, params);
    $readmemh(expect_file, case_words);
    case_pattern = int'(params[0]);
    case_seed = int'(params[1]);
    case_length = int'(params[2]);
    case_count = int'(params[3]);
    note($sformatf("case %s: pattern %0d, seed %0d, %0d windows of %0d frames, %0d taps per column",
                   name, case_pattern, case_seed, case_count, case_length, params[4]));
    if (params[5] !== '1 || params[4] === '1) begin
      fail($sformatf("%s does not hold exactly five values", params_file));
      return;
    end
    if (int'(params[4]) != TAPS) begin
      fail($sformatf("case %s was made for %0d taps per column, the design has %0d", name, params[4], TAPS));
      return;
    end
    if (case_count < 1 || case_count * WINDOW_WORDS > MAX_CASE_WORDS - 1 || case_length < 1 || case_length > 400) begin
      fail($sformatf("case %s: %0d windows of %0d frames is outside what the bench runs", name, case_count, case_length));
      return;
    end
    words = case_count * WINDOW_WORDS;
    if (case_words[words - 1] === '1 || case_words[words] !== '1) begin
      fail($sformatf("%s does not hold exactly %0d words", expect_file, words));
      return;
    end
    ok = 1;
  endtask

  task automatic case_definition(input string name, input int pattern, input int hash_seed, input int length,
                                 input int count, output bit ok);
    ok = (case_pattern == pattern && (pattern == 1 || case_seed == hash_seed) && case_length == length &&
          case_count == count);
    if (!ok)
      fail($sformatf("case %s should be pattern %0d, seed %0d, %0d windows of %0d frames", name, pattern, hash_seed,
                     count, length));
  endtask

  task automatic run_case(input string name, input bit workload);
    bit ok;
    int last_frame;
    real next_status;
    real rate;

    load_case(name, ok);
    if (ok) begin
      case (name)
        "workload":   case_definition(name, 0, 1, 64, 2, ok);
        "r1_impulse": case_definition(name, 1, 0, 112, 1, ok);
        default:      case_definition(name, 2, 2, 40, 1, ok);
      endcase
    end
    if (!ok)
      return;

    pattern_mode = case_pattern;
    pattern_seed = case_seed;
    pattern_first_frame = 4;
    power_on();

    phase($sformatf("case %s: write the window length, frames from stream frame 0", name));
    ring_write(1, 24'(case_length - 1));
    case_windows = case_count;
    case_window_index = 0;
    case_active = 1;
    stream_next_frame = 0;
    stream_begin_edge = core_edge + pick(20, 200);
    last_frame = 4 + case_count * case_length - 1;
    start_frame = 3;
    start_row = pick(50, 450);
    stop_frame = last_frame;
    stop_row = pick(10, 500);
    if (workload) begin
      ready_mode = READY_RANDOM;
      ready_low_percent = 8;
    end else begin
      ready_mode = READY_ALWAYS;
    end

    phase($sformatf("case %s: acquisition of %0d frames from stream frame 4", name, case_count * case_length));
    next_status = $realtime + 2000.0;
    while (case_window_index < case_count && stream_frame < last_frame + 3) begin
      @(posedge clk);
      if (workload && $realtime > next_status) begin
        logic [23:0] status;
        ring_read(3, status);
        next_status = $realtime + 3000.0;
      end
    end
    wait_idle();
    if (case_window_index != case_count)
      fail($sformatf("case %s: %0d of %0d windows read", name, case_window_index, case_count));
    if (case_findings != 0)
      fail($sformatf("case %s: %0d words where the scoreboard and the case file disagree", name, case_findings));
    else
      note($sformatf("case %s: scoreboard agrees with the case file on all %0d words", name, case_count * WINDOW_WORDS));

    if (workload && errors == 0 && rate_frames > 1 && rate_last_t > rate_first_t) begin
      rate = real'(rate_frames - 1) * 1.0e6 / (rate_last_t - rate_first_t);
      note($sformatf("%0d frames checked, first frame start at %0.3f ns, last at %0.3f ns", rate_frames, rate_first_t,
                     rate_last_t));
      $display("FIGURE frame_rate_khz %0d", $rtoi(rate));
    end
  endtask

  // Resets alone, together, at their minimum lengths, and over a transfer
  task automatic test_resets();
    packet_t     packet;
    logic [23:0] value;
    int          earlier;
    real         target;

    watchdog_ns = 160000.0;
    pattern_seed = seed * 77 + 5;
    power_on();
    set_length(3);
    begin_stream();
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;

    phase("core reset during an acquisition, frame start and window_start at the first honoured edge");
    earlier = windows_checked;
    start_now();
    wait_running();
    wait_acquisition(4, pick(100, 400));
    core_reset(1, 0, 0);
    wait_running();
    wait_acquisition(2, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 2, "core reset during an acquisition");

    phase("core reset during a readout");
    earlier = windows_checked;
    start_now();
    wait_running();
    value = 24'(pick(20, 200));
    while (!(rx_active && rx_index >= int'(value)))
      @(posedge clk);
    core_reset(1, 0, 0);
    wait_running();
    wait_acquisition(2, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 1, "core reset during a readout");

    phase("frame start and window_start one edge before the first honoured edge");
    set_length(1);
    core_reset(1, -1, 300);
    wait_cycles(3 * ROWS);
    check_status("after inputs at the last ignored edge", 24'h000004, 24'h000007);

    phase("ring reset during a write packet, then a packet across the end of the reset");
    packet = make_packet(5, 8'h00, 8'h81, 24'h000005);
    packet.reset_at_flit = 0;
    earlier = out_packets;
    ring_queue.push_back(packet);
    while (ring_reset_first_edge < 0 || ring_edge < ring_reset_first_edge)
      @(posedge ring_clk);
    ring_wait_cycles(6);
    if (out_packets == earlier || last_out_length < 2 || last_out_length > 3)
      fail($sformatf("write packet cut by the ring reset at its first flit: %0d flits forwarded, expected 3",
                     out_packets == earlier ? 0 : last_out_length));
    else
      note($sformatf("write packet cut by the ring reset: %0d flits forwarded", last_out_length));
    packet = make_packet(5, 8'h00, 8'h01, 24'h000000);
    packet.start_edge = 64'(ring_honour_edge - 1);
    ring_queue.push_back(packet);
    ring_wait_sent();
    ring_wait_cycles(8);
    ring_read(1, value);

    phase("ring reset, read at the first honoured ring edge");
    ring_reset();
    packet = make_packet(5, 8'h00, 8'h00, 24'h000000);
    packet.start_edge = 64'(ring_honour_edge);
    ring_queue.push_back(packet);
    ring_wait_sent();
    ring_wait_cycles(8);

    phase("ring reset, read one edge after the first honoured edge");
    ring_reset();
    packet = make_packet(5, 8'h00, 8'h01, 24'h000000);
    packet.start_edge = 64'(ring_honour_edge + 1);
    earlier = reads_done;
    ring_transact(packet);
    if (reads_done == earlier)
      fail("no response to the read one edge after the ring reset ends");

    phase("window length after the ring resets");
    wait_ns(CONFIG_NS + 50.0);
    earlier = windows_checked;
    acquisition(2);
    expect_checked(earlier, 1, "default window length");

    phase("both resets together, accesses at the first honoured edges");
    earlier = windows_checked;
    ring_reset_request = RING_RESET_CYCLES;
    core_reset(1, 0, 0);
    wait_ring_honoured();
    packet = make_packet(5, 8'h00, 8'h01, 24'h000000);
    packet.start_edge = 64'(ring_honour_edge + 1);
    ring_transact(packet);
    wait_running();
    wait_acquisition(1, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 1, "both resets together");

    phase("ring reset swept over the configuration transfer of a write");
    for (int k = -3; k <= 9; k++) begin
      packet = make_packet(5, 8'h00, 8'h81, 24'h000000);
      if (k < 0)
        packet.reset_at_flit = 5 + k;
      else
        packet.reset_after = k;
      ring_queue.push_back(packet);
      ring_wait_sent();
      while (ring_reset_first_edge < int'(tx_last_edge) - 3)
        @(posedge ring_clk);
      wait_ring_honoured();
      note($sformatf("ring reset %0d ring cycles after the write's last flit", k));
      wait_ns(CONFIG_NS + 100.0);
      ring_read(1, value);
      earlier = windows_checked;
      acquisition(1);
      expect_checked(earlier, 1, "ring reset over a transfer");
    end

    phase("core reset swept over the configuration transfer of a write");
    for (int k = 0; k <= 9; k++) begin
      int length;
      length = 1 + k % 2;
      packet = make_packet(5, 8'h00, 8'h81, 24'(length - 1));
      ring_queue.push_back(packet);
      ring_wait_sent();
      target = tx_last_t + RING_PERIOD_NS * k + real'(pick(0, 9)) * period_ns;
      if (target > $realtime)
        #(target - $realtime);
      @(posedge clk);
      note($sformatf("core reset about %0d ring cycles after the write of length %0d", k, length));
      earlier = windows_checked;
      core_reset(1, 0, 0);
      wait_running();
      wait_acquisition(1, pick(50, 400));
      stop_now();
      wait_idle();
      expect_checked(earlier, 3 - length, "core reset over a transfer");
    end
    check_status("after the sweeps", 24'h000004, 24'h000007);
  endtask

  // Framing errors while idle and in acquisitions
  task automatic test_framing();
    int a;
    int earlier;
    int reads;

    watchdog_ns = 100000.0;
    pattern_seed = seed * 31 + 3;
    power_on();
    set_length(4);
    begin_stream();
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;

    phase("early frame start while idle");
    a = stream_frame + 2;
    frame_rows_override[a] = 300;
    wait_stream(a + 1, 10);
    wait_ns(STATUS_NS + 100.0);
    check_status("after an early frame start", 24'h000005, 24'h000007);
    ring_write(2, 24'h000001);
    wait_ns(WRITE_NS + STATUS_NS + 100.0);
    check_status("after clear", 24'h000004, 24'h000007);

    phase("late frame start while idle");
    a = stream_frame + 1;
    frame_rows_override[a] = 700;
    wait_stream(a + 1, 10);
    wait_ns(STATUS_NS + 100.0);
    check_status("after a late frame start", 24'h000005, 24'h000007);
    ring_write(2, 24'h000001);
    wait_ns(WRITE_NS + STATUS_NS + 100.0);
    check_status("after clear", 24'h000004, 24'h000007);

    phase("acquisition with early, late and missing frame starts");
    start_now();
    wait_running();
    a = acq_stream_frame;
    frame_rows_override[a + 5] = 200;
    frame_rows_override[a + 11] = 600;
    frame_rows_override[a + 19] = 3;
    frame_rows_override[a + 27] = 1200;
    stop_frame = a + 29;
    stop_row = pick(5, 300);
    wait_stream(a + 29, 400);
    wait_idle();
    check_status("after the acquisition", 24'h000001, 24'h000003);

    phase("window_stop while the acquisition waits for a frame start");
    start_now();
    wait_running();
    a = acq_stream_frame;
    frame_rows_override[a + 1] = 1500;
    wait_stream(a + 1, 800);
    stop_now();
    wait_stream(a + 3, 100);
    wait_idle();
    check_status("after the stopped wait", 24'h000005, 24'h000007);

    phase("pending start taken at the frame start of a framing error");
    start_now();
    wait_running();
    a = acq_stream_frame;
    frame_rows_override[a + 1] = 350;
    wait_stream(a + 1, 100);
    stop_request = 1;
    start_now();
    wait_stream(a + 2, 100);
    wait_running();
    wait_acquisition(3, pick(50, 400));
    stop_now();
    wait_idle();
    ring_write(2, 24'h000001);
    wait_ns(WRITE_NS + STATUS_NS + 100.0);
    check_status("after the last clear", 24'h000004, 24'h000007);

    phase("window_stop 20 rows after a missing frame start, two-frame windows");
    set_length(2);
    earlier = windows_checked;

    // Start at row 100, miss the frame start after acquisition frame 3
    start_frame = stream_frame + 1;
    start_row = 100;
    wait_running();
    a = acq_stream_frame;
    frame_rows_override[a + 3] = ROWS + 1500;
    stop_frame = a + 3;
    stop_row = ROWS + 20;

    // Start again while the sensor still sends no frame start
    start_frame = a + 3;
    start_row = ROWS + 1100;

    // Read the status from 300 cycles after the stop until the frame start
    wait_stream(a + 3, ROWS + 20 + 300);
    reads = 0;
    while (stream_frame == a + 3 && stream_row < ROWS + 1350) begin
      check_status("in the wait after the stop", {8'(m_last_seq), 16'h0005}, 24'hFF0007);
      reads++;
    end
    note($sformatf("%0d status reads between the stop and the frame start", reads));

    // Take the pending start at the next frame start
    wait_running();
    if (acq_stream_frame != a + 4)
      fail($sformatf("acquisition after the stop began in stream frame %0d, expected %0d", acq_stream_frame, a + 4));
    wait_acquisition(1, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 3, "stop in the wait and the start after it");
  endtask

  // Windows skipped while the port stalls
  task automatic test_overrun();
    int a;
    int seq_before;

    watchdog_ns = 80000.0;
    pattern_seed = seed * 53 + 9;
    power_on();
    set_length(2);
    begin_stream();
    ready_mode = READY_ALWAYS;

    phase("readout_ready low across two window ends");
    start_now();
    wait_running();
    a = acq_stream_frame;
    wait_stream(a + 1, 300);
    ready_mode = READY_LOW;
    wait_stream(a + 6, 100);
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;
    wait_stream(a + 10, 300);
    check_status("two windows skipped", 24'h000206, 24'h00FF07);

    phase("status clear");
    wait_stream(stream_frame + 1, 100);
    ring_write(2, 24'h000001);
    wait_ns(WRITE_NS + STATUS_NS + 100.0);
    check_status("overrun count cleared", 24'h000006, 24'h00FF07);

    phase("window end with 8 words of the previous window outstanding");
    while (!(rx_active && rx_index < 8))
      @(posedge clk);
    ready_count_limit = WINDOW_WORDS - 8;
    ready_mode = READY_COUNT;
    seq_before = m_seq_next;
    while (m_seq_next == seq_before)
      @(posedge clk);
    wait_cycles(SKIP_SLACK + 16);
    ready_mode = READY_ALWAYS;

    phase("window end with 24 words of the previous window outstanding");
    while (rx_active)
      @(posedge clk);
    while (!(rx_active && rx_index < 8))
      @(posedge clk);
    ready_count_limit = WINDOW_WORDS - 24;
    ready_mode = READY_COUNT;
    seq_before = m_seq_next;
    while (m_seq_next == seq_before)
      @(posedge clk);
    wait_cycles(SKIP_SLACK + 16);
    ready_mode = READY_ALWAYS;

    phase("a length write keeps the overrun count");
    wait_stream(stream_frame + 1, 100);
    ring_write(1, 24'h000001);
    wait_stream(stream_frame + 4, 100);
    stop_now();
    wait_idle();
    check_status("at the end", 24'h000004, 24'h000007);
  endtask

  // Window lengths, stops and starts
  task automatic test_windows();
    int a;
    int earlier;

    watchdog_ns = 120000.0;
    pattern_seed = seed * 19 + 1;

    // Let the ring reset act before the core reset ends, or a transfer from
    // the ring's start state could still reach the core.
    phase("start pending while the core holds no configuration");
    ring_reset_hold = 1;
    while (!ring_in_reset_now)
      @(posedge clk);
    core_reset(1, 0, 0);
    wait_until_core_edge(core_honour_edge + ROWS + 60);
    @(posedge ring_clk);
    ring_reset_hold = 0;
    wait_ring_honoured();
    earlier = windows_checked;
    wait_running();
    if (stream_frame != 2)
      fail($sformatf("acquisition began in stream frame %0d, expected 2", stream_frame));
    wait_acquisition(1, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 1, "start pending without configuration");
    ready_mode = READY_RANDOM;
    ready_low_percent = 3;

    phase("one-frame windows");
    set_length(1);
    earlier = windows_checked;
    acquisition(4);
    expect_checked(earlier, 4, "one-frame windows");

    phase("two-frame windows, stop in a window's first frame");
    set_length(2);
    earlier = windows_checked;
    acquisition(3);
    expect_checked(earlier, 2, "stop in a first frame");

    phase("window_stop with a window's last row");
    earlier = windows_checked;
    start_now();
    wait_running();
    stop_frame = acq_stream_frame + 3;
    stop_row = ROWS - 1;
    wait_idle();
    expect_checked(earlier, 2, "stop with the last row");

    phase("window_stop at the frame start that begins the acquisition");
    earlier = windows_checked;
    wait_stream(stream_frame, 100);
    start_now();
    stop_frame = stream_frame + 1;
    stop_row = 0;
    wait_stream(stream_frame + 2, 100);
    wait_idle();
    expect_checked(earlier, 1, "stop at the first frame start");

    phase("long window, then back-to-back acquisitions");
    set_length(20);
    earlier = windows_checked;
    start_now();
    wait_running();
    a = acq_stream_frame;
    wait_stream(a + 22, 100);
    ring_write(1, 24'd2);
    wait_stream(a + 24, 250);
    stop_request = 1;
    start_now();
    wait_stream(a + 31, 100);
    stop_now();
    wait_stream(a + 31, 200);
    start_now();
    stop_frame = a + 34;
    stop_row = ROWS - 1;
    wait_stream(a + 35, 10);
    wait_idle();
    expect_checked(earlier, 6, "long window and back-to-back acquisitions");

    phase("window_start and window_stop in one frame while idle");
    earlier = windows_checked;
    wait_stream(stream_frame + 1, 100);
    start_now();
    wait_cycles(50);
    stop_now();
    wait_stream(stream_frame + 2, 100);
    if (m_running)
      fail("the bench's model runs an acquisition after a cancelled start");
    check_status("after a cancelled start", 24'h000004, 24'h000006);
    expect_checked(earlier, 0, "cancelled start");
  endtask

  // Register ring
  task automatic test_ring();
    logic [23:0] value;
    logic [23:0] data;
    packet_t     packet;
    int          lengths [7];

    watchdog_ns = 60000.0;
    pattern_seed = seed * 11 + 7;
    power_on();
    begin_stream();
    wait_ns(CONFIG_NS);

    phase("read every register");
    for (int r = 0; r < 16; r++)
      ring_read(r, value);
    check_status("idle", 24'h000004, 24'hFFFFFF);

    phase("write every register");
    ring_write(1, 24'hF12345);
    ring_read(1, value);
    ring_write(1, 24'h0FFFFF);
    ring_read(1, value);
    ring_write(1, 24'h000003);
    ring_read(1, value);
    ring_write(0, 24'(next_test_random()));
    ring_read(0, value);
    ring_write(3, 24'(next_test_random()));
    ring_read(3, value);
    for (int r = 4; r < 16; r++) begin
      ring_write(r, 24'(next_test_random()));
      ring_read(r, value);
    end
    ring_write(2, 24'h000000);
    ring_read(2, value);
    ring_write(2, 24'hFFFFFE);
    ring_read(2, value);
    ring_read(1, value);

    phase("register field in flit 1 bits 3 to 0");
    ring_transact(make_packet(5, 8'h00, 8'hF1, 24'h000007));
    ring_transact(make_packet(5, 8'h00, 8'h71, 24'h000000));
    ring_read(1, value);

    phase("hop counts above 0");
    for (int hop = 1; hop < 128; hop = hop * 2 + 1) begin
      ring_transact(make_packet(5, 8'(hop), 8'h81, 24'(next_test_random())));
      ring_transact(make_packet(5, 8'(hop), 8'h03, 24'(next_test_random())));
    end
    ring_read(1, value);

    phase("responses of other nodes");
    for (int i = 0; i < 6; i++)
      ring_transact(make_packet(5, 8'h80 | 8'(next_test_random()), 8'(next_test_random()),
                                24'(next_test_random())));
    ring_read(1, value);

    phase("packets shorter and longer than five flits");
    lengths = '{1, 2, 3, 4, 6, 7, 12};
    foreach (lengths[i]) begin
      ring_transact(make_packet(lengths[i], 8'h00, 8'h81, 24'h000009));
      ring_transact(make_packet(lengths[i], 8'h00, 8'h00, 24'(next_test_random())));
      ring_transact(make_packet(lengths[i], 8'h00, 8'h03, 24'(next_test_random())));
      ring_transact(make_packet(lengths[i], 8'h02, 8'h81, 24'h000009));
      ring_transact(make_packet(lengths[i], 8'h85, 8'h81, 24'h000009));
    end
    ring_read(1, value);

    phase("packets back to back");
    for (int i = 0; i < 8; i++) begin
      data = 24'(next_test_random());
      case (i % 4)
        0: packet = make_packet(5, 8'h00, 8'h00, data);
        1: packet = make_packet(5, 8'h01, 8'h81, data);
        2: packet = make_packet(5, 8'hC3, 8'h81, data);
        default: packet = make_packet(5, 8'h00, 8'h03, data);
      endcase
      ring_queue.push_back(packet);
    end
    ring_wait_sent();
    ring_wait_cycles(8);
    ring_read(1, value);

    phase("status clear through the control register");
    frame_rows_override[stream_frame + 1] = 250;
    wait_stream(stream_frame + 2, 10);
    wait_ns(STATUS_NS + 100.0);
    check_status("framing error set", 24'h000005, 24'h000007);
    ring_write(2, 24'h000001);
    wait_ns(WRITE_NS + STATUS_NS + 100.0);
    check_status("framing error cleared", 24'h000004, 24'h000007);
    ring_read(2, value);

    phase("status of a running acquisition");
    set_length(2);
    start_now();
    wait_running();
    wait_ns(STATUS_NS + 100.0);
    check_status("acquisition running", 24'h000006, 24'h000007);
    wait_acquisition(3, 200);
    stop_now();
    wait_idle();
    wait_ns(STATUS_NS + 100.0);
    check_status("after two windows", 24'h010004, 24'hFFFFFF);
  endtask

  // R3: readout_ready low from the first word, and always-ready windows
  task automatic test_r3();
    int earlier;
    int limit;

    watchdog_ns = 60000.0;
    pattern_seed = seed * 23 + 2;
    power_on();
    set_length(2);
    begin_stream();

    phase("readout_ready low from the first word of a window");
    ready_mode = READY_LOW;
    earlier = windows_checked;
    start_now();
    wait_running();
    limit = 0;
    while (!readout_valid && limit < 4 * ROWS) begin
      @(posedge clk);
      limit++;
    end
    wait_cycles(300);
    ready_mode = READY_ALWAYS;

    phase("always-ready windows");
    wait_acquisition(7, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 4, "R3 windows");
    if (window_cycles_count < 3)
      fail($sformatf("only %0d windows were read with readout_ready held high", window_cycles_count));
    note($sformatf("readout of one window with readout_ready held high: %0d cycles, 1 + 8 x (%0d + 3) = %0d expected",
                   window_cycles_last, TAPS, WINDOW_WORDS));
    $display("FIGURE readout_cycles_per_window %0d", window_cycles_last);
  endtask

  // R4: one-side resets after one and after two writes
  task automatic test_r4();
    int earlier;

    watchdog_ns = 80000.0;
    pattern_seed = seed * 29 + 4;
    power_on();
    begin_stream();
    ready_mode = READY_ALWAYS;

    phase("ring reset after one write");
    ring_write(1, 24'd1);
    wait_ns(200.0);
    ring_reset();
    wait_ring_honoured();
    wait_ns(CONFIG_NS + 100.0);
    check_status("after the ring reset", 24'h000004, 24'h000007);
    earlier = windows_checked;
    acquisition(3);
    expect_checked(earlier, 1, "ring reset after one write");

    phase("ring reset after two writes");
    ring_write(1, 24'd3);
    ring_write(1, 24'd1);
    wait_ns(200.0);
    ring_reset();
    wait_ring_honoured();
    wait_ns(CONFIG_NS + 100.0);
    check_status("after the ring reset", 24'h000004, 24'h000007);
    earlier = windows_checked;
    acquisition(3);
    expect_checked(earlier, 1, "ring reset after two writes");

    phase("core reset after one write");
    ring_write(1, 24'd1);
    wait_ns(200.0);
    core_reset(0, 0, 0);
    wait_ns(CONFIG_NS + 100.0);
    check_status("after the core reset", 24'h000004, 24'hFFFFFF);
    earlier = windows_checked;
    acquisition(3);
    expect_checked(earlier, 2, "core reset after one write");

    phase("core reset after two writes");
    ring_write(1, 24'd3);
    ring_write(1, 24'd1);
    wait_ns(200.0);
    core_reset(0, 0, 0);
    wait_ns(CONFIG_NS + 100.0);
    check_status("after the core reset", 24'h000004, 24'hFFFFFF);
    earlier = windows_checked;
    acquisition(3);
    expect_checked(earlier, 2, "core reset after two writes");

    // The first write's transfer waits for the core's acknowledge until the
    // reset ends, so the second write arrives while that transfer is open.
    phase("core reset held across two writes");
    core_reset_hold = 1;
    while (!core_effect_last)
      @(posedge clk);
    ring_write(1, 24'd3);
    ring_write(1, 24'd1);
    wait_ns(100.0);
    core_reset_hold = 0;
    wait_ns(CONFIG_NS + 100.0);
    check_status("after the held core reset", 24'h000004, 24'hFFFFFF);
    earlier = windows_checked;
    acquisition(3);
    expect_checked(earlier, 2, "core reset held across two writes");
  endtask

  // R5: short windows and a core reset in a frame where level 2 is idle
  task automatic test_r5();
    int earlier;

    watchdog_ns = 80000.0;
    pattern_seed = seed * 37 + 6;
    power_on();
    begin_stream();
    ready_mode = READY_ALWAYS;

    phase("one-frame windows");
    set_length(1);
    earlier = windows_checked;
    acquisition(6);
    expect_checked(earlier, 6, "one-frame windows");

    phase("two-frame windows");
    set_length(2);
    earlier = windows_checked;
    acquisition(6);
    expect_checked(earlier, 3, "two-frame windows");

    phase("core reset in acquisition frame 5, where level 2 is idle");
    set_length(4);
    earlier = windows_checked;
    start_now();
    wait_running();
    wait_acquisition(5, pick(50, 450));
    core_reset(1, 0, 0);
    wait_running();
    wait_acquisition(7, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 3, "windows around the core reset");
  endtask

  // R6: core resets in mid-readout
  task automatic test_r6();
    int earlier;

    watchdog_ns = 80000.0;
    pattern_seed = seed * 41 + 8;
    power_on();
    set_length(2);
    begin_stream();
    ready_mode = READY_ALWAYS;

    phase("core reset after 100 words of a window");
    earlier = windows_checked;
    start_now();
    while (!(rx_active && rx_index >= 100))
      @(posedge clk);
    core_reset(1, 0, 0);
    wait_running();
    wait_acquisition(1, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 1, "after a reset at word 100");

    phase("core reset with the readout FIFO full");
    earlier = windows_checked;
    start_now();
    wait_running();
    wait_acquisition(1, 300);
    ready_mode = READY_LOW;
    while (!(rx_active && rx_index >= 1) && !readout_valid)
      @(posedge clk);
    wait_cycles(60);
    core_reset(1, 0, 0);
    ready_mode = READY_ALWAYS;
    wait_running();
    wait_acquisition(3, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 2, "after a reset with the FIFO full");

    phase("core reset right after a header");
    earlier = windows_checked;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    start_now();
    while (!(rx_active && rx_index >= 1))
      @(posedge clk);
    core_reset(1, 0, 0);
    wait_running();
    wait_acquisition(1, pick(50, 400));
    stop_now();
    wait_idle();
    expect_checked(earlier, 1, "after a reset right after a header");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin
        watchdog_ns = 90000.0;
        run_case("workload", 1);
      end
      "r1_impulse": begin
        watchdog_ns = 80000.0;
        run_case("r1_impulse", 0);
      end
      "r2_falling": begin
        watchdog_ns = 40000.0;
        run_case("r2_falling", 0);
      end
      "resets":   test_resets();
      "framing":  test_framing();
      "overrun":  test_overrun();
      "windows":  test_windows();
      "ring":     test_ring();
      "r3":       test_r3();
      "r4":       test_r4();
      "r5":       test_r5();
      "r6":       test_r6();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(100);
    if (rx_active)
      fail($sformatf("window %0d incomplete at the end of the run", rx_window.seq));
    foreach (windows[i])
      if (windows[i].skip == 0)
        fail($sformatf("window %0d never read out", windows[i].seq));
  endtask
