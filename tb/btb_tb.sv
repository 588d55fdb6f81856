// =============================================================================
// btb_tb.sv : self-checking testbench of btb_top
// =============================================================================

module btb_tb;

  // The clock and the reset phases need picoseconds, whatever timescale the command line gives
  timeunit 1ns;
  timeprecision 1ps;

  import btb_pkg::*;
  import btb_ref_model_pkg::*;
  import btb_tb_scoreboard_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic          clk                  = 1'b0;
  logic          rst_n                = 1'b1;
  logic          fetch_valid          = 1'b0;
  logic [47:0]   fetch_address        = '0;
  logic          fetch_ready;
  logic          predict_valid;
  logic [47:0]   predict_start;
  logic          predict_taken;
  logic [4:0]    predict_end;
  logic [1:0]    predict_type;
  logic [47:0]   predict_target;
  logic          predict_ready        = 1'b1;
  logic          refill_valid         = 1'b0;
  logic          refill_kind          = 1'b0;
  logic [42:0]   refill_line          = '0;
  logic [4:0]    refill_start         = '0;
  logic [3:0]    refill_branch_valid  = '0;
  logic [19:0]   refill_branch_end    = '0;
  logic [3:0]    refill_branch_split  = '0;
  logic [7:0]    refill_branch_type   = '0;
  logic [191:0]  refill_branch_target = '0;
  logic          refill_ready;
  logic          snoop_valid          = 1'b0;
  logic [42:0]   snoop_line           = '0;
  logic [31:0]   snoop_mask           = '0;
  logic          snoop_ready;
  logic          scan_enable          = 1'b0;
  logic          test_mode            = 1'b0;
  logic [19:0]   scan_in              = '0;
  logic [19:0]   scan_out;

  btb_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fetch_valid          (fetch_valid),
    .fetch_address        (fetch_address),
    .fetch_ready          (fetch_ready),
    .predict_valid        (predict_valid),
    .predict_start        (predict_start),
    .predict_taken        (predict_taken),
    .predict_end          (predict_end),
    .predict_type         (predict_type),
    .predict_target       (predict_target),
    .predict_ready        (predict_ready),
    .refill_valid         (refill_valid),
    .refill_kind          (refill_kind),
    .refill_line          (refill_line),
    .refill_start         (refill_start),
    .refill_branch_valid  (refill_branch_valid),
    .refill_branch_end    (refill_branch_end),
    .refill_branch_split  (refill_branch_split),
    .refill_branch_type   (refill_branch_type),
    .refill_branch_target (refill_branch_target),
    .refill_ready         (refill_ready),
    .snoop_valid          (snoop_valid),
    .snoop_line           (snoop_line),
    .snoop_mask           (snoop_mask),
    .snoop_ready          (snoop_ready),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ===========================================================================
  // Clock, run options and watchdog
  // ===========================================================================

  // Edges a to a+2 of a reset still transfer
  localparam int OPEN_EDGES = 3;

  real   period_ns   = 1.111;
  string test_name   = "random";
  string phase_name  = "";
  string revision    = "base";
  int    seed        = 1;
  int    cycle_limit = 0;
  bit    final_rule  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase=%s", phase_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
  end

  always #(period_ns / 2.0) clk = ~clk;

  // Limits about half again the longest run seen for each test
  initial begin
    #(0.1);
    cycle_limit = (test_name == "workload") ? 60000 : (test_name == "refill") ? 40000 : (test_name == "random") ? 30000 : 15000;
    repeat (cycle_limit) @(posedge clk);
    $display("ERROR watchdog: no verdict after %0d cycles", cycle_limit);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Monitor
  // ===========================================================================

  btb_tb_scoreboard sb = new();

  bit     fetch_fire         = 1'b0;
  bit     refill_fire        = 1'b0;
  bit     snoop_fire         = 1'b0;
  bit     predict_fire       = 1'b0;
  int     reset_transfers    = 0;
  longint edge_count         = 0;
  longint last_record_edge   = -100;

  always @(posedge clk) begin
    port_sample_t port;
    port.rst_n         = rst_n;
    port.test_mode     = test_mode;
    port.fetch_valid   = fetch_valid;
    port.fetch_address = fetch_address;
    port.fetch_ready   = fetch_ready;
    port.predict_valid = predict_valid;
    port.prediction    = {predict_start, predict_taken, predict_end, predict_type, predict_target};
    port.predict_ready = predict_ready;
    port.refill_valid  = refill_valid;
    port.record        = {refill_kind, refill_line, refill_start, refill_branch_valid, refill_branch_end,
                          refill_branch_split, refill_branch_type, refill_branch_target};
    port.refill_ready  = refill_ready;
    port.snoop_valid   = snoop_valid;
    port.snoop_line    = snoop_line;
    port.snoop_mask    = snoop_mask;
    port.snoop_ready   = snoop_ready;

    edge_count++;
    fetch_fire   = fetch_valid && fetch_ready;
    refill_fire  = refill_valid && refill_ready;
    snoop_fire   = snoop_valid && snoop_ready;
    predict_fire = predict_valid && predict_ready;
    if (!rst_n && sb.reset_acted && (fetch_fire || refill_fire || snoop_fire || predict_fire)) begin
      reset_transfers++;
    end
    if (refill_fire) begin
      last_record_edge = edge_count;
    end
    sb.sample(port);
  end

  // Every output changes only at rising edges of clk, in reset as well
  realtime last_rise = 0.0;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  always @(fetch_ready, refill_ready, snoop_ready, predict_valid, predict_start, predict_taken, predict_end,
           predict_type, predict_target) begin
    if (sb.reset_acted && $realtime != last_rise) begin
      sb.fail($sformatf("outputs changed at %0.3f ns, between rising edges (rst_n %0b)", $realtime, rst_n));
    end
  end

  // ===========================================================================
  // predict_ready patterns
  // ===========================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_MANUAL} ready_mode_t;

  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 50;

  initial begin
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_HIGH:   predict_ready = 1'b1;
        READY_LOW:    predict_ready = 1'b0;
        READY_TOGGLE: predict_ready = !predict_ready;
        READY_RANDOM: predict_ready = ($urandom_range(99) < ready_percent);
        default: ;
      endcase
    end
  end

  // ===========================================================================
  // Records
  // ===========================================================================

  function automatic logic [42:0] line_of(logic [47:0] address);
    return address[47:5];
  endfunction

  function automatic refill_record_t new_record(logic [47:0] address, logic [4:0] start = 5'd0);
    refill_record_t record = '0;
    record.line  = line_of(address);
    record.start = start;
    return record;
  endfunction

  // Appends a branch at the first free index
  function automatic refill_record_t add_branch(refill_record_t record, logic [4:0] end_offset, logic split,
                                                logic [1:0] branch_type, logic [47:0] target);
    for (int index = 0; index < RECORD_SLOTS; index++) begin
      if (!record.branch_valid[index]) begin
        record.branch_valid[index]             = 1'b1;
        record.branch_end[5*index +: 5]        = end_offset;
        record.branch_split[index]             = split;
        record.branch_type[2*index +: 2]       = branch_type;
        record.branch_target[48*index +: 48]   = target;
        return record;
      end
    end
    $display("ERROR bench: record for line %011h is full", record.line);
    $display("BENCH FAIL");
    $finish;
    return record;
  endfunction

  function automatic refill_record_t config_record(logic [1:0] select, logic [31:0] data);
    refill_record_t record;
    record.kind                 = 1'b1;
    record.line                 = {$urandom(), $urandom()};
    record.line[1:0]            = select;
    record.start                = 5'($urandom());
    record.branch_valid         = 4'($urandom());
    record.branch_end           = 20'($urandom());
    record.branch_split         = 4'($urandom());
    record.branch_type          = 8'($urandom());
    record.branch_target        = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    record.branch_target[31:0]  = data;
    return record;
  endfunction

  // Targets with the same region pointer and other upper bits
  function automatic logic [47:0] alias_target(logic [47:0] target, logic [8:0] flip, logic [4:0] low);
    logic [24:0] upper = target[47:23];
    upper = upper ^ {7'd0, flip, flip};
    return {upper, target[22:5], low};
  endfunction

  // ===========================================================================
  // Drivers
  // ===========================================================================

  task automatic idle_refill_bus();
    {refill_kind, refill_line, refill_start, refill_branch_valid, refill_branch_end, refill_branch_split,
     refill_branch_type, refill_branch_target} = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                                  $urandom(), $urandom(), $urandom()};
  endtask

  task automatic send_record(refill_record_t record);
    {refill_kind, refill_line, refill_start, refill_branch_valid, refill_branch_end, refill_branch_split,
     refill_branch_type, refill_branch_target} = record;
    refill_valid = 1'b1;
    do @(negedge clk); while (!refill_fire);
    refill_valid = 1'b0;
    idle_refill_bus();
  endtask

  task automatic send_config(logic [1:0] select, logic [31:0] data);
    send_record(config_record(select, data));
  endtask

  task automatic send_snoop(logic [47:0] address, logic [31:0] mask);
    snoop_line  = line_of(address);
    snoop_mask  = mask;
    snoop_valid = 1'b1;
    do @(negedge clk); while (!snoop_fire);
    snoop_valid = 1'b0;
    snoop_line  = {$urandom(), $urandom()};
    snoop_mask  = $urandom();
  endtask

  task automatic restart(logic [47:0] address);
    fetch_address = address;
    fetch_valid   = 1'b1;
    do @(negedge clk); while (!fetch_fire);
    fetch_valid   = 1'b0;
    fetch_address = {$urandom(), $urandom()};
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_settled();
    do @(negedge clk); while (!sb.settled());
    wait_cycles(2);
  endtask

  task automatic wait_out_of_reset();
    do @(negedge clk); while (!fetch_ready);
  endtask

  // Cycle under way at a falling edge; cycle n ends at rising edge n
  function automatic longint this_cycle();
    return edge_count + 1;
  endfunction

  // Port cycle of the next prediction for a window, or -1 when none comes
  task automatic find_window(logic [47:0] window, output longint port_cycle, output prediction_t seen);
    port_cycle = -1;
    seen       = '0;
    for (int count = 0; count < 40 && port_cycle < 0; count++) begin
      if (predict_valid && predict_start == window) begin
        port_cycle = this_cycle();
        seen       = {predict_start, predict_taken, predict_end, predict_type, predict_target};
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic hold_reset(int cycles);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // Look at one window and let its stream run on briefly
  task automatic look(logic [47:0] window, int cycles = 12);
    restart(window);
    wait_cycles(cycles);
  endtask

  task automatic expect_taken(logic [47:0] window, logic [4:0] end_offset, logic [47:0] target);
    sb.expect_window(window, 1'b1, end_offset, target);
    look(window);
  endtask

  task automatic expect_fall_through(logic [47:0] window);
    sb.expect_window(window, 1'b0, 5'd0, window + 48'd32);
    look(window);
  endtask

  // A line that a snoop neither names nor follows loses its slots only in the base revision
  task automatic expect_outside_snoop(logic [47:0] window, logic [4:0] end_offset, logic [47:0] target);
    if (final_rule) begin
      expect_taken(window, end_offset, target);
    end else begin
      expect_fall_through(window);
    end
  endtask

  // Landing lines in sets with one index bit set or clear; each jumps to the next
  function automatic void pad_lines(ref logic [47:0] pads [$]);
    pads.delete();
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      pads.push_back(48'h0000_0D00_0000 + 48'(64 * (1 << bit_index)) + 48'(32 * (bit_index % 2)));
      pads.push_back(48'h0000_0D00_0000 + 48'(64 * (8'hff ^ (1 << bit_index))) + 48'(32 * ((bit_index + 1) % 2)));
    end
  endfunction

  task automatic install_pads(logic [47:0] pads [$]);
    foreach (pads[index]) begin
      send_record(add_branch(new_record(pads[index]), 5'd31, 1'b0, 2'(index),
                             pads[(index + 1) % pads.size()] + 48'((5 * index) % 32)));
    end
  endtask

  // Lines of other tags take the lower ways, so the next line of this set lands in the given way
  task automatic fill_below(logic [47:0] address, int way, logic [47:0] pads [$]);
    for (int filler = 0; filler < way; filler++) begin
      send_record(add_branch(new_record(address + 48'(filler + 1) * 48'h0100_0000), 5'd31, 1'b0, 2'd0, pads[filler]));
    end
  endtask

  // ===========================================================================
  // Programs
  // ===========================================================================

  // Random line contents: plain branches in end order, then at most one split branch
  function automatic refill_record_t random_record(logic [47:0] address, logic [47:0] targets [$],
                                                   int max_branches, bit allow_split, bit with_exit = 1'b0);
    refill_record_t record = new_record(address, ($urandom_range(3) == 0) ? 5'($urandom()) : 5'd0);
    int             count  = $urandom_range(max_branches);
    logic [4:0]     offset = record.start;
    for (int branch = 0; branch < count; branch++) begin
      bit          split  = allow_split && ($urandom_range(4) == 0);
      logic [47:0] target = targets[$urandom_range(targets.size() - 1)];
      target[4:0] = 5'($urandom());
      if (split) begin
        record = add_branch(record, 5'($urandom()), 1'b1, 2'($urandom()), target);
        break;
      end
      if (offset > 5'd30 || (with_exit && branch == RECORD_SLOTS - 1)) begin
        break;
      end
      offset = offset + 5'($urandom_range(1, 31 - int'(offset)));
      record = add_branch(record, offset, 1'b0, 2'($urandom()), target);
    end

    // A branch at byte 31 is in every window that starts in the line
    if (with_exit && record.branch_valid != 4'hf && !(|(record.branch_valid & record.branch_split))) begin
      logic [47:0] target = targets[$urandom_range(targets.size() - 1)];
      target[4:0] = 5'($urandom());
      record = add_branch(record, 5'd31, 1'b0, 2'($urandom()), target);
    end

    // Some records repeat an end offset or break the key order
    if (record.branch_valid[1] && $urandom_range(7) == 0) begin
      record.branch_end[9:5] = record.branch_end[4:0];
    end
    if ($urandom_range(4) == 0) begin
      record = shuffle_branches(record);
    end
    return record;
  endfunction

  function automatic refill_record_t shuffle_branches(refill_record_t record);
    refill_record_t shuffled = record;
    int             order [4] = '{0, 1, 2, 3};
    order.shuffle();
    for (int index = 0; index < RECORD_SLOTS; index++) begin
      shuffled.branch_valid[index]           = record.branch_valid[order[index]];
      shuffled.branch_end[5*index +: 5]      = record.branch_end[5*order[index] +: 5];
      shuffled.branch_split[index]           = record.branch_split[order[index]];
      shuffled.branch_type[2*index +: 2]     = record.branch_type[2*order[index] +: 2];
      shuffled.branch_target[48*index +: 48] = record.branch_target[48*order[index] +: 48];
    end
    return shuffled;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Workload: fill, then a long quiet window, then idle
  // ---------------------------------------------------------------------------

  // Four regions of 512 lines fill every way of every set
  function automatic logic [47:0] region_line(int region, int line);
    logic [47:0] region_base [4];
    region_base[0] = 48'h0000_0040_0000;
    region_base[1] = 48'h0001_2380_0000;
    region_base[2] = 48'h3C00_0AC0_0000;
    region_base[3] = 48'hC000_7F40_0000;
    return region_base[(region + line / 512) % 4] + 48'(32 * (line % 512));
  endfunction

  // End offsets of the four branches of a sweep line
  function automatic int sweep_end(int line, int branch);
    int first  = line % 8;
    int second = first + 1 + (line / 8) % 8;
    int third  = second + 1 + (line / 64) % 8;
    case (branch)
      0:       return first;
      1:       return second;
      2:       return third;
      default: return third + 1 + (7 * line) % (31 - third);
    endcase
  endfunction

  function automatic int sweep_entry(int line);
    return (line % 2 == 1) ? sweep_end(line, 0) : 0;
  endfunction

  // Lines hold one to four branches. Of two sets one index bit apart, the later filled one
  // mostly holds fewer, so a write that also opens the other set's group clears some of its bits.
  function automatic int sweep_branches(int region, int line);
    return RECORD_SLOTS - ($countones(line) + region) % RECORD_SLOTS;
  endfunction

  // Every branch of a line leads to the window that starts just after it
  function automatic refill_record_t sweep_record(int region, int line);
    refill_record_t record   = new_record(region_line(region, line));
    int             branches = sweep_branches(region, line);
    for (int branch = 0; branch < branches; branch++) begin
      logic [47:0] target;
      if (branch < branches - 1) begin
        target = region_line(region, line) + 48'(sweep_end(line, branch) + 1);
      end else begin
        target = region_line(region, line + 1) + 48'(sweep_entry((line + 1) % 512));
      end
      record = add_branch(record, 5'(sweep_end(line, branch)), 1'b0, 2'(line + branch), target);
    end
    return record;
  endfunction

  task automatic test_workload();
    logic [47:0] targets [$];
    int          pass_length = 0;
    real         full_start;
    real         full_end;
    real         idle_start;
    real         idle_end;

    for (int index = 0; index < 64; index++) begin
      targets.push_back(region_line(index % 4, $urandom_range(511)));
    end

    // Configuration and snoops ahead of the fill
    send_config(REG_CONTROL, 32'h3);
    send_config(REG_WAY_ENABLE, 32'hf);
    send_config(2'd3, 32'hffff_ffff);
    for (int index = 0; index < 40; index++) begin
      send_record(random_record(targets[index], targets, 3, 1));
    end
    restart(targets[0]);
    fork
      send_snoop(targets[1], 32'h0000_0100);
      send_config(REG_FLUSH, 32'h1);
    join
    wait_cycles(60);
    send_snoop(targets[2], 32'hffff_ffff);
    send_config(REG_CONTROL, 32'h3);
    wait_settled();

    // Fill
    for (int region = 0; region < 4; region++) begin
      for (int line = 0; line < 512; line++) begin
        send_record(sweep_record(region, line));
        pass_length += sweep_branches(region, line);
      end
    end
    wait_settled();

    // Busy window: one pass over every branch of the table, with no other traffic
    restart(region_line(0, 0));
    sb.open_window();
    full_start = $realtime;
    while (sb.window_predictions < pass_length) begin
      wait_cycles(1);
    end
    sb.close_window();
    full_end = $realtime;
    if (!sb.quiet_stream()) begin
      sb.fail("workload window was disturbed");
    end
    $display("FIGURE workload_cycles %0d", sb.window_last - sb.window_first + 1);
    $display("FIGURE workload_predictions %0d", sb.window_predictions);
    $display("FIGURE workload_taken %0d", sb.window_taken);
    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);

    // Every valid bit is clear after a reset
    hold_reset(10);
    wait_out_of_reset();
    for (int region = 0; region < 4; region++) begin
      restart(region_line(region, 0));
      wait_cycles(2 * SETS + 8);
    end

    // Idle: a reset ends the stream and empties the queue
    hold_reset(10);
    wait_out_of_reset();
    wait_cycles(20);
    idle_start = $realtime;
    for (int count = 0; count < 300; count++) begin
      wait_cycles(1);
      if (predict_valid) begin
        sb.fail("prediction in the idle window");
      end
    end
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // ---------------------------------------------------------------------------
  // Reset while idle, in traffic and in a refill
  // ---------------------------------------------------------------------------

  // Requests wait at every interface once the ports have closed, and transfer at the fifth edge
  task automatic reset_with_requests(logic [47:0] window, refill_record_t record, logic [47:0] snoop_address,
                                     int cycles);
    rst_n = 1'b0;
    wait_cycles(OPEN_EDGES);
    fork
      restart(window);
      send_record(record);
      send_snoop(snoop_address, 32'h1);
      begin
        wait_cycles(cycles);
        rst_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Reset between clock edges under traffic
  // ---------------------------------------------------------------------------

  bit traffic_on = 1'b0;

  // Random requests on every interface, each held until it transfers
  task automatic random_traffic(logic [47:0] lines [$]);
    while (traffic_on) begin
      @(negedge clk);
      if (!fetch_valid || fetch_fire) begin
        fetch_valid   = traffic_on && $urandom_range(7) == 0;
        fetch_address = lines[$urandom_range(lines.size() - 1)] + 48'($urandom_range(31));
      end
      if (!refill_valid || refill_fire) begin
        refill_record_t record;
        case ($urandom_range(9))
          0:       record = config_record(REG_CONTROL, {$urandom(), 1'b1});
          1:       record = config_record(REG_FLUSH, 32'h1);
          default: record = random_record(lines[$urandom_range(lines.size() - 1)], lines, 3, 1, 1'b1);
        endcase
        {refill_kind, refill_line, refill_start, refill_branch_valid, refill_branch_end, refill_branch_split,
         refill_branch_type, refill_branch_target} = record;
        refill_valid = traffic_on && $urandom_range(2) == 0;
      end
      // A snoop goes only to an open port and not within four cycles after a record, whose
      // probe can wait for the region writes of the one before
      if (!snoop_valid || snoop_fire) begin
        snoop_valid = traffic_on && snoop_ready && edge_count - last_record_edge >= 4 && $urandom_range(9) == 0;
        snoop_line  = line_of(lines[$urandom_range(lines.size() - 1)]);
        snoop_mask  = $urandom();
      end
      predict_ready = $urandom_range(3) != 0;
    end
  endtask

  task automatic reset_in_traffic();
    logic [47:0] lines [$];
    logic [47:0] fresh     = 48'h0000_5560_0000;
    logic [47:0] far       = 48'h0000_7780_0000;
    real         sixteenth = period_ns / 16.0;

    for (int line = 0; line < 8; line++) begin
      lines.push_back(48'h0000_5550_1000 + 48'(32 * line));
    end
    ready_mode = READY_MANUAL;

    for (int trial = 0; trial < 16; trial++) begin
      longint      release_edge;
      bit          stale_line [8];
      logic [47:0] window = fresh + 48'(64 * trial);

      // Known lines before the reset; prediction is off in every other trial
      foreach (lines[index]) begin
        send_record(add_branch(new_record(lines[index]), 5'(index + 3), 1'b0, 2'd1, lines[(index + 1) % 8]));
      end
      if (trial % 2 == 1) begin
        send_config(REG_CONTROL, 32'h2);
      end
      wait_settled();
      restart(lines[trial % 8]);

      // rst_n falls inside a cycle, at one of eight phases, while requests transfer
      traffic_on = 1'b1;
      fork
        random_traffic(lines);
      join_none
      wait_cycles(8 + (5 * trial) % 23);
      #(sixteenth * (2 * (trial % 8) + 1));
      rst_n = 1'b0;
      wait_cycles(OPEN_EDGES + 1);
      traffic_on = 1'b0;
      wait_cycles(1);

      // Idle ports get requests that must transfer at the fifth edge after the release
      if (!fetch_valid) begin
        fetch_address = window;
        fetch_valid   = 1'b1;
      end
      if (!refill_valid) begin
        {refill_kind, refill_line, refill_start, refill_branch_valid, refill_branch_end, refill_branch_split,
         refill_branch_type, refill_branch_target} = add_branch(new_record(window), 5'd9, 1'b0, 2'd2, far);
        refill_valid = 1'b1;
      end
      if (!snoop_valid) begin
        snoop_line  = line_of(far);
        snoop_mask  = 32'h1;
        snoop_valid = 1'b1;
      end
      foreach (stale_line[index]) begin
        stale_line[index] = 1'b1;
      end
      wait_cycles(4 + trial % 5);
      #(sixteenth * (2 * ((3 * trial) % 8) + 1));
      rst_n = 1'b1;
      release_edge = edge_count + 5;
      while (edge_count < release_edge) begin
        @(negedge clk);
      end
      if (!(fetch_fire && refill_fire && snoop_fire)) begin
        sb.fail($sformatf("requests did not all transfer at the fifth edge after the release (%0b%0b%0b)",
                          fetch_fire, refill_fire, snoop_fire));
      end

      // A record still waiting from the traffic lands after the reset
      if (!refill_kind) begin
        foreach (lines[index]) begin
          if (line_of(lines[index]) == refill_line) begin
            stale_line[index] = 1'b0;
          end
        end
      end
      fetch_valid   = 1'b0;
      refill_valid  = 1'b0;
      snoop_valid   = 1'b0;
      predict_ready = 1'b1;

      // The reset cleared the table and CONTROL, and discarded what was staged
      send_record(add_branch(new_record(window), 5'd9, 1'b0, 2'd2, far));
      wait_settled();
      expect_taken(window, 5'd9, far);
      foreach (lines[index]) begin
        if (stale_line[index]) begin
          expect_fall_through(lines[index]);
        end
      end
    end
    ready_mode = READY_HIGH;
    $display("PHASE reset_in_traffic: %0d transfers at edges a to a+2 of the resets", reset_transfers);
    if (reset_transfers == 0) begin
      sb.fail("no transfer was made at an open edge of a reset");
    end
  endtask

  task automatic test_reset();
    logic [47:0] base = 48'h0000_5550_0000;
    logic [47:0] far  = 48'h0000_7770_0040;

    // Idle reset with a request at every interface
    send_record(add_branch(new_record(base), 5'd10, 1'b0, 2'd1, far));
    wait_settled();
    expect_taken(base, 5'd10, far);
    reset_with_requests(base, add_branch(new_record(base + 48'd64), 5'd5, 1'b0, 2'd2, far + 48'd7),
                        base + 48'd64, 10);
    sb.expect_window(base + 48'd32, 1'b0, 5'd0, base + 48'd64);
    wait_cycles(30);
    expect_taken(base + 48'd64, 5'd5, far + 48'd7);
    expect_fall_through(base);

    // Reset in traffic, with a full queue and a staged snoop; the record stream waits through it
    for (int line = 0; line < 16; line++) begin
      send_record(add_branch(new_record(base + 48'(32 * line)), 5'(line + 8), 1'b0, 2'(line), base + 48'(32 * (line + 3) + 4)));
    end
    wait_settled();
    ready_mode = READY_RANDOM;
    restart(base);
    fork
      for (int line = 16; line < 24; line++) begin
        send_record(add_branch(new_record(base + 48'(32 * line)), 5'd20, 1'b0, 2'd1, base));
      end
      begin
        wait_cycles(9);
        send_snoop(base, 32'h10);
        wait_cycles(3);
        ready_mode = READY_LOW;
        wait_cycles(20);
        rst_n = 1'b0;
        fork
          restart(base + 48'd96);
          send_snoop(base + 48'd64, 32'h1);
          begin
            wait_cycles(8);
            rst_n = 1'b1;
          end
        join
        ready_mode = READY_HIGH;
      end
    join
    wait_settled();
    expect_fall_through(base);

    // Reset at each cycle of a refill, from acceptance to past the write, with a restart waiting
    for (int delay = 0; delay < 10; delay++) begin
      logic [47:0] window = base + 48'(32 * (40 + 2 * delay));
      restart(base + 48'd32 * 100);
      fork
        send_record(add_branch(new_record(window), 5'd3, 1'b0, 2'd0, far));
        begin
          wait_cycles(delay + 1);
          rst_n = 1'b0;
          wait_cycles(OPEN_EDGES);
          sb.expect_window(window, 1'b0, 5'd0, window + 48'd32);
          fork
            restart(window);
            begin
              wait_cycles(8 + delay % 3);
              rst_n = 1'b1;
            end
          join
        end
      join
      wait_cycles(12);
      send_record(add_branch(new_record(window), 5'd4, 1'b0, 2'd0, far + 48'd1));
      wait_settled();
      expect_taken(window, 5'd4, far + 48'd1);
    end

    // Test mode takes the reset straight from the pin
    test_mode = 1'b1;
    hold_reset(8);
    wait_out_of_reset();
    send_record(add_branch(new_record(base), 5'd12, 1'b0, 2'd3, far + 48'd2));
    wait_settled();
    expect_taken(base, 5'd12, far + 48'd2);
    hold_reset(8);
    wait_out_of_reset();
    test_mode = 1'b0;
    hold_reset(12);
    wait_out_of_reset();
    expect_fall_through(base);
    reset_in_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Restart latency at every offset around a refill
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    logic [47:0] base = 48'h0000_0123_4000;
    logic [47:0] far  = 48'h0000_0999_0000;

    for (int line = 0; line < 8; line++) begin
      send_record(add_branch(new_record(base + 48'(32 * line)), 5'(3 * line + 2), 1'b0, 2'(line), base + 48'(32 * ((line + 2) % 8) + line)));
    end
    wait_settled();

    // Restarts from two cycles ahead of a record to well past its write
    for (int offset = -2; offset < 14; offset++) begin
      logic [47:0]    window = base + 48'(32 * (64 + offset));
      refill_record_t record = add_branch(new_record(window), 5'd6, 1'b0, 2'd2, far + 48'(offset + 2));
      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          send_record(record);
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          restart(window);
        end
      join
      wait_cycles(20);
      restart(window);
      wait_cycles(10);
    end

    // The same with the record waiting at the port behind another one
    for (int offset = 0; offset < 12; offset++) begin
      logic [47:0]    window = base + 48'(32 * (96 + offset));
      refill_record_t record = add_branch(new_record(window), 5'd6, 1'b0, 2'd1, far + 48'(offset + 32));
      send_record(add_branch(new_record(base + 48'(32 * (120 + offset))), 5'd9, 1'b0, 2'd0, far));
      fork
        send_record(record);
        begin
          wait_cycles(offset + 3);
          restart(window);
        end
      join
      wait_cycles(20);
    end

    // Record and configuration traffic back to back under restarts
    ready_mode = READY_TOGGLE;
    fork
      for (int count = 0; count < 12; count++) begin
        send_record(add_branch(new_record(base + 48'(32 * (80 + count))), 5'(count), 1'b0, 2'd1, base));
        send_config(REG_CONTROL, 32'h3);
      end
      for (int count = 0; count < 30; count++) begin
        restart(base + 48'(32 * (count % 8)));
        wait_cycles(count % 9);
      end
    join
    ready_mode = READY_HIGH;

    // Back to back restarts and a snoop waiting under them
    restart(base);
    restart(base + 48'd32);
    wait_cycles(3);
    fork
      send_snoop(base, 32'h3);
      for (int count = 0; count < 10; count++) begin
        restart(base + 48'(32 * count));
      end
    join
    wait_cycles(20);
    ready_mode = READY_LOW;
    restart(base + 48'd64);
    wait_cycles(15);
    restart(base);
    wait_cycles(15);
    ready_mode = READY_HIGH;
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Output queue under backpressure
  // ---------------------------------------------------------------------------

  task automatic queue_phase();
    logic [47:0] base = 48'h0000_2468_0000;
    ready_mode = READY_MANUAL;
    predict_ready = 1'b0;
    restart(base);
    for (int round = 0; round < 3; round++) begin
      predict_ready = 1'b0;
      wait_cycles(60);
      predict_ready = 1'b1;
      wait_cycles(10);
    end
    predict_ready = 1'b0;
    restart(base + 48'd96);
    wait_cycles(45);
    predict_ready = 1'b1;
    wait_cycles(3);
    predict_ready = 1'b0;
    wait_cycles(5);
    predict_ready = 1'b1;
    wait_cycles(10);

    ready_mode = READY_TOGGLE;
    restart(base + 48'd32);
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_cycles(300);
    ready_percent = 85;
    restart(base + 48'd160);
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_cycles(50);
  endtask

  // Lines of mixed taken and sequential windows
  task automatic install_queue_lines();
    logic [47:0] base = 48'h0000_2468_0000;
    for (int line = 0; line < 24; line++) begin
      refill_record_t record = new_record(base + 48'(32 * line));
      if (line % 3 != 1) begin
        record = add_branch(record, 5'((7 * line) % 32), 1'b0, 2'(line), base + 48'(32 * ((line * 5 + 3) % 24) + (line % 32)));
      end
      send_record(record);
    end
    wait_settled();
  endtask

  // ---------------------------------------------------------------------------
  // Restart against a full queue and lookups in flight
  // ---------------------------------------------------------------------------

  task automatic restart_against_queue();
    logic [47:0] base      = 48'h0000_2468_0000;
    int          old_edges = 0;
    int          dropped   = 0;

    install_queue_lines();
    ready_mode = READY_MANUAL;
    for (int variant = 0; variant < 3; variant++) begin
      for (int hold = 0; hold < 16; hold++) begin
        logic [47:0] old_start = base + 48'(32 * ((hold + 5 * variant) % 24) + hold % 7);
        logic [47:0] new_start;
        longint      handshake;
        longint      first_cycle;
        bit          held_old;

        // Old stream with predict_ready low
        predict_ready = 1'b0;
        restart(old_start);
        wait_cycles(hold);

        // Same address as the old stream, the window held at the port, or another line
        case (variant)
          0:       new_start = old_start;
          1:       new_start = predict_valid ? predict_start : old_start;
          default: new_start = base + 48'(32 * ((7 * hold + 3) % 24) + 48'(hold % 3));
        endcase
        held_old      = predict_valid;
        predict_ready = hold[0];
        fetch_address = new_start;
        fetch_valid   = 1'b1;
        @(negedge clk);
        fetch_valid   = 1'b0;
        handshake     = edge_count;
        old_edges    += predict_fire;
        dropped      += held_old && !predict_fire;
        predict_ready = (hold % 3 != 0);

        // Nothing reaches the port before the new stream's first window
        first_cycle = -1;
        for (int count = 0; count < 12 && first_cycle < 0; count++) begin
          if (predict_valid) begin
            first_cycle = this_cycle();
          end else begin
            @(negedge clk);
          end
        end
        if (first_cycle < handshake + 6 || first_cycle > handshake + 7 || predict_start !== new_start) begin
          sb.fail($sformatf("restart at edge %0d to %012h: first prediction %012h in cycle %0d", handshake,
                            new_start, predict_start, first_cycle));
        end
        wait_cycles(4 + hold % 5);
        predict_ready = 1'b1;
        wait_cycles(6);
      end
    end
    ready_mode = READY_HIGH;
    $display("PHASE restart_against_queue: %0d old predictions taken at the handshake, %0d dropped there",
             old_edges, dropped);
    if (old_edges == 0 || dropped == 0) begin
      sb.fail("the handshake edge never carried both a transfer and a drop");
    end
  endtask

  task automatic test_queue();
    install_queue_lines();
    queue_phase();

    // The same with clock gating off
    send_config(REG_CONTROL, 32'h1);
    wait_settled();
    queue_phase();
    send_config(REG_CONTROL, 32'h3);
    wait_settled();
    restart_against_queue();
  endtask

  // ---------------------------------------------------------------------------
  // Refill merge, way choice and drop
  // ---------------------------------------------------------------------------

  task automatic test_refill();
    logic [47:0] base   = 48'h0000_0ABC_4000;
    logic [47:0] far    = 48'h0000_0DEF_0000;
    logic [47:0] line_a = base;
    logic [47:0] line_b = base + 48'd256;
    logic [47:0] set_x  = 48'h0000_0000_1840;
    logic [47:0] loop_base = 48'h0000_0F00_0000;
    refill_record_t record;

    // Hit keeps slots below refill_start, compaction keeps the first four
    record = new_record(line_a);
    record = add_branch(record, 5'd3, 1'b0, 2'd0, far + 48'h01);
    record = add_branch(record, 5'd9, 1'b0, 2'd1, far + 48'h02);
    record = add_branch(record, 5'd15, 1'b0, 2'd2, far + 48'h03);
    send_record(record);
    record = new_record(line_a, 5'd10);
    record = add_branch(record, 5'd20, 1'b0, 2'd3, far + 48'h04);
    record = add_branch(record, 5'd25, 1'b0, 2'd0, far + 48'h05);
    record = add_branch(record, 5'd28, 1'b0, 2'd1, far + 48'h06);
    send_record(record);
    wait_settled();
    expect_taken(line_a, 5'd3, far + 48'h01);
    expect_taken(line_a + 48'd4, 5'd9, far + 48'h02);
    expect_taken(line_a + 48'd10, 5'd20, far + 48'h04);
    expect_taken(line_a + 48'd21, 5'd25, far + 48'h05);
    expect_fall_through(line_a + 48'd26);

    // A repeated split branch is not kept ahead of the record
    record = new_record(line_b);
    record = add_branch(record, 5'd2, 1'b0, 2'd0, far + 48'h11);
    record = add_branch(record, 5'd3, 1'b1, 2'd1, far + 48'h12);
    send_record(record);
    record = new_record(line_b, 5'd10);
    record = add_branch(record, 5'd12, 1'b0, 2'd2, far + 48'h13);
    record = add_branch(record, 5'd20, 1'b0, 2'd3, far + 48'h14);
    record = add_branch(record, 5'd25, 1'b0, 2'd0, far + 48'h15);
    record = add_branch(record, 5'd3, 1'b1, 2'd1, far + 48'h12);
    send_record(record);
    wait_settled();
    expect_taken(line_b + 48'd21, 5'd25, far + 48'h15);
    expect_taken(line_b, 5'd2, far + 48'h11);
    expect_fall_through(line_b + 48'd26);

    // Branches out of key order and a gap in branch_valid are stored as given
    record = new_record(line_b + 48'd64);
    record.branch_valid          = 4'b1010;
    record.branch_end            = {5'd4, 5'd0, 5'd19, 5'd0};
    record.branch_split          = 4'b0000;
    record.branch_type           = {2'd2, 2'd0, 2'd1, 2'd0};
    record.branch_target[191:96] = {far + 48'h21, 48'h0};
    record.branch_target[95:0]   = {far + 48'h22, 48'h0};
    send_record(record);
    wait_settled();
    expect_taken(line_b + 48'd64, 5'd4, far + 48'h21);
    expect_taken(line_b + 48'd69, 5'd19, far + 48'h22);

    // Four lines of one set fill the ways; refills with refill_start above 0 then evict in turn
    for (int way = 0; way < 4; way++) begin
      record = new_record(set_x + 48'(way) * 48'h4000);
      record = add_branch(record, 5'd3, 1'b0, 2'(way), far + 48'(32 * way));
      record = add_branch(record, 5'd7, 1'b0, 2'(way), far + 48'(32 * way + 1));
      send_record(record);
    end
    for (int victim = 0; victim < 5; victim++) begin
      logic [47:0] line = set_x + 48'(4 + victim) * 48'h4000;
      send_record(add_branch(new_record(line, 5'd10), 5'd20, 1'b0, 2'd1, far + 48'(256 + victim)));
      wait_settled();
      expect_taken(line, 5'd20, far + 48'(256 + victim));
      if (victim < 4) begin
        expect_fall_through(set_x + 48'(victim) * 48'h4000);
      end
    end
    expect_taken(set_x + 48'(5) * 48'h4000, 5'd20, far + 48'(257));

    // Victim among enabled ways only
    send_config(REG_WAY_ENABLE, 32'b1010);
    for (int victim = 0; victim < 4; victim++) begin
      send_record(add_branch(new_record(set_x + 48'(16 + victim) * 48'h4000), 5'd1, 1'b0, 2'd2, far + 48'(512 + victim)));
    end
    wait_settled();
    expect_taken(set_x + 48'(19) * 48'h4000, 5'd1, far + 48'(515));
    expect_fall_through(set_x + 48'(16) * 48'h4000);
    send_config(REG_WAY_ENABLE, 32'b1111);
    wait_settled();
    expect_fall_through(set_x + 48'(6) * 48'h4000);

    // Every way disabled drops the record, lookups hit nothing, and the ways lose their lines
    send_config(REG_WAY_ENABLE, 32'b0000);
    send_record(add_branch(new_record(line_a + 48'd32), 5'd1, 1'b0, 2'd0, far));
    send_record(add_branch(new_record(line_a, 5'd0), 5'd1, 1'b0, 2'd0, far));
    wait_settled();
    expect_fall_through(line_a);
    send_config(REG_WAY_ENABLE, 32'b1111);
    wait_settled();
    expect_fall_through(line_a + 48'd32);
    expect_fall_through(line_a);

    // Flush, way 0 off, then eight lines in separate sets form a loop
    send_config(REG_FLUSH, 32'h1);
    send_config(REG_WAY_ENABLE, 32'b1110);
    for (int line = 0; line < 8; line++) begin
      logic [47:0] here = loop_base + 48'(line) * 48'h260;
      logic [47:0] next = loop_base + 48'((line + 1) % 8) * 48'h260 + 48'((5 * line) % 31);
      send_record(add_branch(new_record(here), 5'd31, 1'b0, 2'(line), next));
    end
    wait_settled();
    for (int line = 0; line < 8; line++) begin
      logic [47:0] here = loop_base + 48'(line) * 48'h260 + 48'(line == 0 ? 0 : (5 * (line - 1)) % 31);
      logic [47:0] next = loop_base + 48'((line + 1) % 8) * 48'h260 + 48'((5 * line) % 31);
      sb.expect_window(here, 1'b1, 5'd31, next);
    end
    look(loop_base, 40);
    expect_fall_through(line_a);

    // A way disabled while it holds the line loses it, and the refill lands in another way
    send_config(REG_WAY_ENABLE, 32'b1101);
    send_record(add_branch(new_record(loop_base), 5'd31, 1'b0, 2'd3, far + 48'h777));
    send_config(REG_WAY_ENABLE, 32'b1111);
    wait_settled();
    expect_taken(loop_base, 5'd31, far + 48'h777);
    send_record(add_branch(new_record(loop_base, 5'd5), 5'd9, 1'b0, 2'd1, far + 48'h778));
    wait_settled();
    expect_taken(loop_base, 5'd9, far + 48'h778);

    // Merge in every way, with lookups running between probe and write
    for (int way = 0; way < WAYS; way++) begin
      merge_in_way(way);
    end
    way_reenable();
    valid_sweep();
    merge_gaps();
  endtask

  // ---------------------------------------------------------------------------
  // Gaps in branch_valid behind kept slots
  // ---------------------------------------------------------------------------

  // Every branch_valid pattern is merged behind none to three kept slots. An
  // absent branch carries ones in every field, so any of it that reached the
  // line would change a prediction. Each slot leads to the byte after it, so
  // one restart walks the whole line.
  task automatic merge_gaps();
    logic [47:0] base  = 48'h0000_0B80_0000;
    logic [47:0] spare = 48'h0000_0BC0_0000;
    int          lines = 0;

    send_config(REG_WAY_ENABLE, 32'hf);
    send_config(REG_FLUSH, 32'h1);
    for (int kept = 0; kept < SLOTS; kept++) begin
      for (int pattern = 1; pattern < 16; pattern++) begin
        logic [47:0]    line   = base + 48'(64 * (16 * kept + pattern));
        refill_record_t first  = new_record(line);
        refill_record_t second = new_record(line, 5'd8);

        // Kept slots end at 1, 3 and 5, and the slot at 30 lies above refill_start
        for (int slot = 0; slot < kept; slot++) begin
          first = add_branch(first, 5'(2 * slot + 1), 1'b0, 2'(slot), line + 48'(2 * slot + 2));
        end
        first = add_branch(first, 5'd30, 1'b0, 2'd3, spare);

        for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
          logic [4:0] end_offset = 5'(9 + 5 * branch);
          second.branch_valid[branch]           = pattern[branch];
          second.branch_end[5*branch +: 5]      = pattern[branch] ? end_offset : 5'd31;
          second.branch_split[branch]           = !pattern[branch];
          second.branch_type[2*branch +: 2]     = pattern[branch] ? 2'(branch) : 2'd3;
          second.branch_target[48*branch +: 48] = pattern[branch] ? line + 48'(end_offset + 1) : '1;
        end

        send_record(first);
        send_record(second);
        wait_settled();
        look(line, 24);
        restart(spare);
        lines++;
      end
    end
    wait_settled();
    $display("PHASE merge_gaps: %0d lines in way 0", lines);
  endtask

  // ---------------------------------------------------------------------------
  // Way disabled and enabled again around a refill
  // ---------------------------------------------------------------------------

  task automatic way_reenable();
    logic [47:0] line = 48'h0000_0C0C_0080;
    logic [47:0] far  = 48'h0000_0D0D_0000;

    for (int way = 0; way < WAYS; way++) begin
      logic [47:0] target = far + 48'(64 * way);

      // Lines of other tags take the ways below, so L lands in this way
      send_config(REG_WAY_ENABLE, 32'hf);
      send_config(REG_FLUSH, 32'h1);
      for (int filler = 0; filler < way; filler++) begin
        send_record(add_branch(new_record(line + 48'(filler + 1) * 48'h4000), 5'd31, 1'b0, 2'd0, far + 48'h1000));
      end
      send_record(add_branch(new_record(line), 5'd5, 1'b0, 2'd1, target + 48'd1));
      wait_settled();
      expect_taken(line, 5'd5, target + 48'd1);

      // With the way off, the refill installs L in another way
      send_config(REG_WAY_ENABLE, 32'hf & ~(32'd1 << way));
      send_record(add_branch(new_record(line), 5'd12, 1'b0, 2'd2, target + 48'd2));
      wait_settled();
      expect_taken(line, 5'd12, target + 48'd2);

      // Enabled again, the way holds nothing of L
      send_config(REG_WAY_ENABLE, 32'hf);
      wait_settled();
      expect_taken(line, 5'd12, target + 48'd2);
      expect_taken(line + 48'd3, 5'd12, target + 48'd2);
      expect_fall_through(line + 48'd13);

      // A corrective refill replaces the line in the one way that holds it
      send_record(add_branch(new_record(line), 5'd7, 1'b0, 2'd3, target + 48'd3));
      wait_settled();
      expect_taken(line, 5'd7, target + 48'd3);
      expect_fall_through(line + 48'd8);
    end
    $display("PHASE way_reenable: done in %0d ways", WAYS);
  endtask

  // Restart at a window, then return the stream to the landing lines
  task automatic observe(logic [47:0] window, bit taken, logic [4:0] end_offset, logic [47:0] target,
                         logic [47:0] pad);
    sb.expect_window(window, taken, end_offset, taken ? target : window + 48'd32);
    look(window);
    restart(pad);
  endtask

  // Each refill_start bit decides which slots a hit keeps
  task automatic merge_in_way(int way);
    logic [47:0]    pads [$];
    logic [47:0]    line  = 48'h0000_0B00_0140 + 48'(way) * 48'h2E0;
    logic [47:0]    split_line = line + 48'h100;
    logic [47:0]    far   = 48'h0000_0777_0000 + 48'(way) * 48'h100;
    refill_record_t record;

    pad_lines(pads);
    send_config(REG_FLUSH, 32'h1);
    install_pads(pads);
    fill_below(line, way, pads);
    fill_below(split_line, way, pads);
    restart(pads[0]);

    record = new_record(line);
    record = add_branch(record, 5'd1, 1'b0, 2'd0, far + 48'h01);
    record = add_branch(record, 5'd3, 1'b0, 2'd1, far + 48'h03);
    record = add_branch(record, 5'd7, 1'b0, 2'd2, far + 48'h07);
    record = add_branch(record, 5'd15, 1'b0, 2'd3, far + 48'h0f);
    send_record(record);
    wait_settled();
    observe(line, 1'b1, 5'd1, far + 48'h01, pads[0]);

    send_record(add_branch(new_record(line, 5'd16), 5'd20, 1'b0, 2'd0, far + 48'h14));
    wait_settled();
    observe(line + 48'd16, 1'b0, 5'd0, '0, pads[0]);
    observe(line + 48'd8, 1'b1, 5'd15, far + 48'h0f, pads[0]);

    send_record(add_branch(add_branch(new_record(line, 5'd8), 5'd10, 1'b0, 2'd1, far + 48'h0a), 5'd30, 1'b0, 2'd2, far + 48'h1e));
    wait_settled();
    observe(line + 48'd8, 1'b1, 5'd10, far + 48'h0a, pads[0]);
    observe(line, 1'b1, 5'd1, far + 48'h01, pads[0]);

    send_record(add_branch(new_record(line, 5'd4), 5'd5, 1'b0, 2'd3, far + 48'h05));
    wait_settled();
    observe(line + 48'd4, 1'b1, 5'd5, far + 48'h05, pads[0]);
    observe(line + 48'd2, 1'b1, 5'd3, far + 48'h03, pads[0]);

    send_record(add_branch(add_branch(new_record(line, 5'd2), 5'd2, 1'b0, 2'd0, far + 48'h02), 5'd31, 1'b0, 2'd1, far + 48'h1f));
    wait_settled();
    observe(line, 1'b1, 5'd1, far + 48'h01, pads[0]);
    observe(line + 48'd3, 1'b1, 5'd31, far + 48'h1f, pads[0]);

    send_record(add_branch(new_record(line, 5'd1), 5'd4, 1'b0, 2'd2, far + 48'h04));
    wait_settled();
    observe(line, 1'b1, 5'd4, far + 48'h04, pads[0]);

    send_record(add_branch(new_record(line, 5'd0), 5'd6, 1'b0, 2'd3, far + 48'h06));
    send_record(new_record(line, 5'd31));
    wait_settled();
    observe(line, 1'b1, 5'd6, far + 48'h06, pads[0]);

    // Random hits with ends near refill_start; each branch leads to the byte after it,
    // so one restart walks every slot of the line
    for (int pair = 0; pair < 8; pair++) begin
      logic [47:0]    walk  = line + 48'h200 + 48'(64 * pair);
      int             start = $urandom_range(1, 31);
      int             ends [$];
      refill_record_t first_record  = new_record(walk);
      refill_record_t second_record = new_record(walk, 5'(start));
      fill_below(walk, way, pads);
      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        ends.push_back($urandom_range((start > 8) ? start - 8 : 0, (start < 28) ? start + 3 : 31));
      end
      ends.sort();
      foreach (ends[index]) begin
        first_record = add_branch(first_record, 5'(ends[index]), 1'b0, 2'(index), walk + 48'(ends[index] + 1));
      end
      for (int offset = start; offset < 32 && second_record.branch_valid != 4'b0111; offset += $urandom_range(1, 6)) begin
        second_record = add_branch(second_record, 5'(offset), 1'b0, 2'(offset), walk + 48'(offset + 1));
      end
      send_record(first_record);
      send_record(second_record);
      wait_settled();
      look(walk, 30);
      restart(pads[0]);
    end

    // Random hits with ends near refill_start; each branch leads to the byte after it,
    // so one restart walks every slot of the line
    for (int pair = 0; pair < 8; pair++) begin
      logic [47:0]    walk  = line + 48'h200 + 48'(64 * pair);
      int             start = $urandom_range(1, 31);
      int             ends [$];
      refill_record_t first_record  = new_record(walk);
      refill_record_t second_record = new_record(walk, 5'(start));
      fill_below(walk, way, pads);
      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        ends.push_back($urandom_range((start > 8) ? start - 8 : 0, (start < 28) ? start + 3 : 31));
      end
      ends.sort();
      foreach (ends[index]) begin
        first_record = add_branch(first_record, 5'(ends[index]), 1'b0, 2'(index), walk + 48'(ends[index] + 1));
      end
      for (int offset = start; offset < 32 && second_record.branch_valid != 4'b0111; offset += $urandom_range(1, 6)) begin
        second_record = add_branch(second_record, 5'(offset), 1'b0, 2'(offset), walk + 48'(offset + 1));
      end
      send_record(first_record);
      send_record(second_record);
      wait_settled();
      look(walk, 30);
      restart(pads[0]);
    end

    // A repeated split branch is not kept ahead of the record
    send_record(add_branch(add_branch(new_record(split_line), 5'd2, 1'b0, 2'd0, far + 48'h22), 5'd3, 1'b1, 2'd1, far + 48'h23));
    record = new_record(split_line, 5'd10);
    record = add_branch(record, 5'd12, 1'b0, 2'd2, far + 48'h2c);
    record = add_branch(record, 5'd20, 1'b0, 2'd3, far + 48'h34);
    record = add_branch(record, 5'd25, 1'b0, 2'd0, far + 48'h39);
    record = add_branch(record, 5'd3, 1'b1, 2'd1, far + 48'h23);
    send_record(record);
    wait_settled();
    observe(split_line + 48'd21, 1'b1, 5'd25, far + 48'h39, pads[0]);
    observe(split_line + 48'd26, 1'b0, 5'd0, '0, pads[0]);
    observe(split_line, 1'b1, 5'd2, far + 48'h22, pads[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Valid bits of every set in way 0
  // ---------------------------------------------------------------------------

  localparam int BANK_LINES = 2 * SETS;

  function automatic logic [47:0] bank_line(int index);
    return 48'h0000_0A00_0000 + 48'(32 * index);
  endfunction

  // Walk w enters each line at this byte and leaves it by slot w
  function automatic logic [4:0] bank_entry(int walk);
    int ends [RECORD_SLOTS] = '{3, 9, 17, 26};
    return (walk == 0) ? 5'd0 : 5'(ends[walk - 1] + 1);
  endfunction

  function automatic logic [4:0] bank_exit(int walk);
    int ends [RECORD_SLOTS] = '{3, 9, 17, 26};
    return 5'(ends[walk]);
  endfunction

  // Lines whose set index has bit 0 equal to half, both banks
  function automatic void bank_group(int half, ref int lines [$]);
    lines.delete();
    for (int index = 0; index < BANK_LINES; index++) begin
      if (((index >> 1) & 1) == half) begin
        lines.push_back(index);
      end
    end
  endfunction

  // Full lines hold four slots, short lines only slot 0; every slot leads to its walk's
  // entry byte in the next line of the group
  task automatic bank_write(int lines [$], bit full);
    foreach (lines[position]) begin
      logic [47:0]    next   = bank_line(lines[(position + 1) % lines.size()]);
      refill_record_t record = new_record(bank_line(lines[position]));
      for (int walk = 0; walk < (full ? RECORD_SLOTS : 1); walk++) begin
        record = add_branch(record, bank_exit(walk), 1'b0, 2'(walk + position), next + 48'(bank_entry(walk)));
      end
      send_record(record);
    end
    wait_settled();
  endtask

  task automatic bank_walk(int lines [$], int walk);
    logic [47:0] last = bank_line(lines[lines.size() - 1]);
    sb.expect_window(last + 48'(bank_entry(walk)), 1'b1, bank_exit(walk), bank_line(lines[0]) + 48'(bank_entry(walk)));
    restart(bank_line(lines[0]) + 48'(bank_entry(walk)));
    wait_cycles(3 * lines.size() + 20);
    restart(48'h0000_0AF0_0000);
    wait_settled();
  endtask

  // Each half of the sets is written while the other half is walked slot by slot, so a
  // set that takes another set's write loses its slots
  task automatic valid_sweep();
    int first [$];
    int second [$];
    bank_group(0, first);
    bank_group(1, second);

    send_config(REG_WAY_ENABLE, 32'hf);
    send_config(REG_FLUSH, 32'h1);
    send_config(REG_WAY_ENABLE, 32'h1);
    bank_write(first, 1'b1);
    bank_write(second, 1'b1);

    bank_write(first, 1'b0);
    for (int walk = 0; walk < RECORD_SLOTS; walk++) begin
      bank_walk(second, walk);
    end
    bank_walk(first, 0);

    bank_write(first, 1'b1);
    bank_write(second, 1'b0);
    for (int walk = 0; walk < RECORD_SLOTS; walk++) begin
      bank_walk(first, walk);
    end
    bank_walk(second, 0);

    // Flushed, every window of the sweep falls through
    send_config(REG_FLUSH, 32'h1);
    wait_settled();
    sb.expect_window(bank_line(BANK_LINES - 1), 1'b0, 5'd0, bank_line(BANK_LINES));
    restart(bank_line(0));
    wait_cycles(BANK_LINES + 20);
    restart(48'h0000_0AF0_0000);
    send_config(REG_WAY_ENABLE, 32'hf);
    wait_settled();
    $display("PHASE valid_sweep: %0d lines in way 0", BANK_LINES);
  endtask

  // ---------------------------------------------------------------------------
  // Ties between every pair of slot positions
  // ---------------------------------------------------------------------------

  typedef enum int {TIE_ACROSS, TIE_WITHIN, CHAIN_ACROSS, CHAIN_WITHIN} tie_kind_t;

  function automatic logic [47:0] tie_target(logic [47:0] target, int slot, int slot_a, int slot_b);
    return target + 48'(64 * slot + slot_a + 4 * slot_b);
  endfunction

  // Slots not named by a layout get this end offset and a target that is never taken
  function automatic refill_record_t tie_record(logic [47:0] line, logic [4:0] filler_end, int slot_a, int slot_b,
                                                logic [4:0] end_a, logic split_a, logic [4:0] end_b, logic split_b,
                                                logic [47:0] target);
    refill_record_t record = new_record(line);
    for (int slot = 0; slot < RECORD_SLOTS; slot++) begin
      logic [4:0] end_offset = (slot == slot_a) ? end_a : (slot == slot_b) ? end_b : filler_end;
      logic       split      = (slot == slot_a) ? split_a : (slot == slot_b) ? split_b : 1'b0;
      record = add_branch(record, end_offset, split, 2'(slot), tie_target(target, slot, slot_a, slot_b));
    end
    return record;
  endfunction

  // Records with branch 1 invalid but filled in
  task automatic branch_gaps(logic [47:0] line, logic [47:0] far);
    refill_record_t record = new_record(line);
    record.branch_valid           = 4'b1101;
    record.branch_end             = {5'd15, 5'd10, 5'd2, 5'd5};
    record.branch_split           = 4'b0000;
    record.branch_type            = {2'd3, 2'd2, 2'd1, 2'd0};
    record.branch_target[47:0]    = far + 48'h05;
    record.branch_target[95:48]   = far + 48'h02;
    record.branch_target[143:96]  = far + 48'h0a;
    record.branch_target[191:144] = far + 48'h0f;
    send_record(record);
    wait_settled();
    expect_taken(line, 5'd5, far + 48'h05);
    expect_taken(line + 48'd6, 5'd10, far + 48'h0a);
    expect_taken(line + 48'd11, 5'd15, far + 48'h0f);
  endtask

  task automatic tie_pairs();
    logic [47:0] base  = 48'h0000_0C40_0000;
    logic [47:0] far   = 48'h0000_0C40_8000;
    logic [47:0] spare = 48'h0000_0C60_0000;
    int          layout = 0;

    send_config(REG_WAY_ENABLE, 32'hf);
    send_config(REG_FLUSH, 32'h1);
    for (int kind = TIE_ACROSS; kind <= CHAIN_WITHIN; kind++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot_a = 0; slot_a < RECORD_SLOTS; slot_a++) begin
          for (int slot_b = 0; slot_b < RECORD_SLOTS; slot_b++) begin
            logic [47:0] line   = base + 48'(128 * layout + 32 * parity);
            logic [47:0] target = far + 48'(256 * layout);
            if ((kind == TIE_WITHIN && slot_a >= slot_b) || (kind == CHAIN_WITHIN && slot_a == slot_b)) begin
              continue;
            end
            layout++;
            case (kind)
              // Split slot of L and plain slot of L+1 at one end offset; L wins from byte 10
              TIE_ACROSS: begin
                send_record(tie_record(line, 5'd2, slot_a, -1, 5'd5, 1'b1, 5'd0, 1'b0, target));
                send_record(tie_record(line + 48'd32, 5'd20, slot_b, -1, 5'd5, 1'b0, 5'd0, 1'b0, target + 48'd32));
                wait_settled();
                look(line + 48'd10);
              end
              // Equal ends in each line: L's slots from byte 4, those of L+1 from byte 13
              TIE_WITHIN: begin
                send_record(tie_record(line, 5'd1, slot_a, slot_b, 5'd12, 1'b0, 5'd12, 1'b0, target));
                send_record(tie_record(line + 48'd32, 5'd25, slot_a, slot_b, 5'd3, 1'b0, 5'd3, 1'b0, target + 48'd32));
                wait_settled();
                look(line + 48'd4);
                look(line + 48'd13);
              end
              // A chained split slot of L against a plain slot of L+1 before the start
              CHAIN_ACROSS: begin
                send_record(tie_record(line, 5'd1, slot_a, -1, 5'd20, 1'b1, 5'd0, 1'b0, target));
                send_record(tie_record(line + 48'd32, 5'd28, slot_b, -1, 5'd2, 1'b0, 5'd0, 1'b0, target + 48'd32));
                wait_settled();
                look(line + 48'd8);
              end
              // Two split slots of L, one chained and one before the start
              default: begin
                send_record(tie_record(line, 5'd1, slot_a, slot_b, 5'd20, 1'b1, 5'd3, 1'b1, target));
                wait_settled();
                look(line + 48'd8);
              end
            endcase
            restart(spare);
          end
        end
      end
    end

    // The first kind again at end 26, which differs from end 5 in every bit, so
    // each bit of the end compare is seen both equal and unequal. The flush
    // puts every line back in way 0.
    send_config(REG_FLUSH, 32'h1);
    for (int parity = 0; parity < 2; parity++) begin
      for (int slot_a = 0; slot_a < RECORD_SLOTS; slot_a++) begin
        for (int slot_b = 0; slot_b < RECORD_SLOTS; slot_b++) begin
          int          pair   = RECORD_SLOTS * slot_a + slot_b;
          logic [47:0] line   = base + 48'(128 * pair + 32 * parity);
          logic [47:0] target = far + 48'(256 * layout);
          layout++;
          send_record(tie_record(line, 5'd2, slot_a, -1, 5'd26, 1'b1, 5'd0, 1'b0, target));
          send_record(tie_record(line + 48'd32, 5'd28, slot_b, -1, 5'd26, 1'b0, 5'd0, 1'b0, target + 48'd32));
          wait_settled();
          sb.expect_window(line + 48'd27, 1'b1, 5'd26, tie_target(target, slot_a, slot_a, -1));
          look(line + 48'd27);
          restart(spare);
        end
      end
    end

    branch_gaps(base + 48'h3F00, far + 48'h7F00);
    branch_gaps(base + 48'h3F20, far + 48'h7F80);
    wait_settled();
    $display("PHASE tie_pairs: %0d layouts", layout);
  endtask

  // ---------------------------------------------------------------------------
  // First-candidate select in every way
  // ---------------------------------------------------------------------------

  // Slots in any order, with repeated end offsets and split slots, aimed at landing lines
  function automatic refill_record_t select_record(logic [47:0] address, logic [47:0] pads [$]);
    int             ends [] = '{0, 3, 3, 7, 12, 12, 20, 25, 30, 31};
    refill_record_t record  = new_record(address);
    for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
      logic [4:0] end_offset = ($urandom_range(3) == 0) ? 5'($urandom()) : 5'(ends[$urandom_range(ends.size() - 1)]);
      record = add_branch(record, end_offset, $urandom_range(3) == 0, 2'($urandom()),
                          pads[$urandom_range(pads.size() - 1)] + 48'($urandom_range(31)));
    end
    return record;
  endfunction

  task automatic test_select();
    logic [47:0] pads [$];
    pad_lines(pads);

    for (int way = 0; way < WAYS; way++) begin
      send_config(REG_FLUSH, 32'h1);
      install_pads(pads);

      // Random layouts of L and L+1, seen from every start byte
      for (int layout = 0; layout < 3; layout++) begin
        logic [47:0] line = 48'h0000_0E00_0240 + 48'(way * 3 + layout) * 48'h360;
        fill_below(line, way, pads);
        fill_below(line + 48'd32, way, pads);
        send_record(select_record(line, pads));
        send_record(select_record(line + 48'd32, pads));
        wait_settled();
        for (int start = 0; start < 32; start++) begin
          look(line + 48'(start), 10);
        end
      end

      // Split slots beyond the window are chained to its successor
      begin
        logic [47:0]    line = 48'h0000_0E40_0000 + 48'(way) * 48'h4E0;
        refill_record_t record = new_record(line);
        fill_below(line, way, pads);
        fill_below(line + 48'd32, way, pads);
        record = add_branch(record, 5'd20, 1'b1, 2'd1, pads[(2 * way) % 16] + 48'd3);
        record = add_branch(record, 5'd25, 1'b1, 2'd2, pads[(2 * way + 5) % 16] + 48'd9);
        record = add_branch(record, 5'd20, 1'b1, 2'd3, pads[(2 * way + 9) % 16]);
        send_record(record);
        send_record(add_branch(new_record(line + 48'd32), 5'd28, 1'b0, 2'd0, pads[(2 * way + 1) % 16]));
        wait_settled();
        for (int start = 0; start <= 20; start += 4) begin
          sb.expect_window(line + 48'd32 + 48'(start), 1'b1, 5'd20, pads[(2 * way) % 16] + 48'd3);
          look(line + 48'(start), 14);
        end
      end
    end
    tie_pairs();
  endtask

  // ---------------------------------------------------------------------------
  // Snoop against refill
  // ---------------------------------------------------------------------------

  task automatic test_snoop();
    logic [47:0] base = 48'h0000_3300_0000;
    logic [47:0] far  = 48'h0000_6600_0000;
    logic [47:0] line_m = base + 48'd320;
    refill_record_t record;

    // Snoop and refill of one line arrive together: the snoop goes first
    send_record(add_branch(new_record(base), 5'd10, 1'b0, 2'd1, far));
    wait_settled();
    record = new_record(base);
    record = add_branch(record, 5'd4, 1'b0, 2'd2, far + 48'h10);
    record = add_branch(record, 5'd12, 1'b0, 2'd3, far + 48'h11);
    fork
      send_snoop(base, 32'h1);
      send_record(record);
    join
    wait_settled();
    expect_taken(base + 48'd5, 5'd12, far + 48'h11);
    expect_taken(base, 5'd4, far + 48'h10);

    // Refill of the previous line with a split branch while a snoop of the next line waits
    send_record(add_branch(new_record(base + 48'd1024), 5'd1, 1'b0, 2'd0, far));
    fork
      send_snoop(line_m, 32'h2);
      send_record(add_branch(new_record(line_m - 48'd32), 5'd2, 1'b1, 2'd1, far + 48'h20));
    join
    wait_settled();
    expect_taken(line_m - 48'd32 + 48'd8, 5'd2, far + 48'h20);
    expect_outside_snoop(base + 48'd1024, 5'd1, far);

    // The same with both waiting behind a refill between its probe and write
    fork
      send_record(add_branch(new_record(base + 48'd2048), 5'd6, 1'b0, 2'd0, far + 48'h30));
      begin
        wait_cycles(2);
        fork
          send_snoop(line_m + 48'd64, 32'h8000_0000);
          send_record(add_branch(new_record(line_m + 48'd32), 5'd9, 1'b1, 2'd1, far + 48'h31));
        join
      end
    join
    wait_settled();
    expect_taken(line_m + 48'd32 + 48'd20, 5'd9, far + 48'h31);
    expect_outside_snoop(base + 48'd2048, 5'd6, far + 48'h30);

    // Refill one cycle behind a snoop
    send_record(add_branch(new_record(base + 48'd96), 5'd30, 1'b0, 2'd0, far));
    wait_settled();
    fork
      send_snoop(base + 48'd96, 32'h4000_0000);
      begin
        wait_cycles(1);
        send_record(add_branch(new_record(base + 48'd128), 5'd17, 1'b0, 2'd2, far + 48'h40));
      end
    join
    wait_settled();
    expect_taken(base + 48'd128, 5'd17, far + 48'h40);
    expect_fall_through(base + 48'd96);

    // Snoop behind a refill that has been granted: the snoop clears its slots
    for (int delay = 1; delay < 6; delay++) begin
      fork
        send_record(add_branch(new_record(base + 48'(32 * (8 + delay))), 5'd11, 1'b0, 2'd1, far + 48'(delay)));
        begin
          wait_cycles(delay);
          send_snoop(base + 48'd4096, 32'h0);
        end
      join
      wait_settled();
      expect_outside_snoop(base + 48'(32 * (8 + delay)), 5'd11, far + 48'(delay));
    end

    // Snoops under a running stream
    for (int line = 0; line < 8; line++) begin
      send_record(add_branch(new_record(base + 48'(32 * line)), 5'(4 * line), 1'b0, 2'(line), base + 48'(32 * ((line + 1) % 8) + line)));
    end
    wait_settled();
    restart(base);
    wait_cycles(30);
    send_snoop(base, 32'hffff_ffff);
    wait_cycles(30);
    for (int line = 0; line < 8; line++) begin
      send_record(add_branch(new_record(base + 48'(32 * line)), 5'(4 * line + 1), 1'b0, 2'(line), base + 48'(32 * ((line + 3) % 8))));
    end
    ready_mode = READY_TOGGLE;
    restart(base);
    fork
      send_snoop(base + 48'd32, 32'h1);
      send_record(add_branch(new_record(base), 5'd0, 1'b0, 2'd0, base + 48'd64));
    join
    wait_cycles(10);
    send_snoop(base, 32'h1);
    wait_cycles(40);
    ready_mode = READY_HIGH;
    wait_settled();
    snoop_stream();
    if (final_rule) begin
      snoop_lines();
      snoop_races();
      snoop_fairness();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Snoops back to back against waiting records and packets
  // ---------------------------------------------------------------------------

  // A record or packet that waits with a snoop takes the slot after the snoop slot. A record
  // then writes four cycles after its probe, since no restart or region slot comes between.
  localparam int PACKET_WAIT = 2;
  localparam int RECORD_WAIT = 6;

  // Under restarts a staged packet waits at most 5 cycles for its slot, a staged record at
  // most 7 (its probe also waits for the previous record's region writes), a snoop at most 7,
  // and a write issues at most 5 cycles after its probe (specification, section 12.3).
  // Counted from acceptance to the slot that releases the port, as below, that gives these.
  localparam int PACKET_RESTART_WAIT = 6;
  localparam int RECORD_RESTART_WAIT = 13;
  localparam int SNOOP_RESTART_WAIT  = 8;

  bit streaming = 1'b0;
  int stream_snoops;
  int stream_longest_snoop;

  // A snoop is presented on every cycle that snoop_ready allows, so each one after the first
  // transfers at the edge after the previous snoop's slot
  task automatic snoop_every_cycle(logic [47:0] base);
    longint      accepted = -1;
    logic [42:0] staged_line;
    stream_snoops        = 0;
    stream_longest_snoop = 0;
    snoop_line           = line_of(base + 48'(32 * $urandom_range(15)));
    snoop_mask           = $urandom();
    snoop_valid          = 1'b1;
    while (snoop_valid) begin
      @(negedge clk);
      if (snoop_fire) begin
        if (accepted >= 0 && int'(edge_count - accepted - 1) > stream_longest_snoop) begin
          stream_longest_snoop = int'(edge_count - accepted - 1);
        end
        accepted    = edge_count;
        staged_line = snoop_line;
        stream_snoops++;
        snoop_valid = streaming;
        snoop_line  = line_of(base + 48'(32 * $urandom_range(15)));
        snoop_mask  = $urandom();
      end else if (accepted >= 0 && int'(edge_count - accepted) > SNOOP_RESTART_WAIT) begin
        sb.fail($sformatf("snoop for line %011h staged over %0d cycles in a stream", staged_line,
                          SNOOP_RESTART_WAIT));
      end
    end
  endtask

  // Staged cycles from acceptance to the slot that releases the port
  task automatic timed_request(refill_record_t record, bit last, ref int longest,
                               input int packet_bound = PACKET_WAIT, input int record_bound = RECORD_WAIT);
    longint accepted;
    int     staged;
    int     bound = record.kind ? packet_bound : record_bound;

    // The last request of a stream is sent once the last snoop has transferred
    if (last) begin
      streaming = 1'b0;
      while (snoop_valid) begin
        @(negedge clk);
      end
    end
    send_record(record);
    accepted = edge_count;
    staged   = 0;
    while (!refill_ready && staged <= bound) begin
      @(negedge clk);
      staged = int'(this_cycle() - accepted - 1);
    end
    if (staged > longest) begin
      longest = staged;
    end
    if (staged > bound) begin
      sb.fail($sformatf("%s for line %011h staged over %0d cycles under a snoop stream",
                        record.kind ? "packet" : "record", record.line, bound));
    end
  endtask

  task automatic snoop_stream();
    logic [47:0] base    = 48'h0000_3340_0000;
    logic [47:0] far     = 48'h0000_6640_0000;
    int          longest = 0;

    send_config(REG_FLUSH, 32'h1);
    wait_settled();

    // Records, a CONTROL write and a WAY_ENABLE write under the stream, with lookups running
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    restart(base);
    streaming = 1'b1;
    fork
      snoop_every_cycle(base);
      begin
        wait_cycles(3);
        for (int line = 0; line < 8; line++) begin
          timed_request(add_branch(new_record(base + 48'(32 * line)), 5'(3 * line + 1), 1'b0, 2'(line),
                                   far + 48'(16 * line)), line == 7, longest);
          if (line == 3) begin
            timed_request(config_record(REG_CONTROL, 32'h2), 1'b0, longest);
          end
          if (line == 5) begin
            timed_request(config_record(REG_WAY_ENABLE, 32'hf), 1'b0, longest);
          end
        end
      end
    join
    $display("PHASE snoop_stream: %0d snoops, longest wait %0d cycles, longest snoop %0d cycles", stream_snoops,
             longest, stream_longest_snoop);
    if (stream_snoops < 10) begin
      sb.fail("snoop stream too short");
    end

    // The last record follows the last snoop; CONTROL keeps prediction off until written again
    ready_mode = READY_HIGH;
    wait_settled();
    expect_fall_through(base + 48'd224);
    send_config(REG_CONTROL, 32'h3);
    wait_settled();
    expect_taken(base + 48'd224, 5'd22, far + 48'd112);

    // The final revision's snoops of random lines and bytes may leave the first record, so
    // only the model scores that window there
    if (final_rule) begin
      look(base);
    end else begin
      expect_fall_through(base);
    end

    // A FLUSH right behind the stream clears the record that follows the last snoop
    streaming = 1'b1;
    fork
      snoop_every_cycle(base);
      begin
        wait_cycles(4);
        timed_request(add_branch(new_record(base + 48'd256), 5'd9, 1'b0, 2'd2, far + 48'h200), 1'b0, longest);
        timed_request(add_branch(new_record(base + 48'd288), 5'd4, 1'b0, 2'd3, far + 48'h240), 1'b1, longest);
        timed_request(config_record(REG_FLUSH, 32'h1), 1'b0, longest);
        timed_request(add_branch(new_record(base + 48'd320), 5'd11, 1'b0, 2'd1, far + 48'h280), 1'b0, longest);
      end
    join
    wait_settled();
    expect_fall_through(base + 48'd288);
    expect_taken(base + 48'd320, 5'd11, far + 48'h280);
    $display("PHASE snoop_stream: %0d snoops in the second stream, longest wait %0d cycles, longest snoop %0d cycles",
             stream_snoops, longest, stream_longest_snoop);
  endtask

  // ---------------------------------------------------------------------------
  // Final revision: slots cleared from the first written byte
  // ---------------------------------------------------------------------------

  // LAYOUT_KEEP holds a plain slot of M just below the first written byte b and a
  // split slot of M-1 two below it, which the snoop keeps. LAYOUT_CLEAR holds split
  // slots of M-1 at b and at 31, which it clears.
  typedef enum int {LAYOUT_KEEP, LAYOUT_CLEAR} snoop_layout_t;

  task automatic expect_window_at(logic [47:0] window, bit taken, logic [4:0] end_offset, logic [47:0] target);
    sb.expect_window(window, taken, end_offset, taken ? target : window + 48'd32);
  endtask

  // Windows whose first candidate shows each slot of the layout
  task automatic snoop_windows(snoop_layout_t layout, logic [47:0] line, int first, bit snooped, bit previous_first,
                               logic [47:0] line_target [4], logic [47:0] previous_target [3]);
    logic [47:0] previous = line - 48'd32;
    logic [47:0] window   = line + 48'(first);
    logic [47:0] after    = previous + 48'(first + 1);

    // Plain slots of M-1 stay at and after b
    expect_taken(previous + 48'(first), 5'(first), previous_target[0]);

    if (layout == LAYOUT_KEEP) begin
      expect_taken(line, 5'(first - 1), line_target[0]);
      expect_taken(after, 5'(first - 2), previous_target[1]);
    end else if (first < 31) begin
      // The split slot of M-1 at b ties with the plain slot of M at b. In one way M-1 wins,
      // across ways the lower way.
      expect_window_at(after, !snooped, 5'(first), previous_first ? previous_target[1] : line_target[1]);
      if (snooped) begin
        expect_window_at(line + 48'(first + 1), 1'b0, 5'd0, '0);
      end
      look(after);
    end

    // Plain slots of M at and after b and every split slot of M go
    expect_window_at(window, !snooped, 5'(first), line_target[1]);
    if (snooped) begin
      expect_window_at(window + 48'd32, 1'b0, 5'd0, '0);
    end
    look(window);
  endtask

  // Lines of other tags take the lower ways. Each fills every slot, ending at 28 to 31, so
  // that the last slot of the set is seen after a snoop has written the set back.
  task automatic fill_below_full(logic [47:0] address, int way, logic [47:0] pads [$]);
    for (int filler = 0; filler < way; filler++) begin
      refill_record_t record = new_record(address + 48'(filler + 1) * 48'h0100_0000);
      for (int slot = 0; slot < SLOTS; slot++) begin
        record = add_branch(record, 5'(28 + slot), 1'b0, 2'(slot), pads[filler] + 48'(slot));
      end
      send_record(record);
    end
  endtask

  task automatic snoop_lines();
    logic [47:0] pads [$];
    int          first_bytes [2][8] = '{'{2, 9, 16, 23, 30, 5, 12, 27}, '{0, 31, 1, 14, 20, 7, 25, 10}};
    int          cases = 0;

    pad_lines(pads);
    send_config(REG_WAY_ENABLE, 32'hf);
    send_config(REG_FLUSH, 32'h1);
    install_pads(pads);

    // M in every way of both banks, with M-1 in the same way or in another one
    for (int layout = LAYOUT_KEEP; layout <= LAYOUT_CLEAR; layout++) begin
      for (int index = 0; index < 2 * WAYS; index++) begin
        int             number          = 2 * WAYS * layout + index;
        int             first           = first_bytes[layout][index];
        int             line_way        = index % WAYS;
        int             bank            = index / WAYS;
        int             previous_way    = (line_way + layout + 2 * bank) % WAYS;
        logic [47:0]    line            = 48'h0000_0E80_0300 + 48'(32'h180 * number) + 48'(32 * bank);
        logic [47:0]    previous        = line - 48'd32;
        logic [31:0]    mask            = ($urandom() << first) | (32'd1 << first);
        logic [47:0]    line_target [4];
        logic [47:0]    previous_target [3];
        refill_record_t line_record     = new_record(line);
        refill_record_t previous_record = new_record(previous);

        for (int slot = 0; slot < 4; slot++) begin
          line_target[slot] = pads[(number + slot) % pads.size()] + 48'(slot + 1);
        end
        for (int slot = 0; slot < 3; slot++) begin
          previous_target[slot] = pads[(number + slot + 8) % pads.size()] + 48'(slot + 5);
        end

        if (layout == LAYOUT_KEEP) begin
          line_record     = add_branch(line_record, 5'(first - 1), 1'b0, 2'd0, line_target[0]);
          line_record     = add_branch(line_record, 5'(first), 1'b0, 2'd1, line_target[1]);
          line_record     = add_branch(line_record, 5'd31, 1'b0, 2'd2, line_target[2]);
          line_record     = add_branch(line_record, 5'(first - 1), 1'b1, 2'd3, line_target[3]);
          previous_record = add_branch(previous_record, 5'(first), 1'b0, 2'd0, previous_target[0]);
          previous_record = add_branch(previous_record, 5'(first - 2), 1'b1, 2'd1, previous_target[1]);
        end else begin
          line_record     = add_branch(line_record, 5'(first), 1'b0, 2'd1, line_target[1]);
          if (first < 31) begin
            line_record   = add_branch(line_record, 5'd31, 1'b0, 2'd2, line_target[2]);
          end
          line_record     = add_branch(line_record, 5'd31, 1'b1, 2'd3, line_target[3]);
          previous_record = add_branch(previous_record, 5'(first), 1'b0, 2'd0, previous_target[0]);
          previous_record = add_branch(previous_record, 5'(first), 1'b1, 2'd1, previous_target[1]);
          if (first < 31) begin
            previous_record = add_branch(previous_record, 5'd31, 1'b1, 2'd2, previous_target[2]);
          end
        end

        fill_below_full(line, line_way, pads);
        send_record(line_record);
        fill_below_full(previous, previous_way, pads);
        send_record(previous_record);
        wait_settled();

        // A snoop with no written byte clears nothing
        send_snoop(line, 32'h0);
        wait_settled();
        snoop_windows(snoop_layout_t'(layout), line, first, 1'b0, previous_way <= line_way, line_target, previous_target);

        send_snoop(line, mask);
        wait_settled();
        snoop_windows(snoop_layout_t'(layout), line, first, 1'b1, previous_way <= line_way, line_target, previous_target);

        // Lines of other tags in the snooped sets keep every slot
        if (line_way > 0) begin
          expect_taken(line + 48'h0100_0000 + 48'd31, 5'd31, pads[0] + 48'd3);
        end
        if (previous_way > 0) begin
          expect_taken(previous + 48'h0100_0000 + 48'd31, 5'd31, pads[0] + 48'd3);
        end
        restart(pads[0]);
        cases++;
      end
    end
    $display("PHASE snoop_lines: %0d snooped lines", cases);
  endtask

  // ---------------------------------------------------------------------------
  // Final revision: refills of the snooped line around the snoop slot
  // ---------------------------------------------------------------------------

  // Line L first holds plain slots at 3 and 20. Record B (refill_start 10, a plain
  // branch at 20 and a split one at 4) merges into L around a snoop of L with b = 2,
  // which clears every slot of L. B keeps the slot at 3 only if its probe reads
  // the line before the clear.
  //
  // The first record's targets point into both region arrays, so that both its
  // region writes land in the probe's S cycle and the next probe need not wait
  // for them after the write slot.
  function automatic refill_record_t race_first(logic [47:0] line, logic [47:0] far);
    return add_branch(add_branch(new_record(line), 5'd3, 1'b0, 2'd0, far + 48'h03), 5'd20, 1'b0, 2'd1,
                      far + 48'h0080_0014);
  endfunction

  function automatic refill_record_t race_second(logic [47:0] line, logic [47:0] far);
    return add_branch(add_branch(new_record(line, 5'd10), 5'd20, 1'b0, 2'd2, far + 48'h24), 5'd4, 1'b1, 2'd3, far + 48'h34);
  endfunction

  // The snoop went first: B alone is in L
  task automatic expect_second_alone(logic [47:0] line, logic [47:0] far);
    expect_taken(line, 5'd20, far + 48'h24);
    expect_taken(line + 48'd21, 5'd4, far + 48'h34);
  endtask

  task automatic snoop_races();
    logic [47:0] base        = 48'h0000_3380_0000;
    logic [47:0] far         = 48'h0000_6680_0000;
    int          line_number = 0;

    send_config(REG_FLUSH, 32'h1);
    wait_settled();

    // Sequence P1: the snoop waits behind record A's write, and B follows A as early as
    // refill_ready allows, so that its probe takes the slot right after the snoop slot
    for (int delay = 0; delay < 4; delay++) begin
      logic [47:0] line = base + 48'(32'h200 * line_number++);
      fork
        send_record(race_first(line, far));
        begin
          wait_cycles(1);
          send_snoop(line, 32'h0000_0f04);
        end
      join
      while (!refill_ready) begin
        @(negedge clk);
      end
      wait_cycles(delay);
      send_record(race_second(line, far));
      wait_settled();
      expect_second_alone(line, far);
    end

    // Sequence A2 and review finding R7: B arrives with the snoop or just after it
    for (int delay = 0; delay < 4; delay++) begin
      logic [47:0] line = base + 48'(32'h200 * line_number++);
      send_record(race_first(line, far));
      wait_settled();
      fork
        send_snoop(line, 32'h8000_0004);
        begin
          wait_cycles(delay);
          send_record(race_second(line, far));
        end
      join
      wait_settled();
      expect_second_alone(line, far);
    end

    // Sequence P2 as the final revision runs it: a snoop accepted after B's probe waits for
    // B's write and then clears every slot, the one at 3 that B kept included
    for (int delay = 0; delay < 6; delay++) begin
      logic [47:0] line = base + 48'(32'h200 * line_number++);
      send_record(race_first(line, far));
      wait_settled();
      fork
        send_record(race_second(line, far));
        begin
          wait_cycles(delay);
          send_snoop(line, 32'h0000_0004);
        end
      join
      wait_settled();
      if (delay == 0) begin
        expect_second_alone(line, far);
      end else begin
        expect_fall_through(line);
        expect_fall_through(line + 48'd21);
      end
    end

    // Review finding R8: a record of M-1 with a split branch ending at byte 12 of M and a
    // snoop of M from byte 8. A record that waits with the snoop is installed after it as
    // carried; one granted before the snoop loses the split slot to its clear.
    for (int delay = -1; delay < 3; delay++) begin
      logic [47:0]    line     = base + 48'(32'h200 * line_number++) + 48'd32;
      logic [47:0]    previous = line - 48'd32;
      refill_record_t record   = new_record(previous);
      record = add_branch(record, 5'd6, 1'b0, 2'd1, far + 48'h46);
      record = add_branch(record, 5'd12, 1'b1, 2'd2, far + 48'h4c);
      fork
        begin
          if (delay > 0) begin
            wait_cycles(delay);
          end
          send_record(record);
        end
        begin
          if (delay < 0) begin
            wait_cycles(-delay);
          end
          send_snoop(line, 32'h0001_0100);
        end
      join
      wait_settled();
      expect_taken(previous, 5'd6, far + 48'h46);
      if (delay < 0) begin
        expect_fall_through(previous + 48'd13);
      end else begin
        expect_taken(previous + 48'd13, 5'd12, far + 48'h4c);
      end
    end
    $display("PHASE snoop_races: %0d lines", line_number);
  endtask

  // ---------------------------------------------------------------------------
  // Snoop stream against restarts
  // ---------------------------------------------------------------------------

  bit restarting = 1'b0;

  // Restarts in cycles 0 and gap of every five, the most that the ordering models allow
  task automatic restart_pattern(logic [47:0] base, int gap);
    int phase = 0;
    while (restarting) begin
      fetch_valid   = (phase == 0 || phase == gap);
      fetch_address = base + 48'(32 * $urandom_range(15) + $urandom_range(31));
      @(negedge clk);
      phase = (phase + 1) % 5;
    end
    fetch_valid = 1'b0;
  endtask

  // Review finding R13 with restarts: records and packets still get their slots within the
  // bounds of the ordering models, and snoops within theirs
  task automatic snoop_fairness();
    logic [47:0] base          = 48'h0000_33C0_0000;
    logic [47:0] far           = 48'h0000_66C0_0000;
    int          longest       = 0;
    int          longest_snoop = 0;
    int          snoops        = 0;

    send_config(REG_FLUSH, 32'h1);
    wait_settled();
    for (int gap = 1; gap < 5; gap++) begin
      streaming  = 1'b1;
      restarting = 1'b1;
      fork
        snoop_every_cycle(base);
        restart_pattern(base, gap);
        begin
          wait_cycles(2 + gap);
          for (int request = 0; request < 12; request++) begin
            refill_record_t record;
            if (request % 4 == 2) begin
              record = config_record((request % 8 == 2) ? REG_CONTROL : REG_WAY_ENABLE, 32'hf);
            end else begin
              record = add_branch(new_record(base + 48'(32 * ((5 * request + gap) % 16))), 5'($urandom_range(31)),
                                  1'b0, 2'(request), far + 48'(64 * request + gap));
            end
            timed_request(record, request == 11, longest, PACKET_RESTART_WAIT, RECORD_RESTART_WAIT);
          end
          restarting = 1'b0;
        end
      join
      snoops += stream_snoops;
      if (stream_longest_snoop > longest_snoop) begin
        longest_snoop = stream_longest_snoop;
      end
      wait_settled();

      // Every line as the stream left it, scored by the model
      for (int line = 0; line < 16; line++) begin
        look(base + 48'(32 * line), 8);
      end
    end
    $display("PHASE snoop_fairness: %0d snoops, longest wait of a record or packet %0d cycles, of a snoop %0d cycles",
             snoops, longest, longest_snoop);
  endtask

  // ---------------------------------------------------------------------------
  // Chained split slots
  // ---------------------------------------------------------------------------

  task automatic test_chain();
    logic [47:0] line_l = 48'h0000_0ABC_1000;
    logic [47:0] window = line_l + 48'd8;
    logic [47:0] next   = window + 48'd32;
    logic [47:0] far    = 48'h0000_0BCD_0000;
    logic [47:0] spare  = 48'h0000_0CDE_0000;
    logic [47:0] ahead  = window - 48'd224;
    refill_record_t record;

    // Split slot ending at byte 12 of the next line, seen from byte 8
    send_record(add_branch(new_record(line_l), 5'd12, 1'b1, 2'd1, far + 48'h01));
    wait_settled();
    sb.expect_window(window, 1'b0, 5'd0, next);
    sb.expect_window(next, 1'b1, 5'd12, far + 48'h01);
    look(window);

    // A restart between the window and its successor empties the chain
    restart(window);
    sb.expect_window(next, 1'b0, 5'd0, next + 48'd32);
    look(next);

    // Issue pauses on a full queue between the window and its successor
    ready_mode = READY_MANUAL;
    predict_ready = 1'b0;
    sb.expect_window(next, 1'b1, 5'd12, far + 48'h01);
    restart(ahead);
    wait_cycles(50);
    predict_ready = 1'b1;
    wait_cycles(20);

    // A refill write between them drops the chained slot
    predict_ready = 1'b0;
    restart(ahead);
    wait_cycles(14);
    send_record(add_branch(new_record(spare), 5'd1, 1'b0, 2'd0, far));
    wait_cycles(30);
    sb.expect_window(next, 1'b0, 5'd0, next + 48'd32);
    predict_ready = 1'b1;
    wait_cycles(20);

    // So do a configuration slot and a snoop
    predict_ready = 1'b0;
    restart(ahead);
    wait_cycles(14);
    send_config(REG_CONTROL, 32'h3);
    wait_cycles(30);
    sb.expect_window(next, 1'b0, 5'd0, next + 48'd32);
    predict_ready = 1'b1;
    wait_cycles(20);
    predict_ready = 1'b0;
    restart(ahead);
    wait_cycles(14);
    send_snoop(spare, 32'h1);
    wait_cycles(30);
    sb.expect_window(next, 1'b0, 5'd0, next + 48'd32);
    predict_ready = 1'b1;
    wait_cycles(20);
    ready_mode = READY_HIGH;

    // Prediction disabled: no chain
    send_record(add_branch(new_record(line_l), 5'd12, 1'b1, 2'd1, far + 48'h01));
    send_config(REG_CONTROL, 32'h2);
    wait_settled();
    sb.expect_window(next, 1'b0, 5'd0, next + 48'd32);
    expect_fall_through(window);
    send_config(REG_CONTROL, 32'h3);
    wait_settled();

    // Split slot ending inside the window
    send_record(add_branch(new_record(line_l, 5'd0), 5'd3, 1'b1, 2'd2, far + 48'h02));
    wait_settled();
    expect_taken(line_l + 48'd10, 5'd3, far + 48'h02);
    send_record(add_branch(new_record(line_l, 5'd0), 5'd12, 1'b1, 2'd1, far + 48'h01));
    wait_settled();

    // The chained slot wins a tie with the successor's own slot
    send_record(add_branch(new_record(next), 5'd12, 1'b0, 2'd3, far + 48'h03));
    wait_settled();
    sb.expect_window(next, 1'b1, 5'd12, far + 48'h01);
    look(window);
    expect_taken(next, 5'd12, far + 48'h03);

    // An earlier own slot beats the chained one
    record = new_record(next);
    record = add_branch(record, 5'd10, 1'b0, 2'd2, far + 48'h04);
    record = add_branch(record, 5'd12, 1'b0, 2'd3, far + 48'h03);
    send_record(record);
    wait_settled();
    sb.expect_window(next, 1'b1, 5'd10, far + 48'h04);
    look(window);

    // A disabled way loses the line, so only the way refilled last holds it
    send_config(REG_FLUSH, 32'h1);
    send_record(add_branch(new_record(line_l), 5'd20, 1'b1, 2'd1, far + 48'h05));
    send_config(REG_WAY_ENABLE, 32'b1110);
    send_record(add_branch(new_record(line_l), 5'd14, 1'b1, 2'd2, far + 48'h06));
    send_config(REG_WAY_ENABLE, 32'b1100);
    send_record(add_branch(new_record(line_l), 5'd14, 1'b1, 2'd3, far + 48'h07));
    send_config(REG_WAY_ENABLE, 32'b1111);
    wait_settled();
    sb.expect_window(next, 1'b1, 5'd14, far + 48'h07);
    look(window);
    expect_taken(line_l + 48'd16, 5'd14, far + 48'h07);
    send_record(add_branch(new_record(line_l + 48'h20_0000), 5'd2, 1'b1, 2'd1, far + 48'h08));
    wait_settled();

    // Chains through a sequential run with stalls
    ready_mode = READY_TOGGLE;
    for (int start = 0; start < 32; start += 3) begin
      look(line_l + 48'(start), 16);
    end
    ready_mode = READY_HIGH;
    chain_clears();
  endtask

  // ---------------------------------------------------------------------------
  // Clears between a window and its successor
  // ---------------------------------------------------------------------------

  // The last two are final-revision snoops that leave the split slot valid: one of L+1 from
  // byte 21, and one with no written byte
  typedef enum int {CLEAR_SNOOP, CLEAR_FLUSH, CLEAR_REFILL, CLEAR_DISABLE, CLEAR_KEEP, CLEAR_EMPTY} clear_kind_t;

  // The refill writes the split slot again with other low target bits, so only the chain
  // rule can make the successor fall through
  task automatic send_clear(clear_kind_t kind, logic [47:0] line, logic [47:0] far, output longint slot);
    case (kind)
      CLEAR_SNOOP:   send_snoop(line, 32'h0010_0000);
      CLEAR_KEEP:    send_snoop(line + 48'd32, 32'h0020_0000);
      CLEAR_EMPTY:   send_snoop(line, 32'h0);
      CLEAR_FLUSH:   send_config(REG_FLUSH, 32'h1);
      CLEAR_DISABLE: send_config(REG_WAY_ENABLE, 32'b1110);
      default:       send_record(add_branch(new_record(line), 5'd20, 1'b1, 2'd1, far + 48'h41));
    endcase

    // The slot is the last cycle in which the request was staged
    while (!((kind == CLEAR_SNOOP || kind >= CLEAR_KEEP) ? snoop_ready : refill_ready)) begin
      @(negedge clk);
    end
    slot = this_cycle() - 1;
  endtask

  task automatic chain_clears();
    logic [47:0] line_l = 48'h0000_0ABC_1000;
    logic [47:0] window = line_l + 48'd8;
    logic [47:0] next   = window + 48'd32;
    logic [47:0] ahead  = window - 48'd96;
    logic [47:0] far    = 48'h0000_0BCD_0000;

    ready_mode = READY_HIGH;
    for (int kind = CLEAR_SNOOP; kind <= (final_rule ? CLEAR_EMPTY : CLEAR_DISABLE); kind++) begin
      int between = 0;
      int direct  = 0;
      int first   = (kind == CLEAR_REFILL) ? -3 : 1;
      for (int delay = first; delay < first + 7; delay++) begin
        longint      slot;
        longint      window_cycle;
        longint      next_cycle;
        longint      window_issue;
        longint      next_issue;
        prediction_t window_seen;
        prediction_t next_seen;
        prediction_t expected;

        // Way 0 holds a split slot of L ending at byte 20 of L+1
        send_config(REG_WAY_ENABLE, 32'hf);
        send_config(REG_FLUSH, 32'h1);
        send_record(add_branch(new_record(line_l), 5'd20, 1'b1, 2'd1, far + 48'h40));
        wait_settled();

        // The clear is accepted delay cycles after the restart that leads to W0 and W1
        fork
          begin
            if (delay < 0) begin
              wait_cycles(-delay);
            end
            restart(ahead);
            find_window(window, window_cycle, window_seen);
            find_window(next, next_cycle, next_seen);
          end
          begin
            if (delay > 0) begin
              wait_cycles(delay);
            end
            send_clear(clear_kind_t'(kind), line_l, far, slot);
          end
        join
        if (window_cycle < 0 || next_cycle < 0) begin
          sb.fail($sformatf("clear %0d delay %0d in cycle %0d: W0 at the port in cycle %0d, W1 in cycle %0d", kind,
                            delay, slot, window_cycle, next_cycle));
        end

        // With predict_ready high each prediction is at the port five cycles after its lookup
        window_issue = window_cycle - 5;
        next_issue   = next_cycle - 5;
        expected     = '{start: next, taken: 1'b0, end_offset: 5'd0, branch_type: 2'd0, target: next + 48'd32};
        if (slot > next_issue) begin
          expected = '{start: next, taken: 1'b1, end_offset: 5'd20, branch_type: 2'd1, target: far + 48'h40};
        end else if (slot < window_issue && kind == CLEAR_REFILL) begin
          expected = '{start: next, taken: 1'b1, end_offset: 5'd20, branch_type: 2'd1, target: far + 48'h41};
        end else if (slot < window_issue && kind >= CLEAR_KEEP) begin
          expected = '{start: next, taken: 1'b1, end_offset: 5'd20, branch_type: 2'd1, target: far + 48'h40};
        end else if (slot > window_issue) begin
          between++;
          direct += (slot == window_issue + 1 && next_issue == window_issue + 2);
        end
        if (window_seen.taken || next_seen !== expected) begin
          sb.fail($sformatf("clear %0d in cycle %0d, W0 issued %0d, W1 issued %0d: W1 %s, expected %s", kind, slot,
                            window_issue, next_issue, btb_tb_scoreboard::show(next_seen),
                            btb_tb_scoreboard::show(expected)));
        end
      end
      $display("PHASE chain_clears kind %0d: clear between W0 and W1 in %0d runs, in the next slot in %0d",
               kind, between, direct);
      if (direct == 0) begin
        sb.fail($sformatf("clear %0d never issued in the slot right after W0 with W1 behind it", kind));
      end
    end
    send_config(REG_WAY_ENABLE, 32'hf);
    wait_settled();
  endtask

  // ---------------------------------------------------------------------------
  // Region aliasing and region slots
  // ---------------------------------------------------------------------------

  task automatic test_alias();
    logic [47:0] base      = 48'h0000_0444_0000;
    logic [47:0] target_a  = 48'h1234_5678_9A00;
    logic [47:0] target_b  = alias_target(target_a, 9'h0A5, 5'd7);
    logic [47:0] target_c  = alias_target(target_a, 9'h13C, 5'd9);
    refill_record_t record;

    // A later refill with the same pointer changes the older slot's target
    send_record(add_branch(new_record(base), 5'd10, 1'b0, 2'd1, target_a + 48'd3));
    wait_settled();
    expect_taken(base, 5'd10, target_a + 48'd3);
    send_record(add_branch(new_record(base + 48'd256), 5'd6, 1'b0, 2'd2, target_b));
    wait_settled();
    expect_taken(base, 5'd10, {target_b[47:23], target_a[22:0] + 23'd3});
    expect_taken(base + 48'd256, 5'd6, target_b);

    // Two branches of one record share a pointer: the later one lands last
    record = new_record(base + 48'd512);
    record = add_branch(record, 5'd4, 1'b0, 2'd0, target_a + 48'h40);
    record = add_branch(record, 5'd9, 1'b0, 2'd3, target_c + 48'h20);
    send_record(record);
    wait_settled();
    expect_taken(base + 48'd512, 5'd4, {target_c[47:23], target_a[22:0] + 23'h40});
    expect_taken(base + 48'd517, 5'd9, target_c + 48'h20);

    // Four branches in one region array need two region slots
    record = new_record(base + 48'd768);
    for (int branch = 0; branch < 4; branch++) begin
      logic [47:0] target = {25'h0000100 + 25'(2 * branch), 23'h00_1000 + 23'(branch)};
      record = add_branch(record, 5'(5 * branch + 2), 1'b0, 2'(branch), target);
    end
    send_record(record);
    record = new_record(base + 48'd800);
    for (int branch = 0; branch < 4; branch++) begin
      logic [47:0] target = {25'h1FF_FF00 + 25'((branch == 2) ? 0 : 2 * branch + 1), 23'h7F_FF00 + 23'(branch)};
      record = add_branch(record, 5'(6 * branch + 1), 1'b0, 2'(3 - branch), target);
    end
    send_record(record);
    wait_settled();
    for (int branch = 0; branch < 4; branch++) begin
      expect_taken(base + 48'd768 + 48'(branch == 0 ? 0 : 5 * branch - 2), 5'(5 * branch + 2),
                   {25'h0000100 + 25'(2 * branch), 23'h00_1000 + 23'(branch)});
      expect_taken(base + 48'd800 + 48'(branch == 0 ? 0 : 6 * branch - 4), 5'(6 * branch + 1),
                   {25'h1FF_FF00 + 25'((branch == 2) ? 0 : 2 * branch + 1), 23'h7F_FF00 + 23'(branch)});
    end

    // Pointers at both ends of the arrays
    send_record(add_branch(new_record(base + 48'd1024), 5'd8, 1'b0, 2'd1, {25'h0000000, 23'h12_3456}));
    send_record(add_branch(new_record(base + 48'd1056), 5'd8, 1'b0, 2'd1, {25'h00001FF, 23'h65_4321}));
    wait_settled();
    expect_taken(base + 48'd1024, 5'd8, {25'h0000000, 23'h12_3456});
    expect_taken(base + 48'd1056, 5'd8, {25'h00001FF, 23'h65_4321});

    // Region writes land in the S cycles of the record's own slots, seen by a looping older slot;
    // in the later phases the record waits at the port behind another one
    for (int phase = 0; phase < 6; phase++) begin
      logic [47:0]    loop_line = 48'h0000_2222_0040;
      logic [47:0]    first     = alias_target(loop_line, 9'h0C3, 5'd0);
      logic [47:0]    second    = alias_target(loop_line, 9'h11D, 5'd0);
      refill_record_t record    = new_record(base + 48'd3072 + 48'(64 * phase));
      send_record(add_branch(new_record(loop_line), 5'd10, 1'b0, 2'd1, loop_line));
      wait_settled();
      restart(loop_line);
      wait_cycles(20 + phase);
      if (phase % 3 == 0) begin
        record = add_branch(record, 5'd4, 1'b0, 2'd2, first);
      end else begin
        record = add_branch(record, 5'd2, 1'b0, 2'd0, {25'h0, 23'h00_0100});
        record = add_branch(record, 5'd4, 1'b0, 2'd2, first);
        record = add_branch(record, 5'd6, 1'b0, 2'd3, second);
      end
      if (phase >= 3) begin
        send_record(add_branch(new_record(base + 48'd3584), 5'd1, 1'b0, 2'd0, base));
      end
      send_record(record);
      wait_cycles(30);
    end

    // Aliasing seen through a chained split slot
    send_record(add_branch(new_record(base + 48'd2048), 5'd20, 1'b1, 2'd1, target_a + 48'd5));
    wait_settled();
    sb.expect_window(base + 48'd2048 + 48'd32 + 48'd4, 1'b1, 5'd20, target_a + 48'd5);
    look(base + 48'd2048 + 48'd4);
    send_record(add_branch(new_record(base + 48'd4096), 5'd2, 1'b0, 2'd0, target_c));
    wait_settled();
    sb.expect_window(base + 48'd2048 + 48'd32 + 48'd4, 1'b1, 5'd20, {target_c[47:23], target_a[22:0] + 23'd5});
    look(base + 48'd2048 + 48'd4);
  endtask

  // ---------------------------------------------------------------------------
  // Region slots against restarts
  // ---------------------------------------------------------------------------

  // Four branches whose pointers differ and all select region array 0, so the record takes
  // two region slots. Each pass gives the entries other upper bits, and a restart lands at
  // every cycle from ahead of the probe to past the write.
  task automatic region_restarts();
    logic [47:0] line    = 48'h0000_0444_0C00;
    longint      slowest = 0;

    for (int offset = -1; offset < 9; offset++) begin
      refill_record_t record = new_record(line);
      logic [47:0]    targets [RECORD_SLOTS];
      longint         fetch_edge;
      longint         first_cycle;
      prediction_t    first_seen;

      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        logic [24:0] upper = {7'(offset + 2), 9'(offset + 2), 9'h040 + 9'(2 * branch)};
        targets[branch] = {upper, 23'h00_0100 + 23'(32 * branch + offset + 1)};
        record = add_branch(record, 5'(6 * branch + 3), 1'b0, 2'(branch), targets[branch]);
      end

      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          send_record(record);
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          restart(line);
          fetch_edge = edge_count;
          find_window(line, first_cycle, first_seen);
        end
      join
      if (first_cycle < 0 || first_cycle - fetch_edge > 7) begin
        sb.fail($sformatf("restart %0d cycles after the record: first prediction in cycle %0d of the restart",
                          offset, first_cycle - fetch_edge));
      end
      if (first_cycle - fetch_edge > slowest) begin
        slowest = first_cycle - fetch_edge;
      end

      wait_settled();
      for (int branch = 0; branch < RECORD_SLOTS; branch++) begin
        expect_taken(line + 48'((branch == 0) ? 0 : 6 * branch - 2), 5'(6 * branch + 3), targets[branch]);
      end
    end
    $display("PHASE region_restarts: slowest first prediction %0d cycles after its restart", slowest);
  endtask

  // ---------------------------------------------------------------------------
  // Set, tag and address wrap
  // ---------------------------------------------------------------------------

  task automatic test_wrap();
    logic [47:0] odd_top  = 48'h0000_1234_7FE0;
    logic [47:0] even_top = 48'h0000_1234_7FC0;
    logic [47:0] odd_mid  = 48'h0000_1234_40A0;
    logic [47:0] last     = 48'hFFFF_FFFF_FFE0;
    logic [47:0] far      = 48'h0000_0AAA_0000;
    logic [47:0] folded;

    // Address bits 13:5 all ones: the next line is set 0 with the next tag
    send_record(add_branch(new_record(odd_top + 48'd32), 5'd2, 1'b0, 2'd1, far + 48'h01));
    send_record(add_branch(new_record(odd_top - 48'h3FE0), 5'd1, 1'b0, 2'd2, far + 48'h02));
    wait_settled();
    expect_taken(odd_top + 48'd8, 5'd2, far + 48'h01);
    expect_taken(odd_top - 48'h3FE0, 5'd1, far + 48'h02);

    // Even line of set 255, and an odd line of a middle set
    send_record(add_branch(new_record(even_top + 48'd32), 5'd3, 1'b0, 2'd3, far + 48'h03));
    send_record(add_branch(new_record(odd_mid + 48'd32), 5'd0, 1'b0, 2'd0, far + 48'h04));
    wait_settled();
    expect_taken(even_top + 48'd10, 5'd3, far + 48'h03);
    expect_taken(odd_mid + 48'd31, 5'd0, far + 48'h04);
    expect_taken(odd_mid + 48'd1, 5'd0, far + 48'h04);

    // Wrap at 2^48
    send_record(add_branch(new_record(48'h0), 5'd4, 1'b0, 2'd1, far + 48'h05));
    wait_settled();
    expect_taken(last + 48'd9, 5'd4, far + 48'h05);
    sb.expect_window(last, 1'b0, 5'd0, 48'h0);
    sb.expect_window(48'h0, 1'b1, 5'd4, far + 48'h05);
    look(last);
    send_record(add_branch(new_record(last), 5'd30, 1'b0, 2'd2, 48'hFFFF_FFFF_FFFF));
    wait_settled();
    expect_taken(last + 48'd31, 5'd4, far + 48'h05);
    sb.expect_window(last + 48'd5, 1'b1, 5'd30, 48'hFFFF_FFFF_FFFF);
    sb.expect_window(48'hFFFF_FFFF_FFFF, 1'b1, 5'd4, far + 48'h05);
    look(last + 48'd5);

    // Start bytes 0 and 31
    send_record(add_branch(add_branch(new_record(far), 5'd0, 1'b0, 2'd1, far + 48'h100), 5'd31, 1'b0, 2'd2, far + 48'h200));
    send_record(add_branch(new_record(far + 48'd32), 5'd30, 1'b0, 2'd3, far + 48'h300));
    send_record(add_branch(add_branch(new_record(far + 48'd64), 5'd29, 1'b0, 2'd0, far + 48'h500), 5'd31, 1'b1, 2'd1, far + 48'h400));
    wait_settled();
    expect_taken(far, 5'd0, far + 48'h100);
    expect_taken(far + 48'd31, 5'd31, far + 48'h200);
    expect_taken(far + 48'd63, 5'd29, far + 48'h500);
    sb.expect_window(far + 48'd94, 1'b0, 5'd0, far + 48'd126);
    sb.expect_window(far + 48'd126, 1'b1, 5'd31, far + 48'h400);
    look(far + 48'd94);

    // Address bits 47:46 fold into the tag: two lines can share a tag
    folded = odd_mid ^ 48'h4000_0000_0000 ^ 48'h0000_0000_4000;
    expect_taken(folded + 48'd32, 5'd0, far + 48'h04);

    // A loop of sequential windows across set 255 and the tag carry
    send_record(add_branch(new_record(48'h0000_5678_8000), 5'd6, 1'b0, 2'd2, 48'h0000_5678_7C07));
    wait_settled();
    sb.expect_window(48'h0000_5678_7FE7, 1'b1, 5'd6, 48'h0000_5678_7C07);
    look(48'h0000_5678_7C07, 300);
  endtask

  // ---------------------------------------------------------------------------
  // Line carries at every bit, on the sequential and the redirect path
  // ---------------------------------------------------------------------------

  task automatic test_carry();
    logic [47:0] patterns [2];
    patterns[0] = 48'h5555_5555_5555;
    patterns[1] = 48'hAAAA_AAAA_AAAA;
    // Upper bits alternate, or are all ones or all zeros above the bit the carry stops at
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int carry = 6; carry < 48; carry++) begin
        logic [47:0] mask   = (48'd1 << carry) - 48'd1;
        logic [47:0] upper  = (pattern < 2) ? patterns[pattern] : (pattern == 2) ? ~(48'd1 << carry) : 48'd0;
        logic [47:0] window = (upper & ~mask) | (mask & ~48'h1f);
        send_record(add_branch(new_record(window + 48'd32), 5'd3, 1'b0, 2'(carry), window + 48'd9));
        wait_settled();
        sb.expect_window(window, 1'b0, 5'd0, window + 48'd32);
        sb.expect_window(window + 48'd32, 1'b1, 5'd3, window + 48'd9);
        sb.expect_window(window + 48'd9, 1'b1, 5'd3, window + 48'd9);
        look(window, 14);

        // Reached in sequence, with the carried line inside the window
        sb.expect_window(window + 48'd9, 1'b1, 5'd3, window + 48'd9);
        look(window - 48'd23, 14);
      end
    end
  endtask

  task automatic test_address();
    test_alias();
    region_restarts();
    test_wrap();
    send_config(REG_FLUSH, 32'h1);
    test_carry();
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  task automatic test_random();
    logic [47:0] pages [$];
    logic [47:0] targets [$];
    bit          running = 1'b1;
    int          length  = 12000;

    // Pages at the set and address wraps, a folded tag pair and six tags on shared sets
    pages.push_back(48'h0000_1234_7F80);
    pages.push_back(48'hFFFF_FFFF_FF80);
    pages.push_back(48'h0000_0000_0000);
    pages.push_back(48'h0000_0567_8100);
    pages.push_back(48'h0000_0567_8100 ^ 48'h4000_0000_4000);
    for (int tag = 0; tag < 6; tag++) begin
      pages.push_back(48'h0000_0900_0C00 + 48'(tag) * 48'h0011_C000);
    end
    foreach (pages[page]) begin
      for (int line = 0; line < 8; line++) begin
        targets.push_back(pages[page] + 48'(32 * line));
      end
    end

    // Targets whose region pointers alias in seeds above 1
    if (seed > 1) begin
      targets.push_back(alias_target(pages[3] + 48'd64, 9'h055, 5'd0));
      targets.push_back(alias_target(pages[6] + 48'd32, 9'h1AA, 5'd0));
    end

    // Lines at the end of a page mostly leave it by a branch at byte 31
    foreach (targets[index]) begin
      send_record(random_record(targets[index], targets, 3, 1, index % 8 == 7));
    end

    fork
      // Restarts
      while (running) begin
        wait_cycles($urandom_range(2, (seed == 3) ? 40 : 160));
        if ($urandom_range(15) == 0) begin
          restart(targets[$urandom_range(targets.size() - 1)] + 48'($urandom_range(31)));
        end
        restart(targets[$urandom_range(targets.size() - 1)] + 48'($urandom_range(31)));
      end

      // Records and configuration packets
      while (running) begin
        int choice = $urandom_range(99);
        if (choice < 6) begin
          send_config(REG_CONTROL, {$urandom(), ($urandom_range(9) != 0) ? 1'b1 : 1'b0});
        end else if (choice < 10) begin
          send_config(REG_WAY_ENABLE, ($urandom_range(3) == 0) ? $urandom() : 32'hf);
        end else if (choice < 11) begin
          send_config(REG_FLUSH, $urandom());
        end else if (choice < 12) begin
          send_config(2'd3, $urandom());
        end else begin
          int index = $urandom_range(targets.size() - 1);
          send_record(random_record(targets[index], targets, 4, 1, index % 8 == 7 || $urandom_range(3) == 0));
        end
        if ($urandom_range(3) == 0) begin
          wait_cycles($urandom_range(40));
        end
      end

      // Snoops are held off for four cycles after a record is accepted. Within them the
      // order of the two rests on the cycle of the record's probe, which the ports don't show.
      while (running) begin
        int gap = $urandom_range(300, 1500);
        while (running && gap > 0) begin
          wait_cycles(1);
          gap--;
        end
        while (edge_count - last_record_edge < 4) begin
          wait_cycles(1);
        end
        if (running) begin
          send_snoop(targets[$urandom_range(targets.size() - 1)], $urandom());
        end
      end

      // predict_ready
      while (running) begin
        int choice = $urandom_range(9);
        int hold;
        ready_mode    = (choice < 4) ? READY_HIGH : (choice < 6) ? READY_RANDOM : (choice < 8) ? READY_TOGGLE : READY_LOW;
        ready_percent = $urandom_range(20, 90);
        hold          = $urandom_range(10, (ready_mode == READY_LOW) ? 60 : 300);
        while (running && hold > 0) begin
          wait_cycles(1);
          hold--;
        end
      end

      begin
        wait_cycles(length);
        running = 1'b0;
      end
    join
    wait_cycles(600);
    ready_mode = READY_HIGH;
    wait_settled();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    idle_refill_bus();
    void'($urandom(seed));
    #(0.2);
    case (revision)
      "base":  btb_ref_model::revision = REVISION_BASE;
      "final": btb_ref_model::revision = REVISION_FINAL;
      default: begin
        $display("ERROR bench: unknown revision %s", revision);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    final_rule = btb_ref_model::revision == REVISION_FINAL;
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_out_of_reset();

    // A single phase of a test can be run on its own while debugging
    if (phase_name != "") begin
      test_name = "phase";
    end
    case (phase_name)
      "":                      ;
      "chain_clears":          chain_clears();
      "snoop_stream":          snoop_stream();
      "snoop_lines":           snoop_lines();
      "snoop_races":           snoop_races();
      "snoop_fairness":        snoop_fairness();
      "restart_against_queue": restart_against_queue();
      "way_reenable":          way_reenable();
      "region_restarts":       region_restarts();
      "valid_sweep":           valid_sweep();
      "tie_pairs":             tie_pairs();
      "merge_gaps":            merge_gaps();
      "reset_in_traffic":      reset_in_traffic();
      default: begin
        $display("ERROR bench: unknown phase %s", phase_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    case (test_name)
      "phase":    ;
      "workload": test_workload();
      "reset":    test_reset();
      "latency":  test_latency();
      "queue":    test_queue();
      "refill":   test_refill();
      "snoop":    test_snoop();
      "chain":    test_chain();
      "select":   test_select();
      "address":  test_address();
      "random":   test_random();
      default: begin
        $display("ERROR bench: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    wait_cycles(30);
    sb.final_checks();
    if (!sb.failed) begin
      sb.summary();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
