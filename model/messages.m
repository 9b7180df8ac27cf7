-- Duranta-TLE scheduling rules as messages between the top, the drain,
-- the partitions and the ring's top node

const
  -- runs, set by model.mk: the staging rules, with progress checks, or
  -- parking and the ring
  LIVE: false;
  RING: false;

  -- proposed rule changes, see README
  FIX_RELEASE: true;
  FIX_PREP_CHARGED: true;
  FIX_PREP_TIME: true;
  FIX_HEAD_TILE: true;
  FIX_RING_IDLE: true;
  FIX_RING_REGS: true;
  FIX_RING_WAIT: true;
  FIX_RING_ACK: true;

  -- sizes
  GROUPS: 2;
  TILES: 3;
  BLOCKS: 2;
  MAX_REPLAYS: 2;
  DEPTH: 1;
  DESCRIPTORS: RING ? 1 : 3;
  MAX_MASK: 3;

type
  group_t: 0..GROUPS-1;
  set_t: 0..1;
  tile_t: 0..TILES-1;
  mask_t: 0..MAX_MASK;
  block_t: 0..BLOCKS;
  slot_t: 0..DEPTH-1;
  access_t: 0..1;

  kind_t: enum { FILL, PREP, START };
  replay_t: enum { IDLE, HEAD, READING };

  msg_r: record
    kind: kind_t;
    tile: tile_t;
    set: set_t;
    block: 0..BLOCKS-1;
  end;

  tile_r: record
    mask: mask_t;
    left: 0..MAX_REPLAYS;
    bad: boolean;
    fails: boolean;
    errored: boolean;
    fetched: boolean;
    set: array [group_t] of set_t;
    drained: array [group_t] of block_t;
    written: array [group_t] of block_t;
    prepped: array [group_t] of boolean;
  end;

  -- reading counts replays whose last read has not passed
  set_r: record
    live: boolean;
    filling: boolean;
    reading: 0..2;
  end;

  start_r: record
    tile: tile_t;
    set: set_t;
    last: boolean;
  end;

  -- scheduler state of a group
  group_r: record
    next_set: set_t;
    sets: array [set_t] of set_r;
    start: start_r;
    prev: tile_t;
    prev_live: boolean;
    prev_started: boolean;
    head_hold: boolean;
    queue: array [slot_t] of msg_r;
    queued: 0..DEPTH;
  end;

  -- partition, with the tile and blocks last written to each set
  part_r: record
    open: boolean;
    reset_done: boolean;
    content: array [set_t] of tile_t;
    blocks: array [set_t] of block_t;
    head_ready: boolean;
    head_set: set_t;
    head_tile: tile_t;
    load: boolean;
    load_set: set_t;
    load_tile: tile_t;
    replay: replay_t;
    replay_set: set_t;
  end;

  -- ring node of a group: ring side, synchronizers and clk side
  node_r: record
    req: boolean;
    access: access_t;
    ack_seen: boolean;
    req_sync1: boolean;
    req_sync2: boolean;
    ack: boolean;
    done_access: access_t;
  end;

  frame_t: enum { NONE, TO_GROUP, AT_GROUP, BACK };

var
  tiles: array [tile_t] of tile_r;
  used: 0..TILES;
  budget: 0..DESCRIPTORS;
  odd: boolean;

  groups: array [group_t] of group_r;
  parts: array [group_t] of part_r;

  -- ring master and top node
  frame: frame_t;
  frame_group: group_t;
  frame_access: access_t;
  hold: array [group_t] of boolean;
  ring_reset_hold: array [group_t] of boolean;
  nodes: array [group_t] of node_r;
  performed: array [access_t] of 0..2;
  ring_resets: 0..1;
  resets: 0..1;

-- helpers

function has(m: mask_t; g: group_t): boolean;
begin
  return ((m >> g) & 1) = 1;
end;

function released(g: group_t; s: set_t): boolean;
begin
  return !groups[g].sets[s].live & !groups[g].sets[s].filling & groups[g].sets[s].reading = 0;
end;

function set_free(t: tile_t; g: group_t): boolean;
begin
  return !isundefined(tiles[t].set[g]) | released(g, groups[g].next_set);
end;

function queued_for(g: group_t; t: tile_t): boolean;
begin
  for i: slot_t do
    if i < groups[g].queued then
      if groups[g].queue[i].tile = t then return true; end;
    end;
  end;
  return false;
end;

function kind_queued(g: group_t; k: kind_t): boolean;
begin
  for i: slot_t do
    if i < groups[g].queued then
      if groups[g].queue[i].kind = k then return true; end;
    end;
  end;
  return false;
