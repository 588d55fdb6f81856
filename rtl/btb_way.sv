// =============================================================================
// btb_way.sv : way partition with both banks
// =============================================================================

module btb_way
  import btb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_enable,
  input  logic        lookup_enable,
  input  logic [7:0]  lookup_even_index,
  input  logic [7:0]  lookup_odd_index,
  input  logic        update_write_even,
  input  logic        update_write_odd,
  input  logic        update_clear_all,
  input  logic [1:0]  lookup_kind,
  input  logic        lookup_odd_first,
  input  logic [4:0]  lookup_start,
  input  logic [31:0] lookup_even_tag,
  input  logic [31:0] lookup_odd_tag,
  input  logic        lookup_way_enable,
  input  logic [4:0]  update_start,
  input  logic [3:0]  update_branch_valid,
  input  logic [19:0] update_branch_end,
  input  logic [3:0]  update_branch_split,
  input  logic [7:0]  update_branch_type,
  input  logic [91:0] update_branch_target,
  input  logic [35:0] update_branch_region,
  // Final revision only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  update_snoop_byte,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        result_valid,
  output logic        result_chain,
  output logic [4:0]  result_position,
  output logic [4:0]  result_end,
  output logic [1:0]  result_type,
  output logic [22:0] result_target,
  output logic [8:0]  result_region,
  output logic [7:0]  result_even_index,
  output logic [7:0]  result_odd_index,
  output logic        result_hit,
  output logic        result_empty,
  input  logic        scan_enable,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int FIELD_BITS  = TAG_SLOT_BITS * SLOTS;
  localparam int TARGET_BITS = TARGET_SLOT_BITS * SLOTS;

  logic                   way_clk;

  // Array ports
  logic                   even_enable;
  logic                   odd_enable;
  logic [63:0]            write_tag_word;
  logic [127:0]           write_target_word;
  // Words above the last slot are unused when SLOTS is 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            even_tag_read;
  logic [127:0]           even_target_read;
  logic [63:0]            odd_tag_read;
  logic [127:0]           odd_target_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0]       even_valid_read;
  logic [SLOTS-1:0]       odd_valid_read;

  // Read-data registers
  logic [TAG_BITS-1:0]    even_line_tag;
  logic [FIELD_BITS-1:0]  even_fields;
  logic [TARGET_BITS-1:0] even_targets;
  logic [SLOTS-1:0]       even_valid;
  logic [TAG_BITS-1:0]    odd_line_tag;
  logic [FIELD_BITS-1:0]  odd_fields;
  logic [TARGET_BITS-1:0] odd_targets;
  logic [SLOTS-1:0]       odd_valid;

  // Compare stage
  logic                   line_hit;
  logic                   found;
  logic                   chained;
  logic [4:0]             position;
  logic [4:0]             end_offset;
  logic [1:0]             branch_type;
  logic [LOW_BITS-1:0]    target;
  logic [REGION_BITS-1:0] region;
  logic [7:0]             even_index;
  logic [7:0]             odd_index;
  logic                   hit;
  logic                   empty;
  logic                   probe;
  logic [FIELD_BITS-1:0]  line_fields;
  logic [SLOTS-1:0]       line_valid;
  logic [SLOTS-1:0]       line_keep;

  // Merge hold and merge registers
  logic                   merge_load;
  logic [TAG_BITS-1:0]    hold_tag;
  logic [FIELD_BITS-1:0]  hold_fields;
  logic [TARGET_BITS-1:0] hold_targets;
  logic [SLOTS-1:0]       hold_keep;
  logic [FIELD_BITS-1:0]  merged_fields;
  logic [TARGET_BITS-1:0] merged_targets;
  logic [SLOTS-1:0]       merged_valid;
  logic [FIELD_BITS-1:0]  merge_fields;
  logic [TARGET_BITS-1:0] merge_targets;
  logic [SLOTS-1:0]       merge_valid;

  // ---------------------------------------------------------------------------
  // Partition clock
  // ---------------------------------------------------------------------------

  btb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (way_clk)
  );

  // ---------------------------------------------------------------------------
  // Arrays, addressed straight from the lookup ports
  // ---------------------------------------------------------------------------

  assign even_enable = lookup_enable || update_write_even;
  assign odd_enable  = lookup_enable || update_write_odd;

  assign write_tag_word    = 64'({merge_fields, hold_tag});
  assign write_target_word = 128'(merge_targets);

  btb_tag_ram u_even_tag (
    .clk        (way_clk),
    .enable     (even_enable),
    .write      (update_write_even),
    .index      (lookup_even_index),
    .write_data (write_tag_word),
    .read_data  (even_tag_read)
  );

  btb_target_ram u_even_target (
    .clk        (way_clk),
    .enable     (even_enable),
    .write      (update_write_even),
    .index      (lookup_even_index),
    .write_data (write_target_word),
    .read_data  (even_target_read)
  );

  btb_tag_ram u_odd_tag (
    .clk        (way_clk),
    .enable     (odd_enable),
    .write      (update_write_odd),
    .index      (lookup_odd_index),
    .write_data (write_tag_word),
    .read_data  (odd_tag_read)
  );

  btb_target_ram u_odd_target (
    .clk        (way_clk),
    .enable     (odd_enable),
    .write      (update_write_odd),
    .index      (lookup_odd_index),
    .write_data (write_target_word),
    .read_data  (odd_target_read)
  );

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  btb_valid_bank u_even_valid (
    .clk         (way_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .write       (update_write_even),
    .clear       (update_clear_all),
    .index       (lookup_even_index),
    .write_valid (merge_valid),
    .read_valid  (even_valid_read)
  );

  btb_valid_bank u_odd_valid (
    .clk         (way_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .write       (update_write_odd),
    .clear       (update_clear_all),
    .index       (lookup_odd_index),
    .write_valid (merge_valid),
    .read_valid  (odd_valid_read)
  );

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // Captured every cycle. Data of a cycle without an array enable is
  // undefined, and the lookup kind masks it in the compare stage.
  always_ff @(posedge way_clk) begin
    even_line_tag <= even_tag_read[TAG_BITS-1:0];
    even_fields   <= even_tag_read[TAG_BITS +: FIELD_BITS];
    even_targets  <= even_target_read[TARGET_BITS-1:0];
    even_valid    <= even_valid_read;
    odd_line_tag  <= odd_tag_read[TAG_BITS-1:0];
    odd_fields    <= odd_tag_read[TAG_BITS +: FIELD_BITS];
    odd_targets   <= odd_target_read[TARGET_BITS-1:0];
    odd_valid     <= odd_valid_read;
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  btb_way_compare u_compare (
    .even_line_tag (even_line_tag),
    .even_fields   (even_fields),
    .even_targets  (even_targets),
    .even_valid    (even_valid),
    .odd_line_tag  (odd_line_tag),
    .odd_fields    (odd_fields),
    .odd_targets   (odd_targets),
    .odd_valid     (odd_valid),
    .kind          (lookup_kind),
    .odd_first     (lookup_odd_first),
    .start         (lookup_start),
    .even_tag      (lookup_even_tag),
    .odd_tag       (lookup_odd_tag),
    .way_enable    (lookup_way_enable && rst_n),
    .line_hit      (line_hit),
    .found         (found),
    .chained       (chained),
    .position      (position),
    .end_offset    (end_offset),
    .branch_type   (branch_type),
    .target        (target),
    .region        (region),
    .even_index    (even_index),
    .odd_index     (odd_index),
    .hit           (hit),
    .empty         (empty)
  );

  // Result registers drive the ports directly. Reset clears them through
  // the way enable, which forces every result to 0, so it stays off the data
  // path into the registers.
  always_ff @(posedge way_clk) begin
    result_valid      <= found;
    result_chain      <= chained;
    result_position   <= position;
    result_end        <= end_offset;
    result_type       <= branch_type;
    result_target     <= target;
    result_region     <= region;
    result_even_index <= even_index;
    result_odd_index  <= odd_index;
    result_hit        <= hit;
    result_empty      <= empty;
  end

  // ---------------------------------------------------------------------------
  // Merge hold, loaded by a refill probe
  // ---------------------------------------------------------------------------

  assign probe       = lookup_kind == KIND_REFILL;
  assign line_fields = lookup_odd_first ? odd_fields : even_fields;
  assign line_valid  = lookup_odd_first ? odd_valid : even_valid;

  // Slots kept on a hit: valid, plain and ending below the record's start.
  // The record is stable from its acceptance, so the key compare is made
  // here rather than in the merge cycle.
  for (genvar i = 0; i < SLOTS; i++) begin : g_keep
    logic [4:0] slot_end;
    logic       slot_split;

    assign slot_end     = line_fields[TAG_SLOT_BITS*i +: 5];
    assign slot_split   = line_fields[TAG_SLOT_BITS*i + 7];
    assign line_keep[i] = line_hit && line_valid[i] && !slot_split && slot_end < update_start;
  end

  always_ff @(posedge way_clk) begin
    if (!rst_n) begin
      merge_load <= 1'b0;
      hold_keep  <= '0;
    end else begin
      merge_load <= probe;
      if (probe) begin
        hold_keep <= line_keep;
      end
    end
  end

  always_ff @(posedge way_clk) begin
    if (probe) begin
      hold_tag     <= lookup_odd_first ? lookup_odd_tag : lookup_even_tag;
      hold_fields  <= line_fields;
      hold_targets <= lookup_odd_first ? odd_targets : even_targets;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge, held until the write slot
  // ---------------------------------------------------------------------------

  btb_way_merge u_merge (
    .line_fields    (hold_fields),
    .line_targets   (hold_targets),
    .line_keep      (hold_keep),
    .branch_valid   (update_branch_valid),
    .branch_end     (update_branch_end),
    .branch_split   (update_branch_split),
    .branch_type    (update_branch_type),
    .branch_target  (update_branch_target),
    .branch_region  (update_branch_region),
    .merged_fields  (merged_fields),
    .merged_targets (merged_targets),
    .merged_valid   (merged_valid)
  );

  always_ff @(posedge way_clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end else if (merge_load) begin
      merge_valid <= merged_valid;
    end
  end

  always_ff @(posedge way_clk) begin
    if (merge_load) begin
      merge_fields  <= merged_fields;
      merge_targets <= merged_targets;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
