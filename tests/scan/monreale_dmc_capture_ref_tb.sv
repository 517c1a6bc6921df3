// Scan capture reference testbench

`timescale 1ns / 1ps

// The flip-flops and the testbench both write the state array, always with non-blocking
// assignments, so that a deposit and a clock edge never overtake each other.
package capture_reference;
  localparam int MAX_FLOPS = 8192;
  /* verilator lint_off MULTIDRIVEN */
  bit state[MAX_FLOPS];
  /* verilator lint_on MULTIDRIVEN */
endpackage

// Flip-flop of the reference netlist, its state held where the testbench can set and read it
module capture_reference_flop #(
  parameter int INDEX = 0
) (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      capture_reference::state[INDEX] <= 1'b0;
    end else begin
      capture_reference::state[INDEX] <= D;
    end
  end

  assign Q = capture_reference::state[INDEX];
endmodule

module monreale_dmc_capture_ref_tb;

  localparam int CHAINS = 8;

  // Tester pins
  `include "capture_pins.svh"

  monreale_dmc reference (.*);

  // Stimulus, chain map and state
  int patterns;
  int cycles;
  int flops;
  int replay = 1;
  logic [7:0] load_stream[];
  logic [151:0] capture_inputs[];
  int chain_length[CHAINS];
  int chain_flop[CHAINS][];
  bit current[];
  logic [107:0] strobed;

  // Run one tester cycle from the input window to the next one
  task automatic tick(input bit strobe);
    #15;
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    #10;
    if (strobe) begin
      strobed = {m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready, s_axil_wready,
                 s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};
    end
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
    scan_in = '0;
    {s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast} = '0;
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready} = '0;
    {s_axil_araddr, s_axil_arvalid, s_axil_rready} = '0;
  endtask

  // Set every flip-flop of the reference
  task automatic deposit();
    for (int flop = 0; flop < flops; flop++) begin
      /* verilator lint_off INITIALDLY */
      capture_reference::state[flop] <= current[flop];
      /* verilator lint_on INITIALDLY */
    end
  endtask

  // Move every chain one position on, as a load edge does
  function automatic void shift_chains(logic [7:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = chain_length[chain] - 1; position > 0; position--) begin
        current[chain_flop[chain][position]] = current[chain_flop[chain][position - 1]];
      end
      current[chain_flop[chain][0]] = bits[chain];
    end
  endfunction

  task automatic fail(string message);
    $display("scan-capture: FAIL: reference: %s", message);
    $finish;
  endtask

  initial begin
    string load_file;
    string capture_file;
    string map_file;
    string state_file;
    string outputs_file;
    int handle;
    int state_handle;
    int outputs_handle;
    int chain;
    int length;

    // Read the stimulus and the chain map
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("flops=%d", flops) || !$value$plusargs("load=%s", load_file) ||
        !$value$plusargs("capture=%s", capture_file) || !$value$plusargs("map=%s", map_file) ||
        !$value$plusargs("state=%s", state_file) || !$value$plusargs("outputs=%s", outputs_file)) begin
      fail("missing plusargs");
    end
    void'($value$plusargs("replay=%d", replay));
    if (flops <= 0 || flops > capture_reference::MAX_FLOPS || patterns <= 0 || cycles <= 0) begin
      fail($sformatf("%0d flip-flops, %0d patterns, %0d cycles", flops, patterns, cycles));
    end
    load_stream = new[(patterns + 1) * cycles];
    capture_inputs = new[patterns];
    current = new[flops];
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
    handle = $fopen(map_file, "r");
    if (handle == 0) fail({"cannot open ", map_file});
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(handle, "%d %d", chain, length) != 2 || chain != line || length <= 0 || length > cycles) begin
        fail({"bad chain header in ", map_file});
      end
      chain_length[chain] = length;
      chain_flop[chain] = new[length];
      for (int position = 0; position < length; position++) begin
        if ($fscanf(handle, "%d", chain_flop[chain][position]) != 1 || chain_flop[chain][position] < 0 ||
            chain_flop[chain][position] >= flops) begin
          fail($sformatf("bad entry for chain %0d position %0d in %s", chain, position, map_file));
        end
      end
    end
    $fclose(handle);
    state_handle = $fopen(state_file, "w");
    outputs_handle = $fopen(outputs_file, "w");
    if (state_handle == 0 || outputs_handle == 0) fail("cannot write the results");
    $display("scan-capture: reference: %0d flip-flops, %0d patterns of %0d load cycles, SRAM history %s",
             flops, patterns, cycles, replay ? "replayed" : "left out");

    // Start from the state that the capture run starts from
    // Every flip-flop and SRAM word is 0 (Verilator --x-initial 0), and the first load
    // begins in the input window after time 0.
    foreach (current[flop]) current[flop] = 1'b0;
    #5;

    for (int pattern = 0; pattern < patterns; pattern++) begin

      // Replay each load edge for the SRAMs
      // The flip-flops take the chain state of that cycle, so that the macros see the
      // addresses, enables and data that the capture run gives them while it shifts.
      // Without the replay (+replay=0) the macros see no load at all, which shows the
      // flip-flops whose capture depends on that history.
      for (int cycle = 0; cycle < cycles; cycle++) begin
        hold_inputs();
        if (replay != 0) begin
          deposit();
          tick(1'b0);
        end
        shift_chains(load_stream[pattern * cycles + cycle]);
      end

      // Capture from the loaded state
      deposit();
      scan_en = 1'b0;
      {rst_n, s_axil_aresetn, scan_in, s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast,
       s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
       s_axil_araddr, s_axil_arvalid, s_axil_rready} = capture_inputs[pattern][149:0];
      tick(1'b1);
      for (int flop = 0; flop < flops; flop++) begin
        current[flop] = capture_reference::state[flop];
        $fwrite(state_handle, "%0d", current[flop]);
      end
      $fwrite(state_handle, "\n");
      $fwrite(outputs_handle, "%h\n", strobed);
      $display("scan-capture: reference: pattern %0d captured (rst_n %b, s_axil_aresetn %b)",
               pattern, rst_n, s_axil_aresetn);
    end

    $fclose(state_handle);
    $fclose(outputs_handle);
    $display("scan-capture: reference: done at %0t", $time);
    $finish;
  end

endmodule
