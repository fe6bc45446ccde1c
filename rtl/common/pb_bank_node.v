// Bank configuration node

module pb_bank_node (
  input        cfg_clk,
  input        cfg_rst_n,
  input        clk,
  input        cfg_core_rst_n,
  input        cfg_in_valid,
  input  [7:0] cfg_in_data,
  output       cfg_out_valid,
  output [7:0] cfg_out_data,
  output [5:0] small_frames,
  output [5:0] small_borrow,
  output [5:0] large_borrow,
  output [1:0] ecc_inject,
  input        corrected,
  input        uncorrectable,
  input  [8:0] free_small,
  input  [6:0] free_large,
  input  [6:0] pool_small
);

  localparam [6:0] ADDR_SMALL_FRAMES    = 7'h00;
  localparam [6:0] ADDR_SMALL_BORROW    = 7'h01;
  localparam [6:0] ADDR_LARGE_BORROW    = 7'h02;
  localparam [6:0] ADDR_ECC_INJECT      = 7'h03;
  localparam [6:0] ADDR_CORRECTED       = 7'h04;
  localparam [6:0] ADDR_UNCORRECTABLE   = 7'h05;
  localparam [6:0] ADDR_FREE_SMALL_LOW  = 7'h06;
  localparam [6:0] ADDR_FREE_SMALL_HIGH = 7'h07;
  localparam [6:0] ADDR_FREE_LARGE      = 7'h08;
  localparam [6:0] ADDR_POOL_SMALL      = 7'h09;

  localparam [5:0] MAX_SMALL_FRAMES     = 6'd56;
  localparam [5:0] DEFAULT_SMALL_FRAMES = 6'd32;
  localparam [5:0] DEFAULT_SMALL_BORROW = 6'd24;
  localparam [5:0] DEFAULT_LARGE_BORROW = 6'd31;
  localparam [19:0] DEFAULT_SETTINGS = {DEFAULT_SMALL_FRAMES, DEFAULT_SMALL_BORROW, DEFAULT_LARGE_BORROW, 2'd0};

  wire       reg_write;
  wire [6:0] reg_addr;
  wire [7:0] reg_write_data;
  reg  [7:0] reg_read_data;

  pb_ring_node u_ring (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // Hold the ring-side settings
  reg [5:0] cfg_small_frames;
  reg [5:0] cfg_small_borrow;
  reg [5:0] cfg_large_borrow;
  reg [1:0] cfg_ecc_inject;

  // Clamp the written values
  wire [5:0] frames_clamped = (reg_write_data == 8'd0) ? 6'd1 :
                              (reg_write_data > {2'd0, MAX_SMALL_FRAMES}) ? MAX_SMALL_FRAMES :
                              reg_write_data[5:0];
  wire [5:0] small_borrow_bound     = MAX_SMALL_FRAMES - cfg_small_frames;
  wire [5:0] large_borrow_bound     = cfg_small_frames - 6'd1;
  wire [5:0] new_small_borrow_bound = MAX_SMALL_FRAMES - frames_clamped;
  wire [5:0] new_large_borrow_bound = frames_clamped - 6'd1;

  wire [5:0] small_borrow_clamped = (reg_write_data > {2'd0, small_borrow_bound}) ? small_borrow_bound : reg_write_data[5:0];
  wire [5:0] large_borrow_clamped = (reg_write_data > {2'd0, large_borrow_bound}) ? large_borrow_bound : reg_write_data[5:0];
  wire [5:0] small_borrow_lowered = (cfg_small_borrow > new_small_borrow_bound) ? new_small_borrow_bound : cfg_small_borrow;
  wire [5:0] large_borrow_lowered = (cfg_large_borrow > new_large_borrow_bound) ? new_large_borrow_bound : cfg_large_borrow;

  // Write the settings
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_small_frames <= DEFAULT_SMALL_FRAMES;
      cfg_small_borrow <= DEFAULT_SMALL_BORROW;
      cfg_large_borrow <= DEFAULT_LARGE_BORROW;
      cfg_ecc_inject   <= 2'd0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_SMALL_FRAMES: begin
          cfg_small_frames <= frames_clamped;
          cfg_small_borrow <= small_borrow_lowered;
          cfg_large_borrow <= large_borrow_lowered;
        end
        ADDR_SMALL_BORROW: cfg_small_borrow <= small_borrow_clamped;
        ADDR_LARGE_BORROW: cfg_large_borrow <= large_borrow_clamped;
        ADDR_ECC_INJECT:   cfg_ecc_inject   <= reg_write_data[1:0];
        default: ;
      endcase
    end
  end

  // Send the settings to the core
  // Both handshakes toggle the request and run without pause, which copies a
  // bundle every three cfg_clk cycles.
  reg        settings_req;
  reg [19:0] settings_hold;
  wire       settings_ack_sync;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      settings_req <= 1'b0;
    end else if (settings_ack_sync == settings_req) begin
      settings_req  <= !settings_req;
      settings_hold <= {cfg_small_frames, cfg_small_borrow, cfg_large_borrow, cfg_ecc_inject};
    end
  end

  // Take the settings into the core
  reg        settings_ack;
  reg [19:0] settings_core;
  wire       settings_req_sync;

  pb_sync u_settings_req_sync (
    .clk      (clk),
    .rst_n    (cfg_core_rst_n),
    .data_in  (settings_req),
    .data_out (settings_req_sync)
  );

  always @(posedge clk) begin
    if (!cfg_core_rst_n) begin
      settings_ack  <= 1'b0;
      settings_core <= DEFAULT_SETTINGS;
    end else if (settings_req_sync != settings_ack) begin
      settings_ack  <= settings_req_sync;
      settings_core <= settings_hold;
    end
  end

  pb_sync u_settings_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (settings_ack),
    .data_out (settings_ack_sync)
  );

  assign small_frames = settings_core[19:14];
  assign small_borrow = settings_core[13:8];
  assign large_borrow = settings_core[7:2];
  assign ecc_inject   = settings_core[1:0];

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
  reg        status_req;
  reg [38:0] status_hold;
  wire       status_ack_sync;

  always @(posedge clk) begin
    if (!cfg_core_rst_n) begin
      status_req <= 1'b0;
    end else if (status_ack_sync == status_req) begin
      status_req  <= !status_req;
      status_hold <= {corrected_count, uncorrectable_count, free_small, free_large, pool_small};
    end
  end

  // Take the status on the ring side
  reg        status_ack;
  reg [38:0] status_cfg;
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
      status_cfg <= 39'd0;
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

  wire [7:0] status_corrected     = status_cfg[38:31];
  wire [7:0] status_uncorrectable = status_cfg[30:23];
  wire [8:0] status_free_small    = status_cfg[22:14];
  wire [6:0] status_free_large    = status_cfg[13:7];
  wire [6:0] status_pool_small    = status_cfg[6:0];

  // Select the read data
  always @(*) begin
    case (reg_addr)
      ADDR_SMALL_FRAMES:    reg_read_data = {2'd0, cfg_small_frames};
      ADDR_SMALL_BORROW:    reg_read_data = {2'd0, cfg_small_borrow};
      ADDR_LARGE_BORROW:    reg_read_data = {2'd0, cfg_large_borrow};
      ADDR_ECC_INJECT:      reg_read_data = {6'd0, cfg_ecc_inject};
      ADDR_CORRECTED:       reg_read_data = status_corrected;
      ADDR_UNCORRECTABLE:   reg_read_data = status_uncorrectable;
      ADDR_FREE_SMALL_LOW:  reg_read_data = status_free_small[7:0];
      ADDR_FREE_SMALL_HIGH: reg_read_data = {7'd0, status_free_small[8]};
      ADDR_FREE_LARGE:      reg_read_data = {1'd0, status_free_large};
      ADDR_POOL_SMALL:      reg_read_data = {1'd0, status_pool_small};
      default:              reg_read_data = 8'd0;
    endcase
  end

endmodule
