// Reset synchronizer from a raw active-low pin to an active-high reset.
module kse_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  // Assertion also passes both stages, because the flops have no asynchronous
  // set. The minimum reset length counts these two edges of this clock.
  kse_sync #(
    .WIDTH (1)
  ) u_sync (
    .clock    (clock),
    .data_in  (~reset_n),
    .data_out (reset)
  );

endmodule
