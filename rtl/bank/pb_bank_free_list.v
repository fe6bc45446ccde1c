// Bank free list

module pb_bank_free_list (
  input            clk,
  input            rst_n,
  input            offer_slot,

  input      [5:0] small_frames,
  input      [5:0] small_borrow,
  input      [5:0] large_borrow,

  input            alloc_valid,
  input      [7:0] alloc_addr,
  input            rd_free_valid,
  input      [7:0] rd_free_addr,
  input            lc_valid,
  input      [1:0] lc_op,
  input      [7:0] lc_addr,

  output           message_valid,
  output     [1:0] message_kind,
  output           message_pool,
  output           message_lend,
  output     [7:0] message_addr,

  output reg [8:0] free_small,
  output reg [6:0] free_large,
  output reg [6:0] pool_small
);

  localparam logic [1:0] OP_FREE = 2'd1;
  localparam logic [1:0] OP_HAND_BACK = 2'd2;
  localparam logic [1:0] KIND_OFFER = 2'd0;
  localparam logic [1:0] KIND_MOVE = 2'd1;
  localparam logic [1:0] KIND_LEND = 2'd2;

  reg  [255:0] cell_free;
  reg  [255:0] cell_offered;
  reg  [63:0]  frame_large;
  reg  [63:0]  demand_moved;
  reg          small_lend_sent;
  reg          large_lend_sent;
  reg  [2:0]   small_offers;
  reg  [2:0]   large_offers;
  reg          prefer_large;
  reg          settling;
  reg  [5:0]   small_frames_seen;
  reg          below_target;
  reg          above_target;
  reg          out_of_bounds;
  reg          small_may_lend;
  reg          large_may_lend;

  reg  [7:0]   small_candidate;
  reg  [5:0]   large_candidate;
  reg  [5:0]   move_candidate;
  reg          small_candidate_valid;
  reg          large_candidate_valid;
  reg          move;
  reg          move_large;
  reg          move_on_demand;
  reg          small_lend;
  reg          large_lend;

  wire [255:0] small_open_cells;
  wire [63:0]  frame_free;
  wire [63:0]  frame_open;
  wire [63:0]  small_open_frames;
  wire [63:0]  large_open_frames;
  wire [63:0]  small_movable_frames;
  wire [63:0]  small_lendable_frames;
  wire [63:0]  large_lendable_frames;
  wire [63:0]  demand_ready;
  wire [63:0]  small_move_frames;
  wire [63:0]  large_move_frames;
  wire [63:0]  small_offer_frames;
  wire [63:0]  small_moved_frames;
  wire [63:0]  large_moved_frames;
  wire [127:0] small_open_words;
  wire         small_open_any;
  wire         large_open_any;

  wire         toward_target;
  wire         target_into_small;
  wire         target_into_large;
  wire         demand_into_small;
  wire         demand_into_large;
  wire         small_wanted;
  wire         large_wanted;
  wire         small_lend_now;
  wire         large_lend_now;
  wire         move_into_small;
  wire         move_into_large;
  wire         update_small;
  wire         update_large;
  wire         update;
  wire         can_offer_small;
  wire         can_offer_large;
  wire         offer;
  wire         offer_large;

  wire         moved_into_small;
  wire         moved_into_large;
  wire         offered_small;
  wire         offered_large;
  wire         sent_small_flag;
  wire         sent_large_flag;
  wire         lc_free;
  wire         lc_hand_back;
  wire         alloc_in_large;
  wire         rd_free_in_large;
  wire         lc_in_large;
  wire         small_alloc;
  wire         large_alloc;
  wire         small_release;
  wire         large_release;
  wire         small_lc_free;
  wire         large_lc_free;
  wire         small_hand_back;
  wire         large_hand_back;
  wire [255:0] alloc_cells;
  wire [255:0] release_cells;
  wire [255:0] hand_back_cells;
  wire [255:0] offer_cells;
  wire [63:0]  moved_frames;
  wire [63:0]  offered_frames;
  reg  [7:0]   counted_events;
  wire         counted_small_release;
  wire         counted_small_lc_free;
  wire         counted_small_alloc;
  wire         counted_large_release;
  wire         counted_large_lc_free;
  wire         counted_large_alloc;
  wire         counted_into_small;
  wire         counted_into_large;
  wire [6:0]   target;
  wire [6:0]   upper_bound;
  wire [6:0]   pool_with_borrow;

  // Return the index of the lowest set bit
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] first_of_4(input logic [3:0] vector);
    first_of_4 = vector[0] ? 2'd0 : vector[1] ? 2'd1 : vector[2] ? 2'd2 : 2'd3;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] first_of_8(input logic [7:0] vector);
    first_of_8 = |vector[3:0] ? {1'b0, first_of_4(vector[3:0])} : {1'b1, first_of_4(vector[7:4])};
  endfunction

  function automatic logic [5:0] first_of_64(input logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |vector[8 * index +: 8];
      group_first[index] = first_of_8(vector[8 * index +: 8]);
    end
    group = first_of_8(group_any);
    first_of_64 = {group, group_first[group]};
  endfunction

  // Return the lowest frame with a candidate word, and that word
  // Select the word within each group of eight frames before the groups are
  // compared, so that the word mux is not behind the whole frame search.
  function automatic logic [7:0] first_cell(input logic [63:0] frames, input logic [127:0] words);
    logic [7:0] group_any;
    logic [4:0] group_first [8];
    logic [2:0] frame;
    logic [2:0] group;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |frames[8 * index +: 8];
      frame = first_of_8(frames[8 * index +: 8]);
      group_first[index] = {frame, words[16 * index + 2 * int'(frame) +: 2]};
    end
    group = first_of_8(group_any);
    first_cell = {group, group_first[group]};
  endfunction

  // Return the cells that a command names, one word in a small frame and the
  // whole frame in a large one
  function automatic logic [255:0] cells_named(input logic valid, input logic [7:0] addr, input logic in_large);
    logic [7:0] upper;
    logic [7:0] lower;
    logic [3:0] words;
    for (int index = 0; index < 8; index++) begin
      upper[index] = valid && addr[7:5] == 3'(index);
      lower[index] = addr[4:2] == 3'(index);
    end
    for (int index = 0; index < 4; index++)
      words[index] = in_large || addr[1:0] == 2'(index);
    for (int word = 0; word < 256; word++)
      cells_named[word] = upper[word / 32] && lower[word / 4 % 8] && words[word % 4];
  endfunction

  // Return the frame that a message names
  function automatic logic [63:0] frame_named(input logic valid, input logic [5:0] frame);
    for (int index = 0; index < 64; index++)
      frame_named[index] = valid && frame == 6'(index);
  endfunction

  // Spread a frame vector over its four cells
  function automatic logic [255:0] frame_cells(input logic [63:0] frames);
    for (int word = 0; word < 256; word++)
      frame_cells[word] = frames[word / 4];
  endfunction

  // Summarize the bitmaps per frame
  assign small_open_cells = cell_free & ~cell_offered & ~frame_cells(frame_large);

  for (genvar frame = 0; frame < 64; frame++) begin : gen_frame
    assign frame_free[frame] = &cell_free[4 * frame +: 4];
    assign frame_open[frame] = frame_free[frame] & ~|cell_offered[4 * frame +: 4];
    assign small_open_frames[frame] = |small_open_cells[4 * frame +: 4];
    assign small_open_words[2 * frame +: 2] = first_of_4(small_open_cells[4 * frame +: 4]);
  end

  assign large_open_frames = frame_large & frame_open;
  assign small_movable_frames = ~frame_large & frame_open;
  assign small_lendable_frames = ~frame_large & frame_free & ~frame_open;
  assign large_lendable_frames = frame_large & frame_free & ~frame_open;
  assign small_open_any = |small_open_frames;
  assign large_open_any = |large_open_frames;

  // Choose a move towards the target, else a move on demand
  // A frame that a demand move brought into its pool is kept out of demand
  // moves until one of its cells is offered, or two pools that both run dry
  // would pass it to and fro.
  assign toward_target = settling | out_of_bounds;
  assign demand_ready = ~demand_moved | {64{toward_target}};
  assign small_move_frames = small_movable_frames & demand_ready;
  assign large_move_frames = large_open_frames & demand_ready;

  assign target_into_small = toward_target & below_target & |large_move_frames;
  assign target_into_large = toward_target & above_target & |small_move_frames;
  assign demand_into_small = ~toward_target & ~small_open_any & ~small_offers[2] & large_may_lend & |large_move_frames;
  assign demand_into_large = ~toward_target & ~large_open_any & ~large_offers[2] & small_may_lend & |small_move_frames;

  // Flag a pool that would lend a frame but for its offered cells
  assign small_wanted = toward_target ? above_target : ~large_open_any & ~large_offers[2] & small_may_lend;
  assign large_wanted = toward_target ? below_target : ~small_open_any & ~small_offers[2] & large_may_lend;
  assign small_lend_now = |small_lendable_frames & small_wanted;
  assign large_lend_now = |large_lendable_frames & large_wanted;

  // Hold back the cells of a frame that sets the lend flag
  // A handed-back cell of such a frame is not offered again, or the frame
  // could keep one cell offered at every slot and never become movable.
  // A large frame has only one cell, so it needs no such mask.
  assign small_offer_frames = small_open_frames & ~(small_lendable_frames & {64{small_wanted}});

  // Offer a frame of a demand move first
  // Until one of its cells is offered the frame cannot move again, and lower
  // cells could otherwise hold the offer limit for good.
  assign small_moved_frames = small_offer_frames & demand_moved;
  assign large_moved_frames = large_open_frames & demand_moved;

  // Register the slot's candidates one cycle ahead
  // A free cell that is not offered, and a frame that is wholly free and not
  // offered, stay so until this bank offers or moves them, so a candidate one
  // cycle old is still good in the offer slot.
  always @(posedge clk) begin
    small_candidate <= |small_moved_frames ? first_cell(small_moved_frames, small_open_words)
                                           : first_cell(small_offer_frames, small_open_words);
    large_candidate <= |large_moved_frames ? first_of_64(large_moved_frames) : first_of_64(large_open_frames);
    move_candidate <= target_into_small | demand_into_small ? first_of_64(large_move_frames) : first_of_64(small_move_frames);
    small_candidate_valid <= |small_offer_frames;
    large_candidate_valid <= large_open_any;
    move <= target_into_small | target_into_large | demand_into_small | demand_into_large;
    move_large <= ~(target_into_small | demand_into_small);
    move_on_demand <= ~toward_target;
    small_lend <= small_lend_now;
    large_lend <= large_lend_now;
  end

  // Choose a move, then a lend update, then an offer
  assign move_into_small = move & ~move_large;
  assign move_into_large = move & move_large;

  assign update_small = small_lend != small_lend_sent;
  assign update_large = large_lend != large_lend_sent;
  assign update = ~move & (update_small | update_large);

  assign can_offer_small = small_candidate_valid & ~small_offers[2];
  assign can_offer_large = large_candidate_valid & ~large_offers[2];
  assign offer_large = can_offer_large & (prefer_large | ~can_offer_small);
  assign offer = ~move & ~update & (can_offer_small | can_offer_large);

  assign message_valid = move | update | offer;
  assign message_kind = move ? KIND_MOVE : update ? KIND_LEND : KIND_OFFER;
  assign message_pool = move ? move_large : update ? ~update_small : offer_large;
  assign message_lend = move ? 1'b0 : (update ? ~update_small : offer_large) ? large_lend : small_lend;
  assign message_addr = move ? {move_candidate, 2'b00}
                      : update ? 8'd0
                      : offer_large ? {large_candidate, 2'b00}
                      : small_candidate;

  // Decode this slot's message
  assign moved_into_small = offer_slot & move_into_small;
  assign moved_into_large = offer_slot & move_into_large;
  assign offered_small = offer_slot & offer & ~offer_large;
  assign offered_large = offer_slot & offer & offer_large;
  assign sent_small_flag = offer_slot & ((offer & ~offer_large) | (update & update_small));
  assign sent_large_flag = offer_slot & ((offer & offer_large) | (update & ~update_small));

  assign offer_cells = cells_named(offered_small | offered_large, message_addr, offered_large);
  assign moved_frames = frame_named(moved_into_small | moved_into_large, message_addr[7:2]);
  assign offered_frames = frame_named(offered_small | offered_large, message_addr[7:2]);

  // Decode the commands
  assign lc_free = lc_valid & (lc_op == OP_FREE);
  assign lc_hand_back = lc_valid & (lc_op == OP_HAND_BACK);

  // Sort the commands by pool
  assign alloc_in_large = frame_large[alloc_addr[7:2]];
  assign rd_free_in_large = frame_large[rd_free_addr[7:2]];
  assign lc_in_large = frame_large[lc_addr[7:2]];

  assign small_alloc = alloc_valid & ~alloc_in_large;
  assign large_alloc = alloc_valid & alloc_in_large;
  assign small_release = rd_free_valid & ~rd_free_in_large;
  assign large_release = rd_free_valid & rd_free_in_large;
  assign small_lc_free = lc_free & ~lc_in_large;
  assign large_lc_free = lc_free & lc_in_large;
  assign small_hand_back = lc_hand_back & ~lc_in_large;
  assign large_hand_back = lc_hand_back & lc_in_large;

  // Name the cells of each command
  assign alloc_cells = cells_named(alloc_valid, alloc_addr, alloc_in_large);
  assign release_cells = cells_named(rd_free_valid, rd_free_addr, rd_free_in_large) | cells_named(lc_free, lc_addr, lc_in_large);
  assign hand_back_cells = cells_named(lc_hand_back, lc_addr, lc_in_large);

  // Update the bitmaps
  always @(posedge clk) begin
    if (!rst_n) begin
      cell_free <= {256{1'b1}};
      cell_offered <= 256'd0;
      frame_large <= {{32{1'b1}}, {32{1'b0}}};
    end else begin
      cell_free <= (cell_free & ~alloc_cells) | release_cells;
      cell_offered <= (cell_offered & ~alloc_cells & ~hand_back_cells) | offer_cells;
      frame_large <= frame_large ^ moved_frames;
    end
  end

  // Mark the frames of demand moves until their next offer
  always @(posedge clk) begin
    if (!rst_n)
      demand_moved <= 64'd0;
    else
      demand_moved <= (demand_moved & ~offered_frames) | (moved_frames & {64{move_on_demand}});
  end

  // Keep the lend flag last sent for each pool
  always @(posedge clk) begin
    if (!rst_n) begin
      small_lend_sent <= 1'b0;
      large_lend_sent <= 1'b0;
    end else begin
      if (sent_small_flag)
        small_lend_sent <= small_lend;
      if (sent_large_flag)
        large_lend_sent <= large_lend;
    end
  end

  // Count the offers out per pool
  always @(posedge clk) begin
    if (!rst_n) begin
      small_offers <= 3'd0;
      large_offers <= 3'd0;
      prefer_large <= 1'b0;
    end else begin
      small_offers <= small_offers + 3'(offered_small) - 3'(small_alloc) - 3'(small_hand_back);
      large_offers <= large_offers + 3'(offered_large) - 3'(large_alloc) - 3'(large_hand_back);
      if (offered_small | offered_large)
        prefer_large <= offered_small;
    end
  end

  // Count free cells and pool frames
  // Take the counts one cycle behind the bitmaps, which keeps the pool
  // lookups of the commands out of the adders. Only the ring reads them.
  always @(posedge clk) begin
    if (!rst_n) begin
      counted_events <= 8'd0;
    end else begin
      counted_events <= {small_release, small_lc_free, small_alloc, large_release, large_lc_free, large_alloc,
                         moved_into_small, moved_into_large};
    end
  end

  assign {counted_small_release, counted_small_lc_free, counted_small_alloc, counted_large_release,
          counted_large_lc_free, counted_large_alloc, counted_into_small, counted_into_large} = counted_events;

  always @(posedge clk) begin
    if (!rst_n) begin
      free_small <= 9'd128;
      free_large <= 7'd32;
    end else begin
      free_small <= free_small + 9'(counted_small_release) + 9'(counted_small_lc_free) + (counted_into_small ? 9'd4 : 9'd0)
                  - 9'(counted_small_alloc) - (counted_into_large ? 9'd4 : 9'd0);
      free_large <= free_large + 7'(counted_large_release) + 7'(counted_large_lc_free) + 7'(counted_into_large)
                  - 7'(counted_large_alloc) - 7'(counted_into_small);
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      pool_small <= 7'd32;
    else
      pool_small <= pool_small + 7'(moved_into_small) - 7'(moved_into_large);
  end

  // Compare the small pool with its target and bounds
  assign target = {1'b0, small_frames};
  assign upper_bound = target + {1'b0, small_borrow};
  assign pool_with_borrow = pool_small + {1'b0, large_borrow};

  always @(posedge clk) begin
    below_target <= pool_small < target;
    above_target <= pool_small > target;
    out_of_bounds <= pool_with_borrow < target || pool_small > upper_bound;
    small_may_lend <= pool_with_borrow > target;
    large_may_lend <= pool_small < upper_bound;
  end

  // Settle after a reset and after every change of the target
  always @(posedge clk) begin
    small_frames_seen <= small_frames;
    if (!rst_n)
      settling <= 1'b1;
    else
      settling <= small_frames != small_frames_seen || (settling && pool_small != target);
  end

  // Check that every offer names a free cell
  assert property (@(posedge clk) disable iff (!rst_n) !(offer_slot && offer) || cell_free[message_addr]);

  // Check that a moved frame is wholly free and holds no offered cell
  assert property (@(posedge clk) disable iff (!rst_n) !(offer_slot && move) || |(moved_frames & frame_open));

endmodule
