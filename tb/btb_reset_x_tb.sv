// =============================================================================
// btb_reset_x_tb.sv : four-state reset testbench of the RTL
// =============================================================================

`timescale 1ns / 1ps

module btb_reset_x_tb;

  localparam real FUNC_PERIOD_NS  = 1.111;
  localparam real TEST_PERIOD_NS  = 10.0;
  localparam int  RESET_EDGES     = 8;
  localparam int  RELEASE_EDGES   = 4;
  localparam int  TEST_EDGES      = 2;
  localparam int  CLOSE_EDGES     = 2;
  localparam int  HANDSHAKE_LIMIT = 40;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic          clk                  = 1'b0;
  logic          rst_n                = 1'b0;
  logic          fetch_valid          = 1'b0;
  logic [47:0]   fetch_address        = 'x;
  logic          fetch_ready;
  logic          predict_valid;
  logic [47:0]   predict_start;
  logic          predict_taken;
  logic [4:0]    predict_end;
  logic [1:0]    predict_type;
  logic [47:0]   predict_target;
  logic          predict_ready        = 1'b1;
  logic          refill_valid         = 1'b0;
  logic          refill_kind          = 'x;
  logic [42:0]   refill_line          = 'x;
  logic [4:0]    refill_start         = 'x;
  logic [3:0]    refill_branch_valid  = 'x;
  logic [19:0]   refill_branch_end    = 'x;
  logic [3:0]    refill_branch_split  = 'x;
  logic [7:0]    refill_branch_type   = 'x;
  logic [191:0]  refill_branch_target = 'x;
  logic          refill_ready;
  logic          snoop_valid          = 1'b0;
  logic [42:0]   snoop_line           = 'x;
  logic [31:0]   snoop_mask           = 'x;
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
  // Clock
  // ===========================================================================

  real half_period = FUNC_PERIOD_NS / 2.0;

  initial begin
    forever begin
      #(half_period) clk = ~clk;
    end
  end

  // ===========================================================================
  // Monitor at every rising edge
  // ===========================================================================

  int    edge_count        = 0;
  int    low_run           = 0;
  int    high_run          = 0;
  int    last_low_run      = 0;
  int    last_high_run     = 0;
  int    release_edges     = RELEASE_EDGES;
  bit    released          = 1'b0;
  bit    fetched           = 1'b0;
  bit    close_check       = 1'b1;
  bit    held              = 1'b0;
  bit    held_at_fall      = 1'b0;
  bit    trace             = $test$plusargs("trace");
  int    errors            = 0;
  int    x_errors          = 0;
  int    fetches           = 0;
  int    predictions       = 0;
  int    refills           = 0;
  int    snoops            = 0;
  string phase             = "power-up";

  task automatic report(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL  %s, edge %0d: %s (fetch_ready %b predict_valid %b refill_ready %b snoop_ready %b)",
               phase, edge_count, message, fetch_ready, predict_valid, refill_ready, snoop_ready);
    end
  endtask

  task automatic expect_level(logic value, logic expected, string name);
    if (value !== expected) begin
      report($sformatf("%s is %b, %b expected", name, value, expected));
    end
  endtask

  // Outputs are read at the edge, before the edge's own updates land
  always @(posedge clk) begin
    logic [3:0] controls;

    edge_count++;
    controls = {fetch_ready, predict_valid, refill_ready, snoop_ready};

    // rst_n as sampled at this edge
    if (rst_n === 1'b0) begin
      held_at_fall = (low_run == 0) ? held : held_at_fall;
      last_high_run = (low_run == 0) ? high_run : last_high_run;
      low_run++;
      high_run = 0;
    end else begin
      if (high_run == 0) begin
        last_low_run = low_run;
      end
      high_run++;
      low_run = 0;
      released = released | (last_low_run >= RESET_EDGES);
    end

    if (trace) begin
      $display("edge %4d  %-20s rst_n %b low %2d high %3d  ready %b%b%b valid %b  fetch %b refill %b snoop %b",
               edge_count, phase, rst_n, low_run, high_run, fetch_ready, refill_ready, snoop_ready,
               predict_valid, fetch_valid, refill_valid, snoop_valid);
    end

    // No control output is unknown once the first reset has been released.
    // An XOR reduction is used, because Icarus 13 gave wrong $isunknown
    // results on wide concatenations.
    if (released && (^controls) === 1'bx) begin
      x_errors++;
      report("control output unknown");
    end

    // Prediction fields are known whenever a prediction is offered
    if (released && predict_valid === 1'b1
        && (^{predict_start, predict_taken, predict_end, predict_type, predict_target}) === 1'bx) begin
      x_errors++;
      report("prediction field unknown while predict_valid is high");
    end

    // Ports stay open for the edges before the reset reaches the logic
    if (close_check && low_run >= 1 && low_run <= CLOSE_EDGES + 1 && last_high_run > release_edges + 1) begin
      expect_level(fetch_ready, 1'b1, "fetch_ready before the ports close");
    end

    // A waiting prediction stays at the port until the queue is reset
    if (close_check && low_run >= 1 && low_run <= CLOSE_EDGES + 1 && held_at_fall && predict_ready === 1'b0) begin
      expect_level(predict_valid, 1'b1, "predict_valid before the queue is reset");
    end

    // Ports closed, known low, from edge a+3 until the release count is done
    if (low_run > CLOSE_EDGES + 1 || (high_run >= 1 && high_run <= release_edges && last_low_run >= RESET_EDGES)) begin
      expect_level(fetch_ready, 1'b0, "fetch_ready in reset");
      expect_level(refill_ready, 1'b0, "refill_ready in reset");
      expect_level(snoop_ready, 1'b0, "snoop_ready in reset");
      expect_level(predict_valid, 1'b0, "predict_valid in reset");
    end

    // Every ready is open after the release count, with nothing staged
    if (high_run == release_edges + 1 && last_low_run >= RESET_EDGES) begin
      expect_level(fetch_ready, 1'b1, "fetch_ready after release");
      expect_level(refill_ready, 1'b1, "refill_ready after release");
      expect_level(snoop_ready, 1'b1, "snoop_ready after release");
      fetched = 1'b0;
    end

    // No prediction appears after a reset until fetch restarts the block
    if (high_run >= 1 && !fetched) begin
      expect_level(predict_valid, 1'b0, "predict_valid before the first restart");
    end

    held = (rst_n === 1'b1) && predict_valid === 1'b1 && predict_ready === 1'b0;

    // Transfers
    if (rst_n === 1'b1 || low_run <= CLOSE_EDGES + 1) begin
      if (fetch_valid && fetch_ready === 1'b1) begin
        fetches++;
        fetched = 1'b1;
      end
      if (predict_valid === 1'b1 && predict_ready) begin
        predictions++;
      end
      if (refill_valid && refill_ready === 1'b1) begin
        refills++;
      end
      if (snoop_valid && snoop_ready === 1'b1) begin
        snoops++;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Inputs change a quarter period after the rising edge
  task automatic settle();
    @(posedge clk);
    #(half_period / 2.0);
  endtask

  task automatic idle_data();
    fetch_address        = 'x;
    refill_kind          = 'x;
    refill_line          = 'x;
    refill_start         = 'x;
    refill_branch_valid  = 'x;
    refill_branch_end    = 'x;
    refill_branch_split  = 'x;
    refill_branch_type   = 'x;
    refill_branch_target = 'x;
    snoop_line           = 'x;
    snoop_mask           = 'x;
  endtask

  task automatic known_data();
    fetch_address        = '0;
    refill_kind          = 1'b0;
    refill_line          = '0;
    refill_start         = '0;
    refill_branch_valid  = '0;
    refill_branch_end    = '0;
    refill_branch_split  = '0;
    refill_branch_type   = '0;
    refill_branch_target = '0;
    snoop_line           = '0;
    snoop_mask           = '0;
  endtask

  // rst_n falls between edges and is held for the minimum. Requests already
  // offered stay up for the edges at which the ports may still take them.
  task automatic reset_block(int open_edges);
    #(half_period * 0.3);
    rst_n = 1'b0;
    repeat (open_edges) @(posedge clk);
    #(half_period * 0.1);
    fetch_valid  = 1'b0;
    refill_valid = 1'b0;
    snoop_valid  = 1'b0;
    idle_data();
    repeat (RESET_EDGES - open_edges) @(posedge clk);
    #(half_period * 0.6);
    rst_n = 1'b1;
    known_data();
  endtask

  // Holds a request until the edge that takes it, then withdraws it
  typedef enum int {FETCH, REFILL, SNOOP} port_t;

  task automatic handshake(port_t port, string name);
    int   waited = 0;
    logic taken;

    do begin
      @(posedge clk);
      waited++;
      case (port)
        FETCH:   taken = fetch_ready;
        REFILL:  taken = refill_ready;
        default: taken = snoop_ready;
      endcase
    end while (taken !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (taken !== 1'b1) begin
      report($sformatf("%s not accepted in %0d cycles", name, HANDSHAKE_LIMIT));
    end
    #(half_period / 2.0);
    case (port)
      FETCH:   fetch_valid  = 1'b0;
      REFILL:  refill_valid = 1'b0;
      default: snoop_valid  = 1'b0;
    endcase
  endtask

  task automatic restart(logic [47:0] address);
    fetch_valid   = 1'b1;
    fetch_address = address;
    handshake(FETCH, "restart");
  endtask

  // One refill record with two plain branches of line L
  task automatic refill(logic [42:0] line, logic [4:0] first_end, logic [47:0] first_target,
                        logic [4:0] second_end, logic [47:0] second_target);
    refill_valid         = 1'b1;
    refill_kind          = 1'b0;
    refill_line          = line;
    refill_start         = 5'd0;
    refill_branch_valid  = 4'b0011;
    refill_branch_end    = {10'd0, second_end, first_end};
    refill_branch_split  = 4'b0000;
    refill_branch_type   = 8'b0000_0110;
    refill_branch_target = {96'd0, second_target, first_target};
    handshake(REFILL, "refill");
  endtask

  task automatic configure(logic [1:0] select, logic [31:0] data);
    refill_valid         = 1'b1;
    refill_kind          = 1'b1;
    refill_line          = {41'd0, select};
    refill_branch_target = {160'd0, data};
    handshake(REFILL, "configuration");
  endtask

  task automatic snoop(logic [42:0] line, logic [31:0] mask);
    snoop_valid = 1'b1;
    snoop_line  = line;
    snoop_mask  = mask;
    handshake(SNOOP, "snoop");
  endtask

  // Refills, restarts, a snoop and a configuration write, with fetch stalling
  task automatic traffic(logic [42:0] line);
    refill(line, 5'd9, {line + 43'd40, 5'd4}, 5'd27, {line - 43'd3, 5'd0});
    refill(line + 43'd40, 5'd30, {line, 5'd0}, 5'd31, {line + 43'd1, 5'd2});
    restart({line, 5'd0});
    repeat (12) begin
      settle();
      predict_ready = ~predict_ready;
    end
    predict_ready = 1'b1;
    snoop(line + 43'd40, 32'h0000_0100);
    restart({line, 5'd12});
    configure(2'd0, 32'h0000_0001);
    repeat (10) settle();
    restart({line + 43'd40, 5'd3});
    repeat (10) settle();
  endtask

  // A record and a snoop left on offer, for a reset to meet
  task automatic offer_record(logic [42:0] line);
    refill_valid         = 1'b1;
    refill_kind          = 1'b0;
    refill_line          = line;
    refill_start         = 5'd0;
    refill_branch_valid  = 4'b0001;
    refill_branch_end    = 20'd5;
    refill_branch_split  = 4'd0;
    refill_branch_type   = 8'd1;
    refill_branch_target = {144'd0, 48'h0000_0000_8000};
    snoop_valid          = 1'b1;
    snoop_line           = line;
    snoop_mask           = 32'hffff_ffff;
  endtask

  // ===========================================================================
  // Phases
  // ===========================================================================

  initial begin
    int last_predictions;
    int last_refills;

    // Power-up with every register unknown
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(half_period * 0.7);
    rst_n = 1'b1;
    known_data();
    repeat (RELEASE_EDGES + 2) settle();
    traffic(43'h123_4567_89a);
    if (predictions == 0 || refills < 2 || snoops < 1) begin
      report($sformatf("power-up burst moved %0d predictions, %0d refills, %0d snoops",
                       predictions, refills, snoops));
    end

    // Reset with predictions waiting: fetch holds them off while a record
    // and a snoop are offered as rst_n falls
    phase = "reset, queue full";
    last_predictions = predictions;
    last_refills     = refills;
    restart(48'h0000_4000_0040);
    predict_ready = 1'b0;
    repeat (12) settle();
    offer_record(43'h000_0000_0200);
    reset_block(CLOSE_EDGES + 1);
    predict_ready = 1'b1;
    repeat (RELEASE_EDGES + 2) settle();
    traffic(43'h000_0000_0200);
    if (predictions == last_predictions || refills < last_refills + 2) begin
      report("burst after the reset with a full queue moved nothing");
    end

    // Reset under restarts: fetch restarts the block at every edge
    phase = "reset under restarts";
    last_predictions = predictions;
    last_refills     = refills;
    fetch_valid   = 1'b1;
    fetch_address = 48'h0000_4000_0040;
    offer_record(43'h000_0000_0300);
    settle();
    settle();
    reset_block(CLOSE_EDGES + 1);
    repeat (RELEASE_EDGES + 2) settle();
    traffic(43'h000_0000_0300);
    if (predictions == last_predictions || refills < last_refills + 2) begin
      report("burst after the reset under restarts moved nothing");
    end

    // Capture mode: the synchronizer is bypassed
    phase = "test mode";
    last_predictions = predictions;
    settle();
    test_mode     = 1'b1;
    release_edges = TEST_EDGES;
    close_check   = 1'b0;
    half_period   = TEST_PERIOD_NS / 2.0;
    reset_block(0);
    repeat (RELEASE_EDGES + 2) settle();
    traffic(43'h7ff_ffff_fff0);
    if (predictions == last_predictions) begin
      report("burst in test mode moved no prediction");
    end

    repeat (4) settle();
    $display("reset  edges %0d, restarts %0d, predictions %0d, refills %0d, snoops %0d, unknown controls %0d",
             edge_count, fetches, predictions, refills, snoops, x_errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
