// Receiver of one output lane: splits the double data rate bytes into its even and odd channel.
module vdec_tb_lane_receiver (
  input  logic [7:0] lane_d,
  input  logic       lane_clk,
  output logic [7:0] even_byte,
  output int         even_count,
  output logic [7:0] odd_byte,
  output int         odd_count
);

  timeunit 1ns;
  timeprecision 1ps;

  // Board trace of the data, 1 ns behind the forwarded clock. It stands for the output delay that
  // places each data change after its clock edge at the pins, which zero-delay simulation lacks.
  localparam real BOARD_NS = 1.0;

  logic [7:0] board_d;

  initial begin
    board_d = 8'h00;
    even_byte = 8'h00;
    odd_byte = 8'h00;
    even_count = 0;
    odd_count = 0;
  end

  always @(lane_d) begin
    board_d <= #(BOARD_NS) lane_d;
  end

  // CAPTURE EDGES
  // The even channel is captured on the falling edge, the odd channel on the rising edge
  always @(negedge lane_clk) begin
    even_byte = board_d;
    even_count = even_count + 1;
  end

  always @(posedge lane_clk) begin
    odd_byte = board_d;
    odd_count = odd_count + 1;
  end

endmodule
