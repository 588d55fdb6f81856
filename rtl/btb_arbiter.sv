// =============================================================================
// btb_arbiter.sv : refill, snoop and configuration slots
// =============================================================================

module btb_arbiter
  import btb_pkg::*;
(
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,
  input  logic                                ready,

  // Refill and snoop ports
  input  logic                                refill_valid,
  input  logic                                refill_kind,
  input  logic [42:0]                         refill_line,
  input  logic [4:0]                          refill_start,
  input  logic [RECORD_SLOTS-1:0]             refill_branch_valid,
  input  logic [5*RECORD_SLOTS-1:0]           refill_branch_end,
  input  logic [RECORD_SLOTS-1:0]             refill_branch_split,
  input  logic [2*RECORD_SLOTS-1:0]           refill_branch_type,
  input  logic [48*RECORD_SLOTS-1:0]          refill_branch_target,
  output logic                                refill_ready,
  input  logic                                snoop_valid,
  output logic                                snoop_ready,

  // Slot requests to the next-fetch mux
  input  logic                                restart_pending,
  input  logic [WAYS-1:0]                     way_enable,
  output logic                                slot_valid,
  output logic                                slot_write,
  output logic                                slot_probe,
  output logic                                slot_snoop,
  output logic                                slot_barrier,
  output logic [42:0]                         slot_line,

  // Configuration writes
  output logic                                config_write,
  output logic [1:0]                          config_select,
  output logic [31:0]                         config_data,

  // Partition writes and record fields
  output logic [WAYS-1:0]                     update_write_even,
  output logic [WAYS-1:0]                     update_write_odd,
  output logic [4:0]                          update_start,
  output logic [RECORD_SLOTS-1:0]             update_branch_valid,
  output logic [5*RECORD_SLOTS-1:0]           update_branch_end,
  output logic [RECORD_SLOTS-1:0]             update_branch_split,
  output logic [2*RECORD_SLOTS-1:0]           update_branch_type,
  output logic [LOW_BITS*RECORD_SLOTS-1:0]    update_branch_target,
  output logic [REGION_BITS*RECORD_SLOTS-1:0] update_branch_region,

  // Probe results in the select stage
  input  logic [WAYS-1:0]                     result_hit,
  input  logic [WAYS-1:0]                     result_empty,

  // Region writes in the select stage
  output logic [1:0]                          region_write,
  output logic [1:0][7:0]                     region_write_row,
  output logic [1:0][UPPER_BITS-1:0]          region_write_upper,

  output logic                                work
);

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  logic                              refill_staged;
  logic                              staged_kind;
  logic [42:0]                       staged_line;
  logic [4:0]                        staged_start;
  logic [RECORD_SLOTS-1:0]           staged_valid;
  logic [5*RECORD_SLOTS-1:0]         staged_end;
  logic [RECORD_SLOTS-1:0]           staged_split;
  logic [2*RECORD_SLOTS-1:0]         staged_type;
  logic [48*RECORD_SLOTS-1:0]        staged_target;
  logic                              snoop_staged;
  logic                              refill_accept;
  logic                              snoop_accept;
  logic                              refill_release;

  assign refill_ready  = ready & ~refill_staged;
  assign snoop_ready   = ready & ~snoop_staged;
  assign refill_accept = refill_valid & refill_ready;
  assign snoop_accept  = snoop_valid & snoop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_staged <= 1'b0;
    end else if (refill_accept) begin
      refill_staged <= 1'b1;
    end else if (refill_release) begin
      refill_staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_accept) begin
      staged_kind   <= refill_kind;
      staged_line   <= refill_line;
      staged_start  <= refill_start;
      staged_valid  <= refill_branch_valid;
      staged_end    <= refill_branch_end;
      staged_split  <= refill_branch_split;
      staged_type   <= refill_branch_type;
      staged_target <= refill_branch_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_staged <= 1'b0;
    end else if (snoop_accept) begin
      snoop_staged <= 1'b1;
    end else if (slot_snoop) begin
      snoop_staged <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Record fields and region pointers
  // ---------------------------------------------------------------------------

  logic [RECORD_SLOTS-1:0][UPPER_BITS-1:0]  staged_upper;
  logic [RECORD_SLOTS-1:0][REGION_BITS-1:0] staged_region;

  always_comb begin
    for (int i = 0; i < RECORD_SLOTS; i++) begin
      staged_upper[i]  = staged_target[48*i+23 +: UPPER_BITS];
      staged_region[i] = region_hash(staged_upper[i]);
      update_branch_target[LOW_BITS*i +: LOW_BITS]        = staged_target[48*i +: LOW_BITS];
      update_branch_region[REGION_BITS*i +: REGION_BITS] = staged_region[i];
    end
  end

  assign update_start        = staged_start;
  assign update_branch_valid = staged_valid;
  assign update_branch_end   = staged_end;
  assign update_branch_split = staged_split;
  assign update_branch_type  = staged_type;

  // ---------------------------------------------------------------------------
  // Slot grants
  // ---------------------------------------------------------------------------

  logic                    refill_busy;
  logic                    way_chosen;
  logic [1:0]              chosen_way;
  logic [1:0]              region_slots_left;
  logic [RECORD_SLOTS-1:0] region_pending;
  logic                    refill_waiting;
  logic                    config_waiting;
  logic                    drop_record;
  logic                    slot_region;
  logic                    slot_config;

  assign refill_waiting = refill_staged & ~staged_kind & ~refill_busy;
  assign config_waiting = refill_staged &  staged_kind & ~refill_busy;

  // A record with no enabled way takes no slot
  assign drop_record = refill_waiting && way_enable == '0;

  assign slot_write  = refill_busy & way_chosen & (region_slots_left == 2'd0);
  assign slot_snoop  = snoop_staged & ~refill_busy & ~restart_pending;
  assign slot_region = refill_busy & (region_slots_left != 2'd0) & ~restart_pending;
  assign slot_config = config_waiting & ~snoop_staged & ~restart_pending;

  // The next probe waits for the region writes of the previous record, which
  // still read the region work registers after its write slot
  assign slot_probe = refill_waiting && way_enable != '0 && region_pending == '0
                      && !snoop_staged && !restart_pending;

  assign slot_valid   = slot_write | slot_snoop | slot_region | slot_config | slot_probe;
  assign slot_barrier = slot_write | slot_snoop | slot_config;
  assign slot_line    = staged_line;

  assign refill_release = slot_write | slot_config | drop_record;

  assign config_write  = slot_config;
  assign config_select = staged_line[1:0];
  assign config_data   = staged_target[31:0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      update_write_even[w] = slot_write && chosen_way == w[1:0] && !staged_line[0];
      update_write_odd[w]  = slot_write && chosen_way == w[1:0] &&  staged_line[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Region slots needed beyond the probe and write
  // ---------------------------------------------------------------------------

  logic [2:0] even_writes;
  logic [2:0] odd_writes;
  logic [2:0] most_writes;
  logic [1:0] extra_slots;

  always_comb begin
    even_writes = '0;
    odd_writes  = '0;
    for (int i = 0; i < RECORD_SLOTS; i++) begin
      if (staged_valid[i]) begin
        if (staged_region[i][0]) begin
          odd_writes = odd_writes + 3'd1;
        end else begin
          even_writes = even_writes + 3'd1;
        end
      end
    end
    most_writes = (odd_writes > even_writes) ? odd_writes : even_writes;
    extra_slots = (most_writes > 3'd2) ? 2'(most_writes - 3'd2) : 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Refill progress
  // ---------------------------------------------------------------------------

  logic [2:0]                              refill_slot_stage;
  logic [2:0]                              slot_generation;
  logic                                    record_generation;
  logic [2:0]                              probe_stage;
  logic [WAYS-1:0]                         probe_way_enable;
  logic [1:0]                              victim_pointer;
  logic [RECORD_SLOTS-1:0][UPPER_BITS-1:0] region_upper;
  logic                                    probe_select;
  logic                                    region_select;
  logic [1:0]                              way_choice;
  logic                                    victim_used;
  logic [RECORD_SLOTS-1:0]                 region_done;

  // Issue-to-select delay of the refill's own slots
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      refill_slot_stage <= '0;
      slot_generation   <= '0;
      record_generation <= 1'b0;
      probe_stage       <= '0;
    end else begin
      refill_slot_stage <= {refill_slot_stage[1:0], slot_probe | slot_region | slot_write};
      slot_generation   <= {slot_generation[1:0], record_generation ^ slot_probe};
      record_generation <= record_generation ^ slot_probe;
      probe_stage       <= {probe_stage[1:0], slot_probe};
    end
  end

  // The write slot of one record can reach its S cycle after the next
  // record's probe has loaded the pending flags. Each slot carries its
  // record's generation so that only the record's own slots write regions.
  assign probe_select  = probe_stage[2];
  assign region_select = refill_slot_stage[2] && slot_generation[2] == record_generation;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      refill_busy       <= 1'b0;
      way_chosen        <= 1'b0;
      chosen_way        <= '0;
      region_slots_left <= '0;
      victim_pointer    <= '0;
      region_pending    <= '0;
    end else begin
      if (slot_probe) begin
        refill_busy       <= 1'b1;
        way_chosen        <= 1'b0;
        region_slots_left <= extra_slots;
        region_pending    <= staged_valid;
      end else begin
        if (slot_write) begin
          refill_busy <= 1'b0;
          way_chosen  <= 1'b0;
        end
        if (slot_region) begin
          region_slots_left <= region_slots_left - 2'd1;
        end
        if (probe_select) begin
          way_chosen <= 1'b1;
          chosen_way <= way_choice;
        end
        region_pending <= region_pending & ~region_done;
      end
      if (probe_select && victim_used) begin
        victim_pointer <= way_choice + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_probe) begin
      probe_way_enable <= way_enable;
      region_upper     <= staged_upper;
    end
  end

  // ---------------------------------------------------------------------------
  // Way choice: lowest hit, else lowest empty, else round-robin victim
  // ---------------------------------------------------------------------------

  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] empty_ways;

  assign hit_ways   = result_hit & probe_way_enable;
  assign empty_ways = result_empty & probe_way_enable;

  always_comb begin
    way_choice  = '0;
    victim_used = 1'b0;
    if (hit_ways != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (hit_ways[w]) begin
          way_choice = w[1:0];
        end
      end
    end else if (empty_ways != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (empty_ways[w]) begin
          way_choice = w[1:0];
        end
      end
    end else begin
      victim_used = 1'b1;
      for (int k = WAYS - 1; k >= 0; k--) begin
        if (probe_way_enable[2'(victim_pointer + k[1:0])]) begin
          way_choice = 2'(victim_pointer + k[1:0]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Region writes: first pending branch of each array, in branch order
  // ---------------------------------------------------------------------------

  logic [RECORD_SLOTS-1:0][REGION_BITS-1:0] pending_region;

  always_comb begin
    region_write       = '0;
    region_write_row   = '0;
    region_write_upper = '0;
    region_done        = '0;
    for (int i = 0; i < RECORD_SLOTS; i++) begin
      pending_region[i] = region_hash(region_upper[i]);
    end
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < RECORD_SLOTS; i++) begin
        if (region_select && !region_write[a] && region_pending[i]
            && pending_region[i][0] == a[0]) begin
          region_write[a]       = 1'b1;
          region_write_row[a]   = pending_region[i][8:1];
          region_write_upper[a] = region_upper[i];
          region_done[i]        = 1'b1;
        end
      end
    end
  end

  assign work = refill_staged | snoop_staged | refill_busy | (region_pending != '0)
              | (refill_slot_stage != '0);

endmodule
