// SPI master in mode 0: one 16-bit frame per access, read flag and 7-bit address, then 8 data bits.
module vdec_tb_spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  timeunit 1ns;
  timeprecision 1ps;

  // 10 MHz, the fastest the port allows
  localparam real HALF_NS = 50.0;
  localparam real GAP_NS = 100.0;

  bit      busy = 1'b0;
  int      accesses = 0;
  realtime address_end_ns = 0.0;   // eighth rising edge of the last frame
  realtime frame_end_ns = 0.0;     // sixteenth rising edge of the last frame

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic transfer(input bit read, input logic [6:0] address, input logic [7:0] write_data,
                          output logic [7:0] read_data);
    logic [15:0] frame;
    wait (!busy);
    busy = 1'b1;
    frame = {read, address, read ? 8'h00 : write_data};
    read_data = '0;

    spi_cs_n = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(HALF_NS);
      spi_sclk = 1'b1;
      if (i == 8) begin
        address_end_ns = $realtime;
      end
      if (i == 0) begin
        frame_end_ns = $realtime;
      end
      if (i < 8) begin
        read_data = {read_data[6:0], spi_miso};
      end
      #(HALF_NS);
      spi_sclk = 1'b0;
    end
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(GAP_NS);
    accesses++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] unused;
    transfer(1'b0, address, data, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] data);
    transfer(1'b1, address, 8'h00, data);
  endtask

endmodule
