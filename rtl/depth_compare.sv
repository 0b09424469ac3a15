// Less-than and equal compare of an incoming depth against a stored depth.
module depth_compare (
  input  logic [23:0] incoming,
  input  logic [23:0] stored,
  output logic        less,
  output logic        equal
);

  // The stored depth arrives last from the macro or a bypass, so the compare is
  // built as a five-level prefix tree instead of a subtract and carry chain.
  logic [31:0] less_level  [6];
  logic [31:0] equal_level [6];

  always_comb begin
    // bit compares
    less_level[0] = '0;
    equal_level[0] = '1;
    for (int i = 0; i < 24; i++) begin
      less_level[0][i] = ~incoming[i] & stored[i];
      equal_level[0][i] = ~(incoming[i] ^ stored[i]);
    end

    // merge tree
    for (int level = 1; level < 6; level++) begin
      less_level[level] = '0;
      equal_level[level] = '1;
      for (int i = 0; i < (32 >> level); i++) begin
        less_level[level][i] = less_level[level-1][2*i+1] | (equal_level[level-1][2*i+1] & less_level[level-1][2*i]);
        equal_level[level][i] = equal_level[level-1][2*i+1] & equal_level[level-1][2*i];
      end
    end
  end

  assign less = less_level[5][0];
  assign equal = equal_level[5][0];

endmodule
