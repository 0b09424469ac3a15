module corinna_zc_tb;
  import bench_common::*;
  import reference_model::*;
  import stimulus::*;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // DUT PORTS
  logic         rast_valid;
  logic [439:0] rast_data;
  logic         rast_ready;
  logic         blend_valid;
  logic [31:0]  blend_data;
  logic         blend_ready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  corinna_zc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fabric_clk  (fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .rast_ready  (rast_ready),
    .blend_valid (blend_valid),
    .blend_data  (blend_data),
    .blend_ready (blend_ready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  link_driver u_link (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .rast_valid(rast_valid),
    .rast_data (rast_data),
    .rast_ready(rast_ready)
  );

  result_checker u_result (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .blend_valid(blend_valid),
    .blend_data (blend_data),
    .blend_ready(blend_ready)
  );

  axi_memory u_memory (
    .fabric_clk  (fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n  (core_rst_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // RUN SETTINGS
  string test_name = "random";
  int unsigned seed = 1;
  longint cycle_limit = 400000;
  longint progress_limit = 5000;
  random_stream random;
  packet_source source;

  // TRAFFIC PROFILE
  logic [23:0] pool [$];
  logic [23:0] readonly_pool [$];
  int init_mode = INIT_MIXED;
  int depth_style = -1;                 // -1 picks a style for every quad
  int coverage_style = COVER_ANY;
  int state_percent = 0;
  int clear_percent = 0;
  int flush_percent = 0;
  int readonly_percent = 0;
  int queue_depth = 3;
  bit traffic_on = 1'b0;
  bit traffic_paused = 1'b0;
  int program_waiting = 0;

  // CYCLE COUNTS
  always @(negedge core_clk)
    core_cycle++;

  always @(negedge fabric_clk)
    fabric_cycle++;

  // RESET BOOKKEEPING
  // Packets still queued upstream are lost with the core reset. The one on offer stays, unless it
  // names a tile that the reset left without a known L2 image.
  always @(negedge core_rst_n) begin
    core_resets++;
    model.core_reset();
    if (rast_valid && link_packets.size() > 0) begin
      logic [439:0] head;
      head = link_packets[0];
      link_packets.delete();
      if (!head[0] && !model.tiles.exists(model.l2_tile(head[28:5])))
        head = fresh_quad();
      link_packets.push_back(head);
    end else begin
      link_packets.delete();
    end
  end

  always @(negedge fabric_rst_n)
    fabric_resets++;

  // WATCHDOG
  longint progress_cycle = 0;
  longint progress_mark = 0;
  longint error_cycle = -1;

  always @(posedge core_clk) begin
    if (link_accepted + results_taken != progress_mark ||
        (link_packets.size() == 0 && model.expected.size() == 0 && memory_idle())) begin
      progress_mark = link_accepted + results_taken;
      progress_cycle = core_cycle;
    end
    if (core_cycle - progress_cycle > progress_limit) begin
      fail($sformatf("no packet taken and no result for %0d cycles (%0d queued, %0d results due, %0d reads and %0d writes open)",
                     progress_limit, link_packets.size(), model.expected.size(), reads_open, writes_open));
      $finish;
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $finish;
    end
    if (errors > 0 && error_cycle < 0)
      error_cycle = core_cycle;
    if (error_cycle >= 0 && core_cycle - error_cycle > 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  // FUNCTIONS
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Background traffic stands back while a packet of the test program waits, so it cannot starve it.
  task automatic send(logic [439:0] packet);
    program_waiting++;
    while (link_packets.size() >= queue_depth)
      @(posedge core_clk);
    link_packets.push_back(packet);
    program_waiting--;
  endtask

  task automatic wait_link_empty();
    while (link_packets.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic drain();
    wait_link_empty();
    while (model.expected.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_memory_idle();
    while (!memory_idle())
      @(posedge fabric_clk);
  endtask

  task automatic flush_and_check();
    drain();
    send(source.flush_packet());
    drain();
    wait_memory_idle();
  endtask

  function automatic logic [23:0] random_tile();
    return 24'(random.next());
  endfunction

  function automatic logic [23:0] fresh_tile(int mode);
    logic [23:0] tile;
    do
      tile = random_tile();
    while (model.tiles.exists(model.l2_tile(tile)) || model.reinit_pending.exists(model.l2_tile(tile)));
    model.install_tile(model.l2_tile(tile), mode, random);
    return tile;
  endfunction

  function automatic logic [439:0] fresh_quad();
    return source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_ANY);
  endfunction

  function automatic void make_pool(ref logic [23:0] tiles_out [$], input int count);
    tiles_out.delete();
    for (int i = 0; i < count; i++)
      tiles_out.push_back(random_tile());
  endfunction

  function automatic bit flush_quiet();
    if (model.flushes_pending > 0)
      return 1'b0;
    foreach (link_packets[i])
      if (link_packets[i][0] && link_packets[i][4:1] == 4'd5)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [23:0] pick_tile(ref logic [23:0] from [$]);
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic [23:0] tile = from[random.below(from.size())];
      if (model.tile_usable(model.l2_tile(tile)))
        return tile;
    end
    return fresh_tile(init_mode);
  endfunction

  // One packet from the current traffic profile.
  task automatic generate_one();
    int choice = random.below(100);
    logic [23:0] tile;
    int style;

    if (choice < clear_percent && flush_quiet()) begin
      send(source.clear_packet(pick_tile(pool)));
      return;
    end
    choice -= clear_percent;
    if (choice < flush_percent && flush_quiet()) begin
      send(source.flush_packet());
      return;
    end
    choice -= flush_percent;
    if (choice < state_percent) begin
      send(source.random_state_packet());
      return;
    end
    choice -= state_percent;
    if (choice < readonly_percent && readonly_pool.size() > 0) begin
      tile = pick_tile(readonly_pool);
      source.ensure_tile(tile, INIT_UNIFORM);
      send(source.make_quad(tile, 4'(random.below(16)), DEPTH_NEAR, COVER_NONE));
      return;
    end

    tile = pick_tile(pool);
    source.ensure_tile(tile, init_mode);
    style = depth_style >= 0 ? depth_style : random.below(6);
    send(source.make_quad(tile, 4'(random.below(16)), style, coverage_style));
  endtask

  task automatic background_traffic();
    forever begin
      @(posedge core_clk);
      while (traffic_on && !traffic_paused && core_rst_n && program_waiting == 0 &&
             link_packets.size() < queue_depth)
        generate_one();
    end
  endtask

  task automatic run_traffic(int packets);
    for (int i = 0; i < packets; i++)
      generate_one();
  endtask

  task automatic warm();
    foreach (pool[i]) begin
      source.ensure_tile(pool[i], init_mode);
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_PER_PIXEL, COVER_PIXELS));
    end
    drain();
  endtask

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  task automatic set_memory_fast();
    aw_ready_percent = 100;
    ar_ready_percent = 100;
    w_ready_percent = 100;
    w_stall_percent = 0;
    ar_stall_percent = 0;
    read_latency_min = 2;
    read_latency_max = 4;
    r_gap_percent = 0;
    write_latency_max = 2;
  endtask

  task automatic set_memory_slow_writes();
    aw_ready_percent = 60;
    ar_ready_percent = 85;
    w_ready_percent = 25;
    w_stall_percent = 2;
    w_stall_cycles = 70;
    ar_stall_percent = 1;
    ar_stall_cycles = 20;
    read_latency_min = 1;
    read_latency_max = 3;
    r_gap_percent = 0;
    read_interleave = 1;
    write_latency_max = 12;
  endtask

  // Fast writes and slow reads, so a fill is usually open on R.
  task automatic set_reads_slow();
    set_memory_fast();
    read_latency_min = 10;
    read_latency_max = 40;
    r_gap_percent = 40;
  endtask

  task automatic set_memory_random();
    aw_ready_percent = random.range(30, 100);
    ar_ready_percent = random.range(30, 100);
    w_ready_percent = random.range(20, 100);
    w_stall_percent = random.range(0, 3);
    w_stall_cycles = random.range(5, 80);
    ar_stall_percent = random.range(0, 3);
    ar_stall_cycles = random.range(5, 40);
    read_latency_min = random.range(1, 6);
    read_latency_max = read_latency_min + random.range(0, 30);
    r_gap_percent = random.range(0, 40);
    read_interleave = random.chance(70);
    write_latency_max = random.range(0, 30);
  endtask

  // Waits to a random point between two edges, where a reset is then asserted or released.
  task automatic between_edges(bit fabric);
    real fraction = 0.3 + 0.6 * real'(random.below(1000)) / 1000.0;
    if (fabric) begin
      @(posedge fabric_clk);
      #(fraction * 1.25ns);
    end else begin
      @(posedge core_clk);
      #(fraction * core_period);
    end
  endtask

  task automatic expand_tile(logic [23:0] tile, logic [3:0] quad, int pixel);
    source.ensure_tile(tile, INIT_UNIFORM);
    send(source.grow_pixel(tile, quad, pixel, 4'b0010, 24'h100 + 24'(random.below(1000))));
    send(source.grow_pixel(tile, quad, pixel, 4'b0100, 24'h200000 + 24'(random.below(1000))));
  endtask

  // DIRECTED CASES
  function automatic bit record_beat_held(logic [29:0] tile);
    foreach (u_memory.reads[i])
      if (!u_memory.reads[i].id[3] && u_memory.reads[i].tile == tile && u_memory.reads[i].sent == 15)
        return 1'b1;
    return 1'b0;
  endfunction

  // The fill's last record beat is held by the memory and let go a set number of fabric cycles
  // after the last record beat of the growing tile, which frees that tile's quad to issue.
  // The case needs two fills open at once, which a depth of 2 or 3 does not allow.
  task automatic case_fill_block_at_allocation();
    if (u_memory.OUTSTANDING < 2) begin
      $display("CASE fill_block_at_allocation skipped: %0d fill outstanding at this depth",
               u_memory.OUTSTANDING);
      return;
    end
    for (int offset = 0; offset < 13; offset++) begin
      logic [23:0] growing;
      logic [23:0] filled;
      logic [2:0] slot;

      set_memory_fast();
      read_interleave = 1;
      for (int i = 0; i < 2; i++)
        expand_tile(fresh_tile(INIT_UNIFORM), 4'(i), i);
      drain();

      growing = fresh_tile(INIT_UNIFORM);
      filled = fresh_tile(INIT_EXPANDED);
      read_latency_min = 30;
      read_latency_max = 30;
      held_tile = model.l2_tile(filled);
      hold_last_record = 1'b1;
      send(source.grow_pixel(growing, 4'd3, 1, 4'b0110, 24'h5000 + 24'(offset)));
      send(source.make_quad(filled, 4'd3, DEPTH_NEAR, COVER_ANY));

      do
        @(posedge fabric_clk);
      while (!(axi_arvalid === 1'b1 && axi_arready && !axi_arid[3] &&
               axi_araddr[39:10] == model.l2_tile(growing)));
      slot = axi_arid[2:0];
      #(0.1ns);
      read_latency_min = 2;
      read_latency_max = 2;

      do
        @(posedge fabric_clk);
      while (!(axi_rvalid && axi_rready === 1'b1 && axi_rlast && axi_rid == {1'b0, slot}));
      repeat (offset)
        @(posedge fabric_clk);
      #(0.1ns);
      if (!record_beat_held(model.l2_tile(filled)))
        fail($sformatf("fill_block_at_allocation offset %0d: the fill's last record beat was not held", offset));
      hold_last_record = 1'b0;
      drain();
      flush_and_check();
    end
    $display("CASE fill_block_at_allocation done");
  endtask

  task automatic case_promise_with_lookahead();
    for (int round = 0; round < 3; round++) begin
      logic [23:0] block_less;
      logic [23:0] expanded;
      int long_before;

      set_memory_fast();
      read_latency_min = 2 + 8 * round;
      read_latency_max = 2 + 8 * round;
      for (int i = 0; i < 3; i++)
        expand_tile(fresh_tile(INIT_UNIFORM), 4'(i + 4), i);
      drain();

      block_less = fresh_tile(INIT_UNIFORM);
      expanded = fresh_tile(INIT_EXPANDED);
      long_before = u_memory.long_writes;
      send(source.grow_pixel(block_less, 4'd2, 0, 4'b0110, 24'h6000));
      send(source.make_quad(expanded, 4'd2, DEPTH_NEAR, COVER_ANY));
      send(source.make_quad(block_less, 4'd2, DEPTH_NEAR, COVER_FULL));
      drain();
      wait_memory_idle();
      if (u_memory.long_writes == long_before)
        fail("promise_with_lookahead: no owner was written back for the expanded fill");
      flush_and_check();
    end
    $display("CASE promise_with_lookahead done");
  endtask

  // The clean owner is the least recently used one, so the fill behind its quad picks it to drop.
  task automatic case_owner_drop_at_issue();
    for (int gap = 0; gap < 8; gap++) begin
      logic [23:0] owners [$];
      logic [23:0] clean;
      int reads_before;
      int long_before;

      set_memory_fast();
      for (int i = 0; i < 3; i++) begin
        owners.push_back(fresh_tile(INIT_UNIFORM));
        expand_tile(owners[i], 4'(i + 8), i);
      end
      drain();
      clean = fresh_tile(INIT_EXPANDED);
      send(source.make_quad(clean, 4'd0, DEPTH_NEAR, COVER_NONE));
      drain();
      foreach (owners[i])
        send(source.make_quad(owners[i], 4'd1, DEPTH_NEAR, COVER_NONE));
      drain();
      wait_cycles(5);

      reads_before = u_memory.record_reads;
      long_before = u_memory.long_writes;
      send(source.make_quad(clean, 4'd4, DEPTH_EXPAND, COVER_PARTIAL));
      if (gap > 0) begin
        wait_link_empty();
        wait_cycles(gap - 1);
      end
      send(source.make_quad(fresh_tile(INIT_EXPANDED), 4'd4, DEPTH_NEAR, COVER_ANY));
      send(source.make_quad(clean, 4'd5, DEPTH_EXPAND, COVER_PARTIAL));
      drain();
      wait_memory_idle();
      $display("owner_drop_at_issue gap %0d: %0d record reads, %0d owner write-backs", gap,
               u_memory.record_reads - reads_before, u_memory.long_writes - long_before);
      flush_and_check();
    end
    $display("CASE owner_drop_at_issue done");
  endtask

  // The tile is written back once by a flush and once as a victim, and read back each time.
  task automatic case_expanded_round_trip();
    logic [23:0] tile;
    int long_before = u_memory.long_writes;
    int overflow_before = u_memory.overflow_reads;

    set_memory_slow_writes();
    send(source.depth_state(3'd7, 1'b1));
    tile = fresh_tile(INIT_UNIFORM);
    expand_tile(tile, 4'd6, 2);
    expand_tile(tile, 4'd11, 0);
    flush_and_check();
    send(source.depth_state(3'd3, 1'b1));
    for (int quad = 0; quad < 16; quad++)
      send(source.make_quad(tile, 4'(quad), DEPTH_NEAR, COVER_FULL));
    drain();

    send(source.depth_state(3'd7, 1'b1));
    expand_tile(tile, 4'd6, 3);
    send(source.depth_state(3'd3, 1'b1));
    for (int i = 1; i <= 9; i++) begin
      source.ensure_tile(pool[i], init_mode);
      send(source.make_quad(pool[i], 4'd0, DEPTH_NEAR, COVER_FULL));
    end
    for (int quad = 0; quad < 16; quad++)
      send(source.make_quad(tile, 4'(quad), DEPTH_NEAR, COVER_FULL));
    flush_and_check();

    if (u_memory.long_writes - long_before < 2 || u_memory.overflow_reads - overflow_before < 2)
      fail($sformatf("expanded_round_trip: %0d long write-backs and %0d overflow reads",
                     u_memory.long_writes - long_before, u_memory.overflow_reads - overflow_before));
    $display("CASE expanded_round_trip done");
  endtask

  // A lone fill is open when the core reset falls, and the quads sent at release miss into the
  // same free slots while its R beats are still due.
  task automatic case_reset_with_reads_outstanding();
    for (int round = 0; round < 3; round++) begin
      logic [2:0] old_slot;

      set_memory_fast();
      read_latency_min = 40;
      read_latency_max = 60;
      send(fresh_quad());
      do
        @(posedge fabric_clk);
      while (!(axi_arvalid === 1'b1 && axi_arready && !axi_arid[3]));
      old_slot = axi_arid[2:0];
      wait_cycles(2 * round);
      between_edges(1'b0);
      core_rst_n = 1'b0;
      $display("reset_with_reads_outstanding: core reset in cycle %0d with %0d reads open", core_cycle,
               reads_open);
      wait_cycles(8);
      between_edges(1'b0);
      core_rst_n = 1'b1;
      for (int i = 0; i < 3; i++)
        send(fresh_quad());
      wait_cycles(10);
      if (reads_open == 0)
        fail("reset_with_reads_outstanding: the old fill ended before the new quads were sent");
      do
        @(posedge fabric_clk);
      while (!(axi_arvalid === 1'b1 && axi_arready && !axi_arid[3]));
      $display("reset_with_reads_outstanding: first fill after release into slot %0d, old fill in slot %0d",
               axi_arid[2:0], old_slot);

      wait_link_empty();
      drain();
      wait_memory_idle();
      model.reinit_tiles(init_mode, random);
      flush_and_check();
    end
    $display("CASE reset_with_reads_outstanding done");
  endtask

  // The fabric reset falls between the last W beat of a write-back and its B response.
  task automatic case_replay_before_flush();
    int replays = 0;

    for (int round = 0; round < 4; round++) begin
      set_memory_fast();
      write_latency_max = 60;
      for (int i = 0; i < 4; i++)
        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
      drain();
      send(source.flush_packet());

      do
        @(posedge fabric_clk);
      while (!(axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1));
      between_edges(1'b1);
      if (axi_bvalid !== 1'b1 && writes_open > 0)
        replays++;
      fabric_rst_n = 1'b0;
      $display("replay_before_flush: fabric reset in fabric cycle %0d with %0d writes open", fabric_cycle,
               writes_open);
      repeat (8)
        @(posedge fabric_clk);
      between_edges(1'b1);
      fabric_rst_n = 1'b1;
      drain();
      wait_memory_idle();
    end
    if (replays == 0)
      fail("replay_before_flush: no reset fell before a B response");
    $display("CASE replay_before_flush done");
  endtask

  // AXI REQUEST WATCH
  // While axi_quiet is set no AW, AR or W beat may be offered, and while watch_tiles is set every
  // AW and AR must name a tile of the current round.
  bit axi_quiet = 1'b0;
  longint quiet_mark = 0;               // the first link handshake after this count ends the quiet
  bit watch_tiles = 1'b0;
  bit watched_tiles [longint];
  int axi_requests = 0;                 // AW and AR handshakes

  always @(posedge fabric_clk) begin
    if (axi_quiet && link_accepted > quiet_mark)
      axi_quiet = 1'b0;
    if (axi_quiet && fabric_rst_n && (axi_awvalid === 1'b1 || axi_arvalid === 1'b1 || axi_wvalid === 1'b1))
      fail($sformatf("AXI traffic before any new packet after a reset from idle (aw %b ar %b w %b address %h %h)",
                     axi_awvalid, axi_arvalid, axi_wvalid, axi_awaddr, axi_araddr));
    if (fabric_rst_n && axi_awvalid === 1'b1 && axi_awready) begin
      axi_requests++;
      if (watch_tiles && !watched_tiles.exists(axi_awaddr[39:10]))
        fail($sformatf("write-back of tile %h, which the traffic after the reset has not used", axi_awaddr[39:10]));
    end
    if (fabric_rst_n && axi_arvalid === 1'b1 && axi_arready) begin
      axi_requests++;
      if (watch_tiles && !watched_tiles.exists(axi_araddr[39:10]))
        fail($sformatf("read of tile %h, which the traffic after the reset has not used", axi_araddr[39:10]));
    end
  end

  function automatic logic [439:0] watched_quad(logic [23:0] tile, int coverage);
    watched_tiles[model.l2_tile(tile)] = 1'b1;
    return source.make_quad(tile, 4'(random.below(16)), DEPTH_NEAR, coverage);
  endfunction

  // A reset of one domain alone after a flush and a long idle, when every root gate is closed.
  // Nothing is owed on AXI, so nothing may appear there until new traffic needs it.
  task automatic case_reset_from_idle(bit fabric);
    int idle_lengths [4] = '{300, 1000, 300, 1000};
    real phases [4] = '{0.1, 0.35, 0.6, 0.85};

    for (int round = 0; round < 4; round++) begin
      logic [23:0] tiles [$];

      set_memory_fast();
      send(source.depth_state(3'd3, 1'b1));
      for (int i = 0; i < 12; i++) begin
        tiles.push_back(fresh_tile(INIT_MIXED));
        send(source.make_quad(tiles[i], 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
      end
      flush_and_check();
      wait_cycles(idle_lengths[round]);

      // pulse at a set phase of the other clock
      if (fabric) begin
        @(posedge core_clk);
        #(phases[round] * core_period);
      end else begin
        @(posedge fabric_clk);
        #(phases[round] * 1.25ns);
      end
      quiet_mark = link_accepted;
      axi_quiet = 1'b1;
      watched_tiles.delete();
      watch_tiles = 1'b1;
      if (fabric) begin
        fabric_rst_n = 1'b0;
        repeat (10)
          @(posedge fabric_clk);
        @(posedge core_clk);
        #(phases[3 - round] * core_period);
        fabric_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        wait_cycles(10);
        @(posedge fabric_clk);
        #(phases[3 - round] * 1.25ns);
        core_rst_n = 1'b1;
      end
      $display("reset from idle: %0d idle cycles, released in core cycle %0d", idle_lengths[round], core_cycle);

      // misses and write-backs through all slots, then hits
      for (int i = 0; i < 10; i++)
        send(watched_quad(fresh_tile(INIT_MIXED), COVER_FULL));
      for (int i = 0; i < 4; i++)
        send(watched_quad(tiles[i], COVER_FULL));
      for (int i = 0; i < 20; i++)
        send(watched_quad(tiles[i % 2], COVER_ANY));
      drain();
      wait_memory_idle();
      if (axi_quiet)
        fail("reset from idle: no packet was taken after the release");
      axi_quiet = 1'b0;
      flush_and_check();
      watch_tiles = 1'b0;
    end
    if (fabric)
      $display("CASE fabric_reset_from_idle done");
    else
      $display("CASE core_reset_from_idle done");
  endtask

  // CROSSING REOPEN
  // Fabric edges after a release are counted from the first rising edge. Each value is sampled just
  // after its edge, so edge N is the first edge whose output already shows the reopened FIFO ends.
  // Once a beat has been taken, a ready may also fall for a full buffer, so its later lows are not
  // counted. The valid sampled here is the one that the edge just took.
  task automatic watch_reopen(int edges, output int ready_low, output int request);
    bit r_taken = 1'b0;
    bit b_taken = 1'b0;
    bit rready_before = 1'b0;
    bit bready_before = 1'b0;

    ready_low = 0;
    request = 0;
    for (int count = 1; count <= edges; count++) begin
      @(posedge fabric_clk);
      #(0.05ns);
      if ((!r_taken && axi_rready !== 1'b1) || (!b_taken && axi_bready !== 1'b1))
        ready_low = count;
      if (request == 0 && axi_arvalid === 1'b1)
        request = count;
      r_taken |= axi_rvalid && rready_before;
      b_taken |= axi_bvalid && bready_before;
      rready_before = axi_rready === 1'b1;
      bready_before = axi_bready === 1'b1;
    end
  endtask

  // Time from the nearest rising edge of core_clk, which rises at odd half periods, negative before it.
  function automatic real core_edge_offset(real time_ns);
    real period = core_period / 1.0ns;
    real offset = time_ns - 0.5 * period;
    offset = offset - period * $floor(offset / period);
    return offset < 0.5 * period ? offset : offset - period;
  endfunction

  // A reset of one domain of the minimum length and one of 8 ns, each asserted at 20 points across
  // the 5 ns in which the two clocks return to the same alignment. axi_rready and axi_bready follow
  // the fabric ends of the fill and done FIFOs. Behind a fabric reset a fill waits in the core domain,
  // and its AR follows both ends of the command FIFO.
  task automatic case_reset_reopen(bit fabric);
    real lengths [2] = '{5.0, 8.0};
    int ready_bounds [2] = '{10, 7};
    int request_bounds [2] = '{13, 10};
    string kind = "core";

    if (fabric)
      kind = "fabric";

    for (int length = 0; length < 2; length++) begin
      int ready_worst = 0;
      int request_worst = 0;

      for (int step = 0; step < 20; step++) begin
        real offset;
        real core_offset;
        int ready_low;
        int request;

        set_memory_fast();
        flush_and_check();
        wait_cycles(20);

        // Both ports change at least 60 ps away from every rising edge, where the order of the
        // simulator's events would decide which edge sees the change first.
        @(posedge fabric_clk);
        offset = 0.125 + 0.25 * step;
        core_offset = core_edge_offset(now_ns() + offset);
        if (core_offset >= 0.0 && core_offset < 0.06)
          offset += 0.06 - core_offset;
        else if (core_offset < 0.0 && core_offset > -0.06)
          offset -= 0.06 + core_offset;
        #(offset * 1ns);
        if (fabric) begin
          fabric_rst_n = 1'b0;
          #(2ns);
          send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
          #(lengths[length] * 1ns - 2ns);
          fabric_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          #(lengths[length] * 1ns);
          core_rst_n = 1'b1;
          send(source.make_quad(fresh_tile(INIT_MIXED), 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
        end
        watch_reopen(24, ready_low, request);

        if (ready_low >= ready_bounds[length])
          fail($sformatf("%s reset of %0.1f ns: axi_rready or axi_bready low at fabric edge %0d after the release, high from edge %0d at the latest",
                         kind, lengths[length], ready_low, ready_bounds[length]));
        if (fabric && (request == 0 || request > request_bounds[length]))
          fail($sformatf("fabric reset of %0.1f ns: AR of the waiting fill at fabric edge %0d after the release, by edge %0d at the latest",
                         lengths[length], request, request_bounds[length]));
        if (ready_low > ready_worst)
          ready_worst = ready_low;
        if (request > request_worst)
          request_worst = request;
        drain();
      end
      $display("%s reset of %0.1f ns: axi_rready and axi_bready high from fabric edge %0d (bound %0d), first AR by edge %0d%s",
               kind, lengths[length], ready_worst + 1, ready_bounds[length], request_worst,
               fabric ? $sformatf(" (bound %0d)", request_bounds[length]) : "");
    end
    flush_and_check();
    $display("CASE %s_reset_reopen done", kind);
  endtask

  function automatic bit write_waits_for_b(logic [29:0] tile);
    foreach (u_memory.writes[i])
      if (u_memory.writes[i].tile == tile && u_memory.writes[i].done)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit write_pending(logic [29:0] tile);
    foreach (u_memory.writes[i])
      if (u_memory.writes[i].tile == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  // Eight dirty tiles, so the first is written back. Its B response is held by the memory.
  task automatic dirty_victim(output logic [23:0] victim, input int hold);
    logic [23:0] tiles [$];

    set_memory_fast();
    queue_depth = 4;
    send(source.depth_state(3'd3, 1'b1));
    flush_and_check();
    for (int i = 0; i < 8; i++)
      tiles.push_back(fresh_tile(INIT_UNIFORM));
    victim = tiles[0];
    b_hold_tile = model.l2_tile(victim);
    b_hold_cycles = hold;
    b_hold_written = -1;
    foreach (tiles[i])
      send(source.make_quad(tiles[i], 4'(i), DEPTH_PER_PIXEL, COVER_FULL));
  endtask

  task automatic wait_written(logic [23:0] tile, string name);
    int limit = 3000;
    while (limit > 0 && b_hold_written < 0) begin
      @(posedge fabric_clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("%s: no write-back of tile %h", name, model.l2_tile(tile)));
    else if (!write_waits_for_b(model.l2_tile(tile)))
      fail($sformatf("%s: B response of tile %h given before the case could act", name, model.l2_tile(tile)));
  endtask

  // A core reset while the victim's B response is held, then quads of the victim at once. Its
  // fill must wait for the B response of the write begun before the reset.
  task automatic case_fill_behind_orphaned_writeback();
    int holds [4] = '{60, 120, 250, 500};
    int delays [4] = '{1, 20, 60, 200};

    for (int round = 0; round < 4; round++) begin
      logic [23:0] victim;
      logic [29:0] victim_l2;

      dirty_victim(victim, holds[round]);
      victim_l2 = model.l2_tile(victim);
      send(source.make_quad(fresh_tile(INIT_UNIFORM), 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
      wait_written(victim, "fill_behind_orphaned_writeback");
      repeat (delays[round])
        @(posedge fabric_clk);
      between_edges(1'b0);
      core_rst_n = 1'b0;
      #(0.01ns);
      model.keep_written_tile(victim_l2);
      wait_cycles(10);
      between_edges(1'b0);
      core_rst_n = 1'b1;
      if (!write_pending(victim_l2))
        fail($sformatf("fill_behind_orphaned_writeback round %0d: B response given before the release", round));
      $display("fill_behind_orphaned_writeback: B held %0d cycles, reset %0d cycles after the last W beat",
               holds[round], delays[round]);

      for (int quad = 0; quad < 3; quad++)
        send(source.make_quad(victim, 4'(quad), DEPTH_NEAR, COVER_ANY));
      for (int i = 0; i < 3; i++)
        send(source.make_quad(fresh_tile(INIT_MIXED), 4'(i), DEPTH_NEAR, COVER_ANY));
      send(source.make_quad(victim, 4'd5, DEPTH_NEAR, COVER_FULL));
      drain();
      wait_memory_idle();
      b_hold_cycles = 0;
      model.reinit_tiles(init_mode, random);
      flush_and_check();
    end
    $display("CASE fill_behind_orphaned_writeback done");
  endtask

  // A CLEAR of a tile whose B response is held, then the cleared tile made a victim again.
  task automatic case_clear_of_evicting_tile();
    for (int round = 0; round < 5; round++) begin
      logic [23:0] victim;
      logic [29:0] victim_l2;

      dirty_victim(victim, 400);
      victim_l2 = model.l2_tile(victim);
      send(source.make_quad(fresh_tile(INIT_UNIFORM), 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
      if (round == 0) begin
        while (!write_pending(victim_l2))
          @(posedge fabric_clk);
      end else begin
        wait_written(victim, "clear_of_evicting_tile");
        repeat (round == 4 ? 0 : 15 * (round - 1))
          @(posedge fabric_clk);
        if (round == 4)
          while (write_pending(victim_l2))
            @(posedge fabric_clk);
      end
      #(0.1ns);
      $display("clear_of_evicting_tile round %0d: clear sent in fabric cycle %0d, write-back %0s", round,
               fabric_cycle, write_waits_for_b(victim_l2) ? "waiting for B" :
               write_pending(victim_l2) ? "on W" : "over");
      send(source.clear_value(24'(random.next()), 8'(random.next())));
      send(source.clear_packet(victim));
      send(source.make_quad(victim, 4'd3, DEPTH_NEAR, COVER_PARTIAL));
      for (int i = 0; i < 12; i++)
        send(source.make_quad(fresh_tile(INIT_UNIFORM), 4'(i), DEPTH_PER_PIXEL, COVER_FULL));
      drain();
      b_hold_cycles = 0;
      flush_and_check();
    end
    $display("CASE clear_of_evicting_tile done");
  endtask

  function automatic logic [439:0] one_depth_pixel(logic [23:0] tile, logic [3:0] quad, int pixel,
                                                   logic [3:0] samples, logic [23:0] depth);
    logic [383:0] depths;
    logic [15:0] coverage = '0;
    for (int i = 0; i < 16; i++)
      depths[24*i +: 24] = depth;
    coverage[4*pixel +: 4] = samples;
    return source.quad_packet(tile, quad, 8'd0, coverage, depths);
  endfunction

  // Three owners, a fourth owner with one expanded pixel P and a cached tile without a block.
  // The first quad merges P, so the fourth block comes free under the two quads behind it.
  task automatic case_block_return_under_issue();
    for (int gap = 0; gap < 4; gap++) begin
      logic [23:0] owned;
      logic [23:0] compressed;
      logic [23:0] low;
      logic [23:0] high;
      logic [439:0] quads [3];

      set_memory_fast();
      send(source.depth_state(3'd7, 1'b1));
      compressed = fresh_tile(INIT_UNIFORM);
      send(source.grow_pixel(compressed, 4'd9, 2, 4'b0010, 24'h3000));
      drain();
      for (int i = 0; i < 3; i++)
        expand_tile(fresh_tile(INIT_UNIFORM), 4'(i), i);
      owned = fresh_tile(INIT_UNIFORM);
      send(source.grow_pixel(owned, 4'd5, 1, 4'b0010, 24'h4000));
      expand_tile(owned, 4'd3, 0);
      drain();
      wait_cycles(5);

      low = model.stored_depth(model.l2_tile(owned), 4'd5, 1, 0);
      high = model.stored_depth(model.l2_tile(owned), 4'd5, 1, 1);
      quads[0] = one_depth_pixel(owned, 4'd3, 0, 4'hf, 24'h7_0000);
      quads[1] = one_depth_pixel(owned, 4'd5, 1, 4'b0100, 24'((longint'(low) + longint'(high)) / 2));
      quads[2] = one_depth_pixel(compressed, 4'd9, 2, 4'b0100, 24'h3800);
      foreach (quads[i]) begin
        send(quads[i]);
        if (gap > 0 && i < 2) begin
          wait_link_empty();
          wait_cycles(gap - 1);
        end
      end
      drain();
      flush_and_check();
    end
    $display("CASE block_return_under_issue done");
  endtask

  // A quad that cannot expand, in S4 while a quad of another block-less tile that can expand is in
  // S3, with one block free. The second quad must take the free block, not one that an owner holds.
  // It expands the same pixel as the first owner, whose overflow word a wrong choice overwrites.
  task automatic case_single_depth_block_choice();
    for (int gap = 0; gap < 3; gap++) begin
      logic [23:0] flat;
      logic [23:0] growing;

      set_memory_fast();
      send(source.depth_state(3'd7, 1'b1));
      flat = fresh_tile(INIT_UNIFORM);
      growing = fresh_tile(INIT_UNIFORM);
      send(source.flatten_quad(flat, 4'd0, 24'h2_0000));
      send(source.grow_pixel(growing, 4'd0, 0, 4'b0010, 24'h3000));
      for (int i = 0; i < 3; i++)
        expand_tile(fresh_tile(INIT_UNIFORM), 4'(i), i);
      drain();
      wait_cycles(5);

      send(source.flatten_quad(flat, 4'd1, 24'h2_1000));
      if (gap > 0) begin
        wait_link_empty();
        wait_cycles(gap - 1);
      end
      send(one_depth_pixel(growing, 4'd0, 0, 4'b0100, 24'h3800));
      drain();
      flush_and_check();
    end
    $display("CASE single_depth_block_choice done");
  endtask

  // HIT STREAMS
  // Round robin over stream_tiles, one depth a pixel, every pixel covered, quads 0 to 14 only.
  logic [23:0] stream_tiles [$];
  bit stream_sending = 1'b0;

  task automatic hit_stream(int total, string figure, output int quads, output int requests);
    longint start_count;
    int start_requests;

    queue_depth = 4;
    stream_sending = 1'b1;
    start_requests = axi_requests;
    fork
      begin
        for (int i = 0; i < total; i++)
          send(source.make_quad(stream_tiles[i % stream_tiles.size()], 4'((i / stream_tiles.size()) % 15),
                                DEPTH_PER_PIXEL, COVER_FULL));
        stream_sending = 1'b0;
      end
    join_none
    wait_cycles(300);
    start_count = link_accepted;
    wait_cycles(1000);
    quads = int'(link_accepted - start_count);
    $display("FIGURE %s %0d", figure, quads);
    wait (!stream_sending);
    drain();
    requests = axi_requests - start_requests;
    queue_depth = 3;
  endtask

  // Eight dirty tiles fill every slot, and a long hit stream visits them in turn.
  task automatic case_eight_dirty_tiles();
    int quads;
    int requests;

    set_memory_fast();
    flush_and_check();
    stream_tiles.delete();
    for (int i = 0; i < 8; i++) begin
      stream_tiles.push_back(fresh_tile(INIT_UNIFORM));
      send(source.make_quad(stream_tiles[i], 4'd15, DEPTH_PER_PIXEL, COVER_FULL));
    end
    drain();
    wait_memory_idle();
    hit_stream(2200, "eight_tile_quads_per_kcycle", quads, requests);
    flush_and_check();
    $display("CASE eight_dirty_tiles done");
    if (requests > 0 || quads < 1000)
      fail($sformatf("eight_dirty_tiles: %0d quads in 1000 cycles of hits to eight dirty tiles, %0d AW and AR requests during the stream",
                     quads, requests));
  endtask

  // Four owners with one expanded pixel each in quad 15, and a fifth tile without a block.
  task automatic case_hits_beside_four_owners();
    int quads;
    int requests;

    set_memory_fast();
    send(source.depth_state(3'd3, 1'b1));
    flush_and_check();
    stream_tiles.delete();
    for (int i = 0; i < 5; i++)
      stream_tiles.push_back(fresh_tile(INIT_UNIFORM));
    send(source.make_quad(stream_tiles[4], 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
    drain();
    for (int i = 0; i < 4; i++)
      expand_tile(stream_tiles[i], 4'd15, i);
    drain();
    wait_memory_idle();
    hit_stream(1500, "owner_hits_quads_per_kcycle", quads, requests);
    flush_and_check();
    $display("CASE hits_beside_four_owners done");
    if (requests > 0 || quads < 1000)
      fail($sformatf("hits_beside_four_owners: %0d quads in 1000 cycles of hits beside four owners, %0d AW and AR requests during the stream",
                     quads, requests));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint start_count;
    int latency = 0;

    link_noise = 0;
    set_memory_fast();
    init_mode = INIT_UNIFORM;
    depth_style = DEPTH_PER_PIXEL;
    coverage_style = COVER_PIXELS;
    make_pool(pool, 4);
    send(source.depth_state(3'd3, 1'b1));
    send(source.stencil_state(3'd7, 8'hff, 8'hff, 3'd0, 3'd0, 3'd6));
    warm();

    // latency, one quad at a time on an idle pipeline
    for (int i = 0; i < 4; i++) begin
      wait_cycles(20);
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_PER_PIXEL, COVER_FULL));
      drain();
      if (last_latency > latency)
        latency = last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency > 8)
      fail($sformatf("hit latency of %0d cycles, above the limit of 8", latency));

    // sustained hits
    queue_depth = 4;
    traffic_on = 1'b1;
    wait_cycles(200);
    start_count = link_accepted;
    $display("FIGURE load_start_ns %0.3f", now_ns());
    wait_cycles(1000);
    $display("FIGURE load_end_ns %0.3f", now_ns());
    $display("FIGURE hit_quads_per_kcycle %0d", link_accepted - start_count);
    traffic_on = 1'b0;
    flush_and_check();

    // idle with both clocks running
    wait_cycles(50);
    $display("FIGURE idle_start_ns %0.3f", now_ns());
    wait_cycles(2100);
    $display("FIGURE idle_end_ns %0.3f", now_ns());
    case_eight_dirty_tiles();
  endtask

  // TEST: PER-SAMPLE DEPTHS
  task automatic test_persample();
    longint start_count;

    set_memory_fast();
    init_mode = INIT_MIXED;
    depth_style = DEPTH_PER_SAMPLE;
    coverage_style = COVER_PIXELS;
    make_pool(pool, 6);
    send(source.depth_state(3'd1, 1'b1));
    warm();
    queue_depth = 4;
    traffic_on = 1'b1;
    wait_cycles(200);
    start_count = link_accepted;
    wait_cycles(1000);
    $display("FIGURE persample_quads_per_kcycle %0d", link_accepted - start_count);
    traffic_on = 1'b0;
    flush_and_check();

    // per-sample depths on four tiles, which the four blocks can hold
    while (pool.size() > 4)
      void'(pool.pop_back());
    run_traffic(600);
    flush_and_check();
  endtask

  // TEST: MISSES
  task automatic test_miss();
    logic [23:0] victim;

    set_memory_slow_writes();
    init_mode = INIT_MIXED;
    make_pool(pool, 24);
    make_pool(readonly_pool, 6);
    readonly_percent = 15;
    state_percent = 3;
    send(source.depth_state(3'd3, 1'b1));
    run_traffic(400);
    flush_and_check();
    case_expanded_round_trip();

    // a dirty victim read back at once, while its write-back crawls
    victim = pool[0];
    for (int quad = 0; quad < 16; quad++)
      send(source.make_quad(victim, 4'(quad), DEPTH_NEAR, COVER_FULL));
    for (int i = 1; i <= 9; i++)
      for (int quad = 0; quad < 16; quad += 5) begin
        source.ensure_tile(pool[i], init_mode);
        send(source.make_quad(pool[i], 4'(quad), DEPTH_NEAR, COVER_ANY));
      end
    for (int quad = 0; quad < 16; quad++)
      send(source.make_quad(victim, 4'(quad), DEPTH_NEAR, COVER_ANY));

    // every slot dirty, then a new tile streamed in while wready stays low
    w_ready_percent = 3;
    for (int i = 10; i < 18; i++) begin
      source.ensure_tile(pool[i], init_mode);
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
    end
    for (int quad = 0; quad < 16; quad++)
      send(source.make_quad(pool[20], 4'(quad), DEPTH_NEAR, COVER_ANY));
    drain();
    set_memory_slow_writes();
    read_interleave = 0;
    run_traffic(250);
    flush_and_check();
  endtask

  // TEST: EXPANSION AND BLOCKS
  task automatic test_expand();
    logic [23:0] tile;
    logic [23:0] owners [$];
    longint start_cycle;
    longint start_count;

    set_memory_random();
    init_mode = INIT_UNIFORM;
    send(source.depth_state(3'd7, 1'b1));

    // one pixel grows at distances 1, 2 and 3, then merges back
    tile = fresh_tile(INIT_UNIFORM);
    send(source.grow_pixel(tile, 4'd5, 0, 4'b0010, 24'h1000));
    send(source.grow_pixel(tile, 4'd5, 0, 4'b0100, 24'h2000));
    send(source.grow_pixel(tile, 4'd5, 0, 4'b1000, 24'h3000));
    send(source.grow_pixel(tile, 4'd6, 1, 4'b0010, 24'h4000));
    send(source.grow_pixel(tile, 4'd5, 0, 4'b0001, 24'h5000));
    send(source.flatten_quad(tile, 4'd5, 24'h6000));
    send(source.grow_pixel(tile, 4'd5, 0, 4'b0110, 24'h7000));
    send(source.grow_pixel(tile, 4'd6, 1, 4'b0100, 24'h7100));
    send(source.grow_pixel(tile, 4'd7, 2, 4'b0110, 24'h7200));
    send(source.grow_pixel(tile, 4'd5, 0, 4'b1001, 24'h7300));
    send(source.flatten_quad(tile, 4'd6, 24'h7400));
    drain();

    // other pixels and other quads of a tile without a block, in consecutive cycles
    tile = fresh_tile(INIT_UNIFORM);
    send(source.grow_pixel(tile, 4'd1, 0, 4'b0110, 24'h1000));
    send(source.grow_pixel(tile, 4'd1, 1, 4'b0110, 24'h2000));
    send(source.grow_pixel(tile, 4'd2, 3, 4'b1110, 24'h3000));
    send(source.grow_pixel(tile, 4'd1, 0, 4'b1000, 24'h4000));
    send(source.grow_pixel(tile, 4'd3, 2, 4'b0110, 24'h5000));
    drain();

    // two tiles without blocks allocating in consecutive cycles
    owners.delete();
    for (int i = 0; i < 2; i++)
      owners.push_back(fresh_tile(INIT_UNIFORM));
    foreach (owners[i])
      send(source.make_quad(owners[i], 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
    drain();
    for (int round = 0; round < 3; round++)
      foreach (owners[i])
        send(source.grow_pixel(owners[i], 4'(round), round, 4'b0110, 24'h1000 * 24'(i + 1)));
    drain();
    flush_and_check();

    case_fill_block_at_allocation();
    case_promise_with_lookahead();
    case_owner_drop_at_issue();

    // five tiles with expanded pixels, then a hit stream to a sixth
    set_memory_fast();
    owners.delete();
    for (int i = 0; i < 5; i++) begin
      owners.push_back(fresh_tile(INIT_UNIFORM));
      expand_tile(owners[i], 4'(i), i % 4);
    end
    tile = fresh_tile(INIT_UNIFORM);
    send(source.make_quad(tile, 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
    drain();
    start_cycle = core_cycle;
    start_count = link_accepted;
    for (int i = 0; i < 400; i++)
      send(source.make_quad(tile, 4'(i), DEPTH_PER_PIXEL, COVER_PIXELS));
    drain();
    $display("sixth tile: %0d quads in %0d cycles", link_accepted - start_count, core_cycle - start_cycle);

    // fills of expanded tiles while every block is owned
    set_memory_random();
    for (int i = 0; i < 4; i++)
      expand_tile(owners[i], 4'd9, 2);
    for (int i = 0; i < 6; i++) begin
      tile = fresh_tile(INIT_EXPANDED);
      send(source.make_quad(tile, 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
      send(source.make_quad(owners[i % 4], 4'(random.below(16)), DEPTH_EXPAND, COVER_PARTIAL));
    end
    drain();

    // merge whole tiles back, then expand others into the freed blocks
    for (int i = 0; i < 4; i++)
      for (int quad = 0; quad < 16; quad++)
        send(source.flatten_quad(owners[i], 4'(quad), 24'h8000 + 24'(16 * i)));
    for (int i = 0; i < 4; i++)
      expand_tile(fresh_tile(INIT_UNIFORM), 4'(random.below(16)), random.below(4));
    drain();
    flush_and_check();

    // blocks taken and given back many times, by flushes and by merging
    for (int round = 0; round < 3; round++) begin
      owners.delete();
      for (int i = 0; i < 4; i++) begin
        owners.push_back(fresh_tile(INIT_UNIFORM));
        expand_tile(owners[i], 4'(random.below(16)), random.below(4));
      end
      if (round == 1) begin
        for (int i = 0; i < 4; i++)
          for (int quad = 0; quad < 16; quad++)
            send(source.flatten_quad(owners[i], 4'(quad), 24'h9000 + 24'(16 * i)));
        for (int i = 0; i < 4; i++)
          expand_tile(fresh_tile(INIT_UNIFORM), 4'(random.below(16)), random.below(4));
      end
      drain();
      flush_and_check();
    end

    // a block given back by a merge, then all four blocks needed at full rate
    for (int position = 0; position < 4; position++) begin
      logic [23:0] merged;
      logic [23:0] others [$];

      set_memory_fast();
      merged = fresh_tile(INIT_UNIFORM);
      send(source.make_quad(merged, 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
      drain();
      others.delete();
      for (int i = 0; i < 3; i++) begin
        others.push_back(fresh_tile(INIT_UNIFORM));
        send(source.make_quad(others[i], 4'd0, DEPTH_PER_PIXEL, COVER_FULL));
        drain();
      end

      // The first tile filled after the flush takes the block at this position, then merges it back.
      for (int i = 0; i < position; i++) begin
        expand_tile(others[i], 4'd1, 0);
        drain();
      end
      expand_tile(merged, 4'd2, 1);
      drain();
      send(source.flatten_quad(merged, 4'd2, 24'h4000));
      drain();
      wait_cycles(10);
      for (int i = position; i < 3; i++) begin
        expand_tile(others[i], 4'd1, 0);
        drain();
      end
      expand_tile(merged, 4'd3, 2);
      drain();

      // four owners on four blocks, so per-sample hits must not stall
      pool.delete();
      pool.push_back(merged);
      foreach (others[i])
        pool.push_back(others[i]);
      depth_style = DEPTH_PER_SAMPLE;
      coverage_style = COVER_PIXELS;
      queue_depth = 4;
      traffic_on = 1'b1;
      wait_cycles(100);
      start_count = link_accepted;
      wait_cycles(500);
      traffic_on = 1'b0;
      $display("four owners after a merge of block %0d: %0d quads in 500 cycles", position,
               link_accepted - start_count);
      if (link_accepted - start_count < 500)
        fail($sformatf("%0d quads in 500 cycles of hits to four tiles that own the four blocks",
                       link_accepted - start_count));
      queue_depth = 3;
      flush_and_check();
    end

    // random growth and merging on eight tiles
    make_pool(pool, 8);
    init_mode = INIT_MIXED;
    coverage_style = COVER_PARTIAL;
    depth_style = -1;
    state_percent = 2;
    run_traffic(500);
    flush_and_check();
    case_block_return_under_issue();
    case_hits_beside_four_owners();
    case_single_depth_block_choice();
  endtask

  // TEST: STENCIL AND DEPTH FUNCTIONS
  task automatic test_stencil();
    logic [23:0] tile;

    set_memory_random();
    init_mode = INIT_MIXED;
    make_pool(pool, 3);
    foreach (pool[i])
      source.ensure_tile(pool[i], init_mode);

    // a depth-fail increment must leave uncovered pixels alone
    send(source.depth_state(3'd0, 1'b1));
    send(source.stencil_state(3'd7, 8'hff, 8'hff, 3'd0, 3'd3, 3'd0));
    for (int i = 0; i < 8; i++)
      send(source.make_quad(pool[0], 4'(i), DEPTH_NEAR, COVER_ONE_PIXEL));

    // every stencil function against every operation in each position
    for (int func = 0; func < 8; func++)
      for (int op = 0; op < 8; op++) begin
        send(source.stencil_state(3'(func), random.chance(50) ? 8'hff : 8'(random.next()),
                           random.chance(50) ? 8'hff : 8'(random.next()), 3'(op), 3'((op + 3) % 8),
                           3'((op + 5) % 8)));
        send(source.depth_state(3'(random.below(8)), random.chance(70)));
        for (int i = 0; i < 2; i++)
          send(source.make_quad(pool[random.below(3)], 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
      end

    // every depth function with writes on and off
    for (int func = 0; func < 8; func++)
      for (int write = 0; write < 2; write++) begin
        send(source.depth_state(3'(func), 1'(write)));
        for (int i = 0; i < 4; i++)
          send(source.make_quad(pool[random.below(3)], 4'(random.below(16)), random.below(5), COVER_ANY));
      end

    // saturation at both ends
    tile = pool[1];
    send(source.clear_value(24'h80_0000, 8'hfe));
    send(source.clear_packet(tile));
    send(source.depth_state(3'd7, 1'b0));
    send(source.stencil_state(3'd7, 8'hff, 8'hff, 3'd0, 3'd0, 3'd3));
    for (int i = 0; i < 3; i++)
      send(source.make_quad(tile, 4'd4, DEPTH_NEAR, COVER_ANY));
    send(source.clear_value(24'h00_0010, 8'h01));
    send(source.clear_packet(tile));
    send(source.stencil_state(3'd7, 8'hff, 8'hff, 3'd0, 3'd0, 3'd4));
    for (int i = 0; i < 3; i++)
      send(source.make_quad(tile, 4'd4, DEPTH_NEAR, COVER_ANY));

    // state changes between every pair of quads
    state_percent = 45;
    run_traffic(1200);
    flush_and_check();

    for (int i = 0; i < 8; i++)
      if (model.seen_stencil_op[i] == 0 || model.seen_depth_func[i] == 0 || model.seen_stencil_func[i] == 0)
        fail($sformatf("stimulus left out stencil operation, depth or stencil function %0d", i));
    if (model.seen_partial_pixels == 0 || model.seen_write_disabled == 0)
      fail("stimulus left out partly covered pixels or disabled depth writes");
  endtask

  // TEST: CLEARS, FLUSHES AND SURFACE BASE
  task automatic test_command();
    logic [23:0] tile;

    set_memory_random();
    init_mode = INIT_MIXED;
    make_pool(pool, 10);

    // flush with nothing cached, and two in a row
    send(source.flush_packet());
    drain();
    send(source.flush_packet());
    send(source.flush_packet());
    drain();

    // clear of an uncached tile, then of a tile with quads in flight
    tile = random_tile();
    send(source.clear_value(24'h12_3456, 8'h5a));
    send(source.clear_packet(tile));
    for (int quad = 0; quad < 4; quad++)
      send(source.make_quad(tile, 4'(quad), DEPTH_NEAR, COVER_ANY));
    source.ensure_tile(pool[0], init_mode);
    for (int quad = 0; quad < 6; quad++)
      send(source.make_quad(pool[0], 4'(quad), DEPTH_NEAR, COVER_ANY));
    send(source.clear_packet(pool[0]));
    send(source.make_quad(pool[0], 4'd2, DEPTH_NEAR, COVER_ANY));
    drain();

    // clear of a tile that holds a block, growing again at once beside other owners
    for (int i = 3; i < 6; i++)
      expand_tile(pool[i], 4'(i), i % 4);
    expand_tile(pool[1], 4'd3, 1);
    send(source.clear_value(24'h00_0abc, 8'h0f));
    send(source.clear_packet(pool[1]));
    send(source.make_quad(pool[1], 4'd3, DEPTH_NEAR, COVER_ANY));
    expand_tile(pool[1], 4'd3, 2);
    expand_tile(pool[1], 4'd7, 0);
    send(source.clear_packet(pool[3]));
    expand_tile(pool[3], 4'd1, 3);
    drain();

    // clear of a tile whose write-back is still waiting for wready
    set_memory_slow_writes();
    w_ready_percent = 5;
    for (int i = 2; i < 10; i++) begin
      source.ensure_tile(pool[i], init_mode);
      send(source.make_quad(pool[i], 4'd0, DEPTH_NEAR, COVER_FULL));
    end
    tile = fresh_tile(init_mode);
    send(source.make_quad(tile, 4'd0, DEPTH_NEAR, COVER_FULL));
    send(source.clear_packet(pool[2]));
    send(source.make_quad(pool[2], 4'd0, DEPTH_NEAR, COVER_ANY));
    drain();
    set_memory_random();

    // results queued behind a flush while blending pauses
    blend_hold_low = 1;
    for (int i = 0; i < 5; i++)
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
    send(source.flush_packet());
    for (int i = 0; i < 3; i++)
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
    wait_cycles(150);
    blend_hold_low = 0;
    drain();

    // surface base changes with dirty tiles cached, then near the wrap
    for (int i = 0; i < 4; i++)
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
    send(source.surface_base_packet(30'h0000_1234));
    wait_link_empty();
    for (int i = 0; i < 4; i++) begin
      source.ensure_tile(pool[i], init_mode);
      send(source.make_quad(pool[i], 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
    end
    drain();
    send(source.surface_base_packet(30'h3fff_fffd));
    wait_link_empty();
    for (int i = 0; i < 6; i++) begin
      source.ensure_tile(24'(i), init_mode);
      send(source.make_quad(24'(i), 4'(random.below(16)), DEPTH_NEAR, COVER_ANY));
    end
    send(source.clear_packet(24'd7));
    drain();
    send(source.surface_base_packet(30'h0000_0000));
    wait_link_empty();
    drain();
    send(source.surface_base_packet(30'h0000_0000));
    wait_link_empty();

    // mixed commands
    clear_percent = 4;
    flush_percent = 2;
    state_percent = 8;
    run_traffic(400);
    flush_and_check();
    if (model.clears == 0 || model.flushes < 4 || model.base_changes < 4)
      fail("stimulus left out clears, flushes or base changes");
    clear_percent = 0;
    flush_percent = 0;
    state_percent = 0;
    case_clear_of_evicting_tile();
  endtask

  // TEST: BLEND PAUSES AND LINK GAPS
  task automatic test_pause();
    int gaps [11] = '{1, 2, 3, 4, 5, 7, 10, 20, 50, 100, 300};
    int pauses [8] = '{1, 2, 3, 5, 8, 13, 40, 200};

    set_memory_fast();
    init_mode = INIT_UNIFORM;
    depth_style = DEPTH_PER_PIXEL;
    coverage_style = COVER_PIXELS;
    make_pool(pool, 4);
    warm();

    // random pauses
    blend_ready_percent = 60;
    blend_pause_percent = 3;
    blend_pause_cycles = 30;
    run_traffic(1500);
    drain();
    blend_ready_percent = 100;
    blend_pause_percent = 0;

    // long pauses under a full link, each followed by a throughput check
    queue_depth = 4;
    traffic_on = 1'b1;
    foreach (pauses[i]) begin
      longint start_count;
      wait_cycles(30);
      blend_hold_low = 1;
      wait_cycles(pauses[i]);
      blend_hold_low = 0;
      start_count = link_accepted;
      wait_cycles(100);
      if (link_accepted - start_count < 90)
        fail($sformatf("%0d quads taken in the 100 cycles after a %0d-cycle pause", link_accepted - start_count,
                       pauses[i]));
    end
    traffic_on = 1'b0;
    drain();

    // idle gaps on the link
    queue_depth = 1;
    foreach (gaps[i]) begin
      send(source.make_quad(pool[i % 4], 4'(random.below(16)), DEPTH_PER_PIXEL, COVER_FULL));
      wait_link_empty();
      wait_cycles(gaps[i]);
      send(source.make_quad(pool[(i + 1) % 4], 4'(random.below(16)), DEPTH_PER_PIXEL, COVER_PIXELS));
      send(source.make_quad(pool[(i + 2) % 4], 4'(random.below(16)), DEPTH_PER_PIXEL, COVER_PIXELS));
      wait_link_empty();
      wait_cycles(gaps[i]);
    end
    drain();
    link_gap_percent = 40;
    blend_ready_percent = 70;
    run_traffic(600);
    flush_and_check();
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_core_reset();
    set_memory_slow_writes();
    read_latency_min = 4;
    read_latency_max = 30;
    r_gap_percent = 30;
    init_mode = INIT_MIXED;
    make_pool(pool, 16);
    readonly_percent = 0;
    state_percent = 5;
    queue_depth = 2;
    blend_ready_percent = 70;
    send(source.depth_state(3'd3, 1'b1));
    traffic_on = 1'b1;

    for (int round = 0; round < 4; round++) begin
      int wait_limit = 1500;
      set_memory_slow_writes();
      read_latency_min = 4;
      read_latency_max = 30;
      r_gap_percent = 30;
      if (round % 2 == 1)
        set_reads_slow();
      wait_cycles(random.range(300, 700));
      if (round == 1)
        send(source.flush_packet());
      while (wait_limit > 0 && (reads_open == 0 || (round % 2 == 0 && writes_open == 0))) begin
        wait_cycles(1);
        wait_limit--;
      end
      // Results back up before two of the resets. The other one hits an idle block in the cycle
      // in which a quad is offered, so rast_ready is high until the reset takes it down.
      if (round == 1) begin
        traffic_paused = 1'b1;
        drain();
        wait_cycles(4);
        send(fresh_quad());
        wait (rast_valid === 1'b1);
        #(core_period * (0.1 + 0.6 * real'(random.below(1000)) / 1000.0));
      end else begin
        blend_hold_low = 1;
        wait_cycles(6);
        between_edges(1'b0);
      end
      core_rst_n = 1'b0;
      $display("core reset asserted in cycle %0d with %0d reads and %0d writes open", core_cycle, reads_open,
               writes_open);
      wait_cycles(random.range(8, 24));
      blend_hold_low = 0;
      traffic_paused = 1'b0;
      between_edges(1'b0);
      core_rst_n = 1'b1;
      $display("core reset released in cycle %0d", core_cycle);

      // new L2 images for lost tiles, once the old transactions are over
      wait_cycles(200);
      traffic_paused = 1'b1;
      wait_link_empty();
      wait_memory_idle();
      $display("%0d lost tiles get new images in cycle %0d", model.reinit_pending.num(), core_cycle);
      model.reinit_tiles(init_mode, random);
      traffic_paused = 1'b0;
    end
    wait_cycles(300);
    traffic_on = 1'b0;
    flush_and_check();
    case_reset_with_reads_outstanding();
    case_reset_from_idle(1'b0);
    case_fill_behind_orphaned_writeback();
    case_reset_reopen(1'b0);
  endtask

  // TEST: FABRIC RESET ALONE
  task automatic test_fabric_reset();
    set_memory_slow_writes();
    init_mode = INIT_MIXED;
    make_pool(pool, 14);
    state_percent = 3;
    clear_percent = 2;
    queue_depth = 2;
    traffic_on = 1'b1;

    for (int round = 0; round < 5; round++) begin
      int wait_limit = 1500;
      if (round % 2 == 1)
        set_reads_slow();
      wait_cycles(random.range(200, 500));
      if (round == 2)
        send(source.flush_packet());
      while (wait_limit > 0 && (reads_open == 0 || (round % 2 == 0 && writes_open == 0))) begin
        wait_cycles(1);
        wait_limit--;
      end
      between_edges(1'b1);
      fabric_rst_n = 1'b0;
      $display("fabric reset asserted in fabric cycle %0d with %0d reads and %0d writes open", fabric_cycle,
               reads_open, writes_open);
      repeat (random.range(6, 20))
        @(posedge fabric_clk);
      aw_ready_percent = 100;
      ar_ready_percent = 100;
      w_ready_percent = 100;
      between_edges(1'b1);
      fabric_rst_n = 1'b1;
      repeat (10)
        @(posedge fabric_clk);
      set_memory_slow_writes();
    end
    wait_cycles(300);
    traffic_on = 1'b0;
    flush_and_check();
    case_replay_before_flush();
    case_reset_from_idle(1'b1);
    case_reset_reopen(1'b1);
  endtask

  // TEST: RANDOM MIX
  task automatic test_random();
    set_memory_random();
    init_mode = random.below(3);
    make_pool(pool, random.range(6, 20));
    make_pool(readonly_pool, 4);
    readonly_percent = random.range(0, 10);
    state_percent = random.range(2, 15);
    clear_percent = random.range(0, 3);
    flush_percent = random.range(0, 2);
    coverage_style = COVER_ANY;
    depth_style = -1;
    blend_ready_percent = random.range(50, 100);
    blend_pause_percent = random.range(0, 2);
    blend_pause_cycles = 60;
    link_gap_percent = random.range(0, 30);
    for (int phase = 0; phase < 4; phase++) begin
      run_traffic(300);
      set_memory_random();
      if (phase == 1) begin
        drain();
        send(source.surface_base_packet(30'(random.next())));
        wait_link_empty();
      end
    end
    flush_and_check();
  endtask

  // One directed case alone, for runs against a changed design.
  task automatic run_case(string name);
    set_memory_fast();
    init_mode = INIT_MIXED;
    make_pool(pool, 8);
    case (name)
      "core_reset_from_idle": case_reset_from_idle(1'b0);
      "fabric_reset_from_idle": case_reset_from_idle(1'b1);
      "core_reset_reopen": case_reset_reopen(1'b0);
      "fabric_reset_reopen": case_reset_reopen(1'b1);
      "fill_behind_orphaned_writeback": case_fill_behind_orphaned_writeback();
      "clear_of_evicting_tile": case_clear_of_evicting_tile();
      "block_return_under_issue": case_block_return_under_issue();
      "eight_dirty_tiles": case_eight_dirty_tiles();
      "hits_beside_four_owners": case_hits_beside_four_owners();
      "single_depth_block_choice": case_single_depth_block_choice();
      default: fail($sformatf("unknown case %s", name));
    endcase
  endtask

  // RUN
  initial begin
    string case_name = "";
    real fabric_phase;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("case=%s", case_name));
    trace = $test$plusargs("trace");
    run_seed = seed;
    core_period = period_ns * 1.0ns;
    random = new(seed, 0);
    source = new(random);
    model.reset_state();
    fabric_phase = real'(random.below(1250)) / 1000.0;

    fork
      forever
        #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase * 1.0ns);
        forever
          #(0.625ns) fabric_clk = ~fabric_clk;
      end
      background_traffic();
    join_none

    $display("test %s seed %0d core period %0.3f ns fabric phase %0.3f ns", test_name, seed, period_ns, fabric_phase);
    wait_cycles(12);
    between_edges(1'b1);
    fabric_rst_n = 1'b1;
    between_edges(1'b0);
    core_rst_n = 1'b1;
    wait_cycles(random.range(0, 3));

    if (case_name != "")
      run_case(case_name);
    else case (test_name)
      "workload": test_workload();
      "persample": test_persample();
      "miss": test_miss();
      "expand": test_expand();
      "stencil": test_stencil();
      "command": test_command();
      "pause": test_pause();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_memory_idle();
    $display("%0d quads, %0d results, %0d expansions, %0d merges, %0d clears, %0d flushes, %0d core and %0d fabric resets",
             model.quads_accepted, results_taken, model.expansions, model.merges, model.clears, model.flushes,
             core_resets, fabric_resets);
    $display("%0d record and %0d overflow reads, %0d short and %0d long write-backs, %0d zero-strobe beats",
             u_memory.record_reads, u_memory.overflow_reads, u_memory.short_writes, u_memory.long_writes,
             u_memory.zero_beats);
    if (errors == 0 && model.expected.size() == 0 && link_packets.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
