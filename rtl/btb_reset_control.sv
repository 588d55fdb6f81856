// =============================================================================
// btb_reset_control.sv : reset release, partition reset and ready
// =============================================================================

module btb_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic top_rst_n,
  output logic way_rst_n,
  output logic ready
);

  logic ready_q;

  btb_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (top_rst_n)
  );

  // Partitions see the release one edge after the top
  always_ff @(posedge clk) begin
    way_rst_n <= top_rst_n;
    ready_q   <= top_rst_n & way_rst_n;
  end

  // The synchronizer output drops ready as soon as rst_n falls
  assign ready = ready_q & top_rst_n;

endmodule
