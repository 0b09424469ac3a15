package bench_common;

  // RUN STATUS
  int errors = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  int core_resets = 0;                  // assertions of core_rst_n seen so far
  int fabric_resets = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL core cycle %0d fabric cycle %0d: %s", core_cycle, fabric_cycle, message);
    $error("%s", message);
  endfunction

  // RANDOM STREAMS
  class random_stream;
    longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ (64'(stream) << 32);
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value = next() >> 20;
      if (limit == 0)
        return 0;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    function logic [439:0] packet();
      logic [447:0] value;
      for (int i = 0; i < 7; i++)
        value[64*i +: 64] = next();
      return value[439:0];
    endfunction
  endclass

  int unsigned run_seed = 1;
  bit trace = 0;                        // +trace prints every AXI transfer
  realtime core_period = 1.0;

  // LINK AND RESULT TRAFFIC
  logic [439:0] link_packets [$];       // head is the packet on offer
  longint link_accepted = 0;
  longint results_taken = 0;
  int last_latency = -1;

  // MEMORY BEHAVIOUR
  int aw_ready_percent = 100;
  int ar_ready_percent = 100;
  int w_ready_percent = 100;
  int w_stall_percent = 0;              // chance a cycle starts a long wready stall
  int w_stall_cycles = 0;
  int ar_stall_percent = 0;
  int ar_stall_cycles = 0;
  int read_latency_min = 2;
  int read_latency_max = 6;
  int r_gap_percent = 0;
  bit read_interleave = 1;
  int write_latency_max = 4;
  int error_response_percent = 5;
  bit hold_last_record = 0;             // last record beat of held_tile waits while set
  logic [29:0] held_tile = '0;
  int b_hold_cycles = 0;                // B of b_hold_tile waits this long after its last W beat
  logic [29:0] b_hold_tile = '0;
  longint b_hold_written = -1;          // fabric cycle of the last W beat of b_hold_tile

  // RESULT AND LINK BEHAVIOUR
  int blend_ready_percent = 100;
  int blend_pause_percent = 0;
  int blend_pause_cycles = 0;
  bit blend_hold_low = 0;
  int link_gap_percent = 0;
  bit link_noise = 1;                   // random data on an idle link

  // L2 IMAGE
  logic [255:0] l2_beats [longint];

  function automatic longint beat_index(logic [29:0] tile, int beat);
    return (longint'(tile) << 5) + longint'(beat);
  endfunction

  function automatic logic [255:0] l2_read(longint index);
    if (l2_beats.exists(index))
      return l2_beats[index];
    return '0;
  endfunction

  function automatic void l2_write(longint index, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] word = l2_read(index);
    for (int i = 0; i < 32; i++)
      if (strobe[i])
        word[8*i +: 8] = data[8*i +: 8];
    l2_beats[index] = word;
  endfunction

  // MEMORY STATUS
  int reads_open = 0;
  int writes_open = 0;                  // write bursts offered, accepted or waiting for B
  int requests_waiting = 0;

  function automatic bit memory_idle();
    return reads_open == 0 && writes_open == 0 && requests_waiting == 0;
  endfunction

endpackage
