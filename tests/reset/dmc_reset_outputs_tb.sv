// Output controls through resets

module dmc_reset_outputs_tb;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] ID_NAME = 16'h444D;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int MINIMUM_LOW_CYCLES = 4;
  localparam int BLANKING_CYCLES = 48;
  localparam int MINIMUM_COVERED_FALLS = 3;
  localparam real WATCHDOG_NS = 5.0e6;
  localparam real SETTLE_NS = 0.001;

  // Reset kinds
  localparam int CORE_ALONE = 0;
  localparam int REGISTER_ALONE = 1;
  localparam int BOTH = 2;

  // Fall targets
  localparam int ANY_STATE = 0;
  localparam int STREAM_VALID = 1;
  localparam int STREAM_USER = 2;
  localparam int STREAM_LAST = 3;
  localparam int WRITE_RESPONSE_PENDING = 4;
  localparam int READ_RESPONSE_PENDING = 5;

  // Clocks
  real period_ns = 9.43;
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        s_axil_aclk = ~s_axil_aclk;
    end
  end

  // Device under test
  logic rst_n = 1'b1;
  logic s_axil_aresetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // Verdict
  int reset_number = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (at %0.3f ns, reset %0d)", reason, $realtime, reset_number);
    $fatal(1);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Check the output controls
  bit armed = 0;
  longint judgements = 0;

  function automatic void judge();
    judgements++;

    // Judge the stream controls in core reset
    if (rst_n === 1'b0 && (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0))
      fail($sformatf("check (a): m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b while rst_n is low",
                     m_axis_tvalid, m_axis_tuser, m_axis_tlast));

    // Judge TUSER and TLAST without TVALID
    if (m_axis_tvalid === 1'b0 && (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0))
      fail($sformatf("check (b): m_axis_tuser %b, m_axis_tlast %b while m_axis_tvalid is low",
                     m_axis_tuser, m_axis_tlast));

    // Judge the responses in register reset
    if (s_axil_aresetn === 1'b0 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail($sformatf("check (c): s_axil_bvalid %b, s_axil_rvalid %b while s_axil_aresetn is low",
                     s_axil_bvalid, s_axil_rvalid));
  endfunction

  // Judge 1 ps after every change of a pin or control
  // The delay lets the clears that a pin edge starts settle in the same time step,
  // since the order of processes within it is free.
  initial begin
    wait (armed);
    judge();
    forever begin
      @(rst_n or s_axil_aresetn or m_axis_tvalid or m_axis_tuser or m_axis_tlast
        or s_axil_bvalid or s_axil_rvalid);
      #(SETTLE_NS);
      judge();
    end
  end

  // Stream short lines and frames
  // One line in four keeps the 48 idle cycles of blanking. The others follow at
  // once, so that TUSER and TLAST beats are dense, which only costs NOT_READY.
  bit started = 0;
  longint stream_beats = 0;

  initial begin
    int lines;
    int beats;
    int idle;
    wait (started);
    forever begin
      lines = $urandom_range(1, 3);
      for (int line = 0; line < lines; line++) begin
        beats = $urandom_range(1, 8);

        // Send the beats of a line
        for (int beat = 0; beat < beats; beat++) begin
          @(posedge clk);
          s_axis_tdata <= {$urandom, $urandom};
          s_axis_tvalid <= 1'b1;
          s_axis_tuser <= (line == 0 && beat == 0);
          s_axis_tlast <= (beat == beats - 1);
          stream_beats++;
        end

        // Leave the line gap
        idle = ($urandom_range(0, 3) == 0) ? BLANKING_CYCLES : $urandom_range(0, 2);
        repeat (idle) begin
          @(posedge clk);
          s_axis_tvalid <= 1'b0;
          s_axis_tuser <= 1'b0;
          s_axis_tlast <= 1'b0;
        end
      end
    end
  end

  // Register access steps
  typedef enum int {
    START_WRITE, WRITE_ADDRESS, WAIT_WRITE_RESPONSE, TAKE_WRITE_RESPONSE,
    READ_ADDRESS, WAIT_READ_RESPONSE, TAKE_READ_RESPONSE
  } access_step;

  access_step step = START_WRITE;
  int hold_cycles = 0;
  int writes_done = 0;
  int reads_done = 0;

  // Write CTRL and read ID in turn, holding off each response
  // A register reset drops the access at once, and the next one starts at the
  // first edge after the pin rises.
  always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
    if (!s_axil_aresetn) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      step <= START_WRITE;
    end else if (started) begin
      case (step)
        START_WRITE: begin
          s_axil_awaddr <= CTRL_ADDRESS;
          s_axil_awvalid <= 1'b1;
          s_axil_wdata <= 32'($urandom_range(0, 1));
          s_axil_wstrb <= 4'hF;
          s_axil_wvalid <= 1'b1;
          step <= WRITE_ADDRESS;
        end

        WRITE_ADDRESS: begin
          if (s_axil_awready)
            s_axil_awvalid <= 1'b0;
          if (s_axil_wready)
            s_axil_wvalid <= 1'b0;
          if ((s_axil_awready || !s_axil_awvalid) && (s_axil_wready || !s_axil_wvalid)) begin
            hold_cycles <= $urandom_range(2, 40);
            step <= WAIT_WRITE_RESPONSE;
          end
        end

        WAIT_WRITE_RESPONSE: begin
          if (s_axil_bvalid && hold_cycles == 0) begin
            s_axil_bready <= 1'b1;
            step <= TAKE_WRITE_RESPONSE;
          end else if (s_axil_bvalid) begin
            hold_cycles <= hold_cycles - 1;
          end
        end

        TAKE_WRITE_RESPONSE: begin
          if (s_axil_bvalid) begin
            if (s_axil_bresp != OKAY)
              fail($sformatf("CTRL write answered %b", s_axil_bresp));
            s_axil_bready <= 1'b0;
            writes_done <= writes_done + 1;
            s_axil_araddr <= ID_ADDRESS;
            s_axil_arvalid <= 1'b1;
            step <= READ_ADDRESS;
          end
        end

        READ_ADDRESS: begin
          if (s_axil_arready) begin
            s_axil_arvalid <= 1'b0;
            hold_cycles <= $urandom_range(2, 40);
            step <= WAIT_READ_RESPONSE;
          end
        end

        WAIT_READ_RESPONSE: begin
          if (s_axil_rvalid && hold_cycles == 0) begin
            s_axil_rready <= 1'b1;
            step <= TAKE_READ_RESPONSE;
          end else if (s_axil_rvalid) begin
            hold_cycles <= hold_cycles - 1;
          end
        end

        TAKE_READ_RESPONSE: begin
          if (s_axil_rvalid) begin
            if (s_axil_rresp != OKAY || s_axil_rdata[31:16] != ID_NAME)
              fail($sformatf("ID read answered %b with 0x%08h", s_axil_rresp, s_axil_rdata));
            s_axil_rready <= 1'b0;
            reads_done <= reads_done + 1;
            step <= START_WRITE;
          end
        end

        default: step <= START_WRITE;
      endcase
    end
  end

  // Falls and what they met
  int falls[3];
  int core_falls = 0;
  int register_falls = 0;
  int falls_with_valid = 0;
  int falls_with_user = 0;
  int falls_with_last = 0;
  int falls_with_write_response = 0;
  int falls_with_read_response = 0;

  // Pick a phase from 1 ns after a clk edge to 0.4 ns before the next
  function automatic real random_phase();
    return 1.0 + (period_ns - 1.4) * $urandom_range(0, 1000) / 1000.0;
  endfunction

  // Pick a low time of at least the minimum
  function automatic real random_low_time(real clock_ns);
    return (MINIMUM_LOW_CYCLES + $urandom_range(0, 6)) * clock_ns
           + clock_ns * $urandom_range(0, 999) / 1000.0;
  endfunction

  function automatic string stream_state();
    return $sformatf("tvalid %b tuser %b tlast %b", m_axis_tvalid, m_axis_tuser, m_axis_tlast);
  endfunction

  function automatic string register_state();
    return $sformatf("bvalid %b rvalid %b", s_axil_bvalid, s_axil_rvalid);
  endfunction

  // Pulse the core reset
  task automatic pulse_core(real delay_ns, real low_ns);
    #(delay_ns);
    core_falls++;
    falls_with_valid += int'(m_axis_tvalid === 1'b1);
    falls_with_user += int'(m_axis_tuser === 1'b1);
    falls_with_last += int'(m_axis_tlast === 1'b1);
    note($sformatf("reset %0d: rst_n falls for %0.2f cycles (%s)", reset_number, low_ns / period_ns,
                   stream_state()));
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Pulse the register reset
  task automatic pulse_register(real delay_ns, real low_ns);
    #(delay_ns);
    register_falls++;
    falls_with_write_response += int'(s_axil_bvalid === 1'b1);
    falls_with_read_response += int'(s_axil_rvalid === 1'b1);
    note($sformatf("reset %0d: s_axil_aresetn falls for %0.2f cycles (%s)", reset_number,
                   low_ns / (2.0 * period_ns), register_state()));
    s_axil_aresetn = 1'b0;
    #(low_ns);
    s_axil_aresetn = 1'b1;
  endtask

  function automatic bit target_met(int target);
    case (target)
      STREAM_VALID: return m_axis_tvalid === 1'b1;
      STREAM_USER: return m_axis_tuser === 1'b1;
      STREAM_LAST: return m_axis_tlast === 1'b1;
      WRITE_RESPONSE_PENDING: return s_axil_bvalid === 1'b1;
      READ_RESPONSE_PENDING: return s_axil_rvalid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // Pick what a fall of this kind should meet
  function automatic int random_target(int kind);
    case (kind)
      CORE_ALONE: return $urandom_range(ANY_STATE, STREAM_LAST);
      REGISTER_ALONE: return ($urandom_range(0, 2) == 0) ? ANY_STATE : $urandom_range(4, 5);
      default: return $urandom_range(ANY_STATE, READ_RESPONSE_PENDING);
    endcase
  endfunction

  // Run the resets
  int seed = 1;
  int reset_count = 90;
  int kinds[];

  initial begin
    int swap;
    int other;
    int target;
    int waited;
    real phase;
    real core_delay;
    real register_delay;
    string names[3] = '{"rst_n alone", "s_axil_aresetn alone", "both"};

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    void'($urandom(seed));
    note($sformatf("start, seed %0d, clk period %0.3f ns, %0d resets", seed, period_ns, reset_count));

    // Apply the first reset of both domains
    repeat (3) @(posedge clk);
    #(random_phase());
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    #(SETTLE_NS);
    armed = 1;
    note("first reset of both domains, checks armed");
    #(random_low_time(2.0 * period_ns));
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    started = 1;

    // Shuffle an equal share of each kind
    kinds = new[reset_count];
    for (int i = 0; i < reset_count; i++)
      kinds[i] = i % 3;
    for (int i = reset_count - 1; i > 0; i--) begin
      other = $urandom_range(0, i);
      swap = kinds[i];
      kinds[i] = kinds[other];
      kinds[other] = swap;
    end

    for (int i = 0; i < reset_count; i++) begin
      reset_number = i + 1;
      falls[kinds[i]]++;

      // Let traffic refill the pipeline
      repeat ($urandom_range(16, 120)) @(posedge clk);

      // Wait for a state that the fall should meet
      target = random_target(kinds[i]);
      phase = random_phase();
      waited = 0;
      do begin
        @(posedge clk);
        #(phase);
        waited++;
      end while (!target_met(target) && waited < 2000);

      // Apply the reset from here
      // Half of the paired resets fall together, the others up to three clk
      // cycles apart in either order.
      case (kinds[i])
        CORE_ALONE: pulse_core(0.0, random_low_time(period_ns));
        REGISTER_ALONE: pulse_register(0.0, random_low_time(2.0 * period_ns));
        default: begin
          core_delay = 0.0;
          register_delay = 0.0;
          if ($urandom_range(0, 1) == 1) begin
            if ($urandom_range(0, 1) == 1)
              core_delay = 3.0 * period_ns * $urandom_range(1, 1000) / 1000.0;
            else
              register_delay = 3.0 * period_ns * $urandom_range(1, 1000) / 1000.0;
          end
          fork
            pulse_core(core_delay, random_low_time(period_ns));
            pulse_register(register_delay, random_low_time(2.0 * period_ns));
          join
        end
      endcase

      if (reset_number % 10 == 0)
        note($sformatf("%0d of %0d resets done, %0d beats sent, %0d writes and %0d reads completed, %0d judgements",
                       reset_number, reset_count, stream_beats, writes_done, reads_done, judgements));
    end

    // Let the last reset clear
    repeat (60) @(posedge clk);

    // Report the falls
    for (int kind = 0; kind < 3; kind++)
      note($sformatf("%0d resets of %s", falls[kind], names[kind]));
    note($sformatf("rst_n fell %0d times, on TVALID %0d, TUSER %0d, TLAST %0d", core_falls,
                   falls_with_valid, falls_with_user, falls_with_last));
    note($sformatf("s_axil_aresetn fell %0d times, on BVALID %0d, RVALID %0d", register_falls,
                   falls_with_write_response, falls_with_read_response));
    note($sformatf("%0d beats sent, %0d writes and %0d reads completed, %0d judgements",
                   stream_beats, writes_done, reads_done, judgements));

    // Require the states that the checks are for
    if (falls_with_valid < MINIMUM_COVERED_FALLS || falls_with_user < MINIMUM_COVERED_FALLS
        || falls_with_last < MINIMUM_COVERED_FALLS)
      fail("too few core resets fell on an output beat");
    if (falls_with_write_response < MINIMUM_COVERED_FALLS || falls_with_read_response < MINIMUM_COVERED_FALLS)
      fail("too few register resets fell on a pending response");
    if (writes_done == 0 || reads_done == 0)
      fail("no register access completed");

    $display("BENCH PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

endmodule
