// Link command port of one column

module pb_read_link #(
  parameter CONTEXTS = 16
) (
  input clk,
  input rst_n,

  // first context with a command for this column, and its link read
  input [CONTEXTS-1:0] grant,
  input [CONTEXTS-1:0] link_request,
  input [CONTEXTS*11-1:0] link_ptr,
  input [CONTEXTS-1:0] link_pair,
  input [CONTEXTS*11-1:0] free_ptr,
  input [CONTEXTS-1:0] free_pool,

  // commands taken
  output [CONTEXTS-1:0] link_taken,
  output [CONTEXTS-1:0] free_taken,

  // command register
  output reg command_valid,
  output reg [2:0] command_bank,
  output [1:0] command_op,
  output reg [7:0] command_addr,
  output reg command_pool,

  // link return from the row-0 bank
  input lr_valid,
  input [10:0] lr_ptr0,
  input [10:0] lr_ptr1,
  output reg [CONTEXTS-1:0] return_select,
  output reg [22:0] return_data
);

  localparam INDEX = $clog2(CONTEXTS);
  localparam LINE = 7;

  // Take the link read of the granted context ahead of its free
  assign link_taken = grant & link_request;
  assign free_taken = grant & ~link_request;
  wire take_link = |link_taken;

  // Select the granted command
  reg [10:0] command_ptr;
  reg pool_select;
  reg pair_select;
  reg [INDEX-1:0] context_select;
  integer n;

  always @* begin
    command_ptr = 11'd0;
    pool_select = 1'b0;
    pair_select = 1'b0;
    context_select = {INDEX{1'b0}};
    for (n = 0; n < CONTEXTS; n = n + 1) begin
      if (link_taken[n]) begin
        command_ptr = command_ptr | link_ptr[n*11 +: 11];
        pair_select = pair_select | link_pair[n];
        context_select = context_select | n[INDEX-1:0];
      end
      if (free_taken[n]) begin
        command_ptr = command_ptr | free_ptr[n*11 +: 11];
        pool_select = pool_select | free_pool[n];
      end
    end
  end

  reg command_free;

  // Load the command register

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_free <= 1'b0;
      command_bank <= 3'd0;
      command_addr <= 8'd0;
      command_pool <= 1'b0;
    end else begin
      command_valid <= |grant;
      command_free <= !take_link;
      command_bank <= command_ptr[10:8];
      command_addr <= command_ptr[7:0];
      command_pool <= !take_link && pool_select;
    end
  end

  assign command_op = {1'b0, command_free};

  // Delay the tag to the return
  reg [LINE:0] tag_read;
  reg [INDEX-1:0] tag_context [0:LINE];
  reg tag_pair [0:LINE];
  integer k;

  always @(posedge clk) begin
    if (!rst_n)
      tag_read <= {(LINE + 1){1'b0}};
    else
      tag_read <= {tag_read[LINE-1:0], take_link};
  end

  always @(posedge clk) begin
    tag_context[0] <= context_select;
    tag_pair[0] <= pair_select;
    for (k = 1; k <= LINE; k = k + 1) begin
      tag_context[k] <= tag_context[k - 1];
      tag_pair[k] <= tag_pair[k - 1];
    end
  end

  // Register the return
  // A link read leaves the launch register one edge after this command register and returns at L + 7,
  // so the return is taken at the eighth edge. Its context is decoded on the way in.
  always @(posedge clk) begin
    if (!rst_n)
      return_select <= {CONTEXTS{1'b0}};
    else
      for (n = 0; n < CONTEXTS; n = n + 1)
        return_select[n] <= lr_valid && tag_read[LINE] && tag_context[LINE] == n[INDEX-1:0];
  end

  always @(posedge clk) begin
    return_data <= {tag_pair[LINE], lr_ptr1, lr_ptr0};
  end

  // Check the return timing
  return_check: assert property (@(posedge clk) disable iff (!rst_n) lr_valid == tag_read[LINE]);

endmodule
