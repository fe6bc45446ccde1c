// Bank down station

module pb_bank_station (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [1:0]   bank_row,

  input              sram_read,
  input      [511:0] rd_data,
  input              rd_corr,
  input              rd_uncorr,
  input              lr_valid,
  input      [10:0]  lr_ptr0,
  input      [10:0]  lr_ptr1,
  input              message_valid,
  input      [1:0]   message_kind,
  input              message_pool,
  input              message_lend,
  input      [7:0]   message_addr,
  output             offer_slot,
  output             corrected,
  output             uncorrectable,

  input              dn_in_rd_valid,
  input      [511:0] dn_in_rd_data,
  input              dn_in_rd_corr,
  input              dn_in_rd_uncorr,
  input              dn_in_lr_valid,
  input      [10:0]  dn_in_lr_ptr0,
  input      [10:0]  dn_in_lr_ptr1,
  input              dn_in_of_valid,
  input      [1:0]   dn_in_of_row,
  input      [1:0]   dn_in_of_kind,
  input              dn_in_of_pool,
  input              dn_in_of_lend,
  input      [7:0]   dn_in_of_addr,

  output reg         dn_out_rd_valid,
  output reg [511:0] dn_out_rd_data,
  output reg         dn_out_rd_corr,
  output reg         dn_out_rd_uncorr,
  output reg         dn_out_lr_valid,
  output reg [10:0]  dn_out_lr_ptr0,
  output reg [10:0]  dn_out_lr_ptr1,
  output reg         dn_out_of_valid,
  output reg [1:0]   dn_out_of_row,
  output reg [1:0]   dn_out_of_kind,
  output reg         dn_out_of_pool,
  output reg         dn_out_of_lend,
  output reg [7:0]   dn_out_of_addr
);

  reg  [1:0] phase;
  reg        rd_pending;
  reg        rd_own;
  wire       rd_load;
  wire       rd_clk;
  wire       of_own;

  // Count the offer phase from the core reset
  always @(posedge clk) begin
    if (!rst_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign offer_slot = phase == 2'd0;

  // Mark the cycle in which read data leaves the SRAMs
  always @(posedge clk) begin
    if (!rst_n)
      rd_pending <= 1'b0;
    else
      rd_pending <= sram_read;
  end

  // Merge read data
  assign rd_load = rd_pending | dn_in_rd_valid;

  pb_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always @(posedge rd_clk) begin
    dn_out_rd_data <= rd_pending ? rd_data : dn_in_rd_data;
    dn_out_rd_corr <= rd_pending ? rd_corr : dn_in_rd_corr;
    dn_out_rd_uncorr <= rd_pending ? rd_uncorr : dn_in_rd_uncorr;
  end

  // Merge link returns and messages
  assign of_own = offer_slot & message_valid;

  always @(posedge clk) begin
    dn_out_lr_ptr0 <= lr_valid ? lr_ptr0 : dn_in_lr_ptr0;
    dn_out_lr_ptr1 <= lr_valid ? lr_ptr1 : dn_in_lr_ptr1;
    dn_out_of_row <= of_own ? bank_row : dn_in_of_row;
    dn_out_of_kind <= of_own ? message_kind : dn_in_of_kind;
    dn_out_of_pool <= of_own ? message_pool : dn_in_of_pool;
    dn_out_of_lend <= of_own ? message_lend : dn_in_of_lend;
    dn_out_of_addr <= of_own ? message_addr : dn_in_of_addr;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dn_out_rd_valid <= 1'b0;
      dn_out_lr_valid <= 1'b0;
      dn_out_of_valid <= 1'b0;
      rd_own <= 1'b0;
    end else begin
      dn_out_rd_valid <= rd_load;
      dn_out_lr_valid <= lr_valid | dn_in_lr_valid;
      dn_out_of_valid <= of_own | dn_in_of_valid;
      rd_own <= rd_pending;
    end
  end

  // Count errors from the station register, which holds this bank's flags
  // after its own read
  assign corrected = rd_own & dn_out_rd_corr;
  assign uncorrectable = rd_own & dn_out_rd_uncorr;

  // Check that no two sources meet on the down bus
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_pending && dn_in_rd_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(lr_valid && dn_in_lr_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(of_own && dn_in_of_valid));

endmodule
