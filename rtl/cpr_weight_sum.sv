module cpr_weight_sum #(
  parameter int SUBCARRIERS = 12,
  parameter int WIDTH = 12
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [SUBCARRIERS-1:0][7:0]  shadow_weight,
  output logic [WIDTH-1:0]             weight_sum
);

  localparam int WEST = SUBCARRIERS / 2;

  // the shadow weights hold for a whole epoch, so two stages cost nothing
  logic [WIDTH-1:0] west_sum;
  logic [WIDTH-1:0] east_sum;

  always_comb begin
    west_sum = '0;
    east_sum = '0;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (k < WEST) begin
        west_sum = west_sum + WIDTH'(shadow_weight[k]);
      end else begin
        east_sum = east_sum + WIDTH'(shadow_weight[k]);
      end
    end
  end

  logic [WIDTH-1:0] west_q;
  logic [WIDTH-1:0] east_q;
  logic [WIDTH-1:0] total_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_q <= '0;
      east_q <= '0;
      total_q <= '0;
    end else begin
      west_q <= west_sum;
      east_q <= east_sum;
      total_q <= west_q + east_q;
    end
  end

  assign weight_sum = total_q;

endmodule
