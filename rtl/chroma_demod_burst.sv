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
  output logic [5:0][19:0]  reference_line,
  output logic [5:0][11:0]  offset_line,
  output logic [5:0][11:0]  theta_line,
  output logic [5:0]        switch_line,
  output logic [5:0]        measured_line,
  output logic [5:0]        locked,
  output logic [5:0][1:0]   line_std,
  output logic [5:0][23:0]  increment
);

  // CONTEXT LAYOUT
  // phase 24, std 2, line_seen, posted, ready, reference_now 20, reference_line 20, offset_line 12,
  // theta_line 12, switch_line, measured_line, locked
  localparam int CONTEXT_BITS = 96;

  logic [5:0][CONTEXT_BITS-1:0] context_store;
  logic [5:0]                   fresh;
  logic [5:0][23:0]             increment_store;
  logic [5:0]                   increment_set;
  logic [5:0][63:0]             accumulator_store;

  // INPUT STAGE
  logic        g0_valid;
  logic [2:0]  g0_ch;
  logic [1:0]  g0_count;
  logic [11:0] g0_s0;
  logic [11:0] g0_s1;
  logic [11:0] g0_x;
  logic        g0_line_start;
  logic [1:0]  g0_std;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
      g0_ch <= '0;
      g0_count <= '0;
      g0_s0 <= '0;
      g0_s1 <= '0;
      g0_x <= '0;
      g0_line_start <= 1'b0;
      g0_std <= '0;
    end else begin
      g0_valid <= grid_valid;
      g0_ch <= grid_ch;
      g0_count <= grid_count;
      g0_s0 <= grid_s0;
      g0_s1 <= grid_s1;
      g0_x <= grid_x;
      g0_line_start <= grid_line_start;
      g0_std <= grid_std;
    end
  end

  // CONTEXT READ
  // A cleared channel reads as zeros until its first write
  logic [CONTEXT_BITS-1:0] read_context;
  logic [42:0]             read_result;
  logic [23:0]             read_increment;
  logic                    read_increment_set;

  assign read_context = fresh[g0_ch] ? '0 : context_store[g0_ch];
  assign read_result = result[g0_ch];
  assign read_increment = increment_store[g0_ch];
  assign read_increment_set = increment_set[g0_ch];

  logic [23:0] phase;
  logic [1:0]  context_std;
  logic        line_seen;
  logic        posted;
  logic        ready;
  logic [19:0] reference_now;
  logic [19:0] old_reference_line;
  logic [11:0] old_offset_line;
  logic [11:0] old_theta_line;
  logic        old_switch_line;
  logic        old_measured_line;
  logic        old_locked;

  assign {phase, context_std, line_seen, posted, ready, reference_now, old_reference_line,
          old_offset_line, old_theta_line, old_switch_line, old_measured_line, old_locked} = read_context;

  logic [11:0] result_offset;
  logic [11:0] result_theta;
  logic        result_switch;
  logic        result_measured;
  logic [15:0] result_change;
  logic        result_locked;

  assign {result_offset, result_theta, result_switch, result_measured, result_change, result_locked} = read_result;

  // NCO
  logic [23:0] step;
  logic [23:0] phase_single;
  logic [23:0] phase_next;
  logic [7:0]  mix_index;

  assign step = read_increment_set ? read_increment : '0;
  assign phase_single = phase + step;
  assign phase_next = (g0_count == 2'd2) ? phase_single + step : ((g0_count == 2'd1) ? phase_single : phase);
  assign mix_index = 8'(((g0_count == 2'd2) ? phase + {1'b0, step[23:1]} : phase) >> 16);

  // WINDOWS
  logic        active;
  logic        in_first;
  logic        in_second;
  logic        post_now;
  logic        ready_now;
  logic        capture;
  logic [10:0] sep_x;
  logic [11:0] last_x;
  logic [19:0] capture_reference;

  assign active = (g0_count != 2'd0) && !g0_line_start;
  assign in_first = active && (g0_x >= {1'b0, burst_first(context_std)}) && (g0_x < {1'b0, burst_second(context_std)});
  assign in_second = active && (g0_x >= {1'b0, burst_second(context_std)}) && (g0_x < {1'b0, burst_end(context_std)});
  assign post_now = active && line_seen && !posted && (g0_x >= {1'b0, burst_end(context_std)});
  assign ready_now = active && posted && (g0_x >= {1'b0, burst_ready(context_std)});
  assign sep_x = sep_start(context_std);
  assign last_x = g0_x + {10'd0, g0_count} - 12'd1;
  assign capture = active && (g0_x <= {1'b0, sep_x}) && (last_x >= {1'b0, sep_x});
  assign capture_reference = 20'((((g0_x == {1'b0, sep_x}) ? phase : phase_single) + {1'b0, step[23:1]}) >> 4);

  // LINE SWAP
  // The angle engine has finished a line's result once the line reaches its ready point
  logic        pal;
  logic [11:0] swap_offset;
  logic [11:0] swap_theta;
  logic        swap_switch;
  logic        swap_measured;
  logic        swap_locked;

  assign pal = context_std[0];
  assign swap_offset = ready ? result_offset : old_offset_line;
  assign swap_theta = ready ? result_theta : old_theta_line;
  assign swap_switch = ready ? result_switch : (pal && !old_switch_line);
  assign swap_measured = ready && result_measured;
  assign swap_locked = ready ? result_locked : old_locked;

  // Increment: nominal at the first line start, a loaded value, or the line's frequency change
  logic [23:0] increment_next;
  logic        increment_write;

  always_comb begin
    if (!read_increment_set) begin
      increment_next = nominal_increment(g0_std);
    end else begin
      increment_next = read_increment + {{8{result_change[15]}}, result_change};
    end
  end

  assign increment_write = g0_valid && g0_line_start && (!read_increment_set || ready);

  // CONTEXT WRITE
  logic [CONTEXT_BITS-1:0] write_context;
  logic [19:0]             next_reference_now;

  assign next_reference_now = capture ? capture_reference : reference_now;

  always_comb begin
    if (g0_line_start) begin
      write_context = {phase_next, g0_std, 1'b1, 1'b0, 1'b0, next_reference_now, reference_now,
                       swap_offset, swap_theta, swap_switch, swap_measured, swap_locked};
    end else begin
      write_context = {phase_next, context_std, line_seen, posted || post_now, ready || ready_now,
                       next_reference_now, old_reference_line, old_offset_line, old_theta_line,
                       old_switch_line, old_measured_line, old_locked};
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_context
    logic                    context_enable;
    logic                    context_clk;
    logic [CONTEXT_BITS-1:0] context_entry;
    logic [23:0]             increment_entry;
    logic increment_enable;
    logic increment_clk;
    logic [23:0] increment_data;

    assign context_enable = (g0_valid && (g0_ch == 3'(c))) || ch_clear[c];

    vdec_clock_gate u_context_gate (
      .clk       (core_clk),
      .enable    (context_enable),
      .test_mode (test_mode),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_entry <= '0;
      end else begin
        context_entry <= write_context;
      end
    end

    assign context_store[c] = context_entry;

    // A cleared context reads as zeros until the pipeline writes it again
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh[c] <= 1'b0;
      end else if (ch_clear[c]) begin
        fresh[c] <= 1'b1;
      end else if (g0_valid && (g0_ch == 3'(c))) begin
        fresh[c] <= 1'b0;
      end
    end

    // Increment
    assign increment_enable = cfg_nco_load[c] || (increment_write && (g0_ch == 3'(c)));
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

    // Line state seen by the angle engine and the mixer
    assign {reference_line[c], offset_line[c], theta_line[c], switch_line[c], measured_line[c], locked[c]} =
      fresh[c] ? '0 : context_store[c][46:0];
    assign line_std[c] = fresh[c] ? 2'd0 : context_store[c][71:70];
    assign increment[c] = increment_set[c] ? increment_store[c] : '0;
    assign post[c] = post_now && g0_valid && (g0_ch == 3'(c)) && !ch_clear[c];
  end

  // BURST MIXER
  logic        g1_valid;
  logic [2:0]  g1_ch;
  logic [1:0]  g1_count;
  logic [11:0] g1_s0;
  logic [11:0] g1_s1;
  logic [7:0]  g1_index;
  logic [1:0]  g1_std;
  logic        g1_clear;
  logic        g1_first;
  logic        g1_second;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_ch <= '0;
      g1_count <= '0;
      g1_s0 <= '0;
      g1_s1 <= '0;
      g1_index <= '0;
      g1_std <= '0;
      g1_clear <= 1'b0;
      g1_first <= 1'b0;
      g1_second <= 1'b0;
    end else begin
      g1_valid <= g0_valid;
      g1_ch <= g0_ch;
      g1_count <= g0_count;
      g1_s0 <= g0_s0;
      g1_s1 <= g0_s1;
      g1_index <= mix_index;
      g1_std <= context_std;
      g1_clear <= g0_line_start;
      g1_first <= in_first;
      g1_second <= in_second;
    end
  end

  // Pair sum, or a lone sample scaled to the pair's gain
  logic signed [12:0] pair_sum;
  logic signed [16:0] single_scaled;
  logic signed [12:0] single_sum;
  logic signed [12:0] burst_sum;
  logic signed [11:0] burst_half;
  logic signed [7:0]  burst_sample;

  assign pair_sum = 13'(signed'(g1_s0)) + 13'(signed'(g1_s1));
  assign single_scaled = 17'(signed'(g1_s0)) * 17'(signed'({1'b0, single_trim(g1_std)}));
  assign single_sum = 13'(signed'({g1_s0, 1'b0}) - 13'(single_scaled >>> 5));
  assign burst_sum = (g1_count == 2'd2) ? pair_sum : ((g1_count == 2'd1) ? single_sum : '0);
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

  logic              g2_valid;
  logic [2:0]        g2_ch;
  logic signed [7:0] g2_sample;
  logic signed [7:0] g2_sine;
  logic signed [7:0] g2_cosine;
  logic              g2_clear;
  logic              g2_first;
  logic              g2_second;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
      g2_ch <= '0;
      g2_sample <= '0;
      g2_sine <= '0;
      g2_cosine <= '0;
      g2_clear <= 1'b0;
      g2_first <= 1'b0;
      g2_second <= 1'b0;
    end else begin
      g2_valid <= g1_valid;
      g2_ch <= g1_ch;
      g2_sample <= burst_sample;
      g2_sine <= 8'(burst_sine(g1_index));
      g2_cosine <= 8'(burst_cosine(g1_index));
      g2_clear <= g1_clear;
      g2_first <= g1_first;
      g2_second <= g1_second;
    end
  end

  // Products rounded to an eighth
  logic signed [15:0] product_u;
  logic signed [15:0] product_v;

  assign product_u = (16'(g2_sample) * 16'(g2_sine) + 16'sd4) >>> 3;
  assign product_v = (16'(g2_sample) * 16'(g2_cosine) + 16'sd4) >>> 3;

  logic              g3_valid;
  logic [2:0]        g3_ch;
  logic signed [15:0] g3_u;
  logic signed [15:0] g3_v;
  logic              g3_clear;
  logic              g3_first;
  logic              g3_second;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
      g3_ch <= '0;
      g3_u <= '0;
      g3_v <= '0;
      g3_clear <= 1'b0;
      g3_first <= 1'b0;
      g3_second <= 1'b0;
    end else begin
      g3_valid <= g2_valid;
      g3_ch <= g2_ch;
      g3_u <= product_u;
      g3_v <= product_v;
      g3_clear <= g2_clear;
      g3_first <= g2_first;
      g3_second <= g2_second;
    end
  end

  // ACCUMULATORS
  // Halves of the window as {u1, v1, u2, v2}, cleared at each line start
  logic [63:0] read_accumulators;
  logic [15:0] sum_u;
  logic [15:0] sum_v;
  logic [63:0] write_accumulators;

  assign read_accumulators = accumulator_store[g3_ch];
  assign sum_u = (g3_first ? read_accumulators[63:48] : read_accumulators[31:16]) + g3_u;
  assign sum_v = (g3_first ? read_accumulators[47:32] : read_accumulators[15:0]) + g3_v;

  always_comb begin
    if (g3_clear) begin
      write_accumulators = '0;
    end else if (g3_first) begin
      write_accumulators = {sum_u, sum_v, read_accumulators[31:0]};
    end else begin
      write_accumulators = {read_accumulators[63:32], sum_u, sum_v};
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_accumulator
    logic        accumulator_enable;
    logic        accumulator_clk;
    logic [63:0] accumulator_entry;

    assign accumulator_enable = g3_valid && (g3_ch == 3'(c)) && (g3_clear || g3_first || g3_second);

    vdec_clock_gate u_accumulator_gate (
      .clk       (core_clk),
      .enable    (accumulator_enable),
      .test_mode (test_mode),
      .gated_clk (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_entry <= '0;
      end else begin
        accumulator_entry <= write_accumulators;
      end
    end

    assign accumulator_store[c] = accumulator_entry;
  end

  assign accumulators = accumulator_store;

endmodule
