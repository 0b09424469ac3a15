// Clock crossing between the core and the fabric, with the AXI4 master behind it.
module fabric_bridge
  import corinna_zc_pkg::*;
#(
  parameter int BUFFER_BEATS = 4
) (
  // CORE DOMAIN
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_fabric_reset,
  input  logic         command_valid,
  output logic         command_ready,
  input  logic         command_write,
  input  logic         command_long,
  input  logic [3:0]   command_id,
  input  logic [39:0]  command_address,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [3:0]   fill_id,
  output logic         fill_last,
  output logic [255:0] fill_data,
  input  logic         evict_valid,
  output logic         evict_ready,
  output logic [2:0]   evict_free,
  input  logic [255:0] evict_data,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [3:0]   done_id,

  // FABRIC DOMAIN
  input  logic         fabric_clk,
  input  logic         fabric_reset,
  input  logic         fabric_core_reset,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  // AXI4 WRITE ADDRESS
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 WRITE DATA
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 READ ADDRESS
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int COMMAND_DEPTH = 4;
  localparam int DONE_DEPTH = 4;
  localparam int COMMAND_WIDTH = 2 + AXI_ID_WIDTH + AXI_ADDR_WIDTH;
  localparam int FILL_WIDTH = AXI_ID_WIDTH + 1 + AXI_DATA_WIDTH;

  // RESET VIEWS
  // Every crossing FIFO closes on either reset, seen from each side.
  logic core_any_reset;
  logic fabric_any_reset;

  assign core_any_reset = core_reset | core_fabric_reset;
  assign fabric_any_reset = fabric_reset | fabric_core_reset;

  // FABRIC ROOT CLOCK GATE
  // The enable comes from a flop on the free clock and is forced on in either
  // reset, so gated flops see their synchronous reset.
  logic gated_clk;
  logic clock_enable;
  logic engine_busy;
  logic crossing_busy;

  always_ff @(posedge fabric_clk) begin
    clock_enable <= fabric_any_reset | engine_busy | crossing_busy;
  end

  clock_gate u_clock_gate (
    .clk        (fabric_clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // COMMAND CROSSING
  logic                      engine_command_valid;
  logic                      engine_command_ready;
  logic                      engine_command_write;
  logic                      engine_command_long;
  logic [AXI_ID_WIDTH-1:0]   engine_command_id;
  logic [AXI_ADDR_WIDTH-1:0] engine_command_address;
  logic                      command_read_open;

  async_fifo #(
    .WIDTH(COMMAND_WIDTH),
    .DEPTH(COMMAND_DEPTH)
  ) u_command_fifo (
    .test_enable   (scan_en),
    .write_clk     (core_clk),
    .write_sync_clk(core_clk),
    .write_reset   (core_any_reset),
    .write_valid   (command_valid),
    .write_ready   (command_ready),
    .write_data    ({command_write, command_long, command_id, command_address}),
    .write_free    (),
    .write_open    (),
    .read_clk      (gated_clk),
    .read_sync_clk (fabric_clk),
    .read_reset    (fabric_any_reset),
    .read_valid    (engine_command_valid),
    .read_ready    (engine_command_ready),
    .read_data     ({engine_command_write, engine_command_long, engine_command_id, engine_command_address}),
    .read_open     (command_read_open)
  );

  // EVICT CROSSING
  logic                      engine_evict_valid;
  logic                      engine_evict_ready;
  logic [AXI_DATA_WIDTH-1:0] engine_evict_data;
  logic                      evict_read_open;

  async_fifo #(
    .WIDTH(AXI_DATA_WIDTH),
    .DEPTH(BUFFER_BEATS)
  ) u_evict_fifo (
    .test_enable   (scan_en),
    .write_clk     (core_clk),
    .write_sync_clk(core_clk),
    .write_reset   (core_any_reset),
    .write_valid   (evict_valid),
    .write_ready   (evict_ready),
    .write_data    (evict_data),
    .write_free    (evict_free),
    .write_open    (),
    .read_clk      (gated_clk),
    .read_sync_clk (fabric_clk),
    .read_reset    (fabric_any_reset),
    .read_valid    (engine_evict_valid),
    .read_ready    (engine_evict_ready),
    .read_data     (engine_evict_data),
    .read_open     (evict_read_open)
  );

  // FILL CROSSING
  logic                      engine_fill_valid;
  logic [2:0]                engine_fill_free;
  logic [AXI_ID_WIDTH-1:0]   engine_fill_id;
  logic                      engine_fill_last;
  logic [AXI_DATA_WIDTH-1:0] engine_fill_data;
  logic                      fill_write_open;
  logic                      fill_slice_valid;
  logic                      fill_slice_ready;
  logic [FILL_WIDTH-1:0]     fill_slice_data;

  async_fifo #(
    .WIDTH(FILL_WIDTH),
    .DEPTH(BUFFER_BEATS)
  ) u_fill_fifo (
    .test_enable   (scan_en),
    .write_clk     (gated_clk),
    .write_sync_clk(fabric_clk),
    .write_reset   (fabric_any_reset),
    .write_valid   (engine_fill_valid),
    .write_ready   (),
    .write_data    ({engine_fill_id, engine_fill_last, engine_fill_data}),
    .write_free    (engine_fill_free),
    .write_open    (fill_write_open),
    .read_clk      (core_clk),
    .read_sync_clk (core_clk),
    .read_reset    (core_any_reset),
    .read_valid    (fill_slice_valid),
    .read_ready    (fill_slice_ready),
    .read_data     (fill_slice_data),
    .read_open     ()
  );

  register_slice #(
    .WIDTH(FILL_WIDTH)
  ) u_fill_slice (
    .test_enable(scan_en),
    .clk      (core_clk),
    .reset    (core_any_reset),
    .in_valid (fill_slice_valid),
    .in_ready (fill_slice_ready),
    .in_data  (fill_slice_data),
    .out_valid(fill_valid),
    .out_ready(fill_ready),
    .out_data ({fill_id, fill_last, fill_data})
  );

  // DONE CROSSING
  logic                    engine_done_valid;
  logic [2:0]              engine_done_free;
  logic [AXI_ID_WIDTH-1:0] engine_done_id;
  logic                    done_write_open;
  logic                    done_slice_valid;
  logic                    done_slice_ready;
  logic [AXI_ID_WIDTH-1:0] done_slice_id;

  async_fifo #(
    .WIDTH(AXI_ID_WIDTH),
    .DEPTH(DONE_DEPTH)
  ) u_done_fifo (
    .test_enable   (scan_en),
    .write_clk     (gated_clk),
    .write_sync_clk(fabric_clk),
    .write_reset   (fabric_any_reset),
    .write_valid   (engine_done_valid),
    .write_ready   (),
    .write_data    (engine_done_id),
    .write_free    (engine_done_free),
    .write_open    (done_write_open),
    .read_clk      (core_clk),
    .read_sync_clk (core_clk),
    .read_reset    (core_any_reset),
    .read_valid    (done_slice_valid),
    .read_ready    (done_slice_ready),
    .read_data     (done_slice_id),
    .read_open     ()
  );

  register_slice #(
    .WIDTH(AXI_ID_WIDTH)
  ) u_done_slice (
    .test_enable(scan_en),
    .clk      (core_clk),
    .reset    (core_any_reset),
    .in_valid (done_slice_valid),
    .in_ready (done_slice_ready),
    .in_data  (done_slice_id),
    .out_valid(done_valid),
    .out_ready(done_ready),
    .out_data (done_id)
  );

  assign crossing_busy = ~command_read_open | ~evict_read_open | ~fill_write_open | ~done_write_open;

  // AXI ENGINE
  axi_master u_axi_master (
    .clk            (gated_clk),
    .reset          (fabric_reset),
    .core_reset     (fabric_core_reset),
    .fabric_rst_n   (fabric_rst_n),
    .command_valid  (engine_command_valid),
    .command_ready  (engine_command_ready),
    .command_write  (engine_command_write),
    .command_long   (engine_command_long),
    .command_id     (engine_command_id),
    .command_address(engine_command_address),
    .evict_valid    (engine_evict_valid),
    .evict_ready    (engine_evict_ready),
    .evict_data     (engine_evict_data),
    .fill_valid     (engine_fill_valid),
    .fill_free      (engine_fill_free),
    .fill_id        (engine_fill_id),
    .fill_last      (engine_fill_last),
    .fill_data      (engine_fill_data),
    .done_valid     (engine_done_valid),
    .done_free      (engine_done_free),
    .done_id        (engine_done_id),
    .busy           (engine_busy),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

endmodule
