// Decoder core: reset structure, the shared datapath and six channels of line stores and output lanes.
module vdec_core #(
  parameter int CHROMA_TAPS = 7
) (
  input  logic        core_clk,
  input  logic        afe_clk,
  input  logic        out_clk,
  input  logic        rst_n,
  input  logic [29:0] afe_d,
  output logic [23:0] lane_d,
  output logic [2:0]  lane_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en     // read only by the scan flops that the flow inserts
);

  // CONFIGURATION AND STATUS
  logic [11:0] cfg_std;
  logic [5:0]  cfg_ch_reset;
  logic        cfg_afe_reset;
  logic [2:0]  cfg_lane_reset;
  logic [5:0]  cfg_step_load;
  logic [23:0] cfg_step_value;
  logic [5:0]  cfg_nco_load;
  logic [23:0] cfg_nco_value;
  logic        bist_start;
  logic        st_underflow;
  logic [5:0]  st_locked;
  logic [5:0]  st_burst_locked;
  logic        st_rot_slot;
  logic        st_rot_run;
  logic        bist_done;
  logic        bist_busy;
  logic [11:0] bist_fail;

  // RESETS
  logic       core_rst_n;
  logic       afe_arst_n;
  logic       afe_rst_n;
  logic       afe_released;
  logic       afe_fifo_clear;
  logic [2:0] lane_arst_n;
  logic [2:0] lane_rst_n;
  logic [2:0] lane_released;
  logic [2:0] ofifo_clear;

  vdec_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The soft reset bits arrive already forced inactive in test mode.
  assign afe_arst_n = rst_n & ~cfg_afe_reset;

  vdec_reset_sync u_afe_reset (
    .clk       (afe_clk),
    .arst_n    (afe_arst_n),
    .test_mode (test_mode),
    .rst_n_out (afe_rst_n)
  );

  // The FIFO's core side is cleared synchronously by the soft reset bit, and stays cleared until
  // the AFE side's release has crossed into core_clk, so no clear from afe_clk reaches it.
  vdec_sync u_afe_release_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (afe_rst_n),
    .q     (afe_released)
  );

  assign afe_fifo_clear = cfg_afe_reset | ~afe_released;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_reset
    assign lane_arst_n[lane] = rst_n & ~cfg_lane_reset[lane];

    vdec_reset_sync u_lane_reset (
      .clk       (out_clk),
      .arst_n    (lane_arst_n[lane]),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n[lane])
    );

    // Output FIFO core side, cleared like the input FIFO's
    vdec_sync u_lane_release_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (lane_rst_n[lane]),
      .q     (lane_released[lane])
    );

    assign ofifo_clear[lane] = cfg_lane_reset[lane] | ~lane_released[lane];
  end

  // CHANNEL CLEARS
  // RESET RELEASE BY UNIT
  // Each unit leaves reset from a register of its own, one cycle after core_rst_n, so that the
  // release reaches the unit over a short net. Test mode holds them released, as it does core_rst_n.
  (* keep *) logic       front_held;
  (* keep *) logic       resample_held;
  (* keep *) logic [5:0] store_held;
  (* keep *) logic       comb_held;
  (* keep *) logic       demod_held;
  (* keep *) logic       pack_held;
  (* keep *) logic       regs_held;
  (* keep *) logic       bist_held;
  (* keep *) logic       afe_fifo_held;
  (* keep *) logic [2:0] ofifo_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      front_held <= 1'b0;
      resample_held <= 1'b0;
      store_held <= '0;
      comb_held <= 1'b0;
      demod_held <= 1'b0;
      pack_held <= 1'b0;
      regs_held <= 1'b0;
      bist_held <= 1'b0;
      afe_fifo_held <= 1'b0;
      ofifo_held <= '0;
    end else begin
      front_held <= 1'b1;
      resample_held <= 1'b1;
      store_held <= '1;
      comb_held <= 1'b1;
      demod_held <= 1'b1;
      pack_held <= 1'b1;
      regs_held <= 1'b1;
      bist_held <= 1'b1;
      afe_fifo_held <= 1'b1;
      ofifo_held <= '1;
    end
  end

  logic       front_rst_n;
  logic       resample_rst_n;
  logic [5:0] store_rst_n;
  logic       comb_rst_n;
  logic       demod_rst_n;
  logic       pack_rst_n;
  logic       regs_rst_n;
  logic       bist_rst_n;
  logic       afe_fifo_rst_n;
  logic [2:0] ofifo_rst_n;

  assign front_rst_n = test_mode | front_held;
  assign resample_rst_n = test_mode | resample_held;
  assign store_rst_n = {6{test_mode}} | store_held;
  assign comb_rst_n = test_mode | comb_held;
  assign demod_rst_n = test_mode | demod_held;
  assign pack_rst_n = test_mode | pack_held;
  assign regs_rst_n = test_mode | regs_held;
  assign bist_rst_n = test_mode | bist_held;
  assign afe_fifo_rst_n = test_mode | afe_fifo_held;
  assign ofifo_rst_n = {3{test_mode}} | ofifo_held;

  // Each unit gets its own registered copy of the channel clears, so no single
  // register drives the synchronous clears of the whole datapath.
  logic [5:0] ch_clear_next;
  (* keep *) logic [5:0] ch_clear_front;
  (* keep *) logic [5:0] ch_clear_resample;
  (* keep *) logic [5:0] ch_clear_store;
  (* keep *) logic [5:0] ch_clear_demod;

  assign ch_clear_next = cfg_ch_reset | {6{bist_busy}};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ch_clear_front <= '1;
      ch_clear_resample <= '1;
      ch_clear_store <= '1;
      ch_clear_demod <= '1;
    end else begin
      ch_clear_front <= ch_clear_next;
      ch_clear_resample <= ch_clear_next;
      ch_clear_store <= ch_clear_next;
      ch_clear_demod <= ch_clear_next;
    end
  end

  // AFE INPUT
  logic [59:0] afe_word;
  logic [3:0]  core_count;
  logic [59:0] core_word0;
  logic [59:0] core_word1;
  logic        core_pop2;

  afe_capture u_afe_capture (
    .afe_clk  (afe_clk),
    .afe_d    (afe_d),
    .afe_word (afe_word)
  );

  afe_fifo u_afe_fifo (
    .afe_clk    (afe_clk),
    .afe_rst_n  (afe_rst_n),
    .afe_word   (afe_word),
    .core_clk   (core_clk),
    .core_rst_n (afe_fifo_rst_n),
    .core_clear (afe_fifo_clear),
    .core_pop2  (core_pop2),
    .core_count (core_count),
    .core_word0 (core_word0),
    .core_word1 (core_word1)
  );

  // FRONT END AND RESAMPLER
  logic        fe_valid;
  logic [2:0]  fe_ch;
  logic [10:0] fe_s0;
  logic [10:0] fe_s1;
  logic        fe_edge;
  logic [9:0]  fe_edge_pos;
  logic        fe_hsync;
  logic        fe_ahead_hsync;
  logic        fe_vsync;
  logic [5:0]  hunt_restart;

  frontend u_frontend (
    .core_clk     (core_clk),
    .rst_n        (front_rst_n),
    .ch_clear     (ch_clear_front),
    .hunt_restart (hunt_restart),
    .core_count   (core_count),
    .core_word0   (core_word0),
    .core_word1   (core_word1),
    .core_pop2    (core_pop2),
    .st_underflow (st_underflow),
    .st_rot_slot  (st_rot_slot),
    .st_rot_run   (st_rot_run),
    .fe_valid     (fe_valid),
    .fe_ch        (fe_ch),
    .fe_s0        (fe_s0),
    .fe_s1        (fe_s1),
    .fe_edge      (fe_edge),
    .fe_edge_pos  (fe_edge_pos),
    .fe_hsync     (fe_hsync),
    .fe_ahead_hsync (fe_ahead_hsync),
    .fe_vsync     (fe_vsync)
  );

  logic        grid_valid;
  logic [2:0]  grid_ch;
  logic [1:0]  grid_count;
  logic [11:0] grid_s0;
  logic [11:0] grid_s1;
  logic [11:0] grid_x;
  logic        grid_line_start;
  logic        grid_field;
  logic        grid_vblank;
  logic [9:0]  grid_line;
  logic [1:0]  grid_std;

  resampler u_resampler (
    .core_clk        (core_clk),
    .rst_n           (resample_rst_n),
    .ch_clear        (ch_clear_resample),
    .cfg_std         (cfg_std),
    .cfg_step_load   (cfg_step_load),
    .cfg_step_value  (cfg_step_value),
    .fe_valid        (fe_valid),
    .fe_ch           (fe_ch),
    .fe_s0           (fe_s0),
    .fe_s1           (fe_s1),
    .fe_edge         (fe_edge),
    .fe_edge_pos     (fe_edge_pos),
    .fe_hsync        (fe_hsync),
    .fe_ahead_hsync  (fe_ahead_hsync),
    .fe_vsync        (fe_vsync),
    .grid_valid      (grid_valid),
    .grid_ch         (grid_ch),
    .grid_count      (grid_count),
    .grid_s0         (grid_s0),
    .grid_s1         (grid_s1),
    .grid_x          (grid_x),
    .grid_line_start (grid_line_start),
    .grid_field      (grid_field),
    .grid_vblank     (grid_vblank),
    .grid_line       (grid_line),
    .grid_std        (grid_std),
    .st_locked       (st_locked),
    .hunt_restart    (hunt_restart)
  );

  // LINE STORES
  logic             pk_valid;
  logic [2:0]       pk_ch;
  logic [1:0]       pk_count;
  logic [7:0]       pk_byte0;
  logic [7:0]       pk_byte1;
  logic             pk_line_start;
  logic             pk_field;
  logic             pk_vblank;
  logic [1:0]       pk_std;

  logic [5:0]       ls_pair;
  logic [5:0][9:0]  ls_index;
  logic [5:0][23:0] ls_current;
  logic [5:0][23:0] ls_stored0;
  logic [5:0][23:0] ls_stored1;
  logic [5:0]       ls_older;
  logic [5:0]       ls_field;
  logic [5:0]       ls_vblank;
  logic [5:0][9:0]  ls_line;
  logic [5:0][1:0]  ls_std;

  logic [5:0]       ofifo_wr;
  logic [5:0][8:0]  ofifo_wdata;
  logic [5:0][3:0]  ofifo_space;

  logic             mb_en;
  logic             mb_men;
  logic             mb_wen;
  logic             mb_ren;
  logic [9:0]       mb_addr;
  logic [1:0]       mb_pattern;
  logic [1:0]       mb_expect;
  logic             mb_clear;
  logic [11:0]      mb_fail;

  for (genvar channel = 0; channel < 6; channel++) begin : g_channel
    line_store #(.CHANNEL(channel)) u_line_store (
      .core_clk        (core_clk),
      .rst_n           (store_rst_n[channel]),
      .test_mode       (test_mode),
      .ch_clear        (ch_clear_store[channel]),
      .bist_busy       (bist_busy),
      .lane_clear      (cfg_lane_reset[channel/2]),
      .grid_valid      (grid_valid),
      .grid_ch         (grid_ch),
      .grid_count      (grid_count),
      .grid_s0         (grid_s0),
      .grid_s1         (grid_s1),
      .grid_x          (grid_x),
      .grid_line_start (grid_line_start),
      .grid_field      (grid_field),
      .grid_vblank     (grid_vblank),
      .grid_line       (grid_line),
      .grid_std        (grid_std),
      .pk_valid        (pk_valid),
      .pk_ch           (pk_ch),
      .pk_count        (pk_count),
      .pk_byte0        (pk_byte0),
      .pk_byte1        (pk_byte1),
      .pk_line_start   (pk_line_start),
      .pk_field        (pk_field),
      .pk_vblank       (pk_vblank),
      .pk_std          (pk_std),
      .comb_pair       (ls_pair[channel]),
      .comb_index      (ls_index[channel]),
      .comb_current    (ls_current[channel]),
      .comb_stored0    (ls_stored0[channel]),
      .comb_stored1    (ls_stored1[channel]),
      .comb_older      (ls_older[channel]),
      .comb_field      (ls_field[channel]),
      .comb_vblank     (ls_vblank[channel]),
      .comb_line       (ls_line[channel]),
      .comb_std        (ls_std[channel]),
      .ofifo_wr        (ofifo_wr[channel]),
      .ofifo_wdata     (ofifo_wdata[channel]),
      .ofifo_space     (ofifo_space[channel]),
      .mb_en           (mb_en),
      .mb_men          (mb_men),
      .mb_wen          (mb_wen),
      .mb_ren          (mb_ren),
      .mb_addr         (mb_addr),
      .mb_pattern      (mb_pattern),
      .mb_expect       (mb_expect),
      .mb_clear        (mb_clear),
      .mb_fail         (mb_fail[2*channel+1:2*channel])
    );
  end

  // COMB
  logic        sep_valid;
  logic [2:0]  sep_ch;
  logic        sep_pair;
  logic [11:0] sep_y0;
  logic [11:0] sep_y1;
  logic [11:0] sep_c0;
  logic [11:0] sep_c1;
  logic [10:0] sep_index;
  logic        sep_line_start;
  logic        sep_field;
  logic        sep_vblank;
  logic [9:0]  sep_line;
  logic [1:0]  sep_std;

  comb u_comb (
    .core_clk       (core_clk),
    .rst_n          (comb_rst_n),
    .test_mode      (test_mode),
    .grid_valid     (grid_valid),
    .grid_ch        (grid_ch),
    .ls_pair        (ls_pair),
    .ls_index       (ls_index),
    .ls_current     (ls_current),
    .ls_stored0     (ls_stored0),
    .ls_stored1     (ls_stored1),
    .ls_older       (ls_older),
    .ls_field       (ls_field),
    .ls_vblank      (ls_vblank),
    .ls_line        (ls_line),
    .ls_std         (ls_std),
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
    .sep_line       (sep_line),
    .sep_std        (sep_std)
  );

  // CHROMA DEMODULATION AND PACKING
  logic        demod_valid;
  logic [2:0]  demod_ch;
  logic        demod_emit;
  logic        demod_line_start;
  logic        demod_field;
  logic        demod_vblank;
  logic [1:0]  demod_std;
  logic [9:0]  demod_chroma;
  logic [9:0]  demod_luma;

  chroma_demod #(.CHROMA_TAPS(CHROMA_TAPS)) u_chroma_demod (
    .core_clk         (core_clk),
    .rst_n            (demod_rst_n),
    .test_mode        (test_mode),
    .ch_clear         (ch_clear_demod),
    .cfg_nco_load     (cfg_nco_load),
    .cfg_nco_value    (cfg_nco_value),
    .grid_valid       (grid_valid),
    .grid_ch          (grid_ch),
    .grid_count       (grid_count),
    .grid_s0          (grid_s0),
    .grid_s1          (grid_s1),
    .grid_x           (grid_x),
    .grid_line_start  (grid_line_start),
    .grid_std         (grid_std),
    .sep_valid        (sep_valid),
    .sep_ch           (sep_ch),
    .sep_pair         (sep_pair),
    .sep_y0           (sep_y0),
    .sep_y1           (sep_y1),
    .sep_c0           (sep_c0),
    .sep_c1           (sep_c1),
    .sep_index        (sep_index),
    .sep_line_start   (sep_line_start),
    .sep_field        (sep_field),
    .sep_vblank       (sep_vblank),
    .sep_std          (sep_std),
    .demod_valid      (demod_valid),
    .demod_ch         (demod_ch),
    .demod_emit       (demod_emit),
    .demod_line_start (demod_line_start),
    .demod_field      (demod_field),
    .demod_vblank     (demod_vblank),
    .demod_std        (demod_std),
    .demod_chroma     (demod_chroma),
    .demod_luma       (demod_luma),
    .st_burst_locked  (st_burst_locked)
  );

  bt656_pack u_bt656_pack (
    .core_clk         (core_clk),
    .rst_n            (pack_rst_n),
    .demod_valid      (demod_valid),
    .demod_ch         (demod_ch),
    .demod_emit       (demod_emit),
    .demod_line_start (demod_line_start),
    .demod_field      (demod_field),
    .demod_vblank     (demod_vblank),
    .demod_std        (demod_std),
    .demod_chroma     (demod_chroma),
    .demod_luma       (demod_luma),
    .pk_valid         (pk_valid),
    .pk_ch            (pk_ch),
    .pk_count         (pk_count),
    .pk_byte0         (pk_byte0),
    .pk_byte1         (pk_byte1),
    .pk_line_start    (pk_line_start),
    .pk_field         (pk_field),
    .pk_vblank        (pk_vblank),
    .pk_std           (pk_std)
  );

  // OUTPUT FIFOS AND LANES
  logic [5:0]      lane_pop;
  logic [5:0]      lane_valid;
  logic [5:0][8:0] lane_data;

  for (genvar channel = 0; channel < 6; channel++) begin : g_out_fifo
    out_fifo u_out_fifo (
      .core_clk    (core_clk),
      .core_rst_n  (ofifo_rst_n[channel/2]),
      .core_clear  (ofifo_clear[channel/2]),
      .ofifo_wr    (ofifo_wr[channel]),
      .ofifo_wdata (ofifo_wdata[channel]),
      .ofifo_space (ofifo_space[channel]),
      .out_clk     (out_clk),
      .lane_rst_n  (lane_rst_n[channel/2]),
      .lane_pop    (lane_pop[channel]),
      .lane_valid  (lane_valid[channel]),
      .lane_data   (lane_data[channel])
    );
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_out_lane
    out_lane u_out_lane (
      .out_clk    (out_clk),
      .lane_rst_n (lane_rst_n[lane]),
      .even_valid (lane_valid[2*lane]),
      .even_data  (lane_data[2*lane]),
      .even_pop   (lane_pop[2*lane]),
      .odd_valid  (lane_valid[2*lane+1]),
      .odd_data   (lane_data[2*lane+1]),
      .odd_pop    (lane_pop[2*lane+1]),
      .lane_d     (lane_d[8*lane+7:8*lane]),
      .lane_clk   (lane_clk[lane])
    );
  end

  // REGISTERS AND BIST
  spi_regs u_spi_regs (
    .core_clk        (core_clk),
    .core_rst_n      (regs_rst_n),
    .test_mode       (test_mode),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq             (irq),
    .cfg_std         (cfg_std),
    .cfg_ch_reset    (cfg_ch_reset),
    .cfg_afe_reset   (cfg_afe_reset),
    .cfg_lane_reset  (cfg_lane_reset),
    .cfg_step_load   (cfg_step_load),
    .cfg_step_value  (cfg_step_value),
    .cfg_nco_load    (cfg_nco_load),
    .cfg_nco_value   (cfg_nco_value),
    .bist_start      (bist_start),
    .st_underflow    (st_underflow),
    .st_locked       (st_locked),
    .st_burst_locked (st_burst_locked),
    .st_rot_slot     (st_rot_slot),
    .st_rot_run      (st_rot_run),
    .bist_done       (bist_done),
    .bist_busy       (bist_busy),
    .bist_fail       (bist_fail)
  );

  mbist u_mbist (
    .core_clk   (core_clk),
    .core_rst_n (bist_rst_n),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .mb_en      (mb_en),
    .mb_men     (mb_men),
    .mb_wen     (mb_wen),
    .mb_ren     (mb_ren),
    .mb_addr    (mb_addr),
    .mb_pattern (mb_pattern),
    .mb_expect  (mb_expect),
    .mb_clear   (mb_clear),
    .mb_fail    (mb_fail)
  );

endmodule
