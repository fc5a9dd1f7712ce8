-- Realgar-RCC slice pipeline
--
-- Not modelled:
--   Two QPs in two sets of one way, so both share one way SRAM and every
--   back-to-back access of the other QP meets a way conflict. Replacement
--   evictions do not occur (a fill always finds its own way invalid), so the
--   victim choice is left out and the sweep is the only source of evictions.
--   WINDOW is 4 and PSNs are absolute in 0..8. Each run offers at most two
--   SACKs, each with an ack of 0 to 3 and a range of one PSN 1, 2 or 4 above
--   the ack. Three back-to-back updates of one line are therefore not
--   reached. Three sweep visits may come while SACKs remain, any number
--   after. Notices, path and high_water are left out, as are the
--   configuration path and core reset.
--   Age is one bit, so a line is evicted at its second unaccessed visit.
--   The top is atomic: it takes an eviction into context memory at once and
--   answers a fill request from context memory in memreq order.
--   One MSHR, four miss-queue entries, one hole credit, one fill buffer and
--   one sweep credit.

const
  QP_COUNT: 2;
  WINDOW: 4;
  PSN_LIMIT: 8;
  REQUESTS: 2;
  SWEEPS: 3;
  QUEUE_DEPTH: 4;
  HOLE_CREDITS: 1;
  MEMREQ_DEPTH: 4;
  NO_RANGE: 0;

  -- the fill request leaves from S4, behind any eviction ahead of it
  FILL_REQUEST_FROM_S4: true;

  -- a sweep visit that posts a hole marks the line dirty
  SWEEP_POST_SETS_DIRTY: true;

  -- S4 takes posted_end from the same line's last two write-backs
  POSTED_END_COMBINE: true;

  -- reference keeps range PSNs beyond the window of the line as read
  REFERENCE_KEEPS_FAR: false;

type
  Qp: scalarset(QP_COUNT);
  Psn: 0..PSN_LIMIT;
  Offset: 0..WINDOW;
  Count: 0..REQUESTS;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  Line: record
    base: Psn;
    bitmap: 0..15;
    posted_end: Offset;
    updates: Count;
  end;

  -- SACK: ack and one range PSN (NO_RANGE offset means none)
  Sack: record
    ack: 0..3;
    range_offset: 0..4;
  end;

  Kind: enum { SACK_UPDATE, REPLAY, INSTALL, SWEEP_VISIT, EVICTION, FILL_REQUEST };

  Stage: record
    valid: boolean;
    kind: Kind;
    qp: Qp;
    sack: Sack;
    expected: Line;
    line: Line;
    ack_floor: Psn;
    posted: boolean;
  end;

  ChainState: enum { CHAIN_NONE, CHAIN_UNFILLED, CHAIN_WAITING, CHAIN_REPLAYING };

  Entry: record
    qp: Qp;
    sack: Sack;
    expected: Line;
  end;

  MemreqKind: enum { MEMREQ_FILL, MEMREQ_EVICT };
  Memreq: record
    kind: MemreqKind;
    qp: Qp;
    line: Line;
  end;

var
  input: Stage;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  after1: Stage;
  after2: Stage;

  tag_valid: array [Qp] of boolean;
  dirty: array [Qp] of boolean;
  age: array [Qp] of 0..1;
  way: array [Qp] of Line;

  queue: array [QueueIndex] of Entry;
  queue_count: QueueCount;
  chain: array [Qp] of ChainState;
  mshr_busy: boolean;
  mshr_qp: Qp;

  memreq: array [0..MEMREQ_DEPTH-1] of Memreq;
  memreq_count: 0..MEMREQ_DEPTH;
  fill_valid: boolean;
  fill_qp: Qp;
  fill_line: Line;

  sweep_valid: boolean;
  sweep_qp: Qp;
  hole_credits: 0..HOLE_CREDITS;

  memory: array [Qp] of Line;
  reference: array [Qp] of Line;
  posted: array [Qp] of 0..511;
  written: array [Qp] of Count;
  requests_left: 0..REQUESTS;
  sweeps_left: 0..SWEEPS;

