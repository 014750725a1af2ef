diff -ruN a/tb/tb_common.svh b/tb/tb_common.svh
--- a/tb/tb_common.svh	2026-12-28 06:18:08.279279083 +0000
+++ b/tb/tb_common.svh	2026-12-28 06:18:08.286057133 +0000
@@ -4,6 +4,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4854_5355;
   localparam logic [39:0] NOM_RESET = 40'h01_3467_6D26;
   localparam logic [39:0] NOM_ECO = 40'h01_28CF_C4A3;
+  localparam longint ECO_PERIOD_FS = 1_159_420;
 
   localparam int TOP_ID = 'h000;
   localparam int TOP_SCRATCH = 'h004;
@@ -166,6 +167,13 @@
   function automatic longint bus_edge_at_phase(longint earlier_fs);
     longint edge_fs;
     longint offset;
+
+    // At 862.5 MHz, 32 clk_ahb periods are 69 clk_cap periods and 20 fs, so only edges a multiple of 32
+    // apart share a phase. The earlier instant is moved onto the clk_ahb edge it stands for, because
+    // transfer times taken from $realtime keep whole nanoseconds only.
+    if (run_period_fs == ECO_PERIOD_FS)
+      earlier_fs = bus_rise_fs - (bus_rise_fs - earlier_fs + AHB_PERIOD_FS / 2) / AHB_PERIOD_FS * AHB_PERIOD_FS;
+
     edge_fs = bus_rise_fs + 2 * AHB_PERIOD_FS;
     repeat (2000) begin
       offset = capture_phase(edge_fs) - capture_phase(earlier_fs);
diff -ruN a/tb/tb_sequences.svh b/tb/tb_sequences.svh
--- a/tb/tb_sequences.svh	2026-12-28 06:18:08.279765145 +0000
+++ b/tb/tb_sequences.svh	2026-12-28 06:18:08.286423440 +0000
@@ -98,6 +98,11 @@
     bit [39:0] nom;
   } servo_settings_t;
 
+  // Software writes the raised revision's NOM before it enables the servo
+  function automatic bit [39:0] run_nom();
+    return run_period_fs == ECO_PERIOD_FS ? NOM_ECO : NOM_RESET;
+  endfunction
+
   function automatic servo_settings_t default_settings();
     servo_settings_t settings;
     settings.kp = 5'd12;
@@ -107,7 +112,7 @@
     settings.jump_limit = 32'h03E8_0000;
     settings.hold_timeout = 32'h0010_0000;
     settings.comp = 32'd0;
-    settings.nom = NOM_RESET;
+    settings.nom = run_nom();
     return settings;
   endfunction
 
