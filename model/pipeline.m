-- SIZES
const
  SLOTS: 2;
  TILES: 2;
  QUADS: 2;                                -- pixels of one lane in a tile
  BLOCKS: 1;

type
  slot_t: 0..SLOTS - 1;
  tile_t: 0..TILES - 1;
  quad_t: 0..QUADS - 1;
  block_t: 0..BLOCKS - 1;
  count_t: 0..QUADS;
  progress_t: 0..2 * QUADS;
  flight_t: 0..5;

  op_t: enum {OP_NONE, OP_QUAD, OP_WRITE_RECORD, OP_WRITE_OVERFLOW,
              OP_READ_RECORD, OP_READ_OVERFLOW};
  slot_state_t: enum {INVALID, FILLING, VALID_CLEAN, VALID_DIRTY, EVICTING};
  packet_t: enum {NONE, QUAD_PACKET, CLEAR_PACKET, FLUSH_PACKET};

  -- A copy of one pixel. Instead of depths it holds whether it is the last
  -- write, and each write marks the older copies of its pixel old.
  pixel_t: record
    current: boolean;                      -- record word
    expanded: boolean;
    overflow_current: boolean;             -- overflow word, undefined while compressed
  end;

  record_word_t: record
    current: boolean;
    expanded: boolean;
  end;

  -- An overflow word also names its tile, so that a read from another
  -- tile's block shows.
  overflow_word_t: record
    tile: tile_t;
    current: boolean;
  end;

  stage_t: record
    op: op_t;
    slot: slot_t;
    quad: quad_t;
    block: block_t;                        -- undefined when the tile has none
    expands: boolean;                      -- quads only, the quad can expand a pixel
    pixel: pixel_t;                        -- written data, or bubble payload
    read: pixel_t;                         -- S2 only, macro outputs
    before: boolean;                       -- S3 and S4 only, expanded_before
  end;

  slot_entry_t: record
    state: slot_state_t;
    tile: tile_t;
    block: block_t;                        -- undefined when none is owned
    expanded_count: count_t;
    progress: progress_t;                  -- bubbles issued for a fill, clear or write-back
    promise: boolean;                      -- fill holds a promise
    requested: boolean;                    -- fill read issued
    clearing: boolean;
  end;

var
  -- TAG UNIT
  slots: array [slot_t] of slot_entry_t;
  recent: slot_t;                          -- most recently used slot
  head: packet_t;                          -- packet at the head of S0
  head_tile: tile_t;
  head_quad: quad_t;
  head_expands: boolean;
  issuing: 0..SLOTS;                       -- slot S1 issues a quad to, during an edge only

  -- PIPELINE REGISTERS
  issue: stage_t;                          -- loaded at E1
  s2: stage_t;                             -- loaded at E2 with the read data
  s3: stage_t;                             -- loaded at E3, drives the writes
  s4: stage_t;                             -- loaded at E4

  -- MACROS
  records: array [slot_t] of array [quad_t] of record_word_t;
  overflow: array [block_t] of array [quad_t] of overflow_word_t;

  -- REFERENCE
  last_expanded: array [tile_t] of array [quad_t] of boolean;

-- STAGE FUNCTIONS
procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.op := OP_NONE;
end;

function writes_record(var stage: stage_t): boolean;
begin
  return stage.op = OP_QUAD | stage.op = OP_WRITE_RECORD;
end;

function reads_macros(var stage: stage_t): boolean;
begin
  return stage.op = OP_QUAD | stage.op = OP_READ_RECORD | stage.op = OP_READ_OVERFLOW;
end;

function bubble_write(var stage: stage_t; s: slot_t): boolean;
begin
  return (stage.op = OP_WRITE_RECORD | stage.op = OP_WRITE_OVERFLOW) & stage.slot = s;
end;

-- The quad that S1 issues at this edge counts as in flight for every
-- decision taken at the same edge.
function quads_in_flight(s: slot_t): flight_t;
var count: flight_t;
begin
  count := 0;
  if issuing = s then count := count + 1; endif;
  if issue.op = OP_QUAD & issue.slot = s then count := count + 1; endif;
  if s2.op = OP_QUAD & s2.slot = s then count := count + 1; endif;
  if s3.op = OP_QUAD & s3.slot = s then count := count + 1; endif;
  if s4.op = OP_QUAD & s4.slot = s then count := count + 1; endif;
  return count;
