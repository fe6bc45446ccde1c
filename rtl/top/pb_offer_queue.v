// Offer queue

module pb_offer_queue #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_addr,
  input              pop,
  output             ready,
  output [WIDTH-1:0] head_addr
);

  reg [WIDTH-1:0] entry [4];
  reg [1:0]       head;
  reg [1:0]       tail;
  reg [2:0]       fill;

  // Store offered cells
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_addr;
    end
  end

  // Move pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      fill <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, push};
      fill <= fill + {2'b00, push} - {2'b00, pop};
    end
  end

  assign ready = fill != 3'd0;
  assign head_addr = entry[head];

  // A bank has at most four offers of a pool out, so the queue cannot overflow
  overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && fill == 3'd4));
  underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && fill == 3'd0));

endmodule