@@ -132,6 +137,13 @@
     write_if_changed(port, PORT_NOM_HI, {24'b0, settings.nom[39:32]});
   endtask
 
+  task automatic write_run_nom(int port);
+    bit [39:0] nom;
+    nom = run_nom();
+    write_if_changed(port, PORT_NOM_LO, nom[31:0]);
+    write_if_changed(port, PORT_NOM_HI, {24'b0, nom[39:32]});
+  endtask
+
   task automatic servo_enable(int port, bit on);
     write_register(port_address(port, PORT_CTRL), {31'b0, on});
   endtask
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh	2026-12-28 06:18:08.279850064 +0000
+++ b/tb/tb_tests.svh	2026-12-28 06:18:37.031244019 +0000
@@ -225,7 +225,7 @@
       read_register(port_address(port, PORT_STEP_LO), step_low);
       read_register(port_address(port, PORT_STEP_HI), step_high);
       read_register(port_address(port, PORT_INTEG), integral);
-      if ({step_high[7:0], step_low} != 40'(longint'(NOM_RESET) + longint'($signed(integral))))
+      if ({step_high[7:0], step_low} != 40'(longint'(settings.nom) + longint'($signed(integral))))
         fail($sformatf("port %0d step %h in holdover is not NOM + I (I = %h)", port, {step_high[7:0], step_low}, integral));
     end
 
@@ -245,7 +245,12 @@
     end
 
     // reference returns
-    reference_schedule(16, 8, 2);
+    // At 862.5 MHz, 16 clk_ref cycles move each sample's phase error by up to a capture period, which
+    // breaks the lock count. The samples come 25 cycles apart instead (138.00003 capture cycles).
+    if (run_period_fs == ECO_PERIOD_FS)
+      reference_schedule(25, 8, 2);
+    else
+      reference_schedule(16, 8, 2);
     wait_delivered(22);
     capture_wait(20);
     require(st_alarm == 4'h0 && st_lock == 4'hF, $sformatf("after the reference returns st_lock %b st_alarm %b", st_lock, st_alarm));
@@ -444,7 +449,7 @@
   task automatic receive_high_step();
     servo_settings_t settings;
     settings = default_settings();
-    settings.nom = NOM_RESET | 40'h00_8000_0000;
+    settings.nom = run_nom() | 40'h00_8000_0000;
     settings.comp = crossing_compensation();
     for (int port = 0; port < 4; port++) begin
       configure_servo(port, settings);
@@ -573,6 +578,7 @@
     all_ports_traffic(100, 0);
     write_register(port_address(1, PORT_GAIN), 32'h0000_1406);
     write_register(port_address(1, PORT_COMP), crossing_compensation());
+    write_run_nom(1);
     servo_enable(1, 1'b1);
     reference_schedule(20, 3, 2);
     wait_delivered(3);
@@ -594,6 +600,7 @@
     // offset field holds far more than the 50-bit error, so ENTRY_SAT is never set.
     write_register(port_address(2, PORT_GAIN), 32'h0000_0209);
     write_register(port_address(2, PORT_COMP), crossing_compensation());
+    write_run_nom(2);
     servo_enable(2, 1'b1);
     reference_schedule(20, 1, 2);
     wait_delivered(4);
@@ -1284,7 +1291,7 @@
   endtask
 
   function automatic bit [47:0] nominal_reference_step();
-    return 48'((longint'(NOM_RESET) * REFERENCE_PERIOD_FS) / capture_period_fs);
+    return 48'((longint'(run_nom()) * REFERENCE_PERIOD_FS) / run_period_fs);
   endfunction
 
   // STEP CHANGES INSIDE AN EPOCH
@@ -1340,7 +1347,13 @@
     // The samples fall a whole number of 16 clk_ref cycles, 85.0004 capture cycles each, after the +1 ns
     // sample, so that port 3 sees only what remains of its +1 ns and locks. Where its clk_ref edge falls
     // within the capture cycle moves a sample's phase error by up to a capture period.
-    reference_schedule(16, 3, 2 + int'((16 - (reference_edge + 3 - pulse_edge) % 16) % 16));
+    // At 862.5 MHz, 16 clk_ref cycles move each sample's phase error by up to a capture period. The samples
+    // are placed 25 cycles apart instead (138.00003 capture cycles), in phase with the +1 ns sample, so that
+    // port 3 sees only what remains of its +1 ns and locks.
+    if (run_period_fs == ECO_PERIOD_FS)
+      reference_schedule(25, 3, 2 + int'((25 - (reference_edge + 3 - pulse_edge) % 25) % 25));
+    else
+      reference_schedule(16, 3, 2 + int'((16 - (reference_edge + 3 - pulse_edge) % 16) % 16));
     wait_delivered(delivered_samples + 3);
     capture_wait(20);
     require(st_lock == 4'hF, $sformatf("bench: st_lock %b before the large error", st_lock));
@@ -1642,6 +1655,11 @@
       receive_streams[port] = '{1, 2, 3, 64, 65};
     end
     reference_schedule(12, 100_000, 2);
+
+    // A NOM write leaves local time unknown until the first sample jumps. Receive traffic waits for that
+    // jump, because a snapshot at full load needs every event of its stream.
+    all_ports_traffic(100, 0);
+    while (!model_time_known.and()) @(posedge clk_cap);
     all_ports_traffic(100, 90);
     wait_delivered(2);
 
