diff -ru a/rtl/corinna_zc.sv b/rtl/corinna_zc.sv
--- a/rtl/corinna_zc.sv
+++ b/rtl/corinna_zc.sv
@@ -154,6 +154,7 @@
   logic [LANES-1:0][3:0]              pass_coverage;
   logic                               result_issue;
   logic                               result_credit;
+  logic                               results_reserved;
   logic                               issue_result;
   logic                               issue_marker;
   logic [3:0]                         issue_result_quad;
@@ -210,6 +211,7 @@
     .expanded_after     (expanded_after),
     .result_issue       (result_issue),
     .result_credit      (result_credit),
+    .results_reserved   (results_reserved),
     .issue_result       (issue_result),
     .issue_marker       (issue_marker),
     .issue_result_quad  (issue_result_quad),
@@ -271,6 +273,7 @@
     .scan_en          (scan_en),
     .result_issue     (result_issue),
     .result_credit    (result_credit),
+    .results_reserved (results_reserved),
     .issue_result     (issue_result),
     .issue_marker     (issue_marker),
     .issue_result_quad(issue_result_quad),
diff -ru a/rtl/result_stage.sv b/rtl/result_stage.sv
--- a/rtl/result_stage.sv
+++ b/rtl/result_stage.sv
@@ -10,6 +10,7 @@
   // ISSUE
   input  logic                  result_issue,
   output logic                  result_credit,
+  output logic                  results_reserved,
   input  logic                  issue_result,
   input  logic                  issue_marker,
   input  logic [3:0]            issue_result_quad,
@@ -46,6 +47,7 @@
   assign take = valid_flop && blend_ready;
   assign reserved_next = reserved + 4'(result_issue) - 4'(take);
   assign result_credit = reserved < 4'(RESULT_ENTRIES);
+  assign results_reserved = gate_enable;
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/tag_unit.sv b/rtl/tag_unit.sv
--- a/rtl/tag_unit.sv
+++ b/rtl/tag_unit.sv
@@ -36,6 +36,7 @@
   // RESULTS
   output logic                                   result_issue,
   input  logic                                   result_credit,
+  input  logic                                   results_reserved,
   output logic                                   issue_result,
   output logic                                   issue_marker,
   output logic [3:0]                             issue_result_quad,
@@ -345,6 +346,25 @@
     end
   end
 
+  // MARKER ORDER
+  // Once a flush marker has issued, no fill or write-back may start until the
+  // marker has gone to blending, or a later packet's AXI request would pass it.
+  // The wait ends when no result entry is reserved, and a new marker wins.
+  logic             marker_wait;
+  logic             fill_open;
+  logic             writeback_open;
+
+  always_ff @(posedge gated_clk) begin
+    if (reset) begin
+      marker_wait <= 1'b0;
+    end else begin
+      marker_wait <= marker_issue || (marker_wait && results_reserved);
+    end
+  end
+
+  assign fill_open = fill_credit && !marker_wait;
+  assign writeback_open = writeback_credit && !marker_wait;
+
   // MISSES, CLEARS, WRITE-BACKS
   logic [SLOTS-1:0] busy;
   logic [SLOTS-1:0] clean_idle;
@@ -405,10 +425,10 @@
 
   always_comb begin
     if (block_pressure) begin
-      writeback_go = writeback_credit && |(evict_pick & dirty);
+      writeback_go = writeback_open && |(evict_pick & dirty);
       invalidate = evict_pick & clean;
     end else begin
-      writeback_go = writeback_credit && |dirty_idle && (flush_mode || slot_wanted);
+      writeback_go = writeback_open && |dirty_idle && (flush_mode || slot_wanted);
       invalidate = flush_mode ? clean_idle : '0;
     end
   end
@@ -421,10 +441,10 @@
                     && (|clear_hit ? |(clear_hit & usable & ~in_flight) : |victim_pool);
 
   assign head_miss = head_valid && head_is_quad && !(|head_present)
-                  && |victim_pool && fill_credit && spare_one;
+                  && |victim_pool && fill_open && spare_one;
   assign behind_miss = head_valid && head_is_quad && |head_present
                     && behind_valid && behind_is_quad && !(|(behind_match & ~invalid))
-                    && |victim_pool && fill_credit && (spare_two || (spare_one && !head_new_promise));
+                    && |victim_pool && fill_open && (spare_two || (spare_one && !head_new_promise));
   assign fill_go = head_miss || behind_miss;
 
   assign allocate = fill_go || (clear_start && !(|clear_hit));
