// Read-side FIFO with a registered head

module pb_read_fifo #(
  parameter WIDTH = 4,
  parameter DEPTH = 16
) (
  input clk,
  input rst_n,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  output empty,
  output reg [WIDTH-1:0] head
);

  localparam INDEX = $clog2(DEPTH);

  reg [WIDTH-1:0] store [0:DEPTH-1];
  reg [INDEX-1:0] write_index;
  reg [INDEX-1:0] read_index;
  reg [INDEX:0] count;

  // Store entries
  // The entry behind the tail is written in every cycle and kept only by a push, which takes the push
  // decision off the write enables.
  always @(posedge clk) begin
    store[write_index] <= push_data;
  end

  // Move pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {INDEX{1'b0}};
      read_index <= {INDEX{1'b0}};
      count <= {(INDEX + 1){1'b0}};
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // Load the head register
  wire [INDEX-1:0] read_following = read_index + 1'b1;
  wire single = count == {{INDEX{1'b0}}, 1'b1};
  wire [WIDTH-1:0] following = single ? push_data : store[read_following];

  always @(posedge clk) begin
    if (pop)
      head <= following;
    else if (empty)
      head <= push_data;
  end

  assign empty = count == {(INDEX + 1){1'b0}};

  // Check overflow and underflow
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == DEPTH[INDEX:0]));
  underflow_check: assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
