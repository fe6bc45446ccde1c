// Packet buffer slice

module pb_slice #(
  parameter BANKS = 8
) (
  // Clocks, resets and scan enable
  input          clk,
  input          rst_n,
  input          cfg_clk,
  input          cfg_rst_n,
  input          scan_en,

  // Write interface
  input          wr_valid,
  output         wr_ready,
  input  [511:0] wr_data,
  input          wr_sop,
  input          wr_eop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [5:0]   wr_empty,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [13:0]  wr_len,

  // Queue manager interface
  output         qm_valid,
  input          qm_ready,
  output [39:0]  qm_desc,

  // Scheduler interface
  input          sch_valid,
  output         sch_ready,
  input  [39:0]  sch_req,

  // Read interface
  output         rd_valid,
  output [511:0] rd_data,
  output         rd_sop,
  output         rd_eop,
  output [5:0]   rd_empty,
  output         rd_err,

  // Configuration ring
  input          cfg_in_valid,
  input  [7:0]   cfg_in_data,
  output         cfg_out_valid,
  output [7:0]   cfg_out_data,

  // Scan chains
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Synchronize the resets
  wire core_rst_n;
  wire ring_rst_n;
  wire cfg_core_rst_n;

  pb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  pb_reset_sync u_ring_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (ring_rst_n)
  );

  pb_reset_sync u_ring_core_reset (
    .clk       (clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_core_rst_n)
  );

  // Configuration ring through the top node and the banks
  wire       ring_valid [10];
  wire [7:0] ring_data [10];
  wire       corrected;
  wire       uncorrectable;
  wire [11:0] free_small;
  wire [9:0]  free_large;

  assign ring_valid[0] = cfg_in_valid;
  assign ring_data[0] = cfg_in_data;
  assign cfg_out_valid = ring_valid[9];
  assign cfg_out_data = ring_data[9];

  pb_top_node u_top_node (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .clk            (clk),
    .cfg_core_rst_n (cfg_core_rst_n),
    .cfg_in_valid   (ring_valid[0]),
    .cfg_in_data    (ring_data[0]),
    .cfg_out_valid  (ring_valid[1]),
    .cfg_out_data   (ring_data[1]),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable),
    .free_small     (free_small),
    .free_large     (free_large)
  );

  // Scan chains through the columns
  wire [7:0] bank_scan_out [8];

  assign scan_out[7:0] = bank_scan_out[3];
  assign scan_out[15:8] = bank_scan_out[7];

  // Up bus at the south edge of each bank
  wire           up_wr_valid [8];
  wire [1:0]     up_wr_row [8];
  wire           up_wr_first [8];
  wire [7:0]     up_wr_addr [8];
  wire [511:0]   up_wr_data [8];
  wire           up_lw_valid [8];
  wire [1:0]     up_lw_row [8];
  wire [7:0]     up_lw_addr [8];
  wire [10:0]    up_lw_ptr [8];
  wire           up_rd_valid [8];
  wire [1:0]     up_rd_row [8];
  wire [7:0]     up_rd_addr [8];
  wire           up_rd_free [8];
  wire           up_lc_valid [8];
  wire [1:0]     up_lc_row [8];
  wire [1:0]     up_lc_op [8];
  wire [7:0]     up_lc_addr [8];

  // Down bus at the south edge of each bank
  wire           dn_rd_valid [8];
  wire [511:0]   dn_rd_data [8];
  wire           dn_rd_corr [8];
  wire           dn_rd_uncorr [8];
  wire           dn_lr_valid [8];
  wire [10:0]    dn_lr_ptr0 [8];
  wire [10:0]    dn_lr_ptr1 [8];
  wire           dn_of_valid [8];
  wire [1:0]     dn_of_row [8];
  wire [1:0]     dn_of_kind [8];
  wire           dn_of_pool [8];
  wire           dn_of_lend [8];
  wire [7:0]     dn_of_addr [8];

  // Ingress
  // The cell kind and the descriptor length come from wr_len, and the read side derives its empty count from the length, so wr_empty is not used.
  wire         cell_request;
  wire         cell_pool;
  wire [1:0]   cell_words;
  wire         cell_take;
  wire         desc_space;
  wire         desc_claim;
  wire [6:0]   pick_index;
  wire [1:0]   pick_words;
  wire         pick_last;
  wire         pick_pool;
  wire [13:0]  pick_len;
  wire         launch_valid;
  wire [1:0]   launch_offset;
  wire [511:0] launch_data;
  wire         packet_done;

  pb_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_sop        (wr_sop),
    .wr_eop        (wr_eop),
    .wr_len        (wr_len),
    .cell_request  (cell_request),
    .cell_pool     (cell_pool),
    .cell_words    (cell_words),
    .cell_take     (cell_take),
    .desc_space    (desc_space),
    .desc_claim    (desc_claim),
    .pick_index    (pick_index),
    .pick_words    (pick_words),
    .pick_last     (pick_last),
    .pick_pool     (pick_pool),
    .pick_len      (pick_len),
    .launch_valid  (launch_valid),
    .launch_offset (launch_offset),
    .launch_data   (launch_data),
    .packet_done   (packet_done)
  );

  // Read sequencer
  wire [4:0]  sched_valid;
  wire [14:0] sched_bank;
  wire        launch_rd_valid;
  wire [2:0]  launch_rd_bank;
  wire [7:0]  launch_rd_addr;
  wire        launch_rd_free;
  wire        launch_rd_pool;
  wire        launch_rd_sop;
  wire        launch_rd_eop;
  wire [5:0]  launch_rd_empty;
  wire [1:0]  seq_lc_valid;
  wire [5:0]  seq_lc_bank;
  wire [3:0]  seq_lc_op;
  wire [15:0] seq_lc_addr;
  wire [1:0]  seq_lc_pool;

  pb_read_sequencer #(
    .BANKS (BANKS)
  ) u_read_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sch_valid       (sch_valid),
    .sch_ready       (sch_ready),
    .sch_req         (sch_req),
    .sched_valid     (sched_valid),
    .sched_bank      (sched_bank),
    .launch_rd_valid (launch_rd_valid),
    .launch_rd_bank  (launch_rd_bank),
    .launch_rd_addr  (launch_rd_addr),
    .launch_rd_free  (launch_rd_free),
    .launch_rd_pool  (launch_rd_pool),
    .launch_rd_sop   (launch_rd_sop),
    .launch_rd_eop   (launch_rd_eop),
    .launch_rd_empty (launch_rd_empty),
    .seq_lc_valid    (seq_lc_valid),
    .seq_lc_bank     (seq_lc_bank),
    .seq_lc_op       (seq_lc_op),
    .seq_lc_addr     (seq_lc_addr),
    .seq_lc_pool     (seq_lc_pool),
    .dn_lr_valid     ({dn_lr_valid[4], dn_lr_valid[0]}),
    .dn_lr_ptr0      ({dn_lr_ptr0[4], dn_lr_ptr0[0]}),
    .dn_lr_ptr1      ({dn_lr_ptr1[4], dn_lr_ptr1[0]})
  );

  // Allocator
  wire        pick_valid;
  wire [2:0]  pick_bank;
  wire [7:0]  pick_addr;
  wire [1:0]  hb_valid;
  wire [5:0]  hb_bank;
  wire [15:0] hb_addr;

  pb_allocator #(
    .BANKS (BANKS)
  ) u_allocator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cell_request    (cell_request),
    .cell_pool       (cell_pool),
    .cell_words      (cell_words),
    .cell_take       (cell_take),
    .pick_valid      (pick_valid),
    .pick_bank       (pick_bank),
    .pick_addr       (pick_addr),
    .sched_valid     (sched_valid),
    .sched_bank      (sched_bank),
    .launch_rd_valid (launch_rd_valid),
    .launch_rd_bank  (launch_rd_bank),
    .launch_rd_free  (launch_rd_free),
    .launch_rd_pool  (launch_rd_pool),
    .seq_lc_valid    (seq_lc_valid),
    .seq_lc_bank     (seq_lc_bank),
    .seq_lc_op       (seq_lc_op),
    .seq_lc_pool     (seq_lc_pool),
    .dn_of_valid     ({dn_of_valid[4], dn_of_valid[0]}),
    .dn_of_row       ({dn_of_row[4], dn_of_row[0]}),
    .dn_of_kind      ({dn_of_kind[4], dn_of_kind[0]}),
    .dn_of_pool      ({dn_of_pool[4], dn_of_pool[0]}),
    .dn_of_lend      ({dn_of_lend[4], dn_of_lend[0]}),
    .dn_of_addr      ({dn_of_addr[4], dn_of_addr[0]}),
    .hb_valid        (hb_valid),
    .hb_bank         (hb_bank),
    .hb_addr         (hb_addr),
    .free_small      (free_small),
    .free_large      (free_large)
  );

  // Chain builder
  wire        lw_valid;
  wire [2:0]  lw_bank;
  wire [7:0]  lw_addr;
  wire [10:0] lw_ptr;

  pb_chain_builder u_chain_builder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pick_valid  (pick_valid),
    .pick_bank   (pick_bank),
    .pick_addr   (pick_addr),
    .pick_index  (pick_index),
    .pick_words  (pick_words),
    .pick_last   (pick_last),
    .pick_pool   (pick_pool),
    .pick_len    (pick_len),
    .desc_claim  (desc_claim),
    .packet_done (packet_done),
    .desc_space  (desc_space),
    .lw_valid    (lw_valid),
    .lw_bank     (lw_bank),
    .lw_addr     (lw_addr),
    .lw_ptr      (lw_ptr),
    .qm_valid    (qm_valid),
    .qm_ready    (qm_ready),
    .qm_desc     (qm_desc)
  );

  // Launch registers of both up buses
  wire [1:0]    column_wr_valid;
  wire [3:0]    column_wr_row;
  wire [1:0]    column_wr_first;
  wire [15:0]   column_wr_addr;
  wire [1023:0] column_wr_data;
  wire [1:0]    column_lw_valid;
  wire [3:0]    column_lw_row;
  wire [15:0]   column_lw_addr;
  wire [21:0]   column_lw_ptr;
  wire [1:0]    column_rd_valid;
  wire [3:0]    column_rd_row;
  wire [15:0]   column_rd_addr;
  wire [1:0]    column_rd_free;
  wire [1:0]    column_lc_valid;
  wire [3:0]    column_lc_row;
  wire [3:0]    column_lc_op;
  wire [15:0]   column_lc_addr;

  pb_column_bus #(
    .BANKS (BANKS)
  ) u_column_bus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .launch_valid    (launch_valid),
    .launch_offset   (launch_offset),
    .launch_data     (launch_data),
    .pick_bank       (pick_bank),
    .pick_addr       (pick_addr),
    .lw_valid        (lw_valid),
    .lw_bank         (lw_bank),
    .lw_addr         (lw_addr),
    .lw_ptr          (lw_ptr),
    .launch_rd_valid (launch_rd_valid),
    .launch_rd_bank  (launch_rd_bank),
    .launch_rd_addr  (launch_rd_addr),
    .launch_rd_free  (launch_rd_free),
    .seq_lc_valid    (seq_lc_valid),
    .seq_lc_bank     (seq_lc_bank),
    .seq_lc_op       (seq_lc_op),
    .seq_lc_addr     (seq_lc_addr),
    .hb_valid        (hb_valid),
    .hb_bank         (hb_bank),
    .hb_addr         (hb_addr),
    .up_wr_valid     (column_wr_valid),
    .up_wr_row       (column_wr_row),
    .up_wr_first     (column_wr_first),
    .up_wr_addr      (column_wr_addr),
    .up_wr_data      (column_wr_data),
    .up_lw_valid     (column_lw_valid),
    .up_lw_row       (column_lw_row),
    .up_lw_addr      (column_lw_addr),
    .up_lw_ptr       (column_lw_ptr),
    .up_rd_valid     (column_rd_valid),
    .up_rd_row       (column_rd_row),
    .up_rd_addr      (column_rd_addr),
    .up_rd_free      (column_rd_free),
    .up_lc_valid     (column_lc_valid),
    .up_lc_row       (column_lc_row),
    .up_lc_op        (column_lc_op),
    .up_lc_addr      (column_lc_addr)
  );

  // Egress
  pb_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .launch_rd_valid (launch_rd_valid),
    .launch_rd_sop   (launch_rd_sop),
    .launch_rd_eop   (launch_rd_eop),
    .launch_rd_empty (launch_rd_empty),
    .dn_rd_valid     ({dn_rd_valid[4], dn_rd_valid[0]}),
    .dn_rd_data      ({dn_rd_data[4], dn_rd_data[0]}),
    .dn_rd_corr      ({dn_rd_corr[4], dn_rd_corr[0]}),
    .dn_rd_uncorr    ({dn_rd_uncorr[4], dn_rd_uncorr[0]}),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_sop          (rd_sop),
    .rd_eop          (rd_eop),
    .rd_empty        (rd_empty),
    .rd_err          (rd_err),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable)
  );

  // Banks, four rows in each of two columns
  // Drive the row-0 banks from the launch registers
  assign up_wr_valid[0] = column_wr_valid[0];
  assign up_wr_row[0] = column_wr_row[1:0];
  assign up_wr_first[0] = column_wr_first[0];
  assign up_wr_addr[0] = column_wr_addr[7:0];
  assign up_wr_data[0] = column_wr_data[511:0];
  assign up_lw_valid[0] = column_lw_valid[0];
  assign up_lw_row[0] = column_lw_row[1:0];
  assign up_lw_addr[0] = column_lw_addr[7:0];
  assign up_lw_ptr[0] = column_lw_ptr[10:0];
  assign up_rd_valid[0] = column_rd_valid[0];
  assign up_rd_row[0] = column_rd_row[1:0];
  assign up_rd_addr[0] = column_rd_addr[7:0];
  assign up_rd_free[0] = column_rd_free[0];
  assign up_lc_valid[0] = column_lc_valid[0];
  assign up_lc_row[0] = column_lc_row[1:0];
  assign up_lc_op[0] = column_lc_op[1:0];
  assign up_lc_addr[0] = column_lc_addr[7:0];

  assign up_wr_valid[4] = column_wr_valid[1];
  assign up_wr_row[4] = column_wr_row[3:2];
  assign up_wr_first[4] = column_wr_first[1];
  assign up_wr_addr[4] = column_wr_addr[15:8];
  assign up_wr_data[4] = column_wr_data[1023:512];
  assign up_lw_valid[4] = column_lw_valid[1];
  assign up_lw_row[4] = column_lw_row[3:2];
  assign up_lw_addr[4] = column_lw_addr[15:8];
  assign up_lw_ptr[4] = column_lw_ptr[21:11];
  assign up_rd_valid[4] = column_rd_valid[1];
  assign up_rd_row[4] = column_rd_row[3:2];
  assign up_rd_addr[4] = column_rd_addr[15:8];
  assign up_rd_free[4] = column_rd_free[1];
  assign up_lc_valid[4] = column_lc_valid[1];
  assign up_lc_row[4] = column_lc_row[3:2];
  assign up_lc_op[4] = column_lc_op[3:2];
  assign up_lc_addr[4] = column_lc_addr[15:8];

  pb_bank u_bank_0 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (bank_scan_out[0]),
    .cfg_in_valid     (ring_valid[1]),
    .cfg_in_data      (ring_data[1]),
    .cfg_out_valid    (ring_valid[2]),
    .cfg_out_data     (ring_data[2]),
    .up_in_wr_valid   (up_wr_valid[0]),
    .up_in_wr_row     (up_wr_row[0]),
    .up_in_wr_first   (up_wr_first[0]),
    .up_in_wr_addr    (up_wr_addr[0]),
    .up_in_wr_data    (up_wr_data[0]),
    .up_in_lw_valid   (up_lw_valid[0]),
    .up_in_lw_row     (up_lw_row[0]),
    .up_in_lw_addr    (up_lw_addr[0]),
    .up_in_lw_ptr     (up_lw_ptr[0]),
    .up_in_rd_valid   (up_rd_valid[0]),
    .up_in_rd_row     (up_rd_row[0]),
    .up_in_rd_addr    (up_rd_addr[0]),
    .up_in_rd_free    (up_rd_free[0]),
    .up_in_lc_valid   (up_lc_valid[0]),
    .up_in_lc_row     (up_lc_row[0]),
    .up_in_lc_op      (up_lc_op[0]),
    .up_in_lc_addr    (up_lc_addr[0]),
    .up_out_wr_valid  (up_wr_valid[1]),
    .up_out_wr_row    (up_wr_row[1]),
    .up_out_wr_first  (up_wr_first[1]),
    .up_out_wr_addr   (up_wr_addr[1]),
    .up_out_wr_data   (up_wr_data[1]),
    .up_out_lw_valid  (up_lw_valid[1]),
    .up_out_lw_row    (up_lw_row[1]),
    .up_out_lw_addr   (up_lw_addr[1]),
    .up_out_lw_ptr    (up_lw_ptr[1]),
    .up_out_rd_valid  (up_rd_valid[1]),
    .up_out_rd_row    (up_rd_row[1]),
    .up_out_rd_addr   (up_rd_addr[1]),
    .up_out_rd_free   (up_rd_free[1]),
    .up_out_lc_valid  (up_lc_valid[1]),
    .up_out_lc_row    (up_lc_row[1]),
    .up_out_lc_op     (up_lc_op[1]),
    .up_out_lc_addr   (up_lc_addr[1]),
    .dn_in_rd_valid   (dn_rd_valid[1]),
    .dn_in_rd_data    (dn_rd_data[1]),
    .dn_in_rd_corr    (dn_rd_corr[1]),
    .dn_in_rd_uncorr  (dn_rd_uncorr[1]),
    .dn_in_lr_valid   (dn_lr_valid[1]),
    .dn_in_lr_ptr0    (dn_lr_ptr0[1]),
    .dn_in_lr_ptr1    (dn_lr_ptr1[1]),
    .dn_in_of_valid   (dn_of_valid[1]),
    .dn_in_of_row     (dn_of_row[1]),
    .dn_in_of_kind    (dn_of_kind[1]),
    .dn_in_of_pool    (dn_of_pool[1]),
    .dn_in_of_lend    (dn_of_lend[1]),
    .dn_in_of_addr    (dn_of_addr[1]),
    .dn_out_rd_valid  (dn_rd_valid[0]),
    .dn_out_rd_data   (dn_rd_data[0]),
    .dn_out_rd_corr   (dn_rd_corr[0]),
    .dn_out_rd_uncorr (dn_rd_uncorr[0]),
    .dn_out_lr_valid  (dn_lr_valid[0]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[0]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[0]),
    .dn_out_of_valid  (dn_of_valid[0]),
    .dn_out_of_row    (dn_of_row[0]),
    .dn_out_of_kind   (dn_of_kind[0]),
    .dn_out_of_pool   (dn_of_pool[0]),
    .dn_out_of_lend   (dn_of_lend[0]),
    .dn_out_of_addr   (dn_of_addr[0])
  );

  pb_bank u_bank_1 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd1),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[0]),
    .scan_out         (bank_scan_out[1]),
    .cfg_in_valid     (ring_valid[2]),
    .cfg_in_data      (ring_data[2]),
    .cfg_out_valid    (ring_valid[3]),
    .cfg_out_data     (ring_data[3]),
    .up_in_wr_valid   (up_wr_valid[1]),
    .up_in_wr_row     (up_wr_row[1]),
    .up_in_wr_first   (up_wr_first[1]),
    .up_in_wr_addr    (up_wr_addr[1]),
    .up_in_wr_data    (up_wr_data[1]),
    .up_in_lw_valid   (up_lw_valid[1]),
    .up_in_lw_row     (up_lw_row[1]),
    .up_in_lw_addr    (up_lw_addr[1]),
    .up_in_lw_ptr     (up_lw_ptr[1]),
    .up_in_rd_valid   (up_rd_valid[1]),
    .up_in_rd_row     (up_rd_row[1]),
    .up_in_rd_addr    (up_rd_addr[1]),
    .up_in_rd_free    (up_rd_free[1]),
    .up_in_lc_valid   (up_lc_valid[1]),
    .up_in_lc_row     (up_lc_row[1]),
    .up_in_lc_op      (up_lc_op[1]),
    .up_in_lc_addr    (up_lc_addr[1]),
    .up_out_wr_valid  (up_wr_valid[2]),
    .up_out_wr_row    (up_wr_row[2]),
    .up_out_wr_first  (up_wr_first[2]),
    .up_out_wr_addr   (up_wr_addr[2]),
    .up_out_wr_data   (up_wr_data[2]),
    .up_out_lw_valid  (up_lw_valid[2]),
    .up_out_lw_row    (up_lw_row[2]),
    .up_out_lw_addr   (up_lw_addr[2]),
    .up_out_lw_ptr    (up_lw_ptr[2]),
    .up_out_rd_valid  (up_rd_valid[2]),
    .up_out_rd_row    (up_rd_row[2]),
    .up_out_rd_addr   (up_rd_addr[2]),
    .up_out_rd_free   (up_rd_free[2]),
    .up_out_lc_valid  (up_lc_valid[2]),
    .up_out_lc_row    (up_lc_row[2]),
    .up_out_lc_op     (up_lc_op[2]),
    .up_out_lc_addr   (up_lc_addr[2]),
    .dn_in_rd_valid   (dn_rd_valid[2]),
    .dn_in_rd_data    (dn_rd_data[2]),
    .dn_in_rd_corr    (dn_rd_corr[2]),
    .dn_in_rd_uncorr  (dn_rd_uncorr[2]),
    .dn_in_lr_valid   (dn_lr_valid[2]),
    .dn_in_lr_ptr0    (dn_lr_ptr0[2]),
    .dn_in_lr_ptr1    (dn_lr_ptr1[2]),
    .dn_in_of_valid   (dn_of_valid[2]),
    .dn_in_of_row     (dn_of_row[2]),
    .dn_in_of_kind    (dn_of_kind[2]),
    .dn_in_of_pool    (dn_of_pool[2]),
    .dn_in_of_lend    (dn_of_lend[2]),
    .dn_in_of_addr    (dn_of_addr[2]),
    .dn_out_rd_valid  (dn_rd_valid[1]),
    .dn_out_rd_data   (dn_rd_data[1]),
    .dn_out_rd_corr   (dn_rd_corr[1]),
    .dn_out_rd_uncorr (dn_rd_uncorr[1]),
    .dn_out_lr_valid  (dn_lr_valid[1]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[1]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[1]),
    .dn_out_of_valid  (dn_of_valid[1]),
    .dn_out_of_row    (dn_of_row[1]),
    .dn_out_of_kind   (dn_of_kind[1]),
    .dn_out_of_pool   (dn_of_pool[1]),
    .dn_out_of_lend   (dn_of_lend[1]),
    .dn_out_of_addr   (dn_of_addr[1])
  );

  pb_bank u_bank_2 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd2),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[1]),
    .scan_out         (bank_scan_out[2]),
    .cfg_in_valid     (ring_valid[3]),
    .cfg_in_data      (ring_data[3]),
    .cfg_out_valid    (ring_valid[4]),
    .cfg_out_data     (ring_data[4]),
    .up_in_wr_valid   (up_wr_valid[2]),
    .up_in_wr_row     (up_wr_row[2]),
    .up_in_wr_first   (up_wr_first[2]),
    .up_in_wr_addr    (up_wr_addr[2]),
    .up_in_wr_data    (up_wr_data[2]),
    .up_in_lw_valid   (up_lw_valid[2]),
    .up_in_lw_row     (up_lw_row[2]),
    .up_in_lw_addr    (up_lw_addr[2]),
    .up_in_lw_ptr     (up_lw_ptr[2]),
    .up_in_rd_valid   (up_rd_valid[2]),
    .up_in_rd_row     (up_rd_row[2]),
    .up_in_rd_addr    (up_rd_addr[2]),
    .up_in_rd_free    (up_rd_free[2]),
    .up_in_lc_valid   (up_lc_valid[2]),
    .up_in_lc_row     (up_lc_row[2]),
    .up_in_lc_op      (up_lc_op[2]),
    .up_in_lc_addr    (up_lc_addr[2]),
    .up_out_wr_valid  (up_wr_valid[3]),
    .up_out_wr_row    (up_wr_row[3]),
    .up_out_wr_first  (up_wr_first[3]),
    .up_out_wr_addr   (up_wr_addr[3]),
    .up_out_wr_data   (up_wr_data[3]),
    .up_out_lw_valid  (up_lw_valid[3]),
    .up_out_lw_row    (up_lw_row[3]),
    .up_out_lw_addr   (up_lw_addr[3]),
    .up_out_lw_ptr    (up_lw_ptr[3]),
    .up_out_rd_valid  (up_rd_valid[3]),
    .up_out_rd_row    (up_rd_row[3]),
    .up_out_rd_addr   (up_rd_addr[3]),
    .up_out_rd_free   (up_rd_free[3]),
    .up_out_lc_valid  (up_lc_valid[3]),
    .up_out_lc_row    (up_lc_row[3]),
    .up_out_lc_op     (up_lc_op[3]),
    .up_out_lc_addr   (up_lc_addr[3]),
    .dn_in_rd_valid   (dn_rd_valid[3]),
    .dn_in_rd_data    (dn_rd_data[3]),
    .dn_in_rd_corr    (dn_rd_corr[3]),
    .dn_in_rd_uncorr  (dn_rd_uncorr[3]),
    .dn_in_lr_valid   (dn_lr_valid[3]),
    .dn_in_lr_ptr0    (dn_lr_ptr0[3]),
    .dn_in_lr_ptr1    (dn_lr_ptr1[3]),
    .dn_in_of_valid   (dn_of_valid[3]),
    .dn_in_of_row     (dn_of_row[3]),
    .dn_in_of_kind    (dn_of_kind[3]),
    .dn_in_of_pool    (dn_of_pool[3]),
    .dn_in_of_lend    (dn_of_lend[3]),
    .dn_in_of_addr    (dn_of_addr[3]),
    .dn_out_rd_valid  (dn_rd_valid[2]),
    .dn_out_rd_data   (dn_rd_data[2]),
    .dn_out_rd_corr   (dn_rd_corr[2]),
    .dn_out_rd_uncorr (dn_rd_uncorr[2]),
    .dn_out_lr_valid  (dn_lr_valid[2]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[2]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[2]),
    .dn_out_of_valid  (dn_of_valid[2]),
    .dn_out_of_row    (dn_of_row[2]),
    .dn_out_of_kind   (dn_of_kind[2]),
    .dn_out_of_pool   (dn_of_pool[2]),
    .dn_out_of_lend   (dn_of_lend[2]),
    .dn_out_of_addr   (dn_of_addr[2])
  );

  pb_bank u_bank_3 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd3),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[2]),
    .scan_out         (bank_scan_out[3]),
    .cfg_in_valid     (ring_valid[4]),
    .cfg_in_data      (ring_data[4]),
    .cfg_out_valid    (ring_valid[5]),
    .cfg_out_data     (ring_data[5]),
    .up_in_wr_valid   (up_wr_valid[3]),
    .up_in_wr_row     (up_wr_row[3]),
    .up_in_wr_first   (up_wr_first[3]),
    .up_in_wr_addr    (up_wr_addr[3]),
    .up_in_wr_data    (up_wr_data[3]),
    .up_in_lw_valid   (up_lw_valid[3]),
    .up_in_lw_row     (up_lw_row[3]),
    .up_in_lw_addr    (up_lw_addr[3]),
    .up_in_lw_ptr     (up_lw_ptr[3]),
    .up_in_rd_valid   (up_rd_valid[3]),
    .up_in_rd_row     (up_rd_row[3]),
    .up_in_rd_addr    (up_rd_addr[3]),
    .up_in_rd_free    (up_rd_free[3]),
    .up_in_lc_valid   (up_lc_valid[3]),
    .up_in_lc_row     (up_lc_row[3]),
    .up_in_lc_op      (up_lc_op[3]),
    .up_in_lc_addr    (up_lc_addr[3]),
    .up_out_wr_valid  (),
    .up_out_wr_row    (),
    .up_out_wr_first  (),
    .up_out_wr_addr   (),
    .up_out_wr_data   (),
    .up_out_lw_valid  (),
    .up_out_lw_row    (),
    .up_out_lw_addr   (),
    .up_out_lw_ptr    (),
    .up_out_rd_valid  (),
    .up_out_rd_row    (),
    .up_out_rd_addr   (),
    .up_out_rd_free   (),
    .up_out_lc_valid  (),
    .up_out_lc_row    (),
    .up_out_lc_op     (),
    .up_out_lc_addr   (),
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
    .dn_in_of_addr    (8'd0),
    .dn_out_rd_valid  (dn_rd_valid[3]),
    .dn_out_rd_data   (dn_rd_data[3]),
    .dn_out_rd_corr   (dn_rd_corr[3]),
    .dn_out_rd_uncorr (dn_rd_uncorr[3]),
    .dn_out_lr_valid  (dn_lr_valid[3]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[3]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[3]),
    .dn_out_of_valid  (dn_of_valid[3]),
    .dn_out_of_row    (dn_of_row[3]),
    .dn_out_of_kind   (dn_of_kind[3]),
    .dn_out_of_pool   (dn_of_pool[3]),
    .dn_out_of_lend   (dn_of_lend[3]),
    .dn_out_of_addr   (dn_of_addr[3])
  );

  pb_bank u_bank_4 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (bank_scan_out[4]),
    .cfg_in_valid     (ring_valid[5]),
    .cfg_in_data      (ring_data[5]),
    .cfg_out_valid    (ring_valid[6]),
    .cfg_out_data     (ring_data[6]),
    .up_in_wr_valid   (up_wr_valid[4]),
    .up_in_wr_row     (up_wr_row[4]),
    .up_in_wr_first   (up_wr_first[4]),
    .up_in_wr_addr    (up_wr_addr[4]),
    .up_in_wr_data    (up_wr_data[4]),
    .up_in_lw_valid   (up_lw_valid[4]),
    .up_in_lw_row     (up_lw_row[4]),
    .up_in_lw_addr    (up_lw_addr[4]),
    .up_in_lw_ptr     (up_lw_ptr[4]),
    .up_in_rd_valid   (up_rd_valid[4]),
    .up_in_rd_row     (up_rd_row[4]),
    .up_in_rd_addr    (up_rd_addr[4]),
    .up_in_rd_free    (up_rd_free[4]),
    .up_in_lc_valid   (up_lc_valid[4]),
    .up_in_lc_row     (up_lc_row[4]),
    .up_in_lc_op      (up_lc_op[4]),
    .up_in_lc_addr    (up_lc_addr[4]),
    .up_out_wr_valid  (up_wr_valid[5]),
    .up_out_wr_row    (up_wr_row[5]),
    .up_out_wr_first  (up_wr_first[5]),
    .up_out_wr_addr   (up_wr_addr[5]),
    .up_out_wr_data   (up_wr_data[5]),
    .up_out_lw_valid  (up_lw_valid[5]),
    .up_out_lw_row    (up_lw_row[5]),
    .up_out_lw_addr   (up_lw_addr[5]),
    .up_out_lw_ptr    (up_lw_ptr[5]),
    .up_out_rd_valid  (up_rd_valid[5]),
    .up_out_rd_row    (up_rd_row[5]),
    .up_out_rd_addr   (up_rd_addr[5]),
    .up_out_rd_free   (up_rd_free[5]),
    .up_out_lc_valid  (up_lc_valid[5]),
    .up_out_lc_row    (up_lc_row[5]),
    .up_out_lc_op     (up_lc_op[5]),
    .up_out_lc_addr   (up_lc_addr[5]),
    .dn_in_rd_valid   (dn_rd_valid[5]),
    .dn_in_rd_data    (dn_rd_data[5]),
    .dn_in_rd_corr    (dn_rd_corr[5]),
    .dn_in_rd_uncorr  (dn_rd_uncorr[5]),
    .dn_in_lr_valid   (dn_lr_valid[5]),
    .dn_in_lr_ptr0    (dn_lr_ptr0[5]),
    .dn_in_lr_ptr1    (dn_lr_ptr1[5]),
    .dn_in_of_valid   (dn_of_valid[5]),
    .dn_in_of_row     (dn_of_row[5]),
    .dn_in_of_kind    (dn_of_kind[5]),
    .dn_in_of_pool    (dn_of_pool[5]),
    .dn_in_of_lend    (dn_of_lend[5]),
    .dn_in_of_addr    (dn_of_addr[5]),
    .dn_out_rd_valid  (dn_rd_valid[4]),
    .dn_out_rd_data   (dn_rd_data[4]),
    .dn_out_rd_corr   (dn_rd_corr[4]),
    .dn_out_rd_uncorr (dn_rd_uncorr[4]),
    .dn_out_lr_valid  (dn_lr_valid[4]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[4]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[4]),
    .dn_out_of_valid  (dn_of_valid[4]),
    .dn_out_of_row    (dn_of_row[4]),
    .dn_out_of_kind   (dn_of_kind[4]),
    .dn_out_of_pool   (dn_of_pool[4]),
    .dn_out_of_lend   (dn_of_lend[4]),
    .dn_out_of_addr   (dn_of_addr[4])
  );

  pb_bank u_bank_5 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd1),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[4]),
    .scan_out         (bank_scan_out[5]),
    .cfg_in_valid     (ring_valid[6]),
    .cfg_in_data      (ring_data[6]),
    .cfg_out_valid    (ring_valid[7]),
    .cfg_out_data     (ring_data[7]),
    .up_in_wr_valid   (up_wr_valid[5]),
    .up_in_wr_row     (up_wr_row[5]),
    .up_in_wr_first   (up_wr_first[5]),
    .up_in_wr_addr    (up_wr_addr[5]),
    .up_in_wr_data    (up_wr_data[5]),
    .up_in_lw_valid   (up_lw_valid[5]),
    .up_in_lw_row     (up_lw_row[5]),
    .up_in_lw_addr    (up_lw_addr[5]),
    .up_in_lw_ptr     (up_lw_ptr[5]),
    .up_in_rd_valid   (up_rd_valid[5]),
    .up_in_rd_row     (up_rd_row[5]),
    .up_in_rd_addr    (up_rd_addr[5]),
    .up_in_rd_free    (up_rd_free[5]),
    .up_in_lc_valid   (up_lc_valid[5]),
    .up_in_lc_row     (up_lc_row[5]),
    .up_in_lc_op      (up_lc_op[5]),
    .up_in_lc_addr    (up_lc_addr[5]),
    .up_out_wr_valid  (up_wr_valid[6]),
    .up_out_wr_row    (up_wr_row[6]),
    .up_out_wr_first  (up_wr_first[6]),
    .up_out_wr_addr   (up_wr_addr[6]),
    .up_out_wr_data   (up_wr_data[6]),
    .up_out_lw_valid  (up_lw_valid[6]),
    .up_out_lw_row    (up_lw_row[6]),
    .up_out_lw_addr   (up_lw_addr[6]),
    .up_out_lw_ptr    (up_lw_ptr[6]),
    .up_out_rd_valid  (up_rd_valid[6]),
    .up_out_rd_row    (up_rd_row[6]),
    .up_out_rd_addr   (up_rd_addr[6]),
    .up_out_rd_free   (up_rd_free[6]),
    .up_out_lc_valid  (up_lc_valid[6]),
    .up_out_lc_row    (up_lc_row[6]),
    .up_out_lc_op     (up_lc_op[6]),
    .up_out_lc_addr   (up_lc_addr[6]),
    .dn_in_rd_valid   (dn_rd_valid[6]),
    .dn_in_rd_data    (dn_rd_data[6]),
    .dn_in_rd_corr    (dn_rd_corr[6]),
    .dn_in_rd_uncorr  (dn_rd_uncorr[6]),
    .dn_in_lr_valid   (dn_lr_valid[6]),
    .dn_in_lr_ptr0    (dn_lr_ptr0[6]),
    .dn_in_lr_ptr1    (dn_lr_ptr1[6]),
    .dn_in_of_valid   (dn_of_valid[6]),
    .dn_in_of_row     (dn_of_row[6]),
    .dn_in_of_kind    (dn_of_kind[6]),
    .dn_in_of_pool    (dn_of_pool[6]),
    .dn_in_of_lend    (dn_of_lend[6]),
    .dn_in_of_addr    (dn_of_addr[6]),
    .dn_out_rd_valid  (dn_rd_valid[5]),
    .dn_out_rd_data   (dn_rd_data[5]),
    .dn_out_rd_corr   (dn_rd_corr[5]),
    .dn_out_rd_uncorr (dn_rd_uncorr[5]),
    .dn_out_lr_valid  (dn_lr_valid[5]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[5]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[5]),
    .dn_out_of_valid  (dn_of_valid[5]),
    .dn_out_of_row    (dn_of_row[5]),
    .dn_out_of_kind   (dn_of_kind[5]),
    .dn_out_of_pool   (dn_of_pool[5]),
    .dn_out_of_lend   (dn_of_lend[5]),
    .dn_out_of_addr   (dn_of_addr[5])
  );

  pb_bank u_bank_6 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd2),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[5]),
    .scan_out         (bank_scan_out[6]),
    .cfg_in_valid     (ring_valid[7]),
    .cfg_in_data      (ring_data[7]),
    .cfg_out_valid    (ring_valid[8]),
    .cfg_out_data     (ring_data[8]),
    .up_in_wr_valid   (up_wr_valid[6]),
    .up_in_wr_row     (up_wr_row[6]),
    .up_in_wr_first   (up_wr_first[6]),
    .up_in_wr_addr    (up_wr_addr[6]),
    .up_in_wr_data    (up_wr_data[6]),
    .up_in_lw_valid   (up_lw_valid[6]),
    .up_in_lw_row     (up_lw_row[6]),
    .up_in_lw_addr    (up_lw_addr[6]),
    .up_in_lw_ptr     (up_lw_ptr[6]),
    .up_in_rd_valid   (up_rd_valid[6]),
    .up_in_rd_row     (up_rd_row[6]),
    .up_in_rd_addr    (up_rd_addr[6]),
    .up_in_rd_free    (up_rd_free[6]),
    .up_in_lc_valid   (up_lc_valid[6]),
    .up_in_lc_row     (up_lc_row[6]),
    .up_in_lc_op      (up_lc_op[6]),
    .up_in_lc_addr    (up_lc_addr[6]),
    .up_out_wr_valid  (up_wr_valid[7]),
    .up_out_wr_row    (up_wr_row[7]),
    .up_out_wr_first  (up_wr_first[7]),
    .up_out_wr_addr   (up_wr_addr[7]),
    .up_out_wr_data   (up_wr_data[7]),
    .up_out_lw_valid  (up_lw_valid[7]),
    .up_out_lw_row    (up_lw_row[7]),
    .up_out_lw_addr   (up_lw_addr[7]),
    .up_out_lw_ptr    (up_lw_ptr[7]),
    .up_out_rd_valid  (up_rd_valid[7]),
    .up_out_rd_row    (up_rd_row[7]),
    .up_out_rd_addr   (up_rd_addr[7]),
    .up_out_rd_free   (up_rd_free[7]),
    .up_out_lc_valid  (up_lc_valid[7]),
    .up_out_lc_row    (up_lc_row[7]),
    .up_out_lc_op     (up_lc_op[7]),
    .up_out_lc_addr   (up_lc_addr[7]),
    .dn_in_rd_valid   (dn_rd_valid[7]),
    .dn_in_rd_data    (dn_rd_data[7]),
    .dn_in_rd_corr    (dn_rd_corr[7]),
    .dn_in_rd_uncorr  (dn_rd_uncorr[7]),
    .dn_in_lr_valid   (dn_lr_valid[7]),
    .dn_in_lr_ptr0    (dn_lr_ptr0[7]),
    .dn_in_lr_ptr1    (dn_lr_ptr1[7]),
    .dn_in_of_valid   (dn_of_valid[7]),
    .dn_in_of_row     (dn_of_row[7]),
    .dn_in_of_kind    (dn_of_kind[7]),
    .dn_in_of_pool    (dn_of_pool[7]),
    .dn_in_of_lend    (dn_of_lend[7]),
    .dn_in_of_addr    (dn_of_addr[7]),
    .dn_out_rd_valid  (dn_rd_valid[6]),
    .dn_out_rd_data   (dn_rd_data[6]),
    .dn_out_rd_corr   (dn_rd_corr[6]),
    .dn_out_rd_uncorr (dn_rd_uncorr[6]),
    .dn_out_lr_valid  (dn_lr_valid[6]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[6]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[6]),
    .dn_out_of_valid  (dn_of_valid[6]),
    .dn_out_of_row    (dn_of_row[6]),
    .dn_out_of_kind   (dn_of_kind[6]),
    .dn_out_of_pool   (dn_of_pool[6]),
    .dn_out_of_lend   (dn_of_lend[6]),
    .dn_out_of_addr   (dn_of_addr[6])
  );

  pb_bank u_bank_7 (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (ring_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd3),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[6]),
    .scan_out         (bank_scan_out[7]),
    .cfg_in_valid     (ring_valid[8]),
    .cfg_in_data      (ring_data[8]),
    .cfg_out_valid    (ring_valid[9]),
    .cfg_out_data     (ring_data[9]),
    .up_in_wr_valid   (up_wr_valid[7]),
    .up_in_wr_row     (up_wr_row[7]),
    .up_in_wr_first   (up_wr_first[7]),
    .up_in_wr_addr    (up_wr_addr[7]),
    .up_in_wr_data    (up_wr_data[7]),
    .up_in_lw_valid   (up_lw_valid[7]),
    .up_in_lw_row     (up_lw_row[7]),
    .up_in_lw_addr    (up_lw_addr[7]),
    .up_in_lw_ptr     (up_lw_ptr[7]),
    .up_in_rd_valid   (up_rd_valid[7]),
    .up_in_rd_row     (up_rd_row[7]),
    .up_in_rd_addr    (up_rd_addr[7]),
    .up_in_rd_free    (up_rd_free[7]),
    .up_in_lc_valid   (up_lc_valid[7]),
    .up_in_lc_row     (up_lc_row[7]),
    .up_in_lc_op      (up_lc_op[7]),
    .up_in_lc_addr    (up_lc_addr[7]),
    .up_out_wr_valid  (),
    .up_out_wr_row    (),
    .up_out_wr_first  (),
    .up_out_wr_addr   (),
    .up_out_wr_data   (),
    .up_out_lw_valid  (),
    .up_out_lw_row    (),
    .up_out_lw_addr   (),
    .up_out_lw_ptr    (),
    .up_out_rd_valid  (),
    .up_out_rd_row    (),
    .up_out_rd_addr   (),
    .up_out_rd_free   (),
    .up_out_lc_valid  (),
    .up_out_lc_row    (),
    .up_out_lc_op     (),
    .up_out_lc_addr   (),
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
    .dn_in_of_addr    (8'd0),
    .dn_out_rd_valid  (dn_rd_valid[7]),
    .dn_out_rd_data   (dn_rd_data[7]),
    .dn_out_rd_corr   (dn_rd_corr[7]),
    .dn_out_rd_uncorr (dn_rd_uncorr[7]),
    .dn_out_lr_valid  (dn_lr_valid[7]),
    .dn_out_lr_ptr0   (dn_lr_ptr0[7]),
    .dn_out_lr_ptr1   (dn_lr_ptr1[7]),
    .dn_out_of_valid  (dn_of_valid[7]),
    .dn_out_of_row    (dn_of_row[7]),
    .dn_out_of_kind   (dn_of_kind[7]),
    .dn_out_of_pool   (dn_of_pool[7]),
    .dn_out_of_lend   (dn_of_lend[7]),
    .dn_out_of_addr   (dn_of_addr[7])
  );

endmodule
