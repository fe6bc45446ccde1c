// Scan shift driver

module pb_scan_shift #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              cfg_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HALF_PS = 5000;

  int cycles;
  int skew_ps = 0;
  int seed = 1;
  string stream_path;
  int stream;
  logic [31:0] state [CHAINS];

  // Run clk at the 10 ns shift clock, rising 5 ns into each period
  initial begin
    clk = 0;
    #(HALF_PS * 1ps);
    forever begin
      clk = 1;
      #(HALF_PS * 1ps);
      clk = 0;
      #(HALF_PS * 1ps);
    end
  end

  // Run cfg_clk at the same rate, moved by the skew
  initial begin
    cfg_clk = 0;
    void'($value$plusargs("cfg_skew_ps=%d", skew_ps));
    #((HALF_PS + skew_ps) * 1ps);
    forever begin
      cfg_clk = 1;
      #(HALF_PS * 1ps);
      cfg_clk = 0;
      #(HALF_PS * 1ps);
    end
  end

  // Shift a pseudo-random pattern into every chain and record what comes out
  initial begin
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stream=%s", stream_path))
      $fatal(1, "scan shift: +cycles and +stream are required");
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1) + seed;
    stream = $fopen(stream_path, "w");
    if (stream == 0)
      $fatal(1, "scan shift: cannot write %s", stream_path);
    $display("scan shift: %0d chains, %0d cycles of 10 ns, cfg_clk %0d ps after clk", CHAINS, cycles, skew_ps);

    // Drive each bit 1 ns after the falling edge of clk and sample 1 ns before its rising edge, away from
    // the skewed edges of cfg_clk
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
      end
      #3ns;
      $fwrite(stream, "%0d %b %b\n", cycle, scan_in, scan_out);
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      #6ns;
    end
    $fclose(stream);
    $display("scan shift: %0d cycles written to %s", cycles, stream_path);
    $finish;
  end

endmodule
