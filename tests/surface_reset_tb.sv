// Surface base reset bench: the SURFACE_BASE register's reset, seen at the AXI address ports.
// Corinna-ZC interface, section Configuration packet: a core reset sets the surface base to 0, and a fabric
// reset leaves it alone. Every AR and AW request is checked against the tiles that the bench has sent, at the
// base that the interface says the register holds. Each of six phases sends quads on new tiles and a flush:
//   power_up                no SURFACE_BASE since the first release: base 0
//   base_a                  SURFACE_BASE of A (0x1555_5555)
//   core_reset_from_base_a  after a core reset: base 0
//   base_b                  SURFACE_BASE of B (0x2AAA_AAAA)
//   fabric_reset_at_base_b  after a fabric reset: still base B
//   core_reset_from_base_b  after a second core reset: base 0
// A and B hold each of the 30 bits at 1 before one of the core resets. Built with random initial values
// (+verilator+rand+reset+2 in the two-state simulator) or run in four states, power_up also sees a register
// that no reset sets.
module surface_reset_tb;
  import bench_common::*;
  import reference_model::*;
  import stimulus::*;

  // RUN SETTINGS
  localparam logic [29:0] BASE_A = 30'h1555_5555;
  localparam logic [29:0] BASE_B = 30'h2aaa_aaaa;
  localparam int QUADS_PER_PHASE = 6;
  int unsigned seed = 1;
  longint cycle_limit = 40000;
  longint progress_limit = 3000;
  random_stream random;
  packet_source source;

  `include "tests/bench_top.svh"

  // THE BASE THE REGISTER MUST HOLD
  logic [29:0] base = 30'd0;
  string phase = "power_up";
  bit sent [logic [29:0]];              // L2 tiles of quads sent, at the base of their phase
  int fills [logic [29:0]];             // AR requests seen per L2 tile, in this phase
  int writebacks [logic [29:0]];        // AW requests seen per L2 tile, in this phase
  logic [29:0] phase_tiles [$];         // L2 tiles sent in this phase

  // ADDRESS CHECK
  // An address is checked 0.1 ns after every fabric edge on which its valid is not low, so a request is
  // checked in the cycle in which it appears, before the memory model takes it. Each request is counted
  // once, on the first edge that samples it; a fill's overflow read (ARID bit 3) is not counted as a fill.
  // The memory model moves its readies 0.3 ns after an edge, so an edge samples the ready of its own cycle.
  bit ar_counted = 1'b0;
  bit aw_counted = 1'b0;

  function automatic void check_address(string channel, logic [39:0] address);
    logic [29:0] tile = address[39:10];
    if ($isunknown(address))
      fail($sformatf("%s: %s address %h unknown, surface base %h expected", phase, channel, address, base));
    else if (!sent.exists(tile))
      fail($sformatf("%s: %s to L2 tile %h, which is no tile of a quad sent at surface base %h", phase, channel,
                     tile, base));
  endfunction

  always @(posedge fabric_clk) begin
    #(0.1ns);
    if (fabric_rst_n === 1'b1 && axi_arvalid !== 1'b0)
      check_address("AR", axi_araddr);
    if (fabric_rst_n === 1'b1 && axi_awvalid !== 1'b0)
      check_address("AW", axi_awaddr);
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b1 && axi_arvalid !== 1'b0) begin
      if (!ar_counted && axi_arid[3] === 1'b0 && !$isunknown(axi_araddr))
        fills[axi_araddr[39:10]] = fills.exists(axi_araddr[39:10]) ? fills[axi_araddr[39:10]] + 1 : 1;
    end
    if (fabric_rst_n === 1'b1 && axi_awvalid !== 1'b0) begin
      if (!aw_counted && !$isunknown(axi_awaddr))
        writebacks[axi_awaddr[39:10]] = writebacks.exists(axi_awaddr[39:10]) ? writebacks[axi_awaddr[39:10]] + 1 : 1;
    end
    // a request stays counted until its handshake
    ar_counted = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    aw_counted = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
  end

  // A tile that no phase has used, at any of the three bases, so that a request at the wrong base can name
  // no tile that was sent.
  function automatic logic [23:0] fresh_tile();
    logic [29:0] bases [3] = '{30'd0, BASE_A, BASE_B};
    logic [23:0] tile;
    bit taken;
    do begin
      tile = 24'(random.next());
      taken = 1'b0;
      foreach (bases[i]) begin
        logic [29:0] l2 = bases[i] + {6'd0, tile};
        taken |= sent.exists(l2) || model.tiles.exists(l2) || model.reinit_pending.exists(l2);
      end
    end while (taken);
    return tile;
  endfunction

  // PHASES
  task automatic start_phase(string name);
    phase = name;
    fills.delete();
    writebacks.delete();
    phase_tiles.delete();
    if (model.surface_base !== base)
      fail($sformatf("%s: bench: the reference model holds surface base %h, the bench %h", phase,
                     model.surface_base, base));
  endtask

  // Quads on fresh tiles, each of which must be filled once, then a flush, which must write each back once.
  task automatic quads_and_flush();
    for (int i = 0; i < QUADS_PER_PHASE; i++) begin
      logic [23:0] tile = fresh_tile();
      logic [29:0] l2 = base + {6'd0, tile};
      sent[l2] = 1'b1;
      phase_tiles.push_back(l2);
      model.install_tile(model.l2_tile(tile), INIT_MIXED, random);
      send(source.make_quad(tile, 4'(random.below(16)), DEPTH_NEAR, COVER_FULL));
    end
    flush_and_check();
    foreach (phase_tiles[i]) begin
      logic [29:0] l2 = phase_tiles[i];
      if (!fills.exists(l2) || fills[l2] != 1)
        fail($sformatf("%s: %0d fills of L2 tile %h, one expected", phase, fills.exists(l2) ? fills[l2] : 0, l2));
      if (!writebacks.exists(l2) || writebacks[l2] != 1)
        fail($sformatf("%s: %0d write-backs of L2 tile %h, one expected", phase,
                       writebacks.exists(l2) ? writebacks[l2] : 0, l2));
    end
    $display("%s: %0d fills and %0d write-backs, all at surface base %h", phase, fills.num(), writebacks.num(), base);
  endtask

  task automatic set_base(logic [29:0] value);
    send(source.surface_base_packet(value));
    drain();
    base = value;
  endtask

  task automatic core_reset();
    wait_cycles(4);
    #(0.4 * core_period);
    core_rst_n = 1'b0;
    wait_cycles(random.range(4, 12));
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    base = 30'd0;
    wait_cycles(8);
  endtask

  task automatic fabric_reset();
    @(posedge fabric_clk);
    #(0.4 * FABRIC_PERIOD);
    fabric_rst_n = 1'b0;
    repeat (random.range(4, 12))
      @(posedge fabric_clk);
    #(0.4 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    repeat (8)
      @(posedge fabric_clk);
  endtask

  // RUN
  initial begin
    start_run();
    set_memory_fast();
    $display("surface base reset: seed %0d, core period %0.3f ns", seed, period_ns);

    fork
      forever
        #(core_period / 2.0) core_clk = ~core_clk;
      forever
        #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    join_none

    release_resets();
    send(source.depth_state(3'd3, 1'b1));

    start_phase("power_up");
    quads_and_flush();

    set_base(BASE_A);
    start_phase("base_a");
    quads_and_flush();
    core_reset();
    start_phase("core_reset_from_base_a");
    quads_and_flush();

    set_base(BASE_B);
    start_phase("base_b");
    quads_and_flush();
    fabric_reset();
    start_phase("fabric_reset_at_base_b");
    quads_and_flush();
    core_reset();
    start_phase("core_reset_from_base_b");
    quads_and_flush();

    drain();
    wait_memory_idle();
    $display("%0d core and %0d fabric resets, %0d quads, %0d results", core_resets, fabric_resets,
             model.quads_accepted, results_taken);
    end_run();
  end

endmodule
