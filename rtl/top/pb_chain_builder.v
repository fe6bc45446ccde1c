// Chain builder

module pb_chain_builder (
  input             clk,
  input             rst_n,

  // Pick and its cell
  input             pick_valid,
  input      [2:0]  pick_bank,
  input      [7:0]  pick_addr,
  input      [6:0]  pick_index,
  input      [1:0]  pick_words,
  input             pick_last,
  input             pick_pool,
  input      [13:0] pick_len,

  // Descriptor flow control
  input             desc_claim,
  input             packet_done,
  output            desc_space,

  // Link write
  output            lw_valid,
  output     [2:0]  lw_bank,
  output     [7:0]  lw_addr,
  output     [10:0] lw_ptr,

  // Queue manager
  output reg        qm_valid,
  input             qm_ready,
  output     [39:0] qm_desc
);

  wire [10:0] cell_ptr = {pick_bank, pick_addr};

  // Link each large cell into its anchor
  // Cell n goes into slot (n - 1) % 4 of cell 4 * floor((n - 1) / 4), and every fourth cell becomes the next anchor.
  reg [8:0] anchor;

  assign lw_valid = pick_valid && pick_pool && pick_index != 7'd0;
  assign lw_bank = anchor[8:6];
  assign lw_addr = {anchor[5:0], pick_index[1:0] - 2'd1};
  assign lw_ptr = cell_ptr;

  always_ff @(posedge clk) begin
    if (pick_valid && pick_index[1:0] == 2'd0) begin
      anchor <= cell_ptr[10:2];
    end
  end

  // Build the descriptor
  reg  [10:0] head_ptr;
  reg  [10:0] second_ptr;
  wire [10:0] desc_head = pick_index == 7'd0 ? cell_ptr : head_ptr;
  wire [10:0] desc_second = pick_index <= 7'd1 ? cell_ptr : second_ptr;

  always_ff @(posedge clk) begin
    if (pick_valid && pick_index == 7'd0) begin
      head_ptr <= cell_ptr;
    end
    if (pick_valid && pick_index == 7'd1) begin
      second_ptr <= cell_ptr;
    end
  end

  // Fit the descriptor length to the words stored
  // A packet whose wr_len disagrees with wr_eop gets a length that names exactly its own cells, so its read frees nothing else.
  // Small cells beyond the second and large cells beyond the 64th are never named and stay allocated.
  wire [9:0]   stored_words = pick_pool ? {1'b0, pick_index, pick_words} + 10'd1 : {3'd0, pick_index} + 10'd1;
  logic [8:0]  named_words;
  wire [14:0]  length_low = {named_words - 9'd1, 6'd0} + 15'd1;
  wire [14:0]  length_high = {named_words, 6'd0};
  logic [13:0] desc_len;

  always_comb begin
    if (!pick_pool) begin
      named_words = stored_words > 10'd2 ? 9'd2 : stored_words[8:0];
    end else if (stored_words > 10'd256) begin
      named_words = 9'd256;
    end else if (stored_words < 10'd3) begin
      named_words = 9'd3;
    end else begin
      named_words = stored_words[8:0];
    end
    if ({1'b0, pick_len} < length_low) begin
      desc_len = length_low[13:0];
    end else if ({1'b0, pick_len} > length_high) begin
      desc_len = length_high[13:0];
    end else begin
      desc_len = pick_len;
    end
  end

  // Descriptor queue
  // An entry is claimed at the pick of a packet's last cell. It is offered from the edge at which the packet's last word leaves the launch register, so the queue manager takes it only after every write of the packet has left.
  reg [35:0] desc_entry [4];
  reg [1:0]  entry_head;
  reg [1:0]  entry_tail;
  reg [2:0]  entry_used;
  reg [2:0]  entry_done;
  reg        done_pending;
  wire       desc_pop = qm_valid && qm_ready;
  wire [2:0] entry_done_next = entry_done + {2'd0, done_pending} - {2'd0, desc_pop};

  always_ff @(posedge clk) begin
    if (pick_valid && pick_last) begin
      desc_entry[entry_tail] <= {desc_len, desc_second, desc_head};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_head <= 2'd0;
      entry_tail <= 2'd0;
      entry_used <= 3'd0;
      entry_done <= 3'd0;
      done_pending <= 1'b0;
      qm_valid <= 1'b0;
    end else begin
      entry_head <= entry_head + {1'b0, desc_pop};
      entry_tail <= entry_tail + {1'b0, pick_valid && pick_last};
      entry_used <= entry_used + {2'd0, desc_claim} - {2'd0, desc_pop};
      entry_done <= entry_done_next;
      done_pending <= packet_done;
      qm_valid <= entry_done_next != 3'd0;
    end
  end

  assign desc_space = entry_used != 3'd4;
  assign qm_desc = {4'd0, desc_entry[entry_head]};

  // Check that descriptors are released only for claimed entries
  release_order: assert property (@(posedge clk) disable iff (!rst_n) entry_done <= entry_used && entry_used <= 3'd4);

endmodule
