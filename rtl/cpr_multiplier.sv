module cpr_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [11:0] error,
  input  logic [7:0]         weight,
  input  logic               flag,
  output logic signed [19:0] product
);

  logic signed [15:0] partial_high;
  logic signed [15:0] partial_low;
  logic signed [15:0] partial_high_q;
  logic signed [15:0] partial_low_q;
  logic signed [19:0] product_q;

  // first stage: error times each weight nibble
  assign partial_high = 16'(error * $signed({1'b0, weight[7:4]}));
  assign partial_low = 16'(error * $signed({1'b0, weight[3:0]}));

  always_ff @(posedge clk) begin
    if (rst || flag) begin
      partial_high_q <= '0;
      partial_low_q <= '0;
    end else begin
      partial_high_q <= partial_high;
      partial_low_q <= partial_low;
    end
  end

  // second stage: recombine
  always_ff @(posedge clk) begin
    if (rst)
      product_q <= '0;
    else
      product_q <= (20'(partial_high_q) <<< 4) + 20'(partial_low_q);
  end

  assign product = product_q;

endmodule
