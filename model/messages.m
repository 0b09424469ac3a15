-- SIZES
const
  SLOTS: 2;
  TILES: 3;
  BLOCKS: 1;
  MARKERS: 2;                              -- markers the result FIFO holds

-- MARKER ORDER
-- With MARKER_ORDER the tag unit starts no fill and no write-back while a
-- flush marker waits in the result FIFO.
const
  MARKER_ORDER: true;

type
  slot_t: scalarset(SLOTS);
  tile_t: scalarset(TILES);

  slot_state_t: enum {INVALID, FILLING, VALID_CLEAN, VALID_DIRTY, EVICTING};
  fill_phase_t: enum {FILL_WAIT, FILL_RECORDS, FILL_OVERFLOW};
  packet_t: enum {NONE, QUAD_PACKET, CLEAR_PACKET, FLUSH_PACKET};
  read_state_t: enum {READ_IDLE, READ_RECORDS, READ_OVERFLOW};
  write_state_t: enum {WRITE_IDLE, WRITE_RECORDS, WRITE_OVERFLOW, WRITE_RESPONSE};

  -- A marker is overtaken when a later write reaches L2 before its offer.
  marker_t: enum {MARKER, OVERTAKEN_MARKER};
  marker_index_t: 0..MARKERS - 1;

  -- A copy of one tile. Instead of data it records whether the copy holds
  -- the last write to the tile, and a write marks every other copy old.
  tile_data_t: record
    current: boolean;                      -- record words
    expanded: boolean;
    overflow_current: boolean;             -- undefined while compressed
  end;

  slot_entry_t: record
    state: slot_state_t;
    tile: tile_t;
    data: tile_data_t;
    block: boolean;                        -- owns the overflow block
    promise: boolean;                      -- fill holds a block promise
    phase: fill_phase_t;                   -- FILLING only
    sent: boolean;                         -- EVICTING only, request has crossed
  end;

  read_engine_t: record
    state: read_state_t;
    tile: tile_t;
    stale: boolean;                        -- started before a core reset
    served: boolean;                       -- L2 has put the R beats on the channel
    beat: tile_data_t;
  end;

  write_engine_t: record
    state: write_state_t;
    tile: tile_t;
    data: tile_data_t;
    stale: boolean;
  end;

var
  -- CORE DOMAIN
  slots: array [slot_t] of slot_entry_t;
  head: packet_t;
  head_tile: tile_t;
  flush_done: boolean;
  core_reset: boolean;

  -- RESULT FIFO
  -- Only the markers are kept. A quad result ahead of a marker delays its
  -- offer, which the model can delay anyway, and a full FIFO only stalls.
  markers: array [marker_index_t] of marker_t;
  marker_count: 0..MARKERS;
  marker_offered: boolean;                 -- the first marker is on blend_data

  -- FABRIC DOMAIN AND L2
  reads: array [slot_t] of read_engine_t;
  writes: array [slot_t] of write_engine_t;
  fabric_reset: boolean;
  resets_allowed: boolean;                 -- cleared for good to check progress
  l2: array [tile_t] of tile_data_t;

-- DATA FUNCTIONS
procedure copy_data(var target: tile_data_t; var source: tile_data_t);
begin
  undefine target;
  if !isundefined(source.current) then
    target.current := source.current;
    target.expanded := source.expanded;
    if !isundefined(source.overflow_current) then
      target.overflow_current := source.overflow_current;
    endif;
  endif;
end;

function holds_last_write(var data: tile_data_t): boolean;
begin
  if !data.current then
    return false;
  endif;
  if data.expanded then
    return !isundefined(data.overflow_current) & data.overflow_current;
  endif;
  return true;
end;

procedure make_old(var data: tile_data_t);
begin
  if !isundefined(data.current) then
    data.current := false;
    if !isundefined(data.overflow_current) then
      data.overflow_current := false;
    endif;
  endif;
end;

procedure make_current(var data: tile_data_t);
begin
  data.current := true;
  if data.expanded then
    data.overflow_current := true;
  endif;
end;

-- TAG FUNCTIONS
function crossing_open(): boolean;
begin
  return !core_reset & !fabric_reset;
