// ECC encoder, one (72,64) code

module pb_ecc_encode (
  input  [63:0] data,
  output [7:0]  check
);

  // Compute each check bit over its data bits
  for (genvar row = 0; row < 8; row++) begin : gen_row
    localparam logic [63:0] MASK = pb_ecc_code::row_mask(row);

    assign check[row] = ^(data & MASK);
  end

endmodule
