// AXI4-Lite slave and control registers

module dmc_axil_slave #(
  parameter int KNOTS = 4
) (
  input  logic                     s_axil_aclk,
  input  logic                     reg_rst_n,
  input  logic                     reg_rst_pin_n,

  // AXI4-Lite slave
  input  logic [15:2]              s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [15:2]              s_axil_araddr,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  // Control registers
  output logic                     ctrl_enable,
  output logic [9:0]               knot_gray0,
  output logic [4*(KNOTS-1)-1:0]   knot_shift,
  output logic [11:0]              frame_lines,

  // Table request, held while pending
  output logic                     req_tag,
  output logic                     req_write,
  output logic [5:0]               req_select,
  output logic                     req_high,
  output logic [9:0]               req_word,
  output logic [11:0]              req_index,
  output logic [63:0]              req_wdata,
  output logic [63:0]              req_mask,
  input  logic                     done_tag,
  input  logic                     done_resp,
  input  logic [31:0]              done_rdata,

  // Status clear and readback
  output logic                     clear_tag,
  output logic [5:0]               clear_bits,
  input  logic                     clear_seen_tag,
  input  logic [5:0]               status,
  input  logic [11:0]              position_line,
  input  logic                     position_locked
);

  // Transaction state, one-hot
  logic        idle;
  logic        write_accept;
  logic        read_accept;
  logic        write_execute;
  logic        read_execute;
  logic        write_table;
  logic        read_table;
  logic        clear_wait;
  logic        bvalid;
  logic        rvalid;

  logic        response_error;
  logic [31:0] rdata;

  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  logic        stage_valid;
  logic [9:0]  stage_column;
  logic [31:0] stage_data;
  logic        stage_match;
  logic        req_staged;

  logic        register_hit;
  logic [2:0]  register_index;
  logic        column_window;
  logic        column_low;
  logic        table_access;
  logic        table_write;
  logic        status_hit;
  logic        write_ctrl;
  logic        write_knot;
  logic        write_frame;
  logic        table_done;
  logic        clear_done;
  logic [31:0] knot_word;
  logic [31:0] register_rdata;

  // Drive the bus from flops
  assign s_axil_awready = write_accept;
  assign s_axil_wready  = write_accept;
  assign s_axil_arready = read_accept;
  assign s_axil_bvalid  = bvalid;
  assign s_axil_bresp   = {response_error, 1'b0};
  assign s_axil_rvalid  = rvalid;
  assign s_axil_rresp   = {response_error, 1'b0};
  assign s_axil_rdata   = rdata;

  // Step through one transaction at a time
  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      idle          <= 1'b1;
      write_accept  <= 1'b0;
      read_accept   <= 1'b0;
      write_execute <= 1'b0;
      read_execute  <= 1'b0;
      write_table   <= 1'b0;
      read_table    <= 1'b0;
      clear_wait    <= 1'b0;
    end else begin
      // Take a complete write ahead of a read
      if (idle && s_axil_awvalid && s_axil_wvalid) begin
        idle         <= 1'b0;
        write_accept <= 1'b1;
      end else if (idle && s_axil_arvalid) begin
        idle        <= 1'b0;
        read_accept <= 1'b1;
      end

      if (write_accept) begin
        write_accept  <= 1'b0;
        write_execute <= 1'b1;
      end

      if (read_accept) begin
        read_accept  <= 1'b0;
        read_execute <= 1'b1;
      end

      // Send tables to the engine, answer the rest at once
      if (write_execute) begin
        write_execute <= 1'b0;
        if (table_write) begin
          write_table <= 1'b1;
        end else if (status_hit) begin
          clear_wait <= 1'b1;
        end
      end

      if (read_execute) begin
        read_execute <= 1'b0;
        if (table_access) begin
          read_table <= 1'b1;
        end
      end

      // Wait for the core
      if (write_table && table_done) begin
        write_table <= 1'b0;
      end

      if (read_table && table_done) begin
        read_table <= 1'b0;
      end

      if (clear_wait && clear_done) begin
        clear_wait <= 1'b0;
      end

      // Finish the response
      if (bvalid && s_axil_bready) begin
        idle <= 1'b1;
      end

      if (rvalid && s_axil_rready) begin
        idle <= 1'b1;
      end
    end
  end

  // Raise and drop the responses
  // The pin clears both at once, since AXI asks for BVALID and RVALID low during a
  // reset. At the first edges after its release reg_rst_n still holds them, so the
  // release needs no timing against s_axil_aclk.
  always_ff @(posedge s_axil_aclk or negedge reg_rst_pin_n) begin
    if (!reg_rst_pin_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else if (!reg_rst_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if ((write_execute && !table_write && !status_hit) || (write_table && table_done)
          || (clear_wait && clear_done)) begin
        bvalid <= 1'b1;
      end

      if ((read_execute && !table_access) || (read_table && table_done)) begin
        rvalid <= 1'b1;
      end

      if (bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
      end

      if (rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Capture the request
  always_ff @(posedge s_axil_aclk) begin
    if (write_accept) begin
      addr_q  <= s_axil_awaddr;
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end else if (read_accept) begin
      addr_q <= s_axil_araddr;
    end
  end

  // Decode the address
  assign register_hit   = addr_q[15:5] == 11'd0;
  assign register_index = addr_q[4:2];
  assign column_window  = addr_q[15:14] == 2'b11;

  assign req_select[0] = addr_q[15:12] == 4'b0100;
  assign req_select[1] = addr_q[15:12] == 4'b0101;
  assign req_select[2] = addr_q[15:12] == 4'b0110;
  assign req_select[3] = addr_q[15:12] == 4'b1000;
  assign req_select[4] = addr_q[15:13] == 3'b110 && !addr_q[3];
  assign req_select[5] = addr_q[15:13] == 3'b110 && addr_q[3];

  assign table_access = |req_select;
  assign column_low   = addr_q[15:13] == 3'b110 && !addr_q[2];
  assign table_write  = table_access && !column_low;
  assign status_hit   = register_hit && register_index == 3'd4;
  assign write_ctrl   = write_execute && register_hit && register_index == 3'd1;
  assign write_knot   = write_execute && register_hit && register_index == 3'd2;
  assign write_frame  = write_execute && register_hit && register_index == 3'd3;

  // Present the table access
  assign req_write = write_table;
  assign req_high  = addr_q[2];
  assign req_index = addr_q[13:2];
  assign req_word  = column_window ? {1'b0, addr_q[12:4]} : addr_q[11:2];
  assign req_wdata = {wdata_q, req_staged ? stage_data : wdata_q};
  assign req_mask  = {{32{1'b1}}, {32{!column_window || req_staged}}};

  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      req_tag <= 1'b0;
    end else if ((write_execute && table_write) || (read_execute && table_access)) begin
      req_tag <= !req_tag;
    end
  end

  assign table_done = done_tag == req_tag;

  // Stage the low half of a column word
  assign stage_match = stage_valid && stage_column == addr_q[12:3];

  always_ff @(posedge s_axil_aclk) begin
    if (write_execute) begin
      req_staged <= !column_low && column_window && stage_match;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (write_execute && column_low) begin
      stage_column <= addr_q[12:3];
      stage_data   <= wdata_q;
    end
  end

  // Empty the staging register only after an OKAY, so that a high half
  // answered SLVERR has no effect.
  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      stage_valid <= 1'b0;
    end else if (write_execute && column_low) begin
      stage_valid <= 1'b1;
    end else if (write_table && table_done && req_staged && !done_resp) begin
      stage_valid <= 1'b0;
    end
  end

  // Clear status bits in the core
  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      clear_tag <= 1'b0;
    end else if (write_execute && status_hit) begin
      clear_tag <= !clear_tag;
    end
  end

  assign clear_bits = wdata_q[5:0] & {6{wstrb_q[0]}};
  assign clear_done = clear_seen_tag == clear_tag;

  // Write the control registers by byte
  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl && wstrb_q[0]) begin
      ctrl_enable <= wdata_q[0];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      knot_gray0[7:0] <= 8'd0;
    end else if (write_knot && wstrb_q[0]) begin
      knot_gray0[7:0] <= wdata_q[7:0];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      knot_gray0[9:8] <= 2'd0;
    end else if (write_knot && wstrb_q[1]) begin
      knot_gray0[9:8] <= wdata_q[9:8];
    end
  end

  // Limit every shift to 9
  for (genvar k = 0; k < KNOTS - 1; k++) begin : g_shift
    localparam int LOW = 12 + 4 * k;

    always_ff @(posedge s_axil_aclk) begin
      if (!reg_rst_n) begin
        knot_shift[4*k +: 4] <= 4'd8;
      end else if (write_knot && wstrb_q[LOW / 8]) begin
        knot_shift[4*k +: 4] <= wdata_q[LOW +: 4] > 4'd9 ? 4'd9 : wdata_q[LOW +: 4];
      end
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      frame_lines[7:0] <= 8'h70;
    end else if (write_frame && wstrb_q[0]) begin
      frame_lines[7:0] <= wdata_q[7:0];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      frame_lines[11:8] <= 4'h8;
    end else if (write_frame && wstrb_q[1]) begin
      frame_lines[11:8] <= wdata_q[11:8];
    end
  end

  // Select the register page word
  assign knot_word = 32'({knot_shift, 2'b00, knot_gray0});

  always_comb begin
    register_rdata = 32'd0;
    if (register_hit) begin
      case (register_index)
        3'd0:    register_rdata = {16'h444D, 8'(KNOTS), 8'h02};
        3'd1:    register_rdata = {31'd0, ctrl_enable};
        3'd2:    register_rdata = knot_word;
        3'd3:    register_rdata = {20'd0, frame_lines};
        3'd4:    register_rdata = {26'd0, status};
        3'd5:    register_rdata = {position_locked, 19'd0, position_line};
        default: register_rdata = 32'd0;
      endcase
    end
  end

  // Load the read response
  always_ff @(posedge s_axil_aclk) begin
    if (read_execute && !table_access) begin
      rdata <= register_rdata;
    end else if (read_table && table_done) begin
      rdata <= done_rdata;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!reg_rst_n) begin
      response_error <= 1'b0;
    end else if (write_execute || read_execute) begin
      response_error <= 1'b0;
    end else if ((write_table || read_table) && table_done) begin
      response_error <= done_resp;
    end
  end

endmodule
