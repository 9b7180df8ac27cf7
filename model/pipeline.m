-- Duranta-TLE scheduler pipeline, one rule firing per clock edge

const
  -- runs, set by model.mk: full-size throughput, or the small run with progress checks
  RATE: false;
  LIVE: false;

  -- proposed rule changes, see README
  FIX_RELEASE: true;
  FIX_PREP_CHARGED: true;
  FIX_PREP_TIME: true;
  FIX_STAGED: true;
  FIX_FETCH: true;

  -- sizes; the small runs shrink a block to 2 x 2 elements
  GROUPS: RATE ? 4 : 2;
  BLOCKS: RATE ? 8 : 2;
  HALVES: RATE ? 16 : 2;
  TILES: RATE ? 4 : 3;
  MAX_REPLAYS: 2;
  MAX_MASK: RATE ? 15 : 3;

  -- timing in cycles, scaled with the block in the small runs
  LENGTH: BLOCKS * HALVES;
  LAST_READ: LENGTH - 2;
  TO_START: 3;                         -- request edge to group 0 start
  FILL_DELAY: RATE ? 7 : 1;            -- drain read to staging write
  HEAD_ROWS: RATE ? 4 : 2;
  FETCH_LATENCY: RATE ? 16 : 1;        -- read address to first data beat
  BEATS: HALVES / 2;
  SHARE: BLOCKS * HALVES;
  START_WAIT: TO_START - 1 + HALVES * (GROUPS - 1);
  READ_HOLD: TO_START + HALVES * (GROUPS - 1) + LAST_READ;
  HEAD_HOLD: TO_START + HALVES * (GROUPS - 1) + HEAD_ROWS;

type
  group_t: 0..GROUPS-1;
  set_t: 0..1;
  slot_t: 0..1;
  pair_t: 0..1;
  tile_t: 0..TILES-1;
  mask_t: 0..MAX_MASK;
  share_t: 0..SHARE;
  stage_t: 1..FILL_DELAY;

  -- tile table entry, entry 0 is the oldest
  tile_r: record
    mask: mask_t;
    left: 0..MAX_REPLAYS;
    bad: boolean;
    fails: boolean;
    errored: boolean;
    first: boolean;
    fetched: 0..GROUPS;
    set: array [group_t] of set_t;
    written: array [group_t] of share_t;
    prepped: array [group_t] of boolean;
  end;

  desc_r: record
    mask: mask_t;
    replays: 1..MAX_REPLAYS;
    bad: boolean;
    fails: boolean;
  end;

  fill_r: record
    tile: tile_t;
    set: set_t;
  end;

  start_r: record
    wait: 0..START_WAIT;
    tile: tile_t;
    set: set_t;
    last: boolean;
  end;

  set_r: record
    live: boolean;
    filling: boolean;
    reading: 0..READ_HOLD;
  end;

  -- scheduler state of a group
  group_r: record
    next_set: set_t;
    sets: array [set_t] of set_r;
    fill: array [stage_t] of fill_r;
    start: start_r;
    prep: fill_r;
    prev: tile_t;
    prev_live: boolean;
    prev_started: boolean;
    head_hold: 0..HEAD_HOLD;
    seen_ready: boolean;
    seen_set: set_t;
  end;

  -- partition, with the tile last written to each set
  part_r: record
    content: array [set_t] of tile_t;
    head_ready: boolean;
    head_set: set_t;
    head_tile: tile_t;
    load_rows: 0..HEAD_ROWS;
    load_set: set_t;
    load_tile: tile_t;
    reading: 0..LAST_READ;
    read_set: set_t;
    head_use: 0..HEAD_ROWS;
  end;

  -- a pair of blocks of a tile in a landing pair
  job_r: record
    tile: tile_t;
    pair: 0..GROUPS-1;
    issued: 0..BLOCKS;
    landed: 0..BLOCKS * BEATS;
  end;

  slot_r: record
    group: group_t;
    even: 0..BEATS;
    odd: 0..BEATS;
  end;

  outcome_t: enum { REPLAY, UNDERRUN, FAULT, NO_TILE };

