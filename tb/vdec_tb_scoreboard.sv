// Scoreboard of one channel: received lines against the model's expected lines.
module vdec_tb_scoreboard (
  input int channel
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS = 4096;
  localparam int ALTERNATIVES = 32;
  localparam int SEGMENTS = 4;
  localparam int SKIP = 2;             // lines a disturbance may cost at the lane

  localparam int KIND_HEADER = 1;
  localparam int KIND_LINE = 2;

  // EXPECTED LINES
  // Each segment of a channel has one or more alternatives, one per distinct outcome of the
  // moments at which the bench's resets take effect.
  logic [351:0] records [RECORDS];

  int first_record [SEGMENTS][ALTERNATIVES];
  int line_count [SEGMENTS][ALTERNATIVES];
  int alternatives [SEGMENTS];
  int min_lines [SEGMENTS];
  int min_colour [SEGMENTS];
  int segments = 0;

  // MATCH STATE
  int segment = 0;
  bit alive [ALTERNATIVES];
  int position [ALTERNATIVES];
  int matched [SEGMENTS];
  int coloured [SEGMENTS];
  int cut_budget = 0;
  bit window_open = 1'b0;
  int lines_seen = 0;

  // LOADING
  // The bench calls load at time 0, so the state is cleared here and not in an initial block
  task automatic load(input string path);
    int a;
    int s;
    segments = 0;
    segment = 0;
    for (s = 0; s < SEGMENTS; s++) begin
      alternatives[s] = 0;
      min_lines[s] = 0;
      min_colour[s] = 0;
      matched[s] = 0;
      coloured[s] = 0;
      for (a = 0; a < ALTERNATIVES; a++) begin
        first_record[s][a] = 0;
        line_count[s][a] = 0;
      end
    end
    for (a = 0; a < ALTERNATIVES; a++) begin
      alive[a] = 1'b0;
      position[a] = 0;
    end
    for (int r = 0; r < RECORDS; r++) begin
      records[r] = '0;
    end
    $readmemh(path, records);
    for (int r = 0; r < RECORDS; r++) begin
      if (records[r][351:344] == 8'(KIND_HEADER)) begin
        a = int'(records[r][343:336]);
        s = int'(records[r][335:328]);
        if (a >= ALTERNATIVES || s >= SEGMENTS) begin
          $display("BENCH FAIL channel %0d: %s has more alternatives or segments than the scoreboard holds", channel, path);
          $finish;
        end
        first_record[s][a] = r + 1;
        line_count[s][a] = int'(records[r][303:288]);
        min_lines[s] = int'(records[r][287:272]);
        min_colour[s] = int'(records[r][271:256]);
        if (a + 1 > alternatives[s]) begin
          alternatives[s] = a + 1;
        end
        if (s + 1 > segments) begin
          segments = s + 1;
        end
      end
    end
    if (segments == 0) begin
      $display("BENCH FAIL channel %0d: no expected lines in %s", channel, path);
      $finish;
    end
    for (int k = 0; k < alternatives[0]; k++) begin
      alive[k] = 1'b1;
    end
  endtask

  // DISTURBANCE WINDOW
  // Inside a window a channel may lose up to SKIP lines, move on to its next segment, and deliver
  // one line that its lane ended early with blanking.
  task automatic disturb();
    window_open = 1'b1;
    cut_budget = 1;
  endtask

  task automatic settle();
    window_open = 1'b0;
  endtask

  // MATCHING
  function automatic int record_of(input int s, input int a, input int p);
    if (s >= segments || a >= alternatives[s] || p >= line_count[s][a]) begin
      return -1;
    end
    return first_record[s][a] + p;
  endfunction

  function automatic bit same(input int record, input logic [1:0] field_vblank, input int count,
                              input logic [31:0] crc, input bit colour_ok);
    if (record < 0) begin
      return 1'b0;
    end
    return records[record][351:344] == 8'(KIND_LINE)
        && records[record][319:318] == field_vblank
        && int'(records[record][303:288]) == count
        && records[record][287:256] == crc
        && (colour_ok || !records[record][320]);
  endfunction

  function automatic string describe(input int record);
    if (record < 0) begin
      return "no further line";
    end
    return $sformatf("F%0d V%0d %0d bytes crc %08x first %032x last %032x%s",
                     records[record][319], records[record][318], records[record][303:288],
                     records[record][287:256], records[record][255:128], records[record][127:0],
                     records[record][320] ? ", colour checked" : "");
  endfunction

  task automatic line_done(input logic [1:0] field_vblank, input int count, input logic [31:0] crc,
                           input logic [127:0] first, input logic [127:0] last, input bit cut,
                           input bit colour_ok, input string colour_note);
    bit hit [ALTERNATIVES];
    int advance [ALTERNATIVES];
    bit any;
    bit checked;
    int shown;

    lines_seen++;
    any = 1'b0;
    checked = 1'b0;
    shown = -1;

    // Next line of the current segment, or a few further on inside a window
    for (int a = 0; a < alternatives[segment]; a++) begin
      hit[a] = 1'b0;
      advance[a] = 0;
      if (!alive[a]) begin
        continue;
      end
      if (shown < 0) begin
        shown = record_of(segment, a, position[a]);
      end
      for (int skip = 0; skip <= (window_open ? SKIP : 0) && !hit[a]; skip++) begin
        if (same(record_of(segment, a, position[a] + skip), field_vblank, count, crc, colour_ok)) begin
          hit[a] = 1'b1;
          advance[a] = skip + 1;
          checked |= records[record_of(segment, a, position[a] + skip)][320];
        end
      end
      any |= hit[a];
    end
    if (any) begin
      for (int a = 0; a < alternatives[segment]; a++) begin
        alive[a] = hit[a];
        position[a] += advance[a];
      end
      matched[segment]++;
      coloured[segment] += checked;
      return;
    end

    // First lines of the next segment
    if (window_open && segment + 1 < segments) begin
      for (int a = 0; a < alternatives[segment + 1]; a++) begin
        hit[a] = 1'b0;
        advance[a] = 0;
        for (int skip = 0; skip <= SKIP && !hit[a]; skip++) begin
          if (same(record_of(segment + 1, a, skip), field_vblank, count, crc, colour_ok)) begin
            hit[a] = 1'b1;
            advance[a] = skip + 1;
            checked |= records[record_of(segment + 1, a, skip)][320];
          end
        end
        any |= hit[a];
      end
      if (any) begin
        segment++;
        for (int a = 0; a < ALTERNATIVES; a++) begin
          alive[a] = a < alternatives[segment] && hit[a];
          position[a] = alive[a] ? advance[a] : 0;
        end
        matched[segment]++;
        coloured[segment] += checked;
        return;
      end
    end

    // One line that its lane ended early
    if (window_open && cut && cut_budget > 0) begin
      cut_budget--;
      return;
    end

    $display("BENCH FAIL channel %0d line %0d: received F%0d V%0d %0d bytes crc %08x first %032x last %032x",
             channel, lines_seen, field_vblank[1], field_vblank[0], count, crc, first, last);
    $display("BENCH FAIL channel %0d line %0d: expected %s (segment %0d)", channel, lines_seen, describe(shown), segment);
    if (!colour_ok) begin
      $display("BENCH FAIL channel %0d line %0d: colour bars%s", channel, lines_seen, colour_note);
    end
    $finish;
  endtask

  // END OF RUN
  task automatic final_check(output bit ok, output string summary);
    ok = segment == segments - 1;
    summary = $sformatf("%0d lines received, segment %0d of %0d", lines_seen, segment + 1, segments);
    for (int s = 0; s < segments; s++) begin
      summary = {summary, $sformatf("; segment %0d: %0d lines matched (%0d required), %0d colour checked (%0d required)",
                                    s, matched[s], min_lines[s], coloured[s], min_colour[s])};
      if (matched[s] < min_lines[s] || coloured[s] < min_colour[s]) begin
        ok = 1'b0;
      end
    end
  endtask

endmodule
