const
  QUEUES: 2;
  MAX_CELLS: 3;
  BUNDLE_CELLS: 2;
  REGION_BUNDLES: 2;
  RETURN_SLOTS: 2;
  FIFO_DEPTH: 1;
  BUFFER_CELLS: 3;
  LIMIT_CELLS: 4;

  -- rule switches, all true in the specified design
  reserve_region: true;
  reserve_slot: true;
  guard_release: true;
  release_newest: true;
  hold_evicted: true;

type
  queue_t: scalarset(QUEUES);
  slot_t: 0 .. RETURN_SLOTS - 1;
  lane_t: enum {ONCHIP_LANE, DRAM_LANE};
  tier_t: enum {ONCHIP, EVICTED};
  owner_t: enum {NOBODY, LANE, ENGINE};
  rank_t: 0 .. LIMIT_CELLS - 1;
  length_t: 1 .. MAX_CELLS;
  index_t: 0 .. MAX_CELLS - 1;
  fill_t: 0 .. BUNDLE_CELLS;
  position_t: 0 .. BUNDLE_CELLS - 1;
  bundle_index_t: 0 .. REGION_BUNDLES - 1;
  count_t: 0 .. LIMIT_CELLS;
  grant_count_t: 0 .. FIFO_DEPTH;

  packet_t: record
    rank: rank_t;
    length: length_t;
  end;

  cell_t: record
    rank: rank_t;
    index: index_t;
    last: boolean;
  end;

  bundle_t: record
    state: enum {OPEN, WRITTEN};
    count: fill_t;
    sent: fill_t;
    cells: array [position_t] of cell_t;
  end;

  queue_record_t: record
    tier: tier_t;
    owner: owner_t;
    waiting: array [0 .. LIMIT_CELLS - 1] of packet_t;
    waiting_count: count_t;
    bundles: array [bundle_index_t] of bundle_t;
    used: 0 .. REGION_BUNDLES;
    cells: count_t;
    packets: count_t;
    delivered: index_t;
    bound_onchip: grant_count_t;
    bound_dram: grant_count_t;
    paused: boolean;
  end;

  slot_record_t: record
    state: enum {FREE, HELD, STAGED};
    queue: queue_t;
    bundle: bundle_index_t;
  end;

  fifo_t: record
    count: grant_count_t;
    entries: array [0 .. FIFO_DEPTH - 1] of queue_t;
  end;

var
  queues: array [queue_t] of queue_record_t;
  slots: array [slot_t] of slot_record_t;
  fifos: array [lane_t] of fifo_t;
  free_cells: 0 .. BUFFER_CELLS;

  ingress: record
    active: boolean;
    queue: queue_t;
    length: length_t;
  end;

  onchip_lane: record
    owns: boolean;
    busy: boolean;
    queue: queue_t;
    packet: packet_t;
  end;

  dram_lane: record
    busy: boolean;
    queue: queue_t;
  end;

  engine: record
    active: boolean;
    queue: queue_t;
    open: boolean;
    carry: 0 .. MAX_CELLS;
    packet: packet_t;
    reserved: 0 .. REGION_BUNDLES;
  end;

-- queries

function slot_count(q: queue_t): 0 .. RETURN_SLOTS;
var n: 0 .. RETURN_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = STAGED & slots[s].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function staged(q: queue_t; b: bundle_index_t): boolean;
begin
  return exists s: slot_t do
    slots[s].state = STAGED & slots[s].queue = q & slots[s].bundle = b
  end;
end;

function room(): fill_t;
begin
  if engine.open then
    return BUNDLE_CELLS - queues[engine.queue].bundles[queues[engine.queue].used - 1].count;
  end;
  return 0;
end;

function free_bundles(q: queue_t): 0 .. REGION_BUNDLES;
var r: 0 .. REGION_BUNDLES;
begin
  r := 0;
  if engine.active & engine.queue = q then
    r := engine.reserved;
  end;
  return REGION_BUNDLES - queues[q].used - r;
end;

-- bundles still to open for a packet, after the room in the open bundle
function bundles_needed(length: length_t): 0 .. MAX_CELLS;
var rest: 0 .. MAX_CELLS;
begin
  if length <= room() then
    return 0;
  end;
  rest := length - room();
  return (rest + BUNDLE_CELLS - 1) / BUNDLE_CELLS;
