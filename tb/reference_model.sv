package reference_model;
  import bench_common::*;

  // {stencil, depth of sample 3, 2, 1, 0}
  typedef logic [103:0] pixel_state;

  typedef struct {
    logic [31:0] data;
    longint accepted_cycle;
    longint number;
    longint tile;
    bit covered;
  } expected_result;

  localparam int INIT_UNIFORM = 0;
  localparam int INIT_MIXED = 1;
  localparam int INIT_EXPANDED = 2;

  class cache_model;

    // TEST STATE
    logic [2:0] depth_func;
    logic depth_write;
    logic [2:0] stencil_func;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
    logic [2:0] stencil_fail_op;
    logic [2:0] depth_fail_op;
    logic [2:0] depth_pass_op;
    logic [23:0] clear_depth;
    logic [7:0] clear_stencil;
    logic [29:0] surface_base;

    // TILES
    pixel_state pixels [longint];         // key {tile, quad, pixel}
    bit tiles [longint];                  // tiles whose L2 image is known
    longint modified_by [longint];        // tile to the last packet that wrote it
    bit reinit_pending [longint];         // tiles lost by a core reset
    longint packet_sequence = 0;
    longint tile_slot [longint];          // tile to the slot of its last fill, from ARID
    bit touched [longint];                // tile written by a quad or clear since its last fill
    longint cleared_at [longint];         // tile to the packet that last cleared it

    // RESULTS
    expected_result expected [$];
    int flushes_pending = 0;
    longint flush_sequence [$];
    pixel_state snapshot [longint];       // pixel values as of the oldest pending flush

    // STIMULUS COVERAGE
    int seen_depth_func [8];
    int seen_stencil_func [8];
    int seen_stencil_op [8];
    int seen_partial_pixels = 0;
    int seen_write_disabled = 0;
    int expansions = 0;
    int merges = 0;
    int clears = 0;
    int flushes = 0;
    int base_changes = 0;
    longint quads_accepted = 0;

    function new();
      reset_state();
    endfunction

    // TEST STATE RESET
    function void reset_state();
      depth_func = 3'd7;
      depth_write = 1'b1;
      stencil_func = 3'd7;
      read_mask = 8'hff;
      write_mask = 8'hff;
      stencil_fail_op = 3'd0;
      depth_fail_op = 3'd0;
      depth_pass_op = 3'd0;
      clear_depth = 24'hff_ffff;
      clear_stencil = 8'h00;
      surface_base = 30'd0;
    endfunction

    static function longint pixel_key(logic [29:0] tile, logic [3:0] quad, int pixel);
      return (longint'(tile) << 6) | (longint'(quad) << 2) | longint'(pixel);
    endfunction

    function logic [29:0] l2_tile(logic [23:0] tile);
      return surface_base + {6'd0, tile};
    endfunction

    // COMPARE AND STENCIL OPERATIONS
    static function bit compare(logic [2:0] func, logic [23:0] incoming, logic [23:0] stored);
      case (func)
        3'd0: return 1'b0;
        3'd1: return incoming < stored;
        3'd2: return incoming == stored;
        3'd3: return incoming <= stored;
        3'd4: return incoming > stored;
        3'd5: return incoming != stored;
        3'd6: return incoming >= stored;
        default: return 1'b1;
      endcase
    endfunction

    static function logic [7:0] stencil_operation(logic [2:0] op, logic [7:0] stencil, logic [7:0] reference);
      case (op)
        3'd0: return stencil;
        3'd1: return 8'd0;
        3'd2: return reference;
        3'd3: return stencil == 8'hff ? 8'hff : stencil + 8'd1;
        3'd4: return stencil == 8'h00 ? 8'h00 : stencil - 8'd1;
        3'd5: return ~stencil;
        3'd6: return stencil + 8'd1;
        default: return stencil - 8'd1;
      endcase
    endfunction

    // CANONICAL RECORD
    // Returns {overflow word, record word}. The overflow word matters only when expanded is set.
    static function logic [127:0] encode_pixel(pixel_state pixel);
      logic [23:0] depth [4];
      logic [23:0] unique_depth [4];
      logic [1:0] index [4];
      int count = 1;
      logic [63:0] record = '0;
      logic [63:0] overflow = '0;

      for (int s = 0; s < 4; s++)
        depth[s] = pixel[24*s +: 24];
      unique_depth[0] = depth[0];
      index[0] = 2'd0;
      for (int s = 1; s < 4; s++) begin
        int found = -1;
        for (int t = s - 1; t >= 0; t--)
          if (depth[t] == depth[s])
            found = t;
        if (found >= 0) begin
          index[s] = index[found];
        end else begin
          index[s] = 2'(count);
          unique_depth[count] = depth[s];
          count++;
        end
      end
      for (int u = count; u < 4; u++)
        unique_depth[u] = (u == 1) ? unique_depth[0] : unique_depth[2];

      record[23:0] = unique_depth[0];
      record[47:24] = unique_depth[1];
      record[55:48] = pixel[96 +: 8];
      for (int s = 0; s < 4; s++) begin
        record[56 + s] = index[s][0];
        overflow[48 + s] = index[s][1];
      end
      record[60] = count > 2;
      if (count > 2) begin
        overflow[23:0] = unique_depth[2];
        overflow[47:24] = unique_depth[3];
      end
      return {overflow, record};
    endfunction

    static function pixel_state decode_pixel(logic [63:0] record, logic [63:0] overflow);
      logic [23:0] depth [4];
      pixel_state pixel;
      depth[0] = record[23:0];
      depth[1] = record[47:24];
      depth[2] = overflow[23:0];
      depth[3] = overflow[47:24];
      for (int s = 0; s < 4; s++) begin
        logic [1:0] index = {record[60] & overflow[48 + s], record[56 + s]};
        pixel[24*s +: 24] = depth[index];
      end
      pixel[96 +: 8] = record[55:48];
      return pixel;
    endfunction

    // A word is canonical when decoding and encoding again gives it back.
    static function bit is_canonical(logic [63:0] record, logic [63:0] overflow, bit with_overflow);
      logic [127:0] again = encode_pixel(decode_pixel(record, with_overflow ? overflow : 64'd0));
      if (again[63:0] !== record)
        return 1'b0;
      if (record[60] && with_overflow && again[127:64] !== overflow)
        return 1'b0;
      return 1'b1;
    endfunction

    static function int unique_depths(pixel_state pixel);
      logic [127:0] word = encode_pixel(pixel);
      logic [3:0] index_hi = word[64 + 48 +: 4];
      logic [3:0] index_lo = word[56 +: 4];
      int highest = 0;
      for (int s = 0; s < 4; s++)
        if (int'({index_hi[s], index_lo[s]}) > highest)
          highest = int'({index_hi[s], index_lo[s]});
      return highest + 1;
    endfunction

    // TILE IMAGES
    function void write_tile_l2(logic [29:0] tile, random_stream random);
      for (int quad = 0; quad < 16; quad++) begin
        logic [255:0] records;
        logic [255:0] overflows = random.beat();
        for (int pixel = 0; pixel < 4; pixel++) begin
          logic [127:0] word = encode_pixel(pixels[pixel_key(tile, 4'(quad), pixel)]);
          records[64*pixel +: 64] = word[63:0];
          if (word[60])
            overflows[64*pixel +: 64] = word[127:64];
        end
        l2_write(beat_index(tile, quad), records, '1);
        l2_write(beat_index(tile, 16 + quad), overflows, '1);
      end
    endfunction

    static function pixel_state random_pixel(int mode, random_stream random);
      pixel_state pixel;
      logic [23:0] depth = 24'(random.next());
      int kind = random.below(100);
      for (int s = 0; s < 4; s++)
        pixel[24*s +: 24] = depth;
      if (mode == INIT_MIXED && kind < 25 || mode == INIT_EXPANDED && kind < 10)
        pixel[24*random.below(4) +: 24] = depth + 24'(random.range(1, 9));
      else if (mode == INIT_MIXED && kind < 35 || mode == INIT_EXPANDED && kind < 60)
        for (int s = 1; s < 4; s++)
          pixel[24*s +: 24] = depth + 24'(random.below(3) * s);
      else if (mode == INIT_EXPANDED)
        for (int s = 1; s < 4; s++)
          pixel[24*s +: 24] = depth + 24'(s * random.range(1, 300));
      pixel[96 +: 8] = 8'(random.next());
      return pixel;
    endfunction

    function void install_tile(logic [29:0] tile, int mode, random_stream random);
      for (int quad = 0; quad < 16; quad++)
        for (int pixel = 0; pixel < 4; pixel++)
          pixels[pixel_key(tile, 4'(quad), pixel)] = random_pixel(mode, random);
      tiles[tile] = 1'b1;
      if (reinit_pending.exists(tile))
        reinit_pending.delete(tile);
      write_tile_l2(tile, random);
    endfunction

    function bit tile_has_expanded(logic [29:0] tile);
      for (int quad = 0; quad < 16; quad++)
        for (int pixel = 0; pixel < 4; pixel++)
          if (unique_depths(pixels[pixel_key(tile, 4'(quad), pixel)]) > 2)
            return 1'b1;
      return 1'b0;
    endfunction

    // Stimulus may be drawn for a tile that a packet still in the queue will
    // clear or fill, so a pixel the model does not hold yet reads as zero, in
    // two-state and four-state simulators alike.
    function pixel_state known_pixel(logic [29:0] tile, logic [3:0] quad, int pixel);
      longint key = pixel_key(tile, quad, pixel);
      if (!pixels.exists(key))
        return '0;
      return pixels[key];
    endfunction

    function logic [23:0] stored_depth(logic [29:0] tile, logic [3:0] quad, int pixel, int sample);
      pixel_state value = known_pixel(tile, quad, pixel);
      return value[24*sample +: 24];
    endfunction

    function logic [7:0] stored_stencil(logic [29:0] tile, logic [3:0] quad, int pixel);
      pixel_state value = known_pixel(tile, quad, pixel);
      return value[96 +: 8];
    endfunction

    // PACKET EFFECTS
    function void write_pixel(longint key, pixel_state value);
      if (flushes_pending > 0 && !snapshot.exists(key))
        snapshot[key] = pixels[key];
      pixels[key] = value;
    endfunction

    function void mark_modified(logic [29:0] tile);
      modified_by[tile] = packet_sequence;
    endfunction

    function logic [15:0] apply_quad(logic [439:0] packet);
      logic [3:0] quad = packet[4:1];
      logic [29:0] tile = l2_tile(packet[28:5]);
      logic [7:0] reference = packet[36:29];
      logic [15:0] coverage = packet[52:37];
      logic [15:0] passed = '0;

      if (!tiles.exists(tile)) begin
        fail($sformatf("bench: quad for tile %h whose L2 image is not known", tile));
        return '0;
      end
      seen_depth_func[depth_func]++;
      seen_stencil_func[stencil_func]++;
      if (!depth_write)
        seen_write_disabled++;

      for (int pixel = 0; pixel < 4; pixel++) begin
        longint key = pixel_key(tile, quad, pixel);
        pixel_state value = pixels[key];
        logic [3:0] covered = coverage[4*pixel +: 4];
        logic [7:0] stencil = value[96 +: 8];
        bit stencil_pass;
        bit any_depth_pass = 1'b0;
        logic [3:0] depth_pass;
        logic [2:0] op;
        logic [7:0] updated;
        int depths_before;

        if (covered == 4'd0)
          continue;
        if (covered != 4'hf)
          seen_partial_pixels++;
        depths_before = unique_depths(value);
        stencil_pass = compare(stencil_func, {16'd0, reference & read_mask}, {16'd0, stencil & read_mask});
        for (int s = 0; s < 4; s++) begin
          depth_pass[s] = compare(depth_func, packet[53 + 24*(4*pixel + s) +: 24], value[24*s +: 24]);
          if (covered[s] && depth_pass[s])
            any_depth_pass = 1'b1;
        end
        op = !stencil_pass ? stencil_fail_op : any_depth_pass ? depth_pass_op : depth_fail_op;
        seen_stencil_op[op]++;
        updated = stencil_operation(op, stencil, reference);
        value[96 +: 8] = (stencil & ~write_mask) | (updated & write_mask);
        for (int s = 0; s < 4; s++) begin
          passed[4*pixel + s] = covered[s] & stencil_pass & depth_pass[s];
          if (passed[4*pixel + s] && depth_write)
            value[24*s +: 24] = packet[53 + 24*(4*pixel + s) +: 24];
        end
        if (depths_before <= 2 && unique_depths(value) > 2)
          expansions++;
        if (depths_before > 2 && unique_depths(value) <= 2)
          merges++;
        write_pixel(key, value);
      end
      if (coverage != '0) begin
        mark_modified(tile);
        touched[tile] = 1'b1;
      end
      return passed;
    endfunction

    function void apply_clear(logic [23:0] tile_address);
      logic [29:0] tile = l2_tile(tile_address);
      pixel_state value;
      for (int s = 0; s < 4; s++)
        value[24*s +: 24] = clear_depth;
      value[96 +: 8] = clear_stencil;
      for (int quad = 0; quad < 16; quad++)
        for (int pixel = 0; pixel < 4; pixel++)
          write_pixel(pixel_key(tile, 4'(quad), pixel), value);
      // A cleared tile is defined whatever L2 holds, so it no longer waits for a new image. Its slot
      // may be new and is not seen on AXI.
      tiles[tile] = 1'b1;
      if (tile_slot.exists(tile))
        tile_slot.delete(tile);
      if (reinit_pending.exists(tile))
        reinit_pending.delete(tile);
      mark_modified(tile);
      touched[tile] = 1'b1;
      cleared_at[tile] = packet_sequence;
      clears++;
    endfunction

    function void accept(logic [439:0] packet, longint cycle);
      expected_result entry;
      packet_sequence++;
      entry.accepted_cycle = cycle;
      entry.number = packet_sequence;

      if (!packet[0]) begin
        entry.tile = l2_tile(packet[28:5]);
        entry.covered = packet[52:37] != '0;
        entry.data = {1'b0, packet[15:5], packet[4:1], apply_quad(packet)};
        expected.push_back(entry);
        quads_accepted++;
        return;
      end

      case (packet[4:1])
        4'd0: begin
          depth_func = packet[7:5];
          depth_write = packet[8];
        end
        4'd1: begin
          stencil_func = packet[7:5];
          read_mask = packet[15:8];
          write_mask = packet[23:16];
          stencil_fail_op = packet[26:24];
          depth_fail_op = packet[29:27];
          depth_pass_op = packet[32:30];
        end
        4'd2: begin
          clear_depth = packet[28:5];
          clear_stencil = packet[36:29];
        end
        4'd3: begin
          surface_base = packet[34:5];
          base_changes++;
        end
        4'd4: apply_clear(packet[28:5]);
        4'd5: begin
          entry.tile = -1;
          entry.covered = 1'b0;
          entry.data = 32'h8000_0000;
          expected.push_back(entry);
          flushes_pending++;
          flush_sequence.push_back(packet_sequence);
          flushes++;
        end
        default: ;
      endcase
    endfunction

    // FLUSH ANSWER
    function void check_tile_l2(logic [29:0] tile);
      for (int quad = 0; quad < 16; quad++) begin
        logic [255:0] records = l2_read(beat_index(tile, quad));
        logic [255:0] overflows = l2_read(beat_index(tile, 16 + quad));
        for (int pixel = 0; pixel < 4; pixel++) begin
          longint key = pixel_key(tile, 4'(quad), pixel);
          pixel_state value;
          logic [127:0] word;
          if (snapshot.exists(key))
            value = snapshot[key];
          else
            value = pixels[key];
          word = encode_pixel(value);
          if (records[64*pixel +: 64] !== word[63:0])
            fail($sformatf("L2 tile %h quad %0d pixel %0d record %h, expected %h",
                           tile, quad, pixel, records[64*pixel +: 64], word[63:0]));
          else if (word[60] && overflows[64*pixel +: 64] !== word[127:64])
            fail($sformatf("L2 tile %h quad %0d pixel %0d overflow %h, expected %h",
                           tile, quad, pixel, overflows[64*pixel +: 64], word[127:64]));
        end
      end
    endfunction

    function void answer_flush();
      longint number;
      longint stale [$];
      if (flushes_pending == 0) begin
        fail("flush marker with no flush pending");
        return;
      end
      number = flush_sequence.pop_front();
      flushes_pending--;
      foreach (tiles[tile])
        check_tile_l2(30'(tile));
      foreach (modified_by[tile])
        if (modified_by[tile] < number)
          stale.push_back(tile);
      foreach (stale[i])
        modified_by.delete(stale[i]);
      if (flushes_pending == 0)
        snapshot.delete();
    endfunction

    // CORE RESET
    // Tiles written since the last answered flush may hold anything in L2, so they leave the model
    // until the bench gives them a new image.
    function void core_reset();
      reset_state();
      expected.delete();
      flushes_pending = 0;
      flush_sequence.delete();
      snapshot.delete();
      foreach (modified_by[tile]) begin
        reinit_pending[tile] = 1'b1;
        if (tiles.exists(tile))
          tiles.delete(tile);
      end
      modified_by.delete();
    endfunction

    // A write-back that was complete on W before a core reset leaves its image in L2, which must
    // match the model, so the tile stays known.
    function void keep_written_tile(logic [29:0] tile);
      check_tile_l2(tile);
      tiles[tile] = 1'b1;
      if (reinit_pending.exists(tile))
        reinit_pending.delete(tile);
    endfunction

    function void reinit_tiles(int mode, random_stream random);
      longint pending [$];
      foreach (reinit_pending[tile])
        pending.push_back(tile);
      foreach (pending[i])
        install_tile(30'(pending[i]), mode, random);
    endfunction

    // A fill starts a clean copy, unless packets taken before it still have to write it.
    function void fill_started(logic [29:0] tile);
      bit pending = cleared_at.exists(tile) && packet_sequence - cleared_at[tile] < 64;
      foreach (expected[i])
        if (expected[i].covered && expected[i].tile == longint'(tile))
          pending = 1'b1;
      touched[tile] = pending;
    endfunction

    function bit tile_usable(logic [29:0] tile);
      return !reinit_pending.exists(tile);
    endfunction

  endclass

  cache_model model = new();

endpackage
