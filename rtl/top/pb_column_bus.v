// Up-bus launch registers

module pb_column_bus #(
  parameter BANKS = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Data write
  input              launch_valid,
  input      [1:0]   launch_offset,
  input      [511:0] launch_data,
  input      [2:0]   pick_bank,
  input      [7:0]   pick_addr,

  // Link write
  input              lw_valid,
  input      [2:0]   lw_bank,
  input      [7:0]   lw_addr,
  input      [10:0]  lw_ptr,

  // Data read, schedule stage 5
  input              launch_rd_valid,
  input      [2:0]   launch_rd_bank,
  input      [7:0]   launch_rd_addr,
  input              launch_rd_free,

  // Link commands
  input      [1:0]   seq_lc_valid,
  input      [5:0]   seq_lc_bank,
  input      [3:0]   seq_lc_op,
  input      [15:0]  seq_lc_addr,
  input      [1:0]   hb_valid,
  input      [5:0]   hb_bank,
  input      [15:0]  hb_addr,

  // Up buses, column c in slice c of each vector
  output     [1:0]    up_wr_valid,
  output     [3:0]    up_wr_row,
  output     [1:0]    up_wr_first,
  output     [15:0]   up_wr_addr,
  output     [1023:0] up_wr_data,
  output     [1:0]    up_lw_valid,
  output     [3:0]    up_lw_row,
  output     [15:0]   up_lw_addr,
  output     [21:0]   up_lw_ptr,
  output     [1:0]    up_rd_valid,
  output     [3:0]    up_rd_row,
  output     [15:0]   up_rd_addr,
  output     [1:0]    up_rd_free,
  output     [1:0]    up_lc_valid,
  output     [3:0]    up_lc_row,
  output     [3:0]    up_lc_op,
  output     [15:0]   up_lc_addr
);

  localparam HALF = BANKS / 2;

  // Convert bank numbers to column and row
  wire       write_column = pick_bank >= 3'(HALF);
  wire [1:0] write_row = 2'(pick_bank % 3'(HALF));
  wire       link_column = lw_bank >= 3'(HALF);
  wire [1:0] link_row = 2'(lw_bank % 3'(HALF));
  wire       read_column = launch_rd_bank >= 3'(HALF);
  wire [1:0] read_row = 2'(launch_rd_bank % 3'(HALF));

  for (genvar c = 0; c < 2; c++) begin : g_column
    wire       write_here = launch_valid && write_column == c[0];
    wire       write_clk;
    wire [2:0] command_bank = seq_lc_valid[c] ? seq_lc_bank[3*c +: 3] : hb_bank[3*c +: 3];

    reg         bus_wr_valid;
    reg [1:0]   bus_wr_row;
    reg         bus_wr_first;
    reg [7:0]   bus_wr_addr;
    reg [511:0] bus_wr_data;
    reg         bus_lw_valid;
    reg [1:0]   bus_lw_row;
    reg [7:0]   bus_lw_addr;
    reg [10:0]  bus_lw_ptr;
    reg         bus_rd_valid;
    reg [1:0]   bus_rd_row;
    reg [7:0]   bus_rd_addr;
    reg         bus_rd_free;
    reg         bus_lc_valid;
    reg [1:0]   bus_lc_row;
    reg [1:0]   bus_lc_op;
    reg [7:0]   bus_lc_addr;

    // Gate the write group, which loads only for a write to this column
    pb_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      bus_wr_row <= write_row;
      bus_wr_first <= launch_offset == 2'd0;
      bus_wr_addr <= {pick_addr[7:2], pick_addr[1:0] | launch_offset};
      bus_wr_data <= launch_data;
    end

    // Load the link write, read and link command fields
    // The sequencer's link command goes first, and a hand-back takes only a free cycle.
    always_ff @(posedge clk) begin
      bus_lw_row <= link_row;
      bus_lw_addr <= lw_addr;
      bus_lw_ptr <= lw_ptr;
      bus_rd_row <= read_row;
      bus_rd_addr <= launch_rd_addr;
      bus_rd_free <= launch_rd_free;
      bus_lc_row <= 2'(command_bank % 3'(HALF));
      bus_lc_op <= seq_lc_valid[c] ? seq_lc_op[2*c +: 2] : 2'd2;
      bus_lc_addr <= seq_lc_valid[c] ? seq_lc_addr[8*c +: 8] : hb_addr[8*c +: 8];
      if (!rst_n) begin
        bus_wr_valid <= 1'b0;
        bus_lw_valid <= 1'b0;
        bus_rd_valid <= 1'b0;
        bus_lc_valid <= 1'b0;
      end else begin
        bus_wr_valid <= write_here;
        bus_lw_valid <= lw_valid && link_column == c[0];
        bus_rd_valid <= launch_rd_valid && read_column == c[0];
        bus_lc_valid <= seq_lc_valid[c] || hb_valid[c];
      end
    end

    assign up_wr_valid[c] = bus_wr_valid;
    assign up_wr_row[2*c +: 2] = bus_wr_row;
    assign up_wr_first[c] = bus_wr_first;
    assign up_wr_addr[8*c +: 8] = bus_wr_addr;
    assign up_wr_data[512*c +: 512] = bus_wr_data;
    assign up_lw_valid[c] = bus_lw_valid;
    assign up_lw_row[2*c +: 2] = bus_lw_row;
    assign up_lw_addr[8*c +: 8] = bus_lw_addr;
    assign up_lw_ptr[11*c +: 11] = bus_lw_ptr;
    assign up_rd_valid[c] = bus_rd_valid;
    assign up_rd_row[2*c +: 2] = bus_rd_row;
    assign up_rd_addr[8*c +: 8] = bus_rd_addr;
    assign up_rd_free[c] = bus_rd_free;
    assign up_lc_valid[c] = bus_lc_valid;
    assign up_lc_row[2*c +: 2] = bus_lc_row;
    assign up_lc_op[2*c +: 2] = bus_lc_op;
    assign up_lc_addr[8*c +: 8] = bus_lc_addr;
  end

  // Check that the sequencer and the allocator never share a link command slot
  command_owner: assert property (@(posedge clk) disable iff (!rst_n) (seq_lc_valid & hb_valid) == 2'b00);

endmodule
