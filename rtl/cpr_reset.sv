module cpr_reset #(
  parameter int SUBCARRIERS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  output logic                   lane_reset,
  output logic                   column_reset,
  output logic                   centre_reset,
  output logic                   north_reset,
  output logic                   config_reset,
  output logic                   active_next,
  output logic [SUBCARRIERS-1:0] lane_ready,
  output logic [SUBCARRIERS-1:0] phase_valid
);

  logic synced_n;
  logic released;

  cpr_reset_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .synced_n (synced_n)
  );

  // the synchroniser flops are cleared asynchronously and cannot be scanned,
  // so scan mode takes the reset from the pin
  assign released = scan_mode ? rst_n : synced_n;

  // one register per region
  logic lane_reset_q;
  logic column_reset_q;
  logic centre_reset_q;
  logic north_reset_q;
  logic config_reset_q;

  always_ff @(posedge clk) begin
    lane_reset_q <= ~released;
    column_reset_q <= ~released;
    centre_reset_q <= ~released;
    north_reset_q <= ~released;
    config_reset_q <= ~released;
  end

  assign lane_reset = lane_reset_q;
  assign column_reset = column_reset_q;
  assign centre_reset = centre_reset_q;
  assign north_reset = north_reset_q;
  assign config_reset = config_reset_q;

  // the port registers follow the synchroniser in every mode, so that rst_n
  // reaches no register but the region resets through the scan bypass
  assign active_next = synced_n;

  // port copies of the lane and north resets, one beside each pin group,
  // because the region registers drive thousands of loads
  logic [SUBCARRIERS-1:0] lane_ready_q;
  logic [SUBCARRIERS-1:0] phase_valid_q;

  always_ff @(posedge clk) begin
    lane_ready_q <= {SUBCARRIERS{synced_n}};
    phase_valid_q <= {SUBCARRIERS{synced_n}};
  end

  assign lane_ready = lane_ready_q;
  assign phase_valid = phase_valid_q;

endmodule