var
  -- descriptors and tile table
  desc_in: desc_r;
  queue: desc_r;
  tiles: array [tile_t] of tile_r;
  used: 0..TILES;
  any_desc: boolean;
  budget: 0..4;
  odd: boolean;
  style: mask_t;
  mixed: boolean;

  -- requests
  gap: 0..LENGTH-1;
  req_pending: boolean;
  streaming: boolean;
  partial: mask_t;

  -- fetch and landing
  landing: array [pair_t] of job_r;
  refill: array [pair_t] of job_r;
  drained: array [pair_t] of array [0..BLOCKS-1] of boolean;
  issue_pair: pair_t;
  land_pair: pair_t;
  ar_pipe: array [1..FETCH_LATENCY] of boolean;
  bursts: 0..BLOCKS;

  -- drain
  draining: boolean;
  drain_pair: pair_t;
  pair_left: array [group_t] of share_t;
  slots: array [slot_t] of slot_r;
  phase: 0..1;

  groups: array [group_t] of group_r;
  parts: array [group_t] of part_r;

-- helpers

function has(m: mask_t; g: group_t): boolean;
begin
  return ((m >> g) & 1) = 1;
end;

function popcount(m: mask_t): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g: group_t do
    if has(m, g) then n := n + 1; end;
  end;
  return n;
end;

function rank(m: mask_t; g: group_t): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for h: group_t do
    if h < g & has(m, h) then n := n + 1; end;
  end;
  return n;
end;

-- blocks of group g in pair p of a tile; block k of the group is number k*n + rank
function blocks_in_pair(m: mask_t; g: group_t; p: 0..GROUPS-1): 0..BLOCKS;
var n: 0..GROUPS; j: 0..GROUPS; c: 0..BLOCKS;
begin
  n := popcount(m);
  j := rank(m, g);
  c := 0;
  for k := 0 to BLOCKS - 1 do
    if k * n + j >= p * BLOCKS & k * n + j < (p + 1) * BLOCKS then c := c + 1; end;
  end;
  return c;
end;

-- place in the landing pair of the block of group g that the drain has just finished
function position(t: tile_t; g: group_t): 0..BLOCKS-1;
var n: 0..GROUPS; j: 0..GROUPS; p: 0..GROUPS-1; c: 0..BLOCKS; k: 0..BLOCKS;
begin
  n := popcount(tiles[t].mask);
  j := rank(tiles[t].mask, g);
  p := landing[drain_pair].pair;
  c := blocks_in_pair(tiles[t].mask, g, p) - pair_left[g] / HALVES - 1;
  k := 0;
  while k * n + j < p * BLOCKS do k := k + 1; end;
  return (k + c) * n + j - p * BLOCKS;
end;

function released(g: group_t; s: set_t): boolean;
begin
  return !groups[g].sets[s].live & !groups[g].sets[s].filling & groups[g].sets[s].reading = 0;
end;

-- the drain may write tile t into its set of group g
function set_free(t: tile_t; g: group_t): boolean;
begin
  return !isundefined(tiles[t].set[g]) | released(g, groups[g].next_set);
end;

function serving(g: group_t): boolean;
begin
  for i: slot_t do
    if !isundefined(slots[i].group) & slots[i].group = g then
      return set_free(landing[drain_pair].tile, g);
    end;
  end;
  return false;
end;

function in_flight(g: group_t; t: tile_t): share_t;
var n: share_t;
begin
  n := 0;
  for i: stage_t do
    if !isundefined(groups[g].fill[i].tile) & groups[g].fill[i].tile = t then n := n + 1; end;
  end;
  return n;
end;

-- edges from now to the last write of tile t on the fill link of group g
function last_write(g: group_t; t: tile_t): 0..FILL_DELAY;
var d: 0..FILL_DELAY;
begin
  d := 0;
  for i: stage_t do
    if d = 0 & !isundefined(groups[g].fill[i].tile) & groups[g].fill[i].tile = t then
      d := FILL_DELAY + 1 - i;
    end;
  end;
  return d;
