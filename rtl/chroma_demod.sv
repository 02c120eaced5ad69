// Colour demodulator shared by the six channels: burst-locked reference, I/Q mixers and chroma low-pass.
module chroma_demod #(
  parameter int CHROMA_TAPS = 11
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  ch_clear,
  input  logic [5:0]  cfg_nco_load,
  input  logic [23:0] cfg_nco_value,

  // Grid bus
  input  logic        grid_valid,
  input  logic [2:0]  grid_ch,
  input  logic [1:0]  grid_count,
  input  logic [11:0] grid_s0,
  input  logic [11:0] grid_s1,
  input  logic [11:0] grid_x,
  input  logic        grid_line_start,
  input  logic [1:0]  grid_std,

  // Sep bus
  input  logic        sep_valid,
  input  logic [2:0]  sep_ch,
  input  logic        sep_pair,
  input  logic [11:0] sep_y0,
  input  logic [11:0] sep_y1,
  input  logic [11:0] sep_c0,
  input  logic [11:0] sep_c1,
  input  logic [10:0] sep_index,
  input  logic        sep_line_start,
  input  logic        sep_field,
  input  logic        sep_vblank,
  input  logic [1:0]  sep_std,

  // Levels to the packer, in quarter codes
  output logic        demod_valid,
  output logic [2:0]  demod_ch,
  output logic        demod_emit,
  output logic        demod_line_start,
  output logic        demod_field,
  output logic        demod_vblank,
  output logic [1:0]  demod_std,
  output logic [9:0]  demod_chroma,
  output logic [9:0]  demod_luma,

  output logic [5:0]  st_burst_locked
);

  // GRID SIDE
  logic [5:0]        post;
  logic [5:0][42:0]  result;
  logic [5:0][63:0]  accumulators;
  logic [5:0][19:0]  reference_line;
  logic [5:0][11:0]  offset_line;
  logic [5:0][11:0]  theta_line;
  logic [5:0]        switch_line;
  logic [5:0]        measured_line;
  logic [5:0]        aligned;
  logic [5:0]        aligned_line;
  logic [5:0]        undecided_line;
  logic [5:0]        locked;
  logic [5:0][1:0]   line_std;
  logic [5:0][23:0]  increment;

  chroma_demod_burst u_burst (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ch_clear        (ch_clear),
    .cfg_nco_load    (cfg_nco_load),
    .cfg_nco_value   (cfg_nco_value),
    .grid_valid      (grid_valid),
    .grid_ch         (grid_ch),
    .grid_count      (grid_count),
    .grid_s0         (grid_s0),
    .grid_s1         (grid_s1),
    .grid_x          (grid_x),
    .grid_line_start (grid_line_start),
    .grid_std        (grid_std),
    .post            (post),
    .result          (result),
    .accumulators    (accumulators),
    .aligned         (aligned),
    .reference_line  (reference_line),
    .offset_line     (offset_line),
    .theta_line      (theta_line),
    .switch_line     (switch_line),
    .measured_line   (measured_line),
    .aligned_line    (aligned_line),
    .undecided_line  (undecided_line),
    .locked          (locked),
    .line_std        (line_std),
    .increment       (increment)
  );

  chroma_demod_angle u_angle (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ch_clear       (ch_clear),
    .post           (post),
    .accumulators   (accumulators),
    .aligned        (aligned),
    .offset_line    (offset_line),
    .theta_line     (theta_line),
    .switch_line    (switch_line),
    .measured_line  (measured_line),
    .aligned_line   (aligned_line),
    .undecided_line (undecided_line),
    .locked         (locked),
    .line_std       (line_std),
    .result         (result)
  );

  assign st_burst_locked = locked;

  // SEP SIDE
  logic              mix_valid;
  logic [2:0]        mix_ch;
  logic              mix_pair;
  logic              mix_emit;
  logic              mix_red;
  logic              mix_first;
  logic              mix_switch;
  logic [1:0]        mix_std;
  logic              mix_field;
  logic              mix_vblank;
  logic signed [9:0] mix_i;
  logic signed [9:0] mix_q;
  logic [9:0]        mix_luma;

  chroma_demod_mixer #(
    .DELAY (CHROMA_TAPS / 2)
  ) u_mixer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ch_clear       (ch_clear),
    .sep_valid      (sep_valid),
    .sep_ch         (sep_ch),
    .sep_pair       (sep_pair),
    .sep_y0         (sep_y0),
    .sep_y1         (sep_y1),
    .sep_c0         (sep_c0),
    .sep_c1         (sep_c1),
    .sep_index      (sep_index),
    .sep_line_start (sep_line_start),
    .sep_field      (sep_field),
    .sep_vblank     (sep_vblank),
    .sep_std        (sep_std),
    .reference_line (reference_line),
    .offset_line    (offset_line),
    .switch_line    (switch_line),
    .increment      (increment),
    .mix_valid      (mix_valid),
    .mix_ch         (mix_ch),
    .mix_pair       (mix_pair),
    .mix_emit       (mix_emit),
    .mix_red        (mix_red),
    .mix_first      (mix_first),
    .mix_switch     (mix_switch),
    .mix_std        (mix_std),
    .mix_field      (mix_field),
    .mix_vblank     (mix_vblank),
    .mix_i          (mix_i),
    .mix_q          (mix_q),
    .mix_luma       (mix_luma)
  );

  logic filter_emit;
  logic filter_line_start;

  chroma_demod_filter #(
    .TAPS (CHROMA_TAPS)
  ) u_filter (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .mix_valid        (mix_valid),
    .mix_ch           (mix_ch),
    .mix_pair         (mix_pair),
    .mix_emit         (mix_emit),
    .mix_red          (mix_red),
    .mix_first        (mix_first),
    .mix_switch       (mix_switch),
    .mix_std          (mix_std),
    .mix_field        (mix_field),
    .mix_vblank       (mix_vblank),
    .mix_i            (mix_i),
    .mix_q            (mix_q),
    .mix_luma         (mix_luma),
    .demod_valid      (demod_valid),
    .demod_ch         (demod_ch),
    .demod_emit       (filter_emit),
    .demod_line_start (filter_line_start),
    .demod_field      (demod_field),
    .demod_vblank     (demod_vblank),
    .demod_std        (demod_std),
    .demod_chroma     (demod_chroma),
    .demod_luma       (demod_luma)
  );

  // Turns still in flight for a channel under clear yield no bytes
  assign demod_emit = filter_emit && !ch_clear[demod_ch];
  assign demod_line_start = filter_line_start && !ch_clear[demod_ch];

endmodule
