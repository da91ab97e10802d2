module cpr_combine #(
  parameter int PAIRS = 8,
  parameter int SUM_WIDTH = 25
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [PAIRS-1:0][21:0]     column_sum,
  output logic [SUM_WIDTH-1:0]       root_sum
);

  localparam int WEST = PAIRS / 2;

  // half sums at the quarter points
  logic signed [SUM_WIDTH-1:0] west_sum;
  logic signed [SUM_WIDTH-1:0] east_sum;

  always_comb begin
    west_sum = '0;
    east_sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (p < WEST) begin
        west_sum = west_sum + SUM_WIDTH'($signed(column_sum[p]));
      end else begin
        east_sum = east_sum + SUM_WIDTH'($signed(column_sum[p]));
      end
    end
  end

  logic signed [SUM_WIDTH-1:0] west_q;
  logic signed [SUM_WIDTH-1:0] east_q;
  logic signed [SUM_WIDTH-1:0] root_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_q <= '0;
      east_q <= '0;
      root_q <= '0;
    end else begin
      west_q <= west_sum;
      east_q <= east_sum;
      root_q <= west_q + east_q;
    end
  end

  assign root_sum = root_q;

endmodule
