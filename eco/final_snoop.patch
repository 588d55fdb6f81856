diff --git a/rtl/btb_arbiter.sv b/rtl/btb_arbiter.sv
index e218ddc..eb46b88 100644
--- a/rtl/btb_arbiter.sv
+++ b/rtl/btb_arbiter.sv
@@ -22,6 +22,8 @@ module btb_arbiter
   input  logic [48*RECORD_SLOTS-1:0]          refill_branch_target,
   output logic                                refill_ready,
   input  logic                                snoop_valid,
+  input  logic [42:0]                         snoop_line,
+  input  logic [31:0]                         snoop_mask,
   output logic                                snoop_ready,
 
   // Slot requests to the next-fetch mux
@@ -30,7 +32,7 @@ module btb_arbiter
   output logic                                slot_valid,
   output logic                                slot_write,
   output logic                                slot_probe,
-  output logic                                slot_snoop,
+  output logic                                slot_snoop_probe,
   output logic                                slot_barrier,
   output logic [42:0]                         slot_line,
 
@@ -49,6 +51,7 @@ module btb_arbiter
   output logic [2*RECORD_SLOTS-1:0]           update_branch_type,
   output logic [LOW_BITS*RECORD_SLOTS-1:0]    update_branch_target,
   output logic [REGION_BITS*RECORD_SLOTS-1:0] update_branch_region,
+  output logic [4:0]                          update_snoop_byte,
 
   // Probe results in the select stage
   input  logic [WAYS-1:0]                     result_hit,
@@ -76,6 +79,11 @@ module btb_arbiter
   logic [2*RECORD_SLOTS-1:0]         staged_type;
   logic [48*RECORD_SLOTS-1:0]        staged_target;
   logic                              snoop_staged;
+  logic                              slot_snoop;
+  logic                              snoop_written;
+  logic [4:0]                        snoop_byte;
+  logic [42:0]                       snoop_previous;
+  logic [4:0]                        first_written;
   logic                              refill_accept;
   logic                              snoop_accept;
   logic                              refill_release;
@@ -118,6 +126,26 @@ module btb_arbiter
     end
   end
 
+  // First written byte, the lowest set bit of the mask
+  always_comb begin
+    first_written = '0;
+    for (int i = 31; i >= 0; i--) begin
+      if (snoop_mask[i]) begin
+        first_written = i[4:0];
+      end
+    end
+  end
+
+  // The snoop issues as line M-1, so that its slot reads M-1 and M together
+  // as a lookup of M-1 does
+  always_ff @(posedge clk) begin
+    if (snoop_accept) begin
+      snoop_written  <= snoop_mask != '0;
+      snoop_byte     <= first_written;
+      snoop_previous <= snoop_line - 43'd1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Record fields and region pointers
   // ---------------------------------------------------------------------------
@@ -140,6 +168,14 @@ module btb_arbiter
   assign update_branch_split = staged_split;
   assign update_branch_type  = staged_type;
 
+  // The byte is needed in the snoop's compare stage, after the next snoop may
+  // have been staged, so it is held from the slot
+  always_ff @(posedge gated_clk) begin
+    if (slot_snoop) begin
+      update_snoop_byte <= snoop_byte;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Slot grants
   // ---------------------------------------------------------------------------
@@ -173,7 +209,10 @@ module btb_arbiter
 
   assign slot_valid   = slot_write | slot_snoop | slot_region | slot_config | slot_probe;
   assign slot_barrier = slot_write | slot_snoop | slot_config;
-  assign slot_line    = staged_line;
+  assign slot_line    = slot_snoop ? snoop_previous : staged_line;
+
+  // A snoop with no written byte keeps its slot but reads and clears nothing
+  assign slot_snoop_probe = slot_snoop & snoop_written;
 
   assign refill_release = slot_write | slot_config | drop_record;
 
diff --git a/rtl/btb_fetch_pipeline.sv b/rtl/btb_fetch_pipeline.sv
index 2fa552f..c017913 100644
--- a/rtl/btb_fetch_pipeline.sv
+++ b/rtl/btb_fetch_pipeline.sv
@@ -22,6 +22,7 @@ module btb_fetch_pipeline
   input  logic                             slot_valid,
   input  logic                             slot_write,
   input  logic                             slot_probe,
