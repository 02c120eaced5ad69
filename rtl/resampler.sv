// Line-locked resampler: per-channel phase and step, 4-tap interpolator and line-lock loop.
module resampler (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [5:0]  ch_clear,
  input  logic [11:0] cfg_std,
  input  logic [5:0]  cfg_step_load,
  input  logic [23:0] cfg_step_value,

  input  logic        fe_valid,
  input  logic [2:0]  fe_ch,
  input  logic [10:0] fe_s0,
  input  logic [10:0] fe_s1,
  input  logic        fe_edge,
  input  logic [9:0]  fe_edge_pos,
  input  logic        fe_hsync,
  input  logic        fe_ahead_hsync,
  input  logic        fe_vsync,

  output logic        grid_valid,
  output logic [2:0]  grid_ch,
  output logic [1:0]  grid_count,
  output logic [11:0] grid_s0,
  output logic [11:0] grid_s1,
  output logic [11:0] grid_x,
  output logic        grid_line_start,
  output logic        grid_field,
  output logic        grid_vblank,
  output logic [9:0]  grid_line,
  output logic [1:0]  grid_std,
  output logic [5:0]  st_locked,
  output logic [5:0]  hunt_restart
);

  // CONSTANTS
  localparam logic [23:0] STEP_ONE = 24'h800000;
  localparam logic [23:0] STEP_MAX = 24'hFFFFFF;
  localparam logic [23:0] STEP_NTSC_720 = 24'd11184811;
  localparam logic [23:0] STEP_PAL_720 = 24'd11184811;
  localparam logic [23:0] STEP_NTSC_960 = 24'd8492538;
  localparam logic [23:0] STEP_PAL_960 = 24'd8491807;
  localparam logic [23:0] STEP_LOW_720 = 24'd11074070;
  localparam logic [23:0] STEP_HIGH_720 = 24'd11297789;
  localparam logic [23:0] STEP_LOW_960 = 24'd8407730;
  localparam logic [23:0] STEP_HIGH_960 = 24'd8578321;
  localparam logic [11:0] GRID_NTSC_720 = 12'd1716;
  localparam logic [11:0] GRID_PAL_720 = 12'd1728;
  localparam logic [11:0] GRID_NTSC_960 = 12'd2260;
  localparam logic [11:0] GRID_PAL_960 = 12'd2276;
  localparam logic signed [20:0] EDGE_LAG = 21'sd1229;
  localparam logic [10:0] CHECK_PAIR = 11'd32;
  localparam logic [11:0] REALIGN_X = 12'd96;
  localparam logic [11:0] RELOCK_X_720 = 12'd224;
  localparam logic [11:0] RELOCK_X_960 = 12'd288;
  localparam logic signed [21:0] WINDOW = 22'sd7168;
  localparam logic signed [22:0] TWO_SAMPLES = 23'sd8192;
  localparam logic [2:0] MISS_LIMIT = 3'd7;

  // CONTEXT
  typedef struct packed {
    logic [32:0] phase;
    logic [23:0] step;
    logic [10:0] oldest;
    logic [10:0] older;
    logic [10:0] newest;
    logic [11:0] x;
    logic [9:0]  line;
    logic        edge_pending;
    logic [7:0]  edge_age;
    logic [9:0]  edge_pos;
    logic        hunt;
    logic [2:0]  misses;
    logic        accepted;
    logic        start_pending;
    logic        clear_pending;
  } context_t;

  // The contexts form a ring of six registers that advances every cycle, so channel c's context
  // reaches the head exactly when its next turn arrives. Stages 1 to 3 update it, and the load into
  // the head applies clears and step loads.
  context_t ring_head;
  context_t ring_2;
  context_t ring_3;
  context_t ring_4;
  context_t ring_5;
  context_t ring_6;
  logic [3:0] fresh;        // entry waits for its channel's first valid turn, bit 3 in ring_5
  logic [5:0] step_pending; // load waits for the channel's entry
  logic [5:0] step_kept;    // loaded step survives the clears of a fresh entry

  // HEAD LOAD
  // Clears and step loads are applied as an entry moves from ring_6 to the head, so stage 1
  // reads a plain register. The clear is sampled one cycle earlier, from the channel in ring_5.
  logic [2:0]  ch_6;          // channel of ring_6, grid_ch being that of ring_5
  logic        clear_6;
  logic        channel_clear_6;
  logic [1:0]  std_6;
  logic        load_6;
  logic        keep_6;
  logic [23:0] load_step_6;
  context_t    context_6;

  always_comb begin
    std_6 = cfg_std[2 * ch_6 +: 2];
    load_6 = step_pending[ch_6] & ~channel_clear_6;
    keep_6 = step_kept[ch_6] & ~channel_clear_6;

    // Loaded steps held to those of cameras 1% fast and 1% slow
    if (std_6[1]) begin
      if (cfg_step_value < STEP_LOW_960) begin
        load_step_6 = STEP_LOW_960;
      end else if (cfg_step_value > STEP_HIGH_960) begin
        load_step_6 = STEP_HIGH_960;
      end else begin
        load_step_6 = cfg_step_value;
      end
    end else begin
      if (cfg_step_value < STEP_LOW_720) begin
        load_step_6 = STEP_LOW_720;
      end else if (cfg_step_value > STEP_HIGH_720) begin
        load_step_6 = STEP_HIGH_720;
      end else begin
        load_step_6 = cfg_step_value;
      end
    end

    context_6 = ring_6;
    if (clear_6) begin
      context_6 = '0;
      context_6.hunt = 1'b1;
      case (std_6)
        2'd0: context_6.step = STEP_NTSC_720;
        2'd1: context_6.step = STEP_PAL_720;
        2'd2: context_6.step = STEP_NTSC_960;
        default: context_6.step = STEP_PAL_960;
      endcase
      if (keep_6) begin
        context_6.step = ring_6.step;
      end
    end
    if (load_6) begin
      context_6.step = load_step_6;
    end
  end

  // STAGE 1: GRID POINTS OF THE TURN, EDGE POSITION
  logic [1:0]  std_1;
  logic        valid_1;
  logic        clear_1;
  logic        channel_clear_1;
  logic        fresh_1;
  logic signed [34:0] p1_1;
  logic        first_1;
  logic        second_1;
  logic [7:0]  age_1;
  logic signed [20:0] edge_1;
  logic [12:0] step12_1;
  logic [20:0] target_high_1;
  logic [17:0] target_low_1;
  logic signed [22:0] target_offset_1;
  logic        check_1;

  always_comb begin
    std_1 = cfg_std[2 * fe_ch +: 2];
    valid_1 = fe_valid & ~channel_clear_1;
    fresh_1 = clear_1 & ~valid_1;

    // Grid points fall in this turn while they lie less than two samples ahead
    p1_1 = $signed({2'b00, ring_head.phase}) - 35'sd33554432 + $signed({10'd0, ring_head.step, 1'b0});
    first_1 = ring_head.phase[32:25] == 8'd0;
    second_1 = p1_1[34];

    // Stored edge, in 1/256 sample from the start of this turn's window
    if (ring_head.edge_age == 8'd255) begin
      age_1 = 8'd255;
    end else begin
      age_1 = ring_head.edge_age + 8'd1;
    end
    edge_1 = $signed({11'd0, ring_head.edge_pos}) - $signed({4'd0, age_1, 9'd0}) - EDGE_LAG;

    // Realignment target less two samples, 96 or the relock index times the step, in 1/4096 sample
    step12_1 = ring_head.step[23:11];
    if (ring_head.hunt) begin
      target_high_1 = {step12_1, 8'd0};
    end else begin
      target_high_1 = {2'd0, step12_1, 6'd0};
    end
    target_low_1 = {step12_1, 5'd0};
    if (ring_head.hunt & ~std_1[1]) begin
      target_offset_1 = $signed({2'b00, target_high_1}) - $signed({5'd0, target_low_1}) - TWO_SAMPLES;
    end else begin
      target_offset_1 = $signed({2'b00, target_high_1}) + $signed({5'd0, target_low_1}) - TWO_SAMPLES;
    end
    check_1 = ring_head.edge_pending & ~ring_head.hunt & (ring_head.x[11:1] == CHECK_PAIR);
  end

  // STAGE 2 REGISTERS
  logic        valid_2;
  logic [2:0]  ch_2;
  logic [1:0]  std_2;
  logic [10:0] s0_2;
  logic [10:0] s1_2;
  logic        edge_2;
  logic [9:0]  edge_pos_2;
  logic        hsync_2;
  logic        vsync_2;
  logic        first_2;
  logic        second_2;
  logic [5:0]  second_phase_2;
  logic [7:0]  age_2;
  logic signed [20:0] edge_rel_2;
  logic signed [22:0] target_offset_2;
  logic        check_2;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_2 <= fe_ch;
    std_2 <= std_1;
    s0_2 <= fe_s0;
    s1_2 <= fe_s1;
    edge_2 <= fe_edge;
    edge_pos_2 <= fe_edge_pos;
    hsync_2 <= fe_hsync;
    vsync_2 <= fe_vsync;
    first_2 <= first_1;
    second_2 <= second_1;
    second_phase_2 <= p1_1[23:18];
    age_2 <= age_1;
    edge_rel_2 <= edge_1;
    target_offset_2 <= target_offset_1;
    check_2 <= check_1;
    ring_2 <= ring_head;
  end

  // STAGE 2: PHASE ADVANCE, LINE POSITION, LOCK DECISIONS
  logic [1:0]  count_2;
  logic [25:0] advance_2;
  logic [32:0] phase_advanced_2;
  logic [11:0] grid_line_2;
  logic [9:0]  frame_lines_2;
  logic [12:0] x_sum_2;
  logic [11:0] x_next_2;
  logic        straddle_2;
  logic        line_start_2;
  logic [9:0]  tag_line_2;
  logic        second_half_2;
  logic [12:0] step12_2;
  logic signed [21:0] error_2;
  logic signed [25:0] target_2;
  logic        relock_2;
  logic [4:0]  outer_before_0_2;
  logic [7:0]  centre_after_0_2;
  logic [4:0]  outer_after_0_2;
  logic [4:0]  outer_before_1_2;
  logic [7:0]  centre_after_1_2;
  logic [4:0]  outer_after_1_2;
  logic signed [10:0] tap_before_0_2;
  logic signed [10:0] tap_centre_0_2;
  logic signed [10:0] tap_after_0_2;
  logic signed [10:0] tap_far_0_2;
  logic signed [11:0] difference_before_0_2;
  logic signed [11:0] difference_after_0_2;
  logic signed [11:0] difference_far_0_2;
  logic signed [11:0] difference_before_1_2;
  logic signed [11:0] difference_after_1_2;
  logic signed [11:0] difference_far_1_2;

  always_comb begin
    count_2 = {1'b0, first_2} + {1'b0, second_2};
    case (std_2)
      2'd0: grid_line_2 = GRID_NTSC_720;
      2'd1: grid_line_2 = GRID_PAL_720;
      2'd2: grid_line_2 = GRID_NTSC_960;
      default: grid_line_2 = GRID_PAL_960;
    endcase
    frame_lines_2 = std_2[0] ? 10'd625 : 10'd525;

    // Phase after the turn's own grid points, relative to the next turn
    case (count_2)
      2'd0: advance_2 = 26'd0;
      2'd1: advance_2 = {1'b0, ring_2.step, 1'b0};
      default: advance_2 = {ring_2.step, 2'b00};
    endcase
    phase_advanced_2 = {ring_2.phase[32:24] - 9'd2, ring_2.phase[23:0]} + {7'd0, advance_2};

    // Grid index; a turn that would span two lines drops its first sample
    x_sum_2 = {1'b0, ring_2.x} + {11'd0, count_2};
    if (x_sum_2 >= {1'b0, grid_line_2}) begin
      x_next_2 = x_sum_2[11:0] - grid_line_2;
    end else begin
      x_next_2 = x_sum_2[11:0];
    end
    straddle_2 = second_2 & (ring_2.x == grid_line_2 - 12'd1);
    line_start_2 = first_2 & ((ring_2.x == 12'd0) | straddle_2 | ring_2.start_pending);
    if (!line_start_2) begin
      tag_line_2 = ring_2.line;
    end else if (ring_2.line == frame_lines_2) begin
      tag_line_2 = 10'd1;
    end else begin
      tag_line_2 = ring_2.line + 10'd1;
    end
    second_half_2 = ring_2.x >= {1'b0, grid_line_2[11:1]};

    // Edge against the old grid point at x = 64, in 1/256 sample
    step12_2 = ring_2.step[23:11];
    error_2 = $signed({edge_rel_2[20], edge_rel_2}) + $signed({7'd0, step12_2, 2'd0})
      + $signed({13'd0, ring_2.x[0] ? step12_2[12:4] : 9'd0})
      - $signed({5'd0, ring_2.phase[32:16]});
    target_2 = $signed({edge_rel_2, 4'd0}) + 26'(target_offset_2);

    relock_2 = ring_2.hunt & hsync_2 & ring_2.edge_pending & ~target_2[25];

    // Taps of the first grid point start one sample later when its base is odd
    if (ring_2.phase[24]) begin
      tap_before_0_2 = $signed(ring_2.older);
      tap_centre_0_2 = $signed(ring_2.newest);
      tap_after_0_2 = $signed(s0_2);
      tap_far_0_2 = $signed(s1_2);
    end else begin
      tap_before_0_2 = $signed(ring_2.oldest);
      tap_centre_0_2 = $signed(ring_2.older);
      tap_after_0_2 = $signed(ring_2.newest);
      tap_far_0_2 = $signed(s0_2);
    end

    // Differences to the centre sample
    difference_before_0_2 = 12'(tap_before_0_2) - 12'(tap_centre_0_2);
    difference_after_0_2 = 12'(tap_after_0_2) - 12'(tap_centre_0_2);
    difference_far_0_2 = 12'(tap_far_0_2) - 12'(tap_centre_0_2);
    difference_before_1_2 = 12'($signed(ring_2.older)) - 12'($signed(ring_2.newest));
    difference_after_1_2 = 12'($signed(s0_2)) - 12'($signed(ring_2.newest));
    difference_far_1_2 = 12'($signed(s1_2)) - 12'($signed(ring_2.newest));
  end

  resampler_coeff u_coeff_0 (
    .phase(ring_2.phase[23:18]),
    .outer_before(outer_before_0_2),
    .centre_after(centre_after_0_2),
    .outer_after(outer_after_0_2)
  );

  resampler_coeff u_coeff_1 (
    .phase(second_phase_2),
    .outer_before(outer_before_1_2),
    .centre_after(centre_after_1_2),
    .outer_after(outer_after_1_2)
  );

  // STAGE 3 REGISTERS
  logic        valid_3;
  logic [2:0]  ch_3;
  logic [1:0]  std_3;
  logic [10:0] s0_3;
  logic [10:0] s1_3;
  logic        edge_3;
  logic [9:0]  edge_pos_3;
  logic        vsync_3;
  logic [7:0]  age_3;
  logic        check_3;
  logic [1:0]  count_3;
  logic        straddle_3;
  logic        line_start_3;
  logic [9:0]  tag_line_3;
  logic        second_half_3;
  logic        relock_3;
  logic [32:0] phase_advanced_3;
  logic [20:0] target_3;
  logic [11:0] x_next_3;
  logic signed [21:0] error_3;
  logic signed [10:0] centre_0_3;
  logic signed [11:0] difference_before_0_3;
  logic signed [11:0] difference_after_0_3;
  logic signed [11:0] difference_far_0_3;
  logic signed [11:0] difference_before_1_3;
  logic signed [11:0] difference_after_1_3;
  logic signed [11:0] difference_far_1_3;
  logic [4:0]  outer_before_0_3;
  logic [7:0]  centre_after_0_3;
  logic [4:0]  outer_after_0_3;
  logic [4:0]  outer_before_1_3;
  logic [7:0]  centre_after_1_3;
  logic [4:0]  outer_after_1_3;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_3 <= ch_2;
    std_3 <= std_2;
    s0_3 <= s0_2;
    s1_3 <= s1_2;
    edge_3 <= edge_2;
    edge_pos_3 <= edge_pos_2;
    vsync_3 <= vsync_2;
    age_3 <= age_2;
    check_3 <= check_2;
    count_3 <= count_2;
    straddle_3 <= straddle_2;
    line_start_3 <= line_start_2;
    tag_line_3 <= tag_line_2;
    second_half_3 <= second_half_2;
    relock_3 <= relock_2;
    phase_advanced_3 <= phase_advanced_2;
    target_3 <= target_2[20:0];
    x_next_3 <= x_next_2;
    error_3 <= error_2;
    centre_0_3 <= tap_centre_0_2;
    difference_before_0_3 <= difference_before_0_2;
    difference_after_0_3 <= difference_after_0_2;
    difference_far_0_3 <= difference_far_0_2;
    difference_before_1_3 <= difference_before_1_2;
    difference_after_1_3 <= difference_after_1_2;
    difference_far_1_3 <= difference_far_1_2;
    outer_before_0_3 <= outer_before_0_2;
    centre_after_0_3 <= centre_after_0_2;
    outer_after_0_3 <= outer_after_0_2;
    outer_before_1_3 <= outer_before_1_2;
    centre_after_1_3 <= centre_after_1_2;
    outer_after_1_3 <= outer_after_1_2;
    ring_3 <= ring_2;
  end

  // STAGE 3: ACCEPT, CONTEXT WRITE, STEP TRIM, PRODUCTS
  logic        accept_3;
  logic [32:0] phase_next_3;
  logic [11:0] x_written_3;
  logic        wrap_3;
  logic        restart_3;
  logic        clear_pending_3;
  logic        clear_sent_3;
  logic signed [26:0] trimmed_3;
  logic [23:0] nominal_3;
  logic        field_3;
  logic        vblank_3;
  context_t    context_3;
  logic signed [16:0] product_before_0_3;
  logic signed [19:0] product_after_0_3;
  logic signed [16:0] product_far_0_3;
  logic signed [16:0] product_before_1_3;
  logic signed [19:0] product_after_1_3;
  logic signed [16:0] product_far_1_3;

  always_comb begin
    // Accepted edge or relock: the grid restarts at the target
    accept_3 = check_3 & (error_3 >= -WINDOW) & (error_3 <= WINDOW);
    if (accept_3 | relock_3) begin
      phase_next_3 = {target_3, 12'd0};
    end else begin
      phase_next_3 = phase_advanced_3;
    end
    if (relock_3) begin
      x_written_3 = std_3[1] ? RELOCK_X_960 : RELOCK_X_720;
    end else if (accept_3) begin
      x_written_3 = REALIGN_X;
    end else begin
      x_written_3 = x_next_3;
    end

    wrap_3 = line_start_3 & ~ring_3.start_pending;
    restart_3 = valid_3 & wrap_3 & ~ring_3.accepted & (ring_3.misses == MISS_LIMIT);

    // A restart's clear of the front end waits while the hunt may still relock on the H sync of the
    // channel's next turn, which the front end sliced before the clear could reach it. It is sent
    // after the first turn of the hunt that neither relocked nor is followed by an H sync, and a
    // relock drops it, so no clear reaches a relocked channel.
    clear_pending_3 = (restart_3 | ring_3.clear_pending) & ~relock_3;
    clear_sent_3 = valid_3 & clear_pending_3 & ~fe_ahead_hsync;
    trimmed_3 = $signed({3'b000, ring_3.step}) + $signed({{2{error_3[21]}}, error_3, 3'd0});
    case (std_3)
      2'd0: nominal_3 = STEP_NTSC_720;
      2'd1: nominal_3 = STEP_PAL_720;
      2'd2: nominal_3 = STEP_NTSC_960;
      default: nominal_3 = STEP_PAL_960;
    endcase

    // Frame line tags
    if (std_3[0]) begin
      field_3 = tag_line_3 >= 10'd313;
      vblank_3 = (tag_line_3 <= 10'd22) | ((tag_line_3 >= 10'd311) & (tag_line_3 <= 10'd335))
        | (tag_line_3 >= 10'd624);
    end else begin
      field_3 = (tag_line_3 <= 10'd3) | (tag_line_3 >= 10'd266);
      vblank_3 = (tag_line_3 <= 10'd19) | ((tag_line_3 >= 10'd264) & (tag_line_3 <= 10'd282));
    end

    // Context update
    context_3 = ring_3;
    if (valid_3) begin
      if (wrap_3) begin
        if (ring_3.accepted) begin
          context_3.misses = 3'd0;
        end else if (ring_3.misses == MISS_LIMIT) begin
          // The hunt restarts every eighth missed line, from the nominal step, within 1% of every
          // supported camera, and with levels that the front end measures again
          context_3.hunt = 1'b1;
          context_3.step = nominal_3;
          context_3.misses = 3'd0;
        end else begin
          context_3.misses = ring_3.misses + 3'd1;
        end
        context_3.accepted = 1'b0;
      end
      context_3.phase = phase_next_3;
      context_3.x = x_written_3;
      if (accept_3) begin
        context_3.accepted = 1'b1;
        if (trimmed_3 < $signed({3'b000, STEP_ONE})) begin
          context_3.step = STEP_ONE;
        end else if (trimmed_3 > $signed({3'b000, STEP_MAX})) begin
          context_3.step = STEP_MAX;
        end else begin
          context_3.step = trimmed_3[23:0];
        end
      end
      if (relock_3) begin
        context_3.hunt = 1'b0;
        context_3.misses = 3'd0;
        context_3.accepted = 1'b1;
      end
      context_3.start_pending = relock_3 | (ring_3.start_pending & (count_3 == 2'd0));
      context_3.clear_pending = clear_pending_3 & fe_ahead_hsync;
      if (vsync_3) begin
        case ({std_3[0], second_half_3})
          2'b00: context_3.line = 10'd4;
          2'b01: context_3.line = 10'd266;
          2'b10: context_3.line = 10'd1;
          default: context_3.line = 10'd313;
        endcase
      end else begin
        context_3.line = tag_line_3;
      end
      if (check_3 | relock_3) begin
        context_3.edge_pending = 1'b0;
      end
      if (edge_3) begin
        context_3.edge_pending = 1'b1;
        context_3.edge_age = 8'd0;
        context_3.edge_pos = edge_pos_3;
      end else begin
        context_3.edge_age = age_3;
      end
      context_3.oldest = ring_3.newest;
      context_3.older = s0_3;
      context_3.newest = s1_3;
    end

    // Differences weighted by the three stored taps
    product_before_0_3 = difference_before_0_3 * $signed({1'b0, outer_before_0_3});
    product_after_0_3 = difference_after_0_3 * $signed({1'b0, centre_after_0_3});
    product_far_0_3 = difference_far_0_3 * $signed({1'b0, outer_after_0_3});
    product_before_1_3 = difference_before_1_3 * $signed({1'b0, outer_before_1_3});
    product_after_1_3 = difference_after_1_3 * $signed({1'b0, centre_after_1_3});
    product_far_1_3 = difference_far_1_3 * $signed({1'b0, outer_after_1_3});
  end

  // STAGE 4 REGISTERS
  logic        valid_4;
  logic [2:0]  ch_4;
  logic [1:0]  std_4;
  logic [1:0]  count_4;
  logic [11:0] x_4;
  logic        straddle_4;
  logic        line_start_4;
  logic [9:0]  tag_line_4;
  logic        field_4;
  logic        vblank_4;
  logic signed [10:0] centre_0_4;
  logic signed [10:0] centre_1_4;
  logic signed [16:0] product_before_0_4;
  logic signed [19:0] product_after_0_4;
  logic signed [16:0] product_far_0_4;
  logic signed [16:0] product_before_1_4;
  logic signed [19:0] product_after_1_4;
  logic signed [16:0] product_far_1_4;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_4 <= ch_3;
    std_4 <= std_3;
    count_4 <= count_3;
    x_4 <= ring_3.x;
    straddle_4 <= straddle_3;
    line_start_4 <= line_start_3;
    tag_line_4 <= tag_line_3;
    field_4 <= field_3;
    vblank_4 <= vblank_3;
    centre_0_4 <= centre_0_3;
    centre_1_4 <= $signed(ring_3.newest);
    product_before_0_4 <= product_before_0_3;
    product_after_0_4 <= product_after_0_3;
    product_far_0_4 <= product_far_0_3;
    product_before_1_4 <= product_before_1_3;
    product_after_1_4 <= product_after_1_3;
    product_far_1_4 <= product_far_1_3;
  end

  // STAGE 4: ROUNDED SAMPLES
  // The taps' absolute sum is at most 328/256, so 11-bit inputs never overflow 12 bits
  logic signed [20:0] total_0_4;
  logic signed [20:0] total_1_4;

  always_comb begin
    total_0_4 = $signed({centre_0_4[10], centre_0_4, 8'd128}) + 21'(product_after_0_4)
      - 21'(product_before_0_4) - 21'(product_far_0_4);
    total_1_4 = $signed({centre_1_4[10], centre_1_4, 8'd128}) + 21'(product_after_1_4)
      - 21'(product_before_1_4) - 21'(product_far_1_4);
  end

  // GRID BUS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
    end else begin
      grid_valid <= valid_4;
    end
  end

  always_ff @(posedge core_clk) begin
    grid_ch <= ch_4;
    grid_count <= straddle_4 ? 2'd1 : count_4;
    grid_s0 <= straddle_4 ? total_1_4[19:8] : total_0_4[19:8];
    grid_s1 <= total_1_4[19:8];
    grid_x <= straddle_4 ? 12'd0 : x_4;
    grid_line_start <= line_start_4;
    grid_field <= field_4;
    grid_vblank <= vblank_4;
    grid_line <= tag_line_4;
    grid_std <= std_4;
  end

  // RING ADVANCE
  always_ff @(posedge core_clk) begin
    ring_4 <= context_3;
    ring_5 <= ring_4;
    ring_6 <= ring_5;
    ring_head <= context_6;
    ch_6 <= grid_ch;
  end

  // An entry is cleared again on every pass until its channel's first valid turn, so it takes the
  // standard shown just before that turn. The ring entries themselves have no reset.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
      clear_6 <= 1'b1;
      channel_clear_6 <= 1'b1;
      clear_1 <= 1'b1;
      channel_clear_1 <= 1'b1;
    end else begin
      fresh <= {fresh[2:0], fresh_1};
      clear_6 <= fresh[3] | ch_clear[grid_ch];
      channel_clear_6 <= ch_clear[grid_ch];
      clear_1 <= clear_6;
      channel_clear_1 <= channel_clear_6;
    end
  end

  // STEP LOADS AND LOCK STATUS
  // A load is taken by the channel's next entry to reach the head, valid turn or not, while the
  // holding register still has the written value, and is dropped if the entry is being cleared. A step
  // taken by an entry that waits for its first valid turn is kept over that entry's repeated clears.
  // Entries still waiting for their first valid turn report the hunt of a cleared context.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= '0;
      step_kept <= '0;
      st_locked <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (cfg_step_load[c]) begin
          step_pending[c] <= 1'b1;
        end else if (ch_6 == 3'(c)) begin
          step_pending[c] <= 1'b0;
        end
        if (ch_6 == 3'(c)) begin
          if (channel_clear_6) begin
            step_kept[c] <= 1'b0;
          end else if (load_6) begin
            step_kept[c] <= 1'b1;
          end
        end
        if (ch_3 == 3'(c)) begin
          st_locked[c] <= ~context_3.hunt & ~fresh[1];
        end
      end
    end
  end

  // HUNT RESTARTS
  // The front end takes channel c's clear at the head load of the channel's second turn after the
  // turn that sent it, the next turn having no H sync
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_restart <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        hunt_restart[c] <= clear_sent_3 & (ch_3 == 3'(c));
      end
    end
  end

  // ASSERTIONS
  // A sent clear belongs to a hunting channel, and the channel cannot relock on its next turn, before
  // the front end takes the clear
  assert property (@(posedge core_clk) disable iff (!rst_n) clear_sent_3 |-> context_3.hunt);
  assert property (@(posedge core_clk) disable iff (!rst_n) $past(rst_n, 6) & $past(clear_sent_3, 6) |-> !relock_3);

  // A third grid point never falls inside one turn
  assert property (@(posedge core_clk) disable iff (!rst_n) (valid_2 & second_2) |-> !phase_advanced_2[32]);
  assert property (@(posedge core_clk) disable iff (!rst_n) grid_valid |-> grid_count <= 2'd2);

  // The ring returns a context to the head six cycles after it left, in channel order
  assert property (@(posedge core_clk) disable iff (!rst_n) fe_valid |-> fe_ch == $past(fe_ch, 6));
  assert property (@(posedge core_clk) disable iff (!rst_n) $past(rst_n, 4) & !clear_1 |-> ring_head.phase == $past(context_3.phase, 4));

endmodule
