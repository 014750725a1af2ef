// AHB-Lite master and monitor, and the registers as software sees them.

  // TRANSFERS
  typedef struct {
    bit [31:0] address;
    bit        write;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] data;
    int        ghost;          // cycles shown behind another slave's wait state, never taken
    bit        done;
    bit        error;
    bit        abandoned;
    bit [31:0] read_data;
    longint    start_fs;
    longint    end_fs;
    longint    start_cycle;    // capture cycle at the address phase
    longint    end_cycle;
    int        cycles;
  } transfer_t;

  transfer_t transfers [$];
  int        bus_waiting [$];
  int        bus_address_id = -1;
  int        bus_data_id = -1;
  int        bus_data_cycles = 0;
  bit        bus_error_seen = 1'b0;
  bit        bus_pipelined = 1'b0;
  bit        bus_noise = 1'b0;
  bit        bus_checks = 1'b0;
  bit        bus_assert_request = 1'b0;
  bit        bus_release_request = 1'b0;
  longint    bus_fall_edge = -1000;
  longint    bus_release_edge = -1000;
  int        bus_ghost_left = 0;
  int        bus_worst_cycles = 0;
  int        bus_collect_id = -1;

  // software view of the top registers
  bit [31:0] snap_command = '0;
  bit        snapshot_known = 1'b1;
  bit [31:0] snapshot_value [5] = '{default: '0};
  bit [63:0] history_kept [4][$];
  bit        history_kept_known [4] = '{default: 1'b1};

  // sampled at the rising edge, as a master sees them
  bit        edge_hready = 1'b0;
  bit        edge_readyout = 1'b0;
  bit        edge_resp = 1'b0;
  bit [31:0] edge_rdata = '0;

  always @(posedge clk_ahb) begin : bus_sample
    edge_hready = ahb_hready;
    edge_readyout = ahb_hreadyout;
    edge_resp = ahb_hresp;
    edge_rdata = ahb_hrdata;
  end

  // ADDRESS MAP
  function automatic bit address_mapped(bit [31:0] address);
    bit [13:0] offset;
    offset = address[13:0];
    if (offset < 'h100)
      return offset inside {TOP_ID, TOP_SCRATCH, TOP_PORT_STATUS, TOP_SNAP_CMD, TOP_SNAP_MIN,
                            TOP_SNAP_MAX, TOP_SNAP_SUM_LO, TOP_SNAP_SUM_HI, TOP_SNAP_COUNT};
    if (offset < 'h500) return offset[7:0] < 'h48;
    return offset >= 'h1000 && offset < 'h3000;
  endfunction

  function automatic int address_port(bit [31:0] address);
    if (address[13:0] >= 'h100 && address[13:0] < 'h500) return (address[13:0] - 'h100) >> 8;
    return -1;
  endfunction

  function automatic bit servo_setting(bit [31:0] address);
    return address_port(address) >= 0 && address[7:0] < 'h24;
  endfunction

  function automatic bit bus_servo_write_open(int port);
    if (bus_data_id < 0) return 1'b0;
    return transfers[bus_data_id].write && servo_setting(transfers[bus_data_id].address)
           && address_port(transfers[bus_data_id].address) == port;
  endfunction

  // ERROR VERDICT
  // 0 for OKAY, 1 for ERROR, 2 where a capture reset near the transfer allows either.
  // The fabric side sees the capture reset through its own synchronizer, so a
  // transfer that starts on one of the first 3 clk_ahb edges after the pin rises may still fail.
  function automatic int expected_verdict(transfer_t item);
    longint release_fs;
    if (item.size != 3'd2 || item.address[1:0] != 2'b00 || !address_mapped(item.address)) return 1;
    if (item.write && item.address[13:0] >= 'h1000 && item.address[13:0] < 'h3000) return 1;
    release_fs = capture_release_fs < 0 ? 64'h3FFF_FFFF_FFFF_FFFF : capture_release_fs;
    if (item.start_fs >= capture_fall_fs + 5 * AHB_PERIOD_FS && item.start_fs <= release_fs) return 1;
    if (item.end_fs >= capture_fall_fs && item.start_fs <= release_fs + 3 * AHB_PERIOD_FS) return 2;
    return 0;
  endfunction

  // EFFECTS
  function automatic void transfer_starts(int id);
    int port;
    int index;
    bit [31:0] value;
    transfers[id].start_fs = longint'($realtime * 1.0e6) - AHB_PERIOD_FS / 2;
    transfers[id].start_cycle = capture_cycle;
    if (id == bus_collect_id) begin
      collect_active = 1'b1;
      collect_address = transfers[id].address;
      collect_unknown = 1'b0;
      collect_values.delete();
      collect_cycle_low = 64'h3FFF_FFFF_FFFF_FFFF;
      collect_cycle_high = -1;
    end
    if (!transfers[id].write || !servo_setting(transfers[id].address)) return;
    port = address_port(transfers[id].address);
    index = transfers[id].address[7:0] / 4;
    value = transfers[id].data & CONFIG_MASK[index];
    if ((index == 1 || index == 2) && value != config_register[port][index])
      model_time_known[port] = 1'b0;
    if (index == 0 && !value[0]) port_blind_until[port] = 64'h3FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void write_takes_effect(transfer_t item);
    int port;
    int index;
    bit [31:0] value;
    bit [13:0] offset;
    offset = item.address[13:0];
    if (offset == TOP_SCRATCH) scratch_value = item.data;
    else if (offset == TOP_SNAP_CMD) begin
      snap_command = item.data & 32'h0001_037F;
      snapshot_known = 1'b0;
    end else if (address_port(item.address) >= 0) begin
      port = address_port(item.address);
      index = offset[7:0] / 4;
      if (offset[7:0] == PORT_STATUS) begin
        model_sticky[port] &= ~item.data[13:8];
      end else if (index < 9) begin
        value = item.data & CONFIG_MASK[index];
        config_register[port][index] = value;
        config_uncertain[port][index] = 1'b0;
        if (index == 0) begin
          if (!value[0] && model_servo_enable[port]) model_disable(port);
          if (value[0]) model_servo_enable[port] = 1'b1;
          if (port_blind_until[port] > capture_cycle) port_blind_until[port] = capture_cycle + 2;
        end
      end
    end
  endfunction

  function automatic void write_refused(transfer_t item);
    int port;
    port = address_port(item.address);
    if (servo_setting(item.address) && port_blind_until[port] > capture_cycle) port_blind_until[port] = capture_cycle + 2;
  endfunction

  function automatic void write_abandoned(transfer_t item);
    int port;
    int index;
    bit [13:0] offset;
    offset = item.address[13:0];
    if (offset == TOP_SCRATCH) begin
      scratch_uncertain = item.data != scratch_value;
      scratch_other = item.data;
    end else if (offset == TOP_SNAP_CMD) begin
      snapshot_known = 1'b0;
    end else if (servo_setting(item.address)) begin
      port = address_port(item.address);
      index = offset[7:0] / 4;
      config_uncertain[port][index] = (item.data & CONFIG_MASK[index]) != config_register[port][index];
      config_other[port][index] = item.data & CONFIG_MASK[index];
      write_refused(item);
    end
  endfunction

  function automatic void transfer_completes(int id);
    int verdict;
    transfers[id].end_fs = longint'($realtime * 1.0e6) - AHB_PERIOD_FS / 2;
    transfers[id].end_cycle = capture_cycle;
    transfers[id].error = edge_resp;
    transfers[id].read_data = edge_rdata;
    transfers[id].cycles = bus_data_cycles + 1;
    if (transfers[id].cycles > bus_worst_cycles) bus_worst_cycles = transfers[id].cycles;
    if (transfers[id].cycles > 40)
      fail($sformatf("transfer at %h took %0d clk_ahb cycles", transfers[id].address, transfers[id].cycles));
    verdict = expected_verdict(transfers[id]);
    if (verdict == 0 && edge_resp)
      fail($sformatf("%s at %h size %0d ended in ERROR", transfers[id].write ? "write" : "read",
                     transfers[id].address, transfers[id].size));
    if (verdict == 1 && !edge_resp)
      fail($sformatf("%s at %h size %0d ended OKAY, expected ERROR", transfers[id].write ? "write" : "read",
                     transfers[id].address, transfers[id].size));
    // A write that rst_cap_n met in flight and that still ends OKAY landed before the reset, which
    // then cleared it
    if (transfers[id].write && !edge_resp && transfers[id].start_fs >= capture_fall_fs)
      write_takes_effect(transfers[id]);
    if (transfers[id].write && edge_resp) write_refused(transfers[id]);
    if (!transfers[id].write && !edge_resp && !transfers[id].address[2]
        && transfers[id].address[13:0] >= 'h1000 && transfers[id].address[13:0] < 'h3000 && id != bus_collect_id)
      history_kept_known[(transfers[id].address[13:0] - 'h1000) >> 11] = 1'b0;
    tally[TALLY_BUS]++;
    transfers[id].done = 1'b1;
  endfunction

  function automatic void bus_capture_reset();
    snap_command = '0;
    snapshot_known = 1'b1;
    snapshot_value = '{default: '0};
    for (int port = 0; port < 4; port++) begin
      history_kept[port].delete();
      history_kept[port].push_back(64'd0);
      history_kept_known[port] = 1'b1;
    end
  endfunction

  initial bus_capture_reset();

  // ENGINE
  // The data phase and the address phase that end at a rising edge are booked at the next falling
  // edge, or at once when rst_ahb_n falls between the two.
  function automatic void bus_book_edge(bit checks_now);
    // data phase
    if (bus_data_id >= 0) begin
      bus_data_cycles++;
      if (!edge_readyout) begin
        if (edge_resp) begin
          if (bus_error_seen) fail("first ERROR cycle repeated");
          bus_error_seen = 1'b1;
        end
        if (edge_rdata != 0) fail($sformatf("HRDATA %h before the last cycle of a data phase", edge_rdata));
      end else begin
        if (edge_resp && !bus_error_seen) fail("ERROR response without its first cycle");
        if (!edge_resp && bus_error_seen) fail("ERROR response ended without HRESP in its second cycle");
        if (!edge_resp && transfers[bus_data_id].write && edge_rdata != 0)
          fail($sformatf("HRDATA %h at the end of a write", edge_rdata));
        transfer_completes(bus_data_id);
        bus_data_id = -1;
        bus_error_seen = 1'b0;
      end
    end else if (checks_now) begin
      if (!edge_readyout) fail("HREADYOUT low with no transfer in progress");
      if (edge_resp) fail("HRESP high with no transfer in progress");
      if (edge_rdata != 0) fail($sformatf("HRDATA %h with no transfer in progress", edge_rdata));
    end

    // address phase taken at this edge
    if (bus_address_id >= 0 && transfers[bus_address_id].ghost == 0 && edge_hready) begin
      bus_data_id = bus_address_id;
      bus_address_id = -1;
      bus_data_cycles = 0;
      bus_error_seen = 1'b0;
      transfer_starts(bus_data_id);
    end
  endfunction

  function automatic void bus_pin_falls(longint edge_index);
    rst_ahb_n = 1'b0;
    bus_fall_edge = edge_index;
    if (bus_data_id >= 0) begin
      transfers[bus_data_id].abandoned = 1'b1;
      transfers[bus_data_id].done = 1'b1;
      if (transfers[bus_data_id].write) write_abandoned(transfers[bus_data_id]);
      if (bus_data_id == bus_collect_id) collect_active = 1'b0;
    end
    if (bus_address_id >= 0) bus_waiting.push_front(bus_address_id);
    bus_data_id = -1;
    bus_address_id = -1;
  endfunction

  always @(negedge clk_ahb) begin : bus_engine
    longint edge_index;
    bit checks_now;
    int id;
    edge_index = bus_cycle;

    if (bus_assert_request) begin
      bus_pin_falls(edge_index);
      bus_assert_request = 1'b0;
    end else if (bus_release_request) begin
      rst_ahb_n = 1'b1;
      bus_release_edge = edge_index;
      bus_release_request = 1'b0;
      bus_checks = 1'b1;
    end

    if (!rst_ahb_n) begin
      if (bus_checks && edge_index >= bus_fall_edge + 4 && edge_readyout)
        fail("HREADYOUT high while rst_ahb_n is active");
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      foreign_ready = 1'b1;
    end else begin
      if (bus_checks && edge_index > bus_release_edge && edge_index <= bus_release_edge + 3 && edge_readyout)
        fail("HREADYOUT high in the cycle after rst_ahb_n ends");
      checks_now = bus_checks && edge_index > bus_release_edge + 3;
      bus_book_edge(checks_now);

      // next address phase
      foreign_ready = 1'b1;
      if (bus_address_id >= 0 && transfers[bus_address_id].ghost > 0) begin
        if (bus_ghost_left > 0) begin
          bus_ghost_left--;
          foreign_ready = 1'b0;
        end else begin
          transfers[bus_address_id].done = 1'b1;
          bus_address_id = -1;
        end
      end
      if (bus_address_id < 0 && bus_waiting.size() > 0 && (bus_pipelined || bus_data_id < 0)) begin
        id = bus_waiting[0];
        if (transfers[id].ghost == 0 || bus_data_id < 0) begin
          bus_address_id = bus_waiting.pop_front();
          if (transfers[id].ghost > 0) begin
            bus_ghost_left = transfers[id].ghost - 1;
            foreign_ready = 1'b0;
          end
        end
      end
      if (bus_address_id >= 0) begin
        ahb_hsel = 1'b1;
        ahb_haddr = transfers[bus_address_id].address;
        ahb_htrans = transfers[bus_address_id].trans;
        ahb_hwrite = transfers[bus_address_id].write;
        ahb_hsize = transfers[bus_address_id].size;
        ahb_hburst = 3'(random_below(8));
        ahb_hprot = 4'(random_word());
        ahb_hmastlock = 1'b0;
      end else if (bus_noise && random_below(3) == 0) begin
        ahb_hsel = random_below(2) == 0;
        ahb_haddr = random_word() & 32'hFFFF_FFFC;
        ahb_htrans = random_below(2) == 0 ? 2'b00 : 2'b01;
        ahb_hwrite = random_below(2) == 0;
        ahb_hsize = 3'(random_below(8));
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = random_word();
      end
      if (bus_data_id >= 0 && transfers[bus_data_id].write) ahb_hwdata = transfers[bus_data_id].data;
      else ahb_hwdata = random_word();
    end
  end

  // MASTER IN RESET
  // HTRANS is IDLE while the master is in reset, and HWDATA is free. The master of the other runs holds
  // it. One that shares rst_ahb_n may instead drop it to 0 as the pin falls, or drive a new word
  // 100 ps after each rising edge, as its own flip-flops would.
  typedef enum int {HWDATA_HELD, HWDATA_ZERO, HWDATA_RANDOM} reset_data_t;
  reset_data_t bus_reset_data = HWDATA_HELD;

  always @(posedge clk_ahb) begin : bus_reset_master
    if (!rst_ahb_n && bus_reset_data == HWDATA_RANDOM) begin
      #(fs_to_ns(100_000));
      if (!rst_ahb_n) ahb_hwdata = random_word();
    end
  end

  // Drops rst_ahb_n at an instant of its own rather than on a falling edge of clk_ahb. Called on a rising
  // edge, since $realtime keeps whole nanoseconds only and the instant is placed from bus_rise_fs.
  task automatic bus_fall_at(longint instant_fs);
    if (instant_fs <= bus_rise_fs || !rst_ahb_n || bus_assert_request || bus_release_request) begin
      fail("bench: rst_ahb_n cannot fall at the instant wanted");
      return;
    end
    while (instant_fs - bus_rise_fs >= AHB_PERIOD_FS) @(posedge clk_ahb);
    #(fs_to_ns(instant_fs - bus_rise_fs));

    // The master launched the data phase's word at the edge just passed
    if (instant_fs - bus_rise_fs < AHB_PERIOD_FS / 2) begin
      bus_book_edge(bus_checks && bus_cycle > bus_release_edge + 3);
      if (bus_data_id >= 0 && transfers[bus_data_id].write) ahb_hwdata = transfers[bus_data_id].data;
    end
    bus_pin_falls(bus_cycle);
    if (bus_reset_data == HWDATA_ZERO) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = '0;
    end
  endtask

  // Releases rst_ahb_n on the first falling edge of clk_ahb at least the given cycles after it fell
  task automatic bus_release_after(longint fall_fs, int cycles);
    do @(posedge clk_ahb); while (bus_rise_fs + AHB_PERIOD_FS / 2 < fall_fs + cycles * AHB_PERIOD_FS);
    bus_release_request = 1'b1;
    do @(posedge clk_ahb); while (bus_release_request);
  endtask

  // SOFTWARE ACCESS
  task automatic bus_submit(bit [31:0] address, bit write, bit [31:0] data, bit [2:0] size, output int id);
    transfer_t item;
    item.address = address;
    item.write = write;
    item.size = size;
    item.trans = 2'b10;
    item.data = data;
    item.ghost = 0;
    item.done = 1'b0;
    item.error = 1'b0;
    item.abandoned = 1'b0;
    item.read_data = '0;
    item.start_fs = 0;
    item.end_fs = 0;
    item.start_cycle = 0;
    item.end_cycle = 0;
    item.cycles = 0;
    id = transfers.size();
    transfers.push_back(item);
    bus_waiting.push_back(id);
  endtask

  // Holds the next transfer back until its address phase can fall on the given clk_ahb edge
  task automatic bus_wait_edge(longint edge_fs);
    do @(posedge clk_ahb); while (bus_rise_fs + AHB_PERIOD_FS < edge_fs);
    if (bus_rise_fs + AHB_PERIOD_FS != edge_fs || bus_data_id >= 0 || bus_address_id >= 0 || bus_waiting.size() > 0)
      fail("bench: the bus is not free at the clk_ahb edge wanted");
  endtask

  task automatic bus_finish(int id);
    while (!transfers[id].done) @(posedge clk_ahb);
  endtask

  task automatic bus_access(bit [31:0] address, bit write, bit [31:0] data, bit [2:0] size,
                            output bit error, output bit [31:0] read_data);
    int id;
    bus_submit(address, write, data, size, id);
    bus_finish(id);
    error = transfers[id].error || transfers[id].abandoned;
    read_data = transfers[id].read_data;
  endtask

  task automatic write_register(bit [31:0] address, bit [31:0] data);
    bit error;
    bit [31:0] ignored;
    bus_access(address, 1'b1, data, 3'd2, error, ignored);
  endtask

  task automatic read_register(bit [31:0] address, output bit [31:0] data);
    bit error;
    bus_access(address, 1'b0, 32'd0, 3'd2, error, data);
  endtask

  // A read judged against every value the register held while the read was in
  // flight, and a few cycles after, since the design may update a register
  // slightly ahead of the architectural cycle.
  task automatic read_check(bit [31:0] address, output bit [31:0] data);
    int id;
    read_check_at(address, 0, data, id);
  endtask

  // With edge_fs above 0 the address phase falls on that clk_ahb edge
  task automatic read_check_at(bit [31:0] address, longint edge_fs, output bit [31:0] data, output int id);
    int port;
    bit [13:0] offset;
    bit matched;
    offset = address[13:0];
    if (edge_fs > 0) bus_wait_edge(edge_fs);
    bus_collect_id = transfers.size();
    bus_submit(address, 1'b0, 32'd0, 3'd2, id);
    bus_finish(id);
    capture_wait(6);
    collect_active = 1'b0;
    bus_collect_id = -1;
    data = transfers[id].read_data;
    if (transfers[id].error || transfers[id].abandoned) begin
      if (offset >= 'h1000 && offset < 'h3000 && !offset[2]) history_kept_known[(offset - 'h1000) >> 11] = 1'b0;
      return;
    end
    tally[TALLY_READ]++;

    if (offset < 'h100) begin
      case (offset)
        TOP_ID:
          if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
        TOP_SCRATCH: begin
          if (data != scratch_value && !(scratch_uncertain && data == scratch_other))
            fail($sformatf("SCRATCH reads %h, expected %h", data, scratch_value));
          scratch_value = data;
          scratch_uncertain = 1'b0;
        end
        TOP_SNAP_CMD:
          if (data != snap_command) fail($sformatf("SNAP_CMD reads %h, expected %h", data, snap_command));
        TOP_PORT_STATUS: begin
          matched = collect_unknown || collect_values.size() == 0;
          foreach (collect_values[index]) if (collect_values[index][31:0] == data) matched = 1'b1;
          if (!matched) fail($sformatf("PORT_STATUS reads %h, expected %h", data, collect_values[0][31:0]));
        end
        default:
          if (snapshot_known && data != snapshot_value[(offset - TOP_SNAP_MIN) / 4])
            fail($sformatf("snapshot register %h reads %h, expected %h", offset, data,
                           snapshot_value[(offset - TOP_SNAP_MIN) / 4]));
      endcase
      return;
    end

    if (offset < 'h500) begin
      port = address_port(address);
      if (servo_setting(address) && config_uncertain[port][offset[7:0] / 4]) begin
        if (data != config_register[port][offset[7:0] / 4] && data != config_other[port][offset[7:0] / 4])
          fail($sformatf("port %0d register %h reads %h after an abandoned write, expected %h or %h", port,
                         offset[7:0], data, config_register[port][offset[7:0] / 4], config_other[port][offset[7:0] / 4]));
        config_register[port][offset[7:0] / 4] = data;
        config_uncertain[port][offset[7:0] / 4] = 1'b0;
        return;
      end
      if (offset[7:0] == PORT_CYCLE) begin
        if (collect_cycle_high >= 0 && (longint'(data) < collect_cycle_low || longint'(data) > collect_cycle_high))
          fail($sformatf("port %0d CYCLE reads %0d, outside %0d to %0d", address_port(address), data,
                         collect_cycle_low, collect_cycle_high));
        return;
      end
      if (collect_unknown || collect_values.size() == 0) return;
      matched = 1'b0;
      foreach (collect_values[index]) if (collect_values[index][31:0] == data) matched = 1'b1;
      if (!matched)
        fail($sformatf("port %0d register %h reads %h, expected %h", address_port(address), offset[7:0], data,
                       collect_values[collect_values.size() - 1][31:0]));
      return;
    end

    port = (offset - 'h1000) >> 11;
    if (!offset[2]) begin
      history_kept[port].delete();
      history_kept_known[port] = !collect_unknown && collect_values.size() > 0;
      if (!history_kept_known[port]) return;
      tally[TALLY_ENTRY]++;
      foreach (collect_values[index])
        if (collect_values[index][31:0] == data) history_kept[port].push_back(collect_values[index]);
      if (history_kept[port].size() == 0) begin
        fail($sformatf("port %0d history entry %0d low word reads %h, expected %h", port, (offset >> 3) & 'hFF,
                       data, collect_values[collect_values.size() - 1][31:0]));
        history_kept_known[port] = 1'b0;
      end
    end else begin
      if (!history_kept_known[port]) return;
      tally[TALLY_ENTRY]++;
      matched = 1'b0;
      foreach (history_kept[port][index]) if (history_kept[port][index][63:32] == data) matched = 1'b1;
      if (!matched)
        fail($sformatf("port %0d history high word reads %h, expected %h", port, data, history_kept[port][0][63:32]));
    end
  endtask

  task automatic read_expect(bit [31:0] address);
    bit [31:0] ignored;
    read_check(address, ignored);
  endtask