end;

-- head loaded from the tile's set, fill written or finishing before the group's start
function staged(t: tile_t): boolean;
var r: share_t;
begin
  for g: group_t do
    if has(tiles[t].mask, g) then
      if isundefined(tiles[t].set[g]) then return false; end;
      if !groups[g].seen_ready | groups[g].seen_set != tiles[t].set[g] then return false; end;
      if tiles[t].written[g] < SHARE then
        if FIX_STAGED & tiles[t].written[g] + in_flight(g, t) = SHARE then
          -- read out, last half-beats on the fill link
          if last_write(g, t) >= TO_START - 1 + HALVES * g then return false; end;
        else
          if !draining | landing[drain_pair].tile != t | !serving(g) then return false; end;
          r := pair_left[g];
          if r = 0 | tiles[t].written[g] + in_flight(g, t) + r != SHARE then return false; end;
          if r + FILL_DELAY >= TO_START + HALVES * g then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

-- charge and decide a request (edge 2)
procedure decide();
var t: tile_t; found: boolean; outcome: outcome_t; s: set_t;
begin
  assert partial = 0 "group starts of the previous request incomplete";
  found := false;
  for u: tile_t do
    if !found & u < used then
      if tiles[u].left > 0 then
        found := true;
        t := u;
      end;
    end;
  end;

  if !found then
    outcome := NO_TILE;
  else
    for u: tile_t do
      if u < t then assert tiles[u].left = 0 "request charged past a tile with replays left"; end;
    end;
    if tiles[t].bad | tiles[t].errored then
      outcome := FAULT;
    elsif staged(t) then
      outcome := REPLAY;
    else
      outcome := UNDERRUN;
    end;
    tiles[t].left := tiles[t].left - 1;
  end;

  if RATE then
    assert outcome != NO_TILE "no tile in a full-rate stream";
    assert outcome != UNDERRUN | tiles[t].first "underrun after the first tile";
  end;

  if outcome = REPLAY then
    partial := tiles[t].mask;
    for g: group_t do
      if has(tiles[t].mask, g) then
        s := tiles[t].set[g];
        groups[g].start.wait := TO_START - 1 + HALVES * g;
        groups[g].start.tile := t;
        groups[g].start.set := s;
        groups[g].start.last := tiles[t].left = 0;
        if FIX_RELEASE then
          groups[g].sets[s].reading := TO_START + HALVES * g + LAST_READ;
        end;
        if FIX_PREP_TIME then
          groups[g].head_hold := TO_START + HALVES * g + HEAD_ROWS - 2;
        end;
      end;
    end;
  end;

  if found & tiles[t].left = 0 then
    for g: group_t do
      if has(tiles[t].mask, g) then
        if !isundefined(tiles[t].set[g]) then
          groups[g].sets[tiles[t].set[g]].live := false;
        end;
        if FIX_PREP_CHARGED & !isundefined(groups[g].prev) & groups[g].prev = t then
          groups[g].prev_live := false;
        end;
      end;
    end;
  end;
end;

