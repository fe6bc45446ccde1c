// Read latency monitor at the slice ports

module pb_latency_monitor (
  input        clk,
  input        sch_valid,
  input        sch_ready,
  input [39:0] sch_req,
  input        rd_valid,
  input        rd_sop
);
  timeunit 1ns;
  timeprecision 1ps;

  longint edges = 0;
  longint request_edge = -1;
  int request_bank;

  always @(posedge clk)
    edges++;

  // Sample 200 ps after the falling edge, where the inputs and outputs hold the values that the next rising
  // edge takes. Only a request with no other read in flight is timed.
  always @(negedge clk) begin
    #200ps;
    if (rd_valid === 1'b1 && rd_sop === 1'b1 && request_edge >= 0) begin
      $display("latency monitor: bank %0d read latency %0d cycles", request_bank, edges + 1 - request_edge);
      request_edge = -1;
    end
    if (sch_valid === 1'b1 && sch_ready === 1'b1 && sch_req[36] === 1'b0) begin
      if (request_edge < 0) begin
        request_edge = edges + 1;
        request_bank = sch_req[10:8];
      end else begin
        request_edge = -1;
        $display("latency monitor: request at edge %0d meets another read in flight, not timed", edges + 1);
      end
    end
  end

endmodule

bind pb_slice pb_latency_monitor latency_monitor (
  .clk       (clk),
  .sch_valid (sch_valid),
  .sch_ready (sch_ready),
  .sch_req   (sch_req),
  .rd_valid  (rd_valid),
  .rd_sop    (rd_sop)
);
