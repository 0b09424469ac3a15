// Result stage: eight-entry result buffer toward blending.
module result_stage
  import corinna_zc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // ISSUE
  input  logic                  result_issue,
  output logic                  result_credit,
  input  logic                  issue_result,
  input  logic                  issue_marker,
  input  logic [3:0]            issue_result_quad,
  input  logic [10:0]           issue_result_tile,

  // LANES
  input  logic [LANES-1:0][3:0] pass_coverage,

  // BLENDING
  output logic                  blend_valid,
  output logic [31:0]           blend_data,
  input  logic                  blend_ready
);

  // GATED CLOCK
  logic gated_clk;
  logic gate_enable;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable || reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // RESERVED ENTRIES
  // Results are counted from issue at S1 until blending takes them. S1 issues
  // only while this count is below the buffer size, and S5 never finds it full.
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       valid_flop;
  logic       take;

  assign take = valid_flop && blend_ready;
  assign reserved_next = reserved + 4'(result_issue) - 4'(take);
  assign result_credit = reserved < 4'(RESULT_ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      gate_enable <= 1'b1;
    end else begin
      reserved <= reserved_next;
      gate_enable <= reserved_next != '0;
    end
  end

  // S3 TO S5
  logic [2:0]       stage_result;
  logic [2:0]       stage_marker;
  logic [2:0][3:0]  stage_quad;
  logic [2:0][10:0] stage_tile;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_result <= '0;
    end else begin
      stage_result <= {stage_result[1:0], issue_result};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_marker <= {stage_marker[1:0], issue_marker};
    stage_quad <= {stage_quad[1:0], issue_result_quad};
    stage_tile <= {stage_tile[1:0], issue_result_tile};
  end

  // BUFFER
  logic [RESULT_ENTRIES-1:0][31:0] entry;
  logic [2:0]                      write_pointer;
  logic [2:0]                      read_pointer;
  logic [3:0]                      count;
  logic [3:0]                      count_next;
  logic                            push;

  assign push = stage_result[2];
  assign count_next = count + 4'(push) - 4'(take);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid_flop <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      valid_flop <= count_next != '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[write_pointer] <= {stage_marker[2], stage_tile[2], stage_quad[2],
                               stage_marker[2] ? 16'd0 : pass_coverage};
    end
  end

  assign blend_valid = valid_flop && core_rst_n;
  assign blend_data = entry[read_pointer];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || count < 4'(RESULT_ENTRIES) || take);
    end
  end

endmodule