end;

function cached(tile: tile_t): boolean;
begin
  return exists s: slot_t do slots[s].state != INVALID & slots[s].tile = tile end;
end;

function valid(s: slot_t): boolean;
begin
  return slots[s].state = VALID_CLEAN | slots[s].state = VALID_DIRTY;
end;

function blocks_free(): 0..BLOCKS;
var used: 0..SLOTS * 2;
begin
  used := 0;
  for s: slot_t do
    if slots[s].state != INVALID then
      if slots[s].block then used := used + 1; endif;
      if slots[s].promise then used := used + 1; endif;
    endif;
  end;
  assert used <= BLOCKS "more blocks owned or promised than exist";
  return BLOCKS - used;
end;

function victim_free(): boolean;
begin
  return exists s: slot_t do slots[s].state = INVALID | slots[s].state = VALID_CLEAN end;
end;

function writeback_pending(tile: tile_t): boolean;
begin
  return exists s: slot_t do slots[s].state = EVICTING & slots[s].tile = tile end;
end;

-- The RTL waits until the FIFO is empty, which is never earlier.
function transfers_open(): boolean;
begin
  return !MARKER_ORDER | marker_count = 0;
end;

-- A packet waits for a slot: the head quad misses, the quad behind a
-- waiting head misses, or a clear names an uncached tile.
function waits_for_slot(): boolean;
begin
  if head = QUAD_PACKET then
    return !(exists s: slot_t do valid(s) & slots[s].tile = head_tile end)
           & (exists t: tile_t do !cached(t) end);
  endif;
  return head = CLEAR_PACKET & !cached(head_tile);
end;

function waits_for_block(): boolean;
begin
  if blocks_free() > 0 then
    return false;
  endif;
  if head = QUAD_PACKET then
    if exists s: slot_t do valid(s) & slots[s].tile = head_tile & !slots[s].block end then
      return true;
    endif;
  endif;
  return exists s: slot_t do
           slots[s].state = FILLING & slots[s].phase = FILL_WAIT
           & !slots[s].promise & !slots[s].block end;
end;

function engine_busy_with_stale(): boolean;
begin
  return exists s: slot_t do
           (reads[s].state != READ_IDLE & reads[s].stale)
           | (writes[s].state != WRITE_IDLE & writes[s].stale) end;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := INVALID;
end;

procedure start_writeback(s: slot_t);
begin
  slots[s].state := EVICTING;
  slots[s].sent := false;
end;

-- A new write to a tile makes every other copy of it old.
procedure write_tile(s: slot_t);
begin
  make_old(l2[slots[s].tile]);
  for other: slot_t do
    if reads[other].state != READ_IDLE & reads[other].tile = slots[s].tile then
      make_old(reads[other].beat);
    endif;
    if writes[other].state != WRITE_IDLE & writes[other].tile = slots[s].tile then
      make_old(writes[other].data);
    endif;
    if other != s & slots[other].state != INVALID & slots[other].tile = slots[s].tile then
      make_old(slots[other].data);
    endif;
  end;
  make_current(slots[s].data);
  slots[s].state := VALID_DIRTY;
end;

-- RASTERIZER
ruleset t: tile_t do
  rule "quad arrives"
    !core_reset & head = NONE
  ==>
  begin
    head := QUAD_PACKET;
    head_tile := t;
    flush_done := false;
  end;

  rule "clear arrives"
    !core_reset & head = NONE
  ==>
  begin
    head := CLEAR_PACKET;
    head_tile := t;
    flush_done := false;
  end;
end;

rule "flush arrives"
  !core_reset & head = NONE
==>
begin
  head := FLUSH_PACKET;
  flush_done := false;
end;