end;

function staged_firsts(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bundle_index_t do
    if b < queues[q].used then
      if staged(q, b) then
        for p: position_t do
          if p >= queues[q].bundles[b].sent & p < queues[q].bundles[b].count then
            if queues[q].bundles[b].cells[p].index = 0 then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function eligible_onchip(q: queue_t): count_t;
begin
  if queues[q].tier = ONCHIP then
    return queues[q].waiting_count - queues[q].bound_onchip;
  end;
  return 0;
end;

function lane_holds(q: queue_t): boolean;
begin
  return queues[q].bound_onchip > 0 | (onchip_lane.owns & onchip_lane.queue = q);
end;

-- the packet that the DRAM lane has started keeps its first cell until it is
-- sent, and is no longer eligible
function started_first(q: queue_t): boolean;
begin
  if !(dram_lane.busy & dram_lane.queue = q) | queues[q].used = 0 | !staged(q, 0) then
    return false;
  end;
  if queues[q].bundles[0].sent >= queues[q].bundles[0].count then
    return false;
  end;
  return queues[q].bundles[0].cells[queues[q].bundles[0].sent].index = 0;
end;

function eligible_dram(q: queue_t): count_t;
var n: count_t;
begin
  if lane_holds(q) then
    return 0;
  end;
  n := staged_firsts(q);
  if started_first(q) then
    n := n - 1;
  end;
  if n <= queues[q].bound_dram then
    return 0;
  end;
  return n - queues[q].bound_dram;
end;

-- a queue with a written oldest bundle and no slot
function needs_slot(q: queue_t): boolean;
begin
  return queues[q].tier = EVICTED & queues[q].used > 0
    & queues[q].bundles[0].state = WRITTEN & slot_count(q) = 0;
end;

function successor_staged(s: slot_t): boolean;
begin
  if slots[s].bundle + 1 >= REGION_BUNDLES then
    return false;
  end;
  return staged(slots[s].queue, slots[s].bundle + 1);
end;

function other_waits(q: queue_t): boolean;
begin
  return exists r: queue_t do r != q & needs_slot(r) end;
end;

-- the leaving packet continues past bundle 0 into a bundle not yet staged
function next_wanted(q: queue_t): boolean;
begin
  if !(dram_lane.busy & dram_lane.queue = q) then
    return false;
  end;
  if queues[q].used < 2 | !staged(q, 0) | staged(q, 1) then
    return false;
  end;
  for p: position_t do
    if p >= queues[q].bundles[0].sent & p < queues[q].bundles[0].count then
      if queues[q].bundles[0].cells[p].last then
        return false;
      end;
    end;
  end;
  return true;
end;

function any_next_wanted(): boolean;
begin
  return exists q: queue_t do
    next_wanted(q) & queues[q].bundles[1].state = WRITTEN
  end;
end;

-- another queue's leaving packet wants its next bundle
function other_continues(q: queue_t): boolean;
begin
  return exists r: queue_t do
    r != q & next_wanted(r) & queues[r].bundles[1].state = WRITTEN
  end;
end;

function cells_in_use(): 0 .. 4 * BUFFER_CELLS;
var n: 0 .. 4 * BUFFER_CELLS;
begin
  n := 0;
  if ingress.active then
    n := n + ingress.length;
  end;
  if onchip_lane.busy then
    n := n + onchip_lane.packet.length;
  end;
  if engine.active then
    n := n + engine.carry;
  end;
  for q: queue_t do
    for i: 0 .. LIMIT_CELLS - 1 do
      if i < queues[q].waiting_count then
        n := n + queues[q].waiting[i].length;
      end;
    end;
  end;
  return n;
end;

-- a departure moves every later packet of the queue up one rank

procedure depart(q: queue_t; length: length_t);
begin
  for i: 0 .. LIMIT_CELLS - 1 do
    if i < queues[q].waiting_count then
      assert queues[q].waiting[i].rank > 0 "duplicate packet on-chip";
      queues[q].waiting[i].rank := queues[q].waiting[i].rank - 1;
    end;
  end;
  for b: bundle_index_t do
    if b < queues[q].used then
      for p: position_t do
        if p >= queues[q].bundles[b].sent & p < queues[q].bundles[b].count then
          assert queues[q].bundles[b].cells[p].rank > 0 "duplicate cell in DRAM";
          queues[q].bundles[b].cells[p].rank := queues[q].bundles[b].cells[p].rank - 1;
        end;
      end;
    end;
  end;
  if onchip_lane.busy & onchip_lane.queue = q then
    assert onchip_lane.packet.rank > 0 "two packets of one queue in service";
    onchip_lane.packet.rank := onchip_lane.packet.rank - 1;
  end;
  if engine.active & engine.queue = q & engine.carry > 0 then
    assert engine.packet.rank > 0 "evicted packet already sent";
    engine.packet.rank := engine.packet.rank - 1;
  end;
  queues[q].cells := queues[q].cells - length;
  queues[q].packets := queues[q].packets - 1;
  queues[q].delivered := 0;
end;

procedure shift_region(q: queue_t);
begin
  for b: bundle_index_t do
    if b + 1 < queues[q].used then
      queues[q].bundles[b] := queues[q].bundles[b + 1];
    end;
  end;
  queues[q].used := queues[q].used - 1;
  undefine queues[q].bundles[queues[q].used];
  for s: slot_t do
    if slots[s].state != FREE & slots[s].state != HELD & slots[s].queue = q then
      assert slots[s].bundle > 0 "slot left on a freed bundle";
      slots[s].bundle := slots[s].bundle - 1;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].queue;
  undefine slots[s].bundle;
