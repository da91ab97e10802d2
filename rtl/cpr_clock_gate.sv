module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // the clock runs while the region is in reset, so gated registers take
  // their synchronous reset like the others
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
