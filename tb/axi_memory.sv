module axi_memory (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,

  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);
  import bench_common::*;
  import reference_model::*;

  // The default follows the top's BUFFER_BEATS default. The bench cannot read the parameter of dut.
`ifdef BENCH_BUFFER_BEATS
  localparam int BUFFER_BEATS = `BENCH_BUFFER_BEATS;
`else
  localparam int BUFFER_BEATS = 6;
`endif
  localparam int OUTSTANDING = BUFFER_BEATS / 2 > 1 ? BUFFER_BEATS / 2 : 1;
  localparam int CORE_RESET_GRACE = 4;  // fabric cycles for core_rst_n to pass the synchronizer
  localparam int REOPEN_EDGES = 10;     // fabric edge after a release from which axi_bready is high

  typedef struct {
    logic [3:0] id;
    logic [29:0] tile;
    int length;
    int received;
    int start_resets;
    bit zero_seen;
    bit done;
    bit old;
    longint ready_cycle;
    logic [4095:0] records;
  } write_burst;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
    int resets;
  } write_beat;

  typedef struct {
    int serial;
    logic [3:0] id;
    logic [29:0] tile;
    int sent;
    bit old;
    bit any_expanded;
    longint ready_cycle;
  } read_burst;

  random_stream random;
  bit reset_acted = 1'b0;
  int edges_since_release = 0;          // fabric edges since either reset port was last sampled low
  logic core_level = 1'b0;              // core_rst_n as the previous fabric edge sampled it

  // COUNTS
  int record_reads = 0;
  int overflow_reads = 0;
  int short_writes = 0;
  int long_writes = 0;
  int zero_beats = 0;

  write_burst writes [$];               // accepted AW, until the B handshake
  write_beat early_beats [$];           // W beats ahead of their AW
  read_burst reads [$];
  int read_serial = 0;

  longint overflow_expected [int];      // slot to tile whose overflow read must follow
  longint overflow_replayable [int];    // the same, cut off by a fabric reset
  longint overflow_last [int];          // slot to tile of its last fill with expanded records
  bit replay_pending [longint];         // tiles whose write-back a fabric reset cut off
  longint core_reset_edge = -1000;      // fabric cycle of the last core reset assertion

  // CHANNEL STATE
  int aw_offer_resets = 0;              // core resets counted when the pending AW was first offered
  bit aw_stalled, w_stalled, ar_stalled;
  logic [70:0] aw_last;
  logic [288:0] w_last;
  logic [70:0] ar_last;
  int w_pause = 0;
  int ar_pause = 0;
  int b_index = -1;
  int r_serial = -1;
  logic [1:0] b_response;
  logic [1:0] r_response;
  int r_current = -1;                   // burst kept on R while interleaving is off

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  function automatic bit known_tile(logic [29:0] tile);
    return model.tiles.exists(tile) || model.reinit_pending.exists(tile);
  endfunction

  function automatic int find_read(int serial);
    foreach (reads[i])
      if (reads[i].serial == serial)
        return i;
    return -1;
  endfunction

  function automatic bit write_open_to(logic [29:0] tile);
    foreach (writes[i])
      if (writes[i].tile == tile)
        return 1'b1;
    return replay_pending.exists(tile);
  endfunction

  function automatic int reading_slots();
    bit slot_busy [8];
    int count = 0;
    foreach (reads[i])
      slot_busy[reads[i].id[2:0]] = 1'b1;
    foreach (slot_busy[s])
      if (slot_busy[s])
        count++;
    return count;
  endfunction

  function automatic bit any_old();
    foreach (writes[i])
      if (writes[i].old)
        return 1'b1;
    foreach (reads[i])
      if (reads[i].old)
        return 1'b1;
    return 1'b0;
  endfunction

  // FABRIC RESET
  // The L2 port is reset with fabric_rst_n: every transaction is dropped and the block replays it.
  always @(negedge fabric_rst_n) begin
    // A fill may be replayed from either burst, even one whose beats all came in, because the
    // block may not have written them into its macros yet.
    foreach (overflow_last[slot])
      overflow_replayable[slot] = overflow_last[slot];
    foreach (writes[i])
      replay_pending[writes[i].tile] = 1'b1;
    writes.delete();
    early_beats.delete();
    reads.delete();
    overflow_expected.delete();
    aw_stalled = 1'b0;
    w_stalled = 1'b0;
    ar_stalled = 1'b0;
    b_index = -1;
    r_serial = -1;
    r_current = -1;
    axi_bvalid = 1'b0;
    axi_rvalid = 1'b0;
    #(0.05ns);
    if (!fabric_rst_n && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 ||
                          axi_rready !== 1'b0 || axi_bready !== 1'b0))
      fail($sformatf("AXI valid or ready output high just after fabric_rst_n fell (aw %b w %b ar %b r %b b %b)",
                     axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready));
  end

  // CORE RESET
  always @(negedge core_rst_n) begin
    core_reset_edge = fabric_cycle;
    foreach (writes[i])
      writes[i].old = 1'b1;
    foreach (reads[i])
      reads[i].old = 1'b1;
    overflow_expected.delete();
    overflow_replayable.delete();
    overflow_last.delete();
    model.tile_slot.delete();
    replay_pending.delete();
  end

  // WRITE DATA INTO BURSTS
  task automatic take_beat(int index, write_beat beat);
    write_burst burst = writes[index];
    int number = burst.received;

    if (number == 0 && beat.resets < burst.start_resets)
      burst.start_resets = beat.resets;
    if (beat.last !== (number == burst.length))
      fail($sformatf("WLAST %b on beat %0d of a %0d-beat write to tile %h", beat.last, number,
                     burst.length + 1, burst.tile));
    if (beat.strobe == '0) begin
      if (beat.resets == burst.start_resets)
        fail($sformatf("WSTRB zero on beat %0d of a write to tile %h with no core reset", number, burst.tile));
      burst.zero_seen = 1'b1;
      zero_beats++;
    end else if (burst.zero_seen) begin
      fail($sformatf("WSTRB ones after a zero beat in the write to tile %h", burst.tile));
    end
    l2_write(beat_index(burst.tile, number), beat.data, beat.strobe);
    if (number < 16)
      burst.records[256*number +: 256] = beat.data;

    burst.received++;
    if (burst.received == burst.length + 1) begin
      burst.done = 1'b1;
      burst.ready_cycle = fabric_cycle + random.range(0, write_latency_max);
      if (b_hold_cycles > 0 && burst.tile == b_hold_tile) begin
        burst.ready_cycle = fabric_cycle + b_hold_cycles;
        b_hold_written = fabric_cycle;
      end
      if (!burst.zero_seen)
        check_write_back(burst);
    end
    writes[index] = burst;
  endtask

  // Every word written back must be canonical, and an expanded pixel needs its overflow word.
  task automatic check_write_back(write_burst burst);
    for (int quad = 0; quad < 16; quad++)
      for (int pixel = 0; pixel < 4; pixel++) begin
        logic [63:0] record = burst.records[256*quad + 64*pixel +: 64];
        logic [63:0] overflow = l2_read(beat_index(burst.tile, 16 + quad)) >> (64*pixel);
        if (record[60] && burst.length == 15)
          fail($sformatf("16-beat write-back of tile %h holds expanded pixel %0d of quad %0d", burst.tile,
                         pixel, quad));
        else if (!cache_model::is_canonical(record, overflow, burst.length == 31))
          fail($sformatf("write-back of tile %h quad %0d pixel %0d is not canonical: %h %h", burst.tile, quad,
                         pixel, record, overflow));
      end
  endtask

  task automatic match_beats();
    while (early_beats.size() > 0) begin
      int index = -1;
      foreach (writes[i])
        if (index < 0 && writes[i].received <= writes[i].length)
          index = i;
      if (index < 0)
        break;
      take_beat(index, early_beats.pop_front());
    end
  endtask

  // CHANNEL CHECKS
  task automatic check_constant_fields();
    if (axi_awsize !== 3'd5 || axi_awburst !== 2'b01 || axi_awlock !== 1'b0 || axi_awcache !== 4'b0011 ||
        axi_awprot !== 3'b000 || axi_awqos !== 4'b0000)
      fail($sformatf("AW fields size %h burst %h lock %h cache %h prot %h qos %h", axi_awsize, axi_awburst,
                     axi_awlock, axi_awcache, axi_awprot, axi_awqos));
    if (axi_arsize !== 3'd5 || axi_arburst !== 2'b01 || axi_arlock !== 1'b0 || axi_arcache !== 4'b0011 ||
        axi_arprot !== 3'b000 || axi_arqos !== 4'b0000)
      fail($sformatf("AR fields size %h burst %h lock %h cache %h prot %h qos %h", axi_arsize, axi_arburst,
                     axi_arlock, axi_arcache, axi_arprot, axi_arqos));
  endtask

  task automatic accept_aw();
    write_burst burst;
    logic [29:0] tile = axi_awaddr[39:10];

    if (axi_awid[3] !== 1'b0 || axi_awaddr[9:0] !== 10'd0 || (axi_awlen !== 8'd15 && axi_awlen !== 8'd31))
      fail($sformatf("AW id %h address %h length %0d", axi_awid, axi_awaddr, axi_awlen));
    if (!known_tile(tile))
      fail($sformatf("write-back to tile %h, which no packet has used", tile));
    if (model.tile_slot.exists(tile) && model.tile_slot[tile] != longint'(axi_awid[2:0]))
      fail($sformatf("write-back of tile %h with AWID %h, filled into slot %0d", tile, axi_awid, model.tile_slot[tile]));
    foreach (writes[i])
      if (writes[i].id == axi_awid)
        fail($sformatf("second write-back with AWID %h before the first B response", axi_awid));
    foreach (writes[i])
      if (writes[i].tile == tile)
        fail($sformatf("write-back of tile %h while its earlier write-back has no B response", tile));
    foreach (reads[i])
      if (reads[i].id[2:0] == axi_awid[2:0])
        fail($sformatf("write-back from slot %0d while that slot is being filled", axi_awid[2:0]));
    if (writes.size() >= OUTSTANDING)
      fail($sformatf("more than %0d write-backs outstanding", OUTSTANDING));
    if (core_rst_n && fabric_cycle - core_reset_edge > CORE_RESET_GRACE && model.touched.exists(tile) &&
        !model.touched[tile])
      fail($sformatf("write-back of tile %h, which no packet has written since its fill", tile));

    if (axi_awlen == 8'd31)
      long_writes++;
    else
      short_writes++;
    burst.id = axi_awid;
    burst.tile = tile;
    burst.length = int'(axi_awlen);
    burst.received = 0;
    burst.start_resets = aw_offer_resets;
    burst.zero_seen = 1'b0;
    burst.done = 1'b0;
    burst.old = !core_rst_n || fabric_cycle - core_reset_edge <= CORE_RESET_GRACE;
    burst.ready_cycle = 0;
    burst.records = '0;
    writes.push_back(burst);
  endtask

  task automatic accept_ar();
    read_burst burst;
    logic [29:0] tile = axi_araddr[39:10];
    bit part = axi_arid[3];
    int slot = int'(axi_arid[2:0]);
    bit grace = fabric_cycle - core_reset_edge <= CORE_RESET_GRACE;

    if (axi_arlen !== 8'd15 || axi_araddr[9:0] !== (part ? 10'h200 : 10'h000))
      fail($sformatf("AR id %h address %h length %0d", axi_arid, axi_araddr, axi_arlen));
    if (!known_tile(tile))
      fail($sformatf("fill of tile %h, which no packet has used", tile));
    if (write_open_to(tile) || (axi_awvalid === 1'b1 && axi_awaddr[39:10] == tile))
      fail($sformatf("read of tile %h while its write-back has no B response", tile));
    if (!grace && (!core_rst_n || any_old()))
      fail($sformatf("new read of tile %h before the core reset and its old transactions were over", tile));
    foreach (writes[i])
      if (writes[i].id[2:0] == 3'(slot))
        fail($sformatf("fill into slot %0d while its write-back has no B response", slot));

    if (!part) begin
      foreach (reads[i])
        if (reads[i].id[2:0] == 3'(slot))
          fail($sformatf("second fill into slot %0d while the first is open", slot));
      if (overflow_replayable.exists(slot))
        overflow_replayable.delete(slot);
      if (overflow_last.exists(slot) && overflow_last[slot] != longint'(tile))
        overflow_last.delete(slot);
      if (overflow_expected.exists(slot))
        fail($sformatf("fill of tile %h into slot %0d left out its overflow read", overflow_expected[slot], slot));
      if (reading_slots() >= OUTSTANDING)
        fail($sformatf("more than %0d fills outstanding", OUTSTANDING));
      foreach (model.tile_slot[other])
        if (model.tile_slot[other] == longint'(slot))
          model.tile_slot.delete(other);
      model.tile_slot[tile] = slot;
      if (!grace && core_rst_n)
        model.fill_started(tile);
    end else begin
      if (overflow_expected.exists(slot) && overflow_expected[slot] == longint'(tile))
        overflow_expected.delete(slot);
      else if (overflow_replayable.exists(slot) && overflow_replayable[slot] == longint'(tile))
        overflow_replayable.delete(slot);
      else
        fail($sformatf("overflow read of tile %h into slot %0d with no expanded record filled", tile, slot));
    end

    if (part)
      overflow_reads++;
    else
      record_reads++;
    burst.serial = read_serial++;
    burst.id = axi_arid;
    burst.tile = tile;
    burst.sent = 0;
    burst.old = !core_rst_n || grace;
    burst.any_expanded = 1'b0;
    burst.ready_cycle = fabric_cycle + random.range(read_latency_min, read_latency_max);
    reads.push_back(burst);
  endtask

  // CYCLE
  always @(posedge fabric_clk) begin
    bit aw_fire, w_fire, b_fire, ar_fire, r_fire;
    bit awready, wready, arready;

    if (random == null)
      random = new(run_seed, 2);
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;

    if (!fabric_rst_n) begin
      reset_acted = 1'b1;
      edges_since_release = 0;
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 ||
          axi_bready !== 1'b0)
        fail($sformatf("AXI valid or ready output high during fabric reset (aw %b w %b ar %b r %b b %b)",
                       axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready));
    end else if (reset_acted) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready}))
        fail("AXI valid or ready output unknown");
      if (core_rst_n && !core_level)
        edges_since_release = 0;
      edges_since_release++;
      // bready may dip until the done FIFO reopens after either release. This edge samples the
      // value that the previous edge drove. While the core is in reset the engine drops B responses
      // itself, so bready stays high.
      if (edges_since_release > REOPEN_EDGES && axi_bready !== 1'b1)
        fail($sformatf("axi_bready low outside fabric reset%s", core_rst_n ? "" : ", with the core in reset"));
      check_constant_fields();

      // hold rules
      if (aw_stalled && (axi_awvalid !== 1'b1 || {axi_awid, axi_awaddr, axi_awlen} !== aw_last[51:0]))
        fail("AW request changed or dropped before AWREADY");
      if (w_stalled && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} !== w_last))
        fail("W beat changed or dropped before WREADY");
      if (ar_stalled && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr, axi_arlen} !== ar_last[51:0]))
        fail("AR request changed or dropped before ARREADY");
      if (axi_wvalid === 1'b1 && ($isunknown({axi_wstrb, axi_wlast}) || (axi_wstrb !== '1 && axi_wstrb !== '0)))
        fail($sformatf("WSTRB %h WLAST %b", axi_wstrb, axi_wlast));

      // A burst offered just after a core reset, before the block has seen it, still counts as started before it.
      if (axi_awvalid === 1'b1 && !aw_stalled)
        aw_offer_resets = core_resets - int'(fabric_cycle - core_reset_edge <= CORE_RESET_GRACE);
      aw_fire = axi_awvalid === 1'b1 && axi_awready;
      w_fire = axi_wvalid === 1'b1 && axi_wready;
      ar_fire = axi_arvalid === 1'b1 && axi_arready;
      b_fire = axi_bvalid && axi_bready === 1'b1;
      r_fire = axi_rvalid && axi_rready === 1'b1;

      if (aw_fire && trace)
        $display("%0d AW id %h address %h length %0d", fabric_cycle, axi_awid, axi_awaddr, axi_awlen);
      if (ar_fire && trace)
        $display("%0d AR id %h address %h", fabric_cycle, axi_arid, axi_araddr);
      if (b_fire && trace)
        $display("%0d B id %h", fabric_cycle, axi_bid);
      if (r_fire && trace && axi_rlast)
        $display("%0d R last id %h", fabric_cycle, axi_rid);
      // Completions first, so a transfer that ends on the same edge as a new one starts is not counted twice.
      if (b_fire) begin
        logic [29:0] tile;
        tile = writes[b_index].tile;
        writes.delete(b_index);
        if (replay_pending.exists(tile))
          replay_pending.delete(tile);
        b_index = -1;
      end

      if (r_fire) begin
        int index;
        read_burst burst;
        index = find_read(r_serial);
        burst = reads[index];
        if (!burst.id[3])
          for (int pixel = 0; pixel < 4; pixel++)
            if (axi_rdata[64*pixel + 60])
              burst.any_expanded = 1'b1;
        burst.sent++;
        reads[index] = burst;
        if (burst.sent == 16) begin
          if (!burst.id[3] && burst.any_expanded && !burst.old) begin
            overflow_expected[int'(burst.id[2:0])] = burst.tile;
            overflow_last[int'(burst.id[2:0])] = burst.tile;
          end
          reads.delete(index);
          r_current = -1;
        end
        r_serial = -1;
      end

      if (aw_fire)
        accept_aw();
      if (w_fire) begin
        write_beat beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        beat.resets = core_resets;
        early_beats.push_back(beat);
        if (early_beats.size() > 64)
          fail("more than 64 W beats without an AW");
      end
      match_beats();

      if (ar_fire)
        accept_ar();
      aw_stalled = axi_awvalid === 1'b1 && !axi_awready;
      w_stalled = axi_wvalid === 1'b1 && !axi_wready;
      ar_stalled = axi_arvalid === 1'b1 && !axi_arready;
      aw_last = {19'd0, axi_awid, axi_awaddr, axi_awlen};
      w_last = {axi_wdata, axi_wstrb, axi_wlast};
      ar_last = {19'd0, axi_arid, axi_araddr, axi_arlen};
    end
    core_level = core_rst_n;

    // next response on B
    if (b_index < 0) begin
      int choices [$];
      choices.delete();
      foreach (writes[i])
        if (writes[i].done && writes[i].ready_cycle <= fabric_cycle)
          choices.push_back(i);
      if (choices.size() > 0) begin
        b_index = choices[random.below(choices.size())];
        b_response = random.chance(error_response_percent) ? 2'b10 : 2'b00;
      end
    end

    // next beat on R
    if (r_serial < 0 && !random.chance(r_gap_percent)) begin
      int choices [$];
      choices.delete();
      foreach (reads[i]) begin
        bit first;
        first = 1'b1;
        for (int j = 0; j < i; j++)
          if (reads[j].id == reads[i].id)
            first = 1'b0;
        if (hold_last_record && !reads[i].id[3] && reads[i].tile == held_tile && reads[i].sent == 15)
          first = 1'b0;
        if (first && reads[i].ready_cycle <= fabric_cycle)
          choices.push_back(reads[i].serial);
      end
      if (!read_interleave && r_current >= 0 && find_read(r_current) >= 0 && !hold_last_record)
        r_serial = r_current;
      else if (choices.size() > 0)
        r_serial = choices[random.below(choices.size())];
      r_current = r_serial;
      r_response = random.chance(error_response_percent) ? 2'b10 : 2'b00;
    end

    // ready pattern
    if (w_pause > 0)
      w_pause--;
    else if (random.chance(w_stall_percent))
      w_pause = random.range(1, w_stall_cycles);
    if (ar_pause > 0)
      ar_pause--;
    else if (random.chance(ar_stall_percent))
      ar_pause = random.range(1, ar_stall_cycles);
    awready = random.chance(aw_ready_percent);
    wready = w_pause == 0 && random.chance(w_ready_percent);
    arready = ar_pause == 0 && random.chance(ar_ready_percent);

    writes_open = writes.size() + early_beats.size() + int'(axi_awvalid === 1'b1) + int'(axi_wvalid === 1'b1);
    reads_open = reads.size() + int'(axi_arvalid === 1'b1);
    requests_waiting = int'(b_index >= 0) + int'(r_serial >= 0);

    #(0.3ns);
    axi_awready = awready;
    axi_wready = wready;
    axi_arready = arready;
    if (fabric_rst_n && b_index >= 0) begin
      axi_bvalid = 1'b1;
      axi_bid = writes[b_index].id;
      axi_bresp = b_response;
    end else begin
      axi_bvalid = 1'b0;
    end
    if (fabric_rst_n && r_serial >= 0) begin
      read_burst burst;
      burst = reads[find_read(r_serial)];
      axi_rvalid = 1'b1;
      axi_rid = burst.id;
      axi_rdata = l2_read(beat_index(burst.tile, (burst.id[3] ? 16 : 0) + burst.sent));
      axi_rresp = r_response;
      axi_rlast = burst.sent == 15;
    end else begin
      axi_rvalid = 1'b0;
    end
  end

endmodule