-- partition side of an edge
procedure partition_edge(g: group_t);
var w: fill_r; wrote: boolean; c: tile_t;
begin
  alias p: parts[g] do

  -- fill write
  w := groups[g].fill[FILL_DELAY];
  wrote := !isundefined(w.tile);
  if wrote then
    assert p.reading = 0 | p.read_set != w.set "fill write to a set that a replay reads";
    if !isundefined(p.content[w.set]) & p.content[w.set] != w.tile then
      assert tiles[p.content[w.set]].left = 0 "set overwritten while its tile has replays left";
    end;
    p.content[w.set] := w.tile;
    tiles[w.tile].written[g] := tiles[w.tile].written[g] + 1;
    if tiles[w.tile].written[g] = SHARE then
      groups[g].sets[w.set].filling := false;
    end;
  end;

  -- head load, a row in each cycle without a fill write to the set
  if p.load_rows > 0 & !(wrote & w.set = p.load_set) then
    assert p.head_use = 0 "head buffer reloaded while a replay reads it";
    if !isundefined(p.load_tile) then
      c := p.load_tile;
      if isundefined(p.content[p.load_set]) | p.content[p.load_set] != c
         | tiles[c].written[g] < HALVES then
        undefine p.load_tile;
      end;
    end;
    p.load_rows := p.load_rows - 1;
    if p.load_rows = 0 then
      p.head_ready := true;
      p.head_set := p.load_set;
      if isundefined(p.load_tile) then
        undefine p.head_tile;
      else
        p.head_tile := p.load_tile;
      end;
      undefine p.load_set;
      undefine p.load_tile;
    end;
  end;

  if p.reading > 0 then
    p.reading := p.reading - 1;
    if p.reading = 0 then undefine p.read_set; end;
  end;
  if p.head_use > 0 then p.head_use := p.head_use - 1; end;

  -- replay start
  alias st: groups[g].start do
  if st.wait > 0 then
    st.wait := st.wait - 1;
    if st.wait = 0 then
      assert !isundefined(p.content[st.set]) & p.content[st.set] = st.tile
             & tiles[st.tile].written[g] = SHARE "replay of a set whose fill is incomplete";
      assert !(wrote & w.set = st.set) "fill write at the start edge";
      assert p.head_ready & p.head_set = st.set "replay without its head rows";
      assert !isundefined(p.head_tile) & p.head_tile = st.tile "head rows of another tile";
      p.reading := LAST_READ;
      p.read_set := st.set;
      p.head_use := HEAD_ROWS;
      partial := partial - (1 << g);
      if !FIX_RELEASE then
        groups[g].sets[st.set].reading := LAST_READ + 1;
      end;
      if !FIX_PREP_CHARGED & st.last & !isundefined(groups[g].prev) & groups[g].prev = st.tile then
        groups[g].prev_started := true;
      end;
      undefine st;
      st.wait := 0;
    end;
  end;
  end;

  -- prep capture
  if !isundefined(groups[g].prep.tile) then
    p.head_ready := false;
    undefine p.head_set;
    undefine p.head_tile;
    p.load_rows := HEAD_ROWS;
    p.load_set := groups[g].prep.set;
    p.load_tile := groups[g].prep.tile;
    undefine groups[g].prep;
  end;

  end;
end;

-- a landed job takes its landing pair once the pair is drained
procedure move_in(q: pair_t);
begin
  if isundefined(landing[q].tile) & !isundefined(refill[q].tile)
     & refill[q].landed = BLOCKS * BEATS then
    landing[q] := refill[q];
    undefine refill[q];
    if FIX_FETCH then
      for b := 0 to BLOCKS - 1 do drained[q][b] := false; end;
    end;
  end;
end;

-- a free slot takes the lowest group with blocks left that the other slot does not serve
procedure pick(i: slot_t);
var o: slot_t;
begin
  o := 1 - i;
  for g: group_t do
    if isundefined(slots[i].group) & pair_left[g] > 0
       & (isundefined(slots[o].group) | slots[o].group != g) then
      slots[i].group := g;
      if RATE then
        slots[i].even := BEATS;
        slots[i].odd := BEATS;
      end;
    end;
  end;
end;

procedure drain_read(i: slot_t);
var t: tile_t; g: group_t; s: set_t;
begin
  t := landing[drain_pair].tile;
  g := slots[i].group;
  if isundefined(tiles[t].set[g]) then
    s := groups[g].next_set;
    groups[g].next_set := 1 - s;
    tiles[t].set[g] := s;
    groups[g].sets[s].live := tiles[t].left > 0;
    groups[g].sets[s].filling := true;
  end;

  -- slot i reads SRAM (cycle + i) % 2, low half-beats in SRAM 0
  if RATE then
    if (phase + i) % 2 = 0 then
      assert slots[i].even > 0 "slot has no half-beat in its SRAM";
      slots[i].even := slots[i].even - 1;
    else
      assert slots[i].odd > 0 "slot has no half-beat in its SRAM";
      slots[i].odd := slots[i].odd - 1;
    end;
  end;

  groups[g].fill[1].tile := t;
  groups[g].fill[1].set := tiles[t].set[g];
  pair_left[g] := pair_left[g] - 1;
  if FIX_FETCH & pair_left[g] % HALVES = 0 then
    drained[drain_pair][position(t, g)] := true;
  end;
  if pair_left[g] = 0 then
    undefine slots[i];
  elsif RATE & slots[i].even = 0 & slots[i].odd = 0 then
    slots[i].even := BEATS;
    slots[i].odd := BEATS;
  end;
