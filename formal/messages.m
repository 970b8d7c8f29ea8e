-- Gather-scatter message model

const
  BANKS: 3;
  ROWS: 2;
  PAIRS: 4;
  OFFSETS: 2;
  WINDOW: 4;
  SLOTS: 2;
  ENTRIES: 3;
  TILES: 2;
  HELD: 2;
  PORTS: 2;

  -- Select a deliberate fault (0 for the design):
  -- 1 the stream advances past a pair that found no replay slot,
  -- 2 no credit for a partial that bypassed or merged,
  -- 3 arr_part_ready ignores the beat being accepted,
  -- 4 arr_req_ready ignores requests still waiting for their selection.
  FAULT: 0;

type
  Bank: scalarset(BANKS);
  Row: scalarset(ROWS);
  PairIndex: 0..PAIRS-1;
  PairCount: 0..PAIRS;
  Offset: 0..OFFSETS-1;
  Lane: 0..BANKS-1;
  WindowIndex: 0..WINDOW-1;
  LaneCount: 0..BANKS;
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  TileIndex: 0..TILES-1;
  TileCount: 0..TILES;
  HeldIndex: 0..HELD-1;
  HeldCount: 0..HELD;
  EntryIndex: 0..ENTRIES-1;
  Credit: 0..ENTRIES;
  PortCount: 0..PORTS;

  PairRecord: record
    in_bank: Bank;
    out_bank: Bank;
    row: Row;
    offset: Offset;
  end;

  Tile: record
    count: LaneCount;
    pair: array[Lane] of PairIndex;
  end;

  -- Partials of one beat for one bank, b undefined when alone
  Delivery: record
    a: PairIndex;
    b: PairIndex;
  end;

  Entry: record
    valid: boolean;
    mergeable: boolean;
    row: Row;
    member: array[PairIndex] of boolean;
  end;

var
  pair: array[PairIndex] of PairRecord;
  fetched: PairCount;
  head: PairCount;
  last_offset: Offset;
  slot: array[SlotIndex] of PairIndex;
  slot_count: SlotCount;
  pending: TileCount;
  assembled: array[TileIndex] of Tile;
  assembled_count: TileCount;
  held: array[HeldIndex] of Tile;
  held_count: HeldCount;
  part_ready: boolean;
  credit: array[Bank] of Credit;
  inbound: array[Bank] of array[EntryIndex] of Delivery;
  inbound_count: array[Bank] of 0..ENTRIES;
  wcb: array[Bank] of array[EntryIndex] of Entry;
  returning: array[Bank] of Credit;
  added: array[PairIndex] of boolean;
  open: array[Bank] of array[Row] of PairCount;

-- Queries

function window_full(): boolean;
begin
  if head + WINDOW >= PAIRS then
    return fetched = PAIRS;
  else
    return fetched = head + WINDOW;
  end;
end;

function unissued(): PairCount;
begin
  return PAIRS - head + slot_count;
end;

-- Count a full tile for every request still waiting for its selection, so that every
-- accepted request is answered with at least one pair.
function request_ready(): boolean;
begin
  if pending + assembled_count >= TILES then
    return false;
  end;
  if FAULT = 4 then
    return unissued() > 0;
  end;
  return unissued() > BANKS * pending;
end;

function credits_ready(): boolean;
begin
  return forall b: Bank do credit[b] >= PORTS end;
end;

function wcb_empty(b: Bank): boolean;
begin
  return forall e: EntryIndex do !wcb[b][e].valid end;
end;

function partials_inbound(b: Bank): 0..2*ENTRIES;
var
  n: 0..2*ENTRIES;