+  input  logic                             slot_snoop_probe,
   input  logic                             slot_barrier,
   input  logic [42:0]                      slot_line,
 
@@ -383,7 +384,7 @@ module btb_fetch_pipeline
     end
   end
 
-  assign base_enable = (slot_valid & slot_probe) | restart_issue | pending_issue | sequential_ready;
+  assign base_enable = (slot_valid & (slot_probe | slot_snoop_probe)) | restart_issue | pending_issue | sequential_ready;
 
   // Redirect loop: the select result steers the last mux ahead of the pins
   assign lookup_enable     = redirect_issue | base_enable;
@@ -422,6 +423,8 @@ module btb_fetch_pipeline
         r_kind <= KIND_LOOKUP;
       end else if (slot_valid && slot_probe) begin
         r_kind <= KIND_REFILL;
+      end else if (slot_valid && slot_snoop_probe) begin
+        r_kind <= KIND_SNOOP;
       end else begin
         r_kind <= KIND_NONE;
       end
diff --git a/rtl/btb_top.sv b/rtl/btb_top.sv
index 00a7468..b628171 100644
--- a/rtl/btb_top.sv
+++ b/rtl/btb_top.sv
@@ -150,7 +150,7 @@ module btb_top
   logic                           slot_valid;
   logic                           slot_write;
   logic                           slot_probe;
-  logic                           slot_snoop;
+  logic                           slot_snoop_probe;
   logic                           slot_barrier;
   logic [42:0]                    slot_line;
   logic [1:0]                     region_write;
@@ -173,13 +173,15 @@ module btb_top
     .refill_branch_target (refill_branch_target),
     .refill_ready         (refill_ready),
     .snoop_valid          (snoop_valid),
+    .snoop_line           (snoop_line),
+    .snoop_mask           (snoop_mask),
     .snoop_ready          (snoop_ready),
     .restart_pending      (restart_pending),
     .way_enable           (way_enable),
     .slot_valid           (slot_valid),
     .slot_write           (slot_write),
     .slot_probe           (slot_probe),
-    .slot_snoop           (slot_snoop),
+    .slot_snoop_probe     (slot_snoop_probe),
     .slot_barrier         (slot_barrier),
     .slot_line            (slot_line),
     .config_write         (config_write),
@@ -194,6 +196,7 @@ module btb_top
     .update_branch_type   (update_branch_type),
     .update_branch_target (update_branch_target),
     .update_branch_region (update_branch_region),
+    .update_snoop_byte    (update_snoop_byte),
     .result_hit           (result_hit),
     .result_empty         (result_empty),
     .region_write         (region_write),
@@ -202,10 +205,7 @@ module btb_top
     .work                 (arbiter_work)
   );
 
-  // A snoop clears every valid bit in the base revision, so its line, mask
-  // and first written byte are not used
-  assign update_clear_all  = {WAYS{slot_snoop | flush}} | way_clear;
-  assign update_snoop_byte = 5'd0;
+  assign update_clear_all = {WAYS{flush}} | way_clear;
 
   // ---------------------------------------------------------------------------
   // Lookup pipeline and output queue
@@ -231,6 +231,7 @@ module btb_top
     .slot_valid         (slot_valid),
     .slot_write         (slot_write),
     .slot_probe         (slot_probe),
+    .slot_snoop_probe   (slot_snoop_probe),
     .slot_barrier       (slot_barrier),
     .slot_line          (slot_line),
     .region_write       (region_write),
@@ -460,7 +461,7 @@ module btb_top
 
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_ports;
-  assign unused_ports = ^{snoop_line, snoop_mask, scan_in[19:16]};
+  assign unused_ports = ^{scan_in[19:16]};
   /* verilator lint_on UNUSEDSIGNAL */
 
 endmodule
diff --git a/rtl/btb_valid_bank.sv b/rtl/btb_valid_bank.sv
index 0aff958..dcbba5f 100644
--- a/rtl/btb_valid_bank.sv
+++ b/rtl/btb_valid_bank.sv
@@ -12,12 +12,18 @@ module btb_valid_bank
   input  logic             clear,
   input  logic [7:0]       index,
   input  logic [SLOTS-1:0] write_valid,
+  input  logic             snoop_write,
+  input  logic [SLOTS-1:0] snoop_kept,
   output logic [SLOTS-1:0] read_valid
 );
 
   logic [7:0]       set_index;
