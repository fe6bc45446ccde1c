// Bank command capture

module pb_bank_command (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [1:0]   bank_row,

  input              up_wr_valid,
  input      [1:0]   up_wr_row,
  input              up_wr_first,
  input      [7:0]   up_wr_addr,
  input      [511:0] up_wr_data,
  input              up_lw_valid,
  input      [1:0]   up_lw_row,
  input      [7:0]   up_lw_addr,
  input      [10:0]  up_lw_ptr,
  input              up_rd_valid,
  input      [1:0]   up_rd_row,
  input      [7:0]   up_rd_addr,
  input              up_rd_free,
  input              up_lc_valid,
  input      [1:0]   up_lc_row,
  input      [1:0]   up_lc_op,
  input      [7:0]   up_lc_addr,

  output reg         wr_valid,
  output reg         wr_first,
  output reg [7:0]   wr_addr,
  output reg [511:0] wr_data,
  output             rd_valid,
  output     [7:0]   rd_addr,
  output             rd_free,
  output             lw_valid,
  output     [7:0]   lw_addr,
  output     [10:0]  lw_ptr,
  output             lc_valid,
  output     [1:0]   lc_op,
  output     [7:0]   lc_addr
);

  wire        wr_match;
  wire        wr_clk;
  reg  [3:0]  rd_valid_stage;
  reg  [8:0]  rd_stage [4];
  reg  [3:0]  lw_valid_stage;
  reg  [18:0] lw_stage [4];
  reg  [3:0]  lc_valid_stage;
  reg  [9:0]  lc_stage [4];
  wire [1:0]  tap;

  // Capture writes of this row
  assign wr_match = up_wr_valid & (up_wr_row == bank_row);

  pb_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_match),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always @(posedge wr_clk) begin
    wr_first <= up_wr_first;
    wr_addr <= up_wr_addr;
    wr_data <= up_wr_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= wr_match;
  end

  // Capture reads, link writes and link commands of this row
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_stage[0] <= 1'b0;
      lw_valid_stage[0] <= 1'b0;
      lc_valid_stage[0] <= 1'b0;
    end else begin
      rd_valid_stage[0] <= up_rd_valid & (up_rd_row == bank_row);
      lw_valid_stage[0] <= up_lw_valid & (up_lw_row == bank_row);
      lc_valid_stage[0] <= up_lc_valid & (up_lc_row == bank_row);
    end
  end

  always @(posedge clk) begin
    rd_stage[0] <= {up_rd_free, up_rd_addr};
    lw_stage[0] <= {up_lw_ptr, up_lw_addr};
    lc_stage[0] <= {up_lc_op, up_lc_addr};
  end

  // Delay them by three stages less the row
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_stage[3:1] <= 3'b000;
      lw_valid_stage[3:1] <= 3'b000;
      lc_valid_stage[3:1] <= 3'b000;
    end else begin
      rd_valid_stage[3:1] <= rd_valid_stage[2:0];
      lw_valid_stage[3:1] <= lw_valid_stage[2:0];
      lc_valid_stage[3:1] <= lc_valid_stage[2:0];
    end
  end

  always @(posedge clk) begin
    for (int stage = 1; stage < 4; stage++) begin
      rd_stage[stage] <= rd_stage[stage - 1];
      lw_stage[stage] <= lw_stage[stage - 1];
      lc_stage[stage] <= lc_stage[stage - 1];
    end
  end

  // Take the stage that this row needs
  assign tap = 2'd3 - bank_row;

  assign rd_valid = rd_valid_stage[tap];
  assign {rd_free, rd_addr} = rd_stage[tap];
  assign lw_valid = lw_valid_stage[tap];
  assign {lw_ptr, lw_addr} = lw_stage[tap];
  assign lc_valid = lc_valid_stage[tap];
  assign {lc_op, lc_addr} = lc_stage[tap];

endmodule
