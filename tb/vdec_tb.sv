// Top-level testbench of ahlen_vdec: runs one case script from tests/cases against the model's lines.
module vdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SCRIPT OPERATIONS
  localparam int OP_END = 13;
  localparam int OP_STREAM = 1;
  localparam int OP_WAIT_WORD = 2;
  localparam int OP_SPI_WRITE = 3;
  localparam int OP_SPI_READ = 4;
  localparam int OP_SPI_POLL = 5;
  localparam int OP_RESET = 6;
  localparam int OP_AFE_STOP = 7;
  localparam int OP_AFE_RATE = 8;
  localparam int OP_OUT_RATE = 9;
  localparam int OP_DISTURB = 10;
  localparam int OP_SETTLE = 11;
  localparam int OP_THROUGHPUT = 12;
  localparam int OP_WATCHDOG = 15;
  localparam int OP_IRQ = 16;
  localparam int OP_FIELDS = 17;

  localparam int SCRIPT_LINES = 1024;
  localparam int NO_SIGNAL = 32'h00FF_FFFF;   // stream number of an input resting at blanking

  // Monitor registers, read low byte first so that the low byte's read holds the rest
  localparam logic [6:0] ADDRESS_ROT_RUN0 = 7'h08;
  localparam logic [6:0] ADDRESS_ROT_SPAN2 = 7'h0D;

  // DUT PORTS
  logic [4:0] afe_ch0_d;
  logic [4:0] afe_ch1_d;
  logic [4:0] afe_ch2_d;
  logic [4:0] afe_ch3_d;
  logic [4:0] afe_ch4_d;
  logic [4:0] afe_ch5_d;
  logic       afe_clk;
  logic [7:0] lane0_d;
  logic       lane0_clk;
  logic [7:0] lane1_d;
  logic       lane1_clk;
  logic [7:0] lane2_d;
  logic       lane2_clk;
  logic       out_clk;
  logic       core_clk;
  logic       rst_n;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq;
  logic       test_mode;
  logic       scan_en;

  ahlen_vdec dut (
    .afe_ch0_d (afe_ch0_d),
    .afe_ch1_d (afe_ch1_d),
    .afe_ch2_d (afe_ch2_d),
    .afe_ch3_d (afe_ch3_d),
    .afe_ch4_d (afe_ch4_d),
    .afe_ch5_d (afe_ch5_d),
    .afe_clk   (afe_clk),
    .lane0_d   (lane0_d),
    .lane0_clk (lane0_clk),
    .lane1_d   (lane1_d),
    .lane1_clk (lane1_clk),
    .lane2_d   (lane2_d),
    .lane2_clk (lane2_clk),
    .out_clk   (out_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // AFE AND SPI
  vdec_tb_afe_driver u_afe (
    .afe_ch0_d (afe_ch0_d),
    .afe_ch1_d (afe_ch1_d),
    .afe_ch2_d (afe_ch2_d),
    .afe_ch3_d (afe_ch3_d),
    .afe_ch4_d (afe_ch4_d),
    .afe_ch5_d (afe_ch5_d),
    .afe_clk   (afe_clk)
  );

  vdec_tb_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // LANE RECEIVERS AND CHECKERS
  logic [7:0] channel_byte [6];
  int         channel_count [6];

  vdec_tb_lane_receiver u_lane0 (
    .lane_d     (lane0_d),
    .lane_clk   (lane0_clk),
    .even_byte  (channel_byte[0]),
    .even_count (channel_count[0]),
    .odd_byte   (channel_byte[1]),
    .odd_count  (channel_count[1])
  );

  vdec_tb_lane_receiver u_lane1 (
    .lane_d     (lane1_d),
    .lane_clk   (lane1_clk),
    .even_byte  (channel_byte[2]),
    .even_count (channel_count[2]),
    .odd_byte   (channel_byte[3]),
    .odd_count  (channel_count[3])
  );

  vdec_tb_lane_receiver u_lane2 (
    .lane_d     (lane2_d),
    .lane_clk   (lane2_clk),
    .even_byte  (channel_byte[4]),
    .even_count (channel_count[4]),
    .odd_byte   (channel_byte[5]),
    .odd_count  (channel_count[5])
  );

  vdec_tb_bt656_checker u_check0 (.channel(0), .data(channel_byte[0]), .count(channel_count[0]));
  vdec_tb_bt656_checker u_check1 (.channel(1), .data(channel_byte[1]), .count(channel_count[1]));
  vdec_tb_bt656_checker u_check2 (.channel(2), .data(channel_byte[2]), .count(channel_count[2]));
  vdec_tb_bt656_checker u_check3 (.channel(3), .data(channel_byte[3]), .count(channel_count[3]));
  vdec_tb_bt656_checker u_check4 (.channel(4), .data(channel_byte[4]), .count(channel_count[4]));
  vdec_tb_bt656_checker u_check5 (.channel(5), .data(channel_byte[5]), .count(channel_count[5]));

  // Checker tasks by channel number
  task automatic checker_arm(input int c, input bit on);
    case (c)
      0: u_check0.arm(on);
      1: u_check1.arm(on);
      2: u_check2.arm(on);
      3: u_check3.arm(on);
      4: u_check4.arm(on);
      default: u_check5.arm(on);
    endcase
  endtask

  task automatic checker_relax(input int c, input bit on);
    case (c)
      0: u_check0.relax(on);
      1: u_check1.relax(on);
      2: u_check2.relax(on);
      3: u_check3.relax(on);
      4: u_check4.relax(on);
      default: u_check5.relax(on);
    endcase
  endtask

  task automatic checker_fields(input int c, input int lines, input int due);
    case (c)
      0: u_check0.count_fields(lines, due);
      1: u_check1.count_fields(lines, due);
      2: u_check2.count_fields(lines, due);
      3: u_check3.count_fields(lines, due);
      4: u_check4.count_fields(lines, due);
      default: u_check5.count_fields(lines, due);
    endcase
  endtask

  task automatic checker_field_report(input int c, output bit ok, output string summary);
    case (c)
      0: u_check0.field_report(ok, summary);
      1: u_check1.field_report(ok, summary);
      2: u_check2.field_report(ok, summary);
      3: u_check3.field_report(ok, summary);
      4: u_check4.field_report(ok, summary);
      default: u_check5.field_report(ok, summary);
    endcase
  endtask

  task automatic scoreboard_load(input int c, input string path);
    case (c)
      0: u_check0.u_scoreboard.load(path);
      1: u_check1.u_scoreboard.load(path);
      2: u_check2.u_scoreboard.load(path);
      3: u_check3.u_scoreboard.load(path);
      4: u_check4.u_scoreboard.load(path);
      default: u_check5.u_scoreboard.load(path);
    endcase
  endtask

  task automatic scoreboard_window(input int c, input bit open);
    case (c)
      0: if (open) u_check0.u_scoreboard.disturb(); else u_check0.u_scoreboard.settle();
      1: if (open) u_check1.u_scoreboard.disturb(); else u_check1.u_scoreboard.settle();
      2: if (open) u_check2.u_scoreboard.disturb(); else u_check2.u_scoreboard.settle();
      3: if (open) u_check3.u_scoreboard.disturb(); else u_check3.u_scoreboard.settle();
      4: if (open) u_check4.u_scoreboard.disturb(); else u_check4.u_scoreboard.settle();
      default: if (open) u_check5.u_scoreboard.disturb(); else u_check5.u_scoreboard.settle();
    endcase
  endtask

  task automatic scoreboard_final(input int c, output bit ok, output string summary);
    case (c)
      0: u_check0.u_scoreboard.final_check(ok, summary);
      1: u_check1.u_scoreboard.final_check(ok, summary);
      2: u_check2.u_scoreboard.final_check(ok, summary);
      3: u_check3.u_scoreboard.final_check(ok, summary);
      4: u_check4.u_scoreboard.final_check(ok, summary);
      default: u_check5.u_scoreboard.final_check(ok, summary);
    endcase
  endtask

  // CLOCKS
  real period_ns = 9.259;
  real out_half_ns = 13.8885;
  real out_scale = 1.0;
  bit  clocks_on = 1'b0;

  initial begin
    core_clk = 1'b0;
    out_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
  end

  // Edges are placed on an absolute time grid, so the average periods are exact at 1 ps resolution
  initial begin
    real next_ns;
    wait (clocks_on);
    next_ns = $realtime + period_ns / 2.0;
    forever begin
      #(next_ns - $realtime);
      core_clk = ~core_clk;
      next_ns += period_ns / 2.0;
    end
  end

  initial begin
    real next_ns;
    wait (clocks_on);
    next_ns = $realtime + 3.7;
    forever begin
      #(next_ns - $realtime);
      out_clk = ~out_clk;
      next_ns += out_half_ns * out_scale;
    end
  end

  // WATCHDOG
  real watchdog_us = 10000.0;

  initial begin
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: no end of run after %0.0f us", watchdog_us);
    $finish;
  end

  // FAILURE
  bit failed = 1'b0;
  bit finished = 1'b0;

  task automatic fail(input string what);
    failed = 1'b1;
    $display("BENCH FAIL %s (%0t)", what, $realtime);
    $finish;
  endtask

  // THROUGHPUT
  // A write clears the counters two to three cycles after its sixteenth rising edge, and a read of
  // ROT_RUN0 samples them three to four cycles after its eighth. The slots between the two then lie
  // in a range of at most three values.
  realtime monitor_clear_ns = -1.0;

  task automatic report_throughput(input bit every_slot);
    logic [7:0] value;
    longint     rotations_run;
    longint     rotation_span;
    real        msps;
    real        window_cycles;
    longint     span_low;
    longint     span_high;
    realtime    capture_ns;
    rotations_run = 0;
    rotation_span = 0;
    capture_ns = 0.0;
    for (int i = 0; i < 3; i++) begin
      u_spi.read(ADDRESS_ROT_RUN0 + 7'(i), value);
      if (i == 0) begin
        capture_ns = u_spi.address_end_ns;
      end
      rotations_run |= longint'(value) << (8 * i);
    end
    for (int i = 0; i < 3; i++) begin
      u_spi.read(ADDRESS_ROT_RUN0 + 7'(3 + i), value);
      rotation_span |= longint'(value) << (8 * i);
    end
    $display("rotations run %0d over %0d rotation slots", rotations_run, rotation_span);
    if (rotations_run == 0 || rotation_span == 0) begin
      fail("throughput monitor counted no rotation");
    end

    // Exact counts
    if (rotations_run > rotation_span) begin
      fail($sformatf("ROT_RUN %0d exceeds ROT_SPAN %0d", rotations_run, rotation_span));
    end
    if (every_slot && rotations_run != rotation_span) begin
      fail($sformatf("ROT_RUN %0d differs from ROT_SPAN %0d with no rotation skipped", rotations_run, rotation_span));
    end
    if (monitor_clear_ns < 0.0) begin
      fail("throughput read without a clear of the monitor");
    end
    window_cycles = (capture_ns - monitor_clear_ns) / period_ns;
    span_low = longint'($floor(window_cycles / 6.0));
    span_high = longint'($ceil((window_cycles + 2.0) / 6.0));
    $display("rotation slots between clear and read: %0d to %0d", span_low, span_high);
    if (rotation_span > span_high || (every_slot && rotation_span < span_low)) begin
      fail($sformatf("ROT_SPAN %0d outside the %0d to %0d slots between clear and read", rotation_span, span_low, span_high));
    end
    msps = 12.0 * rotations_run / (6.0 * rotation_span * period_ns) * 1000.0;
    $display("FIGURE throughput_msps %0.3f", msps);
  endtask

  // SCRIPT
  logic [127:0] script [SCRIPT_LINES];
  string        test_name;
  string        case_dir;

  task automatic run_script();
    int         op;
    int         a;
    int         b;
    int         c;
    logic [7:0] value;
    longint     deadline;
    bit         ok;
    bit         all_ok;
    bit         fields_ok;
    bit         fields_counted [6];
    string      summary;

    fields_ok = 1'b1;
    for (int k = 0; k < 6; k++) begin
      fields_counted[k] = 1'b0;
    end

    for (int line = 0; line < SCRIPT_LINES && !finished; line++) begin
      op = int'(script[line][127:96]);
      a = int'(script[line][95:64]);
      b = int'(script[line][63:32]);
      c = int'(script[line][31:0]);
      case (op)
        OP_STREAM: begin
          if ((a & NO_SIGNAL) == NO_SIGNAL) begin
            u_afe.silence(a >> 24);
          end else begin
            u_afe.load(a >> 24, $sformatf("tests/cases/streams/stream%03d.hex", a & NO_SIGNAL), b, c);
          end
        end

        OP_WATCHDOG: begin
          watchdog_us = real'(a);
        end

        OP_WAIT_WORD: begin
          clocks_on = 1'b1;
          if (!u_afe.running) begin
            u_afe.start(period_ns, 2.1);
          end
          wait (u_afe.camera_word >= longint'(a));
        end

        OP_SPI_WRITE: begin
          u_spi.write(7'(a), 8'(b));
          if (7'(a) >= ADDRESS_ROT_RUN0 && 7'(a) <= ADDRESS_ROT_SPAN2) begin
            monitor_clear_ns = u_spi.frame_end_ns;
          end
        end

        OP_SPI_READ: begin
          u_spi.read(7'(a), value);
          if ((value & 8'(c)) != (8'(b) & 8'(c))) begin
            fail($sformatf("SPI read of 0x%02x gave 0x%02x, expected 0x%02x under mask 0x%02x (script line %0d)",
                           a, value, 8'(b), 8'(c), line));
          end
        end

        OP_SPI_POLL: begin
          deadline = u_afe.camera_word + longint'(c >> 8);
          u_spi.read(7'(a), value);
          while ((value & 8'(c)) != (8'(b) & 8'(c))) begin
            if (u_afe.camera_word > deadline) begin
              fail($sformatf("SPI register 0x%02x stayed 0x%02x, waiting for 0x%02x under mask 0x%02x (script line %0d)",
                             a, value, 8'(b), 8'(c), line));
            end
            u_spi.read(7'(a), value);
          end
        end

        OP_RESET: begin
          if (a == 0) begin
            rst_n = 1'b0;
            for (int k = 0; k < 6; k++) begin
              checker_arm(k, 1'b0);
              checker_relax(k, 1'b1);
            end
          end else begin
            rst_n = 1'b1;
            for (int k = 0; k < 6; k++) begin
              checker_arm(k, 1'b1);
            end
          end
        end

        OP_AFE_STOP: begin
          u_afe.stop_for(a);
        end

        OP_AFE_RATE: begin
          u_afe.set_rate_ppm(a);
        end

        OP_OUT_RATE: begin
          out_scale = 1.0 / (1.0 + a * 1.0e-6);
        end

        OP_DISTURB: begin
          for (int k = 0; k < 6; k++) begin
            if (a[k]) begin
              scoreboard_window(k, 1'b1);
              if (b[0]) begin
                checker_relax(k, 1'b1);
              end
            end
          end
        end

        OP_SETTLE: begin
          for (int k = 0; k < 6; k++) begin
            if (a[k]) begin
              scoreboard_window(k, 1'b0);
              checker_relax(k, 1'b0);
            end
          end
        end

        OP_IRQ: begin
          if (irq !== a[0]) begin
            fail($sformatf("irq is %b, expected %0d (script line %0d)", irq, a[0], line));
          end
        end

        OP_THROUGHPUT: begin
          report_throughput(a[0]);
        end

        OP_FIELDS: begin
          if (a < 0 || a > 5 || (b != 525 && b != 625)) begin
            fail($sformatf("field count on channel %0d of %0d lines a frame (script line %0d)", a, b, line));
          end
          checker_fields(a, b, c);
          fields_counted[a] = 1'b1;
        end

        OP_END: begin
          all_ok = 1'b1;
          for (int k = 0; k < 6; k++) begin
            scoreboard_final(k, ok, summary);
            $display("channel %0d: %s", k, summary);
            all_ok &= ok;
          end
          for (int k = 0; k < 6; k++) begin
            if (fields_counted[k]) begin
              checker_field_report(k, ok, summary);
              $display("channel %0d: %s", k, summary);
              fields_ok &= ok;
            end
          end
          if (!fields_ok) begin
            fail("a channel fell short of its field counts");
          end else if (!all_ok) begin
            fail("a channel fell short of its expected lines");
          end else if (!failed) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
          end
          finished = 1'b1;
        end

        default: begin
          fail($sformatf("unknown script operation %0d on line %0d", op, line));
        end
      endcase
    end
    if (!finished) begin
      fail("script has no end");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    case_dir = {"tests/cases/", test_name};
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      script[line] = '0;
    end
    $readmemh({case_dir, "/script.hex"}, script);
    for (int k = 0; k < 6; k++) begin
      scoreboard_load(k, $sformatf("%s/expect%0d.hex", case_dir, k));
    end
    run_script();
  end

endmodule