+  logic [7:0]       snoop_index;
+  logic [7:0]       update_index;
   logic             set_write;
+  logic             set_update;
   logic             set_clear;
+  logic             bypass;
   logic [SLOTS-1:0] group_data;
   logic [SLOTS-1:0] set_valid [SETS];
 
@@ -26,7 +32,8 @@ module btb_valid_bank
   // edge. Every later slot reads the bits after that edge, so it sees the
   // write even when the partition clock stops in between.
   always_ff @(posedge clk) begin
-    set_index <= index;
+    set_index   <= index;
+    snoop_index <= set_index;
   end
 
   always_ff @(posedge clk) begin
@@ -39,8 +46,15 @@ module btb_valid_bank
     end
   end
 
+  // A snoop rewrites its set at the end of its compare stage, with the index
+  // it was read at. It borrows the write decoder, because the slot after a
+  // snoop is never a refill write: no snoop is granted while a refill is
+  // between its probe and its write.
+  assign set_update   = set_write || snoop_write;
+  assign update_index = snoop_write ? snoop_index : set_index;
+
   // One data net for the bank, since only the written set's gate opens
-  assign group_data = (set_clear || !rst_n) ? '0 : write_valid;
+  assign group_data = (set_clear || !rst_n) ? '0 : snoop_write ? snoop_kept : write_valid;
 
   // Set groups
   for (genvar set = 0; set < SETS; set++) begin : g_set
@@ -48,7 +62,7 @@ module btb_valid_bank
     logic             group_clk;
     logic [SLOTS-1:0] stored;
 
-    assign group_enable = (set_write && set_index == 8'(set)) || set_clear || !rst_n;
+    assign group_enable = (set_update && update_index == 8'(set)) || set_clear || !rst_n;
 
     btb_clock_gate u_gate (
       .clk         (clk),
@@ -64,7 +78,9 @@ module btb_valid_bank
     assign set_valid[set] = stored;
   end
 
-  // Read mux
-  assign read_valid = set_valid[set_index];
+  // Read mux. The slot issued right after a snoop reads at the edge of the
+  // clear, so it is given the bits that the snoop keeps.
+  assign bypass     = snoop_write && snoop_index == set_index;
+  assign read_valid = bypass ? snoop_kept : set_valid[set_index];
 
 endmodule
diff --git a/rtl/btb_way.sv b/rtl/btb_way.sv
index a2ba5ac..c8e8259 100644
--- a/rtl/btb_way.sv
+++ b/rtl/btb_way.sv
@@ -27,10 +27,7 @@ module btb_way
   input  logic [7:0]  update_branch_type,
   input  logic [91:0] update_branch_target,
   input  logic [35:0] update_branch_region,
-  // Final revision only
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [4:0]  update_snoop_byte,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic        result_valid,
   output logic        result_chain,
   output logic [4:0]  result_position,
@@ -99,6 +96,13 @@ module btb_way
   logic [SLOTS-1:0]       line_valid;
   logic [SLOTS-1:0]       line_keep;
 
+  // Snoop clear
+  logic                   snoop;
+  logic [SLOTS-1:0]       even_clear;
+  logic [SLOTS-1:0]       odd_clear;
+  logic [SLOTS-1:0]       even_kept;
+  logic [SLOTS-1:0]       odd_kept;
+
   // Merge hold and merge registers
   logic                   merge_load;
   logic [TAG_BITS-1:0]    hold_tag;
@@ -181,6 +185,8 @@ module btb_way
     .clear       (update_clear_all),
     .index       (lookup_even_index),
     .write_valid (merge_valid),
+    .snoop_write (snoop),
+    .snoop_kept  (even_kept),
     .read_valid  (even_valid_read)
   );
 
@@ -192,6 +198,8 @@ module btb_way
     .clear       (update_clear_all),
     .index       (lookup_odd_index),
     .write_valid (merge_valid),
+    .snoop_write (snoop),
+    .snoop_kept  (odd_kept),
     .read_valid  (odd_valid_read)
   );
 
@@ -231,6 +239,7 @@ module btb_way
     .even_tag      (lookup_even_tag),
     .odd_tag       (lookup_odd_tag),
     .way_enable    (lookup_way_enable && rst_n),
+    .snoop_byte    (update_snoop_byte),
     .line_hit      (line_hit),
     .found         (found),
     .chained       (chained),
@@ -242,9 +251,17 @@ module btb_way
     .even_index    (even_index),
     .odd_index     (odd_index),
     .hit           (hit),
-    .empty         (empty)
+    .empty         (empty),
+    .even_clear    (even_clear),
+    .odd_clear     (odd_clear)
   );
 
