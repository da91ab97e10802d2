module cpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic synced_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign synced_n = second_q;

endmodule
