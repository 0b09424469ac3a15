// Two-entry registered skid buffer that takes rasterizer packets into S0.
module input_stage
  import corinna_zc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // RASTERIZER LINK
  input  logic                  rast_valid,
  input  logic [LINK_WIDTH-1:0] rast_data,
  output logic                  rast_ready,

  // ENTRIES TOWARD S1
  output logic                  push,
  output logic                  push_entry,
  output logic                  occupied_next,
  output logic                  head_entry,
  output logic                  head_valid,
  output logic [LINK_WIDTH-1:0] head_data,
  output logic                  head_single_depth,
  output logic                  behind_valid,
  output logic [LINK_WIDTH-1:0] behind_data,
  input  logic                  pop
);

  logic [1:0]                  entry_valid;
  logic [1:0]                  entry_valid_next;
  logic [1:0][LINK_WIDTH-1:0]  entry_data;
  logic [1:0]                  entry_single_depth;
  logic [1:0]                  entry_clk;
  logic                        write_pointer;
  logic                        read_pointer;
  logic                        ready_flop;

  // HANDSHAKE
  assign push = rast_valid && ready_flop;
  assign push_entry = write_pointer;
  assign rast_ready = ready_flop && core_rst_n;

  // SINGLE-DEPTH DECODE
  // A quad whose every pixel is uncovered, or covered on all four samples with
  // one depth, can never give a pixel a third depth. The tag unit lets such a
  // quad issue without an overflow block, and the compare is done here on the
  // way in so that it stays off the S1 issue decision.
  logic [LANES-1:0] pixel_single_depth;
  logic             single_depth;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pixel
    logic [3:0]                  coverage;
    logic [3:0][DEPTH_WIDTH-1:0] depths;

    assign coverage = rast_data[COVERAGE_LSB + 4 * lane +: 4];
    assign depths = rast_data[DEPTH_LSB + 4 * DEPTH_WIDTH * lane +: 4 * DEPTH_WIDTH];
    assign pixel_single_depth[lane] = coverage == 4'd0
                                   || (coverage == 4'hf && depths[1] == depths[0]
                                       && depths[2] == depths[0] && depths[3] == depths[0]);
  end

  assign single_depth = &pixel_single_depth;

  // ENTRY DATA
  // Each entry loads through its own leaf gate, opened by the handshake. There
  // is no root gate here, which would miss the first packet after idle.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    logic [LINK_WIDTH-1:0] packet;
    logic                  packet_single_depth;

    always_ff @(posedge entry_clk[entry]) begin
      packet <= rast_data;
      packet_single_depth <= single_depth;
    end

    assign entry_data[entry] = packet;
    assign entry_single_depth[entry] = packet_single_depth;
  end

  // OCCUPANCY
  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  assign occupied_next = |entry_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      ready_flop <= !(&entry_valid_next);
    end
  end

  // HEAD AND BEHIND
  assign head_entry = read_pointer;
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_single_depth = entry_single_depth[read_pointer];
  assign behind_valid = entry_valid[!read_pointer];
  assign behind_data = entry_data[!read_pointer];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || head_valid);
    end
  end

endmodule
