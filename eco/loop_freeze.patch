diff -ru a/model/cpr_model.sv b/model/cpr_model.sv
--- a/model/cpr_model.sv	2026-12-23 02:32:38.984986457 +0000
+++ b/model/cpr_model.sv	2026-12-23 02:32:39.102635406 +0000
@@ -86,6 +86,7 @@
     int g;
     int alpha;
     bit hold;
+    bit freeze;
     bit enable[SUBCARRIERS];
     int delay[SUBCARRIERS];
 
@@ -148,6 +149,7 @@
       g = 16'h0020;
       alpha = 4;
       hold = 0;
+      freeze = 0;
       for (int k = 0; k < SUBCARRIERS; k++) begin
         enable[k] = 1;
         delay[k] = 0;
@@ -207,7 +209,7 @@
         8'h03: return ki;
         8'h04: return g;
         8'h05: return alpha;
-        8'h06: return hold;
+        8'h06: return hold | (freeze << 2);
         8'h07: return (freq_at_limit() ? 1 : 0) | ((freq_limit_seen || freq_at_limit()) ? 2 : 0);
         8'h08: return theta & 16'hffff;
         8'h09: return (theta >> 16) & 8'hff;
@@ -368,7 +370,7 @@
           if (next_freq > F_MAX) next_freq = F_MAX;
           if (next_freq < F_MIN) next_freq = F_MIN;
           theta = int'(next_theta);
-          freq = int'(next_freq);
+          if (!freeze) freq = int'(next_freq);
           t = ((c - 9) % HISTORY + HISTORY) % HISTORY;
           for (int k = 0; k < SUBCARRIERS; k++)
             if (!flagged[k][t])
@@ -457,7 +459,10 @@
         8'h03: ki = data & 16'hffff;
         8'h04: g = data & 16'hffff;
         8'h05: alpha = data & 4'hf;
-        8'h06: hold = data[0];
+        8'h06: begin
+          hold = data[0];
+          freeze = data[2];
+        end
         default: ;
       endcase
     endfunction
diff -ru a/rtl/cpr.sv b/rtl/cpr.sv
--- a/rtl/cpr.sv	2026-12-23 02:32:38.984574033 +0000
+++ b/rtl/cpr.sv	2026-12-23 02:32:39.102459756 +0000
@@ -184,6 +184,7 @@
   logic [15:0] integral_gain;
   logic [15:0] tracker_gain;
   logic        loop_hold;
+  logic        loop_freeze;
   logic        loop_clear;
   logic [23:0] theta;
   logic [23:0] freq;
@@ -204,6 +205,7 @@
     .integral_gain (integral_gain),
     .tracker_gain  (tracker_gain),
     .loop_hold     (loop_hold),
+    .loop_freeze   (loop_freeze),
     .loop_clear    (loop_clear),
     .read_data     (read_data[SOURCES-1])
   );
@@ -231,6 +233,7 @@
     .kp_term (kp_term),
     .ki_term (ki_term),
     .hold    (loop_hold),
+    .freeze  (loop_freeze),
     .clear   (loop_clear),
     .theta   (theta),
     .freq    (freq)
diff -ru a/rtl/cpr_loop_filter.sv b/rtl/cpr_loop_filter.sv
--- a/rtl/cpr_loop_filter.sv	2026-12-23 02:32:38.984760343 +0000
+++ b/rtl/cpr_loop_filter.sv	2026-12-23 02:32:39.102326416 +0000
@@ -4,6 +4,7 @@
   input  logic [19:0] kp_term,
   input  logic [15:0] ki_term,
   input  logic        hold,
+  input  logic        freeze,
   input  logic        clear,
   output logic [23:0] theta,
   output logic [23:0] freq
@@ -37,9 +38,16 @@
   always_ff @(posedge clk) begin
     if (rst || clear) begin
       theta_q <= '0;
-      freq_q <= '0;
     end else if (!hold) begin
       theta_q <= theta_next;
+    end
+  end
+
+  // freeze keeps f while theta goes on tracking
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      freq_q <= '0;
+    end else if (!hold && !freeze) begin
       freq_q <= freq_next;
     end
   end
diff -ru a/rtl/cpr_registers.sv b/rtl/cpr_registers.sv
--- a/rtl/cpr_registers.sv	2026-12-23 02:32:38.984818201 +0000
+++ b/rtl/cpr_registers.sv	2026-12-23 02:32:39.102156087 +0000
@@ -14,6 +14,7 @@
   output logic [15:0] integral_gain,
   output logic [15:0] tracker_gain,
   output logic        loop_hold,
