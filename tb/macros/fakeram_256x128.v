// Data SRAM model, 256 x 128

`ifndef FAKERAM_256X128_FAULTS
`define FAKERAM_256X128_FAULTS

// Bits inverted in each written word, by its address modulo 4
// The bench sets them to inject ECC errors, and only while no write is in flight.
package fakeram_256x128_faults;
  bit [127:0] flip [4] = '{default: '0};
endpackage
`endif

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Read the old word, then overwrite
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in ^ fakeram_256x128_faults::flip[addr_in[1:0]];
      end
    end
  end

endmodule
