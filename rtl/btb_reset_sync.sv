// =============================================================================
// btb_reset_sync.sv : two-stage reset release synchronizer
// =============================================================================

module btb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan tests drive the reset from the pin
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
