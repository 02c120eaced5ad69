// BT.656 sequencer of one channel: blanking, SAV, active bytes and EAV, one byte per out_clk period.
module out_lane_sequencer (
  input  logic       out_clk,
  input  logic       lane_rst_n,
  input  logic       fifo_valid,
  input  logic [8:0] fifo_data,   // bit 8 set: {F, V, 960H, PAL, 4'b0}
  output logic       fifo_pop,
  output logic [7:0] lane_byte
);

  typedef enum logic [1:0] {
    IDLE,
    SAV,
    ACTIVE,
    EAV
  } state_t;

  state_t      state;
  logic [1:0]  code_index;   // byte of SAV or EAV being sent next
  logic [10:0] position;     // active byte being sent
  logic        blank_low;    // next blanking byte is 0x10
  logic        filling;      // FIFO ran dry in this line
  logic        field;
  logic        vblank;
  logic        wide;         // 960H, 1,920 active bytes

  logic        head_tag;
  logic        head_byte;
  logic        line_end;
  logic        h_bit;
  logic [7:0]  xy_code;
  logic [7:0]  code_byte;
  logic [7:0]  fill_byte;

  // HEAD DECODE
  assign head_tag = fifo_valid && fifo_data[8];
  assign head_byte = fifo_valid && !fifo_data[8];
  assign line_end = position == (wide ? 11'd1919 : 11'd1439);

  // TIMING CODES
  assign h_bit = state == EAV;
  assign xy_code = {1'b1, field, vblank, h_bit, vblank ^ h_bit, field ^ h_bit, field ^ vblank, field ^ vblank ^ h_bit};

  always_comb begin
    case (code_index)
      2'd0: code_byte = 8'hFF;
      2'd3: code_byte = xy_code;
      default: code_byte = 8'h00;
    endcase
  end

  // Blanking for a missing byte: Cb and Cr at even positions, Y at odd
  assign fill_byte = position[0] ? 8'h10 : 8'h80;

  // FIFO POP
  // Bytes outside a line are discarded. A tag is taken only where SAV may start.
  always_comb begin
    if (head_tag) begin
      fifo_pop = state == IDLE && !blank_low;
    end else begin
      fifo_pop = head_byte && (state == IDLE || state == ACTIVE);
    end
  end

  // SEQUENCER
  always_ff @(posedge out_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      state <= IDLE;
      code_index <= 2'd0;
      position <= '0;
      blank_low <= 1'b0;
      filling <= 1'b0;
      field <= 1'b0;
      vblank <= 1'b0;
      wide <= 1'b0;
      lane_byte <= 8'h10;
    end else begin
      case (state)
        IDLE: begin
          if (head_tag && !blank_low) begin
            state <= SAV;
            code_index <= 2'd1;
            field <= fifo_data[7];
            vblank <= fifo_data[6];
            wide <= fifo_data[5];
            lane_byte <= 8'hFF;
          end else begin
            blank_low <= !blank_low;
            lane_byte <= blank_low ? 8'h10 : 8'h80;
          end
        end

        SAV: begin
          code_index <= code_index + 2'd1;
          lane_byte <= code_byte;
          if (code_index == 2'd3) begin
            state <= ACTIVE;
            position <= '0;
          end
        end

        ACTIVE: begin
          position <= position + 11'd1;
          if (line_end) begin
            state <= EAV;
          end
          if (head_byte && !filling) begin
            lane_byte <= fifo_data[7:0];
          end else begin
            filling <= 1'b1;
            lane_byte <= fill_byte;
          end
        end

        EAV: begin
          code_index <= code_index + 2'd1;
          lane_byte <= code_byte;
          if (code_index == 2'd3) begin
            state <= IDLE;
            filling <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