begin
  n := 0;
  for i: EntryIndex do
    if i < inbound_count[b] then
      n := n + 1;
      if !isundefined(inbound[b][i].b) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function entries_used(b: Bank): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if wcb[b][e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function ownership_holds(): boolean;
var
  n: array[PairIndex] of 0..7;
begin
  for p: PairIndex do
    n[p] := 0;
  end;
  for p: PairIndex do
    if p >= head & p < fetched then
      n[p] := 1;
    end;
  end;
  for s: SlotIndex do
    if s < slot_count then
      n[slot[s]] := n[slot[s]] + 1;
    end;
  end;
  for i: TileIndex do
    for l: Lane do
      if i < assembled_count & l < assembled[i].count then
        n[assembled[i].pair[l]] := n[assembled[i].pair[l]] + 1;
      end;
    end;
  end;
  for i: HeldIndex do
    for l: Lane do
      if i < held_count & l < held[i].count then
        n[held[i].pair[l]] := n[held[i].pair[l]] + 1;
      end;
    end;
  end;
  for b: Bank do
    for i: EntryIndex do
      if i < inbound_count[b] then
        n[inbound[b][i].a] := n[inbound[b][i].a] + 1;
        if !isundefined(inbound[b][i].b) then
          n[inbound[b][i].b] := n[inbound[b][i].b] + 1;
        end;
      end;
    end;
    for e: EntryIndex do
      for p: PairIndex do
        if wcb[b][e].member[p] then
          n[p] := n[p] + 1;
        end;
      end;
    end;
  end;
  for p: PairIndex do
    if p < fetched then
      if added[p] then
        if n[p] != 0 then
          return false;
        end;
      elsif n[p] != 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

function merged(b: Bank): boolean;
var
  n: 0..PAIRS;
begin
  for e: EntryIndex do
    n := 0;
    for p: PairIndex do
      if wcb[b][e].member[p] then
        n := n + 1;
      end;
    end;
    if n > 1 then
      return true;
    end;
  end;
  return false;
end;

function tile_legal(t: Tile): boolean;
var
  per_out: array[Bank] of 0..BANKS;
begin
  if t.count = 0 then
    return false;
  end;
  for b: Bank do
    per_out[b] := 0;
  end;
  for l: Lane do
    if l < t.count then
      if pair[t.pair[l]].offset != pair[t.pair[0]].offset then
        return false;
      end;
      per_out[pair[t.pair[l]].out_bank] := per_out[pair[t.pair[l]].out_bank] + 1;
      for m: Lane do
        if m < l then
          if pair[t.pair[m]].in_bank = pair[t.pair[l]].in_bank then
            return false;
          end;
        end;
      end;
    end;
  end;
  return forall b: Bank do per_out[b] <= PORTS end;
end;

function quiet(b: Bank): boolean;
begin
  return inbound_count[b] = 0 & returning[b] = 0 & wcb_empty(b);
end;

function tile_done(): boolean;
begin
  return fetched = PAIRS & head = PAIRS & slot_count = 0 & pending = 0
       & assembled_count = 0 & held_count = 0
       & forall b: Bank do quiet(b) end;
end;

-- Actions

procedure clear_tile(var t: Tile);
begin
  t.count := 0;
  undefine t.pair;
end;

procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.mergeable;
  undefine e.row;
  for p: PairIndex do
    e.member[p] := false;
  end;
end;

procedure reset();
begin
  undefine pair;
  fetched := 0;
  head := 0;
  last_offset := 0;
  undefine slot;
  slot_count := 0;
  pending := 0;
  for i: TileIndex do
    clear_tile(assembled[i]);
  end;
  assembled_count := 0;
  for i: HeldIndex do
    clear_tile(held[i]);
  end;
  held_count := 0;
  part_ready := true;
  for b: Bank do
    credit[b] := ENTRIES;
    undefine inbound[b];
    inbound_count[b] := 0;
    for e: EntryIndex do
      clear_entry(wcb[b][e]);
    end;
    returning[b] := 0;
    for r: Row do
      open[b][r] := 0;
    end;
  end;
  for p: PairIndex do
    added[p] := false;
  end;
end;

procedure add(p: PairIndex);
var
  b: Bank;
  r: Row;
begin
  if added[p] then
    error "partial added twice";
  end;
  added[p] := true;
  b := pair[p].out_bank;
  r := pair[p].row;
  if open[b][r] = 0 then
    error "partial added to a row that expects none";
  end;
  open[b][r] := open[b][r] - 1;
  undefine pair[p];
end;

procedure give_credit(b: Bank);
begin
  if returning[b] = ENTRIES then
    error "more credits returned than entries";
  end;
  returning[b] := returning[b] + 1;
end;

-- Merge into an entry that holds the row and takes merges, else take a free entry.
procedure place(b: Bank; p: PairIndex; may_merge: boolean; mergeable: boolean);
begin
  if may_merge then
    for e: EntryIndex do
      if wcb[b][e].valid & wcb[b][e].mergeable & wcb[b][e].row = pair[p].row then
        wcb[b][e].member[p] := true;
        if FAULT != 2 then
          give_credit(b);
        end;
        return;
      end;
    end;
  end;
  for e: EntryIndex do
    if !wcb[b][e].valid then
      wcb[b][e].valid := true;
      wcb[b][e].mergeable := mergeable;
      wcb[b][e].row := pair[p].row;
      wcb[b][e].member[p] := true;
      return;
    end;
  end;
  error "partial finds no free entry";
end;

procedure select(var t: Tile);
var
  used_in: array[Bank] of boolean;
  used_out: array[Bank] of PortCount;
  kept: array[SlotIndex] of PairIndex;
  kept_count: SlotCount;
  tile_offset: Offset;
  looking: boolean;
  p: PairIndex;
begin
  clear_tile(t);
  for b: Bank do
    used_in[b] := false;
    used_out[b] := 0;
  end;
  undefine kept;
  kept_count := 0;

  -- take the offset of the first pair looked at
  if slot_count > 0 then
    tile_offset := pair[slot[0]].offset;
  elsif head < fetched then
    tile_offset := pair[head].offset;
  else
    error "tile request answered without a pair";
  end;

  -- look at the replay slots, oldest first
  for s: SlotIndex do
    if s < slot_count then
      p := slot[s];
      if pair[p].offset = tile_offset & !used_in[pair[p].in_bank]
         & used_out[pair[p].out_bank] < PORTS then
        t.pair[t.count] := p;
        t.count := t.count + 1;
        used_in[pair[p].in_bank] := true;
        used_out[pair[p].out_bank] := used_out[pair[p].out_bank] + 1;
      else
        kept[kept_count] := p;
        kept_count := kept_count + 1;
      end;
    end;
  end;

  -- look at the next pairs of the stream
  looking := true;
  for w: WindowIndex do
    if looking & head < fetched then
      p := head;
      if pair[p].offset != tile_offset then
        looking := false;
      elsif !used_in[pair[p].in_bank] & used_out[pair[p].out_bank] < PORTS then
        t.pair[t.count] := p;
        t.count := t.count + 1;
        used_in[pair[p].in_bank] := true;
        used_out[pair[p].out_bank] := used_out[pair[p].out_bank] + 1;
        head := head + 1;
      elsif kept_count < SLOTS then
        kept[kept_count] := p;
        kept_count := kept_count + 1;
        head := head + 1;
      elsif FAULT = 1 then
        head := head + 1;
      else
        looking := false;
      end;
    end;
  end;

  if t.count = 0 then
    error "selection takes no pair";
  end;
  slot := kept;
  slot_count := kept_count;
end;

-- Keep the held tiles in order of their first pair, since the array may return them in
-- any order and only the set matters.
procedure sort_held();
var
  t: Tile;
begin
  if held_count = 2 then
    if held[0].pair[0] > held[1].pair[0] then
      t := held[0];
      held[0] := held[1];
      held[1] := t;
    end;
  end;
end;

startstate "tile start"
begin
  reset();
end;

-- Rulebook stream

ruleset in_bank: Bank; out_bank: Bank; row: Row; offset: Offset do
  rule "rulebook pair"
    !window_full() & offset >= last_offset
  ==>
  begin
    pair[fetched].in_bank := in_bank;
    pair[fetched].out_bank := out_bank;
    pair[fetched].row := row;
    pair[fetched].offset := offset;
    open[out_bank][row] := open[out_bank][row] + 1;
    last_offset := offset;
    fetched := fetched + 1;
  end;
end;

-- Array side

rule "arr_req accepted"
  window_full() & request_ready()
==>
begin
  pending := pending + 1;
end;

rule "issue selection"
  window_full() & pending > 0
==>
var
  t: Tile;
begin
  select(t);
  assembled[assembled_count] := t;
  assembled_count := assembled_count + 1;
  pending := pending - 1;
end;

rule "arr_tile accepted"
  window_full() & assembled_count > 0 & held_count < HELD
==>
begin
  held[held_count] := assembled[0];
  held_count := held_count + 1;
  for i: TileIndex do
    if i + 1 < assembled_count then
      assembled[i] := assembled[i + 1];
    end;
  end;
  assembled_count := assembled_count - 1;
  clear_tile(assembled[assembled_count]);
  sort_held();
end;

ruleset h: HeldIndex do
  rule "arr_part accepted"
    window_full() & h < held_count & part_ready
  ==>
  var
    t: Tile;
    per_bank: array[Bank] of PortCount;
    part: array[Bank] of Delivery;
    p: PairIndex;
    b: Bank;
  begin
    t := held[h];
    for c: Bank do
      per_bank[c] := 0;
      undefine part[c];
    end;

    -- split the beat by bank
    for l: Lane do
      if l < t.count then
        p := t.pair[l];
        b := pair[p].out_bank;
        if per_bank[b] = 0 then
          part[b].a := p;
        elsif per_bank[b] = 1 then
          part[b].b := p;
        else
          error "beat carries three partials for one bank";
        end;
        per_bank[b] := per_bank[b] + 1;
      end;
    end;

    -- take one credit a partial
    for c: Bank do
      if per_bank[c] > 0 then
        if credit[c] < per_bank[c] then
          error "credit count below zero";
        end;
        credit[c] := credit[c] - per_bank[c];
        if inbound_count[c] = ENTRIES then
          error "more partials in flight than entries";
        end;
        inbound[c][inbound_count[c]] := part[c];
        inbound_count[c] := inbound_count[c] + 1;
      end;
    end;
    if FAULT != 3 then
      part_ready := credits_ready();
    end;

    -- free the array place
    for i: HeldIndex do
      if i >= h & i + 1 < held_count then
        held[i] := held[i + 1];
      end;
    end;
    held_count := held_count - 1;
    clear_tile(held[held_count]);
  end;
end;

-- Bank side

ruleset b: Bank do
  rule "bank takes partials"
    window_full() & inbound_count[b] > 0
  ==>
  var
    d: Delivery;
    same_row: boolean;
  begin
    d := inbound[b][0];
    for i: EntryIndex do
      if i + 1 < inbound_count[b] then
        inbound[b][i] := inbound[b][i + 1];
      end;
    end;
    inbound_count[b] := inbound_count[b] - 1;
    undefine inbound[b][inbound_count[b]];

    if wcb_empty(b) then
      -- port a goes straight to the scatter-add, port b waits in an entry
      add(d.a);
      if FAULT != 2 then
        give_credit(b);
      end;
      if !isundefined(d.b) then
        place(b, d.b, false, true);
      end;
    else
      -- port b with port a's row takes an entry of its own that never takes merges
      place(b, d.a, true, true);
      if !isundefined(d.b) then
        same_row := pair[d.a].row = pair[d.b].row;
        place(b, d.b, !same_row, !same_row);
      end;
    end;
  end;
end;

ruleset b: Bank do
  rule "wcb drain"
    window_full() & wcb[b][0].valid
  ==>
  begin
    for p: PairIndex do
      if wcb[b][0].member[p] then
        add(p);
      end;
    end;
    for e: EntryIndex do
      if e + 1 < ENTRIES then
        wcb[b][e] := wcb[b][e + 1];
      end;
    end;
    clear_entry(wcb[b][ENTRIES - 1]);
    give_credit(b);
  end;
end;

ruleset b: Bank do
  rule "sc_credit"
    window_full() & returning[b] > 0
  ==>
  begin
    if credit[b] + returning[b] > ENTRIES then
      error "credit count above entry count";
    end;
    credit[b] := credit[b] + returning[b];
    returning[b] := 0;
    part_ready := credits_ready();
  end;
end;

rule "next tile"
  tile_done()
==>
begin
  reset();
end;

-- Properties

invariant "every pair is in exactly one place"
  ownership_holds();

invariant "credits and entries balance"
  forall b: Bank do
    credit[b] + returning[b] + partials_inbound(b) + entries_used(b) = ENTRIES
  end;

invariant "tiles keep the issue rules"
  (forall i: TileIndex do i < assembled_count -> tile_legal(assembled[i]) end)
  & (forall i: HeldIndex do i < held_count -> tile_legal(held[i]) end);

invariant "a finished tile has every partial added once"
  tile_done() ->
    (forall p: PairIndex do added[p] end)
    & (forall b: Bank do forall r: Row do open[b][r] = 0 end end)
    & (forall b: Bank do credit[b] = ENTRIES end)
    & part_ready;

invariant "the partial port is open while every bank is quiet"
  (forall b: Bank do quiet(b) end) -> part_ready;

invariant "a request is accepted while pairs wait and no tile is being answered"
  (unissued() > 0 & pending = 0 & assembled_count = 0) -> request_ready();

cover "both replay slots full with pairs still in the stream"
  slot_count = SLOTS & head < PAIRS;

cover "a parked pair waits at a batch boundary"
  slot_count > 0 & head < fetched & pair[slot[0]].offset != pair[head].offset;

cover "a partial merges"
  exists b: Bank do merged(b) end;
