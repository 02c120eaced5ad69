// SPI register file: configuration, status, interrupt and throughput monitor.
module spi_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic [11:0] cfg_std,
  output logic [5:0]  cfg_ch_reset,
  output logic        cfg_afe_reset,
  output logic [2:0]  cfg_lane_reset,
  output logic [5:0]  cfg_step_load,
  output logic [23:0] cfg_step_value,
  output logic [5:0]  cfg_nco_load,
  output logic [23:0] cfg_nco_value,
  output logic        bist_start,
  input  logic        st_underflow,
  input  logic [5:0]  st_locked,
  input  logic [5:0]  st_burst_locked,
  input  logic        st_rot_slot,
  input  logic        st_rot_run,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [11:0] bist_fail
);

  // ADDRESS MAP
  localparam logic [6:0] ADDRESS_CHIP_ID    = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL    = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS     = 7'h02;
  localparam logic [6:0] ADDRESS_BIST_FAIL0 = 7'h03;
  localparam logic [6:0] ADDRESS_BIST_FAIL1 = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h06;
  localparam logic [6:0] ADDRESS_ROT_RUN0   = 7'h08;
  localparam logic [6:0] ADDRESS_ROT_RUN1   = 7'h09;
  localparam logic [6:0] ADDRESS_ROT_RUN2   = 7'h0A;
  localparam logic [6:0] ADDRESS_ROT_SPAN0  = 7'h0B;
  localparam logic [6:0] ADDRESS_ROT_SPAN1  = 7'h0C;
  localparam logic [6:0] ADDRESS_ROT_SPAN2  = 7'h0D;

  // Channel blocks start at 0x40, eight registers each
  localparam logic [2:0] CHANNEL_CONTROL = 3'd0;
  localparam logic [2:0] CHANNEL_STEP0   = 3'd1;
  localparam logic [2:0] CHANNEL_STEP1   = 3'd2;
  localparam logic [2:0] CHANNEL_STEP2   = 3'd3;
  localparam logic [2:0] CHANNEL_NCO0    = 3'd4;
  localparam logic [2:0] CHANNEL_NCO1    = 3'd5;
  localparam logic [2:0] CHANNEL_NCO2    = 3'd6;
  localparam logic [2:0] CHANNEL_STATUS  = 3'd7;

  localparam logic [7:0] CHIP_ID = 8'h56;
  localparam logic [1:0] STANDARD_RESET = 2'b10;

  // SERIAL PORT
  logic       read_request;
  logic       write_request;
  logic [6:0] address;
  logic [7:0] write_data;
  logic [7:0] read_data;

  spi_regs_serial u_serial (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .read_request  (read_request),
    .write_request (write_request),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // WRITE DECODE
  logic       write_global;
  logic       write_channel_any;
  logic [5:0] write_channel;
  logic [2:0] channel_index;
  logic [2:0] channel_offset;
  logic       channel_address;

  assign channel_index = address[5:3];
  assign channel_offset = address[2:0];
  assign channel_address = address[6] && (channel_index < 3'd6);
  assign write_global = write_request && (address[6:4] == 3'd0);
  assign write_channel_any = write_request && channel_address;

  always_comb begin
    write_channel = '0;
    for (int c = 0; c < 6; c++) begin
      write_channel[c] = write_channel_any && (channel_index == c[2:0]);
    end
  end

  // CONTROL REGISTER
  logic       afe_reset;
  logic [2:0] lane_reset;
  logic       irq_active_low;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      afe_reset <= 1'b0;
      lane_reset <= '0;
      irq_active_low <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_global && (address[3:0] == ADDRESS_CONTROL[3:0]) && write_data[4];
      if (write_global && (address[3:0] == ADDRESS_CONTROL[3:0])) begin
        afe_reset <= write_data[0];
        lane_reset <= write_data[3:1];
        irq_active_low <= write_data[5];
      end
    end
  end

  // Test mode keeps every soft reset away from the asynchronous clears it drives
  assign cfg_afe_reset = afe_reset && !test_mode;
  assign cfg_lane_reset = lane_reset & {3{!test_mode}};

  // STICKY STATUS AND INTERRUPTS
  logic       underflow_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_status;
  logic [7:0] irq_set;
  logic [7:0] irq_clear;
  logic [5:0] locked_previous;
  logic       done_previous;
  logic       write_status;
  logic       write_irq_status;

  assign write_status = write_global && (address[3:0] == ADDRESS_STATUS[3:0]);
  assign write_irq_status = write_global && (address[3:0] == ADDRESS_IRQ_STATUS[3:0]);

  assign irq_set = {bist_done && !done_previous, st_underflow, locked_previous & ~st_locked};
  assign irq_clear = write_irq_status ? write_data : 8'h00;

  // A hardware set in the cycle of a write-one-to-clear wins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underflow_status <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      locked_previous <= '0;
      done_previous <= 1'b0;
      irq <= 1'b0;
    end else begin
      locked_previous <= st_locked;
      done_previous <= bist_done;
      underflow_status <= st_underflow || (underflow_status && !(write_status && write_data[0]));
      irq_status <= irq_set | (irq_status & ~irq_clear);
      if (write_global && (address[3:0] == ADDRESS_IRQ_ENABLE[3:0])) begin
        irq_enable <= write_data;
      end
      irq <= (|(irq_status & irq_enable)) ^ irq_active_low;
    end
  end

  // CHANNEL CONTROL
  logic [11:0] standard;
  logic [5:0]  channel_reset;
  logic [5:0]  hold;
  logic [2:0]  hold_count;
  logic [11:0] standard_next;
  logic [5:0]  channel_reset_next;
  logic [5:0]  hold_next;
  logic [2:0]  hold_count_next;
  logic [5:0]  write_channel_control;
  logic [5:0]  standard_change;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      write_channel_control[c] = write_channel[c] && (channel_offset == CHANNEL_CONTROL);
      standard_change[c] = write_channel_control[c] && (write_data[1:0] != standard[2*c +: 2]);
    end
  end

  // A standard change holds its channel's context in reset for eight cycles
  always_comb begin
    standard_next = standard;
    channel_reset_next = channel_reset;
    hold_next = hold;
    hold_count_next = hold_count;
    if (hold_count != 3'd0) begin
      hold_count_next = hold_count - 3'd1;
    end else begin
      hold_next = '0;
    end
    for (int c = 0; c < 6; c++) begin
      if (write_channel_control[c]) begin
        standard_next[2*c +: 2] = write_data[1:0];
        channel_reset_next[c] = write_data[2];
      end
    end
    if (|standard_change) begin
      hold_next = standard_change;
      hold_count_next = 3'd7;
    end
  end

  logic [5:0] context_reset;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      standard <= {6{STANDARD_RESET}};
      channel_reset <= '0;
      hold <= '0;
      hold_count <= '0;
      context_reset <= '0;
    end else begin
      standard <= standard_next;
      channel_reset <= channel_reset_next;
      hold <= hold_next;
      hold_count <= hold_count_next;
      context_reset <= channel_reset_next | hold_next;
    end
  end

  assign cfg_std = standard;
  assign cfg_ch_reset = context_reset & {6{!test_mode}};

  // PRELOADS
  logic [15:0] preload_low;
  logic [7:0]  preload_high;
  logic        write_step_low;
  logic        write_step_middle;
  logic        write_step_high;
  logic        write_nco_low;
  logic        write_nco_middle;
  logic        write_nco_high;

  assign write_step_low = write_channel_any && (channel_offset == CHANNEL_STEP0);
  assign write_step_middle = write_channel_any && (channel_offset == CHANNEL_STEP1);
  assign write_step_high = write_channel_any && (channel_offset == CHANNEL_STEP2);
  assign write_nco_low = write_channel_any && (channel_offset == CHANNEL_NCO0);
  assign write_nco_middle = write_channel_any && (channel_offset == CHANNEL_NCO1);
  assign write_nco_high = write_channel_any && (channel_offset == CHANNEL_NCO2);

  // One holding register serves every preload, loaded by the write of the top byte
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      preload_low <= '0;
      preload_high <= '0;
      cfg_step_load <= '0;
      cfg_nco_load <= '0;
    end else begin
      if (write_step_low || write_nco_low) begin
        preload_low[7:0] <= write_data;
      end
      if (write_step_middle || write_nco_middle) begin
        preload_low[15:8] <= write_data;
      end
      if (write_step_high || write_nco_high) begin
        preload_high <= write_data;
      end
      cfg_step_load <= write_step_high ? write_channel : 6'd0;
      cfg_nco_load <= write_nco_high ? write_channel : 6'd0;
    end
  end

  assign cfg_step_value = {preload_high, preload_low};
  assign cfg_nco_value = {preload_high, preload_low};

  // THROUGHPUT MONITOR
  logic        monitor_clear;
  logic        monitor_capture;
  logic [7:0]  run_low;
  logic [15:0] held_run;
  logic [23:0] held_span;

  assign monitor_clear = write_global && (address[3:0] >= ADDRESS_ROT_RUN0[3:0]) && (address[3:0] <= ADDRESS_ROT_SPAN2[3:0]);
  assign monitor_capture = read_request && (address == ADDRESS_ROT_RUN0);

  spi_regs_monitor u_monitor (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .st_rot_slot (st_rot_slot),
    .st_rot_run  (st_rot_run),
    .clear       (monitor_clear),
    .capture     (monitor_capture),
    .run_low     (run_low),
    .held_run    (held_run),
    .held_span   (held_span)
  );

  // READ MULTIPLEXER
  logic [7:0] global_data;
  logic [7:0] channel_data;

  always_comb begin
    case (address[3:0])
      ADDRESS_CHIP_ID[3:0]:    global_data = CHIP_ID;
      ADDRESS_CONTROL[3:0]:    global_data = {2'd0, irq_active_low, 1'd0, lane_reset, afe_reset};
      ADDRESS_STATUS[3:0]:     global_data = {5'd0, bist_busy, bist_done, underflow_status};
      ADDRESS_BIST_FAIL0[3:0]: global_data = bist_fail[7:0];
      ADDRESS_BIST_FAIL1[3:0]: global_data = {4'd0, bist_fail[11:8]};
      ADDRESS_IRQ_ENABLE[3:0]: global_data = irq_enable;
      ADDRESS_IRQ_STATUS[3:0]: global_data = irq_status;
      ADDRESS_ROT_RUN0[3:0]:   global_data = run_low;
      ADDRESS_ROT_RUN1[3:0]:   global_data = held_run[7:0];
      ADDRESS_ROT_RUN2[3:0]:   global_data = held_run[15:8];
      ADDRESS_ROT_SPAN0[3:0]:  global_data = held_span[7:0];
      ADDRESS_ROT_SPAN1[3:0]:  global_data = held_span[15:8];
      ADDRESS_ROT_SPAN2[3:0]:  global_data = held_span[23:16];
      default:                 global_data = 8'h00;
    endcase
  end

  always_comb begin
    channel_data = 8'h00;
    for (int c = 0; c < 6; c++) begin
      if (channel_index == c[2:0]) begin
        if (channel_offset == CHANNEL_CONTROL) begin
          channel_data = {5'd0, channel_reset[c], standard[2*c +: 2]};
        end else if (channel_offset == CHANNEL_STATUS) begin
          channel_data = {6'd0, st_burst_locked[c], st_locked[c]};
        end
      end
    end
  end

  always_comb begin
    if (address[6:4] == 3'd0) begin
      read_data = global_data;
    end else if (channel_address) begin
      read_data = channel_data;
    end else begin
      read_data = 8'h00;
    end
  end

endmodule
