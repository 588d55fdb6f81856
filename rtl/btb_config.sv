// =============================================================================
// btb_config.sv : CONTROL and WAY_ENABLE registers
// =============================================================================

module btb_config
  import btb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [1:0]       select,
  input  logic [31:0]      data,
  output logic             predict_enable,
  output logic             gating_enable,
  output logic [WAYS-1:0]  way_enable,
  output logic [WAYS-1:0]  way_clear,
  output logic             flush
);

  logic [1:0] control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control    <= 2'b11;
      way_enable <= '1;
    end else if (write) begin
      if (select == REG_CONTROL) begin
        control <= data[1:0];
      end
      if (select == REG_WAY_ENABLE) begin
        way_enable <= data[WAYS-1:0];
      end
    end
  end

  assign predict_enable = control[0];
  assign gating_enable  = control[1];

  // FLUSH has no storage, it acts in the slot that writes it
  assign flush = write && select == REG_FLUSH && data[0];

  // A way that is disabled loses its lines in the same slot, so that a line
  // refilled elsewhere meanwhile can't be valid in two ways once it returns
  assign way_clear = (write && select == REG_WAY_ENABLE) ? way_enable & ~data[WAYS-1:0] : '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_data;
  assign unused_data = ^data[31:WAYS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
