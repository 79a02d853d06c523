// ============================================================================
// reset_sync.sv: reset input synchronizer, active-high output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic reset_n_synced;

  // The reset pin is asynchronous to the clock, so it is sampled like any
  // other foreign level. Every flop of the domain then resets synchronously.
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