+  output logic        loop_freeze,
   output logic        loop_clear,
   output logic [63:0] read_data
 );
@@ -26,6 +27,7 @@
   logic [15:0] g_q;
   logic [3:0]  alpha_q;
   logic        hold_q;
+  logic        freeze_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -34,13 +36,17 @@
       g_q <= 16'h0020;
       alpha_q <= 4'd4;
       hold_q <= 1'b0;
+      freeze_q <= 1'b0;
     end else if (cfg_write) begin
       case (cfg_address)
         8'h02: kp_q <= cfg_data;
         8'h03: ki_q <= cfg_data;
         8'h04: g_q <= cfg_data;
         8'h05: alpha_q <= cfg_data[3:0];
-        8'h06: hold_q <= cfg_data[0];
+        8'h06: begin
+          hold_q <= cfg_data[0];
+          freeze_q <= cfg_data[2];
+        end
         default: ;
       endcase
     end
@@ -50,6 +56,7 @@
   assign integral_gain = ki_q;
   assign tracker_gain = g_q;
   assign loop_hold = hold_q;
+  assign loop_freeze = freeze_q;
 
   // clear acts in the cycle the bus carries it and is not stored
   assign loop_clear = cfg_write && cfg_address == 8'h06 && cfg_data[1];
@@ -106,7 +113,7 @@
         8'h03: slots[16*i +: 16] = ki_q;
         8'h04: slots[16*i +: 16] = g_q;
         8'h05: slots[16*i +: 16] = {12'h000, alpha_q};
-        8'h06: slots[16*i +: 16] = {15'h0000, hold_q};
+        8'h06: slots[16*i +: 16] = {13'h0000, freeze_q, 1'b0, hold_q};
         8'h07: slots[16*i +: 16] = {14'h0000, freq_limit_seen_q || freq_limit, freq_limit};
         8'h08: slots[16*i +: 16] = theta[15:0];
         8'h09: slots[16*i +: 16] = {8'h00, theta[23:16]};
diff -ru a/tb/cpr_tb.sv b/tb/cpr_tb.sv
--- a/tb/cpr_tb.sv	2026-12-23 02:36:14.983981909 +0000
+++ b/tb/cpr_tb.sv	2026-12-23 02:48:35.908479133 +0000
@@ -122,6 +122,11 @@
   int write_plan_count[$];
   int write_plan_value[$];
 
+  // steps of the loop at a split error, for the freeze cases
+  int split_kp_step;
+  int split_ki_step;
+  int split_residual_step[N];
+
   function automatic int next_random();
     prng_state = prng_state ^ (prng_state << 13);
     prng_state = prng_state ^ (prng_state >> 7);
@@ -1291,6 +1296,82 @@
     run(200);
   endtask
 
