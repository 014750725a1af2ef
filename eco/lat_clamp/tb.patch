diff -ruN a/tb/tb_bus.svh b/tb/tb_bus.svh
--- a/tb/tb_bus.svh
+++ b/tb/tb_bus.svh
@@ -61,7 +61,7 @@
     bit [13:0] offset;
     offset = address[13:0];
     if (offset < 'h100)
-      return offset inside {TOP_ID, TOP_SCRATCH, TOP_PORT_STATUS, TOP_SNAP_CMD, TOP_SNAP_MIN,
+      return offset inside {TOP_ID, TOP_SCRATCH, TOP_PORT_STATUS, TOP_LAT_CLAMP, TOP_SNAP_CMD, TOP_SNAP_MIN,
                             TOP_SNAP_MAX, TOP_SNAP_SUM_LO, TOP_SNAP_SUM_HI, TOP_SNAP_COUNT};
     if (offset < 'h500) return offset[7:0] < 'h48;
     return offset >= 'h1000 && offset < 'h3000;
@@ -127,6 +127,7 @@
     bit [13:0] offset;
     offset = item.address[13:0];
     if (offset == TOP_SCRATCH) scratch_value = item.data;
+    else if (offset == TOP_LAT_CLAMP) model_clamp_clear(item.data, item.start_cycle);
     else if (offset == TOP_SNAP_CMD) begin
       snap_command = item.data & 32'h0001_037F;
       snapshot_known = 1'b0;
@@ -162,6 +163,8 @@
     if (offset == TOP_SCRATCH) begin
       scratch_uncertain = item.data != scratch_value;
       scratch_other = item.data;
+    end else if (offset == TOP_LAT_CLAMP) begin
+      model_clamp_abandoned(item.data);
     end else if (offset == TOP_SNAP_CMD) begin
       snapshot_known = 1'b0;
     end else if (servo_setting(item.address)) begin
@@ -426,6 +429,10 @@
         end
         TOP_SNAP_CMD:
           if (data != snap_command) fail($sformatf("SNAP_CMD reads %h, expected %h", data, snap_command));
+        // A read that a capture reset met in flight may hold the value from before it
+        TOP_LAT_CLAMP:
+          if (transfers[id].start_fs >= capture_fall_fs)
+            clamp_judge(data, transfers[id].start_cycle, transfers[id].end_cycle);
         TOP_PORT_STATUS: begin
           matched = collect_unknown || collect_values.size() == 0;
           foreach (collect_values[index]) if (collect_values[index][31:0] == data) matched = 1'b1;
@@ -487,6 +494,15 @@
     end
   endtask
 
+  function automatic void clamp_judge(bit [31:0] data, longint start_cycle, longint end_cycle);
+    bit [31:0] must;
+    bit [31:0] may;
+    model_clamp_expect(start_cycle, end_cycle, must, may);
+    if ((data & must) != must || (data & ~may) != 0)
+      fail($sformatf("LAT_CLAMP reads %h, expected %h, bits %h either way", data, must, may & ~must));
+    model_clamp_seen(data, start_cycle, end_cycle);
+  endfunction
+
   task automatic read_expect(bit [31:0] address);
     bit [31:0] ignored;
     read_check(address, ignored);
diff -ruN a/tb/tb_capture.svh b/tb/tb_capture.svh
--- a/tb/tb_capture.svh
+++ b/tb/tb_capture.svh
@@ -202,6 +202,7 @@
     end
     scratch_value = '0;
     scratch_uncertain = 1'b0;
+    model_clamp_reset();
     deliveries.delete();
     bus_capture_reset();
   endfunction
@@ -327,6 +328,7 @@
       receive_offered[port]++;
       event_value.push_back(latency_value(receive_time, rx_txtime[port]));
       event_known.push_back(known && cycle > port_blind_until[port]);
+      model_clamp_event(port, cycle, known && cycle > port_blind_until[port], latency);
     end
   endfunction
 
diff -ruN a/tb/tb_common.svh b/tb/tb_common.svh
--- a/tb/tb_common.svh
+++ b/tb/tb_common.svh
@@ -9,6 +9,7 @@
   localparam int TOP_ID = 'h000;
   localparam int TOP_SCRATCH = 'h004;
   localparam int TOP_PORT_STATUS = 'h008;
+  localparam int TOP_LAT_CLAMP = 'h00C;
   localparam int TOP_SNAP_CMD = 'h010;
   localparam int TOP_SNAP_MIN = 'h014;
   localparam int TOP_SNAP_MAX = 'h018;
@@ -36,6 +37,7 @@
   localparam int PORT_CYCLE = 'h44;
 
   localparam int STICKY_MASK = 32'h0000_3F00;
+  localparam bit [31:0] CLAMP_MASK = 32'h0000_0F0F;   // ZERO[3:0] and SAT[11:8]
 
   function automatic bit [31:0] port_address(int port, int offset);
     return 32'h100 + 32'h100 * port + offset;
diff -ruN a/tb/tb_model.svh b/tb/tb_model.svh
--- a/tb/tb_model.svh
+++ b/tb/tb_model.svh
@@ -484,3 +484,84 @@
     end
     return known;
   endfunction
+
+  // LATENCY CLAMP FLAGS
+  // Each LAT_CLAMP bit keeps the cycle from which it is 1 for certain and the cycle from which
+  // it may be 1. A result sets its bit within CLAMP_LANDING cycles of its receive event, and one
+  // that may be dropped or whose difference is unknown only may set it.
+  localparam longint CLAMP_LANDING = 64;
+  localparam longint CLAMP_NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  longint clamp_sure [12];
+  longint clamp_maybe [12];
+  longint clamp_last [12];             // latest receive event that may set the bit
+  longint clamp_settle = -1;           // an abandoned LAT_CLAMP write may still land until this cycle
+
+  function automatic bit [31:0] clamp_bits(bit [63:0] difference);
+    bit signed [63:0] signed_difference;
+    signed_difference = difference;
+    if (signed_difference < 0) return 32'h0000_0001;
+    if (signed_difference >= 64'sh0000_0100_0000_0000) return 32'h0000_0100;
+    return 32'h0;
+  endfunction
+
+  function automatic void model_clamp_reset();
+    for (int position = 0; position < 12; position++) begin
+      clamp_sure[position] = CLAMP_NEVER;
+      clamp_maybe[position] = CLAMP_NEVER;
+      clamp_last[position] = -CLAMP_NEVER;
+    end
+    clamp_settle = -1;
+  endfunction
+
+  initial model_clamp_reset();
+
+  function automatic void model_clamp_event(int port, longint cycle, bit known, bit [63:0] difference);
+    bit [31:0] bits;
+    bit certain;
+    bits = known ? clamp_bits(difference) << port : (32'h0000_0101 << port);
+    certain = known && !drops_possible[port] && cycle > clamp_settle;
+    for (int position = 0; position < 12; position++) begin
+      if (!bits[position]) continue;
+      clamp_last[position] = cycle;
+      if (cycle < clamp_maybe[position]) clamp_maybe[position] = cycle;
+      if (certain && cycle + CLAMP_LANDING < clamp_sure[position]) clamp_sure[position] = cycle + CLAMP_LANDING;
+    end
+  endfunction
+
+  // A result that may land after the decode cycle leaves its bit unknown
+  function automatic void model_clamp_clear(bit [31:0] data, longint start_cycle);
+    for (int position = 0; position < 12; position++) begin
+      if (!data[position] || !CLAMP_MASK[position]) continue;
+      clamp_sure[position] = CLAMP_NEVER;
+      if (clamp_last[position] + CLAMP_LANDING <= start_cycle) clamp_maybe[position] = CLAMP_NEVER;
+    end
+  endfunction
+
+  function automatic void model_clamp_abandoned(bit [31:0] data);
+    for (int position = 0; position < 12; position++)
+      if (data[position] && CLAMP_MASK[position]) clamp_sure[position] = CLAMP_NEVER;
+    clamp_settle = capture_cycle + 200;
+  endfunction
+
+  // Bits that must be 1 and bits that may be 1 for a read decoded between two cycles
+  function automatic void model_clamp_expect(longint start_cycle, longint end_cycle,
+                                             output bit [31:0] must, output bit [31:0] may);
+    must = '0;
+    may = '0;
+    for (int position = 0; position < 12; position++) begin
+      if (!CLAMP_MASK[position]) continue;
+      if (clamp_sure[position] <= start_cycle) must[position] = 1'b1;
+      if (clamp_maybe[position] <= end_cycle) may[position] = 1'b1;
+    end
+  endfunction
+
+  // A bit read as 1 stays 1, and one read as 0 after every result has landed stays 0
+  function automatic void model_clamp_seen(bit [31:0] data, longint start_cycle, longint end_cycle);
+    for (int position = 0; position < 12; position++) begin
+      if (!CLAMP_MASK[position]) continue;
+      if (data[position] && end_cycle < clamp_sure[position]) clamp_sure[position] = end_cycle;
+      if (!data[position] && clamp_last[position] + CLAMP_LANDING <= start_cycle
+          && clamp_settle < start_cycle) clamp_maybe[position] = CLAMP_NEVER;
+    end
+  endfunction
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -339,6 +339,9 @@
     if (expected[snapshots] != '1) fail("stats_expect.hex holds more lines than snapshots");
     wait_script_empty();
     capture_wait(64);
+    read_expect(TOP_LAT_CLAMP);
+    write_register(TOP_LAT_CLAMP, CLAMP_MASK);
+    read_expect(TOP_LAT_CLAMP);
 
     // same stream on every port at once, with forwarding distances 1 and 2
     for (int round = 0; round < 60; round++)
@@ -396,6 +399,7 @@
     snapshot_check(0, 5, 1'b0);
     snapshot_check(2, 21, 1'b0);
     read_expect(TOP_SNAP_MIN);
+    read_expect(TOP_LAT_CLAMP);
 
     receive_high_step();
   endtask
@@ -477,6 +481,7 @@
     read_expect(TOP_ID);
     read_expect(TOP_SCRATCH);
     read_expect(TOP_PORT_STATUS);
+    read_expect(TOP_LAT_CLAMP);
     read_expect(TOP_SNAP_CMD);
     for (int offset = TOP_SNAP_MIN; offset <= TOP_SNAP_COUNT; offset += 4) read_expect(offset);
     for (int port = 0; port < 4; port++)
@@ -498,7 +503,7 @@
 
     // read-only registers ignore writes and end OKAY
     for (int offset = TOP_ID; offset <= TOP_SNAP_COUNT; offset += 4) begin
-      if (offset == TOP_SCRATCH || offset == TOP_SNAP_CMD || offset == 'h00C) continue;
+      if (offset == TOP_SCRATCH || offset == TOP_SNAP_CMD || offset == TOP_LAT_CLAMP) continue;
       write_register(offset, 32'h5A5A_5A5A);
       read_expect(offset);
     end
@@ -525,7 +530,7 @@
       bus_access(TOP_SCRATCH + low, 1'b1, 32'hBEEF_0000, 3'd2, error, value);
       bus_access(port_address(1, PORT_COMP) + low, 1'b0, 32'd0, 3'd2, error, value);
     end
-    holes = '{'h00C, 'h028, 'h02C, 'h0FC, 'h500, 'h7FC, 'h0FFC, 'h3000, 'h3FFC};
+    holes = '{'h028, 'h02C, 'h0FC, 'h500, 'h7FC, 'h0FFC, 'h3000, 'h3FFC};
     for (int port = 0; port < 4; port++) holes.push_back(port_address(port, 'h48 + 4 * random_below(46)));
     holes.push_back(port_address(2, 'hFC));
     foreach (holes[index]) begin
@@ -534,6 +539,8 @@
     end
     read_expect(TOP_SCRATCH);
     read_expect(port_address(1, PORT_COMP));
+    write_register(TOP_LAT_CLAMP, 32'hFFFF_FFFF);
+    read_expect(TOP_LAT_CLAMP);
 
     // undecoded upper address bits
     read_expect(32'hFFFF_C000 | TOP_ID);
@@ -678,6 +685,7 @@
 
   task automatic readback_all_settings();
     read_expect(TOP_SCRATCH);
+    read_expect(TOP_LAT_CLAMP);
     for (int port = 0; port < 4; port++)
       for (int offset = PORT_CTRL; offset <= PORT_HOLD_TIMEOUT; offset += 4) read_expect(port_address(port, offset));
   endtask
@@ -1526,6 +1534,555 @@
     $display("FIGURE tx_latency %0d", tx_latency_worst);
   endtask
 
+  // LAT_CLAMP REVISION
+  // Differences around 0 and around 2^40
+  localparam longint CLAMP_LOW [8] = '{
+    -64'sd1, 64'sd0, 64'sd255, -64'sd256, 64'sh8000_0000_0000_0000, -64'sd257, 64'sd256, -(64'sd1 <<< 40)};
+  localparam longint CLAMP_HIGH [8] = '{
+    (64'sd1 <<< 40) - 64'sd1, (64'sd1 <<< 40) - 64'sd256, 64'sd1 <<< 40, 64'sh7FFF_FFFF_FFFF_FFFF,
+    (64'sd1 <<< 40) + 64'sd255, (64'sd1 <<< 40) - 64'sd257, 64'sd1 <<< 41, 64'sd1 <<< 62};
+  localparam longint CLAMP_ZERO = -64'sd1;
+  localparam longint CLAMP_SAT = 64'sd1 <<< 40;
+
+  task automatic clamp_require(bit [31:0] expected, string what);
+    bit [31:0] data;
+    read_check(TOP_LAT_CLAMP, data);
+    if (data != expected) fail($sformatf("LAT_CLAMP reads %h %s, expected %h", data, what, expected));
+  endtask
+
+  // ZERO results, then SAT results
+  task automatic clamp_set(bit [31:0] bits, int stream);
+    for (int port = 0; port < 4; port++) begin
+      if (bits[port]) push_event(port, stream, CLAMP_ZERO);
+      else push_idle(port);
+      if (bits[port + 8]) push_event(port, stream, CLAMP_SAT);
+      else push_idle(port);
+    end
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+  endtask
+
+  // PHASE-ALIGNED ACCESSES
+  // The crossing resolves alike for address phases at the same clk_cap phase. The reference edge
+  // is 100 to 300 ps after a clk_cap edge, so the next few clk_ahb edges stay clear of clk_cap edges too.
+  // At 862.5 MHz the matching edges drift by 20 fs every 32 clk_ahb cycles, so each task that
+  // aligns accesses picks its own reference.
+  longint clamp_reference_fs = -1;
+
+  function automatic longint clamp_reference_edge();
+    longint edge_fs;
+    edge_fs = bus_rise_fs + AHB_PERIOD_FS;
+    repeat (2000) begin
+      if (capture_phase(edge_fs) >= 100_000 && capture_phase(edge_fs) <= 300_000) return edge_fs;
+      edge_fs += AHB_PERIOD_FS;
+    end
+    fail("bench: no clk_ahb edge 100 to 300 ps after a clk_cap edge");
+    return edge_fs;
+  endfunction
+
+  // First edge at the reference phase, within 3 ps
+  function automatic longint clamp_edge(int lead);
+    longint edge_fs;
+    longint offset;
+    edge_fs = bus_rise_fs + lead * AHB_PERIOD_FS;
+    repeat (4000) begin
+      offset = capture_phase(edge_fs) - capture_phase(clamp_reference_fs);
+      if (offset >= -3000 && offset <= 3000) return edge_fs;
+      edge_fs += AHB_PERIOD_FS;
+    end
+    fail("bench: no clk_ahb edge at the reference phase");
+    return edge_fs;
+  endfunction
+
+  // First clk_cap edge after an instant
+  function automatic longint capture_edge_after(longint instant_fs);
+    return capture_cycle + (instant_fs - capture_rise_fs) / capture_period_fs + 1;
+  endfunction
+
+  task automatic event_at(longint cycle, int port, int stream, longint difference);
+    if (cycle <= capture_cycle) fail("bench: a receive event was placed in the past");
+    while (capture_cycle < cycle) @(posedge clk_cap);
+    push_event(port, stream, difference);
+  endtask
+
+  // SET AGAINST CLEAR
+  // A ZERO result of port 0 is placed at an offset from the first clk_cap edge after the address
+  // phase of a LAT_CLAMP access. Returns whether the read saw the bit, or for a W1C write of it,
+  // whether the bit was left set.
+  task automatic clamp_race(bit write, int offset, output bit seen);
+    longint edge_fs;
+    longint base;
+    bit [31:0] data;
+    int id;
+    edge_fs = clamp_edge(40);
+    base = capture_edge_after(edge_fs);
+    fork
+      event_at(base + offset, 0, 79, CLAMP_ZERO);
+      if (write) begin
+        bus_wait_edge(edge_fs);
+        bus_submit(TOP_LAT_CLAMP, 1'b1, 32'h0000_0001, 3'd2, id);
+        bus_finish(id);
+      end else begin
+        read_check_at(TOP_LAT_CLAMP, edge_fs, data, id);
+        seen = data[0];
+      end
+    join
+    capture_wait(int'(CLAMP_LANDING));
+    read_check(TOP_LAT_CLAMP, data);
+    if (write) seen = data[0];
+    else if (!data[0]) fail($sformatf("LAT_CLAMP reads %h after a ZERO result of port 0", data));
+    write_register(TOP_LAT_CLAMP, 32'h0000_0001);
+  endtask
+
+  // A read decoded after the set misses the bit and a clear decoded no later than the set keeps it.
+  // The decode takes a read and a write from the same phase in the same cycle, so at every offset
+  // one of the two must see the bit: a result the read misses may not be lost to the clear.
+  task automatic clamp_collision();
+    int low;
+    int high;
+    int middle;
+    int write_kept;
+    int read_missed;
+    bit seen;
+    bit ends_hold;
+    clamp_reference_fs = clamp_reference_edge();
+    ends_hold = 1'b1;
+
+    // first offset whose result a clear keeps
+    clamp_race(1'b1, -40, seen);
+    if (seen) fail("a ZERO result 40 cycles before a LAT_CLAMP clear survived it");
+    ends_hold &= !seen;
+    clamp_race(1'b1, 40, seen);
+    if (!seen) fail("a ZERO result 40 cycles after a LAT_CLAMP clear was lost");
+    ends_hold &= seen;
+    low = -40;
+    high = 40;
+    while (ends_hold && high - low > 1) begin
+      middle = (low + high) / 2;
+      clamp_race(1'b1, middle, seen);
+      if (seen) high = middle;
+      else low = middle;
+    end
+    write_kept = high;
+
+    // first offset whose result a read misses
+    clamp_race(1'b0, -40, seen);
+    if (!seen) fail("a read of LAT_CLAMP missed a ZERO result 40 cycles before it");
+    ends_hold &= seen;
+    clamp_race(1'b0, 40, seen);
+    if (seen) fail("a read of LAT_CLAMP saw a ZERO result 40 cycles after it");
+    ends_hold &= !seen;
+    low = -40;
+    high = 40;
+    while (ends_hold && high - low > 1) begin
+      middle = (low + high) / 2;
+      clamp_race(1'b0, middle, seen);
+      if (seen) low = middle;
+      else high = middle;
+    end
+    read_missed = high;
+
+    if (!ends_hold) return;
+    note($sformatf("a clear keeps a ZERO result from offset %0d on, a read misses it from offset %0d on",
+                   write_kept, read_missed));
+    if (write_kept > read_missed)
+      fail($sformatf("a ZERO result at offset %0d is neither seen by a read nor kept through a clear at the same phase",
+                     read_missed));
+  endtask
+
+  // SNAPSHOT AGAINST THE FLAG
+  // A LAT_CLAMP read right after a snapshot that holds a clamped result must see its bit. The
+  // result is placed at an offset from the address phase of a SNAP_CMD write with clear.
+  task automatic clamp_snapshot_race(int offset, output bit counted);
+    longint edge_fs;
+    longint base;
+    bit [31:0] data;
+    bit [31:0] count;
+    int id;
+    edge_fs = clamp_edge(40);
+    base = capture_edge_after(edge_fs);
+    fork
+      event_at(base + offset, 1, 83, CLAMP_ZERO);
+      begin
+        bus_wait_edge(edge_fs);
+        bus_submit(TOP_SNAP_CMD, 1'b1, {15'b0, 1'b1, 6'b0, 2'd1, 1'b0, 7'd83}, 3'd2, id);
+        bus_finish(id);
+      end
+    join
+    read_check(TOP_LAT_CLAMP, data);
+    read_register(TOP_SNAP_COUNT, count);
+    counted = count == 1;
+    if (count > 1) fail($sformatf("port 1 stream 83 counts %0d results, 1 was sent", count));
+    if (counted && !data[1]) fail($sformatf("LAT_CLAMP reads %h after a snapshot that holds a ZERO result of port 1", data));
+    capture_wait(int'(CLAMP_LANDING));
+    write_register(TOP_SNAP_CMD, {15'b0, 1'b1, 6'b0, 2'd1, 1'b0, 7'd83});
+    write_register(TOP_LAT_CLAMP, 32'h0000_0002);
+  endtask
+
+  // Last offset the snapshot holds
+  task automatic clamp_snapshot_order();
+    int low;
+    int high;
+    int middle;
+    bit counted;
+    clamp_reference_fs = clamp_reference_edge();
+    write_register(TOP_SNAP_CMD, {15'b0, 1'b1, 6'b0, 2'd1, 1'b0, 7'd83});
+    clamp_snapshot_race(-24, counted);
+    if (!counted) fail("a snapshot missed a result 24 cycles before it");
+    clamp_snapshot_race(24, counted);
+    if (counted) fail("a snapshot held a result 24 cycles after it");
+    low = -24;
+    high = 24;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      clamp_snapshot_race(middle, counted);
+      if (counted) low = middle;
+      else high = middle;
+    end
+    note($sformatf("a snapshot holds a result placed at offset %0d and not one at %0d", low, high));
+  endtask
+
+  // STREAMS AFTER RESET
+  // Each stream holds a result when rst_cap_n falls, and then gets three results, the first two
+  // either side of a power of two. Streams 0 to 63 are read back by their maximum, the others by
+  // their minimum, so a stream that kept its old words, lost its words between results or took
+  // a wrong compare on any bit of the minimum or maximum reads wrong.
+  function automatic bit [31:0] stream_value(int stream, int index);
+    bit [31:0] power;
+    bit [31:0] values [3];
+    power = 32'h1 << (stream % 32);
+    if (stream == 64) power = 32'h2;
+    case (stream / 32)
+      0: values = '{power - 1, power, 32'h0};
+      1: values = '{power, power - 1, 32'h0};
+      2: values = '{power - 1, power, 32'hFFFF_FFFE};
+      default: values = '{power, power - 1, 32'hFFFF_FFFE};
+    endcase
+    return index < 0 ? (stream < 64 ? 32'hFFFF_FFFF : 32'h0) : values[index];
+  endfunction
+
+  task automatic streams_after_reset();
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit [31:0] minimum;
+    bit [31:0] maximum;
+    bit [39:0] sum;
+    bit [23:0] count;
+    bit known;
+    for (int stream = 0; stream < 128; stream++)
+      for (int port = 0; port < 4; port++) push_event(port, stream, longint'(stream_value(stream, -1)) << 8);
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+    capture_reset_pulse(16);
+    capture_ready();
+    bus_ready();
+
+    // snapshots steal cycles, so results also pass the second entry of the input buffer
+    for (int index = 0; index < 3; index++)
+      for (int stream = 0; stream < 128; stream++)
+        for (int port = 0; port < 4; port++) push_event(port, stream, longint'(stream_value(stream, index)) << 8);
+    for (int round = 0; round < 3; round++)
+      for (int port = 0; port < 4; port++) write_register(TOP_SNAP_CMD, {22'b0, 2'(port), 1'b0, 7'd0});
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+
+    for (int port = 0; port < 4; port++)
+      for (int stream = 0; stream < 128; stream++) begin
+        write_register(TOP_SNAP_CMD, {22'b0, 2'(port), 1'b0, 7'(stream)});
+        read_register(stream < 64 ? TOP_SNAP_MAX : TOP_SNAP_MIN, data);
+        known = stream_fold(port, stream, stream_base[port][stream],
+                            stream_events[port][stream].size() - stream_base[port][stream], minimum, maximum, sum, count);
+        expected = stream < 64 ? maximum : minimum;
+        if (known && data != expected)
+          fail($sformatf("port %0d stream %0d reads %s %h after reset, expected %h", port, stream,
+                         stream < 64 ? "maximum" : "minimum", data, expected));
+      end
+  endtask
+
+  // A RESULT DROPPED AT A FULL QUEUE
+  // Port 2 runs at full load with unclamped results, and SNAP_CMD writes steal statistics cycles
+  // until its queue is full, from when each one drops exactly one result.
+  localparam int DROP_PORT = 2;
+  localparam int DROP_WINDOW = 80;
+
+  task automatic snapshot_raw(int port, int stream, bit clear, output bit [39:0] sum, output bit [23:0] count);
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [31:0] number;
+    write_register(TOP_SNAP_CMD, {15'b0, clear, 6'b0, 2'(port), 1'b0, 7'(stream)});
+    read_register(TOP_SNAP_SUM_LO, low);
+    read_register(TOP_SNAP_SUM_HI, high);
+    read_register(TOP_SNAP_COUNT, number);
+    sum = {high[7:0], low};
+    count = number[23:0];
+  endtask
+
+  // Results on stream 80 around a snapshot of stream 81 each get their own latency, so the sum
+  // missing from stream 80 tells which one was dropped.
+  task automatic drop_offset(output int offset);
+    bit [39:0] sum;
+    bit [23:0] count;
+    bit [39:0] window_sum;
+    bit [63:0] latency;
+    bit [63:0] missing;
+    longint edge_fs;
+    longint base;
+    int id;
+    latency = stream_latency(DROP_PORT, 80);
+    snapshot_raw(DROP_PORT, 80, 1'b1, sum, count);
+    edge_fs = clamp_edge(60);
+    base = capture_edge_after(edge_fs);
+    window_sum = '0;
+    fork
+      begin
+        while (capture_cycle < base - DROP_WINDOW / 2) @(posedge clk_cap);
+        for (int index = 0; index < DROP_WINDOW; index++) begin
+          push_event(DROP_PORT, 80, longint'(latency + 64'((index + 1) << 8)));
+          window_sum += 40'((latency >> 8) + 64'(index + 1));
+        end
+      end
+      begin
+        bus_wait_edge(edge_fs);
+        bus_submit(TOP_SNAP_CMD, 1'b1, {22'b0, 2'(DROP_PORT), 1'b0, 7'd81}, 3'd2, id);
+        bus_finish(id);
+      end
+    join
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+    snapshot_raw(DROP_PORT, 80, 1'b1, sum, count);
+    missing = 64'(latency >> 8) * 64'(count - 24'(DROP_WINDOW - 1)) + 64'(window_sum) - 64'(sum);
+    offset = int'(missing - (latency >> 8)) - 1;
+    if (offset < 0 || offset >= DROP_WINDOW) begin
+      fail($sformatf("bench: no result of the window was dropped (%0d counted, sum %h)", count, sum));
+      offset = 0;
+    end
+    offset -= DROP_WINDOW / 2;
+  endtask
+
+  task automatic clamp_drop();
+    bit [31:0] drops_before;
+    bit [31:0] drops_after;
+    bit [31:0] data;
+    bit [39:0] sum;
+    bit [23:0] count;
+    longint edge_fs;
+    longint base;
+    int offset;
+    int id;
+    int dropped;
+
+    drops_possible[DROP_PORT] = 1'b1;
+    receive_by_stream[DROP_PORT] = 1'b1;
+    receive_streams[DROP_PORT] = '{80};
+    receive_percent[DROP_PORT] = 100;
+    capture_wait(40);
+    read_register(port_address(DROP_PORT, PORT_DROPS), drops_before);
+    repeat (16) write_register(TOP_SNAP_CMD, {22'b0, 2'(DROP_PORT), 1'b0, 7'd81});
+    read_register(port_address(DROP_PORT, PORT_DROPS), drops_after);
+    require(drops_after > drops_before, "bench: 16 snapshots at full load dropped no result");
+    clamp_reference_fs = clamp_reference_edge();
+
+    drop_offset(offset);
+    snapshot_raw(DROP_PORT, 82, 1'b1, sum, count);
+    note($sformatf("a snapshot at full load drops the result placed at offset %0d", offset));
+
+    // the clamped result at the dropped offset and beside it
+    dropped = 0;
+    for (int shift = -1; shift <= 1; shift++) begin
+      edge_fs = clamp_edge(60);
+      base = capture_edge_after(edge_fs);
+      fork
+        event_at(base + offset + shift, DROP_PORT, 82, CLAMP_ZERO);
+        begin
+          bus_wait_edge(edge_fs);
+          bus_submit(TOP_SNAP_CMD, 1'b1, {22'b0, 2'(DROP_PORT), 1'b0, 7'd81}, 3'd2, id);
+          bus_finish(id);
+        end
+      join
+      capture_wait(int'(CLAMP_LANDING));
+      snapshot_raw(DROP_PORT, 82, 1'b1, sum, count);
+      read_check(TOP_LAT_CLAMP, data);
+      if (count == 0) dropped++;
+      if (count > 1) fail($sformatf("port %0d stream 82 counts %0d results, 1 was sent", DROP_PORT, count));
+      if (data[DROP_PORT] != (count == 1))
+        fail($sformatf("LAT_CLAMP reads %h with %0d ZERO results of port %0d counted", data, count, DROP_PORT));
+      if (data & ~(32'h1 << DROP_PORT)) fail($sformatf("LAT_CLAMP reads %h, only ZERO of port %0d may be set", data, DROP_PORT));
+      write_register(TOP_LAT_CLAMP, 32'hFFFF_FFFF);
+    end
+    require(dropped == 1, $sformatf("bench: %0d of the three clamped results were dropped, expected 1", dropped));
+    receive_percent[DROP_PORT] = 0;
+    receive_by_stream[DROP_PORT] = 1'b0;
+    capture_wait(64);
+  endtask
+
+  task automatic test_lat_clamp();
+    bit [31:0] expected;
+    bit [31:0] remaining;
+    bit [31:0] data;
+    bit error;
+    int length;
+    int id;
+    int position;
+    bit [31:0] aliases [$];
+    longint low;
+    longint high;
+
+    power_on(20, '0, STEP_NOMINAL);
+    clamp_require(32'h0, "after power-on");
+    streams_after_reset();
+
+    // every boundary on every port, with both kinds in each cycle
+    for (int round = 0; round < 8; round++) begin
+      expected = '0;
+      for (int port = 0; port < 4; port++) begin
+        low = CLAMP_LOW[(round + port) % 8];
+        high = CLAMP_HIGH[(round + 3 * port) % 8];
+        push_event(port, 74, port % 2 ? high : low);
+        push_event(port, 74, port % 2 ? low : high);
+        expected |= (clamp_bits(low) | clamp_bits(high)) << port;
+      end
+      wait_script_empty();
+      capture_wait(int'(CLAMP_LANDING));
+      clamp_require(expected, $sformatf("after boundary round %0d", round));
+      write_register(TOP_LAT_CLAMP, 32'hFFFF_FFFF);
+      clamp_require(32'h0, $sformatf("after clearing boundary round %0d", round));
+      if (round % 4 == 3)
+        for (int port = 0; port < 4; port++) snapshot_check(port, 74, 1'b1);
+    end
+
+    // snapshots never set a bit, though clamped results were the last to pass
+    push_event(0, 76, CLAMP_ZERO);
+    push_event(1, 76, CLAMP_SAT);
+    push_event(2, 77, 64'sh8000_0000_0000_0000);
+    push_event(3, 77, 64'sh7FFF_FFFF_FFFF_FFFF);
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+    clamp_require(32'h0000_0A05, "after one clamped result on each port");
+    write_register(TOP_LAT_CLAMP, 32'h0000_0A05);
+    clamp_require(32'h0, "after clearing them");
+    snapshot_check(0, 76, 1'b0);
+    snapshot_check(1, 76, 1'b1);
+    snapshot_check(2, 76, 1'b0);
+    snapshot_check(3, 77, 1'b1);
+    clamp_require(32'h0, "after snapshots of the clamped results");
+
+    // sticky through unclamped results, snapshots with clear and writes elsewhere
+    clamp_set(CLAMP_MASK, 75);
+    clamp_require(CLAMP_MASK, "after both kinds on every port");
+    for (int index = 0; index < 40; index++)
+      for (int port = 0; port < 4; port++) push_event(port, 75, longint'(random_below(1 << 30)));
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+    for (int port = 0; port < 4; port++) snapshot_check(port, 75, 1'b1);
+    clamp_require(CLAMP_MASK, "after unclamped results and snapshots with clear");
+    write_register(TOP_SCRATCH, 32'hFFFF_FFFF);
+    write_register(TOP_PORT_STATUS, 32'hFFFF_FFFF);
+    write_register(TOP_SNAP_SUM_LO, 32'hFFFF_FFFF);
+    write_register(TOP_SNAP_CMD, 32'hFFFF_FFFF);
+    for (int port = 0; port < 4; port++) write_register(port_address(port, PORT_STATUS), 32'hFFFF_FFFF);
+    write_register(port_address(0, PORT_GAIN), 32'hFFFF_FFFF);
+    write_register(port_address(0, PORT_GAIN), CONFIG_RESET[3]);
+    aliases = '{'h02C, 'h04C, 'h08C, 'h80C, 'h100C, 'h200C, 'h00D, 'h00E, 'h00F, 'h3100, 'h3204, 'h3308, 'h3444};
+    foreach (aliases[index]) bus_access(aliases[index], 1'b1, 32'hFFFF_FFFF, 3'd2, error, data);
+    for (int size = 0; size < 8; size++)
+      if (size != 2) bus_access(TOP_LAT_CLAMP, 1'b1, 32'hFFFF_FFFF, 3'(size), error, data);
+    for (int offset = TOP_SNAP_COUNT + 4; offset < 'h100; offset += 4) begin
+      bus_access(offset, 1'b1, 32'hFFFF_FFFF, 3'd2, error, data);
+      bus_access(offset, 1'b0, 32'd0, 3'd2, error, data);
+    end
+    read_expect(TOP_SCRATCH);
+    clamp_require(CLAMP_MASK, "after writes to other registers, holes and wrong sizes");
+
+    // the fabric and reference resets leave it
+    bus_reset_pulse(16);
+    bus_ready();
+    clamp_require(CLAMP_MASK, "after rst_ahb_n");
+    reference_reset_pulse(16);
+    capture_wait(20);
+    clamp_require(CLAMP_MASK, "after rst_ref_n");
+
+    // W1C bit by bit, reserved bits ignored
+    write_register(TOP_LAT_CLAMP, 32'h0);
+    clamp_require(CLAMP_MASK, "after a write of 0");
+    write_register(TOP_LAT_CLAMP, ~CLAMP_MASK);
+    clamp_require(CLAMP_MASK, "after a write of the reserved bits");
+    remaining = CLAMP_MASK;
+    for (int index = 0; index < 8; index++) begin
+      position = (index * 3) % 8;
+      position = position < 4 ? position : position + 4;
+      write_register(index == 5 ? 32'hFFFF_C000 | TOP_LAT_CLAMP : TOP_LAT_CLAMP,
+                     (32'h1 << position) | (random_word() & ~CLAMP_MASK));
+      remaining[position] = 1'b0;
+      clamp_require(remaining, $sformatf("after a write of bit %0d", position));
+    end
+    clamp_set(CLAMP_MASK, 75);
+    write_register(TOP_LAT_CLAMP, 32'h0000_0A05);
+    clamp_require(32'h0000_050A, "after a write of 0A05");
+    write_register(TOP_LAT_CLAMP, 32'h0000_050A);
+    clamp_require(32'h0, "after a write of 050A");
+
+    // a clear while port 0 has clamped results in every cycle keeps its bit, and clears the others
+    clamp_set(32'h0000_0402, 78);
+    for (int index = 0; index < 200; index++) push_event(0, 78, CLAMP_ZERO);
+    capture_wait(80);
+    write_register(TOP_LAT_CLAMP, 32'h0000_0403);
+    wait_script_empty();
+    capture_wait(int'(CLAMP_LANDING));
+    clamp_require(32'h0000_0001, "after a clear under ZERO results of port 0 in every cycle");
+    write_register(TOP_LAT_CLAMP, 32'h0000_0001);
+    snapshot_check(0, 78, 1'b1);
+
+    clamp_collision();
+    clamp_snapshot_order();
+
+    // rst_ahb_n in each cycle of a write, which clears all its bits or none
+    bus_submit(TOP_LAT_CLAMP, 1'b1, 32'h0, 3'd2, id);
+    bus_finish(id);
+    length = transfers[id].cycles + 2;
+    for (int delay = -1; delay < length; delay++) begin
+      clamp_set(CLAMP_MASK, 75);
+      bus_submit(TOP_LAT_CLAMP, 1'b1, 32'h0000_0A05, 3'd2, id);
+      while (delay >= 0 && bus_data_id != id && !transfers[id].done) @(posedge clk_ahb);
+      if (delay > 0) bus_wait(delay);
+      bus_reset_pulse(16);
+      bus_ready();
+      read_check(TOP_LAT_CLAMP, data);
+      if (data != CLAMP_MASK && data != 32'h0000_050A)
+        fail($sformatf("LAT_CLAMP reads %h after rst_ahb_n in cycle %0d of a write of 0A05", data, delay));
+    end
+
+    // writes while the capture domain is in reset end in ERROR, and results from its first cycle count
+    clamp_set(CLAMP_MASK, 75);
+    fork
+      capture_reset_pulse(80);
+      begin
+        bus_wait(12);
+        for (int index = 0; index < 4; index++) begin
+          bus_access(TOP_LAT_CLAMP, 1'b1, 32'hFFFF_FFFF, 3'd2, error, data);
+          if (!error) fail("a LAT_CLAMP write during the capture reset ended OKAY");
+        end
+      end
+    join
+    while (capture_cycle < capture_zero) @(posedge clk_cap);
+    for (int port = 0; port < 4; port++) push_event(port, 75, port % 2 ? CLAMP_SAT : CLAMP_ZERO);
+    capture_ready();
+    bus_ready();
+    capture_wait(int'(CLAMP_LANDING));
+    clamp_require(32'h0000_0A05, "after results in the first cycle after rst_cap_n");
+
+    // reads from the first clk_ahb edges after rst_cap_n rises
+    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
+      clamp_set(CLAMP_MASK, 75);
+      capture_reset_read(TOP_LAT_CLAMP, edge_number, error);
+      bus_ready();
+      clamp_require(32'h0, $sformatf("after rst_cap_n, read from edge %0d", edge_number));
+    end
+
+    clamp_drop();
+    all_ports_traffic(0, 0);
+    capture_wait(16);
+  endtask
+
   // VERDICT
   task automatic finish_run();
     $display("%s: %0d transmit responses, %0d status cycles, %0d register reads, %0d history words, %0d snapshots, %0d transfers, %0d tracked",
@@ -1586,6 +2143,7 @@
       "epoch": test_epoch();
       "eco": test_eco();
       "load_access": test_load_access();
+      "lat_clamp": test_lat_clamp();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
