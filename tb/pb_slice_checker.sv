// Slice port protocol checker
module pb_slice_checker (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic         qm_valid,
  input  logic         qm_ready,
  input  logic [39:0]  qm_desc,
  input  logic         sch_valid,
  input  logic         sch_ready,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,
  input  logic         rd_sop,
  input  logic         rd_eop,
  input  logic [5:0]   rd_empty,
  input  logic         rd_err,
  input  logic         cfg_out_valid,
  input  logic [7:0]   cfg_out_data,
  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_seen = 0;
  bit core_armed = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_seen = 0;
  bit ring_armed = 0;
  bit qm_waiting = 0;
  logic [39:0] qm_offered = '0;
  bit in_packet = 0;
  int frame_bytes = 0;
  logic ready_after_edge = 0;
  logic [1:0] resets_after_edge = 0;
  bit core_quiet = 0;
  bit ring_quiet = 0;
  longint cycle = 0;

  initial
    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Note a core reset pulse, which may begin and end between two edges
  bit core_pulse = 0;

  always @(negedge rst_n)
    core_pulse = 1;

  // Check the clk-side ports
  always @(posedge clk) begin
    cycle++;
    core_quiet = rst_n === 1'b1 ? core_seen && core_high_edges < 3 : core_low_edges >= 1;
    if (core_armed) begin
      if ($isunknown({wr_ready, sch_ready, qm_valid, rd_valid}))
        fail($sformatf("unknown control output: wr_ready %b sch_ready %b qm_valid %b rd_valid %b", wr_ready, sch_ready, qm_valid,
                       rd_valid));
      if (qm_valid === 1'b1 && $isunknown(qm_desc))
        fail($sformatf("qm_desc unknown while valid: %h", qm_desc));
      if (rd_valid === 1'b1 && $isunknown({rd_sop, rd_eop, rd_empty, rd_err}))
        fail($sformatf("rd framing unknown while valid: sop %b eop %b empty %b err %b", rd_sop, rd_eop, rd_empty, rd_err));
      if (rd_valid === 1'b1 && rd_err === 1'b0 && $isunknown(rd_data))
        fail("rd_data unknown in a word without rd_err");
    end

    // Check outputs low through a core reset
    if (core_quiet && {wr_ready, sch_ready, qm_valid, rd_valid} !== 4'b0000)
      fail($sformatf("core reset: wr_ready %b sch_ready %b qm_valid %b rd_valid %b, all must be low", wr_ready, sch_ready,
                     qm_valid, rd_valid));

    // Keep an offered descriptor until taken
    if (core_armed && rst_n === 1'b1 && core_high_edges >= 3 && qm_waiting && (qm_valid !== 1'b1 || qm_desc !== qm_offered))
      fail($sformatf("qm_valid %b desc %h changed before it was taken (offered %h)", qm_valid, qm_desc, qm_offered));
    qm_waiting = qm_valid === 1'b1 && qm_ready !== 1'b1;
    qm_offered = qm_desc;

    // Frame the read stream
    if (core_armed && rd_valid === 1'b1) begin
      if (rd_sop === 1'b1 && in_packet)
        fail("rd_sop inside a packet");
      if (rd_sop !== 1'b1 && !in_packet)
        fail("rd word without rd_sop outside a packet");
      if (rd_eop !== 1'b1 && rd_empty !== 6'd0)
        fail($sformatf("rd_empty %0d on a word without rd_eop", rd_empty));
      in_packet = rd_eop !== 1'b1;
    end

    // Count edges around core resets
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_seen = 1;
      in_packet = 0;
      qm_waiting = 0;
      if (core_low_edges >= 2)
        core_armed = 1;
    end
    else if (core_pulse) begin
      // Take this edge as the first after the pulse, which reset the core here and at the next edge
      core_low_edges = 0;
      core_high_edges = 1;
      core_seen = 1;
      in_packet = 0;
      qm_waiting = 0;
    end
    else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    core_pulse = 0;
  end

  // Check that wr_ready follows no input within a cycle
  // Sample 10 ps after each edge, once zero-delay logic has settled, because the bench changes the inputs at the falling edge.
  initial begin
    forever begin
      @(posedge clk);
      #10ps;
      ready_after_edge = wr_ready;
      resets_after_edge = {rst_n, cfg_rst_n};
      @(negedge clk);
      #10ps;
      if (core_armed && rst_n === 1'b1 && {rst_n, cfg_rst_n} === resets_after_edge && wr_ready !== ready_after_edge)
        fail($sformatf("wr_ready moved from %b to %b between clock edges", ready_after_edge, wr_ready));
    end
  end

  // Check the ring output
  always @(posedge cfg_clk) begin
    ring_quiet = cfg_rst_n === 1'b1 ? ring_seen && ring_high_edges < 3 : ring_low_edges >= 1;
    if (ring_armed && $isunknown(cfg_out_valid))
      fail("cfg_out_valid unknown");
    if (ring_armed && cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))
      fail($sformatf("cfg_out_data unknown while valid: %h", cfg_out_data));
    if (ring_quiet && cfg_out_valid !== 1'b0)
      fail($sformatf("ring reset: cfg_out_valid %b, must be low", cfg_out_valid));

    // Frame the ring bytes
    if (ring_armed && !ring_quiet) begin
      if (cfg_out_valid === 1'b1) begin
        frame_bytes++;
        if (frame_bytes > 4)
          fail("ring frame longer than four bytes");
      end
      else begin
        if (frame_bytes != 0 && frame_bytes != 4)
          fail($sformatf("ring frame of %0d bytes", frame_bytes));
        frame_bytes = 0;
      end
    end
    else
      frame_bytes = 0;

    // Count edges around ring resets
    if (cfg_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_seen = 1;
      if (ring_low_edges >= 2)
        ring_armed = 1;
    end
    else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
    end
  end

endmodule
