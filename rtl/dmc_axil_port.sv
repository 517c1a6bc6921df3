// Register and table port

module dmc_axil_port #(
  parameter int KNOTS = 4
) (
  input  logic                     s_axil_aclk,
  input  logic                     reg_rst_n,
  input  logic                     reg_rst_pin_n,
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // AXI4-Lite slave
  // Address bits 1:0 are left unused, because every access is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  // Control values
  output logic                     ctrl_enable,
  output logic [9:0]               knot_gray0,
  output logic [4*(KNOTS-1)-1:0]   knot_shift,
  output logic [11:0]              frame_lines,

  // Sequencer events and position
  input  logic                     ev_not_ready,
  input  logic                     ev_early_frame,
  input  logic                     ev_long_line,
  input  logic                     ev_long_frame,
  input  logic                     ev_short_line,
  input  logic [11:0]              position_line,
  input  logic                     position_locked,

  // Engine writes seen by the sequencer
  output logic                     snoop_row_valid,
  output logic                     snoop_grid_valid,
  output logic [11:0]              snoop_addr,
  output logic [31:0]              snoop_data,

  // SRAM wrappers
  output logic [5:0]               tbl_enable,
  output logic                     tbl_write,
  output logic [9:0]               tbl_addr,
  output logic [63:0]              tbl_wdata,
  output logic [63:0]              tbl_mask,
  input  logic [5:0]               tbl_grant,
  input  logic [31:0]              tbl_rdata_row0,
  input  logic [31:0]              tbl_rdata_row1,
  input  logic [31:0]              tbl_rdata_row2,
  input  logic [31:0]              tbl_rdata_grid,
  input  logic [63:0]              tbl_rdata_col0,
  input  logic [63:0]              tbl_rdata_col1
);

  logic        req_tag;
  logic [5:0]  req_select;
  logic        req_high;
  logic        done_tag;
  logic        done_resp;
  logic [31:0] done_rdata;
  logic        clear_tag;
  logic [5:0]  clear_bits;
  logic        clear_seen_tag;
  logic [5:0]  status;
  logic        table_timeout;

  // Register domain
  dmc_axil_slave #(
    .KNOTS (KNOTS)
  ) u_slave (
    .s_axil_aclk     (s_axil_aclk),
    .reg_rst_n       (reg_rst_n),
    .reg_rst_pin_n   (reg_rst_pin_n),
    .s_axil_awaddr   (s_axil_awaddr[15:2]),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr[15:2]),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .ctrl_enable     (ctrl_enable),
    .knot_gray0      (knot_gray0),
    .knot_shift      (knot_shift),
    .frame_lines     (frame_lines),
    .req_tag         (req_tag),
    .req_write       (tbl_write),
    .req_select      (req_select),
    .req_high        (req_high),
    .req_word        (tbl_addr),
    .req_index       (snoop_addr),
    .req_wdata       (tbl_wdata),
    .req_mask        (tbl_mask),
    .done_tag        (done_tag),
    .done_resp       (done_resp),
    .done_rdata      (done_rdata),
    .clear_tag       (clear_tag),
    .clear_bits      (clear_bits),
    .clear_seen_tag  (clear_seen_tag),
    .status          (status),
    .position_line   (position_line),
    .position_locked (position_locked)
  );

  assign snoop_data = tbl_wdata[31:0];

  // Core domain
  dmc_table_engine u_engine (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .req_tag          (req_tag),
    .req_write        (tbl_write),
    .req_select       (req_select),
    .req_high         (req_high),
    .done_tag         (done_tag),
    .done_resp        (done_resp),
    .done_rdata       (done_rdata),
    .table_timeout    (table_timeout),
    .snoop_row_valid  (snoop_row_valid),
    .snoop_grid_valid (snoop_grid_valid),
    .tbl_enable       (tbl_enable),
    .tbl_grant        (tbl_grant),
    .tbl_rdata_row0   (tbl_rdata_row0),
    .tbl_rdata_row1   (tbl_rdata_row1),
    .tbl_rdata_row2   (tbl_rdata_row2),
    .tbl_rdata_grid   (tbl_rdata_grid),
    .tbl_rdata_col0   (tbl_rdata_col0),
    .tbl_rdata_col1   (tbl_rdata_col1)
  );

  dmc_axil_status u_status (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .clear_tag      (clear_tag),
    .clear_bits     (clear_bits),
    .clear_seen_tag (clear_seen_tag),
    .ev_not_ready   (ev_not_ready),
    .ev_early_frame (ev_early_frame),
    .ev_long_line   (ev_long_line),
    .ev_long_frame  (ev_long_frame),
    .ev_short_line  (ev_short_line),
    .table_timeout  (table_timeout),
    .status         (status)
  );

endmodule
