// ============================================================================
// reset_sync.sv
// Reset synchronizer with an early and a late stage
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic rst_early,
  output logic rst
);

  logic [1:0] sync_n;
  logic       late_n;

  // Two synchronizer stages, then one ordinary register. Ready outputs and
  // abort flags take rst_early, so they fall one cycle before the logic
  // behind them is reset.
  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], reset_n_async};
    late_n <= sync_n[1];
  end

  assign rst_early = !sync_n[1];
  assign rst       = !late_n;

endmodule
