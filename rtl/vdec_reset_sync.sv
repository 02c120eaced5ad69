// Reset synchronizer: asynchronous assertion, release after two clock edges.
module vdec_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test mode keeps the functional reset released through shift and capture
  assign rst_n_out = test_mode | held;

endmodule
