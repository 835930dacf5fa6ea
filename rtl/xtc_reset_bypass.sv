// Test-mode bypass of a reset synchronizer, as one kit cell
module xtc_reset_bypass (
  input  logic test_mode,
  input  logic reset_pin_n,
  input  logic synchronized_n,
  output logic reset
);

  // The kit cell keeps the mux in a form that test_mode's constant cuts.
  // Written as RTL, synthesis adds the consensus term, which leaves a path
  // from the raw pin to the reset tree in functional mode.
  AO22x1_ASAP7_75t_R bypass (
    .A1 (test_mode),
    .A2 (!reset_pin_n),
    .B1 (!test_mode),
    .B2 (!synchronized_n),
    .Y  (reset)
  );

endmodule
