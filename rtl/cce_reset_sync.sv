module cce_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_early,
  output logic reset
);

  // the stages have no asynchronous reset, because the kit's scan flip-flops
  // have none. an asserted reset_n_in reaches reset_early after two clock edges
  // and reset after three, so the clock must run while reset is asserted.
  logic stage_one;
  logic stage_two;
  logic stage_three;

  always_ff @(posedge clock) begin
    stage_one <= !reset_n_in;
    stage_two <= stage_one;
    stage_three <= stage_two;
  end

  // scan bypass so that capture controls reset from the pin
  assign reset_early = test_mode ? !reset_n_in : stage_two;
  assign reset = test_mode ? !reset_n_in : stage_three;

endmodule
