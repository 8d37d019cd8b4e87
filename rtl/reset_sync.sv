// Reset synchronizer, active-low port reset to active-high synchronous reset

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  // The kit's scan flops have no asynchronous reset, so the assertion is
  // also synchronized and the reset must last two cycles of clk.
  sync_2ff u_sync_reset (
    .clk (clk),
    .d   (~reset_n_in),
    .q   (reset_out)
  );

endmodule
