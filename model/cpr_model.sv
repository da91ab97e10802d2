`ifndef CPR_SUBCARRIERS
`define CPR_SUBCARRIERS 12
`endif

package cpr_model_pkg;

  localparam int SUBCARRIERS = `CPR_SUBCARRIERS;
  localparam int RING = 256;
  localparam int HISTORY = 32;
  localparam int QUEUE_DEPTH = 8;
  localparam int READ_LATENCY = 5;

  localparam logic [31:0] GAP_WORD = 32'h8008_0000;
  localparam int S_RESET = 65280;
  localparam int F_MAX = 8388607;
  localparam int F_MIN = -8388608;

  function automatic longint rnd(longint x, int n);
    longint magnitude;
    magnitude = (x < 0) ? -x : x;
    magnitude = (magnitude + (64'sd1 <<< (n - 1))) >>> n;
    return (x < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int weight_of(int s);
    int v;
    int q;
    int m;
    int r;
    int w;
    v = s + 256;
    q = 0;
    while ((v >> (q + 1)) != 0) q++;
    m = v >> (q - 7);
    r = 32768 / m;
    w = r >> (q - 8);
    return (w > 255) ? 255 : w;
  endfunction

  function automatic int error_x(logic [31:0] word);
    return int'($signed(word[31:20]));
  endfunction

  function automatic int error_y(logic [31:0] word);
    return int'($signed(word[19:8]));
  endfunction

  // clamp -2048 to -2047 so that only the gap word carries 12'h800
  function automatic logic [31:0] capture_word(logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (word[31:20] == 12'h800) result[31:20] = 12'h801;
    if (word[19:8] == 12'h800) result[19:8] = 12'h801;
    return result;
  endfunction

  class cpr_model;

    // port view of the current cycle
    bit [SUBCARRIERS-1:0] lane_ready;
    bit [SUBCARRIERS-1:0] phase_valid;
    bit [16*SUBCARRIERS-1:0] phase_data;
    bit cfg_in_ready;
    bit cfg_out_valid;
    bit [15:0] cfg_out_data;

    // how much of the port view is defined
    bit control_known;
    bit data_known;
    bit first_reset_cycle;
    bit in_reset;

    // reset synchroniser and region register
    bit sync1;
    bit sync2;
    bit region_out;
    bit sync_known;

    // cycle since reset, and the total of edges seen
    int cycle;
    longint edges;

    // configuration registers in effect
    int kp;
    int ki;
    int g;
    int alpha;
    bit hold;
    bit enable[SUBCARRIERS];
    int delay[SUBCARRIERS];

    // delay line
    logic [31:0] line[SUBCARRIERS][RING];
    int refill_left[SUBCARRIERS];

    // estimators and weights
    int smooth[SUBCARRIERS];
    bit live[SUBCARRIERS];
    int shadow_weight[SUBCARRIERS];
    int shadow_sum;
    int weight_in_use[SUBCARRIERS];
    int sum_in_use;

    // per-cycle results, indexed by the cycle the word left the line
    int common_error[HISTORY];
    int own_error[SUBCARRIERS][HISTORY];
    bit flagged[SUBCARRIERS][HISTORY];
    longint gain_kp[HISTORY];
    longint gain_ki[HISTORY];
    longint gain_ge[HISTORY];
    longint gain_go[SUBCARRIERS][HISTORY];

    // loop filter and trackers
    int theta;
    int theta_delayed;
    int freq;
    int residual[SUBCARRIERS];

    // configuration front end
    bit expect_header;
    int words_left;
    int write_address;
    bit write_valid[2];
    int write_addr[2];
    int write_data[2];
    bit read_valid[5];
    int read_count[5];
    int read_addr[5];
    int read_words[5][4];
    int queue[$];

    function new();
      sync_known = 0;
      control_known = 0;
      data_known = 0;
      first_reset_cycle = 0;
      in_reset = 1;
      edges = 0;
      apply_reset();
      update_ports();
    endfunction

    function void apply_reset();
      cycle = 0;
      kp = 16'h0040;
      ki = 16'h0004;
      g = 16'h0020;
      alpha = 4;
      hold = 0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        enable[k] = 1;
        delay[k] = 0;
        refill_left[k] = 4;
        smooth[k] = S_RESET;
        live[k] = 0;
        shadow_weight[k] = 0;
        weight_in_use[k] = 0;
        residual[k] = 0;
        for (int i = 0; i < RING; i++) line[k][i] = GAP_WORD;
        for (int i = 0; i < HISTORY; i++) begin
          own_error[k][i] = 0;
          flagged[k][i] = 1;
          gain_go[k][i] = 0;
        end
      end
      for (int i = 0; i < HISTORY; i++) begin
        common_error[i] = 0;
        gain_kp[i] = 0;
        gain_ki[i] = 0;
        gain_ge[i] = 0;
      end
      shadow_sum = 0;
      sum_in_use = 0;
      theta = 0;
      theta_delayed = 0;
      freq = 0;
      phase_data = '0;
      expect_header = 1;
      words_left = 0;
      write_address = 0;
      for (int i = 0; i < 2; i++) write_valid[i] = 0;
      for (int i = 0; i < 5; i++) read_valid[i] = 0;
      queue.delete();
    endfunction

    function int register_value(int address);
      int k;
      if (address >= 8'h40 && address < 8'h40 + 4 * SUBCARRIERS) begin
        k = (address - 8'h40) / 4;
        case (address % 4)
          0: return (enable[k] << 15) | delay[k];
          1: return weight_in_use[k];
          2: return residual[k] & 16'hffff;
          default: return (residual[k] >> 16) & 8'hff;
        endcase
      end
      case (address)
        8'h00: return 16'h4350;
        8'h01: return SUBCARRIERS;
        8'h02: return kp;
        8'h03: return ki;
        8'h04: return g;
        8'h05: return alpha;
        8'h06: return hold;
        8'h07: return (freq == F_MAX || freq == F_MIN) ? 1 : 0;
        8'h08: return theta & 16'hffff;
        8'h09: return (theta >> 16) & 8'hff;
        8'h0a: return freq & 16'hffff;
        8'h0b: return (freq >> 16) & 8'hff;
        default: return 0;
      endcase
    endfunction

    function int queued_and_pending();
      int total;
      total = queue.size();
      for (int i = 0; i < 5; i++) if (read_valid[i]) total += read_count[i];
      return total;
    endfunction

    function void update_ports();
      lane_ready = region_out ? '1 : '0;
      phase_valid = region_out ? '1 : '0;
      cfg_in_ready = region_out && (queued_and_pending() <= 4);
      cfg_out_valid = region_out && (queue.size() > 0);
      cfg_out_data = (queue.size() > 0) ? queue[0][15:0] : 16'h0000;
    endfunction

    // one rising edge: inputs as sampled there, rst_n as seen since the last edge
    function void step(bit rst_low_seen, bit rst_at_edge,
                       bit [SUBCARRIERS-1:0] lane_valid, bit [32*SUBCARRIERS-1:0] lane_data,
                       bit cfg_in_valid, bit [15:0] cfg_in_data, bit cfg_out_ready);
      bit next_region;
      bit was_in_reset;

      // synchroniser, cleared asynchronously
      if (rst_low_seen) begin
        sync1 = 0;
        sync2 = 0;
        sync_known = 1;
      end
      next_region = sync2;
      if (rst_at_edge) begin
        sync2 = sync1;
        sync1 = 1;
      end else begin
        sync1 = 0;
        sync2 = 0;
      end

      // registers, known from the first edge in reset
      if (control_known && in_reset) begin
        apply_reset();
        data_known = 1;
      end else if (control_known && data_known) begin
        clock_cycle(lane_valid, lane_data, cfg_in_valid, cfg_in_data, cfg_out_ready);
      end

      was_in_reset = in_reset;
      control_known = sync_known;
      region_out = next_region;
      in_reset = !region_out;
      first_reset_cycle = in_reset && !was_in_reset;
      if (in_reset) cycle = 0;
      edges++;
      update_ports();
    endfunction

    function void clock_cycle(bit [SUBCARRIERS-1:0] lane_valid, bit [32*SUBCARRIERS-1:0] lane_data,
                              bit cfg_in_valid, bit [15:0] cfg_in_data, bit cfg_out_ready);
      int c;
      bit in_accept;
      bit out_pop;
      longint sum;
      longint normalised;
      int z;
      longint recip;
      int e;
      int slot;
      int word_slot;
      int t;
      longint next_theta;
      longint next_freq;
      bit clear_now;
      int phase;

      c = cycle;
      in_accept = cfg_in_valid && cfg_in_ready;
      out_pop = cfg_out_valid && cfg_out_ready;

      // snapshot for the read accepted three cycles ago
      if (read_valid[2])
        for (int w = 0; w < read_count[2]; w++)
          read_words[2][w] = register_value((read_addr[2] + w) % 256);

      // words leaving the delay lines
      slot = c % HISTORY;
      sum = 0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        logic [31:0] word;
        bit flag;
        int energy;
        word_slot = ((c - delay[k] - 5) % RING + RING) % RING;
        word = line[k][word_slot];
        flag = (refill_left[k] > 0) || !enable[k] || (word[31:20] == 12'h800);
        own_error[k][slot] = error_x(word) + error_y(word);
        flagged[k][slot] = flag;
        if (!flag) begin
          sum += longint'(weight_in_use[k]) * own_error[k][slot];
          live[k] = 1;
        end
        energy = flag ? 255 : int'(word[7:0]);
        smooth[k] = smooth[k] + int'((longint'(energy << 8) - smooth[k]) >>> alpha);
      end

      // normalise by twice the weight sum
      if (sum_in_use == 0) begin
        e = 0;
      end else begin
        z = 0;
        while ((sum_in_use >> (z + 1)) != 0) z++;
        recip = ((64'sd1 <<< (16 + z)) - 1) / sum_in_use;
        normalised = rnd(sum * recip, 17 + z);
        e = int'(normalised);
      end
      common_error[slot] = e;

      // gain products for the word that left seven cycles ago
      t = ((c - 7) % HISTORY + HISTORY) % HISTORY;
      gain_kp[t] = rnd(longint'(kp) * common_error[t], 8);
      gain_ki[t] = rnd(longint'(ki) * common_error[t], 12);
      gain_ge[t] = rnd(longint'(g) * common_error[t], 8);
      for (int k = 0; k < SUBCARRIERS; k++)
        gain_go[k][t] = rnd(longint'(g) * own_error[k][t], 9);

      // phase output register
      for (int k = 0; k < SUBCARRIERS; k++) begin
        phase = ((theta_delayed + residual[k]) >> 8) & 16'hffff;
        phase_data[16*k +: 16] = phase[15:0];
      end

      // loop filter and trackers
      clear_now = write_valid[1] && write_addr[1] == 8'h06 && write_data[1][1];
      if (clear_now) begin
        theta = 0;
        theta_delayed = 0;
        freq = 0;
        for (int k = 0; k < SUBCARRIERS; k++) residual[k] = 0;
      end else begin
        theta_delayed = theta;
        if (!hold) begin
          t = ((c - 8) % HISTORY + HISTORY) % HISTORY;
          next_theta = (longint'(theta) + freq + gain_kp[t]) & 64'hffffff;
          next_freq = longint'(freq) + gain_ki[t];
          if (next_freq > F_MAX) next_freq = F_MAX;
          if (next_freq < F_MIN) next_freq = F_MIN;
          theta = int'(next_theta);
          freq = int'(next_freq);
          t = ((c - 9) % HISTORY + HISTORY) % HISTORY;
          for (int k = 0; k < SUBCARRIERS; k++)
            if (!flagged[k][t])
              residual[k] = int'((longint'(residual[k]) + gain_go[k][t] - gain_ge[t]) & 64'hffffff);
        end
      end

      // lane capture
      for (int k = 0; k < SUBCARRIERS; k++)
        line[k][c % RING] = lane_valid[k] ? capture_word(lane_data[32*k +: 32]) : GAP_WORD;

      // register writes three cycles after acceptance
      for (int k = 0; k < SUBCARRIERS; k++)
        if (refill_left[k] > 0) refill_left[k]--;
      if (write_valid[1]) register_write(write_addr[1], write_data[1]);
      write_valid[1] = write_valid[0];
      write_addr[1] = write_addr[0];
      write_data[1] = write_data[0];
      write_valid[0] = 0;

      // answer queue
      if (out_pop) void'(queue.pop_front());
      if (read_valid[4])
        for (int w = 0; w < read_count[4]; w++) queue.push_back(read_words[4][w]);
      if (queue.size() > QUEUE_DEPTH)
        $display("MODEL answer queue holds %0d words", queue.size());
      for (int i = 4; i > 0; i--) begin
        read_valid[i] = read_valid[i-1];
        read_count[i] = read_count[i-1];
        read_addr[i] = read_addr[i-1];
        read_words[i] = read_words[i-1];
      end
      read_valid[0] = 0;

      // configuration parser
      if (in_accept) begin
        if (expect_header) begin
          if (cfg_in_data[15]) begin
            expect_header = 0;
            words_left = cfg_in_data[14:13] + 1;
            write_address = cfg_in_data[7:0];
          end else begin
            read_valid[0] = 1;
            read_count[0] = cfg_in_data[14:13] + 1;
            read_addr[0] = cfg_in_data[7:0];
          end
        end else begin
          write_valid[0] = 1;
          write_addr[0] = write_address;
          write_data[0] = cfg_in_data;
          write_address = (write_address + 1) % 256;
          words_left--;
          if (words_left == 0) expect_header = 1;
        end
      end
      cycle = c + 1;

      // weight epoch boundary
      if (cycle % 32 == 0) begin
        sum_in_use = shadow_sum;
        shadow_sum = 0;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          weight_in_use[k] = shadow_weight[k];
          shadow_weight[k] = live[k] ? weight_of(smooth[k]) : 0;
          shadow_sum += shadow_weight[k];
          live[k] = 0;
        end
      end
    endfunction

    function void register_write(int address, int data);
      int k;
      int new_delay;
      if (address >= 8'h40 && address < 8'h40 + 4 * SUBCARRIERS) begin
        k = (address - 8'h40) / 4;
        if (address % 4 == 0) begin
          enable[k] = data[15];
          new_delay = data & 8'h7f;
          if (new_delay != delay[k]) refill_left[k] = new_delay + 4;
          delay[k] = new_delay;
        end
        return;
      end
      case (address)
        8'h02: kp = data & 16'hffff;
        8'h03: ki = data & 16'hffff;
        8'h04: g = data & 16'hffff;
        8'h05: alpha = data & 4'hf;
        8'h06: hold = data[0];
        default: ;
      endcase
    endfunction

  endclass

endpackage
