diff -ru a/tb/axi_memory.sv b/tb/axi_memory.sv
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -247,7 +247,7 @@
     burst.received++;
     if (burst.received == burst.length + 1) begin
       burst.done = 1'b1;
-      burst.ready_cycle = fabric_cycle + random.range(0, write_latency_max);
+      burst.ready_cycle = fabric_cycle + random.range(write_latency_min, write_latency_max);
       if (b_hold_cycles > 0 && burst.tile == b_hold_tile) begin
         burst.ready_cycle = fabric_cycle + b_hold_cycles;
         b_hold_written = fabric_cycle;
diff -ru a/tb/bench_common.sv b/tb/bench_common.sv
--- a/tb/bench_common.sv
+++ b/tb/bench_common.sv
@@ -84,6 +84,7 @@
   int read_latency_max = 6;
   int r_gap_percent = 0;
   bit read_interleave = 1;
+  int write_latency_min = 0;            // B after the last W beat, in fabric cycles
   int write_latency_max = 4;
   int error_response_percent = 5;
   bit hold_last_record = 0;             // last record beat of held_tile waits while set
diff -ru a/tb/corinna_zc_tb.sv b/tb/corinna_zc_tb.sv
--- a/tb/corinna_zc_tb.sv
+++ b/tb/corinna_zc_tb.sv
@@ -397,6 +397,7 @@
     read_latency_min = 2;
     read_latency_max = 4;
     r_gap_percent = 0;
+    write_latency_min = 0;
     write_latency_max = 2;
   endtask
 
@@ -412,6 +413,7 @@
     read_latency_max = 3;
     r_gap_percent = 0;
     read_interleave = 1;
+    write_latency_min = 0;
     write_latency_max = 12;
   endtask
 
@@ -435,6 +437,7 @@
     read_latency_max = read_latency_min + random.range(0, 30);
     r_gap_percent = random.range(0, 40);
     read_interleave = random.chance(70);
+    write_latency_min = 0;
     write_latency_max = random.range(0, 30);
   endtask
 
@@ -1881,6 +1884,7 @@
     state_percent = 0;
     case_clear_of_evicting_tile();
     flush_order_cases();
+    slot_writeback_cases();
   endtask
 
   // TEST: BLEND PAUSES AND LINK GAPS
@@ -2193,6 +2197,280 @@
     queue_depth = 3;
   endtask
 
