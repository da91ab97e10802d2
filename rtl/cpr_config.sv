module cpr_config #(
  parameter int SOURCES = 25
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      active_next,
  input  logic                      cfg_in_valid,
  output logic                      cfg_in_ready,
  input  logic [15:0]               cfg_in_data,
  output logic                      cfg_out_valid,
  input  logic                      cfg_out_ready,
  output logic [15:0]               cfg_out_data,
  output logic                      cfg_write,
  output logic                      cfg_read,
  output logic [7:0]                cfg_address,
  output logic [15:0]               cfg_data,
  input  logic [SOURCES-1:0][63:0]  read_data
);

  localparam int DEPTH = 8;

  logic ready_q;
  logic out_valid_q;
  logic accept;
  logic pop;

  // both port registers see the reset a cycle ahead, so that they are low
  // in every cycle in reset and drive their pins directly
  assign cfg_in_ready = ready_q;
  assign cfg_out_valid = out_valid_q;
  assign accept = cfg_in_valid && cfg_in_ready;
  assign pop = cfg_out_valid && cfg_out_ready;

  // packet parser
  logic       expect_header_q;
  logic [1:0] remaining_q;
  logic [7:0] pointer_q;
  logic       header;
  logic       read_header;
  logic       write_header;
  logic       data_word;

  assign header = accept && expect_header_q;
  assign read_header = header && !cfg_in_data[15];
  assign write_header = header && cfg_in_data[15];
  assign data_word = accept && !expect_header_q;

  logic       expect_header_next;
  logic [1:0] remaining_next;
  logic [7:0] pointer_next;

  // the hold value is assigned first, so that the next state is defined for
  // every input and the equivalence reference holds no x here
  always_comb begin
    expect_header_next = expect_header_q;
    remaining_next = remaining_q;
    pointer_next = pointer_q;
    if (write_header) begin
      expect_header_next = 1'b0;
      remaining_next = cfg_in_data[14:13];
      pointer_next = cfg_in_data[7:0];
    end else if (data_word) begin
      pointer_next = pointer_q + 8'd1;
      if (remaining_q == 2'd0) begin
        expect_header_next = 1'b1;
      end else begin
        remaining_next = remaining_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header_q <= 1'b1;
      remaining_q <= '0;
      pointer_q <= '0;
    end else begin
      expect_header_q <= expect_header_next;
      remaining_q <= remaining_next;
      pointer_q <= pointer_next;
    end
  end

  // accepted word
  logic        word_write_q;
  logic        word_read_q;
  logic [7:0]  word_address_q;
  logic [15:0] word_data_q;
  logic [1:0]  word_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write_q <= 1'b0;
      word_read_q <= 1'b0;
      word_address_q <= '0;
      word_data_q <= '0;
      word_count_q <= '0;
    end else begin
      word_write_q <= data_word;
      word_read_q <= read_header;
      if (accept) begin
        word_address_q <= expect_header_q ? cfg_in_data[7:0] : pointer_q;
        word_data_q <= cfg_in_data;
        word_count_q <= cfg_in_data[14:13];
      end
    end
  end

  // configuration bus, two cycles after acceptance
  logic        bus_write_q;
  logic        bus_read_q;
  logic [7:0]  bus_address_q;
  logic [15:0] bus_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_write_q <= 1'b0;
      bus_read_q <= 1'b0;
      bus_address_q <= '0;
      bus_data_q <= '0;
    end else begin
      bus_write_q <= word_write_q;
      bus_read_q <= word_read_q;
      if (word_write_q || word_read_q) begin
        bus_address_q <= word_address_q;
        bus_data_q <= word_data_q;
      end
    end
  end

  assign cfg_write = bus_write_q;
  assign cfg_read = bus_read_q;
  assign cfg_address = bus_address_q;
  assign cfg_data = bus_data_q;

  // reads in flight, from the bus cycle to the queue
  logic [3:0]      tag_q;
  logic [3:0][1:0] tag_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= '0;
      tag_count_q <= '0;
    end else begin
      tag_q <= {tag_q[2:0], word_read_q};
      tag_count_q <= {tag_count_q[2:0], word_count_q};
    end
  end

  // read-back from every source
  logic [63:0] gathered;
  logic [63:0] gathered_q;

  always_comb begin
    gathered = '0;
    for (int s = 0; s < SOURCES; s++) begin
      gathered = gathered | read_data[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gathered_q <= '0;
    end else if (tag_q[2]) begin
      gathered_q <= gathered;
    end
  end

  // answer queue: a ring written at its tail whatever cfg_out does, and an
  // output register that holds the word at the head
  logic                   insert;
  logic [2:0]             insert_words;
  logic [DEPTH-1:0][15:0] ring_q;
  logic [2:0]             head_q;
  logic [3:0]             fill_q;
  logic [15:0]            out_q;
  logic [2:0]             tail;
  logic [3:0]             fill_stay;
  logic [3:0]             fill_shift;

  assign insert = tag_q[3];
  assign insert_words = insert ? 3'(tag_count_q[3]) + 3'd1 : 3'd0;
  assign tail = head_q + fill_q[2:0];
  assign fill_stay = fill_q + 4'(insert_words);
  assign fill_shift = fill_stay - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_q <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (j < int'(insert_words)) begin
          ring_q[tail + 3'(j)] <= gathered_q[16*j +: 16];
        end
      end
    end
  end

  // the next output word with and without a transfer, so that cfg_out_ready
  // only selects between two prepared words
  logic [15:0] out_stay;
  logic [15:0] out_shift;
  logic [2:0]  next_head;

  assign next_head = head_q + 3'd1;

  always_comb begin
    if (fill_q != 4'd0) begin
      out_stay = out_q;
    end else if (insert) begin
      out_stay = gathered_q[15:0];
    end else begin
      out_stay = '0;
    end
    if (fill_q >= 4'd2) begin
      out_shift = ring_q[next_head];
    end else if (insert) begin
      out_shift = gathered_q[15:0];
    end else begin
      out_shift = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      fill_q <= '0;
      out_q <= '0;
      out_valid_q <= 1'b0;
    end else if (pop) begin
      head_q <= next_head;
      fill_q <= fill_shift;
      out_q <= out_shift;
      out_valid_q <= active_next && fill_shift != 4'd0;
    end else begin
      fill_q <= fill_stay;
      out_q <= out_stay;
      out_valid_q <= active_next && fill_stay != 4'd0;
    end
  end

  assign cfg_out_data = out_q;

  // queued and pending answer words, counted for the next cycle
  // every sum is prepared from the registers alone, so that the port inputs
  // only select among them
  logic [3:0]      total_q;
  logic [4:0][3:0] total_stay;
  logic [4:0][3:0] total_shift;
  logic [4:0]      room_stay;
  logic [4:0]      room_shift;
  logic [2:0]      read_words;

  always_comb begin
    for (int n = 0; n <= 4; n++) begin
      total_stay[n] = total_q + 4'(n);
      total_shift[n] = total_q + 4'(n) - 4'd1;
      room_stay[n] = total_stay[n] <= 4'd4;
      room_shift[n] = total_shift[n] <= 4'd4;
    end
  end

  // read_words (1 to 4) selects only under a read header, and entry 0 is taken
  // otherwise, so that no index can leave the five entries
  assign read_words = 3'(cfg_in_data[14:13]) + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_q <= '0;
      ready_q <= active_next;
    end else if (pop) begin
      total_q <= read_header ? total_shift[read_words] : total_shift[0];
      ready_q <= active_next && (read_header ? room_shift[read_words] : room_shift[0]);
    end else begin
      total_q <= read_header ? total_stay[read_words] : total_stay[0];
      ready_q <= active_next && (read_header ? room_stay[read_words] : room_stay[0]);
    end
  end

endmodule
