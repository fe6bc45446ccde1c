// Link memory, 128 x 64

module pb_regfile_128x64 (
  input         clk,
  input         read,
  input  [6:0]  read_addr,
  output [63:0] read_data,
  input         write,
  input  [6:0]  write_addr,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
