diff -ruN a/model/cpr_model.sv b/model/cpr_model.sv
--- a/model/cpr_model.sv
+++ b/model/cpr_model.sv
@@ -115,6 +115,7 @@
     int theta_delayed;
     int freq;
     int residual[SUBCARRIERS];
+    bit freq_limit_seen;
 
     // configuration front end
     bit expect_header;
@@ -174,6 +175,7 @@
       theta = 0;
       theta_delayed = 0;
       freq = 0;
+      freq_limit_seen = 0;
       phase_data = '0;
       expect_header = 1;
       words_left = 0;
@@ -183,6 +185,10 @@
       queue.delete();
     endfunction
 
+    function bit freq_at_limit();
+      return freq == F_MAX || freq == F_MIN;
+    endfunction
+
     function int register_value(int address);
       int k;
       if (address >= 8'h40 && address < 8'h40 + 4 * SUBCARRIERS) begin
@@ -202,7 +208,7 @@
         8'h04: return g;
         8'h05: return alpha;
         8'h06: return hold;
-        8'h07: return (freq == F_MAX || freq == F_MIN) ? 1 : 0;
+        8'h07: return (freq_at_limit() ? 1 : 0) | ((freq_limit_seen || freq_at_limit()) ? 2 : 0);
         8'h08: return theta & 16'hffff;
         8'h09: return (theta >> 16) & 8'hff;
         8'h0a: return freq & 16'hffff;
@@ -282,6 +288,7 @@
       longint next_theta;
       longint next_freq;
       bit clear_now;
+      bit status_read;
       int phase;
 
       c = cycle;
@@ -289,9 +296,15 @@
       out_pop = cfg_out_valid && cfg_out_ready;
 
       // snapshot for the read accepted three cycles ago
+      status_read = 0;
       if (read_valid[2])
-        for (int w = 0; w < read_count[2]; w++)
+        for (int w = 0; w < read_count[2]; w++) begin
           read_words[2][w] = register_value((read_addr[2] + w) % 256);
+          if ((read_addr[2] + w) % 256 == 8'h07) status_read = 1;
+        end
+
+      // a read of status clears the limit flag in its snapshot cycle and loads that cycle's limit
+      freq_limit_seen = freq_at_limit() || (freq_limit_seen && !status_read);
 
       // words leaving the delay lines
       slot = c % HISTORY;
diff -ruN a/rtl/cpr.sv b/rtl/cpr.sv
--- a/rtl/cpr.sv
+++ b/rtl/cpr.sv
@@ -64,6 +64,7 @@
   logic                    cfg_read;
   logic [7:0]              cfg_address;
   logic [15:0]             cfg_data;
+  logic [1:0]              snapshot_count;
   logic [SOURCES-1:0][63:0] read_data;
 
   cpr_config #(
@@ -82,6 +83,7 @@
     .cfg_read      (cfg_read),
     .cfg_address   (cfg_address),
     .cfg_data      (cfg_data),
+    .snapshot_count (snapshot_count),
     .read_data     (read_data)
   );
 
@@ -195,6 +197,7 @@
     .cfg_read      (cfg_read),
     .cfg_address   (cfg_address),
     .cfg_data      (cfg_data),
+    .read_count    (snapshot_count),
     .theta         (theta),
     .freq          (freq),
     .loop_gain     (loop_gain),
diff -ruN a/rtl/cpr_config.sv b/rtl/cpr_config.sv
--- a/rtl/cpr_config.sv
+++ b/rtl/cpr_config.sv
@@ -14,6 +14,7 @@
   output logic                      cfg_read,
   output logic [7:0]                cfg_address,
   output logic [15:0]               cfg_data,
+  output logic [1:0]                snapshot_count,
   input  logic [SOURCES-1:0][63:0]  read_data
 );
 
@@ -147,6 +148,9 @@
     end
   end
 
+  // count - 1 of the read whose registers are sampled in this cycle
+  assign snapshot_count = tag_count_q[1];
+
   // read-back from every source
   logic [63:0] gathered;
   logic [63:0] gathered_q;
diff -ruN a/rtl/cpr_registers.sv b/rtl/cpr_registers.sv
--- a/rtl/cpr_registers.sv
+++ b/rtl/cpr_registers.sv
@@ -7,6 +7,7 @@
   input  logic        cfg_read,
   input  logic [7:0]  cfg_address,
   input  logic [15:0] cfg_data,
