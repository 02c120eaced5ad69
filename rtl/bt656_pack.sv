// Rounds and clips the demodulator's levels to BT.656 bytes in Cb Y Cr Y order.
module bt656_pack (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       demod_valid,
  input  logic [2:0] demod_ch,
  input  logic       demod_emit,
  input  logic       demod_line_start,
  input  logic       demod_field,
  input  logic       demod_vblank,
  input  logic [1:0] demod_std,
  input  logic [9:0] demod_chroma,
  input  logic [9:0] demod_luma,

  output logic       pk_valid,
  output logic [2:0] pk_ch,
  output logic [1:0] pk_count,
  output logic [7:0] pk_byte0,
  output logic [7:0] pk_byte1,
  output logic       pk_line_start,
  output logic       pk_field,
  output logic       pk_vblank,
  output logic [1:0] pk_std
);

  // ROUNDING AND CLIPPING
  // 0 and 255 stay reserved for the timing codes
  function automatic logic [7:0] to_byte(input logic [9:0] level);
    logic [8:0] rounded;
    rounded = 9'((11'(level) + 11'd2) >> 2);
    if (rounded < 9'd1) begin
      to_byte = 8'd1;
    end else if (rounded > 9'd254) begin
      to_byte = 8'd254;
    end else begin
      to_byte = rounded[7:0];
    end
  endfunction

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_ch <= '0;
      pk_count <= '0;
      pk_byte0 <= 8'd128;
      pk_byte1 <= 8'd16;
      pk_line_start <= 1'b0;
      pk_field <= 1'b0;
      pk_vblank <= 1'b0;
      pk_std <= '0;
    end else begin
      pk_valid <= demod_valid;
      pk_ch <= demod_ch;
      pk_count <= demod_emit ? 2'd2 : 2'd0;
      pk_byte0 <= to_byte(demod_chroma);
      pk_byte1 <= to_byte(demod_luma);
      pk_line_start <= demod_line_start;
      pk_field <= demod_field;
      pk_vblank <= demod_vblank;
      pk_std <= demod_std;
    end
  end

endmodule