end;

procedure drain_edge();
var t: tile_t; one: group_t; two: group_t; n: 0..2; done: boolean;
begin
  if !draining & !isundefined(landing[drain_pair].tile) then
    t := landing[drain_pair].tile;
    n := 0;
    for g: group_t do
      if has(tiles[t].mask, g) then
        pair_left[g] := blocks_in_pair(tiles[t].mask, g, landing[drain_pair].pair) * HALVES;
      else
        pair_left[g] := 0;
      end;
      if pair_left[g] > 0 & n < 2 then
        if n = 0 then one := g; else two := g; end;
        n := n + 1;
      end;
    end;
    -- both slots start together once the first two groups' sets are free
    if set_free(t, one) & (n < 2 | set_free(t, two)) then
      draining := true;
      slots[0].group := one;
      if n = 2 then slots[1].group := two; end;
      if RATE then
        for i: slot_t do
          if !isundefined(slots[i].group) then
            slots[i].even := BEATS;
            slots[i].odd := BEATS;
          end;
        end;
      end;
    else
      for g: group_t do pair_left[g] := 0; end;
    end;
  end;

  if draining then
    t := landing[drain_pair].tile;
    for i: slot_t do
      pick(i);
      if !isundefined(slots[i].group) then
        if set_free(t, slots[i].group) then drain_read(i); end;
      end;
    end;
    done := true;
    for g: group_t do
      if pair_left[g] > 0 then done := false; end;
    end;
    if done then
      draining := false;
      undefine landing[drain_pair];
      undefine drained[drain_pair];
      move_in(drain_pair);
      drain_pair := 1 - drain_pair;
    end;
  end;
  if RATE then phase := 1 - phase; end;
end;

-- bursts go out in fetch order, at most a pair of them outstanding; a burst waits
-- until its place is drained (FIX_FETCH) or the whole pair is empty
procedure fetch_edge();
var t: tile_t; found: boolean; outstanding: 0..2*BLOCKS;
begin
  alias job: refill[issue_pair] do
  if isundefined(job.tile) & (FIX_FETCH | isundefined(landing[issue_pair].tile)) then
    found := false;
    for u: tile_t do
      if !found & u < used then
        if !tiles[u].bad & tiles[u].fetched < popcount(tiles[u].mask) then
          found := true;
          t := u;
        end;
      end;
    end;
    if found then
      job.tile := t;
      job.pair := tiles[t].fetched;
      job.issued := 0;
      job.landed := 0;
      tiles[t].fetched := tiles[t].fetched + 1;
      if tiles[t].fails then tiles[t].errored := true; end;
    end;
  end;

  outstanding := 0;
  for q: pair_t do
    if !isundefined(refill[q].tile) then
      outstanding := outstanding + refill[q].issued - refill[q].landed / BEATS;
    end;
  end;
  if !isundefined(job.tile) & outstanding < BLOCKS then
    if job.issued < BLOCKS then
      if isundefined(landing[issue_pair].tile) | drained[issue_pair][job.issued] then
        job.issued := job.issued + 1;
        ar_pipe[1] := true;
        if job.issued = BLOCKS then issue_pair := 1 - issue_pair; end;
      end;
    end;
  end;
  end;

  -- read data, a beat each cycle, in burst order
  if bursts > 0 then
    alias job: refill[land_pair] do
    job.landed := job.landed + 1;
    if job.landed % BEATS = 0 then bursts := bursts - 1; end;
    if job.landed = BLOCKS * BEATS then
      move_in(land_pair);
      land_pair := 1 - land_pair;
    end;
    end;
  end;

  -- address to data latency
  if ar_pipe[FETCH_LATENCY] then bursts := bursts + 1; end;
  for i := 1 to FETCH_LATENCY do
    if i < FETCH_LATENCY then ar_pipe[FETCH_LATENCY + 1 - i] := ar_pipe[FETCH_LATENCY - i]; end;
  end;
  ar_pipe[1] := false;
