// Monreale-DMC reference model

package dmc_model_pkg;

  localparam int LINE_BEATS = 480;
  localparam int MIN_BLANKING = 48;
  localparam int CORRECTED_LINES = 3072;
  localparam int TIMEOUT_CYCLES = 1024;
  localparam int LATENCY = 12;

  // STATUS bits
  localparam int NOT_READY = 0;
  localparam int EARLY_FRAME = 1;
  localparam int LONG_LINE = 2;
  localparam int LONG_FRAME = 3;
  localparam int TABLE_TIMEOUT = 4;
  localparam int SHORT_LINE = 5;
  localparam int STATUS_BITS = 6;
  localparam logic [31:0] STATUS_MASK = 32'h0000_003f;

  // Register offsets
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h04;
  localparam int REG_KNOT = 'h08;
  localparam int REG_FRAME = 'h0c;
  localparam int REG_STATUS = 'h10;
  localparam int REG_POSITION = 'h14;

  // Field sizes
  function automatic int row_width(int knots);
    case (knots)
      3: return 10;
      4: return 8;
      default: return 6;
    endcase
  endfunction

  function automatic int grid_width(int knots);
    case (knots)
      3: return 8;
      4: return 6;
      default: return 4;
    endcase
  endfunction

  function automatic int column_width(int knots);
    case (knots)
      3: return 13;
      4: return 10;
      default: return 8;
    endcase
  endfunction

  function automatic int product_shift(int knots);
    case (knots)
      3: return 11;
      4: return 6;
      default: return 2;
    endcase
  endfunction

  // Rounding and fields
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed_field(logic [63:0] word, int index, int width);
    logic [63:0] bits;
    bits = (word >> (width * index)) & ((64'd1 << width) - 64'd1);
    if (bits[width - 1])
      return longint'(bits) - (longint'(1) <<< width);
    return longint'(bits);
  endfunction

  // Frame copy of CTRL, KNOT and FRAME
  typedef struct packed {
    logic enable;
    logic [9:0] gray0;
    logic [3:0][3:0] shift;
    logic [11:0] frame_lines;
  } frame_setting_t;

  function automatic frame_setting_t decode_setting(logic [31:0] ctrl, logic [31:0] knot, logic [31:0] frame);
    frame_setting_t setting;
    setting.enable = ctrl[0];
    setting.gray0 = knot[9:0];
    for (int k = 0; k < 4; k++)
      setting.shift[k] = knot[12 + 4 * k +: 4];
    setting.frame_lines = frame[11:0];
    return setting;
  endfunction

  // Correction of one pixel
  // Nodes are N(r, j), N(r, j + 1), N(r + 1, j) and N(r + 1, j + 1).
  function automatic logic [29:0] correct_pixel(int knots, logic [29:0] pixel, logic [31:0] row_word,
                                                logic [63:0] column_word, logic [31:0] node_00,
                                                logic [31:0] node_01, logic [31:0] node_10,
                                                logic [31:0] node_11, int wy, int wx,
                                                frame_setting_t setting);
    longint knot_value [5];
    longint knot_gray [5];
    logic [29:0] result;
    int rw;
    int gw;
    int pw;
    int a;
    rw = row_width(knots);
    gw = grid_width(knots);
    pw = column_width(knots);
    a = product_shift(knots);

    // Compute C[k] at each knot
    for (int k = 0; k < knots; k++) begin
      longint rc;
      longint vj;
      longint vj1;
      rc = round_shift(signed_field(row_word, k, rw) * signed_field(column_word, k, pw), a);
      vj = signed_field(node_00, k, gw) * (64 - wy) + signed_field(node_10, k, gw) * wy;
      vj1 = signed_field(node_01, k, gw) * (64 - wy) + signed_field(node_11, k, gw) * wy;
      knot_value[k] = rc + round_shift(vj * (64 - wx) + vj1 * wx, 12);
    end

    // Place the knots
    knot_gray[0] = longint'(setting.gray0);
    for (int k = 0; k + 1 < knots; k++)
      knot_gray[k + 1] = knot_gray[k] + (longint'(1) <<< setting.shift[k]);

    // Interpolate and apply each subpixel's gain
    for (int color = 0; color < 3; color++) begin
      longint v;
      longint gain;
      longint correction;
      longint code;
      v = longint'(pixel[10 * color +: 10]);
      gain = longint'(column_word[40 + 8 * color +: 8]);
      if (v < knot_gray[0]) begin
        correction = knot_value[0];
      end else if (v >= knot_gray[knots - 1]) begin
        correction = knot_value[knots - 1];
      end else begin
        correction = 0;
        for (int i = 0; i + 1 < knots; i++)
          if (v >= knot_gray[i] && v < knot_gray[i + 1])
            correction = knot_value[i]
                       + round_shift((knot_value[i + 1] - knot_value[i]) * (v - knot_gray[i]), int'(setting.shift[i]));
      end
      code = v + round_shift(correction * gain, 9);
      if (code < 0)
        code = 0;
      if (code > 1023)
        code = 1023;
      result[10 * color +: 10] = code[9:0];
    end
    return result;
  endfunction

  // Beats
  function automatic logic [63:0] pass_beat(logic [63:0] data);
    return {2'b00, data[61:32], 2'b00, data[29:0]};
  endfunction

  // The even column uses col_even, the odd column col_odd, and both share one grid cell.
  function automatic logic [63:0] correct_beat(int knots, logic [63:0] data, logic [31:0] row_word,
                                               logic [63:0] col_even, logic [63:0] col_odd,
                                               logic [31:0] node_00, logic [31:0] node_01,
                                               logic [31:0] node_10, logic [31:0] node_11,
                                               int line, int beat, frame_setting_t setting);
    logic [29:0] even;
    logic [29:0] odd;
    int wy;
    wy = line & 63;
    even = correct_pixel(knots, data[29:0], row_word, col_even, node_00, node_01, node_10, node_11,
                         wy, (2 * beat) & 63, setting);
    odd = correct_pixel(knots, data[61:32], row_word, col_odd, node_00, node_01, node_10, node_11,
                        wy, (2 * beat + 1) & 63, setting);
    return {2'b00, odd, 2'b00, even};
  endfunction

  // Table map
  function automatic int grid_index(int node_row, int node_column);
    return 16 * node_row + node_column;
  endfunction

  function automatic int row_macro(int line);
    return line >> 10;
  endfunction

  function automatic int column_macro(int column);
    return column & 1;
  endfunction

  // Address map
  typedef enum int {
    TARGET_REGISTER,
    TARGET_ROW,
    TARGET_GRID,
    TARGET_COLUMN_LOW,
    TARGET_COLUMN_HIGH,
    TARGET_NONE
  } target_t;

  function automatic target_t address_target(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word < 16'h1000) begin
      if (word <= 16'h0014)
        return TARGET_REGISTER;
      return TARGET_NONE;
    end
    if (word >= 16'h4000 && word < 16'h7000)
      return TARGET_ROW;
    if (word >= 16'h8000 && word < 16'h9000)
      return TARGET_GRID;
    if (word >= 16'hc000 && word < 16'he000)
      return word[2] ? TARGET_COLUMN_HIGH : TARGET_COLUMN_LOW;
    return TARGET_NONE;
  endfunction

  // Register offset, line, grid word or column of an address
  function automatic int address_index(logic [15:0] address);
    case (address_target(address))
      TARGET_REGISTER: return int'({address[11:2], 2'b00});
      TARGET_ROW: return int'(address[15:2]) - 'h1000;
      TARGET_GRID: return int'(address[15:2]) - 'h2000;
      TARGET_COLUMN_LOW, TARGET_COLUMN_HIGH: return int'(address[15:3]) - 'h1800;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] row_address(int line);
    return 16'h4000 + 16'(4 * line);
  endfunction

  function automatic logic [15:0] grid_address(int word);
    return 16'h8000 + 16'(4 * word);
  endfunction

  function automatic logic [15:0] column_address(int column, bit high);
    return 16'hc000 + 16'(8 * column) + (high ? 16'd4 : 16'd0);
  endfunction

  // Registers
  function automatic logic [31:0] id_value(int knots);
    return {16'h444d, 8'(knots), 8'h02};
  endfunction

  function automatic logic [31:0] knot_stored(logic [31:0] value, int knots);
    logic [31:0] stored;
    stored = {22'd0, value[9:0]};
    for (int k = 0; k + 1 < knots; k++)
      stored[12 + 4 * k +: 4] = (value[12 + 4 * k +: 4] > 4'd9) ? 4'd9 : value[12 + 4 * k +: 4];
    return stored;
  endfunction

  function automatic logic [31:0] register_reset_value(int offset, int knots);
    case (offset)
      REG_ID: return id_value(knots);
      REG_KNOT: return knot_stored(32'h0888_8000, knots);
      REG_FRAME: return 32'h0000_0870;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] merge_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    return merged;
  endfunction

  // Value of CTRL, KNOT or FRAME after a write
  function automatic logic [31:0] register_written(int offset, logic [31:0] old, logic [31:0] data,
                                                   logic [3:0] strobe, int knots);
    logic [31:0] merged;
    merged = merge_strobe(old, data, strobe);
    case (offset)
      REG_CTRL: return merged & 32'h0000_0001;
      REG_KNOT: return knot_stored(merged, knots);
      REG_FRAME: return merged & 32'h0000_0fff;
      default: return old;
    endcase
  endfunction

  // Bits that a write to STATUS clears
  function automatic logic [31:0] status_cleared(logic [31:0] data, logic [3:0] strobe);
    return merge_strobe(32'd0, data, strobe) & STATUS_MASK;
  endfunction

  // Column staging
  typedef struct packed {
    logic valid;
    logic [9:0] column;
    logic [31:0] low;
  } staging_t;

  typedef struct packed {
    logic [63:0] mask;
    logic [63:0] data;
    staging_t staging;
  } column_write_t;

  // Macro write made by a high-half write, and the staging register after it
  function automatic column_write_t column_high_write(staging_t staging, int column, logic [31:0] data);
    column_write_t write;
    write.data = {data, staging.low};
    if (staging.valid && int'(staging.column) == column) begin
      write.mask = '1;
      write.staging = '0;
    end else begin
      write.mask = {32'hffff_ffff, 32'h0000_0000};
      write.staging = staging;
    end
    return write;
  endfunction

  function automatic staging_t column_low_write(int column, logic [31:0] data);
    staging_t staging;
    staging.valid = 1'b1;
    staging.column = 10'(column);
    staging.low = data;
    return staging;
  endfunction

  // Lines, frames and lock
  typedef enum int {
    READY_NO,
    READY_YES,
    READY_EITHER
  } ready_t;

  // Readiness of a line whose preparation started gap cycles before its first beat.
  // Below the required blanking only a load that cannot fit is sure to be late.
  function automatic ready_t ready_after(int gap, int missing_nodes);
    if (gap >= MIN_BLANKING)
      return READY_YES;
    if (missing_nodes == 32 && gap < 28)
      return READY_NO;
    if (missing_nodes == 16 && gap < 12)
      return READY_NO;
    return READY_EITHER;
  endfunction

  typedef struct packed {
    logic line_start;
    logic frame_start;
    logic locked;
    logic [11:0] line;
    logic [11:0] wrapped_line;
    logic [15:0] beat;
    ready_t ready;
    logic [STATUS_BITS-1:0] events;
    logic [STATUS_BITS-1:0] events_maybe;
  } beat_info_t;

  class dmc_line_tracker;
    bit locked;
    int line;
    int wrapped_line;
    bit after_reset;
    int beat;
    bit line_start_next;
    bit last_line_done;
    int frame_lines;
    int prepared_line;
    int prepared_missing;
    int since_prepared;
    bit tags_known;
    int tag_row;
    bit tags_empty;
    ready_t line_ready;

    function new();
      core_reset();
    endfunction

    // Core reset, after which line 0 is prepared
    function void core_reset();
      locked = 0;
      line = 0;
      wrapped_line = 0;
      after_reset = 1;
      beat = 0;
      line_start_next = 1;
      last_line_done = 0;
      frame_lines = 2160;
      tags_known = 1;
      tags_empty = 1;
      tag_row = 0;
      line_ready = READY_NO;
      prepare(0);
    endfunction

    // Load the row word and the missing node rows of a line
    function void prepare(int next_line);
      int node_row;
      node_row = next_line >> 6;
      prepared_line = next_line;
      since_prepared = 0;
      if (next_line >= CORRECTED_LINES || !tags_known) begin
        prepared_missing = -1;
      end else if (tags_empty) begin
        prepared_missing = 32;
      end else begin
        prepared_missing = 0;
        if (node_row != tag_row && node_row != tag_row + 1)
          prepared_missing += 16;
        if (node_row + 1 != tag_row && node_row + 1 != tag_row + 1)
          prepared_missing += 16;
      end
      tags_known = next_line < CORRECTED_LINES;
      tags_empty = 0;
      tag_row = node_row;
    endfunction

    function void forget_preparation();
      prepared_line = -1;
      tags_known = 0;
    endfunction

    function ready_t prepared_ready(int wanted_line, int gap);
      if (prepared_line != wanted_line)
        return READY_EITHER;
      if (prepared_missing < 0)
        return gap >= MIN_BLANKING ? READY_YES : READY_EITHER;
      return ready_after(gap, prepared_missing);
    endfunction

    // Accept one beat. gap counts the idle cycles before it, setting is the copy a TUSER beat takes.
    // Unlocked lines are numbered from the core reset or the last TUSER. After line FRAME_LINES - 1
    // of the frame copy the count may run on modulo 4096 or restart at 0, so both numbers are kept.
    function beat_info_t accept(bit user, bit last, int gap, int setting_frame_lines);
      beat_info_t info;
      info = '0;
      info.ready = READY_NO;
      since_prepared = since_prepared + gap + 1;

      // Start of frame
      // An unlocked TUSER in mid-line finds line 0 loaded once 48 cycles have passed since its load began.
      if (user) begin
        if (locked && !last_line_done) begin
          info.events[EARLY_FRAME] = 1'b1;
          tags_empty = 1;
          tags_known = 1;
          line_ready = READY_NO;
        end else if (locked || line_start_next) begin
          line_ready = prepared_ready(0, gap);
        end else begin
          line_ready = (prepared_line == 0 && since_prepared > MIN_BLANKING) ? READY_YES : READY_EITHER;
        end
        locked = 1;
        frame_lines = setting_frame_lines;
        line = 0;
        wrapped_line = 0;
        after_reset = 0;
        beat = 0;
        info.line_start = 1'b1;
        info.frame_start = 1'b1;

      // Start of line
      end else if (line_start_next) begin
        if (locked && last_line_done) begin
          info.events[LONG_FRAME] = 1'b1;
          locked = 0;
          forget_preparation();
        end
        if (after_reset) begin
          line = 0;
          wrapped_line = 0;
        end else begin
          line = (line + 1) % 4096;
          wrapped_line = (wrapped_line == (frame_lines + 4095) % 4096) ? 0 : (wrapped_line + 1) % 4096;
        end
        after_reset = 0;
        beat = 0;
        info.line_start = 1'b1;
        line_ready = locked ? prepared_ready(line, gap) : READY_NO;

      end else begin
        beat = beat + 1;
      end

      // Status events of the line
      if (info.line_start && locked && line < CORRECTED_LINES) begin
        if (line_ready == READY_NO)
          info.events[NOT_READY] = 1'b1;
        else if (line_ready != READY_YES)
          info.events_maybe[NOT_READY] = 1'b1;
      end
      if (beat == LINE_BEATS)
        info.events[LONG_LINE] = 1'b1;

      // Judge the TLAST beat by the lock after its own TUSER or LONG_FRAME
      if (last && locked && beat < LINE_BEATS - 1)
        info.events[SHORT_LINE] = 1'b1;

      info.locked = locked;
      info.line = 12'(line);
      info.wrapped_line = 12'(locked ? line : wrapped_line);
      info.beat = 16'(beat > 65535 ? 65535 : beat);
      info.ready = line_ready;

      // Prepare the next line, which is line 0 while unlocked
      last_line_done = locked && last && line == ((frame_lines + 4095) % 4096);
      line_start_next = last;
      if (last) begin
        if (!locked || last_line_done)
          prepare(0);
        else
          prepare((line + 1) % 4096);
      end
      return info;
    endfunction

    // A beat can be corrected, apart from CTRL.ENABLE and readiness
    function bit in_window(beat_info_t info);
      return info.locked && int'(info.line) < CORRECTED_LINES && int'(info.beat) < LINE_BEATS;
    endfunction
  endclass

endpackage
