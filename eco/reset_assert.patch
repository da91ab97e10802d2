diff -ru base/rtl/cpr_reset.sv new/rtl/cpr_reset.sv
--- a/rtl/cpr_reset.sv
+++ b/rtl/cpr_reset.sv
@@ -23,8 +23,8 @@
     .synced_n (synced_n)
   );
 
-  // the synchroniser flops are cleared asynchronously and cannot be scanned,
-  // so scan mode takes the reset from the pin
+  // the synchroniser's first stage is cleared asynchronously and cannot be
+  // scanned, so scan mode takes the reset from the pin
   assign released = scan_mode ? rst_n : synced_n;
 
   // one register per region
@@ -49,7 +49,9 @@
   assign config_reset = config_reset_q;
 
   // the port registers follow the synchroniser in every mode, so that rst_n
-  // reaches no register but the region resets through the scan bypass
+  // reaches no register but the region resets through the scan bypass; out
+  // of scan mode they and the region registers take the assertion and the
+  // release at the same edge
   assign active_next = synced_n;
 
   // port copies of the lane and north resets, one beside each pin group,
diff -ru base/rtl/cpr_reset_sync.sv new/rtl/cpr_reset_sync.sv
--- a/rtl/cpr_reset_sync.sv
+++ b/rtl/cpr_reset_sync.sv
@@ -7,16 +7,23 @@
   logic first_q;
   logic second_q;
 
+  // rst_n clears the first stage alone, at any time in a cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       first_q <= 1'b0;
-      second_q <= 1'b0;
     end else begin
       first_q <= 1'b1;
-      second_q <= first_q;
     end
   end
 
+  // The second stage has no clear, so it takes both the assertion and the
+  // release of the first at a clock edge, and every register behind it
+  // samples a synchronous signal. It is the one register that samples the
+  // first stage.
+  always_ff @(posedge clk) begin
+    second_q <= first_q;
+  end
+
   assign synced_n = second_q;
 
 endmodule
--- a/model/cpr_model.sv
+++ b/model/cpr_model.sv
@@ -75,6 +75,7 @@
     bit sync2;
     bit region_out;
     bit sync_known;
+    bit sync2_known;
 
     // cycle since reset, and the total of edges seen
     int cycle;
@@ -132,6 +133,7 @@
 
     function new();
       sync_known = 0;
+      sync2_known = 0;
       control_known = 0;
       data_known = 0;
       first_reset_cycle = 0;
@@ -237,22 +239,20 @@
                        bit [SUBCARRIERS-1:0] lane_valid, bit [32*SUBCARRIERS-1:0] lane_data,
                        bit cfg_in_valid, bit [15:0] cfg_in_data, bit cfg_out_ready);
       bit next_region;
+      bit next_known;
       bit was_in_reset;
 
-      // synchroniser, cleared asynchronously
+      // synchroniser: rst_n clears the first stage alone, and the second
+      // stage samples the first at every edge
       if (rst_low_seen) begin
         sync1 = 0;
-        sync2 = 0;
         sync_known = 1;
       end
       next_region = sync2;
-      if (rst_at_edge) begin
-        sync2 = sync1;
-        sync1 = 1;
-      end else begin
-        sync1 = 0;
-        sync2 = 0;
-      end
+      next_known = sync2_known;
+      sync2 = sync1;
+      sync2_known = sync_known;
+      sync1 = rst_at_edge;
 
       // registers, known from the first edge in reset
       if (control_known && in_reset) begin
@@ -263,7 +263,7 @@
       end
 
       was_in_reset = in_reset;
-      control_known = sync_known;
+      control_known = next_known;
       region_out = next_region;
       in_reset = !region_out;
       first_reset_cycle = in_reset && !was_in_reset;
--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -72,6 +72,14 @@
   bit short_pulse;
   logic pulse_start;
 
+  // reset as seen at the pins, bit 0 of low_history for the last cycle
+  bit [1:0] low_history;
+  longint fall_edge;
+  longint rise_edge;
+  longint closed_first;
+  longint closed_last;
+  int closed_count;
+
   // lane stimulus
   int lane_mode[N];
   int gap_percent[N];
@@ -178,6 +186,27 @@
     end
   endfunction
 
