// Symmetric chroma low-pass at the pair rate, 4:2:2 decimation and the BT.601 chroma offset.
module chroma_demod_filter
  import chroma_demod_pkg::*;
#(
  parameter int TAPS = 11
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              mix_valid,
  input  logic [2:0]        mix_ch,
  input  logic              mix_pair,
  input  logic              mix_emit,
  input  logic              mix_red,
  input  logic              mix_first,
  input  logic              mix_switch,
  input  logic [1:0]        mix_std,
  input  logic              mix_field,
  input  logic              mix_vblank,
  input  logic signed [9:0] mix_i,
  input  logic signed [9:0] mix_q,
  input  logic [9:0]        mix_luma,

  output logic              demod_valid,
  output logic [2:0]        demod_ch,
  output logic              demod_emit,
  output logic              demod_line_start,
  output logic              demod_field,
  output logic              demod_vblank,
  output logic [1:0]        demod_std,
  output logic [9:0]        demod_chroma,
  output logic [9:0]        demod_luma
);

  localparam int DELAY = TAPS / 2;
  localparam int PAIRS = (DELAY + 2) / 2;

  // DELAY LINES
  // Per channel: I of the last TAPS-1 pairs, Q of the last TAPS pairs, luma of the last DELAY pairs.
  // The entry of the channel in this stage is read, and written only on that channel's pairs,
  // behind the entry's own clock gate.
  localparam int LINE_BITS = 10 * (2 * TAPS - 1 + DELAY);

  logic [5:0]           line_select;
  logic [5:0][LINE_BITS-1:0] line_entry;
  logic [LINE_BITS-1:0] read_line;
  logic [LINE_BITS-1:0] write_line;

  logic signed [9:0] i_line [TAPS-1];
  logic signed [9:0] q_line [TAPS];
  logic [9:0]        luma_line [DELAY];

  always_comb begin
    read_line = '0;
    for (int e = 0; e < 6; e++) begin
      line_select[e] = mix_ch == 3'(e);
      read_line = read_line | ({LINE_BITS{line_select[e]}} & line_entry[e]);
    end
  end

  for (genvar j = 0; j < TAPS - 1; j++) begin : g_i_line
    assign i_line[j] = read_line[10 * j +: 10];
    assign write_line[10 * j +: 10] = (j == 0) ? mix_i : i_line[j - 1];
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_q_line
    assign q_line[j] = read_line[10 * (TAPS - 1 + j) +: 10];
    assign write_line[10 * (TAPS - 1 + j) +: 10] = (j == 0) ? mix_q : q_line[j - 1];
  end

  for (genvar j = 0; j < DELAY; j++) begin : g_luma_line
    assign luma_line[j] = read_line[10 * (2 * TAPS - 1 + j) +: 10];
    assign write_line[10 * (2 * TAPS - 1 + j) +: 10] = (j == 0) ? mix_luma : luma_line[j - 1];
  end

  for (genvar e = 0; e < 6; e++) begin : g_line
    logic line_clk;

    vdec_clock_gate u_line_gate (
      .clk       (core_clk),
      .enable    (mix_valid && mix_pair && line_select[e]),
      .test_mode (test_mode),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_entry[e] <= '0;
      end else begin
        line_entry[e] <= write_line;
      end
    end
  end

  // WINDOW AND PRE-ADDERS
  // A Cb turn filters I with the newest pair, a Cr turn filters Q of the pairs before it
  logic signed [9:0]  window [TAPS];
  logic signed [10:0] folded [DELAY + 1];

  for (genvar j = 0; j < TAPS; j++) begin : g_window
    if (j == 0) begin : g_newest
      assign window[j] = mix_red ? q_line[j] : mix_i;
    end else begin : g_older
      assign window[j] = mix_red ? q_line[j] : i_line[j - 1];
    end
  end

  for (genvar j = 0; j < DELAY; j++) begin : g_fold
    assign folded[j] = 11'(window[j]) + 11'(window[TAPS - 1 - j]);
  end
  assign folded[DELAY] = 11'(window[DELAY]);

  logic              f1_valid;
  logic [2:0]        f1_ch;
  logic              f1_emit;
  logic              f1_red;
  logic              f1_first;
  logic              f1_switch;
  logic [1:0]        f1_std;
  logic              f1_field;
  logic              f1_vblank;
  logic [9:0]        f1_luma;
  logic signed [10:0] f1_folded [DELAY + 1];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_ch <= '0;
      f1_emit <= 1'b0;
      f1_red <= 1'b0;
      f1_first <= 1'b0;
      f1_switch <= 1'b0;
      f1_std <= '0;
      f1_field <= 1'b0;
      f1_vblank <= 1'b0;
      f1_luma <= '0;
      for (int j = 0; j <= DELAY; j++) begin
        f1_folded[j] <= '0;
      end
    end else begin
      f1_valid <= mix_valid;
      f1_ch <= mix_ch;
      f1_emit <= mix_emit;
      f1_red <= mix_red;
      f1_first <= mix_first;
      f1_switch <= mix_switch;
      f1_std <= mix_std;
      f1_field <= mix_field;
      f1_vblank <= mix_vblank;
      f1_luma <= luma_line[DELAY - 1];
      for (int j = 0; j <= DELAY; j++) begin
        f1_folded[j] <= folded[j];
      end
    end
  end

  // COEFFICIENT PRODUCTS
  logic signed [19:0] product [DELAY + 1];

  for (genvar j = 0; j <= DELAY; j++) begin : g_product
    localparam int COEFFICIENT = filter_coefficient(TAPS, j);
    assign product[j] = 20'(f1_folded[j]) * 20'(COEFFICIENT);
  end

  logic              f2_valid;
  logic [2:0]        f2_ch;
  logic              f2_emit;
  logic              f2_red;
  logic              f2_first;
  logic              f2_switch;
  logic [1:0]        f2_std;
  logic              f2_field;
  logic              f2_vblank;
  logic [9:0]        f2_luma;
  logic signed [19:0] f2_product [DELAY + 1];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_ch <= '0;
      f2_emit <= 1'b0;
      f2_red <= 1'b0;
      f2_first <= 1'b0;
      f2_switch <= 1'b0;
      f2_std <= '0;
      f2_field <= 1'b0;
      f2_vblank <= 1'b0;
      f2_luma <= '0;
      for (int j = 0; j <= DELAY; j++) begin
        f2_product[j] <= '0;
      end
    end else begin
      f2_valid <= f1_valid;
      f2_ch <= f1_ch;
      f2_emit <= f1_emit;
      f2_red <= f1_red;
      f2_first <= f1_first;
      f2_switch <= f1_switch;
      f2_std <= f1_std;
      f2_field <= f1_field;
      f2_vblank <= f1_vblank;
      f2_luma <= f1_luma;
      for (int j = 0; j <= DELAY; j++) begin
        f2_product[j] <= product[j];
      end
    end
  end

  // ADDER TREE
  // Products in pairs, then the pair sums in the next stage
  logic signed [19:0] pair_sum [PAIRS];

  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    if (2 * m + 1 <= DELAY) begin : g_two
      assign pair_sum[m] = f2_product[2 * m] + f2_product[2 * m + 1];
    end else begin : g_one
      assign pair_sum[m] = f2_product[2 * m];
    end
  end

  logic              f3_valid;
  logic [2:0]        f3_ch;
  logic              f3_emit;
  logic              f3_red;
  logic              f3_first;
  logic              f3_switch;
  logic [1:0]        f3_std;
  logic              f3_field;
  logic              f3_vblank;
  logic [9:0]        f3_luma;
  logic signed [19:0] f3_pair [PAIRS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
      f3_ch <= '0;
      f3_emit <= 1'b0;
      f3_red <= 1'b0;
      f3_first <= 1'b0;
      f3_switch <= 1'b0;
      f3_std <= '0;
      f3_field <= 1'b0;
      f3_vblank <= 1'b0;
      f3_luma <= '0;
      for (int m = 0; m < PAIRS; m++) begin
        f3_pair[m] <= '0;
      end
    end else begin
      f3_valid <= f2_valid;
      f3_ch <= f2_ch;
      f3_emit <= f2_emit;
      f3_red <= f2_red;
      f3_first <= f2_first;
      f3_switch <= f2_switch;
      f3_std <= f2_std;
      f3_field <= f2_field;
      f3_vblank <= f2_vblank;
      f3_luma <= f2_luma;
      for (int m = 0; m < PAIRS; m++) begin
        f3_pair[m] <= pair_sum[m];
      end
    end
  end

  logic signed [19:0] total;

  always_comb begin
    total = '0;
    for (int m = 0; m < PAIRS; m++) begin
      total = total + f3_pair[m];
    end
  end

  logic              f4_valid;
  logic [2:0]        f4_ch;
  logic              f4_emit;
  logic              f4_red;
  logic              f4_first;
  logic              f4_switch;
  logic [1:0]        f4_std;
  logic              f4_field;
  logic              f4_vblank;
  logic [9:0]        f4_luma;
  logic signed [19:0] f4_total;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      f4_valid <= 1'b0;
      f4_ch <= '0;
      f4_emit <= 1'b0;
      f4_red <= 1'b0;
      f4_first <= 1'b0;
      f4_switch <= 1'b0;
      f4_std <= '0;
      f4_field <= 1'b0;
      f4_vblank <= 1'b0;
      f4_luma <= '0;
      f4_total <= '0;
    end else begin
      f4_valid <= f3_valid;
      f4_ch <= f3_ch;
      f4_emit <= f3_emit;
      f4_red <= f3_red;
      f4_first <= f3_first;
      f4_switch <= f3_switch;
      f4_std <= f3_std;
      f4_field <= f3_field;
      f4_vblank <= f3_vblank;
      f4_luma <= f3_luma;
      f4_total <= total;
    end
  end

  // GAIN TRIM
  // Level in quarter codes, trimmed by 1/128 steps for the pair sum's gain of each standard
  logic signed [13:0] level;
  logic signed [17:0] trim;

  assign level = 14'((f4_total + 20'sd32) >>> 6);
  assign trim = 18'(level) * 18'(signed'({1'b0, chroma_correction(f4_std)}));

  logic              f5_valid;
  logic [2:0]        f5_ch;
  logic              f5_emit;
  logic              f5_red;
  logic              f5_first;
  logic              f5_switch;
  logic [1:0]        f5_std;
  logic              f5_field;
  logic              f5_vblank;
  logic [9:0]        f5_luma;
  logic signed [13:0] f5_level;
  logic signed [17:0] f5_trim;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      f5_valid <= 1'b0;
      f5_ch <= '0;
      f5_emit <= 1'b0;
      f5_red <= 1'b0;
      f5_first <= 1'b0;
      f5_switch <= 1'b0;
      f5_std <= '0;
      f5_field <= 1'b0;
      f5_vblank <= 1'b0;
      f5_luma <= '0;
      f5_level <= '0;
      f5_trim <= '0;
    end else begin
      f5_valid <= f4_valid;
      f5_ch <= f4_ch;
      f5_emit <= f4_emit;
      f5_red <= f4_red;
      f5_first <= f4_first;
      f5_switch <= f4_switch;
      f5_std <= f4_std;
      f5_field <= f4_field;
      f5_vblank <= f4_vblank;
      f5_luma <= f4_luma;
      f5_level <= level;
      f5_trim <= trim;
    end
  end

  // OFFSET AND CLIP
  // Cr of a PAL line with the switch set is negated
  logic signed [13:0] chroma;
  logic signed [14:0] centred;
  logic [9:0]         chroma_clipped;

  assign chroma = f5_level - 14'(f5_trim >>> 7);
  assign centred = (f5_red && f5_switch) ? 15'(CHROMA_OFFSET) - 15'(chroma) : 15'(CHROMA_OFFSET) + 15'(chroma);

  always_comb begin
    if (centred < 0) begin
      chroma_clipped = 10'd0;
    end else if (centred > 15'sd1023) begin
      chroma_clipped = 10'd1023;
    end else begin
      chroma_clipped = centred[9:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_valid <= 1'b0;
      demod_ch <= '0;
      demod_emit <= 1'b0;
      demod_line_start <= 1'b0;
      demod_field <= 1'b0;
      demod_vblank <= 1'b0;
      demod_std <= '0;
      demod_chroma <= '0;
      demod_luma <= '0;
    end else begin
      demod_valid <= f5_valid;
      demod_ch <= f5_ch;
      demod_emit <= f5_emit;
      demod_line_start <= f5_emit && f5_first;
      demod_field <= f5_field;
      demod_vblank <= f5_vblank;
      demod_std <= f5_std;
      demod_chroma <= chroma_clipped;
      demod_luma <= f5_luma;
    end
  end

endmodule
