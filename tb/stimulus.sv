package stimulus;
  import bench_common::*;
  import reference_model::*;

  localparam int DEPTH_PER_PIXEL = 0;
  localparam int DEPTH_PER_SAMPLE = 1;
  localparam int DEPTH_EXPAND = 2;
  localparam int DEPTH_NEAR = 3;
  localparam int DEPTH_MERGE = 4;
  localparam int DEPTH_SHUFFLE = 5;

  localparam int COVER_FULL = 0;
  localparam int COVER_PIXELS = 1;
  localparam int COVER_PARTIAL = 2;
  localparam int COVER_ONE_PIXEL = 3;
  localparam int COVER_ANY = 4;
  localparam int COVER_NONE = 5;

  class packet_source;
    random_stream random;

    function new(random_stream random);
      this.random = random;
    endfunction

    // PACKETS
    function logic [439:0] quad_packet(logic [23:0] tile, logic [3:0] quad, logic [7:0] reference,
                                       logic [15:0] coverage, logic [383:0] depths);
      logic [439:0] packet = '0;
      packet[4:1] = quad;
      packet[28:5] = tile;
      packet[36:29] = reference;
      packet[52:37] = coverage;
      packet[436:53] = depths;
      return packet;
    endfunction

    // Unlisted payload bits carry noise, because the block must ignore them.
    function logic [439:0] config_packet(logic [3:0] select);
      logic [439:0] packet = random.packet();
      packet[0] = 1'b1;
      packet[4:1] = select;
      return packet;
    endfunction

    function logic [439:0] depth_state(logic [2:0] func, logic write);
      logic [439:0] packet = config_packet(4'd0);
      packet[7:5] = func;
      packet[8] = write;
      return packet;
    endfunction

    function logic [439:0] stencil_state(logic [2:0] func, logic [7:0] read_mask, logic [7:0] write_mask,
                                         logic [2:0] fail_op, logic [2:0] depth_fail_op,
                                         logic [2:0] depth_pass_op);
      logic [439:0] packet = config_packet(4'd1);
      packet[7:5] = func;
      packet[15:8] = read_mask;
      packet[23:16] = write_mask;
      packet[26:24] = fail_op;
      packet[29:27] = depth_fail_op;
      packet[32:30] = depth_pass_op;
      return packet;
    endfunction

    function logic [439:0] clear_value(logic [23:0] depth, logic [7:0] stencil);
      logic [439:0] packet = config_packet(4'd2);
      packet[28:5] = depth;
      packet[36:29] = stencil;
      return packet;
    endfunction

    function logic [439:0] surface_base_packet(logic [29:0] base);
      logic [439:0] packet = config_packet(4'd3);
      packet[34:5] = base;
      return packet;
    endfunction

    function logic [439:0] clear_packet(logic [23:0] tile);
      logic [439:0] packet = config_packet(4'd4);
      packet[28:5] = tile;
      return packet;
    endfunction

    function logic [439:0] flush_packet();
      return config_packet(4'd5);
    endfunction

    function logic [439:0] random_state_packet();
      case (random.below(4))
        0: return depth_state(3'(random.below(8)), random.chance(75));
        1: return stencil_state(3'(random.below(8)), random.chance(70) ? 8'hff : 8'(random.next()),
                                random.chance(70) ? 8'hff : 8'(random.next()), 3'(random.below(8)),
                                3'(random.below(8)), 3'(random.below(8)));
        2: return clear_value(24'(random.next()), 8'(random.next()));
        default: return config_packet(4'(random.range(6, 15)));
      endcase
    endfunction

    // TILES
    function void ensure_tile(logic [23:0] tile, int mode);
      logic [29:0] index = model.l2_tile(tile);
      if (!model.tiles.exists(index))
        model.install_tile(index, mode, random);
    endfunction

    // DEPTHS AND COVERAGE
    function logic [23:0] near_depth(logic [23:0] stored);
      case (random.below(10))
        0, 1, 2: return stored;
        3: return stored + 24'd1;
        4: return stored - 24'd1;
        5: return stored + 24'(random.range(2, 5000));
        6: return stored - 24'(random.range(2, 5000));
        7: return random.chance(50) ? 24'hff_ffff : 24'h00_0000;
        default: return 24'(random.next());
      endcase
    endfunction

    function logic [15:0] make_coverage(int style);
      logic [15:0] coverage = '0;
      if (style == COVER_ANY)
        style = random.below(4);
      case (style)
        COVER_FULL: coverage = '1;
        COVER_PIXELS:
          for (int pixel = 0; pixel < 4; pixel++)
            if (random.chance(85))
              coverage[4*pixel +: 4] = 4'hf;
        COVER_PARTIAL: coverage = 16'(random.next());
        COVER_ONE_PIXEL: coverage[4*random.below(4) +: 4] = random.chance(50) ? 4'hf : 4'(random.range(1, 15));
        default: coverage = '0;
      endcase
      return coverage;
    endfunction

    function logic [439:0] make_quad(logic [23:0] tile_address, logic [3:0] quad, int depth_style,
                                     int coverage_style);
      logic [29:0] tile = model.l2_tile(tile_address);
      logic [383:0] depths;
      logic [7:0] reference = random.chance(50) ? model.stored_stencil(tile, quad, random.below(4))
                                                : 8'(random.next());

      for (int pixel = 0; pixel < 4; pixel++) begin
        logic [23:0] base = near_depth(model.stored_depth(tile, quad, pixel, random.below(4)));
        int slope = random.range(1, 200) * (random.chance(50) ? 1 : -1);
        for (int s = 0; s < 4; s++) begin
          logic [23:0] depth;
          case (depth_style)
            DEPTH_PER_PIXEL, DEPTH_MERGE: depth = base;
            DEPTH_PER_SAMPLE: depth = base + 24'(slope * s);
            DEPTH_EXPAND:
              depth = random.chance(30) ? model.stored_depth(tile, quad, pixel, s)
                                        : base + 24'(random.range(1, 4) * 7);
            DEPTH_SHUFFLE:
              depth = random.chance(80) ? model.stored_depth(tile, quad, pixel, random.below(4)) : base;
            default: depth = near_depth(model.stored_depth(tile, quad, pixel, s));
          endcase
          depths[24*(4*pixel + s) +: 24] = depth;
        end
      end
      return quad_packet(tile_address, quad, reference, make_coverage(coverage_style), depths);
    endfunction

    // EXPANSION CASES
    // Covers the given samples of one pixel with new depths, so the pixel gains unique depths.
    function logic [439:0] grow_pixel(logic [23:0] tile, logic [3:0] quad, int pixel, logic [3:0] samples,
                                      logic [23:0] depth);
      logic [383:0] depths;
      logic [15:0] coverage = '0;
      for (int i = 0; i < 16; i++)
        depths[24*i +: 24] = depth + 24'(3 * i);
      coverage[4*pixel +: 4] = samples;
      return quad_packet(tile, quad, 8'd0, coverage, depths);
    endfunction

    // Full coverage with one depth a pixel, so every pixel of the quad returns to one depth.
    function logic [439:0] flatten_quad(logic [23:0] tile, logic [3:0] quad, logic [23:0] depth);
      logic [383:0] depths;
      for (int i = 0; i < 16; i++)
        depths[24*i +: 24] = depth + 24'(i / 4);
      return quad_packet(tile, quad, 8'd0, '1, depths);
    endfunction

  endclass

endpackage
