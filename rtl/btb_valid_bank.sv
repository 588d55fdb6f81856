// =============================================================================
// btb_valid_bank.sv : valid bits of one bank with set clock gates
// =============================================================================

module btb_valid_bank
  import btb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             write,
  input  logic             clear,
  input  logic [7:0]       index,
  input  logic [SLOTS-1:0] write_valid,
  output logic [SLOTS-1:0] read_valid
);

  logic [7:0]       set_index;
  logic             set_write;
  logic             set_clear;
  logic [SLOTS-1:0] group_data;
  logic [SLOTS-1:0] set_valid [SETS];

  // The index arrives too late in its cycle for the set decoder and the
  // gate enables, so the write is registered and lands at the next clocked
  // edge. Every later slot reads the bits after that edge, so it sees the
  // write even when the partition clock stops in between.
  always_ff @(posedge clk) begin
    set_index <= index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_write <= 1'b0;
      set_clear <= 1'b0;
    end else begin
      set_write <= write;
      set_clear <= clear;
    end
  end

  // One data net for the bank, since only the written set's gate opens
  assign group_data = (set_clear || !rst_n) ? '0 : write_valid;

  // Set groups
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic             group_enable;
    logic             group_clk;
    logic [SLOTS-1:0] stored;

    assign group_enable = (set_write && set_index == 8'(set)) || set_clear || !rst_n;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stored <= group_data;
    end

    assign set_valid[set] = stored;
  end

  // Read mux
  assign read_valid = set_valid[set_index];

endmodule
