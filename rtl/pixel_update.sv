// Depth and stencil test of one pixel and the merge of its record into canonical form.
module pixel_update
  import corinna_zc_pkg::*;
(
  input  logic [63:0]            record,
  input  logic [63:0]            overflow,
  input  logic [95:0]            incoming_depths,
  input  logic [3:0]             coverage,
  input  logic [7:0]             stencil_reference,
  input  logic [STATE_WIDTH-1:0] state,
  input  logic [5:0]             incoming_equal,  // sample pairs 01, 02, 03, 12, 13, 23
  output logic [63:0]            new_record,
  output logic [63:0]            new_overflow,
  output logic [3:0]             pass,
  output logic                   expanded_after
);

  logic        expanded;
  logic [23:0] incoming [4];
  logic [23:0] stored [4];
  logic [1:0]  index [4];
  logic [3:0]  less [4];             // sample by stored depth
  logic [3:0]  equal [4];
  logic [3:0]  depth_pass_by_depth [4];
  logic [3:0]  depth_pass;
  logic        stencil_pass;
  logic        any_depth_pass;
  logic [7:0]  new_stencil;
  logic [3:0]  take;
  logic [23:0] sample [4];
  logic        incoming_same [4][4];
  logic        same [4][4];
  logic [1:0]  new_index [4];
  logic [1:0]  distinct_before_last;
  logic        new_expanded;
  logic [23:0] depth_b;
  logic [23:0] depth_c;
  logic [23:0] depth_d;

  // OLD RECORD FIELDS
  assign expanded = record[RECORD_EXPANDED];
  assign stored[0] = record[RECORD_DEPTH_A +: 24];
  assign stored[1] = record[RECORD_DEPTH_B +: 24];
  assign stored[2] = overflow[OVERFLOW_DEPTH_C +: 24];
  assign stored[3] = overflow[OVERFLOW_DEPTH_D +: 24];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      incoming[s] = incoming_depths[24*s +: 24];
      index[s] = {expanded & overflow[OVERFLOW_INDEX_HI + s], record[RECORD_INDEX_LO + s]};
    end
  end

  // DEPTH COMPARES
  // Every sample is compared with all four stored depths, and its index then
  // picks one result bit, to keep the 24-bit operand select off the loop.
  for (genvar s = 0; s < 4; s++) begin : g_sample
    for (genvar k = 0; k < 4; k++) begin : g_stored
      depth_compare u_compare (
        .incoming(incoming[s]),
        .stored  (stored[k]),
        .less    (less[s][k]),
        .equal   (equal[s][k])
      );
    end
  end

  // DEPTH TEST
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        depth_pass_by_depth[s][k] = (less[s][k] & state[STATE_DEPTH_FUNC])
                                  | (equal[s][k] & state[STATE_DEPTH_FUNC + 1])
                                  | (~less[s][k] & ~equal[s][k] & state[STATE_DEPTH_FUNC + 2]);
      end
      depth_pass[s] = depth_pass_by_depth[s][index[s]];
    end
  end

  // STENCIL
  stencil_update u_stencil_update (
    .stencil             (record[RECORD_STENCIL +: 8]),
    .reference           (stencil_reference),
    .test_function       (state[STATE_STENCIL_FUNC +: 3]),
    .read_mask           (state[STATE_READ_MASK +: 8]),
    .write_mask          (state[STATE_WRITE_MASK +: 8]),
    .fail_operation      (state[STATE_STENCIL_FAIL +: 3]),
    .depth_fail_operation(state[STATE_DEPTH_FAIL +: 3]),
    .depth_pass_operation(state[STATE_DEPTH_PASS +: 3]),
    .any_depth_pass      (any_depth_pass),
    .stencil_pass        (stencil_pass),
    .new_stencil         (new_stencil)
  );

  // PASSING SAMPLES
  assign pass = coverage & {4{stencil_pass}} & depth_pass;
  assign any_depth_pass = |(coverage & depth_pass);
  assign take = pass & {4{state[STATE_DEPTH_WRITE]}};

  // SAMPLE DEPTHS AFTER THE WRITE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sample[s] = take[s] ? incoming[s] : stored[index[s]];
    end
  end

  // EQUAL SAMPLE PAIRS
  // Two samples that keep their stored depths are compared by index alone,
  // which holds because every record is kept in canonical form.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        incoming_same[i][j] = 1'b0;
        same[i][j] = 1'b0;
      end
    end
    incoming_same[0][1] = incoming_equal[0];
    incoming_same[0][2] = incoming_equal[1];
    incoming_same[0][3] = incoming_equal[2];
    incoming_same[1][2] = incoming_equal[3];
    incoming_same[1][3] = incoming_equal[4];
    incoming_same[2][3] = incoming_equal[5];
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        case ({take[i], take[j]})
          2'b11:   same[i][j] = incoming_same[i][j];
          2'b10:   same[i][j] = equal[i][index[j]];
          2'b01:   same[i][j] = equal[j][index[i]];
          default: same[i][j] = index[i] == index[j];
        endcase
      end
    end
  end

  // CANONICAL INDICES
  always_comb begin
    new_index[0] = 2'd0;
    new_index[1] = {1'b0, ~same[0][1]};
    new_index[2][1] = ~same[0][1] & ~same[0][2] & ~same[1][2];
    new_index[2][0] = ~same[0][2] & (same[0][1] | same[1][2]);
    distinct_before_last = {1'b0, ~same[0][1]} + {1'b0, ~same[0][2] & ~same[1][2]} + 2'd1;
    if (same[0][3]) begin
      new_index[3] = 2'd0;
    end else if (same[1][3]) begin
      new_index[3] = new_index[1];
    end else if (same[2][3]) begin
      new_index[3] = new_index[2];
    end else begin
      new_index[3] = distinct_before_last;
    end
  end

  assign new_expanded = new_index[2][1] | new_index[3][1];

  // UNIQUE DEPTHS
  always_comb begin
    if (!same[0][1]) begin
      depth_b = sample[1];
    end else if (!same[0][2]) begin
      depth_b = sample[2];
    end else if (!same[0][3]) begin
      depth_b = sample[3];
    end else begin
      depth_b = sample[0];
    end
  end

  assign depth_c = new_index[2][1] ? sample[2] : sample[3];
  assign depth_d = (new_index[3] == 2'd3) ? sample[3] : depth_c;

  // NEW WORDS
  always_comb begin
    new_record = '0;
    new_record[RECORD_DEPTH_A +: 24] = sample[0];
    new_record[RECORD_DEPTH_B +: 24] = depth_b;
    new_record[RECORD_STENCIL +: 8] = new_stencil;
    new_record[RECORD_INDEX_LO +: 4] = {new_index[3][0], new_index[2][0], new_index[1][0], 1'b0};
    new_record[RECORD_EXPANDED] = new_expanded;
    new_overflow = '0;
    new_overflow[OVERFLOW_DEPTH_C +: 24] = depth_c;
    new_overflow[OVERFLOW_DEPTH_D +: 24] = depth_d;
    new_overflow[OVERFLOW_INDEX_HI +: 4] = {new_index[3][1], new_index[2][1], 2'b00};
  end

  // An uncovered pixel re-encodes to its own record, so its flag needs no select.
  assign expanded_after = new_expanded;

endmodule
