module reset_reopen_tb;
  import bench_common::*;
  import reference_model::*;
  import stimulus::*;

  // RUN SETTINGS
  int unsigned seed = 1;
  string reset_kind = "both";
  int first_step = 20;
  int last_step = 39;
  real step_ns = 0.25;
  real keep_out_ns = 0.06;              // closest a port change may come to a rising edge
  longint cycle_limit = 100000;
  longint progress_limit = 5000;
  realtime fabric_start;
  random_stream random;
  packet_source source;

  `include "tests/bench_top.svh"


  function automatic logic [439:0] fresh_quad();
    logic [23:0] tile;
    do
      tile = 24'(random.next());
    while (model.tiles.exists(model.l2_tile(tile)) || model.reinit_pending.exists(model.l2_tile(tile)));
    model.install_tile(model.l2_tile(tile), INIT_MIXED, random);
    return source.make_quad(tile, 4'(random.below(16)), DEPTH_NEAR, COVER_FULL);
  endfunction

  // EDGE TIMES
  // Signed time from the nearest rising edge of each clock. The core clock rises at odd half periods.
  function automatic real core_edge_offset(real time_ns);
    real period = core_period / 1.0ns;
    real offset = time_ns - 0.5 * period;
    offset = offset - period * $floor(offset / period);
    return offset < 0.5 * period ? offset : offset - period;
  endfunction

  function automatic real fabric_edge_offset(real time_ns);
    real period = FABRIC_PERIOD / 1.0ns;
    real offset = time_ns - (fabric_start + FABRIC_PERIOD / 2.0) / 1.0ns;
    offset = offset - period * $floor(offset / period);
    return offset < 0.5 * period ? offset : offset - period;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic bit clear_of_edges(real time_ns);
    return magnitude(core_edge_offset(time_ns)) >= keep_out_ns && magnitude(fabric_edge_offset(time_ns)) >= keep_out_ns;
  endfunction

  // Waits for the fabric edge of the coming 10 ns that lies closest to a core edge. Every point of a
  // sweep is counted from an edge of that one alignment, so the offsets map to the same place in the
  // clocks' cycle at every step, whichever edge the drain before it ended on.
  task automatic wait_aligned_edge(output real anchor_offset);
    real now = $realtime / 1.0ns;
    real next_edge = now + FABRIC_PERIOD / 1.0ns - fabric_edge_offset(now);
    real best = next_edge;

    for (int edge_count = 1; edge_count < 8; edge_count++) begin
      real candidate = next_edge + edge_count * (FABRIC_PERIOD / 1.0ns);
      if (magnitude(core_edge_offset(candidate)) < magnitude(core_edge_offset(best)))
        best = candidate;
    end
    #((best - now) * 1ns);
    anchor_offset = core_edge_offset($realtime / 1.0ns);
  endtask

  // CROSSING REOPEN
  // Fabric edges after a release are counted from the first rising edge and sampled just after it. A
  // ready is watched only until its channel has taken a beat, as it may then fall for a full buffer.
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

  // Both port changes of a point are moved, by as little as will do, to at least keep_out_ns from
  // every rising edge. At 0.909 ns the release no longer shares the core phase of the assertion, so
  // both are checked.
  function automatic real nudge(real start_ns, real length_ns);
    for (int picoseconds = 0; picoseconds <= 200; picoseconds++)
      for (int sign = 1; sign >= -1; sign -= 2) begin
        real shift = sign * picoseconds * 0.001;
        if (clear_of_edges(start_ns + shift) && clear_of_edges(start_ns + shift + length_ns))
          return shift;
      end
    return 1.0e9;
  endfunction

  int points_run = 0;

  task automatic sweep(bit fabric);
    real lengths [2] = '{5.0, 8.0};
    int ready_bounds [2] = '{10, 7};
    int request_bounds [2] = '{13, 10};
    string kind = fabric ? "fabric" : "core";

    for (int length = 0; length < 2; length++) begin
      int ready_worst = 0;
      int request_worst = 0;
      int nudged = 0;
      real nudge_largest = 0.0;
      real anchor_largest = 0.0;

      for (int step = first_step; step <= last_step; step++) begin
        real offset = 0.125 + step_ns * step;
        real anchor_offset;
        real shift;
        int ready_low;
        int request;

        set_memory_fast();
        flush_and_check();
        wait_cycles(20);

        wait_aligned_edge(anchor_offset);
        shift = nudge($realtime / 1.0ns + offset, lengths[length]);
        if (shift > 1.0e6) begin
          fail($sformatf("%s reset of %0.1f ns at %0.3f ns: no start within 200 ps keeps both changes %0.3f ns from every edge",
                         kind, lengths[length], offset, keep_out_ns));
          break;
        end
        if (shift != 0.0)
          nudged++;
        if (magnitude(shift) > nudge_largest)
          nudge_largest = magnitude(shift);
        if (magnitude(anchor_offset) > anchor_largest)
          anchor_largest = magnitude(anchor_offset);
        #((offset + shift) * 1ns);

        if (fabric) begin
          fabric_rst_n = 1'b0;
          #(2ns);
          send(fresh_quad());
          #(lengths[length] * 1ns - 2ns);
          fabric_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          #(lengths[length] * 1ns);
          core_rst_n = 1'b1;
          send(fresh_quad());
        end
        watch_reopen(24, ready_low, request);
        points_run++;
        $display("%s reset of %0.1f ns at %0.3f ns, moved %0d ps: ready low to edge %0d, AR at edge %0d", kind,
                 lengths[length], offset, int'(shift * 1000.0), ready_low, request);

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
      $display("%s reset of %0.1f ns: %0d points nudged, by %0.0f ps at most, anchors within %0.0f ps of a core edge",
               kind, lengths[length], nudged, nudge_largest * 1000.0, anchor_largest * 1000.0);
    end
    flush_and_check();
  endtask

  // CLOCK GENERATION
  // Each core edge is placed from its own index, because a half period of 0.4545 ns rounded to the
  // 1 ps precision would run the clock at 0.910 ns and walk away from the edge times computed above.
  task automatic run_core_clock();
    longint half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * (core_period / 2.0) - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  // RUN
  initial begin
    int expected_points;

    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("first_step=%d", first_step));
    void'($value$plusargs("last_step=%d", last_step));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("keep_out_ns=%f", keep_out_ns));
    start_run();
    fabric_start = (real'(random.below(1250)) / 1000.0) * 1ns;

    fork
      run_core_clock();
      begin
        #(fabric_start);
        forever
          #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    $display("reset reopen: reset %s, steps %0d to %0d of %0.3f ns, keep-out %0.3f ns, seed %0d, core period %0.3f ns, fabric start %0.3f ns",
             reset_kind, first_step, last_step, step_ns, keep_out_ns, seed, period_ns, fabric_start / 1.0ns);
    if (!(reset_kind inside {"core", "fabric", "both"}))
      fail($sformatf("unknown reset %s, not core, fabric or both", reset_kind));
    if (first_step < 0 || last_step < first_step)
      fail($sformatf("no steps from %0d to %0d", first_step, last_step));

    release_resets();

    send(source.depth_state(3'd3, 1'b1));
    if (reset_kind != "fabric")
      sweep(1'b0);
    if (reset_kind != "core")
      sweep(1'b1);

    drain();
    wait_memory_idle();
    expected_points = 2 * (last_step - first_step + 1) * (reset_kind == "both" ? 2 : 1);
    $display("%0d of %0d points run, %0d core and %0d fabric resets, %0d quads, %0d results", points_run,
             expected_points, core_resets, fabric_resets, model.quads_accepted, results_taken);
    if (points_run != expected_points)
      fail($sformatf("%0d of %0d points run", points_run, expected_points));
    end_run();
  end

endmodule