+  // rst_n low at any time in cycle x - 2 puts the block in reset in cycle x,
+  // in scan mode too for the ports
+  function automatic void check_reset_timing();
+    bit closed;
+    bit expected;
+    if (edges < 2) return;
+    expected = low_history[1];
+    closed = lane_ready === '0 && phase_valid === '0 && cfg_in_ready === 1'b0 && cfg_out_valid === 1'b0;
+    if (closed) begin
+      if (closed_first < 0) closed_first = edges;
+      closed_last = edges;
+      closed_count++;
+    end
+    if (model.in_reset != expected)
+      fail($sformatf("reset timing: model %0s reset two cycles after rst_n was %0s", model.in_reset ? "in" : "out of",
+                     expected ? "low" : "high"));
+    if (expected && !closed) fail("reset timing: a port open two cycles after rst_n was low");
+    if (!expected && (lane_ready !== '1 || phase_valid !== '1))
+      fail("reset timing: lane_ready or phase_valid low two cycles after rst_n was high");
+  endfunction
+
   function automatic void mismatch_report(string signal, string where, logic [255:0] expected, logic [255:0] seen);
     errors++;
     if (mismatches < MAX_MISMATCHES)
@@ -239,6 +268,7 @@
     bit in_accept;
     bit out_pop;
     compare_outputs();
+    check_reset_timing();
     seen_phase = phase_data;
     seen_cycle = model.in_reset ? -1 : model.cycle;
     if (model.data_known && !model.in_reset && model.cycle == watch_cycle) watched_theta = model.theta;
@@ -274,6 +304,10 @@
       end
     end
 
+    if (low_seen && !low_history[0]) fall_edge = edges;
+    if (low_seen && (short_pulse || reset_next)) rise_edge = edges;
+    low_history = {low_history[0], low_seen};
+
     model.step(low_seen, short_pulse ? 1'b1 : reset_next, lane_valid, lane_data,
                cfg_in_valid, cfg_in_data, cfg_out_ready);
     short_pulse = 0;
@@ -428,10 +462,11 @@
     tick();
   endtask
 
+  // rst_n low in the last cycle reaches the block two cycles later, so it counts too
   task automatic wait_out_of_reset();
     int guard;
     guard = 0;
-    while ((model.in_reset || !model.data_known) && guard < 100) begin
+    while ((model.in_reset || !model.data_known || low_history[0]) && guard < 100) begin
       tick();
       guard++;
     end
@@ -746,7 +781,10 @@
   endtask
 
   task automatic test_reset();
-    int released;
+    int opened;
+    int moved[2];
+    int entry;
+    logic [31:0] entry_word;
     int delays[N];
     int words[4];
     int snapshot;
