// Bank link memory

module pb_bank_link (
  input         clk,
  input         rst_n,
  input         lw_valid,
  input  [7:0]  lw_addr,
  input  [10:0] lw_ptr,
  input         lc_valid,
  input  [1:0]  lc_op,
  input  [6:0]  lc_pair,
  output reg    lr_valid,
  output [10:0] lr_ptr0,
  output [10:0] lr_ptr1
);

  localparam logic [1:0] OP_LINK_READ = 2'd0;

  wire        link_read;
  wire [31:0] slot_data;
  wire [63:0] write_mask;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write one slot of the pair under the mask
  assign slot_data = {21'd0, lw_ptr};
  assign write_mask = lw_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Read both slots of the pair
  assign link_read = lc_valid & (lc_op == OP_LINK_READ);

  pb_regfile_128x64 u_links (
    .clk        (clk),
    .read       (link_read),
    .read_addr  (lc_pair),
    .read_data  (read_data),
    .write      (lw_valid),
    .write_addr (lw_addr[7:1]),
    .write_data ({slot_data, slot_data}),
    .write_mask (write_mask)
  );

  always @(posedge clk) begin
    if (!rst_n)
      lr_valid <= 1'b0;
    else
      lr_valid <= link_read;
  end

  assign lr_ptr0 = read_data[10:0];
  assign lr_ptr1 = read_data[42:32];

endmodule