+  // SLOT WRITE-BACKS
+  // Eight compressed tiles T0 to T7 are written by one quad each, so that every slot is VALID_DIRTY
+  // with nothing in flight and T0 is the least recently used. A packet that then waits for a slot
+  // must start one write-back, of the least recently used dirty tile, and the other dirty tiles
+  // stay cached. The AW and record AR handshakes are counted at the ports for each B latency. A
+  // wrong count is reported after the last latency, so that the log gives the counts of all.
+  localparam int SLOT_ONE_MISS = 0;
+  localparam int SLOT_ONE_CLEAR = 1;
+  localparam int SLOT_TWO_MISSES = 2;
+  localparam int SLOT_SAME_TILE = 3;
+
+  int b_latencies [8] = '{0, 1, 4, 12, 30, 55, 80, 105};
+  bit slot_watch = 1'b0;
+  logic [29:0] watched_writes [$];      // AW handshakes, by L2 tile
+  logic [29:0] watched_reads [$];       // record AR handshakes, by L2 tile
+  logic [23:0] slot_tiles [$];          // T0 to T9
+
+  always @(posedge fabric_clk)
+    if (slot_watch && fabric_rst_n) begin
+      if (axi_awvalid === 1'b1 && axi_awready)
+        watched_writes.push_back(axi_awaddr[39:10]);
+      if (axi_arvalid === 1'b1 && axi_arready && !axi_arid[3])
+        watched_reads.push_back(axi_araddr[39:10]);
+    end
+
+  function automatic string tile_names(logic [29:0] tiles [$]);
+    string text = "";
+    foreach (tiles[i]) begin
+      string name = $sformatf("%h", tiles[i]);
+      foreach (slot_tiles[t])
+        if (model.l2_tile(slot_tiles[t]) == tiles[i])
+          name = $sformatf("T%0d", t);
+      if (i > 0)
+        text = {text, " "};
+      text = {text, name};
+    end
+    return text;
+  endfunction
+
+  function automatic bit same_tiles(logic [29:0] first [$], logic [29:0] second [$]);
+    first.sort();
+    second.sort();
+    if (first.size() != second.size())
+      return 1'b0;
+    foreach (first[i])
+      if (first[i] != second[i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic logic [439:0] one_depth_quad(logic [23:0] tile);
+    return source.quad_packet(tile, 4'(random.below(16)), 8'(random.next()), '1, {16{24'(random.next())}});
+  endfunction
+
+  // Depth and stencil state and the clear value as at power-up, where an earlier step changed them.
+  task automatic registers_as_reset();
+    drain();
+    if (model.depth_func != 3'd7 || model.depth_write != 1'b1)
+      send(source.depth_state(3'd7, 1'b1));
+    if (model.stencil_func != 3'd7 || model.read_mask != 8'hff || model.write_mask != 8'hff ||
+        model.stencil_fail_op != 3'd0 || model.depth_fail_op != 3'd0 || model.depth_pass_op != 3'd0)
+      send(source.stencil_state(3'd7, 8'hff, 8'hff, 3'd0, 3'd0, 3'd0));
+    if (model.clear_depth != 24'hff_ffff || model.clear_stencil != 8'h00)
+      send(source.clear_value(24'hff_ffff, 8'h00));
+    drain();
+  endtask
+
+  // Gives the wrong write-backs and the tiles read again, or empty strings when the round is right.
+  task automatic slot_round(string name, int form, int latency, output string wrong_writes,
+                            output string read_again);
+    int wanted = form == SLOT_TWO_MISSES ? 2 : 1;
+    logic [29:0] expected [$];
+    logic [29:0] written [$];
+    logic [29:0] filled [$];
+    logic [29:0] reread [$];
+    int reads_before;
+    int writes_before;
+    int rewritten;
+
+    set_memory_fast();
+    read_latency_min = 20;
+    read_latency_max = 20;
+    write_latency_min = latency;
+    write_latency_max = latency;
+    flush_and_check();
+    registers_as_reset();
+    slot_tiles.delete();
+    for (int i = 0; i < 10; i++)
+      slot_tiles.push_back(fresh_tile(INIT_UNIFORM));
+    for (int i = 0; i < 8; i++)
+      send(one_depth_quad(slot_tiles[i]));
+    drain();
+    wait_memory_idle();
+    wait_cycles(20);
+
+    // the packets that wait for a slot
+    watched_writes.delete();
+    watched_reads.delete();
+    slot_watch = 1'b1;
+    case (form)
+      SLOT_ONE_MISS: send(one_depth_quad(slot_tiles[8]));
+      SLOT_ONE_CLEAR: send(source.clear_packet(slot_tiles[8]));
+      SLOT_TWO_MISSES: begin
+        send(one_depth_quad(slot_tiles[8]));
+        send(one_depth_quad(slot_tiles[9]));
+      end
+      default: begin
+        send(one_depth_quad(slot_tiles[8]));
+        send(one_depth_quad(slot_tiles[8]));
+      end
+    endcase
+    drain();
+    wait_memory_idle();
+    wait_cycles(50);
+    wait_memory_idle();
+    written = watched_writes;
+    filled = watched_reads;
+
+    // the dirty tiles left must hit
+    reads_before = watched_reads.size();
+    writes_before = watched_writes.size();
+    for (int i = wanted; i < 8; i++)
+      send(one_depth_quad(slot_tiles[i]));
+    drain();
+    wait_memory_idle();
+    slot_watch = 1'b0;
+    for (int i = reads_before; i < watched_reads.size(); i++)
+      reread.push_back(watched_reads[i]);
+    rewritten = watched_writes.size() - writes_before;
+
+    $display("%s, B after %0d cycles: %0d AW (%s) and %0d AR (%s), then %0d AR and %0d AW for T%0d to T7 (%s)",
+             name, latency, written.size(), tile_names(written), filled.size(), tile_names(filled),
+             reread.size(), rewritten, wanted, tile_names(reread));
+    for (int i = 0; i < wanted; i++)
+      expected.push_back(model.l2_tile(slot_tiles[i]));
+    wrong_writes = "";
+    read_again = "";
+    if (!same_tiles(written, expected))
+      wrong_writes = $sformatf("%0d AW (%s)", written.size(), tile_names(written));
+    if (reread.size() > 0 || rewritten > 0)
+      read_again = $sformatf("%0d AR (%s) and %0d AW", reread.size(), tile_names(reread), rewritten);
+  endtask
+
+  // Rounds with the same wrong outcome are reported together, in one line for the case.
+  function automatic string outcome_list(string latencies [string]);
+    string text = "";
+    foreach (latencies[outcome]) begin
+      if (text != "")
+        text = {text, ", "};
+      text = {text, outcome, " at B latencies ", latencies[outcome]};
+    end
+    return text;
+  endfunction
+
+  task automatic slot_case(string name, int form);
+    int wanted = form == SLOT_TWO_MISSES ? 2 : 1;
+    string wrong_writes [string];       // outcome to the B latencies that gave it
+    string read_again [string];
+    string message = "";
+    string victims = "T0";
+
+    foreach (b_latencies[i]) begin
+      string writes;
+      string reads;
+      string latency = $sformatf("%0d", b_latencies[i]);
+      slot_round(name, form, b_latencies[i], writes, reads);
+      if (writes != "")
+        wrong_writes[writes] = wrong_writes.exists(writes) ? {wrong_writes[writes], " ", latency} : latency;
+      if (reads != "")
+        read_again[reads] = read_again.exists(reads) ? {read_again[reads], " ", latency} : latency;
+    end
+    if (wanted == 2)
+      victims = "T0 T1";
+    set_memory_fast();
+    flush_and_check();
+    $display("CASE %s done", name);
+
+    if (wrong_writes.size() > 0)
+      message = $sformatf(" %s, expected %0d AW (%s).", outcome_list(wrong_writes), wanted, victims);
+    if (read_again.size() > 0)
+      message = $sformatf("%s Then quads to T%0d to T7 gave %s, expected none.", message, wanted,
+                          outcome_list(read_again));
+    if (message != "")
+      fail({name, ":", message});
+  endtask
+
+  task automatic slot_writeback_cases();
+    slot_case("one_miss_one_writeback", SLOT_ONE_MISS);
+    slot_case("one_clear_one_writeback", SLOT_ONE_CLEAR);
+    slot_case("two_misses_two_writebacks", SLOT_TWO_MISSES);
+    slot_case("same_tile_one_writeback", SLOT_SAME_TILE);
+  endtask
+
+  // TEST: HOT SET TRAFFIC
+  // Eight dirty tiles take the quads, one quad in 40 goes to a new tile, and L2 answers at fixed
+  // latencies. The same stream is run through an eight-slot cache that writes back its least
+  // recently used dirty tile for each miss, which gives the fills and write-backs that it needs.
+  // The block keeps the tiles of both packets in S0 out of victim choice, so its victim can differ
+  // from that cache's when the least recently used tile is in S0. The margin allows a few such
+  // misses, far below the 40% or more that a second write-back for one miss adds.
+  localparam int HOT_SET_QUADS = 3000;
+  localparam int HOT_SET_MARGIN = 2;    // write-backs allowed above the ideal, in percent
+
+  // Returns 1 for a miss. The queue holds the cached tiles, least recently used first.
+  function automatic bit ideal_use(ref logic [29:0] order [$], input logic [29:0] tile);
+    foreach (order[i])
+      if (order[i] == tile) begin
+        order.delete(i);
+        order.push_back(tile);
+        return 1'b0;
+      end
+    order.push_back(tile);
+    return 1'b1;
+  endfunction
+
+  task automatic test_hot_set_traffic();
+    logic [23:0] hot [$];
+    logic [29:0] order [$];
+    int new_tiles = 0;
+    int ideal_fills = 0;
+    int ideal_writebacks = 0;
+    int reads_before;
+    int writes_before;
+    int fills;
+    int writebacks;
+
+    set_memory_fast();
+    read_latency_min = 20;
+    read_latency_max = 20;
+    write_latency_min = 20;
+    write_latency_max = 20;
+    registers_as_reset();
+    for (int i = 0; i < 8; i++) begin
+      hot.push_back(fresh_tile(INIT_UNIFORM));
+      send(one_depth_quad(hot[i]));
+      void'(ideal_use(order, model.l2_tile(hot[i])));
+    end
+    drain();
+    wait_memory_idle();
+
+    reads_before = u_memory.record_reads;
+    writes_before = write_backs();
+    for (int i = 0; i < HOT_SET_QUADS; i++) begin
+      logic [23:0] tile = hot[random.below(8)];
+      if (random.below(40) == 0) begin
+        tile = fresh_tile(INIT_UNIFORM);
+        new_tiles++;
+      end
+      if (ideal_use(order, model.l2_tile(tile))) begin
+        ideal_fills++;
+        if (order.size() > 8) begin
+          void'(order.pop_front());
+          ideal_writebacks++;
+        end
+      end
+      send(one_depth_quad(tile));
+    end
+    drain();
+    wait_memory_idle();
+    fills = u_memory.record_reads - reads_before;
+    writebacks = write_backs() - writes_before;
+
+    $display("FIGURE quads %0d", HOT_SET_QUADS);
+    $display("FIGURE new_tiles %0d", new_tiles);
+    $display("FIGURE fills %0d", fills);
+    $display("FIGURE writebacks %0d", writebacks);
+    $display("FIGURE ideal_fills %0d", ideal_fills);
+    $display("FIGURE ideal_writebacks %0d", ideal_writebacks);
+    flush_and_check();
+    if (writebacks * 100 > ideal_writebacks * (100 + HOT_SET_MARGIN))
+      fail($sformatf("hot_set_traffic: %0d write-backs and %0d fills, where one write-back for each miss needs %0d and %0d (margin %0d%%)",
+                     writebacks, fills, ideal_writebacks, ideal_fills, HOT_SET_MARGIN));
+  endtask
+
   // One directed case alone, for runs against a changed design.
   task automatic run_case(string name);
     set_memory_fast();
@@ -2276,6 +2554,11 @@
       "flush_held_then_block_owners": case_flush_held_then_block_owners();
       "core_reset_with_flush_held": case_core_reset_with_flush_held();
       "flush_quad_flush_held": case_flush_quad_flush_held();
+      "one_miss_one_writeback": slot_case("one_miss_one_writeback", SLOT_ONE_MISS);
+      "one_clear_one_writeback": slot_case("one_clear_one_writeback", SLOT_ONE_CLEAR);
+      "two_misses_two_writebacks": slot_case("two_misses_two_writebacks", SLOT_TWO_MISSES);
+      "same_tile_one_writeback": slot_case("same_tile_one_writeback", SLOT_SAME_TILE);
+      "hot_set_traffic": test_hot_set_traffic();
       "flush_cost": test_flush_cost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
