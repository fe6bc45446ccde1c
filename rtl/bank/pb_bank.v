// Bank partition

module pb_bank (
  input          clk,
  input          cfg_clk,
  input          rst_n,
  input          cfg_rst_n,
  input          cfg_core_rst_n,
  input  [1:0]   bank_row,

  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out,

  input          cfg_in_valid,
  input  [7:0]   cfg_in_data,
  output         cfg_out_valid,
  output [7:0]   cfg_out_data,

  input          up_in_wr_valid,
  input  [1:0]   up_in_wr_row,
  input          up_in_wr_first,
  input  [7:0]   up_in_wr_addr,
  input  [511:0] up_in_wr_data,
  input          up_in_lw_valid,
  input  [1:0]   up_in_lw_row,
  input  [7:0]   up_in_lw_addr,
  input  [10:0]  up_in_lw_ptr,
  input          up_in_rd_valid,
  input  [1:0]   up_in_rd_row,
  input  [7:0]   up_in_rd_addr,
  input          up_in_rd_free,
  input          up_in_lc_valid,
  input  [1:0]   up_in_lc_row,
  input  [1:0]   up_in_lc_op,
  input  [7:0]   up_in_lc_addr,

  output         up_out_wr_valid,
  output [1:0]   up_out_wr_row,
  output         up_out_wr_first,
  output [7:0]   up_out_wr_addr,
  output [511:0] up_out_wr_data,
  output         up_out_lw_valid,
  output [1:0]   up_out_lw_row,
  output [7:0]   up_out_lw_addr,
  output [10:0]  up_out_lw_ptr,
  output         up_out_rd_valid,
  output [1:0]   up_out_rd_row,
  output [7:0]   up_out_rd_addr,
  output         up_out_rd_free,
  output         up_out_lc_valid,
  output [1:0]   up_out_lc_row,
  output [1:0]   up_out_lc_op,
  output [7:0]   up_out_lc_addr,

  input          dn_in_rd_valid,
  input  [511:0] dn_in_rd_data,
  input          dn_in_rd_corr,
  input          dn_in_rd_uncorr,
  input          dn_in_lr_valid,
  input  [10:0]  dn_in_lr_ptr0,
  input  [10:0]  dn_in_lr_ptr1,
  input          dn_in_of_valid,
  input  [1:0]   dn_in_of_row,
  input  [1:0]   dn_in_of_kind,
  input          dn_in_of_pool,
  input          dn_in_of_lend,
  input  [7:0]   dn_in_of_addr,

  output         dn_out_rd_valid,
  output [511:0] dn_out_rd_data,
  output         dn_out_rd_corr,
  output         dn_out_rd_uncorr,
  output         dn_out_lr_valid,
  output [10:0]  dn_out_lr_ptr0,
  output [10:0]  dn_out_lr_ptr1,
  output         dn_out_of_valid,
  output [1:0]   dn_out_of_row,
  output [1:0]   dn_out_of_kind,
  output         dn_out_of_pool,
  output         dn_out_of_lend,
  output [7:0]   dn_out_of_addr
);

  wire         wr_valid;
  wire         wr_first;
  wire [7:0]   wr_addr;
  wire [511:0] wr_data;
  wire         rd_valid;
  wire [7:0]   rd_addr;
  wire         rd_free;
  wire         lw_valid;
  wire [7:0]   lw_addr;
  wire [10:0]  lw_ptr;
  wire         lc_valid;
  wire [1:0]   lc_op;
  wire [7:0]   lc_addr;

  wire [5:0]   small_frames;
  wire [5:0]   small_borrow;
  wire [5:0]   large_borrow;
  wire [1:0]   ecc_inject;
  wire         corrected;
  wire         uncorrectable;
  wire [8:0]   free_small;
  wire [6:0]   free_large;
  wire [6:0]   pool_small;

  wire [63:0]  wr_check;
  wire [511:0] stored_data;
  wire         sram_enable;
  wire [7:0]   sram_addr;
  wire [511:0] sram_data;
  wire [63:0]  sram_check;
  wire [511:0] rd_data;
  wire [7:0]   code_corrected;
  wire [7:0]   code_uncorrectable;

  wire         lr_valid;
  wire [10:0]  lr_ptr0;
  wire [10:0]  lr_ptr1;
  wire         offer_slot;
  wire         message_valid;
  wire [1:0]   message_kind;
  wire         message_pool;
  wire         message_lend;
  wire [7:0]   message_addr;

  // Pass the up bus on
  assign up_out_wr_valid = up_in_wr_valid;
  assign up_out_wr_row = up_in_wr_row;
  assign up_out_wr_first = up_in_wr_first;
  assign up_out_wr_addr = up_in_wr_addr;
  assign up_out_wr_data = up_in_wr_data;
  assign up_out_lw_valid = up_in_lw_valid;
  assign up_out_lw_row = up_in_lw_row;
  assign up_out_lw_addr = up_in_lw_addr;
  assign up_out_lw_ptr = up_in_lw_ptr;
  assign up_out_rd_valid = up_in_rd_valid;
  assign up_out_rd_row = up_in_rd_row;
  assign up_out_rd_addr = up_in_rd_addr;
  assign up_out_rd_free = up_in_rd_free;
  assign up_out_lc_valid = up_in_lc_valid;
  assign up_out_lc_row = up_in_lc_row;
  assign up_out_lc_op = up_in_lc_op;
  assign up_out_lc_addr = up_in_lc_addr;

  // Tie off the scan outputs, which layout stitches
  assign scan_out = 8'd0;

  // Command capture
  pb_bank_command u_command (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_row    (bank_row),
    .up_wr_valid (up_in_wr_valid),
    .up_wr_row   (up_in_wr_row),
    .up_wr_first (up_in_wr_first),
    .up_wr_addr  (up_in_wr_addr),
    .up_wr_data  (up_in_wr_data),
    .up_lw_valid (up_in_lw_valid),
    .up_lw_row   (up_in_lw_row),
    .up_lw_addr  (up_in_lw_addr),
    .up_lw_ptr   (up_in_lw_ptr),
    .up_rd_valid (up_in_rd_valid),
    .up_rd_row   (up_in_rd_row),
    .up_rd_addr  (up_in_rd_addr),
    .up_rd_free  (up_in_rd_free),
    .up_lc_valid (up_in_lc_valid),
    .up_lc_row   (up_in_lc_row),
    .up_lc_op    (up_in_lc_op),
    .up_lc_addr  (up_in_lc_addr),
    .wr_valid    (wr_valid),
    .wr_first    (wr_first),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_free     (rd_free),
    .lw_valid    (lw_valid),
    .lw_addr     (lw_addr),
    .lw_ptr      (lw_ptr),
    .lc_valid    (lc_valid),
    .lc_op       (lc_op),
    .lc_addr     (lc_addr)
  );

  // ECC encode and correct
  for (genvar code = 0; code < 8; code++) begin : gen_code
    pb_ecc_encode u_encode (
      .data  (wr_data[64 * code +: 64]),
      .check (wr_check[8 * code +: 8])
    );

    pb_ecc_correct u_correct (
      .data           (sram_data[64 * code +: 64]),
      .check          (sram_check[8 * code +: 8]),
      .corrected_data (rd_data[64 * code +: 64]),
      .corrected      (code_corrected[code]),
      .uncorrectable  (code_uncorrectable[code])
    );
  end

  // Invert data bits 0 and 1 while injection is set
  assign stored_data = {wr_data[511:2], wr_data[1:0] ^ ecc_inject};

  // Data and check SRAMs
  assign sram_enable = wr_valid | rd_valid;
  assign sram_addr = wr_valid ? wr_addr : rd_addr;

  pb_sram_256x128 u_data_0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (wr_valid),
    .addr       (sram_addr),
    .write_data (stored_data[127:0]),
    .read_data  (sram_data[127:0])
  );

  pb_sram_256x128 u_data_1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (wr_valid),
    .addr       (sram_addr),
    .write_data (stored_data[255:128]),
    .read_data  (sram_data[255:128])
  );

  pb_sram_256x128 u_data_2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (wr_valid),
    .addr       (sram_addr),
    .write_data (stored_data[383:256]),
    .read_data  (sram_data[383:256])
  );

  pb_sram_256x128 u_data_3 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (wr_valid),
    .addr       (sram_addr),
    .write_data (stored_data[511:384]),
    .read_data  (sram_data[511:384])
  );

  pb_sram_256x64 u_check (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (wr_valid),
    .addr       (sram_addr),
    .write_data (wr_check),
    .read_data  (sram_check)
  );

  // Free list
  pb_bank_free_list u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .offer_slot    (offer_slot),
    .small_frames  (small_frames),
    .small_borrow  (small_borrow),
    .large_borrow  (large_borrow),
    .alloc_valid   (wr_valid & wr_first),
    .alloc_addr    (wr_addr),
    .rd_free_valid (rd_valid & rd_free),
    .rd_free_addr  (rd_addr),
    .lc_valid      (lc_valid),
    .lc_op         (lc_op),
    .lc_addr       (lc_addr),
    .message_valid (message_valid),
    .message_kind  (message_kind),
    .message_pool  (message_pool),
    .message_lend  (message_lend),
    .message_addr  (message_addr),
    .free_small    (free_small),
    .free_large    (free_large),
    .pool_small    (pool_small)
  );

  // Link memory
  pb_bank_link u_link (
    .clk      (clk),
    .rst_n    (rst_n),
    .lw_valid (lw_valid),
    .lw_addr  (lw_addr),
    .lw_ptr   (lw_ptr),
    .lc_valid (lc_valid),
    .lc_op    (lc_op),
    .lc_pair  (lc_addr[7:1]),
    .lr_valid (lr_valid),
    .lr_ptr0  (lr_ptr0),
    .lr_ptr1  (lr_ptr1)
  );

  // Down station
  pb_bank_station u_station (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bank_row         (bank_row),
    .sram_read        (rd_valid),
    .rd_data          (rd_data),
    .rd_corr          (|code_corrected),
    .rd_uncorr        (|code_uncorrectable),
    .lr_valid         (lr_valid),
    .lr_ptr0          (lr_ptr0),
    .lr_ptr1          (lr_ptr1),
    .message_valid    (message_valid),
    .message_kind     (message_kind),
    .message_pool     (message_pool),
    .message_lend     (message_lend),
    .message_addr     (message_addr),
    .offer_slot       (offer_slot),
    .corrected        (corrected),
    .uncorrectable    (uncorrectable),
    .dn_in_rd_valid   (dn_in_rd_valid),
    .dn_in_rd_data    (dn_in_rd_data),
    .dn_in_rd_corr    (dn_in_rd_corr),
    .dn_in_rd_uncorr  (dn_in_rd_uncorr),
    .dn_in_lr_valid   (dn_in_lr_valid),
    .dn_in_lr_ptr0    (dn_in_lr_ptr0),
    .dn_in_lr_ptr1    (dn_in_lr_ptr1),
    .dn_in_of_valid   (dn_in_of_valid),
    .dn_in_of_row     (dn_in_of_row),
    .dn_in_of_kind    (dn_in_of_kind),
    .dn_in_of_pool    (dn_in_of_pool),
    .dn_in_of_lend    (dn_in_of_lend),
    .dn_in_of_addr    (dn_in_of_addr),
    .dn_out_rd_valid  (dn_out_rd_valid),
    .dn_out_rd_data   (dn_out_rd_data),
    .dn_out_rd_corr   (dn_out_rd_corr),
    .dn_out_rd_uncorr (dn_out_rd_uncorr),
    .dn_out_lr_valid  (dn_out_lr_valid),
    .dn_out_lr_ptr0   (dn_out_lr_ptr0),
    .dn_out_lr_ptr1   (dn_out_lr_ptr1),
    .dn_out_of_valid  (dn_out_of_valid),
    .dn_out_of_row    (dn_out_of_row),
    .dn_out_of_kind   (dn_out_of_kind),
    .dn_out_of_pool   (dn_out_of_pool),
    .dn_out_of_lend   (dn_out_of_lend),
    .dn_out_of_addr   (dn_out_of_addr)
  );

  // Ring node
  pb_bank_node u_node (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .clk            (clk),
    .cfg_core_rst_n (cfg_core_rst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .small_frames   (small_frames),
    .small_borrow   (small_borrow),
    .large_borrow   (large_borrow),
    .ecc_inject     (ecc_inject),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable),
    .free_small     (free_small),
    .free_large     (free_large),
    .pool_small     (pool_small)
  );

  // Check that a read never meets a write at the SRAMs
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && rd_valid));

endmodule