end;

-- the head as the top sees it: reported loaded, with no prep still on its way
function head_seen(g: group_t; s: set_t): boolean;
begin
  return parts[g].head_ready & parts[g].head_set = s & !kind_queued(g, PREP);
end;

function staged(t: tile_t): boolean;
begin
  for g: group_t do
    if has(tiles[t].mask, g) then
      if isundefined(tiles[t].set[g]) then return false; end;
      if tiles[t].written[g] < BLOCKS then return false; end;
      if !head_seen(g, tiles[t].set[g]) then return false; end;
      if FIX_HEAD_TILE & (isundefined(groups[g].prev) | groups[g].prev != t) then return false; end;
    end;
  end;
  return true;
end;

-- stat_ring_idle
function ring_idle(g: group_t): boolean;
begin
  return !nodes[g].req_sync2 & !nodes[g].ack & (!FIX_RING_IDLE | !nodes[g].req_sync1);
end;

-- a group may park: nothing on its way, idle, reset released, no ring access
function may_park(g: group_t): boolean;
begin
  return groups[g].queued = 0 & isundefined(groups[g].start.tile)
         & !parts[g].load & parts[g].replay = IDLE
         & !nodes[g].req_sync2 & !nodes[g].ack
         & parts[g].reset_done & !hold[g] & !ring_reset_hold[g];
end;

procedure send(g: group_t; k: kind_t; t: tile_t; s: set_t; b: 0..BLOCKS-1);
begin
  alias q: groups[g] do
  assert q.queued < DEPTH "message queue overflow";
  q.queue[q.queued].kind := k;
  q.queue[q.queued].tile := t;
  q.queue[q.queued].set := s;
  if k = FILL then q.queue[q.queued].block := b; end;
  q.queued := q.queued + 1;
  parts[g].open := true;
  end;
end;

procedure pop(g: group_t);
begin
  alias q: groups[g] do
  for i: slot_t do
    if i + 1 < q.queued then q.queue[i] := q.queue[i + 1]; end;
  end;
  q.queued := q.queued - 1;
  undefine q.queue[q.queued];
  end;
end;

-- entries move down when the oldest retires; references to it are dropped
procedure renumber(var x: tile_t);
begin
  if !isundefined(x) then
    if x = 0 then undefine x; else x := x - 1; end;
  end;
end;

procedure retire();
begin
  for u: tile_t do
    if u + 1 < TILES then tiles[u] := tiles[u + 1]; end;
  end;
  undefine tiles[TILES - 1];
  used := used - 1;
  for g: group_t do
    for i: slot_t do
      if i < groups[g].queued then
        assert groups[g].queue[i].tile != 0 "retired tile still queued";
        groups[g].queue[i].tile := groups[g].queue[i].tile - 1;
      end;
    end;
    renumber(groups[g].start.tile);
    renumber(groups[g].prev);
    for s: set_t do renumber(parts[g].content[s]); end;
    renumber(parts[g].head_tile);
    renumber(parts[g].load_tile);
  end;
end;

procedure clear_clk_domain();
begin
  undefine tiles;
  used := 0;
  for g: group_t do
    undefine groups[g];
    groups[g].next_set := 0;
    for s: set_t do
      groups[g].sets[s].live := false;
      groups[g].sets[s].filling := false;
      groups[g].sets[s].reading := 0;
    end;
    groups[g].prev_live := false;
    groups[g].prev_started := true;
    groups[g].head_hold := false;
    groups[g].queued := 0;

    undefine parts[g];
    parts[g].open := true;
    parts[g].reset_done := false;
    parts[g].head_ready := false;
    parts[g].load := false;
    parts[g].replay := IDLE;
    for s: set_t do parts[g].blocks[s] := 0; end;

    -- the handshake flops of the ring node keep their state through rst_n
    if !FIX_RING_ACK | isundefined(nodes[g].ack) then
      nodes[g].req_sync1 := false;
      nodes[g].req_sync2 := false;
      nodes[g].ack := false;
    end;
  end;
end;

procedure clear_ring_domain();
begin
  frame := NONE;
  undefine frame_group;
  undefine frame_access;
  for g: group_t do
    hold[g] := false;
    nodes[g].req := false;
    if !FIX_RING_REGS then undefine nodes[g].access; end;
    nodes[g].ack_seen := false;
  end;
end;

