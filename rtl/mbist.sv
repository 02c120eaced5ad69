// March C- memory BIST broadcast to the twelve line store macros.
module mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [11:0] bist_fail,
  output logic        mb_en,
  output logic        mb_men,
  output logic        mb_wen,
  output logic        mb_ren,
  output logic [9:0]  mb_addr,
  output logic [1:0]  mb_pattern,
  output logic [1:0]  mb_expect,
  output logic        mb_clear,
  input  logic [11:0] mb_fail
);

  // Bus phases. Two idle cycles with mb_en high come before and after the march.
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_OPEN,
    PHASE_MARCH,
    PHASE_CLOSE,
    PHASE_DRAIN
  } phase_t;

  localparam logic [3:0] OPEN_CYCLES = 4'd2;
  localparam logic [3:0] CLOSE_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // SEQUENCER STATE
  phase_t     phase;
  logic [3:0] wait_count;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [9:0] count;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       last_element;
  logic       two_operations;
  logic       write_operation;
  logic       value;
  logic       descending;
  logic       element_end;

  assign last_element = (element == 3'd5);
  assign two_operations = (element != 3'd0) && !last_element;
  assign write_operation = (element == 3'd0) || second;
  assign value = ((element == 3'd2) || (element == 3'd4)) ^ second;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = (count == 10'd1023) && (second || !two_operations);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          phase <= PHASE_OPEN;
          wait_count <= OPEN_CYCLES;
        end

        PHASE_OPEN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            phase <= PHASE_MARCH;
            background <= 1'b0;
          end
        end

        PHASE_MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 10'd1;
          end
          if (element_end) begin
            element <= last_element ? 3'd0 : element + 3'd1;
            if (last_element) begin
              background <= 1'b1;
            end
            if (last_element && background) begin
              phase <= PHASE_CLOSE;
              wait_count <= CLOSE_CYCLES;
            end
          end
        end

        PHASE_CLOSE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            phase <= PHASE_DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end

        PHASE_DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            phase <= PHASE_IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        // Idle, and the unused codes
        default: begin
          phase <= bist_start ? PHASE_CLEAR : PHASE_IDLE;
          if (bist_start) begin
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // BROADCAST BUS
  logic bus_enable;

  assign bus_enable = (phase == PHASE_OPEN) || (phase == PHASE_MARCH) || (phase == PHASE_CLOSE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mb_en <= 1'b0;
      mb_men <= 1'b0;
      mb_wen <= 1'b0;
      mb_ren <= 1'b0;
      mb_addr <= '0;
      mb_pattern <= '0;
      mb_clear <= 1'b0;
    end else begin
      mb_en <= bus_enable;
      mb_clear <= (phase == PHASE_CLEAR);
      mb_men <= (phase == PHASE_MARCH);
      mb_wen <= (phase == PHASE_MARCH) && write_operation;
      mb_ren <= (phase == PHASE_MARCH) && !write_operation;
      if (phase == PHASE_MARCH) begin
        mb_addr <= count ^ {10{descending}};
        mb_pattern <= {background, value};
      end
    end
  end

  // A command is either a write or a read, so one field carries both patterns
  assign mb_expect = mb_pattern;

  // FAIL BITS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= mb_fail;
    end
  end

  // ASSERTIONS
  // The cycle before and the cycle of every mb_en change carry no access
  always_ff @(posedge core_clk) begin
    if (bus_enable != mb_en) begin
      assert (!mb_men && (phase != PHASE_MARCH));
    end
  end

endmodule