end;

-- Only quads that can expand a pixel hold their tile's promise.
function expanding_in_flight(s: slot_t): flight_t;
var count: flight_t;
begin
  count := 0;
  if issuing = s & head_expands then count := count + 1; endif;
  if issue.op = OP_QUAD & issue.slot = s & issue.expands then count := count + 1; endif;
  if s2.op = OP_QUAD & s2.slot = s & s2.expands then count := count + 1; endif;
  if s3.op = OP_QUAD & s3.slot = s & s3.expands then count := count + 1; endif;
  if s4.op = OP_QUAD & s4.slot = s & s4.expands then count := count + 1; endif;
  return count;
end;

-- A bubble write lands at the edge that empties the S3 register, so a fill
-- or clear is complete once none of its writes is left ahead of S3.
function writes_ahead_of_s3(s: slot_t): boolean;
begin
  return bubble_write(issue, s) | bubble_write(s2, s);
end;

function reads_pending(s: slot_t): boolean;
begin
  return ((issue.op = OP_READ_RECORD | issue.op = OP_READ_OVERFLOW) & issue.slot = s)
       | ((s2.op = OP_READ_RECORD | s2.op = OP_READ_OVERFLOW) & s2.slot = s);
end;

-- A tile keeps its block while it has quads in flight, so the kind of
-- such a quad only limits its result. Marking it as a quad that can expand
-- adds behaviour and merges states, and the model finishes in time only
-- with it.
procedure settle_kind(var stage: stage_t);
begin
  if stage.op = OP_QUAD then
    if slots[stage.slot].state != INVALID & !isundefined(slots[stage.slot].block) then
      stage.expands := true;
    endif;
  endif;
end;

procedure make_pixel_old(var pixel: pixel_t);
begin
  pixel.current := false;
  if !isundefined(pixel.overflow_current) then
    pixel.overflow_current := false;
  endif;
end;

-- TAG FUNCTIONS
function valid(s: slot_t): boolean;
begin
  return slots[s].state = VALID_CLEAN | slots[s].state = VALID_DIRTY;
end;

function has_block(s: slot_t): boolean;
begin
  return slots[s].state != INVALID & !isundefined(slots[s].block);
end;

function idle_valid(s: slot_t): boolean;
begin
  return valid(s) & !slots[s].clearing & quads_in_flight(s) = 0;
end;

function find_slot(t: tile_t): 0..SLOTS;
begin
  for s: slot_t do
    if slots[s].state != INVALID & slots[s].tile = t then
      return s;
    endif;
  end;
  return SLOTS;
end;

function free_victim(): 0..SLOTS;
begin
  for s: slot_t do
    if slots[s].state = INVALID then return s; endif;
  end;
  for s: slot_t do
    if s != recent & slots[s].state = VALID_CLEAN & idle_valid(s) then return s; endif;
  end;
  for s: slot_t do
    if slots[s].state = VALID_CLEAN & idle_valid(s) then return s; endif;
  end;
  return SLOTS;
end;

function dirty_victim(): 0..SLOTS;
begin
  for s: slot_t do
    if s != recent & slots[s].state = VALID_DIRTY & idle_valid(s) then return s; endif;
  end;
  for s: slot_t do
    if slots[s].state = VALID_DIRTY & idle_valid(s) then return s; endif;
  end;
  return SLOTS;
end;

function owner_victim(): 0..SLOTS;
begin
  for s: slot_t do
    if s != recent & has_block(s) & idle_valid(s) then return s; endif;
  end;
  for s: slot_t do
    if has_block(s) & idle_valid(s) then return s; endif;
  end;
  return SLOTS;
end;

function tile_expanded(t: tile_t): count_t;
var count: count_t;
begin
  count := 0;
  for q: quad_t do
    if last_expanded[t][q] then count := count + 1; endif;
  end;
  return count;
end;

function fill_writes_left(s: slot_t): boolean;
begin
  return slots[s].state = FILLING & slots[s].requested
       & (slots[s].progress < QUADS
          | (tile_expanded(slots[s].tile) > 0 & slots[s].progress < 2 * QUADS));
end;