startstate
  budget := DESCRIPTORS;
  odd := false;
  clear_clk_domain();
  for g: group_t do parts[g].reset_done := !RING; end;
  clear_ring_domain();
  for g: group_t do
    ring_reset_hold[g] := false;
    undefine nodes[g].done_access;
  end;
  for a: access_t do performed[a] := 0; end;
  ring_resets := RING ? 1 : 0;
  resets := RING ? 1 : 0;
end;

-- descriptors: three in a staging run, at most one of them bad or failing
-- (none with LIVE); with RING a single tile of one replay for group 0, so
-- that group 1 carries ring traffic alone. A bad tile is never fetched, so
-- its mask plays no part and is fixed.
ruleset m: mask_t; r: 1..MAX_REPLAYS; b: boolean; f: boolean do
  rule "descriptor"
    budget > 0 & used < TILES & m > 0 & !(b & f) & (!b | m = MAX_MASK)
    & !(odd & (b | f)) & (!(LIVE | RING) | (!b & !f)) & (!RING | (r = 1 & m = 1))
  ==>
    budget := budget - 1;
    odd := odd | b | f;
    tiles[used].mask := m;
    tiles[used].left := r;
    tiles[used].bad := b;
    tiles[used].fails := f;
    tiles[used].errored := false;
    tiles[used].fetched := b;
    for g: group_t do
      if has(m, g) then
        tiles[used].drained[g] := 0;
        tiles[used].written[g] := 0;
        tiles[used].prepped[g] := false;
      end;
    end;
    used := used + 1;
  end;
end;

-- fetch and landing of the oldest tile not yet fetched
rule "fetch"
  exists t: tile_t do t < used & !tiles[t].fetched end
==>
var done: boolean;
begin
  done := false;
  for t: tile_t do
    if !done & t < used & !tiles[t].fetched then
      done := true;
      tiles[t].fetched := true;
      tiles[t].errored := tiles[t].fails;
    end;
  end;
end;

-- drain: a block of the oldest tile not yet drained, to its group's set
ruleset g: group_t do
  rule "drain"
    exists t: tile_t do
      t < used & !tiles[t].bad & tiles[t].fetched
      & has(tiles[t].mask, g) & tiles[t].drained[g] < BLOCKS
      & set_free(t, g) & groups[g].queued < DEPTH & parts[g].reset_done
      & forall u: tile_t do
          u >= t | tiles[u].bad
          | forall h: group_t do !has(tiles[u].mask, h) | tiles[u].drained[h] = BLOCKS end
        end
    end
  ==>
  var done: boolean;
  begin
    done := false;
    for t: tile_t do
      if !done & t < used & !tiles[t].bad & tiles[t].fetched
         & has(tiles[t].mask, g) & tiles[t].drained[g] < BLOCKS
         & forall u: tile_t do
             u >= t | tiles[u].bad
             | forall h: group_t do !has(tiles[u].mask, h) | tiles[u].drained[h] = BLOCKS end
           end then
        if isundefined(tiles[t].set[g]) then
          tiles[t].set[g] := groups[g].next_set;
          groups[g].next_set := 1 - groups[g].next_set;
          groups[g].sets[tiles[t].set[g]].live := tiles[t].left > 0;
          groups[g].sets[tiles[t].set[g]].filling := true;
        end;
        send(g, FILL, t, tiles[t].set[g], tiles[t].drained[g]);
        tiles[t].drained[g] := tiles[t].drained[g] + 1;
        done := true;
      end;
    end;
  end;
end;

-- a request, charged to the oldest tile with replays left and decided at once;
-- requests are 128 cycles apart, so every earlier replay is past its head rows
rule "request"
  forall g: group_t do
    isundefined(groups[g].start.tile) & !kind_queued(g, START) & parts[g].replay != HEAD
  end
==>
var done: boolean;
begin
  done := false;
  for t: tile_t do
    if !done & t < used & tiles[t].left > 0
       & forall u: tile_t do u >= t | tiles[u].left = 0 end then
      done := true;
      if !tiles[t].bad & !tiles[t].errored & staged(t) then
        for g: group_t do
          if has(tiles[t].mask, g) then
            groups[g].start.tile := t;
            groups[g].start.set := tiles[t].set[g];
            groups[g].start.last := tiles[t].left = 1;
            if FIX_RELEASE then
              groups[g].sets[tiles[t].set[g]].reading := groups[g].sets[tiles[t].set[g]].reading + 1;
            end;
            if FIX_PREP_TIME then groups[g].head_hold := true; end;
          end;
        end;
      end;
      tiles[t].left := tiles[t].left - 1;
      if tiles[t].left = 0 then
        for g: group_t do
          if has(tiles[t].mask, g) then
            if !isundefined(tiles[t].set[g]) then
              groups[g].sets[tiles[t].set[g]].live := false;
            end;
            if !isundefined(groups[g].prev) & groups[g].prev = t then
              groups[g].prev_live := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

