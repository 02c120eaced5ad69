// SPI mode 0 slave framing, oversampled by core_clk.
module spi_regs_serial (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       read_request,
  output logic       write_request,
  output logic [6:0] address,
  output logic [7:0] write_data,
  input  logic [7:0] read_data
);

  // PIN SYNCHRONIZATION
  logic [2:0] pins;
  logic       sclk;
  logic       cs_n;
  logic       mosi;
  logic       sclk_previous;

  vdec_sync #(.WIDTH(3)) u_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     (pins)
  );

  assign sclk = pins[2];
  assign cs_n = pins[1];
  assign mosi = pins[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk;
    end
  end

  // EDGES
  logic rise;
  logic fall;

  assign rise = !cs_n && sclk && !sclk_previous;
  assign fall = !cs_n && !sclk && sclk_previous;

  // FRAME
  logic [4:0] bit_count;
  logic [6:0] shift_in;
  logic       read_frame;
  logic       header_done;
  logic       data_done;
  logic       read_pending;

  assign header_done = rise && (bit_count == 5'd7);
  assign data_done = rise && (bit_count == 5'd15);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      read_frame <= 1'b0;
      address <= '0;
      read_pending <= 1'b0;
    end else if (cs_n) begin
      bit_count <= '0;
      read_frame <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= header_done && shift_in[6];
      if (rise && !bit_count[4]) begin
        bit_count <= bit_count + 5'd1;
        shift_in <= {shift_in[5:0], mosi};
      end
      if (header_done) begin
        read_frame <= shift_in[6];
        address <= {shift_in[5:0], mosi};
      end
    end
  end

  assign read_request = read_pending;
  assign write_request = data_done && !read_frame;
  assign write_data = {shift_in[6:0], mosi};

  // READ DATA OUT
  logic [7:0] shift_out;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (cs_n) begin
      spi_miso <= 1'b0;
    end else if (read_pending) begin
      shift_out <= read_data;
    end else if (fall) begin
      if (read_frame && (bit_count[4:3] == 2'b01)) begin
        spi_miso <= shift_out[7];
        shift_out <= {shift_out[6:0], 1'b0};
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

endmodule
