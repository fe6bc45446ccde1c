// Bank ECC code

package pb_ecc_code;

  // Return the check-bit column of data bit index, in Hsiao form
  function automatic logic [7:0] column(input int index);
    int count;
    column = 8'd0;
    count = 0;

    // Take the 56 weight-3 columns in order
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (count == index)
            column = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
          count++;
        end
      end
    end

    // Fill the last eight with weight-5 columns, one rotation each, so that
    // every check bit covers exactly 26 data bits
    if (index >= 56)
      column = ~((8'b0000_0111 << (index - 56)) | (8'b0000_0111 >> (64 - index)));
  endfunction

  // Return the data bits that check bit row covers
  function automatic logic [63:0] row_mask(input logic [2:0] row);
    logic [7:0] bits;
    for (int index = 0; index < 64; index++) begin
      bits = column(index);
      row_mask[index] = bits[row];
    end
  endfunction

endpackage
