// Window model, scoreboard and readout receiver

  typedef struct {
    int  seq;
    int  slot0;
    int  first;
    int  frames;
    bit  stopped;
    bit  restarted;
    longint end_edge;
    real end_t;
    int  skip;
    bit  late_done;
    int  outstanding;
  } window_t;

  // Acquisition state as the specification defines it
  bit  m_synced;
  int  m_row;
  int  m_slot;
  int  m_frame;
  bit  m_running;
  bit  m_wait_sync;
  bit  m_last;
  int  m_slot0;
  bit  m_restarted;
  bit  m_pending;
  bit  m_win_open;
  int  m_win_first;
  int  m_win_frames;
  int  m_win_len;
  int  m_seq_next;
  int  m_last_seq;
  bit  m_framing;
  int  m_epoch_seq;
  int  m_overrun_count;
  int  m_framing_errors;
  int  m_acquisitions;
  int  acq_stream_frame;
  real framing_changed_t;
  real running_changed_t;
  real overrun_changed_t;
  real seq_changed_t;
  real core_reset_t;
  real clear_from_t;
  real clear_until_t;

  // Configuration as the core holds it
  int  cfg_len_old;
  int  cfg_len_new;
  real cfg_change_t;
  real cfg_certain_t;
  real cfg_absent_until;
  real cfg_present_from;

  // Counts of every synchronized row, by frame slot
  logic [63:0] rowdata [0:SLOTS-1][0:ROWS-1];
  real         slot_time [0:SLOTS-1];

  window_t windows [$];

  // Receiver
  bit          rx_active;
  bit          rx_unknown;
  int          rx_index;
  window_t     rx_window;
  logic [63:0] rx_expect [0:WINDOW_WORDS-1];
  longint      rx_header_edge;
  bit          rx_ready_all;
  int          rx_mismatches;
  int          ready_high_run;
  int          windows_checked;
  int          word_mismatches;
  int          window_cycles_last;
  int          window_cycles_count;

  // Case files
  bit          case_active;
  logic [63:0] case_words [0:MAX_CASE_WORDS-1];
  int          case_windows;
  int          case_window_index;
  int          case_findings;
  int          case_word_mismatches;
  int          case_base;

  // Frame rate
  real rate_first_t;
  real rate_last_t;
  int  rate_frames;

  task automatic model_init();
    m_synced = 0;
    m_row = 0;
    m_slot = 0;
    m_frame = 0;
    m_running = 0;
    m_wait_sync = 0;
    m_last = 0;
    m_slot0 = 0;
    m_restarted = 0;
    m_pending = 0;
    m_win_open = 0;
    m_win_first = 0;
    m_win_frames = 0;
    m_win_len = 0;
    m_seq_next = 0;
    m_last_seq = 0;
    m_framing = 0;
    m_epoch_seq = 0;
    m_overrun_count = 0;
    m_framing_errors = 0;
    m_acquisitions = 0;
    acq_stream_frame = 0;
    framing_changed_t = 0;
    running_changed_t = 0;
    overrun_changed_t = 0;
    seq_changed_t = 0;
    core_reset_t = 0;
    clear_from_t = -NEVER;
    clear_until_t = -NEVER;
    cfg_len_old = DEFAULT_LENGTH;
    cfg_len_new = DEFAULT_LENGTH;
    cfg_change_t = 0;
    cfg_certain_t = 0;
    cfg_absent_until = NEVER;
    cfg_present_from = NEVER;
    windows.delete();
    rx_active = 0;
    rx_unknown = 0;
    rx_index = 0;
    rx_header_edge = 0;
    rx_ready_all = 0;
    rx_mismatches = 0;
    ready_high_run = 0;
    windows_checked = 0;
    word_mismatches = 0;
    window_cycles_last = 0;
    window_cycles_count = 0;
    case_active = 0;
    case_windows = 0;
    case_window_index = 0;
    case_findings = 0;
    case_word_mismatches = 0;
    case_base = 0;
    rate_first_t = -1.0;
    rate_last_t = -1.0;
    rate_frames = 0;
    for (int s = 0; s < SLOTS; s++)
      slot_time[s] = 0;
  endtask

  // Presence of a configuration in the core: 0 absent, 1 present, 2 unknown
  function automatic int cfg_present_at(input real t);
    if (t >= cfg_present_from)
      return 1;
    if (t <= cfg_absent_until)
      return 0;
    return 2;
  endfunction

  // Window length that a window starting at t takes, -1 where unknown
  function automatic int cfg_length_at(input real t);
    if (cfg_len_old == cfg_len_new || t >= cfg_certain_t)
      return cfg_len_new;
    if (t < cfg_change_t)
      return cfg_len_old;
    return -1;
  endfunction

  // Ring-side events that change the core's configuration
  task automatic cfg_written(input int length, input real t);
    if (t >= cfg_certain_t) begin
      cfg_len_old = cfg_length_at(t);
      cfg_change_t = t;
    end
    cfg_len_new = length;
    cfg_certain_t = t + WRITE_NS;
  endtask

  task automatic cfg_ring_reset(input real t);
    if (t >= cfg_certain_t) begin
      cfg_len_old = cfg_length_at(t);
      cfg_change_t = t;
    end
    cfg_len_new = DEFAULT_LENGTH;
    cfg_certain_t = NEVER;
    if (cfg_present_from > t) begin
      cfg_present_from = NEVER;
      if (ring_reset_begin_t <= cfg_absent_until)
        cfg_absent_until = t;
    end
  endtask

  task automatic cfg_ring_released(input real t);
    cfg_certain_t = t + CONFIG_NS;
    if (cfg_present_from >= NEVER)
      cfg_present_from = t + CONFIG_NS;
  endtask

  task automatic status_cleared(input real t);
    clear_from_t = t;
    clear_until_t = t + WRITE_NS;
    m_framing = 0;
    m_epoch_seq = m_seq_next;
    m_overrun_count = 0;
    framing_changed_t = t;
    overrun_changed_t = t;
  endtask

  task automatic model_reset(input real t);
    if (rx_active)
      note($sformatf("window %0d cut after %0d of %0d words by the core reset", rx_window.seq, rx_index, WINDOW_WORDS));
    rx_active = 0;
    rx_unknown = 0;
    windows.delete();
    if (m_running || m_framing || m_seq_next != 0)
      running_changed_t = t;
    m_synced = 0;
    m_running = 0;
    m_wait_sync = 0;
    m_last = 0;
    m_pending = 0;
    m_win_open = 0;
    m_seq_next = 0;
    m_last_seq = 0;
    m_framing = 0;
    m_epoch_seq = 0;
    m_overrun_count = 0;
    core_reset_t = t;
    cfg_absent_until = t;
    cfg_present_from = ring_in_reset_now ? NEVER : t + CONFIG_NS;
    cfg_len_old = int'(ring_length_reg) + 1;
    cfg_len_new = cfg_len_old;
    cfg_change_t = 0;
    cfg_certain_t = 0;
  endtask

  function automatic int outstanding_words(input int before_index, input bit include_unknown);
    int words;
    words = rx_active ? WINDOW_WORDS - rx_index : 0;
    for (int i = 0; i < before_index && i < windows.size(); i++)
      if (windows[i].skip == 0 || (include_unknown && windows[i].skip == 2))
        words += WINDOW_WORDS;
    return words;
  endfunction

  task automatic emit_window(input longint edge_number, input real t, input bit stopped);
    window_t w;
    w.seq = m_seq_next;
    w.slot0 = m_slot0;
    w.first = m_win_first;
    w.frames = m_win_frames;
    w.stopped = stopped;
    w.restarted = m_restarted;
    w.end_edge = edge_number;
    w.end_t = t;
    w.outstanding = outstanding_words(windows.size(), 1);
    w.skip = (w.outstanding == 0) ? 0 : 2;
    w.late_done = (w.skip == 0);
    if (t >= clear_from_t && t <= clear_until_t)
      bench_issue($sformatf("window %0d ends while a status clear is in transfer", w.seq));
    windows.push_back(w);
    m_seq_next++;
    m_last_seq = w.seq;
    seq_changed_t = t;
    if (w.skip != 0)
      overrun_changed_t = t;
    note($sformatf("window %0d ends: %0d frames from frame %0d, stopped %0d, restarted %0d, %0d words of earlier windows outstanding",
                   w.seq, w.frames, w.first, stopped, w.restarted, w.outstanding));
  endtask

  // Decide windows that ended with more than a FIFO of words outstanding
  task automatic model_late_skips();
    for (int i = 0; i < windows.size(); i++)
      if (!windows[i].late_done && core_edge >= windows[i].end_edge + SKIP_SLACK) begin
        windows[i].late_done = 1;
        if (outstanding_words(i, 0) > FIFO_WORDS) begin
          windows[i].skip = 1;
          overrun_changed_t = $realtime;
        end
      end
  endtask

  // One sampled clk edge of the core, honoured or not
  task automatic model_edge(input longint edge_number, input real t, input bit in_reset, input bit frame_start,
                            input logic [63:0] counts, input bit start, input bit stop);
    bit row_ok;
    bit row0;
    bit framing_error;
    bit pending_before;
    int length;
    int presence;

    if (in_reset) begin
      model_reset(t);
      return;
    end
    if (!core_known)
      return;

    // Rows and framing
    row_ok = 0;
    row0 = 0;
    framing_error = 0;
    if (frame_start) begin
      if (m_synced && m_row != ROWS - 1)
        framing_error = 1;
      m_synced = 1;
      m_row = 0;
      row_ok = 1;
      row0 = 1;
      m_slot++;
      slot_time[m_slot % SLOTS] = t;
    end else if (m_synced) begin
      if (m_row == ROWS - 1) begin
        framing_error = 1;
        m_synced = 0;
      end else begin
        m_row++;
        row_ok = 1;
      end
    end
    if (framing_error) begin
      m_framing_errors++;
      if (!m_framing)
        framing_changed_t = t;
      m_framing = 1;
      if (t >= clear_from_t && t <= clear_until_t)
        bench_issue("framing error while a status clear is in transfer");
      if (frame_start)
        note($sformatf("framing error: early frame start, open window discarded %0d", m_win_open && m_running));
      else
        note($sformatf("framing error: missing frame start, open window discarded %0d", m_win_open && m_running));
    end

    // Framing error in a running acquisition
    if (framing_error && m_running && !m_wait_sync) begin
      m_win_open = 0;
      if (m_last) begin
        m_running = 0;
        m_last = 0;
        running_changed_t = t;
      end else begin
        m_wait_sync = 1;
      end
    end

    // Next frame, restart, or begin of a pending start
    pending_before = m_pending;
    if (row0 && m_running && !m_wait_sync && !framing_error)
      m_frame++;
    if (row0 && m_running && m_wait_sync) begin
      m_wait_sync = 0;
      m_frame = 0;
      m_slot0 = m_slot;
      m_restarted = 1;
      m_last = 0;
      acq_stream_frame = stream_frame;
      note("acquisition restarts at frame 0");
    end
    if (row0 && pending_before && !m_running) begin
      presence = cfg_present_at(t);
      if (presence == 2)
        bench_issue("a pending start meets a frame start while the configuration transfer may be in flight");
      if (presence == 1) begin
        m_running = 1;
        m_wait_sync = 0;
        m_frame = 0;
        m_slot0 = m_slot;
        m_restarted = 0;
        m_last = 0;
        m_pending = 0;
        m_acquisitions++;
        acq_stream_frame = stream_frame;
        running_changed_t = t;
        note($sformatf("acquisition %0d begins at stream frame %0d", m_acquisitions, stream_frame));
      end
    end

    // Window start
    if (row0 && m_running && !m_wait_sync) begin
      if (!m_win_open) begin
        length = cfg_length_at(t);
        if (length < 0) begin
          bench_issue("a window starts while a new window length may be in transfer");
          length = cfg_len_new;
        end
        m_win_open = 1;
        m_win_first = m_frame;
        m_win_frames = 0;
        m_win_len = length;
      end
      m_win_frames++;
    end

    // window_stop, then window_start
    if (stop) begin
      if (m_running && m_wait_sync) begin
        m_running = 0;
        m_wait_sync = 0;
        running_changed_t = t;
        note("window_stop ends the acquisition that waits for a frame start");
      end else if (m_running) begin
        m_last = 1;
      end else if (m_pending) begin
        m_pending = 0;
        note("window_stop cancels the pending start");
      end
    end
    if (start && (!m_running || m_last))
      m_pending = 1;

    // Row data and window end
    if (row_ok)
      rowdata[m_slot % SLOTS][m_row] = counts;
    if (row_ok && m_running && !m_wait_sync && m_row == ROWS - 1) begin
      if (m_win_frames == m_win_len || m_last) begin
        emit_window(edge_number, t, m_last && m_win_frames < m_win_len);
        m_win_open = 0;
      end
      if (m_last) begin
        m_running = 0;
        m_last = 0;
        running_changed_t = t;
        note("acquisition ends");
      end
    end
  endtask

  // Status register as the ring should show it at t, with the bits that
  // may still be in transfer masked out
  task automatic status_expect(input real t, output logic [23:0] value, output logic [23:0] mask);
    int overruns;
    bit unknown;
    int p_now;
    int p_before;

    overruns = m_overrun_count;
    unknown = 0;
    foreach (windows[i]) begin
      if (windows[i].skip == 1 && windows[i].seq >= m_epoch_seq)
        overruns++;
      if (windows[i].skip == 2)
        unknown = 1;
    end
    if (overruns > 255)
      overruns = 255;
    p_now = cfg_present_at(t);
    p_before = cfg_present_at(t - STATUS_NS);

    value = '0;
    value[0] = m_framing;
    value[1] = m_running;
    value[2] = (p_now == 1);
    value[15:8] = overruns[7:0];
    value[23:16] = m_last_seq[7:0];
    mask = '1;
    mask[7:3] = '1;
    if (t - framing_changed_t < STATUS_NS || t < clear_until_t + STATUS_NS)
      mask[0] = 0;
    if (t - running_changed_t < STATUS_NS)
      mask[1] = 0;
    if (p_now == 2 || p_now != p_before)
      mask[2] = 0;
    if (unknown || t - overrun_changed_t < STATUS_NS || t < clear_until_t + STATUS_NS)
      mask[15:8] = '0;
    if (t - seq_changed_t < STATUS_NS)
      mask[23:16] = '0;
    if (t - core_reset_t < STATUS_NS || ring_in_reset_now)
      mask = '0;
  endtask

  // Closed-form sums of one window
  logic [63:0] sums [0:7][0:TILE_WORDS-1];

  task automatic score_window(input int slot0, input int first, input int frames);
    logic [63:0] history [0:48];
    int x [0:48];
    int current;
    int entry;

    for (int k = 0; k < 8; k++)
      for (int t = 0; t < TILE_WORDS; t++)
        sums[k][t] = 0;

    for (int n = first; n < first + frames; n++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int d = 0; d <= 48; d++)
          if (n - d >= 0)
            history[d] = rowdata[(slot0 + n - d) % SLOTS][r];
          else
            history[d] = '0;
        for (int c = 0; c < 16; c++) begin
          int k;
          k = c / 2;
          for (int d = 0; d <= 48; d++)
            x[d] = int'(history[d][4*c +: 4]);

          // Level 0
          sums[k][TAPS] += 64'(x[0]);
          for (int i = 0; i < 16 && i < TAPS; i++)
            if (n >= i + 1)
              sums[k][i] += 64'(x[0] * x[1 + i]);

          // Level 1
          if (n % 2 == 1) begin
            current = x[0] + x[1];
            sums[k][TAPS + 1] += 64'(current);
            for (int j = 0; j < 8 && 16 + j < TAPS; j++)
              if (n >= 18 + 2 * j) begin
                entry = x[17 + 2 * j] + x[18 + 2 * j];
                sums[k][16 + j] += 64'(current * entry);
              end
          end

          // Level 2
          if (n % 4 == 3) begin
            current = x[0] + x[1] + x[2] + x[3];
            sums[k][TAPS + 2] += 64'(current);
            for (int m = 0; m < 4 && 24 + m < TAPS; m++)
              if (n >= 36 + 4 * m) begin
                entry = x[33 + 4 * m] + x[34 + 4 * m] + x[35 + 4 * m] + x[36 + 4 * m];
                sums[k][24 + m] += 64'(current * entry);
              end
          end
        end
      end
    end
  endtask

  function automatic logic [63:0] make_header(input bit stopped, input bit restarted, input bit overrun,
                                              input int overruns, input int seq_number, input int first,
                                              input int frames);
    logic [63:0] h;
    h = '0;
    h[63] = 1;
    h[62] = stopped;
    h[61] = restarted;
    h[60] = overrun;
    h[55:48] = (overruns > 255) ? 8'd255 : overruns[7:0];
    h[47:32] = seq_number[15:0];
    h[29:24] = (first <= 51) ? first[5:0] : 6'(48 + first % 4);
    h[20:0] = frames[20:0];
    return h;
  endfunction

  function automatic logic [63:0] make_result(input int tile, input int index, input logic [63:0] value);
    logic [63:0] w;
    w = '0;
    w[55:53] = tile[2:0];
    w[52:48] = index[4:0];
    w[43:0] = value[43:0];
    return w;
  endfunction

  function automatic string header_text(input logic [63:0] h);
    return $sformatf("%016h (stopped %0d, restarted %0d, overrun %0d, overruns %0d, seq %0d, first %0d, frames %0d, reserved %0d)",
                     h, h[62], h[61], h[60], h[55:48], h[47:32], h[29:24], h[20:0],
                     (h[59:56] != 0 || h[31:30] != 0 || h[23:21] != 0));
  endfunction

  // Readout receiver
  task automatic start_window(input logic [63:0] d, input longint edge_number);
    window_t w;
    int header_seq;
    int skipped;
    logic [63:0] expected;

    header_seq = int'(d[47:32]);
    skipped = 0;
    if (trace)
      note($sformatf("header %s", header_text(d)));
    rx_active = 1;
    rx_unknown = 0;
    rx_index = 1;
    rx_mismatches = 0;
    rx_header_edge = edge_number;
    rx_ready_all = (ready_high_run > 40);

    while (windows.size() > 0 && windows[0].seq < header_seq) begin
      w = windows.pop_front();
      if (w.skip == 0)
        fail($sformatf("window %0d was skipped (next header has seq %0d), but every word of the previous window had left the port when it ended",
                       w.seq, header_seq));
      else
        note($sformatf("window %0d skipped (%0d words outstanding when it ended)", w.seq, w.outstanding));
      if (w.seq >= m_epoch_seq)
        m_overrun_count++;
      skipped++;
    end
    if (windows.size() == 0 || windows[0].seq != header_seq) begin
      fail($sformatf("unexpected header %s, %0s", header_text(d),
                     windows.size() == 0 ? "no window has ended" : $sformatf("next window to read is %0d", windows[0].seq)));
      rx_unknown = 1;
      return;
    end
    w = windows.pop_front();
    if (w.skip == 1)
      fail($sformatf("window %0d is read out, but it ended with %0d words of the previous window still outstanding after %0d cycles, more than the FIFO holds",
                     w.seq, w.outstanding, SKIP_SLACK));
    rx_window = w;

    expected = make_header(w.stopped, w.restarted, skipped > 0, m_overrun_count, w.seq, w.first, w.frames);
    rx_expect[0] = expected;
    score_window(w.slot0, w.first, w.frames);
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < TILE_WORDS; t++)
        rx_expect[1 + k * TILE_WORDS + t] = make_result(k, t, sums[k][t]);

    if (d !== expected) begin
      fail($sformatf("window %0d header: expected %s", w.seq, header_text(expected)));
      fail($sformatf("window %0d header: got      %s", w.seq, header_text(d)));
      rx_mismatches++;
    end

    if (case_active) begin
      if (case_window_index >= case_windows) begin
        fail($sformatf("window %0d is more than the %0d windows of the case", w.seq, case_windows));
      end else begin
        case_base = case_window_index * WINDOW_WORDS;
        for (int i = 0; i < WINDOW_WORDS; i++)
          if (rx_expect[i] !== case_words[case_base + i]) begin
            case_findings++;
            if (case_findings <= 10)
              fail($sformatf("CASE FINDING window %0d word %0d: scoreboard %016h, case file %016h",
                             w.seq, i, rx_expect[i], case_words[case_base + i]));
          end
        if (d !== case_words[case_base]) begin
          case_word_mismatches++;
          fail($sformatf("window %0d header differs from the case file: expected %016h, got %016h",
                         w.seq, case_words[case_base], d));
        end
      end
    end
  endtask

  task automatic check_word(input logic [63:0] d);
    int tile;
    int index;
    if (rx_unknown)
      return;
    tile = (rx_index - 1) / TILE_WORDS;
    index = (rx_index - 1) % TILE_WORDS;
    if (d !== rx_expect[rx_index]) begin
      rx_mismatches++;
      word_mismatches++;
      if (word_mismatches <= 16)
        fail($sformatf("window %0d tile %0d word %0d (readout word %0d): expected %016h, got %016h",
                       rx_window.seq, tile, index, rx_index, rx_expect[rx_index], d));
    end
    if (case_active && case_window_index < case_windows && d !== case_words[case_base + rx_index]) begin
      case_word_mismatches++;
      if (case_word_mismatches <= 8)
        fail($sformatf("window %0d tile %0d word %0d differs from the case file: expected %016h, got %016h",
                       rx_window.seq, tile, index, case_words[case_base + rx_index], d));
    end
  endtask

  task automatic complete_window(input longint edge_number);
    int cycles;
    rx_active = 0;
    if (rx_unknown)
      return;
    cycles = int'(edge_number - rx_header_edge) + 1;
    if (rx_ready_all) begin
      window_cycles_last = cycles;
      window_cycles_count++;
      if (cycles != WINDOW_WORDS)
        fail($sformatf("window %0d took %0d cycles with readout_ready held high, expected %0d",
                       rx_window.seq, cycles, WINDOW_WORDS));
    end
    if (case_active && case_window_index < case_windows)
      case_window_index++;
    if (rx_mismatches == 0) begin
      windows_checked++;
      if (rate_first_t < 0)
        rate_first_t = slot_time[(rx_window.slot0 + rx_window.first) % SLOTS];
      rate_last_t = slot_time[(rx_window.slot0 + rx_window.first + rx_window.frames - 1) % SLOTS];
      rate_frames += rx_window.frames;
    end
    note($sformatf("window %0d read: %0d words in %0d cycles, %0d mismatches", rx_window.seq, WINDOW_WORDS,
                   cycles, rx_mismatches));
  endtask

  task automatic receive_word(input logic [63:0] d, input longint edge_number);
    ready_high_run++;
    if (d[63]) begin
      if (rx_active)
        fail($sformatf("header at word %0d of window %0d, which was cut short", rx_index, rx_window.seq));
      start_window(d, edge_number);
    end else if (!rx_active) begin
      fail($sformatf("result word %016h with no header before it", d));
    end else begin
      check_word(d);
      rx_index++;
      if (rx_index == WINDOW_WORDS)
        complete_window(edge_number);
    end
  endtask

  task automatic receive_idle(input bit valid, input bit ready);
    if (ready)
      ready_high_run++;
    else
      ready_high_run = 0;
    if (rx_active && !ready)
      rx_ready_all = 0;
    if (rx_active && !rx_unknown && rx_ready_all && ready && !valid) begin
      rx_ready_all = 0;
      fail($sformatf("window %0d: readout_valid low at word %0d with readout_ready held high", rx_window.seq, rx_index));
    end
  endtask
