// Asynchronous FIFO of eight AFE words, written in afe_clk and read in pairs in core_clk.
module afe_fifo (
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic [59:0] afe_word,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,   // AFE side in reset, as a synchronous clear
  input  logic        core_pop2,
  output logic [3:0]  core_count,
  output logic [59:0] core_word0,
  output logic [59:0] core_word1
);

  // The core side only pops in pairs, so its pointer counts pairs and
  // entries are stored in an even bank and an odd bank.
  logic [59:0] even_words [4];
  logic [59:0] odd_words [4];

  // AFE SIDE
  logic [2:0] read_gray;     // core side register
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] write_gray;
  logic [2:0] read_gray_afe;
  logic [2:0] read_pair_afe;
  logic       full;

  vdec_sync #(.WIDTH(3)) u_read_sync (
    .clk   (afe_clk),
    .rst_n (afe_rst_n),
    .d     (read_gray),
    .q     (read_gray_afe)
  );

  assign read_pair_afe[2] = read_gray_afe[2];
  assign read_pair_afe[1] = read_pair_afe[2] ^ read_gray_afe[1];
  assign read_pair_afe[0] = read_pair_afe[1] ^ read_gray_afe[0];

  // Full when the writer is one lap ahead of the last pair seen popped
  assign full = (write_ptr[3] != read_pair_afe[2]) && (write_ptr[2:1] == read_pair_afe[1:0]) && !write_ptr[0];

  assign write_ptr_next = write_ptr + 4'd1;

  // Pointer and its Gray copy
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (!full) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Word store
  always_ff @(posedge afe_clk) begin
    if (!full && !write_ptr[0]) begin
      even_words[write_ptr[2:1]] <= afe_word;
    end
    if (!full && write_ptr[0]) begin
      odd_words[write_ptr[2:1]] <= afe_word;
    end
  end

  // CORE SIDE
  logic [3:0] write_gray_core;
  logic [3:0] write_ptr_core;
  logic [2:0] read_pair;
  logic [2:0] read_pair_next;
  logic [3:0] count_next;

  vdec_sync #(.WIDTH(4)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign write_ptr_core[3] = write_gray_core[3];
  assign write_ptr_core[2] = write_ptr_core[3] ^ write_gray_core[2];
  assign write_ptr_core[1] = write_ptr_core[2] ^ write_gray_core[1];
  assign write_ptr_core[0] = write_ptr_core[1] ^ write_gray_core[0];

  assign read_pair_next = read_pair + {2'b00, core_pop2};
  assign count_next = write_ptr_core - {read_pair_next, 1'b0};

  // Pair pointer, its Gray copy and the visible count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pair <= '0;
      read_gray <= '0;
      core_count <= '0;
    end else if (core_clear) begin
      read_pair <= '0;
      read_gray <= '0;
      core_count <= '0;
    end else begin
      read_pair <= read_pair_next;
      read_gray <= read_pair_next ^ (read_pair_next >> 1);
      core_count <= count_next;
    end
  end

  // Head words
  // A word is loaded only once the synchronized write pointer covers it,
  // so its entry has been stable for at least two core_clk periods.
  always_ff @(posedge core_clk) begin
    if (!core_clear && count_next != 4'd0) begin
      core_word0 <= even_words[read_pair_next[1:0]];
    end
    if (!core_clear && count_next[3:1] != 3'd0) begin
      core_word1 <= odd_words[read_pair_next[1:0]];
    end
  end

endmodule
