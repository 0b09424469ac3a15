diff -ruN a/tb/axi_memory.sv b/tb/axi_memory.sv
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -69,6 +69,7 @@
     bit old;
     longint ready_cycle;
     logic [4095:0] records;
+    longint order_flush;                // flush whose marker was due at the first offer of AW, or 0
   } write_burst;
 
   typedef struct {
@@ -113,6 +114,7 @@
 
   // CHANNEL STATE
   int aw_offer_resets = 0;              // core resets counted when the pending AW was first offered
+  longint aw_offer_flush = 0;           // the same for the flush marker due
   bit aw_stalled, w_stalled, ar_stalled;
   logic [70:0] aw_last;
   logic [288:0] w_last;
@@ -250,8 +252,11 @@
         burst.ready_cycle = fabric_cycle + b_hold_cycles;
         b_hold_written = fabric_cycle;
       end
-      if (!burst.zero_seen)
+      if (!burst.zero_seen) begin
         check_write_back(burst);
+        if (burst.order_flush != 0)
+          model.order_write_data(burst.tile, burst.order_flush, burst.records, burst.length == 31);
+      end
     end
     writes[index] = burst;
   endtask
@@ -334,6 +339,7 @@
     burst.old = !core_rst_n || fabric_cycle - core_reset_edge <= CORE_RESET_GRACE;
     burst.ready_cycle = 0;
     burst.records = '0;
+    burst.order_flush = aw_offer_flush;
     writes.push_back(burst);
   endtask
 
@@ -441,8 +447,12 @@
         fail($sformatf("WSTRB %h WLAST %b", axi_wstrb, axi_wlast));
 
       // A burst offered just after a core reset, before the block has seen it, still counts as started before it.
-      if (axi_awvalid === 1'b1 && !aw_stalled)
+      if (axi_awvalid === 1'b1 && !aw_stalled) begin
         aw_offer_resets = core_resets - int'(fabric_cycle - core_reset_edge <= CORE_RESET_GRACE);
+        aw_offer_flush = model.order_write(axi_awaddr[39:10]);
+      end
+      if (axi_arvalid === 1'b1 && !ar_stalled)
+        model.order_read(axi_araddr[39:10]);
       aw_fire = axi_awvalid === 1'b1 && axi_awready;
       w_fire = axi_wvalid === 1'b1 && axi_wready;
       ar_fire = axi_arvalid === 1'b1 && axi_arready;
diff -ruN a/tb/corinna_zc_tb.sv b/tb/corinna_zc_tb.sv
--- a/tb/corinna_zc_tb.sv
+++ b/tb/corinna_zc_tb.sv
@@ -1181,6 +1181,251 @@
                      quads, requests));
   endtask
 
+  // FLUSH MARKERS HELD
+  // Blending holds a flush marker while later packets wait behind it. The order check in the
+  // model fails any read or write-back of theirs that starts before blending takes the marker.
+
+  function automatic int write_backs();
+    return u_memory.short_writes + u_memory.long_writes;
+  endfunction
+
+  // Waits until the flush has written back what the packets before it wrote, so the marker has
+  // issued and waits in the result buffer.
+  task automatic wait_flush_written(string name, int writes_before);
+    int limit = 3000;
+    while (limit > 0 && (write_backs() == writes_before || writes_open > 0)) begin
+      wait_cycles(1);
+      limit--;
+    end
+    if (limit == 0)
+      fail($sformatf("%s: the flush's write-backs did not end while blending was paused", name));
+  endtask
+
+  task automatic hold_marker(string name, int writes_before);
+    wait_flush_written(name, writes_before);
+    wait_cycles(200);
+    blend_hold_low = 0;
+  endtask
+
+  // A miss behind the flush, at the head of S0 in even rounds and as the look-ahead behind a hit
+  // on a tile cleared after the flush in odd ones.
+  task automatic case_flush_held_then_miss();
+    for (int round = 0; round < 4; round++) begin
+      logic [23:0] cleared;
+      int writes_before;
+
+      if (round < 2)
+        set_memory_fast();
+      else
+        set_memory_slow_writes();
+      flush_and_check();
+      writes_before = write_backs();
+      blend_hold_low = 1;
+      send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      send(source.flush_packet());
+      if (round % 2 == 1) begin
+        cleared = fresh_tile(INIT_MIXED);
+        send(source.clear_packet(cleared));
+        send(source.make_quad(cleared, 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
+      end
+      send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
+      hold_marker("flush_held_then_miss", writes_before);
+      drain();
+      wait_memory_idle();
+    end
+    flush_and_check();
+    $display("CASE flush_held_then_miss done");
+  endtask
+
+  // The tile written before the flush is cleared behind it, then eight uncached tiles. The ninth
+  // clear wants a slot, and the least recently used one holds the cleared tile.
+  task automatic case_flush_held_then_clears();
+    for (int round = 0; round < 2; round++) begin
+      logic [23:0] tile;
+      int writes_before;
+
+      set_memory_fast();
+      write_latency_max = 30 * round;
+      flush_and_check();
+      writes_before = write_backs();
+      blend_hold_low = 1;
+      tile = fresh_tile(INIT_MIXED);
+      send(source.make_quad(tile, 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      send(source.flush_packet());
+      send(source.clear_value(24'(random.next()), 8'(random.next())));
+      send(source.clear_packet(tile));
+      for (int i = 0; i < 8; i++)
+        send(source.clear_packet(fresh_tile(INIT_MIXED)));
+      hold_marker("flush_held_then_clears", writes_before);
+      drain();
+      wait_memory_idle();
+    end
+    flush_and_check();
+    $display("CASE flush_held_then_clears done");
+  endtask
+
+  // Two markers wait in turn, with three misses behind them in the first round and nine clears in
+  // the second.
+  task automatic case_two_flushes_held();
+    for (int round = 0; round < 2; round++) begin
+      int writes_before;
+
+      set_memory_fast();
+      flush_and_check();
+      writes_before = write_backs();
+      blend_hold_low = 1;
+      for (int i = 0; i < 3; i++)
+        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      send(source.flush_packet());
+      send(source.flush_packet());
+      if (round == 0) begin
+        for (int i = 0; i < 3; i++)
+          send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
+      end else begin
+        for (int i = 0; i < 9; i++)
+          send(source.clear_packet(fresh_tile(INIT_MIXED)));
+      end
+      hold_marker("two_flushes_held", writes_before);
+      drain();
+      wait_memory_idle();
+    end
+    flush_and_check();
+    $display("CASE two_flushes_held done");
+  endtask
+
+  // The new base is taken while the marker waits, so the misses behind it use the new surface.
+  task automatic case_flush_held_then_surface_base();
+    for (int round = 0; round < 2; round++) begin
+      int writes_before;
+
+      set_memory_fast();
+      flush_and_check();
+      writes_before = write_backs();
+      blend_hold_low = 1;
+      for (int i = 0; i < 2; i++)
+        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      send(source.flush_packet());
+      send(source.surface_base_packet(30'(random.next())));
+      wait_link_empty();
+      for (int i = 0; i < 2; i++)
+        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
+      hold_marker("flush_held_then_surface_base", writes_before);
+      drain();
+      wait_memory_idle();
+    end
+    send(source.surface_base_packet(30'd0));
+    wait_link_empty();
+    flush_and_check();
+    $display("CASE flush_held_then_surface_base done");
+  endtask
+
+  // Five tiles cleared behind the flush take slots without a fill, and four of them grow a pixel
+  // each until they own every block. A pixel grown on the fifth then needs a block, and the least
+  // recently used owner is written back for it.
+  task automatic case_flush_held_then_block_owners();
+    for (int round = 0; round < 2; round++) begin
+      logic [23:0] tiles [$];
+      int writes_before;
+
+      set_memory_fast();
+      write_latency_max = 30 * round;
+      send(source.depth_state(3'd7, 1'b1));
+      send(source.stencil_state(3'd7, 8'hff, 8'hff, 3'd0, 3'd0, 3'd0));
+      flush_and_check();
+      writes_before = write_backs();
+      blend_hold_low = 1;
+      send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      send(source.flush_packet());
+      for (int i = 0; i < 5; i++) begin
+        tiles.push_back(fresh_tile(INIT_UNIFORM));
+        send(source.clear_packet(tiles[i]));
+      end
+      for (int i = 0; i < 5; i++)
+        send(source.grow_pixel(tiles[i], 4'(i), i % 4, 4'b0110, 24'h2000 + 24'(16 * i)));
+      hold_marker("flush_held_then_block_owners", writes_before);
+      drain();
+      wait_memory_idle();
+    end
+    flush_and_check();
+    $display("CASE flush_held_then_block_owners done");
+  endtask
+
+  // A core reset while the marker waits with misses behind it. The marker is lost, and a miss sent
+  // after the release must start its fill at once.
+  task automatic case_core_reset_with_flush_held();
+    for (int round = 0; round < 3; round++) begin
+      int writes_before;
+      int requests_before;
+      int limit = 100;
+
+      set_memory_fast();
+      flush_and_check();
+      writes_before = write_backs();
+      blend_hold_low = 1;
+      for (int i = 0; i < 3; i++)
+        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      send(source.flush_packet());
+      for (int i = 0; i < 2; i++)
+        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
+      wait_flush_written("core_reset_with_flush_held", writes_before);
+      wait_cycles(20 + 40 * round);
+      between_edges(1'b0);
+      core_rst_n = 1'b0;
+      wait_cycles(8);
+      blend_hold_low = 0;
+      between_edges(1'b0);
+      core_rst_n = 1'b1;
+      wait_cycles(20);
+      wait_memory_idle();
+      model.reinit_tiles(init_mode, random);
+
+      requests_before = axi_requests;
+      send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+      while (limit > 0 && axi_requests == requests_before) begin
+        wait_cycles(1);
+        limit--;
+      end
+      if (limit == 0)
+        fail($sformatf("core_reset_with_flush_held round %0d: no read within 100 cycles of a miss after the reset",
+                       round));
+      drain();
+      wait_memory_idle();
+    end
+    flush_and_check();
+    $display("CASE core_reset_with_flush_held done");
+  endtask
+
+  // A quad of a new tile between two flushes, while blending holds the first marker. The first
+  // marker issues and pops the flush from S0, so the link takes the second flush at once, before
+  // that marker is offered. The model cannot judge two pending flushes with a quad between them,
+  // and the run must stop at its check on either RTL, since the rule holds only the quad's fill.
+  task automatic case_flush_quad_flush_held();
+    int writes_before;
+
+    set_memory_fast();
+    flush_and_check();
+    writes_before = write_backs();
+    blend_hold_low = 1;
+    send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+    send(source.flush_packet());
+    send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
+    send(source.flush_packet());
+    hold_marker("flush_quad_flush_held", writes_before);
+    drain();
+    wait_memory_idle();
+    flush_and_check();
+    $display("CASE flush_quad_flush_held done");
+  endtask
+
+  task automatic flush_order_cases();
+    case_flush_held_then_miss();
+    case_flush_held_then_clears();
+    case_two_flushes_held();
+    case_flush_held_then_surface_base();
+    case_flush_held_then_block_owners();
+    case_core_reset_with_flush_held();
+  endtask
+
   // TEST: WORKLOAD
   task automatic test_workload();
     longint start_count;
@@ -1635,6 +1880,7 @@
     flush_percent = 0;
     state_percent = 0;
     case_clear_of_evicting_tile();
+    flush_order_cases();
   endtask
 
   // TEST: BLEND PAUSES AND LINK GAPS
@@ -1838,6 +2084,115 @@
     flush_and_check();
   endtask
 
+  // TEST: FLUSH COST
+  // Each flush is timed from the last B response before its marker is offered to the next AR. The
+  // marker issues once that B has crossed back, so the frozen and the patched RTL differ only by
+  // the marker wait. The ports do not show the issue itself.
+  bit cost_watch = 1'b0;
+  bit cost_ar_held = 1'b0;
+  longint cost_flush_cycle = -1;        // core cycle when the last flush was taken
+  longint cost_last_b = -1;
+  longint cost_first_ar = -1;           // first AR offered after cost_last_b
+  longint cost_answered = 0;
+  bit cost_open = 1'b0;                 // marker offered, next AR still to come
+  longint cost_waits [$];
+  int cost_unmeasured = 0;
+
+  always @(posedge fabric_clk) begin
+    bit ar_offer;
+
+    ar_offer = fabric_rst_n && axi_arvalid === 1'b1 && !cost_ar_held;
+    cost_ar_held = fabric_rst_n && axi_arvalid === 1'b1 && axi_arready !== 1'b1;
+    if (cost_watch) begin
+      if (fabric_rst_n && axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
+        cost_last_b = core_cycle;
+        cost_first_ar = -1;
+      end
+      if (ar_offer) begin
+        if (cost_first_ar < 0)
+          cost_first_ar = core_cycle;
+        if (cost_open) begin
+          cost_waits.push_back(core_cycle - cost_last_b);
+          cost_open = 1'b0;
+        end
+      end
+
+      // a marker first offered since the last edge
+      if (model.flushes - model.flushes_pending > cost_answered) begin
+        cost_answered = model.flushes - model.flushes_pending;
+        if (cost_last_b < cost_flush_cycle)
+          cost_unmeasured++;
+        else if (cost_first_ar >= 0)
+          cost_waits.push_back(cost_first_ar - cost_last_b);
+        else
+          cost_open = 1'b1;
+      end
+    end
+  end
+
+  always @(posedge core_clk)
+    if (cost_watch && rast_valid && rast_ready === 1'b1 && rast_data[0] && rast_data[4:1] == 4'd5)
+      cost_flush_cycle = core_cycle;
+
+  // Six hot tiles take most quads, so they stay cached and dirty, and one quad in fifty goes to one
+  // of 24 cold tiles and misses. Blending takes a result in half the cycles. The quads after the
+  // last flush give it an AR to time.
+  task automatic test_flush_cost();
+    logic [23:0] hot [$];
+    logic [23:0] cold [$];
+    longint start_cycle;
+    longint start_quads;
+    longint total = 0;
+    longint longest = 0;
+
+    set_memory_fast();
+    init_mode = INIT_UNIFORM;
+    make_pool(hot, 6);
+    make_pool(cold, 24);
+    pool = hot;
+    warm();
+    flush_and_check();
+
+    queue_depth = 4;
+    blend_ready_percent = 50;
+    cost_answered = model.flushes - model.flushes_pending;
+    cost_watch = 1'b1;
+    start_cycle = core_cycle;
+    start_quads = model.quads_accepted;
+    for (int flush = 0; flush <= 40; flush++) begin
+      int packets = flush < 40 ? random.range(200, 400) : 20;
+      if (flush > 0)
+        send(source.flush_packet());
+      for (int i = 0; i < packets; i++) begin
+        logic [23:0] tile = random.chance(2) ? pick_tile(cold) : pick_tile(hot);
+        source.ensure_tile(tile, init_mode);
+        send(source.make_quad(tile, 4'(random.below(16)), DEPTH_PER_PIXEL, COVER_PIXELS));
+      end
+    end
+    drain();
+    wait_memory_idle();
+    wait_cycles(20);
+    cost_watch = 1'b0;
+
+    foreach (cost_waits[i]) begin
+      total += cost_waits[i];
+      if (cost_waits[i] > longest)
+        longest = cost_waits[i];
+    end
+    $display("FIGURE flush_wait_flushes %0d", cost_waits.size());
+    if (cost_waits.size() > 0)
+      $display("FIGURE flush_wait_mean_cycles %0.1f", real'(total) / real'(cost_waits.size()));
+    $display("FIGURE flush_wait_max_cycles %0d", longest);
+    $display("FIGURE flush_run_cycles %0d", core_cycle - start_cycle);
+    $display("FIGURE flush_run_quads_per_kcycle %0d", (model.quads_accepted - start_quads) * 1000 /
+             (core_cycle - start_cycle));
+    if (cost_unmeasured > 0 || cost_open || cost_waits.size() != 40)
+      fail($sformatf("flush_cost: %0d of 40 flushes timed, %0d without a write-back, %0d still open",
+                     cost_waits.size(), cost_unmeasured, cost_open));
+    blend_ready_percent = 100;
+    queue_depth = 3;
+  endtask
+
   // One directed case alone, for runs against a changed design.
   task automatic run_case(string name);
     set_memory_fast();
@@ -1869,6 +2224,7 @@
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     void'($value$plusargs("case=%s", case_name));
     trace = $test$plusargs("trace");
+    model.order_check = !$test$plusargs("no_order_check");
     run_seed = seed;
     core_period = period_ns * 1.0ns;
     random = new(seed, 0);
@@ -1895,6 +2251,11 @@
     core_rst_n = 1'b1;
     wait_cycles(random.range(0, 3));
 
+    // The frozen RTL's cost run alone may leave the order check off.
+    if (!model.order_check && (test_name != "flush_cost" || case_name != ""))
+      fail($sformatf("+no_order_check is for test=flush_cost alone, not test=%s%s", test_name,
+                     case_name != "" ? {" case=", case_name} : ""));
+
     if (case_name != "")
       run_case(case_name);
     else case (test_name)
@@ -1908,6 +2269,14 @@
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
       "random": test_random();
+      "flush_held_then_miss": case_flush_held_then_miss();
+      "flush_held_then_clears": case_flush_held_then_clears();
+      "two_flushes_held": case_two_flushes_held();
+      "flush_held_then_surface_base": case_flush_held_then_surface_base();
+      "flush_held_then_block_owners": case_flush_held_then_block_owners();
+      "core_reset_with_flush_held": case_core_reset_with_flush_held();
+      "flush_quad_flush_held": case_flush_quad_flush_held();
+      "flush_cost": test_flush_cost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1919,6 +2288,8 @@
     $display("%0d record and %0d overflow reads, %0d short and %0d long write-backs, %0d zero-strobe beats",
              u_memory.record_reads, u_memory.overflow_reads, u_memory.short_writes, u_memory.long_writes,
              u_memory.zero_beats);
+    $display("%0d reads and %0d write-backs judged while a flush marker was due", model.order_reads,
+             model.order_writes);
     if (errors == 0 && model.expected.size() == 0 && link_packets.size() == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -41,6 +41,24 @@
     bit touched [longint];                // tile written by a quad or clear since its last fill
     longint cleared_at [longint];         // tile to the packet that last cleared it
 
+    // FLUSH ORDER
+    // Until blending takes a flush marker, every AR and AW must belong to a packet ahead of the
+    // flush. Only packets since the last marker offered can still use AXI, so a request is
+    // credited to them when one of them named its tile, and a write-back when every pixel holds
+    // a value it had between that marker and the flush.
+    typedef struct {
+      longint number;                     // packet that wrote the value, -1 for the value before
+      pixel_state value;
+    } pixel_version;
+
+    pixel_version versions [longint][$];  // key to its values since the last marker offered
+    longint quad_named [longint][$];      // tile to the quads since then that named it
+    longint packet_named [longint][$];    // tile to the quads and clears since then that named it
+    longint order_flushes [$];            // flushes whose markers blending has not taken
+    int order_reads = 0;                  // requests judged while a marker was due
+    int order_writes = 0;
+    bit order_check = 1'b1;               // cleared by +no_order_check, for test=flush_cost alone
+
     // RESULTS
     expected_result expected [$];
     int flushes_pending = 0;
@@ -229,10 +247,15 @@
       return pixel;
     endfunction
 
+    // A new image replaces the tile's history, since L2 holds it from now on.
     function void install_tile(logic [29:0] tile, int mode, random_stream random);
       for (int quad = 0; quad < 16; quad++)
-        for (int pixel = 0; pixel < 4; pixel++)
-          pixels[pixel_key(tile, 4'(quad), pixel)] = random_pixel(mode, random);
+        for (int pixel = 0; pixel < 4; pixel++) begin
+          longint key = pixel_key(tile, 4'(quad), pixel);
+          if (versions.exists(key))
+            versions.delete(key);
+          pixels[key] = random_pixel(mode, random);
+        end
       tiles[tile] = 1'b1;
       if (reinit_pending.exists(tile))
         reinit_pending.delete(tile);
@@ -271,9 +294,34 @@
     function void write_pixel(longint key, pixel_state value);
       if (flushes_pending > 0 && !snapshot.exists(key))
         snapshot[key] = pixels[key];
+      note_version(key, value);
       pixels[key] = value;
     endfunction
 
+    function void note_version(longint key, pixel_state value);
+      pixel_version entry;
+      if (!order_check)
+        return;
+      if (!versions.exists(key)) begin
+        entry.number = -1;
+        entry.value = pixels.exists(key) ? pixels[key] : '0;
+        versions[key].push_back(entry);
+      end
+      if (versions[key][$].value === value)
+        return;
+      entry.number = packet_sequence;
+      entry.value = value;
+      versions[key].push_back(entry);
+    endfunction
+
+    function void note_named(logic [29:0] tile, bit quad);
+      if (!order_check)
+        return;
+      if (quad)
+        quad_named[tile].push_back(packet_sequence);
+      packet_named[tile].push_back(packet_sequence);
+    endfunction
+
     function void mark_modified(logic [29:0] tile);
       modified_by[tile] = packet_sequence;
     endfunction
@@ -368,6 +416,7 @@
       entry.number = packet_sequence;
 
       if (!packet[0]) begin
+        note_named(l2_tile(packet[28:5]), 1'b1);
         entry.tile = l2_tile(packet[28:5]);
         entry.covered = packet[52:37] != '0;
         entry.data = {1'b0, packet[15:5], packet[4:1], apply_quad(packet)};
@@ -397,8 +446,13 @@
           surface_base = packet[34:5];
           base_changes++;
         end
-        4'd4: apply_clear(packet[28:5]);
+        4'd4: begin
+          note_named(l2_tile(packet[28:5]), 1'b0);
+          apply_clear(packet[28:5]);
+        end
         4'd5: begin
+          check_one_image();
+          order_flushes.push_back(packet_sequence);
           entry.tile = -1;
           entry.covered = 1'b0;
           entry.data = 32'h8000_0000;
@@ -455,11 +509,150 @@
         snapshot.delete();
     endfunction
 
+    // MARKER ORDER
+    // Value of a pixel as the packets before the given one left it.
+    function pixel_state value_before(longint key, longint number);
+      if (versions.exists(key))
+        for (int i = versions[key].size() - 1; i >= 0; i--)
+          if (versions[key][i].number < number)
+            return versions[key][i].value;
+      return pixels.exists(key) ? pixels[key] : '0;
+    endfunction
+
+    function bit value_held(longint key, pixel_state value, longint number);
+      if (!versions.exists(key))
+        return pixels.exists(key) && pixels[key] === value;
+      foreach (versions[key][i])
+        if (versions[key][i].number < number && versions[key][i].value === value)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Names are kept after the last marker offered only, so the first one tells.
+    function bit named_before(bit quad, logic [29:0] tile, longint number);
+      if (quad)
+        return quad_named.exists(tile) && quad_named[tile][0] < number;
+      return packet_named.exists(tile) && packet_named[tile][0] < number;
+    endfunction
+
+    function void order_read(logic [29:0] tile);
+      if (!order_check || order_flushes.size() == 0)
+        return;
+      order_reads++;
+      if (!named_before(1'b1, tile, order_flushes[0]))
+        fail($sformatf("read for a packet after a flush, before blending took its marker (flush %0d, tile %h)",
+                       order_flushes[0], tile));
+    endfunction
+
+    // Returns the flush whose earlier packets the write-back's data must come from, or 0.
+    function longint order_write(logic [29:0] tile);
+      if (!order_check || order_flushes.size() == 0)
+        return 0;
+      order_writes++;
+      if (!named_before(1'b0, tile, order_flushes[0])) begin
+        fail($sformatf("write-back for a packet after a flush, before blending took its marker (flush %0d, tile %h)",
+                       order_flushes[0], tile));
+        return 0;
+      end
+      return order_flushes[0];
+    endfunction
+
+    function void order_write_data(logic [29:0] tile, longint flush, logic [4095:0] records, bit with_overflow);
+      for (int quad = 0; quad < 16; quad++)
+        for (int pixel = 0; pixel < 4; pixel++) begin
+          logic [63:0] record = records[256*quad + 64*pixel +: 64];
+          logic [63:0] overflow = with_overflow ? l2_read(beat_index(tile, 16 + quad)) >> (64*pixel) : 64'd0;
+          pixel_state written = decode_pixel(record, overflow);
+          if (!value_held(pixel_key(tile, 4'(quad), pixel), written, flush)) begin
+            fail($sformatf("write-back for a packet after a flush, before blending took its marker (flush %0d, tile %h, quad %0d pixel %0d record %h)",
+                           flush, tile, quad, pixel, record));
+            return;
+          end
+        end
+    endfunction
+
+    // At the marker's first offer L2 must hold every tile as the packets before the flush left it.
+    // Packets before the marker can use AXI no more, so their names and versions are dropped.
+    function void order_marker_offered();
+      longint flush;
+      longint keys [$];
+      if (!order_check)
+        return;
+      if (order_flushes.size() == 0) begin
+        fail("flush marker offered with no flush open");
+        return;
+      end
+      flush = order_flushes[0];
+      foreach (tiles[tile])
+        if (!image_matches(30'(tile), flush))
+          break;
+
+      foreach (quad_named[tile]) begin
+        while (quad_named[tile].size() > 0 && quad_named[tile][0] < flush)
+          void'(quad_named[tile].pop_front());
+        if (quad_named[tile].size() == 0)
+          keys.push_back(tile);
+      end
+      foreach (keys[i])
+        quad_named.delete(keys[i]);
+      keys.delete();
+      foreach (packet_named[tile]) begin
+        while (packet_named[tile].size() > 0 && packet_named[tile][0] < flush)
+          void'(packet_named[tile].pop_front());
+        if (packet_named[tile].size() == 0)
+          keys.push_back(tile);
+      end
+      foreach (keys[i])
+        packet_named.delete(keys[i]);
+      keys.delete();
+      foreach (versions[key]) begin
+        while (versions[key].size() > 1 && versions[key][1].number < flush)
+          void'(versions[key].pop_front());
+        if (versions[key].size() == 1)
+          keys.push_back(key);
+      end
+      foreach (keys[i])
+        versions.delete(keys[i]);
+    endfunction
+
+    function bit image_matches(logic [29:0] tile, longint flush);
+      for (int quad = 0; quad < 16; quad++) begin
+        logic [255:0] records = l2_read(beat_index(tile, quad));
+        logic [255:0] overflows = l2_read(beat_index(tile, 16 + quad));
+        for (int pixel = 0; pixel < 4; pixel++) begin
+          logic [127:0] word = encode_pixel(value_before(pixel_key(tile, 4'(quad), pixel), flush));
+          if (records[64*pixel +: 64] !== word[63:0] || (word[60] && overflows[64*pixel +: 64] !== word[127:64])) begin
+            fail($sformatf("L2 differs at a flush marker from the packets before the flush (flush %0d, tile %h quad %0d pixel %0d record %h overflow %h, expected %h %h)",
+                           flush, tile, quad, pixel, records[64*pixel +: 64], overflows[64*pixel +: 64],
+                           word[63:0], word[127:64]));
+            return 1'b0;
+          end
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // ONE IMAGE FOR PENDING FLUSHES
+    // answer_flush compares L2 with one snapshot, taken at the oldest flush whose marker has not
+    // been offered, and keeps it until no flush is pending. A flush taken while one is pending, with
+    // a pixel written since, would be judged against the older image, so the run stops here instead.
+    function void check_one_image();
+      if (flushes_pending > 0 && snapshot.size() > 0)
+        fail($sformatf("two flushes pending with a quad or clear between them: the reference model keeps one L2 image for all pending flushes (flushes %0d and %0d)",
+                       flush_sequence[0], packet_sequence));
+    endfunction
+
+    function void order_marker_taken();
+      if (order_flushes.size() > 0)
+        void'(order_flushes.pop_front());
+    endfunction
+
     // CORE RESET
     // Tiles written since the last answered flush may hold anything in L2, so they leave the model
-    // until the bench gives them a new image.
+    // until the bench gives them a new image. The markers due are lost with them.
     function void core_reset();
       reset_state();
+      order_flushes.delete();
       expected.delete();
       flushes_pending = 0;
       flush_sequence.delete();
diff -ruN a/tb/result_checker.sv b/tb/result_checker.sv
--- a/tb/result_checker.sv
+++ b/tb/result_checker.sv
@@ -58,9 +58,12 @@
               if (writes_open != 0)
                 fail("flush marker offered while a write-back is open");
               model.answer_flush();
+              model.order_marker_offered();
             end
           end
           if (blend_ready) begin
+            if (model.expected[0].data[31])
+              model.order_marker_taken();
             void'(model.expected.pop_front());
             results_taken++;
           end
