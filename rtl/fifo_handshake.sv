// One end's reset handshake, which lets an asynchronous FIFO clear both pointers without a jump.
module fifo_handshake (
  input  logic       clk,
  input  logic       reset,        // any reset as seen in this domain
  input  logic [1:0] peer_state,   // the other end's state, synchronized
  output logic [1:0] state,        // {frozen, cleared}
  output logic       clear,        // hold the pointers at their start value
  output logic       active        // the pointers may move
);

  // STATES
  // open 00, closing 10, cleared 11, ready 01. Every step changes one bit, so the
  // other end samples either the old or the new state.
  logic frozen;
  logic cleared;
  logic zeroed;
  logic frozen_before;
  logic cleared_before;
  logic peer_frozen;
  logic peer_cleared;
  logic peer_closing;

  assign peer_frozen = peer_state[1];
  assign peer_cleared = peer_state[0];
  assign peer_closing = peer_frozen & ~peer_cleared;

  assign state = {frozen, cleared};
  assign active = ~frozen & ~cleared & ~reset;

  // A pointer may jump only while the other end is frozen and so ignores it.
  assign clear = frozen & peer_frozen;

  // NEXT STATE
  // Each state is held for at least two cycles, so the two bits never change on
  // consecutive edges and a sampled pair is always a real state.
  logic frozen_next;
  logic cleared_next;
  logic leave_cleared;
  logic leave_ready;

  assign leave_cleared = frozen & cleared & cleared_before & peer_cleared & ~reset;
  assign leave_ready = ~frozen & cleared & ~frozen_before & ~peer_frozen & ~reset;

  assign frozen_next = reset
                     | (~cleared & peer_frozen)
                     | (frozen & ~leave_cleared)
                     | (cleared & peer_closing);
  assign cleared_next = (frozen | cleared)
                      & (cleared | (zeroed & peer_frozen))
                      & ~leave_ready;

  // REGISTERS
  always_ff @(posedge clk) begin
    frozen <= frozen_next;
    cleared <= cleared_next;
    zeroed <= clear;
    frozen_before <= frozen;
    cleared_before <= cleared;
  end

endmodule
