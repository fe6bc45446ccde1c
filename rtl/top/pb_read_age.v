// Context command order

module pb_read_age #(
  parameter CONTEXTS = 16,
  parameter VECTORS = 4
) (
  input clk,
  input [CONTEXTS-1:0] alloc_select,
  input alloc_discard,
  input [CONTEXTS-1:0] discard,
  input [VECTORS*CONTEXTS-1:0] request,
  output [VECTORS*CONTEXTS-1:0] grant
);

  // Bit j of older_than[i] is set while context j goes ahead of context i. Reads go ahead of discards,
  // and contexts of one kind go in the order of their requests, so that the walk of a read waiting
  // ahead never queues behind the commands of a later read or of a discard.
  wire [CONTEXTS-1:0] older_than [0:CONTEXTS-1];

  genvar i;
  genvar j;
  genvar v;

  // Keep one bit for each pair
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : gen_row
      assign older_than[i][i] = 1'b0;
      for (j = i + 1; j < CONTEXTS; j = j + 1) begin : gen_pair
        reg first_older;

        // Put a new context behind its kind
        always @(posedge clk) begin
          if (alloc_select[j])
            first_older <= alloc_discard || !discard[i];
          else if (alloc_select[i])
            first_older <= !alloc_discard && discard[j];
        end

        assign older_than[j][i] = first_older;
        assign older_than[i][j] = !first_older;
      end
    end
  endgenerate

  // Grant the first request
  generate
    for (v = 0; v < VECTORS; v = v + 1) begin : gen_vector
      wire [CONTEXTS-1:0] vector_request = request[v*CONTEXTS +: CONTEXTS];
      for (i = 0; i < CONTEXTS; i = i + 1) begin : gen_grant
        assign grant[v*CONTEXTS + i] = vector_request[i] && !(|(vector_request & older_than[i]));
      end
    end
  endgenerate

endmodule
