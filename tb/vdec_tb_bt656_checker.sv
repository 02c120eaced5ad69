// BT.656 checker of one channel: timing codes, reserved values, line lengths, colour bar signs.
module vdec_tb_bt656_checker (
  input int         channel,
  input logic [7:0] data,
  input int         count
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HUNT = 0;
  localparam int BLANK = 1;
  localparam int ACTIVE = 2;
  localparam int RESET_IDLE = 3;      // 0x10 from a lane in reset, until its first 0x80
  localparam int MAX_BYTES = 1920;

  // Saturated bars from white to black, signs of Cb and Cr
  localparam int CB_SIGN [8] = '{0, -1, 1, -1, 1, -1, 1, 0};
  localparam int CR_SIGN [8] = '{0, 1, -1, -1, 1, 1, -1, 0};
  localparam int COLOUR_MIN = 4;       // least offset from 128 of a coloured bar, about 7 degrees of hue
  localparam int GREY_MAX = 12;        // largest offset of white and black

  vdec_tb_scoreboard u_scoreboard (.channel(channel));

  // CONTROL FROM THE BENCH
  bit armed = 1'b0;
  bit relaxed = 1'b0;

  // FIELD COUNTS
  // Each count holds the lines since a change of F or V, or -1 until such a change was seen after
  // the bench armed the counts
  int    frame_lines = 0;             // 525 or 625 once armed, 0 while off
  int    field_counts_due = 0;
  int    field_counts = 0;
  string field_note = "";
  bit    field_started = 1'b0;
  logic  last_field = 1'b0;
  logic  last_vblank = 1'b0;
  int    since_field = -1;
  int    since_vblank = -1;
  int    since_active = -1;
  int    since_blanking = -1;

  // PARSER STATE
  int          state = HUNT;
  int          code_position = 0;
  logic [7:0]  next_blank = 8'h80;
  bit          blank_known = 1'b0;
  logic        line_field = 1'b0;
  logic        line_vblank = 1'b0;
  int          active_count = 0;
  logic [7:0]  line_bytes [MAX_BYTES];
  logic [31:0] crc = 32'hFFFF_FFFF;
  int          lines = 0;
  longint      bytes = 0;

  task automatic arm(input bit on);
    armed = on;
    state = RESET_IDLE;
    code_position = 0;
    blank_known = 1'b0;
    field_restart();
  endtask

  task automatic count_fields(input int lines, input int due);
    frame_lines = lines;
    field_counts_due = due;
    field_restart();
  endtask

  task automatic field_restart();
    field_started = 1'b0;
    since_field = -1;
    since_vblank = -1;
    since_active = -1;
    since_blanking = -1;
  endtask

  task automatic relax(input bit on);
    relaxed = on;
  endtask

  // ERRORS
  // Outside a relaxed window every error ends the run. Inside one, a framing error drops the line
  // and the parser hunts for the next SAV, but reserved values and bad codes still end the run.
  task automatic violation(input string what, input bit framing = 1'b1);
    if (!relaxed || !framing) begin
      $display("BENCH FAIL channel %0d: %s (after %0d lines, %0t)", channel, what, lines, $realtime);
      $finish;
    end
    state = HUNT;
    code_position = 0;
    blank_known = 1'b0;
    field_restart();
  endtask

  function automatic logic [7:0] xy_code(input logic f, input logic v, input logic h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h};
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [7:0] b);
    logic [31:0] c;
    c = value ^ {24'd0, b};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return c;
  endfunction

  function automatic logic [7:0] fill_value(input int position);
    return position[0] ? 8'h10 : 8'h80;
  endfunction

  // LINES PER FIELD
  // BT.656 numbering: F changes at lines 4 and 266 (525) or 1 and 313 (625), and V is 1 on lines 1 to
  // 19 and 264 to 282 (525) or 1 to 22, 311 to 335 and 624 to 625 (625)
  function automatic int active_due(input logic field);
    if (frame_lines == 525) return field ? 243 : 244;
    return 288;
  endfunction

  function automatic int blanking_due(input logic field);
    if (frame_lines == 525) return 19;
    return field ? 25 : 24;
  endfunction

  function automatic int field_due(input logic field);
    if (frame_lines == 525) return field ? 263 : 262;
    return field ? 313 : 312;
  endfunction

  function automatic int switch_due(input logic field);
    if (frame_lines == 525) return field ? 2 : 3;
    return 2;
  endfunction

  task automatic field_compare(input string what, input int lines, input int due);
    if (lines != due) begin
      violation($sformatf("%0d %s where %0d are due in a frame of %0d lines", lines, what, due, frame_lines), 1'b0);
      return;
    end
    field_counts++;
    field_note = {field_note, field_note.len() == 0 ? " " : ", ", $sformatf("%0d %s", lines, what)};
  endtask

  // A field is counted from one start of active picture to the next
  task automatic count_line(input logic field, input logic vblank);
    if (frame_lines == 0) begin
      return;
    end
    if (field_started && vblank != last_vblank) begin
      if (since_vblank >= 0 && vblank) begin
        field_compare($sformatf("active lines in field F%0d", last_field), since_vblank, active_due(last_field));
      end
      if (since_vblank >= 0 && !vblank) begin
        field_compare($sformatf("blanking lines before field F%0d", field), since_vblank, blanking_due(last_field));
      end
      if (since_active >= 0 && !vblank) begin
        field_compare($sformatf("lines from one start of active picture to the next (F%0d)", field), since_active,
                      field_due(field));
      end
      since_vblank = 0;
      if (vblank) begin
        since_blanking = 0;
      end else begin
        since_active = 0;
      end
    end
    if (field_started && field != last_field) begin
      if (since_blanking >= 0) begin
        field_compare($sformatf("blanking lines before the change to F%0d", field), since_blanking, switch_due(field));
      end
      if (since_field >= 0) begin
        field_compare($sformatf("lines in field F%0d", last_field), since_field, field_due(last_field));
      end
      since_field = 0;
    end

    if (since_field >= 0) since_field++;
    if (since_vblank >= 0) since_vblank++;
    if (since_active >= 0) since_active++;
    if (since_blanking >= 0) since_blanking++;
    last_field = field;
    last_vblank = vblank;
    field_started = 1'b1;
  endtask

  task automatic field_report(output bit ok, output string summary);
    ok = field_counts >= field_counts_due;
    summary = $sformatf("%0d field counts checked (%0d required):%s", field_counts, field_counts_due, field_note);
  endtask

  // LINE COMPLETION
  task automatic finish_line();
    logic [127:0] first;
    logic [127:0] last;
    int           fill_from;
    bit           colour_ok;
    string        note;
    int           centre;
    int           half;
    int           cb_sum;
    int           cr_sum;
    int           cb_n;
    int           cr_n;
    int           cb;
    int           cr;

    if (active_count != 1920 && active_count != 1440) begin
      violation($sformatf("line of %0d active bytes", active_count));
      return;
    end
    first = '0;
    last = '0;
    for (int i = 0; i < 16; i++) begin
      first[127 - 8 * i -: 8] = line_bytes[i];
      last[127 - 8 * i -: 8] = line_bytes[active_count - 16 + i];
    end

    // A line ended early by its lane carries blanking to its end
    fill_from = active_count;
    while (fill_from > 0 && line_bytes[fill_from - 1] == fill_value(fill_from - 1)) begin
      fill_from--;
    end

    // Colour bars, Cb Y Cr Y order, averaged over the middle quarter of each bar
    colour_ok = 1'b1;
    note = "";
    half = active_count / 64;
    for (int k = 0; k < 8; k++) begin
      centre = (2 * k + 1) * active_count / 16;
      cb_sum = 0;
      cr_sum = 0;
      cb_n = 0;
      cr_n = 0;
      for (int p = centre - half; p <= centre + half; p++) begin
        if (p % 4 == 0) begin
          cb_sum += int'(line_bytes[p]);
          cb_n++;
        end
        if (p % 4 == 2) begin
          cr_sum += int'(line_bytes[p]);
          cr_n++;
        end
      end
      cb = cb_sum / cb_n - 128;
      cr = cr_sum / cr_n - 128;
      note = {note, $sformatf(" bar%0d Cb %0d Cr %0d", k, cb, cr)};
      if (CB_SIGN[k] == 0 && (cb > GREY_MAX || cb < -GREY_MAX)) colour_ok = 1'b0;
      if (CB_SIGN[k] != 0 && cb * CB_SIGN[k] < COLOUR_MIN) colour_ok = 1'b0;
      if (CR_SIGN[k] == 0 && (cr > GREY_MAX || cr < -GREY_MAX)) colour_ok = 1'b0;
      if (CR_SIGN[k] != 0 && cr * CR_SIGN[k] < COLOUR_MIN) colour_ok = 1'b0;
    end

    lines++;
    count_line(line_field, line_vblank);
    u_scoreboard.line_done({line_field, line_vblank}, active_count, ~crc, first, last,
                           fill_from <= active_count - 16, colour_ok, note);
  endtask

  // TIMING CODES
  task automatic timing_code(input logic [7:0] xy);
    logic f;
    logic v;
    logic h;
    f = xy[6];
    v = xy[5];
    h = xy[4];
    if (xy != xy_code(f, v, h)) begin
      violation($sformatf("XY code %02x has wrong protection bits", xy), 1'b0);
      return;
    end
    if (!h) begin
      if (state == ACTIVE) begin
        violation("SAV inside a line");
        return;
      end
      if (state == RESET_IDLE) begin
        violation("SAV before the first blanking byte after reset");
        return;
      end
      if (state == BLANK && blank_known && next_blank != 8'h80) begin
        violation("SAV after an odd number of blanking bytes");
        return;
      end
      state = ACTIVE;
      line_field = f;
      line_vblank = v;
      active_count = 0;
      crc = 32'hFFFF_FFFF;
    end else begin
      if (state == ACTIVE) begin
        if (f != line_field || v != line_vblank) begin
          violation("EAV does not match its SAV");
          return;
        end
        finish_line();
      end else if (state == BLANK || state == RESET_IDLE) begin
        violation("EAV without SAV");
        return;
      end
      state = BLANK;
      next_blank = 8'h80;
      blank_known = 1'b1;
    end
  endtask

  // BYTE PARSER
  task automatic take(input logic [7:0] b);
    bytes++;

    // Code sequence FF 00 00 XY
    if (code_position == 3) begin
      code_position = 0;
      timing_code(b);
      return;
    end
    if (code_position > 0) begin
      if (b == 8'h00) begin
        code_position++;
      end else begin
        code_position = 0;
        violation($sformatf("0xFF followed by %02x%s", b, state == ACTIVE ? " among active bytes" : ""), 1'b0);
      end
      return;
    end
    if (b == 8'hFF) begin
      code_position = 1;
      return;
    end

    case (state)
      ACTIVE: begin
        if (b == 8'h00) begin
          violation("0x00 among active bytes", 1'b0);
          return;
        end
        if (active_count >= MAX_BYTES) begin
          violation("line longer than 1920 active bytes");
          return;
        end
        line_bytes[active_count] = b;
        crc = crc_step(crc, b);
        active_count++;
      end
      BLANK: begin
        if (blank_known && b != next_blank) begin
          violation($sformatf("blanking byte %02x where %02x was due", b, next_blank));
          return;
        end
        next_blank = (b == 8'h80) ? 8'h10 : 8'h80;
        blank_known = 1'b1;
      end
      RESET_IDLE: begin
        if (b == 8'h80) begin
          state = BLANK;
          next_blank = 8'h10;
          blank_known = 1'b1;
        end else if (b != 8'h10) begin
          violation($sformatf("byte %02x from a lane leaving reset", b));
        end
      end
      default: begin
        if (b != 8'h80 && b != 8'h10) begin
          violation($sformatf("byte %02x outside a line", b));
        end
      end
    endcase
  endtask

  always @(count) begin
    if (armed) begin
      take(data);
    end
  end

endmodule
