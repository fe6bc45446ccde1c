// Read chain context

module pb_read_context #(
  parameter BANKS = 8
) (
  input clk,
  input rst_n,

  // allocation
  input alloc,
  input [10:0] alloc_head,
  input [10:0] alloc_second,
  input [5:0] alloc_last_cell,
  input [1:0] alloc_pairs,
  input alloc_large,
  input alloc_discard,
  input alloc_started,
  output reg busy,
  output done,
  output reg discard,

  // cells for the schedule
  output reg [6:0] known,
  output reg [3:0] anchor,
  output [10:0] read_ptr,
  input read_take,

  // link reads
  output reg link_request,
  output reg link_column,
  output [10:0] link_ptr,
  output link_pair,
  input link_grant,
  input [1:0] return_hit,
  input [45:0] return_data,

  // frees by link command
  output reg free_request,
  output reg free_column,
  output [10:0] free_ptr,
  output free_pool,
  input free_grant,

  // reads that have left the schedule
  input anchor_read,
  input packet_read
);

  localparam integer COLUMN_BANKS = BANKS / 2;

  reg large_pool;
  reg [5:0] last_cell;
  reg [6:0] next_cell;
  reg [10:0] slot [0:7];
  reg walk_active;
  reg [1:0] pending;
  reg [1:0] waiting;
  reg free_valid;
  reg [10:0] free_anchor;
  reg [1:0] read_count;
  reg packet_done;
  reg swept;
  reg free_kind;

  // Read the anchor from its slot
  // The walk takes its anchor from the anchor's own slot, which the returns of the same anchor never write.
  wire [10:0] walk_ptr = slot[{anchor[0], 2'b00}];
  wire walk_column = walk_ptr[10:8] >= COLUMN_BANKS[2:0];

  // Select the returning column
  wire return_valid = |return_hit;
  wire [22:0] return_column = return_hit[1] ? return_data[45:23] : return_data[22:0];
  wire return_pair = return_column[22];
  wire [10:0] return_ptr1 = return_column[21:11];
  wire [10:0] return_ptr0 = return_column[10:0];

  // Place the pair in the next slots
  wire [2:0] even_slot = {anchor[0], return_pair, 1'b1};
  wire [2:0] odd_slot = return_pair ? {!anchor[0], 2'b00} : {anchor[0], 2'b10};

  // Find the pairs of the next anchor
  wire [4:0] anchor_next = {1'b0, anchor} + 5'd1;
  wire [6:0] anchor_next_cell = {anchor_next, 2'b00};
  wire next_pair0 = {1'b0, last_cell} > anchor_next_cell;
  wire next_pair1 = {1'b0, last_cell} > anchor_next_cell + 7'd2;

  // Request link reads
  // A link read waits until the cells whose slots it fills have been taken, so that a slot is never
  // overwritten while it is still needed.
  wire eligible = next_cell + 7'd3 >= {1'b0, anchor, 2'b00};
  wire link_ready = busy && walk_active && pending != 2'b00 && eligible;
  assign link_pair = !pending[0];
  assign link_ptr = {walk_ptr[10:2], link_pair, 1'b0};

  wire [1:0] grant_mask = link_grant ? {link_pair, !link_pair} : 2'b00;
  wire [1:0] return_mask = return_valid ? {return_pair, !return_pair} : 2'b00;

  // Move the anchor to the free register
  wire advance = busy && walk_active && pending == 2'b00 && waiting == 2'b00 && !free_valid;

  // Request an anchor free
  // An anchor is freed by a link command once both its link reads have returned and its last read has
  // left the schedule, so that neither its data nor its links can be reused early.
  wire anchor_free = busy && free_valid && (discard || read_count != 2'd0);

  // Sweep the cells of a discard
  // A discard frees its cells in order. It skips anchors, which are freed after their link reads.
  wire sweep_valid = busy && discard && next_cell < known && next_cell <= {1'b0, last_cell};
  wire sweep_first = next_cell == 7'd0;
  wire sweep_links = next_cell[1:0] == 2'b00 && (sweep_first ? last_cell >= 6'd2 : {1'b0, last_cell} > next_cell);
  wire sweep_free = sweep_valid && !sweep_links;
  wire sweep_skip = sweep_valid && sweep_links;
  wire sweep_last = next_cell[5:0] == last_cell;
  wire anchor_taken = free_grant && free_kind;
  wire sweep_advance = sweep_skip || (free_grant && !free_kind);

  // Select the pointers
  assign read_ptr = slot[next_cell[2:0]];
  wire [2:0] free_next_bank = anchor_free ? free_anchor[10:8] : read_ptr[10:8];
  assign free_ptr = free_kind ? free_anchor : read_ptr;
  assign free_pool = large_pool;

  // End after the last read or free
  wire walk_done = !walk_active && !free_valid;
  assign done = busy && walk_done && (discard ? swept : packet_done);

  // Track the context
  always @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (alloc)
      busy <= 1'b1;
    else if (done)
      busy <= 1'b0;
  end

  // Load the packet
  always @(posedge clk) begin
    if (alloc) begin
      discard <= alloc_discard;
      large_pool <= alloc_large;
      last_cell <= alloc_last_cell;
    end
  end

  // Count cells taken
  always @(posedge clk) begin
    if (alloc)
      next_cell <= {6'd0, alloc_started};
    else if (read_take || sweep_advance)
      next_cell <= next_cell + 7'd1;
  end

  // Count cells known
  always @(posedge clk) begin
    if (alloc)
      known <= 7'd2;
    else if (return_valid)
      known <= return_pair ? {anchor_next, 2'b01} : {1'b0, anchor, 2'b11};
  end

  // Write the slots
  always @(posedge clk) begin
    if (alloc) begin
      slot[0] <= alloc_head;
      slot[1] <= alloc_second;
    end else if (return_valid) begin
      slot[even_slot] <= return_ptr0;
      slot[odd_slot] <= return_ptr1;
    end
  end

  // Walk the anchors
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      pending <= 2'b00;
      waiting <= 2'b00;
    end else if (alloc) begin
      walk_active <= alloc_pairs[0];
      pending <= alloc_pairs;
      waiting <= 2'b00;
    end else if (advance) begin
      walk_active <= next_pair0;
      pending <= {next_pair1, next_pair0};
    end else begin
      pending <= pending & ~grant_mask;
      waiting <= (waiting | grant_mask) & ~return_mask;
    end
  end

  // Step to the next anchor
  always @(posedge clk) begin
    if (alloc)
      anchor <= 4'd0;
    else if (advance)
      anchor <= anchor_next[3:0];
  end

  // Hold the anchor until freed
  always @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else if (advance)
      free_valid <= 1'b1;
    else if (anchor_taken)
      free_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (advance)
      free_anchor <= walk_ptr;
  end

  // Count anchors read, not freed
  always @(posedge clk) begin
    if (!rst_n)
      read_count <= 2'd0;
    else
      read_count <= read_count + {1'b0, anchor_read} - {1'b0, anchor_taken && !discard};
  end

  // Mark the packet read
  always @(posedge clk) begin
    if (!rst_n)
      packet_done <= 1'b0;
    else if (alloc)
      packet_done <= 1'b0;
    else if (packet_read)
      packet_done <= 1'b1;
  end

  // Mark the discard swept
  always @(posedge clk) begin
    if (!rst_n)
      swept <= 1'b0;
    else if (alloc)
      swept <= 1'b0;
    else if (sweep_advance && sweep_last)
      swept <= 1'b1;
  end

  // Register the requests
  // A request is registered with its column and kind, and dropped in the cycle in which it is granted,
  // so that the age pick starts at flip-flops.
  always @(posedge clk) begin
    if (!rst_n) begin
      link_request <= 1'b0;
      free_request <= 1'b0;
    end else begin
      link_request <= link_ready && !link_grant;
      free_request <= (anchor_free || sweep_free) && !free_grant;
    end
  end

  always @(posedge clk) begin
    link_column <= walk_column;
    free_column <= free_next_bank >= COLUMN_BANKS[2:0];
    free_kind <= anchor_free;
  end

  // Check returns and grants
  return_check: assert property (@(posedge clk) disable iff (!rst_n) !return_valid || (busy && waiting[return_pair]));
  link_grant_check: assert property (@(posedge clk) disable iff (!rst_n) !link_grant || link_ready);
  free_grant_check: assert property (@(posedge clk) disable iff (!rst_n) !free_grant || (free_kind ? anchor_free : sweep_free));

endmodule
