diff -ru a/rtl/corinna_zc.sv b/rtl/corinna_zc.sv
--- a/rtl/corinna_zc.sv
+++ b/rtl/corinna_zc.sv
@@ -171,6 +171,7 @@
   logic                               start_long;
   logic                               fill_credit;
   logic                               writeback_credit;
+  logic [3:0]                         writebacks_open;
   logic                               part_end;
   logic                               part_end_keep;
   logic [2:0]                         part_end_slot;
@@ -228,6 +229,7 @@
     .start_long         (start_long),
     .fill_credit        (fill_credit),
     .writeback_credit   (writeback_credit),
+    .writebacks_open    (writebacks_open),
     .part_end           (part_end),
     .part_end_keep      (part_end_keep),
     .part_end_slot      (part_end_slot),
@@ -320,6 +322,7 @@
     .surface_base       (surface_base),
     .fill_credit        (fill_credit),
     .writeback_credit   (writeback_credit),
+    .writebacks_open    (writebacks_open),
     .part_end           (part_end),
     .part_end_keep      (part_end_keep),
     .part_end_slot      (part_end_slot),
diff -ru a/rtl/fill_evict.sv b/rtl/fill_evict.sv
--- a/rtl/fill_evict.sv
+++ b/rtl/fill_evict.sv
@@ -19,6 +19,7 @@
   input  logic [29:0]                        surface_base,
   output logic                               fill_credit,
   output logic                               writeback_credit,
+  output logic [3:0]                         writebacks_open,    // slots EVICTING in the tag unit
   output logic                               part_end,
   output logic                               part_end_keep,
   output logic [2:0]                         part_end_slot,
@@ -134,8 +135,8 @@
   // A finished write-back keeps its credit until the tag unit has seen it.
   // Otherwise another could start in the cycle before its slot turns invalid.
   assign fill_credit = count_slots(fill_on_bus) + 4'(start_fill) < 4'(LIMIT);
-  assign writeback_credit = count_slots(writeback_active) + 4'(start_writeback) + 4'(writeback_done)
-                          < 4'(LIMIT);
+  assign writebacks_open = count_slots(writeback_active) + 4'(start_writeback) + 4'(writeback_done);
+  assign writeback_credit = writebacks_open < 4'(LIMIT);
 
   // BUBBLES
   // Fill beats are written at once, so the R channel never waits on the core.
diff -ru a/rtl/tag_unit.sv b/rtl/tag_unit.sv
--- a/rtl/tag_unit.sv
+++ b/rtl/tag_unit.sv
@@ -57,6 +57,7 @@
   output logic                                   start_long,
   input  logic                                   fill_credit,
   input  logic                                   writeback_credit,
+  input  logic [3:0]                             writebacks_open,
   input  logic                                   part_end,
   input  logic                                   part_end_keep,
   input  logic [2:0]                             part_end_slot,
@@ -216,6 +217,7 @@
   // LOOKUP
   logic [SLOTS-1:0] head_match;
   logic [SLOTS-1:0] behind_match;
+  logic             entries_same;
   logic             allocate;
   logic [SLOTS-1:0] allocate_slot;
   logic             allocate_behind;
@@ -237,7 +239,8 @@
     .allocate_slot  (allocate_slot),
     .allocate_behind(allocate_behind),
     .head_match     (head_match),
-    .behind_match   (behind_match)
+    .behind_match   (behind_match),
+    .entries_same   (entries_same)
   );
 
   // SLOT VECTORS
@@ -412,11 +415,19 @@
   // A dirty tile is written back only for a packet that waits for a slot: the
   // head's miss, the look-ahead miss behind it, or a clear of an uncached tile.
   // Writing back ahead of need would turn the next hits on that tile into misses.
+  // Every write-back under way frees its slot at its B response, so one more
+  // starts only while fewer are open than packets wait. A head and a look-ahead
+  // of one tile wait for one slot.
+  logic head_wants_slot;
+  logic behind_wants_slot;
+
+  assign head_wants_slot = (head_is_quad || head_is_clear) && !(|head_present);
+  assign behind_wants_slot = head_is_quad && behind_valid && behind_is_quad
+                          && !(|(behind_match & ~invalid));
   assign slot_wanted = !(|victim_pool) && head_valid
-                    && ((head_is_quad && !(|head_present))
-                        || (head_is_quad && behind_valid && behind_is_quad
-                            && !(|(behind_match & ~invalid)))
-                        || (head_is_clear && !(|head_present)));
+                    && (((head_wants_slot || behind_wants_slot) && writebacks_open == 4'd0)
+                        || (head_wants_slot && behind_wants_slot && !entries_same
+                            && writebacks_open < 4'd2));
 
   // With every block owned and a quad or fill waiting for one, the least
   // recently used owner is written back, or dropped when clean.
diff -ru a/rtl/tile_lookup.sv b/rtl/tile_lookup.sv
--- a/rtl/tile_lookup.sv
+++ b/rtl/tile_lookup.sv
@@ -19,11 +19,11 @@
   input  logic                                 allocate_behind,   // new tile comes from the entry behind the head
 
   output logic [SLOTS-1:0]                     head_match,
-  output logic [SLOTS-1:0]                     behind_match
+  output logic [SLOTS-1:0]                     behind_match,
+  output logic                                 entries_same       // both entries name one tile
 );
 
   logic [1:0][SLOTS-1:0] entry_match;
-  logic                  entries_same;
   logic                  source_entry;
   logic [1:0]            push_same;
   logic [SLOTS-1:0]      push_match;
