// Status register

module dmc_axil_status (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       clear_tag,
  input  logic [5:0] clear_bits,
  output logic       clear_seen_tag,
  input  logic       ev_not_ready,
  input  logic       ev_early_frame,
  input  logic       ev_long_line,
  input  logic       ev_long_frame,
  input  logic       table_timeout,
  input  logic       ev_short_line,
  output logic [5:0] status
);

  logic       clearing;
  logic [5:0] clear_mask;
  logic [5:0] events;

  // Clear once per tag change
  // The copy of the tag needs no reset, because it settles one cycle after
  // the tag does. A tag change caused by the register reset clears nothing.
  always_ff @(posedge clk) begin
    clear_seen_tag <= clear_tag;
  end

  assign clearing   = reg_rst_n && clear_tag != clear_seen_tag;
  assign clear_mask = clearing ? clear_bits : 6'd0;
  assign events     = {ev_short_line, table_timeout, ev_long_frame, ev_long_line, ev_early_frame, ev_not_ready};

  // Let an event win over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= 6'd0;
    end else begin
      status <= (status & ~clear_mask) | events;
    end
  end

endmodule
