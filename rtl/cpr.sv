module cpr #(
  parameter int SUBCARRIERS = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SUBCARRIERS-1:0]       lane_valid,
  output logic [SUBCARRIERS-1:0]       lane_ready,
  input  logic [32*SUBCARRIERS-1:0]    lane_data,

  output logic [SUBCARRIERS-1:0]       phase_valid,
  output logic [16*SUBCARRIERS-1:0]    phase_data,

  input  logic                         cfg_in_valid,
  output logic                         cfg_in_ready,
  input  logic [15:0]                  cfg_in_data,

  output logic                         cfg_out_valid,
  input  logic                         cfg_out_ready,
  output logic [15:0]                  cfg_out_data,

  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  localparam int PAIRS = SUBCARRIERS / 2;
  localparam int HALF = SUBCARRIERS / 2;
  localparam int SUM_WIDTH = $clog2(2 * SUBCARRIERS) + 20;
  localparam int WEIGHT_SUM_WIDTH = $clog2(255 * SUBCARRIERS + 1);
  localparam int SOURCES = PAIRS + SUBCARRIERS + 1;

  // region resets
  logic lane_reset;
  logic column_reset;
  logic centre_reset;
  logic north_reset;
  logic config_reset;

  logic active_next;

  cpr_reset #(
    .SUBCARRIERS (SUBCARRIERS)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .lane_reset   (lane_reset),
    .column_reset (column_reset),
    .centre_reset (centre_reset),
    .north_reset  (north_reset),
    .config_reset (config_reset),
    .active_next  (active_next),
    .lane_ready   (lane_ready),
    .phase_valid  (phase_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration front end and bus
  logic                    cfg_write;
  logic                    cfg_read;
  logic [7:0]              cfg_address;
  logic [15:0]             cfg_data;
  logic [SOURCES-1:0][63:0] read_data;

  cpr_config #(
    .SOURCES (SOURCES)
  ) u_cfg (
    .clk           (clk),
    .rst           (config_reset),
    .active_next   (active_next),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .read_data     (read_data)
  );

  // lane capture
  logic [SUBCARRIERS-1:0][31:0] capture_word;

  for (genvar k = 0; k < SUBCARRIERS; k++) begin : g_lane
    cpr_lane_capture u_capture (
      .clk   (clk),
      .rst   (lane_reset),
      .valid (lane_valid[k]),
      .data  (lane_data[32*k +: 32]),
      .word  (capture_word[k])
    );
  end

  // columns
  logic [PAIRS-1:0][21:0]       column_sum;
  logic [SUBCARRIERS-1:0][7:0]  shadow_weight;
  logic [SUBCARRIERS-1:0][12:0] own_error;
  logic [SUBCARRIERS-1:0]       own_flag;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    cpr_column #(
      .PAIR        (p),
      .SUBCARRIERS (SUBCARRIERS)
    ) u_column (
      .clk           (clk),
      .rst           (column_reset),
      .scan_en       (scan_en),
      .capture_word  ({capture_word[2*p+1], capture_word[2*p]}),
      .cfg_write     (cfg_write),
      .cfg_read      (cfg_read),
      .cfg_address   (cfg_address),
      .cfg_data      (cfg_data),
      .read_data     (read_data[p]),
      .column_sum    (column_sum[p]),
      .shadow_weight ({shadow_weight[2*p+1], shadow_weight[2*p]}),
      .own_error     ({own_error[2*p+1], own_error[2*p]}),
      .own_flag      ({own_flag[2*p+1], own_flag[2*p]})
    );
  end

  // combining tree
  logic [SUM_WIDTH-1:0] root_sum;

  cpr_combine #(
    .PAIRS     (PAIRS),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_combine (
    .clk        (clk),
    .rst        (centre_reset),
    .column_sum (column_sum),
    .root_sum   (root_sum)
  );

  // weight sum and reciprocal
  logic [WEIGHT_SUM_WIDTH-1:0] weight_sum;
  logic [15:0]                 reciprocal;
  logic [3:0]                  exponent;

  cpr_weight_sum #(
    .SUBCARRIERS (SUBCARRIERS),
    .WIDTH       (WEIGHT_SUM_WIDTH)
  ) u_weight_sum (
    .clk           (clk),
    .rst           (centre_reset),
    .shadow_weight (shadow_weight),
    .weight_sum    (weight_sum)
  );

  cpr_reciprocal #(
    .WIDTH (WEIGHT_SUM_WIDTH)
  ) u_recip (
    .clk        (clk),
    .rst        (centre_reset),
    .weight_sum (weight_sum),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  // normaliser
  logic [11:0] common_error;

  cpr_normalise #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_norm (
    .clk        (clk),
    .rst        (centre_reset),
    .root_sum   (root_sum),
    .reciprocal (reciprocal),
    .exponent   (exponent),
    .error      (common_error)
  );

  // global registers
  logic [15:0] loop_gain;
  logic [15:0] integral_gain;
  logic [15:0] tracker_gain;
  logic        loop_hold;
  logic        loop_clear;
  logic [23:0] theta;
  logic [23:0] freq;

  cpr_registers #(
    .SUBCARRIERS (SUBCARRIERS)
  ) u_regs (
    .clk           (clk),
    .rst           (centre_reset),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .theta         (theta),
    .freq          (freq),
    .loop_gain     (loop_gain),
    .integral_gain (integral_gain),
    .tracker_gain  (tracker_gain),
    .loop_hold     (loop_hold),
    .loop_clear    (loop_clear),
    .read_data     (read_data[SOURCES-1])
  );

  // gain products and loop filter
  logic [19:0] kp_term;
  logic [15:0] ki_term;
  logic [19:0] ge_term;

  cpr_gain u_gain (
    .clk           (clk),
    .rst           (centre_reset),
    .error         (common_error),
    .loop_gain     (loop_gain),
    .integral_gain (integral_gain),
    .tracker_gain  (tracker_gain),
    .kp_term       (kp_term),
    .ki_term       (ki_term),
    .ge_term       (ge_term)
  );

  cpr_loop_filter u_loop (
    .clk     (clk),
    .rst     (centre_reset),
    .kp_term (kp_term),
    .ki_term (ki_term),
    .hold    (loop_hold),
    .clear   (loop_clear),
    .theta   (theta),
    .freq    (freq)
  );

  // broadcast at the quarter points
  logic [19:0] ge_west;
  logic [23:0] thetab_west;
  logic [19:0] ge_east;
  logic [23:0] thetab_east;

  cpr_broadcast u_bcast_west (
    .clk        (clk),
    .rst        (north_reset),
    .ge_term    (ge_term),
    .theta      (theta),
    .clear      (loop_clear),
    .ge_out     (ge_west),
    .thetab_out (thetab_west)
  );

  cpr_broadcast u_bcast_east (
    .clk        (clk),
    .rst        (north_reset),
    .ge_term    (ge_term),
    .theta      (theta),
    .clear      (loop_clear),
    .ge_out     (ge_east),
    .thetab_out (thetab_east)
  );

  // residual trackers and phase outputs
  for (genvar k = 0; k < SUBCARRIERS; k++) begin : g_sub
    cpr_tracker #(
      .INDEX (k)
    ) u_tracker (
      .clk         (clk),
      .rst         (north_reset),
      .own_error   (own_error[k]),
      .own_flag    (own_flag[k]),
      .ge_term     (k < HALF ? ge_west : ge_east),
      .thetab      (k < HALF ? thetab_west : thetab_east),
      .cfg_write   (cfg_write),
      .cfg_read    (cfg_read),
      .cfg_address (cfg_address),
      .cfg_data    (cfg_data),
      .phase       (phase_data[16*k +: 16]),
      .read_data   (read_data[PAIRS + k])
    );
  end

endmodule
