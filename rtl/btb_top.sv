// =============================================================================
// btb_top.sv : Hawser-BTB top level
// =============================================================================

module btb_top
  import btb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fetch_valid,
  input  logic [47:0]   fetch_address,
  output logic          fetch_ready,
  output logic          predict_valid,
  output logic [47:0]   predict_start,
  output logic          predict_taken,
  output logic [4:0]    predict_end,
  output logic [1:0]    predict_type,
  output logic [47:0]   predict_target,
  input  logic          predict_ready,
  input  logic          refill_valid,
  input  logic          refill_kind,
  input  logic [42:0]   refill_line,
  input  logic [4:0]    refill_start,
  input  logic [3:0]    refill_branch_valid,
  input  logic [19:0]   refill_branch_end,
  input  logic [3:0]    refill_branch_split,
  input  logic [7:0]    refill_branch_type,
  input  logic [191:0]  refill_branch_target,
  output logic          refill_ready,
  input  logic          snoop_valid,
  input  logic [42:0]   snoop_line,
  input  logic [31:0]   snoop_mask,
  output logic          snoop_ready,
  input  logic          scan_enable,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and clocks
  // ---------------------------------------------------------------------------

  logic            sync_rst_n;
  logic            top_rst_n;
  logic            way_rst_n;
  logic            ready;
  logic            gated_clk;
  logic [WAYS-1:0] clock_enable;
  logic            gating_enable;
  logic            fetch_work;
  logic            arbiter_work;
  logic            stream_active;
  logic            wake;

  btb_reset_control u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .top_rst_n  (top_rst_n),
    .way_rst_n  (way_rst_n),
    .ready      (ready)
  );

  // Requests taken at this edge and pops that free a credit wake the partitions
  assign wake = (fetch_valid & fetch_ready) | (refill_valid & refill_ready)
              | (snoop_valid & snoop_ready) | (stream_active & predict_valid & predict_ready);

  btb_clock_control u_clock (
    .clk           (clk),
    .top_rst_n     (top_rst_n),
    .way_rst_n     (way_rst_n),
    .gating_enable (gating_enable),
    .work          (fetch_work | arbiter_work),
    .wake          (wake),
    .scan_enable   (scan_enable),
    .gated_clk     (gated_clk),
    .clock_enable  (clock_enable)
  );

  assign fetch_ready = ready;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic            config_write;
  logic [1:0]      config_select;
  logic [31:0]     config_data;
  logic            predict_enable;
  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_clear;
  logic            flush;

  btb_config u_config (
    .clk            (gated_clk),
    .rst_n          (top_rst_n),
    .write          (config_write),
    .select         (config_select),
    .data           (config_data),
    .predict_enable (predict_enable),
    .gating_enable  (gating_enable),
    .way_enable     (way_enable),
    .way_clear      (way_clear),
    .flush          (flush)
  );

  // ---------------------------------------------------------------------------
  // Partition ports
  // ---------------------------------------------------------------------------

  logic                                 lookup_enable;
  logic [7:0]                           lookup_even_index;
  logic [7:0]                           lookup_odd_index;
  logic [WAYS-1:0]                      update_write_even;
  logic [WAYS-1:0]                      update_write_odd;
  logic [WAYS-1:0]                      update_clear_all;
  logic [1:0]                           lookup_kind;
  logic                                 lookup_odd_first;
  logic [4:0]                           lookup_start;
  logic [TAG_BITS-1:0]                  lookup_even_tag;
  logic [TAG_BITS-1:0]                  lookup_odd_tag;
  logic [WAYS-1:0]                      lookup_way_enable;
  logic [4:0]                           update_start;
  logic [RECORD_SLOTS-1:0]              update_branch_valid;
  logic [5*RECORD_SLOTS-1:0]            update_branch_end;
  logic [RECORD_SLOTS-1:0]              update_branch_split;
  logic [2*RECORD_SLOTS-1:0]            update_branch_type;
  logic [LOW_BITS*RECORD_SLOTS-1:0]     update_branch_target;
  logic [REGION_BITS*RECORD_SLOTS-1:0]  update_branch_region;
  logic [4:0]                           update_snoop_byte;
  logic [WAYS-1:0]                      result_valid;
  logic [WAYS-1:0]                      result_chain;
  logic [WAYS-1:0][4:0]                 result_position;
  logic [WAYS-1:0][4:0]                 result_end;
  logic [WAYS-1:0][1:0]                 result_type;
  logic [WAYS-1:0][LOW_BITS-1:0]        result_target;
  logic [WAYS-1:0][REGION_BITS-1:0]     result_region;
  logic [WAYS-1:0][7:0]                 result_even_index;
  logic [WAYS-1:0][7:0]                 result_odd_index;
  logic [WAYS-1:0]                      result_hit;
  logic [WAYS-1:0]                      result_empty;

  // ---------------------------------------------------------------------------
  // Refill, snoop and configuration slots
  // ---------------------------------------------------------------------------

  logic                           restart_pending;
  logic                           slot_valid;
  logic                           slot_write;
  logic                           slot_probe;
  logic                           slot_snoop;
  logic                           slot_barrier;
  logic [42:0]                    slot_line;
  logic [1:0]                     region_write;
  logic [1:0][7:0]                region_write_row;
  logic [1:0][UPPER_BITS-1:0]     region_write_upper;

  btb_arbiter u_arbiter (
    .clk                  (clk),
    .gated_clk            (gated_clk),
    .rst_n                (top_rst_n),
    .ready                (ready),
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
    .snoop_ready          (snoop_ready),
    .restart_pending      (restart_pending),
    .way_enable           (way_enable),
    .slot_valid           (slot_valid),
    .slot_write           (slot_write),
    .slot_probe           (slot_probe),
    .slot_snoop           (slot_snoop),
    .slot_barrier         (slot_barrier),
    .slot_line            (slot_line),
    .config_write         (config_write),
    .config_select        (config_select),
    .config_data          (config_data),
    .update_write_even    (update_write_even),
    .update_write_odd     (update_write_odd),
    .update_start         (update_start),
    .update_branch_valid  (update_branch_valid),
    .update_branch_end    (update_branch_end),
    .update_branch_split  (update_branch_split),
    .update_branch_type   (update_branch_type),
    .update_branch_target (update_branch_target),
    .update_branch_region (update_branch_region),
    .result_hit           (result_hit),
    .result_empty         (result_empty),
    .region_write         (region_write),
    .region_write_row     (region_write_row),
    .region_write_upper   (region_write_upper),
    .work                 (arbiter_work)
  );

  // A snoop clears every valid bit in the base revision, so its line, mask
  // and first written byte are not used
  assign update_clear_all  = {WAYS{slot_snoop | flush}} | way_clear;
  assign update_snoop_byte = 5'd0;

  // ---------------------------------------------------------------------------
  // Lookup pipeline and output queue
  // ---------------------------------------------------------------------------

  logic [3:0]  queue_count;
  logic        push;
  logic [47:0] push_start;
  logic        push_taken;
  logic [4:0]  push_end;
  logic [1:0]  push_type;
  logic [47:0] push_target;

  btb_fetch_pipeline u_fetch (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst_n              (top_rst_n),
    .fetch_accept       (fetch_valid & fetch_ready),
    .fetch_address      (fetch_address),
    .restart_pending    (restart_pending),
    .predict_enable     (predict_enable),
    .way_enable         (way_enable),
    .slot_valid         (slot_valid),
    .slot_write         (slot_write),
    .slot_probe         (slot_probe),
    .slot_barrier       (slot_barrier),
    .slot_line          (slot_line),
    .region_write       (region_write),
    .region_write_row   (region_write_row),
    .region_write_upper (region_write_upper),
    .lookup_enable      (lookup_enable),
    .lookup_even_index  (lookup_even_index),
    .lookup_odd_index   (lookup_odd_index),
    .lookup_kind        (lookup_kind),
    .lookup_odd_first   (lookup_odd_first),
    .lookup_start       (lookup_start),
    .lookup_even_tag    (lookup_even_tag),
    .lookup_odd_tag     (lookup_odd_tag),
    .lookup_way_enable  (lookup_way_enable),
    .result_valid       (result_valid),
    .result_chain       (result_chain),
    .result_position    (result_position),
    .result_end         (result_end),
    .result_type        (result_type),
    .result_target      (result_target),
    .result_region      (result_region),
    .result_even_index  (result_even_index),
    .result_odd_index   (result_odd_index),
    .queue_count        (queue_count),
    .push               (push),
    .push_start         (push_start),
    .push_taken         (push_taken),
    .push_end           (push_end),
    .push_type          (push_type),
    .push_target        (push_target),
    .stream_active      (stream_active),
    .work               (fetch_work)
  );

  btb_output_queue u_queue (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (top_rst_n),
    .sync_rst_n     (sync_rst_n),
    .clear          (fetch_valid & fetch_ready),
    .push           (push),
    .push_start     (push_start),
    .push_taken     (push_taken),
    .push_end       (push_end),
    .push_type      (push_type),
    .push_target    (push_target),
    .count          (queue_count),
    .predict_valid  (predict_valid),
    .predict_start  (predict_start),
    .predict_taken  (predict_taken),
    .predict_end    (predict_end),
    .predict_type   (predict_type),
    .predict_target (predict_target),
    .predict_ready  (predict_ready)
  );

  // ---------------------------------------------------------------------------
  // Way partitions
  // ---------------------------------------------------------------------------

  btb_way u_way0 (
    .clk                  (clk),
    .rst_n                (way_rst_n),
    .clock_enable         (clock_enable[0]),
    .lookup_enable        (lookup_enable),
    .lookup_even_index    (lookup_even_index),
    .lookup_odd_index     (lookup_odd_index),
    .update_write_even    (update_write_even[0]),
    .update_write_odd     (update_write_odd[0]),
    .update_clear_all     (update_clear_all[0]),
    .lookup_kind          (lookup_kind),
    .lookup_odd_first     (lookup_odd_first),
    .lookup_start         (lookup_start),
    .lookup_even_tag      (lookup_even_tag),
    .lookup_odd_tag       (lookup_odd_tag),
    .lookup_way_enable    (lookup_way_enable[0]),
    .update_start         (update_start),
    .update_branch_valid  (update_branch_valid),
    .update_branch_end    (update_branch_end),
    .update_branch_split  (update_branch_split),
    .update_branch_type   (update_branch_type),
    .update_branch_target (update_branch_target),
    .update_branch_region (update_branch_region),
    .update_snoop_byte    (update_snoop_byte),
    .result_valid         (result_valid[0]),
    .result_chain         (result_chain[0]),
    .result_position      (result_position[0]),
    .result_end           (result_end[0]),
    .result_type          (result_type[0]),
    .result_target        (result_target[0]),
    .result_region        (result_region[0]),
    .result_even_index    (result_even_index[0]),
    .result_odd_index     (result_odd_index[0]),
    .result_hit           (result_hit[0]),
    .result_empty         (result_empty[0]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[0+:4]),
    .scan_out             (scan_out[0+:4])
  );

  btb_way u_way1 (
    .clk                  (clk),
    .rst_n                (way_rst_n),
    .clock_enable         (clock_enable[1]),
    .lookup_enable        (lookup_enable),
    .lookup_even_index    (lookup_even_index),
    .lookup_odd_index     (lookup_odd_index),
    .update_write_even    (update_write_even[1]),
    .update_write_odd     (update_write_odd[1]),
    .update_clear_all     (update_clear_all[1]),
    .lookup_kind          (lookup_kind),
    .lookup_odd_first     (lookup_odd_first),
    .lookup_start         (lookup_start),
    .lookup_even_tag      (lookup_even_tag),
    .lookup_odd_tag       (lookup_odd_tag),
    .lookup_way_enable    (lookup_way_enable[1]),
    .update_start         (update_start),
    .update_branch_valid  (update_branch_valid),
    .update_branch_end    (update_branch_end),
    .update_branch_split  (update_branch_split),
    .update_branch_type   (update_branch_type),
    .update_branch_target (update_branch_target),
    .update_branch_region (update_branch_region),
    .update_snoop_byte    (update_snoop_byte),
    .result_valid         (result_valid[1]),
    .result_chain         (result_chain[1]),
    .result_position      (result_position[1]),
    .result_end           (result_end[1]),
    .result_type          (result_type[1]),
    .result_target        (result_target[1]),
    .result_region        (result_region[1]),
    .result_even_index    (result_even_index[1]),
    .result_odd_index     (result_odd_index[1]),
    .result_hit           (result_hit[1]),
    .result_empty         (result_empty[1]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[4+:4]),
    .scan_out             (scan_out[4+:4])
  );

  btb_way u_way2 (
    .clk                  (clk),
    .rst_n                (way_rst_n),
    .clock_enable         (clock_enable[2]),
    .lookup_enable        (lookup_enable),
    .lookup_even_index    (lookup_even_index),
    .lookup_odd_index     (lookup_odd_index),
    .update_write_even    (update_write_even[2]),
    .update_write_odd     (update_write_odd[2]),
    .update_clear_all     (update_clear_all[2]),
    .lookup_kind          (lookup_kind),
    .lookup_odd_first     (lookup_odd_first),
    .lookup_start         (lookup_start),
    .lookup_even_tag      (lookup_even_tag),
    .lookup_odd_tag       (lookup_odd_tag),
    .lookup_way_enable    (lookup_way_enable[2]),
    .update_start         (update_start),
    .update_branch_valid  (update_branch_valid),
    .update_branch_end    (update_branch_end),
    .update_branch_split  (update_branch_split),
    .update_branch_type   (update_branch_type),
    .update_branch_target (update_branch_target),
    .update_branch_region (update_branch_region),
    .update_snoop_byte    (update_snoop_byte),
    .result_valid         (result_valid[2]),
    .result_chain         (result_chain[2]),
    .result_position      (result_position[2]),
    .result_end           (result_end[2]),
    .result_type          (result_type[2]),
    .result_target        (result_target[2]),
    .result_region        (result_region[2]),
    .result_even_index    (result_even_index[2]),
    .result_odd_index     (result_odd_index[2]),
    .result_hit           (result_hit[2]),
    .result_empty         (result_empty[2]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[8+:4]),
    .scan_out             (scan_out[8+:4])
  );

  btb_way u_way3 (
    .clk                  (clk),
    .rst_n                (way_rst_n),
    .clock_enable         (clock_enable[3]),
    .lookup_enable        (lookup_enable),
    .lookup_even_index    (lookup_even_index),
    .lookup_odd_index     (lookup_odd_index),
    .update_write_even    (update_write_even[3]),
    .update_write_odd     (update_write_odd[3]),
    .update_clear_all     (update_clear_all[3]),
    .lookup_kind          (lookup_kind),
    .lookup_odd_first     (lookup_odd_first),
    .lookup_start         (lookup_start),
    .lookup_even_tag      (lookup_even_tag),
    .lookup_odd_tag       (lookup_odd_tag),
    .lookup_way_enable    (lookup_way_enable[3]),
    .update_start         (update_start),
    .update_branch_valid  (update_branch_valid),
    .update_branch_end    (update_branch_end),
    .update_branch_split  (update_branch_split),
    .update_branch_type   (update_branch_type),
    .update_branch_target (update_branch_target),
    .update_branch_region (update_branch_region),
    .update_snoop_byte    (update_snoop_byte),
    .result_valid         (result_valid[3]),
    .result_chain         (result_chain[3]),
    .result_position      (result_position[3]),
    .result_end           (result_end[3]),
    .result_type          (result_type[3]),
    .result_target        (result_target[3]),
    .result_region        (result_region[3]),
    .result_even_index    (result_even_index[3]),
    .result_odd_index     (result_odd_index[3]),
    .result_hit           (result_hit[3]),
    .result_empty         (result_empty[3]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[12+:4]),
    .scan_out             (scan_out[12+:4])
  );

  // Top chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_ports;
  assign unused_ports = ^{snoop_line, snoop_mask, scan_in[19:16]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
