// Scan capture testbench

`timescale 1ns / 1ps

module monreale_dmc_capture_tb;

  // Tester pins
  `include "capture_pins.svh"

  monreale_dmc dut (.*);

  // Stimulus and what the pins showed
  int patterns;
  int cycles;
  logic [7:0] load_stream[];
  logic [151:0] capture_inputs[];
  logic [7:0] unloaded[];
  logic [107:0] strobed;

  // Run one tester cycle from the input window to the next one
  // Inputs change at 5 ns, inside the window after the rising edge, the clocks fall
  // at 20 ns, outputs are strobed at 30 ns and both clock pins rise together at 40 ns.
  task automatic tick(output logic [7:0] scan_bits);
    #15;
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    #10;
    scan_bits = scan_out;
    strobed = {m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready, s_axil_wready,
               s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};
    #10;
    clk = 1'b1;
    s_axil_aclk = 1'b1;
    #5;
  endtask

  // Drive the held inputs of load and unload
  task automatic hold_inputs();
    scan_en = 1'b1;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    {s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast} = '0;
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready} = '0;
    {s_axil_araddr, s_axil_arvalid, s_axil_rready} = '0;
  endtask

  task automatic fail(string message);
    $display("scan-capture: FAIL: capture run: %s", message);
    $finish;
  endtask

  initial begin
    string load_file;
    string capture_file;
    string unload_file;
    string outputs_file;
    int handle;
    int outputs_handle;
    logic [7:0] ignored;

    // Read the stimulus
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("load=%s", load_file) || !$value$plusargs("capture=%s", capture_file) ||
        !$value$plusargs("unload=%s", unload_file) || !$value$plusargs("outputs=%s", outputs_file)) begin
      fail("missing plusargs");
    end
    if (patterns <= 0 || cycles <= 0) fail($sformatf("%0d patterns, %0d cycles", patterns, cycles));
    load_stream = new[(patterns + 1) * cycles];
    unloaded = new[(patterns + 1) * cycles];
    capture_inputs = new[patterns];
    handle = $fopen(load_file, "r");
    if (handle == 0) fail({"cannot open ", load_file});
    foreach (load_stream[step]) begin
      if ($fscanf(handle, "%h", load_stream[step]) != 1) fail({"short file ", load_file});
    end
    $fclose(handle);
    handle = $fopen(capture_file, "r");
    if (handle == 0) fail({"cannot open ", capture_file});
    foreach (capture_inputs[pattern]) begin
      if ($fscanf(handle, "%h", capture_inputs[pattern]) != 1) fail({"short file ", capture_file});
    end
    $fclose(handle);
    outputs_handle = $fopen(outputs_file, "w");
    if (outputs_handle == 0) fail({"cannot write ", outputs_file});
    $display("scan-capture: capture run: %0d patterns of %0d load cycles, test_mode 1 throughout", patterns, cycles);

    #5;
    for (int pattern = 0; pattern <= patterns; pattern++) begin

      // Load this pattern and unload the last one
      for (int cycle = 0; cycle < cycles; cycle++) begin
        hold_inputs();
        scan_in = load_stream[pattern * cycles + cycle];
        tick(unloaded[pattern * cycles + cycle]);
      end
      if (pattern == patterns) break;

      // Capture with scan_en low and the pattern's inputs
      scan_en = 1'b0;
      {rst_n, s_axil_aresetn, scan_in, s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast,
       s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
       s_axil_araddr, s_axil_arvalid, s_axil_rready} = capture_inputs[pattern][149:0];
      tick(ignored);
      $fwrite(outputs_handle, "%h\n", strobed);
      $display("scan-capture: capture run: pattern %0d loaded and captured (rst_n %b, s_axil_aresetn %b)",
               pattern, rst_n, s_axil_aresetn);
    end
    $fclose(outputs_handle);

    // Write what scan_out showed before each load edge
    handle = $fopen(unload_file, "w");
    if (handle == 0) fail({"cannot write ", unload_file});
    foreach (unloaded[step]) $fwrite(handle, "%h\n", unloaded[step]);
    $fclose(handle);
    $display("scan-capture: capture run: done at %0t", $time);
    $finish;
  end

endmodule
