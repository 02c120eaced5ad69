// Two-line history and output backlog of one channel in its pair of SRAMs.
module line_store #(
  parameter logic [2:0] CHANNEL = 3'd0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ch_clear,
  input  logic        bist_busy,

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
  logic [31:0] macro_out0;
  logic [31:0] macro_out1;
  logic [31:0] stored0;
  logic [31:0] stored1;

  logic [9:0]  address_next;
  logic [31:0] data_next;
  logic [1:0]  enable_next;
  logic [1:0]  write_next;
  logic [1:0]  read_next;

  // LINE SIDE
  logic        clear;
  logic        turn;
  logic [11:0] window_x0;
  logic [9:0]  window_words;
  logic [12:0] position;
  logic [11:0] word;
  logic        in_window;
  logic        complete;
  logic        store;
  logic [11:0] sample_high;
  logic [11:0] sample_low;
  logic [11:0] pending;
  logic        older;
  logic [1:0]  lines_held;
  logic [13:0] line_tags;
  logic [13:0] previous_tags;
  logic        store_delayed;
  logic        emit_delayed;
  logic        emit;
  logic        line_write;
  logic [2:0]  slot;

  assign clear = ch_clear || bist_busy;
  assign turn = grid_valid && grid_ch == CHANNEL && !clear;

  always_comb begin
    case (grid_std)
      2'b00: window_x0 = ACTIVE_X0_720_NTSC - GUARD;
      2'b01: window_x0 = ACTIVE_X0_720_PAL - GUARD;
      2'b10: window_x0 = ACTIVE_X0_960_NTSC - GUARD;
      default: window_x0 = ACTIVE_X0_960_PAL - GUARD;
    endcase
  end

  assign window_words = grid_std[1] ? WORDS_960 : WORDS_720;
  assign position = {1'b0, grid_x} - {1'b0, window_x0};
  assign word = position[12:1];
  assign in_window = word[11:10] == 2'b00 && word[9:0] < window_words;
  assign complete = grid_count == 2'd2 || (grid_count == 2'd1 && position[0]);
  assign store = turn && complete && in_window;

  // Pair assembly, odd positions complete a word
  assign sample_high = position[0] ? grid_s0 : grid_s1;
  assign sample_low = position[0] ? pending : grid_s0;

  always_ff @(posedge core_clk) begin
    if (turn && grid_count == 2'd1 && !position[0]) begin
      pending <= grid_s0;
    end else if (turn && grid_count == 2'd2 && position[0]) begin
      pending <= grid_s1;
    end
  end

  // Line roles and held lines
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
      lines_held <= 2'd0;
    end else if (clear) begin
      older <= 1'b0;
      lines_held <= 2'd0;
    end else if (turn && grid_line_start) begin
      older <= !older;
      if (lines_held != 2'd3) begin
        lines_held <= lines_held + 2'd1;
      end
    end
  end

  // Line tags, one line late
  always_ff @(posedge core_clk) begin
    if (turn && grid_line_start) begin
      line_tags <= {grid_field, grid_vblank, grid_line, grid_std};
      previous_tags <= line_tags;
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
  logic        word_done;
  logic [23:0] assembly;
  logic [23:0] assembly_next;
  logic [31:0] finished_word;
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
  logic [7:0]  out_byte;

  assign arrival = pk_valid && pk_ch == CHANNEL && !clear;
  assign wide = tag_flags[1];
  assign level = write_pointer - read_pointer;
  assign full = level >= (wide ? FULL_LEVEL_960 : FULL_LEVEL_720);
  assign accept = arrival && (synced || pk_line_start) && !full;
  assign byte_position = write_pointer[1:0];
  assign word_done = accept && ((byte_position == 2'd3 && pk_count != 2'd0) || (byte_position == 2'd2 && pk_count == 2'd2));

  // Byte assembly
  always_comb begin
    assembly_next = assembly;
    if (pk_count != 2'd0) begin
      case (byte_position)
        2'd0: assembly_next[7:0] = pk_byte0;
        2'd1: assembly_next[15:8] = pk_byte0;
        2'd2: assembly_next[23:16] = pk_byte0;
        default: ;
      endcase
    end
    if (pk_count == 2'd2) begin
      case (byte_position)
        2'd0: assembly_next[15:8] = pk_byte1;
        2'd1: assembly_next[23:16] = pk_byte1;
        2'd3: assembly_next[7:0] = pk_byte1;
        default: ;
      endcase
    end
  end

  assign finished_word[15:0] = assembly[15:0];
  assign finished_word[23:16] = byte_position == 2'd2 ? pk_byte0 : assembly[23:16];
  assign finished_word[31:24] = byte_position == 2'd3 ? pk_byte0 : pk_byte1;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      assembly <= assembly_next;
    end
    if (word_done) begin
      backlog_word <= finished_word;
    end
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
        write_pointer <= write_pointer + {9'd0, pk_count};
      end

      if (accept && pk_line_start) begin
        tag_pointer <= write_pointer;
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
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_read) begin
      read_data <= read_memory ? stored1 : stored0;
    end
    if (release_tag) begin
      ofifo_wdata <= {1'b1, tag_flags, 4'b0000};
    end else begin
      ofifo_wdata <= {1'b0, out_byte};
    end
  end

  // MACRO ACCESS
  // One access per cycle in a fixed order: line read, line write, backlog read, backlog write
  always_comb begin
    address_next = address;
    data_next = data;
    enable_next = 2'b00;
    write_next = 2'b00;
    read_next = 2'b00;
    if (bist_busy) begin
      address_next = mb_addr;
      enable_next = {2{mb_men}};
      write_next = {2{mb_wen}};
      read_next = {2{mb_ren}};
    end else if (store) begin
      address_next = word[9:0];
      data_next = {8'h00, sample_high, sample_low};
      enable_next = 2'b11;
      read_next = 2'b11;
    end else if (line_write) begin
      enable_next = older ? 2'b10 : 2'b01;
      write_next = older ? 2'b10 : 2'b01;
    end else if (backlog_read) begin
      address_next = ring_address(read_word[8:1], wide);
      enable_next = read_select;
      read_next = read_select;
    end else if (backlog_write) begin
      address_next = ring_address(committed_word[8:1], wide);
      data_next = backlog_word;
      enable_next = write_select;
      write_next = write_select;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 2'b00;
      write <= 2'b00;
      read <= 2'b00;
      bist_enable <= 1'b0;
    end else begin
      enable <= enable_next;
      write <= write_next;
      read <= read_next;
      bist_enable <= mb_en;
    end
  end

  always_ff @(posedge core_clk) begin
    address <= address_next;
    data <= data_next;
    bist_data <= pattern_bits(mb_pattern);
  end

  // Read data goes straight from the macro pins into these registers
  always_ff @(posedge core_clk) begin
    stored0 <= macro_out0;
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
  logic [2:0] check_valid;
  logic [1:0] check_pattern [3];
  logic       fail_clear;
  logic [1:0] expected_bits;
  logic [31:0] expected_word;
  logic [1:0] mismatch;

  assign expected_bits = pattern_bits(check_pattern[2]);
  assign expected_word = {16{expected_bits}};
  assign mismatch[0] = stored0 != expected_word;
  assign mismatch[1] = stored1 != expected_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
      fail_clear <= 1'b0;
      mb_fail <= 2'b00;
    end else begin
      check_valid <= {check_valid[1:0], bist_busy && mb_men && mb_ren};
      fail_clear <= mb_clear;
      if (fail_clear) begin
        mb_fail <= 2'b00;
      end else if (check_valid[2]) begin
        mb_fail <= mb_fail | mismatch;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    check_pattern[0] <= mb_expect;
    check_pattern[1] <= check_pattern[0];
    check_pattern[2] <= check_pattern[1];
  end

  // COMB INTERFACE
  assign comb_pair = emit;
  assign comb_index = address;
  assign comb_current = data[23:0];
  assign comb_stored0 = stored0[23:0];
  assign comb_stored1 = stored1[23:0];
  assign comb_older = older;
  assign comb_field = previous_tags[13];
  assign comb_vblank = previous_tags[12];
  assign comb_line = previous_tags[11:2];
  assign comb_std = previous_tags[1:0];

endmodule
