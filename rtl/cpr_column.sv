module cpr_column #(
  parameter int PAIR = 0,
  parameter int SUBCARRIERS = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] capture_word,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_address,
  input  logic [15:0] cfg_data,
  output logic [63:0] read_data,
  output logic [21:0] column_sum,
  output logic [15:0] shadow_weight,
  output logic [25:0] own_error,
  output logic [1:0]  own_flag
);

  if (PAIR < 0 || PAIR >= SUBCARRIERS / 2) begin : g_pair_check
    $error("cpr_column: PAIR %0d out of range for %0d subcarriers", PAIR, SUBCARRIERS);
  end

  localparam logic [7:0] ALPHA_ADDRESS = 8'h05;
  localparam logic [3:0] ALPHA_RESET = 4'd4;
  localparam logic [7:0] CONTROL_EVEN = 8'(8'h40 + 8 * PAIR);
  localparam logic [7:0] WEIGHT_EVEN = CONTROL_EVEN + 8'd1;
  localparam logic [7:0] CONTROL_ODD = CONTROL_EVEN + 8'd4;
  localparam logic [7:0] WEIGHT_ODD = CONTROL_EVEN + 8'd5;

  logic [6:0]  count_q;
  logic        boundary_q;
  logic        epoch_last_q;
  logic [3:0]  alpha_q;
  logic [1:0]  enable_q;
  logic [13:0] delay_q;
  logic [1:0]  enable_next;
  logic [13:0] delay_next;
  logic [1:0]  control_write;
  logic [63:0] line_word;
  logic [1:0]  line_flag;
  logic [15:0] weight;
  logic signed [19:0] product [4];
  logic signed [21:0] column_sum_q;
  logic [25:0] own_error_q;
  logic [1:0]  own_flag_q;
  logic        read_pending_q;
  logic [7:0]  read_address_q;
  logic [35:0] read_data_q;

  // cycle count and epoch strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      boundary_q <= 1'b0;
      epoch_last_q <= 1'b0;
    end else begin
      count_q <= count_q + 7'd1;
      boundary_q <= (count_q[4:0] == 5'd31);
      epoch_last_q <= (count_q[4:0] == 5'd30);
    end
  end

  // local copy of the smoothing shift
  always_ff @(posedge clk) begin
    if (rst)
      alpha_q <= ALPHA_RESET;
    else if (cfg_write && cfg_address == ALPHA_ADDRESS)
      alpha_q <= cfg_data[3:0];
  end

  // control registers
  assign control_write[0] = cfg_write && (cfg_address == CONTROL_EVEN);
  assign control_write[1] = cfg_write && (cfg_address == CONTROL_ODD);

  for (genvar i = 0; i < 2; i++) begin : g_control
    assign enable_next[i] = control_write[i] ? cfg_data[15] : enable_q[i];
    assign delay_next[7*i +: 7] = control_write[i] ? cfg_data[6:0] : delay_q[7*i +: 7];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 2'b11;
      delay_q <= '0;
    end else begin
      enable_q <= enable_next;
      delay_q <= delay_next;
    end
  end

  cpr_delay_line u_line (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .count        (count_q),
    .capture_word (capture_word),
    .delay        (delay_q),
    .delay_next   (delay_next),
    .enable_next  (enable_next),
    .line_word    (line_word),
    .line_flag    (line_flag)
  );

  cpr_estimator u_est0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .energy        (line_word[7:0]),
    .flag          (line_flag[0]),
    .alpha         (alpha_q),
    .boundary      (boundary_q),
    .epoch_last    (epoch_last_q),
    .shadow_weight (shadow_weight[7:0]),
    .weight        (weight[7:0])
  );

  cpr_estimator u_est1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .energy        (line_word[39:32]),
    .flag          (line_flag[1]),
    .alpha         (alpha_q),
    .boundary      (boundary_q),
    .epoch_last    (epoch_last_q),
    .shadow_weight (shadow_weight[15:8]),
    .weight        (weight[15:8])
  );

  // weighting multipliers
  cpr_multiplier u_multiplier_x0 (
    .clk     (clk),
    .rst     (rst),
    .error   (line_word[31:20]),
    .weight  (weight[7:0]),
    .flag    (line_flag[0]),
    .product (product[0])
  );

  cpr_multiplier u_multiplier_y0 (
    .clk     (clk),
    .rst     (rst),
    .error   (line_word[19:8]),
    .weight  (weight[7:0]),
    .flag    (line_flag[0]),
    .product (product[1])
  );

  cpr_multiplier u_multiplier_x1 (
    .clk     (clk),
    .rst     (rst),
    .error   (line_word[63:52]),
    .weight  (weight[15:8]),
    .flag    (line_flag[1]),
    .product (product[2])
  );

  cpr_multiplier u_multiplier_y1 (
    .clk     (clk),
    .rst     (rst),
    .error   (line_word[51:40]),
    .weight  (weight[15:8]),
    .flag    (line_flag[1]),
    .product (product[3])
  );

  // column sum
  always_ff @(posedge clk) begin
    if (rst)
      column_sum_q <= '0;
    else
      column_sum_q <= 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3]);
  end

  // own error and flag for the trackers
  always_ff @(posedge clk) begin
    if (rst) begin
      own_error_q <= '0;
      own_flag_q <= 2'b11;
    end else begin
      own_error_q[12:0] <= 13'($signed(line_word[31:20])) + 13'($signed(line_word[19:8]));
      own_error_q[25:13] <= 13'($signed(line_word[63:52])) + 13'($signed(line_word[51:40]));
      own_flag_q <= line_flag;
    end
  end

  // read-back: registers sampled in the cycle after cfg_read, bits 15 and 7:0
  // only, as bits 14:8 of every register here read 0
  function automatic logic [8:0] register_bits(input logic [7:0] address,
                                               input logic [1:0] enable,
                                               input logic [13:0] delay,
                                               input logic [15:0] weight_in_use);
    case (address)
      CONTROL_EVEN: register_bits = {enable[0], 1'b0, delay[6:0]};
      WEIGHT_EVEN:  register_bits = {1'b0, weight_in_use[7:0]};
      CONTROL_ODD:  register_bits = {enable[1], 1'b0, delay[13:7]};
      WEIGHT_ODD:   register_bits = {1'b0, weight_in_use[15:8]};
      default:      register_bits = 9'h000;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_pending_q <= cfg_read;
      read_address_q <= cfg_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_data_q <= '0;
    else if (read_pending_q)
      for (int slot = 0; slot < 4; slot++)
        read_data_q[9*slot +: 9] <= register_bits(read_address_q + 8'(slot), enable_q, delay_q, weight);
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign read_data[16*slot +: 16] = {read_data_q[9*slot + 8], 7'h00, read_data_q[9*slot +: 8]};
  end

  assign column_sum = column_sum_q;
  assign own_error = own_error_q;
  assign own_flag = own_flag_q;

endmodule
