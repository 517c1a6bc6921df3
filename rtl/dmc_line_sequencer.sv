// Line sequencer

module dmc_line_sequencer #(
  parameter  int KNOTS = 4,
  localparam int RW    = (KNOTS == 3) ? 10 : (KNOTS == 4) ? 8 : 6,
  localparam int GW    = (KNOTS == 3) ? 8 : (KNOTS == 4) ? 6 : 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Input stream
  input  logic                     in_valid,
  input  logic                     in_user,
  input  logic                     in_last,

  // Live control registers
  input  logic                     ctrl_enable,
  input  logic [9:0]               knot_gray0,
  input  logic [4*(KNOTS-1)-1:0]   knot_shift,
  input  logic [11:0]              frame_lines,

  // Line values to the lanes
  output logic                     line_go,
  output logic [KNOTS*RW-1:0]      line_row,
  output logic [5:0]               line_wy,
  output logic                     line_slot,
  output logic [9:0]               frame_gray0,
  output logic [4*(KNOTS-1)-1:0]   frame_shift,

  // Register file write port
  output logic                     wr_enable,
  output logic [4:0]               wr_index,
  output logic [KNOTS*GW-1:0]      wr_data,

  // Row and grid macros
  output logic                     load_hold,
  output logic [2:0]               row_read,
  output logic [9:0]               row_addr,
  input  logic [KNOTS*RW-1:0]      row0_rdata,
  input  logic [KNOTS*RW-1:0]      row1_rdata,
  input  logic [KNOTS*RW-1:0]      row2_rdata,
  output logic                     grid_read,
  output logic [9:0]               grid_addr,
  input  logic [KNOTS*GW-1:0]      grid_rdata,

  // Table writes from the engine
  input  logic                     snoop_row_valid,
  input  logic                     snoop_grid_valid,
  input  logic [11:0]              snoop_addr,
  input  logic [KNOTS*RW-1:0]      snoop_data,

  // Status
  output logic                     ev_not_ready,
  output logic                     ev_early_frame,
  output logic                     ev_long_line,
  output logic                     ev_long_frame,
  output logic                     ev_short_line,
  output logic [11:0]              position_line,
  output logic                     position_locked
);

  localparam int                    ROW_BITS    = KNOTS * RW;
  localparam int                    GRID_BITS   = KNOTS * GW;
  localparam int                    SHIFT_BITS  = 4 * (KNOTS - 1);
  localparam logic [8:0]            LINE_BEATS  = 9'd480;
  localparam logic [SHIFT_BITS-1:0] SHIFT_RESET = {(KNOTS - 1){4'd8}};

  // Stream copy
  logic r1_valid;
  logic r1_user;
  logic r1_last;

  // Line and frame count
  logic        at_line_start;
  logic        frame_done;
  logic        locked;
  logic [8:0]  beat_count;
  logic [11:0] line_number;
  logic [11:0] next_line;
  logic [11:0] last_copy;

  // Frame copies
  logic                  enable_copy;
  logic [9:0]            gray0_copy;
  logic [SHIFT_BITS-1:0] shift_copy;

  // Slot tags
  logic [1:0] slot_valid;
  logic [5:0] slot_row [2];

  // Load state
  logic                boot;
  logic                busy;
  logic                plan_pending;
  logic [11:0]         load_line;
  logic                load_done;
  logic                load_slot;
  logic [1:0]          fill_mask;
  logic [2:0]          row_fetch;
  logic                row_capture_valid;
  logic                row_write;
  logic [ROW_BITS-1:0] row_capture [3];
  logic [ROW_BITS-1:0] row_selected;
  logic [ROW_BITS-1:0] next_row;
  logic                fetch_active;
  logic                fetch_more;
  logic [5:0]          fetch_row;
  logic                fetch_slot;
  logic [3:0]          fetch_node;
  logic                grid_capture_valid;
  logic [4:0]          grid_capture_index;
  logic [GRID_BITS-1:0] grid_capture;
  logic                grid_write;
  logic [4:0]          grid_write_index;

  // Beat decode
  logic                  frame_start;
  logic                  line_start;
  logic                  enable_now;
  logic                  long_frame;
  logic                  early_frame;
  logic                  locked_now;
  logic [11:0]           line_now;
  logic [11:0]           line_current;
  logic                  line_is_last;
  logic [11:0]           line_following;
  logic                  single_line;
  logic                  next_is_last;
  logic                  number_is_last;
  logic [11:0]           next_following;
  logic [11:0]           number_following;
  logic                  loaded_first;
  logic                  loaded_next;
  logic                  ready;
  logic                  correctable;

  // Load plan
  logic        load_start;
  logic [11:0] load_target;
  logic        load_skip;
  logic [1:0]  valid_now;
  logic        plan_apply;
  logic [5:0]  target_row;
  logic [5:0]  target_next;
  logic [1:0]  holds_row;
  logic [1:0]  holds_next;
  logic        has_row;
  logic        has_next;
  logic        plan_slot;
  logic        plan_first_slot;
  logic [5:0]  plan_first_row;
  logic        plan_fetch;
  logic        plan_more;
  logic [1:0]  plan_mask;
  logic        load_finish;

  // Snoop decode
  logic [1:0] snoop_hit;
  logic       snoop_write;
  logic       snoop_row_hit;

  // Register the stream controls as the lanes do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_user  <= 1'b0;
      r1_last  <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      r1_user  <= in_user;
      r1_last  <= in_last;
    end
  end

  // Decode the beat in R1
  assign frame_start = r1_valid && r1_user;
  assign line_start  = r1_valid && (r1_user || at_line_start);

  assign enable_now    = frame_start ? ctrl_enable : enable_copy;
  assign frame_gray0   = frame_start ? knot_gray0 : gray0_copy;
  assign frame_shift   = frame_start ? knot_shift : shift_copy;

  assign long_frame  = r1_valid && !r1_user && locked && frame_done;
  assign early_frame = frame_start && locked && !frame_done;
  assign locked_now  = frame_start || (locked && !long_frame);

  // Compare and step the candidate lines ahead of the decode
  // The compares and increments see registers only, so the beat in R1 just
  // selects among their results.
  assign single_line      = frame_lines == 12'd1;
  assign next_is_last     = next_line == last_copy;
  assign number_is_last   = line_number == last_copy;
  assign next_following   = next_is_last ? 12'd0 : next_line + 12'd1;
  assign number_following = number_is_last ? 12'd0 : line_number + 12'd1;
  assign loaded_first     = load_line == 12'd0;
  assign loaded_next      = load_line == next_line;

  // Number the line of the beat
  assign line_now     = frame_start ? 12'd0 : next_line;
  assign line_current = line_start ? line_now : line_number;

  always_comb begin
    if (frame_start) begin
      line_is_last   = single_line;
      line_following = single_line ? 12'd0 : 12'd1;
    end else if (line_start) begin
      line_is_last   = next_is_last;
      line_following = next_following;
    end else begin
      line_is_last   = number_is_last;
      line_following = number_following;
    end
  end

  // Judge the line at its first beat
  // The load of a line ends with both of its node rows tagged, so load_done
  // for the right line stands for the row word and both tag matches.
  assign ready       = load_done && (frame_start ? loaded_first : loaded_next) && !early_frame;
  assign correctable = locked_now && line_now[11:10] != 2'b11;

  assign line_go   = enable_now && correctable && ready;
  assign line_row  = next_row;
  assign line_wy   = line_now[5:0];
  assign line_slot = load_slot;

  // Report events
  assign ev_not_ready    = line_start && correctable && !ready;
  assign ev_early_frame  = early_frame;
  assign ev_long_line    = r1_valid && !line_start && beat_count == LINE_BEATS - 9'd1;
  assign ev_long_frame   = long_frame;
  // A beat that does not start its line has index beat_count + 1
  assign ev_short_line   = r1_valid && r1_last && locked_now && (line_start || beat_count < LINE_BEATS - 9'd2);
  assign position_line   = line_number;
  assign position_locked = locked;

  // Count beats, saturating at the line limit
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      if (line_start) begin
        beat_count <= 9'd0;
      end else if (beat_count != LINE_BEATS) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // Count lines and track lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_line_start <= 1'b1;
      frame_done    <= 1'b0;
      locked        <= 1'b0;
      line_number   <= 12'd0;
      next_line     <= 12'd0;
    end else begin
      locked <= locked_now;
      if (r1_valid) begin
        at_line_start <= r1_last;
        frame_done    <= r1_last && line_is_last;
        line_number   <= line_current;
      end
      if (r1_valid && r1_last) begin
        next_line <= line_following;
      end
    end
  end

  // Copy the control registers at each frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_copy <= 1'b0;
      gray0_copy  <= 10'd0;
      shift_copy  <= SHIFT_RESET;
      last_copy   <= 12'd2159;
    end else if (frame_start) begin
      enable_copy <= ctrl_enable;
      gray0_copy  <= knot_gray0;
      shift_copy  <= knot_shift;
      last_copy   <= frame_lines - 12'd1;
    end
  end

  // Choose the next line to prepare
  // Lines are prepared after every TLAST beat and once after reset. While
  // unlocked only line 0 can be corrected next, so line 0 is prepared.
  assign load_start  = boot || (r1_valid && r1_last);
  assign load_target = locked_now ? line_following : 12'd0;
  assign load_skip   = load_target[11:10] == 2'b11;

  assign valid_now   = early_frame ? 2'b00 : slot_valid;
  // Find the node rows that the tags lack
  // The plan is made in the cycle after the load starts, from the registered
  // line and tags, to keep the line count and the tag compares out of one
  // cycle. A new load or an early TUSER in that cycle drops the plan.
  assign plan_apply  = plan_pending && !load_start && !early_frame;
  assign target_row  = load_line[11:6];
  assign target_next = target_row + 6'd1;

  for (genvar s = 0; s < 2; s++) begin : g_match
    assign holds_row[s]  = slot_valid[s] && slot_row[s] == target_row;
    assign holds_next[s] = slot_valid[s] && slot_row[s] == target_next;
  end

  assign has_row  = |holds_row;
  assign has_next = |holds_next;

  // Plan the fetch
  always_comb begin
    if (has_row) begin
      plan_slot = holds_row[1];
    end else if (has_next) begin
      plan_slot = !holds_next[1];
    end else begin
      plan_slot = 1'b0;
    end
  end

  assign plan_first_slot = has_row ? !plan_slot : plan_slot;
  assign plan_first_row  = has_row ? target_next : target_row;
  assign plan_fetch      = !(has_row && has_next);
  assign plan_more       = !has_row && !has_next;

  always_comb begin
    if (plan_more) begin
      plan_mask = 2'b11;
    end else if (plan_fetch) begin
      plan_mask = plan_first_slot ? 2'b10 : 2'b01;
    end else begin
      plan_mask = 2'b00;
    end
  end

  // End the load after its last write
  assign load_finish = busy && !plan_pending && row_fetch == 3'b000 && !fetch_active
                     && !row_capture_valid && !grid_capture_valid;

  // Start one load after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boot <= 1'b1;
    end else begin
      boot <= 1'b0;
    end
  end

  // Run the load
  // A new load or an early TUSER drops whatever an unfinished load still has
  // in flight. The slots that it was filling stay invalid until a later load
  // completes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      plan_pending       <= 1'b0;
      load_line          <= 12'd0;
      load_done          <= 1'b0;
      load_slot          <= 1'b0;
      fill_mask          <= 2'b00;
      slot_valid         <= 2'b00;
      row_fetch          <= 3'b000;
      row_capture_valid  <= 1'b0;
      row_write          <= 1'b0;
      fetch_active       <= 1'b0;
      fetch_more         <= 1'b0;
      fetch_slot         <= 1'b0;
      fetch_row          <= 6'd0;
      fetch_node         <= 4'd0;
      grid_capture_valid <= 1'b0;
      grid_write         <= 1'b0;
    end else if (load_start) begin
      load_line          <= load_target;
      load_done          <= 1'b0;
      row_capture_valid  <= 1'b0;
      row_write          <= 1'b0;
      grid_capture_valid <= 1'b0;
      grid_write         <= 1'b0;
      fetch_active       <= 1'b0;
      slot_valid         <= valid_now;
      plan_pending       <= !load_skip;
      busy               <= !load_skip;
      if (load_skip) begin
        row_fetch <= 3'b000;
      end else begin
        row_fetch <= 3'b001 << load_target[11:10];
      end
    end else if (early_frame) begin
      busy               <= 1'b0;
      plan_pending       <= 1'b0;
      load_done          <= 1'b0;
      slot_valid         <= 2'b00;
      row_fetch          <= 3'b000;
      row_capture_valid  <= 1'b0;
      row_write          <= 1'b0;
      fetch_active       <= 1'b0;
      grid_capture_valid <= 1'b0;
      grid_write         <= 1'b0;
    end else begin
      plan_pending       <= 1'b0;
      row_fetch          <= 3'b000;
      row_capture_valid  <= row_fetch != 3'b000;
      row_write          <= row_capture_valid;
      grid_capture_valid <= fetch_active;
      grid_write         <= grid_capture_valid;
      if (plan_apply) begin
        load_slot    <= plan_slot;
        fill_mask    <= plan_mask;
        slot_valid   <= slot_valid & ~plan_mask;
        fetch_active <= plan_fetch;
        fetch_more   <= plan_more;
        fetch_slot   <= plan_first_slot;
        fetch_row    <= plan_first_row;
        fetch_node   <= 4'd0;
      end
      if (fetch_active) begin
        fetch_node <= fetch_node + 4'd1;
        if (fetch_node == 4'd15) begin
          fetch_more <= 1'b0;
          if (fetch_more) begin
            fetch_slot <= !fetch_slot;
            fetch_row  <= fetch_row + 6'd1;
          end else begin
            fetch_active <= 1'b0;
          end
        end
      end
      if (load_finish) begin
        busy       <= 1'b0;
        load_done  <= 1'b1;
        slot_valid <= slot_valid | fill_mask;
      end
    end
  end

  // Tag the slots that a load fills
  always_ff @(posedge clk) begin
    if (plan_apply) begin
      if (plan_more) begin
        slot_row[0] <= target_row;
        slot_row[1] <= target_next;
      end else if (plan_fetch) begin
        slot_row[plan_first_slot] <= plan_first_row;
      end
    end
  end

  // Drive the macros from flip-flops
  assign load_hold = busy;
  assign row_read  = row_fetch;
  assign row_addr  = load_line[9:0];
  assign grid_read = fetch_active;
  assign grid_addr = {fetch_row, fetch_node};

  // Capture the macro outputs beside their pins
  // The 1024x32 data arrive late in the cycle, so each macro has its own
  // capture register at its pins, and the row macro is selected one cycle
  // later. A select in front of one shared register put the north and south
  // strips on one path and missed setup by 0.83 ns in the trial placement.
  always_ff @(posedge clk) begin
    row_capture[0] <= row0_rdata;
    row_capture[1] <= row1_rdata;
    row_capture[2] <= row2_rdata;
    grid_capture <= grid_rdata;
  end

  // Select the captured word of the line's macro
  always_comb begin
    case (load_line[11:10])
      2'd0:    row_selected = row_capture[0];
      2'd1:    row_selected = row_capture[1];
      default: row_selected = row_capture[2];
    endcase
  end

  always_ff @(posedge clk) begin
    grid_capture_index <= {fetch_slot, fetch_node};
    grid_write_index   <= grid_capture_index;
  end

  // Match engine writes against the held copies
  for (genvar s = 0; s < 2; s++) begin : g_snoop
    assign snoop_hit[s] = snoop_grid_valid && slot_valid[s] && slot_row[s] == snoop_addr[9:4];
  end

  assign snoop_write   = |snoop_hit;
  assign snoop_row_hit = snoop_row_valid && snoop_addr == load_line;

  // Keep the next row word
  always_ff @(posedge clk) begin
    if (row_write) begin
      next_row <= row_selected;
    end else if (snoop_row_hit) begin
      next_row <= snoop_data;
    end
  end

  // Share the register file write port
  // The load holds the grid macro until its last write, so an engine write
  // never meets a load write here. A write still in flight when a new load
  // starts is dropped, because the beats of the line just ended still read.
  always_comb begin
    if (grid_write && !load_start) begin
      wr_enable = 1'b1;
      wr_index  = grid_write_index;
      wr_data   = grid_capture;
    end else begin
      wr_enable = snoop_write;
      wr_index  = {snoop_hit[1], snoop_addr[3:0]};
      wr_data   = snoop_data[GRID_BITS-1:0];
    end
  end

endmodule
