// Slice testbench
module pb_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pb_model_pkg::*;
  import pb_bench_pkg::*;

  // Clocks, resets and scan
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Write port
  logic wr_valid = 0;
  wire wr_ready;
  logic [511:0] wr_data = '0;
  logic wr_sop = 0;
  logic wr_eop = 0;
  logic [5:0] wr_empty = '0;
  logic [13:0] wr_len = '0;

  // Queue manager and scheduler ports
  wire qm_valid;
  logic qm_ready = 0;
  wire [39:0] qm_desc;
  logic sch_valid = 0;
  wire sch_ready;
  logic [39:0] sch_req = '0;

  // Read port
  wire rd_valid;
  wire [511:0] rd_data;
  wire rd_sop;
  wire rd_eop;
  wire [5:0] rd_empty;
  wire rd_err;

  // Ring ports
  logic cfg_in_valid = 0;
  logic [7:0] cfg_in_data = '0;
  wire cfg_out_valid;
  wire [7:0] cfg_out_data;

  pb_slice dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_sop(wr_sop),
    .wr_eop(wr_eop),
    .wr_empty(wr_empty),
    .wr_len(wr_len),
    .qm_valid(qm_valid),
    .qm_ready(qm_ready),
    .qm_desc(qm_desc),
    .sch_valid(sch_valid),
    .sch_ready(sch_ready),
    .sch_req(sch_req),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_sop(rd_sop),
    .rd_eop(rd_eop),
    .rd_empty(rd_empty),
    .rd_err(rd_err),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data)
  );

  int protocol_errors;

  pb_slice_checker protocol (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .qm_valid(qm_valid),
    .qm_ready(qm_ready),
    .qm_desc(qm_desc),
    .sch_valid(sch_valid),
    .sch_ready(sch_ready),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_sop(rd_sop),
    .rd_eop(rd_eop),
    .rd_empty(rd_empty),
    .rd_err(rd_err),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .errors(protocol_errors)
  );

  // Run state
  pb_bench bench;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  int clk_high_ps = 472;
  int clk_low_ps = 471;
  bit running = 0;
  bit finished = 0;

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1;
      #(clk_high_ps * 1ps);
      clk = 0;
    end
  end

  // Run the ring clock at 8.0 ns, offset from clk
  initial begin
    #1.7ns;
    forever begin
      cfg_clk = 1;
      #4ns;
      cfg_clk = 0;
      #4ns;
    end
  end

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (bench.summary(protocol_errors))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Note a fault that ends the run at the next edge
  function automatic void fatal(string message);
    bench.fatal(message);
  endfunction

  // Sample and drive the clk-side ports
  always @(posedge clk)
    if (running && !finished) begin
      bench.sample_core(rst_n, wr_ready, qm_valid, qm_desc, sch_ready, rd_valid, rd_data, rd_sop, rd_eop, rd_empty, rd_err, $realtime);
      if (bench.stop)
        finish_run();
    end

  always @(negedge clk)
    if (running && !finished) begin
      bench.drive_core();
      wr_valid = bench.wr_valid;
      wr_data = bench.wr_data;
      wr_sop = bench.wr_sop;
      wr_eop = bench.wr_eop;
      wr_empty = bench.wr_empty;
      wr_len = bench.wr_len;
      qm_ready = bench.qm_ready;
      sch_valid = bench.sch_valid;
      sch_req = bench.sch_req;
    end

  // Sample and drive the ring ports
  always @(posedge cfg_clk)
    if (running && !finished)
      bench.sample_ring(cfg_rst_n, cfg_out_valid, cfg_out_data);

  always @(negedge cfg_clk)
    if (running && !finished) begin
      bench.drive_ring(cfg_rst_n);
      cfg_in_valid = bench.cfg_in_valid;
      cfg_in_data = bench.cfg_in_data;
    end

  // Wait helpers
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(clk_high_ps * 1ps / 2);
    end
  endtask

  task automatic ring_step(int count = 1);
    repeat (count)
      @(posedge cfg_clk);
    step();
  endtask

  task automatic wait_until(int condition, longint target, string what, longint limit = 40000);
    longint deadline;
    deadline = bench.cycle + limit;
    while (!bench.condition_met(condition, target)) begin
      step();
      if (bench.cycle > deadline)
        fatal($sformatf("%s: timed out (%s, wr_ready %b, sch_ready %b)", what, bench.state_text(), wr_ready, sch_ready));
    end
  endtask

  task automatic drain(string what);
    bench.sched_auto = 1;
    bench.sched_started = 1;
    wait_until(IDLE, 0, what, 60000);
    step(40);
  endtask

  // Ring access
  task automatic ring_collect(int tag, output int value);
    wait_until(RING_BACK, tag, "ring frame", 20000);
    value = bench.ring_take(tag);
  endtask

  task automatic ring_read(int node, int addr, output int value);
    ring_collect(bench.ring_post(node, 0, addr, 0), value);
  endtask

  // Write a register and wait until the core uses it
  task automatic ring_write(int node, int addr, int data);
    int value;
    ring_collect(bench.ring_post(node, 1, addr, data), value);
    ring_step(6);
  endtask

  task automatic read_bank_register(int addr, output int values[BANKS]);
    int tags[BANKS];
    for (int bank = 0; bank < BANKS; bank++)
      tags[bank] = bench.ring_post(bank + 1, 0, addr, 0);
    for (int bank = 0; bank < BANKS; bank++)
      ring_collect(tags[bank], values[bank]);
  endtask

  // Read back the settings of every bank, checked as they return
  task automatic read_settings(string what);
    int tag;
    int value;
    for (int bank = 0; bank < BANKS; bank++)
      for (int addr = REG_SMALL_FRAMES; addr <= REG_ECC_INJECT; addr++)
        tag = bench.ring_post(bank + 1, 0, addr, 0);
    ring_collect(tag, value);
    $display("cycle %0d: %s: settings of every bank read back", bench.cycle, what);
  endtask

  // Longest wait of a large write for a cell that the pools allow
  localparam int WAIT_LIMIT = 64;

  // Long routines, each called from one place
  localparam int CHECK_IDLE = 1;
  localparam int SET_POOLS = 2;
  localparam int WAIT_POOLS = 3;
  localparam int FILL = 4;
  localparam int WRITE_BANKS = 5;

  int service_kind = 0;
  string service_what = "";
  int service_first = 0;
  int service_second = 0;
  int service_third = 0;

  task automatic service(int kind, string what, int first = 0, int second = 0, int third = 0);
    longint deadline;
    service_what = what;
    service_first = first;
    service_second = second;
    service_third = third;
    service_kind = kind;
    deadline = bench.cycle + 200000;
    while (service_kind != 0) begin
      step();
      if (bench.cycle > deadline)
        fatal($sformatf("%s: timed out", what));
    end
  endtask

  task automatic write_banks(int addr, int data);
    int tags[BANKS];
    int value;
    for (int bank = 0; bank < BANKS; bank++)
      tags[bank] = bench.ring_post(bank + 1, 1, addr, data);
    for (int bank = 0; bank < BANKS; bank++)
      ring_collect(tags[bank], value);
    ring_step(6);
  endtask

  // Set the pool registers of every bank
  task automatic set_pools(int small_frames, int small_borrow, int large_borrow);
    write_banks(REG_SMALL_FRAMES, small_frames);
    write_banks(REG_SMALL_BORROW, small_borrow);
    write_banks(REG_LARGE_BORROW, large_borrow);
    $display("cycle %0d: pools set to %0d small frames, small borrow %0d, large borrow %0d", bench.cycle,
             bench.model.settings.small_frames[0], bench.model.settings.small_borrow[0], bench.model.settings.large_borrow[0]);
  endtask

  // Poll POOL_SMALL until every bank holds its configured split
  // A split that is not reached is an error, but the run goes on, so that the later steps still report.
  task automatic wait_pools(string what);
    int pool[BANKS];
    bit settled;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_step(10);
      read_bank_register(REG_POOL_SMALL, pool);
      settled = 1;
      for (int bank = 0; bank < BANKS; bank++)
        settled &= pool[bank] == bench.model.settings.small_frames[bank];
      if (settled) begin
        $display("cycle %0d: %s: every bank holds its configured small frames", bench.cycle, what);
        return;
      end
    end
    for (int bank = 0; bank < BANKS; bank++)
      if (pool[bank] != bench.model.settings.small_frames[bank])
        bench.fail($sformatf("%s: POOL_SMALL of bank %0d reads %0d after 40 polls, configured %0d", what, bank, pool[bank],
                             bench.model.settings.small_frames[bank]));
  endtask

  // Read the free and ECC counts of an idle slice and check them
  task automatic check_idle(string what, bit settled);
    int pool[BANKS];
    int small_low[BANKS];
    int small_high[BANKS];
    int free_large[BANKS];
    int corrected[BANKS];
    int uncorrectable[BANKS];
    int free_small[BANKS];
    int top[6];
    int tags[BANKS * 6 + 6];
    int top_small;
    int top_large;
    step(200);
    ring_step(12);
    for (int bank = 0; bank < BANKS; bank++)
      for (int addr = REG_CORRECTED; addr <= REG_POOL_SMALL; addr++)
        tags[bank * 6 + addr - REG_CORRECTED] = bench.ring_post(bank + 1, 0, addr, 0);
    for (int addr = 0; addr < 6; addr++)
      tags[BANKS * 6 + addr] = bench.ring_post(0, 0, addr, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_collect(tags[bank * 6], corrected[bank]);
      ring_collect(tags[bank * 6 + 1], uncorrectable[bank]);
      ring_collect(tags[bank * 6 + 2], small_low[bank]);
      ring_collect(tags[bank * 6 + 3], small_high[bank]);
      ring_collect(tags[bank * 6 + 4], free_large[bank]);
      ring_collect(tags[bank * 6 + 5], pool[bank]);
    end
    for (int addr = 0; addr < 6; addr++)
      ring_collect(tags[BANKS * 6 + addr], top[addr]);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (small_high[bank] > 1)
        bench.fail($sformatf("%s: bank %0d FREE_SMALL_HIGH reads %h", what, bank, small_high[bank]));
      free_small[bank] = small_low[bank] + 256 * (small_high[bank] & 1);
    end
    if (top[TOP_FREE_SMALL_HIGH] > 8'h0F || top[TOP_FREE_LARGE_HIGH] > 8'h03)
      bench.fail($sformatf("%s: top FREE_SMALL_HIGH %h, FREE_LARGE_HIGH %h", what, top[TOP_FREE_SMALL_HIGH],
                           top[TOP_FREE_LARGE_HIGH]));
    top_small = top[TOP_FREE_SMALL_LOW] + 256 * (top[TOP_FREE_SMALL_HIGH] & 15);
    top_large = top[TOP_FREE_LARGE_LOW] + 256 * (top[TOP_FREE_LARGE_HIGH] & 3);
    $display("cycle %0d: %s: idle, %0d free small and %0d free large cells, %0d corrected and %0d uncorrectable reads",
             bench.cycle, what, top_small, top_large, top[TOP_CORRECTED], top[TOP_UNCORRECTABLE]);
    bench.model.check_idle_counts(pool, free_small, free_large, top_small, top_large, settled);
    bench.model.check_ecc_counts(corrected, uncorrectable, top[TOP_CORRECTED], top[TOP_UNCORRECTABLE]);
  endtask

  // Write until the pool limit stops the slice
  task automatic fill_until_stall(string what, int length, int expected);
    int unsigned base;
    int unsigned seen;
    longint quiet_since;
    longint deadline;
    base = bench.model.descriptors;
    seen = base;
    bench.sched_auto = 0;
    repeat (expected + 64)
      void'(bench.queue_packet(length));
    quiet_since = bench.cycle;
    deadline = bench.cycle + 8 * expected + 20000;
    while (bench.cycle - quiet_since < 400) begin
      step();
      if (bench.model.descriptors != seen) begin
        seen = bench.model.descriptors;
        quiet_since = bench.cycle;
      end
      if (bench.condition_met(WRITES_DONE, 0))
        fatal($sformatf("%s: the slice took every word of %0d packets, past the limit of %0d", what, expected + 64, expected));
      if (bench.cycle > deadline)
        fatal($sformatf("%s: no stall after %0d packets", what, bench.model.descriptors - base));
    end
    $display("cycle %0d: %s: the slice stopped after %0d packets of %0d bytes, where the pools hold %0d", bench.cycle, what,
             bench.model.descriptors - base, length, expected);
    if (bench.model.descriptors - base != expected)
      bench.fail($sformatf("%s: %0d packets of %0d bytes stored at the limit, expected %0d", what, bench.model.descriptors - base,
                           length, expected));
    if (wr_ready !== 1'b0)
      bench.fail($sformatf("%s: wr_ready %b at the pool limit", what, wr_ready));
  endtask

  // Serve the long routines from one process
  initial begin
    forever begin
      step();
      if (service_kind != 0) begin
        case (service_kind)
          CHECK_IDLE: check_idle(service_what, service_first != 0);
          SET_POOLS: set_pools(service_first, service_second, service_third);
          WAIT_POOLS: wait_pools(service_what);
          FILL: fill_until_stall(service_what, service_first, service_second);
          default: write_banks(service_first, service_second);
        endcase
        service_kind = 0;
      end
    end
  end

  // Reset both domains
  task automatic start_run();
    $display("%s: seed %0d, clk period %0d ps", test_name, seed, clk_high_ps + clk_low_ps);

    // Pull the resets low after time 0, so that their falling edges assert them at once.
    #0.1ns;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (3)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    step(4);
    rst_n = 1;
    step(4);
    ring_step(3);
  endtask

  task automatic end_run(bit settled);
    drain("end");
    service(CHECK_IDLE, "end", settled);
  endtask

  // Workload: sustained mixed traffic at full rate
  task automatic test_workload();
    int lengths[10] = '{64, 128, 192, 256, 512, 1024, 1536, 2048, 4096, 9216};
    int words;
    int group;
    real elapsed;
    words = 0;
    group = 0;
    bench.watchdog_cycles = 20000;
    while (words < 3300) begin
      if (group % 2 == 0) begin
        repeat (15)
          words += bench.queue_packet(64);
        words += bench.queue_packet(9216);
      end
      else
        repeat (8)
          words += bench.queue_packet(lengths[bench.random.range(0, 9)]);
      group++;
    end
    $display("cycle %0d: workload of %0d packets, %0d words queued", bench.cycle, bench.queued_packets(), words);
    bench.measure = 1;
    bench.sched_auto = 1;
    bench.hold_words = 320;
    while (bench.window_end < 0 || bench.cycle <= bench.window_end) begin
      step();
      if (bench.cycle > 8000)
        fatal($sformatf("workload: the window did not close (%s)", bench.state_text()));
    end
    elapsed = bench.window_end_time - bench.window_start_time;
    $display("cycle %0d: window from cycle %0d to %0d, %.3f ns, %0d idle write cycles, %0d idle read cycles", bench.cycle,
             bench.window_start, bench.window_end, elapsed, bench.window_wr_idle, bench.window_rd_idle);
    $display("FIGURE write_gbps %.2f", bench.window_wr_bytes * 8.0 / elapsed);
    $display("FIGURE read_gbps %.2f", bench.window_rd_bytes * 8.0 / elapsed);
    $display("FIGURE window_start_ns %.3f", bench.window_start_time);
    $display("FIGURE window_end_ns %.3f", bench.window_end_time);
    end_run(0);
  endtask

  // Latency: one packet in each bank, read alone
  task automatic test_latency();
    bit [35:0] first[BANKS];
    bit seen[BANKS];
    int banks_seen;
    longint latency[BANKS];
    longint longest;
    longint shortest;
    bit [35:0] desc;
    bench.watchdog_cycles = 20000;
    banks_seen = 0;
    foreach (seen[bank])
      seen[bank] = 0;
    service(CHECK_IDLE, "start", 1);

    // Write single-cell packets until every bank holds one
    while (banks_seen < BANKS && bench.queued_packets() < 64) begin
      void'(bench.queue_packet(64));
      wait_until(DESCRIPTORS, bench.queued_packets(), "latency");
      desc = bench.available[bench.available.size() - 1];
      if (bench.queued_packets() <= BANKS && desc[10:8] != bench.queued_packets() - 1)
        bench.fail($sformatf("latency: packet %0d went to bank %0d; an idle slice with equal free counts picks bank %0d",
                             bench.queued_packets(), desc[10:8], bench.queued_packets() - 1));
      if (!seen[desc[10:8]]) begin
        seen[desc[10:8]] = 1;
        first[desc[10:8]] = desc;
        banks_seen++;
      end
    end
    if (banks_seen < BANKS)
      fatal($sformatf("latency: only %0d banks seen in %0d packets", banks_seen, bench.queued_packets()));
    $display("cycle %0d: a packet in every bank after %0d packets", bench.cycle, bench.queued_packets());

    // Read each alone
    for (int bank = 0; bank < BANKS; bank++) begin
      step(40);
      for (int index = 0; index < bench.available.size(); index++)
        if (bench.available[index] == first[bank]) begin
          bench.request(index, 0);
          break;
        end
      wait_until(READS_DONE, 0, "latency");
      if (bench.model.last_latency_bank != bank)
        bench.fail($sformatf("latency: read of bank %0d came from bank %0d", bank, bench.model.last_latency_bank));
      latency[bank] = bench.model.last_latency;
      $display("cycle %0d: bank %0d read latency %0d cycles", bench.cycle, bank, latency[bank]);
      if (latency[bank] != READ_LATENCY)
        bench.fail($sformatf("latency: bank %0d took %0d cycles, expected %0d", bank, latency[bank], READ_LATENCY));
    end
    longest = latency[0];
    shortest = latency[0];
    foreach (latency[bank]) begin
      if (latency[bank] > longest)
        longest = latency[bank];
      if (latency[bank] < shortest)
        shortest = latency[bank];
    end
    $display("FIGURE read_latency_max_cycles %0d", longest);
    $display("FIGURE read_latency_spread_cycles %0d", longest - shortest);
    end_run(1);
  endtask

  // Lengths: every cell boundary, read back
  task automatic test_lengths();
    int lengths[21] = '{1, 64, 65, 128, 129, 256, 257, 16383, 2, 63, 127, 130, 192, 255, 258, 511, 512, 513, 1023, 1025, 9216};
    bench.watchdog_cycles = 30000;
    bench.sched_auto = 1;
    foreach (lengths[index]) begin
      void'(bench.queue_packet(lengths[index]));
      drain("one length");
    end
    $display("cycle %0d: each length read back alone", bench.cycle);
    foreach (lengths[index])
      void'(bench.queue_packet(lengths[index]));
    drain("back to back");
    $display("cycle %0d: lengths read back to back", bench.cycle);
    bench.sched_auto = 0;
    foreach (lengths[index])
      void'(bench.queue_packet(lengths[index]));
    wait_until(DESCRIPTORS, bench.queued_packets(), "stored lengths");
    bench.random_order = 1;
    $display("cycle %0d: lengths stored, reading in random order", bench.cycle);
    end_run(0);
  endtask

  // Pauses: wr_valid pauses inside large cells under full read traffic
  task automatic test_pauses();
    bench.watchdog_cycles = 30000;
    bench.noise = 1;
    repeat (12)
      void'(bench.queue_packet(bench.random.range(1024, 4096)));
    bench.sched_auto = 1;
    bench.hold_words = 700;
    wait_until(WRITES_DONE, 0, "preload");
    $display("cycle %0d: backlog stored, pauses on", bench.cycle);
    bench.pause_percent = 30;
    bench.pause_longest = 5;
    void'(bench.queue_mixed(60, 20, 9216));
    wait_until(WRITES_DONE, 0, "pauses");
    end_run(0);
  endtask

  // Contexts: more than 16 requests, scheduler pauses
  task automatic test_contexts();
    bench.watchdog_cycles = 30000;
    for (int index = 0; index < 24; index++)
      void'(bench.queue_packet(index < 20 ? 2048 : 64));
    wait_until(DESCRIPTORS, 24, "contexts");
    $display("cycle %0d: 24 packets stored, offering every request", bench.cycle);
    drain("all requests at once");
    $display("cycle %0d: sch_ready held requests back for %0d cycles", bench.cycle, bench.sch_blocked);
    if (bench.sch_blocked == 0)
      bench.fail("contexts: sch_ready never fell with 24 requests offered");
    bench.model.check_contexts();
    if (bench.model.busy_peak < CONTEXTS)
      bench.fail($sformatf("contexts: at most %0d reads were seen in flight, the slice has %0d contexts", bench.model.busy_peak,
                           CONTEXTS));

    // Discard in the fourteenth context, then use all 16 contexts again
    context_rounds();

    // Mix pauses, random order and discards
    bench.qm_percent = 70;
    bench.sched_pause_percent = 30;
    bench.discard_percent = 15;
    bench.random_order = 1;
    void'(bench.queue_mixed(80, 50, 4096));
    wait_until(WRITES_DONE, 0, "mixed contexts");
    end_run(0);
  endtask

  // Discard packets in context 13, and use every context again
  // Thirteen reads of 1,024 bytes hold contexts 0 to 12 when the discard arrives, and a context is taken lowest first.
  // The discarded packets have two cells and five cells, so that the sweep meets a first cell and a fifth cell without
  // links. Leaked cells show in the idle counts at the end of the run. Then 24 requests at once must again find all 16
  // contexts, although each context has been used before.
  task automatic context_rounds();
    int lengths[3] = '{100, 300, 1100};
    int first;
    int peak;
    foreach (lengths[round]) begin
      bench.sched_auto = 0;
      first = bench.available.size();
      repeat (13)
        void'(bench.queue_packet(1024));
      void'(bench.queue_packet(lengths[round]));
      wait_until(DESCRIPTORS, bench.queued_packets(), "context rounds");
      for (int index = 0; index < 14; index++)
        bench.request(first, index == 13);
      wait_until(READS_DONE, 0, "context rounds");
    end
    $display("cycle %0d: packets of 100, 300 and 1,100 bytes discarded behind 13 reads", bench.cycle);
    repeat (24)
      void'(bench.queue_packet(2048));
    wait_until(DESCRIPTORS, bench.queued_packets(), "context rounds");
    first = bench.model.accept_cycles.size();
    drain("all requests at once again");
    peak = bench.model.peak_from(first);
    $display("cycle %0d: %0d reads in flight at once in the second round of 24 requests", bench.cycle, peak);
    if (peak < CONTEXTS)
      bench.fail($sformatf("contexts: at most %0d reads in flight in the second round of 24 requests, the slice has %0d contexts",
                           peak, CONTEXTS));
  endtask

  // Discard: discards mixed with reads, freed space reused
  task automatic test_discard();
    int lengths[7] = '{9216, 64, 4096, 100, 2048, 64, 1024};
    int pick;
    bit [35:0] desc;
    bench.watchdog_cycles = 40000;
    service(SET_POOLS, "discard", 56, 0, 0);
    service(WAIT_POOLS, "discard");

    // Fill the large pool, then discard and read in turn
    for (int round = 0; round < 5; round++) begin
      foreach (lengths[index])
        void'(bench.queue_packet(lengths[index]));
      wait_until(DESCRIPTORS, bench.queued_packets(), "discard round");
      while (bench.available.size() > 0) begin
        pick = bench.random.range(0, bench.available.size() - 1);
        desc = bench.available[pick];
        bench.request(pick, desc[35:22] == 9216 || desc[35:22] == 2048 || bench.random.chance(40));
      end
      wait_until(READS_DONE, 0, "discard round");
      $display("cycle %0d: discard round %0d done, %0d discarded so far", bench.cycle, round, bench.model.discards);
    end

    // Discard under concurrent traffic
    bench.sched_auto = 1;
    bench.sched_started = 1;
    bench.discard_percent = 50;
    bench.random_order = 1;
    void'(bench.queue_mixed(40, 40, 9216));
    wait_until(WRITES_DONE, 0, "concurrent discards");
    end_run(1);
  endtask

  // Discard ahead: reads that wait behind five long discards
  // Each of the first three rounds resets the core at the default settings and writes ten packets at full rate. Once
  // they are stored, a short read, five discards of long packets and four reads are requested on ten consecutive edges.
  // Discards take no place in the read order, so the four reads wait ahead of the port, and a word must leave in every
  // cycle from the first word of the first of them to the last word of the last. The short read follows an idle period
  // and may leave a few idle cycles, so only the four reads are judged. A fourth round places discards beside reads.
  localparam int AHEAD_ROUNDS = 3;
  localparam int AHEAD_PACKETS = 10;
  localparam int AHEAD_FIRST_WAITING = 6;

  task automatic test_discard_ahead();
    int lengths[AHEAD_PACKETS] = '{1868, 16383, 16383, 16383, 16383, 16383, 7743, 8132, 7681, 7822};
    bench.watchdog_cycles = 60000;

    // Drive every port at full rate, with no random pauses, discards or order
    bench.sched_auto = 0;
    bench.pause_percent = 0;
    bench.noise = 0;
    bench.qm_percent = 100;
    bench.qm_hold = 0;
    bench.sched_pause_percent = 0;
    bench.discard_percent = 0;
    bench.random_order = 0;
    service(SET_POOLS, "discard ahead", 32, 24, 31);

    // Start with fixed lengths, then draw new ones in the same ranges
    for (int round = 1; round <= AHEAD_ROUNDS; round++) begin
      if (round > 1) begin
        lengths[0] = bench.random.range(1024, 2048);
        for (int index = 1; index < AHEAD_FIRST_WAITING; index++)
          lengths[index] = bench.random.range(15360, MAX_LENGTH);
        for (int index = AHEAD_FIRST_WAITING; index < AHEAD_PACKETS; index++)
          lengths[index] = bench.random.range(7500, 8500);
      end
      ahead_round(round, lengths);
    end
    placed_round(AHEAD_ROUNDS + 1);
    $display("cycle %0d: discard ahead: %0d rounds done", bench.cycle, AHEAD_ROUNDS + 1);
  endtask

  // Run one round from a core reset, and check the read port from the first waiting read to the last
  task automatic ahead_round(int round, int lengths[AHEAD_PACKETS]);
    // Packets read, by place in the round
    int read_packets[5] = '{0, 6, 7, 8, 9};
    longint word_cycles[$];
    int unsigned base;
    int unsigned first_id;
    int first_accept;
    longint taken;
    longint deadline;
    longint request_edge;
    longint first_idle_cycle;
    int read_words;
    int first;
    int packet;
    int words;
    int idle;
    int gap;
    int first_idle_word;
    int window_idle;
    $display("cycle %0d: discard ahead round %0d: read %0d bytes, discard %0d, %0d, %0d, %0d and %0d, read %0d, %0d, %0d and %0d",
             bench.cycle, round, lengths[0], lengths[1], lengths[2], lengths[3], lengths[4], lengths[5], lengths[6], lengths[7],
             lengths[8], lengths[9]);

    // Reset the core alone
    rst_n = 0;
    step(4);
    rst_n = 1;
    step(10);

    // Write the ten packets back to back
    bench.sched_auto = 0;
    base = bench.model.descriptors;
    first_id = bench.next_id;
    foreach (lengths[index])
      void'(bench.queue_packet(lengths[index]));
    wait_until(DESCRIPTORS, base + AHEAD_PACKETS, "discard ahead");
    step(100);

    // Request the first packet, discard the next five and request the last four
    first_accept = bench.model.accept_cycles.size();
    for (int index = 0; index < AHEAD_PACKETS; index++)
      bench.request(0, index > 0 && index < AHEAD_FIRST_WAITING);

    // Note the cycle of every word read
    read_words = 0;
    foreach (read_packets[order])
      read_words += words_of(lengths[read_packets[order]]);
    deadline = bench.cycle + 5000;
    while (word_cycles.size() < read_words) begin
      taken = bench.model.words_read;
      step();
      if (bench.model.words_read != taken)
        word_cycles.push_back(bench.cycle);
      if (bench.cycle > deadline) begin
        fatal($sformatf("discard ahead round %0d: %0d of %0d words read after 5000 cycles (%s)", round, word_cycles.size(),
                        read_words, bench.state_text()));
        return;
      end
    end

    // Check that the ten requests were taken on consecutive edges, as ten of the 16 contexts leave sch_ready high
    if (bench.model.accept_cycles.size() != first_accept + 5) begin
      bench.fail($sformatf("discard ahead round %0d: %0d reads taken, expected 5", round,
                           bench.model.accept_cycles.size() - first_accept));
      return;
    end
    request_edge = bench.model.accept_cycles[first_accept];
    if (bench.model.accept_cycles[first_accept + 4] != request_edge + AHEAD_PACKETS - 1)
      bench.fail($sformatf("discard ahead round %0d: the ten requests took %0d edges, expected %0d", round,
                           bench.model.accept_cycles[first_accept + 4] - request_edge + 1, AHEAD_PACKETS));
    $display("cycle %0d: discard ahead round %0d: requests taken from edge E = cycle %0d", bench.cycle, round, request_edge);

    // Print where each read left the port
    first = 0;
    foreach (read_packets[order]) begin
      packet = read_packets[order];
      words = words_of(lengths[packet]);
      $display("cycle %0d: discard ahead round %0d: packet %0d, %0d words from E+%0d to E+%0d", bench.cycle, round, packet + 1,
               words, word_cycles[first] - request_edge, word_cycles[first + words - 1] - request_edge);
      first += words;
    end

    // Count the idle read cycles from the first word of packet 7 to the last word of packet 10
    first = words_of(lengths[0]);
    window_idle = 0;
    for (int order = 1; order < 5; order++) begin
      packet = read_packets[order];
      words = words_of(lengths[packet]);
      idle = 0;
      first_idle_word = 0;
      first_idle_cycle = 0;
      for (int word = order == 1 ? 1 : 0; word < words; word++) begin
        gap = int'(word_cycles[first + word] - word_cycles[first + word - 1]) - 1;
        if (gap > 0 && idle == 0) begin
          first_idle_word = word;
          first_idle_cycle = word_cycles[first + word - 1] + 1;
        end
        idle += gap;
      end
      if (idle > 0)
        bench.fail($sformatf("discard ahead round %0d: packet %0d (id %0d, %0d words) left with %0d idle read cycles, the first at E+%0d before word %0d, while reads waited ahead",
                             round, packet + 1, first_id + packet, words, idle, first_idle_cycle - request_edge, first_idle_word));
      window_idle += idle;
      first += words;
    end
    first = words_of(lengths[0]);
    $display("cycle %0d: discard ahead round %0d: packets 7 to 10, %0d words in %0d cycles, %0d idle", bench.cycle, round,
             read_words - first, word_cycles[read_words - 1] - word_cycles[first] + 1, window_idle);

    // Check that the discards freed their cells
    drain("discard ahead");
    service(CHECK_IDLE, $sformatf("discard ahead round %0d", round), 0);
  endtask

  // Place discards beside waiting reads
  // A context is taken lowest first, and while all 16 are in use a waiting request takes the context that ends next.
  // Reads end in request order and long discards outlast them, so the first 16 requests fill contexts 0 to 15, two
  // discards then take contexts 0 and 1 while the long discard in context 11 still runs, and the last discard takes
  // context 12 while the long read in context 14, requested before it, is still being read. Each new discard thus meets
  // older reads and discards in contexts above and below its own. The reads must leave without a gap from the second
  // read on, and the idle counts show whether every discard freed its cells.
  localparam int PLACED_PACKETS = 30;
  localparam int PLACED_FILLED = 16;

  task automatic placed_round(int round);
    int lengths[PLACED_PACKETS] = '{2048, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 16383, 64, 4096, 16383, 8000,
                                    16383, 16383, 64, 64, 64, 64, 64, 64, 64, 64, 64, 16383, 3000, 3000};
    int discarded[4] = '{11, 16, 17, 27};
    bit discard[PLACED_PACKETS];
    int read_packets[$];
    longint word_cycles[$];
    longint request_cycles[$];
    int unsigned base;
    int unsigned first_id;
    int unsigned requests;
    longint taken;
    longint deadline;
    longint request_edge;
    longint first_idle_cycle;
    int read_words;
    int first;
    int packet;
    int words;
    int idle;
    int gap;
    int first_idle_word;
    int window_idle;
    $display("cycle %0d: discard ahead round %0d: %0d requests, discards of 16383 bytes in places %0d, %0d, %0d and %0d",
             bench.cycle, round, PLACED_PACKETS, discarded[0] + 1, discarded[1] + 1, discarded[2] + 1, discarded[3] + 1);

    // Reset the core alone
    rst_n = 0;
    step(4);
    rst_n = 1;
    step(10);

    // Write the packets back to back
    bench.sched_auto = 0;
    base = bench.model.descriptors;
    first_id = bench.next_id;
    foreach (lengths[index])
      void'(bench.queue_packet(lengths[index]));
    wait_until(DESCRIPTORS, base + PLACED_PACKETS, "discard ahead placed");
    step(100);

    // Request every packet in order
    foreach (discard[index])
      discard[index] = 0;
    foreach (discarded[index])
      discard[discarded[index]] = 1;
    read_words = 0;
    requests = bench.model.requests;
    foreach (lengths[index]) begin
      bench.request(0, discard[index]);
      if (!discard[index]) begin
        read_packets.push_back(index);
        read_words += words_of(lengths[index]);
      end
    end

    // Note the cycle of every request taken and of every word read
    deadline = bench.cycle + 5000;
    while (word_cycles.size() < read_words) begin
      taken = bench.model.words_read;
      step();
      if (bench.model.words_read != taken)
        word_cycles.push_back(bench.cycle);
      if (bench.model.requests != requests) begin
        request_cycles.push_back(bench.cycle);
        requests = bench.model.requests;
      end
      if (bench.cycle > deadline) begin
        fatal($sformatf("discard ahead round %0d: %0d of %0d words read after 5000 cycles (%s)", round, word_cycles.size(),
                        read_words, bench.state_text()));
        return;
      end
    end

    // Check that the first 16 requests found free contexts on consecutive edges
    request_edge = request_cycles[0];
    if (request_cycles[PLACED_FILLED - 1] != request_edge + PLACED_FILLED - 1)
      bench.fail($sformatf("discard ahead round %0d: the first %0d requests took %0d edges", round, PLACED_FILLED,
                           request_cycles[PLACED_FILLED - 1] - request_edge + 1));
    $display("cycle %0d: discard ahead round %0d: requests 1 to %0d taken from edge E = cycle %0d, %0d at E+%0d, %0d at E+%0d",
             bench.cycle, round, PLACED_FILLED, request_edge, PLACED_FILLED + 1, request_cycles[PLACED_FILLED] - request_edge,
             discarded[3] + 1, request_cycles[discarded[3]] - request_edge);

    // Print where each read of more than one word left the port
    first = 0;
    foreach (read_packets[order]) begin
      packet = read_packets[order];
      words = words_of(lengths[packet]);
      if (words > 1)
        $display("cycle %0d: discard ahead round %0d: packet %0d, %0d words from E+%0d to E+%0d", bench.cycle, round, packet + 1,
                 words, word_cycles[first] - request_edge, word_cycles[first + words - 1] - request_edge);
      first += words;
    end

    // Count the idle read cycles from the first word of the second read to the last word of the last
    first = words_of(lengths[read_packets[0]]);
    window_idle = 0;
    for (int order = 1; order < read_packets.size(); order++) begin
      packet = read_packets[order];
      words = words_of(lengths[packet]);
      idle = 0;
      first_idle_word = 0;
      first_idle_cycle = 0;
      for (int word = order == 1 ? 1 : 0; word < words; word++) begin
        gap = int'(word_cycles[first + word] - word_cycles[first + word - 1]) - 1;
        if (gap > 0 && idle == 0) begin
          first_idle_word = word;
          first_idle_cycle = word_cycles[first + word - 1] + 1;
        end
        idle += gap;
      end
      if (idle > 0)
        bench.fail($sformatf("discard ahead round %0d: packet %0d (id %0d, %0d words) left with %0d idle read cycles, the first at E+%0d before word %0d, while reads waited ahead",
                             round, packet + 1, first_id + packet, words, idle, first_idle_cycle - request_edge, first_idle_word));
      window_idle += idle;
      first += words;
    end
    first = words_of(lengths[read_packets[0]]);
    $display("cycle %0d: discard ahead round %0d: reads 2 to %0d, %0d words in %0d cycles, %0d idle", bench.cycle, round,
             read_packets.size(), read_words - first, word_cycles[read_words - 1] - word_cycles[first] + 1, window_idle);

    // Check that the discards freed their cells
    drain("discard ahead placed");
    service(CHECK_IDLE, $sformatf("discard ahead round %0d", round), 0);
  endtask

  // Reads ahead: a long read that waits ahead while later reads walk in one column
  // Each round requests a filler read of 9,216 bytes and a read of 16,383 bytes on consecutive edges, so that the long
  // read waits ahead of the port. While it is read, 15 later reads of five cells are requested on consecutive edges. Their
  // heads all lie in one column, so their link reads crowd the link commands of that column, which the long read needs for
  // its own link reads and frees. Every read from the long one on is taken at least 16 cycles before its turn, and 28
  // before its third cell is due, so it waits ahead, and a word must leave in every cycle from the first word of the long
  // read to the last word of the last. The rounds take the two columns in turn, and their delays spread the later requests
  // over the time in which the long read is read, from about E+164 to E+420 with its request at E.
  localparam int LATER_READS = 15;
  localparam int LATER_LENGTH = 1200;
  localparam int FILLER_LENGTH = 9216;
  localparam int LATER_BATCH = 8;
  localparam int LATER_BATCHES = 6;
  localparam int LEAD_AHEAD = 16;
  localparam int LEAD_THIRD = 28;
  localparam int LATER_ROUNDS = 4;

  task automatic test_reads_ahead();
    int delays[LATER_ROUNDS] = '{198, 214, 246, 342};
    bench.watchdog_cycles = 30000;

    // Drive every port at full rate, with no random pauses, discards or order
    bench.sched_auto = 0;
    bench.pause_percent = 0;
    bench.noise = 0;
    bench.qm_percent = 100;
    bench.qm_hold = 0;
    bench.sched_pause_percent = 0;
    bench.discard_percent = 0;
    bench.random_order = 0;

    // Reset the core alone, so that every run places the cells alike
    rst_n = 0;
    step(4);
    rst_n = 1;
    step(10);

    for (int round = 1; round <= LATER_ROUNDS; round++)
      later_round(round, (round - 1) % 2, delays[round - 1]);
    $display("cycle %0d: reads ahead: %0d rounds done", bench.cycle, LATER_ROUNDS);
    end_run(0);
  endtask

  // Give the place of the first stored packet of a length, with its head in a column when column is 0 or 1
  function automatic int find_stored(int length, int column);
    foreach (bench.available[index])
      if (bench.available[index][35:22] == length && (column < 0 || bench.available[index][10] == column))
        return index;
    return -1;
  endfunction

  // Count the stored later packets with their head in a column
  function automatic int stored_in_column(int column);
    int count;
    count = 0;
    foreach (bench.available[index])
      if (bench.available[index][35:22] == LATER_LENGTH && bench.available[index][10] == column)
        count++;
    return count;
  endfunction

  // Run one round, with the later reads in a column requested delay edges after the long read
  task automatic later_round(int round, int column, int delay);
    int lengths[LATER_READS + 2];
    int unsigned ids[LATER_READS + 2];
    longint word_cycles[$];
    longint accepts[LATER_READS + 2];
    longint last_words[LATER_READS + 2];
    int unsigned base;
    int first_accept;
    int index;
    int batches;
    int read_words;
    int first;
    int words;
    int gap;
    int idle;
    int window_idle;
    longint taken;
    longint deadline;
    longint request_edge;
    longint turn;
    bit requested;
    $display("cycle %0d: reads ahead round %0d: read %0d and %0d bytes, then %0d reads of %0d bytes with heads in column %0d from E+%0d",
             bench.cycle, round, FILLER_LENGTH, MAX_LENGTH, LATER_READS, LATER_LENGTH, column, delay);

    // Store the filler and the long packet
    bench.sched_auto = 0;
    base = bench.model.descriptors;
    void'(bench.queue_packet(FILLER_LENGTH));
    void'(bench.queue_packet(MAX_LENGTH));
    wait_until(DESCRIPTORS, base + 2, "reads ahead");

    // Store later packets until enough heads lie in the column
    batches = 0;
    while (stored_in_column(column) < LATER_READS) begin
      if (batches == LATER_BATCHES) begin
        bench.fail($sformatf("reads ahead round %0d: only %0d stored packets of %0d bytes have their head in column %0d",
                             round, stored_in_column(column), LATER_LENGTH, column));
        return;
      end
      base = bench.model.descriptors;
      repeat (LATER_BATCH)
        void'(bench.queue_packet(LATER_LENGTH));
      wait_until(DESCRIPTORS, base + LATER_BATCH, "reads ahead");
      batches++;
    end
    step(100);

    // Request the filler and the long packet
    first_accept = bench.model.accept_cycles.size();
    lengths[0] = FILLER_LENGTH;
    lengths[1] = MAX_LENGTH;
    for (int place = 0; place < 2; place++) begin
      index = find_stored(lengths[place], -1);
      ids[place] = bench.model.stored[bench.available[index][10:0]].packet.id;
      bench.request(index, 0);
    end
    read_words = words_of(FILLER_LENGTH) + words_of(MAX_LENGTH) + LATER_READS * words_of(LATER_LENGTH);

    // Note the cycle of every word read, and request the later reads delay edges after the long read
    requested = 0;
    deadline = bench.cycle + 4000;
    while (word_cycles.size() < read_words) begin
      taken = bench.model.words_read;
      step();
      if (bench.model.words_read != taken)
        word_cycles.push_back(bench.cycle);
      if (!requested && bench.model.accept_cycles.size() == first_accept + 2
          && bench.cycle == bench.model.accept_cycles[first_accept + 1] + delay - 1) begin
        for (int place = 2; place < LATER_READS + 2; place++) begin
          index = find_stored(LATER_LENGTH, column);
          lengths[place] = LATER_LENGTH;
          ids[place] = bench.model.stored[bench.available[index][10:0]].packet.id;
          bench.request(index, 0);
        end
        requested = 1;
      end
      if (bench.cycle > deadline) begin
        fatal($sformatf("reads ahead round %0d: %0d of %0d words read after 4000 cycles (%s)", round, word_cycles.size(),
                        read_words, bench.state_text()));
        return;
      end
    end
    if (bench.model.accept_cycles.size() != first_accept + LATER_READS + 2) begin
      bench.fail($sformatf("reads ahead round %0d: %0d reads taken, expected %0d", round,
                           bench.model.accept_cycles.size() - first_accept, LATER_READS + 2));
      return;
    end

    // Find the request and the last word of every read
    first = 0;
    foreach (lengths[place]) begin
      accepts[place] = bench.model.accept_cycles[first_accept + place];
      first += words_of(lengths[place]);
      last_words[place] = word_cycles[first - 1];
    end
    request_edge = accepts[1];
    $display("cycle %0d: reads ahead round %0d: long read taken at edge E = cycle %0d, later reads from E+%0d to E+%0d", bench.cycle,
             round, request_edge, accepts[2] - request_edge, accepts[LATER_READS + 1] - request_edge);
    $display("cycle %0d: reads ahead round %0d: filler read from E+%0d to E+%0d, long read from E+%0d to E+%0d, later reads to E+%0d",
             bench.cycle, round, word_cycles[0] - request_edge, last_words[0] - request_edge,
             word_cycles[words_of(FILLER_LENGTH)] - request_edge, last_words[1] - request_edge,
             last_words[LATER_READS + 1] - request_edge);

    // Check that every read from the long one on waits ahead
    // Its turn is the edge at which the egress would take its first word right after the last word of the read before it.
    // A packet of three or more cells must also be taken 28 cycles before its third cell's first word would be on rd_*,
    // which is the edge before the egress takes word 8.
    for (int place = 1; place < LATER_READS + 2; place++) begin
      turn = last_words[place - 1] + 1;
      if (turn - accepts[place] < LEAD_AHEAD)
        bench.fail($sformatf("reads ahead round %0d: read %0d (packet %0d) taken at E+%0d, %0d cycles before its turn, fewer than %0d",
                             round, place + 1, ids[place], accepts[place] - request_edge, turn - accepts[place], LEAD_AHEAD));
      if (turn + 7 - accepts[place] < LEAD_THIRD)
        bench.fail($sformatf("reads ahead round %0d: read %0d (packet %0d) taken at E+%0d, %0d cycles before its third cell is due, fewer than %0d",
                             round, place + 1, ids[place], accepts[place] - request_edge, turn + 7 - accepts[place], LEAD_THIRD));
    end

    // Count the idle read cycles from the first word of the long read to the last word of the last read
    first = words_of(FILLER_LENGTH);
    window_idle = 0;
    for (int place = 1; place < LATER_READS + 2; place++) begin
      words = words_of(lengths[place]);
      idle = 0;
      for (int word = place == 1 ? 1 : 0; word < words; word++) begin
        gap = int'(word_cycles[first + word] - word_cycles[first + word - 1]) - 1;
        if (gap > 0)
          bench.fail($sformatf("reads ahead round %0d: read %0d (packet %0d, %0d words) left %0d idle read cycles before word %0d, from cycle %0d (E+%0d), while reads waited ahead",
                               round, place + 1, ids[place], words, gap, word, word_cycles[first + word - 1] + 1,
                               word_cycles[first + word - 1] + 1 - request_edge));
        idle += gap;
      end
      window_idle += idle;
      first += words;
    end
    first = words_of(FILLER_LENGTH);
    $display("cycle %0d: reads ahead round %0d: long and later reads, %0d words in %0d cycles, %0d idle", bench.cycle, round,
             read_words - first, word_cycles[read_words - 1] - word_cycles[first] + 1, window_idle);
  endtask

  // Pools: clamps, borrow limits and the longest packet
  task automatic test_pools();
    int writes[8] = '{0, 200, 255, 10, 255, 255, 4, 57};
    int addrs[8] = '{REG_SMALL_FRAMES, REG_SMALL_FRAMES, REG_SMALL_BORROW, REG_SMALL_FRAMES, REG_SMALL_BORROW, REG_LARGE_BORROW,
                     REG_SMALL_FRAMES, REG_SMALL_FRAMES};
    bit read_after[8] = '{1, 0, 1, 0, 0, 1, 1, 1};
    int tag;
    int value;
    bench.watchdog_cycles = 80000;
    stranded_frame();

    // Check the clamps of every bank, read back after the marked writes
    foreach (writes[index]) begin
      for (int bank = 0; bank < BANKS; bank++)
        tag = bench.ring_post(bank + 1, 1, addrs[index], writes[index]);
      if (read_after[index])
        for (int bank = 0; bank < BANKS; bank++)
          for (int addr = REG_SMALL_FRAMES; addr <= REG_LARGE_BORROW; addr++)
            tag = bench.ring_post(bank + 1, 0, addr, 0);
    end
    ring_collect(tag, value);

    // Check ignored writes and missing addresses
    ring_write(5, REG_CORRECTED, 8'h55);
    ring_read(5, REG_CORRECTED, value);
    if (value != 0)
      bench.fail($sformatf("pools: CORRECTED of bank 4 reads %0d after a write", value));
    ring_write(5, 8'h7F, 8'hA5);
    ring_read(5, 8'h7F, value);
    ring_read(0, 8'h40, value);
    ring_write(0, TOP_CORRECTED, 8'h33);
    ring_read(0, TOP_CORRECTED, value);
    if (value != 0)
      bench.fail($sformatf("pools: top CORRECTED reads %0d after a write", value));
    ring_read(20, REG_SMALL_FRAMES, value);
    ring_write(12, REG_SMALL_FRAMES, 9);
    ring_read(4, REG_SMALL_FRAMES, value);
    $display("cycle %0d: register clamps checked", bench.cycle);

    // Fill small cells with borrowing off
    service(SET_POOLS, "no borrow", 10, 0, 0);
    service(WAIT_POOLS, "no borrow");
    repeat (24)
      void'(bench.queue_packet(1024));
    drain("large first");
    service(FILL, "no borrow", 64, BANKS * 4 * 10);
    drain("no borrow");

    // Store a cell in every large frame, then fill small cells, which may borrow but find no wholly free large frame
    service(SET_POOLS, "no free frame", 10, 46, 0);
    bench.sched_auto = 0;
    repeat (BANKS * (FRAMES - 10))
      void'(bench.queue_packet(256));
    wait_until(DESCRIPTORS, bench.queued_packets(), "no free frame");
    service(FILL, "no free frame", 64, BANKS * 4 * 10);
    drain("no free frame");
    service(CHECK_IDLE, "no free frame", 0);

    // Fill small cells with the most small borrowing
    service(SET_POOLS, "small borrow", 10, 46, 0);
    repeat (24)
      void'(bench.queue_packet(1024));
    drain("large first");
    service(FILL, "small borrow", 64, BANKS * 4 * 56);
    drain("small borrow");

    // Leave offers in frames that held small cells, then settle to one small frame under large writes
    bench.sched_auto = 0;
    repeat (2 * BANKS)
      void'(bench.queue_packet(64));
    wait_until(DESCRIPTORS, bench.queued_packets(), "stale lend flag");
    drain("stale lend flag");
    service(SET_POOLS, "stale lend flag", 1, 0, 0);
    repeat (16)
      void'(bench.queue_packet(1024));
    drain("stale lend flag");
    service(WAIT_POOLS, "stale lend flag");

    // Fill large cells at the default settings, where the large pool may borrow the most
    service(SET_POOLS, "large borrow", 32, 24, 31);
    repeat (40)
      void'(bench.queue_packet(64));
    drain("small first");
    service(FILL, "large borrow", 256, BANKS * (FRAMES - 1));
    drain("large borrow");

    // Store the longest packet with the fewest large frames
    service(SET_POOLS, "longest", 56, 0, 0);
    service(WAIT_POOLS, "longest");
    void'(bench.queue_packet(MAX_LENGTH));
    drain("longest");
    $display("cycle %0d: %0d-byte packet read back with eight large frames a bank", bench.cycle, MAX_LENGTH);
    end_run(1);
  endtask

  // Move a large frame into the small pool on demand, leave it unoffered, then fill the large pool
  // Most banks keep two small frames with a stored packet, so a third small frame, which a demand move brought in, is the
  // only frame that the large pool can borrow. The reads are requested four cycles ahead of the small writes that dry the
  // small pools, so their frees reach some banks between the move and the next small offer, and those banks offer freed
  // cells below the moved frame instead of its own. The lead was tuned on the pipeline, and other leads miss the window.
  task automatic stranded_frame();
    int pool[BANKS];
    int held[BANKS];
    bit [63:0] frames[BANKS];
    bit kept[BANKS];
    bit [35:0] reads[$];
    bit [35:0] desc;
    int expected;
    int fewest;
    int most;
    int unsigned base;
    longint progress;
    longint written;
    bit stuck;

    // Set the pools and take the first four small cells of every bank
    service(SET_POOLS, "stranded frame", 2, 1, 1);
    service(WAIT_POOLS, "stranded frame");
    bench.sched_auto = 0;
    repeat (4 * BANKS)
      void'(bench.queue_packet(64));
    wait_until(DESCRIPTORS, bench.queued_packets(), "stranded frame");
    step(50);

    // Read all but the oldest packet of each bank, bank by bank, while more small writes dry the pools
    foreach (kept[bank])
      kept[bank] = 0;
    for (int bank = 0; bank < BANKS; bank++)
      foreach (bench.available[index]) begin
        desc = bench.available[index];
        if (desc[10:8] == bank && kept[bank])
          reads.push_back(desc);
        if (desc[10:8] == bank)
          kept[bank] = 1;
      end
    foreach (reads[order])
      foreach (bench.available[index])
        if (bench.available[index] == reads[order]) begin
          bench.request(index, 0);
          break;
        end
    step(4);
    repeat (BANKS)
      void'(bench.queue_packet(64));
    wait_until(DESCRIPTORS, bench.queued_packets(), "stranded frame");
    wait_until(READS_DONE, 0, "stranded frame");
    step(100);

    // Allow every large frame, and every wholly free small frame down to the lower bound
    ring_step(12);
    read_bank_register(REG_POOL_SMALL, pool);
    foreach (frames[bank])
      frames[bank] = '0;
    foreach (bench.available[index]) begin
      desc = bench.available[index];
      frames[desc[10:8]][desc[7:2]] = 1;
    end
    expected = 0;
    fewest = FRAMES;
    most = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      held[bank] = $countones(frames[bank]);
      expected += FRAMES - pool[bank] + clamp(pool[bank] - held[bank], 0, pool[bank] - bench.model.settings.small_low(bank));
      fewest = pool[bank] < fewest ? pool[bank] : fewest;
      most = pool[bank] > most ? pool[bank] : most;
    end
    $display("cycle %0d: stranded frame: small pools of %0d to %0d frames, %0d large cells may be stored", bench.cycle, fewest,
             most, expected);

    // Every large cell must be taken within the limit
    // A bank sends one message every four cycles. A lend update, a hand-back, the move and the offer of the moved frame
    // take four slots, and with the down bus, the pick and the ingress a cell should come within about 25 cycles.
    base = bench.model.descriptors;
    repeat (expected)
      void'(bench.queue_packet(256));
    progress = bench.cycle;
    written = bench.words_written;
    stuck = 0;
    while (!bench.condition_met(WRITES_DONE, 0) && !stuck) begin
      step();
      if (bench.words_written != written) begin
        written = bench.words_written;
        progress = bench.cycle;
      end
      else if (bench.cycle - progress > WAIT_LIMIT) begin
        bench.fail($sformatf("stranded frame: large packet %0d of %0d waited %0d cycles for a cell that the pools allow",
                             bench.model.descriptors - base + 1, expected, WAIT_LIMIT));
        stuck = 1;
      end
    end
    if (!stuck)
      $display("cycle %0d: stranded frame: %0d large packets stored, none waited over %0d cycles", bench.cycle, expected,
               WAIT_LIMIT);
    drain("stranded frame");
    service(CHECK_IDLE, "stranded frame", 0);
  endtask

  // ECC: injected single and double errors
  // A position of a (72,64) code is data bit 0 to 63 or check bit 64 to 71. It is inverted in all eight codes of a word.
  function automatic void invert_position(inout faults_t faults, input int key, input int position);
    if (position < 64) begin
      faults.data[key][position] ^= 1'b1;
      faults.data[key][64 + position] ^= 1'b1;
    end
    else
      for (int code = 0; code < 8; code++)
        faults.check[key][8 * code + position - 64] ^= 1'b1;
  endfunction

  // Give the partner of a position in the double-error sweep, at a distance of 1 to 71
  function automatic int pair_of(int position);
    return (position + 1 + position * 7 % 71) % 72;
  endfunction

  // Store 256-byte packets under one set of faults until every bank holds one of them
  // The four words of a large cell lie at addresses 0 to 3 modulo 4, so each takes the faults of its own key. The faults
  // change only once every earlier write has reached the SRAMs.
  task automatic store_faulty(string what, faults_t faults, output bit [BANKS - 1:0] hit);
    faults_t clean;
    bit [35:0] desc;
    int first;
    foreach (clean.data[key]) begin
      clean.data[key] = '0;
      clean.check[key] = '0;
    end
    wait_until(DESCRIPTORS, bench.queued_packets(), what);
    step(8);
    bench.set_faults(faults);
    hit = '0;
    for (int round = 0; round < 4 && hit != '1; round++) begin
      first = bench.available.size();
      repeat (BANKS)
        void'(bench.queue_packet(256));
      wait_until(DESCRIPTORS, bench.queued_packets(), what);
      for (int index = first; index < bench.available.size(); index++) begin
        desc = bench.available[index];
        hit[desc[10:8]] = 1'b1;
      end
    end
    step(8);
    bench.set_faults(clean);
  endtask

  // Sweep single errors over every position, then double errors over 72 pairs, in every bank
  task automatic fault_sweep();
    faults_t faults;
    bit [BANKS - 1:0] hit;
    bit [71:0] single_seen[BANKS];
    bit [71:0] double_seen[BANKS];
    int position;
    foreach (single_seen[bank]) begin
      single_seen[bank] = '0;
      double_seen[bank] = '0;
    end

    // Single errors, four positions a packet
    bench.sched_auto = 0;
    for (int group = 0; group < 18; group++) begin
      foreach (faults.data[key]) begin
        faults.data[key] = '0;
        faults.check[key] = '0;
        invert_position(faults, key, 4 * group + key);
      end
      store_faulty("single error sweep", faults, hit);
      foreach (hit[bank])
        if (hit[bank])
          single_seen[bank][4 * group +: 4] = '1;
    end
    drain("single error sweep");
    foreach (single_seen[bank])
      if (single_seen[bank] != '1)
        bench.fail($sformatf("single error sweep: bank %0d missed positions %h", bank, ~single_seen[bank]));
    $display("cycle %0d: single errors at all 72 positions of every code read back from every bank", bench.cycle);
    service(CHECK_IDLE, "single error sweep", 1);

    // Double errors, four pairs a packet
    bench.sched_auto = 0;
    for (int group = 0; group < 18; group++) begin
      foreach (faults.data[key]) begin
        faults.data[key] = '0;
        faults.check[key] = '0;
        position = 4 * group + key;
        invert_position(faults, key, position);
        invert_position(faults, key, pair_of(position));
      end
      store_faulty("double error sweep", faults, hit);
      foreach (hit[bank])
        if (hit[bank])
          double_seen[bank][4 * group +: 4] = '1;
    end

    // Single and double errors in different codes of one word
    foreach (faults.data[key]) begin
      faults.data[key] = '0;
      faults.check[key] = '0;
    end
    faults.data[0][10] = 1'b1;
    faults.check[0][8 + 1] = 1'b1;
    faults.check[0][8 + 4] = 1'b1;
    faults.check[0][24 + 7] = 1'b1;
    faults.data[1][0] = 1'b1;
    faults.data[1][63] = 1'b1;
    faults.data[1][64 + 20] = 1'b1;
    for (int code = 0; code < 8; code++)
      faults.check[2][8 * code + code] = 1'b1;
    faults.data[3][64 + 5] = 1'b1;
    faults.data[3][64 + 50] = 1'b1;
    store_faulty("mixed errors", faults, hit);
    drain("double error sweep");
    foreach (double_seen[bank])
      if (double_seen[bank] != '1)
        bench.fail($sformatf("double error sweep: bank %0d missed pairs of positions %h", bank, ~double_seen[bank]));
    $display("cycle %0d: double errors at 72 pairs of positions read back from every bank", bench.cycle);
    service(CHECK_IDLE, "double error sweep", 1);
  endtask

  task automatic test_ecc();
    int lengths[4] = '{64, 128, 256, 512};
    bench.watchdog_cycles = 40000;

    // Inject single errors in every bank
    service(WRITE_BANKS, "inject", REG_ECC_INJECT, 1);
    repeat (6)
      foreach (lengths[index])
        void'(bench.queue_packet(lengths[index]));
    wait_until(DESCRIPTORS, bench.queued_packets(), "single errors");
    service(WRITE_BANKS, "inject off", REG_ECC_INJECT, 0);
    drain("single errors");
    service(CHECK_IDLE, "single errors", 1);

    // Inject single errors in bit 1 of one bank
    ring_write(4, REG_ECC_INJECT, 2);
    repeat (24)
      void'(bench.queue_packet(bench.random.chance(50) ? 64 : 512));
    wait_until(DESCRIPTORS, bench.queued_packets(), "one bank");
    ring_write(4, REG_ECC_INJECT, 0);
    drain("one bank");
    service(CHECK_IDLE, "one bank", 1);

    // Inject double errors in every bank
    service(WRITE_BANKS, "inject", REG_ECC_INJECT, 3);
    repeat (8)
      void'(bench.queue_packet(64));
    void'(bench.queue_packet(512));
    void'(bench.queue_packet(2048));
    wait_until(DESCRIPTORS, bench.queued_packets(), "double errors");
    service(WRITE_BANKS, "inject off", REG_ECC_INJECT, 0);
    drain("double errors");
    service(CHECK_IDLE, "double errors", 1);

    // Inject errors at every position of the codes in the memories
    fault_sweep();

    // Keep the counts through a core reset
    rst_n = 0;
    step(10);
    rst_n = 1;
    step(10);
    service(CHECK_IDLE, "after core reset", 1);

    // Clear the counts with a ring reset
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    ring_step(4);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    ring_step(3);
    end_run(1);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int tag;
    int value;
    bench.watchdog_cycles = 40000;
    service(SET_POOLS, "core reset", 8, 0, 0);
    service(WAIT_POOLS, "core reset");

    // Run mixed traffic, then reset the core during a ring read
    bench.sched_auto = 1;
    bench.hold_words = 200;
    bench.noise = 1;
    void'(bench.queue_mixed(60, 50, 4096));
    step(700);
    $display("cycle %0d: resetting the core with %0d words written and %0d read", bench.cycle, bench.words_written,
             bench.model.words_read);
    tag = bench.ring_post(4, 0, REG_SMALL_FRAMES, 0);
    ring_step(2);
    rst_n = 0;
    bench.write_queue.delete();
    step();
    void'(bench.queue_packet(1024));
    bench.expect_write_at_release = 1;
    bench.expect_quick_request = 1;
    ring_collect(tag, value);
    $display("cycle %0d: ring read during the core reset returned %0d", bench.cycle, value);
    step(5);
    rst_n = 1;
    drain("first packet after reset");
    if (bench.expect_write_at_release || bench.expect_quick_request)
      bench.fail("core reset: the first write or request after the reset was not seen");

    // Check the settings and the split they give
    read_settings("after core reset");
    service(WAIT_POOLS, "after core reset");
    service(FILL, "after core reset", 64, BANKS * 4 * 8);
    drain("after core reset");
    short_core_resets();
    end_run(1);
  endtask

  // Reset the core with a pulse between two clk edges while the link commands of a packet in bank 5 are in flight
  // Such a pulse resets the core at two edges only, and a link command launched just before it must not reach the bank
  // after the reset. The packet has three large cells, so its head cell in bank 5 gets a link read and then a free
  // command. The pulse moves one cycle later from attempt to attempt, and the free counts of bank 5 must show the start
  // state after each. The window of pulses covers the free command with five cycles to spare on either side.
  // The free command of the head cell reaches bank 5 17 cycles after the request on the current RTL
  localparam int SHORT_RESET_FIRST = 12;
  localparam int SHORT_RESET_LAST = 22;

  task automatic short_core_resets();
    bit [35:0] desc;
    int unsigned taken;
    int unsigned base;
    int free_low;
    int free_high;
    int free_large;
    int index;
    service(SET_POOLS, "short core resets", 32, 24, 31);
    service(WAIT_POOLS, "short core resets");
    drain("short core resets");
    bench.sched_auto = 0;
    for (int lead = SHORT_RESET_FIRST; lead <= SHORT_RESET_LAST; lead++) begin
      base = bench.model.descriptors;
      repeat (5)
        void'(bench.queue_packet(256));
      void'(bench.queue_packet(768));
      wait_until(DESCRIPTORS, base + 6, "short core resets");
      index = bench.available.size() - 1;
      desc = bench.available[index];
      if (desc[10:8] != 5)
        bench.fail($sformatf("short core resets: the three-cell packet starts in bank %0d, expected bank 5", desc[10:8]));
      taken = bench.model.requests;
      bench.request(index, 0);
      wait_until(REQUESTS, taken + 1, "short core resets");
      step(lead);
      rst_n = 0;
      #0.2ns;
      rst_n = 1;
      bench.reset_pulse = 1;
      step(40);
      ring_step(12);
      ring_read(6, REG_FREE_SMALL_LOW, free_low);
      ring_read(6, REG_FREE_SMALL_HIGH, free_high);
      ring_read(6, REG_FREE_LARGE, free_large);
      if (free_low + 256 * free_high != 128 || free_large != 32)
        bench.fail($sformatf("short core resets: %0d cycles after the request, bank 5 has %0d free small and %0d free large cells after the reset, expected 128 and 32",
                             lead, free_low + 256 * free_high, free_large));
    end
    $display("cycle %0d: short core resets: the free lists of bank 5 start afresh after pulses %0d to %0d cycles after the request",
             bench.cycle, SHORT_RESET_FIRST, SHORT_RESET_LAST);
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    int tag;
    int value;
    longint words_before;
    longint read_before;
    bench.watchdog_cycles = 40000;
    ring_write(3, REG_SMALL_FRAMES, 20);
    ring_write(3, REG_SMALL_BORROW, 5);
    ring_write(3, REG_LARGE_BORROW, 3);
    ring_write(6, REG_SMALL_FRAMES, 40);
    service(WAIT_POOLS, "ring reset");

    // Run traffic through the ring reset
    bench.sched_auto = 1;
    bench.hold_words = 300;
    void'(bench.queue_mixed(80, 50, 4096));
    step(600);
    words_before = bench.words_written;
    read_before = bench.model.words_read;
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    $display("cycle %0d: ring reset with %0d words written and %0d read", bench.cycle, words_before, read_before);
    ring_step(2);

    // Send a frame that the reset must lose
    bench.ring_post_lost(2, REG_SMALL_FRAMES, 5);
    ring_step(8);
    tag = bench.ring_post(3, 0, REG_SMALL_FRAMES, 0);
    bench.expect_ring_at_release = 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    ring_collect(tag, value);
    if (bench.expect_ring_at_release)
      bench.fail("ring reset: the first frame was not sent");
    if (bench.words_written == words_before || bench.model.words_read == read_before)
      bench.fail($sformatf("ring reset: traffic stopped (%0d words written, %0d read during the reset)",
                           bench.words_written - words_before, bench.model.words_read - read_before));
    $display("cycle %0d: traffic went on, %0d words written and %0d read since the reset", bench.cycle,
             bench.words_written - words_before, bench.model.words_read - read_before);

    // Check that every setting is back at its default
    read_settings("after ring reset");
    wait_until(WRITES_DONE, 0, "ring reset");
    service(WAIT_POOLS, "after ring reset");
    settings_latency();
    ring_reset_injection();
    service(WAIT_POOLS, "ring reset with injection");
    end_run(1);
  endtask

  // Read the ECC counts of every bank and of the top, and check them against the model
  task automatic check_ecc(string what);
    int tags[2 * BANKS + 2];
    int corrected[BANKS];
    int uncorrectable[BANKS];
    int top_corrected;
    int top_uncorrectable;
    step(50);
    ring_step(12);
    for (int bank = 0; bank < BANKS; bank++) begin
      tags[2 * bank] = bench.ring_post(bank + 1, 0, REG_CORRECTED, 0);
      tags[2 * bank + 1] = bench.ring_post(bank + 1, 0, REG_UNCORRECTABLE, 0);
    end
    tags[2 * BANKS] = bench.ring_post(0, 0, TOP_CORRECTED, 0);
    tags[2 * BANKS + 1] = bench.ring_post(0, 0, TOP_UNCORRECTABLE, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_collect(tags[2 * bank], corrected[bank]);
      ring_collect(tags[2 * bank + 1], uncorrectable[bank]);
    end
    ring_collect(tags[2 * BANKS], top_corrected);
    ring_collect(tags[2 * BANKS + 1], top_uncorrectable);
    $display("cycle %0d: %s: %0d corrected and %0d uncorrectable reads", bench.cycle, what, top_corrected, top_uncorrectable);
    bench.model.check_ecc_counts(corrected, uncorrectable, top_corrected, top_uncorrectable);
  endtask

  // Reset the ring with ECC_INJECT set in every bank while one-word packets are written through the release
  // The core side of every setting returns to its default from the first edge of the reset, so no word written after
  // the bench has seen the reset may carry an injected error. The release moves over a cfg_clk period from reset to reset.
  task automatic ring_reset_injection();
    for (int reset = 0; reset < 3; reset++) begin
      service(WRITE_BANKS, "ring reset with injection", REG_ECC_INJECT, 3);
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      ring_step(1);
      repeat (64)
        void'(bench.queue_packet(64));
      ring_step(2);
      @(negedge cfg_clk);
      #(reset * 2.7ns);
      cfg_rst_n = 1;
      wait_until(DESCRIPTORS, bench.queued_packets(), "ring reset with injection");
      drain("ring reset with injection");
    end
    check_ecc("ring reset with injection");
  endtask

  // Wait until a posted ring frame enters the ring, and give the cfg_clk edge at which the top node takes its first byte
  task automatic ring_entry(int tag, output longint entry);
    entry = -1;
    while (entry < 0) begin
      foreach (bench.ring_flight[index])
        if (bench.ring_flight[index].tag == tag)
          entry = bench.ring_flight[index].entry_cycle;
      if (entry < 0)
        step();
    end
  endtask

  // Check that an ECC_INJECT write is in use five cfg_clk cycles after its data byte passes the node
  // Bank 4 holds the most small frames, so it takes every one-word packet. Node n takes byte k of a frame at edge
  // entry + n + k, so the data byte passes node 5 at entry + 7, and a word taken at the port from edge entry + 12 on
  // reaches the SRAMs after the deadline. Each trial starts a few clk cycles later than the last, so that the write meets
  // the settings handshake at another phase.
  task automatic settings_latency();
    localparam int BANK = 4;
    int tag;
    int value;
    longint entry;
    bit [35:0] desc;
    value = 0;
    ring_write(BANK + 1, REG_SMALL_FRAMES, 56);
    for (int poll = 0; poll < 40 && value != 56; poll++) begin
      ring_step(10);
      ring_read(BANK + 1, REG_POOL_SMALL, value);
    end
    if (value != 56)
      bench.fail($sformatf("settings latency: bank %0d holds %0d small frames, configured 56", BANK, value));
    bench.sched_auto = 0;
    for (int trial = 0; trial < 8; trial++) begin
      step(1 + 5 * trial);
      tag = bench.ring_post(BANK + 1, 1, REG_ECC_INJECT, trial % 2 == 0 ? 3 : 0);
      ring_entry(tag, entry);
      while (bench.ring_cycle < entry + 2 + BANK + 1 + 5)
        step();
      bench.model.settings.ecc_inject[BANK] = trial % 2 == 0 ? 3 : 0;
      void'(bench.queue_packet(64));
      wait_until(DESCRIPTORS, bench.queued_packets(), "settings latency");
      desc = bench.available[bench.available.size() - 1];
      if (desc[10:8] != BANK)
        bench.fail($sformatf("settings latency: packet stored in bank %0d, expected bank %0d with the most small frames",
                             desc[10:8], BANK));
      bench.request(bench.available.size() - 1, 0);
      ring_collect(tag, value);
    end
    ring_write(BANK + 1, REG_ECC_INJECT, 0);
    drain("settings latency");
    ring_write(BANK + 1, REG_SMALL_FRAMES, 32);
    service(WAIT_POOLS, "settings latency");
    $display("cycle %0d: settings latency: ECC_INJECT of bank %0d in use five cycles after its data byte, in 8 trials",
             bench.cycle, BANK);
  endtask

  // Banks: small offers held through link traffic, one bank with most large cells, and one column for long packets
  task automatic test_banks();
    bit [35:0] desc;
    bench.watchdog_cycles = 40000;
    hold_small_offers();

    // Store two long packets, which start in the bank with the most large frames
    service(SET_POOLS, "banks", 56, 0, 0);
    ring_write(4, REG_SMALL_FRAMES, 1);
    service(WAIT_POOLS, "banks");
    repeat (2)
      void'(bench.queue_packet(9216));
    wait_until(DESCRIPTORS, bench.queued_packets(), "banks");
    desc = bench.available[0];
    $display("cycle %0d: first long packet starts at cell %h, then %h", bench.cycle, desc[10:0], desc[21:11]);
    if (desc[10:8] != 3 || desc[21:19] != 3)
      bench.fail($sformatf("banks: first long packet at cells %h and %h, expected both in bank 3, which has 63 large frames",
                           desc[10:0], desc[21:11]));

    // Read them at full rate under mixed writes with pauses
    bench.sched_auto = 1;
    bench.sched_started = 1;
    bench.pause_percent = 20;
    void'(bench.queue_mixed(60, 40, 9216));
    wait_until(WRITES_DONE, 0, "banks");
    drain("banks");
    bench.pause_percent = 0;
    east_column();
    end_run(1);
  endtask

  // Leave small offers in every bank while long packets walk their links, then take them
  // Five small packets a bank leave the bank's next four free cells offered. Link commands of the long packets pass every
  // bank of their column, and must not change which cells the bank has offered, so the small packets written afterwards
  // must each get a cell of their own.
  task automatic hold_small_offers();
    int first;
    repeat (5 * BANKS)
      void'(bench.queue_packet(64));
    wait_until(DESCRIPTORS, bench.queued_packets(), "held offers");
    first = bench.available.size();
    repeat (4)
      void'(bench.queue_packet(2048));
    wait_until(DESCRIPTORS, bench.queued_packets(), "held offers");
    for (int index = bench.available.size() - 1; index >= first; index--)
      bench.request(index, 0);
    wait_until(READS_DONE, 0, "held offers");
    $display("cycle %0d: long packets read past %0d small offers held in every bank", bench.cycle, 4);
    repeat (5 * BANKS)
      void'(bench.queue_packet(64));
    wait_until(DESCRIPTORS, bench.queued_packets(), "held offers");
    drain("held offers");
    $display("cycle %0d: %0d small packets written into the held offers and read back", bench.cycle, 5 * BANKS);
  endtask

  // Fill the west column with waiting packets, then write and read long packets through the east column at full rate
  // The west banks keep eight large frames, and one-cell large packets fill them. The east banks then move to 63 large
  // frames, so every long packet is written into the column that it is read from, and the pick must avoid the read banks.
  task automatic east_column();
    bit [35:0] waiting[$];
    bit [35:0] desc;
    int unsigned seen;
    longint window_start;
    longint window_end;
    longint read_before;
    longint written_before;
    longint read_idle;
    longint write_idle;
    longint words;
    longint phase_start;
    int east_packets;
    longint deadline;

    // Fill every large cell, then read the east half
    service(SET_POOLS, "east column", 56, 0, 0);
    service(WAIT_POOLS, "east column");
    bench.sched_auto = 0;
    repeat (BANKS * (FRAMES - MAX_SMALL_FRAMES))
      void'(bench.queue_packet(256));
    wait_until(DESCRIPTORS, bench.queued_packets(), "east column");
    for (int index = bench.available.size() - 1; index >= 0; index--) begin
      desc = bench.available[index];
      if (desc[10:8] >= BANKS / 2)
        bench.request(index, 0);
    end
    wait_until(READS_DONE, 0, "east column");
    while (bench.available.size() > 0)
      waiting.push_back(bench.take_available(0));
    if (waiting.size() != BANKS / 2 * (FRAMES - MAX_SMALL_FRAMES))
      bench.fail($sformatf("east column: %0d packets wait in the west column, which has %0d large cells", waiting.size(),
                           BANKS / 2 * (FRAMES - MAX_SMALL_FRAMES)));
    for (int bank = BANKS / 2; bank < BANKS; bank++)
      ring_write(bank + 1, REG_SMALL_FRAMES, 1);
    service(WAIT_POOLS, "east column");
    $display("cycle %0d: %0d packets wait in the west column, the east banks hold 63 large frames each", bench.cycle,
             waiting.size());

    // Write long packets at full rate, and read them once a backlog is stored
    repeat (14)
      void'(bench.queue_packet(9216));
    bench.hold_words = 400;
    bench.sched_started = 0;
    bench.sched_auto = 1;
    seen = bench.model.descriptors;
    window_start = -1;
    window_end = -1;
    read_idle = 0;
    write_idle = 0;
    east_packets = 0;
    phase_start = bench.model.words_read;
    deadline = bench.cycle + 20000;
    while (window_end < 0 || bench.cycle < window_end || east_packets < 14) begin
      read_before = bench.model.words_read;
      written_before = bench.words_written;
      step();
      if (bench.model.descriptors != seen) begin
        seen = bench.model.descriptors;
        desc = bench.available.size() > 0 ? bench.available[bench.available.size() - 1] : '0;
        if (bench.available.size() == 0 || desc[10:8] < BANKS / 2 || desc[21:19] < BANKS / 2)
          bench.fail($sformatf("east column: packet %0d stored at cells %h and %h, outside the east column", seen, desc[10:0],
                               desc[21:11]));
        east_packets++;
      end
      if (window_start < 0 && bench.model.words_read > phase_start) begin
        if (bench.model.last_latency != READ_LATENCY)
          bench.fail($sformatf("east column: first packet read after %0d cycles with no other read in flight, expected %0d",
                               bench.model.last_latency, READ_LATENCY));
        window_start = bench.cycle + 64;
        window_end = window_start + 1024;
      end
      if (window_start >= 0 && bench.cycle > window_start && bench.cycle <= window_end) begin
        if (bench.model.words_read == read_before)
          read_idle++;
        if (bench.words_written == written_before)
          write_idle++;
      end
      if (bench.cycle > deadline)
        fatal($sformatf("east column: %0d of 14 long packets stored, the window did not close", east_packets));
    end
    words = 1024 - read_idle;
    $display("cycle %0d: east column: %0d words read and %0d written in %0d cycles, %0d idle read and %0d idle write cycles",
             bench.cycle, words, 1024 - write_idle, 1024, read_idle, write_idle);
    $display("cycle %0d: east column read rate %.2f Gb/s, %.3f words a cycle", bench.cycle, words * 512.0 / (1024 * period_ns),
             words / 1024.0);
    if (read_idle != 0)
      bench.fail($sformatf("east column: %0d idle read cycles with reads waiting, so a scheduled read moved or waited", read_idle));
    if (write_idle != 0)
      bench.fail($sformatf("east column: %0d idle write cycles with long packets queued", write_idle));

    // Read the rest, then the west column
    wait_until(WRITES_DONE, 0, "east column");
    wait_until(READS_DONE, 0, "east column");
    if (east_packets != 14)
      bench.fail($sformatf("east column: %0d of 14 long packets seen", east_packets));
    foreach (waiting[index]) begin
      bench.available.push_back(waiting[index]);
      bench.available_words += words_of(waiting[index][35:22]);
    end
  endtask

  // Settling: every large frame holds a packet while the banks settle towards more small frames
  // Rule 1 of the offer slots has no large frame to move into the small pool, and rule 2 applies only to a bank that is
  // neither settling nor outside its bounds, so no bank may move a small frame into the dry large pool. Small packets are
  // still offered cells, and a large packet must wait until reads free large frames and a bank reaches its target.
  localparam int SETTLING_SMALL = 20;

  task automatic test_settling();
    int pool[BANKS];
    int free_large[BANKS];
    int held[BANKS];
    int small_low[BANKS];
    int small_high[BANKS];
    int top_expected[4] = '{(1024 - SETTLING_SMALL) % 256, (1024 - SETTLING_SMALL) / 256, 0, 0};
    bit [35:0] desc;
    int tags[16];
    int value;
    int unsigned small_base;
    int unsigned large_id;
    longint start;
    bench.watchdog_cycles = 30000;

    // Keep 32 frames in each pool, and store a packet in every large frame
    service(SET_POOLS, "settling", 32, 0, 0);
    service(WAIT_POOLS, "settling");
    bench.sched_auto = 0;
    repeat (BANKS * 32)
      void'(bench.queue_packet(256));
    wait_until(DESCRIPTORS, bench.queued_packets(), "settling");
    step(100);
    ring_step(12);
    read_bank_register(REG_FREE_LARGE, free_large);
    read_bank_register(REG_POOL_SMALL, pool);
    for (int bank = 0; bank < BANKS; bank++)
      if (free_large[bank] != 0 || pool[bank] != 32)
        bench.fail($sformatf("settling: bank %0d has %0d free large cells and %0d small frames with every large cell stored",
                             bank, free_large[bank], pool[bank]));
    $display("cycle %0d: settling: %0d packets hold every large frame", bench.cycle, bench.queued_packets());

    // Raise the target, then let the large pool borrow up to 31 frames
    service(WRITE_BANKS, "settling", REG_SMALL_FRAMES, 40);
    service(WRITE_BANKS, "settling", REG_LARGE_BORROW, 31);
    $display("cycle %0d: settling: target of 40 small frames, large borrow %0d", bench.cycle,
             bench.model.settings.large_borrow[0]);

    // Store small packets while the banks settle
    small_base = bench.model.descriptors;
    repeat (SETTLING_SMALL)
      void'(bench.queue_packet(64));
    wait_until(DESCRIPTORS, small_base + SETTLING_SMALL, "settling small packets");

    // Check the free counts of every bank and of the top while the packets are held
    // 1,004 free small cells set bits 2, 3 and 5 to 9 of the top count. Each status copy is read four times at
    // different phases of the copy handshake.
    foreach (held[bank])
      held[bank] = 0;
    foreach (bench.available[index]) begin
      desc = bench.available[index];
      if (!is_large(int'(desc[35:22])))
        held[desc[10:8]]++;
    end
    step(50);
    ring_step(12);
    read_bank_register(REG_FREE_SMALL_LOW, small_low);
    read_bank_register(REG_FREE_SMALL_HIGH, small_high);
    for (int bank = 0; bank < BANKS; bank++)
      if (small_low[bank] + 256 * small_high[bank] != 4 * 32 - held[bank])
        bench.fail($sformatf("settling: bank %0d FREE_SMALL reads %0d with %0d small cells stored, expected %0d", bank,
                             small_low[bank] + 256 * small_high[bank], held[bank], 4 * 32 - held[bank]));
    for (int index = 0; index < 16; index++)
      tags[index] = bench.ring_post(0, 0, index % 4, 0);
    for (int index = 0; index < 16; index++) begin
      ring_collect(tags[index], value);
      if (value != top_expected[index % 4])
        bench.fail($sformatf("settling: top register %0d reads %h with %0d small cells and every large cell stored, expected %h",
                             index % 4, value, SETTLING_SMALL, top_expected[index % 4]));
    end
    $display("cycle %0d: settling: free counts of every bank and of the top read with %0d small packets held", bench.cycle,
             SETTLING_SMALL);

    // Offer a large packet
    large_id = bench.queue_packet(256);
    start = bench.cycle;

    // Check that the large packet waits and no bank gives up a small frame
    for (int poll = 0; poll < 3; poll++) begin
      read_bank_register(REG_POOL_SMALL, pool);
      for (int bank = 0; bank < BANKS; bank++)
        if (pool[bank] != 32)
          bench.fail($sformatf("settling: bank %0d holds %0d small frames while it settles from 32 towards 40 with no large frame free",
                               bank, pool[bank]));
    end
    if (bench.model.descriptors != small_base + SETTLING_SMALL) begin
      desc = bench.available[bench.available.size() - 1];
      bench.fail($sformatf("settling: a large packet was stored at cell %h while every large frame held a packet and every bank settled",
                           desc[10:0]));
    end
    else
      $display("cycle %0d: settling: the large packet waited %0d cycles, every bank still at 32 small frames", bench.cycle,
               bench.cycle - start);

    // Read everything, so that the banks reach the target and the large packet is stored
    // Once a bank holds 40 small frames it no longer settles, and rule 2 may then move small frames back into the dry
    // large pool, so the banks end anywhere within their bounds.
    drain("settling");
    end_run(0);
  endtask

  // Random traffic from the seed
  task automatic test_random();
    longint words_then;
    bench.watchdog_cycles = 60000;
    bench.noise = 1;
    bench.pause_percent = bench.random.range(0, 30);
    bench.qm_percent = bench.random.range(60, 100);
    bench.sched_pause_percent = bench.random.range(0, 40);
    bench.discard_percent = bench.random.range(0, 30);
    bench.random_order = bench.random.chance(50);
    bench.hold_words = bench.random.range(0, 500);
    bench.sched_auto = 1;
    $display("cycle %0d: pauses %0d%%, qm_ready %0d%%, scheduler pauses %0d%%, discards %0d%%, random order %b, backlog %0d words",
             bench.cycle, bench.pause_percent, bench.qm_percent, bench.sched_pause_percent, bench.discard_percent,
             bench.random_order, bench.hold_words);
    void'(bench.queue_mixed(70, 40, 2048));
    void'(bench.queue_mixed(30, 0, 9216));
    wait_until(WRITES_DONE, 0, "random");

    // Hold qm_ready low under short packets
    bench.qm_hold = 1;
    repeat (40)
      void'(bench.queue_packet(64));
    step(100);
    words_then = bench.words_written;
    step(200);
    if (bench.words_written != words_then)
      bench.fail($sformatf("random: %0d words taken with qm_ready low for 100 to 300 cycles", bench.words_written - words_then));
    $display("cycle %0d: writes stopped with qm_ready low after %0d descriptors", bench.cycle, bench.model.descriptors);
    bench.qm_hold = 0;
    wait_until(WRITES_DONE, 0, "random");
    end_run(0);
  endtask

  // Run one test, with the watchdog counting from its start
  task automatic run_test(string name);
    bench.watchdog_base = bench.cycle;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "lengths": test_lengths();
      "pauses": test_pauses();
      "contexts": test_contexts();
      "discard": test_discard();
      "discard_ahead": test_discard_ahead();
      "reads_ahead": test_reads_ahead();
      "pools": test_pools();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "banks": test_banks();
      "random": test_random();
      "settling": test_settling();
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Select and run the test, and the one that follows it
  initial begin
    string next_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench = new(test_name, seed);
    running = 1;
    start_run();
    run_test(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      $display("cycle %0d: %s done, %s follows on the idle slice", bench.cycle, test_name, next_name);
      run_test(next_name);
    end
    finish_run();
  end

endmodule