-- HIT
-- A quad that can expand a pixel needs a free block before it issues to a
-- tile without one, whether it then expands or not. A quad that cannot
-- expand leaves the tile's expanded flag and block alone.
ruleset s: slot_t; can_expand: boolean; expand: boolean do
  rule "quad hit"
    !core_reset & head = QUAD_PACKET
    & valid(s) & slots[s].tile = head_tile
    & (can_expand | !expand)
    & (!can_expand | slots[s].block | blocks_free() > 0)
  ==>
  begin
    assert holds_last_write(slots[s].data) "quad read a tile that lost a write";

    if can_expand then
      undefine slots[s].data;
      slots[s].data.expanded := expand;
      slots[s].block := expand;
    endif;
    write_tile(s);

    head := NONE;
    undefine head_tile;
  end;
end;

-- MISS
-- Besides the head quad's own miss, the tag unit starts the miss of the quad
-- behind it in S0 while the head waits.
ruleset s: slot_t; t: tile_t do
  rule "start fill"
    !core_reset & head = QUAD_PACKET
    & !(exists h: slot_t do valid(h) & slots[h].tile = head_tile end)
    & !cached(t)
    & (slots[s].state = INVALID | slots[s].state = VALID_CLEAN)
    & transfers_open()
  ==>
  begin
    clear_slot(s);
    slots[s].state := FILLING;
    slots[s].tile := t;
    slots[s].phase := FILL_WAIT;
    slots[s].block := false;
    slots[s].promise := false;
  end;
end;

ruleset s: slot_t do
  rule "issue fill"
    crossing_open() & !engine_busy_with_stale()
    & slots[s].state = FILLING & slots[s].phase = FILL_WAIT
    & !writeback_pending(slots[s].tile)
    & (slots[s].promise | slots[s].block | blocks_free() > 0)
  ==>
  begin
    if reads[s].state != READ_IDLE then
      error "fill issued on an ID with a read outstanding";
    endif;
    if !slots[s].block then
      slots[s].promise := true;
    endif;
    slots[s].phase := FILL_RECORDS;
    reads[s].state := READ_RECORDS;
    reads[s].tile := slots[s].tile;
    reads[s].stale := false;
    reads[s].served := false;
  end;
end;

-- WRITE-BACKS
ruleset s: slot_t do
  rule "write back for a slot"
    !core_reset & waits_for_slot() & !victim_free() & slots[s].state = VALID_DIRTY
    & transfers_open()
  ==>
  begin
    start_writeback(s);
  end;

  -- A clean owner is dropped at once, since L2 already holds it.
  rule "write back a block owner"
    !core_reset & waits_for_block() & slots[s].block & valid(s)
    & (slots[s].state = VALID_CLEAN | transfers_open())
  ==>
  begin
    if slots[s].state = VALID_DIRTY then
      start_writeback(s);
    else
      clear_slot(s);
    endif;
  end;

  rule "send write-back"
    crossing_open() & !engine_busy_with_stale()
    & slots[s].state = EVICTING & !slots[s].sent
  ==>
  begin
    if writes[s].state != WRITE_IDLE then
      error "write-back issued on an ID with a write outstanding";
    endif;
    slots[s].sent := true;
    writes[s].state := WRITE_RECORDS;
    writes[s].tile := slots[s].tile;
    copy_data(writes[s].data, slots[s].data);
    writes[s].stale := false;
  end;
end;

-- CLEAR
ruleset s: slot_t do
  rule "clear"
    !core_reset & head = CLEAR_PACKET
    & !writeback_pending(head_tile)
    & !(exists h: slot_t do slots[h].state = FILLING & slots[h].tile = head_tile end)
    & ((valid(s) & slots[s].tile = head_tile)
       | (!cached(head_tile)
          & (slots[s].state = INVALID | slots[s].state = VALID_CLEAN)))
  ==>
  begin
    clear_slot(s);
    slots[s].tile := head_tile;
    slots[s].data.expanded := false;
    slots[s].block := false;
    slots[s].promise := false;
    write_tile(s);

    head := NONE;
    undefine head_tile;
  end;
end;

-- FLUSH
ruleset s: slot_t do
  rule "flush a slot"
    !core_reset & head = FLUSH_PACKET & valid(s)
    & (slots[s].state = VALID_CLEAN | transfers_open())
  ==>
  begin
    if slots[s].state = VALID_DIRTY then
      start_writeback(s);
    else
      clear_slot(s);
    endif;
  end;
