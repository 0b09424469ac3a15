// Tag and hazard unit: tile lookup, issue decision at S1, slot states and overflow blocks.
module tag_unit
  import corinna_zc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // S0
  input  logic                                   push,
  input  logic                                   push_entry,
  input  logic [TILE_WIDTH-1:0]                  push_tile,
  input  logic                                   occupied_next,
  input  logic                                   head_entry,
  input  logic                                   head_valid,
  input  logic [LINK_WIDTH-1:0]                  head_data,
  input  logic                                   head_single_depth,
  input  logic                                   behind_valid,
  input  logic [LINK_WIDTH-1:0]                  behind_data,
  output logic                                   pop,

  // ISSUE REGISTER
  output logic                                   issue_next,
  output logic [2:0]                             issue_op,
  output logic [2:0]                             issue_slot,
  output logic [3:0]                             issue_quad,
  output logic [1:0]                             issue_block,
  output logic [LANES-1:0][95:0]                 issue_data,
  output logic [LANES-1:0][3:0]                  issue_coverage,
  output logic [7:0]                             issue_stencil_ref,
  output logic [STATE_WIDTH-1:0]                 issue_state,
  output logic [1:0]                             s3_block,
  input  logic [LANES-1:0]                       expanded_before,
  input  logic [LANES-1:0]                       expanded_after,

  // RESULTS
  output logic                                   result_issue,
  input  logic                                   result_credit,
  output logic                                   issue_result,
  output logic                                   issue_marker,
  output logic [3:0]                             issue_result_quad,
  output logic [10:0]                            issue_result_tile,

  // BUBBLES FROM THE FILL AND EVICT UNIT
  input  logic                                   bubble_valid,
  input  logic [2:0]                             bubble_op,
  input  logic [2:0]                             bubble_slot,
  input  logic [3:0]                             bubble_quad,
  input  logic [AXI_DATA_WIDTH-1:0]              bubble_data,

  // FILL AND EVICT CONTROL
  output logic                                   start_request,
  output logic                                   start_fill,
  output logic                                   start_writeback,
  output logic [2:0]                             start_slot,
  output logic                                   start_long,
  input  logic                                   fill_credit,
  input  logic                                   writeback_credit,
  input  logic                                   part_end,
  input  logic                                   part_end_keep,
  input  logic [2:0]                             part_end_slot,
  input  logic                                   fill_done,
  input  logic [2:0]                             fill_done_slot,
  input  logic [6:0]                             fill_done_count,
  input  logic                                   writeback_done,
  input  logic [2:0]                             writeback_done_slot,
  output logic [SLOTS-1:0][TILE_WIDTH-1:0]       slot_tile,
  output logic [29:0]                            surface_base
);

  typedef enum logic [2:0] {
    SLOT_INVALID,
    SLOT_FILLING,
    SLOT_CLEAN,
    SLOT_DIRTY,
    SLOT_EVICTING
  } slot_state_t;

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // FUNCTIONS
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] mask);
    lowest = mask & (~mask + 1'b1);
  endfunction

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        encode = encode | 3'(slot);
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] least_recent(input logic [SLOTS-1:0] pool,
                                                    input logic [SLOTS-1:0][SLOTS-1:0] older);
    for (int a = 0; a < SLOTS; a++) begin
      least_recent[a] = pool[a];
      for (int b = 0; b < SLOTS; b++) begin
        if (b != a && pool[b] && !older[a][b]) begin
          least_recent[a] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic [1:0] first_block(input logic [BLOCKS-1:0] mask);
    first_block = 2'd0;
    for (int block = BLOCKS - 1; block >= 0; block--) begin
      if (mask[block]) begin
        first_block = 2'(block);
      end
    end
  endfunction

  function automatic logic [2:0] count_blocks(input logic [BLOCKS-1:0] mask);
    count_blocks = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      count_blocks = count_blocks + 3'(mask[block]);
    end
  endfunction

  function automatic logic [3:0] count_slots(input logic [SLOTS-1:0] mask);
    count_slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count_slots = count_slots + 4'(mask[slot]);
    end
  endfunction

  function automatic logic [2:0] count_lanes(input logic [LANES-1:0] mask);
    count_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_lanes = count_lanes + 3'(mask[lane]);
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

  // SLOT TABLES
  slot_state_t [SLOTS-1:0]      slot_state;
  logic [SLOTS-1:0]             slot_owned;
  logic [SLOTS-1:0][1:0]        slot_block;
  logic [SLOTS-1:0][6:0]        slot_count;          // expanded pixels of the tile
  logic [SLOTS-1:0]             slot_promise;
  logic [PAIRS-1:0]             slot_order;
  logic [SLOTS-1:0][SLOTS-1:0]  older;               // older[a][b]: slot a was used before slot b
  logic [BLOCKS-1:0]            block_free;

  // CONFIGURATION
  logic [2:0]                   depth_func;
  logic                         depth_write;
  logic [2:0]                   stencil_func;
  logic [7:0]                   read_mask;
  logic [7:0]                   write_mask;
  logic [2:0]                   stencil_fail_op;
  logic [2:0]                   depth_fail_op;
  logic [2:0]                   depth_pass_op;
  logic [23:0]                  clear_depth;
  logic [7:0]                   clear_stencil;

  // CLEAR WRITER
  logic                         clear_active;
  logic [2:0]                   clear_slot;
  logic [3:0]                   clear_quad;
  logic [WORD_WIDTH-1:0]        clear_word;

  // PIPELINE SHADOW
  logic                         issue_clear_last;
  logic                         issue_expandable;
  logic                         stage3_expandable;
  logic                         stage4_expandable;
  logic [2:0]                   stage3_op;
  logic [2:0]                   stage3_slot;
  logic                         stage3_clear_last;
  logic [2:0]                   stage4_op;
  logic [2:0]                   stage4_slot;
  logic [1:0]                   stage4_block;
  logic                         stage4_clear_last;

  // PACKET DECODE
  logic [3:0]            head_select;
  logic                  head_is_quad;
  logic                  head_is_clear;
  logic                  head_is_flush;
  logic                  head_is_surface;
  logic                  head_is_setting;
  logic [TILE_WIDTH-1:0] head_tile;
  logic                  behind_is_quad;
  logic                  head_expandable;

  assign head_select = head_data[SELECT_LSB +: 4];
  assign head_is_quad = !head_data[KIND_BIT];
  assign head_is_clear = head_data[KIND_BIT] && head_select == SELECT_CLEAR;
  assign head_is_flush = head_data[KIND_BIT] && head_select == SELECT_FLUSH;
  assign head_is_surface = head_data[KIND_BIT] && head_select == SELECT_SURFACE_BASE;
  assign head_is_setting = head_data[KIND_BIT] && !head_is_clear && !head_is_flush && !head_is_surface;
  assign head_tile = head_data[TILE_LSB +: TILE_WIDTH];
  assign behind_is_quad = !behind_data[KIND_BIT];

  // Only a quad that can give a pixel a third depth needs an overflow block.
  // With depth writes off, or one depth on every covered pixel that is covered
  // on all samples, each stored depth passes or fails as a whole.
  assign head_expandable = depth_write && !head_single_depth;

  // LOOKUP
  logic [SLOTS-1:0] head_match;
  logic [SLOTS-1:0] behind_match;
  logic             allocate;
  logic [SLOTS-1:0] allocate_slot;
  logic             allocate_behind;
  logic [1:0][TILE_WIDTH-1:0] entry_tile;

  assign entry_tile[0] = head_entry ? behind_data[TILE_LSB +: TILE_WIDTH] : head_tile;
  assign entry_tile[1] = head_entry ? head_tile : behind_data[TILE_LSB +: TILE_WIDTH];

  tile_lookup u_lookup (
    .clk            (clk),
    .reset          (reset),
    .push           (push),
    .push_entry     (push_entry),
    .push_tile      (push_tile),
    .entry_tile     (entry_tile),
    .head_entry     (head_entry),
    .slot_tile      (slot_tile),
    .allocate       (allocate),
    .allocate_slot  (allocate_slot),
    .allocate_behind(allocate_behind),
    .head_match     (head_match),
    .behind_match   (behind_match)
  );

  // SLOT VECTORS
  logic [SLOTS-1:0] invalid;
  logic [SLOTS-1:0] filling;
  logic [SLOTS-1:0] clean;
  logic [SLOTS-1:0] dirty;
  logic [SLOTS-1:0] evicting;
  logic [SLOTS-1:0] usable;
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] zero_count;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      invalid[slot] = slot_state[slot] == SLOT_INVALID;
      filling[slot] = slot_state[slot] == SLOT_FILLING;
      clean[slot] = slot_state[slot] == SLOT_CLEAN;
      dirty[slot] = slot_state[slot] == SLOT_DIRTY;
      evicting[slot] = slot_state[slot] == SLOT_EVICTING;
      zero_count[slot] = slot_count[slot] == '0;
      in_flight[slot] = (issue_op == OP_QUAD && issue_slot == 3'(slot))
                     || (stage3_op == OP_QUAD && stage3_slot == 3'(slot))
                     || (stage4_op == OP_QUAD && stage4_slot == 3'(slot));
    end
  end

  assign usable = clean | dirty;

  // BLOCK CHOICE
  // A quad in S3 of a tile without a block names the block it would take. A
  // quad in S4 may take its block at the next edge, so it is forwarded to the
  // same tile and kept out of every other choice. Quads that cannot expand a
  // pixel take no block and are left out.
  logic              stage3_quad;
  logic              stage4_quad;
  logic              stage4_blockless;
  logic              stage3_blockless;
  logic [BLOCKS-1:0] stage4_exclude;
  logic [BLOCKS-1:0] stage3_exclude;
  logic [1:0]        keep_block;
  logic [2:0]        free_count;
  logic [3:0]        promise_count;
  logic              spare_one;
  logic              spare_two;

  assign stage3_quad = stage3_op == OP_QUAD;
  assign stage4_quad = stage4_op == OP_QUAD;
  assign stage4_blockless = stage4_quad && stage4_expandable && !slot_owned[stage4_slot];
  assign stage3_blockless = stage3_quad && stage3_expandable && !slot_owned[stage3_slot];
  assign stage4_exclude = stage4_blockless ? BLOCKS'(1) << stage4_block : '0;

  always_comb begin
    if (slot_owned[stage3_slot]) begin
      s3_block = slot_block[stage3_slot];
    end else if (stage4_blockless && stage4_slot == stage3_slot) begin
      s3_block = stage4_block;
    end else begin
      s3_block = first_block(block_free & ~stage4_exclude);
    end
  end

  assign stage3_exclude = stage3_blockless ? BLOCKS'(1) << s3_block : '0;
  assign keep_block = first_block(block_free & ~stage4_exclude & ~stage3_exclude);

  assign free_count = count_blocks(block_free);
  assign promise_count = count_slots(slot_promise);
  assign spare_one = {1'b0, free_count} > promise_count;
  assign spare_two = {1'b0, free_count} > promise_count + 4'd1;

  // S1 ISSUE
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] head_present;
  logic             head_holds_block;
  logic             all_invalid;
  logic             quad_issue;
  logic             marker_issue;
  logic             setting_pop;
  logic             surface_pop;
  logic             clear_start;
  logic [1:0]       quad_block;
  logic [2:0]       hit_slot;

  assign hit = head_match & usable;
  assign head_present = head_match & ~invalid;
  assign head_holds_block = |(hit & (slot_owned | slot_promise));
  assign all_invalid = &invalid;

  assign quad_issue = head_valid && head_is_quad && !bubble_valid && !clear_active
                   && |hit && (head_holds_block || !head_expandable || spare_one) && result_credit;
  assign marker_issue = head_valid && head_is_flush && all_invalid && result_credit;
  assign setting_pop = head_valid && head_is_setting;
  assign surface_pop = head_valid && head_is_surface && all_invalid;
  assign pop = quad_issue || marker_issue || setting_pop || surface_pop || clear_start;
  assign result_issue = quad_issue || marker_issue;
  assign issue_next = bubble_valid || clear_active || quad_issue;

  assign hit_slot = encode(hit);

  always_comb begin
    if (|(hit & slot_owned)) begin
      quad_block = slot_block[hit_slot];
    end else if (stage4_blockless && hit[stage4_slot]) begin
      quad_block = stage4_block;
    end else begin
      quad_block = 2'd0;
    end
  end

  // MISSES, CLEARS, WRITE-BACKS
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] clean_idle;
  logic [SLOTS-1:0] dirty_idle;
  logic [SLOTS-1:0] owner_idle;
  logic [SLOTS-1:0] victim_pool;
  logic [SLOTS-1:0] victim;
  logic [SLOTS-1:0] evict_pick;
  logic [SLOTS-1:0] clear_hit;
  logic [SLOTS-1:0] clear_target;
  logic [SLOTS-1:0] writeback_slot;
  logic [SLOTS-1:0] invalidate;
  logic [SLOTS-1:0] release_block;
  logic [SLOTS-1:0] drain_promise;
  logic [SLOTS-1:0] issue_touch;
  logic             flush_mode;
  logic             head_new_promise;
  logic             head_waits_block;
  logic             owner_evicting;
  logic             slot_wanted;
  logic             block_pressure;
  logic             writeback_go;
  logic             head_miss;
  logic             behind_miss;
  logic             fill_go;

  assign flush_mode = head_valid && (head_is_flush || head_is_surface);
  // The tiles of the two packets in S0 are kept out of victim choice, except
  // during a flush, which must empty every slot.
  assign busy = in_flight
              | (head_valid && (head_is_quad || head_is_clear) ? head_match : '0)
              | (behind_valid && behind_is_quad && !flush_mode ? behind_match : '0);
  assign clean_idle = clean & ~busy;
  assign dirty_idle = dirty & ~busy;
  assign owner_idle = slot_owned & usable & ~busy;
  assign victim_pool = invalid | clean_idle;
  assign victim = |invalid ? lowest(invalid) : least_recent(clean_idle, older);

  assign head_new_promise = head_valid && head_is_quad && head_expandable
                         && |(hit & ~slot_owned & ~slot_promise);
  assign head_waits_block = head_valid && head_is_quad && !spare_one
                         && (head_new_promise || !(|head_present));
  assign owner_evicting = |(slot_owned & evicting);

  // A dirty tile is written back only for a packet that waits for a slot: the
  // head's miss, the look-ahead miss behind it, or a clear of an uncached tile.
  // Writing back ahead of need would turn the next hits on that tile into misses.
  assign slot_wanted = !(|victim_pool) && head_valid
                    && ((head_is_quad && !(|head_present))
                        || (head_is_quad && behind_valid && behind_is_quad
                            && !(|(behind_match & ~invalid)))
                        || (head_is_clear && !(|head_present)));

  // With every block owned and a quad or fill waiting for one, the least
  // recently used owner is written back, or dropped when clean.
  assign block_pressure = !flush_mode && free_count == '0 && head_waits_block && !owner_evicting;
  assign evict_pick = least_recent(block_pressure ? owner_idle : dirty_idle, older);

  always_comb begin
    if (block_pressure) begin
      writeback_go = writeback_credit && |(evict_pick & dirty);
      invalidate = evict_pick & clean;
    end else begin
      writeback_go = writeback_credit && |dirty_idle && (flush_mode || slot_wanted);
      invalidate = flush_mode ? clean_idle : '0;
    end
  end

  assign writeback_slot = writeback_go ? evict_pick : '0;

  assign clear_hit = head_present;
  assign clear_target = |clear_hit ? clear_hit : victim;
  assign clear_start = head_valid && head_is_clear && !clear_active
                    && (|clear_hit ? |(clear_hit & usable & ~in_flight) : |victim_pool);

  assign head_miss = head_valid && head_is_quad && !(|head_present)
                  && |victim_pool && fill_credit && spare_one;
  assign behind_miss = head_valid && head_is_quad && |head_present
                    && behind_valid && behind_is_quad && !(|(behind_match & ~invalid))
                    && |victim_pool && fill_credit && (spare_two || (spare_one && !head_new_promise));
  assign fill_go = head_miss || behind_miss;

  assign allocate = fill_go || (clear_start && !(|clear_hit));
  assign allocate_slot = victim;
  assign allocate_behind = behind_miss;
  assign start_request = fill_go || writeback_go;

  // BLOCK RETURN
  // A block goes back once its tile has no expanded pixel and no quad in
  // flight, but not while the head is issuing to that tile on its strength.
  assign issue_touch = quad_issue ? hit : '0;
  assign release_block = slot_owned & zero_count & ~in_flight & usable
                       & ~(head_valid && head_is_quad ? head_match : '0);
  assign drain_promise = slot_promise & ~in_flight & ~filling & ~issue_touch;

  // RECENCY
  // One bit for each pair of slots tells which was used first. The issued hit
  // is applied before a new allocation in the same cycle.
  logic [SLOTS-1:0]              allocate_touch;
  logic [PAIRS-1:0]              slot_order_next;

  assign allocate_touch = (allocate ? allocate_slot : '0) | (clear_start ? clear_target : '0);

  for (genvar a = 0; a < SLOTS; a++) begin : g_order_row
    for (genvar b = 0; b < SLOTS; b++) begin : g_order_column
      if (a < b) begin : g_pair
        localparam int INDEX = a * SLOTS - a * (a + 1) / 2 + (b - a - 1);
        assign older[a][b] = slot_order[INDEX];
        always_comb begin
          if (allocate_touch[a]) begin
            slot_order_next[INDEX] = 1'b0;
          end else if (allocate_touch[b]) begin
            slot_order_next[INDEX] = 1'b1;
          end else if (issue_touch[a]) begin
            slot_order_next[INDEX] = 1'b0;
          end else if (issue_touch[b]) begin
            slot_order_next[INDEX] = 1'b1;
          end else begin
            slot_order_next[INDEX] = slot_order[INDEX];
          end
        end
      end else if (a > b) begin : g_mirror
        localparam int INDEX = b * SLOTS - b * (b + 1) / 2 + (a - b - 1);
        assign older[a][b] = !slot_order[INDEX];
      end else begin : g_self
        assign older[a][b] = 1'b0;
      end
    end
  end

  // SLOT UPDATE
  logic [LANES-1:0] newly_expanded;
  logic [LANES-1:0] newly_compressed;
  logic             commit_take;
  logic [6:0]       commit_count;
  logic             head_covers;

  assign newly_expanded = expanded_after & ~expanded_before;
  assign newly_compressed = expanded_before & ~expanded_after;
  assign commit_take = stage4_blockless && |expanded_after;
  assign commit_count = slot_count[stage4_slot] + 7'(count_lanes(newly_expanded))
                      - 7'(count_lanes(newly_compressed));
  assign head_covers = |head_data[COVERAGE_LSB +: 16];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_INVALID;
      end
      slot_owned <= '0;
      slot_promise <= '0;
      slot_order <= '1;
      block_free <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        // states
        if (issue_touch[slot] && head_covers) begin
          slot_state[slot] <= SLOT_DIRTY;
        end
        if (allocate && allocate_slot[slot] && fill_go) begin
          slot_state[slot] <= SLOT_FILLING;
        end
        if (clear_start && clear_target[slot]) begin
          slot_state[slot] <= SLOT_FILLING;
        end
        if (writeback_slot[slot]) begin
          slot_state[slot] <= SLOT_EVICTING;
        end
        if (invalidate[slot] || (writeback_done && writeback_done_slot == 3'(slot))) begin
          slot_state[slot] <= SLOT_INVALID;
        end
        if (fill_done && fill_done_slot == 3'(slot)) begin
          slot_state[slot] <= SLOT_CLEAN;
        end
        if (stage4_clear_last && stage4_slot == 3'(slot)) begin
          slot_state[slot] <= SLOT_DIRTY;
        end

        // promises
        if (issue_touch[slot] && !slot_owned[slot] && head_expandable) begin
          slot_promise[slot] <= 1'b1;
        end
        if (drain_promise[slot]) begin
          slot_promise[slot] <= 1'b0;
        end
        if (allocate && allocate_slot[slot]) begin
          slot_promise[slot] <= fill_go;
        end
        if (clear_start && clear_target[slot]) begin
          slot_promise[slot] <= 1'b0;
        end
        if (part_end && part_end_slot == 3'(slot)) begin
          slot_promise[slot] <= 1'b0;
        end
        if (commit_take && stage4_slot == 3'(slot)) begin
          slot_promise[slot] <= 1'b0;
        end

        // block ownership
        if (release_block[slot] || invalidate[slot]
            || (writeback_done && writeback_done_slot == 3'(slot))
            || (allocate && allocate_slot[slot])
            || (clear_start && clear_target[slot])) begin
          slot_owned[slot] <= 1'b0;
        end
        if (part_end && part_end_keep && part_end_slot == 3'(slot)) begin
          slot_owned[slot] <= 1'b1;
        end
        if (commit_take && stage4_slot == 3'(slot)) begin
          slot_owned[slot] <= 1'b1;
        end
      end

      // free list
      for (int block = 0; block < BLOCKS; block++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_owned[slot] && slot_block[slot] == 2'(block)
              && (release_block[slot] || invalidate[slot]
                  || (writeback_done && writeback_done_slot == 3'(slot))
                  || (allocate && allocate_slot[slot])
                  || (clear_start && clear_target[slot]))) begin
            block_free[block] <= 1'b1;
          end
        end
        if (part_end && part_end_keep && keep_block == 2'(block)) begin
          block_free[block] <= 1'b0;
        end
        if (commit_take && stage4_block == 2'(block)) begin
          block_free[block] <= 1'b0;
        end
      end

      slot_order <= slot_order_next;
    end
  end

  // Tile, block and count are data and need no reset.
  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && allocate_slot[slot]) begin
        slot_tile[slot] <= allocate_behind ? behind_data[TILE_LSB +: TILE_WIDTH] : head_tile;
      end
      if (part_end && part_end_keep && part_end_slot == 3'(slot)) begin
        slot_block[slot] <= keep_block;
      end
      if (commit_take && stage4_slot == 3'(slot)) begin
        slot_block[slot] <= stage4_block;
      end
      if (stage4_quad && stage4_slot == 3'(slot)) begin
        slot_count[slot] <= commit_count;
      end
      if (fill_done && fill_done_slot == 3'(slot)) begin
        slot_count[slot] <= fill_done_count;
      end
      if (clear_start && clear_target[slot]) begin
        slot_count[slot] <= '0;
      end
    end
  end

  // START OF FILLS AND WRITE-BACKS
  logic [2:0] writeback_index;

  assign writeback_index = encode(evict_pick);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_fill <= 1'b0;
      start_writeback <= 1'b0;
    end else begin
      start_fill <= fill_go;
      start_writeback <= writeback_go;
    end
  end

  // Slot and length are loaded on every cycle that could start a write-back,
  // to keep the start decision off their paths.
  always_ff @(posedge gated_clk) begin
    if (!fill_go) begin
      start_slot <= writeback_index;
      start_long <= slot_owned[writeback_index] && !release_block[writeback_index];
    end else begin
      start_slot <= encode(victim);
    end
  end

  // CLEAR WRITER
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (clear_active && !bubble_valid && clear_quad == 4'd15) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_start) begin
      clear_slot <= encode(clear_target);
      clear_quad <= '0;
      clear_word <= '0;
      clear_word[RECORD_DEPTH_A +: DEPTH_WIDTH] <= clear_depth;
      clear_word[RECORD_DEPTH_B +: DEPTH_WIDTH] <= clear_depth;
      clear_word[RECORD_STENCIL +: 8] <= clear_stencil;
    end else if (clear_active && !bubble_valid) begin
      clear_quad <= clear_quad + 4'd1;
    end
  end

  // ISSUE REGISTER
  logic [2:0] issue_op_next;

  always_comb begin
    if (bubble_valid) begin
      issue_op_next = bubble_op;
    end else if (clear_active) begin
      issue_op_next = OP_WRITE_RECORD;
    end else if (quad_issue) begin
      issue_op_next = OP_QUAD;
    end else begin
      issue_op_next = OP_NONE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_op <= OP_NONE;
      issue_clear_last <= 1'b0;
      issue_result <= 1'b0;
      issue_marker <= 1'b0;
    end else begin
      issue_op <= issue_op_next;
      issue_clear_last <= !bubble_valid && clear_active && clear_quad == 4'd15;
      issue_result <= result_issue;
      issue_marker <= marker_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_next) begin
      if (bubble_valid) begin
        issue_slot <= bubble_slot;
        issue_quad <= bubble_quad;
        issue_block <= slot_block[bubble_slot];
      end else if (clear_active) begin
        issue_slot <= clear_slot;
        issue_quad <= clear_quad;
      end else begin
        issue_slot <= hit_slot;
        issue_quad <= head_data[QUAD_LSB +: 4];
        issue_block <= quad_block;
      end
      issue_expandable <= head_expandable;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bubble_valid) begin
          issue_data[lane] <= {32'd0, bubble_data[WORD_WIDTH * lane +: WORD_WIDTH]};
        end else if (clear_active) begin
          issue_data[lane] <= {32'd0, clear_word};
        end else begin
          issue_data[lane] <= head_data[DEPTH_LSB + 4 * DEPTH_WIDTH * lane +: 4 * DEPTH_WIDTH];
        end
        issue_coverage[lane] <= head_data[COVERAGE_LSB + 4 * lane +: 4];
      end
      issue_stencil_ref <= head_data[REF_LSB +: 8];
      issue_state <= {depth_pass_op, depth_fail_op, stencil_fail_op, write_mask, read_mask,
                      stencil_func, depth_write, depth_func};
    end
    if (result_issue) begin
      issue_result_quad <= marker_issue ? 4'd0 : head_data[QUAD_LSB +: 4];
      issue_result_tile <= marker_issue ? 11'd0 : head_tile[10:0];
    end
  end

  // PIPELINE SHADOW
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_op <= OP_NONE;
      stage4_op <= OP_NONE;
      stage3_clear_last <= 1'b0;
      stage4_clear_last <= 1'b0;
    end else begin
      stage3_op <= issue_op;
      stage4_op <= stage3_op;
      stage3_clear_last <= issue_clear_last;
      stage4_clear_last <= stage3_clear_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage3_slot <= issue_slot;
    stage4_slot <= stage3_slot;
    stage4_block <= s3_block;
    stage3_expandable <= issue_expandable;
    stage4_expandable <= stage3_expandable;
  end

  // CONFIGURATION
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      depth_func <= FUNC_ALWAYS;
      depth_write <= 1'b1;
      stencil_func <= FUNC_ALWAYS;
      read_mask <= 8'hff;
      write_mask <= 8'hff;
      stencil_fail_op <= STENCIL_KEEP;
      depth_fail_op <= STENCIL_KEEP;
      depth_pass_op <= STENCIL_KEEP;
      clear_depth <= 24'hff_ffff;
      clear_stencil <= 8'd0;
      surface_base <= '0;
    end else if (setting_pop || surface_pop) begin
      case (head_select)
        SELECT_DEPTH_STATE: begin
          depth_func <= head_data[PAYLOAD_LSB +: 3];
          depth_write <= head_data[PAYLOAD_LSB + 3];
        end
        SELECT_STENCIL_STATE: begin
          stencil_func <= head_data[PAYLOAD_LSB +: 3];
          read_mask <= head_data[PAYLOAD_LSB + 3 +: 8];
          write_mask <= head_data[PAYLOAD_LSB + 11 +: 8];
          stencil_fail_op <= head_data[PAYLOAD_LSB + 19 +: 3];
          depth_fail_op <= head_data[PAYLOAD_LSB + 22 +: 3];
          depth_pass_op <= head_data[PAYLOAD_LSB + 25 +: 3];
        end
        SELECT_CLEAR_VALUE: begin
          clear_depth <= head_data[PAYLOAD_LSB +: 24];
          clear_stencil <= head_data[PAYLOAD_LSB + 24 +: 8];
        end
        SELECT_SURFACE_BASE: begin
          surface_base <= head_data[PAYLOAD_LSB +: 30];
        end
        default: begin
        end
      endcase
    end
  end

  // CLOCK ENABLE
  assign gate_enable_next = occupied_next || head_valid || issue_next || issue_op != OP_NONE
                         || stage3_op != OP_NONE || stage4_op != OP_NONE || clear_active
                         || |(filling | evicting);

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
      assert ({1'b0, free_count} >= promise_count);
      assert ((head_present & (head_present - 1'b1)) == '0);
      assert (!(commit_take && !(|(block_free & (BLOCKS'(1) << stage4_block)))));
      assert (!(part_end && part_end_keep && !(|(block_free & ~stage4_exclude & ~stage3_exclude))));
      assert (!(fill_go && writeback_go));
      assert (!(stage4_quad && !stage4_expandable && |newly_expanded));
    end
  end

endmodule
