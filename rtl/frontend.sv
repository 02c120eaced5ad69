// Front end: input rotation, clamp, sync low-pass, slicer and sync pulse classes per channel.
module frontend (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [5:0]  ch_clear,
  input  logic [5:0]  hunt_restart,

  input  logic [3:0]  core_count,
  input  logic [59:0] core_word0,
  input  logic [59:0] core_word1,
  output logic        core_pop2,
  output logic        st_underflow,
  output logic        st_rot_slot,
  output logic        st_rot_run,

  output logic        fe_valid,
  output logic [2:0]  fe_ch,
  output logic [10:0] fe_s0,
  output logic [10:0] fe_s1,
  output logic        fe_edge,
  output logic [9:0]  fe_edge_pos,
  output logic        fe_hsync,
  output logic        fe_ahead_hsync,
  output logic        fe_vsync
);

  // CONSTANTS
  // Levels are in eighths of an AFE code, the scale of the sync low-pass
  localparam logic [12:0] RESET_BLANK = 13'd1920;
  localparam logic [12:0] RESET_TIP = 13'd128;
  localparam logic [13:0] HYSTERESIS = 14'd192;
  localparam logic [7:0] HSYNC_MIN = 8'd64;
  localparam logic [7:0] HSYNC_MAX = 8'd112;
  localparam logic [7:0] BROAD = 8'd160;
  localparam logic [7:0] TIP_FIRST = 8'd16;
  localparam logic [7:0] TIP_LAST = 8'd31;
  localparam logic [7:0] BLANK_FIRST = 8'd62;
  localparam logic [7:0] BLANK_LAST = 8'd77;
  // Levels are taken only from samples that a camera at the expected AFE codes can give there:
  // blanking within 64 codes of 240 and a sync tip at 96 codes or below
  localparam logic [12:0] BLANK_LOWEST = 13'd1408;
  localparam logic [12:0] BLANK_HIGHEST = 13'd2432;
  localparam logic [12:0] TIP_HIGHEST = 13'd768;

  // ROTATION
  // The decision for a rotation is taken in its slot 5 from the count, so the pop in slot 0 never
  // depends combinationally on the FIFO.
  logic [2:0]   slot;
  logic         started;
  logic         ran_once;
  logic         run_next;
  logic         rotation_valid;
  logic         rotation_pause;
  logic [59:0]  hold_word0;
  logic [59:0]  hold_word1;

  assign run_next = started ? (core_count >= 4'd2) : (core_count >= 4'd3);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      started <= 1'b0;
      ran_once <= 1'b0;
      core_pop2 <= 1'b0;
      st_rot_run <= 1'b0;
      st_rot_slot <= 1'b0;
      st_underflow <= 1'b0;
      rotation_valid <= 1'b0;
      rotation_pause <= 1'b0;
    end else begin
      if (slot == 3'd5) begin
        slot <= 3'd0;
      end else begin
        slot <= slot + 3'd1;
      end

      core_pop2 <= 1'b0;
      st_rot_run <= 1'b0;
      st_rot_slot <= 1'b0;
      st_underflow <= 1'b0;
      if (slot == 3'd5) begin
        core_pop2 <= run_next;
        st_rot_run <= run_next;
        st_rot_slot <= ran_once | run_next;
        st_underflow <= started & ~run_next;
        started <= run_next;
        ran_once <= ran_once | run_next;
      end

      // Rotations skipped after an underflow's first one mean a stopped input, whose camera ran on,
      // so their turns restart every channel's sync state. The single rotation that an afe_clk
      // slightly slow skips loses no sample and restarts nothing.
      if (slot == 3'd0) begin
        rotation_valid <= core_pop2;
        rotation_pause <= ran_once & ~core_pop2 & ~st_underflow;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_pop2) begin
      hold_word0 <= core_word0;
      hold_word1 <= core_word1;
    end
  end

  // TURN ISSUE
  // Channel c is issued in slot c + 1, and channel 5 in slot 0 from the words still held
  logic [2:0]   issue_ch_next;
  logic         issue_valid;
  logic [2:0]   issue_ch;
  logic [9:0]   issue_a;
  logic [9:0]   issue_b;

  assign issue_ch_next = (slot == 3'd0) ? 3'd5 : slot - 3'd1;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_ch <= 3'd0;
    end else begin
      issue_valid <= rotation_valid;
      issue_ch <= issue_ch_next;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_a <= hold_word0[10 * issue_ch_next +: 10];
    issue_b <= hold_word1[10 * issue_ch_next +: 10];
  end

  // CONTEXT
  typedef struct packed {
    logic [12:0] level;
    logic [12:0] blank;
    logic [12:0] tip;
    logic        in_pulse;
    logic        after_hsync;
    logic [7:0]  count;
    logic        armed;
    logic        restart;
    logic        measured;
  } context_t;

  // Six ring registers advance every cycle, so a channel's context meets its next turn at the head
  context_t ring_head;
  context_t ring_2;
  context_t ring_3;
  context_t ring_4;
  context_t ring_5;
  context_t ring_6;
  logic [4:0] fresh;        // clears the loads after reset

  // HEAD LOAD
  // A cleared context is written into the head rather than read from it, so stage 1 starts from a
  // register. The entry in ring_5 belongs to the channel of the current slot, and its clear is
  // sampled then. A cleared or paused context starts inside a pulse of no class, so that a pulse
  // cut by the release or the restart is neither timed nor classed, and the clamp window waits
  // for a full H sync. Its low-pass restarts at the first sample of its next valid turn, so that
  // the slicer follows the camera from then on. A cleared context also passes on no edge or H sync
  // until it has measured the sync tip and blanking of its first full H sync, so that the relock
  // edge is sliced at the camera's own levels rather than the reset ones. A pause keeps the levels.
  // A restart of the resampler's hunt clears the context as well, so that the camera is measured
  // again.
  logic         clear_6;
  logic         channel_clear_6;
  logic         channel_clear_1;
  context_t     context_6;

  always_comb begin
    context_6 = ring_6;
    if (clear_6) begin
      context_6.blank = RESET_BLANK;
      context_6.tip = RESET_TIP;
      context_6.armed = 1'b0;
      context_6.measured = 1'b0;
    end
    if (clear_6 | rotation_pause) begin
      context_6.level = RESET_TIP;
      context_6.restart = 1'b1;
      context_6.in_pulse = 1'b1;
      context_6.after_hsync = 1'b0;
      context_6.count = 8'd255;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
      clear_6 <= 1'b1;
      channel_clear_6 <= 1'b1;
      channel_clear_1 <= 1'b1;
    end else begin
      fresh <= {fresh[3:0], 1'b0};
      clear_6 <= fresh[4] | ch_clear[slot] | hunt_restart[slot];
      channel_clear_6 <= ch_clear[slot];
      channel_clear_1 <= channel_clear_6;
    end
  end

  // STAGE 1: FIRST SAMPLE OF THE LOW-PASS, THRESHOLD, CLAMP LEVEL
  logic [12:0]  level_a_1;
  logic [13:0]  threshold_sum_1;
  logic [12:0]  threshold_1;
  logic [13:0]  blank_round_1;
  logic [7:0]   count_now_1;

  always_comb begin
    if (ring_head.restart) begin
      level_a_1 = {issue_a, 3'd0};
    end else begin
      level_a_1 = ring_head.level - {3'd0, ring_head.level[12:3]} + {3'd0, issue_a};
    end
    threshold_sum_1 = {1'b0, ring_head.blank} + {1'b0, ring_head.tip} + 14'd1;
    threshold_1 = threshold_sum_1[13:1];
    blank_round_1 = {1'b0, ring_head.blank} + 14'd4;
    if (ring_head.count == 8'd255) begin
      count_now_1 = 8'd255;
    end else begin
      count_now_1 = ring_head.count + 8'd1;
    end
  end

  // STAGE 2 REGISTERS
  logic         valid_2;
  logic [2:0]   ch_2;
  logic [9:0]   a_2;
  logic [9:0]   b_2;
  logic [12:0]  level_a_2;
  logic [12:0]  threshold_2;
  logic [9:0]   blank_code_2;
  logic [7:0]   count_now_2;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= issue_valid & ~channel_clear_1;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_2 <= issue_ch;
    a_2 <= issue_a;
    b_2 <= issue_b;
    level_a_2 <= level_a_1;
    threshold_2 <= threshold_1;
    blank_code_2 <= blank_round_1[12:3];
    count_now_2 <= count_now_1;
    ring_2 <= ring_head;
  end

  // STAGE 2: SECOND SAMPLE OF THE LOW-PASS, SLICER ON THE FIRST SAMPLE, CLAMP
  logic [12:0]  level_b_2;
  logic [13:0]  release_2;
  logic         enter_a_2;
  logic         exit_a_2;
  logic         pulse_a_2;
  logic signed [10:0] s0_2;
  logic signed [10:0] s1_2;

  always_comb begin
    level_b_2 = level_a_2 - {3'd0, level_a_2[12:3]} + {3'd0, b_2};
    release_2 = {1'b0, threshold_2} + HYSTERESIS;
    enter_a_2 = ~ring_2.in_pulse & (level_a_2 < threshold_2);
    exit_a_2 = ring_2.in_pulse & ({1'b0, level_a_2} >= release_2);
    pulse_a_2 = enter_a_2 | (ring_2.in_pulse & ~exit_a_2);
    s0_2 = $signed({1'b0, a_2}) - $signed({1'b0, blank_code_2});
    s1_2 = $signed({1'b0, b_2}) - $signed({1'b0, blank_code_2});
  end

  // STAGE 3 REGISTERS
  logic         valid_3;
  logic [2:0]   ch_3;
  logic [12:0]  level_a_3;
  logic [12:0]  level_b_3;
  logic [12:0]  threshold_3;
  logic [13:0]  release_3;
  logic [7:0]   count_now_3;
  logic         enter_a_3;
  logic         exit_a_3;
  logic         pulse_a_3;
  logic signed [10:0] s0_3;
  logic signed [10:0] s1_3;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_3 <= ch_2;
    level_a_3 <= level_a_2;
    level_b_3 <= level_b_2;
    threshold_3 <= threshold_2;
    release_3 <= release_2;
    count_now_3 <= count_now_2;
    enter_a_3 <= enter_a_2;
    exit_a_3 <= exit_a_2;
    pulse_a_3 <= pulse_a_2;
    s0_3 <= s0_2;
    s1_3 <= s1_2;
    ring_3 <= ring_2;
  end

  // STAGE 3: SLICER ON THE SECOND SAMPLE, PULSE CLASSES, LEVEL TRACKING
  logic         enter_b_3;
  logic         exit_b_3;
  logic         pulse_b_3;
  logic         enter_3;
  logic         leave_3;
  logic [12:0]  before_3;
  logic [12:0]  after_3;
  logic         edge_3;
  logic [12:0]  numerator_3;
  logic [12:0]  denominator_3;
  logic [7:0]   width_3;
  logic         hsync_3;
  logic         broad_3;
  logic         vsync_3;
  logic signed [13:0] blank_error_3;
  logic signed [13:0] tip_error_3;
  logic         blank_sample_3;
  logic         tip_sample_3;
  context_t     context_3;

  always_comb begin
    enter_b_3 = ~pulse_a_3 & (level_b_3 < threshold_3);
    exit_b_3 = pulse_a_3 & ({1'b0, level_b_3} >= release_3);
    pulse_b_3 = enter_b_3 | (pulse_a_3 & ~exit_b_3);
    enter_3 = enter_a_3 | enter_b_3;
    leave_3 = exit_a_3 | exit_b_3;

    // Samples either side of the threshold
    before_3 = enter_b_3 ? level_a_3 : ring_3.level;
    after_3 = enter_b_3 ? level_b_3 : level_a_3;
    edge_3 = enter_3 & (before_3 >= threshold_3);
    numerator_3 = before_3 - threshold_3;
    denominator_3 = before_3 - after_3;

    // Pulse classes by width in turns
    width_3 = (enter_a_3 & exit_b_3) ? 8'd0 : count_now_3;
    hsync_3 = leave_3 & (width_3 >= HSYNC_MIN) & (width_3 <= HSYNC_MAX);
    broad_3 = pulse_b_3 & ~enter_3 & (count_now_3 == BROAD);
    vsync_3 = broad_3 & ring_3.armed;

    blank_error_3 = $signed({1'b0, level_b_3}) - $signed({1'b0, ring_3.blank});
    tip_error_3 = $signed({1'b0, level_b_3}) - $signed({1'b0, ring_3.tip});

    // A level taken from picture could lift the slicing level to the camera's blanking, so a sample
    // outside the range that a camera's blanking or sync tip can have there is not taken
    blank_sample_3 = ring_3.after_hsync & (count_now_3 >= BLANK_FIRST) & (count_now_3 <= BLANK_LAST)
      & (level_b_3 >= BLANK_LOWEST) & (level_b_3 <= BLANK_HIGHEST);
    tip_sample_3 = ring_3.in_pulse & (count_now_3 >= TIP_FIRST) & (count_now_3 <= TIP_LAST)
      & (level_b_3 <= TIP_HIGHEST);

    // Context update
    context_3 = ring_3;
    if (valid_3) begin
      // Until the first blanking window after an H sync, each window starts from the level itself
      if (blank_sample_3) begin
        if (ring_3.measured) begin
          context_3.blank = ring_3.blank + 13'(blank_error_3 >>> 3);
        end else begin
          context_3.blank = level_b_3;
        end
        context_3.measured = 1'b1;
      end
      if (tip_sample_3) begin
        if (ring_3.measured | (count_now_3 != TIP_FIRST)) begin
          context_3.tip = ring_3.tip + 13'(tip_error_3 >>> 3);
        end else begin
          context_3.tip = level_b_3;
        end
      end
      context_3.level = level_b_3;
      context_3.restart = 1'b0;
      context_3.in_pulse = pulse_b_3;
      if (enter_3) begin
        context_3.after_hsync = 1'b0;
      end else if (hsync_3) begin
        context_3.after_hsync = 1'b1;
      end
      if (enter_3 | hsync_3) begin
        context_3.count = 8'd0;
      end else begin
        context_3.count = count_now_3;
      end
      if (hsync_3) begin
        context_3.armed = 1'b1;
      end else if (broad_3) begin
        context_3.armed = 1'b0;
      end
    end
  end

  // RING ADVANCE
  always_ff @(posedge core_clk) begin
    ring_4 <= context_3;
    ring_5 <= ring_4;
    ring_6 <= ring_5;
    ring_head <= context_6;
  end

  // EDGE FRACTION
  // Restoring division, two quotient bits per stage over four stages; the remainder stays below
  // the denominator, so 14 bits hold it after the shift.
  logic         valid_d [0:4];
  logic [2:0]   ch_d [0:4];
  logic [10:0]  s0_d [0:4];
  logic [10:0]  s1_d [0:4];
  logic         edge_d [0:4];
  logic         second_d [0:4];
  logic         hsync_d [0:4];
  logic         vsync_d [0:4];
  logic [12:0]  denominator_d [0:4];
  logic [12:0]  remainder_d [0:4];
  logic [7:0]   quotient_d [0:4];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d[0] <= 1'b0;
    end else begin
      valid_d[0] <= valid_3;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_d[0] <= ch_3;
    s0_d[0] <= s0_3;
    s1_d[0] <= s1_3;
    edge_d[0] <= edge_3 & valid_3 & ring_3.measured;
    second_d[0] <= enter_b_3;
    hsync_d[0] <= hsync_3 & valid_3 & ring_3.measured;
    vsync_d[0] <= vsync_3 & valid_3;
    denominator_d[0] <= denominator_3;
    remainder_d[0] <= numerator_3;
    quotient_d[0] <= 8'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_divide
    logic [13:0] shifted_high;
    logic [13:0] partial_high;
    logic [13:0] shifted_low;
    logic [13:0] partial_low;
    logic        bit_high;
    logic        bit_low;

    always_comb begin
      shifted_high = {remainder_d[k], 1'b0};
      bit_high = shifted_high >= {1'b0, denominator_d[k]};
      partial_high = bit_high ? shifted_high - {1'b0, denominator_d[k]} : shifted_high;
      shifted_low = {partial_high[12:0], 1'b0};
      bit_low = shifted_low >= {1'b0, denominator_d[k]};
      partial_low = bit_low ? shifted_low - {1'b0, denominator_d[k]} : shifted_low;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_d[k + 1] <= 1'b0;
      end else begin
        valid_d[k + 1] <= valid_d[k];
      end
    end

    always_ff @(posedge core_clk) begin
      ch_d[k + 1] <= ch_d[k];
      s0_d[k + 1] <= s0_d[k];
      s1_d[k + 1] <= s1_d[k];
      edge_d[k + 1] <= edge_d[k];
      second_d[k + 1] <= second_d[k];
      hsync_d[k + 1] <= hsync_d[k];
      vsync_d[k + 1] <= vsync_d[k];
      denominator_d[k + 1] <= denominator_d[k];
      remainder_d[k + 1] <= partial_low[12:0];
      quotient_d[k + 1] <= {quotient_d[k][5:0], bit_high, bit_low};
    end
  end

  // ASSERTIONS
  // The H sync ahead is the one that reaches fe_hsync four cycles later
  assert property (@(posedge core_clk) disable iff (!rst_n) $past(rst_n, 4) |-> fe_hsync == $past(fe_ahead_hsync, 4));
  // A hunt restart arrives while the channel's entry is in ring_5, so it is taken at that entry's head load
  assert property (@(posedge core_clk) disable iff (!rst_n) (hunt_restart != 6'd0) |-> hunt_restart[slot]);

  // TURN BUS TO THE RESAMPLER
  assign fe_valid = valid_d[4];
  assign fe_ch = ch_d[4];
  assign fe_s0 = s0_d[4];
  assign fe_s1 = s1_d[4];
  assign fe_edge = edge_d[4];
  assign fe_edge_pos = {second_d[4], ~second_d[4], quotient_d[4]};
  assign fe_hsync = hsync_d[4];

  // The H sync of the channel's next turn, four cycles before it is on fe_hsync, while the resampler
  // decides on the channel's current turn
  assign fe_ahead_hsync = hsync_d[0];
  assign fe_vsync = vsync_d[4];

endmodule