ruleset g: group_t do
  -- the decided start goes out; the group's previous replay has ended by then
  rule "start"
    !isundefined(groups[g].start.tile) & groups[g].queued < DEPTH
    & parts[g].replay = IDLE & !kind_queued(g, START) & parts[g].reset_done
  ==>
    alias st: groups[g].start do
    send(g, START, st.tile, st.set, 0);
    if !FIX_RELEASE then
      groups[g].sets[st.set].reading := groups[g].sets[st.set].reading + 1;
    end;
    if st.last & !isundefined(groups[g].prev) & groups[g].prev = st.tile then
      groups[g].prev_started := true;
    end;
    undefine st;
    end;
  end;

  -- prep of the group's next tile once block 0 is written
  rule "prep"
    groups[g].queued < DEPTH & parts[g].reset_done
    & exists t: tile_t do
        t < used & has(tiles[t].mask, g) & !tiles[t].bad & !tiles[t].prepped[g]
        & forall u: tile_t do
            u >= t | !has(tiles[u].mask, g) | tiles[u].bad | tiles[u].prepped[g]
          end
        & tiles[t].written[g] > 0
      end
    & (FIX_PREP_CHARGED ? !groups[g].prev_live : groups[g].prev_started)
    & (!FIX_PREP_TIME | !groups[g].head_hold)
  ==>
  var done: boolean;
  begin
    done := false;
    for t: tile_t do
      if !done & t < used & has(tiles[t].mask, g) & !tiles[t].bad & !tiles[t].prepped[g]
         & forall u: tile_t do
             u >= t | !has(tiles[u].mask, g) | tiles[u].bad | tiles[u].prepped[g]
           end then
        done := true;
        send(g, PREP, t, tiles[t].set[g], 0);
        tiles[t].prepped[g] := true;
        groups[g].prev := t;
        groups[g].prev_live := tiles[t].left > 0;
        groups[g].prev_started := false;
      end;
    end;
  end;

  -- partition takes the oldest message of its queue
  rule "receive"
    groups[g].queued > 0 & parts[g].open & parts[g].reset_done
  ==>
    alias m: groups[g].queue[0]; p: parts[g] do
    switch m.kind
    case FILL:
      assert p.replay = IDLE | p.replay_set != m.set "fill write to a set that a replay reads";
      if !isundefined(p.content[m.set]) & p.content[m.set] != m.tile then
        assert tiles[p.content[m.set]].left = 0 "set overwritten while its tile has replays left";
        p.blocks[m.set] := 0;
      end;
      if isundefined(p.content[m.set]) then p.blocks[m.set] := 0; end;
      assert p.blocks[m.set] = m.block "block out of order";
      p.content[m.set] := m.tile;
      p.blocks[m.set] := m.block + 1;
      tiles[m.tile].written[g] := tiles[m.tile].written[g] + 1;
      if tiles[m.tile].written[g] = BLOCKS then
        groups[g].sets[m.set].filling := false;
      end;
    case PREP:
      assert p.replay != HEAD "prep while a replay reads the head rows";
      p.head_ready := false;
      undefine p.head_set;
      undefine p.head_tile;
      p.load := true;
      p.load_set := m.set;
      p.load_tile := m.tile;
    case START:
      assert p.replay = IDLE "start while the previous replay runs";
      assert !isundefined(p.content[m.set]) & p.content[m.set] = m.tile
             & p.blocks[m.set] = BLOCKS "replay of a set whose fill is incomplete";
      assert p.head_ready & p.head_set = m.set "replay without its head rows";
      assert !isundefined(p.head_tile) & p.head_tile = m.tile "head rows of another tile";
      p.replay := HEAD;
      p.replay_set := m.set;
    end;
    end;
    pop(g);
  end;

  -- head rows loaded from block 0 of the set
  rule "head loaded"
    parts[g].load & parts[g].open
  ==>
    alias p: parts[g] do
    p.head_ready := true;
    p.head_set := p.load_set;
    if !isundefined(p.content[p.load_set]) & !isundefined(p.load_tile)
       & p.content[p.load_set] = p.load_tile & p.blocks[p.load_set] > 0 then
      p.head_tile := p.load_tile;
    else
      undefine p.head_tile;
    end;
    p.load := false;
    undefine p.load_set;
    undefine p.load_tile;
    end;
  end;

  -- edges S+4 and S+126 of a replay, timed alike by the top and the partition
  rule "head rows out"
    parts[g].replay = HEAD & parts[g].open
  ==>
    parts[g].replay := READING;
    groups[g].head_hold := false;
  end;

  rule "last read"
    parts[g].replay = READING & parts[g].open
  ==>
    groups[g].sets[parts[g].replay_set].reading := groups[g].sets[parts[g].replay_set].reading - 1;
    parts[g].replay := IDLE;
    undefine parts[g].replay_set;
  end;

  -- parking
  rule "park"
    RING & parts[g].open & may_park(g)
  ==>
    parts[g].open := false;
  end;

  rule "reset release"
    !parts[g].reset_done & parts[g].open
  ==>
    parts[g].reset_done := true;
  end;
