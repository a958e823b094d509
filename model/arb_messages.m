-- ============================================================================
-- arb_messages.m    Line arbiter ordering and gap protocol, message level
-- ============================================================================

-- Each rule is one resolution step of the arbiter or one line event. Queue
-- positions are compacted (position 0 is the head), the search sees every
-- entry beyond the head at once, and a gap is taken as soon as E[u] is in
-- neither queue, so the gap timer and the search pass are abstracted away
-- here and checked in arb_pipeline.m. Sequences do not wrap, every unit is
-- enabled, and buffers, egress and register writes to E[u] are left out.
-- Loss for space is covered by loss, since a full queue can still lose.

const
  DEPTH     : 4;
  LAST_U0   : 3;
  LAST_U1   : 1;

type
  line_t    : 0 .. 1;
  unit_t    : 0 .. 1;
  seq_t     : 0 .. 3;
  next_t    : 0 .. 4;
  pos_t     : 0 .. DEPTH - 1;
  fill_t    : 0 .. DEPTH;

  verdict_t : enum { MATCH, AHEAD, BEHIND };
  fate_t    : enum { OPEN, EMITTED, SKIPPED };

  entry_t   : record
    unit     : unit_t;
    seq      : seq_t;
    consumed : boolean;
  end;

var
  queue     : array [line_t] of array [pos_t] of entry_t;
  fill      : array [line_t] of fill_t;
  offered   : array [line_t] of array [unit_t] of next_t;
  expected  : array [unit_t] of next_t;
  fate      : array [unit_t] of array [seq_t] of fate_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function last_seq(unit : unit_t) : seq_t;
begin
  if unit = 0 then
    return LAST_U0;
  else
    return LAST_U1;
  endif;
end;

function verdict(entry : entry_t) : verdict_t;
begin
  if entry.seq = expected[entry.unit] then
    return MATCH;
  elsif entry.seq > expected[entry.unit] then
    return AHEAD;
  else
    return BEHIND;
  endif;
end;

function head_resolvable(line : line_t) : boolean;
begin
  return fill[line] > 0
       & (queue[line][0].consumed | verdict(queue[line][0]) != AHEAD);
end;

function any_head_resolvable() : boolean;
begin
  return head_resolvable(0) | head_resolvable(1);
end;

function queued(unit : unit_t; seq : next_t) : boolean;
begin
  return exists line : line_t do
           exists pos : pos_t do
             pos < fill[line]
             & queue[line][pos].unit = unit
             & queue[line][pos].seq = seq
             & !queue[line][pos].consumed
           endexists
         endexists;
end;

function waiting(unit : unit_t) : boolean;
var
  ahead : boolean;
  match : boolean;
begin
  ahead := false;
  match := false;
  for line : line_t do
    for pos : pos_t do
      if pos < fill[line] & queue[line][pos].unit = unit
         & !queue[line][pos].consumed then
        if verdict(queue[line][pos]) = AHEAD then
          ahead := true;
        endif;
        if pos = 0 & verdict(queue[line][pos]) = MATCH then
          match := true;
        endif;
      endif;
    endfor;
  endfor;
  return ahead & !match;
end;

procedure emit(unit : unit_t; seq : seq_t);
begin
  if fate[unit][seq] != OPEN then
    error "message emitted twice";
  endif;
  for later : seq_t do
    if later > seq & fate[unit][later] = EMITTED then
      error "emission out of sequence order";
    endif;
  endfor;
  fate[unit][seq] := EMITTED;
  expected[unit] := seq + 1;
end;

procedure pop(line : line_t);
begin
  for pos : pos_t do
    if pos + 1 < fill[line] then
      queue[line][pos] := queue[line][pos + 1];
    endif;
  endfor;
  fill[line] := fill[line] - 1;
  undefine queue[line][fill[line]];
end;

-- ============================================================================
-- Lines
-- ============================================================================

