`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime FABRIC_PERIOD = 1.25ns;
  localparam realtime FABRIC_PHASE = 0.3ns;
  localparam realtime RESET_TIME = 5.0ns;      // shortest reset of one domain
  localparam realtime POWER_UP_TIME = 10.0ns;  // shortest reset of both at power-up
  localparam realtime SETTLE_TIME = 60.0ns;
  localparam int      OUTPUTS = 7;

  // CLOCKS, RESETS AND IDLE INPUTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         rast_ready;
  logic         blend_valid;
  logic [31:0]  blend_data;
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
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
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
  logic         axi_rready;
  logic [15:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  corinna_zc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fabric_clk  (fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .rast_valid  (1'b0),
    .rast_data   ('0),
    .rast_ready  (rast_ready),
    .blend_valid (blend_valid),
    .blend_data  (blend_data),
    .blend_ready (1'b1),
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
    .axi_awready (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .axi_bvalid  (1'b0),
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
    .axi_arready (1'b1),
    .axi_rid     ('0),
    .axi_rdata   ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // OUTPUT CHECKS
  // The outputs are sampled on the falling edge of either clock, away from the rising edges that move them.
  // Valid outputs must also stay low, since nothing is ever offered to the block.
  string names [OUTPUTS] = '{"rast_ready", "blend_valid", "axi_awvalid", "axi_wvalid", "axi_arvalid",
                             "axi_rready", "axi_bready"};
  bit    must_be_low [OUTPUTS] = '{0, 1, 1, 1, 1, 0, 0};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    high [OUTPUTS];
  realtime first_fault [OUTPUTS];
  bit    checking;
  string phase = "power-up";

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {axi_bready, axi_rready, axi_arvalid, axi_wvalid, axi_awvalid, blend_valid, rast_ready};
  endfunction

  task automatic sample();
    logic [OUTPUTS-1:0] value;

    if (!checking)
      return;
    value = control_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index]++;
      if ($isunknown(value[index]) || (must_be_low[index] && value[index])) begin
        if (unknown[index] + high[index] == 0) begin
          first_fault[index] = $realtime;
          $display("%0.3f ns, %s: %s is %b", $realtime / 1ns, phase, names[index], value[index]);
        end
        if ($isunknown(value[index]))
          unknown[index]++;
        else
          high[index]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge fabric_clk) sample();

  // RESET SEQUENCE
  // Each release is followed by a count of core edges until rast_ready rises. The offsets keep every edge
  // of a reset port away from the clock edges.
  task automatic wait_for_ready(string what);
    int edges;

    edges = 0;
    while (rast_ready !== 1'b1 && edges < 50) begin
      @(posedge core_clk);
      edges++;
    end
    $display("%s: rast_ready is %b after %0d core edges", what, rast_ready, edges);
  endtask

  task automatic pulse(ref logic reset, input realtime offset, input string what);
    #(offset);
    phase = what;
    reset = 1'b0;
    #(RESET_TIME);
    reset = 1'b1;
    fork
      wait_for_ready(what);
    join_none
    #(SETTLE_TIME);
  endtask

  initial begin
    int failed;

    #(POWER_UP_TIME);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    phase = "after both resets";
    wait_for_ready(phase);
    #(SETTLE_TIME);
    pulse(core_rst_n, 0.3ns, "core reset alone");
    pulse(fabric_rst_n, 0.4ns, "fabric reset alone");
    pulse(core_rst_n, 0.15ns, "core reset again");
    checking = 1'b0;

    failed = 0;
    $display("output       samples  unknown  high while idle");
    for (int index = 0; index < OUTPUTS; index++) begin
      string name;

      name = names[index];
      while (name.len() < 11)
        name = {name, " "};
      $display("%s  %7d  %7d  %15s", name, samples[index], unknown[index],
               must_be_low[index] ? $sformatf("%0d", high[index]) : "-");
      if (samples[index] == 0 || unknown[index] != 0 || high[index] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("RESET PASS %0d control outputs known after every release", OUTPUTS);
    end else begin
      $display("RESET FAIL %0d of %0d control outputs", failed, OUTPUTS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
