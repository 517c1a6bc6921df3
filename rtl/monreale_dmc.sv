// Monreale-DMC top level

module monreale_dmc #(
  parameter int KNOTS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  // Bits 31:30 and 63:62 carry no pixel data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int RW = (KNOTS == 3) ? 10 : (KNOTS == 4) ? 8 : 6;
  localparam int SW = 4 * (KNOTS - 1);

  // Resets
  logic core_rst_n;
  logic reg_rst_n;

  // Line values
  logic                 line_go;
  logic [KNOTS*RW-1:0]  line_row;
  logic [5:0]           line_wy;
  logic                 line_slot;
  logic [9:0]           frame_gray0;
  logic [SW-1:0]        frame_shift;

  // Register file
  localparam int GW = (KNOTS == 3) ? 8 : (KNOTS == 4) ? 6 : 4;
  localparam int NODE_BITS = KNOTS * GW;

  logic                   wr_enable;
  logic [4:0]             wr_index;
  logic [NODE_BITS-1:0]   wr_data;
  logic [1:0]             rd_enable;
  logic [39:0]            rd_index;
  logic [8*NODE_BITS-1:0] rd_data;

  // Lane outputs
  logic        lane0_valid;
  logic        lane0_user;
  logic        lane0_last;
  logic [29:0] lane0_pixel;
  logic [29:0] lane1_pixel;

  // Column macros
  logic        col0_hold;
  logic        col0_read;
  logic [8:0]  col0_addr;
  logic [63:0] col0_rdata;
  logic        col1_hold;
  logic        col1_read;
  logic [8:0]  col1_addr;
  logic [63:0] col1_rdata;

  // Row and grid macros
  logic        load_hold;
  logic [2:0]  row_read;
  logic [9:0]  row_addr;
  logic [31:0] row0_rdata;
  logic [31:0] row1_rdata;
  logic [31:0] row2_rdata;
  logic        grid_read;
  logic [9:0]  grid_addr;
  logic [31:0] grid_rdata;

  // Control and status
  logic          ctrl_enable;
  logic [9:0]    knot_gray0;
  logic [SW-1:0] knot_shift;
  logic [11:0]   frame_lines;
  logic          ev_not_ready;
  logic          ev_early_frame;
  logic          ev_long_line;
  logic          ev_long_frame;
  logic          ev_short_line;
  logic [11:0]   position_line;
  logic          position_locked;

  // Table engine
  logic        snoop_row_valid;
  logic        snoop_grid_valid;
  logic [11:0] snoop_addr;
  // Row fields fill only 30 bits when KNOTS is 3 or 5
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] snoop_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  tbl_enable;
  logic        tbl_write;
  logic [9:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic [63:0] tbl_mask;
  logic [5:0]  tbl_grant;

  // Reset synchronizers
  dmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dmc_reset_sync u_reg_reset (
    .clk       (s_axil_aclk),
    .rst_n_in  (s_axil_aresetn),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // Pixel lanes
  // Both lanes see the same beat controls, so the output stream takes them
  // from lane 0 alone, and lane 1 builds none.
  dmc_lane #(
    .KNOTS (KNOTS),
    .LANE  (0)
  ) u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_pin_n   (rst_n),
    .scan_en     (scan_en),
    .in_valid    (s_axis_tvalid),
    .in_user     (s_axis_tuser),
    .in_last     (s_axis_tlast),
    .in_pixel    (s_axis_tdata[29:0]),
    .line_go     (line_go),
    .line_row    (line_row),
    .line_wy     (line_wy),
    .line_slot   (line_slot),
    .frame_gray0 (frame_gray0),
    .frame_shift (frame_shift),
    .rd_enable   (rd_enable[0]),
    .rd_index    (rd_index[19:0]),
    .rd_data     (rd_data[4*NODE_BITS-1:0]),
    .col_hold    (col0_hold),
    .col_read    (col0_read),
    .col_addr    (col0_addr),
    .col_rdata   (col0_rdata),
    .out_valid   (lane0_valid),
    .out_user    (lane0_user),
    .out_last    (lane0_last),
    .out_pixel   (lane0_pixel)
  );

  dmc_lane #(
    .KNOTS (KNOTS),
    .LANE  (1)
  ) u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_pin_n   (rst_n),
    .scan_en     (scan_en),
    .in_valid    (s_axis_tvalid),
    .in_user     (s_axis_tuser),
    .in_last     (s_axis_tlast),
    .in_pixel    (s_axis_tdata[61:32]),
    .line_go     (line_go),
    .line_row    (line_row),
    .line_wy     (line_wy),
    .line_slot   (line_slot),
    .frame_gray0 (frame_gray0),
    .frame_shift (frame_shift),
    .rd_enable   (rd_enable[1]),
    .rd_index    (rd_index[39:20]),
    .rd_data     (rd_data[8*NODE_BITS-1:4*NODE_BITS]),
    .col_hold    (col1_hold),
    .col_read    (col1_read),
    .col_addr    (col1_addr),
    .col_rdata   (col1_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid   (),
    .out_user    (),
    .out_last    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_pixel   (lane1_pixel)
  );

  // Output stream
  assign m_axis_tdata  = {2'b00, lane1_pixel, 2'b00, lane0_pixel};
  assign m_axis_tvalid = lane0_valid;
  assign m_axis_tuser  = lane0_user;
  assign m_axis_tlast  = lane0_last;

  // Grid register file
  // The file holds only the grid fields, which fill 20 of the 24 word bits
  // when KNOTS is 5.
  dmc_grid_regfile #(
    .WIDTH (NODE_BITS)
  ) u_regfile (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_enable (wr_enable),
    .wr_index  (wr_index),
    .wr_data   (wr_data),
    .rd_enable (rd_enable),
    .rd_index  (rd_index),
    .rd_data   (rd_data)
  );

  // Line sequencer
  dmc_line_sequencer #(
    .KNOTS (KNOTS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_valid         (s_axis_tvalid),
    .in_user          (s_axis_tuser),
    .in_last          (s_axis_tlast),
    .ctrl_enable      (ctrl_enable),
    .knot_gray0       (knot_gray0),
    .knot_shift       (knot_shift),
    .frame_lines      (frame_lines),
    .line_go          (line_go),
    .line_row         (line_row),
    .line_wy          (line_wy),
    .line_slot        (line_slot),
    .frame_gray0      (frame_gray0),
    .frame_shift      (frame_shift),
    .wr_enable        (wr_enable),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .load_hold        (load_hold),
    .row_read         (row_read),
    .row_addr         (row_addr),
    .row0_rdata       (row0_rdata[KNOTS*RW-1:0]),
    .row1_rdata       (row1_rdata[KNOTS*RW-1:0]),
    .row2_rdata       (row2_rdata[KNOTS*RW-1:0]),
    .grid_read        (grid_read),
    .grid_addr        (grid_addr),
    .grid_rdata       (grid_rdata[NODE_BITS-1:0]),
    .snoop_row_valid  (snoop_row_valid),
    .snoop_grid_valid (snoop_grid_valid),
    .snoop_addr       (snoop_addr),
    .snoop_data       (snoop_data[KNOTS*RW-1:0]),
    .ev_not_ready     (ev_not_ready),
    .ev_early_frame   (ev_early_frame),
    .ev_long_line     (ev_long_line),
    .ev_long_frame    (ev_long_frame),
    .ev_short_line    (ev_short_line),
    .position_line    (position_line),
    .position_locked  (position_locked)
  );

  // Register and table port
  dmc_axil_port #(
    .KNOTS (KNOTS)
  ) u_axil (
    .s_axil_aclk      (s_axil_aclk),
    .reg_rst_n        (reg_rst_n),
    .reg_rst_pin_n    (s_axil_aresetn),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .ctrl_enable      (ctrl_enable),
    .knot_gray0       (knot_gray0),
    .knot_shift       (knot_shift),
    .frame_lines      (frame_lines),
    .ev_not_ready     (ev_not_ready),
    .ev_early_frame   (ev_early_frame),
    .ev_long_line     (ev_long_line),
    .ev_long_frame    (ev_long_frame),
    .ev_short_line    (ev_short_line),
    .position_line    (position_line),
    .position_locked  (position_locked),
    .snoop_row_valid  (snoop_row_valid),
    .snoop_grid_valid (snoop_grid_valid),
    .snoop_addr       (snoop_addr),
    .snoop_data       (snoop_data),
    .tbl_enable       (tbl_enable),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_mask         (tbl_mask),
    .tbl_grant        (tbl_grant),
    .tbl_rdata_row0   (row0_rdata),
    .tbl_rdata_row1   (row1_rdata),
    .tbl_rdata_row2   (row2_rdata),
    .tbl_rdata_grid   (grid_rdata),
    .tbl_rdata_col0   (col0_rdata),
    .tbl_rdata_col1   (col1_rdata)
  );

  // Row tables
  dmc_sram_1024x32 u_row0 (
    .clk        (clk),
    .pri_hold   (load_hold),
    .pri_read   (row_read[0]),
    .pri_addr   (row_addr),
    .sec_enable (tbl_enable[0]),
    .sec_write  (tbl_write),
    .sec_addr   (tbl_addr),
    .sec_wdata  (tbl_wdata[31:0]),
    .sec_mask   (tbl_mask[31:0]),
    .sec_grant  (tbl_grant[0]),
    .rdata      (row0_rdata)
  );

  dmc_sram_1024x32 u_row1 (
    .clk        (clk),
    .pri_hold   (load_hold),
    .pri_read   (row_read[1]),
    .pri_addr   (row_addr),
    .sec_enable (tbl_enable[1]),
    .sec_write  (tbl_write),
    .sec_addr   (tbl_addr),
    .sec_wdata  (tbl_wdata[31:0]),
    .sec_mask   (tbl_mask[31:0]),
    .sec_grant  (tbl_grant[1]),
    .rdata      (row1_rdata)
  );

  dmc_sram_1024x32 u_row2 (
    .clk        (clk),
    .pri_hold   (load_hold),
    .pri_read   (row_read[2]),
    .pri_addr   (row_addr),
    .sec_enable (tbl_enable[2]),
    .sec_write  (tbl_write),
    .sec_addr   (tbl_addr),
    .sec_wdata  (tbl_wdata[31:0]),
    .sec_mask   (tbl_mask[31:0]),
    .sec_grant  (tbl_grant[2]),
    .rdata      (row2_rdata)
  );

  // Grid table
  dmc_sram_1024x32 u_grid (
    .clk        (clk),
    .pri_hold   (load_hold),
    .pri_read   (grid_read),
    .pri_addr   (grid_addr),
    .sec_enable (tbl_enable[3]),
    .sec_write  (tbl_write),
    .sec_addr   (tbl_addr),
    .sec_wdata  (tbl_wdata[31:0]),
    .sec_mask   (tbl_mask[31:0]),
    .sec_grant  (tbl_grant[3]),
    .rdata      (grid_rdata)
  );

  // Column tables
  dmc_sram_512x64 u_col0 (
    .clk        (clk),
    .pri_hold   (col0_hold),
    .pri_read   (col0_read),
    .pri_addr   (col0_addr),
    .sec_enable (tbl_enable[4]),
    .sec_write  (tbl_write),
    .sec_addr   (tbl_addr[8:0]),
    .sec_wdata  (tbl_wdata),
    .sec_mask   (tbl_mask),
    .sec_grant  (tbl_grant[4]),
    .rdata      (col0_rdata)
  );

  dmc_sram_512x64 u_col1 (
    .clk        (clk),
    .pri_hold   (col1_hold),
    .pri_read   (col1_read),
    .pri_addr   (col1_addr),
    .sec_enable (tbl_enable[5]),
    .sec_write  (tbl_write),
    .sec_addr   (tbl_addr[8:0]),
    .sec_wdata  (tbl_wdata),
    .sec_mask   (tbl_mask),
    .sec_grant  (tbl_grant[5]),
    .rdata      (col1_rdata)
  );

  // Tie the scan outputs until scan insertion
  assign scan_out = 8'h00;

endmodule
