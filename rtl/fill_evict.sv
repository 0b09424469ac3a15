// Core side of the fill and evict unit: AXI commands, fill writes and write-back reads.
module fill_evict
  import corinna_zc_pkg::*;
#(
  parameter int BUFFER_BEATS = 4
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               fabric_reset,
  input  logic                               scan_en,

  // TAG UNIT
  input  logic                               start_request,
  input  logic                               start_fill,
  input  logic                               start_writeback,
  input  logic [2:0]                         start_slot,
  input  logic                               start_long,
  input  logic [SLOTS-1:0][TILE_WIDTH-1:0]   slot_tile,
  input  logic [29:0]                        surface_base,
  output logic                               fill_credit,
  output logic                               writeback_credit,
  output logic                               part_end,
  output logic                               part_end_keep,
  output logic [2:0]                         part_end_slot,
  output logic                               fill_done,
  output logic [2:0]                         fill_done_slot,
  output logic [6:0]                         fill_done_count,
  output logic                               writeback_done,
  output logic [2:0]                         writeback_done_slot,

  // BUBBLES
  output logic                               bubble_valid,
  output logic [2:0]                         bubble_op,
  output logic [2:0]                         bubble_slot,
  output logic [3:0]                         bubble_quad,
  output logic [AXI_DATA_WIDTH-1:0]          bubble_data,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]   read_word,

  // FABRIC BRIDGE
  output logic                               command_valid,
  input  logic                               command_ready,
  output logic                               command_write,
  output logic                               command_long,
  output logic [3:0]                         command_id,
  output logic [AXI_ADDR_WIDTH-1:0]          command_address,
  input  logic                               fill_valid,
  output logic                               fill_ready,
  input  logic [3:0]                         fill_id,
  input  logic                               fill_last,
  input  logic [AXI_DATA_WIDTH-1:0]          fill_data,
  output logic                               evict_valid,
  input  logic                               evict_ready,
  input  logic [2:0]                         evict_free,
  output logic [AXI_DATA_WIDTH-1:0]          evict_data,
  input  logic                               done_valid,
  output logic                               done_ready,
  input  logic [3:0]                         done_id
);

  localparam int LIMIT = BUFFER_BEATS / 2 > 1 ? BUFFER_BEATS / 2 : 1;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_RECORDS,
    FILL_OVERFLOW,
    FILL_LANDING
  } fill_phase_t;

  function automatic logic [3:0] count_slots(input logic [SLOTS-1:0] mask);
    count_slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count_slots = count_slots + 4'(mask[slot]);
    end
  endfunction

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        encode = encode | 3'(slot);
      end
    end
  endfunction

  // GATED CLOCK
  logic gated_clk;
  logic gate_enable;
  logic gate_enable_next;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable || reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // FILL STATE, ONE PER SLOT
  fill_phase_t [SLOTS-1:0]  fill_phase;
  logic [SLOTS-1:0]         fill_sent;
  logic [SLOTS-1:0][3:0]    fill_beat;
  logic [SLOTS-1:0][6:0]    fill_count;           // filled records with expanded set
  logic [SLOTS-1:0]         fill_on_bus;
  logic [SLOTS-1:0]         fill_wants;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_on_bus[slot] = fill_phase[slot] == FILL_RECORDS || fill_phase[slot] == FILL_OVERFLOW;
    end
  end

  assign fill_wants = fill_on_bus & ~fill_sent;

  // WRITE-BACK STATE, ONE PER SLOT
  logic [SLOTS-1:0]         writeback_active;     // waiting for its B response
  logic [SLOTS-1:0]         writeback_pending;    // macros still to be read
  logic [SLOTS-1:0]         writeback_long;

  // READ ENGINE
  logic                     read_active;
  logic                     read_sent;
  logic [2:0]               read_slot;
  logic [4:0]               read_beat;
  logic [2:0]               read_flight;
  logic [2:0]               flight_count;
  logic                     read_last;

  // LANDING
  logic [2:0]               landing_valid;
  logic [2:0][2:0]          landing_slot;
  logic [2:0]               read_slot_next;
  logic [SLOTS-1:0]         writeback_started;

  // CREDITS
  // A finished write-back keeps its credit until the tag unit has seen it.
  // Otherwise another could start in the cycle before its slot turns invalid.
  assign fill_credit = count_slots(fill_on_bus) + 4'(start_fill) < 4'(LIMIT);
  assign writeback_credit = count_slots(writeback_active) + 4'(start_writeback) + 4'(writeback_done)
                          < 4'(LIMIT);

  // BUBBLES
  // Fill beats are written at once, so the R channel never waits on the core.
  // A read is issued only when its beat is sure of evict space three cycles on.
  logic             fill_pop;
  logic [2:0]       fill_slot;
  logic             fill_overflow;
  logic [3:0]       fill_beat_now;
  logic [2:0]       fill_expanded;
  logic             fill_part_end;
  logic             fill_keep;
  logic             read_go;

  assign fill_slot = fill_id[2:0];
  assign fill_overflow = fill_id[3];
  assign fill_beat_now = fill_beat[fill_slot];
  assign fill_pop = gate_enable && !fabric_reset && fill_valid;
  assign fill_ready = fill_pop;
  assign fill_part_end = fill_pop && fill_beat_now == 4'd15;
  assign fill_keep = !fill_overflow && (fill_count[fill_slot] != '0 || fill_expanded != '0);

  always_comb begin
    fill_expanded = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      fill_expanded = fill_expanded + 3'(fill_data[WORD_WIDTH * lane + RECORD_EXPANDED]);
    end
  end

  assign flight_count = 3'(read_flight[0]) + 3'(read_flight[1]) + 3'(read_flight[2]);
  assign read_last = read_beat == (writeback_long[read_slot] ? 5'd31 : 5'd15);
  assign read_go = gate_enable && !fabric_reset && !fill_valid && read_active && read_sent
                && evict_free > flight_count;

  assign bubble_valid = fill_pop || read_go;
  assign bubble_data = fill_data;

  always_comb begin
    if (fill_pop) begin
      bubble_op = fill_overflow ? OP_WRITE_OVERFLOW : OP_WRITE_RECORD;
      bubble_slot = fill_slot;
      bubble_quad = fill_beat_now;
    end else begin
      bubble_op = read_beat[4] ? OP_READ_OVERFLOW : OP_READ_RECORD;
      bubble_slot = read_slot;
      bubble_quad = read_beat[3:0];
    end
  end

  // COMMANDS
  // The command of the write-back being read goes first, which keeps AW order
  // equal to the order of the beats in the evict buffer.
  logic             read_wants;
  logic [SLOTS-1:0] fill_pick;
  logic [2:0]       command_slot;
  logic             command_overflow;
  logic [29:0]      tile_base;
  logic             command_taken;

  assign read_wants = read_active && !read_sent;
  assign fill_pick = fill_wants & (~fill_wants + 1'b1);
  assign command_valid = gate_enable && !fabric_reset && (read_wants || |fill_wants);
  assign command_taken = command_valid && command_ready;
  assign command_write = read_wants;
  assign command_slot = read_wants ? read_slot : encode(fill_pick);
  assign command_overflow = !read_wants && fill_phase[command_slot] == FILL_OVERFLOW;
  assign command_long = read_wants && writeback_long[read_slot];
  assign command_id = {command_overflow, command_slot};
  assign tile_base = surface_base + {6'd0, slot_tile[command_slot]};
  assign command_address = {tile_base, command_overflow, 9'd0};

  // EVICT BUFFER
  assign evict_valid = read_flight[2];
  assign evict_data = read_word;

  // B RESPONSES
  assign done_ready = gate_enable && !fabric_reset;

  // FILL UPDATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        fill_phase[slot] <= FILL_IDLE;
      end
      landing_valid <= '0;
      part_end <= 1'b0;
    end else begin
      if (start_fill) begin
        fill_phase[start_slot] <= FILL_RECORDS;
      end
      if (fill_part_end) begin
        fill_phase[fill_slot] <= fill_keep ? FILL_OVERFLOW : FILL_LANDING;
      end
      if (landing_valid[2]) begin
        fill_phase[landing_slot[2]] <= FILL_IDLE;
      end
      landing_valid <= {landing_valid[1:0], fill_part_end && !fill_keep};
      part_end <= fill_part_end && !fill_overflow;
    end
  end

  // Sent flags, beat counts and expanded counts restart on a fabric reset.
  // Every fill still on the bus is then asked for again from its first beat.
  always_ff @(posedge gated_clk) begin
    if (start_fill) begin
      fill_sent[start_slot] <= 1'b0;
      fill_beat[start_slot] <= '0;
      fill_count[start_slot] <= '0;
    end
    if (command_taken && !read_wants) begin
      fill_sent[command_slot] <= 1'b1;
    end
    if (fill_pop) begin
      fill_beat[fill_slot] <= fill_beat_now + 4'd1;
      if (!fill_overflow) begin
        fill_count[fill_slot] <= fill_count[fill_slot] + 7'(fill_expanded);
      end
    end
    if (fill_part_end && fill_keep) begin
      fill_sent[fill_slot] <= 1'b0;
    end
    if (fabric_reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fill_on_bus[slot]) begin
          fill_sent[slot] <= 1'b0;
          fill_beat[slot] <= '0;
        end
        if (fill_phase[slot] == FILL_RECORDS) begin
          fill_count[slot] <= '0;
        end
      end
    end
    part_end_keep <= fill_keep;
    part_end_slot <= fill_slot;
    landing_slot <= {landing_slot[1:0], fill_slot};
  end

  assign fill_done = landing_valid[2];
  assign fill_done_slot = landing_slot[2];
  assign fill_done_count = fill_count[landing_slot[2]];

  // WRITE-BACK UPDATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      writeback_active <= '0;
      writeback_pending <= '0;
      read_active <= 1'b0;
      read_flight <= '0;
      writeback_done <= 1'b0;
    end else begin
      if (start_writeback) begin
        writeback_active[start_slot] <= 1'b1;
        writeback_pending[start_slot] <= 1'b1;
      end
      if (!read_active && |writeback_pending && !fabric_reset) begin
        read_active <= 1'b1;
        writeback_pending[read_slot_next] <= 1'b0;
      end else if (read_go && read_last) begin
        read_active <= 1'b0;
      end
      read_flight <= {read_flight[1:0], read_go};
      writeback_done <= done_valid && done_ready;
      if (done_valid && done_ready) begin
        writeback_active[done_id[2:0]] <= 1'b0;
      end
      if (fabric_reset) begin
        writeback_pending <= writeback_active | writeback_started;
        read_active <= 1'b0;
        read_flight <= '0;
      end
    end
  end

  assign writeback_started = start_writeback ? SLOTS'(1) << start_slot : '0;
  assign read_slot_next = encode(writeback_pending & (~writeback_pending + 1'b1));

  always_ff @(posedge gated_clk) begin
    if (start_writeback) begin
      writeback_long[start_slot] <= start_long;
    end
    if (!read_active && |writeback_pending && !fabric_reset) begin
      read_slot <= read_slot_next;
      read_sent <= 1'b0;
      read_beat <= '0;
    end else begin
      if (command_taken && read_wants) begin
        read_sent <= 1'b1;
      end
      if (read_go) begin
        read_beat <= read_beat + 5'd1;
      end
    end
    writeback_done_slot <= done_id[2:0];
  end

  // CLOCK ENABLE
  assign gate_enable_next = fabric_reset || start_request || start_fill || start_writeback
                         || |fill_phase || |writeback_active || read_active || |read_flight
                         || part_end || writeback_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_enable_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!fill_pop || fill_on_bus[fill_slot]);
      assert (!fill_pop || fill_last == (fill_beat_now == 4'd15));
      assert (!evict_valid || evict_ready || fabric_reset);
      assert (!(done_valid && done_ready) || (!done_id[3] && writeback_active[done_id[2:0]]));
    end
  end

endmodule