end;

-- The marker issues once every slot is invalid, so every earlier write-back
-- has had its B response.
rule "flush complete"
  !core_reset & head = FLUSH_PACKET
  & forall s: slot_t do slots[s].state = INVALID end
  & marker_count < MARKERS
==>
begin
  for t: tile_t do
    assert holds_last_write(l2[t]) "L2 lost a write";
  end;
  markers[marker_count] := MARKER;
  marker_count := marker_count + 1;
  head := NONE;
end;

-- BLENDING
-- Blending may stall for any time, so a marker may wait at either step.
rule "marker offered"
  marker_count > 0 & !marker_offered
==>
begin
  marker_offered := true;
end;

rule "blending takes the marker"
  marker_offered
==>
begin
  for i: marker_index_t do
    if i + 1 < marker_count then
      markers[i] := markers[i + 1];
    endif;
  end;
  marker_count := marker_count - 1;
  undefine markers[marker_count];
  marker_offered := false;
  flush_done := true;
end;

-- FABRIC ENGINE AND L2
procedure idle_read(s: slot_t);
begin
  undefine reads[s];
  reads[s].state := READ_IDLE;
end;

procedure idle_write(s: slot_t);
begin
  undefine writes[s];
  writes[s].state := WRITE_IDLE;
end;

ruleset s: slot_t do
  -- L2 answers a read with what it holds when it serves it, which is
  -- why a fill must not overtake a write-back of its tile.
  rule "L2 serves read"
    !fabric_reset & reads[s].state != READ_IDLE & !reads[s].served
  ==>
  begin
    copy_data(reads[s].beat, l2[reads[s].tile]);
    reads[s].served := true;
  end;

  rule "R beats reach the slot"
    !fabric_reset & reads[s].state != READ_IDLE & reads[s].served
    & (reads[s].stale | crossing_open())
  ==>
  begin
    if reads[s].stale then
      idle_read(s);
    elsif reads[s].state = READ_RECORDS then
      if slots[s].state != FILLING | slots[s].phase != FILL_RECORDS then
        error "record beats for a slot that is not filling";
      endif;
      copy_data(slots[s].data, reads[s].beat);
      undefine slots[s].data.overflow_current;
      if slots[s].data.expanded then
        if slots[s].promise then
          slots[s].promise := false;
          slots[s].block := true;
        endif;
        assert slots[s].block "expanded fill without a block";
        slots[s].phase := FILL_OVERFLOW;
        reads[s].state := READ_OVERFLOW;
        reads[s].served := false;
        undefine reads[s].beat;
      else
        slots[s].promise := false;
        slots[s].block := false;
        slots[s].state := VALID_CLEAN;
        undefine slots[s].phase;
        idle_read(s);
      endif;
    else
      if slots[s].state != FILLING | slots[s].phase != FILL_OVERFLOW then
        error "overflow beats for a slot that is not waiting for them";
      endif;
      if isundefined(reads[s].beat.overflow_current) then
        slots[s].data.overflow_current := false;
      else
        slots[s].data.overflow_current := reads[s].beat.overflow_current;
      endif;
      slots[s].state := VALID_CLEAN;
      undefine slots[s].phase;
      idle_read(s);
    endif;
  end;

  -- Beats sent after a core reset carry no strobes and leave L2 unchanged.
  rule "W beats reach L2"
    !fabric_reset
    & (writes[s].state = WRITE_RECORDS | writes[s].state = WRITE_OVERFLOW)
  ==>
  begin
    if !writes[s].stale then
      for i: marker_index_t do
        if i < marker_count & !(i = 0 & marker_offered) then
          markers[i] := OVERTAKEN_MARKER;
        endif;
      end;
    endif;
    if writes[s].state = WRITE_RECORDS then
      if !writes[s].stale then
        l2[writes[s].tile].current := writes[s].data.current;
        l2[writes[s].tile].expanded := writes[s].data.expanded;
      endif;
      if writes[s].data.expanded then
        writes[s].state := WRITE_OVERFLOW;
      else
        writes[s].state := WRITE_RESPONSE;
      endif;
    else
      if !writes[s].stale then
        l2[writes[s].tile].overflow_current := writes[s].data.overflow_current;
      endif;
      writes[s].state := WRITE_RESPONSE;
    endif;
  end;

  rule "B response reaches the slot"
    !fabric_reset & writes[s].state = WRITE_RESPONSE
    & (writes[s].stale | crossing_open())
  ==>
  begin
    if !writes[s].stale then
      if slots[s].state != EVICTING | !slots[s].sent then
        error "B response for a slot that is not evicting";
      endif;
      clear_slot(s);
    endif;
    idle_write(s);
  end;