end;

procedure pop(l: lane_t);
begin
  for i: 0 .. FIFO_DEPTH - 1 do
    if i + 1 < fifos[l].count then
      fifos[l].entries[i] := fifos[l].entries[i + 1];
    end;
  end;
  fifos[l].count := fifos[l].count - 1;
  undefine fifos[l].entries[fifos[l].count];
end;

procedure close_bundle();
var q: queue_t;
begin
  q := engine.queue;
  queues[q].bundles[queues[q].used - 1].state := WRITTEN;
  engine.open := false;
end;

startstate
begin
  undefine queues;
  for q: queue_t do
    queues[q].tier := ONCHIP;
    queues[q].owner := NOBODY;
    queues[q].waiting_count := 0;
    queues[q].used := 0;
    queues[q].cells := 0;
    queues[q].packets := 0;
    queues[q].delivered := 0;
    queues[q].bound_onchip := 0;
    queues[q].bound_dram := 0;
    queues[q].paused := false;
  end;
  undefine slots;
  for s: slot_t do
    slots[s].state := FREE;
  end;
  undefine fifos;
  for l: lane_t do
    fifos[l].count := 0;
  end;
  free_cells := BUFFER_CELLS;
  undefine ingress;
  ingress.active := false;
  undefine onchip_lane;
  onchip_lane.owns := false;
  onchip_lane.busy := false;
  undefine dram_lane;
  dram_lane.busy := false;
  undefine engine;
  engine.active := false;
end;

-- ingress

ruleset q: queue_t; length: length_t do
  rule "admit"
    !ingress.active
    & queues[q].cells + length <= LIMIT_CELLS
    & free_cells >= length
    & !(queues[q].tier = EVICTED & free_bundles(q) = 0)
  ==>
  begin
    ingress.active := true;
    ingress.queue := q;
    ingress.length := length;
    free_cells := free_cells - length;
    queues[q].cells := queues[q].cells + length;
  end;
end;

-- the inter-packet link is written before the packet counts as complete
rule "complete"
  ingress.active
==>
var q: queue_t;
begin
  q := ingress.queue;
  queues[q].waiting[queues[q].waiting_count].rank := queues[q].packets;
  queues[q].waiting[queues[q].waiting_count].length := ingress.length;
  queues[q].waiting_count := queues[q].waiting_count + 1;
  queues[q].packets := queues[q].packets + 1;
  undefine ingress;
  ingress.active := false;
end;

-- thresholds (packets, bytes or age) and the return on-chip

ruleset q: queue_t do
  rule "cross threshold"
    queues[q].tier = ONCHIP & queues[q].waiting_count > 0
  ==>
  begin
    queues[q].tier := EVICTED;
  end;

  rule "return on-chip"
    queues[q].tier = EVICTED & queues[q].used = 0
    & !(exists s: slot_t do slots[s].state != FREE & slots[s].queue = q end)
    & !(hold_evicted & engine.active & engine.queue = q)
  ==>
  begin
    queues[q].tier := ONCHIP;
  end;
