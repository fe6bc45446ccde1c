// Read schedule

module pb_read_schedule (
  input clk,
  input rst_n,

  // cells in read order
  input cell_push,
  input [26:0] cell_data,
  output cells_empty,
  output cells_full,

  // first word of a request that finds the schedule idle
  input bypass,
  input [10:0] bypass_ptr,
  input bypass_large,
  input bypass_eop,
  input [5:0] bypass_empty,
  input [3:0] bypass_context,

  // schedule stages 1 to 5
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
  output [3:0] launch_context,
  output launch_anchor
);

  localparam DEPTH = 4;

  // Cell queue
  reg [26:0] cells [0:DEPTH-1];
  reg [1:0] write_index;
  reg [1:0] read_index;
  reg [2:0] count;

  wire [26:0] head = cells[read_index];
  wire [10:0] head_ptr = head[10:0];
  wire [1:0] head_words = head[12:11];
  wire head_first = head[13];
  wire head_last = head[14];
  wire head_links = head[15];
  wire head_large = head[16];
  wire [5:0] head_empty = head[22:17];
  wire [3:0] head_context = head[26:23];

  // Emit words of the head cell
  reg [1:0] word;
  wire engine_valid = !cells_empty;
  wire cell_end = word == head_words;
  wire pop = engine_valid && cell_end;

  wire [10:0] word_ptr = {head_ptr[10:2], head_ptr[1:0] + word};
  wire word_sop = head_first && word == 2'd0;
  wire word_eop = head_last && cell_end;
  wire word_free = !head_links && cell_end;
  wire word_anchor = head_links && cell_end;
  wire [5:0] word_empty = word_eop ? head_empty : 6'd0;

  // Build stage entries
  // A stage holds anchor, context, empty, eop, sop, pool, free and pointer, from the top bit down.
  wire [25:0] engine_entry = {word_anchor, head_context, word_empty, word_eop, word_sop, head_large, word_free, word_ptr};
  wire [5:0] first_empty = bypass_eop ? bypass_empty : 6'd0;
  wire [25:0] bypass_entry = {1'b0, bypass_context, first_empty, bypass_eop, 1'b1, bypass_large, !bypass_large, bypass_ptr};

  reg [5:1] stage_valid;
  reg [25:0] stage [1:5];

  // Store queued cells
  assign cells_empty = count == 3'd0;
  assign cells_full = count == DEPTH[2:0];

  always @(posedge clk) begin
    if (cell_push)
      cells[write_index] <= cell_data;
  end

  // Move queue pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (cell_push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      if (cell_push && !pop)
        count <= count + 3'd1;
      else if (pop && !cell_push)
        count <= count - 3'd1;
    end
  end

  // Count words in the cell
  always @(posedge clk) begin
    if (!rst_n)
      word <= 2'd0;
    else if (pop)
      word <= 2'd0;
    else if (engine_valid)
      word <= word + 2'd1;
  end

  // Fix reads and shift them
  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
      for (k = 1; k <= 5; k = k + 1)
        stage[k] <= 26'd0;
    end else begin
      stage_valid <= {stage_valid[4:1], engine_valid || bypass};
      if (engine_valid)
        stage[1] <= engine_entry;
      else if (bypass)
        stage[1] <= bypass_entry;
      else
        stage[1] <= 26'd0;
      for (k = 2; k <= 5; k = k + 1)
        stage[k] <= stage[k - 1];
    end
  end

  // Drive the schedule outputs
  assign sched_valid = stage_valid;
  assign sched_bank = {stage[5][10:8], stage[4][10:8], stage[3][10:8], stage[2][10:8], stage[1][10:8]};

  assign launch_rd_valid = stage_valid[5];
  assign launch_rd_bank = stage[5][10:8];
  assign launch_rd_addr = stage[5][7:0];
  assign launch_rd_free = stage[5][11];
  assign launch_rd_pool = stage[5][12];
  assign launch_rd_sop = stage[5][13];
  assign launch_rd_eop = stage[5][14];
  assign launch_rd_empty = stage[5][20:15];
  assign launch_context = stage[5][24:21];
  assign launch_anchor = stage[5][25];

  // Check the queue and the bypass
  queue_check: assert property (@(posedge clk) disable iff (!rst_n) !(cell_push && cells_full && !pop));
  bypass_check: assert property (@(posedge clk) disable iff (!rst_n) !(bypass && engine_valid));

endmodule
