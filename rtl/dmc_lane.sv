// Pixel lane

module dmc_lane #(
  parameter int KNOTS = 4,
  parameter int LANE = 0,
  localparam int RW = (KNOTS == 3) ? 10 : (KNOTS == 4) ? 8 : 6,
  localparam int GW = (KNOTS == 3) ? 8 : (KNOTS == 4) ? 6 : 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  // Only lane 0 drives the output controls, which the pin clears
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     rst_pin_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic                     in_user,
  input  logic                     in_last,
  input  logic [29:0]              in_pixel,

  input  logic                     line_go,
  input  logic [KNOTS*RW-1:0]      line_row,
  input  logic [5:0]               line_wy,
  input  logic                     line_slot,
  input  logic [9:0]               frame_gray0,
  input  logic [4*(KNOTS-1)-1:0]   frame_shift,

  output logic                     rd_enable,
  output logic [19:0]              rd_index,
  input  logic [4*KNOTS*GW-1:0]    rd_data,

  output logic                     col_hold,
  output logic                     col_read,
  output logic [8:0]               col_addr,
  // Column words carry an unused profile bit when KNOTS is 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              col_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     out_valid,
  output logic                     out_user,
  output logic                     out_last,
  output logic [29:0]              out_pixel
);

  localparam int NODE_BITS = KNOTS * GW;
  localparam int PW = (KNOTS == 3) ? 13 : (KNOTS == 4) ? 10 : 8;
  localparam int A = (KNOTS == 3) ? 11 : (KNOTS == 4) ? 6 : 2;
  localparam int LW = (KNOTS > 4) ? 3 : 2;
  localparam int SW = 4 * (KNOTS - 1);

  // Stage control
  logic [11:1] valid;
  logic [12:1] stage_clk;
  logic        expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], in_valid};
    end
  end

  // Carry the beat controls to the output
  // The top takes the output controls from lane 0 only, so lane 1 builds no
  // copy and ties its own outputs low.
  if (LANE == 0) begin : g_controls
    logic        valid_out;
    logic        user_out;
    logic        last_out;
    logic [11:1] user;
    logic [11:1] last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        user <= '0;
        last <= '0;
      end else begin
        user <= {user[10:1], in_valid && in_user};
        last <= {last[10:1], in_valid && in_last};
      end
    end

    // Clear the output controls from the pin
    // AXI4-Stream asks for TVALID low during a reset, so the pin clears them at once.
    // At the first edges after its release rst_n still holds them, so the release
    // needs no timing against clk.
    always_ff @(posedge clk or negedge rst_pin_n) begin
      if (!rst_pin_n) begin
        valid_out <= 1'b0;
        user_out <= 1'b0;
        last_out <= 1'b0;
      end else if (!rst_n) begin
        valid_out <= 1'b0;
        user_out <= 1'b0;
        last_out <= 1'b0;
      end else begin
        valid_out <= valid[11];
        user_out <= user[11];
        last_out <= last[11];
      end
    end

    assign out_valid = valid_out;
    assign out_user = user_out;
    assign out_last = last_out;
  end else begin : g_no_controls
    assign out_valid = 1'b0;
    assign out_user = 1'b0;
    assign out_last = 1'b0;
  end

  // Gate each stage with the valid bit in front of it
  for (genvar n = 1; n <= 12; n++) begin : g_stage_gate
    logic stage_enable;

    assign stage_enable = (n == 1) ? in_valid : valid[n - 1];

    dmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // R1: beat and beat index
  logic [29:0] r1_pixel;
  logic [8:0]  r1_beat;
  logic        r1_start;
  logic        line_begin;
  logic [8:0]  beat_next;

  // The first beat after a reset or a TLAST beat starts a line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
    end else if (in_valid) begin
      expect_first <= in_last;
    end
  end

  assign line_begin = in_user || expect_first;

  // Count beats and saturate at 511
  always_comb begin
    if (line_begin) begin
      beat_next = '0;
    end else if (&r1_beat) begin
      beat_next = r1_beat;
    end else begin
      beat_next = r1_beat + 9'd1;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    r1_pixel <= in_pixel;
    r1_beat <= beat_next;
    r1_start <= line_begin;
  end

  // Latch the line values
  // The held values belong to the beat in R2. The line-start beat in R1
  // still takes the incoming values, so the held ones are bypassed there.
  logic              line_clk2;
  logic              held_go;
  logic              held_slot;
  logic [KNOTS*RW-1:0] held_row;
  logic [5:0]        held_wy;
  logic [9:0]        held_gray0;
  logic [SW-1:0]     held_shift;

  dmc_clock_gate u_line_gate2 (
    .clk         (clk),
    .enable      (valid[1] && r1_start),
    .test_enable (scan_en),
    .gated_clk   (line_clk2)
  );

  always_ff @(posedge line_clk2) begin
    held_go <= line_go;
    held_slot <= line_slot;
    held_row <= line_row;
    held_wy <= line_wy;
    held_gray0 <= frame_gray0;
    held_shift <= frame_shift;
  end

  // Address the register file and the column macro
  logic       line_correct;
  logic       slot;
  logic [3:0] node_column;
  logic [3:0] node_column_next;

  assign line_correct = r1_start ? line_go : held_go;
  assign slot = r1_start ? line_slot : held_slot;
  assign node_column = r1_beat[8:5];
  assign node_column_next = node_column + 4'd1;

  assign rd_enable = valid[1];
  assign rd_index = {!slot, node_column_next, !slot, node_column, slot, node_column_next, slot, node_column};
  assign col_hold = valid[1];
  assign col_read = valid[1];
  assign col_addr = r1_beat;

  // R2
  logic [29:0] r2_pixel;
  logic [4:0]  r2_column;
  logic        r2_start;
  logic        r2_correct;

  always_ff @(posedge stage_clk[2]) begin
    r2_pixel <= r1_pixel;
    r2_column <= r1_beat[4:0];
    r2_start <= r1_start;
    r2_correct <= line_correct && r1_beat < 9'd480;
  end

  // Place the knots of the line
  logic [11:0] knot_next [KNOTS];

  always_comb begin
    knot_next[0] = {2'b00, held_gray0};
    for (int k = 1; k < KNOTS; k++) begin
      knot_next[k] = knot_next[k - 1] + (12'd1 << held_shift[4 * (k - 1) +: 4]);
    end
  end

  // Line values for the beat in R3
  logic                line_clk3;
  logic [12*KNOTS-1:0] r3_knot;
  logic [SW-1:0]       r3_left;
  logic [KNOTS*RW-1:0] r3_row;

  dmc_clock_gate u_line_gate3 (
    .clk         (clk),
    .enable      (valid[2] && r2_start),
    .test_enable (scan_en),
    .gated_clk   (line_clk3)
  );

  always_ff @(posedge line_clk3) begin
    for (int k = 0; k < KNOTS; k++) begin
      r3_knot[12 * k +: 12] <= knot_next[k];
    end
    for (int k = 0; k < KNOTS - 1; k++) begin
      r3_left[4 * k +: 4] <= 4'd9 - held_shift[4 * k +: 4];
    end
    r3_row <= held_row;
  end

  // R3: capture row at the column macro pins
  logic [29:0]         r3_pixel;
  logic [4:0]          r3_column;
  logic                r3_correct;
  logic [KNOTS*PW-1:0] r3_profile;
  logic [23:0]         r3_gain;

  always_ff @(posedge stage_clk[3]) begin
    r3_pixel <= r2_pixel;
    r3_column <= r2_column;
    r3_correct <= r2_correct;
    r3_profile <= col_rdata[KNOTS*PW-1:0];
    r3_gain <= col_rdata[63:40];
  end

  // R4 to R6: correction at each knot
  logic [29:0] r4_pixel;
  logic [23:0] r4_gain;
  logic [29:0] r5_pixel;
  logic [23:0] r5_gain;
  logic [29:0] r6_pixel;
  logic [23:0] r6_gain;

  logic signed [11:0]   r4_scaled [KNOTS];
  logic signed [GW+5:0] r4_vertical [KNOTS];
  logic signed [GW+5:0] r4_vertical_next [KNOTS];
  logic signed [11:0]   r5_scaled [KNOTS];
  logic signed [GW+11:0] r5_horizontal [KNOTS];
  logic signed [12:0]   r6_corr [KNOTS];

  // Zero the gains of a beat that passes uncorrected
  always_ff @(posedge stage_clk[4]) begin
    r4_pixel <= r3_pixel;
    r4_gain <= r3_correct ? r3_gain : 24'd0;
  end

  always_ff @(posedge stage_clk[5]) begin
    r5_pixel <= r4_pixel;
    r5_gain <= r4_gain;
  end

  always_ff @(posedge stage_clk[6]) begin
    r6_pixel <= r5_pixel;
    r6_gain <= r5_gain;
  end

  for (genvar k = 0; k < KNOTS; k++) begin : g_knot
    logic [5:0]              r3_wy;
    logic [4:0]              r4_column;
    logic signed [RW-1:0]    row;
    logic signed [PW-1:0]    profile;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [RW+PW-1:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [GW+5:0]    vertical;
    logic signed [GW+5:0]    vertical_next;
    logic signed [GW+11:0]   horizontal;
    logic signed [12:0]      corr;

    // Scale the row profile by the column profile
    assign row = signed'(r3_row[RW * k +: RW]);
    assign profile = signed'(r3_profile[PW * k +: PW]);
    assign product = row * profile + (RW+PW)'(1 << (A - 1));

    // Copy the blend weights for this knot
    // Each knot gets its own weight registers, so that no weight bit fans out
    // to the blends of the whole lane through a deep buffer tree. The keep
    // attribute on the blocks stops synthesis from merging the equal copies.
    (* keep *)
    always_ff @(posedge line_clk3) begin
      r3_wy <= held_wy;
    end

    (* keep *)
    always_ff @(posedge stage_clk[4]) begin
      r4_column <= r3_column;
    end

    // Blend the grid rows at columns j and j + 1
    dmc_lane_blend #(.WIDTH(GW)) u_vertical (
      .near        (signed'(rd_data[GW * k +: GW])),
      .far         (signed'(rd_data[2 * NODE_BITS + GW * k +: GW])),
      .weight      (r3_wy),
      .blend       (vertical)
    );

    dmc_lane_blend #(.WIDTH(GW)) u_vertical_next (
      .near        (signed'(rd_data[NODE_BITS + GW * k +: GW])),
      .far         (signed'(rd_data[3 * NODE_BITS + GW * k +: GW])),
      .weight      (r3_wy),
      .blend       (vertical_next)
    );

    always_ff @(posedge stage_clk[4]) begin
      r4_scaled[k] <= product[A +: 12];
      r4_vertical[k] <= vertical;
      r4_vertical_next[k] <= vertical_next;
    end

    // Blend the two grid columns
    dmc_lane_blend #(.WIDTH(GW + 6)) u_horizontal (
      .near        (r4_vertical[k]),
      .far         (r4_vertical_next[k]),
      .weight      ({r4_column, LANE[0]}),
      .blend       (horizontal)
    );

    always_ff @(posedge stage_clk[5]) begin
      r5_scaled[k] <= r4_scaled[k];
      r5_horizontal[k] <= horizontal;
    end

    // Add the grid residual to the profile term
    dmc_lane_round_add #(
      .BASE_WIDTH   (12),
      .ADDEND_WIDTH (GW + 12),
      .SHIFT        (12),
      .SUM_WIDTH    (13)
    ) u_sum (
      .base   (r5_scaled[k]),
      .addend (r5_horizontal[k]),
      .sum    (corr)
    );

    always_ff @(posedge stage_clk[6]) begin
      r6_corr[k] <= corr;
    end
  end

  // Differences between neighbouring knots
  logic signed [13:0] knot_step [KNOTS-1];

  always_comb begin
    for (int k = 0; k < KNOTS - 1; k++) begin
      knot_step[k] = 14'(r6_corr[k + 1]) - 14'(r6_corr[k]);
    end
  end

  // R4 to R11: subpixels
  logic [29:0] r7_pixel;
  logic [23:0] r7_gain;
  logic [29:0] r8_pixel;
  logic [23:0] r8_gain;
  logic [29:0] r9_pixel;
  logic [23:0] r9_gain;
  logic [29:0] r10_pixel;
  logic [29:0] r11_pixel;
  logic [29:0] r12_pixel;

  always_ff @(posedge stage_clk[7]) begin
    r7_pixel <= r6_pixel;
    r7_gain <= r6_gain;
  end

  always_ff @(posedge stage_clk[8]) begin
    r8_pixel <= r7_pixel;
    r8_gain <= r7_gain;
  end

  always_ff @(posedge stage_clk[9]) begin
    r9_pixel <= r8_pixel;
    r9_gain <= r8_gain;
  end

  always_ff @(posedge stage_clk[10]) begin
    r10_pixel <= r9_pixel;
  end

  for (genvar i = 0; i < 3; i++) begin : g_subpixel
    logic [LW-1:0]      lower;
    logic [8:0]         fraction;
    logic [3:0]         shift;
    logic [LW-1:0]      r4_lower;
    logic [8:0]         r4_fraction;
    logic [3:0]         r4_shift;
    logic [LW-1:0]      r5_lower;
    logic [8:0]         r5_fraction;
    logic [LW-1:0]      r6_lower;
    logic [8:0]         r6_fraction;
    logic signed [12:0] base;
    logic signed [13:0] step;
    logic signed [12:0] r7_base;
    logic signed [13:0] r7_step;
    logic [8:0]         r7_fraction;
    logic signed [22:0] r8_product;
    logic signed [12:0] r8_base;
    logic signed [12:0] corr;
    logic signed [12:0] r9_corr;
    logic signed [20:0] r10_product;
    logic signed [12:0] code_sum;
    logic [9:0]         code;

    // Find the knot interval of the code
    dmc_lane_knot_search #(.KNOTS(KNOTS)) u_search (
      .code     (r3_pixel[10 * i +: 10]),
      .knot     (r3_knot),
      .left     (r3_left),
      .lower    (lower),
      .fraction (fraction),
      .shift    (shift)
    );

    always_ff @(posedge stage_clk[4]) begin
      r4_lower <= lower;
      r4_fraction <= fraction;
      r4_shift <= shift;
    end

    // Scale the fraction to nine bits
    // A fraction of an interval of 2^s codes is moved up by 9 - s bits, so
    // the later rounding is always by 9 and needs no barrel shifter.
    always_ff @(posedge stage_clk[5]) begin
      r5_lower <= r4_lower;
      r5_fraction <= r4_fraction << r4_shift;
    end

    always_ff @(posedge stage_clk[6]) begin
      r6_lower <= r5_lower;
      r6_fraction <= r5_fraction;
    end

    // Select the lower knot and the step to the next one
    always_comb begin
      base = '0;
      step = '0;
      for (int k = 0; k < KNOTS; k++) begin
        base = base | ((r6_lower == LW'(k)) ? r6_corr[k] : 13'sd0);
      end
      for (int k = 0; k < KNOTS - 1; k++) begin
        step = step | ((r6_lower == LW'(k)) ? knot_step[k] : 14'sd0);
      end
    end

    always_ff @(posedge stage_clk[7]) begin
      r7_base <= base;
      r7_step <= step;
      r7_fraction <= r6_fraction;
    end

    // Interpolate between the knots
    always_ff @(posedge stage_clk[8]) begin
      r8_product <= r7_step * signed'({1'b0, r7_fraction});
      r8_base <= r7_base;
    end

    dmc_lane_round_add #(
      .BASE_WIDTH   (13),
      .ADDEND_WIDTH (23),
      .SHIFT        (9),
      .SUM_WIDTH    (13)
    ) u_interpolate (
      .base   (r8_base),
      .addend (r8_product),
      .sum    (corr)
    );

    always_ff @(posedge stage_clk[9]) begin
      r9_corr <= corr;
    end

    // Apply the channel gain
    always_ff @(posedge stage_clk[10]) begin
      r10_product <= r9_corr * signed'({1'b0, r9_gain[8 * i +: 8]});
    end

    // Add the correction and saturate
    dmc_lane_round_add #(
      .BASE_WIDTH   (11),
      .ADDEND_WIDTH (21),
      .SHIFT        (9),
      .SUM_WIDTH    (13)
    ) u_apply (
      .base   (signed'({1'b0, r10_pixel[10 * i +: 10]})),
      .addend (r10_product),
      .sum    (code_sum)
    );

    always_comb begin
      if (code_sum < 13'sd0) begin
        code = 10'd0;
      end else if (code_sum > 13'sd1023) begin
        code = 10'd1023;
      end else begin
        code = code_sum[9:0];
      end
    end

    always_ff @(posedge stage_clk[11]) begin
      r11_pixel[10 * i +: 10] <= code;
    end
  end

  // R12: output register
  always_ff @(posedge stage_clk[12]) begin
    r12_pixel <= r11_pixel;
  end

  assign out_pixel = r12_pixel;

endmodule
