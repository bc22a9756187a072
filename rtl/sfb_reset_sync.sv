// Two-flop reset synchronizer with a test-mode bypass.
module sfb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Assertion and release both wait for a clock edge, because no flop in the design has an asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
    second_stage <= first_stage;
  end

  // Scan controls reset straight from the port
  assign reset = test_mode ? !reset_n : second_stage;

endmodule
