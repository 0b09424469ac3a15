// Asynchronous FIFO with Gray-coded pointers for any depth from 2 to 6.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  // WRITE DOMAIN
  input  logic             write_clk,
  input  logic             write_sync_clk,   // free-running clock of the write domain
  input  logic             write_reset,      // either reset, seen in the write domain
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_free,
  output logic             write_open,
  input  logic             test_enable,      // scan_en, opens the storage gate in shift

  // READ DOMAIN
  input  logic             read_clk,
  input  logic             read_sync_clk,    // free-running clock of the read domain
  input  logic             read_reset,       // either reset, seen in the read domain
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_open
);

  // POINTER CODE
  // A pointer counts 0 to 2*DEPTH-1 and is sent as the reflected Gray code of
  // index + OFFSET, a window of 2*DEPTH codes centred in a code of SPAN values.
  // The two ends of that window differ only in the top bit, so the wrap is a
  // single-bit step as well, also for odd depths.
  localparam int COUNT = 2 * DEPTH;
  localparam int POINTER_WIDTH = $clog2(COUNT);
  localparam int SPAN = 1 << POINTER_WIDTH;
  localparam int OFFSET = (SPAN - COUNT) / 2;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t index);
    pointer_t code;
    code = index + pointer_t'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t to_index(pointer_t gray);
    pointer_t code;
    code = gray;
    for (int shift = 1; shift < POINTER_WIDTH; shift = shift * 2) begin
      code = code ^ (code >> shift);
    end
    return code - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t advance(pointer_t index);
    return (index == pointer_t'(COUNT - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH:0] distance(pointer_t ahead, pointer_t behind);
    logic [POINTER_WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      difference = difference + (POINTER_WIDTH+1)'(COUNT);
    end
    return difference;
  endfunction

  // STORAGE
  // Written in the write domain only. The read domain reads it through a mux
  // selected by its own pointer, and that path is bounded as a crossing.
  logic [WIDTH-1:0] storage [DEPTH];

  // HANDSHAKE STATES AND POINTERS
  logic [1:0] write_state;
  logic [1:0] read_state;
  logic [1:0] write_peer_state;
  logic [1:0] read_peer_state;
  pointer_t   write_gray;
  pointer_t   read_gray;
  pointer_t   write_peer_gray;
  pointer_t   read_peer_gray;

  sync_cell #(
    .WIDTH(POINTER_WIDTH + 2)
  ) u_write_sync (
    .clk(write_sync_clk),
    .d  ({read_state, read_gray}),
    .q  ({write_peer_state, write_peer_gray})
  );

  sync_cell #(
    .WIDTH(POINTER_WIDTH + 2)
  ) u_read_sync (
    .clk(read_sync_clk),
    .d  ({write_state, write_gray}),
    .q  ({read_peer_state, read_peer_gray})
  );

  // WRITE SIDE
  logic                     write_clear;
  logic                     write_active;
  logic                     push;
  pointer_t                 write_index;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH:0]   write_count;

  fifo_handshake u_write_handshake (
    .clk       (write_clk),
    .reset     (write_reset),
    .peer_state(write_peer_state),
    .state     (write_state),
    .clear     (write_clear),
    .active    (write_active)
  );

  assign write_count = distance(write_index, to_index(write_peer_gray));
  assign write_ready = write_active & (write_count != (POINTER_WIDTH+1)'(DEPTH));
  assign write_free = write_active ? 3'(DEPTH - int'(write_count)) : 3'd0;
  assign write_open = write_active & (write_peer_state == 2'b00);
  assign push = write_valid & write_ready;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_index <= '0;
      write_gray <= to_gray('0);
      write_address <= '0;
    end else if (push) begin
      write_index <= advance(write_index);
      write_gray <= to_gray(advance(write_index));
      write_address <= (write_address == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : write_address + 1'b1;
    end
  end

  // The words load through a leaf gate that a push opens, so an idle FIFO's
  // storage sees no clock edge.
  logic storage_clk;

  clock_gate u_storage_gate (
    .clk        (write_clk),
    .enable     (push),
    .test_enable(test_enable),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_address] <= write_data;
  end

  // READ SIDE
  logic                     read_clear;
  logic                     read_active;
  logic                     pop;
  pointer_t                 read_index;
  logic [ADDRESS_WIDTH-1:0] read_address;

  fifo_handshake u_read_handshake (
    .clk       (read_clk),
    .reset     (read_reset),
    .peer_state(read_peer_state),
    .state     (read_state),
    .clear     (read_clear),
    .active    (read_active)
  );

  assign read_valid = read_active & (to_index(read_peer_gray) != read_index);
  assign read_data = storage[read_address];
  assign read_open = read_active & (read_peer_state == 2'b00);
  assign pop = read_valid & read_ready;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_index <= '0;
      read_gray <= to_gray('0);
      read_address <= '0;
    end else if (pop) begin
      read_index <= advance(read_index);
      read_gray <= to_gray(advance(read_index));
      read_address <= (read_address == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : read_address + 1'b1;
    end
  end

endmodule
