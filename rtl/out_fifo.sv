// Asynchronous FIFO of eight tagged bytes from core_clk to a lane's out_clk.
module out_fifo (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_clear,    // lane side in reset, as a synchronous clear
  input  logic       ofifo_wr,
  input  logic [8:0] ofifo_wdata,   // bit 8 marks a line start tag
  output logic [3:0] ofifo_space,
  input  logic       out_clk,
  input  logic       lane_rst_n,
  input  logic       lane_pop,
  output logic       lane_valid,
  output logic [8:0] lane_data
);

  logic [8:0] entries [8];

  // CORE SIDE
  logic [3:0] read_gray;     // lane side register
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_core;
  logic [3:0] read_ptr_core;
  logic [3:0] used_next;

  vdec_sync #(.WIDTH(4)) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign read_ptr_core[3] = read_gray_core[3];
  assign read_ptr_core[2] = read_ptr_core[3] ^ read_gray_core[2];
  assign read_ptr_core[1] = read_ptr_core[2] ^ read_gray_core[1];
  assign read_ptr_core[0] = read_ptr_core[1] ^ read_gray_core[0];

  assign write_ptr_next = write_ptr + {3'b000, ofifo_wr};
  assign used_next = write_ptr_next - read_ptr_core;

  // Pointer, Gray copy and free space
  // Space reads zero while this side is in reset or cleared.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      ofifo_space <= '0;
    end else if (core_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
      ofifo_space <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      ofifo_space <= 4'd8 - used_next;
    end
  end

  // Byte store
  always_ff @(posedge core_clk) begin
    if (ofifo_wr) begin
      entries[write_ptr[2:0]] <= ofifo_wdata;
    end
  end

  // LANE SIDE
  logic [3:0] write_gray_lane;
  logic [3:0] write_ptr_lane;
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;
  logic       available_next;

  vdec_sync #(.WIDTH(4)) u_write_sync (
    .clk   (out_clk),
    .rst_n (lane_rst_n),
    .d     (write_gray),
    .q     (write_gray_lane)
  );

  assign write_ptr_lane[3] = write_gray_lane[3];
  assign write_ptr_lane[2] = write_ptr_lane[3] ^ write_gray_lane[2];
  assign write_ptr_lane[1] = write_ptr_lane[2] ^ write_gray_lane[1];
  assign write_ptr_lane[0] = write_ptr_lane[1] ^ write_gray_lane[0];

  assign read_ptr_next = read_ptr + {3'b000, lane_pop};
  assign available_next = write_ptr_lane != read_ptr_next;

  // Pointer, Gray copy and head flag
  always_ff @(posedge out_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      lane_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      lane_valid <= available_next;
    end
  end

  // Head entry
  // Loaded only once the synchronized write pointer covers it.
  always_ff @(posedge out_clk) begin
    if (available_next) begin
      lane_data <= entries[read_ptr_next[2:0]];
    end
  end

endmodule