end;

-- prep once block 0 is written and the group's previous tile is done with the head
procedure prep_edge(g: group_t);
var t: tile_t; found: boolean; ok: boolean;
begin
  found := false;
  for u: tile_t do
    if !found & u < used then
      if has(tiles[u].mask, g) & !tiles[u].bad & !tiles[u].prepped[g] then
        found := true;
        t := u;
      end;
    end;
  end;
  if found & tiles[t].written[g] >= HALVES then
    if FIX_PREP_CHARGED then
      ok := !groups[g].prev_live;
    else
      ok := groups[g].prev_started;
    end;
    ok := ok & groups[g].head_hold = 0;
    if ok then
      groups[g].prep.tile := t;
      groups[g].prep.set := tiles[t].set[g];
      tiles[t].prepped[g] := true;
      groups[g].prev := t;
      if FIX_PREP_CHARGED then
        groups[g].prev_live := tiles[t].left > 0;
      else
        groups[g].prev_started := false;
      end;
    end;
  end;
end;

function tile_done(t: tile_t): boolean;
begin
  if tiles[t].left > 0 then return false; end;
  for g: group_t do
    if !isundefined(groups[g].start.tile) & groups[g].start.tile = t then return false; end;
    if !isundefined(groups[g].prep.tile) & groups[g].prep.tile = t then return false; end;
    if has(tiles[t].mask, g) & !tiles[t].bad then
      if tiles[t].written[g] < SHARE | !tiles[t].prepped[g] then return false; end;
    end;
  end;
  return true;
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
  for q: pair_t do
    renumber(landing[q].tile);
    renumber(refill[q].tile);
  end;
  for g: group_t do
    for i: stage_t do renumber(groups[g].fill[i].tile); end;
    renumber(groups[g].start.tile);
    renumber(groups[g].prep.tile);
    renumber(groups[g].prev);
    for s: set_t do renumber(parts[g].content[s]); end;
    renumber(parts[g].head_tile);
    renumber(parts[g].load_tile);
  end;
end;

procedure table_edge();
var t: tile_t;
begin
  if used > 0 then
    if tile_done(0) then retire(); end;
  end;

  if !isundefined(queue.mask) & used < TILES then
    t := used;
    tiles[t].mask := queue.mask;
    tiles[t].left := queue.replays;
    tiles[t].bad := queue.bad;
    tiles[t].fails := queue.fails;
    tiles[t].errored := false;
    tiles[t].first := RATE & !any_desc;
    tiles[t].fetched := 0;
    for g: group_t do
      if has(queue.mask, g) then
        tiles[t].written[g] := 0;
        tiles[t].prepped[g] := false;
      end;
    end;
    any_desc := RATE;
    used := used + 1;
    undefine queue;
  end;

  if isundefined(queue.mask) & !isundefined(desc_in.mask) then
    queue := desc_in;
    undefine desc_in;
  end;
end;

startstate
  undefine desc_in;
  undefine queue;
  undefine tiles;
  used := 0;
  any_desc := false;
  budget := LIVE ? 3 : 4;
  odd := false;
  style := 0;
  mixed := false;

  gap := 0;
  req_pending := false;
  streaming := false;
  partial := 0;

  undefine landing;
  undefine refill;
  undefine drained;
  issue_pair := 0;
  land_pair := 0;
  for i := 1 to FETCH_LATENCY do ar_pipe[i] := false; end;
  bursts := 0;

  draining := false;
  drain_pair := 0;
  for g: group_t do pair_left[g] := 0; end;
  undefine slots;
  phase := 0;

  undefine groups;
  undefine parts;
  for g: group_t do
    groups[g].next_set := 0;
    for s: set_t do
      groups[g].sets[s].live := false;
      groups[g].sets[s].filling := false;
      groups[g].sets[s].reading := 0;
    end;
    groups[g].start.wait := 0;
    groups[g].prev_live := false;
    groups[g].prev_started := true;
    groups[g].head_hold := 0;
    groups[g].seen_ready := false;

    parts[g].head_ready := false;
    parts[g].load_rows := 0;
    parts[g].reading := 0;
    parts[g].head_use := 0;
  end;
