// Cell allocator

module pb_allocator #(
  parameter BANKS = 8
) (
  input             clk,
  input             rst_n,

  // Front cell of the ingress
  input             cell_request,
  input             cell_pool,
  input      [1:0]  cell_words,
  output            cell_take,

  // Pick
  output reg        pick_valid,
  output reg [2:0]  pick_bank,
  output reg [7:0]  pick_addr,

  // Reads and frees of the read sequencer
  input      [4:0]  sched_valid,
  input      [14:0] sched_bank,
  input             launch_rd_valid,
  input      [2:0]  launch_rd_bank,
  input             launch_rd_free,
  input             launch_rd_pool,
  input      [1:0]  seq_lc_valid,
  input      [5:0]  seq_lc_bank,
  input      [3:0]  seq_lc_op,
  input      [1:0]  seq_lc_pool,

  // Offers, frame moves and lend updates from the row-0 banks
  input      [1:0]  dn_of_valid,
  input      [3:0]  dn_of_row,
  input      [3:0]  dn_of_kind,
  input      [1:0]  dn_of_pool,
  input      [1:0]  dn_of_lend,
  input      [15:0] dn_of_addr,

  // Hand-back link commands
  output reg [1:0]  hb_valid,
  output reg [5:0]  hb_bank,
  output reg [15:0] hb_addr,

  // Free totals
  output reg [11:0] free_small,
  output reg [9:0]  free_large
);

  localparam HALF = BANKS / 2;

  // Register the bank messages
  reg       message_valid [2];
  reg [1:0] message_row [2];
  reg [1:0] message_kind [2];
  reg       message_pool [2];
  reg       message_lend [2];
  reg [7:0] message_addr [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      message_row[c] <= dn_of_row[2*c +: 2];
      message_kind[c] <= dn_of_kind[2*c +: 2];
      message_pool[c] <= dn_of_pool[c];
      message_lend[c] <= dn_of_lend[c];
      message_addr[c] <= dn_of_addr[8*c +: 8];
      if (!rst_n) begin
        message_valid[c] <= 1'b0;
      end else begin
        message_valid[c] <= dn_of_valid[c];
      end
    end
  end

  // Decode messages by bank
  // An offer and a lend update both carry the latest lend flag of their pool.
  logic [1:0] offer_push [BANKS];
  logic [1:0] move_into [BANKS];
  logic [1:0] lend_load [BANKS];
  logic       message_hit [BANKS];
  logic [7:0] bank_message_addr [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      message_hit[b] = message_valid[b / HALF] && message_row[b / HALF] == 2'(b % HALF);
      bank_message_addr[b] = message_addr[b / HALF];
      for (int p = 0; p < 2; p++) begin
        offer_push[b][p] = message_hit[b] && message_kind[b / HALF] == 2'd0 && message_pool[b / HALF] == p[0];
        move_into[b][p] = message_hit[b] && message_kind[b / HALF] == 2'd1 && message_pool[b / HALF] == p[0];
        lend_load[b][p] = offer_push[b][p] || (message_hit[b] && message_kind[b / HALF] == 2'd2 && message_pool[b / HALF] == p[0]);
      end
    end
  end

  // Register the change of each count from frees and moves
  // A step is a two's complement value, from -4 to +6 small cells and from -1 to +3 large cells.
  logic                read_free [BANKS][2];
  logic                link_free [BANKS][2];
  reg [BANKS-1:0][3:0] small_step;
  reg [BANKS-1:0][2:0] large_step;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        read_free[b][p] = launch_rd_valid && launch_rd_free && launch_rd_bank == 3'(b) && launch_rd_pool == p[0];
        link_free[b][p] = seq_lc_valid[b / HALF] && seq_lc_op[2*(b / HALF) +: 2] == 2'd1 && seq_lc_bank[3*(b / HALF) +: 3] == 3'(b) && seq_lc_pool[b / HALF] == p[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        small_step[b] <= 4'd0;
        large_step[b] <= 3'd0;
      end else begin
        small_step[b] <= 4'(read_free[b][0]) + 4'(link_free[b][0]) + (move_into[b][0] ? 4'd4 : 4'd0) - (move_into[b][1] ? 4'd4 : 4'd0);
        large_step[b] <= 3'(read_free[b][1]) + 3'(link_free[b][1]) + (move_into[b][1] ? 3'd1 : 3'd0) - (move_into[b][0] ? 3'd1 : 3'd0);
      end
    end
  end

  // Offer queues and lend flags
  logic       small_pop [BANKS];
  logic       large_pop [BANKS];
  wire        small_ready [BANKS];
  wire        large_ready [BANKS];
  wire  [7:0] small_head [BANKS];
  wire  [5:0] large_head [BANKS];
  reg   [1:0] lend [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    pb_offer_queue #(.WIDTH(8)) u_small (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (offer_push[b][0]),
      .push_addr (bank_message_addr[b]),
      .pop       (small_pop[b]),
      .ready     (small_ready[b]),
      .head_addr (small_head[b])
    );

    pb_offer_queue #(.WIDTH(6)) u_large (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (offer_push[b][1]),
      .push_addr (bank_message_addr[b][7:2]),
      .pop       (large_pop[b]),
      .ready     (large_ready[b]),
      .head_addr (large_head[b])
    );
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (!rst_n) begin
          lend[b][p] <= 1'b0;
        end else if (lend_load[b][p]) begin
          lend[b][p] <= message_lend[b / HALF];
        end
      end
    end
  end

  // Free counts
  // A pool holds at most 56 small or 63 large frames, so 224 small and 63 large cells.
  reg [BANKS-1:0][7:0] small_count;
  reg [BANKS-1:0][5:0] large_count;

  // Gather reads that can meet a write launched after the pick
  // Index i holds the read launched i - 3 edges after the first write of the cell.
  logic       near_valid [7];
  logic [2:0] near_bank [7];
  reg         history_valid [2];
  reg   [2:0] history_bank [2];

  always_ff @(posedge clk) begin
    history_bank[0] <= launch_rd_bank;
    history_bank[1] <= history_bank[0];
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= launch_rd_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_comb begin
    near_valid[0] = history_valid[1];
    near_bank[0] = history_bank[1];
    near_valid[1] = history_valid[0];
    near_bank[1] = history_bank[0];
    for (int i = 2; i < 7; i++) begin
      near_valid[i] = sched_valid[6 - i];
      near_bank[i] = sched_bank[3*(6 - i) +: 3];
    end
  end

  // Find banks whose reads meet a word of the cell
  // Word k in the bank of row r meets the read with index r + k.
  logic conflict [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      conflict[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (k <= int'(cell_words) && near_valid[b % HALF + k] && near_bank[b % HALF + k] == 3'(b)) begin
          conflict[b] = 1'b1;
        end
      end
    end
  end

  // Choose a hand-back for each column
  // Take the first queue of the column whose latest lend flag is set, while the sequencer leaves the link command field free.
  logic [1:0] give_back_choice [BANKS];
  logic       choice_valid [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      choice_valid[c] = 1'b0;
      hb_bank[3*c +: 3] = 3'd0;
      hb_addr[8*c +: 8] = 8'd0;
    end
    for (int b = 0; b < BANKS; b++) begin
      give_back_choice[b] = 2'b00;
      if (!seq_lc_valid[b / HALF] && !choice_valid[b / HALF]) begin
        if (small_ready[b] && lend[b][0]) begin
          give_back_choice[b][0] = 1'b1;
          choice_valid[b / HALF] = 1'b1;
          hb_bank[3*(b / HALF) +: 3] = 3'(b);
          hb_addr[8*(b / HALF) +: 8] = small_head[b];
        end else if (large_ready[b] && lend[b][1]) begin
          give_back_choice[b][1] = 1'b1;
          choice_valid[b / HALF] = 1'b1;
          hb_bank[3*(b / HALF) +: 3] = 3'(b);
          hb_addr[8*(b / HALF) +: 8] = {large_head[b], 2'b00};
        end
      end
    end
  end

  // Add the steps to the counts
  // The pick only chooses between a sum and the sum less one.
  logic [7:0] small_sum [BANKS];
  logic [7:0] small_less [BANKS];
  logic [5:0] large_sum [BANKS];
  logic [5:0] large_less [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      small_sum[b] = small_count[b] + {{4{small_step[b][3]}}, small_step[b]};
      small_less[b] = small_count[b] + {{4{small_step[b][3]}}, small_step[b]} - 8'd1;
      large_sum[b] = large_count[b] + {{3{large_step[b][2]}}, large_step[b]};
      large_less[b] = large_count[b] + {{3{large_step[b][2]}}, large_step[b]} - 6'd1;
    end
  end

  // Keep the rank of every pair of banks in flops
  // Ranks are compared on the next counts for each outcome of the pick, so the pick loop holds no comparator.
  // Bank i ranks above bank j when it has more free cells, or as many and i < j.
  logic small_take [BANKS];
  logic large_take [BANKS];
  logic above [2][BANKS][BANKS];

  for (genvar i = 0; i < BANKS; i++) begin : g_rank_row
    assign above[0][i][i] = 1'b1;
    assign above[1][i][i] = 1'b1;

    for (genvar j = i + 1; j < BANKS; j++) begin : g_rank
      wire [8:0] small_diff = {1'b0, small_sum[i]} - {1'b0, small_sum[j]};
      wire [6:0] large_diff = {1'b0, large_sum[i]} - {1'b0, large_sum[j]};
      wire       small_greater = !small_diff[8] && small_diff != 9'd0;
      wire       small_not_less = !small_diff[8];
      wire       small_within_one = !small_diff[8] || small_diff == 9'h1ff;
      wire       large_greater = !large_diff[6] && large_diff != 7'd0;
      wire       large_not_less = !large_diff[6];
      wire       large_within_one = !large_diff[6] || large_diff == 7'h7f;
      reg        small_above;
      reg        large_above;

      // Apply the pick last
      // Greater means sum i > sum j, not less means sum i >= sum j and within one means sum i >= sum j - 1. Each implies the next.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          small_above <= 1'b1;
          large_above <= 1'b1;
        end else begin
          small_above <= small_greater || (small_not_less && !small_take[i]) || (small_within_one && small_take[j]);
          large_above <= large_greater || (large_not_less && !large_take[i]) || (large_within_one && large_take[j]);
        end
      end

      small_rank: assert property (@(posedge clk) disable iff (!rst_n) small_above == (small_count[i] >= small_count[j]));
      large_rank: assert property (@(posedge clk) disable iff (!rst_n) large_above == (large_count[i] >= large_count[j]));

      assign above[0][i][j] = small_above;
      assign above[0][j][i] = !small_above;
      assign above[1][i][j] = large_above;
      assign above[1][j][i] = !large_above;
    end
  end

  // Find the best eligible bank of each pool
  logic eligible [2][BANKS];
  logic pool_best [2][BANKS];
  logic best [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[0][b] = small_ready[b] && !conflict[b];
      eligible[1][b] = large_ready[b] && !conflict[b];
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < BANKS; i++) begin
        pool_best[p][i] = eligible[p][i];
        for (int j = 0; j < BANKS; j++) begin
          if (j != i && eligible[p][j] && !above[p][i][j]) begin
            pool_best[p][i] = 1'b0;
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      best[b] = cell_pool ? pool_best[1][b] : pool_best[0][b];
    end
  end

  // Take the front cell in the best bank
  logic       any_eligible;
  logic [2:0] best_bank;
  logic [7:0] best_addr;

  always_comb begin
    any_eligible = 1'b0;
    best_bank = 3'd0;
    best_addr = 8'd0;
    for (int b = 0; b < BANKS; b++) begin
      any_eligible = any_eligible || eligible[cell_pool][b];
      if (best[b]) begin
        best_bank = best_bank | 3'(b);
        best_addr = best_addr | (cell_pool ? {large_head[b], 2'b00} : small_head[b]);
      end
    end
  end

  assign cell_take = cell_request && any_eligible;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      small_take[b] = cell_request && best[b] && !cell_pool;
      large_take[b] = cell_request && best[b] && cell_pool;
    end
  end

  // Drop the hand-back of a queue that the pick takes from
  logic [1:0] give_back [BANKS];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hb_valid[c] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      give_back[b][0] = give_back_choice[b][0] && !small_take[b];
      give_back[b][1] = give_back_choice[b][1] && !large_take[b];
      if (give_back[b] != 2'b00) begin
        hb_valid[b / HALF] = 1'b1;
      end
      small_pop[b] = small_take[b] || give_back[b][0];
      large_pop[b] = large_take[b] || give_back[b][1];
    end
  end

  always_ff @(posedge clk) begin
    if (cell_take) begin
      pick_bank <= best_bank;
      pick_addr <= best_addr;
    end
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= cell_take;
    end
  end

  // Update free counts
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        small_count[b] <= 8'd128;
        large_count[b] <= 6'd32;
      end else begin
        small_count[b] <= small_take[b] ? small_less[b] : small_sum[b];
        large_count[b] <= large_take[b] ? large_less[b] : large_sum[b];
      end
    end
  end

  // Sum free counts for the top node
  // Add each column first and register it, because the totals have no hurry.
  logic [11:0] small_part [2];
  logic [9:0]  large_part [2];
  reg   [11:0] small_column [2];
  reg   [9:0]  large_column [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      small_part[c] = 12'd0;
      large_part[c] = 10'd0;
      for (int b = c * HALF; b < (c + 1) * HALF; b++) begin
        small_part[c] = small_part[c] + 12'(small_count[b]);
        large_part[c] = large_part[c] + 10'(large_count[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      small_column[0] <= 12'(HALF * 128);
      small_column[1] <= 12'(HALF * 128);
      large_column[0] <= 10'(HALF * 32);
      large_column[1] <= 10'(HALF * 32);
      free_small <= 12'(BANKS * 128);
      free_large <= 10'(BANKS * 32);
    end else begin
      small_column[0] <= small_part[0];
      small_column[1] <= small_part[1];
      large_column[0] <= large_part[0];
      large_column[1] <= large_part[1];
      free_small <= small_column[0] + small_column[1];
      free_large <= large_column[0] + large_column[1];
    end
  end

  // Check that a take or hand-back never finds a count of zero, and that no count leaves its range
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    small_range: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, small_count[b]} + {{5{small_step[b][3]}}, small_step[b]} <= 9'd224);
    large_range: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, large_count[b]} + {{4{large_step[b][2]}}, large_step[b]} <= 7'd63);
    small_free: assert property (@(posedge clk) disable iff (!rst_n) !(small_pop[b] && small_count[b] == 8'd0));
    large_free: assert property (@(posedge clk) disable iff (!rst_n) !(large_pop[b] && large_count[b] == 6'd0));
  end

endmodule
