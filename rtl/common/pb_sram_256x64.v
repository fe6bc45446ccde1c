// Check-bit SRAM, 256 x 64

module pb_sram_256x64 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