end;

-- RESETS
-- Dirty tiles are dropped, so L2 keeps the tile it had, and a tile whose
-- write-back was under way holds whatever reached L2. From here on, what L2
-- holds counts as the last write.
rule "core reset"
  resets_allowed & !core_reset
==>
begin
  for s: slot_t do
    if slots[s].state = VALID_DIRTY | slots[s].state = EVICTING then
      make_current(l2[slots[s].tile]);
    endif;
    clear_slot(s);
  end;
  head := NONE;
  undefine head_tile;
  flush_done := false;
  undefine markers;
  marker_count := 0;
  marker_offered := false;
  for s: slot_t do
    if reads[s].state != READ_IDLE then reads[s].stale := true; endif;
    if writes[s].state != WRITE_IDLE then writes[s].stale := true; endif;
  end;
  core_reset := true;
end;

rule "core reset ends"
  core_reset
==>
begin
  core_reset := false;
end;

rule "fabric reset"
  resets_allowed & !fabric_reset
==>
begin
  for s: slot_t do
    idle_read(s);
    idle_write(s);
  end;
  fabric_reset := true;
end;

-- Replay starts every open fill from its first beat and re-reads every
-- write-back still waiting for its B response.
rule "fabric reset ends"
  fabric_reset
==>
begin
  fabric_reset := false;
  for s: slot_t do
    if slots[s].state = FILLING & slots[s].phase != FILL_WAIT then
      slots[s].phase := FILL_WAIT;
      undefine slots[s].data;
    elsif slots[s].state = EVICTING then
      slots[s].sent := false;
    endif;
  end;
end;

-- A reset would mend a protocol that hangs, so progress is checked in the
-- states that follow the last reset.
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- START
startstate
begin
  for s: slot_t do
    clear_slot(s);
    idle_read(s);
    idle_write(s);
  end;
  head := NONE;
  flush_done := false;
  core_reset := false;
  undefine markers;
  marker_count := 0;
  marker_offered := false;
  fabric_reset := false;
  resets_allowed := true;
  for t: tile_t do
    l2[t].current := true;
    l2[t].expanded := false;
  end;
end;

-- PROPERTIES
invariant "one live slot per tile"
  forall a: slot_t do forall b: slot_t do
    a = b | slots[a].state = INVALID | slots[b].state = INVALID
    | slots[a].tile != slots[b].tile
    | slots[a].state = EVICTING | slots[b].state = EVICTING
  end end;

invariant "no fill overtakes a write-back of its tile"
  forall a: slot_t do forall b: slot_t do
    !(slots[a].state = FILLING & slots[a].phase != FILL_WAIT
      & slots[b].state = EVICTING & slots[b].tile = slots[a].tile)
  end end;

invariant "cached tiles hold the last write"
  forall s: slot_t do !valid(s) | holds_last_write(slots[s].data) end;

invariant "clean tiles match L2"
  forall s: slot_t do
    slots[s].state != VALID_CLEAN | holds_last_write(l2[slots[s].tile])
  end;

-- Every slot is invalid when a marker issues, so an engine at work for the
-- core while a marker waits serves a later packet.
invariant "no AXI request passes a flush marker"
  marker_count = 0
  | forall s: slot_t do
      (reads[s].state = READ_IDLE | reads[s].stale)
      & (writes[s].state = WRITE_IDLE | writes[s].stale)
    end;

invariant "L2 holds every earlier write at the marker's offer"
  !marker_offered | markers[0] = MARKER;

liveness "a flush can always finish"
  flush_done;
