// Two-flop reset synchronizer with a scan bypass.
module fle_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Plain flops, no asynchronous clear, so assertion and release both follow clk.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    second_stage <= first_stage;
  end

  // Scan capture drives the reset straight from the pin
  assign reset = test_mode ? ~reset_n : second_stage;

endmodule
