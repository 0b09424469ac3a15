// Shared field positions, codes and sizes of the depth-stencil cache slice.
package corinna_zc_pkg;

  // LINK PACKET
  localparam int LINK_WIDTH = 440;
  localparam int KIND_BIT = 0;
  localparam int QUAD_LSB = 1;
  localparam int TILE_LSB = 5;
  localparam int TILE_WIDTH = 24;
  localparam int REF_LSB = 29;
  localparam int COVERAGE_LSB = 37;
  localparam int DEPTH_LSB = 53;
  localparam int DEPTH_WIDTH = 24;
  localparam int SELECT_LSB = 1;
  localparam int PAYLOAD_LSB = 5;

  // CONFIGURATION SELECTS
  localparam logic [3:0] SELECT_DEPTH_STATE = 4'd0;
  localparam logic [3:0] SELECT_STENCIL_STATE = 4'd1;
  localparam logic [3:0] SELECT_CLEAR_VALUE = 4'd2;
  localparam logic [3:0] SELECT_SURFACE_BASE = 4'd3;
  localparam logic [3:0] SELECT_CLEAR = 4'd4;
  localparam logic [3:0] SELECT_FLUSH = 4'd5;

  // COMPARE FUNCTIONS
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // STENCIL OPERATIONS
  localparam logic [2:0] STENCIL_KEEP = 3'd0;
  localparam logic [2:0] STENCIL_ZERO = 3'd1;
  localparam logic [2:0] STENCIL_REPLACE = 3'd2;
  localparam logic [2:0] STENCIL_INCR = 3'd3;
  localparam logic [2:0] STENCIL_DECR = 3'd4;
  localparam logic [2:0] STENCIL_INVERT = 3'd5;
  localparam logic [2:0] STENCIL_INCR_WRAP = 3'd6;
  localparam logic [2:0] STENCIL_DECR_WRAP = 3'd7;

  // TEST STATE CARRIED WITH EACH QUAD
  // {depth_pass_op, depth_fail_op, stencil_fail_op, write_mask, read_mask,
  //  stencil_func, depth_write, depth_func}
  localparam int STATE_WIDTH = 32;
  localparam int STATE_DEPTH_FUNC = 0;
  localparam int STATE_DEPTH_WRITE = 3;
  localparam int STATE_STENCIL_FUNC = 4;
  localparam int STATE_READ_MASK = 7;
  localparam int STATE_WRITE_MASK = 15;
  localparam int STATE_STENCIL_FAIL = 23;
  localparam int STATE_DEPTH_FAIL = 26;
  localparam int STATE_DEPTH_PASS = 29;

  // LANE OPERATIONS IN THE ISSUE REGISTER
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_QUAD = 3'd1;
  localparam logic [2:0] OP_WRITE_RECORD = 3'd2;
  localparam logic [2:0] OP_WRITE_OVERFLOW = 3'd3;
  localparam logic [2:0] OP_READ_RECORD = 3'd4;
  localparam logic [2:0] OP_READ_OVERFLOW = 3'd5;

  // RECORD AND OVERFLOW WORDS
  localparam int WORD_WIDTH = 64;
  localparam int RECORD_DEPTH_A = 0;
  localparam int RECORD_DEPTH_B = 24;
  localparam int RECORD_STENCIL = 48;
  localparam int RECORD_INDEX_LO = 56;
  localparam int RECORD_EXPANDED = 60;
  localparam int OVERFLOW_DEPTH_C = 0;
  localparam int OVERFLOW_DEPTH_D = 24;
  localparam int OVERFLOW_INDEX_HI = 48;

  // CACHE SIZES
  localparam int SLOTS = 8;
  localparam int BLOCKS = 4;
  localparam int LANES = 4;
  localparam int QUADS_PER_TILE = 16;
  localparam int RESULT_ENTRIES = 8;

  // AXI
  localparam int AXI_ADDR_WIDTH = 40;
  localparam int AXI_DATA_WIDTH = 256;
  localparam int AXI_ID_WIDTH = 4;

endpackage
