module cpr_lane_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [31:0] data,
  output logic [31:0] word
);

  localparam logic [11:0] ERROR_GAP = 12'h800;
  localparam logic [11:0] ERROR_LEAST = 12'h801;
  localparam logic [31:0] GAP_WORD = {ERROR_GAP, ERROR_GAP, 8'h00};

  logic [11:0] error_x;
  logic [11:0] error_y;
  logic [31:0] word_q;

  // -2048 is the gap code, so a delivered -2048 is moved to -2047
  assign error_x = (data[31:20] == ERROR_GAP) ? ERROR_LEAST : data[31:20];
  assign error_y = (data[19:8] == ERROR_GAP) ? ERROR_LEAST : data[19:8];

  always_ff @(posedge clk) begin
    if (rst || !valid)
      word_q <= GAP_WORD;
    else
      word_q <= {error_x, error_y, data[7:0]};
  end

  assign word = word_q;

endmodule
