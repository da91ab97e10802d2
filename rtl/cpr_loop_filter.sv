module cpr_loop_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] kp_term,
  input  logic [15:0] ki_term,
  input  logic        hold,
  input  logic        clear,
  output logic [23:0] theta,
  output logic [23:0] freq
);

  logic [23:0] theta_q;
  logic [23:0] freq_q;

  // phase wraps
  logic [23:0] theta_next;

  assign theta_next = theta_q + freq_q + {{4{kp_term[19]}}, kp_term};

  // frequency saturates
  logic signed [24:0] freq_sum;
  logic [23:0]        freq_next;

  assign freq_sum = $signed({freq_q[23], freq_q}) + $signed({{9{ki_term[15]}}, ki_term});

  always_comb begin
    if (freq_sum[24] == freq_sum[23]) begin
      freq_next = freq_sum[23:0];
    end else if (freq_sum[24]) begin
      freq_next = 24'h800000;
    end else begin
      freq_next = 24'h7fffff;
    end
  end

  // clear wins over hold and the update
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      theta_q <= '0;
      freq_q <= '0;
    end else if (!hold) begin
      theta_q <= theta_next;
      freq_q <= freq_next;
    end
  end

  assign theta = theta_q;
  assign freq = freq_q;

endmodule
