// =============================================================================
// final_snoop_tb.sv : directed test of the final revision's snoop
// =============================================================================

`timescale 1ns / 1ps

module final_snoop_tb;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic          clk                  = 1'b0;
  logic          rst_n                = 1'b0;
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
    .scan_enable          (1'b0),
    .test_mode            (1'b0),
    .scan_in              (20'd0),
    .scan_out             (scan_out)
  );

  always #0.5555 clk = ~clk;

  int errors = 0;

  initial begin
    #20000;
    $display("ERROR watchdog: no verdict after 20 us");
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Drivers, all applied at the falling edge
  // ===========================================================================

  // Branch b of the record being built
  task automatic add_branch(int index, logic [4:0] end_offset, logic split);
    refill_branch_valid[index]            = 1'b1;
    refill_branch_end[5*index +: 5]       = end_offset;
    refill_branch_split[index]            = split;
    refill_branch_type[2*index +: 2]      = 2'(index);
    refill_branch_target[48*index +: 48]  = 48'h0000_4000_0000 + 48'(index * 64) + 48'(end_offset);
  endtask

  task automatic new_record(logic [42:0] line, logic [4:0] start);
    refill_kind          = 1'b0;
    refill_line          = line;
    refill_start         = start;
    refill_branch_valid  = '0;
    refill_branch_end    = '0;
    refill_branch_split  = '0;
    refill_branch_type   = '0;
    refill_branch_target = '0;
  endtask

  // Ready is stable at the falling edge, so the transfer is at the next rise
  task automatic send_record();
    refill_valid = 1'b1;
    while (!refill_ready) @(negedge clk);
    @(negedge clk);
    refill_valid = 1'b0;
  endtask

  task automatic wait_record_done();
    while (!refill_ready) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic send_snoop(logic [42:0] line, logic [31:0] mask);
    snoop_line  = line;
    snoop_mask  = mask;
    snoop_valid = 1'b1;
    while (!snoop_ready) @(negedge clk);
    @(negedge clk);
    snoop_valid = 1'b0;
  endtask

  // snoop_ready rises after the snoop's slot, so later lookups see the clear
  task automatic wait_snoop_done();
    while (!snoop_ready) @(negedge clk);
  endtask

  // ===========================================================================
  // Window check: restart and compare the first prediction
  // ===========================================================================

  task automatic expect_window(string name, logic [42:0] line, logic [4:0] start, bit taken, logic [4:0] end_offset);
    logic [47:0] window;
    int          waited;
    window        = {line, start};
    fetch_address = window;
    fetch_valid   = 1'b1;
    while (!fetch_ready) @(negedge clk);
    @(negedge clk);
    fetch_valid = 1'b0;
    waited      = 0;
    while (!predict_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!predict_valid || predict_start != window) begin
      $display("FAIL  %s: no prediction for window %012h", name, window);
      errors++;
    end else if (predict_taken != taken || (taken && predict_end != end_offset)) begin
      $display("FAIL  %s: window %012h predicted taken %0d end %0d, expected taken %0d end %0d",
               name, window, predict_taken, predict_end, taken, end_offset);
      errors++;
    end else begin
      $display("check %s: window %012h taken %0d end %0d", name, window, predict_taken, predict_end);
    end
    repeat (4) @(negedge clk);
  endtask

  // ===========================================================================
  // Lines
  // ===========================================================================

  // Rules, b = 10: line M even, M-1 odd, and a line of M's set with another tag
  localparam logic [42:0] RULES_PREVIOUS = 43'h0ff;
  localparam logic [42:0] RULES_LINE     = 43'h100;
  localparam logic [42:0] RULES_OTHER    = 43'h300;

  // Bounds, b = 6 from a mask with bits 6 and 20: line M odd, M-1 even
  localparam logic [42:0] BOUND_PREVIOUS = 43'h200;
  localparam logic [42:0] BOUND_LINE     = 43'h201;

  // Empty mask
  localparam logic [42:0] EMPTY_PREVIOUS = 43'h13f;
  localparam logic [42:0] EMPTY_LINE     = 43'h140;

  // Line 0, whose previous line is the last one
  localparam logic [42:0] WRAP_PREVIOUS  = 43'h7ff_ffff_ffff;
  localparam logic [42:0] WRAP_LINE      = 43'h000;

  // Refill probe in the slot right after the snoop
  localparam logic [42:0] BYPASS_LINE    = 43'h180;

  task automatic check_rules(bit snooped);
    expect_window("rules, plain of M-1 kept", RULES_PREVIOUS, 5'd0, 1'b1, 5'd2);
    expect_window("rules, split of M-1 below b kept", RULES_PREVIOUS, 5'd9, 1'b1, 5'd8);
    expect_window("rules, plain of M below b kept", RULES_LINE, 5'd0, 1'b1, 5'd9);
    expect_window("rules, plain of M at or above b and split of M", RULES_LINE, 5'd10, !snooped, 5'd15);
    expect_window("rules, other tag in the set kept", RULES_OTHER, 5'd0, 1'b1, 5'd15);
  endtask

  task automatic check_bounds(bit snooped);
    expect_window("bounds, plain of M-1 above b kept", BOUND_PREVIOUS, 5'd0, 1'b1, 5'd25);
    expect_window("bounds, plain of M at b", BOUND_LINE, 5'd0, !snooped, 5'd6);
    expect_window("bounds, split of M-1 at b", BOUND_PREVIOUS, 5'd26, !snooped, 5'd6);
  endtask

  task automatic check_empty();
    expect_window("empty mask, plain of M kept", EMPTY_LINE, 5'd0, 1'b1, 5'd4);
    expect_window("empty mask, split of M-1 kept", EMPTY_PREVIOUS, 5'd4, 1'b1, 5'd3);
  endtask

  task automatic check_wrap(bit snooped);
    expect_window("wrap, split of M-1 at the top of memory", WRAP_PREVIOUS, 5'd21, !snooped, 5'd20);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (!fetch_ready) @(negedge clk);

    // Fill
    new_record(RULES_PREVIOUS, 5'd0);
    add_branch(0, 5'd2, 1'b0);
    add_branch(1, 5'd8, 1'b1);
    send_record();
    new_record(RULES_LINE, 5'd0);
    add_branch(0, 5'd9, 1'b0);
    add_branch(1, 5'd15, 1'b0);
    add_branch(2, 5'd1, 1'b1);
    send_record();
    new_record(RULES_OTHER, 5'd0);
    add_branch(0, 5'd15, 1'b0);
    send_record();
    new_record(BOUND_PREVIOUS, 5'd0);
    add_branch(0, 5'd25, 1'b0);
    add_branch(1, 5'd6, 1'b1);
    send_record();
    new_record(BOUND_LINE, 5'd0);
    add_branch(0, 5'd6, 1'b0);
    send_record();
    new_record(EMPTY_PREVIOUS, 5'd0);
    add_branch(0, 5'd3, 1'b1);
    send_record();
    new_record(EMPTY_LINE, 5'd0);
    add_branch(0, 5'd4, 1'b0);
    send_record();
    new_record(WRAP_PREVIOUS, 5'd0);
    add_branch(0, 5'd20, 1'b1);
    send_record();
    new_record(BYPASS_LINE, 5'd0);
    add_branch(0, 5'd3, 1'b0);
    add_branch(1, 5'd20, 1'b0);
    send_record();
    wait_record_done();

    // Before any snoop
    check_rules(1'b0);
    check_bounds(1'b0);
    check_empty();
    check_wrap(1'b0);
    expect_window("bypass, line before the snoop", BYPASS_LINE, 5'd0, 1'b1, 5'd3);

    // Snoops
    send_snoop(RULES_LINE, 32'h0000_fc00);
    wait_snoop_done();
    send_snoop(BOUND_LINE, 32'h0010_0040);
    wait_snoop_done();
    send_snoop(EMPTY_LINE, 32'h0000_0000);
    wait_snoop_done();
    send_snoop(WRAP_LINE, 32'h0000_0001);
    wait_snoop_done();

    check_rules(1'b1);
    check_bounds(1'b1);
    check_empty();
    check_wrap(1'b1);

    // The snoop and a record of its line are accepted at the same edge. The
    // snoop takes the next slot and the probe the one after, whose valid-bit
    // read falls on the edge of the clear. Without the bypass the probe keeps
    // the slot ending at 3 and the write makes it valid again.
    new_record(BYPASS_LINE, 5'd10);
    add_branch(0, 5'd20, 1'b0);
    add_branch(1, 5'd4, 1'b1);
    snoop_line   = BYPASS_LINE;
    snoop_mask   = 32'h0000_0004;
    snoop_valid  = 1'b1;
    refill_valid = 1'b1;
    while (!(snoop_ready && refill_ready)) @(negedge clk);
    @(negedge clk);
    snoop_valid  = 1'b0;
    refill_valid = 1'b0;
    wait_snoop_done();
    wait_record_done();
    expect_window("bypass, slot cleared before the probe stays cleared", BYPASS_LINE, 5'd0, 1'b1, 5'd20);
    expect_window("bypass, record's split written", BYPASS_LINE, 5'd21, 1'b1, 5'd4);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
