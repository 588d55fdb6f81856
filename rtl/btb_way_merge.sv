// =============================================================================
// btb_way_merge.sv : refill merge and ordered slot compaction
// =============================================================================

module btb_way_merge
  import btb_pkg::*;
(
  input  logic [TAG_SLOT_BITS*SLOTS-1:0]      line_fields,
  input  logic [TARGET_SLOT_BITS*SLOTS-1:0]   line_targets,
  input  logic [SLOTS-1:0]                    line_keep,
  input  logic [RECORD_SLOTS-1:0]             branch_valid,
  input  logic [5*RECORD_SLOTS-1:0]           branch_end,
  input  logic [RECORD_SLOTS-1:0]             branch_split,
  input  logic [2*RECORD_SLOTS-1:0]           branch_type,
  input  logic [LOW_BITS*RECORD_SLOTS-1:0]    branch_target,
  input  logic [REGION_BITS*RECORD_SLOTS-1:0] branch_region,
  output logic [TAG_SLOT_BITS*SLOTS-1:0]      merged_fields,
  output logic [TARGET_SLOT_BITS*SLOTS-1:0]   merged_targets,
  output logic [SLOTS-1:0]                    merged_valid
);

  localparam int CANDIDATES = SLOTS + RECORD_SLOTS;
  localparam int SLOT_BITS  = TAG_SLOT_BITS + TARGET_SLOT_BITS;

  logic [SLOT_BITS-1:0]    candidate   [CANDIDATES];
  logic [CANDIDATES-1:0]   select      [SLOTS];

  // One-hot counts of the kept slots below slot i and of the record
  // branches below branch b, with the totals in the last entries
  logic [SLOTS:0]          kept_below   [SLOTS+1];
  logic [RECORD_SLOTS:0]   branch_below [RECORD_SLOTS+1];

  // Candidates: kept line slots in slot order, then the record branches
  for (genvar i = 0; i < SLOTS; i++) begin : g_line
    assign candidate[i] = {line_targets[TARGET_SLOT_BITS*i +: TARGET_SLOT_BITS],
                           line_fields[TAG_SLOT_BITS*i +: TAG_SLOT_BITS]};
  end

  for (genvar b = 0; b < RECORD_SLOTS; b++) begin : g_branch
    assign candidate[SLOTS+b] = {branch_region[REGION_BITS*b +: REGION_BITS],
                                 branch_target[LOW_BITS*b +: LOW_BITS],
                                 branch_split[b],
                                 branch_type[2*b +: 2],
                                 branch_end[5*b +: 5]};
  end

  // Counts
  assign kept_below[0]   = (SLOTS+1)'(1);
  assign branch_below[0] = (RECORD_SLOTS+1)'(1);

  for (genvar i = 0; i < SLOTS; i++) begin : g_kept_count
    assign kept_below[i+1] = line_keep[i] ? kept_below[i] << 1 : kept_below[i];
  end

  for (genvar b = 0; b < RECORD_SLOTS; b++) begin : g_branch_count
    assign branch_below[b+1] = branch_valid[b] ? branch_below[b] << 1 : branch_below[b];
  end

  // Output slot j takes the candidate with j present candidates below it.
  // The kept count comes from the hold register, so only the record's own
  // valid bits lie on the path from the ports.
  for (genvar j = 0; j < SLOTS; j++) begin : g_out
    logic [SLOT_BITS-1:0] merged;
    logic                 filled;

    for (genvar i = 0; i < SLOTS; i++) begin : g_line_select
      assign select[j][i] = line_keep[i] && kept_below[i][j];
    end

    for (genvar b = 0; b < RECORD_SLOTS; b++) begin : g_branch_select
      logic [j:0] ranked;

      for (genvar a = 0; a <= j; a++) begin : g_kept
        assign ranked[a] = kept_below[SLOTS][a] && branch_below[b][j-a];
      end

      assign select[j][SLOTS+b] = branch_valid[b] && |ranked;
    end

    always_comb begin
      merged = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        merged |= {SLOT_BITS{select[j][c]}} & candidate[c];
      end
    end

    // Slot j is filled when more than j candidates are present
    always_comb begin
      filled = 1'b0;
      for (int a = 0; a <= SLOTS; a++) begin
        for (int m = 0; m <= RECORD_SLOTS; m++) begin
          if (a + m > j) begin
            filled |= kept_below[SLOTS][a] && branch_below[RECORD_SLOTS][m];
          end
        end
      end
    end

    assign merged_fields[TAG_SLOT_BITS*j +: TAG_SLOT_BITS]        = merged[TAG_SLOT_BITS-1:0];
    assign merged_targets[TARGET_SLOT_BITS*j +: TARGET_SLOT_BITS] = merged[SLOT_BITS-1:TAG_SLOT_BITS];
    assign merged_valid[j]                                        = filled;
  end

endmodule
