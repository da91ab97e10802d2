`timescale 1ns/1ps

// the configuration under test
`ifndef CPR_TOP
`define CPR_TOP cpr
`endif

module cpr_tb;

  import cpr_model_pkg::*;

  localparam int N = cpr_model_pkg::SUBCARRIERS;
  localparam int MAX_MISMATCHES = 40;
  localparam longint WATCHDOG_CYCLES = 60000;

  localparam int LANE_RANDOM = 0;
  localparam int LANE_SILENT = 1;
  localparam int LANE_CONSTANT = 2;

  logic clk;
  logic rst_n;
  logic [N-1:0] lane_valid;
  logic [N-1:0] lane_ready;
  logic [32*N-1:0] lane_data;
  logic [N-1:0] phase_valid;
  logic [16*N-1:0] phase_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [15:0] cfg_in_data;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [15:0] cfg_out_data;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `CPR_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_data(lane_data),
    .phase_valid(phase_valid),
    .phase_data(phase_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cpr_model model;
  real period_ns;
  string test_name;
  int seed_value;
  longint prng_state;
  longint edges;
  int errors;
  int mismatches;
  bit started;
  bit compare_enabled;
  bit reset_next;
  bit short_pulse;
  logic pulse_start;

  // lane stimulus
  int lane_mode[N];
  int gap_percent[N];
  int error_limit[N];
  int energy_low[N];
  int energy_high[N];
  logic [31:0] lane_word[N];
  int lane_delay[N];

  // configuration master and read-back
  int tx_word[$];
  bit tx_header_read[$];
  int tx_release_cycle;
  int out_ready_percent;
  bit out_ready_after_valid;
  bit out_valid_seen;
  int rx_word[$];
  int last_read_accept;
  int last_accept_cycle;
  bit last_accept_valid;

  // measurements
  longint offered_words;
  longint accepted_words;
  longint phase_words;
  longint measured_cycles;
  bit measuring;
  int worst_latency;

  // snapshot watch and the outputs last compared
  int watch_cycle;
  int watched_theta;
  logic [16*N-1:0] seen_phase;
  int seen_cycle;

  function automatic int next_random();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return int'(prng_state[40:10]);
  endfunction

  function automatic int random_below(int limit);
    return next_random() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] make_word(int x, int y, int energy);
    logic [11:0] x_bits;
    logic [11:0] y_bits;
    logic [7:0] e_bits;
    x_bits = x[11:0];
    y_bits = y[11:0];
    e_bits = energy[7:0];
    return {x_bits, y_bits, e_bits};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (mismatches < MAX_MISMATCHES) $display("CHECK FAIL edge %0d cycle %0d: %s", edges, model.cycle, message);
    mismatches++;
  endfunction

  function automatic void expect_equal(string what, int seen, int expected);
    if (seen !== expected) fail($sformatf("%s seen %0h expected %0h", what, seen, expected));
  endfunction

  // every output against the model, in every cycle the model defines it
  function automatic void compare_outputs();
    string where;
    where = model.in_reset ? "in reset" : $sformatf("cycle %0d", model.cycle);
    if (!compare_enabled) return;
    if (model.control_known) begin
      if (lane_ready !== model.lane_ready) mismatch_report("lane_ready", where, model.lane_ready, lane_ready);
      if (phase_valid !== model.phase_valid) mismatch_report("phase_valid", where, model.phase_valid, phase_valid);
      if (cfg_in_ready !== model.cfg_in_ready) mismatch_report("cfg_in_ready", where, model.cfg_in_ready, cfg_in_ready);
      if (cfg_out_valid !== model.cfg_out_valid) mismatch_report("cfg_out_valid", where, model.cfg_out_valid, cfg_out_valid);
    end
    if (model.data_known) begin
      for (int k = 0; k < N; k++)
        if (phase_data[16*k +: 16] !== model.phase_data[16*k +: 16])
          mismatch_report($sformatf("phase_data[%0d]", k), where, model.phase_data[16*k +: 16], phase_data[16*k +: 16]);
      // the first cycle in reset may still show the queue head
      if (!(model.first_reset_cycle && cfg_out_data === 16'h0000))
        if (cfg_out_data !== model.cfg_out_data) mismatch_report("cfg_out_data", where, model.cfg_out_data, cfg_out_data);
    end
  endfunction

  function automatic void mismatch_report(string signal, string where, logic [255:0] expected, logic [255:0] seen);
    errors++;
    if (mismatches < MAX_MISMATCHES)
      $display("MISMATCH edge %0d %s %s expected %0h seen %0h", edges, where, signal, expected, seen);
    mismatches++;
  endfunction

  function automatic void drive_lanes();
    int x;
    int y;
    int energy;
    for (int k = 0; k < N; k++) begin
      case (lane_mode[k])
        LANE_SILENT: begin
          lane_valid[k] = 1'b0;
          lane_data[32*k +: 32] = next_random();
        end
        LANE_CONSTANT: begin
          lane_valid[k] = 1'b1;
          lane_data[32*k +: 32] = lane_word[k];
        end
        default: begin
          lane_valid[k] = random_below(100) >= gap_percent[k];
          x = random_range(-error_limit[k], error_limit[k]);
          y = random_range(-error_limit[k], error_limit[k]);
          if (random_below(64) == 0) x = -2048;
          if (random_below(64) == 0) y = 2047;
          energy = random_range(energy_low[k], energy_high[k]);
          lane_data[32*k +: 32] = make_word(x, y, energy);
        end
      endcase
    end
  endfunction

  function automatic void drive_configuration();
    if (tx_word.size() > 0 && model.cycle >= tx_release_cycle) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = tx_word[0][15:0];
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data = next_random();
    end
    if (out_ready_after_valid) cfg_out_ready = out_valid_seen;
    else cfg_out_ready = random_below(100) < out_ready_percent;
  endfunction

  // every cycle at the falling edge: check the outputs, then drive the inputs for the next rising edge
  event cycle_done;

  always @(negedge clk) begin
    if (started && model != null) begin
      cycle_work();
      -> cycle_done;
    end
  end

  function automatic void cycle_work();
    bit low_seen;
    bit in_accept;
    bit out_pop;
    compare_outputs();
    seen_phase = phase_data;
    seen_cycle = model.in_reset ? -1 : model.cycle;
    if (model.data_known && !model.in_reset && model.cycle == watch_cycle) watched_theta = model.theta;
    drive_lanes();
    drive_configuration();

    low_seen = !rst_n || !reset_next || short_pulse;
    if (short_pulse) begin
      rst_n = 1'b0;
      pulse_start = 1'b1;
    end else begin
      rst_n = reset_next;
    end

    in_accept = cfg_in_valid && model.cfg_in_ready;
    out_pop = model.cfg_out_valid && cfg_out_ready;
    if (in_accept) begin
      last_accept_cycle = model.cycle;
      last_accept_valid = 1;
      if (tx_header_read[0]) last_read_accept = model.cycle;
      void'(tx_word.pop_front());
      void'(tx_header_read.pop_front());
    end
    if (out_pop) rx_word.push_back(cfg_out_data);
    out_valid_seen = cfg_out_valid === 1'b1;

    if (measuring && !model.in_reset && model.control_known) begin
      measured_cycles++;
      for (int k = 0; k < N; k++) begin
        offered_words += lane_valid[k];
        accepted_words += (lane_valid[k] && lane_ready[k] === 1'b1);
        phase_words += (phase_valid[k] === 1'b1);
      end
    end

    model.step(low_seen, short_pulse ? 1'b1 : reset_next, lane_valid, lane_data,
               cfg_in_valid, cfg_in_data, cfg_out_ready);
    short_pulse = 0;
    edges++;
  endfunction

  // a reset pulse that ends a quarter period before the rising edge
  always @(posedge pulse_start) begin
    #(period_ns / 4.0);
    rst_n = 1'b1;
    pulse_start = 1'b0;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  // configuration helpers
  function automatic void queue_write(int address, int values[$]);
    tx_word.push_back(16'h8000 | ((values.size() - 1) << 13) | (address & 8'hff));
    tx_header_read.push_back(0);
    foreach (values[i]) begin
      tx_word.push_back(values[i] & 16'hffff);
      tx_header_read.push_back(0);
    end
  endfunction

  function automatic void queue_read(int address, int count);
    tx_word.push_back(((count - 1) << 13) | (address & 8'hff));
    tx_header_read.push_back(1);
  endfunction

  task automatic flush_tx();
    int guard;
    guard = 0;
    while (tx_word.size() > 0 && guard < 5000) begin
      tick();
      guard++;
    end
    if (tx_word.size() > 0) fail("configuration words not accepted");
  endtask

  task automatic write_register(int address, int value);
    int values[$];
    values.push_back(value);
    queue_write(address, values);
    flush_tx();
  endtask

  // a write fed one word at a time, with pauses[i] idle cycles ahead of data word i
  task automatic write_with_pauses(int address, int values[$], int pauses[$]);
    tx_word.push_back(16'h8000 | ((values.size() - 1) << 13) | (address & 8'hff));
    tx_header_read.push_back(0);
    flush_tx();
    foreach (values[i]) begin
      run(pauses[i]);
      tx_word.push_back(values[i] & 16'hffff);
      tx_header_read.push_back(0);
      flush_tx();
    end
  endtask

  task automatic set_control(int k, bit enable, int delay_value);
    write_register(8'h40 + 4 * k, (enable << 15) | delay_value);
    lane_delay[k] = delay_value;
  endtask

  // a read of up to four words; the answer and its snapshot cycle come back
  task automatic read_registers(int address, int count, output int values[4], output int snapshot);
    int guard;
    int saved_percent;
    bit saved_after;
    flush_tx();
    saved_percent = out_ready_percent;
    saved_after = out_ready_after_valid;
    out_ready_percent = 100;
    out_ready_after_valid = 0;
    guard = 0;
    while (model.queued_and_pending() > 0 && guard < 2000) begin
      tick();
      guard++;
    end
    rx_word.delete();
    queue_read(address, count);
    flush_tx();
    snapshot = last_read_accept + 3;
    guard = 0;
    while (rx_word.size() < count && guard < 2000) begin
      tick();
      guard++;
    end
    if (rx_word.size() < count) fail($sformatf("no answer to the read of %0h", address));
    for (int i = 0; i < 4; i++) values[i] = (i < rx_word.size()) ? rx_word[i] : 0;
    rx_word.delete();
    out_ready_percent = saved_percent;
    out_ready_after_valid = saved_after;
  endtask

  task automatic read_pair(int address, output int value, output int snapshot);
    int words[4];
    read_registers(address, 2, words, snapshot);
    value = words[0] | (words[1] << 16);
  endtask

  task automatic read_residuals(output int values[N]);
    int snapshot;
    for (int k = 0; k < N; k++) read_pair(8'h42 + 4 * k, values[k], snapshot);
  endtask

  task automatic read_weights(output int values[N]);
    int words[4];
    int snapshot;
    for (int k = 0; k < N; k++) begin
      read_registers(8'h41 + 4 * k, 1, words, snapshot);
      values[k] = words[0];
    end
  endtask

  // with constant lanes at smoothing shift 0, each weight comes from the one
  // word before its boundary
  task automatic weights_at_delays(int parity, output int values[N]);
    for (int k = 0; k < N; k++) set_control(k, 1, distinct_delay(k) ^ parity);
    run(200);
    read_weights(values);
    for (int k = 0; k < N; k++)
      expect_equal($sformatf("weight %0d at energy %0d, D %0d", k, odd_energy(k), lane_delay[k]), values[k],
                   weight_of(odd_energy(k) * 256));
  endtask

  // reset helpers: rst_n moves at the falling edge, away from the rising edge
  function automatic void drop_configuration();
    tx_word.delete();
    tx_header_read.delete();
    rx_word.delete();
    tx_release_cycle = 0;
  endfunction

  task automatic reset_for(int cycles);
    reset_next = 0;
    drop_configuration();
    run(cycles);
    reset_next = 1;
  endtask

  task automatic reset_pulse();
    short_pulse = 1;
    drop_configuration();
    tick();
  endtask

  task automatic wait_out_of_reset();
    int guard;
    guard = 0;
    while ((model.in_reset || !model.data_known) && guard < 100) begin
      tick();
      guard++;
    end
  endtask

  // lane set-ups
  function automatic void lanes_random(int gaps, int limit);
    for (int k = 0; k < N; k++) begin
      lane_mode[k] = LANE_RANDOM;
      gap_percent[k] = gaps;
      error_limit[k] = limit;
      energy_low[k] = 0;
      energy_high[k] = (8 + 15 * k > 255) ? 255 : 8 + 15 * k;
    end
  endfunction

  function automatic void lanes_constant(int x, int y, int energy);
    for (int k = 0; k < N; k++) begin
      lane_mode[k] = LANE_CONSTANT;
      lane_word[k] = make_word(x, y, energy);
    end
  endfunction

  // the low bit of an energy up to 25 changes its weight
  function automatic int odd_energy(int k);
    return 2 * (k % 13) + 1;
  endfunction

  // the k-th 7-bit value with three bits set, so that no delay's bits cover another's
  function automatic int distinct_delay(int k);
    int found;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value[6:0]) != 3) continue;
      if (found == k) return value;
      found++;
    end
    return 0;
  endfunction

  task automatic program_delays(int values[N]);
    for (int k = 0; k < N; k++) set_control(k, 1, values[k]);
  endtask

  // port-level latency: an impulse on one lane against a still loop
  task automatic latency_probe(bit [N-1:0] lanes);
    int steady;
    int start;
    int found;
    int latency;
    int saved_mode[N];
    for (int k = 0; k < N; k++) begin
      saved_mode[k] = lane_mode[k];
      if (lane_mode[k] != LANE_SILENT) begin
        lane_mode[k] = LANE_CONSTANT;
        lane_word[k] = make_word(0, 0, 16);
      end
    end
    write_register(8'h03, 0);
    write_register(8'h02, 16'h0040);
    write_register(8'h04, 16'h4000);
    run(150);
    write_register(8'h06, 16'h0002);
    run(40);
    worst_latency = -1;
    for (int k = 0; k < N; k++) begin
      if (!lanes[k]) continue;
      steady = seen_phase[16*k +: 16];
      lane_mode[k] = LANE_CONSTANT;
      lane_word[k] = make_word(1000, 1000, 16);
      start = model.cycle;
      tick();
      lane_word[k] = make_word(0, 0, 16);
      found = -1;
      for (int i = 0; i < 200 && found < 0; i++) begin
        tick();
        if (seen_phase[16*k +: 16] !== steady[15:0]) found = seen_cycle;
      end
      if (found < 0) begin
        fail($sformatf("latency probe: no phase change on subcarrier %0d", k));
      end else begin
        latency = found - start - lane_delay[k];
        if (latency > worst_latency) worst_latency = latency;
        if (latency != 16) fail($sformatf("latency probe: subcarrier %0d answers after D + %0d cycles", k, latency));
      end
      run(lane_delay[k] + 20 > 150 ? 0 : 150 - lane_delay[k] - 20);
    end
    for (int k = 0; k < N; k++) lane_mode[k] = saved_mode[k];
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // background configuration traffic
  function automatic void random_configuration();
    int values[$];
    int choice;
    if (tx_word.size() > 8) return;
    choice = random_below(6);
    case (choice)
      0: queue_read(8'h08, 4);
      1: queue_read(8'h40 + 4 * random_below(N), 4);
      2: queue_read(random_below(256), random_range(1, 4));
      3: begin
        values.push_back(random_range(0, 16'h0100));
        queue_write(8'h02, values);
      end
      4: begin
        values.push_back(random_range(0, 16'h0020));
        values.push_back(random_range(0, 16'h2000));
        queue_write(8'h03, values);
      end
      default: queue_read(8'h00, random_range(1, 4));
    endcase
  endfunction

  task automatic run_with_configuration(int cycles, int density);
    for (int i = 0; i < cycles; i++) begin
      if (random_below(100) < density) random_configuration();
      tick();
    end
  endtask

  function automatic void start_measuring();
    measuring = 1;
    offered_words = 0;
    accepted_words = 0;
    phase_words = 0;
    measured_cycles = 0;
  endfunction

  function automatic void report_throughput();
    real accepted_share;
    real phase_share;
    real throughput;
    measuring = 0;
    accepted_share = (offered_words == 0) ? 0.0 : 100.0 * accepted_words / offered_words;
    phase_share = (measured_cycles == 0) ? 0.0 : 100.0 * phase_words / (N * measured_cycles);
    throughput = (accepted_share < phase_share) ? accepted_share : phase_share;
    $display("FIGURE throughput_pct %0.1f", throughput);
  endfunction

  // tests

  task automatic test_workload();
    int delays[N];
    for (int k = 0; k < N; k++) delays[k] = random_below(128);
    delays[random_below(N)] = 127;
    delays[random_below(N)] = 0;
    lanes_random(3, 2047);
    out_ready_percent = 70;
    program_delays(delays);
    write_register(8'h05, random_range(2, 6));
    write_register(8'h04, 16'h0100);
    start_measuring();
    run_with_configuration(9000, 10);
    report_throughput();
    flush_tx();
    out_ready_percent = 100;
    latency_probe('1);
  endtask

  task automatic test_reset();
    int released;
    int delays[N];
    int words[4];
    int snapshot;
    int values[$];
    int resets;

    // mid-traffic reset, then a header and a lane word in cycle 0
    lanes_random(5, 2047);
    out_ready_percent = 80;
    for (int k = 0; k < N; k++) delays[k] = random_below(128);
    program_delays(delays);
    run_with_configuration(400, 20);
    reset_for(3);
    lanes_constant(0, 0, 16);
    lane_word[0] = make_word(1500, 1500, 16);
    values.push_back(16'h4000);
    queue_write(8'h04, values);
    last_accept_cycle = -1;
    while (model.in_reset) tick();
    tick();
    expect_equal("reset: cycle of the first header", last_accept_cycle, 0);
    lane_word[0] = make_word(0, 0, 16);
    for (int i = 1; i <= 16; i++) begin
      tick();
      if (seen_cycle != i) fail($sformatf("reset: cycle %0d seen as %0d", i, seen_cycle));
      if (i < 16 && seen_phase[15:0] !== 16'h0000) fail("reset: phase moves before the cycle-0 word arrives");
      if (i == 16 && seen_phase[15:0] === 16'h0000) fail("reset: word accepted in cycle 0 not delivered at cycle 16");
    end
    read_registers(8'h04, 1, words, snapshot);
    expect_equal("reset: g written from cycle 0", words[0], 16'h4000);
    for (int k = 0; k < N; k++) lane_delay[k] = 0;

    // reset in the middle of a write packet
    lanes_random(5, 2047);
    run(100);
    values.delete();
    values.push_back(16'h0011);
    values.push_back(16'h0022);
    values.push_back(16'h0033);
    values.push_back(16'h0005);
    queue_write(8'h02, values);
    while (tx_word.size() > 2) tick();
    reset_for(2);
    wait_out_of_reset();
    read_registers(8'h02, 4, words, snapshot);
    expect_equal("reset mid-packet: kp", words[0], 16'h0040);
    expect_equal("reset mid-packet: ki", words[1], 16'h0004);
    expect_equal("reset mid-packet: g", words[2], 16'h0020);
    expect_equal("reset mid-packet: alpha", words[3], 4);

    // reset in the middle of an answer
    out_ready_percent = 0;
    queue_read(8'h00, 4);
    queue_read(8'h08, 4);
    flush_tx();
    run(10);
    out_ready_percent = 100;
    run(2);
    out_ready_percent = 0;
    run(3);
    reset_for(1);
    wait_out_of_reset();
    run(20);
    if (rx_word.size() != 0) fail("reset mid-answer: words left after reset");
    out_ready_percent = 100;
    read_registers(8'h00, 2, words, snapshot);
    expect_equal("reset mid-answer: id", words[0], 16'h4350);
    expect_equal("reset mid-answer: subcarriers", words[1], N);

    // reset at the largest D, which then refills over stale rows
    for (int k = 0; k < N; k++) delays[k] = 127;
    program_delays(delays);
    run_with_configuration(500, 10);
    reset_for(2);
    wait_out_of_reset();
    program_delays(delays);
    run_with_configuration(500, 10);

    // reset at D = 0
    for (int k = 0; k < N; k++) delays[k] = 0;
    program_delays(delays);
    run_with_configuration(200, 10);
    reset_for(4);
    wait_out_of_reset();
    for (int k = 0; k < N; k++) lane_delay[k] = 0;
    run_with_configuration(300, 10);

    // scan mode takes the reset from rst_n directly, so the model is set aside until a functional reset
    compare_enabled = 0;
    scan_mode = 1'b1;
    reset_for(4);
    if (lane_ready !== '0) fail("scan mode: lanes ready while rst_n is low");
    released = -1;
    for (int i = 0; i < 8 && released < 0; i++) begin
      tick();
      if (lane_ready === '1) released = i;
    end
    if (released < 0) fail("scan mode: block still in reset after rst_n rose");
    run(50);
    read_registers(8'h00, 1, words, snapshot);
    expect_equal("scan mode: identifier read after reset", words[0], 16'h4350);
    scan_mode = 1'b0;
    run(5);
    reset_for(3);
    wait_out_of_reset();
    compare_enabled = 1;
    run_with_configuration(200, 10);
  endtask

  task automatic test_short_reset();
    int delays[N];
    int words[4];
    int snapshot;
    lanes_random(5, 1500);
    out_ready_percent = 90;
    for (int k = 0; k < N; k++) delays[k] = random_below(40);
    program_delays(delays);
    run_with_configuration(300, 10);
    for (int round = 0; round < 6; round++) begin
      while (model.cycle % 32 != 5 + 4 * round) tick();
      case (round)
        0: reset_pulse();
        1: reset_for(1);
        2: reset_for(2);
        3: reset_for(5);
        4: reset_pulse();
        default: reset_for(20);
      endcase
      wait_out_of_reset();
      for (int k = 0; k < N; k++) lane_delay[k] = 0;
      for (int k = 0; k < 2; k++) begin
        read_registers(8'h40 + 4 * k, 4, words, snapshot);
        if (snapshot >= 64) fail("short reset: read-back too late");
        expect_equal("short reset: control", words[0], 16'h8000);
        expect_equal("short reset: weight", words[1], 0);
        expect_equal("short reset: residual", words[2] | (words[3] << 16), 0);
      end
      run_with_configuration(200, 10);
      program_delays(delays);
      run_with_configuration(100, 10);
    end
  endtask

  task automatic test_delay();
    int delays[N];
    int k;
    lanes_random(4, 2047);
    out_ready_percent = 90;
    for (int i = 0; i < N; i++) delays[i] = random_below(128);
    delays[0] = 0;
    delays[1] = 1;
    delays[2] = 126;
    delays[3] = 127;
    program_delays(delays);
    run_with_configuration(400, 10);

    // changes during traffic, repeats of the same D and enable alone
    for (int i = 0; i < 40; i++) begin
      k = random_below(N);
      case (random_below(4))
        0: set_control(k, 1, lane_delay[k]);
        1: begin
          set_control(k, 0, lane_delay[k]);
          run(random_range(1, 80));
          set_control(k, 1, lane_delay[k]);
        end
        default: set_control(k, 1, random_below(128));
      endcase
      run_with_configuration(random_range(1, 150), 5);
    end

    // the extreme delays, back to back
    for (int i = 0; i < N; i++) delays[i] = (i % 4 == 0) ? 0 : (i % 4 == 1) ? 1 : (i % 4 == 2) ? 126 : 127;
    program_delays(delays);
    run_with_configuration(600, 10);
    set_control(5, 1, 0);
    run(3);
    set_control(5, 1, 127);
    run(300);
    latency_probe(16'h000f);
  endtask

  task automatic test_gaps();
    int words[4];
    int snapshot;
    int delays[N];
    int weights[N];
    int first[N];
    int second[N];
    lanes_random(30, 2047);
    out_ready_percent = 100;
    for (int k = 0; k < N; k++) delays[k] = random_below(64);
    program_delays(delays);
    lane_mode[5] = LANE_SILENT;
    set_control(9, 0, delays[9]);
    run_with_configuration(300, 10);
    read_weights(weights);
    expect_equal("silent lane weight", weights[5], 0);
    expect_equal("disabled lane weight", weights[9], 0);
    read_residuals(first);
    run_with_configuration(300, 10);
    read_residuals(second);
    expect_equal("silent lane residual", second[5], first[5]);
    expect_equal("disabled lane residual", second[9], first[9]);

    // lane revives, and a lane with one word in 32 keeps its weight
    lane_mode[5] = LANE_RANDOM;
    gap_percent[7] = 97;
    set_control(9, 1, delays[9]);
    run_with_configuration(400, 10);
    read_weights(weights);
    if (weights[5] == 0) fail("revived lane still has no weight");
    run_with_configuration(400, 10);

    // one energy per lane gives one weight per lane
    write_register(8'h05, 0);
    for (int k = 0; k < N; k++) begin
      lane_mode[k] = LANE_CONSTANT;
      lane_word[k] = make_word(k - 8, 8 - k, odd_energy(k));
    end
    weights_at_delays(0, weights);
    for (int k = N - 2; k < N; k++) begin
      read_registers(8'h40 + 4 * k, 4, words, snapshot);
      expect_equal($sformatf("weight %0d in a read from control", k), words[1], weights[k]);
      read_registers(8'h3e + 4 * k, 4, words, snapshot);
      expect_equal($sformatf("weight %0d in a read from the residual before", k), words[3], weights[k]);
    end

    // every address in every slot of a four-word read
    for (int address = 0; address < 256; address++) read_registers(address, 4, words, snapshot);

    // the other parity of D brings the other word of each SRAM row to the boundary
    weights_at_delays(1, weights);
    write_register(8'h05, 2);
    lanes_random(10, 2047);
    run_with_configuration(300, 10);
  endtask

  task automatic test_epoch();
    int delays[N];
    int first[N];
    int second[N];
    int weights[N];
    int theta_first;
    int theta_second;
    int snapshot_first;
    int snapshot_second;
    int slope;
    lanes_constant(300, 300, 10);
    for (int k = 0; k < N; k++) delays[k] = 3 * k;
    program_delays(delays);
    write_register(8'h03, 0);
    write_register(8'h06, 2);
    run(300);

    // half the lanes fall silent mid-epoch
    while (model.cycle % 32 != 17) tick();
    for (int k = N / 2; k < N; k++) lane_mode[k] = LANE_SILENT;
    run(130);
    read_weights(weights);
    for (int k = 0; k < N; k++)
      if ((k >= N / 2) != (weights[k] == 0)) fail($sformatf("epoch: weight %0d reads %0d", k, weights[k]));
    read_residuals(first);
    read_pair(8'h08, theta_first, snapshot_first);
    run(100);
    read_pair(8'h08, theta_second, snapshot_second);
    read_residuals(second);
    for (int k = 0; k < N / 2; k++) expect_equal($sformatf("epoch: residual %0d", k), second[k], first[k]);
    slope = int'(rnd(64'sd64 * 600 / 2, 8));
    expect_equal("epoch: theta slope with half the weight sum", (theta_second - theta_first) & 24'hffffff,
                 (slope * (snapshot_second - snapshot_first)) & 24'hffffff);
    latency_probe((1 << (N / 2)) - 1);
  endtask

  task automatic test_readback();
    int words[4];
    int snapshot;
    int values[$];
    int pauses[$];
    int values_written[4];
    int blocked;
    lanes_random(5, 2047);
    write_register(8'h03, 16'h0040);
    run(200);

    // queue full: the write waits
    out_ready_percent = 0;
    queue_read(8'h08, 4);
    queue_read(8'h40, 4);
    flush_tx();
    run(10);
    values.push_back(16'h0123);
    queue_write(8'h02, values);
    blocked = 0;
    for (int i = 0; i < 300; i++) begin
      if (cfg_in_ready === 1'b1) blocked++;
      tick();
    end
    if (blocked != 0) fail("write accepted behind a full answer queue");
    if (tx_word.size() != 2) fail("write header taken behind a full answer queue");
    out_ready_percent = 100;
    flush_tx();
    run(20);
    read_registers(8'h02, 1, words, snapshot);
    expect_equal("write behind a full queue", words[0], 16'h0123);

    // theta read across a stall is one snapshot
    out_ready_percent = 0;
    rx_word.delete();
    queue_read(8'h08, 2);
    flush_tx();
    watch_cycle = last_read_accept + 3;
    run(8);
    out_ready_percent = 100;
    while (rx_word.size() < 1) tick();
    out_ready_percent = 0;
    run(150);
    out_ready_percent = 100;
    while (rx_word.size() < 2) tick();
    expect_equal("theta across a stall", rx_word[0] | (rx_word[1] << 16), watched_theta);
    rx_word.delete();

    // ready held low for long stretches, and toggled, while writes go on
    for (int round = 0; round < 6; round++) begin
      out_ready_percent = (round % 2 == 0) ? 0 : 50;
      run_with_configuration(400, 30);
    end
    out_ready_percent = 100;
    run_with_configuration(200, 30);

    // a host that raises ready only after valid
    out_ready_after_valid = 1;
    run_with_configuration(600, 40);
    out_ready_after_valid = 0;
    out_ready_percent = 100;
    flush_tx();
    run(40);

    // write packets that pause between data words, at every count left
    for (int i = 0; i < 4; i++) values_written[i] = random_below(65536);
    values.delete();
    foreach (values_written[i]) values.push_back(values_written[i]);
    queue_write(8'h02, values);
    flush_tx();
    for (int count = 2; count <= 4; count++) begin
      for (int paused = 0; paused <= count; paused++) begin
        values.delete();
        pauses.delete();
        for (int i = 0; i < count; i++) begin
          values.push_back(random_below(65536));
          values_written[4 - count + i] = values[i];
          if (paused == count) pauses.push_back(i + 1);
          else pauses.push_back(i == paused ? 1 + paused % 3 : 0);
        end
        write_with_pauses(8'h06 - count, values, pauses);
        read_registers(8'h02, 4, words, snapshot);
        for (int i = 0; i < 4; i++)
          expect_equal($sformatf("register %0h after a paused write of %0d words", 8'h02 + i, count), words[i],
                       values_written[i] & (i == 3 ? 16'h000f : 16'hffff));
      end
    end
    run(40);
  endtask

  task automatic test_extremes();
    int words[4];
    int snapshot;
    int weights[N];
    int freq_first;
    int freq_second;
    int theta_first;
    int theta_second;
    int snapshot_first;
    int snapshot_second;
    lanes_constant(2047, 2047, 0);
    write_register(8'h02, 16'hffff);
    write_register(8'h03, 16'hffff);
    write_register(8'h04, 16'hffff);
    write_register(8'h05, 0);
    run(700);
    read_registers(8'h07, 1, words, snapshot);
    expect_equal("status at the upper limit", words[0], 1);
    read_pair(8'h0a, freq_first, snapshot);
    expect_equal("f at the upper limit", freq_first, 24'h7fffff);
    read_weights(weights);
    for (int k = 0; k < N; k++) expect_equal("weight at energy 0", weights[k], 255);

    lanes_constant(-2048, -2048, 255);
    run(900);
    read_pair(8'h0a, freq_first, snapshot);
    expect_equal("f at the lower limit", freq_first, 24'h800000);
    read_weights(weights);
    for (int k = 0; k < N; k++) expect_equal("weight at energy 255", weights[k], 1);

    // mixed extremes with slow smoothing
    write_register(8'h05, 15);
    lanes_random(10, 2047);
    for (int k = 0; k < N; k++) begin
      energy_low[k] = (k % 2) ? 255 : 0;
      energy_high[k] = (k % 2) ? 255 : 0;
    end
    run_with_configuration(600, 5);
    write_register(8'h05, 1);
    run_with_configuration(300, 5);

    // every weight zero
    for (int k = 0; k < N; k++) set_control(k, 0, 0);
    run(150);
    read_weights(weights);
    for (int k = 0; k < N; k++) expect_equal("disabled weight", weights[k], 0);
    read_pair(8'h0a, freq_first, snapshot);
    run(100);
    read_pair(8'h0a, freq_second, snapshot);
    expect_equal("f still with no weight", freq_second, freq_first);

    // three lanes at weight 1, the smallest weight sum whose reciprocal is not all ones
    lanes_constant(600, 600, 255);
    for (int k = 0; k < 3; k++) set_control(k, 1, 0);
    write_register(8'h02, 16'h0040);
    write_register(8'h03, 0);
    run(150);
    read_weights(weights);
    for (int k = 0; k < N; k++) expect_equal("weight with three lanes enabled", weights[k], k < 3);
    write_register(8'h06, 2);
    run(40);
    read_pair(8'h08, theta_first, snapshot_first);
    run(30);
    read_pair(8'h08, theta_second, snapshot_second);
    expect_equal("theta slope at a weight sum of 3", (theta_second - theta_first) & 24'hffffff,
                 (int'(rnd(64'sd64 * 600, 8)) * (snapshot_second - snapshot_first)) & 24'hffffff);
    write_register(8'h02, 16'hffff);
    for (int k = 0; k < N; k++) set_control(k, 1, k);
    lanes_random(0, 2047);
    write_register(8'h03, 16'h0100);
    run_with_configuration(400, 5);
  endtask

  task automatic test_equal();
    int first[N];
    int second[N];
    int theta_first;
    int theta_second;
    int snapshot_first;
    int snapshot_second;
    int levels[6] = '{0, 5, -7, 2047, -2047, 1000};
    int spread;
    int level;
    int slope;
    for (int k = 0; k < N; k++) begin
      set_control(k, 1, 20);
      lane_mode[k] = LANE_CONSTANT;
      lane_word[k] = make_word(40, 40, 4 * k);
    end
    write_register(8'h03, 0);
    write_register(8'h04, 16'h1234);
    run(200);
    read_residuals(first);
    for (int round = 0; round < 12; round++) begin
      level = levels[round % 6];
      spread = (round >= 6) ? 300 : 0;
      if (level + spread > 2047) spread = 2047 - level;
      if (level - spread < -2047) spread = level + 2047;
      for (int k = 0; k < N; k++) lane_word[k] = make_word(level + spread, level - spread, 4 * k);
      write_register(8'h06, 2);
      run(40);
      read_pair(8'h08, theta_first, snapshot_first);
      run(30);
      read_pair(8'h08, theta_second, snapshot_second);
      slope = int'(rnd(64'sd64 * level, 8));
      expect_equal($sformatf("equal errors %0d: theta slope", level), (theta_second - theta_first) & 24'hffffff,
                   (slope * (snapshot_second - snapshot_first)) & 24'hffffff);
    end
    read_residuals(first);
    run(200);
    read_residuals(second);
    for (int k = 0; k < N; k++) begin
      expect_equal($sformatf("equal errors: residual %0d after clear", k), first[k], 0);
      expect_equal($sformatf("equal errors: residual %0d", k), second[k], first[k]);
    end
    for (int k = 0; k < N; k++) lane_mode[k] = LANE_RANDOM;
    gap_percent[3] = 40;
    run(10);
  endtask

  task automatic test_refill();
    int first[N];
    int second[N];
    int snapshot;
    int values[$];
    lanes_random(5, 2047);
    write_register(8'h04, 16'h0400);

    // refill after reset at D = 100
    for (int k = 0; k < N; k++) set_control(k, 1, 100);
    run(300);
    for (int k = 0; k < N; k++) lane_mode[k] = LANE_SILENT;
    reset_for(2);
    wait_out_of_reset();
    for (int k = 0; k < N; k++) begin
      values.delete();
      values.push_back(16'h8000 | 100);
      queue_write(8'h40 + 4 * k, values);
      lane_delay[k] = 100;
    end
    flush_tx();
    lanes_random(5, 2047);
    for (int k = 0; k < 6; k++) begin
      read_pair(8'h42 + 4 * k, first[k], snapshot);
      if (snapshot > 100) fail("refill after reset: read-back too late");
      expect_equal($sformatf("refill after reset: residual %0d", k), first[k], 0);
    end
    run(300);

    // refill during traffic with the residuals away from zero
    for (int k = 0; k < N; k++) set_control(k, 1, 0);
    run(300);
    for (int k = 0; k < N; k++) begin
      values.delete();
      values.push_back(16'h8000 | 120);
      queue_write(8'h40 + 4 * k, values);
      lane_delay[k] = 120;
    end
    flush_tx();
    run(10);
    for (int k = N - 4; k < N; k++) read_pair(8'h42 + 4 * k, first[k], snapshot);
    run(20);
    for (int k = N - 4; k < N; k++) read_pair(8'h42 + 4 * k, second[k], snapshot);
    for (int k = N - 4; k < N; k++) begin
      if (first[k] == 0) fail($sformatf("refill during traffic: residual %0d is still zero", k));
      expect_equal($sformatf("refill during traffic: residual %0d", k), second[k], first[k]);
    end

    // silent lane
    run(300);
    lane_mode[3] = LANE_SILENT;
    run(150);
    read_pair(8'h4e, first[3], snapshot);
    run(300);
    read_pair(8'h4e, second[3], snapshot);
    expect_equal("silent lane 3 residual", second[3], first[3]);
    lane_mode[3] = LANE_RANDOM;
    run(200);
  endtask

  task automatic test_loop();
    int words[4];
    int snapshot;
    int theta_first;
    int theta_second;
    int first[N];
    int second[N];
    int values[$];
    lanes_random(5, 2047);
    write_register(8'h03, 16'h0200);
    run(300);

    // hold
    write_register(8'h06, 1);
    run(20);
    read_pair(8'h08, theta_first, snapshot);
    read_residuals(first);
    run(100);
    read_pair(8'h08, theta_second, snapshot);
    read_residuals(second);
    expect_equal("hold: theta", theta_second, theta_first);
    for (int k = 0; k < N; k++) expect_equal("hold: residual", second[k], first[k]);
    read_registers(8'h06, 1, words, snapshot);
    expect_equal("hold reads back", words[0], 1);

    // clear with hold set
    write_register(8'h06, 3);
    run(10);
    read_registers(8'h08, 4, words, snapshot);
    for (int i = 0; i < 4; i++) expect_equal("clear with hold", words[i], 0);
    read_registers(8'h06, 1, words, snapshot);
    expect_equal("clear reads 0", words[0], 1);
    write_register(8'h06, 0);
    run(200);

    // clear at an epoch boundary
    for (int round = 0; round < 3; round++) begin
      values.delete();
      values.push_back(2);
      queue_write(8'h06, values);
      tx_release_cycle = 0;
      while (tx_word.size() > 1) tick();
      tx_release_cycle = 32 * (model.cycle / 32 + 2) - 3 + round - 1;
      flush_tx();
      tx_release_cycle = 0;
      run(100);
    end

    // writes to read-only registers during updates
    for (int address = 8'h07; address <= 8'h0b; address++) write_register(address, 16'hffff);
    for (int k = 0; k < N; k++) begin
      values.delete();
      values.push_back(16'h8000);
      values.push_back(16'h5555);
      values.push_back(16'haaaa);
      values.push_back(16'h00ff);
      queue_write(8'h40 + 4 * k, values);
    end
    write_register(8'h00, 16'h1111);
    write_register(8'h01, 16'h2222);
    run(50);
    read_registers(8'h00, 2, words, snapshot);
    expect_equal("id after write", words[0], 16'h4350);
    expect_equal("subcarriers after write", words[1], N);

    // unmapped space, reserved header bits and wrap past 255
    read_registers(8'hfe, 4, words, snapshot);
    expect_equal("wrap 0xfe", words[0], 0);
    expect_equal("wrap 0xff", words[1], 0);
    expect_equal("wrap 0x00", words[2], 16'h4350);
    expect_equal("wrap 0x01", words[3], N);
    tx_word.push_back(16'h1f00 | 8'h01);
    tx_header_read.push_back(1);
    flush_tx();
    run(20);
    for (int address = 8'h0c; address < 8'h40; address += 9) begin
      read_registers(address, 1, words, snapshot);
      expect_equal("unmapped", words[0], 0);
    end
    values.delete();
    values.push_back(16'h0077);
    values.push_back(16'h0088);
    queue_write(8'hff, values);
    flush_tx();
    run(20);
    read_registers(8'h00, 1, words, snapshot);
    expect_equal("id after a wrapping write", words[0], 16'h4350);
    run_with_configuration(300, 20);
  endtask

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog: %0d cycles", edges);
    $display("BENCH FAIL");
    $finish;
  end

  // rst_n falls at the first falling clock edge, so the synchroniser sees a real edge in every simulator
  initial begin
    started = 1'b0;
    compare_enabled = 1'b1;
    rst_n = 1'b1;
    reset_next = 1'b0;
    short_pulse = 1'b0;
    pulse_start = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    edges = 0;
    errors = 0;
    mismatches = 0;
    measuring = 0;
    tx_release_cycle = 0;
    out_ready_percent = 100;
    out_ready_after_valid = 0;
    out_valid_seen = 0;
    last_read_accept = 0;
    last_accept_cycle = -1;
    last_accept_valid = 0;
    watch_cycle = -1;
    watched_theta = 0;
    worst_latency = -1;
    for (int k = 0; k < N; k++) begin
      lane_delay[k] = 0;
      lane_word[k] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    prng_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed_value) * 64'h1000_0001;
    model = new();
    lanes_random(5, 2047);
    #(period_ns * 0.75);
    started = 1'b1;

    run(4);
    reset_next = 1'b1;
    wait_out_of_reset();

    // the bench and the block must agree on the subcarrier count
    begin
      int words[4];
      int snapshot;
      read_registers(8'h01, 1, words, snapshot);
      expect_equal("subcarriers register against the bench", words[0], N);
    end

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "short_reset": test_short_reset();
      "delay": test_delay();
      "gaps": test_gaps();
      "epoch": test_epoch();
      "readback": test_readback();
      "extremes": test_extremes();
      "equal": test_equal();
      "refill": test_refill();
      "loop": test_loop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run(20);

    if (mismatches > MAX_MISMATCHES) $display("%0d more mismatches not printed", mismatches - MAX_MISMATCHES);
    $display("FIGURE cycles %0d", edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
