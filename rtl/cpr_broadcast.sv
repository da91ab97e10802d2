module cpr_broadcast (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] ge_term,
  input  logic [23:0] theta,
  input  logic        clear,
  output logic [19:0] ge_out,
  output logic [23:0] thetab_out
);

  logic [19:0] ge_q;
  logic [23:0] thetab_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ge_q <= '0;
    end else begin
      ge_q <= ge_term;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      thetab_q <= '0;
    end else begin
      thetab_q <= theta;
    end
  end

  assign ge_out = ge_q;
  assign thetab_out = thetab_q;

endmodule
