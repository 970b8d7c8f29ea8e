-- Bank scatter-add pipeline

const
  ROWS: 2;
  ENTRIES: 6;
  PARTIALS: 8;
  PORTS: 2;

  -- Select a deliberate fault (0 for the design):
  -- 1 the row written at the edge of the read is not forwarded,
  -- 2 a partial may merge into the entry that leaves in the same cycle.
  FAULT: 0;

type
  Row: scalarset(ROWS);
  Count: 0..PARTIALS;
  Credit: 0..ENTRIES;
  Returned: 0..3;
  Tag: 0..3;
  EntryIndex: 0..ENTRIES-1;

  Partial: record
    valid: boolean;
    row: Row;
  end;

  Entry: record
    valid: boolean;
    mergeable: boolean;
    row: Row;
    value: Count;
  end;

  -- Read address register and the stage after the read edge
  Read: record
    valid: boolean;
    row: Row;
    value: Count;
    data: Count;
    tag: Tag;
  end;

  Result: record
    valid: boolean;
    row: Row;
    data: Count;
  end;

var
  -- top
  credit: Credit;
  part_ready: boolean;
  port_a: Partial;
  port_b: Partial;

  -- bank
  in_a: Partial;
  in_b: Partial;
  sc_credit: Returned;
  wcb: array[EntryIndex] of Entry;
  read_address: Read;
  read_stage: Read;
  read_data: Read;
  sum: Result;
  written: Result;
  written_before: Result;
  accumulator: array[Row] of Count;

  -- reference
  sent: array[Row] of Count;
  sent_total: Count;

-- Queries

function partial_count(a: Partial; b: Partial): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if a.valid then
    n := n + 1;
  end;
  if b.valid then
    n := n + 1;
  end;
  return n;
end;

