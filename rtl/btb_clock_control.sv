// =============================================================================
// btb_clock_control.sv : root clock gate and partition clock enables
// =============================================================================

module btb_clock_control
  import btb_pkg::*;
(
  input  logic            clk,
  input  logic            top_rst_n,
  input  logic            way_rst_n,
  input  logic            gating_enable,
  input  logic            work,
  input  logic            wake,
  input  logic            scan_enable,
  output logic            gated_clk,
  output logic [WAYS-1:0] clock_enable
);

  logic root_enable;

  assign root_enable = ~top_rst_n | ~gating_enable | work;

  btb_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // One register per partition, so each can be placed at its clock pin.
  // Synthesis would merge the four equal registers, so they are kept.
  // Work arriving at the ports sets them a cycle ahead of the first slot.
  for (genvar way = 0; way < WAYS; way++) begin : g_enable
    logic enable_register;

    (* keep *)
    always_ff @(posedge clk) begin
      enable_register <= root_enable | ~way_rst_n | wake;
    end

    assign clock_enable[way] = enable_register;
  end

endmodule