+  // The read-data registers still hold the snoop's valid bits in its compare
+  // stage, since no other write reaches the set in between
+  assign snoop     = lookup_kind == KIND_SNOOP;
+  assign even_kept = even_valid & ~even_clear;
+  assign odd_kept  = odd_valid & ~odd_clear;
+
   // Result registers drive the ports directly. Reset clears them through
   // the way enable, which forces every result to 0, so it stays off the data
   // path into the registers.
diff --git a/rtl/btb_way_compare.sv b/rtl/btb_way_compare.sv
index 45e0bdb..493c0a9 100644
--- a/rtl/btb_way_compare.sv
+++ b/rtl/btb_way_compare.sv
@@ -19,6 +19,7 @@ module btb_way_compare
   input  logic [TAG_BITS-1:0]               even_tag,
   input  logic [TAG_BITS-1:0]               odd_tag,
   input  logic                              way_enable,
+  input  logic [4:0]                        snoop_byte,
   output logic                              line_hit,
   output logic                              found,
   output logic                              chained,
@@ -30,7 +31,9 @@ module btb_way_compare
   output logic [7:0]                        even_index,
   output logic [7:0]                        odd_index,
   output logic                              hit,
-  output logic                              empty
+  output logic                              empty,
+  output logic [SLOTS-1:0]                  even_clear,
+  output logic [SLOTS-1:0]                  odd_clear
 );
 
   localparam int CANDIDATES = 2 * SLOTS;
@@ -39,6 +42,7 @@ module btb_way_compare
   logic                   odd_match;
   logic                   lookup_active;
   logic                   probe_active;
+  logic                   snoop_active;
   logic [SLOTS-1:0]       line_valid;
 
   logic [4:0]             slot_end        [CANDIDATES];
@@ -54,6 +58,8 @@ module btb_way_compare
   logic [CANDIDATES-1:0]  slot_other_match;
   logic [CANDIDATES-1:0]  slot_live;
   logic [CANDIDATES-1:0]  slot_after;
+  logic [CANDIDATES-1:0]  slot_written;
+  logic [CANDIDATES-1:0]  slot_clear;
 
   // Candidate classes, in select order
   logic [CANDIDATES-1:0]  ahead;
@@ -71,6 +77,10 @@ module btb_way_compare
   assign lookup_active = way_enable && kind == KIND_LOOKUP;
   assign probe_active  = way_enable && kind == KIND_REFILL;
 
+  // A disabled way holds no valid slot, since disabling it clears the way,
+  // so the snoop leaves the way enable out
+  assign snoop_active = kind == KIND_SNOOP;
+
   // Slots, even bank first
   for (genvar k = 0; k < CANDIDATES; k++) begin : g_slot
     localparam int SLOT = k % SLOTS;
@@ -114,6 +124,14 @@ module btb_way_compare
     assign ahead[k]      = slot_live[k] && slot_first[k] && !slot_split[k] && slot_after[k];
     assign wrapped[k]    = slot_live[k] && !slot_after[k] && (slot_first[k] == slot_split[k]);
     assign chain[k]      = slot_live[k] && slot_first[k] && slot_split[k] && slot_after[k];
+
+    // Snoop of line M, the line after L: every split slot of M, plain slots
+    // of M at or after the first written byte, and split slots of L that
+    // end there
+    assign slot_written[k] = slot_end[k] >= snoop_byte;
+    assign slot_clear[k]   = snoop_active && slot_match[k] && valid &&
+                             (slot_first[k] ? slot_split[k] && slot_written[k]
+                                            : slot_split[k] || slot_written[k]);
   end
 
   assign candidate = ahead | wrapped | chain;
@@ -181,4 +199,8 @@ module btb_way_compare
   assign hit        = probe_active && line_hit;
   assign empty      = probe_active && !(|line_valid);
 
+  // Snoop clears
+  assign even_clear = slot_clear[SLOTS-1:0];
+  assign odd_clear  = slot_clear[CANDIDATES-1:SLOTS];
+
 endmodule
