// Read egress

module pb_egress (
  input clk,
  input rst_n,
  input launch_rd_valid,
  input launch_rd_sop,
  input launch_rd_eop,
  input [5:0] launch_rd_empty,
  input [1:0] dn_rd_valid,
  input [1023:0] dn_rd_data,
  input [1:0] dn_rd_corr,
  input [1:0] dn_rd_uncorr,
  output reg rd_valid,
  output reg [511:0] rd_data,
  output reg rd_sop,
  output reg rd_eop,
  output reg [5:0] rd_empty,
  output reg rd_err,
  output reg corrected,
  output uncorrectable
);

  localparam DELAY = 7;

  // Delay the metadata
  reg [DELAY-1:0] delayed_valid;
  reg [DELAY-1:0] delayed_sop;
  reg [DELAY-1:0] delayed_eop;
  reg [5:0] delayed_empty [0:DELAY-1];
  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= {DELAY{1'b0}};
      delayed_sop <= {DELAY{1'b0}};
      delayed_eop <= {DELAY{1'b0}};
      for (k = 0; k < DELAY; k = k + 1)
        delayed_empty[k] <= 6'd0;
    end else begin
      delayed_valid <= {delayed_valid[DELAY-2:0], launch_rd_valid};
      delayed_sop <= {delayed_sop[DELAY-2:0], launch_rd_sop};
      delayed_eop <= {delayed_eop[DELAY-2:0], launch_rd_eop};
      delayed_empty[0] <= launch_rd_empty;
      for (k = 1; k < DELAY; k = k + 1)
        delayed_empty[k] <= delayed_empty[k - 1];
    end
  end

  wire word_valid = delayed_valid[DELAY-1];

  // Select the valid column
  wire [511:0] column_data = dn_rd_valid[1] ? dn_rd_data[1023:512] : dn_rd_data[511:0];
  wire [1:0] column_corr = dn_rd_valid & dn_rd_corr;
  wire [1:0] column_uncorr = dn_rd_valid & dn_rd_uncorr;

  // Load the output register
  always @(posedge clk) begin
    if (word_valid)
      rd_data <= column_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_sop <= 1'b0;
      rd_eop <= 1'b0;
      rd_empty <= 6'd0;
      rd_err <= 1'b0;
      corrected <= 1'b0;
    end else begin
      rd_valid <= word_valid;
      rd_sop <= delayed_sop[DELAY-1];
      rd_eop <= delayed_eop[DELAY-1];
      rd_empty <= delayed_empty[DELAY-1];
      rd_err <= |column_uncorr;
      corrected <= |column_corr;
    end
  end

  assign uncorrectable = rd_err;

  // Check data against the metadata
  return_check: assert property (@(posedge clk) disable iff (!rst_n) dn_rd_valid != 2'b11 && (|dn_rd_valid) == word_valid);

endmodule
