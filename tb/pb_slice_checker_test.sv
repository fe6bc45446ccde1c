// Protocol checker self-test
module pb_slice_checker_test;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic wr_valid = 0;
  logic wr_ready = 0;
  logic qm_valid = 0;
  logic qm_ready = 0;
  logic [39:0] qm_desc = '0;
  logic sch_valid = 0;
  logic sch_ready = 0;
  logic rd_valid = 0;
  logic [511:0] rd_data = '0;
  logic rd_sop = 0;
  logic rd_eop = 0;
  logic [5:0] rd_empty = '0;
  logic rd_err = 0;
  logic cfg_out_valid = 0;
  logic [7:0] cfg_out_data = '0;
  logic unknown = 1'bx;
  int errors;
  int failures = 0;
  int checks = 0;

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
    .errors(errors)
  );

  always #0.5ns clk = ~clk;
  always #4ns cfg_clk = ~cfg_clk;

  // Change the emulated outputs just after rising edges, as registers do
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #1ps;
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #1ps;
    end
  endtask

  task automatic expect_errors(int errors_before, bit wanted, string what);
    checks++;
    if ((errors > errors_before) != wanted) begin
      failures++;
      $display("FAIL %s: %0d checker errors", what, errors - errors_before);
    end
    else
      $display("ok   %s", what);
  endtask

  // Reset both domains as the slice does
  task automatic reset_all();
    cycles(1);
    rst_n = 0;
    cfg_rst_n = 0;
    {wr_ready, sch_ready, qm_valid, rd_valid, cfg_out_valid} = '0;
    ring_cycles(3);
    cfg_rst_n = 1;
    cycles(2);
    rst_n = 1;
    cycles(3);
    wr_ready = 1;
    sch_ready = 1;
    ring_cycles(3);
    cycles(1);
  endtask

  task automatic read_packet(int words);
    for (int index = 0; index < words; index++) begin
      rd_valid = 1;
      rd_sop = index == 0;
      rd_eop = index == words - 1;
      rd_empty = index == words - 1 ? 6'd3 : 6'd0;
      cycles(1);
    end
    rd_valid = 0;
  endtask

  task automatic ring_frame(int bytes);
    repeat (bytes) begin
      cfg_out_valid = 1;
      cfg_out_data = 8'h5A;
      ring_cycles(1);
    end
    cfg_out_valid = 0;
    ring_cycles(2);
  endtask

  initial begin
    int errors_before;

    // Accept correct traffic
    reset_all();
    errors_before = errors;
    read_packet(1);
    read_packet(3);
    qm_valid = 1;
    qm_desc = 40'h12345;
    cycles(3);
    qm_ready = 1;
    cycles(1);
    qm_valid = 0;
    qm_ready = 0;
    ring_frame(4);
    ring_frame(4);
    cycles(2);
    expect_errors(errors_before, 0, "correct reset, reads, descriptor and ring frames");

    // Reject protocol faults
    errors_before = errors;
    rd_valid = 1;
    rd_sop = 0;
    rd_eop = 1;
    cycles(1);
    rd_valid = 0;
    cycles(1);
    expect_errors(errors_before, 1, "read word outside a packet");
    errors_before = errors;
    rd_valid = 1;
    rd_sop = 1;
    rd_eop = 0;
    rd_empty = 0;
    cycles(1);
    rd_sop = 1;
    rd_eop = 1;
    cycles(1);
    rd_valid = 0;
    cycles(1);
    expect_errors(errors_before, 1, "rd_sop inside a packet");
    errors_before = errors;
    rd_valid = 1;
    rd_sop = 1;
    rd_eop = 0;
    rd_empty = 6'd5;
    cycles(1);
    rd_sop = 0;
    rd_eop = 1;
    rd_empty = 6'd3;
    cycles(1);
    rd_valid = 0;
    cycles(1);
    expect_errors(errors_before, 1, "rd_empty without rd_eop");
    errors_before = errors;
    qm_valid = 1;
    cycles(2);
    qm_valid = 0;
    cycles(2);
    expect_errors(errors_before, 1, "qm_valid dropped before it was taken");
    errors_before = errors;
    qm_valid = 1;
    qm_desc = 40'h1;
    cycles(2);
    qm_desc = 40'h2;
    cycles(1);
    qm_ready = 1;
    cycles(1);
    qm_valid = 0;
    qm_ready = 0;
    cycles(1);
    expect_errors(errors_before, 1, "qm_desc changed before it was taken");
    errors_before = errors;
    ring_frame(3);
    expect_errors(errors_before, 1, "ring frame of three bytes");
    errors_before = errors;
    ring_frame(5);
    expect_errors(errors_before, 1, "ring frame of five bytes");
    errors_before = errors;
    @(negedge clk);
    wr_ready = 0;
    cycles(2);
    wr_ready = 1;
    cycles(1);
    expect_errors(errors_before, 1, "wr_ready changed after the falling edge");

    // Hold outputs low in reset
    errors_before = errors;
    rst_n = 0;
    cycles(1);
    wr_ready = 0;
    sch_ready = 0;
    cycles(2);
    wr_ready = 1;
    cycles(1);
    wr_ready = 0;
    rst_n = 1;
    cycles(4);
    wr_ready = 1;
    sch_ready = 1;
    cycles(1);
    expect_errors(errors_before, 1, "wr_ready high during a core reset");
    errors_before = errors;
    rst_n = 0;
    cycles(1);
    wr_ready = 0;
    sch_ready = 0;
    cycles(2);
    rst_n = 1;
    cycles(1);
    sch_ready = 1;
    cycles(3);
    wr_ready = 1;
    cycles(1);
    expect_errors(errors_before, 1, "sch_ready high at the second edge after a core reset");
    errors_before = errors;
    rst_n = 0;
    cycles(1);
    wr_ready = 0;
    sch_ready = 0;
    cycles(2);
    rst_n = 1;
    cycles(3);
    wr_ready = 1;
    sch_ready = 1;
    cycles(2);
    expect_errors(errors_before, 0, "ready again after the third edge of a core reset");

    // Cut a packet with a core reset pulse between two edges
    errors_before = errors;
    rd_valid = 1;
    rd_sop = 1;
    rd_eop = 0;
    rd_empty = 0;
    cycles(1);
    rd_sop = 0;
    #0.2ns;
    rst_n = 0;
    #0.2ns;
    rst_n = 1;
    cycles(1);
    {wr_ready, sch_ready, rd_valid} = '0;
    cycles(2);
    wr_ready = 1;
    sch_ready = 1;
    read_packet(2);
    cycles(1);
    expect_errors(errors_before, 0, "packet cut by a core reset pulse between two edges");
    errors_before = errors;
    rst_n = 0;
    #0.2ns;
    rst_n = 1;
    cycles(2);
    expect_errors(errors_before, 1, "wr_ready high at the second edge after a core reset pulse");
    errors_before = errors;
    ring_cycles(1);
    cfg_rst_n = 0;
    ring_cycles(3);
    cfg_out_valid = 1;
    ring_cycles(1);
    cfg_out_valid = 0;
    cfg_rst_n = 1;
    ring_cycles(4);
    expect_errors(errors_before, 1, "cfg_out_valid high during a ring reset");

    // Flag unknown values where the simulator has them
    if ($isunknown(unknown)) begin
      errors_before = errors;
      rd_valid = 1'bx;
      cycles(1);
      rd_valid = 0;
      cycles(1);
      expect_errors(errors_before, 1, "unknown rd_valid");
      errors_before = errors;
      qm_valid = 1;
      qm_ready = 1;
      qm_desc = 'x;
      cycles(1);
      qm_valid = 0;
      qm_ready = 0;
      qm_desc = '0;
      cycles(1);
      expect_errors(errors_before, 1, "unknown qm_desc while valid");
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
