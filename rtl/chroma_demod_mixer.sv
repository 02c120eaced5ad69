// Regenerated reference of the separated line, I/Q mixers and luma gain.
module chroma_demod_mixer
  import chroma_demod_pkg::*;
#(
  parameter int DELAY = 5
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [5:0]        ch_clear,

  input  logic              sep_valid,
  input  logic [2:0]        sep_ch,
  input  logic              sep_pair,
  input  logic [11:0]       sep_y0,
  input  logic [11:0]       sep_y1,
  input  logic [11:0]       sep_c0,
  input  logic [11:0]       sep_c1,
  input  logic [10:0]       sep_index,
  input  logic              sep_line_start,
  input  logic              sep_field,
  input  logic              sep_vblank,
  input  logic [1:0]        sep_std,

  // Line state of the grid side
  input  logic [5:0][19:0]  reference_line,
  input  logic [5:0][11:0]  offset_line,
  input  logic [5:0]        switch_line,
  input  logic [5:0][23:0]  increment,

  output logic              mix_valid,
  output logic [2:0]        mix_ch,
  output logic              mix_pair,
  output logic              mix_emit,
  output logic              mix_red,
  output logic              mix_first,
  output logic              mix_switch,
  output logic [1:0]        mix_std,
  output logic              mix_field,
  output logic              mix_vblank,
  output logic signed [9:0] mix_i,
  output logic signed [9:0] mix_q,
  output logic [9:0]        mix_luma
);

  // CONTEXT LAYOUT
  // phase 20, step 20, switch, std 2, field, vblank, started
  localparam int CONTEXT_BITS = 46;

  // INPUT STAGE
  // The line state of the arriving channel is read and turned into its start phase and step here,
  // so stage 0 sees them from registers
  logic        s0_valid;
  logic [2:0]  s0_ch;
  logic        s0_pair;
  logic [11:0] s0_y0;
  logic [11:0] s0_y1;
  logic [11:0] s0_c0;
  logic [11:0] s0_c1;
  logic [10:0] s0_index;
  logic        s0_line_start;
  logic        s0_field;
  logic        s0_vblank;
  logic [1:0]  s0_std;
  logic        s0_fresh;
  logic [19:0] s0_start_phase;
  logic [19:0] s0_start_step;
  logic        s0_line_switch;
  logic [5:0]  fresh;
  logic [23:0] read_increment;

  assign read_increment = increment[sep_ch];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_ch <= '0;
      s0_pair <= 1'b0;
      s0_y0 <= '0;
      s0_y1 <= '0;
      s0_c0 <= '0;
      s0_c1 <= '0;
      s0_index <= '0;
      s0_line_start <= 1'b0;
      s0_field <= 1'b0;
      s0_vblank <= 1'b0;
      s0_std <= '0;
      s0_fresh <= 1'b0;
      s0_start_phase <= '0;
      s0_start_step <= '0;
      s0_line_switch <= 1'b0;
    end else begin
      s0_valid <= sep_valid;
      s0_ch <= sep_ch;
      s0_pair <= sep_pair;
      s0_y0 <= sep_y0;
      s0_y1 <= sep_y1;
      s0_c0 <= sep_c0;
      s0_c1 <= sep_c1;
      s0_index <= sep_index;
      s0_line_start <= sep_line_start;
      s0_field <= sep_field;
      s0_vblank <= sep_vblank;
      s0_std <= sep_std;
      s0_fresh <= fresh[sep_ch] || ch_clear[sep_ch];
      s0_start_phase <= reference_line[sep_ch] + {offset_line[sep_ch], 8'd0};
      s0_start_step <= 20'((25'(read_increment) + 25'd4) >> 3);
      s0_line_switch <= switch_line[sep_ch];
    end
  end

  // CONTEXT RING
  // Six entries that advance every cycle, so the entry of the channel in stage 0 is at the head.
  // A cleared channel reads as zeros until its next pair writes the entry.
  logic [CONTEXT_BITS-1:0] context_ring [6];
  logic [CONTEXT_BITS-1:0] read_context;
  logic [CONTEXT_BITS-1:0] write_context;
  logic                    context_write;

  assign read_context = s0_fresh ? '0 : context_ring[0];
  assign context_write = s0_valid && s0_pair;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 6; e++) begin
        context_ring[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 5; e++) begin
        context_ring[e] <= context_ring[e + 1];
      end
      if (context_write) begin
        context_ring[5] <= write_context;
      end else begin
        context_ring[5] <= context_ring[0];
      end
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_fresh
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh[c] <= 1'b0;
      end else if (ch_clear[c]) begin
        fresh[c] <= 1'b1;
      end else if (context_write && (s0_ch == 3'(c))) begin
        fresh[c] <= 1'b0;
      end
    end
  end

  logic [19:0] phase;
  logic [19:0] step;
  logic        line_switch;
  logic [1:0]  line_std;
  logic        line_field;
  logic        line_vblank;
  logic        started;

  assign {phase, step, line_switch, line_std, line_field, line_vblank, started} = read_context;

  // REFERENCE
  // A line starts at the captured grid phase plus the burst offset of the same line
  logic [19:0] phase_use;
  logic [19:0] step_use;
  logic        switch_use;
  logic [1:0]  std_use;
  logic        field_use;
  logic        vblank_use;
  logic        started_use;

  always_comb begin
    if (s0_line_start) begin
      phase_use = s0_start_phase;
      step_use = s0_start_step;
      switch_use = s0_line_switch;
      std_use = s0_std;
      field_use = s0_field;
      vblank_use = s0_vblank;
      started_use = 1'b1;
    end else begin
      phase_use = phase;
      step_use = step;
      switch_use = line_switch;
      std_use = line_std;
      field_use = line_field;
      vblank_use = line_vblank;
      started_use = started;
    end
  end

  // Output pair position in the active line
  logic signed [11:0] position;
  logic [10:0]        half_active;
  logic               emit;

  assign position = 12'(s0_index >> 1) - 12'(GUARD_PAIRS + DELAY);
  assign half_active = std_use[1] ? 11'd960 : 11'd720;
  assign emit = started_use && (position >= 0) && (position < 12'(half_active));

  // Both next phases are formed before the line start picks one, which keeps its select off the adder
  logic [19:0] start_next;
  logic [19:0] running_next;
  logic [19:0] phase_next;

  assign start_next = s0_start_phase + s0_start_step;
  assign running_next = phase + step;
  assign phase_next = s0_line_start ? start_next : running_next;

  assign write_context = {phase_next, step_use, switch_use, std_use, field_use, vblank_use, started_use};

  // STAGE 1
  logic              s1_valid;
  logic [2:0]        s1_ch;
  logic              s1_pair;
  logic              s1_emit;
  logic              s1_red;
  logic              s1_first;
  logic              s1_switch;
  logic [1:0]        s1_std;
  logic              s1_field;
  logic              s1_vblank;
  logic [7:0]        s1_index;
  logic signed [12:0] s1_chroma_sum;
  logic signed [12:0] s1_luma_sum;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_ch <= '0;
      s1_pair <= 1'b0;
      s1_emit <= 1'b0;
      s1_red <= 1'b0;
      s1_first <= 1'b0;
      s1_switch <= 1'b0;
      s1_std <= '0;
      s1_field <= 1'b0;
      s1_vblank <= 1'b0;
      s1_index <= '0;
      s1_chroma_sum <= '0;
      s1_luma_sum <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_ch <= s0_ch;
      s1_pair <= s0_pair;
      s1_emit <= s0_pair && emit;
      s1_red <= position[0];
      s1_first <= (position == 12'sd0);
      s1_switch <= switch_use;
      s1_std <= std_use;
      s1_field <= field_use;
      s1_vblank <= vblank_use;
      s1_index <= phase_use[19:12];
      s1_chroma_sum <= 13'(signed'(s0_c0)) + 13'(signed'(s0_c1));
      s1_luma_sum <= 13'(signed'(s0_y0)) + 13'(signed'(s0_y1));
    end
  end

  // STAGE 2
  // Tables, chroma pair halved and clipped, luma times 25
  logic signed [11:0] chroma_half;
  logic signed [9:0]  chroma_sample;
  logic signed [17:0] luma_scaled;

  assign chroma_half = 12'(s1_chroma_sum >>> 1);
  assign luma_scaled = (18'(s1_luma_sum) <<< 4) + (18'(s1_luma_sum) <<< 3) + 18'(s1_luma_sum);

  always_comb begin
    if (chroma_half > 12'sd511) begin
      chroma_sample = 10'sd511;
    end else if (chroma_half < -12'sd511) begin
      chroma_sample = -10'sd511;
    end else begin
      chroma_sample = chroma_half[9:0];
    end
  end

  logic              s2_valid;
  logic [2:0]        s2_ch;
  logic              s2_pair;
  logic              s2_emit;
  logic              s2_red;
  logic              s2_first;
  logic              s2_switch;
  logic [1:0]        s2_std;
  logic              s2_field;
  logic              s2_vblank;
  logic signed [9:0] s2_chroma;
  logic signed [7:0] s2_sine;
  logic signed [7:0] s2_cosine;
  logic signed [17:0] s2_luma;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_ch <= '0;
      s2_pair <= 1'b0;
      s2_emit <= 1'b0;
      s2_red <= 1'b0;
      s2_first <= 1'b0;
      s2_switch <= 1'b0;
      s2_std <= '0;
      s2_field <= 1'b0;
      s2_vblank <= 1'b0;
      s2_chroma <= '0;
      s2_sine <= '0;
      s2_cosine <= '0;
      s2_luma <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_ch <= s1_ch;
      s2_pair <= s1_pair;
      s2_emit <= s1_emit;
      s2_red <= s1_red;
      s2_first <= s1_first;
      s2_switch <= s1_switch;
      s2_std <= s1_std;
      s2_field <= s1_field;
      s2_vblank <= s1_vblank;
      s2_chroma <= chroma_sample;
      s2_sine <= mix_sine(s1_index);
      s2_cosine <= mix_cosine(s1_index);
      s2_luma <= luma_scaled;
    end
  end

  // STAGE 3
  // Mixer products rounded to whole codes, luma offset to 16 and held to 0 .. 1023 quarters
  logic signed [9:0]  product_i;
  logic signed [9:0]  product_q;
  logic signed [13:0] luma_level;
  logic [9:0]         luma_clipped;

  assign product_i = 10'((18'(s2_chroma) * 18'(s2_sine) + 18'sd64) >>> 7);
  assign product_q = 10'((18'(s2_chroma) * 18'(s2_cosine) + 18'sd64) >>> 7);
  assign luma_level = 14'(s2_luma >>> 5) + 14'(LUMA_OFFSET);

  always_comb begin
    if (luma_level < 0) begin
      luma_clipped = 10'd0;
    end else if (luma_level > 14'sd1023) begin
      luma_clipped = 10'd1023;
    end else begin
      luma_clipped = luma_level[9:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_ch <= '0;
      mix_pair <= 1'b0;
      mix_emit <= 1'b0;
      mix_red <= 1'b0;
      mix_first <= 1'b0;
      mix_switch <= 1'b0;
      mix_std <= '0;
      mix_field <= 1'b0;
      mix_vblank <= 1'b0;
      mix_i <= '0;
      mix_q <= '0;
      mix_luma <= '0;
    end else begin
      mix_valid <= s2_valid;
      mix_ch <= s2_ch;
      mix_pair <= s2_pair;
      mix_emit <= s2_emit;
      mix_red <= s2_red;
      mix_first <= s2_first;
      mix_switch <= s2_switch;
      mix_std <= s2_std;
      mix_field <= s2_field;
      mix_vblank <= s2_vblank;
      mix_i <= product_i;
      mix_q <= product_q;
      mix_luma <= luma_clipped;
    end
  end

  // RING ALIGNMENT
  // The context ring and the filter's delay lines hold a channel's entry only while every channel
  // keeps its slot in the rotation
  assert property (@(posedge core_clk) disable iff (!rst_n)
    s0_valid && $past(s0_valid, 6) |-> s0_ch == $past(s0_ch, 6));

endmodule
