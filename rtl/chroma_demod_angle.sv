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
  input  logic [5:0]        aligned,
  input  logic [5:0][11:0]  offset_line,
  input  logic [5:0][11:0]  theta_line,
  input  logic [5:0]        switch_line,
  input  logic [5:0]        measured_line,
  input  logic [5:0]        aligned_line,
  input  logic [5:0]        undecided_line,
  input  logic [5:0]        locked,
  input  logic [5:0][1:0]   line_std,

  output logic [5:0][42:0]  result
);

  // SEQUENCE
  // A job takes 28 cycles: the start, the load, two vectorings of ten steps and six steps of line
  // arithmetic
  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    FIRST,
    SECOND,
    MEAN,
    PAIR,
    CANDIDATE,
    TURNS,
    UNWRAP,
    FINISH
  } state_t;

  state_t      state;
  logic [5:0]  pending;
  logic [5:0]  job;
  logic        cancelled;
  logic [3:0]  iteration;
  logic        start;
  logic [5:0]  next_job;

  // Lowest pending channel, one-hot
  assign next_job = pending & (~pending + 6'd1);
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
        end else if (start && next_job[c]) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // JOB INPUTS
  logic [63:0] job_accumulators;
  logic [11:0] read_offset_line;
  logic [11:0] read_theta_line;
  logic        read_switch_line;
  logic        read_measured_line;
  logic        read_aligned;
  logic        read_aligned_line;
  logic        read_undecided_line;
  logic        read_locked;
  logic [1:0]  read_std;

  always_comb begin
    job_accumulators = '0;
    read_offset_line = '0;
    read_theta_line = '0;
    read_switch_line = 1'b0;
    read_measured_line = 1'b0;
    read_aligned = 1'b0;
    read_aligned_line = 1'b0;
    read_undecided_line = 1'b0;
    read_locked = 1'b0;
    read_std = '0;
    for (int c = 0; c < 6; c++) begin
      job_accumulators = job_accumulators | ({64{job[c]}} & accumulators[c]);
      read_offset_line = read_offset_line | ({12{job[c]}} & offset_line[c]);
      read_theta_line = read_theta_line | ({12{job[c]}} & theta_line[c]);
      read_switch_line = read_switch_line | (job[c] && switch_line[c]);
      read_measured_line = read_measured_line | (job[c] && measured_line[c]);
      read_aligned = read_aligned | (job[c] && aligned[c]);
      read_aligned_line = read_aligned_line | (job[c] && aligned_line[c]);
      read_undecided_line = read_undecided_line | (job[c] && undecided_line[c]);
      read_locked = read_locked | (job[c] && locked[c]);
      read_std = read_std | ({2{job[c]}} & line_std[c]);
    end
  end

  // Line state of the job, held from the load
  logic [11:0] job_offset_line;
  logic [11:0] job_theta_line;
  logic        job_switch_line;
  logic        job_measured_line;
  logic        job_aligned;         // this line and the last realigned
  logic        job_undecided_line;
  logic        job_locked;
  logic [1:0]  job_std;
  logic        job_pal;
  logic        job_wide;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_offset_line <= '0;
      job_theta_line <= '0;
      job_switch_line <= 1'b0;
      job_measured_line <= 1'b0;
      job_aligned <= 1'b0;
      job_undecided_line <= 1'b0;
      job_locked <= 1'b0;
      job_std <= '0;
    end else if (state == LOAD) begin
      job_offset_line <= read_offset_line;
      job_theta_line <= read_theta_line;
      job_switch_line <= read_switch_line;
      job_measured_line <= read_measured_line;
      job_aligned <= read_aligned && read_aligned_line;
      job_undecided_line <= read_undecided_line;
      job_locked <= read_locked;
      job_std <= read_std;
    end
  end

  assign job_pal = job_std[0];
  assign job_wide = job_std[1];

  // VECTORING DATAPATH
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [11:0]        z;
  logic signed [15:0] load_u;
  logic signed [15:0] load_v;
  logic               vector_done;

  assign load_u = (state == LOAD) ? job_accumulators[63:48] : job_accumulators[31:16];
  assign load_v = (state == LOAD) ? job_accumulators[47:32] : job_accumulators[15:0];
  assign vector_done = (iteration == 4'd9);

  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic               load;

  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign load = (state == LOAD) || ((state == FIRST) && vector_done);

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

  // MEAN
  // Burst phase is the mean of the two halves. After an undecided line the burst was mixed with a
  // reference turned by that line's phase, which is added back.
  logic [11:0]        difference;
  logic [11:0]        theta_mean;
  logic [11:0]        theta_turn;
  logic               strong_second;
  logic [11:0]        theta;
  logic               measured;
  logic               both;

  assign difference = z - theta_first;
  assign theta_mean = theta_first + {difference[11], difference[11:1]};
  assign theta_turn = job_undecided_line ? {job_theta_line[11:4], 4'd0} : 12'd0;
  assign strong_second = x >= 18'(BURST_AMPLITUDE_MIN);

  // CANDIDATE
  // NTSC steps are unwrapped to the nearest cycle, PAL steps to the nearest half cycle, whose parity
  // is the switch
  logic signed [17:0] candidate_next;
  logic signed [17:0] candidate;

  always_comb begin
    if (job_pal) begin
      candidate_next = 18'($signed(theta - job_theta_line - 12'd1024));
    end else begin
      candidate_next = 18'($signed(theta - 12'd2048 - job_offset_line));
    end
  end

  // TURNS
  logic signed [17:0] ntsc_turns;
  logic signed [17:0] pal_turns;
  logic signed [17:0] turns_next;
  logic signed [17:0] turns;
  logic               pal_switch;
  logic               unwrap_switch;

  assign ntsc_turns = (18'sd2048 - candidate) >>> 12;
  assign pal_turns = (18'sd1024 - candidate) >>> 11;
  assign turns_next = job_pal ? pal_turns : ntsc_turns;
  assign pal_switch = !pal_turns[0];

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

  // UNWRAP
  logic signed [17:0] unwrapped;
  logic [11:0]        unwrap_offset;
  logic               switch_now;

  always_comb begin
    if (job_pal) begin
      unwrapped = candidate + (turns <<< 11);
    end else begin
      unwrapped = candidate + (turns <<< 12);
    end
  end

  always_comb begin
    if (!measured) begin
      unwrap_offset = job_offset_line;
    end else if (job_pal) begin
      unwrap_offset = theta - (switch_now ? 12'd2560 : 12'd1536);
    end else begin
      unwrap_offset = theta - 12'd2048;
    end
  end

  // FINISH
  // A large step while locked is a phase hit (input words lost, a relock), not a frequency error: the
  // increment stays, the lock clears, and PAL takes the switch from the last line
  logic signed [17:0] step;
  logic [11:0]        offset;
  logic [11:0]        offset_toggled;
  logic               hit;
  logic [11:0]        offset_now;
  logic               switch_result;
  logic signed [15:0] change;
  logic               locked_now;

  assign hit = both && job_locked && ((step <= -18'(HIT_LIMIT)) || (step >= 18'(HIT_LIMIT)));
  assign offset_now = (hit && job_pal) ? offset_toggled : offset;
  assign switch_result = (hit && job_pal) ? !job_switch_line : switch_now;

  always_comb begin
    if (!both || hit) begin
      change = '0;
    end else if (job_wide) begin
      change = 16'((step >>> 1) - (step >>> 4));
    end else begin
      change = 16'((step >>> 1) + (step >>> 4));
    end
  end

  always_comb begin
    if (hit) begin
      locked_now = 1'b0;
    end else if (both) begin
      locked_now = (step > -18'(LOCK_LIMIT)) && (step < 18'(LOCK_LIMIT));
    end else begin
      locked_now = job_locked;
    end
  end

  // SEQUENCE REGISTERS
  logic job_clear;

  assign job_clear = (job & ch_clear) != 6'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= '0;
      cancelled <= 1'b0;
      theta <= '0;
      measured <= 1'b0;
      both <= 1'b0;
      candidate <= '0;
      turns <= '0;
      step <= '0;
      offset <= '0;
      offset_toggled <= '0;
      switch_now <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            job <= next_job;
            cancelled <= 1'b0;
          end
        end
        LOAD: begin
          state <= FIRST;
        end
        FIRST: begin
          if (vector_done) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          if (vector_done) begin
            state <= MEAN;
          end
        end
        MEAN: begin
          theta <= theta_mean + theta_turn;
          measured <= strong_first && strong_second;
          state <= PAIR;
        end
        PAIR: begin
          // The step between two lines follows the camera only where the line lock realigned both grids
          both <= measured && job_measured_line && job_aligned;
          state <= CANDIDATE;
        end
        CANDIDATE: begin
          candidate <= candidate_next;
          state <= TURNS;
        end
        TURNS: begin
          turns <= turns_next;
          switch_now <= unwrap_switch;
          state <= UNWRAP;
        end
        UNWRAP: begin
          step <= unwrapped;
          offset_toggled <= theta - (job_switch_line ? 12'd1536 : 12'd2560);
          offset <= unwrap_offset;
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (job_clear && (state != IDLE)) begin
        cancelled <= 1'b1;
      end
    end
  end

  // RESULTS
  // {offset 12, theta 12, switch, measured, change 16, locked}
  logic [42:0] result_data;

  assign result_data = {offset_now, theta, switch_result, measured, change, locked_now};

  for (genvar c = 0; c < 6; c++) begin : g_result
    logic        result_enable;
    logic        result_clk;
    logic [42:0] result_entry;

    assign result_enable = (state == FINISH) && job[c] && !cancelled && !ch_clear[c];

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
