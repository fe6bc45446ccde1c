// Reset harnesses of the netlists

// Clocks, resets and the unknown check of one level
module pb_reset_driver (
  output logic clk,
  output logic cfg_clk,
  output logic rst_n,
  output logic cfg_rst_n,
  output logic core_window,
  output logic ring_window
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_CYCLES = 300;

  string hold = "none";
  int core_edges = 0;
  int ring_edges = 0;
  int core_from = -1;
  int ring_from = -1;
  int core_samples = 0;
  int ring_samples = 0;
  int checks = 0;
  int failures = 0;
  bit finished = 0;

  // Run clk at 0.943 ns and cfg_clk at 8.0 ns from 1.7 ns, as in functional mode
  initial begin
    clk = 0;
    forever begin
      #471ps;
      clk = 1;
      #472ps;
      clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    #1.7ns;
    forever begin
      cfg_clk = 1;
      #4ns;
      cfg_clk = 0;
      #4ns;
    end
  end

  // Count rising edges, and open each check window at the third edge after its reset ends
  always @(posedge clk) begin
    core_edges++;
    core_window = core_from >= 0 && core_edges >= core_from && core_edges < core_from + CORE_CYCLES;
    if (core_window)
      core_samples++;
  end

  always @(posedge cfg_clk) begin
    ring_edges++;
    ring_window = ring_from >= 0 && ring_edges >= ring_from && !finished;
    if (ring_window)
      ring_samples++;
  end

  // Note one output, sampled between edges
  function automatic void check(string name, logic [3:0] value, string clock);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("reset check: FAIL, %s is unknown (%b) after %s edge %0d", name, value, clock,
                 clock == "clk" ? core_edges : ring_edges);
    end
  endfunction

  // Assert both resets from the start, release the ring reset after six cfg_clk edges and the core reset
  // after 60 clk edges, each between edges. +hold=core or +hold=ring never asserts that reset.
  initial begin
    core_window = 0;
    ring_window = 0;
    void'($value$plusargs("hold=%s", hold));
    rst_n = hold == "core";
    cfg_rst_n = hold == "ring";
    $display("reset check: both resets asserted from time 0%s", hold == "none" ? "" : {", except the ", hold, " reset"});
    wait (ring_edges == 6);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    ring_from = ring_edges + 3;
    $display("reset check: ring reset released at %0t, checks from cfg_clk edge %0d", $realtime, ring_from);
    wait (core_edges == 60);
    @(negedge clk);
    rst_n = 1;
    core_from = core_edges + 3;
    $display("reset check: core reset released at %0t, checks from clk edge %0d for %0d cycles", $realtime, core_from,
             CORE_CYCLES);
    wait (core_edges == core_from + CORE_CYCLES);
    @(negedge clk);
    finished = 1;
    $display("reset check: %0d clk and %0d cfg_clk edges, %0d output samples, %0d unknown", core_samples, ring_samples,
             checks, failures);
    if (core_samples < CORE_CYCLES || ring_samples == 0 || checks == 0)
      $error("reset check: FAIL, the windows took too few samples");
    else if (failures > 0)
      $error("reset check: FAIL");
    else
      $display("reset check: PASS");
    $finish;
  end

endmodule

module pb_bank_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  wire clk;
  wire cfg_clk;
  wire rst_n;
  wire cfg_rst_n;
  logic cfg_core_rst_n;

  wire       cfg_out_valid;
  wire       up_wr_valid;
  wire [1:0] up_wr_row;
  wire       up_wr_first;
  wire       up_lw_valid;
  wire [1:0] up_lw_row;
  wire       up_rd_valid;
  wire [1:0] up_rd_row;
  wire       up_rd_free;
  wire       up_lc_valid;
  wire [1:0] up_lc_row;
  wire [1:0] up_lc_op;
  wire       dn_rd_valid;
  wire       dn_rd_corr;
  wire       dn_rd_uncorr;
  wire       dn_lr_valid;
  wire       dn_of_valid;
  wire [1:0] dn_of_row;
  wire [1:0] dn_of_kind;
  wire       dn_of_pool;
  wire       dn_of_lend;

  wire core_window;
  wire ring_window;

  pb_reset_driver driver (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .core_window (core_window),
    .ring_window (ring_window)
  );

  // Check the command and valid outputs of the buses and the ring. The read flags rd_corr and rd_uncorr are
  // left out: they load with the read data in a gated station register, so like the data they are unknown
  // until the first read and mean something only with dn_out_rd_valid.
  always @(negedge clk)
    if (core_window) begin
      driver.check("up_out_wr_valid", up_wr_valid, "clk");
      driver.check("up_out_wr_row", up_wr_row, "clk");
      driver.check("up_out_wr_first", up_wr_first, "clk");
      driver.check("up_out_lw_valid", up_lw_valid, "clk");
      driver.check("up_out_lw_row", up_lw_row, "clk");
      driver.check("up_out_rd_valid", up_rd_valid, "clk");
      driver.check("up_out_rd_row", up_rd_row, "clk");
      driver.check("up_out_rd_free", up_rd_free, "clk");
      driver.check("up_out_lc_valid", up_lc_valid, "clk");
      driver.check("up_out_lc_row", up_lc_row, "clk");
      driver.check("up_out_lc_op", up_lc_op, "clk");
      driver.check("dn_out_rd_valid", dn_rd_valid, "clk");
      driver.check("dn_out_lr_valid", dn_lr_valid, "clk");
      driver.check("dn_out_of_valid", dn_of_valid, "clk");
      driver.check("dn_out_of_row", dn_of_row, "clk");
      driver.check("dn_out_of_kind", dn_of_kind, "clk");
      driver.check("dn_out_of_pool", dn_of_pool, "clk");
      driver.check("dn_out_of_lend", dn_of_lend, "clk");
    end

  always @(negedge cfg_clk)
    if (ring_window)
      driver.check("cfg_out_valid", cfg_out_valid, "cfg_clk");

  // The top synchronizes the ring reset into clk two edges after the ring reset ends
  initial begin
    cfg_core_rst_n = 0;
    wait (cfg_rst_n === 1);
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    cfg_core_rst_n = 1;
  end

  pb_bank dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd3),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (),
    .cfg_in_valid     (1'b0),
    .cfg_in_data      (8'd0),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_data     (),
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
    .up_out_wr_valid  (up_wr_valid),
    .up_out_wr_row    (up_wr_row),
    .up_out_wr_first  (up_wr_first),
    .up_out_wr_addr   (),
    .up_out_wr_data   (),
    .up_out_lw_valid  (up_lw_valid),
    .up_out_lw_row    (up_lw_row),
    .up_out_lw_addr   (),
    .up_out_lw_ptr    (),
    .up_out_rd_valid  (up_rd_valid),
    .up_out_rd_row    (up_rd_row),
    .up_out_rd_addr   (),
    .up_out_rd_free   (up_rd_free),
    .up_out_lc_valid  (up_lc_valid),
    .up_out_lc_row    (up_lc_row),
    .up_out_lc_op     (up_lc_op),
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
    .dn_out_rd_valid  (dn_rd_valid),
    .dn_out_rd_data   (),
    .dn_out_rd_corr   (dn_rd_corr),
    .dn_out_rd_uncorr (dn_rd_uncorr),
    .dn_out_lr_valid  (dn_lr_valid),
    .dn_out_lr_ptr0   (),
    .dn_out_lr_ptr1   (),
    .dn_out_of_valid  (dn_of_valid),
    .dn_out_of_row    (dn_of_row),
    .dn_out_of_kind   (dn_of_kind),
    .dn_out_of_pool   (dn_of_pool),
    .dn_out_of_lend   (dn_of_lend),
    .dn_out_of_addr   ()
  );

endmodule

module pb_slice_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  wire clk;
  wire cfg_clk;
  wire rst_n;
  wire cfg_rst_n;
  wire core_window;
  wire ring_window;

  wire       wr_ready;
  wire       qm_valid;
  wire       sch_ready;
  wire       rd_valid;
  wire       rd_sop;
  wire       rd_eop;
  wire       rd_err;
  wire       cfg_out_valid;

  pb_reset_driver driver (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .core_window (core_window),
    .ring_window (ring_window)
  );

  // Check every one-bit control output
  always @(negedge clk)
    if (core_window) begin
      driver.check("wr_ready", wr_ready, "clk");
      driver.check("qm_valid", qm_valid, "clk");
      driver.check("sch_ready", sch_ready, "clk");
      driver.check("rd_valid", rd_valid, "clk");
      driver.check("rd_sop", rd_sop, "clk");
      driver.check("rd_eop", rd_eop, "clk");
      driver.check("rd_err", rd_err, "clk");
    end

  always @(negedge cfg_clk)
    if (ring_window)
      driver.check("cfg_out_valid", cfg_out_valid, "cfg_clk");

  // Hold every other input idle
  pb_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .wr_valid      (1'b0),
    .wr_ready      (wr_ready),
    .wr_data       (512'd0),
    .wr_sop        (1'b0),
    .wr_eop        (1'b0),
    .wr_empty      (6'd0),
    .wr_len        (14'd0),
    .qm_valid      (qm_valid),
    .qm_ready      (1'b0),
    .qm_desc       (),
    .sch_valid     (1'b0),
    .sch_ready     (sch_ready),
    .sch_req       (40'd0),
    .rd_valid      (rd_valid),
    .rd_data       (),
    .rd_sop        (rd_sop),
    .rd_eop        (rd_eop),
    .rd_empty      (),
    .rd_err        (rd_err),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (8'd0),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  ()
  );

endmodule
