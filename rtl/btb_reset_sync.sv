// =============================================================================
// btb_reset_sync.sv : two-stage reset synchronizer
// =============================================================================

module btb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of rst_n are synchronized, because the ports must close from
  // registers before the reset reaches the logic behind them
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan tests drive the reset from the pin
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