+  input  logic [1:0]  read_count,
   input  logic [23:0] theta,
   input  logic [23:0] freq,
   output logic [15:0] loop_gain,
@@ -71,6 +72,26 @@
 
   assign freq_limit = freq == 24'h7fffff || freq == 24'h800000;
 
+  // A limit of f is held until a read whose answer covers status samples it.
+  // That read clears the flag in its own cycle and loads that cycle's limit,
+  // so a limit between the sample and the clear is never lost.
+  logic       freq_limit_seen_q;
+  logic [7:0] status_offset;
+  logic       status_read;
+
+  assign status_offset = 8'h07 - read_address_q;
+  assign status_read = read_q && status_offset <= 8'(read_count);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      freq_limit_seen_q <= 1'b0;
+    end else if (status_read) begin
+      freq_limit_seen_q <= freq_limit;
+    end else begin
+      freq_limit_seen_q <= freq_limit_seen_q || freq_limit;
+    end
+  end
+
   logic [63:0] slots;
 
   always_comb begin
@@ -86,7 +107,7 @@
         8'h04: slots[16*i +: 16] = g_q;
         8'h05: slots[16*i +: 16] = {12'h000, alpha_q};
         8'h06: slots[16*i +: 16] = {15'h0000, hold_q};
-        8'h07: slots[16*i +: 16] = {15'h0000, freq_limit};
+        8'h07: slots[16*i +: 16] = {14'h0000, freq_limit_seen_q || freq_limit, freq_limit};
         8'h08: slots[16*i +: 16] = theta[15:0];
         8'h09: slots[16*i +: 16] = {8'h00, theta[23:16]};
         8'h0a: slots[16*i +: 16] = freq[15:0];
diff -ruN a/tb/cpr_tb.sv b/tb/cpr_tb.sv
--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -13,6 +13,9 @@
   localparam int MAX_MISMATCHES = 40;
   localparam longint WATCHDOG_CYCLES = 60000;
 
+  // a lane word accepted in cycle a moves f in cycle a + 14 at D = 0
+  localparam int WORD_TO_FREQ = 14;
+
   localparam int LANE_RANDOM = 0;
   localparam int LANE_SILENT = 1;
   localparam int LANE_CONSTANT = 2;
@@ -104,6 +107,21 @@
   logic [16*N-1:0] seen_phase;
   int seen_cycle;
 
+  // limit flag plan, in model cycles
+  string flag_case;
+  bit flag_upper;
+  int limit_plan[$];
+  int push_plan[$];
+  int pull_plan[$];
+  int read_plan[$];
+  int read_plan_address[$];
+  int read_plan_count[$];
+  int read_plan_expected[$];
+  int write_plan[$];
+  int write_plan_address[$];
+  int write_plan_count[$];
+  int write_plan_value[$];
+
   function automatic int next_random();
     prng_state = prng_state ^ (prng_state << 13);
     prng_state = prng_state ^ (prng_state >> 7);
@@ -554,6 +572,159 @@
     $display("FIGURE throughput_pct %0.1f", throughput);
   endfunction
 
