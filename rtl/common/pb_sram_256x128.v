// Data SRAM, 256 x 128

module pb_sram_256x128 (
  input          clk,
  input          enable,
  input          write,
  input  [7:0]   addr,
  input  [127:0] write_data,
  output [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
