// =============================================================================
// btb_ref_model.sv : transaction-level reference model of the block
// =============================================================================

package btb_ref_model_pkg;

  import btb_pkg::*;

  // ---------------------------------------------------------------------------
  // Transactions
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic         kind;
    logic [42:0]  line;
    logic [4:0]   start;
    logic [3:0]   branch_valid;
    logic [19:0]  branch_end;
    logic [3:0]   branch_split;
    logic [7:0]   branch_type;
    logic [191:0] branch_target;
  } refill_record_t;

  typedef struct packed {
    logic [47:0] start;
    logic        taken;
    logic [4:0]  end_offset;
    logic [1:0]  branch_type;
    logic [47:0] target;
  } prediction_t;

  typedef struct packed {
    logic [4:0]             end_offset;
    logic [1:0]             branch_type;
    logic                   split;
    logic [LOW_BITS-1:0]    target_low;
    logic [REGION_BITS-1:0] region;
  } slot_t;

  typedef struct packed {
    logic [SLOTS-1:0]      valid;
    logic [TAG_BITS-1:0]   tag;
    slot_t [SLOTS-1:0]     slot;
  } line_entry_t;

  typedef struct packed {
    logic        valid;
    logic [47:0] address;
    slot_t       slot;
  } chain_t;

  // The revisions differ only in their snoop rule
  typedef enum int {REVISION_BASE, REVISION_FINAL} revision_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class btb_ref_model;

    static revision_t       revision = REVISION_BASE;

    line_entry_t            table_entry [WAYS][2][SETS];
    logic [UPPER_BITS-1:0]  region      [2*SETS];
    logic                   predict_enable;
    logic                   gating_enable;
    logic [WAYS-1:0]        way_enable;
    int                     victim;

    function new();
      foreach (table_entry[way, bank, set]) begin
        table_entry[way][bank][set] = '0;
      end
      foreach (region[index]) begin
        region[index] = '0;
      end
      reset();
    endfunction

    // Arrays keep their contents through a reset
    function void reset();
      clear_valid();
      predict_enable = 1'b1;
      gating_enable  = 1'b1;
      way_enable     = '1;
      victim         = 0;
    endfunction

    // Shallow copy: every member is a value, so the twin shares nothing
    function btb_ref_model copy();
      btb_ref_model twin;
      twin = new this;
      return twin;
    endfunction

    function void clear_valid();
      foreach (table_entry[way, bank, set]) begin
        table_entry[way][bank][set].valid = '0;
      end
    endfunction

    // A way that is disabled loses every line it holds
    function void clear_way(int way);
      for (int bank = 0; bank < 2; bank++) begin
        for (int set = 0; set < SETS; set++) begin
          table_entry[way][bank][set].valid = '0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration and snoop
    // -------------------------------------------------------------------------

    function void configure(logic [1:0] select, logic [31:0] data);
      case (select)
        REG_CONTROL: begin
          predict_enable = data[0];
          gating_enable  = data[1];
        end
        REG_WAY_ENABLE: begin
          for (int way = 0; way < WAYS; way++) begin
            if (way_enable[way] && !data[way]) begin
              clear_way(way);
            end
          end
          way_enable = data[WAYS-1:0];
        end
        REG_FLUSH: begin
          if (data[0]) begin
            clear_valid();
          end
        end
        default: ;
      endcase
    endfunction

    // The base revision clears every valid bit and uses neither line nor mask
    function void snoop(logic [42:0] line, logic [31:0] mask);
      int first;
      if (revision == REVISION_BASE) begin
        clear_valid();
        return;
      end
      if (mask == '0) begin
        return;
      end
      first = 0;
      while (!mask[first]) begin
        first++;
      end
      for (int way = 0; way < WAYS; way++) begin
        clear_written(way, line, first, 1'b0);
        clear_written(way, line - 43'd1, first, 1'b1);
      end
    endfunction

    // Final revision, in a way whose tag matches: every split slot of the
    // snooped line M and its plain slots that end at or after the first written
    // byte, and the split slots of M-1 that end there or later. The way enables
    // are not looked at, since a disabled way holds no valid slot.
    function void clear_written(int way, logic [42:0] line, int first, bit previous);
      logic       bank = line[0];
      logic [7:0] set  = line[8:1];
      slot_t      slot;
      if (table_entry[way][bank][set].tag != line_tag(line)) begin
        return;
      end
      for (int index = 0; index < SLOTS; index++) begin
        slot = table_entry[way][bank][set].slot[index];
        if (previous ? (slot.split && slot.end_offset >= first) : (slot.split || slot.end_offset >= first)) begin
          table_entry[way][bank][set].valid[index] = 1'b0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Refill
    // -------------------------------------------------------------------------

    static function logic [5:0] slot_key(slot_t slot);
      return {slot.split, slot.end_offset};
    endfunction

    static function slot_t branch_slot(refill_record_t record, int branch);
      slot_t slot;
      logic [47:0] target;
      target           = record.branch_target[48*branch +: 48];
      slot.end_offset  = record.branch_end[5*branch +: 5];
      slot.branch_type = record.branch_type[2*branch +: 2];
      slot.split       = record.branch_split[branch];
      slot.target_low  = target[LOW_BITS-1:0];
      slot.region      = region_hash(target[47:LOW_BITS]);
      return slot;
    endfunction

    // Issue cycles that carry region writes: the probe, any region slots and the write
    static function int region_cycles(refill_record_t record);
      int count [2];
      count[0] = 0;
      count[1] = 0;
      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        if (record.branch_valid[branch]) begin
          count[branch_slot(record, branch).region[0]]++;
        end
      end
      return (count[0] > 2 || count[1] > 2) ? ((count[0] > count[1]) ? count[0] : count[1]) : 2;
    endfunction

    // The n-th write of each region array goes in the n-th cycle of the record
    function void write_regions(refill_record_t record, int cycle);
      int count [2];
      count[0] = 0;
      count[1] = 0;
      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        if (record.branch_valid[branch]) begin
          slot_t       slot   = branch_slot(record, branch);
          logic [47:0] target = record.branch_target[48*branch +: 48];
          if (count[slot.region[0]] == cycle) begin
            region[slot.region] = target[47:LOW_BITS];
          end
          count[slot.region[0]]++;
        end
      end
    endfunction

    // Returns the chosen way, or -1 when every way is disabled
    function int refill(refill_record_t record);
      logic                 bank;
      logic [7:0]           set;
      logic [TAG_BITS-1:0]  tag;
      int                   hit_way;
      int                   empty_way;
      int                   way;
      line_entry_t          entry;
      line_entry_t          merged;
      int                   count;

      if (way_enable == '0) begin
        return -1;
      end

      bank      = record.line[0];
      set       = record.line[8:1];
      tag       = line_tag(record.line);
      hit_way   = -1;
      empty_way = -1;

      // Way choice
      for (int candidate = 0; candidate < WAYS; candidate++) begin
        if (way_enable[candidate]) begin
          entry = table_entry[candidate][bank][set];
          if (hit_way < 0 && entry.valid != '0 && entry.tag == tag) begin
            hit_way = candidate;
          end
          if (empty_way < 0 && entry.valid == '0) begin
            empty_way = candidate;
          end
        end
      end
      if (hit_way >= 0) begin
        way = hit_way;
      end else if (empty_way >= 0) begin
        way = empty_way;
      end else begin
        way = -1;
        for (int step = 0; step < WAYS && way < 0; step++) begin
          if (way_enable[(victim + step) % WAYS]) begin
            way = (victim + step) % WAYS;
          end
        end
        victim = (way + 1) % WAYS;
      end

      // Merge
      entry  = table_entry[way][bank][set];
      merged = entry;
      merged.tag   = tag;
      merged.valid = '0;
      count = 0;
      if (way == hit_way) begin
        for (int index = 0; index < SLOTS; index++) begin
          if (entry.valid[index] && slot_key(entry.slot[index]) < {1'b0, record.start}) begin
            merged.slot[count]  = entry.slot[index];
            merged.valid[count] = 1'b1;
            count++;
          end
        end
      end
      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        if (record.branch_valid[branch] && count < SLOTS) begin
          merged.slot[count]  = branch_slot(record, branch);
          merged.valid[count] = 1'b1;
          count++;
        end
      end

      table_entry[way][bank][set] = merged;
      return way;
    endfunction

    // -------------------------------------------------------------------------
    // Prediction of one window
    // -------------------------------------------------------------------------

    function prediction_t predict(logic [47:0] address, chain_t chain_in, output chain_t chain_out);
      prediction_t result;
      logic [4:0]  start;
      logic [42:0] line [2];
      int          best_position;
      slot_t       best;
      int          chain_way;

      start   = address[4:0];
      line[0] = address[47:5];
      line[1] = line[0] + 43'd1;

      result.start       = address;
      result.taken       = 1'b0;
      result.end_offset  = '0;
      result.branch_type = '0;
      result.target      = address + 48'd32;
      chain_out          = '0;

      if (!predict_enable) begin
        return result;
      end

      // Candidates in tie order: chained slot, then by way, line and slot
      best_position = 64;
      if (chain_in.valid && chain_in.address + 48'd32 == address) begin
        best_position = int'(chain_in.slot.end_offset) - int'(start);
        best          = chain_in.slot;
      end
      for (int way = 0; way < WAYS; way++) begin
        if (way_enable[way]) begin
          for (int which = 0; which < 2; which++) begin
            line_entry_t entry = table_entry[way][line[which][0]][line[which][8:1]];
            if (entry.tag == line_tag(line[which])) begin
              for (int index = 0; index < SLOTS; index++) begin
                slot_t slot     = entry.slot[index];
                int    position = -1;
                if (entry.valid[index]) begin
                  if (which == 0 && !slot.split && slot.end_offset >= start) begin
                    position = int'(slot.end_offset) - int'(start);
                  end else if (slot.end_offset < start && (which == 0) == slot.split) begin
                    position = 32 - int'(start) + int'(slot.end_offset);
                  end
                end
                if (position >= 0 && position < best_position) begin
                  best_position = position;
                  best          = slot;
                end
              end
            end
          end
        end
      end

      if (best_position < 64) begin
        result.taken       = 1'b1;
        result.end_offset  = best.end_offset;
        result.branch_type = best.branch_type;
        result.target      = {region[best.region], best.target_low};
        return result;
      end

      // No candidate: keep the first split slot beyond the window
      chain_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        line_entry_t entry = table_entry[way][line[0][0]][line[0][8:1]];
        if (way_enable[way] && entry.tag == line_tag(line[0])) begin
          for (int index = 0; index < SLOTS; index++) begin
            slot_t slot = entry.slot[index];
            if (entry.valid[index] && slot.split && slot.end_offset >= start
                && (chain_way < 0 || slot.end_offset < chain_out.slot.end_offset)) begin
              chain_way         = way;
              chain_out.valid   = 1'b1;
              chain_out.address = address;
              chain_out.slot    = slot;
            end
          end
        end
      end
      return result;
    endfunction

  endclass

endpackage
