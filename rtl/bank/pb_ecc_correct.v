// ECC corrector, one (72,64) code

module pb_ecc_correct (
  input  [63:0] data,
  input  [7:0]  check,
  output [63:0] corrected_data,
  output        corrected,
  output        uncorrectable
);

  wire [7:0]  expected;
  wire [7:0]  syndrome;
  wire [63:0] data_flip;
  wire        parity;

  // Compute the syndrome
  pb_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // Match the syndrome against every column
  for (genvar index = 0; index < 64; index++) begin : gen_data
    localparam logic [7:0] COLUMN = pb_ecc_code::column(index);

    assign data_flip[index] = syndrome == COLUMN;
  end

  // Flip the failing bit
  assign corrected_data = data ^ data_flip;

  // Flag the word from its parity
  // The parity of all 72 bits equals that of the syndrome, because every
  // column has odd weight, and it is ready sooner. An OR over the column
  // matches would also flag most triple errors, but it is too slow behind
  // the SRAM.
  assign parity = ^{check, data};
  assign corrected = parity;
  assign uncorrectable = |syndrome & ~parity;

endmodule