end;

-- the oldest tile leaves the table once used up, filled and prepped
rule "retire"
  used > 0 & tiles[0].left = 0
  & forall g: group_t do
      isundefined(groups[g].start.tile) | groups[g].start.tile != 0
    end
  & forall g: group_t do
      !has(tiles[0].mask, g) | tiles[0].bad
      | (tiles[0].written[g] = BLOCKS & tiles[0].prepped[g] & !queued_for(g, 0))
    end
==>
  retire();
end;

-- ring: one frame at a time from the master through the top node
ruleset g: group_t; a: access_t do
  rule "ring request"
    RING & frame = NONE & performed[a] = 0 & (!FIX_RING_WAIT | !ring_reset_hold[g])
    & forall h: group_t do isundefined(nodes[h].access) | nodes[h].access != a end
  ==>
    frame := TO_GROUP;
    frame_group := g;
    frame_access := a;
    hold[g] := true;
    parts[g].open := true;
  end;
end;

rule "frame reaches group"
  frame = TO_GROUP & !nodes[frame_group].req & !nodes[frame_group].ack_seen
==>
  nodes[frame_group].req := true;
  nodes[frame_group].access := frame_access;
  frame := AT_GROUP;
end;

ruleset g: group_t do
  -- ring side, on ring_clk
  rule "ring side"
    RING & (nodes[g].ack_seen != nodes[g].ack
            | (nodes[g].req & nodes[g].ack_seen & frame = AT_GROUP & frame_group = g))
  ==>
    alias n: nodes[g] do
    if n.req & n.ack_seen then
      assert !isundefined(n.done_access) & n.done_access = n.access "response for another access";
      n.req := false;
      undefine n.access;
      frame := BACK;
    else
      n.ack_seen := n.ack;
    end;
    end;
  end;

  -- clk side, on the group's gated clock
  rule "clk side"
    RING & parts[g].open & parts[g].reset_done
    & (nodes[g].req_sync1 != nodes[g].req | nodes[g].req_sync2 != nodes[g].req_sync1
       | nodes[g].req_sync2 != nodes[g].ack)
  ==>
    alias n: nodes[g] do
    if n.req_sync2 & !n.ack then
      assert !isundefined(n.access) "access performed with reset address and data";
      performed[n.access] := performed[n.access] + 1;
      assert performed[n.access] = 1 "access performed twice";
      n.done_access := n.access;
      n.ack := true;
    elsif !n.req_sync2 & n.ack then
      n.ack := false;
    end;
    n.req_sync2 := n.req_sync1;
    n.req_sync1 := n.req;
    end;
  end;
end;

rule "response returns"
  frame = BACK
==>
  hold[frame_group] := false;
  performed[frame_access] := 0;
  frame := NONE;
  undefine frame_group;
  undefine frame_access;
end;

rule "ring reset"
  ring_resets > 0
==>
  ring_resets := 0;
  clear_ring_domain();
  for g: group_t do
    ring_reset_hold[g] := true;
    parts[g].open := true;
  end;
end;

ruleset g: group_t do
  rule "ring reset hold ends"
    ring_reset_hold[g] & ring_idle(g)
  ==>
    ring_reset_hold[g] := false;
  end;
end;

rule "main reset"
  resets > 0
==>
  resets := 0;
  budget := DESCRIPTORS;
  odd := false;
  clear_clk_domain();
  if !FIX_RING_ACK then
    for a: access_t do performed[a] := 0; end;
  end;
end;

-- every message reaches an open partition out of reset
invariant "message to a parked group"
  forall g: group_t do groups[g].queued = 0 | parts[g].open end;
invariant "message to a group in reset"
  forall g: group_t do groups[g].queued = 0 | parts[g].reset_done end;

liveness "stream completes"
  !(LIVE | RING) | (budget = 0 & used = 0);
liveness "ring access completes"
  !RING | frame = NONE;