end;

-- a descriptor on desc_data, accepted at the next edge; a small run takes
-- four descriptors (three with LIVE), at most one of them bad or failing.
-- A bad tile is never fetched, so its mask plays no part and is fixed.
ruleset m: mask_t; r: 1..MAX_REPLAYS; b: boolean; f: boolean do
  rule "descriptor"
    !RATE & isundefined(desc_in.mask) & isundefined(queue.mask)
    & m > 0 & !(b & f) & (!b | m = MAX_MASK) & budget > 0 & !(odd & (b | f))
  ==>
    budget := budget - 1;
    odd := odd | b | f;
    desc_in.mask := m;
    desc_in.replays := r;
    desc_in.bad := b;
    desc_in.fails := f;
  end;
end;

-- full-rate stream: tiles of two replays, all of the first tile's mask, or
-- (mixed) each of that mask or of all four groups
ruleset m: mask_t; mix: boolean do
  rule "stream descriptor"
    RATE & isundefined(desc_in.mask) & m > 0
    & (style = 0 | (!mix & (m = style | (mixed & m = MAX_MASK))))
  ==>
    if style = 0 then
      style := m;
      mixed := mix;
    end;
    desc_in.mask := m;
    desc_in.replays := 2;
    desc_in.bad := false;
    desc_in.fails := false;
  end;
end;

-- the stream starts once the first tile is staged, a mixed one once the
-- second tile is written as well
function stream_may_start(): boolean;
begin
  if mixed then
    if used < 2 then return false; end;
    for g: group_t do
      if has(tiles[1].mask, g) then
        if tiles[1].written[g] < SHARE then return false; end;
      end;
    end;
    return true;
  end;
  return used > 0 & staged(0);
end;

-- one clock edge
ruleset req: boolean do
  rule "edge"
    (!req | gap = 0)
    & (!RATE | (!isundefined(desc_in.mask)
                & (streaming | !req | stream_may_start())
                & (!streaming | req = (gap = 0))))
  ==>
    for g: group_t do partition_edge(g); end;

    -- fill link spine
    for g: group_t do
      for i := 1 to FILL_DELAY do
        if i < FILL_DELAY then groups[g].fill[FILL_DELAY + 1 - i] := groups[g].fill[FILL_DELAY - i]; end;
      end;
      undefine groups[g].fill[1];
    end;

    -- scheduler timers
    for g: group_t do
      for s: set_t do
        if groups[g].sets[s].reading > 0 then
          groups[g].sets[s].reading := groups[g].sets[s].reading - 1;
        end;
      end;
      if groups[g].head_hold > 0 then groups[g].head_hold := groups[g].head_hold - 1; end;
    end;

    -- top input register of replay_req, then decision
    if req_pending then
      decide();
      req_pending := false;
    end;
    if gap > 0 then gap := gap - 1; end;
    if req then
      req_pending := true;
      gap := LENGTH - 1;
      streaming := true;
    end;

    drain_edge();
    fetch_edge();
    for g: group_t do prep_edge(g); end;

    -- top input registers of the partition status
    for g: group_t do
      groups[g].seen_ready := parts[g].head_ready;
      if parts[g].head_ready then
        groups[g].seen_set := parts[g].head_set;
      else
        undefine groups[g].seen_set;
      end;
    end;

    table_edge();
  end;
end;

-- the stream can always run to its end
liveness "stream completes"
  !LIVE | (budget = 0 & used = 0 & isundefined(desc_in.mask) & isundefined(queue.mask));
