// Capture-domain driver and checker, one step per clk_cap cycle.

  // CAPTURE RESET STATE
  bit     capture_checks = 1'b0;               // outputs are judged once a reset has acted
  bit     capture_assert_request = 1'b0;
  bit     capture_release_request = 1'b0;
  longint capture_fall = -1000;                // cycle in which rst_cap_n fell
  longint capture_zero = 64'h3FFF_FFFF_FFFF_FFFF;   // first normal cycle after the release
  longint capture_fall_fs = -1;
  longint capture_release_fs = -1;

  // STIMULUS CONTROLS
  int  transmit_percent [4] = '{default: 0};
  int  receive_percent [4] = '{default: 0};
  bit  receive_by_stream [4] = '{default: 1'b0};  // latency fixed per stream
  int  receive_streams [4][$];
  longint receive_latency_limit = 64'd20_000 << 16;

  typedef struct {
    bit     valid;
    int     stream;
    longint latency;
  } scripted_event_t;

  scripted_event_t receive_script [4][$];

  longint transmit_responses [4] = '{default: 0};
  bit [63:0] positions_seen [4] = '{default: '0};
  longint receive_offered [4] = '{default: 0};

  longint port_blind_until [4] = '{default: -1};
  int     transmit_position [4] = '{default: -1};   // fixed byte position, or -1 for random

  // TRANSMIT LATENCY AT THE PINS
  localparam int TX_LATENCY_LIMIT = 10;
  longint tx_pending [4][$];                    // cycles of requests still unanswered
  int     tx_latency_worst = 0;
  longint tx_latency_count = 0;
  bit     stamp_record = 1'b0;
  bit [63:0] stamp_of_cycle [4][longint];       // response time by request cycle

  // TRACKING BOUND
  bit     track_enable [4] = '{default: 1'b0};
  bit     track_after_lock [4] = '{default: 1'b0};
  longint track_from [4] = '{default: 64'h3FFF_FFFF_FFFF_FFFF};
  longint track_bound = 0;                      // 2^-16 ns
  bit     track_center_pending [4] = '{default: 1'b0};
  longint track_center [4] = '{default: 0};     // distance taken by the first judged response
  longint track_worst [4] = '{default: 0};

  // REFERENCE DELIVERIES
  typedef struct {
    longint arrival;          // capture cycle that holds the accepting clk_ref edge
    bit [79:0] value;
  } delivery_t;

  delivery_t deliveries [$];
  longint delivered_samples = 0;

  // capture cycles in which rst_ref_n last fell and rose, for its synchronizer into clk_cap
  longint reference_fall_cycle = -1000;
  longint reference_release_cycle = -1000;
  longint reference_absorbed = 0;

  // REGISTER READ COLLECTION
  bit        collect_active = 1'b0;
  bit [31:0] collect_address;
  bit        collect_unknown;
  bit [63:0] collect_values [$];
  longint    collect_cycle_low;
  longint    collect_cycle_high;

  function automatic bit [63:0] stream_latency(int port, int stream);
    return 64'((port * 128 + stream) * 7919 + 1000) << 12;
  endfunction

  // OBSERVATION
  function automatic void observe_transmit(longint cycle);
    int slot;
    bit valid;
    bit [63:0] value;
    bit signed [63:0] distance;
    bit [79:0] reference;
    slot = int'(cycle % 16);
    for (int port = 0; port < 4; port++) begin
      valid = txrsp_valid[port];
      value = txrsp_time[port];
      if (capture_checks && valid) transmit_responses[port]++;
      case (expect_kind[port][slot])
        EXPECT_NONE:
          if (valid || value != 0)
            fail($sformatf("port %0d transmit response in cycle %0d: valid %0d time %h, expected none",
                           port, cycle - capture_zero, valid, value));
        EXPECT_EXACT:
          if (!valid || value != expect_time[port][slot])
            fail($sformatf("port %0d transmit response in cycle %0d to the request of cycle %0d: valid %0d time %h, expected %h",
                           port, cycle - capture_zero, expect_request[port][slot] - capture_zero,
                           valid, value, expect_time[port][slot]));
        EXPECT_MAYBE:
          if ((valid && value != expect_time[port][slot]) || (!valid && value != 0))
            fail($sformatf("port %0d transmit response in cycle %0d near a reset: valid %0d time %h, expected %h or none",
                           port, cycle - capture_zero, valid, value, expect_time[port][slot]));
        EXPECT_VALID:
          if (!valid) fail($sformatf("port %0d transmit response missing in cycle %0d", port, cycle - capture_zero));
        EXPECT_OPTIONAL:
          if (!valid && value != 0) fail($sformatf("port %0d transmit time %h without valid near a reset", port, value));
        default: ;
      endcase
      if (capture_checks && expect_kind[port][slot] != EXPECT_ANY) tally[TALLY_TX]++;

      // tracking bound, judged on the design's own response
      if (valid && track_enable[port] && expect_request[port][slot] >= track_from[port]
          && expect_kind[port][slot] == EXPECT_EXACT) begin
        reference = reference_at(expect_instant[port][slot]);
        distance = value - reference[79:16];
        if (track_center_pending[port]) begin
          track_center[port] = distance;
          track_center_pending[port] = 1'b0;
        end
        distance -= track_center[port];
        if (distance < 0) distance = -distance;
        if (distance > track_worst[port]) track_worst[port] = distance;
        tally[TALLY_TRACK]++;
        if (distance > track_bound)
          fail($sformatf("port %0d corrected time %h is %0d/65536 ns from the reference, bound %0d",
                         port, value, distance, track_bound));
      end
    end
  endfunction

  function automatic void observe_status(longint cycle);
    bit [3:0] expect_lock;
    bit [3:0] expect_alarm;
    if (!capture_checks) return;
    if (cycle > capture_fall && cycle < capture_fall + 6) return;
    if (cycle < capture_zero) begin
      if (cycle >= capture_fall + 6 && (st_lock != 0 || st_alarm != 0))
        fail($sformatf("st_lock %b st_alarm %b during the capture reset", st_lock, st_alarm));
      return;
    end
    for (int port = 0; port < 4; port++) begin
      if (track_after_lock[port] && st_lock[port] && track_from[port] > cycle) track_from[port] = cycle;
      expect_lock[port] = model_locked_delay[port][1];
      expect_alarm[port] = model_holdover_delay[port][1];
    end
    if (st_lock != expect_lock || st_alarm != expect_alarm)
      fail($sformatf("st_lock %b st_alarm %b in cycle %0d, expected %b %b",
                     st_lock, st_alarm, cycle - capture_zero, expect_lock, expect_alarm));
    tally[TALLY_PIN]++;
  endfunction

  // Responses are paired with requests in order. A request counts its edges from the one that
  // samples it, so a response in cycle n + 8 to a request in cycle n is 8 edges late.
  function automatic void observe_latency(longint cycle);
    longint request;
    int latency;
    for (int port = 0; port < 4; port++) begin
      if (txrsp_valid[port] && tx_pending[port].size() > 0) begin
        request = tx_pending[port].pop_front();
        latency = int'(cycle - request);
        tx_latency_count++;
        if (latency > tx_latency_worst) tx_latency_worst = latency;
        if (latency > TX_LATENCY_LIMIT)
          fail($sformatf("port %0d transmit response %0d edges after its request of cycle %0d, bound %0d",
                         port, latency, request - capture_zero, TX_LATENCY_LIMIT));
        if (stamp_record) stamp_of_cycle[port][request] = txrsp_time[port];
      end
      while (tx_pending[port].size() > 0 && cycle - tx_pending[port][0] >= TX_LATENCY_LIMIT) begin
        fail($sformatf("port %0d transmit request of cycle %0d has no response within %0d edges",
                       port, tx_pending[port][0] - capture_zero, TX_LATENCY_LIMIT));
        void'(tx_pending[port].pop_front());
      end
    end
  endfunction

  function automatic void record_requests(longint cycle, bit normal);
    for (int port = 0; port < 4; port++)
      if (normal && txreq_valid[port]) tx_pending[port].push_back(cycle);
  endfunction

  // RESET BOOKKEEPING
  function automatic void capture_reset_begins(longint cycle);
    int slot;
    capture_fall = cycle;
    for (int port = 0; port < 4; port++) tx_pending[port].delete();
    capture_zero = 64'h3FFF_FFFF_FFFF_FFFF;
    capture_fall_fs = capture_rise_fs + capture_period_fs / 2;
    capture_release_fs = -1;
    for (int port = 0; port < 4; port++)
      for (longint response = cycle + 1; response < cycle + 8; response++) begin
        slot = int'(response % 16);
        if (expect_kind[port][slot] == EXPECT_EXACT) expect_kind[port][slot] = EXPECT_MAYBE;
        if (expect_kind[port][slot] == EXPECT_VALID) expect_kind[port][slot] = EXPECT_OPTIONAL;
      end
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 9; index++) begin
        config_register[port][index] = CONFIG_RESET[index];
        config_uncertain[port][index] = 1'b0;
      end
      drops_possible[port] = 1'b0;
      track_from[port] = 64'h3FFF_FFFF_FFFF_FFFF;
    end
    scratch_value = '0;
    scratch_uncertain = 1'b0;
    deliveries.delete();
    bus_capture_reset();
  endfunction

  // In scan mode the pin reaches every register directly, so this cycle is already a normal one
  function automatic void capture_reset_ends(longint cycle);
    capture_zero = scan_mode ? cycle : cycle + 3;
    capture_release_fs = capture_rise_fs + capture_period_fs / 2;
    capture_checks = 1'b1;
    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < 16; slot++) expect_kind[port][slot] = EXPECT_NONE;
  endfunction

  // First normal cycle: the model restarts and every stream reads as cleared.
  function automatic void capture_restart();
    for (int port = 0; port < 4; port++) begin
      model_reset_port(port);
      port_blind_until[port] = -1;
      for (int stream = 0; stream < 128; stream++) stream_base[port][stream] = stream_events[port][stream].size();
    end
  endfunction

  // SAMPLES
  // In simulation the synchronizer takes the toggle at the first capture edge after
  // the accepting clk_ref edge, so ref_valid reaches the partitions in the cycle
  // that starts at the fourth one.
  function automatic void apply_deliveries(longint cycle);
    foreach (deliveries[index]) begin
      if (cycle != deliveries[index].arrival + 4) continue;
      if (absorbed_by_reference_reset(deliveries[index].arrival)) begin
        reference_absorbed++;
        continue;
      end
      for (int port = 0; port < 4; port++) begin
        if (model_servo_enable[port] && (bus_servo_write_open(port) || config_uncertain[port].or()))
          fail($sformatf("bench sequencing: a sample reached port %0d during a write of its servo settings", port));
        model_take_sample(port, deliveries[index].value);
      end
      delivered_samples++;
      if ($test$plusargs("trace"))
        $display("TRACE sample %0d in cycle %0d, port 0 error %h", delivered_samples, cycle - capture_zero,
                 pending_error[0]);
    end
    while (deliveries.size() > 0 && deliveries[0].arrival + 4 <= cycle) void'(deliveries.pop_front());
  endfunction

  // The capture side sees rst_ref_n after its own two-stage synchronizer, and the detector takes no
  // sample from the third clk_cap edge after the pin falls until the fifth after it rises. So a
  // sample whose hold register would load at edge arrival + 3 inside that span is absorbed.
  function automatic bit absorbed_by_reference_reset(longint arrival);
    longint hold_edge;
    hold_edge = arrival + 3;
    if (hold_edge <= reference_fall_cycle + 3) return 1'b0;
    return reference_release_cycle < reference_fall_cycle || hold_edge < reference_release_cycle + 5;
  endfunction

  // STIMULUS AND EXPECTATIONS
  function automatic void drive_transmit(longint cycle, bit normal);
    int slot;
    bit request;
    bit [5:0] pos;
    bit known;
    slot = int'((cycle + 8) % 16);
    for (int port = 0; port < 4; port++) begin
      request = random_below(100) < transmit_percent[port];
      pos = 6'(random_word());
      if (transmit_position[port] >= 0) pos = 6'(transmit_position[port]);
      txreq_valid[port] = request;
      txreq_pos[port] = pos;
      expect_request[port][slot] = cycle;
      expect_instant[port][slot] = capture_rise_fs + capture_period_fs * pos / 64;
      if (!capture_checks) expect_kind[port][slot] = EXPECT_ANY;
      else if (!normal || !request) expect_kind[port][slot] = EXPECT_NONE;
      else begin
        expect_time[port][slot] = model_correct(port, pos, known);
        expect_kind[port][slot] = (known && cycle > port_blind_until[port]) ? EXPECT_EXACT : EXPECT_VALID;
        positions_seen[port][pos] = 1'b1;
      end
    end
  endfunction

  function automatic void drive_receive(longint cycle, bit normal);
    scripted_event_t item;
    bit [5:0] pos;
    bit known;
    bit [63:0] receive_time;
    bit [63:0] latency;
    int stream;
    int id;
    for (int port = 0; port < 4; port++) begin
      item.valid = 1'b0;
      if (receive_script[port].size() > 0) item = receive_script[port].pop_front();
      else if (cycle == capture_zero && receive_percent[port] > 0) begin
        item.valid = 1'b1;
        item.stream = 0;
        item.latency = longint'(random_below(1 << 30));
      end
      else if (random_below(100) < receive_percent[port]) begin
        item.valid = 1'b1;
        item.stream = receive_streams[port].size() > 0
                      ? receive_streams[port][random_below(receive_streams[port].size())] : random_below(128);
        if (receive_by_stream[port]) item.latency = stream_latency(port, item.stream);
        else begin
          item.latency = longint'(random_wide() % 64'(receive_latency_limit));
          if (random_below(50) == 0) item.latency = -item.latency;
          if (random_below(50) == 0) item.latency = item.latency << 20;
        end
      end
      pos = 6'(random_word());
      stream = item.valid ? item.stream : random_below(128);
      latency = item.latency;
      receive_time = normal ? model_correct(port, pos, known) : random_wide();
      rx_valid[port] = item.valid;
      rx_pos[port] = pos;
      rx_stream[port] = 7'(stream);
      rx_txtime[port] = receive_time - latency;
      if (!item.valid || !normal) continue;

      id = event_port.size();
      event_port.push_back(port);
      event_cycle.push_back(cycle);
      stream_events[port][stream].push_back(id);
      receive_offered[port]++;
      event_value.push_back(latency_value(receive_time, rx_txtime[port]));
      event_known.push_back(known && cycle > port_blind_until[port]);
    end
  endfunction

  // REGISTER VALUES FOR A READ IN FLIGHT
  function automatic void collect_add(bit [63:0] value);
    foreach (collect_values[index]) if (collect_values[index] == value) return;
    if (collect_values.size() < 256) collect_values.push_back(value);
  endfunction

  function automatic void collect_read();
    bit [13:0] offset;
    int port;
    int entry;
    bit known;
    bit [31:0] value;
    offset = collect_address[13:0];
    if (offset == TOP_PORT_STATUS) begin
      for (port = 0; port < 4; port++) begin
        value[port] = model_locked_delay[port][1];
        value[port + 4] = model_holdover_delay[port][1];
      end
      collect_add(64'(value[7:0]));
    end else if (offset >= 'h100 && offset < 'h500) begin
      port = (offset - 'h100) >> 8;
      if (offset[7:0] == PORT_CYCLE) begin
        if (longint'(model_count[port]) < collect_cycle_low) collect_cycle_low = model_count[port];
        if (longint'(model_count[port]) > collect_cycle_high) collect_cycle_high = model_count[port];
      end else begin
        value = model_port_register(port, offset[7:0], known);
        if (!known) collect_unknown = 1'b1;
        else collect_add(64'(value));
      end
    end else if (offset >= 'h1000 && offset < 'h3000 && !offset[2]) begin
      port = (offset - 'h1000) >> 11;
      entry = (offset >> 3) & 'hFF;
      if (!history_written[port][entry] || !model_history_known[port][entry]) collect_unknown = 1'b1;
      else collect_add(model_history[port][entry]);
    end
  endfunction

  // ENGINE
  always @(negedge clk_cap) begin : capture_engine
    longint cycle;
    bit normal;
    cycle = capture_cycle;

    if (cycle == capture_zero) capture_restart();
    observe_transmit(cycle);
    observe_latency(cycle);
    observe_status(cycle);

    if (capture_assert_request) begin
      rst_cap_n = 1'b0;
      capture_reset_begins(cycle);
      capture_assert_request = 1'b0;
    end else if (capture_release_request) begin
      rst_cap_n = 1'b1;
      capture_reset_ends(cycle);
      capture_release_request = 1'b0;
      if (cycle == capture_zero) capture_restart();
    end

    normal = rst_cap_n && cycle >= capture_zero;

    if (normal) apply_deliveries(cycle);
    drive_transmit(cycle, normal);
    record_requests(cycle, normal);
    drive_receive(cycle, normal);
    if (normal && collect_active) collect_read();

    if (normal)
      for (int port = 0; port < 4; port++) model_advance(port);
  end
