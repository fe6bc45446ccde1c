// Configuration ring node

module pb_ring_node (
  input            cfg_clk,
  input            cfg_rst_n,
  input            cfg_in_valid,
  input      [7:0] cfg_in_data,
  output reg       cfg_out_valid,
  output reg [7:0] cfg_out_data,
  output           reg_write,
  output     [6:0] reg_addr,
  output     [7:0] reg_write_data,
  input      [7:0] reg_read_data
);

  localparam [2:0] BYTE_INDEX   = 3'd0;
  localparam [2:0] BYTE_COMMAND = 3'd1;
  localparam [2:0] BYTE_DATA    = 3'd2;
  localparam [2:0] BYTE_STATUS  = 3'd3;
  localparam [2:0] BYTE_SKIP    = 3'd4;

  reg [2:0] position;
  reg       addressed;
  reg       command_write;
  reg [6:0] command_addr;

  wire index_byte   = cfg_in_valid && (position == BYTE_INDEX);
  wire command_byte = cfg_in_valid && (position == BYTE_COMMAND);
  wire data_byte    = cfg_in_valid && (position == BYTE_DATA);
  wire status_byte  = cfg_in_valid && (position == BYTE_STATUS);

  // Track the byte position in the frame
  // A frame that is still on the ring when the reset ends is skipped up to
  // the next gap, so that its tail is never taken for a new frame.
  always @(posedge cfg_clk) begin
    if (!cfg_in_valid) begin
      position <= BYTE_INDEX;
    end else if (!cfg_rst_n) begin
      position <= BYTE_SKIP;
    end else if (position != BYTE_SKIP) begin
      position <= position + 3'd1;
    end
  end

  // Decode the index and command
  always @(posedge cfg_clk) begin
    if (index_byte) begin
      addressed <= (cfg_in_data == 8'd0);
    end
    if (command_byte) begin
      command_write <= cfg_in_data[7];
      command_addr  <= cfg_in_data[6:0];
    end
  end

  // Access the register on the data byte
  assign reg_write      = data_byte && addressed && command_write;
  assign reg_addr       = command_addr;
  assign reg_write_data = cfg_in_data;

  // Forward the byte
  // Bytes past the fourth of a frame, and the tail of a skipped frame, are dropped.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid && (position != BYTE_SKIP);
    end
  end

  always @(posedge cfg_clk) begin
    if (index_byte) begin
      cfg_out_data <= cfg_in_data - 8'd1;
    end else if (data_byte && addressed && !command_write) begin
      cfg_out_data <= reg_read_data;
    end else if (status_byte) begin
      cfg_out_data <= {cfg_in_data[7:1], cfg_in_data[0] | addressed};
    end else begin
      cfg_out_data <= cfg_in_data;
    end
  end

endmodule