-- Bit helpers

function bit(value: 0..15; i: 0..7): boolean;
begin
  if i >= WINDOW then return false; endif;
  return ((value >> i) & 1) = 1;
end;

function psn_bit(value: 0..511; p: Psn): boolean;
begin
  return ((value >> p) & 1) = 1;
end;

-- Merge one SACK into a line at that line's own base
function merge_bitmap(l: Line; s: Sack): 0..15;
var result: 0..15;
var p: 0..16;
begin
  result := l.bitmap;
  for i := 0 to WINDOW - 1 do
    p := l.base + i;
    if p < s.ack then
      result := result | (1 << i);
    endif;
    if s.range_offset != NO_RANGE & p = s.ack + s.range_offset then
      result := result | (1 << i);
    endif;
  endfor;
  return result;
end;

function reach(s: Sack): 0..8;
begin
  if s.range_offset = NO_RANGE then
    return s.ack;
  endif;
  return s.ack + s.range_offset + 1;
end;

-- Count leading ones, shift and move base
function advance(l: Line; floor: Psn): Line;
var result: Line;
var lead: 0..WINDOW;
var shift: 0..16;
var target: 0..16;
var moved: 0..15;
begin
  lead := 0;
  while lead < WINDOW & bit(l.bitmap, lead) do
    lead := lead + 1;
  endwhile;
  target := l.base + lead;
  if floor > target then
    target := floor;
  endif;
  shift := target - l.base;
  moved := 0;
  for i := 0 to WINDOW - 1 do
    if i + shift < WINDOW then
      if bit(l.bitmap, i + shift) then
        moved := moved | (1 << i);
      endif;
    endif;
  endfor;
  result := l;
  result.base := target;
  result.bitmap := moved;
  if l.posted_end > shift then
    result.posted_end := l.posted_end - shift;
  else
    result.posted_end := 0;
  endif;
  return result;
end;

function received(l: Line; s: Sack; p: 0..16): boolean;
begin
  return p < s.ack
    | (p >= l.base & p < l.base + WINDOW & bit(l.bitmap, p - l.base))
    | (s.range_offset != NO_RANGE & p = s.ack + s.range_offset);
end;

-- Line update as a set of received PSNs, without the pipeline's window
function apply_sack_far(l: Line; s: Sack): Line;
var result: Line;
var target: 0..16;
begin
  target := l.base;
  if s.ack > target then target := s.ack; endif;
  while target < PSN_LIMIT & received(l, s, target) do
    target := target + 1;
  endwhile;
  result := l;
  result.base := target;
  result.bitmap := 0;
  for i := 0 to WINDOW - 1 do
    if received(l, s, target + i) then
      result.bitmap := result.bitmap | (1 << i);
    endif;
  endfor;
  if l.posted_end + l.base > target then
    result.posted_end := l.posted_end + l.base - target;
  else
    result.posted_end := 0;
  endif;
  result.updates := l.updates + 1;
  return result;
end;

function apply_sack(l: Line; s: Sack): Line;
var merged: Line;
var floor: Psn;
begin
  if REFERENCE_KEEPS_FAR then
    return apply_sack_far(l, s);
  endif;
  merged := l;
  merged.bitmap := merge_bitmap(l, s);
  merged.updates := l.updates + 1;
  floor := l.base;
  if s.ack > floor then floor := s.ack; endif;
  return advance(merged, floor);
end;

-- Hole rule: first missing offset at or above posted_end, below the top one
function hole_start(l: Line): 0..WINDOW;
var top: 0..WINDOW;
begin
  top := 0;
  for i := 0 to WINDOW - 1 do
    if bit(l.bitmap, i) then top := i + 1; endif;
  endfor;
  for i := 0 to WINDOW - 1 do
    if i >= l.posted_end & i + 1 < top & !bit(l.bitmap, i) then
      return i;
    endif;
  endfor;
  return WINDOW;
end;

function hole_end(l: Line; start: 0..WINDOW): 0..WINDOW;
begin
  for i := 0 to WINDOW - 1 do
    if i > start & bit(l.bitmap, i) then return i; endif;
  endfor;
  return WINDOW;
end;

function same_line(a: Stage; q: Qp): boolean;
begin
  return a.valid & a.qp = q
    & (a.kind = SACK_UPDATE | a.kind = REPLAY | a.kind = INSTALL | a.kind = SWEEP_VISIT);
end;

function in_flight(q: Qp): boolean;
begin
  return (s2.valid & s2.qp = q) | (s3.valid & s3.qp = q) | (s4.valid & s4.qp = q);
end;

function queued(q: Qp): boolean;
begin
  return exists i: QueueIndex do i < queue_count & queue[i].qp = q endexists;
end;

function occupancy(): 0..8;
var count: 0..8;
begin
  count := 0;
  if input.valid then count := count + 1; endif;
  if s1.valid & s1.kind = SACK_UPDATE then count := count + 1; endif;
  if s2.valid & s2.kind = SACK_UPDATE then count := count + 1; endif;
  if s3.valid & s3.kind = SACK_UPDATE then count := count + 1; endif;
  if s4.valid & s4.kind = SACK_UPDATE then count := count + 1; endif;
  return count;
end;

procedure empty_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure push_memreq(kind: MemreqKind; q: Qp; l: Line);
begin
  assert memreq_count < MEMREQ_DEPTH "memreq overflow";
  memreq[memreq_count].kind := kind;
  memreq[memreq_count].qp := q;
  if kind = MEMREQ_EVICT then
    memreq[memreq_count].line := l;
  endif;
  memreq_count := memreq_count + 1;
end;

procedure send_fill_request(q: Qp);
var none: Line;
begin
  undefine none;
  push_memreq(MEMREQ_FILL, q, none);
end;

procedure queue_entry(s: Stage);
begin
  assert queue_count < QUEUE_DEPTH "credited request finds the miss queue full";
  queue[queue_count].qp := s.qp;
  queue[queue_count].sack := s.sack;
  queue[queue_count].expected := s.expected;
  queue_count := queue_count + 1;
end;

procedure dequeue(i: QueueIndex);
begin
  for j := 0 to QUEUE_DEPTH - 2 do
    if j >= i then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

startstate
begin
  empty_stage(input);
  empty_stage(s1);
  empty_stage(s2);
  empty_stage(s3);
  empty_stage(s4);
  empty_stage(after1);
  empty_stage(after2);
  for q: Qp do
    tag_valid[q] := false;
    undefine dirty[q];
    undefine age[q];
    undefine way[q];
    chain[q] := CHAIN_NONE;
    memory[q].base := 0;
    memory[q].bitmap := 0;
    memory[q].posted_end := 0;
    memory[q].updates := 0;
    reference[q] := memory[q];
    posted[q] := 0;
    written[q] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  mshr_busy := false;
  undefine mshr_qp;
  undefine memreq;
  memreq_count := 0;
  fill_valid := false;
  undefine fill_qp;
  undefine fill_line;
  sweep_valid := false;
  undefine sweep_qp;
  hole_credits := HOLE_CREDITS;
  requests_left := REQUESTS;
  sweeps_left := SWEEPS;
end;

-- Requests from the top

ruleset q: Qp; ack: 0..3; range_offset: 0..4 do
  rule "SACK request"
    requests_left > 0 & !input.valid & range_offset != 3
      & QUEUE_DEPTH - queue_count >= occupancy() + 1
  ==>
  var s: Sack;
  begin
    s.ack := ack;
    s.range_offset := range_offset;
    reference[q] := apply_sack(reference[q], s);
    input.valid := true;
    input.kind := SACK_UPDATE;
    input.qp := q;
    input.sack := s;
    input.expected := reference[q];
    requests_left := requests_left - 1;
  end;
endruleset;

ruleset q: Qp do
  rule "sweep visit"
    !sweep_valid & (sweeps_left > 0 | requests_left = 0)
  ==>
  begin
    if sweeps_left > 0 then
      sweeps_left := sweeps_left - 1;
    endif;
    sweep_valid := true;
    sweep_qp := q;
  end;
endruleset;

rule "hole credit returned"
  hole_credits < HOLE_CREDITS
==>
begin
  hole_credits := hole_credits + 1;
end;

rule "top takes memreq"
  memreq_count > 0 & (memreq[0].kind = MEMREQ_EVICT | !fill_valid)
==>
begin
  if memreq[0].kind = MEMREQ_EVICT then
    memory[memreq[0].qp] := memreq[0].line;
  else
    fill_valid := true;
    fill_qp := memreq[0].qp;
    fill_line := memory[memreq[0].qp];
  endif;
  for i := 0 to MEMREQ_DEPTH - 2 do
    memreq[i] := memreq[i + 1];
  endfor;
  undefine memreq[MEMREQ_DEPTH - 1];
  memreq_count := memreq_count - 1;
end;

-- One core clock

rule "clock"
  true
==>
var hold1: boolean;
var hold2: boolean;
var reads_line: boolean;
var next4: Stage;
var next3: Stage;
var next2: Stage;
var next1: Stage;
var next0: Stage;
var l: Line;
var source: Line;
var floor: Psn;
var start: 0..WINDOW;
var finish: 0..WINDOW;
var from_register: boolean;
var picked: boolean;
var q: Qp;
var bits: 0..511;
begin
  empty_stage(next4);
  empty_stage(next3);
  empty_stage(next2);
  empty_stage(next1);
  empty_stage(next0);

  -- S4: hole, write-back, memreq
  if s4.valid then
    l := s4.line;
    q := s4.qp;
    switch s4.kind
    case SACK_UPDATE, REPLAY, SWEEP_VISIT:
      if s4.kind = SWEEP_VISIT then
        assert l.updates = written[q] "sweep visit sees a stale line";
      else
        assert l.updates = s4.expected.updates "update lost, repeated or out of order";
        assert l.base = s4.expected.base & l.bitmap = s4.expected.bitmap "line differs from the reference";
        written[q] := l.updates;
      endif;

      if POSTED_END_COMBINE then
        for k := 1 to 2 do
          if (k = 1 & same_line(after1, q) & after1.kind != INSTALL)
             | (k = 2 & same_line(after2, q) & after2.kind != INSTALL) then
            if k = 1 then source := after1.line; else source := after2.line; endif;
            if source.posted_end + source.base > l.base + l.posted_end then
              l.posted_end := source.posted_end + source.base - l.base;
            endif;
          endif;
        endfor;
      endif;

      start := hole_start(l);
      s4.posted := false;
      if start < WINDOW & hole_credits > 0 then
        finish := hole_end(l, start);
        bits := posted[q];
        for i := 0 to WINDOW - 1 do
          if i >= start & i < finish then
            assert !psn_bit(bits, l.base + i) "hole posted twice";
            bits := bits | (1 << (l.base + i));
          endif;
        endfor;
        posted[q] := bits;
        hole_credits := hole_credits - 1;
        l.posted_end := finish;
        s4.posted := true;
      endif;

      if s4.kind != SWEEP_VISIT | s4.posted then
        way[q] := l;
        if s4.kind != SWEEP_VISIT | SWEEP_POST_SETS_DIRTY then
          dirty[q] := true;
        endif;
      endif;
    case INSTALL:
      way[q] := l;
    case EVICTION:
      assert l.updates = written[q] "eviction carries a stale line";
      if dirty[q] then
        push_memreq(MEMREQ_EVICT, q, l);
      endif;
      undefine dirty[q];
      undefine age[q];
      undefine way[q];
    case FILL_REQUEST:
      if FILL_REQUEST_FROM_S4 then
        send_fill_request(q);
      endif;
    endswitch;
    next4 := s4;
    next4.line := l;
  endif;

  -- S2 hold: forwarding from the pre-advance register beyond its window
  hold2 := false;
  if s2.valid & (s2.kind = SACK_UPDATE | s2.kind = REPLAY) & same_line(s3, s2.qp) then
    if reach(s2.sack) > s3.line.base + WINDOW then
      hold2 := true;
    endif;
  endif;

  -- S1 hold: line read meets a write-back of another line
  reads_line := false;
  if s1.valid then
    switch s1.kind
    case REPLAY:
      reads_line := true;
    case SWEEP_VISIT:
      reads_line := tag_valid[s1.qp];
    case SACK_UPDATE:
      reads_line := tag_valid[s1.qp] & chain[s1.qp] = CHAIN_NONE
        & !(s2.valid & s2.qp = s1.qp & s2.kind = EVICTION)
        & !(s3.valid & s3.qp = s1.qp & s3.kind = EVICTION)
        & !(s4.valid & s4.qp = s1.qp & s4.kind = EVICTION);
    else
      reads_line := false;
    endswitch;
  endif;
  hold1 := reads_line & s4.valid & s4.qp != s1.qp
    & (s4.kind = SACK_UPDATE | s4.kind = REPLAY | s4.kind = INSTALL
       | (s4.kind = SWEEP_VISIT & s4.posted));
  if hold2 then hold1 := true; endif;

  -- S2: forward select, range align and OR
  if s2.valid & !hold2 then
    next2 := s2;
    if s2.kind = SACK_UPDATE | s2.kind = REPLAY | s2.kind = SWEEP_VISIT | s2.kind = EVICTION then
      from_register := false;
      if same_line(s3, s2.qp) then
        source := s3.line;
        floor := s3.ack_floor;
        from_register := true;
      elsif same_line(s4, s2.qp) then
        source := s4.line;
        floor := source.base;
      elsif same_line(after1, s2.qp) then
        source := after1.line;
        floor := source.base;
      else
        source := way[s2.qp];
        floor := source.base;
      endif;
      if s2.kind = SACK_UPDATE | s2.kind = REPLAY then
        next2.line := source;
        next2.line.bitmap := merge_bitmap(source, s2.sack);
        next2.line.updates := source.updates + 1;
        -- Carry the larger ack to S3, because a merge into the pre-advance
        -- register must keep the older update's own jump of base.
        if s2.sack.ack > floor then floor := s2.sack.ack; endif;
        next2.ack_floor := floor;
      else
        next2.line := source;
        next2.ack_floor := floor;
        if from_register then
          next2.line := advance(source, floor);
          next2.ack_floor := next2.line.base;
        endif;
      endif;
    elsif s2.kind = INSTALL then
      next2.ack_floor := s2.line.base;
    endif;
  endif;

  -- S3: advance
  if s3.valid then
    next3 := s3;
    if s3.kind = SACK_UPDATE | s3.kind = REPLAY then
      next3.line := advance(s3.line, s3.ack_floor);
    endif;
  endif;

  -- S1: tag compare, hazards, miss queue
  if s1.valid & !hold1 then
    next1 := s1;
    q := s1.qp;
    switch s1.kind
    case SACK_UPDATE:
      if chain[q] != CHAIN_NONE then
        queue_entry(s1);
        empty_stage(next1);
      elsif !tag_valid[q] | (s2.valid & s2.qp = q & s2.kind = EVICTION)
            | (s3.valid & s3.qp = q & s3.kind = EVICTION)
            | (s4.valid & s4.qp = q & s4.kind = EVICTION) then
        queue_entry(s1);
        empty_stage(next1);
        if !mshr_busy then
          mshr_busy := true;
          mshr_qp := q;
          chain[q] := CHAIN_WAITING;
          next1.valid := true;
          next1.kind := FILL_REQUEST;
          next1.qp := q;
          if !FILL_REQUEST_FROM_S4 then
            send_fill_request(q);
          endif;
        else
          chain[q] := CHAIN_UNFILLED;
        endif;
      else
        age[q] := 0;
      endif;
    case REPLAY:
      assert tag_valid[q] "replay misses";
      age[q] := 0;
    case SWEEP_VISIT:
      if !tag_valid[q] then
        empty_stage(next1);
      elsif age[q] = 1 & !(mshr_busy & mshr_qp = q) & !queued(q) & !in_flight(q) then
        tag_valid[q] := false;
        next1.kind := EVICTION;
      else
        age[q] := 1;
      endif;
    case INSTALL:
    case FILL_REQUEST:
    endswitch;
  endif;

  -- S0: replay, fill install, unfilled retry, sweep, SACK, then tag read
  if !hold1 then
    picked := false;
    for i := 0 to QUEUE_DEPTH - 1 do
      if !picked & i < queue_count then
        if chain[queue[i].qp] = CHAIN_REPLAYING then
          picked := true;
          next0.valid := true;
          next0.kind := REPLAY;
          next0.qp := queue[i].qp;
          next0.sack := queue[i].sack;
          next0.expected := queue[i].expected;
          q := queue[i].qp;
          dequeue(i);
          if !queued(q) then
            chain[q] := CHAIN_NONE;
            mshr_busy := false;
            undefine mshr_qp;
          endif;
        endif;
      endif;
    endfor;

    if !picked & fill_valid then
      picked := true;
      q := fill_qp;
      assert chain[q] = CHAIN_WAITING "fill for a chain that does not wait";
      assert !tag_valid[q] "fill for a valid line";
      assert fill_line.updates = written[q] "fill returns a stale line";
      tag_valid[q] := true;
      dirty[q] := false;
      age[q] := 0;
      chain[q] := CHAIN_REPLAYING;
      next0.valid := true;
      next0.kind := INSTALL;
      next0.qp := q;
      next0.line := fill_line;
      fill_valid := false;
      undefine fill_qp;
      undefine fill_line;
    endif;

    if !picked & !mshr_busy then
      for i := 0 to QUEUE_DEPTH - 1 do
        if !picked & i < queue_count then
          if chain[queue[i].qp] = CHAIN_UNFILLED then
            picked := true;
            q := queue[i].qp;
            mshr_busy := true;
            mshr_qp := q;
            chain[q] := CHAIN_WAITING;
            next0.valid := true;
            next0.kind := FILL_REQUEST;
            next0.qp := q;
            if !FILL_REQUEST_FROM_S4 then
              send_fill_request(q);
            endif;
          endif;
        endif;
      endfor;
    endif;

    if !picked & sweep_valid then
      picked := true;
      next0.valid := true;
      next0.kind := SWEEP_VISIT;
      next0.qp := sweep_qp;
      sweep_valid := false;
      undefine sweep_qp;
    endif;

    if !picked & input.valid then
      picked := true;
      next0 := input;
      empty_stage(input);
    endif;
  endif;

  -- Advance the registers
  after2 := after1;
  after1 := next4;
  s4 := next3;
  if hold2 then
    empty_stage(s3);
  else
    s3 := next2;
  endif;
  if hold1 then
    if !hold2 then
      empty_stage(s2);
    endif;
  else
    s2 := next1;
    s1 := next0;
  endif;
end;

-- Properties

liveness "every request completes and every hole is posted"
  requests_left = 0 & !input.valid & !s1.valid & !s2.valid & !s3.valid
    & !s4.valid & queue_count = 0 & !mshr_busy & memreq_count = 0 & !fill_valid
    & forall q: Qp do
        !tag_valid[q] | hole_start(way[q]) = WINDOW
      endforall;