+  // freeze helpers
+  function automatic int signed_24(int value);
+    return int'({{8{value[23]}}, value[23:0]});
+  endfunction
+
+  // theta and f from one snapshot
+  task automatic read_loop(output int theta, output int freq, output int snapshot);
+    int words[4];
+    read_registers(8'h08, 4, words, snapshot);
+    theta = words[0] | (words[1] << 16);
+    freq = signed_24(words[2] | (words[3] << 16));
+  endtask
+
+  task automatic expect_register(string what, int address, int expected);
+    int words[4];
+    int snapshot;
+    read_registers(address, 1, words, snapshot);
+    expect_equal(what, words[0], expected);
+  endtask
+
+  // with f and the error still, theta moves by f + Kp in every cycle
+  task automatic expect_theta_step(string what, longint step);
+    int theta_first;
+    int theta_second;
+    int freq;
+    int snapshot_first;
+    int snapshot_second;
+    read_loop(theta_first, freq, snapshot_first);
+    run(20);
+    read_loop(theta_second, freq, snapshot_second);
+    expect_equal({what, ": theta step"}, (theta_second - theta_first) & 24'hffffff,
+                 int'((step * (snapshot_second - snapshot_first)) & 24'hffffff));
+  endtask
+
+  // even lanes above the level and odd lanes below it by the same spread, at one energy and smoothing shift 0,
+  // so that e is the level and every r(k) moves by a fixed step of its own
+  task automatic split_traffic(int level, int spread, int kp, int ki, int g);
+    int values[$];
+    int own;
+    values.push_back(kp);
+    values.push_back(ki);
+    values.push_back(g);
+    values.push_back(0);
+    queue_write(8'h02, values);
+    flush_tx();
+    for (int k = 0; k < N; k++) begin
+      own = (k % 2 == 0) ? level + spread : level - spread;
+      lane_mode[k] = LANE_CONSTANT;
+      lane_word[k] = make_word(own, own, 16);
+      split_residual_step[k] = int'(rnd(longint'(g) * 2 * own, 9) - rnd(longint'(g) * level, 8));
+    end
+    split_kp_step = int'(rnd(longint'(kp) * level, 8));
+    split_ki_step = int'(rnd(longint'(ki) * level, 12));
+    run(200);
+  endtask
+
+  // theta, f and every r(k) of a loop that is zero in cycle start and updates from then on, with f frozen at 0
+  // or tracking; held expects all of them to stay at zero
+  task automatic expect_loop_from(string what, int start, bit frozen, bit held);
+    int theta;
+    int freq;
+    int value;
+    int snapshot;
+    longint n;
+    read_loop(theta, freq, snapshot);
+    n = held ? 0 : snapshot - start;
+    expect_equal({what, ": theta"}, theta,
+                 int'((split_kp_step * n + (frozen ? 0 : split_ki_step * n * (n - 1) / 2)) & 24'hffffff));
+    expect_equal({what, ": f"}, freq, frozen ? 0 : int'(split_ki_step * n));
+    for (int k = 0; k < N; k++) begin
+      read_pair(8'h42 + 4 * k, value, snapshot);
+      n = held ? 0 : snapshot - start;
+      expect_equal($sformatf("%s: residual %0d", what, k), value, int'((split_residual_step[k] * n) & 24'hffffff));
+    end
+  endtask
+
   task automatic test_loop();
     int words[4];
     int snapshot;
@@ -1299,6 +1380,22 @@
     int first[N];
     int second[N];
     int values[$];
+    int theta;
+    int freq_first;
+    int freq_second;
+    int freq_frozen;
+    int snapshot_first;
+    int effect;
+    int start;
+    int moved;
+    int level;
+    int limit;
+    int pull_step;
+    int previous;
+    int guard;
+    int control_values[7] = '{16'h0004, 16'h0005, 16'h0001, 16'hfff8, 16'hfffb, 16'hffff, 16'h0000};
+    int config_words[4] = '{16'h0040, 16'h0100, 16'h0020, 0};
+    string side;
     lanes_random(5, 2047);
     write_register(8'h03, 16'h0200);
     run(300);
