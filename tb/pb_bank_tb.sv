// Bank partition message testbench
module pb_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SMALL = 0;
  localparam int LARGE = 1;
  localparam int KIND_OFFER = 0;
  localparam int KIND_MOVE = 1;
  localparam int KIND_LEND = 2;
  localparam int OP_HAND_BACK = 2;

  // Clocks and resets
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic cfg_core_rst_n = 0;
  real period_ns = 0.943;

  // Up bus, with the commands of row 0 only
  logic         wr_valid = 0;
  logic         wr_first = 0;
  logic [7:0]   wr_addr = '0;
  logic         lc_valid = 0;
  logic [1:0]   lc_op = '0;
  logic [7:0]   lc_addr = '0;
  logic         cfg_in_valid = 0;
  logic [7:0]   cfg_in_data = '0;

  // Down bus messages
  wire          of_valid;
  wire [1:0]    of_row;
  wire [1:0]    of_kind;
  wire          of_pool;
  wire          of_lend;
  wire [7:0]    of_addr;

  pb_bank dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_core_rst_n   (cfg_core_rst_n),
    .bank_row         (2'd0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (),
    .cfg_out_data     (),
    .up_in_wr_valid   (wr_valid),
    .up_in_wr_row     (2'd0),
    .up_in_wr_first   (wr_first),
    .up_in_wr_addr    (wr_addr),
    .up_in_wr_data    ({8{64'h0123_4567_89AB_CDEF}}),
    .up_in_lw_valid   (1'b0),
    .up_in_lw_row     (2'd0),
    .up_in_lw_addr    (8'd0),
    .up_in_lw_ptr     (11'd0),
    .up_in_rd_valid   (1'b0),
    .up_in_rd_row     (2'd0),
    .up_in_rd_addr    (8'd0),
    .up_in_rd_free    (1'b0),
    .up_in_lc_valid   (lc_valid),
    .up_in_lc_row     (2'd0),
    .up_in_lc_op      (lc_op),
    .up_in_lc_addr    (lc_addr),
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
    .dn_out_rd_valid  (),
    .dn_out_rd_data   (),
    .dn_out_rd_corr   (),
    .dn_out_rd_uncorr (),
    .dn_out_lr_valid  (),
    .dn_out_lr_ptr0   (),
    .dn_out_lr_ptr1   (),
    .dn_out_of_valid  (of_valid),
    .dn_out_of_row    (of_row),
    .dn_out_of_kind   (of_kind),
    .dn_out_of_pool   (of_pool),
    .dn_out_of_lend   (of_lend),
    .dn_out_of_addr   (of_addr)
  );

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    #1.7ns;
    forever begin
      cfg_clk = 1;
      #4ns;
      cfg_clk = 0;
      #4ns;
    end
  end

  // Run state
  int errors = 0;
  longint cycle = 0;
  bit last_flag [2];
  int offers_out [2];
  int offers_seen;
  int first_offers [$];
  bit [7:0] offered [2][$];
  int lend_updates [2];
  int moves [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_state();
    foreach (last_flag[pool]) begin
      last_flag[pool] = 0;
      offers_out[pool] = 0;
      offered[pool].delete();
      lend_updates[pool] = 0;
      moves[pool] = 0;
    end
    offers_seen = 0;
    first_offers.delete();
  endfunction

  // Check each message against the rules of the offer slots
  // An offer and a lend update carry the lend flag of their pool, and a lend update is sent only for a flag that differs
  // from the one last sent for that pool.
  always @(posedge clk) begin
    cycle++;
    if (cycle > 30000) begin
      fail("watchdog: the run passed 30000 cycles");
      finish_run();
    end
    if (rst_n === 1'b1 && of_valid === 1'b1) begin
      if (of_row !== 2'd0)
        fail($sformatf("message with row %0d from the bank in row 0", of_row));
      case (of_kind)
        KIND_OFFER: begin
          offered[of_pool].push_back(of_addr);
          offers_out[of_pool]++;
          last_flag[of_pool] = of_lend;
          offers_seen++;
          if (first_offers.size() < 8)
            first_offers.push_back({of_pool, of_addr});
          if (offers_out[of_pool] > 4)
            fail($sformatf("pool %0d has %0d offers out", of_pool, offers_out[of_pool]));
          if (of_pool == LARGE && of_addr[1:0] != 2'd0)
            fail($sformatf("large offer of cell %0d, off a frame start", of_addr));
        end
        KIND_MOVE: begin
          moves[of_pool]++;
          if (of_lend !== 1'b0 || of_addr[1:0] != 2'd0)
            fail($sformatf("move into pool %0d of frame word %0d with lend flag %b", of_pool, of_addr, of_lend));
        end
        KIND_LEND: begin
          lend_updates[of_pool]++;
          if (of_addr !== 8'd0)
            fail($sformatf("lend update of pool %0d with address %0d", of_pool, of_addr));
          if (of_lend === last_flag[of_pool])
            fail($sformatf("lend update of pool %0d repeats the flag %b that was last sent for it", of_pool, of_lend));
          last_flag[of_pool] = of_lend;
        end
        default:
          fail($sformatf("message of kind %0d", of_kind));
      endcase
    end
  end

  task automatic step(int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  // Take the oldest offered cell of a pool with the first word of a write
  task automatic take(int pool);
    wr_valid = 1;
    wr_first = 1;
    wr_addr = offered[pool].pop_front();
    offers_out[pool]--;
    step();
    wr_valid = 0;
    wr_first = 0;
  endtask

  // Hand the oldest offered cell of a pool back with a link command
  task automatic hand_back(int pool);
    lc_valid = 1;
    lc_op = 2'(OP_HAND_BACK);
    lc_addr = offered[pool].pop_front();
    offers_out[pool]--;
    step();
    lc_valid = 0;
  endtask

  // Reset the core, and the ring with it when asked
  task automatic reset(bit ring);
    @(negedge clk);
    rst_n = 0;
    if (ring) begin
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      @(negedge clk);
      cfg_core_rst_n = 0;
      repeat (3)
        @(negedge cfg_clk);
      cfg_rst_n = 1;
      @(negedge clk);
      cfg_core_rst_n = 1;
    end
    step(8);
    clear_state();
    rst_n = 1;
  endtask

  // Write a register of this bank, the first node of the ring
  task automatic ring_write(int addr, int data);
    bit [7:0] bytes [4];
    bytes = '{8'd0, 8'h80 | 8'(addr), 8'(data), 8'd0};
    foreach (bytes[index]) begin
      @(negedge cfg_clk);
      cfg_in_valid = 1;
      cfg_in_data = bytes[index];
    end
    @(negedge cfg_clk);
    cfg_in_valid = 0;
    repeat (6)
      @(negedge cfg_clk);
  endtask

  // Wait until a pool has a given number of offers out
  task automatic wait_offers(int pool, int count, string what);
    int limit;
    limit = 400;
    while (offers_out[pool] < count && limit > 0) begin
      step();
      limit--;
    end
    if (offers_out[pool] < count)
      fail($sformatf("%s: %0d offers of pool %0d out, expected %0d", what, offers_out[pool], pool, count));
  endtask

  // Check the first offers after a core reset
  // Nothing is allocated, the pools hold 32 frames each and no lend flag is set, so the bank offers the lowest cells of
  // the two pools in turn until each has four offers out.
  task automatic check_first_offers(string what);
    step(80);
    if (first_offers.size() != 8)
      fail($sformatf("%s: %0d offers after the core reset, expected eight", what, first_offers.size()));
    for (int index = 1; index < first_offers.size(); index++)
      if (first_offers[index][8] == first_offers[index - 1][8])
        fail($sformatf("%s: offers %0d and %0d after the core reset are both of pool %0d, while both pools had cells to offer",
                       what, index - 1, index, first_offers[index][8]));
    foreach (first_offers[index]) begin
      if (first_offers[index][8] == SMALL && first_offers[index][7:0] > 8'd3)
        fail($sformatf("%s: small offer of cell %0d, not among the four lowest", what, first_offers[index][7:0]));
      if (first_offers[index][8] == LARGE && (first_offers[index][7:0] < 8'd128 || first_offers[index][7:0] > 8'd140))
        fail($sformatf("%s: large offer of cell %0d, not among the four lowest large cells", what, first_offers[index][7:0]));
    end
    $display("cycle %0d: %s: %0d offers after the core reset checked for pools in turn and lowest cells", cycle, what,
             first_offers.size());
  endtask

  // Dry a pool but for four offered cells, move its target away, and hand the offered cells back while its flag is set
  // The pool then holds frames whose cells are all free and offered, which the target needs moved, so the bank sets the
  // lend flag of the pool and sends it once in a lend update.
  task automatic lend_case(int pool, int cells, int target, string what);
    int limit;
    while (cells > 0) begin
      wait_offers(pool, 1, what);
      take(pool);
      cells--;
    end
    wait_offers(pool, 4, what);
    ring_write(0, target);
    limit = 2000;
    while ((offers_out[pool] > 0 || lend_updates[pool] < 2) && limit > 0) begin
      step();
      limit--;
      if (last_flag[pool] && offers_out[pool] > 0)
        hand_back(pool);
    end
    $display("cycle %0d: %s: %0d lend updates of pool %0d, %0d moves into small and %0d into large", cycle, what,
             lend_updates[pool], pool, moves[SMALL], moves[LARGE]);
    if (lend_updates[pool] < 2)
      fail($sformatf("%s: %0d lend updates of pool %0d, expected the flag set and cleared", what, lend_updates[pool], pool));
  endtask

  function automatic void finish_run();
    $display("bank messages: %0d errors, %0d cycles", errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "messages";
    if (test_name != "messages")
      fail($sformatf("unknown test %s", test_name));
    clear_state();

    // Reset, then fill the large pool with 28 cells and raise the small target
    reset(1);
    check_first_offers("large lend");
    lend_case(LARGE, 28, 56, "large lend");

    // Reset, then fill the small pool with 124 cells and lower the small target
    reset(1);
    check_first_offers("small lend");
    lend_case(SMALL, 124, 31, "small lend");
    finish_run();
  end

endmodule
