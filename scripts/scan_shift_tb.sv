`timescale 1ns/1ps

module scan_shift_tb;
  import scan_plan::*;

  localparam realtime PERIOD = 10ns;
  localparam realtime FABRIC_OFFSET = 2.5ns;  // a chain that strays into the other domain then shows a wrong length
  localparam int EXTRA_SHIFTS = 256;

  // CLOCKS AND PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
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

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Resets stay released and every functional input is held low while the chains shift.
  corinna_zc dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .fabric_clk  (fabric_clk),
    .fabric_rst_n(1'b1),
    .rast_valid  (1'b0),
    .rast_data   ('0),
    .rast_ready  (rast_ready),
    .blend_valid (blend_valid),
    .blend_data  (blend_data),
    .blend_ready (1'b0),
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
    .axi_awready (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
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
    .axi_arready (1'b0),
    .axi_rid     ('0),
    .axi_rdata   ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT AND COMPARE
  // Each chain's bit goes in on the falling edge of its own clock, and what the last rising edge brought to its
  // scan_out is compared at the same falling edge, before the next bit goes in.
  bit    pattern [CHAINS][$];
  int    shifts [CHAINS];
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  int    unknown [CHAINS];
  int    total_shifts;
  bit    done;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  task automatic shift_step(bit fabric);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_FABRIC[chain] != fabric || done)
        continue;
      if (shifts[chain] >= CHAIN_LENGTH[chain]) begin
        logic expected;
        expected = pattern[chain][shifts[chain] - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected && mismatches[chain] + unknown[chain] < 4)
          $display("chain %0d: shift %0d gave %b, expected %b", chain, shifts[chain], scan_out[chain], expected);
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        else if (scan_out[chain] !== expected)
          mismatches[chain]++;
      end
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][$];
    end
  endtask

  always @(negedge core_clk) shift_step(1'b0);
  always @(negedge fabric_clk) shift_step(1'b1);

  always @(posedge core_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!CHAIN_ON_FABRIC[chain] && pattern[chain].size() > shifts[chain])
        shifts[chain]++;

  always @(posedge fabric_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_ON_FABRIC[chain] && pattern[chain].size() > shifts[chain])
        shifts[chain]++;

  // REPORT
  initial begin
    int failed;

    failed = 0;
    void'($urandom(1));
    total_shifts = longest_chain() + EXTRA_SHIFTS;
    #(PERIOD * (total_shifts + 2) + FABRIC_OFFSET);
    done = 1'b1;

    $display("chain  domain      length  inverts  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %s  %6d  %7d  %8d  %10d  %7d", chain, CHAIN_ON_FABRIC[chain] ? "fabric_clk" : "core_clk  ",
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (CHAIN_LENGTH[chain] == 0 || compared[chain] < EXTRA_SHIFTS || mismatches[chain] != 0 || unknown[chain] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts at %0.0f ns", CHAINS, total_shifts, PERIOD / 1ns);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