end;

-- scheduler and grant acceptance

-- the scheduler may grant any queue and lane, which covers every stale status

ruleset q: queue_t do
  rule "pause egress port"
    !queues[q].paused & forall r: queue_t do !queues[r].paused end
  ==>
  begin
    queues[q].paused := true;
  end;

  rule "grant on-chip lane"
    !queues[q].paused & fifos[ONCHIP_LANE].count < FIFO_DEPTH
  ==>
  begin
    if eligible_onchip(q) > 0 then
      queues[q].bound_onchip := queues[q].bound_onchip + 1;
      fifos[ONCHIP_LANE].entries[fifos[ONCHIP_LANE].count] := q;
      fifos[ONCHIP_LANE].count := fifos[ONCHIP_LANE].count + 1;
    else
      cover "on-chip grant refused" true;
    end;
  end;

  rule "grant DRAM lane"
    !queues[q].paused & fifos[DRAM_LANE].count < FIFO_DEPTH
  ==>
  begin
    if eligible_dram(q) > 0 then
      queues[q].bound_dram := queues[q].bound_dram + 1;
      fifos[DRAM_LANE].entries[fifos[DRAM_LANE].count] := q;
      fifos[DRAM_LANE].count := fifos[DRAM_LANE].count + 1;
    else
      cover "DRAM grant refused" true;
    end;
  end;
end;

-- on-chip lane

rule "lane write back"
  onchip_lane.owns & !onchip_lane.busy
  & (fifos[ONCHIP_LANE].count = 0 | fifos[ONCHIP_LANE].entries[0] != onchip_lane.queue)
==>
begin
  assert queues[onchip_lane.queue].owner = LANE "lane wrote back a head it did not own";
  queues[onchip_lane.queue].owner := NOBODY;
  undefine onchip_lane;
  onchip_lane.owns := false;
  onchip_lane.busy := false;
end;

rule "lane start"
  !onchip_lane.busy & fifos[ONCHIP_LANE].count > 0
  & ((onchip_lane.owns & onchip_lane.queue = fifos[ONCHIP_LANE].entries[0])
     | (!onchip_lane.owns & queues[fifos[ONCHIP_LANE].entries[0]].owner = NOBODY))
==>
var q: queue_t;
begin
  q := fifos[ONCHIP_LANE].entries[0];
  pop(ONCHIP_LANE);
  assert queues[q].bound_onchip > 0 "on-chip grant without a bound packet";
  assert queues[q].waiting_count > 0 "bound packet missing from the on-chip list";
  if !onchip_lane.owns then
    queues[q].owner := LANE;
    onchip_lane.owns := true;
    onchip_lane.queue := q;
  end;
  onchip_lane.busy := true;
  onchip_lane.packet := queues[q].waiting[0];
  for i: 0 .. LIMIT_CELLS - 1 do
    if i + 1 < queues[q].waiting_count then
      queues[q].waiting[i] := queues[q].waiting[i + 1];
    end;
  end;
  queues[q].waiting_count := queues[q].waiting_count - 1;
  undefine queues[q].waiting[queues[q].waiting_count];
  queues[q].bound_onchip := queues[q].bound_onchip - 1;
end;

rule "lane send packet"
  onchip_lane.busy
==>
var q: queue_t;
    length: length_t;
begin
  q := onchip_lane.queue;
  length := onchip_lane.packet.length;
  assert onchip_lane.packet.rank = 0 & queues[q].delivered = 0 "on-chip packet passed an older packet";
  assert !(dram_lane.busy & dram_lane.queue = q) "two lanes serve one queue";
  undefine onchip_lane.packet;
  onchip_lane.busy := false;
  depart(q, length);
  free_cells := free_cells + length;
end;

-- DRAM lane

rule "DRAM lane start"
  !dram_lane.busy & fifos[DRAM_LANE].count > 0
==>
var q: queue_t;
    b: bundle_t;
begin
  q := fifos[DRAM_LANE].entries[0];
  pop(DRAM_LANE);
  assert queues[q].bound_dram > 0 "DRAM grant without a bound packet";
  queues[q].bound_dram := queues[q].bound_dram - 1;
  assert queues[q].used > 0 & staged(q, 0) "DRAM grant without its bundle staged";
  b := queues[q].bundles[0];
  assert b.cells[b.sent].index = 0 "staged bundle starts inside a packet";
  dram_lane.busy := true;
  dram_lane.queue := q;
