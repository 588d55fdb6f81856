// =============================================================================
// btb_way_compare.sv : tag compare and first candidate of one way
// =============================================================================

module btb_way_compare
  import btb_pkg::*;
(
  input  logic [TAG_BITS-1:0]               even_line_tag,
  input  logic [TAG_SLOT_BITS*SLOTS-1:0]    even_fields,
  input  logic [TARGET_SLOT_BITS*SLOTS-1:0] even_targets,
  input  logic [SLOTS-1:0]                  even_valid,
  input  logic [TAG_BITS-1:0]               odd_line_tag,
  input  logic [TAG_SLOT_BITS*SLOTS-1:0]    odd_fields,
  input  logic [TARGET_SLOT_BITS*SLOTS-1:0] odd_targets,
  input  logic [SLOTS-1:0]                  odd_valid,
  input  logic [1:0]                        kind,
  input  logic                              odd_first,
  input  logic [4:0]                        start,
  input  logic [TAG_BITS-1:0]               even_tag,
  input  logic [TAG_BITS-1:0]               odd_tag,
  input  logic                              way_enable,
  output logic                              line_hit,
  output logic                              found,
  output logic                              chained,
  output logic [4:0]                        position,
  output logic [4:0]                        end_offset,
  output logic [1:0]                        branch_type,
  output logic [LOW_BITS-1:0]               target,
  output logic [REGION_BITS-1:0]            region,
  output logic [7:0]                        even_index,
  output logic [7:0]                        odd_index,
  output logic                              hit,
  output logic                              empty
);

  localparam int CANDIDATES = 2 * SLOTS;

  logic                   even_match;
  logic                   odd_match;
  logic                   lookup_active;
  logic                   probe_active;
  logic [SLOTS-1:0]       line_valid;

  logic [4:0]             slot_end        [CANDIDATES];
  logic [1:0]             slot_type       [CANDIDATES];
  logic [LOW_BITS-1:0]    slot_target     [CANDIDATES];
  logic [REGION_BITS-1:0] slot_region     [CANDIDATES];
  logic [4:0]             slot_position   [CANDIDATES];
  logic [7:0]             slot_even_index [CANDIDATES];
  logic [7:0]             slot_odd_index  [CANDIDATES];
  logic [CANDIDATES-1:0]  slot_split;
  logic [CANDIDATES-1:0]  slot_first;
  logic [CANDIDATES-1:0]  slot_match;
  logic [CANDIDATES-1:0]  slot_other_match;
  logic [CANDIDATES-1:0]  slot_live;
  logic [CANDIDATES-1:0]  slot_after;

  // Candidate classes, in select order
  logic [CANDIDATES-1:0]  ahead;
  logic [CANDIDATES-1:0]  wrapped;
  logic [CANDIDATES-1:0]  chain;
  logic [CANDIDATES-1:0]  candidate;
  logic [CANDIDATES-1:0]  blocked_in_bank [CANDIDATES];
  logic [CANDIDATES-1:0]  blocked_across  [CANDIDATES];
  logic [CANDIDATES-1:0]  winner;

  // Tag compare
  assign even_match = even_line_tag == even_tag;
  assign odd_match  = odd_line_tag == odd_tag;

  assign lookup_active = way_enable && kind == KIND_LOOKUP;
  assign probe_active  = way_enable && kind == KIND_REFILL;

  // Slots, even bank first
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_slot
    localparam int SLOT = k % SLOTS;

    logic [TAG_SLOT_BITS-1:0]    fields;
    logic [TARGET_SLOT_BITS-1:0] word;
    logic                        valid;

    if (k >= SLOTS) begin : g_odd
      assign fields              = odd_fields[TAG_SLOT_BITS*SLOT +: TAG_SLOT_BITS];
      assign word                = odd_targets[TARGET_SLOT_BITS*SLOT +: TARGET_SLOT_BITS];
      assign valid               = odd_valid[SLOT];
      assign slot_first[k]       = odd_first;
      assign slot_match[k]       = odd_match;
      assign slot_other_match[k] = even_match;
    end else begin : g_even
      assign fields              = even_fields[TAG_SLOT_BITS*SLOT +: TAG_SLOT_BITS];
      assign word                = even_targets[TARGET_SLOT_BITS*SLOT +: TARGET_SLOT_BITS];
      assign valid               = even_valid[SLOT];
      assign slot_first[k]       = !odd_first;
      assign slot_match[k]       = even_match;
      assign slot_other_match[k] = odd_match;
    end

    assign slot_end[k]    = fields[4:0];
    assign slot_type[k]   = fields[6:5];
    assign slot_split[k]  = fields[7];
    assign slot_target[k] = word[LOW_BITS-1:0];
    assign slot_region[k] = word[TARGET_SLOT_BITS-1:LOW_BITS];

    // Position and target window of every slot, before the select
    assign slot_position[k]   = slot_end[k] - start;
    assign slot_odd_index[k]  = slot_target[k][13:6];
    assign slot_even_index[k] = slot_target[k][13:6] + {7'd0, slot_target[k][5]};

    // Qualification, without the tag match. A plain slot of L at or after
    // the start is ahead, a slot whose position passes byte 31 of L is
    // wrapped, and a split slot of L ending beyond the window is a chain.
    assign slot_live[k]  = lookup_active && valid;
    assign slot_after[k] = slot_end[k] >= start;
    assign ahead[k]      = slot_live[k] && slot_first[k] && !slot_split[k] && slot_after[k];
    assign wrapped[k]    = slot_live[k] && !slot_after[k] && (slot_first[k] == slot_split[k]);
    assign chain[k]      = slot_live[k] && slot_first[k] && slot_split[k] && slot_after[k];
  end

  assign candidate = ahead | wrapped | chain;

  // Pairwise select: a slot wins when no other candidate precedes it. The
  // tag matches arrive last, so they are applied after the pairwise terms.
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_select
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_rival
      if (j == k) begin : g_self
        assign blocked_in_bank[k][j] = 1'b0;
        assign blocked_across[k][j]  = 1'b0;
      end else begin : g_pair
        logic first_on_tie;
        logic same_class;
        logic earlier;
        logic precedes;

        assign same_class = (ahead[j] && ahead[k]) || (wrapped[j] && wrapped[k]) || (chain[j] && chain[k]);
        assign earlier    = slot_end[j] < slot_end[k] || (slot_end[j] == slot_end[k] && first_on_tie);
        assign precedes   = (ahead[j] && !ahead[k]) || (wrapped[j] && chain[k]) || (same_class && earlier);

        // Ties go to line L, then to the lower slot
        if ((j < SLOTS) == (k < SLOTS)) begin : g_same_bank
          assign first_on_tie          = 1'(j < k);
          assign blocked_in_bank[k][j] = precedes;
          assign blocked_across[k][j]  = 1'b0;
        end else begin : g_other_bank
          assign first_on_tie          = slot_first[j];
          assign blocked_in_bank[k][j] = 1'b0;
          assign blocked_across[k][j]  = precedes;
        end
      end
    end

    assign winner[k] = candidate[k] && slot_match[k] && !(|blocked_in_bank[k]) &&
                       (!slot_other_match[k] || !(|blocked_across[k]));
  end

  // Result mux
  always_comb begin
    position    = '0;
    end_offset  = '0;
    branch_type = '0;
    target      = '0;
    region      = '0;
    even_index  = '0;
    odd_index   = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      position    |= {5{winner[k]}} & slot_position[k];
      end_offset  |= {5{winner[k]}} & slot_end[k];
      branch_type |= {2{winner[k]}} & slot_type[k];
      target      |= {LOW_BITS{winner[k]}} & slot_target[k];
      region      |= {REGION_BITS{winner[k]}} & slot_region[k];
      even_index  |= {8{winner[k]}} & slot_even_index[k];
      odd_index   |= {8{winner[k]}} & slot_odd_index[k];
    end
  end

  assign found   = |(winner & (ahead | wrapped));
  assign chained = |(winner & chain);

  // Refill probe of line L
  assign line_valid = odd_first ? odd_valid : even_valid;
  assign line_hit   = (odd_first ? odd_match : even_match) && |line_valid;
  assign hit        = probe_active && line_hit;
  assign empty      = probe_active && !(|line_valid);

endmodule
