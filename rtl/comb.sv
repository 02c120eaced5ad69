// Adaptive three-line luma and chroma separation, shared by the six channels in turn.
module comb (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             grid_valid,
  input  logic [2:0]       grid_ch,

  input  logic [5:0]       ls_pair,
  input  logic [5:0][9:0]  ls_index,
  input  logic [5:0][23:0] ls_current,
  input  logic [5:0][23:0] ls_stored0,
  input  logic [5:0][23:0] ls_stored1,
  input  logic [5:0]       ls_older,
  input  logic [5:0]       ls_field,
  input  logic [5:0]       ls_vblank,
  input  logic [5:0][9:0]  ls_line,
  input  logic [5:0][1:0]  ls_std,

  output logic             sep_valid,
  output logic [2:0]       sep_ch,
  output logic             sep_pair,
  output logic [11:0]      sep_y0,
  output logic [11:0]      sep_y1,
  output logic [11:0]      sep_c0,
  output logic [11:0]      sep_c1,
  output logic [10:0]      sep_index,
  output logic             sep_line_start,
  output logic             sep_field,
  output logic             sep_vblank,
  output logic [9:0]       sep_line,
  output logic [1:0]       sep_std
);

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate = 12'sd2047;
    end else if (value < -14'sd2048) begin
      saturate = -12'sd2048;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // TURN TRACKING
  // Line stores present a turn's words four cycles after its grid turn
  logic [3:0] turn_valid;
  logic [2:0] turn_channel [4];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 4'd0;
    end else begin
      turn_valid <= {turn_valid[2:0], grid_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    turn_channel[0] <= grid_ch;
    for (int i = 1; i < 4; i++) begin
      turn_channel[i] <= turn_channel[i - 1];
    end
  end

  // STAGE 1: TAKE THE CHANNEL'S WORDS
  // Only the line store of the turn drives its outputs in this cycle, the others drive zero
  logic        picked_pair;
  logic [9:0]  picked_index;
  logic [23:0] picked_current;
  logic [23:0] picked_stored0;
  logic [23:0] picked_stored1;
  logic        picked_older;
  logic [13:0] picked_tags;

  logic        one_valid;
  logic [2:0]  one_channel;
  logic [5:0]  one_select;
  logic        one_pair;
  logic [9:0]  one_index;
  logic        one_first;
  logic        one_pal;
  logic [2:0]  one_half_period;
  logic [13:0] one_tags;
  logic signed [11:0] one_current [2];
  logic signed [11:0] one_middle [2];
  logic signed [11:0] one_oldest [2];

  always_comb begin
    picked_pair = 1'b0;
    picked_index = 10'd0;
    picked_current = 24'd0;
    picked_stored0 = 24'd0;
    picked_stored1 = 24'd0;
    picked_older = 1'b0;
    picked_tags = 14'd0;
    for (int c = 0; c < 6; c++) begin
      picked_pair = picked_pair | ls_pair[c];
      picked_index = picked_index | ls_index[c];
      picked_current = picked_current | ls_current[c];
      picked_stored0 = picked_stored0 | ls_stored0[c];
      picked_stored1 = picked_stored1 | ls_stored1[c];
      picked_older = picked_older | ls_older[c];
      picked_tags = picked_tags | {ls_field[c], ls_vblank[c], ls_line[c], ls_std[c]};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
      one_pair <= 1'b0;
    end else begin
      one_valid <= turn_valid[3];
      one_pair <= picked_pair;
    end
  end

  // Half a subcarrier period on each grid, decoded here: 5, 4, 4 and 3 samples. At index 0
  // no sample is selected, which gives the history of zero without a gate in the next stage.
  always_ff @(posedge core_clk) begin
    one_channel <= turn_channel[3];
    one_select <= 6'(1) << turn_channel[3];
    one_index <= picked_index;
    one_first <= picked_index == 10'd0;
    one_pal <= picked_tags[0];
    one_half_period[2] <= picked_index != 10'd0 && picked_tags[1:0] == 2'b10;
    one_half_period[1] <= picked_index != 10'd0 && (picked_tags[1:0] == 2'b00 || picked_tags[1:0] == 2'b11);
    one_half_period[0] <= picked_index != 10'd0 && picked_tags[1:0] == 2'b01;
    one_tags <= picked_tags;
    one_current[0] <= picked_current[11:0];
    one_current[1] <= picked_current[23:12];
    if (picked_older) begin
      one_middle[0] <= picked_stored0[11:0];
      one_middle[1] <= picked_stored0[23:12];
      one_oldest[0] <= picked_stored1[11:0];
      one_oldest[1] <= picked_stored1[23:12];
    end else begin
      one_middle[0] <= picked_stored1[11:0];
      one_middle[1] <= picked_stored1[23:12];
      one_oldest[0] <= picked_stored0[11:0];
      one_oldest[1] <= picked_stored0[23:12];
    end
  end

  // STAGE 2: VERTICAL AND HORIZONTAL ESTIMATES
  // Middle-line history per channel, newest first. The entry of the channel in this stage is read,
  // and written only on that channel's pairs, behind the entry's own clock gate.
  logic [5:0][59:0] history;
  logic [59:0] history_head;
  logic [35:0] history_kept;
  logic [59:0] history_next;
  logic signed [11:0] recent [5];
  logic signed [11:0] behind [2];
  logic signed [13:0] vertical_sum [2];
  logic signed [13:0] vertical [2];
  logic signed [12:0] horizontal_sum [2];
  logic signed [13:0] difference [2];
  logic [13:0] magnitude [2];

  // PAL line-difference history per channel, four samples each of the vertical estimate and
  // of the outer lines' excess over the middle line, newest first, kept like the one above
  logic [5:0][51:0] vertical_history;
  logic [51:0] vertical_head;
  logic [25:0] vertical_kept;
  logic [51:0] vertical_next;
  logic [5:0][19:0] excess_history;
  logic [19:0] excess_head;
  logic [9:0]  excess_kept;
  logic [19:0] excess_next;
  logic signed [12:0] recent_vertical [4];
  logic [4:0]  recent_excess [4];
  logic signed [12:0] vertical_behind [2];
  logic [4:0]  excess_behind [2];
  logic signed [13:0] excess [2];
  logic [13:0] excess_magnitude [2];
  logic [4:0]  excess_level [2];
  logic [3:0]  mismatch [2];
  logic signed [13:0] change [2];
  logic [13:0] change_magnitude [2];

  logic        two_valid;
  logic [2:0]  two_channel;
  logic        two_pair;
  logic [9:0]  two_index;
  logic [13:0] two_tags;
  logic signed [12:0] two_vertical [2];
  logic signed [11:0] two_horizontal [2];
  logic [12:0] two_magnitude [2];
  logic [3:0]  two_mismatch [2];
  logic signed [11:0] two_middle [2];

  always_comb begin
    history_head = '0;
    vertical_head = '0;
    excess_head = '0;
    for (int e = 0; e < 6; e++) begin
      history_head = history_head | ({60{one_select[e]}} & history[e]);
      vertical_head = vertical_head | ({52{one_select[e]}} & vertical_history[e]);
      excess_head = excess_head | ({20{one_select[e]}} & excess_history[e]);
    end
  end

  assign history_kept = one_first ? 36'd0 : history_head[35:0];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      recent[i] = history_head[12 * i +: 12];
    end
  end

  always_comb begin
    behind[0] = ({12{one_half_period[2]}} & recent[4]) | ({12{one_half_period[1]}} & recent[3]) | ({12{one_half_period[0]}} & recent[2]);
    behind[1] = ({12{one_half_period[2]}} & recent[3]) | ({12{one_half_period[1]}} & recent[2]) | ({12{one_half_period[0]}} & recent[1]);
  end

  assign vertical_kept = one_first ? 26'd0 : vertical_head[25:0];
  assign excess_kept = one_first ? 10'd0 : excess_head[9:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      recent_vertical[i] = vertical_head[13 * i +: 13];
      recent_excess[i] = excess_head[5 * i +: 5];
    end
  end

  // PAL only, where k is 4 or 3
  always_comb begin
    vertical_behind[0] = ({13{one_half_period[1]}} & recent_vertical[3]) | ({13{one_half_period[0]}} & recent_vertical[2]);
    vertical_behind[1] = ({13{one_half_period[1]}} & recent_vertical[2]) | ({13{one_half_period[0]}} & recent_vertical[1]);
    excess_behind[0] = ({5{one_half_period[1]}} & recent_excess[3]) | ({5{one_half_period[0]}} & recent_excess[2]);
    excess_behind[1] = ({5{one_half_period[1]}} & recent_excess[2]) | ({5{one_half_period[0]}} & recent_excess[1]);
  end

  // The excess is kept as its sign and its magnitude in steps of 16, held at 8, which is all
  // that the weight resolves
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      vertical_sum[j] = 14'(2 * one_middle[j]) - 14'(one_current[j]) - 14'(one_oldest[j]);
      vertical[j] = one_pal ? vertical_sum[j] >>> 1 : vertical_sum[j] >>> 2;
      horizontal_sum[j] = 13'(one_middle[j]) - 13'(behind[j]);

      excess[j] = 14'(one_current[j]) + 14'(one_oldest[j]) - 14'(one_middle[j]) - 14'(behind[j]);
      excess_magnitude[j] = excess[j] < 0 ? 14'(-excess[j]) : 14'(excess[j]);
      excess_level[j][4] = excess[j][13];
      excess_level[j][3:0] = excess_magnitude[j][13:7] != 7'd0 ? 4'd8 : {1'b0, excess_magnitude[j][6:4]};
      if (excess_level[j][4] != excess_behind[j][4]) begin
        mismatch[j] = excess_level[j][3:0] < excess_behind[j][3:0] ? excess_level[j][3:0] : excess_behind[j][3:0];
      end else begin
        mismatch[j] = 4'd0;
      end

      change[j] = vertical[j] + 14'(vertical_behind[j]);
      change_magnitude[j] = change[j] < 0 ? 14'(-change[j]) : 14'(change[j]);

      difference[j] = 14'(one_current[j]) - 14'(one_oldest[j]);
      if (one_pal) begin
        magnitude[j] = change_magnitude[j];
      end else begin
        magnitude[j] = difference[j] < 0 ? 14'(-difference[j]) : 14'(difference[j]);
      end
    end
  end

  assign history_next = {history_kept, one_middle[0], one_middle[1]};
  assign vertical_next = {vertical_kept, vertical[0][12:0], vertical[1][12:0]};
  assign excess_next = {excess_kept, excess_level[0], excess_level[1]};

  for (genvar e = 0; e < 6; e++) begin : g_entry
    logic entry_clk;

    vdec_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (one_pair && one_select[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      history[e] <= history_next;
      vertical_history[e] <= vertical_next;
      excess_history[e] <= excess_next;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      two_valid <= 1'b0;
      two_pair <= 1'b0;
    end else begin
      two_valid <= one_valid;
      two_pair <= one_pair;
    end
  end

  always_ff @(posedge core_clk) begin
    two_channel <= one_channel;
    two_index <= one_index;
    two_tags <= one_tags;
    for (int j = 0; j < 2; j++) begin
      two_vertical[j] <= vertical[j][12:0];
      two_horizontal[j] <= horizontal_sum[j][12:1];
      two_magnitude[j] <= magnitude[j][12:0];
      two_mismatch[j] <= one_pal ? mismatch[j] : 4'd0;
      two_middle[j] <= one_middle[j];
    end
  end

  // STAGE 3: WEIGHT BY THE LINE DIFFERENCE
  // The vertical estimate has full weight below 16 and none from 128 up
  logic [3:0] change_weight [2];
  logic [3:0] mismatch_weight [2];
  logic [3:0] weight [2];
  logic signed [13:0] spread [2];
  logic signed [18:0] product [2];

  logic        three_valid;
  logic [2:0]  three_channel;
  logic        three_pair;
  logic [9:0]  three_index;
  logic [13:0] three_tags;
  logic signed [18:0] three_product [2];
  logic signed [11:0] three_horizontal [2];
  logic signed [11:0] three_middle [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      change_weight[j] = two_magnitude[j][12:7] != 6'd0 ? 4'd0 : 4'd8 - {1'b0, two_magnitude[j][6:4]};
      mismatch_weight[j] = 4'd8 - two_mismatch[j];
      weight[j] = mismatch_weight[j] < change_weight[j] ? mismatch_weight[j] : change_weight[j];
      spread[j] = 14'(two_vertical[j]) - 14'(two_horizontal[j]);
      product[j] = 19'(spread[j]) * $signed({15'd0, weight[j]});
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      three_valid <= 1'b0;
      three_pair <= 1'b0;
    end else begin
      three_valid <= two_valid;
      three_pair <= two_pair;
    end
  end

  always_ff @(posedge core_clk) begin
    three_channel <= two_channel;
    three_index <= two_index;
    three_tags <= two_tags;
    for (int j = 0; j < 2; j++) begin
      three_product[j] <= product[j];
      three_horizontal[j] <= two_horizontal[j];
      three_middle[j] <= two_middle[j];
    end
  end

  // STAGE 4: CHROMA AND LUMA
  logic signed [13:0] chroma_sum [2];
  logic signed [11:0] chroma [2];
  logic signed [13:0] luma_sum [2];
  logic signed [11:0] luma [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      chroma_sum[j] = 14'(three_horizontal[j]) + 14'(three_product[j] >>> 3);
      chroma[j] = saturate(chroma_sum[j]);
      luma_sum[j] = 14'(three_middle[j]) - 14'(chroma[j]);
      luma[j] = saturate(luma_sum[j]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sep_valid <= 1'b0;
      sep_pair <= 1'b0;
      sep_line_start <= 1'b0;
    end else begin
      sep_valid <= three_valid;
      sep_pair <= three_pair;
      sep_line_start <= three_pair && three_index == 10'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    sep_ch <= three_channel;
    sep_y0 <= luma[0];
    sep_y1 <= luma[1];
    sep_c0 <= chroma[0];
    sep_c1 <= chroma[1];
    sep_index <= {three_index, 1'b0};
    {sep_field, sep_vblank, sep_line, sep_std} <= three_tags;
  end

endmodule
