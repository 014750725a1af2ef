// Test runs selected by +test, and the verdict.

  localparam bit [47:0] STEP_NOMINAL = 48'd27_487_790_694;   // 6.4 ns in 2^-32 ns

  function automatic bit [47:0] reference_step_ppm(int ppm);
    return 48'(longint'(STEP_NOMINAL) + longint'(STEP_NOMINAL) * ppm / 1_000_000);
  endfunction

  function automatic bit [79:0] hours(int count);
    return 80'(longint'(count) * 3600 * 1_000_000_000) << 32;
  endfunction

  task automatic all_ports_traffic(int transmit, int receive);
    for (int port = 0; port < 4; port++) begin
      transmit_percent[port] = transmit;
      receive_percent[port] = receive;
    end
  endtask

  task automatic require(bit condition, string message);
    if (!condition) fail(message);
  endtask

  // TRANSMIT CORRECTION WITH THE SERVO OFF
  task automatic test_tx_exact();
    transmit_percent = '{100, 100, 70, 25};
    power_on(20, '0, STEP_NOMINAL);
    capture_wait(1500);

    for (int port = 0; port < 4; port++) begin
      read_history(port, 0);
      read_expect(port_address(port, PORT_CYCLE));
      read_expect(port_address(port, PORT_STEP_LO));
    end

    capture_reset_pulse(20);
    capture_ready();
    capture_wait(1200);
    all_ports_traffic(0, 0);
    capture_wait(16);
    require(tally[TALLY_TX] > 8000, $sformatf("only %0d transmit responses judged", tally[TALLY_TX]));
    for (int port = 0; port < 4; port++)
      require(&positions_seen[port], $sformatf("port %0d saw requests at positions %h only", port, positions_seen[port]));
  endtask

  // SERVO SCENARIOS FROM THE CASE FILE
  typedef struct {
    servo_settings_t settings;
    bit [47:0] ref_step;
    bit [79:0] ref_start;
    longint    cap_period_fs;
    int        interval;
    int        samples;
    int        lock_by;
    longint    track;
    bit        jumps;
  } scenario_t;

  function automatic scenario_t scenario_from_word(bit [511:0] word);
    scenario_t scenario;
    scenario.settings.kp = word[500:496];
    scenario.settings.ki = word[492:488];
    scenario.settings.lock_count = word[487:480];
    scenario.settings.lock_thresh = word[479:448];
    scenario.settings.jump_limit = word[447:416];
    scenario.settings.hold_timeout = word[415:384];
    scenario.settings.nom = word[375:336];
    scenario.ref_step = word[335:288];
    scenario.ref_start = word[287:208];
    scenario.settings.comp = word[207:176];
    scenario.cap_period_fs = longint'(word[175:144]);
    scenario.interval = int'(word[143:128]);
    scenario.samples = int'(word[127:112]);
    scenario.lock_by = int'(word[111:96]);

    // Tracking is judged from lock on, so the run ends four samples after the latest lock the case
    // allows instead of running out the case file's count.
    if (scenario.lock_by + 4 < scenario.samples) scenario.samples = scenario.lock_by + 4;
    scenario.track = longint'(word[95:64]);
    scenario.jumps = word[63:56] != 0;
    return scenario;
  endfunction

  task automatic run_scenario(scenario_t scenario, string label);
    longint first;
    bit [31:0] status;
    restart_capture(scenario.cap_period_fs, scenario.ref_start, scenario.ref_step);
    all_ports_traffic(100, 0);
    track_bound = scenario.track;
    for (int port = 0; port < 4; port++) begin
      track_enable[port] = 1'b1;
      track_after_lock[port] = 1'b1;
      track_center[port] = 0;
      track_worst[port] = 0;
      configure_servo(port, scenario.settings);
      servo_enable(port, 1'b1);
    end

    first = delivered_samples;
    reference_schedule(scenario.interval, scenario.samples, 4);
    wait_delivered(first + 1);
    capture_wait(10);
    for (int port = 0; port < 4; port++) begin
      read_expect(port_address(port, PORT_ERR_LO));
      read_expect(port_address(port, PORT_ERR_HI));
    end
    if (scenario.lock_by != 16'hFFFF && scenario.lock_by <= scenario.samples) begin
      wait_delivered(first + scenario.lock_by);
      capture_wait(12);
      if (st_lock != 4'hF)
        fail($sformatf("%s: st_lock %b after %0d samples", label, st_lock, scenario.lock_by));
    end
    wait_delivered(first + scenario.samples);
    capture_wait(40);

    for (int port = 0; port < 4; port++) begin
      read_servo_registers(port);
      read_register(port_address(port, PORT_STATUS), status);
      if (status[8] != scenario.jumps)
        fail($sformatf("%s: port %0d STATUS.STEPPED is %0d, expected %0d", label, port, status[8], scenario.jumps));
      write_register(port_address(port, PORT_STATUS), STICKY_MASK);
      read_expect(port_address(port, PORT_STATUS));
    end
    note($sformatf("%s: %0d samples, jumps %0d, worst distance from the reference %0d/65536 ns",
                   label, delivered_samples - first, model_jumps[0], track_worst[0]));
    if (scenario.ref_start < {32'b0, scenario.settings.jump_limit, 16'b0} && model_jumps[0] != 1)
      fail($sformatf("%s: the error starts within the jump limit, yet %0d samples jumped", label,
                     model_jumps[0]));
    for (int port = 0; port < 4; port++) begin
      track_enable[port] = 1'b0;
      track_after_lock[port] = 1'b0;
    end
    all_ports_traffic(0, 0);
  endtask

  task automatic test_servo();
    bit [511:0] words [0:63];
    int count;
    foreach (words[index]) words[index] = '1;
    $readmemh("tests/cases/servo.hex", words);
    power_on(20, '0, STEP_NOMINAL);
    count = 0;
    for (int index = 0; index < 64; index++) begin
      if (words[index][511:504] == 8'hFF) break;
      if (words[index][511:504] != 8'h00) begin
        fail($sformatf("servo.hex word %0d has kind %h", index, words[index][511:504]));
        break;
      end
      run_scenario(scenario_from_word(words[index]), $sformatf("scenario %0d", index));
      count++;
    end
    require(count > 0, "servo.hex holds no scenario");
    require(tally[TALLY_TRACK] > 0, "no response was judged against the tracking bound");
    servo_step_changes();
    servo_corners();
    servo_step_latency();
  endtask

  // 862.5 MHZ REVISION
  task automatic test_eco();
    scenario_t scenario;
    longint period;
    if (!$value$plusargs("cap_fs=%d", period)) period = 1_159_420;
    scenario.settings = default_settings();
    scenario.settings.kp = 5'd6;
    scenario.settings.ki = 5'd12;
    scenario.settings.nom = NOM_ECO;
    scenario.cap_period_fs = period;
    set_capture_period(period);
    scenario.settings.comp = crossing_compensation();
    scenario.ref_step = reference_step_ppm(20);
    scenario.ref_start = hours(3);
    scenario.interval = 16;
    scenario.samples = 24;
    scenario.lock_by = 10;
    scenario.track = (period * 65536 / 2 + 650_000 * 65536) / 1_000_000;
    scenario.jumps = 1'b1;
    power_on(20, '0, STEP_NOMINAL);
    run_scenario(scenario, "862.5 MHz");
    require(tally[TALLY_TRACK] > 0, "no response was judged against the tracking bound");
  endtask

  // HOLDOVER
  task automatic test_holdover();
    servo_settings_t settings;
    longint first_edge;
    longint first_arrival;
    longint second_edge;
    longint second_arrival;
    longint effect;
    longint accepted;
    longint dropped;
    bit alarm_seen;
    bit [31:0] step_low;
    bit [31:0] step_high;
    bit [31:0] integral;
    bit [31:0] entry_low;
    bit [31:0] entry_high;
    int epoch;
    power_on(20, hours(1), reference_step_ppm(40));
    settings = default_settings();
    settings.kp = 5'd6;
    settings.ki = 5'd10;
    settings.lock_count = 8'd3;
    settings.hold_timeout = 32'd1500;
    settings.comp = crossing_compensation();
    all_ports_traffic(100, 0);
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
    end

    reference_schedule(16, 14, 4);
    wait_delivered(14);
    capture_wait(20);
    require(st_lock == 4'hF && st_alarm == 4'h0, $sformatf("before holdover st_lock %b st_alarm %b", st_lock, st_alarm));
    read_expect(TOP_PORT_STATUS);

    // reference stops
    capture_wait(1500);
    require(st_alarm == 4'hF && st_lock == 4'h0, $sformatf("after the timeout st_lock %b st_alarm %b", st_lock, st_alarm));
    read_expect(TOP_PORT_STATUS);
    for (int port = 0; port < 4; port++) begin
      read_servo_registers(port);
      read_register(port_address(port, PORT_STEP_LO), step_low);
      read_register(port_address(port, PORT_STEP_HI), step_high);
      read_register(port_address(port, PORT_INTEG), integral);
      if ({step_high[7:0], step_low} != 40'(longint'(NOM_RESET) + longint'($signed(integral))))
        fail($sformatf("port %0d step %h in holdover is not NOM + I (I = %h)", port, {step_high[7:0], step_low}, integral));
    end

    // entries after holdover carry no drift
    epoch = int'(model_count[0][19:12]);
    read_history(0, epoch);
    while (model_count[0][19:12] == 8'(epoch) || model_count[0][11:0] < 12'd40)
      @(posedge clk_cap);
    epoch = int'(model_count[0][19:12]);
    for (int port = 0; port < 4; port++) begin
      read_history(port, epoch);
      read_register(history_address(port, epoch, 1'b0), entry_low);
      read_register(history_address(port, epoch, 1'b1), entry_high);
      if (entry_drift({entry_high, entry_low}) != 0 || !entry_high[30])
        fail($sformatf("port %0d entry %0d in holdover reads %h_%h, expected no drift and HOLDOVER",
                       port, epoch, entry_high, entry_low));
    end

    // reference returns
    reference_schedule(16, 8, 2);
    wait_delivered(22);
    capture_wait(20);
    require(st_alarm == 4'h0 && st_lock == 4'hF, $sformatf("after the reference returns st_lock %b st_alarm %b", st_lock, st_alarm));
    for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_STATUS));

    // a sample in the cycle before the holdover entry, or in its own cycle, does not prevent it
    for (int lead = 1; lead >= 0; lead--) begin
      plan_sample(model_count[0] + 400, first_edge, first_arrival, effect);
      plan_sample(model_count[0] + 800, second_edge, second_arrival, effect);
      for (int port = 0; port < 4; port++)
        write_register(port_address(port, PORT_HOLD_TIMEOUT), 32'(second_arrival - first_arrival + lead));
      accepted = reference_accepted;
      dropped = samples_dropped();
      reference_extra.push_back(first_edge);
      reference_extra.push_back(second_edge);
      alarm_seen = 1'b0;
      while (capture_cycle < effect + 20) begin
        @(posedge clk_cap);
        alarm_seen |= st_alarm[0];
      end
      require_planned(accepted, dropped, 2, second_edge, second_arrival);
      require(alarm_seen, $sformatf("no holdover with a sample %0d cycles before its entry", lead));
    end
    all_ports_traffic(0, 0);
    capture_wait(16);
  endtask

  // STATISTICS
  task automatic wait_script_empty();
    while (receive_script[0].size() > 0 || receive_script[1].size() > 0
           || receive_script[2].size() > 0 || receive_script[3].size() > 0) @(posedge clk_cap);
  endtask

  task automatic push_event(int port, int stream, longint latency);
    scripted_event_t item;
    item.valid = 1'b1;
    item.stream = stream;
    item.latency = latency;
    receive_script[port].push_back(item);
  endtask

  task automatic push_idle(int port);
    scripted_event_t item;
    item.valid = 1'b0;
    item.stream = 0;
    item.latency = 0;
    receive_script[port].push_back(item);
  endtask

  task automatic test_stats();
    bit [79:0]  events [0:4095];
    bit [127:0] expected [0:1023];
    bit [31:0]  values [5];
    int snapshots;

    foreach (events[index]) events[index] = '1;
    foreach (expected[index]) expected[index] = '1;
    $readmemh("tests/cases/stats_events.hex", events);
    $readmemh("tests/cases/stats_expect.hex", expected);
    transmit_percent = '{30, 30, 30, 30};
    power_on(20, '0, STEP_NOMINAL);

    // cleared state after reset
    snapshot_check(0, 0, 1'b0);
    snapshot_check(3, 127, 1'b0);

    // directed cases from the case file, on port 0
    snapshots = 0;
    for (int index = 0; index < 4096; index++) begin
      case (events[index][71:64])
        8'd0: push_event(0, int'(events[index][79:72]) % 128, longint'(events[index][63:0]));
        8'd3: push_idle(0);
        8'd1, 8'd2: begin
          wait_script_empty();
          capture_wait(64);
          snapshot(0, int'(events[index][79:72]) % 128, events[index][71:64] == 8'd2, values);
          if (expected[snapshots] == '1)
            fail($sformatf("stats_expect.hex has no line for snapshot %0d", snapshots));
          else if (values[0] != expected[snapshots][127:96] || values[1] != expected[snapshots][95:64]
                   || {values[3][7:0], values[2]} != expected[snapshots][63:24]
                   || values[4][23:0] != expected[snapshots][23:0])
            fail($sformatf("case snapshot %0d reads %h %h %h %0d, the case file expects %h %h %h %0d", snapshots,
                           values[0], values[1], {values[3][7:0], values[2]}, values[4],
                           expected[snapshots][127:96], expected[snapshots][95:64], expected[snapshots][63:24],
                           expected[snapshots][23:0]));
          snapshots++;
        end
        8'hFF: break;
        default: begin
          fail($sformatf("stats_events.hex line %0d has kind %h", index, events[index][71:64]));
          break;
        end
      endcase
    end
    require(snapshots > 0, "stats_events.hex holds no snapshot");
    if (expected[snapshots] != '1) fail("stats_expect.hex holds more lines than snapshots");
    wait_script_empty();
    capture_wait(64);

    // same stream on every port at once, with forwarding distances 1 and 2
    for (int round = 0; round < 60; round++)
      for (int port = 0; port < 4; port++) begin
        case (round % 6)
          0, 1, 2: push_event(port, 5, longint'(random_below(1 << 30)));
          3: push_event(port, 6, longint'(random_below(1 << 30)));
          4: push_event(port, 5, longint'(random_below(1 << 30)));
          default: push_event(port, 7 + port, longint'(random_below(1 << 30)));
        endcase
      end
    wait_script_empty();
    capture_wait(64);
    for (int port = 0; port < 4; port++) begin
      snapshot_check(port, 5, 1'b0);
      snapshot_check(port, 6, 1'b1);
      snapshot_check(port, 6, 1'b0);
    end

    // snapshot with clear while the same stream keeps receiving
    for (int port = 0; port < 4; port++) begin
      receive_streams[port] = '{9, 10};
      receive_percent[port] = 100;
    end
    capture_wait(100);
    snapshot_check(1, 9, 1'b1);
    snapshot_check(2, 10, 1'b1);
    capture_wait(50);
    all_ports_traffic(30, 0);
    capture_wait(64);
    for (int port = 0; port < 4; port++) begin
      snapshot_check(port, 9, 1'b0);
      snapshot_check(port, 10, 1'b1);
    end

    // random traffic on a few streams, then every one of them
    for (int port = 0; port < 4; port++) begin
      receive_streams[port] = '{20, 21, 22, 23, 100, 127};
      receive_percent[port] = 60;
    end
    capture_wait(600);
    all_ports_traffic(30, 0);
    capture_wait(64);
    for (int port = 0; port < 4; port++) begin
      foreach (receive_streams[port][index]) snapshot_check(port, receive_streams[port][index], 1'b0);
      read_expect(port_address(port, PORT_DROPS));
    end

    for (int port = 0; port < 4; port++) snapshot_waits(port);

    // cleared by a capture reset
    capture_reset_pulse(16);
    capture_ready();
    bus_ready();
    snapshot_check(0, 5, 1'b0);
    snapshot_check(2, 21, 1'b0);
    read_expect(TOP_SNAP_MIN);

    receive_high_step();
  endtask

  // TRANSFER LENGTHS
  // Extra length of the second transfer over the first, which must come to the given number of
  // capture cycles within one clk_ahb cycle
  function automatic void judge_extra(int first, int second, int cycles, string what);
    longint extra;
    extra = (transfers[second].end_fs - transfers[second].start_fs)
            - (transfers[first].end_fs - transfers[first].start_fs);
    if (extra <= cycles * capture_period_fs - AHB_PERIOD_FS || extra >= cycles * capture_period_fs + AHB_PERIOD_FS)
      fail($sformatf("%s took %0.3f ns longer than the same transfer at rest, expected %0d capture cycles",
                     what, fs_to_ns(extra), cycles));
  endfunction

  // SNAPSHOT AGAINST A FULL INPUT
  // A snapshot takes the first cycle with no result waiting. Under one result per cycle it waits
  // the full 8 cycles, so started from the same bus phase it ends exactly 8 capture cycles later.
  task automatic snapshot_waits(int port);
    bit [31:0] values [5];
    int idle_id;
    int busy_id;
    all_ports_traffic(0, 0);
    capture_wait(40);
    snapshot_at(port, 40, 1'b0, 0, values, idle_id);

    receive_streams[port] = '{40};
    receive_percent[port] = 100;
    capture_wait(40);
    snapshot_at(port, 40, 1'b0, bus_edge_at_phase(transfers[idle_id].start_fs), values, busy_id);
    receive_percent[port] = 0;
    judge_extra(idle_id, busy_id, 8, $sformatf("port %0d snapshot under full load", port));
    capture_wait(64);
    snapshot_check(port, 40, 1'b1);
  endtask

  // RECEIVE TIMES WITH THE UPPER STEP FRACTION SET
  // NOM bit 31 enters the position product of both pipes. One sample jumps local time back onto
  // the reference, since the cycle in which the NOM write landed is not known.
  task automatic receive_high_step();
    servo_settings_t settings;
    settings = default_settings();
    settings.nom = NOM_RESET | 40'h00_8000_0000;
    settings.comp = crossing_compensation();
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
      receive_streams[port] = '{50, 51};
    end
    reference_schedule(16, 1, 2);
    wait_delivered(delivered_samples + 1);
    capture_wait(20);

    all_ports_traffic(100, 100);
    capture_wait(300);
    all_ports_traffic(0, 0);
    capture_wait(64);
    for (int port = 0; port < 4; port++) begin
      snapshot_check(port, 50, 1'b1);
      snapshot_check(port, 51, 1'b1);
    end
  endtask

  // AHB SLAVE AND REGISTERS
  task automatic test_ahb();
    int epoch;
    bit [31:0] value;
    bit [31:0] pattern;
    bit error;
    int id;
    int last;
    bit [31:0] holes [$];

    power_on(20, hours(2), STEP_NOMINAL);

    // reset values, and a high word with no low word read before it
    read_expect(history_address(2, 5, 1'b1));
    read_expect(TOP_ID);
    read_expect(TOP_SCRATCH);
    read_expect(TOP_PORT_STATUS);
    read_expect(TOP_SNAP_CMD);
    for (int offset = TOP_SNAP_MIN; offset <= TOP_SNAP_COUNT; offset += 4) read_expect(offset);
    for (int port = 0; port < 4; port++)
      for (int offset = 0; offset <= PORT_CYCLE; offset += 4) read_expect(port_address(port, offset));

    // read-write registers, reserved bits read 0
    for (int round = 0; round < 2; round++) begin
      pattern = round == 0 ? 32'hFFFF_FFFF : random_word();
      write_register(TOP_SCRATCH, pattern);
      read_expect(TOP_SCRATCH);
      for (int port = 0; port < 4; port++)
        for (int offset = PORT_CTRL; offset <= PORT_HOLD_TIMEOUT; offset += 4) begin
          write_register(port_address(port, offset), pattern ^ 32'(offset * 32'h0101_0101));
          read_expect(port_address(port, offset));
        end
    end
    write_register(TOP_SNAP_CMD, 32'hFFFF_FFFF);
    read_expect(TOP_SNAP_CMD);

    // read-only registers ignore writes and end OKAY
    for (int offset = TOP_ID; offset <= TOP_SNAP_COUNT; offset += 4) begin
      if (offset == TOP_SCRATCH || offset == TOP_SNAP_CMD || offset == 'h00C) continue;
      write_register(offset, 32'h5A5A_5A5A);
      read_expect(offset);
    end
    for (int port = 0; port < 4; port++)
      for (int offset = PORT_ERR_LO; offset <= PORT_CYCLE; offset += 4) begin
        write_register(port_address(port, offset), 32'hA5A5_A5A5);
        read_expect(port_address(port, offset));
      end

    // settings back to reset values for the servo part
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 9; index++) write_register(port_address(port, 4 * index), CONFIG_RESET[index]);

    for (int port = 0; port < 4; port++) readback_waits(port);

    // errors: size, alignment and holes, with no effect
    write_register(TOP_SCRATCH, 32'h1234_5678);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_access(TOP_SCRATCH, 1'b1, 32'hDEAD_0000 + size, 3'(size), error, value);
      bus_access(TOP_SCRATCH, 1'b0, 32'd0, 3'(size), error, value);
    end
    for (int low = 1; low < 4; low++) begin
      bus_access(TOP_SCRATCH + low, 1'b1, 32'hBEEF_0000, 3'd2, error, value);
      bus_access(port_address(1, PORT_COMP) + low, 1'b0, 32'd0, 3'd2, error, value);
    end
    holes = '{'h00C, 'h028, 'h02C, 'h0FC, 'h500, 'h7FC, 'h0FFC, 'h3000, 'h3FFC};
    for (int port = 0; port < 4; port++) holes.push_back(port_address(port, 'h48 + 4 * random_below(46)));
    holes.push_back(port_address(2, 'hFC));
    foreach (holes[index]) begin
      bus_access(holes[index], 1'b1, 32'hFFFF_FFFF, 3'd2, error, value);
      bus_access(holes[index], 1'b0, 32'd0, 3'd2, error, value);
    end
    read_expect(TOP_SCRATCH);
    read_expect(port_address(1, PORT_COMP));

    // undecoded upper address bits
    read_expect(32'hFFFF_C000 | TOP_ID);
    write_register(32'h8000_4000 | TOP_SCRATCH, 32'h0BAD_F00D);
    read_expect(TOP_SCRATCH);

    // another slave's wait state holds a selected transfer off
    id = transfers.size();
    bus_submit(TOP_SCRATCH, 1'b1, 32'h7777_7777, 3'd2, id);
    transfers[id].ghost = 5;
    bus_finish(id);
    read_expect(TOP_SCRATCH);

    // pipelined address phases and bus noise between transfers
    bus_pipelined = 1'b1;
    bus_noise = 1'b1;
    for (int index = 0; index < 12; index++) begin
      bus_submit(index % 2 ? TOP_SCRATCH : port_address(index % 4, PORT_COMP), 1'b1, random_word(), 3'd2, id);
      if (index % 3 == 0) transfers[id].trans = 2'b11;
      bus_submit(TOP_ID, 1'b0, 32'd0, 3'd2, last);
    end
    bus_finish(last);
    bus_pipelined = 1'b0;
    for (int index = last - 22; index <= last; index += 2)
      if (transfers[index].read_data != ID_VALUE)
        fail($sformatf("pipelined read of ID returned %h", transfers[index].read_data));
    read_expect(TOP_SCRATCH);
    for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_COMP));
    bus_noise = 1'b0;

    // a servo sample to set STEPPED, then W1C and history pairs
    all_ports_traffic(100, 0);
    write_register(port_address(1, PORT_GAIN), 32'h0000_1406);
    write_register(port_address(1, PORT_COMP), crossing_compensation());
    servo_enable(1, 1'b1);
    reference_schedule(20, 3, 2);
    wait_delivered(3);
    capture_wait(80);
    read_servo_registers(1);
    read_expect(port_address(0, PORT_STATUS));
    write_register(port_address(1, PORT_STATUS), 32'h0000_0007);
    read_expect(port_address(1, PORT_STATUS));
    write_register(port_address(1, PORT_STATUS), STICKY_MASK);
    read_expect(port_address(1, PORT_STATUS));
    for (int port = 0; port < 4; port++) read_history(port, 0);
    read_expect(history_address(1, 0, 1'b0));
    read_expect(history_address(1, 7, 1'b1));
    write_register(history_address(1, 0, 1'b0), 32'hFFFF_FFFF);
    read_history(1, 0);

    // sticky bits
    // A -300 ns error while unlocked saturates P and I, and a zero NOM clamps the step. The
    // offset field holds far more than the 50-bit error, so ENTRY_SAT is never set.
    write_register(port_address(2, PORT_GAIN), 32'h0000_0209);
    write_register(port_address(2, PORT_COMP), crossing_compensation());
    servo_enable(2, 1'b1);
    reference_schedule(20, 1, 2);
    wait_delivered(4);
    capture_wait(20);
    while (model_count[2][11:0] > 12'd1500) @(posedge clk_cap);
    write_register(port_address(2, PORT_COMP), crossing_compensation() - 32'd300 * 32'd65536);
    write_register(port_address(3, PORT_NOM_LO), 32'd0);
    write_register(port_address(3, PORT_NOM_HI), 32'd0);
    reference_schedule(20, 1, 2);
    wait_delivered(5);
    capture_wait(20);
    epoch = int'(model_count[2][19:12]);
    require(model_sticky[2] == 6'b100111 && model_sticky[3] == 6'b001000,
            "bench: the saturation cases did not saturate");
    for (int port = 2; port < 4; port++) begin
      read_servo_registers(port);
      read_history(port, int'(model_count[port][19:12]));
      write_register(port_address(port, PORT_STATUS), STICKY_MASK);
      read_expect(port_address(port, PORT_STATUS));
    end
    write_register(port_address(3, PORT_NOM_LO), CONFIG_RESET[1]);
    write_register(port_address(3, PORT_NOM_HI), CONFIG_RESET[2]);

    // a jump while the interval of P still runs ends that interval
    write_register(port_address(2, PORT_COMP), crossing_compensation() + 32'd2000 * 32'd65536);
    reference_schedule(20, 1, 2);
    wait_delivered(6);
    capture_wait(600);
    read_history(2, epoch);

    // capture domain in reset, and transfers straight through its release
    fork
      capture_reset_pulse(200);
      begin
        bus_wait(8);
        for (int index = 0; index < 6; index++) bus_access(TOP_SCRATCH, index % 2, 32'hCAFE_0000, 3'd2, error, value);
        while (!rst_cap_n) bus_access(TOP_ID, 1'b0, 32'd0, 3'd2, error, value);
        for (int index = 0; index < 12; index++) bus_access(TOP_ID, 1'b0, 32'd0, 3'd2, error, value);
      end
    join
    capture_ready();
    bus_wait(20);
    read_expect(TOP_SCRATCH);
    read_expect(port_address(1, PORT_CTRL));
    all_ports_traffic(0, 0);
    require(bus_worst_cycles > 0, "no transfer was judged");
    note($sformatf("longest transfer %0d clk_ahb cycles", bus_worst_cycles));
  endtask

  // READBACK AGAINST THE TRANSMIT PIPE
  // A readback waits 4 cycles for a cycle with no transmit read and then displaces it, so with a
  // request in every cycle it ends exactly 4 capture cycles later than with none. Both reads stay
  // clear of the epoch's first write, and the servo is off, so no other write takes the port.
  task automatic readback_waits(int port);
    bit [31:0] data;
    int idle_id;
    int busy_id;
    all_ports_traffic(0, 0);
    while (model_count[port][11:0] < 12'd100 || model_count[port][11:0] > 12'd3000) @(posedge clk_cap);
    capture_wait(20);
    read_check_at(history_address(port, int'(model_count[port][19:12]), 1'b0), 0, data, idle_id);

    transmit_percent[port] = 100;
    capture_wait(20);
    read_check_at(history_address(port, int'(model_count[port][19:12]), 1'b0),
                  bus_edge_at_phase(transfers[idle_id].start_fs), data, busy_id);
    transmit_percent[port] = 0;
    judge_extra(idle_id, busy_id, 4, $sformatf("port %0d readback under a full transmit load", port));
  endtask

  // RESETS
  task automatic start_servo_traffic(int interval);
    servo_settings_t settings;
    settings = default_settings();
    settings.kp = 5'd6;
    settings.ki = 5'd14;
    settings.comp = crossing_compensation();
    all_ports_traffic(100, 40);
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
    end
    reference_schedule(interval, 100_000, 3);
  endtask

  task automatic readback_all_settings();
    read_expect(TOP_SCRATCH);
    for (int port = 0; port < 4; port++)
      for (int offset = PORT_CTRL; offset <= PORT_HOLD_TIMEOUT; offset += 4) read_expect(port_address(port, offset));
  endtask

  // rst_ahb_n falls in each cycle of a register write, from its address phase on.
  // The write lands whole or not at all, which the read that follows judges.
  task automatic crossing_reset_sweep(bit [31:0] address);
    int id;
    int length;
    bus_submit(address, 1'b1, 32'h0F0F_0F0F, 3'd2, id);
    bus_finish(id);
    length = transfers[id].cycles + 2;
    for (int delay = -1; delay < length; delay++) begin
      bus_submit(address, 1'b1, 32'(delay) ^ 32'hA5A5_5A5A ^ (delay % 2 ? 32'hFFFF_FFFF : 32'h0), 3'd2, id);
      while (delay >= 0 && bus_data_id != id && !transfers[id].done) @(posedge clk_ahb);
      if (delay > 0) bus_wait(delay);
      bus_reset_pulse(16);
      bus_ready();
      read_expect(address);
    end
  endtask

  // CAPTURE RESET ACROSS A REGISTER CROSSING
  // Pulses rst_cap_n for 16 cycles from the next falling edge of clk_cap, and reads a register from
  // the given clk_ahb edge after the pin rises (edge 1 is the first to sample it high). Returns 1 if
  // the read ended in ERROR.
  task automatic capture_reset_read(bit [31:0] address, int edge_number, output bit error);
    longint release_fs;
    longint edge_fs;
    bit [31:0] data;
    int id;
    fork
      capture_reset_pulse(16);
    join_none
    do @(posedge clk_cap); while (capture_assert_request);
    release_fs = capture_fall_fs + 16 * capture_period_fs;
    edge_fs = bus_rise_fs + ((release_fs - bus_rise_fs) / AHB_PERIOD_FS + edge_number) * AHB_PERIOD_FS;
    read_check_at(address, edge_fs, data, id);
    error = transfers[id].error;
    capture_ready();
  endtask

  // rst_cap_n falls in each clk_cap cycle of a register write, from the one before its address
  // phase to the one after it ends. The write is cleared whether it landed or not, and the
  // registers read as after reset. History entries of earlier epochs are kept.
  task automatic capture_crossing_sweep(bit [31:0] address);
    int id;
    int length;
    bit error;
    int errors;
    bus_submit(address, 1'b1, 32'h3C3C_3C3C, 3'd2, id);
    bus_finish(id);
    length = int'((transfers[id].end_fs - transfers[id].start_fs) / capture_period_fs) + 2;
    errors = 0;
    for (int delay = 0; delay <= length; delay++) begin
      write_register(TOP_SCRATCH, 32'h1111_0000 + 32'(delay));
      write_register(port_address(delay % 4, PORT_LOCK_COUNT), 32'(delay + 9));
      bus_submit(address, 1'b1, 32'(delay) ^ 32'h5A5A_A5A5, 3'd2, id);
      while (bus_address_id != id && bus_data_id != id && !transfers[id].done) @(posedge clk_cap);
      repeat (delay) @(posedge clk_cap);
      capture_reset_read(TOP_SCRATCH, 1, error);
      if (error) errors++;
      bus_ready();
      read_expect(address);
      read_expect(port_address(delay % 4, PORT_LOCK_COUNT));
      read_expect(port_address(delay % 4, PORT_SAMPLES));
    end
    note($sformatf("rst_cap_n in %0d cycles of a write to %h, %0d reads on the first edge after it ended in ERROR",
                   length + 1, address, errors));
  endtask

  // Reads from each of the first five clk_ahb edges after rst_cap_n rises. The first three may end
  // in ERROR and the later ones must be served.
  task automatic capture_release_reads();
    bit error;
    string verdicts;
    verdicts = "";
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      capture_reset_read(TOP_ID, edge_number, error);
      verdicts = {verdicts, error ? " ERROR" : " OKAY"};
    end
    note($sformatf("reads from edges 1 to 5 after rst_cap_n rises:%s", verdicts));
  endtask

  // REFERENCE RESET ACROSS A SAMPLE'S CROSSING
  // rst_ref_n falls on a falling edge of clk_cap, from the cycle before the one that holds the
  // accepting clk_ref edge to the one after the hold register load, for 16 clk_ref cycles. A sample
  // that loads the hold register by the third clk_cap edge after the fall is taken, and the sample
  // in the first cycle after the reset must be.
  task automatic reference_crossing_sweep();
    longint arrival;
    longint samples;
    longint expected;
    reference_interval = 0;
    for (int offset = -1; offset <= 4; offset++) begin
      reference_wait(8);
      samples = delivered_samples;
      arrival = capture_cycle + (reference_rise_fs + 2 * REFERENCE_PERIOD_FS - capture_rise_fs) / capture_period_fs;
      reference_extra.push_back(reference_edge + 2);
      while (capture_cycle < arrival + offset) @(posedge clk_cap);
      @(negedge clk_cap);
      reference_pin_falls();
      repeat (16) @(posedge clk_ref);
      @(negedge clk_cap);
      reference_pin_rises();
      reference_extra.push_back(reference_edge + 3);
      reference_wait(6);
      capture_wait(12);
      expected = samples + (offset >= 0 ? 2 : 1);
      require(delivered_samples == expected,
              $sformatf("bench: rst_ref_n from cycle %0d of the crossing left %0d samples, expected %0d",
                        offset, delivered_samples - samples, expected - samples));
      for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_SAMPLES));
      read_expect(port_address(offset & 3, PORT_STATUS));
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit error;
    longint samples;
    int id;

    // all three at their minimum length from the start
    power_on(16, hours(5), reference_step_ppm(-30));
    readback_all_settings();
    start_servo_traffic(14);
    wait_delivered(6);
    capture_wait(30);

    // fabric reset alone in mid-traffic, and a transfer in its first cycle
    fork
      begin
        for (int index = 0; index < 20; index++) begin
          bus_access(port_address(index % 4, PORT_SAMPLES), 1'b0, 32'd0, 3'd2, error, value);
          if (bus_assert_request || !rst_ahb_n) break;
        end
      end
      begin
        bus_wait(30);
        bus_reset_pulse(16);
      end
    join
    bus_submit(TOP_ID, 1'b0, 32'd0, 3'd2, id);
    bus_finish(id);
    require(transfers[id].read_data == ID_VALUE && !transfers[id].error, "first transfer after rst_ahb_n failed");
    readback_all_settings();

    // reference reset alone with the toggle at 0 and at 1, and a sample in its first cycle
    for (int toggle = 0; toggle < 2; toggle++) begin
      reference_interval = 0;
      reference_wait(10);
      if (reference_toggle != toggle) begin
        reference_extra.push_back(reference_edge + 3);
        reference_wait(12);
      end
      require(reference_toggle == toggle, "bench sequencing: reference toggle not reached");
      capture_wait(20);
      samples = delivered_samples;
      reference_reset_pulse(16, 1'b1);
      reference_extra.push_back(reference_edge + 2);
      reference_wait(4);
      capture_wait(20);
      require(delivered_samples == samples + 1, "bench: the sample after rst_ref_n was not delivered");
      for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_SAMPLES));
      reference_schedule(14, 100_000, 6);
      capture_wait(300);
    end

    // pulses closer than 4 clk_ref cycles are ignored
    reference_interval = 0;
    reference_wait(20);
    samples = delivered_samples;
    for (int offset = 3; offset < 9; offset++) reference_extra.push_back(reference_edge + offset);
    reference_wait(20);
    capture_wait(20);
    require(delivered_samples == samples + 2, "bench: spacing pulses not accepted as expected");
    for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_SAMPLES));
    reference_schedule(14, 100_000, 6);
    capture_wait(200);

    // capture reset alone in mid-traffic with the toggle at 0 and at 1
    for (int toggle = 0; toggle < 2; toggle++) begin
      reference_interval = 0;
      reference_wait(10);
      if (reference_toggle != toggle) begin
        reference_extra.push_back(reference_edge + 3);
        reference_wait(12);
      end
      capture_wait(20);
      fork
        capture_reset_pulse(16);
        begin
          bus_wait(12);
          bus_access(TOP_SCRATCH, 1'b0, 32'd0, 3'd2, error, value);
        end
      join
      capture_ready();
      for (int port = 0; port < 4; port++) begin
        read_expect(port_address(port, PORT_SAMPLES));
        read_expect(port_address(port, PORT_STATUS));
      end
      snapshot_check(0, 0, 1'b0);
      start_servo_traffic(14);
      wait_delivered(delivered_samples + 3);
      capture_wait(60);
    end

    // capture and reference together, toggle at 1
    reference_interval = 0;
    reference_wait(10);
    if (reference_toggle != 1) begin
      reference_extra.push_back(reference_edge + 3);
      reference_wait(12);
    end
    fork
      capture_reset_pulse(16);
      reference_reset_pulse(16);
    join
    capture_ready();
    capture_wait(40);
    for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_SAMPLES));

    // all three together at their minimum length in mid-traffic
    start_servo_traffic(14);
    wait_delivered(delivered_samples + 3);
    fork
      capture_reset_pulse(16);
      bus_reset_pulse(16);
      reference_reset_pulse(16);
    join
    capture_ready();
    bus_ready();
    readback_all_settings();
    snapshot_check(1, 3, 1'b0);

    // fabric reset in each cycle of a register crossing
    reference_interval = 0;
    all_ports_traffic(60, 20);
    capture_wait(40);
    crossing_reset_sweep(TOP_SCRATCH);
    crossing_reset_sweep(port_address(2, PORT_COMP));
    readback_all_settings();
    for (int port = 0; port < 4; port++) read_servo_registers(port);

    // reference reset in each cycle of a sample's crossing, with the servo running
    start_servo_traffic(14);
    wait_delivered(delivered_samples + 3);
    reference_crossing_sweep();
    readback_all_settings();
    for (int port = 0; port < 4; port++) read_servo_registers(port);

    // capture reset in each cycle of a register crossing, after the entries of epoch 1 are written
    reference_schedule(14, 100_000, 2);
    while (capture_cycle < capture_zero + 4096 + 200) @(posedge clk_cap);
    reference_interval = 0;
    capture_wait(20);
    capture_crossing_sweep(port_address(1, PORT_COMP));
    capture_release_reads();
    readback_all_settings();
    for (int port = 0; port < 4; port++) begin
      read_servo_registers(port);
      read_history(port, 1);
    end
    read_expect(TOP_SNAP_CMD);
    snapshot_check(2, 0, 1'b0);

    // capture reset while the entry of epoch 0 carries drift, with a receive event on every port in
    // the first cycle after it, which stream 0 then holds
    start_servo_traffic(14);
    wait_delivered(delivered_samples + 4);
    while (!model_p_active[0] || model_count[0][11:0] < 12'd100) @(posedge clk_cap);
    capture_reset_pulse(16);
    capture_ready();
    bus_ready();
    all_ports_traffic(0, 0);
    capture_wait(64);
    for (int port = 0; port < 4; port++) snapshot_check(port, 0, 1'b1);
    capture_wait(16);

    scan_mode_resets();
  endtask

  // SCAN MODE
  // With scan_mode set every capture-domain register takes rst_cap_n from the pin, so the cycle in
  // which the pin rises is the first normal one. A pulse of one cycle then clears every pipe at
  // once, and receive events in flight give no result. The bus stays idle around both pulses.
  task automatic scan_mode_resets();
    reference_interval = 0;
    for (int port = 0; port < 4; port++) receive_streams[port] = '{60, 61};
    all_ports_traffic(100, 100);
    capture_wait(40);
    scan_mode = 1'b1;

    capture_reset_pulse(16);
    capture_wait(100);
    capture_reset_pulse(1);
    capture_wait(100);

    all_ports_traffic(0, 0);
    capture_wait(64);
    scan_mode = 1'b0;
    bus_ready();
    for (int port = 0; port < 4; port++) begin
      read_expect(port_address(port, PORT_CYCLE));
      snapshot_check(port, 60, 1'b1);
      snapshot_check(port, 61, 1'b1);
    end
  endtask

  // FABRIC RESET DURING A WRITE
  // rst_ahb_n falls 100 ps or 2.4 ns after each clk_ahb edge of a write's data phase, counted from the
  // address-phase edge A, and stays low for 16 cycles. The master drops HWDATA to 0 as the pin falls, or
  // drives new words from its next edge on, so any word that the slave takes after the fall was never
  // written. The write must land whole or not at all.
  localparam longint FALL_AFTER_EDGE_FS [2] = '{100_000, 2_400_000};
  localparam bit [31:0] SCRATCH_BEFORE = 32'h6666_6666;
  localparam bit [31:0] SCRATCH_WRITTEN = 32'h93DB_87FF;
  localparam int SNAP_PORT = 3;
  localparam int SNAP_STREAM = 'h69;
  localparam bit [31:0] SNAP_WRITTEN = 32'h0001_0369;   // port 3, stream 0x69, clear
  localparam int BYSTANDER_STREAM = 'h2A;               // of port 0, never cleared

  function automatic string fall_setting(bit behind, reset_data_t data_kind, longint after_fs);
    string order;
    string data;
    order = behind ? "behind a read" : "alone";
    data = data_kind == HWDATA_ZERO ? "0 as the pin falls" : "random from the next edge";
    return $sformatf("%s, HWDATA %s, %0.1f ns after the edge", order, data, fs_to_ns(after_fs));
  endfunction

  // The bus idles first, so the crossing's handshake is at rest when the write, or the read before it,
  // starts. Returns on edge A.
  task automatic fall_write_start(bit [31:0] address, bit [31:0] data, bit behind, output int id,
                                  output longint edge_fs);
    int read_id;
    bus_wait(12);
    bus_pipelined = behind;
    if (behind) bus_submit(port_address(random_below(4), PORT_GAIN), 1'b0, 32'd0, 3'd2, read_id);
    bus_submit(address, 1'b1, data, 3'd2, id);
    do @(posedge clk_ahb); while (bus_address_id != id || !ahb_hready);
    edge_fs = bus_rise_fs;
    bus_pipelined = 1'b0;
  endtask

  task automatic write_data_phase(bit [31:0] address, bit [31:0] data, bit behind, output int cycles);
    int id;
    longint edge_fs;
    fall_write_start(address, data, behind, id, edge_fs);
    bus_finish(id);
    cycles = transfers[id].cycles;
  endtask

  task automatic fall_during_write(bit [31:0] address, bit [31:0] data, bit behind, int edge_number,
                                   longint after_fs, output bit abandoned);
    int id;
    longint edge_fs;
    longint fall_fs;
    fall_write_start(address, data, behind, id, edge_fs);
    fall_fs = edge_fs + edge_number * AHB_PERIOD_FS + after_fs;
    bus_fall_at(fall_fs);
    bus_release_after(fall_fs, 16);
    bus_ready();
    while (!ahb_hreadyout) @(posedge clk_ahb);
    abandoned = transfers[id].abandoned;
  endtask

  task automatic scratch_fall_sweep(bit behind, reset_data_t data_kind, int cycles);
    string outcomes;
    string expected;
    bit abandoned;
    bit error;
    bit [31:0] data;
    foreach (FALL_AFTER_EDGE_FS[which]) begin
      outcomes = "";
      for (int edge_number = 0; edge_number <= cycles; edge_number++) begin
        write_register(TOP_SCRATCH, SCRATCH_BEFORE);
        bus_reset_data = data_kind;
        fall_during_write(TOP_SCRATCH, SCRATCH_WRITTEN, behind, edge_number, FALL_AFTER_EDGE_FS[which], abandoned);
        bus_reset_data = HWDATA_HELD;
        bus_access(TOP_SCRATCH, 1'b0, 32'd0, 3'd2, error, data);
        if (!error && data == SCRATCH_WRITTEN) outcomes = {outcomes, "L"};
        else if (!error && data == SCRATCH_BEFORE && abandoned) outcomes = {outcomes, "D"};
        else begin
          outcomes = {outcomes, "x"};
          if (abandoned) expected = $sformatf("%h or %h", SCRATCH_BEFORE, SCRATCH_WRITTEN);
          else expected = $sformatf("%h from a write that ended OKAY", SCRATCH_WRITTEN);
          if (error) expected = {expected, ", and the read ended in ERROR"};
          fail($sformatf("SCRATCH reads %h after rst_ahb_n fell at A+%0d, write of %h %s; expected %s", data,
                         edge_number, SCRATCH_WRITTEN, fall_setting(behind, data_kind, FALL_AFTER_EDGE_FS[which]),
                         expected));
        end
        scratch_value = data;
        scratch_uncertain = 1'b0;
      end
      note($sformatf("SCRATCH %s, A to A+%0d: %s", fall_setting(behind, data_kind, FALL_AFTER_EDGE_FS[which]),
                     cycles, outcomes));
    end
  endtask

  function automatic bit same_values(bit [31:0] left [5], bit [31:0] right [5]);
    foreach (left[index]) if (left[index] != right[index]) return 1'b0;
    return 1'b1;
  endfunction

  // Two new events reach the stream before each write, so its snapshot differs from the one before
  task automatic snapshot_fall_sweep(bit behind, reset_data_t data_kind, int cycles);
    string outcomes;
    string expected;
    bit abandoned;
    bit missed;
    bit error;
    bit read_error;
    bit known;
    bit [31:0] command;
    bit [31:0] before_command;
    bit [31:0] values [5];
    bit [31:0] before_values [5];
    bit [31:0] taken [5];
    bit [31:0] minimum;
    bit [31:0] maximum;
    bit [39:0] sum;
    bit [23:0] count;
    int first;
    int total;
    snapshot_check(SNAP_PORT, SNAP_STREAM, 1'b0);
    foreach (FALL_AFTER_EDGE_FS[which]) begin
      outcomes = "";
      for (int edge_number = 0; edge_number <= cycles; edge_number++) begin
        push_event(SNAP_PORT, SNAP_STREAM, longint'(random_below(1 << 30)));
        push_event(SNAP_PORT, SNAP_STREAM, longint'(random_below(1 << 30)));
        wait_script_empty();
        capture_wait(64);
        first = stream_base[SNAP_PORT][SNAP_STREAM];
        total = stream_events[SNAP_PORT][SNAP_STREAM].size();
        known = stream_fold(SNAP_PORT, SNAP_STREAM, first, total - first, minimum, maximum, sum, count);
        if (!known || !snapshot_known) fail("bench: the snapshot before a write or the one it takes is unknown");
        taken = '{minimum, maximum, sum[31:0], {24'b0, sum[39:32]}, {8'b0, count}};
        before_command = snap_command;
        before_values = snapshot_value;

        bus_reset_data = data_kind;
        fall_during_write(TOP_SNAP_CMD, SNAP_WRITTEN, behind, edge_number, FALL_AFTER_EDGE_FS[which], abandoned);
        bus_reset_data = HWDATA_HELD;
        bus_access(TOP_SNAP_CMD, 1'b0, 32'd0, 3'd2, error, command);
        foreach (values[index]) begin
          bus_access(TOP_SNAP_MIN + 4 * index, 1'b0, 32'd0, 3'd2, read_error, values[index]);
          error |= read_error;
        end

        missed = 1'b0;
        if (!error && command == SNAP_WRITTEN && same_values(values, taken)) begin
          outcomes = {outcomes, "L"};
          stream_base[SNAP_PORT][SNAP_STREAM] = total;
        end else if (!error && abandoned && command == before_command && same_values(values, before_values)) begin
          outcomes = {outcomes, "D"};
        end else begin
          outcomes = {outcomes, "x"};
          missed = 1'b1;
          if (abandoned)
            expected = $sformatf(", or %h with %h %h %h_%h %0d", before_command, before_values[0], before_values[1],
                                 before_values[3][7:0], before_values[2], before_values[4]);
          else expected = " from a write that ended OKAY";
          if (error) expected = {expected, ", and a read ended in ERROR"};
          fail($sformatf("SNAP_CMD reads %h, snapshot %h %h %h_%h %0d, after rst_ahb_n fell at A+%0d, write of %h %s; expected %h with %h %h %h_%h %0d%s",
                         command, values[0], values[1], values[3][7:0], values[2], values[4], edge_number,
                         SNAP_WRITTEN, fall_setting(behind, data_kind, FALL_AFTER_EDGE_FS[which]), SNAP_WRITTEN,
                         taken[0], taken[1], taken[3][7:0], taken[2], taken[4], expected));

          // the stream is cleared again, so one miss does not spill into the next write
          write_register(TOP_SNAP_CMD, SNAP_WRITTEN);
          stream_base[SNAP_PORT][SNAP_STREAM] = total;
        end
        if (!missed) begin
          snap_command = command;
          snapshot_value = values;
          snapshot_known = 1'b1;
        end
        snapshot_check(SNAP_PORT, SNAP_STREAM, 1'b0);
      end
      note($sformatf("SNAP_CMD %s, A to A+%0d: %s", fall_setting(behind, data_kind, FALL_AFTER_EDGE_FS[which]),
                     cycles, outcomes));
    end
  endtask

  task automatic test_reset_write();
    int scratch_cycles [2];
    int snapshot_cycles [2];
    power_on(20, '0, STEP_NOMINAL);
    note("each write's outcome by the edge after which rst_ahb_n fell: L landed, D dropped, x neither");

    // a stream that no write here clears
    for (int index = 0; index < 3; index++) push_event(0, BYSTANDER_STREAM, longint'(random_below(1 << 30)));
    wait_script_empty();
    capture_wait(64);
    snapshot_check(0, BYSTANDER_STREAM, 1'b0);

    // data-phase lengths at rest
    for (int behind = 0; behind < 2; behind++) begin
      write_data_phase(TOP_SCRATCH, SCRATCH_WRITTEN, behind, scratch_cycles[behind]);
      write_data_phase(TOP_SNAP_CMD, SNAP_WRITTEN, behind, snapshot_cycles[behind]);
    end
    note($sformatf("data phases at rest: SCRATCH %0d and %0d cycles, SNAP_CMD %0d and %0d, alone and behind a read",
                   scratch_cycles[0], scratch_cycles[1], snapshot_cycles[0], snapshot_cycles[1]));
    read_expect(TOP_SCRATCH);

    for (int behind = 0; behind < 2; behind++)
      for (int kind = HWDATA_ZERO; kind <= HWDATA_RANDOM; kind++) begin
        scratch_fall_sweep(behind, reset_data_t'(kind), scratch_cycles[behind]);
        snapshot_fall_sweep(behind, reset_data_t'(kind), snapshot_cycles[behind]);
        readback_all_settings();
        snapshot_check(0, BYSTANDER_STREAM, 1'b0);
      end
  endtask

  // SAMPLE PLACEMENT
  // Picks the clk_ref edge whose sample takes effect nearest to a cycle, counted
  // from the first normal cycle, and returns the cycles p and c it will have.
  task automatic plan_sample(longint target, output longint pulse_edge, output longint arrival, output longint effect);
    longint middle_fs;
    longint edge_fs;
    middle_fs = capture_rise_fs + (capture_zero + target - 9 - capture_cycle) * capture_period_fs
                + capture_period_fs / 2;
    pulse_edge = reference_edge + (middle_fs - reference_rise_fs + REFERENCE_PERIOD_FS / 2) / REFERENCE_PERIOD_FS;
    edge_fs = reference_rise_fs + (pulse_edge - reference_edge) * REFERENCE_PERIOD_FS;
    arrival = capture_cycle + (edge_fs - capture_rise_fs) / capture_period_fs + 4;
    effect = arrival + 5;
  endtask

  // PLANNED SAMPLE CHECK
  // The crossing ignores a pulse within 4 clk_ref cycles of the one it last accepted, and an extra
  // pulse whose edge has passed is dropped, both without a trace. So from its push until it has taken
  // effect a planned sample must be the only pulse accepted, on its own edge and in its own cycle p,
  // and none may be lost to a reset.
  function automatic longint samples_dropped();
    return reference_lost + reference_absorbed;
  endfunction

  function automatic void require_planned(longint accepted, longint dropped, int pulses, longint pulse_edge,
                                          longint arrival);
    if (reference_accepted != accepted + pulses || reference_last_accept != pulse_edge
        || reference_accept_cycle + 4 != arrival || samples_dropped() != dropped)
      fail($sformatf("bench: the sample planned on clk_ref edge %0d to take effect in cycle %0d was not taken, %0d of %0d pulses accepted, the last on edge %0d for cycle %0d, %0d lost",
                     pulse_edge, arrival + 5 - capture_zero, reference_accepted - accepted, pulses,
                     reference_last_accept, reference_accept_cycle + 9 - capture_zero, samples_dropped() - dropped));
  endfunction

  // Sends a planned sample and waits up to the end of cycle last
  task automatic send_planned(longint pulse_edge, longint arrival, longint last);
    longint accepted;
    longint dropped;
    accepted = reference_accepted;
    dropped = samples_dropped();
    reference_extra.push_back(pulse_edge);
    while (capture_cycle <= last) @(posedge clk_cap);
    require_planned(accepted, dropped, 1, pulse_edge, arrival);
  endtask

  task automatic sample_near(longint target);
    longint pulse_edge;
    longint arrival;
    longint effect;
    while (capture_cycle + 60 < capture_zero + target - 9) @(posedge clk_cap);
    plan_sample(target, pulse_edge, arrival, effect);
    send_planned(pulse_edge, arrival, effect + 2);
  endtask

  // COMP that makes the sample's phase error on a port exactly the wanted one,
  // from the local time the model predicts for cycle p.
  function automatic bit [31:0] compensation_for(int port, longint pulse_edge, longint arrival, bit [79:0] error);
    bit [79:0] local_time;
    bit [79:0] wanted;
    local_time = model_time[port] + 80'(arrival - capture_cycle) * 80'(model_step[port]);
    wanted = error - reference_at_edge(pulse_edge) + local_time;
    return 32'((wanted + 80'h8000) >> 16);
  endfunction

  // A reference at exactly NOM per capture period, acquired and locked on every port.
  // Port 3 then pulls with kp = 12, the others with kp = 6. The entry is read back
  // after the acquiring jump, since a jump must leave no interval of P running.
  task automatic lock_on_nominal_reference();
    servo_settings_t settings;
    settings = default_settings();
    settings.kp = 5'd6;
    settings.ki = 5'd31;
    settings.lock_count = 8'd2;
    settings.comp = crossing_compensation();
    all_ports_traffic(100, 50);
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
    end
    reference_schedule(16, 1, 2);
    wait_delivered(delivered_samples + 1);
    capture_wait(100);
    for (int port = 0; port < 4; port++) read_history(port, int'(model_count[port][19:12]));
    write_register(port_address(3, PORT_GAIN), {19'b0, settings.ki, 3'b0, 5'd12});
    reference_schedule(16, 6, 2);
    wait_delivered(delivered_samples + 6);
    capture_wait(60);
  endtask

  function automatic bit [47:0] nominal_reference_step();
    return 48'((longint'(NOM_RESET) * REFERENCE_PERIOD_FS) / capture_period_fs);
  endfunction

  // STEP CHANGES INSIDE AN EPOCH
  task automatic servo_step_changes();
    bit [31:0] entry_low;
    bit [31:0] entry_high;
    bit signed [63:0] offset;
    longint pulse_edge;
    longint arrival;
    longint effect;
    longint steps [$];

    restart_capture(run_period_fs, hours(7), nominal_reference_step());
    lock_on_nominal_reference();

    // at several elapsed cycles of epoch 0
    // The steps start at 1,600 and stand 150 apart, since the lock schedule ends near elapsed 1,530 at
    // 862.5 MHz and each step's COMP write and history read take some 90 cycles.
    steps = '{1600, 1750, 1900};
    foreach (steps[index]) begin
      write_register(port_address(index % 3, PORT_COMP), crossing_compensation() + 32'(200 * (index + 1) * 65536 / 1000));
      sample_near(steps[index]);
      read_history(index % 3, 0);
    end

    // exactly +1 ns on port 3, with kp = 12, taking effect at elapsed 2,048
    while (capture_cycle + 120 < capture_zero + 2048 - 9) @(posedge clk_cap);
    plan_sample(2048, pulse_edge, arrival, effect);
    write_register(port_address(3, PORT_COMP), compensation_for(3, pulse_edge, arrival, 80'h1_0000_0000));
    send_planned(pulse_edge, arrival, effect);
    note($sformatf("the +1 ns sample takes effect at elapsed cycle %0d", effect - capture_zero));
    require(model_error[3] + 64'h8000 - 64'h1_0000_0000 <= 64'hFFFF, "bench: the +1 ns sample missed its phase error");
    track_bound = 66;
    track_worst[3] = 0;
    track_from[3] = effect + 1;
    track_center_pending[3] = 1'b1;
    track_enable[3] = 1'b1;
    read_history(3, 0);
    while (capture_cycle < capture_zero + 4096 - 9) @(posedge clk_cap);
    track_enable[3] = 1'b0;
    capture_wait(30);
    read_history(3, 1);
    read_register(history_address(3, 1, 1'b0), entry_low);
    read_register(history_address(3, 1, 1'b1), entry_high);
    offset = entry_offset({entry_high, entry_low});
    if (offset < 64'sd32768 - 64'sd1000 || offset > 64'sd32768 + 64'sd1000)
      fail($sformatf("port 3 entry of epoch 1 has offset %0d/65536 ns, expected about +0.5 ns", offset));
    note($sformatf("port 3 entry of epoch 1: offset %0d/65536 ns, corrected time within %0d/65536 ns of its line",
                   offset, track_worst[3]));
    for (int port = 0; port < 3; port++) read_history(port, 1);

    // beyond the jump limit, a locked servo pulls and an unlocked one jumps
    // The samples fall a whole number of 16 clk_ref cycles, 85.0004 capture cycles each, after the +1 ns
    // sample, so that port 3 sees only what remains of its +1 ns and locks. Where its clk_ref edge falls
    // within the capture cycle moves a sample's phase error by up to a capture period.
    reference_schedule(16, 3, 2 + int'((16 - (reference_edge + 3 - pulse_edge) % 16) % 16));
    wait_delivered(delivered_samples + 3);
    capture_wait(20);
    require(st_lock == 4'hF, $sformatf("bench: st_lock %b before the large error", st_lock));
    for (int port = 0; port < 4; port++)
      write_register(port_address(port, PORT_COMP), crossing_compensation() + 32'd2000 * 32'd65536);
    reference_schedule(16, 3, 2);
    wait_delivered(delivered_samples + 3);
    capture_wait(20);
    for (int port = 0; port < 4; port++) begin
      require(model_jumps[port] == 2, $sformatf("bench: port %0d made %0d jumps", port, model_jumps[port]));
      read_servo_registers(port);
      write_register(port_address(port, PORT_COMP), crossing_compensation());
    end
    reference_schedule(16, 4, 2);
    wait_delivered(delivered_samples + 4);
    all_ports_traffic(0, 0);
    capture_wait(16);
  endtask

  // SERVO CORNER CASES
  // A sample taking effect near a cycle, counted from the first normal cycle, with COMP set on
  // every port for an exact phase error there. Every COMP is worked out at one rising edge of
  // clk_cap, where the model's time is that of the cycle just begun.
  task automatic corner_sample(longint target, bit [79:0] error);
    longint pulse_edge;
    longint arrival;
    longint effect;
    bit [31:0] compensation [4];
    do @(posedge clk_cap); while (capture_cycle + 200 < capture_zero + target - 9);
    plan_sample(target, pulse_edge, arrival, effect);
    foreach (compensation[port]) compensation[port] = compensation_for(port, pulse_edge, arrival, error);
    sample_with(pulse_edge, arrival, effect + 2, compensation);
  endtask

  task automatic sample_with(longint pulse_edge, longint arrival, longint last, bit [31:0] compensation [4]);
    foreach (compensation[port]) write_register(port_address(port, PORT_COMP), compensation[port]);
    send_planned(pulse_edge, arrival, last);
  endtask

  // As corner_sample, with the error moved up to the nearest one whose entry in cycle c rounds on
  // bit 8 of P times el. Some elapsed cycles admit no such error, so later pulses are tried too.
  task automatic rounding_sample(longint target, bit [79:0] error);
    longint pulse_edge;
    longint arrival;
    longint effect;
    bit [31:0] compensation [4];
    bit found;
    do @(posedge clk_cap); while (capture_cycle + 200 < capture_zero + target - 9);
    found = 1'b0;
    for (int shift = 0; shift < 16 && !found; shift++) begin
      plan_sample(target + 6 * shift, pulse_edge, arrival, effect);
      found = 1'b1;
      foreach (compensation[port])
        found &= rounding_compensation(port, pulse_edge, arrival, effect, error, compensation[port]);
    end
    require(found, "bench: no sample near the target rounds its entry on bit 8");
    sample_with(pulse_edge, arrival, effect + 2, compensation);
  endtask

  // P must be 0 from p to c, so that R(c) is the error itself and the entry's line is
  // err + P * el(c). Clearing bit 8 of the product then moves the rounded offset.
  function automatic bit rounding_compensation(int port, longint pulse_edge, longint arrival, longint effect,
                                               bit [79:0] error, output bit [31:0] compensation);
    bit [79:0] local_time;
    bit [79:0] full;
    bit signed [63:0] phase_error;
    bit signed [63:0] pull;
    bit signed [63:0] product;
    bit signed [63:0] line;
    bit signed [63:0] elapsed;
    local_time = model_time[port] + 80'(arrival - capture_cycle) * 80'(model_step[port]);
    elapsed = (effect - capture_zero) % 4096;
    compensation = compensation_for(port, pulse_edge, arrival, error);
    repeat (8192) begin
      full = reference_at_edge(pulse_edge) + (80'($signed(compensation)) << 16) - local_time;
      phase_error = $signed(full[63:0]);
      pull = phase_error >>> config_register[port][3][4:0];
      if (pull > p_limit()) pull = p_limit();
      if (pull < -p_limit()) pull = -p_limit();
      product = pull * elapsed;
      line = phase_error + product;
      if (product[8] && ((line + 64'sd32768) & 64'sd65535) < 64'sd256) return 1'b1;
      compensation++;
    end
    return 1'b0;
  endfunction

  // The reference starts near local time, so COMP alone sets each phase error
  task automatic servo_corners();
    servo_settings_t settings;
    restart_capture(run_period_fs, '0, nominal_reference_step());
    settings = default_settings();
    settings.kp = 5'd6;
    settings.ki = 5'd20;
    settings.comp = crossing_compensation();
    all_ports_traffic(100, 0);
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
    end

    // the first sample jumps although +300 ns is within JUMP_LIMIT, because ACQUIRED is 0
    corner_sample(900, 80'd300 << 32);
    for (int port = 0; port < 4; port++) begin
      require(model_jumps[port] == 1, $sformatf("bench: port %0d made %0d jumps", port, model_jumps[port]));
      read_expect(port_address(port, PORT_STATUS));
    end

    // KP = 0 applies +40 ps in cycle c alone, and the interval ends in the next cycle
    for (int port = 0; port < 4; port++) write_register(port_address(port, PORT_GAIN), {19'b0, settings.ki, 8'd0});
    corner_sample(1500, 80'd171_798_692);
    for (int port = 0; port < 4; port++) read_history(port, 0);

    // a saturated P over its whole interval of 4,096 cycles, across the epoch's first write
    for (int port = 0; port < 4; port++) write_register(port_address(port, PORT_GAIN), {19'b0, settings.ki, 8'd12});
    corner_sample(2000, 80'd400 << 32);
    require(model_p_saturated[0], "bench: +400 ns with KP 12 left P unsaturated");
    note($sformatf("+400 ns saturates P from cycle %0d, and its interval ends in cycle %0d",
                   model_p_end[0] - 32'd4096, model_p_end[0]));
    while (model_count[0] < 32'd4096 + 32'd500) @(posedge clk_cap);
    for (int port = 0; port < 4; port++) read_history(port, 1);

    // the entry line rounds on bit 8 of P times el in epoch 2
    while (model_p_active[0]) @(posedge clk_cap);
    rounding_sample(8192 + 1000, 80'd6_442_450_944);
    capture_wait(100);
    for (int port = 0; port < 4; port++) read_history(port, 2);

    // P saturated still stands in the entry that ends the interval of the saturating sample
    for (int port = 0; port < 4; port++) read_history(port, 1);
    all_ports_traffic(0, 0);
    capture_wait(16);
  endtask

  // SERVO STEP LATENCY
  // Edge 1 is the clk_cap edge that loads the capture-side hold register, the third after the
  // accepting clk_ref edge, which is where the specification starts its count. The figure is the
  // number of the edge that starts the first cycle whose local time advances by the new step. The
  // specification loads the step register at edge 7 and adds the new step after it, so the design
  // is expected at 7 against the bound of 8.
  localparam int STEP_LATENCY_LIMIT = 8;
  int step_latency_worst = 0;
  int step_latency_count = 0;

  // With P at 0 the corrected transmit time at position 0 advances by the step and the entry's
  // offset alone. Each sample's phase error equals the residual already in the entry, so the
  // offset keeps its value and only the slope changes, by the change of I.
  function automatic int step_change_edge(int port, longint hold_edge);
    longint first;
    longint last;
    longint change;
    bit signed [63:0] slope [longint];
    bit signed [63:0] new_slope;
    bit signed [63:0] old_slope;
    first = hold_edge - 12;
    last = hold_edge + 30;
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (!stamp_of_cycle[port].exists(cycle) || !stamp_of_cycle[port].exists(cycle + 1)) begin
        fail($sformatf("port %0d has no response to the request of cycle %0d around a step change",
                       port, cycle - capture_zero));
        return -1;
      end
      slope[cycle] = $signed(stamp_of_cycle[port][cycle + 1] - stamp_of_cycle[port][cycle]);
    end
    old_slope = slope[first];
    new_slope = slope[last];
    if (new_slope - old_slope < 256 && old_slope - new_slope < 256) begin
      fail($sformatf("port %0d corrected time advances by %0d/65536 ns a cycle before the sample and %0d after",
                     port, old_slope, new_slope));
      return -1;
    end

    // first cycle from which every advance is within rounding of the new one
    change = last;
    while (change > first && slope[change - 1] - new_slope <= 2 && new_slope - slope[change - 1] <= 2) change--;
    if (change == first) begin
      fail($sformatf("port %0d corrected time has no single change of slope near edge %0d", port, hold_edge));
      return -1;
    end
    return int'(change - hold_edge + 1);
  endfunction

  task automatic servo_step_latency();
    servo_settings_t settings;
    longint pulse_edge;
    longint arrival;
    longint effect;
    longint hold_edge;
    bit [31:0] compensation [4];
    int latency;
    restart_capture(run_period_fs, '0, nominal_reference_step());
    settings = default_settings();
    settings.kp = 5'd30;
    settings.ki = 5'd0;
    settings.comp = crossing_compensation();
    all_ports_traffic(100, 0);
    transmit_position = '{default: 0};
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
    end

    // acquisition, then +40 ps into R and I
    // The acquiring sample takes effect at 700, since at 862.5 MHz the settings are written up to
    // elapsed 530 or so and its four COMP writes take some 110 cycles more.
    corner_sample(700, 80'd300 << 32);
    corner_sample(1000, 80'd171_798_692);

    stamp_record = 1'b1;
    for (int index = 0; index < 4; index++) begin
      do @(posedge clk_cap); while (capture_cycle + 200 < capture_zero + 1400 + 300 * index - 9);
      plan_sample(1400 + 300 * index, pulse_edge, arrival, effect);
      foreach (compensation[port])
        compensation[port] = compensation_for(port, pulse_edge, arrival, 80'(model_r[port]));
      sample_with(pulse_edge, arrival, effect + 42, compensation);
      hold_edge = reference_accept_cycle + 3;
      for (int port = 0; port < 4; port++) begin
        latency = step_change_edge(port, hold_edge);
        if (latency < 0) continue;
        step_latency_count++;
        if (latency > step_latency_worst) step_latency_worst = latency;
        if (latency > STEP_LATENCY_LIMIT)
          fail($sformatf("port %0d step changed at edge %0d after the hold register load, bound %0d",
                         port, latency, STEP_LATENCY_LIMIT));
      end
      for (int port = 0; port < 4; port++) stamp_of_cycle[port].delete();
    end
    stamp_record = 1'b0;
    transmit_position = '{default: -1};
    all_ports_traffic(0, 0);
    capture_wait(16);
    require(step_latency_count > 0, "no servo step latency was measured");
    $display("FIGURE step_latency %0d", step_latency_worst);
  endtask

  // EPOCH BOUNDARIES
  localparam int OLD_ENTRIES [5] = '{1, 2, 33, 129, 200};

  task automatic test_epoch();
    power_on(20, hours(7), nominal_reference_step());
    lock_on_nominal_reference();

    // samples on both sides of the boundaries of epochs 0, 1 and 2
    // The samples after the boundaries take effect once the entry reads have ended, some 120 cycles after
    // the samples before them. Nearer, within 4 clk_ref cycles of those, the crossing would ignore them.
    sample_near(4096 - 2);
    read_history(0, 0);
    read_history(1, 1);
    sample_near(4096 + 164);
    reference_schedule(16, 8, 2);
    wait_delivered(delivered_samples + 8);
    sample_near(8192 - 1);
    read_history(2, 1);
    read_history(3, 2);
    sample_near(8192 + 158);
    read_history(0, 2);
    for (int index = 0; index < 4; index++) begin
      write_register(port_address(index % 3, PORT_COMP), crossing_compensation() - 32'(150 * (index + 1) * 65536 / 1000));
      sample_near(8192 + 300 + 500 * index);
      read_history(index, 2);
    end
    capture_wait(50);
    all_ports_traffic(0, 0);
    capture_wait(16);

    // the epoch number wraps from 255 to 0
    reference_schedule(900, 100_000, 2);
    while (capture_cycle < capture_zero + (1 << 20) - 3000) @(posedge clk_cap);
    all_ports_traffic(100, 50);
    reference_interval = 0;
    sample_near((1 << 20) - 2);
    read_history(0, 255);
    sample_near((1 << 20) + 200);
    read_history(1, 0);
    read_history(2, 255);
    for (int port = 0; port < 4; port++)
      foreach (OLD_ENTRIES[index]) read_history(port, OLD_ENTRIES[index]);
    capture_wait(100);
    all_ports_traffic(0, 0);
    capture_wait(16);
  endtask

  // SUSTAINED LOAD WITH REGISTER TRAFFIC
  task automatic test_load_access();
    servo_settings_t settings;
    bit [31:0] drops [4];
    bit [31:0] values [5];
    longint snapshots_on_port [4];

    power_on(20, hours(9), reference_step_ppm(-50));
    settings = default_settings();
    settings.kp = 5'd6;
    settings.ki = 5'd14;
    settings.comp = crossing_compensation();
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
      receive_by_stream[port] = 1'b1;
      receive_streams[port] = '{1, 2, 3, 64, 65};
    end
    reference_schedule(12, 100_000, 2);
    all_ports_traffic(100, 90);
    wait_delivered(2);

    // readback and snapshots while every port is loaded
    fork
      begin
        for (int round = 0; round < 40; round++)
          read_history(round % 4, int'(model_count[round % 4][19:12]));
      end
      begin
        for (int round = 0; round < 8; round++) begin
          snapshot_check(round % 4, 1 + round % 3, round % 2);
          capture_wait(150);
        end
      end
    join
    capture_wait(20);
    for (int port = 0; port < 4; port++) read_expect(port_address(port, PORT_DROPS));

    // a run of snapshots at full load fills each queue in turn
    // Every stolen cycle adds one result to the queue and nothing drains it, so past
    // the 8 entries, the 2 of the input buffer and 2 in the handshake each one drops.
    all_ports_traffic(100, 100);
    for (int port = 0; port < 4; port++) begin
      drops_possible[port] = 1'b1;
      snapshots_on_port[port] = 0;
    end
    for (int round = 0; round < 64; round++) begin
      snapshot(round % 4, 64 + round / 4 % 2, 1'b0, values);
      snapshots_on_port[round % 4]++;
    end
    all_ports_traffic(100, 0);
    capture_wait(64);

    // every result is counted or dropped
    for (int port = 0; port < 4; port++) begin
      read_register(port_address(port, PORT_DROPS), drops[port]);
      foreach (receive_streams[port][index]) snapshot_check(port, receive_streams[port][index], 1'b1);
      if (stream_counted[port] + drops[port] != receive_offered[port])
        fail($sformatf("port %0d: %0d results counted and %0d dropped, %0d were sent", port, stream_counted[port],
                       drops[port], receive_offered[port]));
      if (drops[port] > snapshots_on_port[port] || drops[port] + 12 < snapshots_on_port[port])
        fail($sformatf("port %0d dropped %0d results for %0d snapshots at full load", port, drops[port],
                       snapshots_on_port[port]));
      note($sformatf("port %0d dropped %0d results during %0d snapshots at full load", port, drops[port],
                     snapshots_on_port[port]));
    end
    all_ports_traffic(0, 0);
    capture_wait(16);
  endtask

  // WORKLOAD
  task automatic test_workload();
    servo_settings_t settings;
    longint window;
    longint start_responses [4];
    longint responses [4];
    longint counted [4];
    longint total;
    real receive_rate;
    real transmit_rate;
    bit [31:0] values [5];

    window = 4096;
    power_on(20, hours(4), reference_step_ppm(25));
    settings = default_settings();
    settings.kp = 5'd6;
    settings.ki = 5'd14;
    settings.comp = crossing_compensation();
    for (int port = 0; port < 4; port++) begin
      configure_servo(port, settings);
      servo_enable(port, 1'b1);
      receive_streams[port] = '{port, 16 + port, 32 + port, 127 - port};
    end
    all_ports_traffic(100, 0);
    reference_schedule(16, 100_000, 2);
    wait_delivered(3);
    capture_wait(40);

    // measured window
    for (int port = 0; port < 4; port++) begin
      receive_percent[port] = 100;
      start_responses[port] = transmit_responses[port];
    end
    capture_wait(int'(window));
    for (int port = 0; port < 4; port++) begin
      receive_percent[port] = 0;
      responses[port] = transmit_responses[port] - start_responses[port];
    end
    reference_interval = 0;
    capture_wait(64);

    total = 0;
    receive_rate = 4.0;
    transmit_rate = 4.0;
    for (int port = 0; port < 4; port++) begin
      counted[port] = 0;
      foreach (receive_streams[port][index]) begin
        snapshot(port, receive_streams[port][index], 1'b0, values);
        counted[port] += values[4];
      end
      total += counted[port];
      if (real'(counted[port]) / real'(window) < receive_rate) receive_rate = real'(counted[port]) / real'(window);
      if (real'(responses[port]) / real'(window) < transmit_rate) transmit_rate = real'(responses[port]) / real'(window);
      read_expect(port_address(port, PORT_DROPS));
    end
    all_ports_traffic(0, 0);
    capture_wait(16);
    $display("FIGURE rx_rate %0.4f", receive_rate);
    $display("FIGURE tx_rate %0.4f", transmit_rate);
    $display("FIGURE stats_rate %0.4f", real'(total) / real'(window));
    $display("FIGURE cycles %0d", capture_cycle);
    require(tx_latency_count > 0, "no transmit latency was measured");
    $display("FIGURE tx_latency %0d", tx_latency_worst);
  endtask

  // VERDICT
  task automatic finish_run();
    $display("%s: %0d transmit responses, %0d status cycles, %0d register reads, %0d history words, %0d snapshots, %0d transfers, %0d tracked",
             test_name, tally[TALLY_TX], tally[TALLY_PIN], tally[TALLY_READ], tally[TALLY_ENTRY], tally[TALLY_SNAPSHOT],
             tally[TALLY_BUS], tally[TALLY_TRACK]);
    $display("%s: %0d reference samples accepted, %0d reached the partitions, %0d lost to a capture reset, %0d to a reference reset",
             test_name, reference_accepted, delivered_samples, reference_lost, reference_absorbed);
    if (tally[TALLY_TX] + tally[TALLY_READ] + tally[TALLY_SNAPSHOT] == 0) fail("nothing was judged");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Simulated time allowed per test, in microseconds.
  function automatic int time_limit(string name);
    case (name)
      "servo": return 700;
      "epoch": return 1400;
      "resets", "stats", "load_access", "reset_write": return 120;
      default: return 60;
    endcase
  endfunction

  initial begin : watchdog
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    #(real'(time_limit(name)) * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", name, time_limit(name)));
    finish_run();
  end

  initial begin : error_watch
    wait (error_count >= error_stop);
    $display("ERROR stopped after %0d errors", error_count);
    finish_run();
  end

  initial begin : main
    bit [63:0] seed;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) set_capture_period(longint'(period_ns * 1.0e6));
    run_period_fs = capture_period_fs;
    if ($value$plusargs("drift_bits=%d", drift_bits)) note($sformatf("history entries taken with %0d drift bits", drift_bits));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 64'h9E37_79B9_7F4A_7C15;
    foreach (test_name[index]) seed = seed * 64'd31 + 64'(test_name[index]);
    if ($value$plusargs("seed=%d", seed)) ;
    random_state = seed | 64'd1;

    case (test_name)
      "workload": test_workload();
      "tx_exact": test_tx_exact();
      "servo": test_servo();
      "holdover": test_holdover();
      "stats": test_stats();
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_write": test_reset_write();
      "epoch": test_epoch();
      "eco": test_eco();
      "load_access": test_load_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
