// Shared CORDIC engine: burst phase, PAL switch and frequency change of each channel's line.
module chroma_demod_angle
  import chroma_demod_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [5:0]        ch_clear,

  input  logic [5:0]        post,
  input  logic [5:0][63:0]  accumulators,
  input  logic [5:0][11:0]  offset_line,
  input  logic [5:0][11:0]  theta_line,
  input  logic [5:0]        switch_line,
  input  logic [5:0]        measured_line,
  input  logic [5:0]        locked,
  input  logic [5:0][1:0]   line_std,

  output logic [5:0][42:0]  result
);

  // SEQUENCE
  // One job is two vectorings of ten steps and four steps of line arithmetic, 26 cycles in all
  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SECOND,
    SLOPE,
    DRIFT,
    UNWRAP,
    FINISH
  } state_t;

  state_t      state;
  logic [5:0]  pending;
  logic [2:0]  channel;
  logic        cancelled;
  logic [3:0]  iteration;
  logic        start;
  logic [2:0]  next_channel;

  always_comb begin
    next_channel = 3'd0;
    for (int c = 5; c >= 0; c--) begin
      if (pending[c]) begin
        next_channel = 3'(c);
      end
    end
  end

  assign start = (state == IDLE) && (pending != 6'd0);

  // REQUESTS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (ch_clear[c]) begin
          pending[c] <= 1'b0;
        end else if (post[c]) begin
          pending[c] <= 1'b1;
        end else if (start && (next_channel == 3'(c))) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // VECTORING DATAPATH
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [11:0]        z;
  logic signed [15:0] load_u;
  logic signed [15:0] load_v;
  logic [63:0]        job_accumulators;
  logic               vector_done;

  assign job_accumulators = accumulators[start ? next_channel : channel];
  assign load_u = (start ? job_accumulators[63:48] : job_accumulators[31:16]);
  assign load_v = (start ? job_accumulators[47:32] : job_accumulators[15:0]);
  assign vector_done = (iteration == 4'd9);

  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic               load;

  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign load = start || ((state == FIRST) && vector_done);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= '0;
    end else if (load) begin
      // Left half-plane turned by half a cycle
      if (load_u < 0) begin
        x <= -18'(load_u);
        y <= -18'(load_v);
        z <= 12'd2048;
      end else begin
        x <= 18'(load_u);
        y <= 18'(load_v);
        z <= 12'd0;
      end
      iteration <= '0;
    end else if ((state == FIRST) || (state == SECOND)) begin
      if (y >= 0) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + cordic_angle(iteration);
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - cordic_angle(iteration);
      end
      iteration <= iteration + 4'd1;
    end
  end

  // First half kept while the second is vectored
  logic [11:0] theta_first;
  logic        strong_first;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_first <= '0;
      strong_first <= 1'b0;
    end else if ((state == FIRST) && vector_done) begin
      theta_first <= z + (y >= 0 ? cordic_angle(iteration) : -cordic_angle(iteration));
      strong_first <= (x + (y >= 0 ? shifted_y : -shifted_y)) >= 18'(BURST_AMPLITUDE_MIN);
    end
  end

  // LINE STATE OF THE JOB
  logic [11:0] job_offset_line;
  logic [11:0] job_theta_line;
  logic        job_switch_line;
  logic        job_measured_line;
  logic        job_locked;
  logic        job_pal;
  logic        job_wide;
  logic [6:0]  job_ratio;

  assign job_offset_line = offset_line[channel];
  assign job_theta_line = theta_line[channel];
  assign job_switch_line = switch_line[channel];
  assign job_measured_line = measured_line[channel];
  assign job_locked = locked[channel];
  assign job_pal = line_std[channel][0];
  assign job_wide = line_std[channel][1];
  assign job_ratio = drift_ratio(line_std[channel]);

  // SLOPE
  // Burst phase is the mean of the halves, the slope their difference
  logic [11:0]        difference;
  logic [11:0]        theta_mean;
  logic signed [8:0]  slope_clipped;
  logic               strong_second;
  logic [11:0]        theta;
  logic signed [8:0]  slope;
  logic               measured;

  assign difference = z - theta_first;
  assign theta_mean = theta_first + {difference[11], difference[11:1]};
  assign strong_second = x >= 18'(BURST_AMPLITUDE_MIN);

  always_comb begin
    if ($signed(difference) > 12'(SLOPE_LIMIT)) begin
      slope_clipped = 9'(SLOPE_LIMIT);
    end else if ($signed(difference) < -12'(SLOPE_LIMIT)) begin
      slope_clipped = -9'(SLOPE_LIMIT);
    end else begin
      slope_clipped = difference[8:0];
    end
  end

  // DRIFT
  logic signed [17:0] drift_product;
  logic signed [17:0] drift;
  logic               both;

  assign drift_product = 18'(slope) * 18'(signed'({1'b0, job_ratio}));

  // UNWRAP
  // NTSC steps are unwrapped by whole cycles, PAL steps by half cycles whose parity is the switch
  logic [11:0]        ntsc_offset;
  logic signed [17:0] ntsc_raw;
  logic signed [17:0] ntsc_turns;
  logic signed [17:0] pal_candidate;
  logic signed [17:0] pal_turns;
  logic signed [17:0] unwrapped;
  logic               pal_switch;

  assign ntsc_offset = theta - 12'd2048;
  assign ntsc_raw = 18'($signed(ntsc_offset - job_offset_line));
  assign ntsc_turns = (drift - ntsc_raw + 18'sd2048) >>> 12;
  assign pal_candidate = 18'($signed(theta - job_theta_line - 12'd1024));
  assign pal_turns = (drift - pal_candidate + 18'sd1024) >>> 11;
  assign pal_switch = !pal_turns[0];

  always_comb begin
    if (job_pal) begin
      unwrapped = pal_candidate + (pal_turns <<< 11);
    end else begin
      unwrapped = ntsc_raw + (ntsc_turns <<< 12);
    end
  end

  logic        unwrap_switch;
  logic [11:0] unwrap_offset;

  always_comb begin
    if (!measured) begin
      unwrap_switch = job_pal && !job_switch_line;
    end else if (job_pal && both) begin
      unwrap_switch = pal_switch;
    end else if (job_pal) begin
      unwrap_switch = !job_switch_line;
    end else begin
      unwrap_switch = 1'b0;
    end
  end

  always_comb begin
    if (!measured) begin
      unwrap_offset = job_offset_line;
    end else if (job_pal) begin
      unwrap_offset = theta - (unwrap_switch ? 12'd2560 : 12'd1536);
    end else begin
      unwrap_offset = ntsc_offset;
    end
  end

  logic signed [17:0] step_clipped;

  always_comb begin
    if (unwrapped > 18'(STEP_LIMIT)) begin
      step_clipped = 18'(STEP_LIMIT);
    end else if (unwrapped < -18'(STEP_LIMIT)) begin
      step_clipped = -18'(STEP_LIMIT);
    end else begin
      step_clipped = unwrapped;
    end
  end

  // FINISH
  logic signed [17:0] step;
  logic [11:0]        offset;
  logic               switch_now;
  logic signed [15:0] change;
  logic               locked_now;
  logic signed [17:0] agreement;

  assign agreement = drift - step;

  always_comb begin
    if (!both) begin
      change = '0;
    end else if (job_wide) begin
      change = 16'((step >>> 1) - (step >>> 4));
    end else begin
      change = 16'((step >>> 1) + (step >>> 4));
    end
  end

  always_comb begin
    if (both) begin
      locked_now = (step > -18'(LOCK_LIMIT)) && (step < 18'(LOCK_LIMIT)) &&
                   (agreement > -18'sd1024) && (agreement < 18'sd1024);
    end else begin
      locked_now = job_locked;
    end
  end

  // SEQUENCE REGISTERS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      cancelled <= 1'b0;
      theta <= '0;
      slope <= '0;
      measured <= 1'b0;
      drift <= '0;
      both <= 1'b0;
      step <= '0;
      offset <= '0;
      switch_now <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIRST;
            channel <= next_channel;
            cancelled <= 1'b0;
          end
        end
        FIRST: begin
          if (vector_done) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          if (vector_done) begin
            state <= SLOPE;
          end
        end
        SLOPE: begin
          theta <= theta_mean;
          slope <= slope_clipped;
          measured <= strong_first && strong_second;
          state <= DRIFT;
        end
        DRIFT: begin
          if (job_locked || ((slope > -9'(SLOPE_MIN)) && (slope < 9'(SLOPE_MIN)))) begin
            drift <= '0;
          end else begin
            drift <= drift_product;
          end
          both <= measured && job_measured_line;
          state <= UNWRAP;
        end
        UNWRAP: begin
          step <= step_clipped;
          offset <= unwrap_offset;
          switch_now <= unwrap_switch;
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (ch_clear[channel] && (state != IDLE)) begin
        cancelled <= 1'b1;
      end
    end
  end

  // RESULTS
  // {offset 12, theta 12, switch, measured, change 16, locked}
  logic [42:0] result_data;

  assign result_data = {offset, theta, switch_now, measured, change, locked_now};

  for (genvar c = 0; c < 6; c++) begin : g_result
    logic        result_enable;
    logic        result_clk;
    logic [42:0] result_entry;

    assign result_enable = (state == FINISH) && (channel == 3'(c)) && !cancelled && !ch_clear[c];

    vdec_clock_gate u_result_gate (
      .clk       (core_clk),
      .enable    (result_enable),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_entry <= '0;
      end else begin
        result_entry <= result_data;
      end
    end

    assign result[c] = result_entry;
  end

endmodule
