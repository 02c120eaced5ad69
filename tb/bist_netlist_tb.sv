// Memory BIST over SPI on a gate-level netlist, with every lane byte checked against BT.656 framing.
module bist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTERS
  localparam logic [6:0] ADDRESS_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_BIST_FAIL0 = 7'h03;
  localparam logic [6:0] ADDRESS_BIST_FAIL1 = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h06;
  localparam logic [7:0] BIST_START = 8'h10;
  localparam logic [7:0] IRQ_BIST_DONE = 8'h80;

  // STIMULUS
  // Every channel gets the NTSC 960H bars of the reset standard, each camera appearing at its own
  // word so that the six line starts differ
  localparam int STREAM_WORDS = 71432;
  localparam int CAMERA_WORD [6] = '{300, 1100, 1900, 700, 1500, 2300};
  localparam int ACTIVE_BYTES = 1920;
  localparam int OPEN_WANTED = 4;               // channels inside a line when BIST starts
  localparam longint LINE_WORDS = 2288;
  localparam longint FIRST_LINE_LIMIT = 24000;  // camera words until every channel sent a line
  localparam int LINES_AFTER = 2;               // complete lines on every channel after the run
  localparam longint AFTER_LIMIT = 12 * LINE_WORDS;
  localparam int BIST_LIMIT_CYCLES = 41000;     // twice the specified run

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
    .test_mode (1'b0),
    .scan_en   (1'b0)
  );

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

  // LANE RECEIVERS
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

  // CLOCKS
  real period_ns = 9.259;
  bit  clocks_on = 1'b0;

  initial begin
    core_clk = 1'b0;
    out_clk = 1'b0;
    rst_n = 1'b0;
  end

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
      next_ns += 13.8885;
    end
  end

  // STUCK MACRO
  // The netlist's macro instances are named in a file that the driving script writes from the
  // netlist. Its tasks force one macro's read data through the two masks below, and release it.
  logic [31:0] stuck_keep = '1;
  logic [31:0] stuck_set = '0;

  `include "bist_macros.svh"

  // LANE WATCH
  localparam int RESET_IDLE = 0;
  localparam int BLANK = 1;
  localparam int ACTIVE = 2;

  bit      watching = 1'b0;
  bit      in_bist = 1'b0;
  int      state [6] = '{default: RESET_IDLE};
  int      code_position [6] = '{default: 0};
  int      active_count [6] = '{default: 0};
  longint  bytes_seen [6] = '{default: 0};
  longint  bytes_bist [6] = '{default: 0};
  int      codes [6] = '{default: 0};
  int      lines_done [6] = '{default: 0};
  int      lines_bist [6] = '{default: 0};
  int      lines_after [6] = '{default: 0};
  int      reserved [6] = '{default: 0};
  int      reserved_bist [6] = '{default: 0};
  int      framing [6] = '{default: 0};
  bit      cut [6] = '{default: 1'b0};
  bit      cut_ended [6] = '{default: 1'b0};
  bit      bist_over = 1'b0;

  function automatic logic [7:0] xy_code(input logic f, input logic v, input logic h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h};
  endfunction

  task automatic report_byte(input int k, input string what, input logic [7:0] b, input bit is_reserved);
    string window;
    window = "outside BIST";
    if (in_bist) begin
      window = "during BIST";
    end
    if (is_reserved) begin
      reserved[k]++;
      if (in_bist) begin
        reserved_bist[k]++;
      end
    end else begin
      framing[k]++;
    end
    if (reserved[k] + framing[k] <= 4) begin
      $display("VIOLATION channel %0d byte %02x: %s, %s (%0t)", k, b, what, window, $realtime);
    end
  endtask

  task automatic take(input int k, input logic [7:0] b);
    bytes_seen[k]++;
    if (in_bist) begin
      bytes_bist[k]++;
    end

    // Timing code FF 00 00 XY
    if (code_position[k] == 3) begin
      code_position[k] = 0;
      if (b != xy_code(b[6], b[5], b[4])) begin
        report_byte(k, "XY code with wrong protection bits", b, b == 8'hFF || b == 8'h00);
        state[k] = BLANK;
        return;
      end
      codes[k]++;
      if (!b[4]) begin
        if (state[k] == ACTIVE) begin
          report_byte(k, "SAV inside a line", b, 1'b0);
        end
        state[k] = ACTIVE;
        active_count[k] = 0;
      end else begin
        if (state[k] == ACTIVE) begin
          if (active_count[k] != ACTIVE_BYTES) begin
            report_byte(k, $sformatf("EAV after %0d active bytes", active_count[k]), b, 1'b0);
          end
          lines_done[k]++;
          if (in_bist) begin
            lines_bist[k]++;
          end
          if (bist_over) begin
            lines_after[k]++;
          end
          if (cut[k]) begin
            cut_ended[k] = 1'b1;
            cut[k] = 1'b0;
          end
        end else begin
          report_byte(k, "EAV without SAV", b, 1'b0);
        end
        state[k] = BLANK;
      end
      return;
    end
    if (code_position[k] > 0) begin
      if (b == 8'h00) begin
        code_position[k]++;
      end else begin
        report_byte(k, "0xFF not followed by 00 00 XY", 8'hFF, 1'b1);
        code_position[k] = 0;
      end
      return;
    end
    if (b == 8'hFF) begin
      code_position[k] = 1;
      return;
    end
    if (b == 8'h00) begin
      report_byte(k, "0x00 outside a timing code", b, 1'b1);
      return;
    end

    case (state[k])
      ACTIVE: begin
        active_count[k]++;
      end
      RESET_IDLE: begin
        if (b == 8'h80) begin
          state[k] = BLANK;
        end else if (b != 8'h10) begin
          report_byte(k, "byte from a lane leaving reset", b, 1'b0);
        end
      end
      default: begin
        if (b != 8'h80 && b != 8'h10) begin
          report_byte(k, "byte outside a line", b, 1'b0);
        end
      end
    endcase
  endtask

  for (genvar k = 0; k < 6; k++) begin : g_watch
    always @(channel_count[k]) begin
      if (watching) begin
        take(k, channel_byte[k]);
      end
    end
  end

  function automatic int channels_open();
    int open;
    open = 0;
    for (int k = 0; k < 6; k++) begin
      open += (state[k] == ACTIVE) ? 1 : 0;
    end
    return open;
  endfunction

  function automatic bit every_channel_has_lines();
    for (int k = 0; k < 6; k++) begin
      if (lines_done[k] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int lines_after_run();
    int least;
    least = lines_after[0];
    for (int k = 1; k < 6; k++) begin
      least = (lines_after[k] < least) ? lines_after[k] : least;
    end
    return least;
  endfunction

  // FAILURE
  task automatic stop(input string what);
    $display("BENCH STOP %s (%0t)", what, $realtime);
    $finish;
  endtask

  // SEQUENCE
  string       stream;
  string       fault_window;
  int          stuck_macro;
  int          stuck_bit;
  int          stuck_value;
  bit          stuck_whole_run;
  logic [7:0]  value;
  logic [7:0]  status_running;
  logic [7:0]  status_done;
  logic [7:0]  fail0;
  logic [7:0]  fail1;
  realtime     start_ns;
  realtime     done_ns;
  realtime     irq_ns = 0.0;
  longint      deadline;
  int          open_at_start;
  int          cycles;

  always @(posedge irq) begin
    if (in_bist && irq_ns == 0.0) begin
      irq_ns = $realtime;
    end
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    if (!$value$plusargs("stream=%s", stream)) begin
      stream = "tests/cases/streams/stream000.hex";
    end
    if (!$value$plusargs("stuck_macro=%d", stuck_macro)) begin
      stuck_macro = -1;
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
      stuck_bit = 5;
    end
    if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
      stuck_value = 0;
    end
    stuck_whole_run = $test$plusargs("stuck_whole_run");

    for (int k = 0; k < 6; k++) begin
      u_afe.load(k, stream, -CAMERA_WORD[k], STREAM_WORDS);
    end
    if (stuck_macro >= 0) begin
      stuck_keep = ~(32'd1 << stuck_bit);
      stuck_set = 32'(stuck_value != 0) << stuck_bit;
      fault_window = "during BIST";
      if (stuck_whole_run) begin
        fault_window = "from reset on";
      end
      $display("STUCK macro %0d %s data bit %0d at %0d, %s", stuck_macro, macro_name(stuck_macro), stuck_bit,
               stuck_value != 0, fault_window);
    end

    // A fault kept from reset on also corrupts the video, whose output backlog lives in the macros
    if (stuck_macro >= 0 && stuck_whole_run) begin
      stick(stuck_macro);
    end

    // Reset and first access
    clocks_on = 1'b1;
    u_afe.start(period_ns, 2.1);
    repeat (16) @(posedge core_clk);
    #1 rst_n = 1'b1;
    watching = 1'b1;
    #50;
    u_spi.read(ADDRESS_CHIP_ID, value);
    if (value !== 8'h56) begin
      stop($sformatf("CHIP_ID read 0x%02x", value));
    end
    u_spi.write(ADDRESS_IRQ_ENABLE, IRQ_BIST_DONE);

    // Video on every lane, then a start with most lines open
    wait (every_channel_has_lines() || u_afe.camera_word > FIRST_LINE_LIMIT);
    if (!every_channel_has_lines()) begin
      stop("a channel sent no complete line before BIST");
    end
    deadline = u_afe.camera_word + LINE_WORDS;
    wait (channels_open() >= OPEN_WANTED || u_afe.camera_word > deadline);
    u_spi.write(ADDRESS_IRQ_STATUS, 8'hFF);
    if (irq !== 1'b0) begin
      stop($sformatf("irq is %b before BIST", irq));
    end


    // The watch counts BIST from the start frame's sixteenth rising edge
    fork
      u_spi.write(ADDRESS_CONTROL, BIST_START);
      begin
        repeat (16) @(posedge spi_sclk);
        in_bist = 1'b1;
        for (int k = 0; k < 6; k++) begin
          cut[k] = (state[k] == ACTIVE);
        end
        open_at_start = channels_open();
      end
    join
    start_ns = u_spi.frame_end_ns;

    // The fault is placed once BIST holds the channels and is writing its first element, so the
    // video before and after the run is that of the normal run
    if (stuck_macro >= 0 && !stuck_whole_run) begin
      stick(stuck_macro);
    end
    u_spi.read(ADDRESS_STATUS, status_running);

    // Done by interrupt, then by register
    for (int cycle = 0; cycle < BIST_LIMIT_CYCLES && irq_ns == 0.0; cycle++) begin
      @(posedge core_clk);
    end
    if (irq_ns == 0.0) begin
      stop($sformatf("no BIST_DONE interrupt within %0d core_clk cycles", BIST_LIMIT_CYCLES));
    end
    done_ns = irq_ns;
    in_bist = 1'b0;
    if (stuck_macro >= 0 && !stuck_whole_run) begin
      unstick(stuck_macro);
    end
    bist_over = 1'b1;
    cycles = int'($ceil((done_ns - start_ns) / period_ns));
    u_spi.read(ADDRESS_STATUS, status_done);
    u_spi.read(ADDRESS_BIST_FAIL0, fail0);
    u_spi.read(ADDRESS_BIST_FAIL1, fail1);

    // Lanes until every channel has relocked and sent lines again
    deadline = u_afe.camera_word + AFTER_LIMIT;
    wait (lines_after_run() >= LINES_AFTER || u_afe.camera_word > deadline);

    $display("TIMES start_ns %0.1f done_ns %0.1f", start_ns, done_ns);
    $display("RESULT status_running %02x status_done %02x fail0 %02x fail1 %02x cycles %0d period_ns %0.3f open_at_start %0d lines_after_wanted %0d",
             status_running, status_done, fail0, fail1, cycles, period_ns, open_at_start, LINES_AFTER);
    for (int k = 0; k < 6; k++) begin
      $display("LANE channel %0d bytes %0d bist_bytes %0d codes %0d lines %0d bist_lines %0d after_lines %0d cut %0d ended %0d reserved %0d bist_reserved %0d framing %0d",
               k, bytes_seen[k], bytes_bist[k], codes[k], lines_done[k], lines_bist[k], lines_after[k],
               cut[k] || cut_ended[k], cut_ended[k], reserved[k], reserved_bist[k], framing[k]);
    end
    $display("END %0t", $realtime);
    $finish;
  end

endmodule
