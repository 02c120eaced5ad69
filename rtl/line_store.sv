// Two-line history and output backlog of one channel in its pair of SRAMs.
module line_store #(
  parameter logic [2:0] CHANNEL = 3'd0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ch_clear,
  input  logic        bist_busy,
  input  logic        lane_clear,

  input  logic        grid_valid,
  input  logic [2:0]  grid_ch,
  input  logic [1:0]  grid_count,
  input  logic [11:0] grid_s0,
  input  logic [11:0] grid_s1,
  input  logic [11:0] grid_x,
  input  logic        grid_line_start,
  input  logic        grid_field,
  input  logic        grid_vblank,
  input  logic [9:0]  grid_line,
  input  logic [1:0]  grid_std,

  input  logic        pk_valid,
  input  logic [2:0]  pk_ch,
  input  logic [1:0]  pk_count,
  input  logic [7:0]  pk_byte0,
  input  logic [7:0]  pk_byte1,
  input  logic        pk_line_start,
  input  logic        pk_field,
  input  logic        pk_vblank,
  input  logic [1:0]  pk_std,

  output logic        comb_pair,
  output logic [9:0]  comb_index,
  output logic [23:0] comb_current,
  output logic [23:0] comb_stored0,
  output logic [23:0] comb_stored1,
  output logic        comb_older,
  output logic        comb_field,
  output logic        comb_vblank,
  output logic [9:0]  comb_line,
  output logic [1:0]  comb_std,

  output logic        ofifo_wr,
  output logic [8:0]  ofifo_wdata,
  input  logic [3:0]  ofifo_space,

  input  logic        mb_en,
  input  logic        mb_men,
  input  logic        mb_wen,
  input  logic        mb_ren,
  input  logic [9:0]  mb_addr,
  input  logic [1:0]  mb_pattern,
  input  logic [1:0]  mb_expect,
  input  logic        mb_clear,
  output logic [1:0]  mb_fail
);

  // STANDARD CONSTANTS
  // Active-video origins on the grid; the resampler owns these values
  localparam logic [11:0] ACTIVE_X0_720_NTSC = 12'd244;
  localparam logic [11:0] ACTIVE_X0_720_PAL = 12'd264;
  localparam logic [11:0] ACTIVE_X0_960_NTSC = 12'd308;
  localparam logic [11:0] ACTIVE_X0_960_PAL = 12'd336;
  localparam logic [11:0] GUARD = 12'd16;
  localparam logic [9:0] WORDS_720 = 10'd736;
  localparam logic [9:0] WORDS_960 = 10'd976;
  localparam logic [10:0] START_LEVEL_720 = 11'd384;
  localparam logic [10:0] START_LEVEL_960 = 11'd64;
  localparam logic [10:0] FULL_LEVEL_720 = 11'd2040;
  localparam logic [10:0] FULL_LEVEL_960 = 11'd248;

  // Backlog word pair to macro address; bit 0 of a backlog word selects the memory
  function automatic logic [9:0] ring_address(input logic [7:0] pair, input logic wide);
    if (wide) begin
      ring_address = {5'b11111, pair[4:0]};
    end else begin
      ring_address = {2'b11, pair};
    end
  endfunction

  // BIST pattern bits for even and odd data bits
  function automatic logic [1:0] pattern_bits(input logic [1:0] pattern);
    pattern_bits[0] = pattern == 2'd1 || pattern == 2'd2;
    pattern_bits[1] = pattern == 2'd1 || pattern == 2'd3;
  endfunction

  // MACRO PORT REGISTERS
  logic [9:0]  address;
  logic [31:0] data;
  logic [1:0]  enable;
  logic [1:0]  write;
  logic [1:0]  read;
  logic        bist_enable;
  logic [1:0]  bist_data;
  logic [1:0]  read_returning;
  logic [31:0] macro_out0;
  logic [31:0] macro_out1;
  logic [31:0] stored0;
  logic [31:0] stored1;

  logic        address_load;
  logic [9:0]  address_next;
  logic        data_load;
  logic [31:0] data_next;
  logic [1:0]  enable_next;
  logic [1:0]  write_next;
  logic [1:0]  read_next;

  // CLEAR
  // The channel clear and the memory test reach every line store and are registered here.
  // The test bus is idle outside the memory test, so the clear also hands the macros to it.
  logic        clear;
  logic        test_clock;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= ch_clear || bist_busy;
    end
  end

  // Registers fed by the test bus are clocked only while the clear is high. Their own gate in
  // each line store also keeps synthesis from merging them into one register for all six.
  vdec_clock_gate u_test_gate (
    .clk       (core_clk),
    .enable    (clear),
    .test_mode (test_mode),
    .gated_clk (test_clock)
  );

  // While its lane is in reset the backlog is kept empty, so that no start tag waits through the
  // reset and the lane restarts at the next line start.
  logic        lane_held;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= 1'b0;
    end else begin
      lane_held <= lane_clear;
    end
  end

  // GRID INPUT
  // The grid bus reaches all six line stores and is registered here, so the line side
  // works one cycle after the turn is on the bus
  logic        arriving;
  logic        tag_arriving;
  logic        input_clock;
  logic        tag_clock;
  logic        arrived;
  logic [1:0]  count;
  logic [11:0] sample0;
  logic [11:0] sample1;
  logic [11:0] x;
  logic        line_start;
  logic [1:0]  standard;
  logic [13:0] line_tags;
  logic [13:0] previous_tags;

  assign arriving = grid_valid && grid_ch == CHANNEL;
  assign tag_arriving = arriving && grid_line_start;

  vdec_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (arriving),
    .test_mode (test_mode),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    count <= grid_count;
    sample0 <= grid_s0;
    sample1 <= grid_s1;
    x <= grid_x;
    line_start <= grid_line_start;
    standard <= grid_std;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= arriving;
    end
  end

  // Line tags from the bus, one line late
  vdec_clock_gate u_tag_gate (
    .clk       (core_clk),
    .enable    (tag_arriving),
    .test_mode (test_mode),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    line_tags <= {grid_field, grid_vblank, grid_line, grid_std};
    previous_tags <= line_tags;
  end

  // LINE SIDE
  logic        turn;
  logic [11:0] window_first;
  logic [11:0] window_end;
  logic [10:0] word;
  logic        in_window;
  logic        complete;
  logic        store;
  logic [11:0] sample_high;
  logic [11:0] sample_low;
  logic        pending_load;
  logic        pending_clock;
  logic [11:0] pending;
  logic        older;
  logic [1:0]  lines_held;
  logic        store_delayed;
  logic        emit_delayed;
  logic        emit;
  logic        line_write;
  logic [2:0]  slot;

  assign turn = arrived && !clear;

  // Window bounds on the grid
  always_comb begin
    case (standard)
      2'b00: begin
        window_first = ACTIVE_X0_720_NTSC - GUARD;
        window_end = ACTIVE_X0_720_NTSC - GUARD + 12'(2 * WORDS_720);
      end
      2'b01: begin
        window_first = ACTIVE_X0_720_PAL - GUARD;
        window_end = ACTIVE_X0_720_PAL - GUARD + 12'(2 * WORDS_720);
      end
      2'b10: begin
        window_first = ACTIVE_X0_960_NTSC - GUARD;
        window_end = ACTIVE_X0_960_NTSC - GUARD + 12'(2 * WORDS_960);
      end
      default: begin
        window_first = ACTIVE_X0_960_PAL - GUARD;
        window_end = ACTIVE_X0_960_PAL - GUARD + 12'(2 * WORDS_960);
      end
    endcase
  end

  // Every window starts at an even grid index, so bit 0 of x is the sample's parity
  assign word = x[11:1] - window_first[11:1];
  assign in_window = x >= window_first && x < window_end;
  assign complete = count == 2'd2 || (count == 2'd1 && x[0]);
  assign store = turn && complete && in_window;

  // Pair assembly, odd positions complete a word
  assign sample_high = x[0] ? sample0 : sample1;
  assign sample_low = x[0] ? pending : sample0;
  assign pending_load = turn && ((count == 2'd1 && !x[0]) || (count == 2'd2 && x[0]));

  vdec_clock_gate u_pending_gate (
    .clk       (core_clk),
    .enable    (pending_load),
    .test_mode (test_mode),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending <= x[0] ? sample1 : sample0;
  end

  // Line roles and held lines
  // A line start away from index 0 is a relock, which cut the line before it short, so the count
  // starts again from the new line. After a clear the count waits for the first relock, so that the
  // grid that hunts meanwhile sends no line.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
      lines_held <= 2'd0;
    end else if (clear) begin
      older <= 1'b0;
      lines_held <= 2'd0;
    end else if (turn && line_start) begin
      older <= !older;
      if (x != 12'd0) begin
        lines_held <= 2'd1;
      end else if (lines_held != 2'd0 && lines_held != 2'd3) begin
        lines_held <= lines_held + 2'd1;
      end
    end
  end

  // Turn pipeline
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_delayed <= 1'b0;
      emit_delayed <= 1'b0;
      emit <= 1'b0;
    end else if (clear) begin
      store_delayed <= 1'b0;
      emit_delayed <= 1'b0;
      emit <= 1'b0;
    end else begin
      store_delayed <= store;
      emit_delayed <= store_delayed && lines_held == 2'd3;
      emit <= emit_delayed;
    end
  end

  assign line_write = store_delayed && !clear;

  // Slot of the turn, realigned by every turn of this channel
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (turn) begin
      slot <= 3'd1;
    end else if (slot == 3'd5) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // BACKLOG
  logic        arrival;
  logic        wide;
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [10:0] tag_pointer;
  logic        tag_pending;
  logic [3:0]  tag_flags;
  logic        synced;
  logic [10:0] level;
  logic        full;
  logic        accept;
  logic [1:0]  byte_position;
  logic        realign;
  logic [1:0]  entry_position;
  logic [10:0] entry_pointer;
  logic        word_done;
  logic [2:0]  assembly_load;
  logic [2:0]  assembly_clock;
  logic [31:0] finished_word;
  logic        word_clock;
  logic [31:0] backlog_word;
  logic        word_pending;
  logic [8:0]  committed_word;
  logic [8:0]  read_word;
  logic        read_early;
  logic        backlog_read;
  logic        backlog_write;
  logic [1:0]  read_select;
  logic [1:0]  write_select;
  logic [2:0]  read_stage;
  logic        read_memory;
  logic [31:0] read_data;
  logic        read_held;
  logic        can_push;
  logic        at_tag;
  logic [10:0] line_level;
  logic        release_tag;
  logic        push_byte;
  logic        last_byte;
  logic        load_read;
  logic        read_clock;
  logic [7:0]  out_byte;

  assign arrival = pk_valid && pk_ch == CHANNEL && !clear;
  assign wide = tag_flags[1];
  assign level = write_pointer - read_pointer;
  assign full = level >= (wide ? FULL_LEVEL_960 : FULL_LEVEL_720);
  assign accept = arrival && (synced || pk_line_start) && !full;
  assign byte_position = write_pointer[1:0];

  // A line starts on a word boundary. A line cut short by a relock leaves a part word, which the
  // next start tag writes out, so the lines after it are not held back by a word across their end.
  assign realign = pk_line_start && byte_position != 2'd0;
  assign entry_position = pk_line_start ? 2'd0 : byte_position;
  assign entry_pointer = realign ? {write_pointer[10:2] + 9'd1, 2'd0} : write_pointer;
  assign word_done = accept && (realign || (entry_position == 2'd3 && pk_count != 2'd0) || (entry_position == 2'd2 && pk_count == 2'd2));

  // Byte assembly
  // Byte k of the word takes pk_byte0 at write position k and pk_byte1 at position k - 1
  for (genvar k = 0; k < 3; k++) begin : g_assembly
    logic [7:0] value;

    assign assembly_load[k] = accept && ((entry_position == 2'(k) && pk_count != 2'd0) || (entry_position == 2'(k + 3) && pk_count == 2'd2));

    vdec_clock_gate u_byte_gate (
      .clk       (core_clk),
      .enable    (assembly_load[k]),
      .test_mode (test_mode),
      .gated_clk (assembly_clock[k])
    );

    always_ff @(posedge assembly_clock[k]) begin
      value <= entry_position == 2'(k) ? pk_byte0 : pk_byte1;
    end
  end

  assign finished_word[15:0] = {g_assembly[1].value, g_assembly[0].value};
  assign finished_word[23:16] = byte_position == 2'd2 ? pk_byte0 : g_assembly[2].value;
  assign finished_word[31:24] = byte_position == 2'd3 ? pk_byte0 : pk_byte1;

  vdec_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (word_done),
    .test_mode (test_mode),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    backlog_word <= finished_word;
  end

  // Word schedule
  assign committed_word = write_pointer[10:2] - {8'd0, word_pending};
  assign read_word = read_pointer[10:2] + {8'd0, read_held};
  assign read_early = read_pointer[1:0] != 2'd0 && !tag_pending && ofifo_space[3:2] != 2'd0;
  assign backlog_read = slot == 3'd3 && !clear && !store && !line_write && read_word != committed_word && (!read_held || read_early);
  assign read_select = read_word[0] ? 2'b10 : 2'b01;
  assign write_select = committed_word[0] ? 2'b10 : 2'b01;

  // A write waits a turn behind a read of the same memory
  assign backlog_write = slot == 3'd4 && !clear && !store && !line_write && word_pending && (read & write_select) == 2'b00;

  // Output side
  assign can_push = ofifo_space > {3'b000, ofifo_wr};
  assign at_tag = tag_pending && read_pointer == tag_pointer;
  assign line_level = write_pointer - tag_pointer;
  assign release_tag = at_tag && line_level >= (wide ? START_LEVEL_960 : START_LEVEL_720) && can_push && !clear;
  assign push_byte = read_held && !at_tag && can_push && !clear;
  assign last_byte = push_byte && read_pointer[1:0] == 2'd3;
  assign load_read = read_stage[2] && (!read_held || last_byte) && !clear;

  always_comb begin
    case (read_pointer[1:0])
      2'd0: out_byte = read_data[7:0];
      2'd1: out_byte = read_data[15:8];
      2'd2: out_byte = read_data[23:16];
      default: out_byte = read_data[31:24];
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      tag_pointer <= 11'd0;
      tag_pending <= 1'b0;
      tag_flags <= 4'd0;
      synced <= 1'b0;
      word_pending <= 1'b0;
      read_stage <= 3'd0;
      read_memory <= 1'b0;
      read_held <= 1'b0;
      ofifo_wr <= 1'b0;
    end else if (clear) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      tag_pointer <= 11'd0;
      tag_pending <= 1'b0;
      tag_flags <= 4'd0;
      synced <= 1'b0;
      word_pending <= 1'b0;
      read_stage <= 3'd0;
      read_memory <= 1'b0;
      read_held <= 1'b0;
      ofifo_wr <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= entry_pointer + {9'd0, pk_count};
      end

      if (accept && pk_line_start) begin
        tag_pointer <= entry_pointer;
        tag_pending <= 1'b1;
        tag_flags <= {pk_field, pk_vblank, pk_std[1], pk_std[0]};
        synced <= 1'b1;
      end else if (release_tag) begin
        tag_pending <= 1'b0;
      end

      if (word_done) begin
        word_pending <= 1'b1;
      end else if (backlog_write) begin
        word_pending <= 1'b0;
      end

      read_stage <= {read_stage[1:0], backlog_read};
      if (backlog_read) begin
        read_memory <= read_word[0];
      end

      if (push_byte) begin
        read_pointer <= read_pointer + 11'd1;
      end

      if (load_read) begin
        read_held <= 1'b1;
      end else if (last_byte) begin
        read_held <= 1'b0;
      end

      ofifo_wr <= release_tag || push_byte;

      // Reader moved to the first word not yet in memory, reads in flight dropped
      if (lane_held) begin
        read_pointer <= {committed_word, 2'b00};
        tag_pending <= 1'b0;
        read_stage <= 3'd0;
        read_held <= 1'b0;
      end
    end
  end

  vdec_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (load_read),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_memory ? stored1 : stored0;
  end

  always_ff @(posedge core_clk) begin
    if (release_tag) begin
      ofifo_wdata <= {1'b1, tag_flags, 4'b0000};
    end else begin
      ofifo_wdata <= {1'b0, out_byte};
    end
  end

  // MACRO ACCESS
  // One access per cycle in a fixed order: line read, line write, backlog read, backlog write
  logic       address_clock;
  logic       data_clock;
  logic [1:0] stored_clock;

  always_comb begin
    enable_next = 2'b00;
    write_next = 2'b00;
    read_next = 2'b00;
    if (clear) begin
      enable_next = {2{mb_men}};
      write_next = {2{mb_wen}};
      read_next = {2{mb_ren}};
    end else if (store) begin
      enable_next = 2'b11;
      read_next = 2'b11;
    end else if (line_write) begin
      enable_next = older ? 2'b10 : 2'b01;
      write_next = older ? 2'b10 : 2'b01;
    end else if (backlog_read) begin
      enable_next = read_select;
      read_next = read_select;
    end else if (backlog_write) begin
      enable_next = write_select;
      write_next = write_select;
    end
  end

  // Address and data change only for the accesses that use them
  assign address_load = clear || store || backlog_read || backlog_write;
  assign data_load = store || backlog_write;

  always_comb begin
    if (clear) begin
      address_next = mb_addr;
    end else if (store) begin
      address_next = word[9:0];
    end else if (backlog_read) begin
      address_next = ring_address(read_word[8:1], wide);
    end else begin
      address_next = ring_address(committed_word[8:1], wide);
    end
  end

  assign data_next = store ? {8'h00, sample_high, sample_low} : backlog_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 2'b00;
      write <= 2'b00;
      read <= 2'b00;
      read_returning <= 2'b00;
    end else begin
      enable <= enable_next;
      write <= write_next;
      read <= read_next;
      read_returning <= read;
    end
  end

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= mb_en;
    end
  end

  vdec_clock_gate u_address_gate (
    .clk       (core_clk),
    .enable    (address_load),
    .test_mode (test_mode),
    .gated_clk (address_clock)
  );

  vdec_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (data_load),
    .test_mode (test_mode),
    .gated_clk (data_clock)
  );

  always_ff @(posedge address_clock) begin
    address <= address_next;
  end

  always_ff @(posedge data_clock) begin
    data <= data_next;
  end

  always_ff @(posedge test_clock) begin
    bist_data <= pattern_bits(mb_pattern);
  end

  // Read data goes straight from the macro pins into these registers, clocked only in the
  // cycle after a read of their memory
  for (genvar m = 0; m < 2; m++) begin : g_stored_gate
    vdec_clock_gate u_stored_gate (
      .clk       (core_clk),
      .enable    (read_returning[m]),
      .test_mode (test_mode),
      .gated_clk (stored_clock[m])
    );
  end

  always_ff @(posedge stored_clock[0]) begin
    stored0 <= macro_out0;
  end

  always_ff @(posedge stored_clock[1]) begin
    stored1 <= macro_out1;
  end

  vdec_sram u_memory0 (
    .clk       (core_clk),
    .men       (enable[0]),
    .wen       (write[0]),
    .ren       (read[0]),
    .addr      (address),
    .din       (data),
    .dout      (macro_out0),
    .bist_en   (bist_enable),
    .bist_men  (enable[0]),
    .bist_wen  (write[0]),
    .bist_ren  (read[0]),
    .bist_addr (address),
    .bist_din  ({16{bist_data}})
  );

  vdec_sram u_memory1 (
    .clk       (core_clk),
    .men       (enable[1]),
    .wen       (write[1]),
    .ren       (read[1]),
    .addr      (address),
    .din       (data),
    .dout      (macro_out1),
    .bist_en   (bist_enable),
    .bist_men  (enable[1]),
    .bist_wen  (write[1]),
    .bist_ren  (read[1]),
    .bist_addr (address),
    .bist_din  ({16{bist_data}})
  );

  // BIST COMPARE
  // Expected pattern follows the read through the macro and its output register
  logic [2:0]  check_valid;
  logic [1:0]  expected_bits [3];
  logic        fail_clear;
  logic [31:0] expected_word;
  logic [1:0]  mismatch;

  assign expected_word = {16{expected_bits[2]}};
  assign mismatch[0] = stored0 != expected_word;
  assign mismatch[1] = stored1 != expected_word;

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
      fail_clear <= 1'b0;
    end else begin
      check_valid <= {check_valid[1:0], mb_men && mb_ren};
      fail_clear <= mb_clear;
    end
  end

  always_ff @(posedge test_clock) begin
    expected_bits[0] <= pattern_bits(mb_expect);
    expected_bits[1] <= expected_bits[0];
    expected_bits[2] <= expected_bits[1];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_fail <= 2'b00;
    end else begin
      if (fail_clear) begin
        mb_fail <= 2'b00;
      end else if (check_valid[2]) begin
        mb_fail <= mb_fail | mismatch;
      end
    end
  end

  // COMB INTERFACE
  // The words are driven only in the cycle the comb reads them, three cycles after the line
  // side took the turn, so the comb merges the six line stores with an OR
  logic [2:0] presenting;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      presenting <= 3'd0;
    end else begin
      presenting <= {presenting[1:0], arrived};
    end
  end

  assign comb_pair = emit;
  assign comb_index = {10{presenting[2]}} & address;
  assign comb_current = {24{presenting[2]}} & data[23:0];
  assign comb_stored0 = {24{presenting[2]}} & stored0[23:0];
  assign comb_stored1 = {24{presenting[2]}} & stored1[23:0];
  assign comb_older = presenting[2] && older;
  assign comb_field = presenting[2] && previous_tags[13];
  assign comb_vblank = presenting[2] && previous_tags[12];
  assign comb_line = {10{presenting[2]}} & previous_tags[11:2];
  assign comb_std = {2{presenting[2]}} & previous_tags[1:0];

endmodule
