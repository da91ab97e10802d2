module cpr_estimator (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [7:0] energy,
  input  logic       flag,
  input  logic [3:0] alpha,
  input  logic       boundary,
  input  logic       epoch_last,
  output logic [7:0] shadow_weight,
  output logic [7:0] weight
);

  localparam logic [15:0] SMOOTH_SILENT = 16'd65280;

  // floor(32768 / m) for m = 128 to 255, at index m - 128
  function automatic logic [128*9-1:0] reciprocal_table();
    logic [128*9-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[9*index +: 9] = 9'(32768 / (128 + index));
    return table_bits;
  endfunction

  localparam logic [128*9-1:0] RECIPROCAL = reciprocal_table();

  logic [15:0] smooth_q;
  logic [7:0]  level;
  logic signed [16:0] difference;
  logic [15:0] step;
  logic        live_q;
  logic [16:0] biased;
  logic [6:0]  mantissa;
  logic [3:0]  exponent;
  logic [8:0]  reciprocal;
  logic [8:0]  scaled;
  logic [7:0]  table_weight;
  logic        shadow_clk;
  logic        weight_clk;
  logic [7:0]  shadow_q;
  logic [7:0]  weight_q;

  // smoothing filter
  assign level = flag ? 8'd255 : energy;
  assign difference = $signed({1'b0, level, 8'h00}) - $signed({1'b0, smooth_q});
  // kept modulo 2**16, as the sum always lands in 0 to 65280
  assign step = 16'(difference >>> alpha);

  always_ff @(posedge clk) begin
    if (rst)
      smooth_q <= SMOOTH_SILENT;
    else
      smooth_q <= smooth_q + step;
  end

  // any unflagged word since the last boundary
  always_ff @(posedge clk) begin
    if (rst)
      live_q <= 1'b0;
    else if (boundary)
      live_q <= !flag;
    else if (!flag)
      live_q <= 1'b1;
  end

  // weight table over the normalised mantissa, leading one dropped
  assign biased = {1'b0, smooth_q} + 17'd256;

  always_comb begin
    exponent = 4'd0;
    mantissa = biased[7:1];
    for (int bit_index = 9; bit_index <= 16; bit_index++) begin
      if (biased[bit_index]) begin
        exponent = 4'(bit_index - 8);
        mantissa = 7'(biased >> (bit_index - 7));
      end
    end
  end

  assign reciprocal = RECIPROCAL[9*mantissa +: 9];
  assign scaled = reciprocal >> exponent;
  assign table_weight = scaled[8] ? 8'd255 : scaled[7:0];

  // shadow weight, latched at each boundary
  cpr_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (boundary),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst)
      shadow_q <= '0;
    else
      shadow_q <= live_q ? table_weight : 8'd0;
  end

  // multiplier weight, moved from the shadow in the last cycle of each epoch
  cpr_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (epoch_last),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst)
      weight_q <= '0;
    else
      weight_q <= shadow_q;
  end

  assign shadow_weight = shadow_q;
  assign weight = weight_q;

endmodule
