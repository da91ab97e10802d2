module cpr_delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [6:0]  count,
  input  logic [63:0] capture_word,
  input  logic [13:0] delay,
  input  logic [13:0] delay_next,
  input  logic [1:0]  enable_next,
  output logic [63:0] line_word,
  output logic [1:0]  line_flag
);

  localparam logic [11:0] ERROR_GAP = 12'h800;
  localparam logic [31:0] GAP_WORD = {ERROR_GAP, ERROR_GAP, 8'h00};
  localparam logic [7:0] FIXED_CYCLES = 8'd4;

  logic [31:0] hold_q [2];
  logic [63:0] write_data;
  logic [6:0]  write_address;
  logic        write_enable;
  logic [5:0]  read_half_delay;
  logic [5:0]  read_row;
  logic [6:0]  read_address_q;
  logic        read_enable_q;
  logic [63:0] read_data;

  // hold registers
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q[0] <= GAP_WORD;
      hold_q[1] <= GAP_WORD;
    end else begin
      hold_q[0] <= capture_word[31:0];
      hold_q[1] <= capture_word[63:32];
    end
  end

  // write port: even subcarrier on even cycles, odd one on odd cycles
  assign write_enable = !rst;
  assign write_address = {count[0], count[6:1]};
  assign write_data = count[0] ? {capture_word[63:32], hold_q[1]} : {capture_word[31:0], hold_q[0]};

  // read port, set up one cycle ahead for the subcarrier of the other parity
  assign read_half_delay = count[0] ? delay_next[13:8] : delay_next[6:1];
  assign read_row = count[6:1] - read_half_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_enable_q <= 1'b1;
      read_address_q <= {count[0], read_row};
    end
  end

  cpr_sram u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // windows and refill
  for (genvar i = 0; i < 2; i++) begin : g_window
    logic [6:0]  delay_own;
    logic [6:0]  delay_own_next;
    logic        own_data;
    logic [31:0] early_q;
    logic [31:0] late_q;
    logic [31:0] window_word;
    logic [7:0]  refill_q;
    logic        delay_change;
    logic        refill_more;
    logic [31:0] out_word;
    logic        out_flag;
    logic [31:0] word_q;
    logic        flag_q;

    assign delay_own = delay[7*i +: 7];
    assign delay_own_next = delay_next[7*i +: 7];

    // read data of this subcarrier is on the macro output in cycles of its own parity
    assign own_data = (count[0] == 1'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        early_q <= GAP_WORD;
        late_q <= GAP_WORD;
      end else if (own_data) begin
        early_q <= read_data[31:0];
        late_q <= read_data[63:32];
      end
    end

    always_comb begin
      if (delay_own[0])
        window_word = own_data ? late_q : early_q;
      else
        window_word = own_data ? read_data[31:0] : late_q;
    end

    // refill count of flagged cycles left, restarted by a change of delay
    assign delay_change = (delay_own_next != delay_own);
    assign refill_more = (refill_q > 8'd1);

    always_ff @(posedge clk) begin
      if (rst)
        refill_q <= FIXED_CYCLES;
      else if (delay_change)
        refill_q <= {1'b0, delay_own_next} + FIXED_CYCLES;
      else if (refill_q != 8'd0)
        refill_q <= refill_q - 8'd1;
    end

    // words in a refill leave as the gap word, so stale rows never pass. The
    // first cycle after a change of delay is left out of the word mask to keep
    // the configuration decode off the wide mux. That word is still flagged
    // and comes from the old delay, which never gives a stale row.
    assign out_word = refill_more ? GAP_WORD : window_word;
    assign out_flag = delay_change || refill_more || !enable_next[i] || (window_word[31:20] == ERROR_GAP);

    always_ff @(posedge clk) begin
      if (rst) begin
        word_q <= GAP_WORD;
        flag_q <= 1'b1;
      end else begin
        word_q <= out_word;
        flag_q <= out_flag;
      end
    end

    assign line_word[32*i +: 32] = word_q;
    assign line_flag[i] = flag_q;
  end

endmodule