function entries_used(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if wcb[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle(): boolean;
begin
  return !port_a.valid & !port_b.valid & !in_a.valid & !in_b.valid
       & entries_used() = 0 & !read_address.valid & !read_stage.valid
       & !read_data.valid & !sum.valid & sc_credit = 0;
end;

-- Actions

procedure clear_partial(var p: Partial);
begin
  p.valid := false;
  undefine p.row;
end;

procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.mergeable;
  undefine e.row;
  undefine e.value;
end;

procedure clear_read(var r: Read);
begin
  r.valid := false;
  undefine r.row;
  undefine r.value;
  undefine r.data;
  undefine r.tag;
end;

procedure clear_result(var r: Result);
begin
  r.valid := false;
  undefine r.row;
  undefine r.data;
end;

procedure reset();
begin
  credit := ENTRIES;
  part_ready := true;
  clear_partial(port_a);
  clear_partial(port_b);
  clear_partial(in_a);
  clear_partial(in_b);
  sc_credit := 0;
  for e: EntryIndex do
    clear_entry(wcb[e]);
  end;
  clear_read(read_address);
  clear_read(read_stage);
  clear_read(read_data);
  clear_result(sum);
  clear_result(written);
  clear_result(written_before);
  for r: Row do
    accumulator[r] := 0;
    sent[r] := 0;
  end;
  sent_total := 0;
end;

-- Place one incoming partial in the buffer, merging where a staying entry takes merges.
procedure place(p: Partial; may_merge: boolean; mergeable: boolean; leaving: boolean;
                var next: array[EntryIndex] of Entry; var returned: Returned);
var
  first: 0..1;
begin
  if leaving & FAULT != 2 then
    first := 1;
  else
    first := 0;
  end;
  if may_merge then
    for e: EntryIndex do
      if e >= first & next[e].valid & next[e].mergeable & next[e].row = p.row then
        if next[e].value = PARTIALS then
          error "entry value above partials sent";
        end;
        next[e].value := next[e].value + 1;
        returned := returned + 1;
        return;
      end;
    end;
  end;
  for e: EntryIndex do
    if !next[e].valid then
      next[e].valid := true;
      next[e].mergeable := mergeable;
      next[e].row := p.row;
      next[e].value := 1;
      return;
    end;
  end;
  error "partial finds no free entry";
end;

procedure clock(new_a: Partial; new_b: Partial);
var
  returned: Returned;
  taken: 0..2;
  leaving: boolean;
  same_row: boolean;
  next: array[EntryIndex] of Entry;
  next_address: Read;
  next_stage: Read;
  next_sum: Result;
  base: Count;
  credit_next: 0..ENTRIES+3;
begin
  returned := 0;
  taken := partial_count(new_a, new_b);
  if taken > 0 & !part_ready then
    error "partial beat while arr_part_ready is low";
  end;

  -- compare the two ports
  -- A port b partial with port a's row never merges and its entry never takes merges, so
  -- each row has at most one entry that takes merges.
  same_row := in_a.valid & in_b.valid;
  if same_row then
    same_row := in_a.row = in_b.row;
  end;

  -- choose the oldest entry or bypass an empty buffer
  next := wcb;
  clear_read(next_address);
  leaving := wcb[0].valid;
  if leaving then
    next_address.valid := true;
    next_address.row := wcb[0].row;
    next_address.value := wcb[0].value;
    returned := returned + 1;
    if in_a.valid then
      place(in_a, true, true, true, next, returned);
    end;
    if in_b.valid then
      place(in_b, !same_row, !same_row, true, next, returned);
    end;
    for e: EntryIndex do
      if e + 1 < ENTRIES then
        next[e] := next[e + 1];
      end;
    end;
    clear_entry(next[ENTRIES - 1]);
  elsif in_a.valid then
    next_address.valid := true;
    next_address.row := in_a.row;
    next_address.value := 1;
    returned := returned + 1;
    if in_b.valid then
      place(in_b, false, true, false, next, returned);
    end;
  elsif in_b.valid then
    next_address.valid := true;
    next_address.row := in_b.row;
    next_address.value := 1;
    returned := returned + 1;
  end;

  -- read edge, compare with every result not yet visible in the memory
  clear_read(next_stage);
  if read_address.valid then
    next_stage := read_address;
    next_stage.data := accumulator[read_address.row];
    if read_stage.valid & read_stage.row = read_address.row then
      next_stage.tag := 1;
    elsif read_data.valid & read_data.row = read_address.row then
      next_stage.tag := 2;
    elsif sum.valid & sum.row = read_address.row & FAULT != 1 then
      next_stage.tag := 3;
    else
      next_stage.tag := 0;
    end;
  end;

  -- add, taking the youngest matching result
  clear_result(next_sum);
  if read_data.valid then
    switch read_data.tag
    case 0:
      base := read_data.data;
    case 1:
      if !sum.valid | sum.row != read_data.row then
        error "forwarding source lost";
      end;
      base := sum.data;
    case 2:
      if !written.valid | written.row != read_data.row then
        error "forwarding source lost";
      end;
      base := written.data;
    case 3:
      if !written_before.valid | written_before.row != read_data.row then
        error "forwarding source lost";
      end;
      base := written_before.data;
    end;
    if base + read_data.value > PARTIALS then
      error "row sum above partials sent";
    end;
    next_sum.valid := true;
    next_sum.row := read_data.row;
    next_sum.data := base + read_data.value;
  end;

  -- write edge
  if sum.valid then
    accumulator[sum.row] := sum.data;
  end;
  written_before := written;
  written := sum;
  sum := next_sum;
  read_data := read_stage;
  read_stage := next_stage;
  read_address := next_address;
  wcb := next;

  -- credits and ports
  if credit < taken then
    error "credit count below zero";
  end;
  credit_next := credit - taken + sc_credit;
  if credit_next > ENTRIES then
    error "credit count above entry count";
  end;
  credit := credit_next;
  part_ready := credit >= PORTS;
  sc_credit := returned;
  in_a := port_a;
  in_b := port_b;
  port_a := new_a;
  port_b := new_b;
  if new_a.valid then
    sent[new_a.row] := sent[new_a.row] + 1;
  end;
  if new_b.valid then
    sent[new_b.row] := sent[new_b.row] + 1;
  end;
  sent_total := sent_total + taken;
end;

startstate "bank reset"
begin
  reset();
end;

-- Clock edges with the partials that the top sends this bank

rule "edge without partial"
  true
==>
var
  none: Partial;
begin
  clear_partial(none);
  clock(none, none);
end;

ruleset row: Row do
  rule "edge with a partial on port a"
    part_ready & sent_total < PARTIALS
  ==>
  var
    a: Partial;
    none: Partial;
  begin
    a.valid := true;
    a.row := row;
    clear_partial(none);
    clock(a, none);
  end;
end;

ruleset row: Row do
  rule "edge with a partial on port b"
    part_ready & sent_total < PARTIALS
  ==>
  var
    b: Partial;
    none: Partial;
  begin
    b.valid := true;
    b.row := row;
    clear_partial(none);
    clock(none, b);
  end;
end;

ruleset row_a: Row; row_b: Row do
  rule "edge with partials on ports a and b"
    part_ready & sent_total + 1 < PARTIALS
  ==>
  var
    a: Partial;
    b: Partial;
  begin
    a.valid := true;
    a.row := row_a;
    b.valid := true;
    b.row := row_b;
    clock(a, b);
  end;
end;

rule "next run"
  idle() & sent_total = PARTIALS
==>
begin
  reset();
end;

-- Properties

invariant "every partial is added exactly once"
  idle() -> forall r: Row do accumulator[r] = sent[r] end;

invariant "credits and entries balance"
  credit + sc_credit + partial_count(port_a, port_b) + partial_count(in_a, in_b)
    + entries_used() = ENTRIES;

invariant "entries stay in age order without gaps"
  forall e: EntryIndex do
    (e + 1 < ENTRIES & !wcb[e].valid) -> !wcb[e + 1].valid
  end;

invariant "no two entries of one row take merges"
  forall e: EntryIndex do forall f: EntryIndex do
    (e < f & wcb[e].valid & wcb[f].valid & wcb[e].mergeable & wcb[f].mergeable)
      -> wcb[e].row != wcb[f].row
  end end;

liveness "the bank can always become idle"
  idle();

cover "same row read 1 cycle apart"
  read_address.valid & read_stage.valid & read_address.row = read_stage.row;

cover "same row read 2 cycles apart"
  read_address.valid & read_data.valid & read_address.row = read_data.row;

cover "same row read 3 cycles apart"
  read_address.valid & sum.valid & read_address.row = sum.row;

cover "same row read 4 cycles apart"
  read_address.valid & written.valid & read_address.row = written.row;

cover "same row read 5 cycles apart"
  read_address.valid & written_before.valid & read_address.row = written_before.row;

cover "a partial merges into a held entry"
  exists e: EntryIndex do wcb[e].valid & wcb[e].value > 1 end;

cover "two entries held at once"
  entries_used() >= 2;

cover "two entries hold one row"
  wcb[0].valid & wcb[1].valid & wcb[0].row = wcb[1].row;