function answerable(e: slot_t): boolean;
begin
  return slots[e].state = EVICTING
       & slots[e].progress = (has_block(e) ? 2 * QUADS : QUADS)
       & !reads_pending(e);
end;

-- BLOCK FUNCTIONS
function owned(b: block_t): boolean;
begin
  return exists s: slot_t do has_block(s) & slots[s].block = b end;
end;

-- The quad in the S3 register allocates when it expands a pixel of a tile
-- that owns no block. The allocation is committed at the next edge.
function allocating(): boolean;
begin
  return s3.op = OP_QUAD & s3.expands & s3.pixel.expanded & !has_block(s3.slot);
end;

function first_free(): block_t;
begin
  for b: block_t do
    if !owned(b) then
      return b;
    endif;
  end;
  error "S3 found the free list empty";
end;

function free_blocks(): 0..BLOCKS;
var count: 0..BLOCKS;
begin
  count := 0;
  for b: block_t do
    if !owned(b) then count := count + 1; endif;
  end;
  return count;
end;

-- A block-less tile with quads in flight that can expand holds one promise,
-- and so does a fill that has issued its read and not yet seen its records.
function promises(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if slots[s].state != INVALID & !has_block(s) then
      if (slots[s].state = FILLING & slots[s].promise)
         | (slots[s].state != FILLING & expanding_in_flight(s) > 0) then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function spare_block(): boolean;
begin
  return free_blocks() > promises();
end;

-- A quad that can expand a pixel of a tile without a block issues only
-- against a spare block, unless its tile already holds a promise.
function quad_can_issue(s: slot_t): boolean;
begin
  return valid(s) & !slots[s].clearing
       & (!head_expands | has_block(s) | expanding_in_flight(s) > 0 | spare_block());
end;

function waits_for_block(): boolean;
var s: 0..SLOTS;
begin
  if free_blocks() > 0 then
    return false;
  endif;
  if head = QUAD_PACKET & head_expands then
    s := find_slot(head_tile);
    if s < SLOTS then
      if valid(s) & !slots[s].clearing & !has_block(s) & expanding_in_flight(s) = 0 then
        return true;
      endif;
    endif;
  endif;
  return exists f: slot_t do slots[f].state = FILLING & !slots[f].requested end;
end;

procedure drop_slot(s: slot_t);
begin
  if !isundefined(slots[s].block) then
    for q: quad_t do
      undefine overflow[slots[s].block][q];
    end;
  endif;
  undefine slots[s];
  slots[s].state := INVALID;
  for q: quad_t do
    undefine records[s][q];
  end;
end;

procedure start_slot(s: slot_t; state: slot_state_t; t: tile_t);
begin
  drop_slot(s);
  slots[s].state := state;
  slots[s].tile := t;
  slots[s].expanded_count := 0;
  slots[s].progress := 0;
  slots[s].promise := false;
  slots[s].requested := false;
  slots[s].clearing := false;
end;

-- INPUT CHOICES
function input_useful(kind: packet_t; t: tile_t; q: quad_t; grow: boolean): boolean;
begin
  switch kind
  case NONE, FLUSH_PACKET:
    return t = 0 & q = 0 & !grow;
  case CLEAR_PACKET:
    return q = 0 & !grow;
  else
    -- Only the last pixel of a tile takes quads that cannot expand, to keep
    -- the run short. Such a quad still meets one that can expand on its own
    -- pixel and on the other one.
    return grow | q = QUADS - 1;
  endswitch;
end;

-- While the head packet cannot leave S0, the next packet is not looked at,
-- so one choice of it is enough.
function head_may_leave(beat: boolean): boolean;
var s: 0..SLOTS;
begin
  if head = NONE | head = FLUSH_PACKET then
    return true;
  endif;
  if beat
     | (exists c: slot_t do valid(c) & slots[c].clearing & slots[c].progress < QUADS end)
     | (exists e: slot_t do slots[e].state = EVICTING
                            & slots[e].progress < (has_block(e) ? 2 * QUADS : QUADS) end) then
    return false;
  endif;
  if head = CLEAR_PACKET then
    return true;
  endif;
  s := find_slot(head_tile);
  return s < SLOTS & quad_can_issue(s);
end;

-- The tag unit also starts the miss of the quad behind the head in S0 while
-- the head waits for its own fill. The model lets that quad name any tile.
function lookahead_useful(ahead: 0..TILES): boolean;
var s: 0..SLOTS;
begin
  if ahead = TILES then
    return true;
  endif;
  if head != QUAD_PACKET | find_slot(ahead) < SLOTS then
    return false;
  endif;
  s := find_slot(head_tile);
  return s < SLOTS & slots[s].state = FILLING;
end;

-- A quad that cannot expand keeps a compressed pixel compressed, and may
-- keep an expanded one or compress it.
ruleset kind: packet_t; t: tile_t; q: quad_t; grow: boolean; ahead: 0..TILES;
        expand: boolean; beat: boolean do
  rule "clock edge"
    input_useful(kind, t, q, grow) & lookahead_useful(ahead)
    & (kind = NONE | head_may_leave(beat))
    & (!expand
       | (s2.op = OP_QUAD & (s2.expands | last_expanded[slots[s2.slot].tile][s2.quad])))
    & (!beat | exists f: slot_t do fill_writes_left(f) end)
  ==>
  var
    allocate: boolean;
    allocation: block_t;
    current: pixel_t;
    tile: tile_t;
    next_s3: stage_t;
    next_issue: stage_t;
    next_read: pixel_t;
    written: boolean;
    bubble_slot: 0..SLOTS;
    fill_block: boolean;
    quad_slot: 0..SLOTS;
    miss_slot: 0..SLOTS;
    ahead_slot: 0..SLOTS;
    clear_slot: 0..SLOTS;
    head_taken: boolean;
    flush_drop: array [slot_t] of boolean;
    flush_evict: array [slot_t] of boolean;
    request: array [slot_t] of boolean;
    filled: array [slot_t] of boolean;
    cleared: array [slot_t] of boolean;
    returned: array [slot_t] of boolean;
    evict_slot: 0..SLOTS;
    owner_slot: 0..SLOTS;
    answered: 0..SLOTS;
  begin
    -- Every decision reads the registers and tables as they are before
    -- the edge, and the updates follow together.

    -- PENDING ALLOCATION IN S4
    allocate := allocating();
    if allocate then
      allocation := first_free();
    endif;

    -- S3 BYPASS, TEST AND MERGE
    empty_stage(next_s3);
    written := false;
    if s2.op != OP_NONE then
      tile := slots[s2.slot].tile;
      if reads_macros(s2) then
        if writes_record(s3) & s3.slot = s2.slot & s3.quad = s2.quad then
          current := s3.pixel;
        elsif writes_record(s4) & s4.slot = s2.slot & s4.quad = s2.quad then
          current := s4.pixel;
        else
          current := s2.read;
        endif;

        assert !isundefined(current.current) & current.current
               & current.expanded = last_expanded[tile][s2.quad]
               "record read is not the last one written";
        if s2.op != OP_READ_RECORD & current.expanded then
          assert !isundefined(current.overflow_current) & current.overflow_current
                 "overflow word read is not the last one written";
        endif;
      endif;

      if s2.op = OP_QUAD then
        next_s3 := s2;
        undefine next_s3.read;
        undefine next_s3.block;
        next_s3.before := current.expanded;
        assert s2.expands | current.expanded | !expand
               "a quad that cannot expand expanded a pixel";
        next_s3.pixel.current := true;
        next_s3.pixel.expanded := expand;
        if expand then
          next_s3.pixel.overflow_current := true;
        endif;
        if has_block(s2.slot) then
          next_s3.block := slots[s2.slot].block;
        elsif allocate & s3.slot = s2.slot then
          next_s3.block := allocation;
        endif;
        written := true;
      elsif s2.op = OP_WRITE_RECORD | s2.op = OP_WRITE_OVERFLOW then
        next_s3 := s2;
        undefine next_s3.read;
        written := s2.op = OP_WRITE_RECORD;
      endif;
    endif;

    -- S1 BUBBLES FIRST
    empty_stage(next_issue);
    bubble_slot := SLOTS;
    fill_block := false;
    for c: slot_t do
      if bubble_slot = SLOTS & valid(c) & slots[c].clearing & slots[c].progress < QUADS then
        bubble_slot := c;
        next_issue.op := OP_WRITE_RECORD;
        next_issue.slot := c;
        next_issue.quad := slots[c].progress;
        next_issue.pixel.current := true;
        next_issue.pixel.expanded := false;
      endif;
    end;
    for e: slot_t do
      if bubble_slot = SLOTS & slots[e].state = EVICTING
         & slots[e].progress < (has_block(e) ? 2 * QUADS : QUADS) then
        bubble_slot := e;
        next_issue.slot := e;
        if slots[e].progress < QUADS then
          next_issue.op := OP_READ_RECORD;
          next_issue.quad := slots[e].progress;
        else
          next_issue.op := OP_READ_OVERFLOW;
          next_issue.quad := slots[e].progress - QUADS;
          next_issue.block := slots[e].block;
        endif;
      endif;
    end;
    if beat then
      for f: slot_t do
        if bubble_slot = SLOTS & fill_writes_left(f) then
          bubble_slot := f;
          next_issue.slot := f;
          next_issue.pixel.current := true;
          if slots[f].progress < QUADS then
            next_issue.op := OP_WRITE_RECORD;
            next_issue.quad := slots[f].progress;
            next_issue.pixel.expanded := last_expanded[slots[f].tile][slots[f].progress];
            fill_block := slots[f].progress = QUADS - 1 & tile_expanded(slots[f].tile) > 0;
          else
            next_issue.op := OP_WRITE_OVERFLOW;
            next_issue.quad := slots[f].progress - QUADS;
            next_issue.block := slots[f].block;
            next_issue.pixel.expanded := last_expanded[slots[f].tile][slots[f].progress - QUADS];
            next_issue.pixel.overflow_current := true;
          endif;
        endif;
      end;
    endif;

    -- S1 HEAD PACKET
    quad_slot := SLOTS;
    miss_slot := SLOTS;
    clear_slot := SLOTS;
    head_taken := false;
    if bubble_slot = SLOTS & head = QUAD_PACKET then
      quad_slot := find_slot(head_tile);
      if quad_slot < SLOTS then
        if quad_can_issue(quad_slot) then
          next_issue.op := OP_QUAD;
          next_issue.slot := quad_slot;
          next_issue.quad := head_quad;
          next_issue.expands := head_expands;
          if has_block(quad_slot) then
            next_issue.block := slots[quad_slot].block;
          elsif allocate & s3.slot = quad_slot then
            next_issue.block := allocation;
          endif;
          head_taken := true;
        else
          quad_slot := SLOTS;
        endif;
      else
        miss_slot := free_victim();
      endif;
    endif;
    issuing := quad_slot;

    ahead_slot := SLOTS;
    if ahead < TILES then
      ahead_slot := free_victim();
    endif;

    if bubble_slot = SLOTS & head = CLEAR_PACKET then
      clear_slot := find_slot(head_tile);
      if clear_slot = SLOTS then
        clear_slot := free_victim();
      elsif !idle_valid(clear_slot) then
        clear_slot := SLOTS;
      endif;
      head_taken := clear_slot < SLOTS;
    endif;

    for f: slot_t do
      flush_drop[f] := head = FLUSH_PACKET & slots[f].state = VALID_CLEAN & idle_valid(f);
      flush_evict[f] := head = FLUSH_PACKET & slots[f].state = VALID_DIRTY & idle_valid(f);
    end;
    if head = FLUSH_PACKET
       & (forall f: slot_t do slots[f].state = INVALID end)
       & issue.op = OP_NONE & s2.op = OP_NONE & s3.op = OP_NONE then
      head_taken := true;
    endif;

    -- FILLS, WRITE-BACKS AND RESPONSES
    for f: slot_t do
      request[f] := slots[f].state = FILLING & !slots[f].requested & spare_block();
      filled[f] := slots[f].state = FILLING & slots[f].requested & !fill_writes_left(f)
                   & !writes_ahead_of_s3(f);
      cleared[f] := valid(f) & slots[f].clearing & slots[f].progress = QUADS
                    & !writes_ahead_of_s3(f);
      returned[f] := valid(f) & has_block(f) & slots[f].expanded_count = 0
                     & quads_in_flight(f) = 0;
    end;

    -- A dirty tile is written back only for a packet that waits for a slot.
    evict_slot := SLOTS;
    if free_victim() = SLOTS
       & (((head = QUAD_PACKET | head = CLEAR_PACKET) & find_slot(head_tile) = SLOTS)
          | ahead < TILES) then
      evict_slot := dirty_victim();
    endif;

    owner_slot := SLOTS;
    if waits_for_block() then
      owner_slot := owner_victim();
    endif;

    -- The B response comes at the first edge after the last read, which
    -- frees the slot as early as possible.
    answered := SLOTS;
    for e: slot_t do
      if answered = SLOTS & answerable(e) then
        answered := e;
      endif;
    end;

    -- MACRO READS AT THE EDGE
    undefine next_read;
    if reads_macros(issue) then
      if !isundefined(records[issue.slot][issue.quad].current) then
        next_read.current := records[issue.slot][issue.quad].current;
        next_read.expanded := records[issue.slot][issue.quad].expanded;
        next_read.overflow_current := false;
        if !isundefined(issue.block) then
          if !isundefined(overflow[issue.block][issue.quad].tile) then
            next_read.overflow_current := overflow[issue.block][issue.quad].current
                                          & overflow[issue.block][issue.quad].tile
                                            = slots[issue.slot].tile;
          endif;
        endif;
      endif;
    endif;

    -- A new write makes every other copy of its pixel old, the one being
    -- read at this edge included.
    if written then
      if !isundefined(records[s2.slot][s2.quad].current) then
        records[s2.slot][s2.quad].current := false;
      endif;
      for b: block_t do
        if !isundefined(overflow[b][s2.quad].tile) then
          if overflow[b][s2.quad].tile = tile then
            overflow[b][s2.quad].current := false;
          endif;
        endif;
      end;
      if writes_record(s3) & s3.slot = s2.slot & s3.quad = s2.quad then
        make_pixel_old(s3.pixel);
      endif;
      if writes_record(s4) & s4.slot = s2.slot & s4.quad = s2.quad then
        make_pixel_old(s4.pixel);
      endif;
      if reads_macros(issue) & issue.slot = s2.slot & issue.quad = s2.quad
         & !isundefined(next_read.current) then
        make_pixel_old(next_read);
      endif;
      last_expanded[tile][s2.quad] := next_s3.pixel.expanded;
    endif;

    -- MACRO WRITES AT THE EDGE
    if writes_record(s3) then
      records[s3.slot][s3.quad].current := s3.pixel.current;
      records[s3.slot][s3.quad].expanded := s3.pixel.expanded;
    endif;
    if s3.op = OP_QUAD & s3.pixel.expanded then
      if allocate then
        overflow[allocation][s3.quad].tile := slots[s3.slot].tile;
        overflow[allocation][s3.quad].current := s3.pixel.overflow_current;
      else
        assert !isundefined(s3.block) & s3.block = slots[s3.slot].block
               "overflow write does not follow the tile's block";
        overflow[s3.block][s3.quad].tile := slots[s3.slot].tile;
        overflow[s3.block][s3.quad].current := s3.pixel.overflow_current;
      endif;
    endif;
    if s3.op = OP_WRITE_OVERFLOW & s3.pixel.expanded then
      overflow[s3.block][s3.quad].tile := slots[s3.slot].tile;
      overflow[s3.block][s3.quad].current := s3.pixel.overflow_current;
    endif;

    -- TABLE UPDATES AT THE EDGE
    if bubble_slot < SLOTS then
      slots[bubble_slot].progress := slots[bubble_slot].progress + 1;
      if slots[bubble_slot].state = FILLING & slots[bubble_slot].progress = QUADS then
        slots[bubble_slot].promise := false;
        slots[bubble_slot].expanded_count := tile_expanded(slots[bubble_slot].tile);
        -- The fill must not take the block that a quad's allocation
        -- commits at the same edge.
        if fill_block then
          for b: block_t do
            if isundefined(slots[bubble_slot].block) & !owned(b)
               & !(allocate & b = allocation) then
              slots[bubble_slot].block := b;
            endif;
          end;
          assert !isundefined(slots[bubble_slot].block) "fill found the free list empty";
        endif;
      endif;
    endif;

    if s3.op = OP_QUAD then
      slots[s3.slot].expanded_count := slots[s3.slot].expanded_count
                                       + (s3.pixel.expanded ? 1 : 0)
                                       - (s3.before ? 1 : 0);
      if allocate then
        slots[s3.slot].block := allocation;
      endif;
    endif;

    for f: slot_t do
      if returned[f] then
        for p: quad_t do
          undefine overflow[slots[f].block][p];
        end;
        undefine slots[f].block;
      endif;
      if request[f] then
        slots[f].requested := true;
        slots[f].promise := true;
      endif;
      if filled[f] then
        slots[f].state := VALID_CLEAN;
        slots[f].requested := false;
      endif;
      if cleared[f] then
        slots[f].clearing := false;
      endif;
      if flush_drop[f] then
        drop_slot(f);
      endif;
      if flush_evict[f] | evict_slot = f
         | (owner_slot = f & slots[f].state = VALID_DIRTY) then
        slots[f].state := EVICTING;
        slots[f].progress := 0;
      elsif owner_slot = f then
        drop_slot(f);
      endif;
    end;

    if answered < SLOTS then
      drop_slot(answered);
    endif;

    if quad_slot < SLOTS then
      slots[quad_slot].state := VALID_DIRTY;
      recent := quad_slot;
    endif;

    if miss_slot < SLOTS then
      start_slot(miss_slot, FILLING, head_tile);
    endif;

    if ahead_slot < SLOTS then
      start_slot(ahead_slot, FILLING, ahead);
    endif;

    if clear_slot < SLOTS then
      start_slot(clear_slot, VALID_DIRTY, head_tile);
      slots[clear_slot].clearing := true;
      recent := clear_slot;
    endif;

    issuing := SLOTS;

    -- REGISTERS
    s4 := s3;
    if writes_record(s4) then
      undefine s4.block;
      undefine s4.before;
    else
      empty_stage(s4);
    endif;
    s3 := next_s3;
    s2 := issue;
    if reads_macros(issue) then
      s2.read := next_read;
    endif;
    issue := next_issue;
    settle_kind(issue);
    settle_kind(s2);
    settle_kind(s3);
    settle_kind(s4);
    -- A quad in S3 or S4 that did not expand holds no promise of its own
    -- while a younger quad of its tile can expand, so its kind is dropped.
    if s4.op = OP_QUAD then
      if (issue.op = OP_QUAD & issue.slot = s4.slot & issue.expands)
         | (s2.op = OP_QUAD & s2.slot = s4.slot & s2.expands)
         | (s3.op = OP_QUAD & s3.slot = s4.slot & s3.expands) then
        s4.expands := false;
      endif;
    endif;
    if s3.op = OP_QUAD & !s3.pixel.expanded then
      if (issue.op = OP_QUAD & issue.slot = s3.slot & issue.expands)
         | (s2.op = OP_QUAD & s2.slot = s3.slot & s2.expands) then
        s3.expands := false;
      endif;
    endif;

    if head_taken | head = NONE then
      head := kind;
      undefine head_tile;
      undefine head_quad;
      undefine head_expands;
      if kind = QUAD_PACKET | kind = CLEAR_PACKET then
        head_tile := t;
      endif;
      if kind = QUAD_PACKET then
        head_quad := q;
        head_expands := grow;
      endif;
    endif;
  end;
end;

-- START
startstate
begin
  for s: slot_t do
    drop_slot(s);
  end;
  recent := 0;
  head := NONE;
  issuing := SLOTS;
  empty_stage(issue);
  empty_stage(s2);
  empty_stage(s3);
  empty_stage(s4);
  for b: block_t do
    for q: quad_t do
      undefine overflow[b][q];
    end;
  end;
  for t: tile_t do
    for q: quad_t do
      last_expanded[t][q] := false;
    end;
  end;
end;

-- PROPERTIES
invariant "a block has one owner"
  forall a: slot_t do forall b: slot_t do
    a = b | !has_block(a) | !has_block(b) | slots[a].block != slots[b].block
  end end;

invariant "a tile has one slot"
  forall a: slot_t do forall b: slot_t do
    a = b | slots[a].state = INVALID | slots[b].state = INVALID
    | slots[a].tile != slots[b].tile
  end end;

invariant "expanded pixels have a block"
  forall s: slot_t do
    !valid(s) | slots[s].expanded_count = 0 | has_block(s) | allocating()
  end;