end;

rule "DRAM lane send cell"
  dram_lane.busy & staged(dram_lane.queue, 0)
==>
var q: queue_t;
    c: cell_t;
    s: slot_t;
    next_staged: boolean;
begin
  q := dram_lane.queue;
  c := queues[q].bundles[0].cells[queues[q].bundles[0].sent];
  assert c.rank = 0 & c.index = queues[q].delivered "DRAM cell out of order";
  assert !onchip_lane.busy | onchip_lane.queue != q "two lanes serve one queue";
  undefine queues[q].bundles[0].cells[queues[q].bundles[0].sent];
  queues[q].bundles[0].sent := queues[q].bundles[0].sent + 1;
  if c.last then
    depart(q, c.index + 1);
    undefine dram_lane;
    dram_lane.busy := false;
  else
    queues[q].delivered := queues[q].delivered + 1;
  end;

  if queues[q].bundles[0].sent = queues[q].bundles[0].count then
    assert queues[q].bundles[0].state = WRITTEN "staged bundle not written";
    for t: slot_t do
      if slots[t].state = STAGED & slots[t].queue = q & slots[t].bundle = 0 then
        s := t;
      end;
    end;
    free_slot(s);
    next_staged := queues[q].used > 1 & staged(q, 1);
    if !c.last then
      cover "packet crosses a bundle end" true;
    end;
    if reserve_slot & !c.last & !next_staged then
      slots[s].state := HELD;
      slots[s].queue := q;
    end;
    shift_region(q);
  end;
end;

-- eviction engine

ruleset q: queue_t do
  rule "engine takes head"
    !engine.active & queues[q].tier = EVICTED
    & queues[q].waiting_count > queues[q].bound_onchip
    & queues[q].owner = NOBODY
  ==>
  begin
    queues[q].owner := ENGINE;
    engine.active := true;
    engine.queue := q;
    engine.open := false;
    engine.carry := 0;
    engine.reserved := 0;
    undefine engine.packet;
  end;
end;

ruleset over_threshold: boolean do
  rule "engine takes packet"
    engine.active & engine.carry = 0
    & queues[engine.queue].waiting_count > 0
    & queues[engine.queue].bound_onchip = 0
    & (over_threshold | (engine.open & queues[engine.queue].waiting[0].length <= room()))
    & (reserve_region -> bundles_needed(queues[engine.queue].waiting[0].length) <= free_bundles(engine.queue))
    & (!reserve_region -> (room() > 0 | free_bundles(engine.queue) > 0))
  ==>
  var q: queue_t;
  begin
    q := engine.queue;
    assert queues[q].tier = EVICTED "packet of an on-chip queue evicted";
    engine.packet := queues[q].waiting[0];
    engine.carry := engine.packet.length;
    if reserve_region then
      engine.reserved := bundles_needed(engine.packet.length);
    end;
    for i: 0 .. LIMIT_CELLS - 1 do
      if i + 1 < queues[q].waiting_count then
        queues[q].waiting[i] := queues[q].waiting[i + 1];
      end;
    end;
    queues[q].waiting_count := queues[q].waiting_count - 1;
    undefine queues[q].waiting[queues[q].waiting_count];
  end;
end;

rule "engine opens bundle"
  engine.active & engine.carry > 0 & !engine.open
  & (reserve_region -> engine.reserved > 0)
  & (!reserve_region -> free_bundles(engine.queue) > 0)
==>
var q: queue_t;
begin
  q := engine.queue;
  queues[q].bundles[queues[q].used].state := OPEN;
  queues[q].bundles[queues[q].used].count := 0;
  queues[q].bundles[queues[q].used].sent := 0;
  queues[q].used := queues[q].used + 1;
  if reserve_region then
    engine.reserved := engine.reserved - 1;
  end;
  engine.open := true;
end;

rule "engine moves cells"
  engine.active & engine.carry > 0 & engine.open
==>
var q: queue_t;
    b: bundle_index_t;
    k: index_t;
