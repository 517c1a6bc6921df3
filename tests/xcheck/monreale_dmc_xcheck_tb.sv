// Four-state reset check of the top level

`timescale 1ns / 1ps

module monreale_dmc_xcheck_tb;

  localparam real CLK_PERIOD_NS = 9.43;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int RESET_EFFECT_EDGE = 3;
  localparam int BEATS = 4;
  localparam logic [1:0] OKAY = 2'b00;

  // Clocks
  // The register clock toggles on every rising edge of clk, so both rise
  // in the same time step.
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  int   core_edges = 0;
  int   register_edges = 0;

  always begin
    #(CLK_PERIOD_NS / 2.0);
    clk = !clk;
    if (clk) begin
      s_axil_aclk = !s_axil_aclk;
    end
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge s_axil_aclk) begin
    register_edges <= register_edges + 1;
  end

  // Device under test
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  monreale_dmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Failure count
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR clk cycle %0d: %s", core_edges, message);
    end
  endfunction

  // Watch the control outputs
  // Each domain is watched from the edge at which its reset takes effect,
  // because the outputs must already be low while the logic is in reset.
  int  checked_cycles = 0;
  bit  output_beat_seen = 1'b0;
  bit  read_response_seen = 1'b0;

  task automatic watch(string name, logic value);
    if ($isunknown(value)) begin
      error($sformatf("%s is %b", name, value));
    end
  endtask

  task automatic watch_bus(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      error($sformatf("%s is %b", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= RESET_EFFECT_EDGE) begin
      checked_cycles++;
      watch("m_axis_tvalid", m_axis_tvalid);
      watch("m_axis_tuser", m_axis_tuser);
      watch("m_axis_tlast", m_axis_tlast);
      watch_bus("scan_out", scan_out);
      if (output_beat_seen && $isunknown(m_axis_tdata)) begin
        error($sformatf("m_axis_tdata is %h after the first output beat", m_axis_tdata));
      end
    end
    if (register_edges >= RESET_EFFECT_EDGE) begin
      watch("s_axil_awready", s_axil_awready);
      watch("s_axil_wready", s_axil_wready);
      watch("s_axil_arready", s_axil_arready);
      watch("s_axil_bvalid", s_axil_bvalid);
      watch("s_axil_rvalid", s_axil_rvalid);
      watch_bus("s_axil_bresp", 8'(s_axil_bresp));
      watch_bus("s_axil_rresp", 8'(s_axil_rresp));
      if (read_response_seen && $isunknown(s_axil_rdata)) begin
        error($sformatf("s_axil_rdata is %h after the first read response", s_axil_rdata));
      end
    end
  end

  // Compare output beats with the input
  // CTRL.ENABLE stays at its reset value 0, so every beat passes unchanged.
  logic [63:0] sent_data [BEATS];
  int          output_beats = 0;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_beat_seen = 1'b1;
      if (output_beats >= BEATS) begin
        error("more output beats than input beats");
      end else begin
        if (m_axis_tdata !== (sent_data[output_beats] & 64'h3fff_ffff_3fff_ffff)) begin
          error($sformatf("output beat %0d is %h, expected %h", output_beats, m_axis_tdata,
                          sent_data[output_beats] & 64'h3fff_ffff_3fff_ffff));
        end
        if (m_axis_tuser !== (output_beats == 0)) begin
          error($sformatf("output beat %0d has TUSER %b", output_beats, m_axis_tuser));
        end
        if (m_axis_tlast !== (output_beats == BEATS - 1)) begin
          error($sformatf("output beat %0d has TLAST %b", output_beats, m_axis_tlast));
        end
      end
      output_beats++;
    end
  end

  // AXI4-Lite master
  // Inputs change at falling edges of clk, and a handshake is judged on
  // the ready or valid level seen in the low phase of s_axil_aclk.
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(negedge s_axil_aclk); while (s_axil_awready !== 1'b1);
    @(posedge s_axil_aclk);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(negedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
    response = s_axil_bresp;
    @(posedge s_axil_aclk);
    if (response !== OKAY) begin
      error($sformatf("write of 0x%h answered %b", address, response));
    end
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(negedge s_axil_aclk); while (s_axil_arready !== 1'b1);
    @(posedge s_axil_aclk);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    do @(negedge s_axil_aclk); while (s_axil_rvalid !== 1'b1);
    response = s_axil_rresp;
    data = s_axil_rdata;
    @(posedge s_axil_aclk);
    read_response_seen = 1'b1;
    if (response !== OKAY) begin
      error($sformatf("read of 0x%h answered %b", address, response));
    end
  endtask

  task automatic axil_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
      error($sformatf("read of 0x%h gave %h, expected %h", address, data, expected));
    end
  endtask

  // Stimulus
  logic [31:0] identity;
  logic [31:0] knot_expected;
  logic [31:0] table_word;

  initial begin
    $display("xcheck: both resets low, all inputs known");

    // Release each reset after its minimum length
    // Both pins are low from time 0, and the releases fall on falling edges
    // of clk, away from every rising edge of either clock.
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.2f ns", $realtime);
      end
      begin
        #(REGISTER_RESET_CYCLES * 2 * CLK_PERIOD_NS);
        s_axil_aresetn = 1'b1;
        $display("xcheck: s_axil_aresetn released at %0.2f ns", $realtime);
      end
    join

    // Let the sequencer finish the load of line 0
    repeat (60) @(posedge clk);

    // Write and read back a register
    // KNOT keeps a shift field only for the KNOTS - 1 intervals, and ID
    // gives KNOTS.
    $display("xcheck: register write and read");
    axil_read(16'h0000, identity);
    if (identity[31:16] !== 16'h444d || identity[7:0] !== 8'h02 || identity[15:8] < 3 || identity[15:8] > 5) begin
      error($sformatf("ID reads %h", identity));
    end
    knot_expected = 32'h0567_8123 & ~(32'hffff_f000 << (4 * (identity[15:8] - 1))) & 32'h0fff_f3ff;
    axil_write(16'h0008, 32'h0567_8123);
    axil_check(16'h0008, knot_expected);

    // Load the table words that the beats read
    // Uninitialized macro words would turn the data path unknown, so the
    // row word of line 0, the four grid nodes of the first cell and the
    // first 2 * BEATS column words are written.
    $display("xcheck: table writes");
    axil_write(16'h4000, 32'h0102_0304);
    axil_write(16'h8000, 32'h0000_0001);
    axil_write(16'h8004, 32'h0000_0002);
    axil_write(16'h8040, 32'h0000_0003);
    axil_write(16'h8044, 32'h0000_0004);
    for (int column = 0; column < 2 * BEATS; column++) begin
      axil_write(16'hc000 + 16'(8 * column), 32'h0000_0010 + 32'(column));
      axil_write(16'hc004 + 16'(8 * column), 32'h8080_8000);
    end
    axil_read(16'h8044, table_word);
    if (table_word !== 32'h0000_0004) begin
      error($sformatf("grid word 17 reads %h", table_word));
    end

    // Send one short line
    $display("xcheck: %0d beats", BEATS);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      sent_data[beat] = {2'b11, 30'(64'h1234_5678 * (beat + 1)), 2'b11, 30'(64'h0abc_def1 * (beat + 3))};
      s_axis_tdata = sent_data[beat];
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beat == 0;
      s_axis_tlast = beat == BEATS - 1;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    // Read status after the line
    repeat (30) @(posedge clk);
    axil_check(16'h0008, knot_expected);
    repeat (30) @(posedge clk);

    if (output_beats != BEATS) begin
      error($sformatf("%0d output beats, expected %0d", output_beats, BEATS));
    end
    $display("xcheck: %0d clk cycles checked, %0d output beats, %0d errors",
             checked_cycles, output_beats, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown or wrong");
    end
  end

  // Stop a run that hangs
  initial begin
    #(CLK_PERIOD_NS * 20000);
    $display("XCHECK FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
