// =============================================================================
// btb_scan_tb.sv : scan shift testbench of the final netlists
// =============================================================================

`timescale 1ns / 1ps

module btb_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int    MAX_CYCLES  = 8192;
  localparam int    SPARE       = 256;
  localparam real   PERIOD_NS   = 10.0;
  localparam [31:0] LFSR_TAPS   = 32'h8020_0003;

  // ===========================================================================
  // Device in shift mode
  // ===========================================================================

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

`ifdef SCAN_TOP
  btb_top dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .fetch_valid          (1'b0),
    .fetch_address        (48'd0),
    .fetch_ready          (),
    .predict_valid        (),
    .predict_start        (),
    .predict_taken        (),
    .predict_end          (),
    .predict_type         (),
    .predict_target       (),
    .predict_ready        (1'b0),
    .refill_valid         (1'b0),
    .refill_kind          (1'b0),
    .refill_line          (43'd0),
    .refill_start         (5'd0),
    .refill_branch_valid  (4'd0),
    .refill_branch_end    (20'd0),
    .refill_branch_split  (4'd0),
    .refill_branch_type   (8'd0),
    .refill_branch_target (192'd0),
    .refill_ready         (),
    .snoop_valid          (1'b0),
    .snoop_line           (43'd0),
    .snoop_mask           (32'd0),
    .snoop_ready          (),
    .scan_enable          (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`else
  // clock_enable stays low, so only the gate's test input opens the clock
  btb_way dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .clock_enable         (1'b0),
    .lookup_enable        (1'b0),
    .lookup_even_index    (8'd0),
    .lookup_odd_index     (8'd0),
    .update_write_even    (1'b0),
    .update_write_odd     (1'b0),
    .update_clear_all     (1'b0),
    .lookup_kind          (2'd0),
    .lookup_odd_first     (1'b0),
    .lookup_start         (5'd0),
    .lookup_even_tag      (32'd0),
    .lookup_odd_tag       (32'd0),
    .lookup_way_enable    (1'b0),
    .update_start         (5'd0),
    .update_branch_valid  (4'd0),
    .update_branch_end    (20'd0),
    .update_branch_split  (4'd0),
    .update_branch_type   (8'd0),
    .update_branch_target (92'd0),
    .update_branch_region (36'd0),
    .update_snoop_byte    (5'd0),
    .result_valid         (),
    .result_chain         (),
    .result_position      (),
    .result_end           (),
    .result_type          (),
    .result_target        (),
    .result_region        (),
    .result_even_index    (),
    .result_odd_index     (),
    .result_hit           (),
    .result_empty         (),
    .scan_enable          (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`endif

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  logic [MAX_CYCLES-1:0] sent     [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];
  int                    lengths  [CHAINS];
  int                    inverts  [CHAINS];
  logic [31:0]           lfsr     [CHAINS];

  // Mismatches of the output against the input delayed by a number of edges
  function automatic int mismatches(int chain, int delay, int invert, int cycles);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest  = 0;
    int cycles;
    int failures = 0;

    // Chain lengths and polarities from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain])) begin
        lengths[chain] = 0;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), inverts[chain])) begin
        inverts[chain] = 0;
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    longest = (longest == 0) ? 1024 : longest;
    cycles  = longest + SPARE;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains longer than the bench allows (%0d edges)", MAX_CYCLES - SPARE);
      $finish;
    end

    // Pseudo-random bits in at the falling edge, outputs sampled just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = lfsr[chain][0];
        scan_in[chain]         = lfsr[chain][0];
        lfsr[chain]            = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? LFSR_TAPS : 32'd0);
      end
    end

    // Every delay and polarity under which the output repeats the input
    for (int chain = 0; chain < CHAINS; chain++) begin
      string observed;
      int    hits;
      int    errors;

      observed = "";
      hits     = 0;
      errors   = 0;
      for (int delay = 1; delay <= cycles - SPARE / 2; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (mismatches(chain, delay, invert, cycles) == 0) begin
            observed = {observed, $sformatf(" %0d%s", delay, invert ? " inverted" : " true")};
            hits++;
          end
        end
      end
      if (observed == "") begin
        observed = " none";
      end
      if (lengths[chain] > 0) begin
        errors = mismatches(chain, lengths[chain], inverts[chain], cycles);
      end

      if (lengths[chain] > 0 && errors == 0 && hits == 1) begin
        $display("chain %2d  pass  length %4d %-8s observed%s", chain, lengths[chain],
                 inverts[chain] ? "inverted" : "true", observed);
      end else if (lengths[chain] == 0) begin
        $display("chain %2d  FAIL  not traced, observed%s", chain, observed);
        failures++;
      end else begin
        $display("chain %2d  FAIL  length %4d %-8s observed%s, %0d of %0d bits wrong", chain,
                 lengths[chain], inverts[chain] ? "inverted" : "true", observed, errors,
                 cycles - lengths[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d edges at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