ruleset line : line_t; unit : unit_t do

  rule "line delivers next message"
    offered[line][unit] <= last_seq(unit) & fill[line] < DEPTH
  ==>
  begin
    queue[line][fill[line]].unit     := unit;
    queue[line][fill[line]].seq      := offered[line][unit];
    queue[line][fill[line]].consumed := false;
    fill[line] := fill[line] + 1;
    offered[line][unit] := offered[line][unit] + 1;
  end;

  rule "line loses next message"
    offered[line][unit] <= last_seq(unit)
  ==>
  begin
    offered[line][unit] := offered[line][unit] + 1;
  end;

endruleset;

-- ============================================================================
-- Arbiter
-- ============================================================================

-- Line A takes the cycle when both heads resolve.
ruleset line : line_t do
  rule "head resolves"
    head_resolvable(line) & (line = 0 | !head_resolvable(0))
  ==>
  var
    head : entry_t;
  begin
    head := queue[line][0];
    if head.consumed then
      if verdict(head) != BEHIND then
        error "consumed entry reaches the head without being behind";
      endif;
    else
      switch verdict(head)
        case MATCH:
          emit(head.unit, head.seq);
        case BEHIND:
          if fate[head.unit][head.seq] = OPEN then
            error "message dropped as a duplicate before it was emitted";
          endif;
        else
          error "unexpected head verdict";
      endswitch;
    endif;
    pop(line);
  end;
endruleset;

ruleset line : line_t; pos : pos_t do
  rule "search finds expected sequence beyond the head"
    !any_head_resolvable()
    & pos > 0 & pos < fill[line]
    & !queue[line][pos].consumed
    & verdict(queue[line][pos]) = MATCH
  ==>
  begin
    emit(queue[line][pos].unit, queue[line][pos].seq);
    queue[line][pos].consumed := true;
  end;
endruleset;

-- The gap target is the lowest ahead sequence over both queues, not the
-- lowest at a head, so that messages waiting behind the other unit's head
-- are never skipped.
ruleset unit : unit_t do
  rule "gap declared"
    waiting(unit) & !queued(unit, expected[unit])
  ==>
  var
    target : next_t;
  begin
    target := last_seq(unit) + 1;
    for line : line_t do
      for pos : pos_t do
        if pos < fill[line] & queue[line][pos].unit = unit
           & !queue[line][pos].consumed
           & verdict(queue[line][pos]) = AHEAD
           & queue[line][pos].seq < target then
          target := queue[line][pos].seq;
        endif;
      endfor;
    endfor;

    for seq : seq_t do
      if seq >= expected[unit] & seq < target then
        if queued(unit, seq) then
          error "gap skips a queued message";
        endif;
        if fate[unit][seq] != OPEN then
          error "gap skips a message already resolved";
        endif;
        fate[unit][seq] := SKIPPED;
      endif;
    endfor;
    expected[unit] := target;
  end;
endruleset;

rule "feed complete"
  (forall line : line_t do
     fill[line] = 0
     & (forall unit : unit_t do offered[line][unit] > last_seq(unit) endforall)
   endforall)
==>
begin
end;

-- ============================================================================
-- Initial state
-- ============================================================================

startstate
begin
  for line : line_t do
    for pos : pos_t do
      undefine queue[line][pos];
    endfor;
    fill[line] := 0;
    for unit : unit_t do
      offered[line][unit] := 0;
    endfor;
  endfor;
  for unit : unit_t do
    expected[unit] := 0;
    for seq : seq_t do
      fate[unit][seq] := OPEN;
    endfor;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every sequence below E is emitted or skipped"
  forall unit : unit_t do
    forall seq : seq_t do
      seq < expected[unit] -> fate[unit][seq] != OPEN
    endforall
  endforall;

invariant "consumed entries are behind"
  forall line : line_t do
    forall pos : pos_t do
      (pos < fill[line] & queue[line][pos].consumed)
      -> queue[line][pos].seq < expected[queue[line][pos].unit]
    endforall
  endforall;

invariant "a queued open message is never below E"
  forall unit : unit_t do
    forall seq : seq_t do
      (queued(unit, seq) & fate[unit][seq] = OPEN) -> seq >= expected[unit]
    endforall
  endforall;
