// Double data rate capture of the six AFE channels into one word per afe_clk period.
module afe_capture (
  input  logic        afe_clk,
  input  logic [29:0] afe_d,     // channel c on bits 5c+4:5c
  output logic [59:0] afe_word   // channel c on bits 10c+9:10c
);

  logic [29:0] rise_bits;
  logic [29:0] fall_bits;

  // UPPER HALVES ON THE RISING EDGE
  always_ff @(posedge afe_clk) begin
    rise_bits <= afe_d;
  end

  // LOWER HALVES ON THE FOLLOWING FALLING EDGE
  always_ff @(negedge afe_clk) begin
    fall_bits <= afe_d;
  end

  // WORD ASSEMBLY
  // The falling-edge half reaches the next rising edge in half a period
  for (genvar c = 0; c < 6; c++) begin : g_channel
    assign afe_word[10*c+9:10*c+5] = rise_bits[5*c+4:5*c];
    assign afe_word[10*c+4:10*c] = fall_bits[5*c+4:5*c];
  end

endmodule
