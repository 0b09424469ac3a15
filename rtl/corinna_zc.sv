// Multisample depth-stencil cache slice of the render backend.
module corinna_zc
  import corinna_zc_pkg::*;
#(
  parameter int BUFFER_BEATS = 6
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

  // RESETS
  // Each reset port is synchronized into both domains. Ready and valid outputs
  // also fall straight from the raw port, after their flops.
  logic core_reset;
  logic core_fabric_reset;
  logic fabric_reset;
  logic fabric_core_reset;

  sync_cell u_core_reset_sync (
    .clk(core_clk),
    .d  (!core_rst_n),
    .q  (core_reset)
  );

  sync_cell u_core_fabric_reset_sync (
    .clk(core_clk),
    .d  (!fabric_rst_n),
    .q  (core_fabric_reset)
  );

  sync_cell u_fabric_reset_sync (
    .clk(fabric_clk),
    .d  (!fabric_rst_n),
    .q  (fabric_reset)
  );

  sync_cell u_fabric_core_reset_sync (
    .clk(fabric_clk),
    .d  (!core_rst_n),
    .q  (fabric_core_reset)
  );

  // S0
  logic                  push;
  logic                  push_entry;
  logic                  occupied_next;
  logic                  head_entry;
  logic                  head_valid;
  logic [LINK_WIDTH-1:0] head_data;
  logic                  head_single_depth;
  logic                  behind_valid;
  logic [LINK_WIDTH-1:0] behind_data;
  logic                  pop;

  input_stage u_input (
    .clk              (core_clk),
    .reset            (core_reset),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .rast_valid       (rast_valid),
    .rast_data        (rast_data),
    .rast_ready       (rast_ready),
    .push             (push),
    .push_entry       (push_entry),
    .occupied_next    (occupied_next),
    .head_entry       (head_entry),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_single_depth(head_single_depth),
    .behind_valid     (behind_valid),
    .behind_data      (behind_data),
    .pop              (pop)
  );

  // S1
  logic                               issue_next;
  logic [2:0]                         issue_op;
  logic [2:0]                         issue_slot;
  logic [3:0]                         issue_quad;
  logic [1:0]                         issue_block;
  logic [LANES-1:0][95:0]             issue_data;
  logic [LANES-1:0][3:0]              issue_coverage;
  logic [7:0]                         issue_stencil_ref;
  logic [STATE_WIDTH-1:0]             issue_state;
  logic [1:0]                         s3_block;
  logic [LANES-1:0]                   expanded_before;
  logic [LANES-1:0]                   expanded_after;
  logic [LANES-1:0][WORD_WIDTH-1:0]   read_word;
  logic [LANES-1:0][3:0]              pass_coverage;
  logic                               result_issue;
  logic                               result_credit;
  logic                               issue_result;
  logic                               issue_marker;
  logic [3:0]                         issue_result_quad;
  logic [10:0]                        issue_result_tile;
  logic                               bubble_valid;
  logic [2:0]                         bubble_op;
  logic [2:0]                         bubble_slot;
  logic [3:0]                         bubble_quad;
  logic [AXI_DATA_WIDTH-1:0]          bubble_data;
  logic                               start_request;
  logic                               start_fill;
  logic                               start_writeback;
  logic [2:0]                         start_slot;
  logic                               start_long;
  logic                               fill_credit;
  logic                               writeback_credit;
  logic                               part_end;
  logic                               part_end_keep;
  logic [2:0]                         part_end_slot;
  logic                               fill_done;
  logic [2:0]                         fill_done_slot;
  logic [6:0]                         fill_done_count;
  logic                               writeback_done;
  logic [2:0]                         writeback_done_slot;
  logic [SLOTS-1:0][TILE_WIDTH-1:0]   slot_tile;
  logic [29:0]                        surface_base;

  tag_unit u_tag (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .push               (push),
    .push_entry         (push_entry),
    .push_tile          (rast_data[TILE_LSB +: TILE_WIDTH]),
    .occupied_next      (occupied_next),
    .head_entry         (head_entry),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_single_depth  (head_single_depth),
    .behind_valid       (behind_valid),
    .behind_data        (behind_data),
    .pop                (pop),
    .issue_next         (issue_next),
    .issue_op           (issue_op),
    .issue_slot         (issue_slot),
    .issue_quad         (issue_quad),
    .issue_block        (issue_block),
    .issue_data         (issue_data),
    .issue_coverage     (issue_coverage),
    .issue_stencil_ref  (issue_stencil_ref),
    .issue_state        (issue_state),
    .s3_block           (s3_block),
    .expanded_before    (expanded_before),
    .expanded_after     (expanded_after),
    .result_issue       (result_issue),
    .result_credit      (result_credit),
    .issue_result       (issue_result),
    .issue_marker       (issue_marker),
    .issue_result_quad  (issue_result_quad),
    .issue_result_tile  (issue_result_tile),
    .bubble_valid       (bubble_valid),
    .bubble_op          (bubble_op),
    .bubble_slot        (bubble_slot),
    .bubble_quad        (bubble_quad),
    .bubble_data        (bubble_data),
    .start_request      (start_request),
    .start_fill         (start_fill),
    .start_writeback    (start_writeback),
    .start_slot         (start_slot),
    .start_long         (start_long),
    .fill_credit        (fill_credit),
    .writeback_credit   (writeback_credit),
    .part_end           (part_end),
    .part_end_keep      (part_end_keep),
    .part_end_slot      (part_end_slot),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .fill_done_count    (fill_done_count),
    .writeback_done     (writeback_done),
    .writeback_done_slot(writeback_done_slot),
    .slot_tile          (slot_tile),
    .surface_base       (surface_base)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    test_lane #(
      .LANE(lane)
    ) u_lane (
      .clk              (core_clk),
      .rst              (core_reset),
      .scan_en          (scan_en),
      .issue_next       (issue_next),
      .issue_op         (issue_op),
      .issue_slot       (issue_slot),
      .issue_quad       (issue_quad),
      .issue_block      (issue_block),
      .issue_data       (issue_data[lane]),
      .issue_coverage   (issue_coverage[lane]),
      .issue_stencil_ref(issue_stencil_ref),
      .issue_state      (issue_state),
      .s3_block         (s3_block),
      .expanded_before  (expanded_before[lane]),
      .expanded_after   (expanded_after[lane]),
      .read_word        (read_word[lane]),
      .pass_coverage    (pass_coverage[lane])
    );
  end

  // S5
  result_stage u_result (
    .clk              (core_clk),
    .reset            (core_reset),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .result_issue     (result_issue),
    .result_credit    (result_credit),
    .issue_result     (issue_result),
    .issue_marker     (issue_marker),
    .issue_result_quad(issue_result_quad),
    .issue_result_tile(issue_result_tile),
    .pass_coverage    (pass_coverage),
    .blend_valid      (blend_valid),
    .blend_data       (blend_data),
    .blend_ready      (blend_ready)
  );

  // FILL AND EVICT
  logic                      command_valid;
  logic                      command_ready;
  logic                      command_write;
  logic                      command_long;
  logic [3:0]                command_id;
  logic [AXI_ADDR_WIDTH-1:0] command_address;
  logic                      fill_valid;
  logic                      fill_ready;
  logic [3:0]                fill_id;
  logic                      fill_last;
  logic [AXI_DATA_WIDTH-1:0] fill_data;
  logic                      evict_valid;
  logic                      evict_ready;
  logic [2:0]                evict_free;
  logic [AXI_DATA_WIDTH-1:0] evict_data;
  logic                      done_valid;
  logic                      done_ready;
  logic [3:0]                done_id;

  fill_evict #(
    .BUFFER_BEATS(BUFFER_BEATS)
  ) u_fill_evict (
    .clk                (core_clk),
    .reset              (core_reset),
    .fabric_reset       (core_fabric_reset),
    .scan_en            (scan_en),
    .start_request      (start_request),
    .start_fill         (start_fill),
    .start_writeback    (start_writeback),
    .start_slot         (start_slot),
    .start_long         (start_long),
    .slot_tile          (slot_tile),
    .surface_base       (surface_base),
    .fill_credit        (fill_credit),
    .writeback_credit   (writeback_credit),
    .part_end           (part_end),
    .part_end_keep      (part_end_keep),
    .part_end_slot      (part_end_slot),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .fill_done_count    (fill_done_count),
    .writeback_done     (writeback_done),
    .writeback_done_slot(writeback_done_slot),
    .bubble_valid       (bubble_valid),
    .bubble_op          (bubble_op),
    .bubble_slot        (bubble_slot),
    .bubble_quad        (bubble_quad),
    .bubble_data        (bubble_data),
    .read_word          (read_word),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command_write      (command_write),
    .command_long       (command_long),
    .command_id         (command_id),
    .command_address    (command_address),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_id            (fill_id),
    .fill_last          (fill_last),
    .fill_data          (fill_data),
    .evict_valid        (evict_valid),
    .evict_ready        (evict_ready),
    .evict_free         (evict_free),
    .evict_data         (evict_data),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_id            (done_id)
  );

  // FABRIC SIDE
  fabric_bridge #(
    .BUFFER_BEATS(BUFFER_BEATS)
  ) u_bridge (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_fabric_reset(core_fabric_reset),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_write    (command_write),
    .command_long     (command_long),
    .command_id       (command_id),
    .command_address  (command_address),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_id          (fill_id),
    .fill_last        (fill_last),
    .fill_data        (fill_data),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_free       (evict_free),
    .evict_data       (evict_data),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_id          (done_id),
    .fabric_clk       (fabric_clk),
    .fabric_reset     (fabric_reset),
    .fabric_core_reset(fabric_core_reset),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awlock       (axi_awlock),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_awqos        (axi_awqos),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arlock       (axi_arlock),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arqos        (axi_arqos),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs stay tied low here.
  assign scan_out = '0;

endmodule
