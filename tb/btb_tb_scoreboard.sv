// =============================================================================
// btb_tb_scoreboard.sv : port checker against the reference model
// =============================================================================

package btb_tb_scoreboard_pkg;

  import btb_pkg::*;
  import btb_ref_model_pkg::*;

  typedef struct packed {
    logic           rst_n;
    logic           test_mode;
    logic           fetch_valid;
    logic [47:0]    fetch_address;
    logic           fetch_ready;
    logic           predict_valid;
    prediction_t    prediction;
    logic           predict_ready;
    logic           refill_valid;
    refill_record_t record;
    logic           refill_ready;
    logic           snoop_valid;
    logic [42:0]    snoop_line;
    logic [31:0]    snoop_mask;
    logic           snoop_ready;
  } port_sample_t;

  // One issue slot that changes state, with the cycles it can issue in
  typedef struct {
    bit     kill_chain;
    longint earliest;
    longint forced;
    int     allowance;
  } step_t;

  typedef struct packed {
    int     version;
    chain_t chain;
  } hypothesis_t;

  typedef struct packed {
    logic [47:0] start;
    logic        taken;
    logic [4:0]  end_offset;
    logic [47:0] target;
  } expectation_t;

  // ---------------------------------------------------------------------------
  // Allowances, in issue cycles not taken by a restart
  // ---------------------------------------------------------------------------

  localparam int SLOT_ALLOWANCE  = 3;
  localparam int WRITE_ALLOWANCE = 7;
  localparam int DROP_ALLOWANCE  = 3;
  localparam int LONG_STALL      = 40;
  localparam int PROGRESS_LIMIT  = 48;

  // Reset edges: edges a to a+2 still transfer, and the readies rise after the fourth
  // edge that samples rst_n high, or the second in test mode
  localparam int OPEN_EDGES         = 3;
  localparam int RELEASE_EDGES      = 4;
  localparam int TEST_RELEASE_EDGES = 2;

  class btb_tb_scoreboard;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    // Model versions in issue order; version_model[0] has number base
    btb_ref_model version_model [$];
    step_t        version_step  [$];
    int           base;
    int           forced_last;
    int           countdown;

    // Requests accepted and not yet granted, as the arbiter ranks them
    bit             snoop_staged;
    logic [42:0]    staged_snoop_line;
    logic [31:0]    staged_snoop_mask;
    bit             record_staged;
    refill_record_t staged_record;
    int             snoop_step;
    int             record_step;
    longint         record_low_until;
    longint         record_free_from;

    // Prediction stream
    bit             stream_active;
    logic [47:0]    expected_start;
    longint         fetch_edge;
    int             stream_index;
    longint         issue_low;
    bit             previous_taken;
    longint         pop_edge [$];
    hypothesis_t    hypotheses [$];
    bit             quiet;
    longint         next_valid_edge;
    longint         latency_high;
    longint         last_progress;
    int             stall_length;
    int             burst_left;

    // Port history
    bit             failed;
    longint         cycle;
    bit             reset_acted;
    int             low_edges;
    int             high_edges;
    bit             released;
    bit             held;
    prediction_t    held_prediction;

    // Directed expectations
    expectation_t   expectation [$];

    // Counters
    int             total_predictions;
    int             total_taken;
    int             total_chained;
    int             total_records;
    int             total_dropped;
    int             total_configs;
    int             total_snoops;
    int             total_restarts;
    int             total_resets;
    int             max_versions;

    // Measured window
    bit             window_open;
    int             window_predictions;
    int             window_taken;
    longint         window_first;
    longint         window_last;

    function new();
      btb_ref_model initial_model = new();
      failed            = 0;
      cycle             = 0;
      reset_acted       = 0;
      low_edges         = 0;
      high_edges        = 0;
      released          = 0;
      total_predictions = 0;
      total_taken       = 0;
      total_chained     = 0;
      total_records     = 0;
      total_dropped     = 0;
      total_configs     = 0;
      total_snoops      = 0;
      total_restarts    = 0;
      total_resets      = 0;
      max_versions      = 0;
      window_open       = 0;
      version_model.push_back(initial_model);
      clear_all();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string message);
      if (failed) begin
        return;
      end
      failed = 1;
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    static function string show(prediction_t prediction);
      return $sformatf("start %012h taken %0d end %0d type %0d target %012h", prediction.start,
                       prediction.taken, prediction.end_offset, prediction.branch_type, prediction.target);
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void clear_all();
      btb_ref_model fresh = version_model[$].copy();
      fresh.reset();
      version_model.delete();
      version_step.delete();
      version_model.push_back(fresh);
      version_step.push_back('{default: 0});
      base             = 0;
      forced_last      = 0;
      countdown        = -1;
      snoop_staged     = 0;
      record_staged    = 0;
      snoop_step       = -1;
      record_step      = -1;
      record_low_until = 0;
      record_free_from = 0;
      stream_active    = 0;
      quiet            = 0;
      held             = 0;
      burst_left       = 0;
      stall_length     = 0;
      pop_edge.delete();
      hypotheses.delete();
      hypotheses.push_back('{version: 0, chain: '0});
    endfunction

    // -------------------------------------------------------------------------
    // Version list
    // -------------------------------------------------------------------------

    function int last_version();
      return base + version_model.size() - 1;
    endfunction

    function btb_ref_model model_at(int version);
      return version_model[version - base];
    endfunction

    function btb_ref_model latest();
      return version_model[$];
    endfunction

    function int add_step(btb_ref_model model, bit kill_chain, longint earliest, int allowance);
      step_t  step;
      longint previous = version_step[$].earliest;
      step.kill_chain = kill_chain;
      step.earliest   = (previous + 1 > earliest) ? previous + 1 : earliest;
      step.forced     = -1;
      step.allowance  = allowance;
      version_model.push_back(model);
      version_step.push_back(step);
      if (version_model.size() > max_versions) begin
        max_versions = version_model.size();
      end
      return last_version();
    endfunction

    function step_t step_of(int version);
      return version_step[version - base];
    endfunction

    // The step has issued by the end of the previous cycle
    function bit step_done(int version);
      if (version < base) begin
        return 1;
      end
      return version <= forced_last && step_of(version).forced < cycle;
    endfunction

    // Lowest cycle in which the next lookup of the stream can issue
    function longint next_issue_low();
      if (!stream_active) begin
        return cycle + 1;
      end
      if (stream_index == 0) begin
        return fetch_edge + 1;
      end
      return issue_low + 1;
    endfunction

    // Highest version that every lookup issued at or after cycle low must see
    function int visible_floor(longint low);
      int floor_version = base;
      for (int version = base + 1; version <= forced_last; version++) begin
        if (step_of(version).forced < low) begin
          floor_version = version;
        end
      end
      return floor_version;
    endfunction

    // Highest version that a lookup issued at or before cycle high can see
    function int visible_ceiling(longint high);
      int ceiling = base;
      for (int version = base + 1; version <= last_version(); version++) begin
        if (step_of(version).earliest < high) begin
          ceiling = version;
        end
      end
      return ceiling;
    endfunction

    function bit killed_between(int from, int to);
      for (int version = from + 1; version <= to; version++) begin
        if (step_of(version).kill_chain) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void add_hypothesis(ref hypothesis_t list [$], input hypothesis_t candidate);
      foreach (list[index]) begin
        if (list[index] == candidate) begin
          return;
        end
      end
      list.push_back(candidate);
    endfunction

    // Raise every hypothesis to the floor and drop versions no lookup can use
    function void trim(longint next_low);
      hypothesis_t raised [$];
      int floor_version = visible_floor(next_low);
      int lowest;
      foreach (hypotheses[index]) begin
        hypothesis_t candidate = hypotheses[index];
        if (candidate.version < floor_version) begin
          if (killed_between(candidate.version, floor_version)) begin
            candidate.chain = '0;
          end
          candidate.version = floor_version;
        end
        add_hypothesis(raised, candidate);
      end
      hypotheses = raised;
      lowest = hypotheses[0].version;
      foreach (hypotheses[index]) begin
        if (hypotheses[index].version < lowest) begin
          lowest = hypotheses[index].version;
        end
      end
      while (base < lowest && base < forced_last) begin
        void'(version_model.pop_front());
        void'(version_step.pop_front());
        base++;
      end
    endfunction

    // Steps are known to have issued once their allowance of free cycles has run out
    function void advance_forcing(longint issue_cycle, bit restart_cycle);
      if (forced_last >= last_version()) begin
        countdown = -1;
        return;
      end
      if (countdown < 0) begin
        countdown = step_of(forced_last + 1).allowance;
      end
      if (!restart_cycle) begin
        countdown--;
      end
      if (countdown == 0) begin
        version_step[forced_last + 1 - base].forced = issue_cycle;
        forced_last++;
        countdown = -1;
      end
    endfunction

    // A ready seen high again shows that the previous request has issued
    function void force_through(int version, longint issue_cycle);
      longint bound = issue_cycle;
      if (forced_last > base && step_of(forced_last).forced > bound) begin
        bound = step_of(forced_last).forced;
      end
      while (forced_last < version) begin
        forced_last++;
        version_step[forced_last - base].forced = bound;
      end
      countdown = -1;
    endfunction

    function bit settled();
      return !snoop_staged && !record_staged && forced_last == last_version() && step_done(forced_last);
    endfunction

    // -------------------------------------------------------------------------
    // Arbitration of updates for the next cycle
    // -------------------------------------------------------------------------

    function void grant_snoop(longint issue_cycle);
      btb_ref_model model = latest().copy();
      model.snoop(staged_snoop_line, staged_snoop_mask);
      snoop_step   = add_step(model, 1, issue_cycle, SLOT_ALLOWANCE);
      snoop_staged = 0;
      total_snoops++;
    endfunction

    function void grant_record(longint issue_cycle);
      btb_ref_model model;
      refill_record_t record = staged_record;
      record_staged = 0;

      // Configuration packet
      if (record.kind) begin
        model = latest().copy();
        model.configure(record.line[1:0], record.branch_target[31:0]);
        record_step      = add_step(model, 1, issue_cycle, SLOT_ALLOWANCE);
        record_low_until = issue_cycle;
        total_configs++;
        return;
      end

      // Dropped refill
      if (latest().way_enable == '0) begin
        record_step      = -1;
        record_low_until = issue_cycle;
        record_free_from = issue_cycle + DROP_ALLOWANCE;
        total_dropped++;
        return;
      end

      // Probe, region slots and write
      begin
        int     cycles = btb_ref_model::region_cycles(record);
        longint probe;
        model = latest().copy();
        model.write_regions(record, 0);
        void'(add_step(model, 0, issue_cycle, SLOT_ALLOWANCE));
        probe = version_step[$].earliest;
        for (int slot = 1; slot < cycles - 1; slot++) begin
          model = latest().copy();
          model.write_regions(record, slot);
          void'(add_step(model, 0, probe + slot, SLOT_ALLOWANCE));
        end
        model = latest().copy();
        model.write_regions(record, cycles - 1);
        void'(model.refill(record));
        record_step      = add_step(model, 1, probe + 4, WRITE_ALLOWANCE);
        record_low_until = step_of(record_step).earliest;
        total_records++;
      end
    endfunction

    function void arbitrate(bit restart_now);
      if (restart_now) begin
        return;
      end
      if (snoop_staged) begin
        grant_snoop(cycle + 1);
      end else if (record_staged) begin
        grant_record(cycle + 1);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Ready outputs
    // -------------------------------------------------------------------------

    function void check_readies(port_sample_t port);
      if (!port.fetch_ready) begin
        fail("fetch_ready low out of reset");
      end

      if (snoop_staged) begin
        if (port.snoop_ready) begin
          fail("snoop_ready high while a snoop waits for its slot");
        end
      end else if (step_done(snoop_step)) begin
        if (!port.snoop_ready) begin
          fail("snoop_ready low with no snoop staged");
        end
      end

      if (record_staged || cycle < record_low_until) begin
        if (port.refill_ready) begin
          fail("refill_ready high while a record is staged");
        end
      end else if (record_step < 0 ? cycle >= record_free_from : step_done(record_step)) begin
        if (!port.refill_ready) begin
          fail("refill_ready low with no record staged");
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Prediction port
    // -------------------------------------------------------------------------

    function void start_stream(logic [47:0] address, bit refill_idle);
      hypothesis_t emptied [$];
      stream_active   = 1;
      expected_start  = address;
      fetch_edge      = cycle;
      stream_index    = 0;
      previous_taken  = 0;
      latency_high    = cycle + (refill_idle ? 6 : 7);
      next_valid_edge = cycle + 6;
      last_progress   = cycle;
      stall_length    = 0;
      burst_left      = 0;
      held            = 0;
      quiet           = !snoop_staged && !record_staged && forced_last == last_version()
                        && (forced_last == base || step_of(forced_last).forced <= cycle);
      pop_edge.delete();
      foreach (hypotheses[index]) begin
        add_hypothesis(emptied, '{version: hypotheses[index].version, chain: '0});
      end
      hypotheses = emptied;
      total_restarts++;
    endfunction

    function void check_new_prediction(prediction_t seen);
      longint      low;
      longint      high;
      int          floor_version;
      int          ceiling;
      hypothesis_t matched [$];
      bit          chained;

      // Timing
      if (stream_index == 0) begin
        if (cycle < fetch_edge + 6 || cycle > latency_high) begin
          fail($sformatf("first prediction %0d cycles after the restart", cycle - fetch_edge));
        end
      end else if (quiet && cycle != next_valid_edge) begin
        fail($sformatf("prediction at cycle %0d, expected at %0d with no traffic", cycle, next_valid_edge));
      end

      // Stream order
      if (seen.start !== expected_start) begin
        fail($sformatf("window %012h out of stream order, expected %012h", seen.start, expected_start));
      end

      // Issue cycle bounds
      low = (stream_index == 0) ? fetch_edge + 1 : issue_low + (previous_taken ? 3 : 1);
      if (stream_index >= QUEUE_DEPTH) begin
        if (pop_edge[stream_index - QUEUE_DEPTH] > low) begin
          low = pop_edge[stream_index - QUEUE_DEPTH];
        end
      end
      high = cycle - 5;
      if (low > high) begin
        fail($sformatf("prediction sooner than its lookup could issue (cycle %0d, bound %0d)", high, low));
      end
      floor_version = visible_floor(low);
      ceiling       = visible_ceiling(high);

      // Every version in range, for every history
      chained = 0;
      foreach (hypotheses[index]) begin
        hypothesis_t from_here = hypotheses[index];
        int          first     = (from_here.version > floor_version) ? from_here.version : floor_version;
        bit          killed    = killed_between(from_here.version, first);
        for (int version = first; version <= ceiling; version++) begin
          chain_t      offered;
          chain_t      chain_out;
          prediction_t expected;
          if (version > first && step_of(version).kill_chain) begin
            killed = 1;
          end
          offered  = (from_here.chain.valid && !killed) ? from_here.chain : '0;
          expected = model_at(version).predict(seen.start, offered, chain_out);
          if (expected === seen) begin
            add_hypothesis(matched, '{version: version, chain: chain_out});
            if (offered.valid && offered.address + 48'd32 == seen.start && seen.taken
                && seen.end_offset == offered.slot.end_offset) begin
              chained = 1;
            end
          end
        end
      end

      if (matched.size() == 0) begin
        $display("ERROR cycle %0d: prediction mismatch, seen     %s", cycle, show(seen));
        foreach (hypotheses[index]) begin
          int first = (hypotheses[index].version > floor_version) ? hypotheses[index].version : floor_version;
          for (int version = first; version <= ceiling; version++) begin
            chain_t chain_out;
            chain_t offered = killed_between(hypotheses[index].version, version) ? '0 : hypotheses[index].chain;
            $display("  version %0d chain %0d: expected %s", version, offered.valid,
                     show(model_at(version).predict(seen.start, offered, chain_out)));
          end
        end
        fail("prediction does not match the model at any version it may see");
        return;
      end
      hypotheses = matched;

      // Directed expectations
      for (int index = 0; index < expectation.size(); index++) begin
        if (expectation[index].start == seen.start) begin
          if (expectation[index].taken !== seen.taken || expectation[index].target !== seen.target
              || (seen.taken && expectation[index].end_offset !== seen.end_offset)) begin
            fail($sformatf("window %012h: expected taken %0d end %0d target %012h, seen %s", seen.start,
                           expectation[index].taken, expectation[index].end_offset, expectation[index].target,
                           show(seen)));
          end
          expectation.delete(index);
          break;
        end
      end

      // Advance the stream
      expected_start  = seen.target;
      previous_taken  = seen.taken;
      issue_low       = low;
      next_valid_edge = cycle + (seen.taken ? 3 : 1);
      stream_index++;
      total_predictions++;
      total_taken   += seen.taken;
      total_chained += chained;
    endfunction

    function void check_prediction_port(port_sample_t port);
      // A full queue drains back to back once predict_ready rises
      if (port.predict_ready) begin
        if (stall_length >= LONG_STALL && settled()) begin
          burst_left = QUEUE_DEPTH;
        end
        stall_length = 0;
      end else begin
        burst_left = 0;
        if (stream_active) begin
          stall_length++;
        end
      end

      if (port.predict_valid) begin
        if (!stream_active) begin
          fail("predict_valid high with no stream");
          return;
        end
        if (held) begin
          if (port.prediction !== held_prediction) begin
            fail($sformatf("prediction changed before transfer: %s", show(port.prediction)));
          end
        end else begin
          check_new_prediction(port.prediction);
        end
        last_progress = cycle;
      end else begin
        if (held) begin
          fail("predict_valid fell before the prediction transferred");
        end
        if (stream_active && stream_index == 0 && cycle >= latency_high) begin
          fail("no prediction within the restart latency");
        end
        if (stream_active && quiet && cycle >= next_valid_edge) begin
          fail("prediction missing in a stream with no traffic");
        end
        if (burst_left > 0) begin
          fail("full queue did not deliver back to back");
        end
        if (stream_active && port.predict_ready && cycle - last_progress > PROGRESS_LIMIT) begin
          fail("stream stalled with predict_ready high");
        end
      end
      if (burst_left > 0) begin
        burst_left--;
      end
      if (!port.predict_ready) begin
        quiet         = 0;
        last_progress = cycle;
      end

      // Transfer
      if (port.predict_valid && port.predict_ready) begin
        pop_edge.push_back(cycle);
        if (window_open) begin
          if (window_predictions == 0) begin
            window_first = cycle;
          end
          window_last = cycle;
          window_predictions++;
          window_taken += port.prediction.taken;
        end
      end
      held = port.predict_valid && !port.predict_ready;
      if (held) begin
        held_prediction = port.prediction;
      end
    endfunction

    // -------------------------------------------------------------------------
    // One rising edge of clk, with the values sampled just before it
    // -------------------------------------------------------------------------

    function void sample(port_sample_t port);
      bit fetch_fire;
      bit refill_fire;
      bit snoop_fire;
      bit any_ready;
      cycle++;
      if (failed) begin
        return;
      end

      // Reset: the ports stay open at edges a to a+2 and close from a+3
      any_ready = port.fetch_ready || port.refill_ready || port.snoop_ready;
      if (!port.rst_n) begin
        if (low_edges == 0) begin
          total_resets++;
        end
        low_edges++;
        high_edges = 0;
        if (port.test_mode || !released || low_edges > OPEN_EDGES) begin
          if (low_edges > (port.test_mode ? 1 : OPEN_EDGES)) begin
            if (any_ready) begin
              fail($sformatf("ready high at edge a+%0d of a reset", low_edges - 1));
            end
            if (port.predict_valid) begin
              fail($sformatf("predict_valid high at edge a+%0d of a reset", low_edges - 1));
            end
            reset_acted = 1;
          end
          released = 0;
          clear_all();
          return;
        end
      end else begin
        if (!reset_acted) begin
          return;
        end
        low_edges = 0;
        high_edges++;
      end

      // Release: the readies rise after the fourth edge that samples rst_n high, or the
      // second in test mode, where the synchronizer is bypassed
      if (!released) begin
        int opening = port.test_mode ? TEST_RELEASE_EDGES : RELEASE_EDGES;
        if (port.predict_valid) begin
          fail("predict_valid high before any restart");
        end
        if (high_edges <= opening && any_ready) begin
          fail($sformatf("ready high at edge %0d after reset release", high_edges));
        end
        if (high_edges <= opening) begin
          return;
        end
        if (!(port.fetch_ready && port.refill_ready && port.snoop_ready)) begin
          fail($sformatf("ready outputs not all high at edge %0d after reset release", high_edges));
        end
      end
      released = 1;
      check_readies(port);
      check_prediction_port(port);
      if (failed) begin
        return;
      end

      // Transfers at this edge
      fetch_fire  = port.fetch_valid && port.fetch_ready;
      refill_fire = port.refill_valid && port.refill_ready;
      snoop_fire  = port.snoop_valid && port.snoop_ready;
      if (fetch_fire) begin
        start_stream(port.fetch_address, port.refill_ready);
      end
      if (snoop_fire) begin
        if (snoop_step >= 0) begin
          force_through(snoop_step, cycle);
        end
        snoop_staged      = 1;
        staged_snoop_line = port.snoop_line;
        staged_snoop_mask = port.snoop_mask;
        snoop_step        = -1;
        quiet             = 0;
        stall_length      = 0;
      end
      if (refill_fire) begin
        if (record_step >= 0) begin
          force_through(record_step, cycle);
        end
        record_staged = 1;
        staged_record = port.record;
        record_step   = -1;
        quiet         = 0;
        stall_length  = 0;
      end

      arbitrate(fetch_fire);
      advance_forcing(cycle + 1, fetch_fire);
      trim(next_issue_low());
    endfunction

    // -------------------------------------------------------------------------
    // Test interface
    // -------------------------------------------------------------------------

    function void expect_window(logic [47:0] start, bit taken, logic [4:0] end_offset, logic [47:0] target);
      expectation.push_back('{start: start, taken: taken, end_offset: end_offset, target: target});
    endfunction

    function void open_window();
      window_open        = 1;
      window_predictions = 0;
      window_taken       = 0;
    endfunction

    function void close_window();
      window_open = 0;
    endfunction

    function bit quiet_stream();
      return stream_active && quiet;
    endfunction

    function void final_checks();
      foreach (expectation[index]) begin
        fail($sformatf("expected window %012h was never predicted", expectation[index].start));
      end
    endfunction

    function void summary();
      $display("predictions %0d taken %0d chained %0d, records %0d dropped %0d, configs %0d, snoops %0d",
               total_predictions, total_taken, total_chained, total_records, total_dropped, total_configs,
               total_snoops);
      $display("restarts %0d, resets %0d, longest version list %0d, cycles %0d", total_restarts, total_resets,
               max_versions, cycle);
    endfunction

  endclass

endpackage
