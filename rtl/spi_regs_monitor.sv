// Throughput monitor: rotations run and the slot span they cover.
module spi_regs_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        st_rot_slot,
  input  logic        st_rot_run,
  input  logic        clear,
  input  logic        capture,
  output logic [7:0]  run_low,
  output logic [15:0] held_run,
  output logic [23:0] held_span
);

  // COUNTERS
  logic        started;
  logic [23:0] slot_count;
  logic [23:0] slot_next;
  logic [23:0] span_count;
  logic [23:0] run_count;

  // Slots are counted from the first run onward, so a run pulse may come before, with or after its slot
  assign slot_next = slot_count + {23'd0, started && st_rot_slot};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      slot_count <= '0;
      run_count <= '0;
      span_count <= '0;
    end else if (clear) begin
      started <= 1'b0;
      slot_count <= '0;
      run_count <= '0;
      span_count <= '0;
    end else begin
      slot_count <= slot_next;
      if (st_rot_run) begin
        started <= 1'b1;
        run_count <= run_count + 24'd1;
        span_count <= slot_next + 24'd1;
      end
    end
  end

  assign run_low = run_count[7:0];

  // SNAPSHOT FOR MULTI-BYTE READS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_run <= '0;
      held_span <= '0;
    end else if (capture) begin
      held_run <= run_count[23:8];
      held_span <= span_count;
    end
  end

endmodule
