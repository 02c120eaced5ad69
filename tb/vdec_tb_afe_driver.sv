// AFE model: afe_clk and the 30 double data rate data pins, fed from per-channel sample streams.
module vdec_tb_afe_driver (
  output logic [4:0] afe_ch0_d,
  output logic [4:0] afe_ch1_d,
  output logic [4:0] afe_ch2_d,
  output logic [4:0] afe_ch3_d,
  output logic [4:0] afe_ch4_d,
  output logic [4:0] afe_ch5_d,
  output logic       afe_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  // Data changes this long after the opposite clock edge, the latest the port budget allows
  localparam real LAUNCH_NS = 6.0;
  localparam int STREAM_WORDS = 1048576;
  localparam logic [9:0] BLANKING = 10'd240;   // input with no camera, and before a camera starts

  // STREAMS
  logic [10:0] stream0 [STREAM_WORDS];
  logic [10:0] stream1 [STREAM_WORDS];
  logic [10:0] stream2 [STREAM_WORDS];
  logic [10:0] stream3 [STREAM_WORDS];
  logic [10:0] stream4 [STREAM_WORDS];
  logic [10:0] stream5 [STREAM_WORDS];
  int         stream_start [6] = '{default: 0};
  int         stream_length [6] = '{default: 0};

  // CLOCK STATE
  real        half_period_ns = 0.0;
  real        next_edge_ns = 0.0;
  real        rate_scale = 1.0;
  bit         running = 1'b0;
  int         stop_request = 0;
  longint     camera_word = 0;      // camera time in AFE periods, stopped periods included
  longint     driven_words = 0;     // words presented at a rising edge
  int         stops_done = 0;

  initial begin
    afe_clk = 1'b0;
    afe_ch0_d = '0;
    afe_ch1_d = '0;
    afe_ch2_d = '0;
    afe_ch3_d = '0;
    afe_ch4_d = '0;
    afe_ch5_d = '0;
  end

  // STREAM LOADING
  task automatic load(input int channel, input string path, input int start, input int length);
    bit missing;
    if (length > STREAM_WORDS) begin
      $display("BENCH FAIL stream %s has %0d words, more than the driver holds", path, length);
      $finish;
    end
    // Bit 10 of the last word marks a stream file that is missing or short
    case (channel)
      0: begin
        stream0[length - 1] = 11'h400;
        $readmemh(path, stream0, 0, length - 1);
        missing = stream0[length - 1][10];
      end
      1: begin
        stream1[length - 1] = 11'h400;
        $readmemh(path, stream1, 0, length - 1);
        missing = stream1[length - 1][10];
      end
      2: begin
        stream2[length - 1] = 11'h400;
        $readmemh(path, stream2, 0, length - 1);
        missing = stream2[length - 1][10];
      end
      3: begin
        stream3[length - 1] = 11'h400;
        $readmemh(path, stream3, 0, length - 1);
        missing = stream3[length - 1][10];
      end
      4: begin
        stream4[length - 1] = 11'h400;
        $readmemh(path, stream4, 0, length - 1);
        missing = stream4[length - 1][10];
      end
      default: begin
        stream5[length - 1] = 11'h400;
        $readmemh(path, stream5, 0, length - 1);
        missing = stream5[length - 1][10];
      end
    endcase
    if (missing) begin
      $display("BENCH FAIL stream %s is missing or shorter than %0d words", path, length);
      $finish;
    end
    stream_start[channel] = start;
    stream_length[channel] = length;
  endtask

  task automatic silence(input int channel);
    stream_length[channel] = 0;
  endtask

  function automatic logic [9:0] sample(input int channel, input longint word);
    longint index;
    index = stream_start[channel] + word;
    if (stream_length[channel] == 0 || index < 0) begin
      return BLANKING;
    end
    if (index >= stream_length[channel]) begin
      $display("BENCH FAIL channel %0d stimulus exhausted at camera word %0d", channel, word);
      $finish;
    end
    case (channel)
      0: return stream0[index][9:0];
      1: return stream1[index][9:0];
      2: return stream2[index][9:0];
      3: return stream3[index][9:0];
      4: return stream4[index][9:0];
      default: return stream5[index][9:0];
    endcase
  endfunction

  // PIN DRIVE
  task automatic drive_upper(input longint word);
    afe_ch0_d = 5'(sample(0, word) >> 5);
    afe_ch1_d = 5'(sample(1, word) >> 5);
    afe_ch2_d = 5'(sample(2, word) >> 5);
    afe_ch3_d = 5'(sample(3, word) >> 5);
    afe_ch4_d = 5'(sample(4, word) >> 5);
    afe_ch5_d = 5'(sample(5, word) >> 5);
  endtask

  task automatic drive_lower(input longint word);
    afe_ch0_d = 5'(sample(0, word));
    afe_ch1_d = 5'(sample(1, word));
    afe_ch2_d = 5'(sample(2, word));
    afe_ch3_d = 5'(sample(3, word));
    afe_ch4_d = 5'(sample(4, word));
    afe_ch5_d = 5'(sample(5, word));
  endtask

  // CONTROL
  // The clock runs at 1.5 core periods per half period from a common start, so its average
  // rate is exactly a third of core_clk; phase_ns sets its offset from the core_clk edges.
  task automatic start(input real core_period_ns, input real phase_ns);
    half_period_ns = 1.5 * core_period_ns;
    next_edge_ns = $realtime + phase_ns;
    running = 1'b1;
  endtask

  task automatic set_rate_ppm(input int ppm);
    rate_scale = 1.0 / (1.0 + ppm * 1.0e-6);
  endtask

  task automatic stop_for(input int words);
    stop_request = words;
  endtask

  // CLOCK AND DATA
  initial begin
    wait (running);
    drive_upper(0);
    forever begin
      #(next_edge_ns - $realtime);
      afe_clk = 1'b1;
      driven_words++;
      next_edge_ns += half_period_ns * rate_scale;
      #(LAUNCH_NS);
      drive_lower(camera_word);

      #(next_edge_ns - $realtime);
      afe_clk = 1'b0;
      next_edge_ns += half_period_ns * rate_scale;
      camera_word++;

      // A stop keeps the clock low for whole periods while the camera runs on
      if (stop_request > 0) begin
        camera_word += stop_request;
        next_edge_ns += 2.0 * half_period_ns * rate_scale * stop_request;
        stop_request = 0;
        stops_done++;
      end

      #(LAUNCH_NS);
      drive_upper(camera_word);
    end
  end

endmodule
