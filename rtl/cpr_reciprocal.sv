module cpr_reciprocal #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] weight_sum,
  output logic [15:0]      reciprocal,
  output logic [3:0]       exponent
);

  // epoch count, equal to the cycle number mod 32
  logic [4:0] epoch_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_count_q <= '0;
    end else begin
      epoch_count_q <= epoch_count_q + 5'd1;
    end
  end

  // the sum of boundary n is stable from B(n)+3 to B(n+1)+2
  logic load;
  logic step;
  logic swap;

  assign load = epoch_count_q == 5'd5;
  assign step = epoch_count_q >= 5'd6 && epoch_count_q <= 5'd21;
  assign swap = epoch_count_q == 5'd4;

  // leading one and the mask below it
  logic [3:0]       leading;
  logic [WIDTH-1:0] below;

  always_comb begin
    leading = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (weight_sum[i]) begin
        leading = 4'(i);
      end
    end
  end

  always_comb begin
    below = '0;
    for (int i = WIDTH - 2; i >= 0; i--) begin
      below[i] = below[i+1] | weight_sum[i+1];
    end
  end

  // restoring division of 2**(16+z) - 1, one quotient bit a cycle
  logic [WIDTH-1:0] divisor_q;
  logic [WIDTH-1:0] remainder_q;
  logic [15:0]      quotient_q;
  logic [3:0]       exponent_next_q;
  logic             live_q;
  logic [WIDTH:0]   trial;
  logic             fits;

  assign trial = {remainder_q, 1'b1};
  assign fits = live_q && trial >= {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      divisor_q <= '0;
      remainder_q <= '0;
      quotient_q <= '0;
      exponent_next_q <= '0;
      live_q <= 1'b0;
    end else if (load) begin
      divisor_q <= weight_sum;
      remainder_q <= below;
      quotient_q <= '0;
      exponent_next_q <= leading;
      live_q <= weight_sum != '0;
    end else if (step) begin
      remainder_q <= fits ? WIDTH'(trial - {1'b0, divisor_q}) : trial[WIDTH-1:0];
      quotient_q <= {quotient_q[14:0], fits};
    end
  end

  // switch when the first root sum made with the new weights reaches the normaliser
  logic [15:0] reciprocal_q;
  logic [3:0]  exponent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reciprocal_q <= '0;
      exponent_q <= '0;
    end else if (swap) begin
      reciprocal_q <= quotient_q;
      exponent_q <= exponent_next_q;
    end
  end

  assign reciprocal = reciprocal_q;
  assign exponent = exponent_q;

endmodule
