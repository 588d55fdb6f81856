// =============================================================================
// btb_fetch_pipeline.sv : next-fetch mux, address pipeline and select
// =============================================================================

module btb_fetch_pipeline
  import btb_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst_n,

  // Restart
  input  logic                             fetch_accept,
  input  logic [47:0]                      fetch_address,
  output logic                             restart_pending,

  // Configuration
  input  logic                             predict_enable,
  input  logic [WAYS-1:0]                  way_enable,

  // Arbiter slots
  input  logic                             slot_valid,
  input  logic                             slot_write,
  input  logic                             slot_probe,
  input  logic                             slot_barrier,
  input  logic [42:0]                      slot_line,

  // Region writes
  input  logic [1:0]                       region_write,
  input  logic [1:0][7:0]                  region_write_row,
  input  logic [1:0][UPPER_BITS-1:0]       region_write_upper,

  // Partition lookup ports, A and C stages
  output logic                             lookup_enable,
  output logic [7:0]                       lookup_even_index,
  output logic [7:0]                       lookup_odd_index,
  output logic [1:0]                       lookup_kind,
  output logic                             lookup_odd_first,
  output logic [4:0]                       lookup_start,
  output logic [TAG_BITS-1:0]              lookup_even_tag,
  output logic [TAG_BITS-1:0]              lookup_odd_tag,
  output logic [WAYS-1:0]                  lookup_way_enable,

  // Partition results, S stage
  input  logic [WAYS-1:0]                  result_valid,
  input  logic [WAYS-1:0]                  result_chain,
  input  logic [WAYS-1:0][4:0]             result_position,
  input  logic [WAYS-1:0][4:0]             result_end,
  input  logic [WAYS-1:0][1:0]             result_type,
  input  logic [WAYS-1:0][LOW_BITS-1:0]    result_target,
  input  logic [WAYS-1:0][REGION_BITS-1:0] result_region,
  input  logic [WAYS-1:0][7:0]             result_even_index,
  input  logic [WAYS-1:0][7:0]             result_odd_index,

  // Output queue
  input  logic [3:0]                       queue_count,
  output logic                             push,
  output logic [47:0]                      push_start,
  output logic                             push_taken,
  output logic [4:0]                       push_end,
  output logic [1:0]                       push_type,
  output logic [47:0]                      push_target,

  output logic                             stream_active,
  output logic                             work
);

  localparam int CANDIDATES = WAYS + 1;

  // Address of the next window. The upper bits can come straight from the
  // region read, so each of their carries is written as an AND of the bits
  // below it, and the carry out of bit 22 uses register bits only.
  function automatic logic [47:0] next_window(input logic [47:0] address);
    logic [UPPER_BITS-1:0] upper;
    logic [UPPER_BITS-1:0] flip;
    logic [17:0]           line_low;
    upper    = address[47:LOW_BITS];
    line_low = address[LOW_BITS-1:5] + 18'd1;
    for (int i = 0; i < UPPER_BITS; i++) begin
      flip[i] = &address[LOW_BITS-1:5];
      for (int j = 0; j < i; j++) begin
        flip[i] = flip[i] & upper[j];
      end
    end
    next_window = {upper ^ flip, line_low, address[4:0]};
  endfunction

  function automatic logic [15:0] set_indexes(input logic [8:0] line);
    logic [7:0] next_set;
    next_set = line[8:1] + 8'd1;
    // Even index in the upper byte. The even bank holds L+1 when L is odd.
    set_indexes = line[0] ? {next_set, line[8:1]} : {line[8:1], line[8:1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch staging, outside the root gate
  // ---------------------------------------------------------------------------

  logic        fetch_staged;
  logic [47:0] staged_address;
  logic        restart_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_staged <= 1'b0;
    end else if (fetch_accept) begin
      fetch_staged <= 1'b1;
    end else if (restart_issue) begin
      fetch_staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      staged_address <= fetch_address;
    end
  end

  // A staged restart squashes everything in flight until its lookup issues
  assign restart_pending = fetch_staged;

  // ---------------------------------------------------------------------------
  // Pipeline state
  // ---------------------------------------------------------------------------

  // Register stage
  logic                     r_valid;
  logic                     r_live;
  logic [1:0]               r_kind;
  logic [47:0]              r_address;
  logic                     r_upper_pending;
  logic                     r_predict_enable;
  logic [WAYS-1:0]          r_way_enable;
  logic                     r_barrier;
  logic                     r_sequential;

  // Compare stage
  logic                     c_valid;
  logic                     c_live;
  logic [1:0]               c_kind;
  logic [47:0]              c_address;
  logic                     c_predict_enable;
  logic [WAYS-1:0]          c_way_enable;
  logic                     c_barrier;
  logic                     c_sequential;
  logic [TAG_BITS-1:0]      c_even_tag;
  logic [TAG_BITS-1:0]      c_odd_tag;

  // Select stage
  logic                     s_valid;
  logic                     s_live;
  logic [47:0]              s_address;
  logic                     s_predict_enable;
  logic                     s_barrier;
  logic                     s_chain_match;

  // Target stage
  logic                     t_valid;
  logic                     t_live;
  logic                     t_taken;
  logic [4:0]               t_end;
  logic [1:0]               t_type;
  logic [LOW_BITS-1:0]      t_target;
  logic                     t_region_odd;
  logic [47:0]              t_address;

  // Stream, held redirect and chain
  logic [47:0]              stream_address;
  logic                     stream_upper_pending;
  logic                     pending_valid;
  logic [47:0]              pending_address;
  logic                     pending_upper_pending;
  logic [7:0]               pending_even_index;
  logic [7:0]               pending_odd_index;
  logic                     barrier_seen;
  logic                     chain_valid;
  logic [4:0]               chain_position;
  logic [4:0]               chain_end;
  logic [1:0]               chain_type;
  logic [LOW_BITS-1:0]      chain_target;
  logic [REGION_BITS-1:0]   chain_region;
  logic [7:0]               chain_even_index;
  logic [7:0]               chain_odd_index;
  logic [47:0]              chain_address;

  // ---------------------------------------------------------------------------
  // Region arrays and upper target bits
  // ---------------------------------------------------------------------------

  logic [1:0][31:0]         region_read_data;
  logic [UPPER_BITS-1:0]    region_upper;
  logic [REGION_BITS-1:0]   winner_region;
  logic                     s_taken;

  for (genvar a = 0; a < 2; a++) begin : g_region
    logic       read;
    logic [7:0] index;

    assign read  = s_taken && winner_region[0] == a[0];
    assign index = region_write[a] ? region_write_row[a] : winner_region[8:1];

    btb_region_ram u_region (
      .clk        (gated_clk),
      .enable     (region_write[a] | read),
      .write      (region_write[a]),
      .index      (index),
      .write_data ({7'd0, region_write_upper[a]}),
      .read_data  (region_read_data[a])
    );
  end

  assign region_upper = region_read_data[t_region_odd][UPPER_BITS-1:0];

  // Addresses that took a redirect target in the last cycle get its upper
  // bits now, one cycle after the select
  logic [47:0] r_resolved;
  logic [47:0] stream_resolved;
  logic [47:0] pending_resolved;

  assign r_resolved       = r_upper_pending       ? {region_upper, r_address[LOW_BITS-1:0]}       : r_address;
  assign stream_resolved  = stream_upper_pending  ? {region_upper, stream_address[LOW_BITS-1:0]}  : stream_address;
  assign pending_resolved = pending_upper_pending ? {region_upper, pending_address[LOW_BITS-1:0]} : pending_address;

  // ---------------------------------------------------------------------------
  // Select stage: first taken across the chain and the ways
  // ---------------------------------------------------------------------------

  logic                                  kill;
  logic                                  s_active;
  logic                                  chain_offer;
  logic [CANDIDATES-1:0]                 winner;
  logic [WAYS-1:0]                       chain_candidate;
  logic [CANDIDATES-1:0]                 chain_pick;
  logic                                  chain_load;
  logic [CANDIDATES-1:0][4:0]            candidate_position;
  logic [CANDIDATES-1:0][4:0]            candidate_end;
  logic [CANDIDATES-1:0][1:0]            candidate_type;
  logic [CANDIDATES-1:0][LOW_BITS-1:0]   candidate_target;
  logic [CANDIDATES-1:0][REGION_BITS-1:0] candidate_region;
  logic [CANDIDATES-1:0][7:0]            candidate_even_index;
  logic [CANDIDATES-1:0][7:0]            candidate_odd_index;
  logic [4:0]                            winner_end;
  logic [1:0]                            winner_type;
  logic [LOW_BITS-1:0]                   winner_target;
  logic [7:0]                            winner_even_index;
  logic [7:0]                            winner_odd_index;
  logic [4:0]                            pick_position;
  logic [4:0]                            pick_end;
  logic [1:0]                            pick_type;
  logic [LOW_BITS-1:0]                   pick_target;
  logic [REGION_BITS-1:0]                pick_region;
  logic [7:0]                            pick_even_index;
  logic [7:0]                            pick_odd_index;

  assign kill        = fetch_staged;
  assign s_active    = s_live & s_predict_enable & ~kill;
  assign chain_offer = chain_valid & s_chain_match & s_active & ~s_barrier;

  assign candidate_position   = {result_position, chain_position};
  assign candidate_end        = {result_end, chain_end};
  assign candidate_type       = {result_type, chain_type};
  assign candidate_target     = {result_target, chain_target};
  assign candidate_region     = {result_region, chain_region};
  assign candidate_even_index = {result_even_index, chain_even_index};
  assign candidate_odd_index  = {result_odd_index, chain_odd_index};

  btb_select u_select (
    .chain_valid    (chain_offer),
    .chain_position (chain_position),
    .way_valid      (result_valid & {WAYS{s_active}}),
    .way_position   (result_position),
    .winner         (winner)
  );

  // Some candidate always wins when any is valid, so the taken flag (and the
  // index mux select behind it) is formed from the valid bits without waiting
  // for the position compare
  assign s_taken = chain_offer | (|result_valid & s_active);

  // One-hot AND-OR of the winner's fields
  always_comb begin
    winner_end        = '0;
    winner_type       = '0;
    winner_target     = '0;
    winner_region     = '0;
    winner_even_index = '0;
    winner_odd_index  = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      winner_end        |= candidate_end[i]        & {5{winner[i]}};
      winner_type       |= candidate_type[i]       & {2{winner[i]}};
      winner_target     |= candidate_target[i]     & {LOW_BITS{winner[i]}};
      winner_region     |= candidate_region[i]     & {REGION_BITS{winner[i]}};
      winner_even_index |= candidate_even_index[i] & {8{winner[i]}};
      winner_odd_index  |= candidate_odd_index[i]  & {8{winner[i]}};
    end
  end

  // Split slot beyond a window with no candidate goes to the chain register
  assign chain_candidate = result_chain & {WAYS{s_active & ~s_taken}};
  assign chain_load      = |chain_candidate;

  btb_select u_chain_select (
    .chain_valid    (1'b0),
    .chain_position (5'd0),
    .way_valid      (chain_candidate),
    .way_position   (result_position),
    .winner         (chain_pick)
  );

  always_comb begin
    pick_position   = '0;
    pick_end        = '0;
    pick_type       = '0;
    pick_target     = '0;
    pick_region     = '0;
    pick_even_index = '0;
    pick_odd_index  = '0;
    for (int i = 1; i < CANDIDATES; i++) begin
      pick_position   |= candidate_position[i]   & {5{chain_pick[i]}};
      pick_end        |= candidate_end[i]        & {5{chain_pick[i]}};
      pick_type       |= candidate_type[i]       & {2{chain_pick[i]}};
      pick_target     |= candidate_target[i]     & {LOW_BITS{chain_pick[i]}};
      pick_region     |= candidate_region[i]     & {REGION_BITS{chain_pick[i]}};
      pick_even_index |= candidate_even_index[i] & {8{chain_pick[i]}};
      pick_odd_index  |= candidate_odd_index[i]  & {8{chain_pick[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Issue: arbiter slot, restart, redirect, held redirect, sequential
  // ---------------------------------------------------------------------------

  logic [2:0]  in_flight;
  logic [4:0]  credits_used;
  logic [4:0]  redirect_credits_used;
  logic        credit_ok;
  logic        redirect_credit_ok;
  logic        higher_slot;
  logic        redirect_allowed;
  logic        redirect_issue;
  logic        redirect_hold;
  logic        pending_issue;
  logic        sequential_ready;
  logic        sequential_issue;
  logic        lookup_issue;
  logic [47:0] sequential_address;
  logic [15:0] base_indexes;
  logic        base_enable;
  logic [47:0] issue_address;

  // Credits
  assign in_flight             = 3'(r_live) + 3'(c_live) + 3'(s_live) + 3'(t_live);
  assign credits_used          = 5'(queue_count) + 5'(in_flight);
  // A redirect squashes the two lookups behind the taken one, so only the
  // taken lookup and the one ahead of it count against its credit
  assign redirect_credits_used = 5'(queue_count) + 5'(s_live) + 5'(t_live);
  assign credit_ok             = credits_used < 5'(QUEUE_DEPTH);
  assign redirect_credit_ok    = redirect_credits_used < 5'(QUEUE_DEPTH);

  // Everything but the select result comes from registers
  assign higher_slot      = slot_valid | fetch_staged;
  assign restart_issue    = fetch_staged & ~slot_write;
  assign redirect_allowed = ~higher_slot & redirect_credit_ok;
  assign pending_issue    = pending_valid & ~higher_slot & credit_ok;
  assign sequential_ready = stream_active & ~pending_valid & ~higher_slot & credit_ok;

  assign redirect_issue   = s_taken & redirect_allowed;
  assign redirect_hold    = s_taken & ~redirect_allowed;
  assign sequential_issue = sequential_ready & ~s_taken;
  assign lookup_issue     = restart_issue | redirect_issue | pending_issue | sequential_issue;

  assign sequential_address = next_window(stream_resolved);

  always_comb begin
    if (slot_valid) begin
      base_indexes = set_indexes(slot_line[8:0]);
    end else if (fetch_staged) begin
      base_indexes = set_indexes(staged_address[13:5]);
    end else if (pending_valid) begin
      base_indexes = {pending_even_index, pending_odd_index};
    end else begin
      base_indexes = set_indexes(sequential_address[13:5]);
    end
  end

  assign base_enable = (slot_valid & slot_probe) | restart_issue | pending_issue | sequential_ready;

  // Redirect loop: the select result steers the last mux ahead of the pins
  assign lookup_enable     = redirect_issue | base_enable;
  assign lookup_even_index = redirect_issue ? winner_even_index : base_indexes[15:8];
  assign lookup_odd_index  = redirect_issue ? winner_odd_index  : base_indexes[7:0];

  always_comb begin
    if (slot_valid) begin
      issue_address = {slot_line, 5'd0};
    end else if (restart_issue) begin
      issue_address = staged_address;
    end else if (redirect_issue) begin
      issue_address = {{UPPER_BITS{1'b0}}, winner_target};
    end else if (pending_issue) begin
      issue_address = pending_resolved;
    end else begin
      issue_address = sequential_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Register stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r_valid         <= 1'b0;
      r_live          <= 1'b0;
      r_kind          <= KIND_NONE;
      r_upper_pending <= 1'b0;
    end else begin
      r_valid         <= slot_valid | lookup_issue;
      r_live          <= lookup_issue;
      r_upper_pending <= redirect_issue;
      if (lookup_issue) begin
        r_kind <= KIND_LOOKUP;
      end else if (slot_valid && slot_probe) begin
        r_kind <= KIND_REFILL;
      end else begin
        r_kind <= KIND_NONE;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    r_address        <= issue_address;
    r_predict_enable <= predict_enable;
    r_way_enable     <= way_enable;
    r_barrier        <= barrier_seen;
    r_sequential     <= sequential_issue;
  end

  // ---------------------------------------------------------------------------
  // Compare stage: tags of L and L+1
  // ---------------------------------------------------------------------------

  logic [42:0]         r_line;
  logic [42:0]         r_next_line;
  logic [TAG_BITS-1:0] r_line_tag;
  logic [TAG_BITS-1:0] r_next_tag;
  logic                r_keep;

  assign r_line      = r_resolved[47:5];
  assign r_next_line = next_window(r_resolved)[47:5];
  assign r_line_tag  = line_tag(r_line);
  assign r_next_tag  = line_tag(r_next_line);

  // Lookups issued after a taken one and before its target are squashed
  assign r_keep = r_live & ~kill & ~s_taken;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      c_valid      <= 1'b0;
      c_live       <= 1'b0;
      c_kind       <= KIND_NONE;
      c_address    <= '0;
      c_way_enable <= '0;
      c_even_tag   <= '0;
      c_odd_tag    <= '0;
    end else begin
      c_valid      <= r_valid;
      c_live       <= r_keep;
      c_kind       <= (r_kind == KIND_LOOKUP && !r_keep) ? KIND_NONE : r_kind;
      c_address    <= r_resolved;
      c_way_enable <= r_way_enable;
      c_even_tag   <= r_line[0] ? r_next_tag : r_line_tag;
      c_odd_tag    <= r_line[0] ? r_line_tag : r_next_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_predict_enable <= r_predict_enable;
    c_barrier        <= r_barrier;
    c_sequential     <= r_sequential;
  end

  assign lookup_kind       = c_kind;
  assign lookup_odd_first  = c_address[5];
  assign lookup_start      = c_address[4:0];
  assign lookup_even_tag   = c_even_tag;
  assign lookup_odd_tag    = c_odd_tag;
  assign lookup_way_enable = c_way_enable;

  // ---------------------------------------------------------------------------
  // Select stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_live  <= 1'b0;
    end else begin
      s_valid <= c_valid;
      s_live  <= c_live & ~kill & ~s_taken;
    end
  end

  // The chain address compare is made a cycle early to keep it off the loop.
  // When the chain loads at this edge, the lookup in C is the one issued right
  // after the window, and it is the successor if it was issued as sequential.
  logic [47:0] s_next_address;
  logic        chain_match;

  assign s_next_address = s_address + 48'd32;
  assign chain_match    = chain_load ? c_sequential : (c_address == chain_address);

  always_ff @(posedge gated_clk) begin
    s_address        <= c_address;
    s_predict_enable <= c_predict_enable;
    s_barrier        <= c_barrier;
    s_chain_match    <= chain_match;
  end

  // ---------------------------------------------------------------------------
  // Target stage: full target and queue write
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_live  <= 1'b0;
      t_taken <= 1'b0;
    end else begin
      t_valid <= s_valid;
      t_live  <= s_live & ~kill;
      t_taken <= s_taken;
    end
  end

  always_ff @(posedge gated_clk) begin
    t_end        <= winner_end;
    t_type       <= winner_type;
    t_target     <= winner_target;
    t_region_odd <= winner_region[0];
    t_address    <= s_address;
  end

  assign push        = t_live & ~kill;
  assign push_start  = t_address;
  assign push_taken  = t_taken;
  assign push_end    = t_end;
  assign push_type   = t_type;
  assign push_target = t_taken ? {region_upper, t_target} : t_address + 48'd32;

  // ---------------------------------------------------------------------------
  // Stream and held redirect
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stream_active        <= 1'b0;
      stream_address       <= '0;
      stream_upper_pending <= 1'b0;
    end else begin
      if (restart_issue) begin
        stream_active <= 1'b1;
      end
      if (lookup_issue) begin
        stream_address       <= issue_address;
        stream_upper_pending <= redirect_issue;
      end else begin
        stream_address       <= stream_resolved;
        stream_upper_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_valid         <= 1'b0;
      pending_upper_pending <= 1'b0;
      pending_address       <= '0;
      pending_even_index    <= '0;
      pending_odd_index     <= '0;
    end else if (kill || pending_issue) begin
      pending_valid         <= 1'b0;
      pending_upper_pending <= 1'b0;
    end else if (redirect_hold) begin
      pending_valid         <= 1'b1;
      pending_upper_pending <= 1'b1;
      pending_address       <= {{UPPER_BITS{1'b0}}, winner_target};
      pending_even_index    <= winner_even_index;
      pending_odd_index     <= winner_odd_index;
    end else begin
      pending_address       <= pending_resolved;
      pending_upper_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Chain register
  // ---------------------------------------------------------------------------

  // A refill write, snoop or configuration slot between a window and its
  // successor withholds the chain from the successor
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      barrier_seen <= 1'b0;
    end else if (lookup_issue) begin
      barrier_seen <= 1'b0;
    end else if (slot_barrier) begin
      barrier_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else if (kill) begin
      chain_valid <= 1'b0;
    end else if (chain_load) begin
      chain_valid <= 1'b1;
    end else if (s_live) begin
      chain_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chain_load) begin
      chain_position   <= pick_position;
      chain_end        <= pick_end;
      chain_type       <= pick_type;
      chain_target     <= pick_target;
      chain_region     <= pick_region;
      chain_even_index <= pick_even_index;
      chain_odd_index  <= pick_odd_index;
      chain_address    <= s_next_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity for the root clock gate
  // ---------------------------------------------------------------------------

  assign work = fetch_staged | pending_valid | r_valid | c_valid | s_valid | t_valid
              | stream_upper_pending | (stream_active & credit_ok);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{region_read_data[0][31:UPPER_BITS], region_read_data[1][31:UPPER_BITS],
                         chain_pick[0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
