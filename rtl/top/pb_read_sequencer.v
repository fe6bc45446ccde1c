// Read sequencer

module pb_read_sequencer #(
  parameter BANKS = 8
) (
  input clk,
  input rst_n,
  input sch_valid,
  output sch_ready,
  // Bits 39 to 37 of a request are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input [39:0] sch_req,
  /* verilator lint_on UNUSEDSIGNAL */

  // read schedule
  output [4:0] sched_valid,
  output [14:0] sched_bank,
  output launch_rd_valid,
  output [2:0] launch_rd_bank,
  output [7:0] launch_rd_addr,
  output launch_rd_free,
  output launch_rd_pool,
  output launch_rd_sop,
  output launch_rd_eop,
  output [5:0] launch_rd_empty,

  // link commands
  output [1:0] seq_lc_valid,
  output [5:0] seq_lc_bank,
  output [3:0] seq_lc_op,
  output [15:0] seq_lc_addr,
  output [1:0] seq_lc_pool,

  // link returns
  input [1:0] dn_lr_valid,
  input [21:0] dn_lr_ptr0,
  input [21:0] dn_lr_ptr1
);

  localparam CONTEXTS = 16;

  genvar i;
  integer n;

  // Request register
  reg ready;
  reg request_valid;
  reg [36:0] request;
  wire accept = sch_valid && ready;

  always @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
  end

  always @(posedge clk) begin
    if (accept)
      request <= sch_req[36:0];
  end

  assign sch_ready = ready;

  // Decode the request
  wire [10:0] request_head = request[10:0];
  wire [10:0] request_second = request[21:11];
  wire [13:0] request_length = request[35:22];
  wire request_discard = request[36];
  wire [7:0] last_word = request_length[13:6] - {7'd0, request_length[5:0] == 6'd0};
  wire request_large = request_length > 14'd128;
  wire [5:0] request_last_cell = request_large ? last_word[7:2] : {5'd0, last_word[0]};
  wire [1:0] request_last_words = request_large ? last_word[1:0] : 2'd0;
  wire [5:0] request_empty = 6'd0 - request_length[5:0];
  wire request_single = request_length <= 14'd64;
  wire request_two = request_length > 14'd64;
  wire request_short = request_length <= 14'd256;
  wire [1:0] request_pairs = {request_length > 14'd768, request_length > 14'd512};

  // Pick the lowest idle context
  // The pick is registered with the acceptance, so that the load of a context starts at a flip-flop.
  wire [CONTEXTS-1:0] busy;
  wire [CONTEXTS-1:0] done;
  wire [CONTEXTS-1:0] discard;
  wire [CONTEXTS-1:0] idle = ~busy | done;
  reg [CONTEXTS-1:0] alloc_select;
  wire [CONTEXTS-1:0] open = idle & ~alloc_select;
  reg [3:0] alloc_index;

  always @(posedge clk) begin
    if (!rst_n)
      alloc_select <= {CONTEXTS{1'b0}};
    else if (accept)
      alloc_select <= open & (~open + 1'b1);
    else
      alloc_select <= {CONTEXTS{1'b0}};
  end

  always @* begin
    alloc_index = 4'd0;
    for (n = 0; n < CONTEXTS; n = n + 1) begin
      if (alloc_select[n])
        alloc_index = alloc_index | n[3:0];
    end
  end

  // Count idle contexts
  // A context that ends in this cycle counts as idle, and the request register holds one.
  wire [2:0] idle_quarter [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_quarter
      assign idle_quarter[i] = {2'd0, idle[4*i]} + {2'd0, idle[4*i+1]} + {2'd0, idle[4*i+2]} + {2'd0, idle[4*i+3]};
    end
  endgenerate

  wire [4:0] idle_count = ({2'd0, idle_quarter[0]} + {2'd0, idle_quarter[1]}) + ({2'd0, idle_quarter[2]} + {2'd0, idle_quarter[3]});

  wire [4:0] spare = idle_count - {4'd0, request_valid};
  wire spare_two = spare >= 5'd2;
  wire spare_one = spare != 5'd0;

  // Drive sch_ready
  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= spare_two || (spare_one && !accept);
  end

  // Bypass an idle schedule
  // A read that finds the order queue and the cell queue empty sends its first word straight to
  // stage 1, which gives the latency of 14 cycles. The rest of its first cell, or its second small
  // cell, enters the cell queue in the same cycle.
  wire order_empty;
  wire order_pop;
  wire cells_empty;
  wire cells_full;
  wire bypass = request_valid && !request_discard && order_empty && cells_empty;

  wire [1:0] bypass_words = request_short ? request_last_words - 2'd1 : 2'd2;
  wire [26:0] bypass_large_cell = {alloc_index, request_empty, 1'b1, request_pairs[0], request_short, 1'b0, bypass_words, request_head[10:2], 2'b01};
  wire [26:0] bypass_small_cell = {alloc_index, request_empty, 1'b0, 1'b0, 1'b1, 1'b0, 2'd0, request_second};
  wire [26:0] bypass_cell = request_large ? bypass_large_cell : bypass_small_cell;
  wire bypass_push = bypass && request_two;
  wire order_push = request_valid && !request_discard && !(bypass && request_short);

  // Contexts
  wire [6:0] known [0:CONTEXTS-1];
  wire [3:0] anchor [0:CONTEXTS-1];
  wire [10:0] read_ptr [0:CONTEXTS-1];
  wire [CONTEXTS-1:0] read_take;
  wire [CONTEXTS-1:0] link_request;
  wire [CONTEXTS-1:0] link_column;
  wire [CONTEXTS-1:0] link_pair;
  wire [CONTEXTS*11-1:0] link_ptr;
  wire [CONTEXTS-1:0] link_grant;
  wire [1:0] return_hit [0:CONTEXTS-1];
  wire [45:0] return_data;
  wire [CONTEXTS-1:0] free_request;
  wire [CONTEXTS-1:0] free_column;
  wire [CONTEXTS*11-1:0] free_ptr;
  wire [CONTEXTS-1:0] free_pool;
  wire [CONTEXTS-1:0] free_grant;
  wire [CONTEXTS-1:0] anchor_read;
  wire [CONTEXTS-1:0] packet_read;

  wire launch_valid;
  wire launch_eop;
  wire [3:0] launch_context;
  wire launch_anchor;
  wire [CONTEXTS-1:0] column_return_select [0:1];
  wire [22:0] column_return_data [0:1];

  wire feed;
  wire [3:0] feed_context;

  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : gen_context
      assign read_take[i] = feed && feed_context == i;
      assign anchor_read[i] = launch_valid && launch_anchor && launch_context == i;
      assign packet_read[i] = launch_valid && launch_eop && launch_context == i;
      assign return_hit[i] = {column_return_select[1][i], column_return_select[0][i]};

      pb_read_context #(
        .BANKS(BANKS)
      ) u_context (
        .clk(clk),
        .rst_n(rst_n),
        .alloc(alloc_select[i]),
        .alloc_head(request_head),
        .alloc_second(request_second),
        .alloc_last_cell(request_last_cell),
        .alloc_pairs(request_pairs),
        .alloc_large(request_large),
        .alloc_discard(request_discard),
        .alloc_started(bypass),
        .busy(busy[i]),
        .done(done[i]),
        .discard(discard[i]),
        .known(known[i]),
        .anchor(anchor[i]),
        .read_ptr(read_ptr[i]),
        .read_take(read_take[i]),
        .link_request(link_request[i]),
        .link_column(link_column[i]),
        .link_ptr(link_ptr[i*11 +: 11]),
        .link_pair(link_pair[i]),
        .link_grant(link_grant[i]),
        .return_hit(return_hit[i]),
        .return_data(return_data),
        .free_request(free_request[i]),
        .free_column(free_column[i]),
        .free_ptr(free_ptr[i*11 +: 11]),
        .free_pool(free_pool[i]),
        .free_grant(free_grant[i]),
        .anchor_read(anchor_read[i]),
        .packet_read(packet_read[i])
      );
    end
  endgenerate

  // Queue reads in order
  // Each entry carries the fields that the feeder needs, which keeps the contexts out of its loop.
  wire [18:0] order_head;

  pb_read_fifo #(
    .WIDTH(19),
    .DEPTH(CONTEXTS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(order_push),
    .push_data({alloc_index, request_last_cell, request_last_words, request_large, request_empty}),
    .pop(order_pop),
    .empty(order_empty),
    .head(order_head)
  );

  assign feed_context = order_head[18:15];
  wire [5:0] feed_last_cell = order_head[14:9];
  wire [1:0] feed_last_words = order_head[8:7];
  wire feed_large = order_head[6];
  wire [5:0] feed_empty = order_head[5:0];

  // Feed cells of the oldest read
  reg [5:0] feed_cell;
  reg [6:0] feed_known;
  assign feed = !order_empty && {1'b0, feed_cell} < feed_known && !cells_full;
  wire feed_first = feed_cell == 6'd0;
  wire feed_last = feed_cell == feed_last_cell;
  assign order_pop = feed && feed_last;
  wire feed_links = feed_cell[1:0] == 2'b00 && (feed_first ? feed_last_cell >= 6'd2 : feed_last_cell > feed_cell);
  wire [1:0] feed_words = feed_last ? feed_last_words : {feed_large, feed_large};
  wire [26:0] feed_item = {feed_context, feed_empty, feed_large, feed_links, feed_last, feed_first, feed_words, read_ptr[feed_context]};

  // Count cells fed
  // A bypassed large packet starts at its second cell. The context counts the same cells.
  always @(posedge clk) begin
    if (!rst_n)
      feed_cell <= 6'd0;
    else if (order_pop)
      feed_cell <= 6'd0;
    else if (feed)
      feed_cell <= feed_cell + 6'd1;
    else if (bypass && order_push)
      feed_cell <= 6'd1;
  end

  // Copy the known cells of the oldest read
  // The copy takes a link return for the oldest read at once. After a change of read it assumes only
  // the two cells of the descriptor until the copy of the new context arrives.
  wire [3:0] feed_anchor = anchor[feed_context];
  wire [4:0] feed_anchor_next = {1'b0, feed_anchor} + 5'd1;
  wire [1:0] feed_return = {column_return_select[1][feed_context], column_return_select[0][feed_context]};
  wire feed_return_pair = feed_return[1] ? column_return_data[1][22] : column_return_data[0][22];
  wire [6:0] feed_return_known = feed_return_pair ? {feed_anchor_next, 2'b01} : {1'b0, feed_anchor, 2'b11};

  always @(posedge clk) begin
    if (order_empty || order_pop)
      feed_known <= 7'd2;
    else if (feed_return != 2'b00)
      feed_known <= feed_return_known;
    else
      feed_known <= known[feed_context];
  end

  // Pick the first context with a command for each column
  // A context's link read and free can be for different columns.
  wire [CONTEXTS-1:0] link_request_0 = link_request & ~link_column;
  wire [CONTEXTS-1:0] link_request_1 = link_request & link_column;
  wire [CONTEXTS-1:0] command_request_0 = link_request_0 | (free_request & ~free_column);
  wire [CONTEXTS-1:0] command_request_1 = link_request_1 | (free_request & free_column);
  wire [CONTEXTS-1:0] grant_0;
  wire [CONTEXTS-1:0] grant_1;
  wire [CONTEXTS-1:0] link_taken_0;
  wire [CONTEXTS-1:0] link_taken_1;
  wire [CONTEXTS-1:0] free_taken_0;
  wire [CONTEXTS-1:0] free_taken_1;

  pb_read_age #(
    .CONTEXTS(CONTEXTS),
    .VECTORS(2)
  ) u_age (
    .clk(clk),
    .alloc_select(alloc_select),
    .alloc_discard(request_discard),
    .discard(discard),
    .request({command_request_1, command_request_0}),
    .grant({grant_1, grant_0})
  );

  assign link_grant = link_taken_0 | link_taken_1;
  assign free_grant = free_taken_0 | free_taken_1;

  // Link command ports
  pb_read_link #(
    .CONTEXTS(CONTEXTS)
  ) u_link_0 (
    .clk(clk),
    .rst_n(rst_n),
    .grant(grant_0),
    .link_request(link_request_0),
    .link_ptr(link_ptr),
    .link_pair(link_pair),
    .free_ptr(free_ptr),
    .free_pool(free_pool),
    .link_taken(link_taken_0),
    .free_taken(free_taken_0),
    .command_valid(seq_lc_valid[0]),
    .command_bank(seq_lc_bank[2:0]),
    .command_op(seq_lc_op[1:0]),
    .command_addr(seq_lc_addr[7:0]),
    .command_pool(seq_lc_pool[0]),
    .lr_valid(dn_lr_valid[0]),
    .lr_ptr0(dn_lr_ptr0[10:0]),
    .lr_ptr1(dn_lr_ptr1[10:0]),
    .return_select(column_return_select[0]),
    .return_data(column_return_data[0])
  );

  pb_read_link #(
    .CONTEXTS(CONTEXTS)
  ) u_link_1 (
    .clk(clk),
    .rst_n(rst_n),
    .grant(grant_1),
    .link_request(link_request_1),
    .link_ptr(link_ptr),
    .link_pair(link_pair),
    .free_ptr(free_ptr),
    .free_pool(free_pool),
    .link_taken(link_taken_1),
    .free_taken(free_taken_1),
    .command_valid(seq_lc_valid[1]),
    .command_bank(seq_lc_bank[5:3]),
    .command_op(seq_lc_op[3:2]),
    .command_addr(seq_lc_addr[15:8]),
    .command_pool(seq_lc_pool[1]),
    .lr_valid(dn_lr_valid[1]),
    .lr_ptr0(dn_lr_ptr0[21:11]),
    .lr_ptr1(dn_lr_ptr1[21:11]),
    .return_select(column_return_select[1]),
    .return_data(column_return_data[1])
  );

  assign return_data = {column_return_data[1], column_return_data[0]};

  // Read schedule
  pb_read_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .cell_push(feed || bypass_push),
    .cell_data(feed ? feed_item : bypass_cell),
    .cells_empty(cells_empty),
    .cells_full(cells_full),
    .bypass(bypass),
    .bypass_ptr(request_head),
    .bypass_large(request_large),
    .bypass_eop(request_single),
    .bypass_empty(request_empty),
    .bypass_context(alloc_index),
    .sched_valid(sched_valid),
    .sched_bank(sched_bank),
    .launch_rd_valid(launch_valid),
    .launch_rd_bank(launch_rd_bank),
    .launch_rd_addr(launch_rd_addr),
    .launch_rd_free(launch_rd_free),
    .launch_rd_pool(launch_rd_pool),
    .launch_rd_sop(launch_rd_sop),
    .launch_rd_eop(launch_eop),
    .launch_rd_empty(launch_rd_empty),
    .launch_context(launch_context),
    .launch_anchor(launch_anchor)
  );

  assign launch_rd_valid = launch_valid;
  assign launch_rd_eop = launch_eop;

  // Check allocation and columns
  context_check: assert property (@(posedge clk) disable iff (!rst_n) request_valid == ((alloc_select & ~busy) != {CONTEXTS{1'b0}}));
  column_check: assert property (@(posedge clk) disable iff (!rst_n) (link_taken_0 & link_taken_1) == {CONTEXTS{1'b0}});

endmodule
