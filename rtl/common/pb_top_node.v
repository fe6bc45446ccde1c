// Top configuration node

module pb_top_node (
  input         cfg_clk,
  input         cfg_rst_n,
  input         clk,
  input         cfg_core_rst_n,
  input         cfg_in_valid,
  input  [7:0]  cfg_in_data,
  output        cfg_out_valid,
  output [7:0]  cfg_out_data,
  input         corrected,
  input         uncorrectable,
  input  [11:0] free_small,
  input  [9:0]  free_large
);

  localparam [6:0] ADDR_FREE_SMALL_LOW  = 7'h00;
  localparam [6:0] ADDR_FREE_SMALL_HIGH = 7'h01;
  localparam [6:0] ADDR_FREE_LARGE_LOW  = 7'h02;
  localparam [6:0] ADDR_FREE_LARGE_HIGH = 7'h03;
  localparam [6:0] ADDR_CORRECTED       = 7'h04;
  localparam [6:0] ADDR_UNCORRECTABLE   = 7'h05;

  wire [6:0] reg_addr;
  reg  [7:0] reg_read_data;

  // Every register is read-only, so the write strobe and data stay unused.
  /* verilator lint_off PINCONNECTEMPTY */
  pb_ring_node u_ring (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .reg_write      (),
    .reg_addr       (reg_addr),
    .reg_write_data (),
    .reg_read_data  (reg_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Count ECC events
  reg [7:0] corrected_count;
  reg [7:0] uncorrectable_count;

  always @(posedge clk) begin
    if (!cfg_core_rst_n) begin
      corrected_count     <= 8'd0;
      uncorrectable_count <= 8'd0;
    end else begin
      if (corrected) begin
        corrected_count <= corrected_count + 8'd1;
      end
      if (uncorrectable) begin
        uncorrectable_count <= uncorrectable_count + 8'd1;
      end
    end
  end

  // Send the status to the ring side
  // The handshake toggles the request and runs without pause, which copies
  // the status every three cfg_clk cycles.
  reg        status_req;
  reg [37:0] status_hold;
  wire       status_ack_sync;

  always @(posedge clk) begin
    if (!cfg_core_rst_n) begin
      status_req <= 1'b0;
    end else if (status_ack_sync == status_req) begin
      status_req  <= !status_req;
      status_hold <= {corrected_count, uncorrectable_count, free_small, free_large};
    end
  end

  // Take the status on the ring side
  reg        status_ack;
  reg [37:0] status_cfg;
  wire       status_req_sync;

  pb_sync u_status_req_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (status_req),
    .data_out (status_req_sync)
  );

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_ack <= 1'b0;
      status_cfg <= 38'd0;
    end else if (status_req_sync != status_ack) begin
      status_ack <= status_req_sync;
      status_cfg <= status_hold;
    end
  end

  pb_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (cfg_core_rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  wire [7:0]  status_corrected     = status_cfg[37:30];
  wire [7:0]  status_uncorrectable = status_cfg[29:22];
  wire [11:0] status_free_small    = status_cfg[21:10];
  wire [9:0]  status_free_large    = status_cfg[9:0];

  // Select the read data
  always @(*) begin
    case (reg_addr)
      ADDR_FREE_SMALL_LOW:  reg_read_data = status_free_small[7:0];
      ADDR_FREE_SMALL_HIGH: reg_read_data = {4'd0, status_free_small[11:8]};
      ADDR_FREE_LARGE_LOW:  reg_read_data = status_free_large[7:0];
      ADDR_FREE_LARGE_HIGH: reg_read_data = {6'd0, status_free_large[9:8]};
      ADDR_CORRECTED:       reg_read_data = status_corrected;
      ADDR_UNCORRECTABLE:   reg_read_data = status_uncorrectable;
      default:              reg_read_data = 8'd0;
    endcase
  end

endmodule