+  // limit flag helpers
+  function automatic bit listed(int values[$], int value);
+    foreach (values[i]) if (values[i] == value) return 1;
+    return 0;
+  endfunction
+
+  // the same word on every lane, toward the limit under test (1), away from it (-1) or at rest (0)
+  function automatic logic [31:0] flag_word(int direction);
+    int level;
+    level = flag_upper ? 2047 * direction : -2047 * direction;
+    return make_word(level, level, 16);
+  endfunction
+
+  // f is one step short of the limit at rest, so one push reaches it exactly and one pull leaves it
+  function automatic void plan_saturation(int cycle, bit pull_back);
+    limit_plan.push_back(cycle);
+    push_plan.push_back(cycle - WORD_TO_FREQ);
+    if (pull_back) pull_plan.push_back(cycle - WORD_TO_FREQ + 1);
+  endfunction
+
+  // expected is the status word of the answer, or -1 for a read that does not reach status
+  function automatic void plan_read(int snapshot, int address, int count, int expected);
+    read_plan.push_back(snapshot - 3);
+    read_plan_address.push_back(address);
+    read_plan_count.push_back(count);
+    read_plan_expected.push_back(expected);
+  endfunction
+
+  // the header goes out in the given cycle, so its first data word takes effect four cycles later
+  function automatic void plan_write(int cycle, int address, int count, int value);
+    write_plan.push_back(cycle);
+    write_plan_address.push_back(address);
+    write_plan_count.push_back(count);
+    write_plan_value.push_back(value);
+  endfunction
+
+  task automatic start_flag_plan(string name, output int base);
+    int guard;
+    flag_case = name;
+    guard = 0;
+    while ((tx_word.size() > 0 || model.queued_and_pending() > 0) && guard < 200) begin
+      tick();
+      guard++;
+    end
+    base = model.cycle + WORD_TO_FREQ + 8;
+  endtask
+
+  // f must be at a limit in every cycle up to limit_until and in the planned cycles, and nowhere else
+  task automatic run_flag_plan(int last_cycle, int limit_until);
+    int c;
+    int words;
+    int index;
+    int slot;
+    int guard;
+    int values[$];
+    bit expected_limit;
+    words = 0;
+    foreach (read_plan_count[i]) words += read_plan_count[i];
+    rx_word.delete();
+    while (model.cycle <= last_cycle) begin
+      c = model.cycle;
+      for (int k = 0; k < N; k++)
+        lane_word[k] = flag_word(listed(push_plan, c) ? 1 : listed(pull_plan, c) ? -1 : 0);
+      foreach (write_plan[i])
+        if (write_plan[i] == c) begin
+          values.delete();
+          for (int w = 0; w < write_plan_count[i]; w++) values.push_back(write_plan_value[i]);
+          queue_write(write_plan_address[i], values);
+        end
+      foreach (read_plan[i])
+        if (read_plan[i] == c) queue_read(read_plan_address[i], read_plan_count[i]);
+      tick();
+      if (listed(read_plan, c) && last_read_accept != c)
+        fail($sformatf("%s: read planned for cycle %0d not accepted", flag_case, c));
+      expected_limit = model.cycle <= limit_until || listed(limit_plan, model.cycle);
+      if (model.freq_at_limit() != expected_limit)
+        fail($sformatf("%s: f %s a limit in cycle %0d", flag_case, expected_limit ? "not at" : "at", model.cycle));
+    end
+
+    out_ready_percent = 100;
+    guard = 0;
+    while (rx_word.size() < words && guard < 100) begin
+      tick();
+      guard++;
+    end
+    if (rx_word.size() < words) fail($sformatf("%s: %0d of %0d answer words", flag_case, rx_word.size(), words));
+    index = 0;
+    foreach (read_plan[i]) begin
+      slot = (8'h07 - read_plan_address[i]) & 8'hff;
+      if (read_plan_expected[i] >= 0) begin
+        if (slot >= read_plan_count[i] || index + slot >= rx_word.size())
+          fail($sformatf("%s: no status word for the read with snapshot %0d", flag_case, read_plan[i] + 3));
+        else
+          expect_equal($sformatf("%s: status in the read of %0h count %0d with snapshot %0d", flag_case,
+                                 read_plan_address[i], read_plan_count[i], read_plan[i] + 3),
+                       rx_word[index + slot], read_plan_expected[i]);
+      end
+      index += read_plan_count[i];
+    end
+    rx_word.delete();
+
+    limit_plan.delete();
+    push_plan.delete();
+    pull_plan.delete();
+    read_plan.delete();
+    read_plan_address.delete();
+    read_plan_count.delete();
+    read_plan_expected.delete();
+    write_plan.delete();
+    write_plan_address.delete();
+    write_plan_count.delete();
+    write_plan_value.delete();
+  endtask
+
+  // full error on every lane until f reaches the limit under test, where it then stays
+  task automatic drive_to_limit();
+    int guard;
+    for (int k = 0; k < N; k++) lane_word[k] = flag_word(1);
+    guard = 0;
+    while (!model.freq_at_limit() && guard < 2000) begin
+      tick();
+      guard++;
+    end
+    if (!model.freq_at_limit()) fail("limit flag: f never reaches its limit");
+    for (int k = 0; k < N; k++) lane_word[k] = flag_word(0);
+    run(WORD_TO_FREQ + 4);
+  endtask
+
+  // reads while f stays at the limit, then f leaves it between two reads
+  task automatic held_at_limit(string name);
+    int base;
+    start_flag_plan({name, ": reads while f stays at the limit"}, base);
+    for (int i = 0; i < 4; i++) plan_read(base + i, 8'h07, 1, 3);
+    plan_read(base + 10, 8'h04, 4, 3);
+    plan_read(base + 20, 8'h05, 2, -1);
+    plan_read(base + 30, 8'h06, 4, 3);
+    run_flag_plan(base + 40, base + 41);
+
+    start_flag_plan({name, ": f leaves the limit"}, base);
+    pull_plan.push_back(base + 10 - WORD_TO_FREQ + 1);
+    plan_read(base + 5, 8'h07, 1, 3);
+    plan_read(base + 20, 8'h07, 1, 2);
+    plan_read(base + 30, 8'h07, 1, 0);
+    run_flag_plan(base + 35, base + 10);
+
+    start_flag_plan({name, ": one-cycle saturation between two reads"}, base);
+    plan_read(base, 8'h07, 1, 0);
+    plan_saturation(base + 60, 1);
+    plan_read(base + 150, 8'h07, 1, 2);
+    plan_read(base + 160, 8'h07, 1, 0);
+    run_flag_plan(base + 165, -1);
+  endtask
+
   // tests
 
   task automatic test_workload();
@@ -957,7 +1128,7 @@
     write_register(8'h05, 0);
     run(700);
     read_registers(8'h07, 1, words, snapshot);
-    expect_equal("status at the upper limit", words[0], 1);
+    expect_equal("status at the upper limit", words[0], 3);
     read_pair(8'h0a, freq_first, snapshot);
     expect_equal("f at the upper limit", freq_first, 24'h7fffff);
     read_weights(weights);
@@ -1210,6 +1381,173 @@
     run_with_configuration(300, 20);
   endtask
 
+  task automatic test_limit_flag();
+    int words[4];
+    int snapshot;
+    int base;
+    int periods[3] = '{1, 2, 9};
+    int period;
+    int expected[5];
+    int choice;
+    int cover_address[$];
+    int cover_count[$];
+    int short_address[$];
+    int short_count[$];
+
+    // the reads that reach status and those that do not
+    for (int address = 8'h04; address <= 8'h07; address++)
+      for (int count = 8 - address; count <= 4; count++) begin
+        cover_address.push_back(address);
+        cover_count.push_back(count);
+      end
+    for (int address = 8'h04; address <= 8'h06; address++)
+      for (int count = 1; count <= 7 - address; count++) begin
+        short_address.push_back(address);
+        short_count.push_back(count);
+      end
+    for (int count = 1; count <= 4; count++) begin
+      short_address.push_back(8'h08);
+      short_count.push_back(count);
+    end
+    short_address.push_back(8'hfe);
+    short_count.push_back(4);
+    short_address.push_back(8'h00);
+    short_count.push_back(4);
+
+    // equal weights, instant smoothing and the largest integral gain, so every lane word moves f by one fixed step
+    out_ready_percent = 100;
+    lanes_constant(0, 0, 16);
+    write_register(8'h05, 0);
+    write_register(8'h03, 16'hffff);
+    run(150);
+    read_registers(8'h07, 1, words, snapshot);
+    expect_equal("limit flag: status before any limit", words[0], 0);
+
+    // upper limit
+    flag_upper = 1;
+    drive_to_limit();
+    held_at_limit("upper limit");
+
+    // a saturation in every cycle from one snapshot to the next
+    foreach (periods[p]) begin
+      period = periods[p];
+      for (int offset = 0; offset <= period; offset++) begin
+        start_flag_plan($sformatf("saturation %0d cycles after a snapshot, reads %0d apart", offset, period), base);
+        expected[0] = 0;
+        expected[1] = (offset == 0) ? 3 : 0;
+        expected[2] = (offset == period) ? 3 : 2;
+        expected[3] = (offset == period) ? 2 : 0;
+        expected[4] = 0;
+        for (int i = 0; i < 5; i++) begin
+          choice = (period >= 6) ? (5 * offset + i) % cover_address.size() : 6;
+          plan_read(base + i * period, cover_address[choice], cover_count[choice], expected[i]);
+        end
+        plan_saturation(base + period + offset, 1);
+        run_flag_plan(base + 4 * period + 2, -1);
+      end
+    end
+
+    // every read that reaches status clears the flag in its own snapshot cycle
+    foreach (cover_address[i])
+      for (int offset = 0; offset <= 4; offset += 4) begin
+        start_flag_plan($sformatf("read of %0h count %0d, %0d cycles after a saturation", cover_address[i],
+                                  cover_count[i], offset), base);
+        plan_saturation(base, 1);
+        plan_read(base + offset, cover_address[i], cover_count[i], (offset == 0) ? 3 : 2);
+        plan_read(base + 12, 8'h07, 1, (offset == 0) ? 2 : 0);
+        run_flag_plan(base + 16, -1);
+      end
+
+    // reads that stop short of status or start after it leave the flag alone
+    foreach (short_address[i]) begin
+      start_flag_plan($sformatf("read of %0h count %0d after a saturation", short_address[i], short_count[i]), base);
+      plan_saturation(base, 1);
+      plan_read(base + 2, short_address[i], short_count[i], -1);
+      plan_read(base + 12, 8'h07, 1, 2);
+      run_flag_plan(base + 16, -1);
+    end
+
+    // writes to status are ignored
+    start_flag_plan("write to status with the flag set", base);
+    plan_saturation(base, 1);
+    plan_write(base + 2, 8'h07, 1, 16'hffff);
+    plan_read(base + 14, 8'h07, 1, 2);
+    plan_read(base + 20, 8'h07, 1, 0);
+    run_flag_plan(base + 24, -1);
+
+    start_flag_plan("write to status with the flag clear", base);
+    plan_read(base, 8'h07, 1, 0);
+    plan_write(base + 2, 8'h07, 1, 16'hffff);
+    plan_read(base + 14, 8'h07, 1, 0);
+    run_flag_plan(base + 18, -1);
+
+    start_flag_plan("write of alpha, loop_control and status", base);
+    plan_saturation(base, 1);
+    plan_write(base + 2, 8'h05, 3, 0);
+    plan_read(base + 14, 8'h04, 4, 2);
+    plan_read(base + 20, 8'h07, 1, 0);
+    run_flag_plan(base + 24, -1);
+
+    start_flag_plan("write of status and theta_low", base);
+    plan_saturation(base, 1);
+    plan_write(base + 2, 8'h07, 2, 16'hffff);
+    plan_read(base + 14, 8'h07, 1, 2);
+    plan_read(base + 20, 8'h07, 1, 0);
+    run_flag_plan(base + 24, -1);
+
+    // answers held in the queue behind a low cfg_out_ready still clear at their snapshots
+    start_flag_plan("reads answered after a stall", base);
+    out_ready_percent = 0;
+    plan_read(base, 8'h07, 1, 0);
+    plan_saturation(base + 4, 1);
+    plan_read(base + 12, 8'h06, 2, 2);
+    plan_read(base + 20, 8'h07, 1, 0);
+    run_flag_plan(base + 30, -1);
+
+    // a loop clear that ends the saturation in its own cycle keeps the flag
+    start_flag_plan("loop clear in the saturated cycle", base);
+    plan_saturation(base, 0);
+    plan_write(base - 3, 8'h06, 1, 2);
+    plan_read(base + 10, 8'h07, 1, 2);
+    plan_read(base + 16, 8'h07, 1, 0);
+    run_flag_plan(base + 20, -1);
+
+    // lower limit
+    flag_upper = 0;
+    drive_to_limit();
+    held_at_limit("lower limit");
+
+    start_flag_plan("loop clear after a saturation", base);
+    plan_saturation(base, 1);
+    plan_write(base + 4, 8'h06, 1, 2);
+    plan_read(base + 20, 8'h07, 1, 2);
+    plan_read(base + 26, 8'h07, 1, 0);
+    run_flag_plan(base + 30, -1);
+
+    // reset in mid-traffic with the flag set and two answers in flight, then a read in cycle 0
+    drive_to_limit();
+    lanes_random(5, 2047);
+    queue_read(8'h08, 4);
+    queue_read(8'h00, 4);
+    run(4);
+    if (!model.freq_limit_seen) fail("limit flag: flag not set ahead of the reset");
+    reset_for(3);
+    queue_read(8'h07, 1);
+    last_read_accept = -1;
+    while (model.in_reset) tick();
+    rx_word.delete();
+    tick();
+    expect_equal("limit flag: cycle of the first read after reset", last_read_accept, 0);
+    for (int i = 0; i < 20 && rx_word.size() < 1; i++) tick();
+    if (rx_word.size() < 1) fail("limit flag: no answer to the first read after reset");
+    else expect_equal("limit flag: status read in cycle 0 after reset", rx_word[0], 0);
+    rx_word.delete();
+    run(40);
+    read_registers(8'h04, 4, words, snapshot);
+    expect_equal("limit flag: status after reset", words[3], 0);
+    run(20);
+  endtask
+
   // clock
   initial begin
     clk = 1'b0;
@@ -1292,6 +1630,7 @@
       "equal": test_equal();
       "refill": test_refill();
       "loop": test_loop();
+      "limit_flag": test_limit_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run(20);
