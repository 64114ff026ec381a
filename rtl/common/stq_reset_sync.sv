// ============================================================================
// stq_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module stq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  // scan controls reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
