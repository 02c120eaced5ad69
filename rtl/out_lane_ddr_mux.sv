// Double data rate output multiplexer, one kit multiplexer per bit selected by the clock level.
module out_lane_ddr_mux #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] high_phase,   // shown while clk is high
  input  logic [WIDTH-1:0] low_phase,    // shown while clk is low
  output logic [WIDTH-1:0] q
);

  // Kit cells keep the forwarded clock, whose inputs are constant, on the
  // same arc from select to output as its data.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_mux2_1 u_mux (
      .A0 (low_phase[i]),
      .A1 (high_phase[i]),
      .S  (clk),
      .X  (q[i])
    );
  end

endmodule
