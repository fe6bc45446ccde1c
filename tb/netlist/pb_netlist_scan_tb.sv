// Scan shift harnesses of the netlists

module pb_bank_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  wire clk;
  wire cfg_clk;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  pb_scan_shift #(.CHAINS(8)) shift (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the resets off and every functional input low while scan_en is high
  pb_bank dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (1'b1),
    .cfg_rst_n        (1'b1),
    .cfg_core_rst_n   (1'b1),
    .bank_row         (2'd0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_in_valid     (1'b0),
    .cfg_in_data      (8'd0),
    .up_in_wr_valid   (1'b0),
    .up_in_wr_row     (2'd0),
    .up_in_wr_first   (1'b0),
    .up_in_wr_addr    (8'd0),
    .up_in_wr_data    (512'd0),
    .up_in_lw_valid   (1'b0),
    .up_in_lw_row     (2'd0),
    .up_in_lw_addr    (8'd0),
    .up_in_lw_ptr     (11'd0),
    .up_in_rd_valid   (1'b0),
    .up_in_rd_row     (2'd0),
    .up_in_rd_addr    (8'd0),
    .up_in_rd_free    (1'b0),
    .up_in_lc_valid   (1'b0),
    .up_in_lc_row     (2'd0),
    .up_in_lc_op      (2'd0),
    .up_in_lc_addr    (8'd0),
    .dn_in_rd_valid   (1'b0),
    .dn_in_rd_data    (512'd0),
    .dn_in_rd_corr    (1'b0),
    .dn_in_rd_uncorr  (1'b0),
    .dn_in_lr_valid   (1'b0),
    .dn_in_lr_ptr0    (11'd0),
    .dn_in_lr_ptr1    (11'd0),
    .dn_in_of_valid   (1'b0),
    .dn_in_of_row     (2'd0),
    .dn_in_of_kind    (2'd0),
    .dn_in_of_pool    (1'b0),
    .dn_in_of_lend    (1'b0),
    .dn_in_of_addr    (8'd0)
  );

endmodule

module pb_slice_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  wire clk;
  wire cfg_clk;
  wire [15:0] scan_in;
  wire [15:0] scan_out;

  pb_scan_shift #(.CHAINS(16)) shift (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the resets off and every functional input low while scan_en is high
  pb_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wr_valid      (1'b0),
    .wr_data       (512'd0),
    .wr_sop        (1'b0),
    .wr_eop        (1'b0),
    .wr_empty      (6'd0),
    .wr_len        (14'd0),
    .qm_ready      (1'b0),
    .sch_valid     (1'b0),
    .sch_req       (40'd0),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (8'd0)
  );

endmodule
