// Reset synchronizer

module pb_reset_sync (
  input  clk,
  input  rst_in_n,
  output rst_out_n
);

  reg stage_1;
  reg stage_2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_out_n = stage_2;

endmodule
