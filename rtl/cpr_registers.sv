module cpr_registers #(
  parameter int SUBCARRIERS = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_address,
  input  logic [15:0] cfg_data,
  input  logic [23:0] theta,
  input  logic [23:0] freq,
  output logic [15:0] loop_gain,
  output logic [15:0] integral_gain,
  output logic [15:0] tracker_gain,
  output logic        loop_hold,
  output logic        loop_clear,
  output logic [63:0] read_data
);

  localparam logic [15:0] BLOCK_ID = 16'h4350;

  // writable registers
  logic [15:0] kp_q;
  logic [15:0] ki_q;
  logic [15:0] g_q;
  logic [3:0]  alpha_q;
  logic        hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      kp_q <= 16'h0040;
      ki_q <= 16'h0004;
      g_q <= 16'h0020;
      alpha_q <= 4'd4;
      hold_q <= 1'b0;
    end else if (cfg_write) begin
      case (cfg_address)
        8'h02: kp_q <= cfg_data;
        8'h03: ki_q <= cfg_data;
        8'h04: g_q <= cfg_data;
        8'h05: alpha_q <= cfg_data[3:0];
        8'h06: hold_q <= cfg_data[0];
        default: ;
      endcase
    end
  end

  assign loop_gain = kp_q;
  assign integral_gain = ki_q;
  assign tracker_gain = g_q;
  assign loop_hold = hold_q;

  // clear acts in the cycle the bus carries it and is not stored
  assign loop_clear = cfg_write && cfg_address == 8'h06 && cfg_data[1];

  // read-back as the registers stand one cycle after the bus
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

  logic freq_limit;

  assign freq_limit = freq == 24'h7fffff || freq == 24'h800000;

  logic [63:0] slots;

  always_comb begin
    logic [7:0] address;
    slots = '0;
    for (int i = 0; i < 4; i++) begin
      address = read_address_q + 8'(i);
      case (address)
        8'h00: slots[16*i +: 16] = BLOCK_ID;
        8'h01: slots[16*i +: 16] = 16'(SUBCARRIERS);
        8'h02: slots[16*i +: 16] = kp_q;
        8'h03: slots[16*i +: 16] = ki_q;
        8'h04: slots[16*i +: 16] = g_q;
        8'h05: slots[16*i +: 16] = {12'h000, alpha_q};
        8'h06: slots[16*i +: 16] = {15'h0000, hold_q};
        8'h07: slots[16*i +: 16] = {15'h0000, freq_limit};
        8'h08: slots[16*i +: 16] = theta[15:0];
        8'h09: slots[16*i +: 16] = {8'h00, theta[23:16]};
        8'h0a: slots[16*i +: 16] = freq[15:0];
        8'h0b: slots[16*i +: 16] = {8'h00, freq[23:16]};
        default: ;
      endcase
    end
  end

  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_q <= '0;
    end else if (read_q) begin
      read_data_q <= slots;
    end
  end

  assign read_data = read_data_q;

endmodule
