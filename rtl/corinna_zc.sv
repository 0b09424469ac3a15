// Multisample depth-stencil cache slice of the render backend.
module corinna_zc
  import corinna_zc_pkg::*;
#(
  parameter int BUFFER_BEATS = 4
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // RASTERIZER LINK
  input  logic         rast_valid,
  input  logic [439:0] rast_data,
  output logic         rast_ready,

  // RESULTS TO BLENDING
  output logic         blend_valid,
  output logic [31:0]  blend_data,
  input  logic         blend_ready,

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
  output logic         axi_rready,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