begin
  q := engine.queue;
  b := queues[q].used - 1;
  while engine.carry > 0 & queues[q].bundles[b].count < BUNDLE_CELLS do
    k := engine.packet.length - engine.carry;
    queues[q].bundles[b].cells[queues[q].bundles[b].count].rank := engine.packet.rank;
    queues[q].bundles[b].cells[queues[q].bundles[b].count].index := k;
    queues[q].bundles[b].cells[queues[q].bundles[b].count].last := k + 1 = engine.packet.length;
    queues[q].bundles[b].count := queues[q].bundles[b].count + 1;
    engine.carry := engine.carry - 1;
    free_cells := free_cells + 1;
  end;
  if engine.carry = 0 then
    undefine engine.packet;
  end;
  if queues[q].bundles[b].count = BUNDLE_CELLS then
    close_bundle();
  end;
end;

rule "engine leaves queue"
  engine.active & engine.carry = 0
  & !(engine.open & queues[engine.queue].waiting_count > 0
      & queues[engine.queue].bound_onchip = 0
      & queues[engine.queue].waiting[0].length <= room())
==>
var q: queue_t;
begin
  q := engine.queue;
  if engine.open then
    close_bundle();
  end;
  assert engine.reserved = 0 "region bundles left reserved";
  queues[q].owner := NOBODY;
  undefine engine;
  engine.active := false;
end;

-- DRAM read engine and returning slots

ruleset s: slot_t; q: queue_t do
  rule "fetch oldest bundle"
    (slots[s].state = FREE | (slots[s].state = HELD & slots[s].queue = q))
    & needs_slot(q)
    & !(any_next_wanted() & slots[s].state = FREE)
  ==>
  begin
    assert queues[q].bundles[0].sent < queues[q].bundles[0].count "empty bundle fetched";
    if queues[q].bundles[0].cells[queues[q].bundles[0].sent].index != 0 then
      assert queues[q].bundles[0].sent = 0 & dram_lane.busy & dram_lane.queue = q
        "released bundle fetched again from inside a packet";
    end;
    slots[s].state := STAGED;
    slots[s].queue := q;
    slots[s].bundle := 0;
  end;

  rule "fetch next bundle of leaving packet"
    (slots[s].state = FREE | (slots[s].state = HELD & slots[s].queue = q))
    & next_wanted(q) & queues[q].bundles[1].state = WRITTEN
  ==>
  begin
    slots[s].state := STAGED;
    slots[s].queue := q;
    slots[s].bundle := 1;
  end;

  rule "prefetch next bundle"
    slots[s].state = FREE & queues[q].tier = EVICTED
    & queues[q].used > 1 & queues[q].bundles[1].state = WRITTEN
    & staged(q, 0) & !staged(q, 1)
    & !other_waits(q) & !any_next_wanted()
  ==>
  begin
    cover "prefetch" true;
    slots[s].state := STAGED;
    slots[s].queue := q;
    slots[s].bundle := 1;
  end;
end;

ruleset s: slot_t do
  rule "release idle bundle"
    slots[s].state = STAGED
    & (other_waits(slots[s].queue) | other_continues(slots[s].queue))
    & (release_newest -> !successor_staged(s))
    & (guard_release -> (queues[slots[s].queue].bound_dram = 0
                         & !(dram_lane.busy & dram_lane.queue = slots[s].queue)))
  ==>
  var q: queue_t;
  begin
    q := slots[s].queue;
    cover "release" true;
    free_slot(s);
  end;
end;

-- checks

invariant "one lane serves a queue"
  !(onchip_lane.busy & dram_lane.busy & onchip_lane.queue = dram_lane.queue);

invariant "one owner of each head"
  forall q: queue_t do
    (queues[q].owner = LANE -> (onchip_lane.owns & onchip_lane.queue = q & !(engine.active & engine.queue = q)))
    & (queues[q].owner = ENGINE -> (engine.active & engine.queue = q & !(onchip_lane.owns & onchip_lane.queue = q)))
    & (queues[q].owner = NOBODY -> !(onchip_lane.owns & onchip_lane.queue = q) & !(engine.active & engine.queue = q))
  end;

invariant "cells counted once"
  cells_in_use() + free_cells = BUFFER_CELLS;

invariant "DRAM tier only in an evicted queue"
  forall q: queue_t do
    queues[q].tier = ONCHIP -> (queues[q].used = 0 & slot_count(q) = 0)
  end;

liveness "traffic drains"
  !engine.active & !dram_lane.busy
  & forall q: queue_t do queues[q].paused | queues[q].cells = 0 end;
