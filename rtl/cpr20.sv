module cpr20 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [19:0]  lane_valid,
  output logic [19:0]  lane_ready,
  input  logic [639:0] lane_data,

  output logic [19:0]  phase_valid,
  output logic [319:0] phase_data,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [15:0]  cfg_in_data,

  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [15:0]  cfg_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // twenty-subcarrier configuration
  cpr #(
    .SUBCARRIERS (20)
  ) u_core (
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

endmodule