@@ -1379,6 +1476,227 @@
     read_registers(8'h00, 1, words, snapshot);
     expect_equal("id after a wrapping write", words[0], 16'h4350);
     run_with_configuration(300, 20);
+
+    // freeze during traffic, with f away from a limit
+    out_ready_percent = 100;
+    lanes_random(5, 2047);
+    write_register(8'h03, 16'h0200);
+    write_register(8'h06, 16'h0004);
+    run(10);
+    read_loop(theta_first, freq_first, snapshot);
+    read_residuals(first);
+    run_with_configuration(400, 20);
+    flush_tx();
+    read_loop(theta_second, freq_second, snapshot);
+    read_residuals(second);
+    if (freq_first == F_MAX || freq_first == F_MIN) fail("freeze in traffic: f at a limit");
+    expect_equal("freeze in traffic: f", freq_second, freq_first);
+    if (theta_second == theta_first) fail("freeze in traffic: theta does not move");
+    moved = 0;
+    for (int k = 0; k < N; k++) moved += (second[k] != first[k]);
+    if (moved == 0) fail("freeze in traffic: no residual moves");
+    expect_register("freeze in traffic: loop_control", 8'h06, 4);
+    expect_register("freeze in traffic: status", 8'h07, 0);
+
+    // hold wins over freeze
+    write_register(8'h06, 16'h0005);
+    run(10);
+    read_loop(theta_first, freq_first, snapshot);
+    read_residuals(first);
+    run_with_configuration(200, 20);
+    flush_tx();
+    read_loop(theta_second, freq_second, snapshot);
+    read_residuals(second);
+    expect_equal("hold and freeze: theta", theta_second, theta_first);
+    expect_equal("hold and freeze: f", freq_second, freq_first);
+    for (int k = 0; k < N; k++) expect_equal($sformatf("hold and freeze: residual %0d", k), second[k], first[k]);
+    expect_register("hold and freeze: loop_control", 8'h06, 5);
+    write_register(8'h06, 16'h0001);
+    run(50);
+    read_loop(theta_second, freq_second, snapshot);
+    expect_equal("hold after hold and freeze: theta", theta_second, theta_first);
+    expect_equal("hold after hold and freeze: f", freq_second, freq_first);
+    expect_register("hold after hold and freeze: loop_control", 8'h06, 1);
+    write_register(8'h06, 16'h0004);
+    run(100);
+    read_loop(theta_second, freq_second, snapshot);
+    expect_equal("freeze after hold: f", freq_second, freq_first);
+    if (theta_second == theta_first) fail("freeze after hold: theta does not move");
+
+    // freeze and its release written in the cycle of a loop update
+    split_traffic(200, 100, config_words[0], config_words[1], config_words[2]);
+    write_register(8'h06, 16'h0002);
+    start = last_accept_cycle + 3;
+    run(10);
+    expect_loop_from("clear 0x0002", start, 0, 0);
+    for (int round = 0; round < 4; round++) begin
+      read_loop(theta, freq_first, snapshot_first);
+      write_register(8'h06, 16'h0004);
+      effect = last_accept_cycle + 3;
+      read_loop(theta, freq_frozen, snapshot);
+      expect_equal("freeze write: snapshot right behind the write", snapshot, effect + 1);
+      expect_equal("freeze write: f after it takes effect", freq_frozen,
+                   freq_first + split_ki_step * (effect - snapshot_first));
+      run(random_range(10, 60));
+      read_loop(theta, freq_second, snapshot);
+      expect_equal("freeze write: f still", freq_second, freq_frozen);
+      expect_theta_step("freeze write", longint'(freq_frozen) + split_kp_step);
+      write_register(8'h06, 16'h0000);
+      effect = last_accept_cycle + 3;
+      read_loop(theta, freq_second, snapshot);
+      expect_equal("freeze release: snapshot right behind the write", snapshot, effect + 1);
+      expect_equal("freeze release: f", freq_second, freq_frozen + split_ki_step * (snapshot - effect));
+      run(random_range(1, 40));
+    end
+
+    // clears while frozen: 0x0006 keeps f frozen at 0, 0x0002 releases it, 0x0007 holds both
+    write_register(8'h06, 16'h0004);
+    run(20);
+    write_register(8'h06, 16'h0006);
+    start = last_accept_cycle + 3;
+    run(10);
+    expect_loop_from("clear 0x0006 while frozen", start, 1, 0);
+    expect_register("clear 0x0006 while frozen: loop_control", 8'h06, 4);
+    run(60);
+    expect_loop_from("clear 0x0006 while frozen, later", start, 1, 0);
+    write_register(8'h06, 16'h0002);
+    start = last_accept_cycle + 3;
+    run(10);
+    expect_loop_from("clear 0x0002 while frozen", start, 0, 0);
+    expect_register("clear 0x0002 while frozen: loop_control", 8'h06, 0);
+    write_register(8'h06, 16'h0004);
+    run(20);
+    write_register(8'h06, 16'h0007);
+    start = last_accept_cycle + 3;
+    run(10);
+    expect_loop_from("clear 0x0007 while frozen", start, 1, 1);
+    expect_register("clear 0x0007 while frozen: loop_control", 8'h06, 5);
+    run(60);
+    expect_loop_from("clear 0x0007 while frozen, later", start, 1, 1);
+    write_register(8'h06, 16'h0004);
+    start = last_accept_cycle + 3;
+    run(10);
+    expect_loop_from("freeze alone after 0x0007", start, 1, 0);
+
+    // loop_control in every answer that covers 0x06, and in reads just before and after each write
+    previous = 4;
+    foreach (control_values[i]) begin
+      rx_word.delete();
+      values.delete();
+      values.push_back(control_values[i]);
+      queue_read(8'h06, 1);
+      queue_write(8'h06, values);
+      queue_read(8'h06, 1);
+      flush_tx();
+      guard = 0;
+      while (rx_word.size() < 2 && guard < 100) begin
+        tick();
+        guard++;
+      end
+      if (rx_word.size() < 2) begin
+        fail("loop_control around a write: no answer");
+      end else begin
+        expect_equal($sformatf("loop_control read before a write of %0h", control_values[i]), rx_word[0], previous);
+        expect_equal($sformatf("loop_control read after a write of %0h", control_values[i]), rx_word[1],
+                     control_values[i] & 5);
+      end
+      rx_word.delete();
+      for (int address = 8'h03; address <= 8'h06; address++)
+        for (int count = 7 - address; count <= 4; count++) begin
+          read_registers(address, count, words, snapshot);
+          expect_equal($sformatf("loop_control after %0h in the read of %0h count %0d", control_values[i], address,
+                                 count), words[8'h06 - address], control_values[i] & 5);
+          for (int slot = 0; slot < 8'h06 - address; slot++)
+            expect_equal($sformatf("register %0h in the read of %0h count %0d", address + slot, address, count),
+                         words[slot], config_words[address + slot - 8'h02]);
+        end
+      previous = control_values[i] & 5;
+    end
+
+    // freeze at each limit with f pulled the other way, and status read
+    write_register(8'h03, 16'hffff);
+    for (int upper = 1; upper >= 0; upper--) begin
+      side = upper ? "upper limit" : "lower limit";
+      level = upper ? 2047 : -2047;
+      limit = upper ? F_MAX : F_MIN;
+      pull_step = int'(rnd(64'sd65535 * -level, 12));
+      lanes_constant(level, level, 16);
+      run(700);
+      read_loop(theta, freq_first, snapshot);
+      expect_equal({side, ": f before the freeze"}, freq_first, limit);
+      write_register(8'h06, 16'h0004);
+      lanes_constant(-level, -level, 16);
+      run(60);
+      expect_register({side, ": status while frozen"}, 8'h07, 3);
+      expect_register({side, ": status read again while frozen"}, 8'h07, 3);
+      read_loop(theta, freq_first, snapshot);
+      expect_equal({side, ": f frozen"}, freq_first, limit);
+      expect_theta_step(side, longint'(limit) + rnd(64'sd64 * -level, 8));
+      read_registers(8'h06, 2, words, snapshot);
+      expect_equal({side, ": loop_control with status"}, words[0], 4);
+      expect_equal({side, ": status with loop_control"}, words[1], 3);
+      write_register(8'h06, 16'h0000);
+      effect = last_accept_cycle + 3;
+      read_registers(8'h07, 1, words, snapshot);
+      expect_equal({side, ": status snapshot right behind the release"}, snapshot, effect + 1);
+      expect_equal({side, ": status after the release"}, words[0], 2);
+      read_loop(theta, freq_first, snapshot);
+      expect_equal({side, ": f after the release"}, freq_first, limit + pull_step * (snapshot - effect));
+      expect_register({side, ": status once reported"}, 8'h07, 0);
+    end
+
+    // reset alone in mid-traffic with freeze set, then a read of loop_control in cycle 0
+    lanes_random(5, 2047);
+    write_register(8'h03, 16'h0200);
+    write_register(8'h06, 16'h0004);
+    run_with_configuration(200, 20);
+    reset_for(3);
+    queue_read(8'h06, 1);
+    last_read_accept = -1;
+    while (model.in_reset) tick();
+    rx_word.delete();
+    tick();
+    expect_equal("reset with freeze set: cycle of the first read", last_read_accept, 0);
+    lanes_constant(200, 200, 16);
+    for (int i = 0; i < 20 && rx_word.size() < 1; i++) tick();
+    if (rx_word.size() < 1) fail("reset with freeze set: no answer to the read in cycle 0");
+    else expect_equal("reset with freeze set: loop_control read in cycle 0", rx_word[0], 0);
+    rx_word.delete();
+    write_register(8'h03, 16'h0100);
+    run(200);
+    read_loop(theta, freq_first, snapshot_first);
+    run(20);
+    read_loop(theta, freq_second, snapshot);
+    expect_equal("reset with freeze set: f tracks", freq_second - freq_first,
+                 int'(rnd(64'sd256 * 200, 12)) * (snapshot - snapshot_first));
+
+    // reset with hold and freeze set, then a write of freeze alone from cycle 0
+    lanes_random(5, 2047);
+    write_register(8'h06, 16'h0005);
+    run_with_configuration(100, 20);
+    reset_for(2);
+    values.delete();
+    values.push_back(16'h0004);
+    queue_write(8'h06, values);
+    queue_read(8'h06, 1);
+    last_accept_cycle = -1;
+    while (model.in_reset) tick();
+    rx_word.delete();
+    tick();
+    expect_equal("freeze written after reset: cycle of the header", last_accept_cycle, 0);
+    lanes_constant(200, 200, 16);
+    for (int i = 0; i < 20 && rx_word.size() < 1; i++) tick();
+    if (rx_word.size() < 1) fail("freeze written after reset: no answer");
+    else expect_equal("freeze written after reset: loop_control", rx_word[0], 4);
+    rx_word.delete();
+    write_register(8'h03, 16'h0100);
+    run(200);
+    read_loop(theta, freq_first, snapshot);
+    expect_equal("freeze written after reset: f", freq_first, 0);
+    expect_theta_step("freeze written after reset", rnd(64'sd64 * 200, 8));
+    write_register(8'h06, 16'h0000);
+    lanes_random(5, 2047);
+    run_with_configuration(200, 20);
   endtask
 
   task automatic test_limit_flag();
