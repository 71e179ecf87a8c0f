// ============================================================================
// gmu_reset_sync.sv
// Two-flop synchronizer for an active-low reset pin
// ============================================================================

module gmu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n_sync
);

  // Plain flops: the scan flop has no asynchronous reset, so the reset is
  // released and asserted through the synchronizer alike.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_pin;
    sync_q <= meta_q;
  end

  assign rst_n_sync = sync_q;

endmodule
