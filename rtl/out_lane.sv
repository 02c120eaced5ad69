// One output lane: BT.656 sequencers of an even and an odd channel, interleaved at double data rate.
module out_lane (
  input  logic       out_clk,
  input  logic       lane_rst_n,
  input  logic       even_valid,
  input  logic [8:0] even_data,
  output logic       even_pop,
  input  logic       odd_valid,
  input  logic [8:0] odd_data,
  output logic       odd_pop,
  output logic [7:0] lane_d,
  output logic       lane_clk
);

  logic [7:0] even_byte;
  logic [7:0] odd_byte;
  logic [7:0] even_held;

  // SEQUENCERS
  out_lane_sequencer u_even (
    .out_clk    (out_clk),
    .lane_rst_n (lane_rst_n),
    .fifo_valid (even_valid),
    .fifo_data  (even_data),
    .fifo_pop   (even_pop),
    .lane_byte  (even_byte)
  );

  out_lane_sequencer u_odd (
    .out_clk    (out_clk),
    .lane_rst_n (lane_rst_n),
    .fifo_valid (odd_valid),
    .fifo_data  (odd_data),
    .fifo_pop   (odd_pop),
    .lane_byte  (odd_byte)
  );

  // EVEN BYTE RETIMING
  // Each multiplexer input changes half a period before it is selected, so the
  // pins change only on the select arc and never glitch.
  always_ff @(negedge out_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      even_held <= 8'h10;
    end else begin
      even_held <= even_byte;
    end
  end

  // OUTPUT MULTIPLEXERS
  out_lane_ddr_mux #(.WIDTH(8)) u_data_mux (
    .clk        (out_clk),
    .high_phase (even_held),
    .low_phase  (odd_byte),
    .q          (lane_d)
  );

  out_lane_ddr_mux #(.WIDTH(1)) u_clock_mux (
    .clk        (out_clk),
    .high_phase (1'b1),
    .low_phase  (1'b0),
    .q          (lane_clk)
  );

endmodule
