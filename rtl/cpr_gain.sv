module cpr_gain (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] error,
  input  logic [15:0] loop_gain,
  input  logic [15:0] integral_gain,
  input  logic [15:0] tracker_gain,
  output logic [19:0] kp_term,
  output logic [15:0] ki_term,
  output logic [19:0] ge_term
);

  // products round to nearest, ties away from zero
  logic signed [28:0] kp_product;
  logic signed [28:0] ki_product;
  logic signed [28:0] ge_product;
  logic signed [28:0] half_step_8;
  logic signed [28:0] half_step_12;

  assign half_step_8 = 29'sd128 - $signed(29'(error[11]));
  assign half_step_12 = 29'sd2048 - $signed(29'(error[11]));

  assign kp_product = $signed(error) * $signed({1'b0, loop_gain}) + half_step_8;
  assign ki_product = $signed(error) * $signed({1'b0, integral_gain}) + half_step_12;
  assign ge_product = $signed(error) * $signed({1'b0, tracker_gain}) + half_step_8;

  logic [19:0] kp_q;
  logic [15:0] ki_q;
  logic [19:0] ge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      kp_q <= '0;
      ki_q <= '0;
      ge_q <= '0;
    end else begin
      kp_q <= kp_product[27:8];
      ki_q <= ki_product[27:12];
      ge_q <= ge_product[27:8];
    end
  end

  assign kp_term = kp_q;
  assign ki_term = ki_q;
  assign ge_term = ge_q;

endmodule
