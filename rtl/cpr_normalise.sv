module cpr_normalise #(
  parameter int SUM_WIDTH = 25
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [SUM_WIDTH-1:0] root_sum,
  input  logic [15:0]          reciprocal,
  input  logic [3:0]           exponent,
  output logic [11:0]          error
);

  localparam int PRODUCT_WIDTH = SUM_WIDTH + 17;

  // product, less one when negative so that one shift and a halving
  // give rounding to nearest with ties away from zero
  logic signed [PRODUCT_WIDTH-1:0] product;

  assign product = $signed(root_sum) * $signed({1'b0, reciprocal}) - $signed(PRODUCT_WIDTH'(root_sum[SUM_WIDTH-1]));

  logic signed [PRODUCT_WIDTH-17:0] coarse_q;
  logic [3:0]                       exponent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_q <= '0;
      exponent_q <= '0;
    end else begin
      coarse_q <= product[PRODUCT_WIDTH-1:16];
      exponent_q <= exponent;
    end
  end

  // shift by 16 + z and round
  logic signed [PRODUCT_WIDTH-17:0] shifted;
  logic signed [13:0]               halved;

  assign shifted = coarse_q >>> exponent_q;
  assign halved = ($signed(shifted[13:0]) + 14'sd1) >>> 1;

  logic [11:0] error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end else begin
      error_q <= halved[11:0];
    end
  end

  assign error = error_q;

endmodule
