// Write ingress

module pb_ingress (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Write port
  input              wr_valid,
  output reg         wr_ready,
  input      [511:0] wr_data,
  input              wr_sop,
  input              wr_eop,
  input      [13:0]  wr_len,

  // Front cell
  output             cell_request,
  output             cell_pool,
  output     [1:0]   cell_words,
  input              cell_take,
  input              desc_space,
  output             desc_claim,

  // Cell of the last pick
  output reg [6:0]   pick_index,
  output reg [1:0]   pick_words,
  output reg         pick_last,
  output reg         pick_pool,
  output reg [13:0]  pick_len,

  // Word launch
  output             launch_valid,
  output     [1:0]   launch_offset,
  output reg [511:0] launch_data,
  output             packet_done
);

  // Register the packet fields
  reg        in_valid;
  reg        in_sop;
  reg        in_eop;
  reg [13:0] in_len;

  always_ff @(posedge clk) begin
    in_sop <= wr_sop;
    in_eop <= wr_eop;
    in_len <= wr_len;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid && wr_ready;
    end
  end

  // Classify and split into cells
  // The cell index saturates, so a packet far longer than its wr_len cannot reach back into its own head cells.
  reg        packet_large;
  reg [1:0]  packet_word;
  reg [6:0]  packet_cell;
  reg [13:0] packet_len;

  wire        word_large = in_sop ? in_len > 14'd128 : packet_large;
  wire [1:0]  word_offset = in_sop ? 2'd0 : packet_word;
  wire [6:0]  word_cell = in_sop ? 7'd0 : packet_cell;
  wire [13:0] word_len = in_sop ? in_len : packet_len;
  wire        cell_end = !word_large || in_eop || word_offset == 2'd3;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      packet_len <= word_len;
    end
    if (!rst_n) begin
      packet_large <= 1'b0;
      packet_word <= 2'd0;
      packet_cell <= 7'd0;
    end else if (in_valid) begin
      packet_large <= word_large;
      packet_word <= cell_end ? 2'd0 : word_offset + 2'd1;
      packet_cell <= cell_end && word_cell != 7'd127 ? word_cell + 7'd1 : word_cell;
    end
  end

  // Write each word straight into the buffer
  // Head and tail are one-hot, so the read is a plain AND-OR and the write enables need no decoder.
  wire [511:0] word_entry [8];
  reg  [7:0]   word_head;
  reg  [7:0]   word_tail;
  reg  [3:0]   word_fill;
  wire [3:0]   word_fill_next = word_fill + {3'd0, in_valid} - {3'd0, launch_valid};

  // Gate each word in four parts of 128 bits. A word's bits lie along the whole south edge, and one
  // gate for all of them sits so far up its clock tree that its enable misses.
  for (genvar i = 0; i < 8; i++) begin : g_word
    for (genvar j = 0; j < 4; j++) begin : g_part
      wire        entry_clk;
      reg [127:0] entry_data;

      pb_clock_gate u_gate (
        .clk         (clk),
        .enable      (wr_valid && wr_ready && word_tail[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= wr_data[128*j +: 128];
      end

      assign word_entry[i][128*j +: 128] = entry_data;
    end
  end

  // Lower wr_ready while the buffer cannot take two more words
  // The fill count takes a word one cycle after the buffer does, and a word can arrive in the cycle in which wr_ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_head <= 8'd1;
      word_tail <= 8'd1;
      word_fill <= 4'd0;
      wr_ready <= 1'b0;
    end else begin
      if (launch_valid) begin
        word_head <= {word_head[6:0], word_head[7]};
      end
      if (wr_valid && wr_ready) begin
        word_tail <= {word_tail[6:0], word_tail[7]};
      end
      word_fill <= word_fill_next;
      wr_ready <= (word_fill_next <= 4'd6);
    end
  end

  // Cell queue behind a front register
  // The bank pick reads the front cell straight from flops. A new cell is always written at the tail, which moves on only if the cell does not go straight to the front, so the pick stays off the entry enables.
  wire [24:0] cell_new = {word_len, in_eop, word_cell, word_offset, word_large};
  wire        cell_push = in_valid && cell_end;
  reg  [24:0] cell_entry [7];
  reg  [6:0]  cell_head;
  reg  [6:0]  cell_tail;
  reg  [2:0]  cell_fill;
  logic [24:0] cell_next;
  reg  [24:0] front;
  reg         front_valid;
  wire        front_free = !front_valid || cell_take;
  wire        queue_pop = front_free && cell_fill != 3'd0;
  wire        queue_push = cell_push && !(front_free && cell_fill == 3'd0);

  always_comb begin
    cell_next = 25'd0;
    for (int i = 0; i < 7; i++) begin
      cell_next = cell_next | ({25{cell_head[i]}} & cell_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (cell_push && cell_tail[i]) begin
        cell_entry[i] <= cell_new;
      end
    end
    if (front_free) begin
      front <= cell_fill != 3'd0 ? cell_next : cell_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_head <= 7'd1;
      cell_tail <= 7'd1;
      cell_fill <= 3'd0;
      front_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        cell_head <= {cell_head[5:0], cell_head[6]};
      end
      if (queue_push) begin
        cell_tail <= {cell_tail[5:0], cell_tail[6]};
      end
      cell_fill <= cell_fill + {2'd0, queue_push} - {2'd0, queue_pop};
      if (front_free) begin
        front_valid <= cell_fill != 3'd0 || cell_push;
      end
    end
  end

  // Offer the front cell once the launch slot is free
  // A packet's last cell also needs a free descriptor entry.
  reg [2:0] launch_left;
  reg [1:0] launch_word;
  wire      front_last = front[10];

  assign cell_request = front_valid && launch_left <= 3'd1 && (desc_space || !front_last);
  assign cell_pool = front[0];
  assign cell_words = front[2:1];
  assign desc_claim = cell_take && front_last;

  always_ff @(posedge clk) begin
    if (cell_take) begin
      pick_index <= front[9:3];
      pick_words <= front[2:1];
      pick_last <= front_last;
      pick_pool <= front[0];
      pick_len <= front[24:11];
    end
  end

  // Launch the words of the picked cell in consecutive cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_left <= 3'd0;
      launch_word <= 2'd0;
    end else begin
      launch_left <= launch_left - {2'd0, launch_valid} + (cell_take ? {1'b0, cell_words} + 3'd1 : 3'd0);
      launch_word <= cell_take ? 2'd0 : launch_word + {1'b0, launch_valid};
    end
  end

  assign launch_valid = launch_left != 3'd0;
  assign launch_offset = launch_word;

  // Read the head word
  always_comb begin
    launch_data = 512'd0;
    for (int i = 0; i < 8; i++) begin
      launch_data = launch_data | ({512{word_head[i]}} & word_entry[i]);
    end
  end

  // Flag the last word of a packet for its descriptor
  assign packet_done = launch_valid && launch_left == 3'd1 && pick_last;

  // Check that the buffer never overflows and holds every queued cell
  buffer_bounds: assert property (@(posedge clk) disable iff (!rst_n) word_fill + {3'd0, in_valid} <= 4'd8 && {1'b0, cell_fill} + {3'd0, front_valid} <= word_fill);

endmodule
