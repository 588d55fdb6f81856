// =============================================================================
// btb_select.sv : first candidate across the chain and four ways
// =============================================================================

module btb_select
  import btb_pkg::*;
(
  input  logic                  chain_valid,
  input  logic [4:0]            chain_position,
  input  logic [WAYS-1:0]       way_valid,
  input  logic [WAYS-1:0][4:0]  way_position,
  output logic [WAYS:0]         winner
);

  localparam int CANDIDATES = WAYS + 1;

  logic [CANDIDATES-1:0]       valid;
  logic [CANDIDATES-1:0][4:0]  position;

  // Candidate 0 is the chain register, candidate i+1 is way i
  assign valid    = {way_valid, chain_valid};
  assign position = {way_position, chain_position};

  // Pairwise compare, all in parallel. A lower candidate wins a tie.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      winner[i] = valid[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          if (valid[j] && position[j] <= position[i]) begin
            winner[i] = 1'b0;
          end
        end else if (j > i) begin
          if (valid[j] && position[j] < position[i]) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

endmodule
