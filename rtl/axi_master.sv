// AXI4 master engine of the fabric domain, which turns fill and write-back commands into bursts.
module axi_master
  import corinna_zc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,             // fabric reset
  input  logic                      core_reset,        // core reset seen in the fabric domain
  input  logic                      fabric_rst_n,

  // COMMANDS
  input  logic                      command_valid,
  output logic                      command_ready,
  input  logic                      command_write,
  input  logic                      command_long,
  input  logic [AXI_ID_WIDTH-1:0]   command_id,
  input  logic [AXI_ADDR_WIDTH-1:0] command_address,

  // WRITE-BACK BEATS
  input  logic                      evict_valid,
  output logic                      evict_ready,
  input  logic [AXI_DATA_WIDTH-1:0] evict_data,

  // FILL BEATS AND COMPLETIONS
  output logic                      fill_valid,
  input  logic [2:0]                fill_free,
  output logic [AXI_ID_WIDTH-1:0]   fill_id,
  output logic                      fill_last,
  output logic [AXI_DATA_WIDTH-1:0] fill_data,
  output logic                      done_valid,
  input  logic [2:0]                done_free,
  output logic [AXI_ID_WIDTH-1:0]   done_id,

  output logic                      busy,

  // AXI4 WRITE ADDRESS
  output logic [3:0]                axi_awid,
  output logic [39:0]               axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_awlock,
  output logic [3:0]                axi_awcache,
  output logic [2:0]                axi_awprot,
  output logic [3:0]                axi_awqos,
  output logic                      axi_awvalid,
  input  logic                      axi_awready,

  // AXI4 WRITE DATA
  output logic [255:0]              axi_wdata,
  output logic [31:0]               axi_wstrb,
  output logic                      axi_wlast,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]                axi_bid,
  input  logic [1:0]                axi_bresp,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,

  // AXI4 READ ADDRESS
  output logic [3:0]                axi_arid,
  output logic [39:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic                      axi_arlock,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,
  output logic [3:0]                axi_arqos,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]                axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic                      axi_rvalid,
  output logic                      axi_rready
);

  // FIXED FIELDS
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awqos = 4'b0000;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'b0000;
  assign axi_arlen = 8'd15;

  // HANDSHAKE REGISTERS
  // Internal state follows the registered valid and ready bits. The ports are
  // taken low by fabric_rst_n after the flops, and the synchronous reset that
  // follows clears whatever was counted in between.
  logic       arvalid;
  logic       awvalid;
  logic       wvalid;
  logic       rready;
  logic       bready;
  logic       wstrobe;

  assign axi_arvalid = arvalid & fabric_rst_n;
  assign axi_awvalid = awvalid & fabric_rst_n;
  assign axi_wvalid = wvalid & fabric_rst_n;
  assign axi_rready = rready & fabric_rst_n;
  assign axi_bready = bready & fabric_rst_n;
  assign axi_wstrb = {32{wstrobe}};

  logic ar_taken;
  logic aw_taken;
  logic r_taken;
  logic b_taken;

  assign ar_taken = arvalid & axi_arready;
  assign aw_taken = awvalid & axi_awready;
  assign r_taken = axi_rvalid & rready;
  assign b_taken = axi_bvalid & bready;

  // ORPHANED TRANSACTIONS
  // After a core reset the engine finishes what is on the bus and drops the
  // answers. It takes no command until the core is back and all is finished.
  logic       orphan;
  logic       discard;
  logic [4:0] reads_outstanding;
  logic [4:0] writes_outstanding;
  logic [5:0] beats_left;
  logic       burst_queued;
  logic       queued_long;
  logic       in_flight;

  assign discard = core_reset | orphan;
  assign in_flight = arvalid
                   | awvalid
                   | wvalid
                   | (beats_left != 6'd0)
                   | burst_queued
                   | (reads_outstanding != 5'd0)
                   | (writes_outstanding != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      orphan <= 1'b0;
    end else begin
      orphan <= core_reset | (orphan & in_flight);
    end
  end

  // COMMAND ISSUE
  logic ar_free;
  logic aw_free;
  logic take_read;
  logic take_write;

  assign ar_free = ~arvalid | axi_arready;
  assign aw_free = ~awvalid | axi_awready;
  assign command_ready = ~discard & (command_write ? (aw_free & ~burst_queued) : ar_free);
  assign take_read = command_valid & command_ready & ~command_write;
  assign take_write = command_valid & command_ready & command_write;

  // READ ADDRESS
  always_ff @(posedge clk) begin
    if (reset) begin
      arvalid <= 1'b0;
    end else if (take_read) begin
      arvalid <= 1'b1;
    end else if (axi_arready) begin
      arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      axi_arid <= command_id;
      axi_araddr <= command_address;
    end
  end

  // WRITE ADDRESS
  always_ff @(posedge clk) begin
    if (reset) begin
      awvalid <= 1'b0;
    end else if (take_write) begin
      awvalid <= 1'b1;
    end else if (axi_awready) begin
      awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write) begin
      axi_awid <= command_id;
      axi_awaddr <= command_address;
      axi_awlen <= command_long ? 8'd31 : 8'd15;
    end
  end

  // WRITE BURSTS
  // One burst is sent and at most one more waits behind it, each counted
  // from the cycle its address is loaded, so W never leads its AW.
  logic       w_load;
  logic [5:0] beats_after;
  logic [5:0] beats_next;
  logic       queued_next;
  logic       queued_long_next;

  assign w_load = (~wvalid | axi_wready) & (beats_left != 6'd0) & (discard | evict_valid);
  assign evict_ready = (~wvalid | axi_wready) & (beats_left != 6'd0) & ~discard;
  assign beats_after = beats_left - {5'd0, w_load};

  always_comb begin
    beats_next = beats_after;
    queued_next = burst_queued;
    queued_long_next = queued_long;

    if (beats_after == 6'd0 && burst_queued) begin
      beats_next = queued_long ? 6'd32 : 6'd16;
      queued_next = 1'b0;
    end

    if (take_write) begin
      if (beats_next == 6'd0) begin
        beats_next = command_long ? 6'd32 : 6'd16;
      end else begin
        queued_next = 1'b1;
        queued_long_next = command_long;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= 6'd0;
      burst_queued <= 1'b0;
    end else begin
      beats_left <= beats_next;
      burst_queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    queued_long <= queued_long_next;
  end

  // WRITE DATA
  // Beats of an orphaned burst carry no strobes, and their data is left as it was.
  always_ff @(posedge clk) begin
    if (reset) begin
      wvalid <= 1'b0;
    end else if (w_load) begin
      wvalid <= 1'b1;
    end else if (axi_wready) begin
      wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wlast <= (beats_left == 6'd1);
      wstrobe <= ~discard;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load && !discard) begin
      axi_wdata <= evict_data;
    end
  end

  // READ DATA AND WRITE RESPONSES
  assign fill_valid = r_taken & ~discard;
  assign fill_id = axi_rid;
  assign fill_last = axi_rlast;
  assign fill_data = axi_rdata;
  assign done_valid = b_taken & ~discard;
  assign done_id = axi_bid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rready <= 1'b0;
      bready <= 1'b0;
    end else begin
      rready <= discard | (fill_free > {2'd0, fill_valid});
      bready <= discard | (done_free > {2'd0, done_valid});
    end
  end

  // OUTSTANDING COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      reads_outstanding <= 5'd0;
    end else if (ar_taken && !(r_taken && axi_rlast)) begin
      reads_outstanding <= reads_outstanding + 5'd1;
    end else if (!ar_taken && r_taken && axi_rlast) begin
      reads_outstanding <= reads_outstanding - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writes_outstanding <= 5'd0;
    end else if (aw_taken && !b_taken) begin
      writes_outstanding <= writes_outstanding + 5'd1;
    end else if (!aw_taken && b_taken) begin
      writes_outstanding <= writes_outstanding - 5'd1;
    end
  end

  // ACTIVITY
  // The clock enable also stays on while rready or bready waits for room.
  assign busy = in_flight | orphan | command_valid | ~rready | ~bready;

endmodule
