// Test lane for one pixel position of the quad, with its record and overflow memories.
module test_lane
  import corinna_zc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   issue_next,
  input  logic [2:0]             issue_op,
  input  logic [2:0]             issue_slot,
  input  logic [3:0]             issue_quad,
  input  logic [1:0]             issue_block,
  input  logic [95:0]            issue_data,
  input  logic [3:0]             issue_coverage,
  input  logic [7:0]             issue_stencil_ref,
  input  logic [STATE_WIDTH-1:0] issue_state,
  input  logic [1:0]             s3_block,
  output logic                   expanded_before,
  output logic                   expanded_after,
  output logic [63:0]            read_word,
  output logic [3:0]             pass_coverage
);

  logic                   lane_clk;
  logic                   clock_enable;
  logic                   issue_valid;

  // Memory ports
  logic                   record_read_enable;
  logic                   overflow_read_enable;
  logic [63:0]            record_read_data;
  logic [63:0]            overflow_read_data;

  // S2 registers
  logic [2:0]             s2_op;
  logic [2:0]             s2_slot;
  logic [3:0]             s2_quad;
  logic [95:0]            s2_data;
  logic [3:0]             s2_coverage;
  logic [7:0]             s2_stencil_ref;
  logic [STATE_WIDTH-1:0] s2_state;
  logic [5:0]             s2_incoming_equal;
  logic                   s2_near_record_hit;   // S3 register holds this record
  logic                   s2_far_record_hit;    // S4 register holds this record
  logic                   s2_near_quad_match;
  logic                   s2_far_quad_match;
  logic                   s2_valid;
  logic                   s2_covered;
  logic                   s2_record_write;

  // S3 stage
  logic                   near_overflow_hit;
  logic                   far_overflow_hit;
  logic [63:0]            record_word;
  logic [63:0]            overflow_word;
  logic [63:0]            new_record;
  logic [63:0]            new_overflow;
  logic [3:0]             pass;
  logic                   pixel_expanded_after;

  // S3 register
  logic                   s3_valid;
  logic                   s3_record_write;
  logic                   s3_overflow_write;
  logic [3:0]             s3_pass;
  logic                   s3_expanded_before;
  logic                   s3_expanded_after;
  logic [2:0]             s3_slot;
  logic [3:0]             s3_quad;
  logic [1:0]             s3_overflow_block;
  logic [63:0]            s3_record;
  logic [63:0]            s3_overflow;

  // S4 register
  logic                   s4_overflow_write;
  logic [3:0]             s4_pass;
  logic [63:0]            s4_record;
  logic [63:0]            s4_overflow;

  // ROOT CLOCK GATE
  // The enable is forced on during reset so that the gated flops see it, and it
  // stays on until the S3 register is empty, which clears the S4 register.
  assign issue_valid = issue_op != OP_NONE;

  always_ff @(posedge clk) begin
    clock_enable <= rst | issue_next | issue_valid | s2_valid | s3_valid;
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // S2 READ ADDRESSES
  assign record_read_enable = (issue_op == OP_QUAD) | (issue_op == OP_READ_RECORD);
  assign overflow_read_enable = (issue_op == OP_QUAD) | (issue_op == OP_READ_OVERFLOW);

  record_ram u_record_ram (
    .clk          (lane_clk),
    .read_enable  (record_read_enable),
    .read_address ({issue_slot, issue_quad}),
    .read_data    (record_read_data),
    .write_enable (s3_record_write),
    .write_address({s3_slot, s3_quad}),
    .write_data   (s3_record)
  );

  overflow_ram u_overflow_ram (
    .clk          (lane_clk),
    .read_enable  (overflow_read_enable),
    .read_address ({issue_block, issue_quad}),
    .read_data    (overflow_read_data),
    .write_enable (s3_overflow_write),
    .write_address({s3_overflow_block, s3_quad}),
    .write_data   (s3_overflow)
  );

  // S2 REGISTERS
  // The record bypass hits are found here, one stage early, against the ops that
  // will be in the S3 and S4 registers, so the S3 muxes select from flops.
  assign s2_valid = s2_op != OP_NONE;
  assign s2_covered = s2_coverage != 4'd0;
  assign s2_record_write = ((s2_op == OP_QUAD) & s2_covered) | (s2_op == OP_WRITE_RECORD);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s2_op <= OP_NONE;
    end else begin
      s2_op <= issue_op;
    end
  end

  always_ff @(posedge lane_clk) begin
    s2_slot <= issue_slot;
    s2_quad <= issue_quad;
    s2_data <= issue_data;
    s2_coverage <= issue_coverage;
    s2_stencil_ref <= issue_stencil_ref;
    s2_state <= issue_state;
    s2_incoming_equal[0] <= issue_data[0 +: 24] == issue_data[24 +: 24];
    s2_incoming_equal[1] <= issue_data[0 +: 24] == issue_data[48 +: 24];
    s2_incoming_equal[2] <= issue_data[0 +: 24] == issue_data[72 +: 24];
    s2_incoming_equal[3] <= issue_data[24 +: 24] == issue_data[48 +: 24];
    s2_incoming_equal[4] <= issue_data[24 +: 24] == issue_data[72 +: 24];
    s2_incoming_equal[5] <= issue_data[48 +: 24] == issue_data[72 +: 24];
    s2_near_record_hit <= s2_record_write & ({s2_slot, s2_quad} == {issue_slot, issue_quad});
    s2_far_record_hit <= s3_record_write & ({s3_slot, s3_quad} == {issue_slot, issue_quad});
    s2_near_quad_match <= {s2_slot, s2_quad} == {issue_slot, issue_quad};
    s2_far_quad_match <= {s3_slot, s3_quad} == {issue_slot, issue_quad};
  end

  // S3 BYPASS
  // The overflow hits match on slot and quad, not on the block that addressed
  // the read, which is stale when the tile has just taken its block. A tile
  // keeps its block while any of its quads is in flight, so the two agree.
  assign near_overflow_hit = s3_overflow_write & s2_near_quad_match;
  assign far_overflow_hit = s4_overflow_write & s2_far_quad_match;

  always_comb begin
    if (s2_near_record_hit) begin
      record_word = s3_record;
    end else if (s2_far_record_hit) begin
      record_word = s4_record;
    end else begin
      record_word = record_read_data;
    end
  end

  always_comb begin
    if (near_overflow_hit) begin
      overflow_word = s3_overflow;
    end else if (far_overflow_hit) begin
      overflow_word = s4_overflow;
    end else begin
      overflow_word = overflow_read_data;
    end
  end

  // S3 TEST AND MERGE
  pixel_update u_pixel_update (
    .record           (record_word),
    .overflow         (overflow_word),
    .incoming_depths  (s2_data),
    .coverage         (s2_coverage),
    .stencil_reference(s2_stencil_ref),
    .state            (s2_state),
    .incoming_equal   (s2_incoming_equal),
    .new_record       (new_record),
    .new_overflow     (new_overflow),
    .pass             (pass),
    .expanded_after   (pixel_expanded_after)
  );

  // S3 REGISTER
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_record_write <= 1'b0;
      s3_overflow_write <= 1'b0;
      s3_pass <= 4'd0;
      s3_expanded_before <= 1'b0;
      s3_expanded_after <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_record_write <= s2_record_write;
      s3_overflow_write <= ((s2_op == OP_QUAD) & s2_covered & pixel_expanded_after) | (s2_op == OP_WRITE_OVERFLOW);
      s3_pass <= (s2_op == OP_QUAD) ? pass : 4'd0;
      s3_expanded_before <= (s2_op == OP_QUAD) & record_word[RECORD_EXPANDED];
      s3_expanded_after <= (s2_op == OP_QUAD) & pixel_expanded_after;
    end
  end

  // A read op leaves its word in the record field, which is not written back
  // because its write enable is low.
  always_ff @(posedge lane_clk) begin
    s3_slot <= s2_slot;
    s3_quad <= s2_quad;
    s3_overflow_block <= s3_block;
    case (s2_op)
      OP_QUAD:          s3_record <= new_record;
      OP_READ_RECORD:   s3_record <= record_word;
      OP_READ_OVERFLOW: s3_record <= overflow_word;
      default:          s3_record <= s2_data[63:0];
    endcase
    if (s2_op == OP_QUAD) begin
      s3_overflow <= new_overflow;
    end else begin
      s3_overflow <= s2_data[63:0];
    end
  end

  assign expanded_before = s3_expanded_before;
  assign expanded_after = s3_expanded_after;
  assign read_word = s3_record;

  // S4 REGISTER
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s4_overflow_write <= 1'b0;
      s4_pass <= 4'd0;
    end else begin
      s4_overflow_write <= s3_overflow_write;
      s4_pass <= s3_pass;
    end
  end

  always_ff @(posedge lane_clk) begin
    s4_record <= s3_record;
    s4_overflow <= s3_overflow;
  end

  assign pass_coverage = s4_pass;

endmodule