@@ -779,6 +817,45 @@
     expect_equal("reset: g written from cycle 0", words[0], 16'h4000);
     for (int k = 0; k < N; k++) lane_delay[k] = 0;
 
+    // in the cycle after rst_n falls every port still transfers, with an
+    // answer waiting, and the ports close in the cycle after that
+    out_ready_percent = 0;
+    queue_read(8'h00, 2);
+    flush_tx();
+    while (model.queue.size() < 2) tick();
+    reset_next = 0;
+    tick();
+    entry = model.cycle;
+    entry_word = make_word(700, -700, 16);
+    lane_word[1] = entry_word;
+    values.delete();
+    values.push_back(16'h1234);
+    queue_write(8'h04, values);
+    out_ready_percent = 100;
+    last_accept_cycle = -1;
+    rx_word.delete();
+    tick();
+    if (lane_ready !== '1 || phase_valid !== '1)
+      fail("reset entry: lane_ready or phase_valid low in the cycle after rst_n falls");
+    if (cfg_in_ready !== 1'b1) fail("reset entry: cfg_in_ready low in the cycle after rst_n falls");
+    if (cfg_out_valid !== 1'b1) fail("reset entry: cfg_out_valid low in the cycle after rst_n falls");
+    expect_equal("reset entry: cycle of the header", last_accept_cycle, entry);
+    if (model.expect_header) fail("reset entry: header of the cycle after rst_n falls not decoded");
+    expect_equal("reset entry: lane word of the cycle after rst_n falls in the line", model.line[1][entry % RING],
+                 capture_word(entry_word));
+    expect_equal("reset entry: the one answer word of the cycle after rst_n falls",
+                 (rx_word.size() == 1) ? rx_word[0] : -1, 16'h4350);
+    lane_word[1] = make_word(0, 0, 16);
+    tick();
+    if (lane_ready !== '0 || phase_valid !== '0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)
+      fail("reset entry: a port open two cycles after rst_n falls");
+    if (tx_word.size() != 1)
+      fail($sformatf("reset entry: %0d words left two cycles after rst_n falls, not the data word alone", tx_word.size()));
+    reset_next = 1;
+    drop_configuration();
+    wait_out_of_reset();
+    out_ready_percent = 80;
+
     // reset in the middle of a write packet
     lanes_random(5, 2047);
     run(100);
@@ -834,17 +911,45 @@
     for (int k = 0; k < N; k++) lane_delay[k] = 0;
     run_with_configuration(300, 10);
 
-    // scan mode takes the reset from rst_n directly, so the model is set aside until a functional reset
+    // scan mode takes the region resets from rst_n at the edge and the ports
+    // from the synchroniser, so the model is set aside until a functional reset
     compare_enabled = 0;
     scan_mode = 1'b1;
-    reset_for(4);
+    run(2);
+    reset_next = 0;
+    drop_configuration();
+    tick();
+    tick();
+    if (lane_ready !== '1 || phase_valid !== '1)
+      fail("scan mode: lane_ready or phase_valid low in the cycle after rst_n falls");
+    if (phase_data === '0) fail("scan mode: phase_data 0 ahead of the reset, so the logic's entry is not seen");
+    tick();
     if (lane_ready !== '0) fail("scan mode: lanes ready while rst_n is low");
-    released = -1;
-    for (int i = 0; i < 8 && released < 0; i++) begin
+    if (phase_data !== '0) fail("scan mode: logic not in reset in the cycle after rst_n falls");
+
+    // the lane capture takes every valid word once its region is out of
+    // reset, so a word offered while lane_ready is still low shows the release
+    lanes_constant(0, 0, 16);
+    run(2);
+    reset_next = 1;
+    lane_word[0] = make_word(2047, 2047, 16);
+    tick();
+    lane_word[0] = make_word(0, 0, 16);
+    lane_word[1] = make_word(2047, 2047, 16);
+    tick();
+    lane_word[1] = make_word(0, 0, 16);
+    opened = -1;
+    moved = '{-1, -1};
+    for (int i = 2; i <= 24; i++) begin
       tick();
-      if (lane_ready === '1) released = i;
-    end
-    if (released < 0) fail("scan mode: block still in reset after rst_n rose");
+      if (opened < 0 && lane_ready === '1) opened = i;
+      for (int k = 0; k < 2; k++)
+        if (moved[k] < 0 && phase_data[16*k +: 16] !== 16'h0000) moved[k] = i;
+    end
+    expect_equal("scan mode: cycles from the rise of rst_n to open ports", opened, 3);
+    expect_equal("scan mode: cycles from the rise of rst_n to the phase of a word offered one cycle later", moved[1],
+                 17);
+    expect_equal("scan mode: cycle at which a word offered as rst_n rises moves the phase", moved[0], -1);
     run(50);
     read_registers(8'h00, 1, words, snapshot);
     expect_equal("scan mode: identifier read after reset", words[0], 16'h4350);
@@ -867,6 +972,8 @@
     run_with_configuration(300, 10);
     for (int round = 0; round < 6; round++) begin
       while (model.cycle % 32 != 5 + 4 * round) tick();
+      closed_first = -1;
+      closed_count = 0;
       case (round)
         0: reset_pulse();
         1: reset_for(1);
@@ -884,6 +991,13 @@
         expect_equal("short reset: weight", words[1], 0);
         expect_equal("short reset: residual", words[2] | (words[3] << 16), 0);
       end
+      expect_equal($sformatf("short reset %0d: first cycle with the ports closed, from the fall of rst_n", round),
+                   closed_first - fall_edge, 2);
+      expect_equal($sformatf("short reset %0d: cycle 0, from the rise of rst_n", round), closed_last + 1 - rise_edge, 3);
+      if (round == 0 || round == 4)
+        expect_equal($sformatf("short reset %0d: cycles in reset after a pulse between two edges", round), closed_count, 1);
+      else
+        expect_equal($sformatf("short reset %0d: cycles in reset", round), closed_count, rise_edge - fall_edge + 1);
       run_with_configuration(200, 10);
       program_delays(delays);
       run_with_configuration(100, 10);
@@ -1572,6 +1686,12 @@
     reset_next = 1'b0;
     short_pulse = 1'b0;
     pulse_start = 1'b0;
+    low_history = '0;
+    fall_edge = -1;
+    rise_edge = -1;
+    closed_first = -1;
+    closed_last = -1;
+    closed_count = 0;
     lane_valid = '0;
     lane_data = '0;
     cfg_in_valid = 1'b0;
