// Tag compare of the packets held in S0, done as they arrive and kept current.
module tile_lookup
  import corinna_zc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // S0 ENTRIES
  input  logic                                 push,
  input  logic                                 push_entry,
  input  logic [TILE_WIDTH-1:0]                push_tile,
  input  logic [1:0][TILE_WIDTH-1:0]           entry_tile,
  input  logic                                 head_entry,

  // TAG WRITES
  input  logic [SLOTS-1:0][TILE_WIDTH-1:0]     slot_tile,
  input  logic                                 allocate,
  input  logic [SLOTS-1:0]                     allocate_slot,     // one-hot
  input  logic                                 allocate_behind,   // new tile comes from the entry behind the head

  output logic [SLOTS-1:0]                     head_match,
  output logic [SLOTS-1:0]                     behind_match
);

  logic [1:0][SLOTS-1:0] entry_match;
  logic                  entries_same;
  logic                  source_entry;
  logic [1:0]            push_same;
  logic [SLOTS-1:0]      push_match;

  assign source_entry = allocate_behind ? !head_entry : head_entry;

  // INCOMING COMPARE
  // A slot written at this edge is compared against its new tile, which is
  // the tile of one of the two entries.
  for (genvar entry = 0; entry < 2; entry++) begin : g_same
    assign push_same[entry] = push_tile == entry_tile[entry];
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && allocate_slot[slot]) begin
        push_match[slot] = push_same[source_entry];
      end else begin
        push_match[slot] = push_tile == slot_tile[slot];
      end
    end
  end

  // HELD ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_match <= '0;
      entries_same <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (push && push_entry == 1'(entry)) begin
          entry_match[entry] <= push_match;
        end else if (allocate) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (allocate_slot[slot]) begin
              entry_match[entry][slot] <= (1'(entry) == source_entry) || entries_same;
            end
          end
        end
      end
      if (push) begin
        entries_same <= push_same[!push_entry];
      end
    end
  end

  assign head_match = entry_match[head_entry];
  assign behind_match = entry_match[!head_entry];

endmodule
