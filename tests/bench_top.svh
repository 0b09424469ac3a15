// Bench top frame, included inside the module of an own bench top that runs the locked bench's components
// around the design: the ports, the design and components, the cycle counts, the reset bookkeeping, the
// watchdog and the traffic tasks. The including module imports bench_common, reference_model and stimulus,
// and declares seed, cycle_limit and progress_limit (core cycles), random and source before it includes
// this file.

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

  // DESIGN AND BENCH COMPONENTS
  // Every port has a signal of its own name here.
  corinna_zc dut (.*);
  link_driver u_link (.*);
  result_checker u_result (.*);
  axi_memory u_memory (.*);

  localparam realtime FABRIC_PERIOD = 1.25ns;

  // CYCLE COUNTS
  always @(negedge core_clk)
    core_cycle++;

  always @(negedge fabric_clk)
    fabric_cycle++;

  // RESET BOOKKEEPING
  // Every reset here comes after a flush with the link empty, so nothing queued is lost.
  always @(negedge core_rst_n) begin
    core_resets++;
    model.core_reset();
    link_packets.delete();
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

  // TRAFFIC
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic send(logic [439:0] packet);
    while (link_packets.size() >= 2)
      @(posedge core_clk);
    link_packets.push_back(packet);
  endtask

  task automatic drain();
    while (link_packets.size() > 0 || model.expected.size() > 0)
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

  // RUN START AND END
  // The settings that both tops take: +seed, +period_ns, +cycle_limit and +trace. The random stream and the
  // packet source start from the seed.
  task automatic start_run();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    trace = $test$plusargs("trace");
    run_seed = seed;
    core_period = period_ns * 1.0ns;
    random = new(seed, 0);
    source = new(random);
    model.reset_state();
  endtask

  // Both resets are released 0.4 of a period after an edge of their own clock, the fabric first.
  task automatic release_resets();
    wait_cycles(12);
    @(posedge fabric_clk);
    #(0.4 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // The verdict: a run passes with no error, no result due and nothing left to send.
  task automatic end_run();
    if (errors == 0 && model.expected.size() == 0 && link_packets.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask
