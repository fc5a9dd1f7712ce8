-- Realgar-RCC slice and top messages
--
-- Not modelled:
--   One slice with two QPs, two MSHRs and three victim words. A second slice
--   would only add its own ordered memreq stream.
--   The slice pipeline is atomic here and updates are not merged. Each copy
--   of a line carries a flag that says whether it holds the QP's latest
--   update. A QP has at most one update waiting in the miss queue.
--   The sweep is the only source of evictions (a replacement sends the same
--   message).
--   Memreq credits are a two-message queue. Beats, the fill credit's return
--   delay and AXI channel handshakes are folded into single messages.
--   Core reset. A fabric reset is atomic and resets the interconnect with the
--   AXI4 master, so it drops every request and response in flight. A write
--   that reached memory before the reset stays applied. At most two fabric
--   resets a run.

const
  QP_COUNT: 2;
  MSHR_COUNT: 2;
  WORD_COUNT: 3;
  FABRIC_RESETS: 2;
  MEMREQ_DEPTH: 2;
  SLOT_COUNT: 6;

  -- fill requests also search the line in the staging register
  STAGING_SEARCHED: true;

  -- hold a QP's write until its older slot has its write response
  WRITE_WAITS_FOR_OLDER: true;

  -- a slot leaves the search when its own write response returns
  SEARCH_SKIPS_ANSWERED: true;

type
  Qp: scalarset(QP_COUNT);
  Mshr: scalarset(MSHR_COUNT);
  Word: scalarset(WORD_COUNT);
  Half: 0..1;
  Value: boolean;
  Rank: 0..SLOT_COUNT-1;
  MemreqCount: 0..MEMREQ_DEPTH;

  LineState: enum { LINE_ABSENT, LINE_VALID, LINE_WAITING };
  Line: record
    state: LineState;
    value: Value;
    dirty: boolean;
    mshr: Mshr;
    pending: boolean;
  end;

  MemreqKind: enum { FILL_REQUEST, EVICTION };
  Memreq: record
    kind: MemreqKind;
    qp: Qp;
    mshr: Mshr;
    value: Value;
  end;

  SlotState: enum { SLOT_FREE, SLOT_STAGED, SLOT_WRITTEN, SLOT_ISSUED, SLOT_DONE };
  Slot: record
    state: SlotState;
    holds_line: boolean;
    qp: Qp;
    value: Value;
    rank: Rank;
    returned: boolean;
    applied: boolean;
    write_flight: boolean;
    response_flight: boolean;
  end;

  ReadState: enum { READ_IDLE, READ_WANTED, READ_ISSUED };
  Read: record
    state: ReadState;
    qp: Qp;
    request_flight: boolean;
    data_flight: boolean;
    data: Value;
  end;

var
  line: array [Qp] of Line;
  mshr_busy: array [Mshr] of boolean;
  mshr_qp: array [Mshr] of Qp;
  memreq: array [0..MEMREQ_DEPTH-1] of Memreq;
  memreq_count: MemreqCount;

  fill_valid: boolean;
  fill_mshr: Mshr;
  fill_value: Value;

  slot: array [Word] of array [Half] of Slot;
  staging_valid: boolean;
  staging_word: Word;
  live_slots: 0..SLOT_COUNT;

  read: array [Mshr] of Read;

  fabric_resets: 0..FABRIC_RESETS;

  memory: array [Qp] of Value;

-- Memreq stream

procedure push_fill_request(q: Qp; m: Mshr);
begin
  memreq[memreq_count].kind := FILL_REQUEST;
  memreq[memreq_count].qp := q;
  memreq[memreq_count].mshr := m;
  memreq_count := memreq_count + 1;
end;

procedure push_eviction(q: Qp; v: Value);
begin
  memreq[memreq_count].kind := EVICTION;
  memreq[memreq_count].qp := q;
  memreq[memreq_count].value := v;
  memreq_count := memreq_count + 1;
end;

procedure pop_memreq();
begin
  for i := 0 to MEMREQ_DEPTH - 2 do
    memreq[i] := memreq[i + 1];
  endfor;
  undefine memreq[MEMREQ_DEPTH - 1];
  memreq_count := memreq_count - 1;
end;

-- Update of a cached line
procedure stale_copies(q: Qp);
begin
  memory[q] := false;
  for x: Word do
    for y: Half do
      if slot[x][y].holds_line & slot[x][y].qp = q then
        slot[x][y].value := false;
      endif;
    endfor;
  endfor;
end;

-- Victim slots

function is_live(s: Slot): boolean;
begin
  return s.state != SLOT_FREE & s.holds_line;
end;

procedure put_line(w: Word; h: Half; q: Qp; v: Value; state: SlotState);
begin
  slot[w][h].state := state;
  slot[w][h].holds_line := true;
  slot[w][h].qp := q;
  slot[w][h].value := v;
  slot[w][h].rank := live_slots;
  slot[w][h].returned := false;
  slot[w][h].applied := false;
  slot[w][h].write_flight := false;
  slot[w][h].response_flight := false;
  live_slots := live_slots + 1;
end;

procedure free_word(w: Word);
begin
  for h: Half do
    if slot[w][h].holds_line then
      for x: Word do
        for y: Half do
          if is_live(slot[x][y]) & slot[x][y].rank > slot[w][h].rank then
            slot[x][y].rank := slot[x][y].rank - 1;
          endif;
        endfor;
      endfor;
      live_slots := live_slots - 1;
    endif;
  endfor;
  for h: Half do
    undefine slot[w][h];
    slot[w][h].state := SLOT_FREE;
    slot[w][h].holds_line := false;
    slot[w][h].write_flight := false;
    slot[w][h].response_flight := false;
  endfor;
end;

function searchable(s: Slot): boolean;
begin
  return is_live(s)
    & (s.state != SLOT_STAGED | STAGING_SEARCHED)
    & (s.state != SLOT_DONE | !SEARCH_SKIPS_ANSWERED);
end;

function has_unanswered_slot(q: Qp): boolean;
begin
  return exists x: Word do exists y: Half do
    is_live(slot[x][y]) & slot[x][y].qp = q & slot[x][y].state != SLOT_DONE
  endexists endexists;
end;

function write_in_flight(q: Qp): boolean;
begin
  return exists x: Word do exists y: Half do
    slot[x][y].holds_line & slot[x][y].qp = q
      & (slot[x][y].write_flight | slot[x][y].response_flight)
  endexists endexists;
end;

-- Newest unanswered slot of a QP, else memory
function backend_value(q: Qp): Value;
var best: Value;
var best_rank: 0..SLOT_COUNT;
begin
  best := memory[q];
  best_rank := 0;
  for x: Word do
    for y: Half do
      if is_live(slot[x][y]) & slot[x][y].qp = q & slot[x][y].state != SLOT_DONE
          & slot[x][y].rank + 1 > best_rank then
        best := slot[x][y].value;
        best_rank := slot[x][y].rank + 1;
      endif;
    endfor;
  endfor;
  return best;
end;

function holders(q: Qp): 0..8;
var count: 0..8;
begin
  count := 0;
  if line[q].state = LINE_VALID then count := count + 1; endif;
  for i := 0 to MEMREQ_DEPTH - 1 do
    if i < memreq_count & memreq[i].kind = EVICTION & memreq[i].qp = q then
      count := count + 1;
    endif;
  endfor;
  for x: Word do
    for y: Half do
      if is_live(slot[x][y]) & slot[x][y].qp = q & !slot[x][y].returned
          & slot[x][y].state != SLOT_DONE then
        count := count + 1;
      endif;
    endfor;
  endfor;
  if fill_valid & mshr_qp[fill_mshr] = q then count := count + 1; endif;
  return count;
end;

startstate
begin
  for q: Qp do
    undefine line[q];
    line[q].state := LINE_ABSENT;
    line[q].pending := false;
    memory[q] := true;
  endfor;
  for m: Mshr do
    mshr_busy[m] := false;
    undefine mshr_qp[m];
    undefine read[m];
    read[m].state := READ_IDLE;
    read[m].request_flight := false;
    read[m].data_flight := false;
  endfor;
  undefine memreq;
  memreq_count := 0;
  fill_valid := false;
  undefine fill_mshr;
  undefine fill_value;
  live_slots := 0;
  for w: Word do
    for h: Half do
      undefine slot[w][h];
      slot[w][h].state := SLOT_FREE;
      slot[w][h].holds_line := false;
      slot[w][h].write_flight := false;
      slot[w][h].response_flight := false;
    endfor;
  endfor;
  staging_valid := false;
  undefine staging_word;
  fabric_resets := 0;
end;

-- Slice

ruleset q: Qp do

  rule "update hit"
    line[q].state = LINE_VALID
  ==>
  begin
    line[q].dirty := true;
    stale_copies(q);
  end;

  ruleset m: Mshr do
    rule "update miss"
      line[q].state = LINE_ABSENT & !mshr_busy[m] & memreq_count < MEMREQ_DEPTH
    ==>
    begin
      mshr_busy[m] := true;
      mshr_qp[m] := q;
      undefine line[q];
      line[q].state := LINE_WAITING;
      line[q].mshr := m;
      line[q].pending := true;
      push_fill_request(q, m);
    end;
  endruleset;

  rule "sweep evicts dirty line"
    line[q].state = LINE_VALID & line[q].dirty & memreq_count < MEMREQ_DEPTH
  ==>
  begin
    push_eviction(q, line[q].value);
    undefine line[q];
    line[q].state := LINE_ABSENT;
    line[q].pending := false;
  end;

  rule "sweep drops clean line"
    line[q].state = LINE_VALID & !line[q].dirty
  ==>
  begin
    undefine line[q];
    line[q].state := LINE_ABSENT;
    line[q].pending := false;
  end;

endruleset;

rule "install fill"
  fill_valid
==>
var m: Mshr;
var q: Qp;
begin
  m := fill_mshr;
  assert mshr_busy[m] "fill for an idle MSHR";
  q := mshr_qp[m];
  assert line[q].state = LINE_WAITING & line[q].mshr = m "fill for a line that does not wait";
  assert fill_value "fill returns stale data";

  line[q].state := LINE_VALID;
  line[q].value := fill_value;
  line[q].dirty := false;
  undefine line[q].mshr;
  if line[q].pending then
    line[q].dirty := true;
    stale_copies(q);
  endif;
  line[q].pending := false;

  mshr_busy[m] := false;
  undefine mshr_qp[m];
  fill_valid := false;
  undefine fill_mshr;
  undefine fill_value;
end;

-- Fill engine and victim buffer

rule "take fill request"
  memreq_count > 0 & memreq[0].kind = FILL_REQUEST
==>
var q: Qp;
var m: Mshr;
var hit: boolean;
var best_rank: Rank;
var best_word: Word;
var best_half: Half;
begin
  q := memreq[0].qp;
  m := memreq[0].mshr;
  hit := false;
  best_rank := 0;
  for x: Word do
    for y: Half do
      if searchable(slot[x][y]) & slot[x][y].qp = q & (!hit | slot[x][y].rank > best_rank) then
        hit := true;
        best_rank := slot[x][y].rank;
        best_word := x;
        best_half := y;
      endif;
    endfor;
  endfor;

  if hit then
    -- a hit waits for the fill credit, holding the stream
    if !fill_valid then
      fill_valid := true;
      fill_mshr := m;
      fill_value := slot[best_word][best_half].value;
      slot[best_word][best_half].returned := true;
      pop_memreq();
    endif;
  else
    assert read[m].state = READ_IDLE "second fill request on one MSHR";
    read[m].state := READ_WANTED;
    read[m].qp := q;
    pop_memreq();
  endif;
end;

rule "take eviction into partner slot"
  memreq_count > 0 & memreq[0].kind = EVICTION & staging_valid
==>
begin
  put_line(staging_word, 1, memreq[0].qp, memreq[0].value, SLOT_WRITTEN);
  slot[staging_word][0].state := SLOT_WRITTEN;
  staging_valid := false;
  undefine staging_word;
  pop_memreq();
end;

ruleset w: Word do
  rule "take eviction into free word"
    memreq_count > 0 & memreq[0].kind = EVICTION & !staging_valid
      & slot[w][0].state = SLOT_FREE & slot[w][1].state = SLOT_FREE
  ==>
  begin
    put_line(w, 0, memreq[0].qp, memreq[0].value, SLOT_STAGED);
    staging_valid := true;
    staging_word := w;
    pop_memreq();
  end;
endruleset;

rule "write lone line"
  staging_valid
==>
begin
  slot[staging_word][0].state := SLOT_WRITTEN;
  slot[staging_word][1].state := SLOT_DONE;
  slot[staging_word][1].holds_line := false;
  staging_valid := false;
  undefine staging_word;
end;

ruleset w: Word; h: Half do

  rule "issue write"
    slot[w][h].state = SLOT_WRITTEN & slot[w][h].holds_line
      & !exists x: Word do exists y: Half do
          is_live(slot[x][y]) & slot[x][y].qp = slot[w][h].qp
            & slot[x][y].rank < slot[w][h].rank
            & (slot[x][y].state = SLOT_STAGED | slot[x][y].state = SLOT_WRITTEN
               | (WRITE_WAITS_FOR_OLDER & slot[x][y].state = SLOT_ISSUED))
        endexists endexists
  ==>
  begin
    slot[w][h].state := SLOT_ISSUED;
    slot[w][h].write_flight := true;
  end;

  rule "memory takes write"
    slot[w][h].write_flight
  ==>
  begin
    for x: Word do
      for y: Half do
        if is_live(slot[x][y]) & slot[x][y].qp = slot[w][h].qp then
          if slot[x][y].rank < slot[w][h].rank then
            assert slot[x][y].applied "write-back passes an older one of its QP";
          elsif slot[x][y].rank > slot[w][h].rank then
            assert !slot[x][y].applied "write-back lands after a newer one of its QP";
          endif;
        endif;
      endfor;
    endfor;
    memory[slot[w][h].qp] := slot[w][h].value;
    slot[w][h].applied := true;
    slot[w][h].write_flight := false;
    slot[w][h].response_flight := true;
  end;

  rule "take write response"
    slot[w][h].response_flight
  ==>
  begin
    assert slot[w][h].state = SLOT_ISSUED "write response for a slot that has none outstanding";
    slot[w][h].response_flight := false;
    slot[w][h].state := SLOT_DONE;
    if slot[w][1 - h].state = SLOT_DONE then
      free_word(w);
    endif;
  end;

endruleset;

-- AXI4 reads

ruleset m: Mshr do

  rule "issue read"
    read[m].state = READ_WANTED
  ==>
  begin
    assert !has_unanswered_slot(read[m].qp) & !write_in_flight(read[m].qp) "read passes a write of its line";
    read[m].state := READ_ISSUED;
    read[m].request_flight := true;
  end;

  rule "memory takes read"
    read[m].request_flight
  ==>
  begin
    read[m].request_flight := false;
    read[m].data_flight := true;
    read[m].data := memory[read[m].qp];
  end;

  rule "take read data"
    read[m].data_flight & !fill_valid
  ==>
  begin
    assert read[m].state = READ_ISSUED "read data for no outstanding read";
    fill_valid := true;
    fill_mshr := m;
    fill_value := read[m].data;
    undefine read[m];
    read[m].state := READ_IDLE;
    read[m].request_flight := false;
    read[m].data_flight := false;
  end;

endruleset;

-- Fabric reset alone

rule "fabric reset"
  fabric_resets < FABRIC_RESETS
==>
begin
  fabric_resets := fabric_resets + 1;
  for w: Word do
    for h: Half do
      slot[w][h].write_flight := false;
      slot[w][h].response_flight := false;
      if slot[w][h].state = SLOT_ISSUED then
        slot[w][h].state := SLOT_WRITTEN;
      endif;
    endfor;
  endfor;
  for m: Mshr do
    read[m].request_flight := false;
    read[m].data_flight := false;
    undefine read[m].data;
    if read[m].state = READ_ISSUED then
      read[m].state := READ_WANTED;
    endif;
  endfor;
end;

-- Ownership and data

ruleset q: Qp do

  invariant "one owner of each line"
    holders(q) <= 1;

  invariant "cached line holds the latest value"
    line[q].state = LINE_VALID -> line[q].value;

  invariant "clean line matches the backing copy"
    (line[q].state = LINE_VALID & !line[q].dirty) -> backend_value(q);

  invariant "eviction carries the latest value"
    forall i: 0..MEMREQ_DEPTH-1 do
      (i < memreq_count & memreq[i].kind = EVICTION & memreq[i].qp = q)
        -> memreq[i].value
    endforall;

  invariant "fill in flight carries the latest value"
    (fill_valid & mshr_qp[fill_mshr] = q) -> fill_value;

  invariant "no write-back is lost"
    holders(q) = 0 -> backend_value(q);

endruleset;

invariant "MSHR and line agree"
  forall m: Mshr do
    mshr_busy[m] -> (line[mshr_qp[m]].state = LINE_WAITING & line[mshr_qp[m]].mshr = m)
  endforall;

liveness "every fill and write-back completes"
  memreq_count = 0 & !fill_valid & live_slots = 0
    & forall m: Mshr do !mshr_busy[m] endforall;
