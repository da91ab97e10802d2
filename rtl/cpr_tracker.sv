module cpr_tracker #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [12:0] own_error,
  input  logic        own_flag,
  input  logic [19:0] ge_term,
  input  logic [23:0] thetab,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_address,
  input  logic [15:0] cfg_data,
  output logic [15:0] phase,
  output logic [63:0] read_data
);

  localparam logic [7:0] RESIDUAL_LOW = 8'(8'h42 + 4 * INDEX);
  localparam logic [7:0] RESIDUAL_HIGH = 8'(8'h43 + 4 * INDEX);

  // own copies of the tracker gain and loop control, written with the centre's
  logic [15:0] gain_q;
  logic        hold_q;
  logic        clear;

  assign clear = cfg_write && cfg_address == 8'h06 && cfg_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_q <= 16'h0020;
      hold_q <= 1'b0;
    end else if (cfg_write) begin
      if (cfg_address == 8'h04) begin
        gain_q <= cfg_data;
      end
      if (cfg_address == 8'h06) begin
        hold_q <= cfg_data[0];
      end
    end
  end

  // own error to t+7 and flag to t+9
  logic [5:0][12:0] error_delay_q;
  logic [7:0]       flag_delay_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_delay_q <= '0;
      flag_delay_q <= '1;
    end else begin
      error_delay_q <= {error_delay_q[4:0], own_error};
      flag_delay_q <= {flag_delay_q[6:0], own_flag};
    end
  end

  // own gain product in two halves of the gain, joined and rounded a cycle later
  logic signed [12:0] late_error;
  logic signed [21:0] low_product_q;
  logic signed [21:0] high_product_q;
  logic               negative_q;

  assign late_error = error_delay_q[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      low_product_q <= '0;
      high_product_q <= '0;
      negative_q <= 1'b0;
    end else begin
      low_product_q <= late_error * $signed({1'b0, gain_q[7:0]});
      high_product_q <= late_error * $signed({1'b0, gain_q[15:8]});
      negative_q <= late_error[12];
    end
  end

  logic signed [29:0] own_product;
  logic [19:0]        go_q;

  assign own_product = 30'(low_product_q) + (30'(high_product_q) <<< 8) + 30'sd256 - $signed(30'(negative_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      go_q <= '0;
    end else begin
      go_q <= own_product[28:9];
    end
  end

  // residual accumulator
  logic [23:0] acc_q;
  logic [23:0] acc_next;

  assign acc_next = acc_q + {{4{go_q[19]}}, go_q} - {{4{ge_term[19]}}, ge_term};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      acc_q <= '0;
    end else if (!hold_q && !flag_delay_q[7]) begin
      acc_q <= acc_next;
    end
  end

  // phase output
  logic [23:0] phase_sum;
  logic [15:0] phase_q;

  assign phase_sum = thetab + acc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_sum[23:8];
    end
  end

  assign phase = phase_q;

  // read-back of r(k) as it stands one cycle after the bus
  logic       read_q;
  logic [7:0] read_address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_q <= cfg_read;
      read_address_q <= cfg_address;
    end
  end

  // keep the value and the slots it answers, and spread it over the slots
  // on the way out, which halves the read-back registers
  logic [23:0] snapshot_q;
  logic [3:0]  low_slot_q;
  logic [3:0]  high_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_q <= '0;
      low_slot_q <= '0;
      high_slot_q <= '0;
    end else if (read_q) begin
      snapshot_q <= acc_q;
      for (int i = 0; i < 4; i++) begin
        low_slot_q[i] <= read_address_q + 8'(i) == RESIDUAL_LOW;
        high_slot_q[i] <= read_address_q + 8'(i) == RESIDUAL_HIGH;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_data[16*i +: 16] = ({16{low_slot_q[i]}} & snapshot_q[15:0]) | ({16{high_slot_q[i]}} & {8'h00, snapshot_q[23:16]});
    end
  end

endmodule
