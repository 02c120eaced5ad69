// Subcarrier NCO on the grid, burst accumulation and per-line reference state of every channel.
module chroma_demod_burst
  import chroma_demod_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [5:0]        ch_clear,
  input  logic [5:0]        cfg_nco_load,
  input  logic [23:0]       cfg_nco_value,

  input  logic              grid_valid,
  input  logic [2:0]        grid_ch,
  input  logic [1:0]        grid_count,
  input  logic [11:0]       grid_s0,
  input  logic [11:0]       grid_s1,
  input  logic [11:0]       grid_x,
  input  logic              grid_line_start,
  input  logic [1:0]        grid_std,

  // Window end requests and the angle engine's results
  output logic [5:0]        post,
  input  logic [5:0][42:0]  result,

  // Per-channel state read by the angle engine and the mixer
  output logic [5:0][63:0]  accumulators,
  output logic [5:0]        aligned,
  output logic [5:0][19:0]  reference_line,
  output logic [5:0][11:0]  offset_line,
  output logic [5:0][11:0]  theta_line,
  output logic [5:0]        switch_line,
  output logic [5:0]        measured_line,
  output logic [5:0]        aligned_line,
  output logic [5:0]        undecided_line,
  output logic [5:0]        locked,
  output logic [5:0][1:0]   line_std,
  output logic [5:0][23:0]  increment
);

  // STATE LAYOUT
  // Grid context in the ring: phase 24, std 2, line_seen, posted, ready, reference_now 20, anchor 24,
  // anchor_pending, anchor_late, end_seen, into_anchor, realigned.
  // Line state per channel: undecided_line, aligned_line, std 2, reference_line 20, offset_line 12,
  // theta_line 12, switch_line, measured_line, locked.
  localparam int CONTEXT_BITS = 78;
  localparam int LINE_BITS = 51;

  logic [5:0][LINE_BITS-1:0] line_state;
  logic [5:0]                fresh;
  logic [5:0][23:0]          increment_store;
  logic [5:0]                increment_set;
  logic [5:0][63:0]          accumulator_store;

  // INPUT STAGE
  logic        g0_valid;
  logic [5:0]  g0_select;
  logic [1:0]  g0_count;
  logic [11:0] g0_s0;
  logic [11:0] g0_s1;
  logic [11:0] g0_x;
  logic        g0_line_start;
  logic [1:0]  g0_std;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
      g0_select <= '0;
      g0_count <= '0;
      g0_s0 <= '0;
      g0_s1 <= '0;
      g0_x <= '0;
      g0_line_start <= 1'b0;
      g0_std <= '0;
    end else begin
      g0_valid <= grid_valid;
      g0_select <= 6'(1) << grid_ch;
      g0_count <= grid_count;
      g0_s0 <= grid_s0;
      g0_s1 <= grid_s1;
      g0_x <= grid_x;
      g0_line_start <= grid_line_start;
      g0_std <= grid_std;
    end
  end

  // INCREMENT READ
  // Read one stage ahead of the NCO, which then starts from registers
  logic [23:0] read_increment;
  logic        read_increment_set;
  logic        read_fresh;

  always_comb begin
    read_increment = '0;
    read_increment_set = 1'b0;
    read_fresh = 1'b0;
    for (int c = 0; c < 6; c++) begin
      read_increment = read_increment | ({24{g0_select[c]}} & increment_store[c]);
      read_increment_set = read_increment_set | (g0_select[c] && increment_set[c]);
      read_fresh = read_fresh | (g0_select[c] && (fresh[c] || ch_clear[c]));
    end
  end

  logic [23:0] read_step;

  assign read_step = read_increment_set ? read_increment : '0;

  logic        g1_valid;
  logic [5:0]  g1_select;
  logic [1:0]  g1_count;
  logic [11:0] g1_s0;
  logic [11:0] g1_s1;
  logic [11:0] g1_x;
  logic        g1_line_start;
  logic [1:0]  g1_std;
  logic        g1_increment_set;
  logic [23:0] g1_step;
  logic [23:0] g1_step_three_halves;
  logic [23:0] g1_step_anchor;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_select <= '0;
      g1_count <= '0;
      g1_s0 <= '0;
      g1_s1 <= '0;
      g1_x <= '0;
      g1_line_start <= 1'b0;
      g1_std <= '0;
      g1_increment_set <= 1'b0;
      g1_step <= '0;
      g1_step_three_halves <= '0;
      g1_step_anchor <= '0;
    end else begin
      g1_valid <= g0_valid;
      g1_select <= g0_select;
      g1_count <= g0_count;
      g1_s0 <= g0_s0;
      g1_s1 <= g0_s1;
      g1_x <= g0_x;
      g1_line_start <= g0_line_start;
      g1_std <= g0_std;
      g1_increment_set <= read_increment_set;
      g1_step <= read_step;
      g1_step_three_halves <= read_step + {1'b0, read_step[23:1]};
      g1_step_anchor <= 24'(read_step * ANCHOR_X);
    end
  end

  // CONTEXT RING
  // Six entries that advance every cycle, so the entry of the channel in stage 1 is at the head.
  // A cleared channel's entry is zeroed as it moves to the head for its next valid turn.
  logic [CONTEXT_BITS-1:0] context_ring [6];
  logic [CONTEXT_BITS-1:0] read_context;
  logic [CONTEXT_BITS-1:0] write_context;

  assign read_context = context_ring[0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 6; e++) begin
        context_ring[e] <= '0;
      end
    end else begin
      for (int e = 1; e < 5; e++) begin
        context_ring[e] <= context_ring[e + 1];
      end
      if (g0_valid && read_fresh) begin
        context_ring[0] <= '0;
      end else begin
        context_ring[0] <= context_ring[1];
      end
      if (g1_valid) begin
        context_ring[5] <= write_context;
      end else begin
        context_ring[5] <= context_ring[0];
      end
    end
  end

  logic [23:0] phase;
  logic [1:0]  context_std;
  logic        line_seen;
  logic        posted;
  logic        ready;
  logic [19:0] reference_now;
  logic [23:0] anchor;
  logic        anchor_pending;
  logic        anchor_late;
  logic        end_seen;
  logic        into_anchor;
  logic        realigned;

  assign {phase, context_std, line_seen, posted, ready, reference_now, anchor, anchor_pending, anchor_late,
          end_seen, into_anchor, realigned} = read_context;

  // LINE STATE AND RESULT OF THE CHANNEL
  logic [LINE_BITS-1:0] read_line;
  logic [42:0]          read_result;

  always_comb begin
    read_line = '0;
    read_result = '0;
    for (int c = 0; c < 6; c++) begin
      read_line = read_line | ({LINE_BITS{g1_select[c]}} & line_state[c]);
      read_result = read_result | ({43{g1_select[c]}} & result[c]);
    end
  end

  logic        old_undecided_line;
  logic [11:0] old_offset_line;
  logic [11:0] old_theta_line;
  logic        old_switch_line;
  logic        old_measured_line;
  logic        old_locked;

  assign old_undecided_line = read_line[50];
  assign old_offset_line = read_line[26:15];
  assign old_theta_line = read_line[14:3];
  assign old_switch_line = read_line[2];
  assign old_measured_line = read_line[1];
  assign old_locked = read_line[0];

  logic [11:0] result_offset;
  logic [11:0] result_theta;
  logic        result_switch;
  logic        result_measured;
  logic [15:0] result_change;
  logic        result_locked;

  assign {result_offset, result_theta, result_switch, result_measured, result_change, result_locked} = read_result;

  // NCO
  // The resampler skips the indices before its realignment point and drops the last index of a line
  // that straddles the line start. The phase therefore follows the grid index: a straddling line
  // start advances by two indices, and the realignment point takes the phase from the anchor.
  logic [23:0] step;
  logic [23:0] half_step;
  logic        straddle;
  logic [23:0] advance;
  logic [23:0] phase_counted;
  logic [23:0] phase_next;
  logic [23:0] index_phase;
  logic [7:0]  index_turn;
  logic [7:0]  mix_index;

  assign step = g1_step;
  assign half_step = {1'b0, step[23:1]};
  assign straddle = g1_line_start && (g1_x == 12'd0) && !end_seen;
  assign advance = ((g1_count == 2'd2) || straddle) ? {step[22:0], 1'b0} : ((g1_count == 2'd1) ? step : '0);
  assign phase_counted = phase + advance;
  assign index_phase = phase + ((g1_count == 2'd2) ? half_step : '0);

  // After a line whose PAL switch is undecided the reference is turned by that line's burst phase, so
  // the sign of v2 tells whether this burst lies a quarter cycle ahead of it or behind
  assign index_turn = old_undecided_line ? old_theta_line[11:4] : 8'd0;
  assign mix_index = index_phase[23:16] + index_turn;

  // Anchor: the phase of the realignment index plus the first index of the line's second turn,
  // taken in that turn
  logic        anchor_take;
  logic        anchor_turn;
  logic [23:0] anchor_next;
  logic [23:0] anchor_ahead;
  logic [23:0] anchor_behind;
  logic [23:0] phase_anchored;
  logic        seen_next;

  assign anchor_take = (g1_count != 2'd0) && !g1_line_start && anchor_pending;
  assign anchor_turn = (g1_count != 2'd0) && !g1_line_start && (g1_x == 12'(ANCHOR_X));
  assign anchor_next = anchor_take ? phase + g1_step_anchor : anchor;
  assign anchor_ahead = anchor + step;
  assign anchor_behind = anchor - step;

  always_comb begin
    if ((g1_count == 2'd2) && !anchor_late) begin
      phase_anchored = anchor_ahead;
    end else if ((g1_count == 2'd1) && anchor_late) begin
      phase_anchored = anchor_behind;
    end else begin
      phase_anchored = anchor;
    end
  end

  assign phase_next = anchor_turn ? phase_anchored : phase_counted;

  // Realignment: the line lock accepted the line's edge and restarted the grid at the anchor index,
  // which the turn before did not reach
  logic into_anchor_next;
  logic realigned_next;

  assign into_anchor_next = (g1_count != 2'd0) ? (g1_x + {10'd0, g1_count} == 12'(ANCHOR_X)) : into_anchor;
  assign realigned_next = anchor_turn ? !into_anchor : realigned;

  // WINDOWS
  logic        active;
  logic        in_first;
  logic        in_second;
  logic        post_now;
  logic        ready_now;
  logic        capture;
  logic [10:0] sep_x;
  logic [11:0] last_x;
  logic [23:0] capture_phase;
  logic [19:0] capture_reference;

  assign active = (g1_count != 2'd0) && !g1_line_start;
  assign in_first = active && (g1_x >= {1'b0, burst_first(context_std)}) && (g1_x < {1'b0, burst_second(context_std)});
  assign in_second = active && (g1_x >= {1'b0, burst_second(context_std)}) && (g1_x < {1'b0, burst_end(context_std)});
  assign post_now = active && line_seen && !posted && (g1_x >= {1'b0, burst_end(context_std)});
  assign ready_now = active && posted && (g1_x >= {1'b0, burst_ready(context_std)});
  assign sep_x = sep_start(context_std);
  assign last_x = g1_x + {10'd0, g1_count} - 12'd1;
  assign capture = active && (g1_x <= {1'b0, sep_x}) && (last_x >= {1'b0, sep_x});
  assign capture_phase = phase + ((g1_x == {1'b0, sep_x}) ? half_step : g1_step_three_halves);
  assign capture_reference = capture_phase[23:4];

  // The line's last index, whose absence marks a straddling line start
  logic [11:0] line_length;

  assign line_length = grid_line(g1_line_start ? g1_std : context_std);

  always_comb begin
    if (g1_count == 2'd2) begin
      seen_next = (g1_x == line_length - 12'd2);
    end else if (g1_count == 2'd1) begin
      seen_next = (g1_x == line_length - 12'd1);
    end else begin
      seen_next = end_seen;
    end
  end

  // LINE SWAP
  // The angle engine has finished a line's result once the line reaches its ready point
  logic        pal;
  logic [11:0] swap_offset;
  logic [11:0] swap_theta;
  logic        swap_switch;
  logic        swap_measured;
  logic        swap_locked;
  logic        swap_aligned;
  logic        swap_undecided;

  assign pal = context_std[0];
  assign swap_offset = ready ? result_offset : old_offset_line;
  assign swap_theta = ready ? result_theta : old_theta_line;
  assign swap_switch = ready ? result_switch : (pal && !old_switch_line);
  assign swap_measured = ready && result_measured;
  assign swap_locked = ready ? result_locked : old_locked;
  assign swap_aligned = ready && realigned;
  assign swap_undecided = ready && pal && result_measured && !old_measured_line;

  logic [LINE_BITS-1:0] write_line;
  logic                 line_write;

  assign write_line = {swap_undecided, swap_aligned, g1_std, reference_now, swap_offset, swap_theta, swap_switch,
                       swap_measured, swap_locked};
  assign line_write = g1_valid && g1_line_start;

  // Increment: nominal at the first line start, a loaded value, or the line's frequency change
  logic [23:0] increment_next;
  logic        increment_write;

  always_comb begin
    if (!g1_increment_set) begin
      increment_next = nominal_increment(g1_std);
    end else begin
      increment_next = step + {{8{result_change[15]}}, result_change};
    end
  end

  assign increment_write = line_write && (!g1_increment_set || ready);

  // CONTEXT WRITE
  logic [19:0] next_reference_now;

  assign next_reference_now = capture ? capture_reference : reference_now;

  always_comb begin
    if (g1_line_start) begin
      write_context = {phase_next, g1_std, 1'b1, 1'b0, 1'b0, next_reference_now, anchor, 1'b1, anchor_late,
                       seen_next, into_anchor_next, 1'b0};
    end else begin
      write_context = {phase_next, context_std, line_seen, posted || post_now, ready || ready_now,
                       next_reference_now, anchor_next, anchor_pending && !anchor_take,
                       anchor_take ? g1_x[1] : anchor_late, seen_next, into_anchor_next, realigned_next};
    end
  end

  // PER-CHANNEL STATE
  for (genvar c = 0; c < 6; c++) begin : g_channel
    logic                 line_enable;
    logic                 line_clk;
    logic [LINE_BITS-1:0] line_entry;
    logic                 increment_enable;
    logic                 increment_clk;
    logic [23:0]          increment_entry;
    logic [23:0]          increment_data;

    // Line state, cleared with the channel
    assign line_enable = (line_write && g1_select[c]) || ch_clear[c];

    vdec_clock_gate u_line_gate (
      .clk       (core_clk),
      .enable    (line_enable),
      .test_mode (test_mode),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_entry <= '0;
      end else if (ch_clear[c]) begin
        line_entry <= '0;
      end else begin
        line_entry <= write_line;
      end
    end

    assign line_state[c] = line_entry;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh[c] <= 1'b0;
      end else if (ch_clear[c]) begin
        fresh[c] <= 1'b1;
      end else if (g1_valid && g1_select[c]) begin
        fresh[c] <= 1'b0;
      end
    end

    // Increment
    assign increment_enable = cfg_nco_load[c] || (increment_write && g1_select[c]);
    assign increment_data = cfg_nco_load[c] ? cfg_nco_value : increment_next;

    vdec_clock_gate u_increment_gate (
      .clk       (core_clk),
      .enable    (increment_enable),
      .test_mode (test_mode),
      .gated_clk (increment_clk)
    );

    always_ff @(posedge increment_clk or negedge rst_n) begin
      if (!rst_n) begin
        increment_entry <= '0;
      end else begin
        increment_entry <= increment_data;
      end
    end

    assign increment_store[c] = increment_entry;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        increment_set[c] <= 1'b0;
      end else if (ch_clear[c]) begin
        increment_set[c] <= 1'b0;
      end else if (increment_enable) begin
        increment_set[c] <= 1'b1;
      end
    end

    // Line state seen by the angle engine and the mixer. An undecided PAL switch is taken from the sign
    // of v2 of the arriving line, and the offset moves by the quarter cycle between the two switches.
    logic [11:0] stored_offset;
    logic        stored_switch;
    logic        switch_decided;
    logic        switch_changed;

    assign {undecided_line[c], aligned_line[c], line_std[c], reference_line[c], stored_offset, theta_line[c],
            stored_switch, measured_line[c], locked[c]} = line_state[c];
    assign switch_decided = accumulator_store[c][15];
    assign switch_changed = undecided_line[c] && (switch_decided != stored_switch);
    assign switch_line[c] = switch_changed ? switch_decided : stored_switch;
    assign offset_line[c] = {stored_offset[11:10] + (switch_changed ? (stored_switch ? 2'd1 : 2'd3) : 2'd0),
                             stored_offset[9:0]};
    assign increment[c] = increment_set[c] ? increment_store[c] : '0;
    assign post[c] = post_now && g1_valid && g1_select[c] && !ch_clear[c];

    // Realignment of the posted line, for the angle engine
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        aligned[c] <= 1'b0;
      end else if (post[c]) begin
        aligned[c] <= realigned;
      end
    end
  end

  // BURST MIXER
  logic        g2_valid;
  logic [5:0]  g2_select;
  logic [1:0]  g2_count;
  logic [11:0] g2_s0;
  logic [11:0] g2_s1;
  logic [7:0]  g2_index;
  logic [1:0]  g2_std;
  logic        g2_clear;
  logic        g2_first;
  logic        g2_second;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
      g2_select <= '0;
      g2_count <= '0;
      g2_s0 <= '0;
      g2_s1 <= '0;
      g2_index <= '0;
      g2_std <= '0;
      g2_clear <= 1'b0;
      g2_first <= 1'b0;
      g2_second <= 1'b0;
    end else begin
      g2_valid <= g1_valid;
      g2_select <= g1_select;
      g2_count <= g1_count;
      g2_s0 <= g1_s0;
      g2_s1 <= g1_s1;
      g2_index <= mix_index;
      g2_std <= context_std;
      g2_clear <= g1_line_start;
      g2_first <= in_first;
      g2_second <= in_second;
    end
  end

  // Pair sum, or a lone sample scaled to the pair's gain
  logic signed [12:0] pair_sum;
  logic signed [16:0] single_scaled;
  logic signed [12:0] single_sum;
  logic signed [12:0] burst_sum;
  logic signed [11:0] burst_half;
  logic signed [7:0]  burst_sample;

  assign pair_sum = 13'(signed'(g2_s0)) + 13'(signed'(g2_s1));
  assign single_scaled = 17'(signed'(g2_s0)) * 17'(signed'({1'b0, single_trim(g2_std)}));
  assign single_sum = 13'(signed'({g2_s0, 1'b0}) - 13'(single_scaled >>> 5));
  assign burst_sum = (g2_count == 2'd2) ? pair_sum : ((g2_count == 2'd1) ? single_sum : '0);
  assign burst_half = 12'(burst_sum >>> 1);

  always_comb begin
    if (burst_half > 12'sd127) begin
      burst_sample = 8'sd127;
    end else if (burst_half < -12'sd127) begin
      burst_sample = -8'sd127;
    end else begin
      burst_sample = burst_half[7:0];
    end
  end

  logic              g3_valid;
  logic [5:0]        g3_select;
  logic signed [7:0] g3_sample;
  logic signed [7:0] g3_sine;
  logic signed [7:0] g3_cosine;
  logic              g3_clear;
  logic              g3_first;
  logic              g3_second;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
      g3_select <= '0;
      g3_sample <= '0;
      g3_sine <= '0;
      g3_cosine <= '0;
      g3_clear <= 1'b0;
      g3_first <= 1'b0;
      g3_second <= 1'b0;
    end else begin
      g3_valid <= g2_valid;
      g3_select <= g2_select;
      g3_sample <= burst_sample;
      g3_sine <= 8'(burst_sine(g2_index));
      g3_cosine <= 8'(burst_cosine(g2_index));
      g3_clear <= g2_clear;
      g3_first <= g2_first;
      g3_second <= g2_second;
    end
  end

  // Products rounded to an eighth
  logic signed [15:0] product_u;
  logic signed [15:0] product_v;

  assign product_u = (16'(g3_sample) * 16'(g3_sine) + 16'sd4) >>> 3;
  assign product_v = (16'(g3_sample) * 16'(g3_cosine) + 16'sd4) >>> 3;

  // ACCUMULATORS
  // Halves of the window as {u1, v1} and {u2, v2}, cleared at each line start. The half that a turn
  // adds to is read one stage ahead of the adders.
  logic [31:0] read_half;

  always_comb begin
    read_half = '0;
    for (int c = 0; c < 6; c++) begin
      read_half = read_half | ({32{g3_select[c]}} & (g3_first ? accumulator_store[c][63:32] : accumulator_store[c][31:0]));
    end
  end

  logic               g4_valid;
  logic [5:0]         g4_select;
  logic signed [15:0] g4_u;
  logic signed [15:0] g4_v;
  logic [31:0]        g4_half;
  logic               g4_clear;
  logic               g4_first;
  logic               g4_second;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g4_valid <= 1'b0;
      g4_select <= '0;
      g4_u <= '0;
      g4_v <= '0;
      g4_half <= '0;
      g4_clear <= 1'b0;
      g4_first <= 1'b0;
      g4_second <= 1'b0;
    end else begin
      g4_valid <= g3_valid;
      g4_select <= g3_select;
      g4_u <= product_u;
      g4_v <= product_v;
      g4_half <= read_half;
      g4_clear <= g3_clear;
      g4_first <= g3_first;
      g4_second <= g3_second;
    end
  end

  logic [15:0] sum_u;
  logic [15:0] sum_v;
  logic [31:0] write_half;

  assign sum_u = g4_half[31:16] + g4_u;
  assign sum_v = g4_half[15:0] + g4_v;
  assign write_half = g4_clear ? '0 : {sum_u, sum_v};

  for (genvar c = 0; c < 6; c++) begin : g_accumulator
    logic        first_enable;
    logic        second_enable;
    logic        first_clk;
    logic        second_clk;
    logic [31:0] first_entry;
    logic [31:0] second_entry;

    assign first_enable = g4_valid && g4_select[c] && (g4_clear || g4_first);
    assign second_enable = g4_valid && g4_select[c] && (g4_clear || g4_second);

    vdec_clock_gate u_first_gate (
      .clk       (core_clk),
      .enable    (first_enable),
      .test_mode (test_mode),
      .gated_clk (first_clk)
    );

    vdec_clock_gate u_second_gate (
      .clk       (core_clk),
      .enable    (second_enable),
      .test_mode (test_mode),
      .gated_clk (second_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_entry <= '0;
      end else begin
        first_entry <= write_half;
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_entry <= '0;
      end else begin
        second_entry <= write_half;
      end
    end

    assign accumulator_store[c] = {first_entry, second_entry};
  end

  assign accumulators = accumulator_store;

  // RING ALIGNMENT
  // The ring holds a channel's context only while every channel keeps its slot in the rotation
  assert property (@(posedge core_clk) disable iff (!rst_n)
    g1_valid && $past(g1_valid, 6) |-> g1_select == $past(g1_select, 6));

endmodule
