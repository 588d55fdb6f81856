// =============================================================================
// btb_reset_control.sv : reset synchronizer, partition reset and ready
// =============================================================================

module btb_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic top_rst_n,
  output logic way_rst_n,
  output logic ready
);

  logic sync_rst_q;

  btb_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // The top enters reset one edge after the synchronizer output falls, and
  // leaves it with that output. The ports close from registers in between,
  // so a transfer at the last open edge still meets logic out of reset.
  always_ff @(posedge clk) begin
    sync_rst_q <= sync_rst_n;
  end

  assign top_rst_n = sync_rst_n | sync_rst_q;

  // Partitions see the release one edge after the top
  always_ff @(posedge clk) begin
    way_rst_n <= top_rst_n;
    ready     <= sync_rst_n & top_rst_n & way_rst_n;
  end

endmodule
