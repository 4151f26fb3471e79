// Register ring driver and node model

  typedef struct packed {
    logic [127:0]       flits;
    logic [7:0]         length;
    logic [63:0]        start_edge;
    logic signed [31:0] reset_at_flit;
    logic signed [31:0] reset_after;
  } packet_t;

  localparam int NODE_IDLE = 0;
  localparam int NODE_PACKET = 1;
  localparam int NODE_DROP = 2;
  localparam int NODE_CUT = 3;

  localparam int KIND_FORWARD = 0;
  localparam int KIND_RESPONSE = 1;
  localparam int KIND_OWN = 2;

  // Ring clock domain
  longint      ring_edge;
  logic [3:0]  ring_rst_history;
  bit          ring_known;
  bit          ring_effect_last;
  bit          ring_in_reset_now;
  bit          ring_prev_in_valid;
  int          ring_reset_cycles;
  int          ring_reset_request;
  bit          ring_reset_hold;
  longint      ring_reset_at_edge;
  longint      ring_reset_first_edge;
  longint      ring_honour_edge;
  real         ring_reset_begin_t;
  real         ring_honour_t;

  // Packets to send
  packet_t     ring_queue [$];
  packet_t     tx_packet;
  bit          tx_active;
  int          tx_position;
  int          tx_gap;
  longint      tx_last_edge;
  real         tx_last_t;
  int          tx_packets_sent;

  // Node model
  int          node_state;
  int          node_length;
  int          node_kind;
  bit          node_write;
  int          node_register;
  logic [7:0]  node_in [0:63];
  logic [7:0]  node_out [0:63];
  logic [23:0] node_sub;
  logic [23:0] node_sub_mask;
  real         node_last_t;
  logic [19:0] ring_length_reg;

  // Output expected after the next edge
  bit          exp_dontcare;
  bit          exp_valid;
  logic [7:0]  exp_data;
  bit          exp_check;
  int          exp_index;
  bit          exp_cut_ok;
  bit          exp_ambiguous;

  // Output packets as the next node sees them
  logic [7:0]  out_flits [0:63];
  int          out_length;
  logic [7:0]  last_out [0:63];
  int          last_out_length;
  int          out_packets;
  logic [23:0] last_read_data;
  int          reads_done;
  int          first_edge_taken;
  int          first_edge_dropped;

  task automatic ring_init();
    ring_edge = 0;
    ring_rst_history = 4'b1111;
    ring_known = 0;
    ring_effect_last = 0;
    ring_in_reset_now = 0;
    ring_prev_in_valid = 0;
    ring_reset_cycles = 0;
    ring_reset_request = 0;
    ring_reset_hold = 0;
    ring_reset_at_edge = -1;
    ring_reset_first_edge = -1;
    ring_honour_edge = -1;
    ring_reset_begin_t = 0;
    ring_honour_t = 0;
    ring_queue.delete();
    tx_packet = '0;
    tx_active = 0;
    tx_position = 0;
    tx_gap = 0;
    tx_last_edge = -1;
    tx_last_t = 0;
    tx_packets_sent = 0;
    node_state = NODE_DROP;
    node_length = 0;
    node_kind = KIND_FORWARD;
    node_write = 0;
    node_register = 0;
    node_sub = '0;
    node_sub_mask = '0;
    node_last_t = 0;
    ring_length_reg = 20'(DEFAULT_LENGTH - 1);
    exp_dontcare = 1;
    exp_valid = 0;
    exp_data = '0;
    exp_check = 0;
    exp_index = 0;
    exp_cut_ok = 0;
    exp_ambiguous = 0;
    out_length = 0;
    last_out_length = 0;
    out_packets = 0;
    last_read_data = '0;
    reads_done = 0;
    first_edge_taken = 0;
    first_edge_dropped = 0;
    for (int i = 0; i < 64; i++) begin
      node_in[i] = '0;
      node_out[i] = '0;
      out_flits[i] = '0;
      last_out[i] = '0;
    end
  endtask

  task automatic register_read(input int register, input real t, output logic [23:0] value, output logic [23:0] mask);
    mask = '1;
    case (register)
      0: value = {8'hC0, 8'(TAPS), 8'h01};
      1: value = {4'h0, ring_length_reg};
      2: value = '0;
      3: status_expect(t, value, mask);
      default: value = '0;
    endcase
  endtask

  task automatic register_write(input int register, input logic [23:0] data, input real t);
    case (register)
      1: begin
        ring_length_reg = data[19:0];
        cfg_written(int'(data[19:0]) + 1, t);
        note($sformatf("ring write: window length %0d frames", int'(data[19:0]) + 1));
      end
      2: begin
        if (data[0]) begin
          status_cleared(t);
          note("ring write: clear status");
        end
      end
      default:
        note($sformatf("ring write to register %0d, which ignores it", register));
    endcase
  endtask

  task automatic node_flit(input logic [7:0] data, input real t);
    int index;
    index = node_length;
    if (index < 64)
      node_in[index] = data;
    exp_valid = 1;
    exp_index = (index < 64) ? index : 63;
    exp_check = 1;
    exp_data = data;
    node_last_t = t;
    if (index == 0) begin
      if (data[7]) begin
        node_kind = KIND_RESPONSE;
      end else if (data[6:0] != 0) begin
        node_kind = KIND_FORWARD;
        exp_data = {1'b0, data[6:0] - 7'd1};
      end else begin
        node_kind = KIND_OWN;
        exp_data = 8'h80;
      end
    end else if (index == 1) begin
      node_write = data[7];
      node_register = int'(data[3:0]);
      if (node_kind == KIND_OWN && !node_write)
        register_read(node_register, t, node_sub, node_sub_mask);
    end else if (index <= 4 && node_kind == KIND_OWN && !node_write) begin
      exp_check = 0;
    end
    node_length++;
  endtask

  task automatic node_end();
    logic [7:0] substitute;
    logic [7:0] mask;
    bit         as_read;
    bit         as_request;
    if (node_kind != KIND_OWN)
      return;
    if (!node_write) begin
      for (int i = 2; i < node_length && i < 5; i++) begin
        substitute = node_sub[8*(i-2) +: 8];
        mask = node_sub_mask[8*(i-2) +: 8];
        as_read = ((node_out[i] ^ substitute) & mask) == 0;
        as_request = node_out[i] == node_in[i];
        if (node_length == 5 ? !as_read : !(as_read || as_request))
          fail($sformatf("read of register %0d in a packet of %0d flits, flit %0d: expected %02h under mask %02h, request held %02h, got %02h",
                         node_register, node_length, i, substitute, mask, node_in[i], node_out[i]));
      end
      if (node_length == 5) begin
        last_read_data = {node_out[4], node_out[3], node_out[2]};
        reads_done++;
      end
    end else if (node_length == 5) begin
      register_write(node_register, {node_in[4], node_in[3], node_in[2]}, node_last_t);
    end else begin
      note($sformatf("write packet of %0d flits passed without effect", node_length));
    end
  endtask

  task automatic ring_model(input longint edge_number, input real t, input bit in_reset, input bit in_valid,
                            input logic [7:0] in_data);
    bit first;
    exp_dontcare = 0;
    exp_valid = 0;
    exp_data = '0;
    exp_check = 1;
    exp_index = 0;
    exp_cut_ok = 0;
    exp_ambiguous = 0;

    if (in_reset) begin
      if (!ring_in_reset_now) begin
        ring_reset_begin_t = t;
        ring_in_reset_now = 1;
      end
      ring_known = 1;
      ring_length_reg = 20'(DEFAULT_LENGTH - 1);
      cfg_ring_reset(t);
      node_state = NODE_DROP;
      ring_prev_in_valid = in_valid;
      return;
    end
    if (!ring_known) begin
      exp_dontcare = 1;
      ring_prev_in_valid = in_valid;
      return;
    end

    first = ring_in_reset_now;
    if (first) begin
      ring_in_reset_now = 0;
      ring_honour_t = t;
      cfg_ring_released(t);
    end

    case (node_state)
      NODE_CUT: ;
      NODE_DROP: begin
        // A flit at the first honoured edge after a low input is taken or dropped as a whole packet
        if (first && in_valid && !ring_prev_in_valid) begin
          node_state = NODE_PACKET;
          node_length = 0;
          node_flit(in_data, t);
          exp_ambiguous = 1;
        end else if (!in_valid) begin
          node_state = NODE_IDLE;
        end
      end
      NODE_IDLE: begin
        if (in_valid) begin
          node_state = NODE_PACKET;
          node_length = 0;
          node_flit(in_data, t);
        end
      end
      default: begin
        if (in_valid) begin
          node_flit(in_data, t);
        end else begin
          node_end();
          node_state = NODE_IDLE;
        end
      end
    endcase
    if (ring_rst_history[2:0] != 3'b111)
      exp_cut_ok = 1;
    ring_prev_in_valid = in_valid;
  endtask

  task automatic ring_observe(input bit valid, input logic [7:0] data);
    if (!ring_known)
      return;
    if (ring_effect_last) begin
      if (valid)
        fail("ring_out_valid high while the ring node is in reset");
      if (out_length > 0) begin
        for (int i = 0; i < 64; i++)
          last_out[i] = out_flits[i];
        last_out_length = out_length;
        out_packets++;
        out_length = 0;
      end
      return;
    end

    // Capture packets
    if (valid) begin
      if (out_length < 64)
        out_flits[out_length] = data;
      out_length++;
    end else if (out_length > 0) begin
      for (int i = 0; i < 64; i++)
        last_out[i] = out_flits[i];
      last_out_length = out_length;
      out_packets++;
      out_length = 0;
    end

    // Compare with the node model
    if (exp_dontcare)
      return;
    if (exp_ambiguous) begin
      if (valid) begin
        first_edge_taken++;
        note("packet at the first honoured ring edge after reset is taken");
      end else begin
        first_edge_dropped++;
        note("packet at the first honoured ring edge after reset is dropped until ring_in_valid is low");
        node_state = NODE_DROP;
        return;
      end
    end
    if (exp_cut_ok && exp_valid && !valid) begin
      node_state = NODE_CUT;
      note($sformatf("ring packet cut by the ring reset after %0d flits", exp_index));
      return;
    end
    if (valid !== exp_valid)
      fail($sformatf("ring_out_valid %0d, expected %0d%s", valid, exp_valid,
                     exp_valid ? $sformatf(" for flit %0d", exp_index) : ""));
    else if (valid && exp_check && data !== exp_data)
      fail($sformatf("ring_out_data flit %0d: expected %02h, got %02h", exp_index, exp_data, data));
    if (valid && exp_valid)
      node_out[exp_index] = data;
  endtask

  task automatic ring_cycle();
    bit         valid_now;
    logic [7:0] data_now;
    longint     next_edge;
    real        edge_time;
    bit         in_valid;
    logic [7:0] in_data;
    bit         rst_value;
    bit         effect;

    ring_edge++;
    valid_now = ring_out_valid;
    data_now = ring_out_data;
    ring_observe(valid_now, data_now);

    next_edge = ring_edge + 1;
    edge_time = $realtime + RING_PERIOD_NS / 2.0;

    // Flits
    in_valid = 0;
    in_data = next_ring_random() % 256;
    if (!tx_active && tx_gap == 0 && ring_queue.size() > 0 && ring_queue[0].start_edge <= 64'(next_edge)) begin
      tx_packet = ring_queue.pop_front();
      tx_active = 1;
      tx_position = 0;
    end else if (!tx_active && tx_gap > 0) begin
      tx_gap--;
    end
    if (tx_active) begin
      in_valid = 1;
      in_data = tx_packet.flits[8*tx_position +: 8];
      if (tx_position == tx_packet.reset_at_flit)
        ring_reset_at_edge = next_edge;
      tx_position++;
      if (tx_position >= int'(tx_packet.length)) begin
        tx_active = 0;
        tx_gap = 1;
        tx_last_edge = next_edge;
        tx_last_t = edge_time;
        tx_packets_sent++;
        if (tx_packet.reset_after >= 0)
          ring_reset_at_edge = next_edge + 1 + tx_packet.reset_after;
      end
    end

    // Reset
    if (ring_reset_at_edge == next_edge) begin
      ring_reset_request = RING_RESET_CYCLES;
      ring_reset_at_edge = -1;
    end
    if (ring_reset_request > 0) begin
      ring_reset_cycles = ring_reset_request;
      ring_reset_first_edge = next_edge;
      ring_honour_edge = next_edge + ring_reset_request + 3;
      ring_reset_request = 0;
    end
    rst_value = 1;
    if (ring_reset_hold || ring_reset_cycles > 0) begin
      rst_value = 0;
      if (ring_reset_cycles > 0)
        ring_reset_cycles--;
    end
    if (rst_value && !ring_rst_history[0])
      ring_honour_edge = next_edge + 3;
    ring_rst_history = {ring_rst_history[2:0], rst_value};
    effect = !ring_rst_history[3];

    ring_rst_n = rst_value;
    ring_in_valid = in_valid;
    ring_in_data = in_data;

    ring_model(next_edge, edge_time, effect, in_valid, in_data);
    ring_effect_last = effect;
  endtask

  // Test side
  function automatic packet_t make_packet(input int length, input logic [7:0] f0, input logic [7:0] f1,
                                          input logic [23:0] data);
    packet_t p;
    p = '0;
    p.length = 8'(length);
    p.flits[7:0] = f0;
    p.flits[15:8] = f1;
    p.flits[39:16] = data;
    for (int i = 5; i < 16; i++)
      p.flits[8*i +: 8] = 8'(mix(32'(i) ^ 32'(data)));
    p.reset_at_flit = -1;
    p.reset_after = -1;
    return p;
  endfunction

  task automatic ring_wait_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_wait_sent();
    int limit;
    limit = 0;
    while ((ring_queue.size() > 0 || tx_active || tx_gap > 0) && limit < 5000) begin
      @(posedge ring_clk);
      limit++;
    end
    if (limit >= 5000)
      fail("ring packets not sent");
  endtask

  task automatic ring_transact(input packet_t p);
    int earlier;
    int limit;
    earlier = out_packets;
    ring_queue.push_back(p);
    limit = 0;
    while (out_packets == earlier && limit < 400) begin
      @(posedge ring_clk);
      limit++;
    end
    if (out_packets == earlier)
      fail($sformatf("no packet left ring_out for the packet with flit 0 = %02h", p.flits[7:0]));
  endtask

  task automatic ring_read(input int register, output logic [23:0] data);
    int earlier;
    earlier = reads_done;
    ring_transact(make_packet(5, 8'h00, 8'(register & 15), 24'(next_test_random())));
    if (reads_done == earlier)
      fail($sformatf("no read response for register %0d", register));
    data = last_read_data;
  endtask

  task automatic ring_write(input int register, input logic [23:0] data);
    ring_transact(make_packet(5, 8'h00, 8'h80 | 8'(register & 15), data));
    ring_wait_cycles(2);
  endtask

  task automatic check_status(input string what, input logic [23:0] value, input logic [23:0] mask);
    logic [23:0] got;
    ring_read(3, got);
    if (((got ^ value) & mask) != 0)
      fail($sformatf("status %s: expected %06h under mask %06h, got %06h", what, value, mask, got));
    else
      note($sformatf("status %s: %06h", what, got));
  endtask
