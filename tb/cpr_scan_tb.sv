`ifndef CPR_TOP
`define CPR_TOP cpr
`endif

module cpr_scan_tb #(
  parameter int SUBCARRIERS = 12
);

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  logic                       clk;
  logic                       rst_n;
  logic                       scan_mode;
  logic                       scan_en;
  logic [CHAINS-1:0]          scan_in;
  logic [CHAINS-1:0]          scan_out;
  logic [SUBCARRIERS-1:0]     lane_valid;
  logic [SUBCARRIERS-1:0]     lane_ready;
  logic [32*SUBCARRIERS-1:0]  lane_data;
  logic [SUBCARRIERS-1:0]     phase_valid;
  logic [16*SUBCARRIERS-1:0]  phase_data;
  logic                       cfg_in_valid;
  logic                       cfg_in_ready;
  logic [15:0]                cfg_in_data;
  logic                       cfg_out_valid;
  logic                       cfg_out_ready;
  logic [15:0]                cfg_out_data;

  `CPR_TOP u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_data     (lane_data),
    .phase_valid   (phase_valid),
    .phase_data    (phase_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // chain lengths and inversions from the netlist trace, -1 for a chain it found broken
  int   traced_length [CHAINS];
  bit   traced_invert [CHAINS];
  int   measured_length [CHAINS];
  logic flushed_level [CHAINS];
  int   bit_errors [CHAINS];
  int   bits_checked [CHAINS];
  int   limit;
  int   failures;

  logic [CHAINS-1:0] pattern [$];
  logic [63:0]       prng_state;

  function automatic logic [CHAINS-1:0] next_pattern();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[40 +: CHAINS];
  endfunction

  // scan_out is sampled and scan_in driven at the falling edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = value;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    int value;
    int seed;

    failures = 0;
    limit = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length[chain])) begin
        $display("chain %0d: no traced length given", chain);
        traced_length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) value = 0;
      traced_invert[chain] = value[0];
      if (traced_length[chain] > limit) limit = traced_length[chain];
      measured_length[chain] = -1;
      bit_errors[chain] = 0;
      bits_checked[chain] = 0;
    end
    if (limit == 0) limit = 4096;
    limit += MARGIN;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng_state = 64'h2545_f491_4f6c_dd1d ^ longint'(seed);

    // reset in functional mode, then shift mode
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_valid = '0;
    lane_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // flush with zeros, so each output settles at its chain's inversion
    repeat (limit) shift('0, seen);
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) flushed_level[chain] = seen[chain];

    // one pulse through the flushed chains gives their lengths
    shift('1, seen);
    for (int cycle = 1; cycle <= limit; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (measured_length[chain] < 0 && !$isunknown(flushed_level[chain]) && seen[chain] !== flushed_level[chain])
          measured_length[chain] = cycle;
    end

    // pseudo-random pattern, each output against its input one chain length earlier
    for (int cycle = 0; cycle < 2 * limit; cycle++) begin
      pattern.push_back(cycle < limit ? next_pattern() : '0);
      shift(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = measured_length[chain] > 0 ? measured_length[chain] : traced_length[chain];
        if (length > 0 && cycle >= length) begin
          bits_checked[chain]++;
          if (seen[chain] !== (pattern[cycle - length][chain] ^ traced_invert[chain])) bit_errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string problem;
      string inversion;
      problem = "";
      if (traced_length[chain] < 0) inversion = "untraced";
      else inversion = traced_invert[chain] ? "inverted" : "not inverted";
      if ($isunknown(flushed_level[chain])) problem = $sformatf("scan_out is %b after the flush", flushed_level[chain]);
      else if (measured_length[chain] < 0) problem = $sformatf("pulse not seen within %0d cycles", limit);
      else if (traced_length[chain] < 0) problem = "the netlist trace found it broken";
      else if (flushed_level[chain] !== traced_invert[chain]) problem = "inversion differs from the netlist trace";
      else if (measured_length[chain] != traced_length[chain]) problem = "length differs from the netlist trace";
      else if (bit_errors[chain] != 0) problem = "pattern bits lost";
      $display("chain %0d: length %0d (netlist %0d), %s, %0d of %0d bits wrong, %s%s", chain, measured_length[chain],
               traced_length[chain], inversion, bit_errors[chain], bits_checked[chain], problem == "" ? "PASS" : "FAIL, ", problem);
      if (problem != "") failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d chains failed", failures);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
