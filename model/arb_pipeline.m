-- ============================================================================
-- arb_pipeline.m    Line arbiter pipeline model, one rule per cycle
-- ============================================================================

-- Left out: sequence wrap, disabled units and register writes to E[u],
-- payloads longer than one buffer word, the buffer bank holding register,
-- parser latency beyond one descriptor stage, and counters. Each unit has
-- two sequences, so a gap never chooses between two ahead sequences of one
-- unit; that choice is checked in the message model. With three sequences
-- on unit 0 the run exceeds 15 million states and ten minutes. The gap
-- timer may expire in any cycle in which it runs, which covers every
-- timeout. The waiting condition is taken over the whole queues, as the
-- interface specification defines it.

const
  SLOTS     : 3;
  WORDS     : 3;
  COMMANDS  : 2;
  LAST_U0   : 1;
  LAST_U1   : 1;

type
  line_t     : 0 .. 1;
  unit_t     : 0 .. 1;
  seq_t      : 0 .. 1;
  next_t     : 0 .. 2;
  slot_t     : 0 .. SLOTS - 1;
  fill_t     : 0 .. SLOTS;
  position_t : 0 .. SLOTS;
  stage_t    : 0 .. 1;
  word_t     : 0 .. WORDS - 1;
  used_t     : 0 .. WORDS;
  command_t  : 0 .. COMMANDS - 1;
  depth_t    : 0 .. COMMANDS;
  input_t    : 0 .. 2;

  verdict_t  : enum { MATCH, AHEAD, BEHIND };
  fate_t     : enum { OPEN, EMITTED, SKIPPED };
  read_t     : enum { NO_READ, REFILL_READ, SEARCH_READ };
  timer_t    : enum { IDLE, RUNNING, EXPIRED };
  mark_t     : enum { NO_PASS, IN_PASS, PASSED };

  descriptor_t : record
    unit : unit_t;
    seq  : seq_t;
    addr : word_t;
  end;

  command_entry_t : record
    line : line_t;
    unit : unit_t;
    seq  : seq_t;
    addr : word_t;
  end;

  word_content_t : record
    unit : unit_t;
    seq  : seq_t;
  end;

var
  -- descriptor queues
  mem          : array [line_t] of array [slot_t] of descriptor_t;
  consumed     : array [line_t] of array [slot_t] of boolean;
  head         : array [line_t] of slot_t;
  fill         : array [line_t] of fill_t;
  staged       : array [line_t] of array [stage_t] of boolean;
  read_kind    : array [line_t] of read_t;
  read_slot    : array [line_t] of slot_t;

  -- search passes
  rescan       : array [line_t] of boolean;
  searching    : array [line_t] of boolean;
  search_next  : array [line_t] of position_t;
  search_last  : array [line_t] of position_t;

  -- parsers and buffers
  parsed       : array [line_t] of boolean;
  parsed_desc  : array [line_t] of descriptor_t;
  buffer       : array [line_t] of array [word_t] of word_content_t;
  write_word   : array [line_t] of word_t;
  free_word    : array [line_t] of word_t;
  used         : array [line_t] of used_t;

  -- arbiter
  expected     : array [unit_t] of next_t;
  timer        : array [unit_t] of timer_t;
  mark         : array [unit_t] of array [line_t] of mark_t;
  lowest       : array [unit_t] of next_t;
  gap_held     : boolean;

  -- egress
  command      : array [command_t] of command_entry_t;
  commands     : depth_t;

  -- sources and outcome
  offered      : array [line_t] of array [unit_t] of next_t;
  fate         : array [unit_t] of array [seq_t] of fate_t;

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

function verdict(unit : unit_t; seq : seq_t) : verdict_t;
begin
  if seq = expected[unit] then
    return MATCH;
  elsif seq > expected[unit] then
    return AHEAD;
  else
    return BEHIND;
  endif;
end;

function slot_at(line : line_t; position : position_t) : slot_t;
begin
  return (head[line] + position) % SLOTS;
end;

function position_of(line : line_t; slot : slot_t) : position_t;
begin
  return (slot + SLOTS - head[line]) % SLOTS;
end;

function queued(unit : unit_t; seq : next_t) : boolean;
begin
  return exists line : line_t do
           exists position : slot_t do
             position < fill[line]
             & mem[line][slot_at(line, position)].unit = unit
             & mem[line][slot_at(line, position)].seq = seq
             & !consumed[line][slot_at(line, position)]
           endexists
         endexists;
end;

function waiting(unit : unit_t) : boolean;
var
  ahead : boolean;
  match : boolean;
  slot  : slot_t;
begin
  ahead := false;
  match := false;
  for line : line_t do
    for position : slot_t do
      if position < fill[line] then
        slot := slot_at(line, position);
        if mem[line][slot].unit = unit & !consumed[line][slot] then
          if verdict(unit, mem[line][slot].seq) = AHEAD then
            ahead := true;
          endif;
          if position = 0 & verdict(unit, mem[line][slot].seq) = MATCH then
            match := true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return ahead & !match;
end;

-- The free pointer stops at any word that egress still has to read, not
-- only at the first command of the line. A search hit leaves an earlier
-- command for a lower word behind a later one.
function held_by_egress(line : line_t; word : word_t) : boolean;
begin
  return exists index : command_t do
           index < commands
           & command[index].line = line
           & command[index].addr = word
         endexists;
end;

procedure note_lowest(unit : unit_t; seq : seq_t);
begin
  if timer[unit] = EXPIRED & verdict(unit, seq) = AHEAD then
    if isundefined(lowest[unit]) then
      lowest[unit] := seq;
    elsif seq < lowest[unit] then
      lowest[unit] := seq;
    endif;
  endif;
end;

procedure reset_gap_state(unit : unit_t);
begin
  timer[unit] := IDLE;
  for line : line_t do
    mark[unit][line] := NO_PASS;
  endfor;
  undefine lowest[unit];
end;

procedure emit(line : line_t; entry : descriptor_t);
begin
  if fate[entry.unit][entry.seq] != OPEN then
    error "message emitted twice";
  endif;
  for later : seq_t do
    if later > entry.seq & fate[entry.unit][later] = EMITTED then
      error "emission out of sequence order";
    endif;
  endfor;
  if commands >= COMMANDS then
    error "emission into a full egress command queue";
  endif;
  fate[entry.unit][entry.seq] := EMITTED;
  expected[entry.unit] := entry.seq + 1;
  command[commands].line := line;
  command[commands].unit := entry.unit;
  command[commands].seq  := entry.seq;
  command[commands].addr := entry.addr;
  commands := commands + 1;
  reset_gap_state(entry.unit);
end;

procedure pop(line : line_t);
var
  slot : slot_t;
begin
  slot := head[line];
  undefine mem[line][slot];
  consumed[line][slot] := false;
  head[line] := (head[line] + 1) % SLOTS;
  fill[line] := fill[line] - 1;
  staged[line][0] := staged[line][1];
  staged[line][1] := false;
  if searching[line] then
    if search_next[line] > 1 then
      search_next[line] := search_next[line] - 1;
    endif;
    if search_last[line] > 0 then
      search_last[line] := search_last[line] - 1;
    endif;
  endif;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

ruleset input_a : input_t; input_b : input_t; ready : boolean do
  rule "cycle"
    (ready -> commands > 0)
    & (input_a = 0 | offered[0][input_a - 1] <= last_seq(input_a - 1))
    & (input_b = 0 | offered[1][input_b - 1] <= last_seq(input_b - 1))
  ==>
  var
    input        : input_t;
    resolvable   : array [line_t] of boolean;
    pick         : 0 .. 2;
    hit          : array [line_t] of boolean;
    hit_slot     : array [line_t] of slot_t;
    taken        : 0 .. 2;
    gap_unit     : 0 .. 2;
    target       : next_t;
    gap_target   : next_t;
    changed      : array [unit_t] of boolean;
    seen_unit    : array [0 .. 3] of unit_t;
    seen_seq     : array [0 .. 3] of seq_t;
    seen         : 0 .. 4;
    start_fill   : array [line_t] of fill_t;
    start_parsed : array [line_t] of boolean;
    start_used   : array [line_t] of used_t;
    start_count  : depth_t;
    entry        : descriptor_t;
    slot         : slot_t;
    position     : position_t;
    limit        : word_t;
    port_busy    : boolean;
    found        : boolean;
  begin
    for line : line_t do
      start_fill[line]   := fill[line];
      start_parsed[line] := parsed[line];
      start_used[line]   := used[line];
    endfor;
    start_count := commands;
    for unit : unit_t do
      changed[unit] := false;
    endfor;
    seen := 0;

    -- Head compare
    for line : line_t do
      resolvable[line] := false;
      if fill[line] > 0 & staged[line][0] then
        entry := mem[line][head[line]];
        if consumed[line][head[line]] then
          resolvable[line] := true;
        else
          switch verdict(entry.unit, entry.seq)
            case MATCH:
              resolvable[line] := start_count < COMMANDS;
            case BEHIND:
              resolvable[line] := true;
            case AHEAD:
              seen_unit[seen] := entry.unit;
              seen_seq[seen]  := entry.seq;
              seen := seen + 1;
          endswitch;
        endif;
      endif;
    endfor;
    if resolvable[0] then
      pick := 1;
    elsif resolvable[1] then
      pick := 2;
    else
      pick := 0;
    endif;

    -- Search compare on last cycle's read
    for line : line_t do
      hit[line] := false;
      if read_kind[line] = SEARCH_READ then
        slot := read_slot[line];
        position := position_of(line, slot);
        if position >= 1 & position < fill[line] & !consumed[line][slot] then
          entry := mem[line][slot];
          switch verdict(entry.unit, entry.seq)
            case MATCH:
              hit[line] := true;
              hit_slot[line] := slot;
            case AHEAD:
              seen_unit[seen] := entry.unit;
              seen_seq[seen]  := entry.seq;
              seen := seen + 1;
            case BEHIND:
          endswitch;
        endif;
      endif;
    endfor;

    -- A hit waits for a cycle without a head and with a free command.
    -- The waiting hit is read again, so it is compared against the
    -- expected sequence of that later cycle.
    taken := 0;
    if pick = 0 & start_count < COMMANDS then
      if hit[0] then
        taken := 1;
      elsif hit[1] then
        taken := 2;
      endif;
    endif;
    for line : line_t do
      if hit[line] & taken != line + 1 then
        search_next[line] := position_of(line, hit_slot[line]);
      endif;
    endfor;

    -- Gap decision. It waits until both head registers are loaded, since
    -- an entry still in a refill read has not been compared yet.
    gap_unit := 0;
    if pick = 0 & taken = 0 & !gap_held
       & (forall line : line_t do fill[line] = 0 | staged[line][0] endforall) then
      for unit : unit_t do
        if gap_unit = 0 & timer[unit] = EXPIRED
           & mark[unit][0] = PASSED & mark[unit][1] = PASSED then
          target := last_seq(unit) + 1;
          found := false;
          if !isundefined(lowest[unit]) then
            target := lowest[unit];
            found := true;
          endif;
          for index : 0 .. 3 do
            if index < seen & seen_unit[index] = unit
               & seen_seq[index] < target then
              target := seen_seq[index];
              found := true;
            endif;
          endfor;
          if found then
            gap_unit := unit + 1;
            gap_target := target;
          endif;
        endif;
      endfor;
    endif;

    -- Egress read
    if ready & commands > 0 then
      if isundefined(buffer[command[0].line][command[0].addr].unit) then
        error "egress reads a freed buffer word";
      endif;
      if buffer[command[0].line][command[0].addr].unit != command[0].unit
         | buffer[command[0].line][command[0].addr].seq != command[0].seq then
        error "egress reads a buffer word that was overwritten";
      endif;
      for index : command_t do
        if index + 1 < commands then
          command[index] := command[index + 1];
        endif;
      endfor;
      commands := commands - 1;
      undefine command[commands];
    endif;

    -- Resolve one message
    if pick > 0 then
      entry := mem[pick - 1][head[pick - 1]];
      if consumed[pick - 1][head[pick - 1]] then
        if verdict(entry.unit, entry.seq) != BEHIND then
          error "consumed entry reaches the head without being behind";
        endif;
      else
        switch verdict(entry.unit, entry.seq)
          case MATCH:
            emit(pick - 1, entry);
            changed[entry.unit] := true;
          case BEHIND:
            if fate[entry.unit][entry.seq] = OPEN then
              error "message dropped as a duplicate before it was emitted";
            endif;
          else
            error "unexpected head verdict";
        endswitch;
      endif;
      pop(pick - 1);
    elsif taken > 0 then
      slot := hit_slot[taken - 1];
      entry := mem[taken - 1][slot];
      emit(taken - 1, entry);
      changed[entry.unit] := true;
      consumed[taken - 1][slot] := true;
    endif;

    if gap_unit > 0 then
      target := gap_target;
      for seq : seq_t do
        if seq >= expected[gap_unit - 1] & seq < target then
          if queued(gap_unit - 1, seq) then
            error "gap skips a queued message";
          endif;
          if fate[gap_unit - 1][seq] != OPEN then
            error "gap skips a message already resolved";
          endif;
          fate[gap_unit - 1][seq] := SKIPPED;
        endif;
      endfor;
      expected[gap_unit - 1] := target;
      changed[gap_unit - 1] := true;
      reset_gap_state(gap_unit - 1);
      gap_held := true;
    endif;

    if exists unit : unit_t do changed[unit] endexists then
      for line : line_t do
        rescan[line] := true;
      endfor;
    endif;

    -- Record of the lowest ahead sequence
    for index : 0 .. 3 do
      if index < seen then
        if !changed[seen_unit[index]] then
          note_lowest(seen_unit[index], seen_seq[index]);
        endif;
      endif;
    endfor;

    -- Refill data into the head stage
    for line : line_t do
      if read_kind[line] = REFILL_READ then
        position := position_of(line, read_slot[line]);
        if position < 2 & position < fill[line] then
          staged[line][position] := true;
        else
          error "refill data for an entry outside the head stage";
        endif;
      endif;
      read_kind[line] := NO_READ;
      undefine read_slot[line];
    endfor;

    -- Descriptor write, then refill, then search on the single port. The
    -- search reads only in a cycle without a head. A descriptor written
    -- during a pass is compared at the write, since the pass ends at the
    -- newest entry of its start.
    for line : line_t do
      port_busy := false;
      if start_parsed[line] then
        entry := parsed_desc[line];
        slot := slot_at(line, fill[line]);
        mem[line][slot] := entry;
        consumed[line][slot] := false;
        if fill[line] < 2 then
          staged[line][fill[line]] := true;
        endif;
        fill[line] := fill[line] + 1;
        if timer[entry.unit] = EXPIRED then
          if verdict(entry.unit, entry.seq) = MATCH then
            mark[entry.unit][line] := NO_PASS;
          endif;
          note_lowest(entry.unit, entry.seq);
        endif;
        parsed[line] := false;
        undefine parsed_desc[line];
        rescan[line] := true;
        port_busy := true;
      endif;

      if !port_busy then
        for stage : stage_t do
          if !port_busy & stage < fill[line] & !staged[line][stage] then
            read_kind[line] := REFILL_READ;
            read_slot[line] := slot_at(line, stage);
            port_busy := true;
          endif;
        endfor;
      endif;

      if !port_busy & pick = 0 & searching[line]
         & search_next[line] <= search_last[line]
         & search_next[line] < fill[line] then
        read_kind[line] := SEARCH_READ;
        read_slot[line] := slot_at(line, search_next[line]);
        search_next[line] := search_next[line] + 1;
      endif;

      -- Pass end and start
      if searching[line] & read_kind[line] != SEARCH_READ
         & (search_next[line] > search_last[line]
            | search_next[line] >= fill[line]) then
        searching[line] := false;
        undefine search_next[line];
        undefine search_last[line];
        for unit : unit_t do
          if mark[unit][line] = IN_PASS then
            mark[unit][line] := PASSED;
          endif;
        endfor;
      elsif !searching[line] & rescan[line] then
        rescan[line] := false;
        for unit : unit_t do
          if timer[unit] = EXPIRED & mark[unit][line] = NO_PASS then
            mark[unit][line] := IN_PASS;
          endif;
        endfor;
        if fill[line] > 1 then
          searching[line] := true;
          search_next[line] := 1;
          search_last[line] := fill[line] - 1;
        else
          for unit : unit_t do
            if mark[unit][line] = IN_PASS then
              mark[unit][line] := PASSED;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- Buffer free pointer
    for line : line_t do
      if fill[line] > 0 then
        limit := mem[line][head[line]].addr;
      elsif parsed[line] then
        limit := parsed_desc[line].addr;
      else
        limit := write_word[line];
      endif;
      for step : word_t do
        if used[line] > 0 & free_word[line] != limit
           & !held_by_egress(line, free_word[line]) then
          undefine buffer[line][free_word[line]];
          free_word[line] := (free_word[line] + 1) % WORDS;
          used[line] := used[line] - 1;
        endif;
      endfor;
    endfor;

    -- Line input
    for line : line_t do
      if line = 0 then
        input := input_a;
      else
        input := input_b;
      endif;
      if input > 0 then
        if start_used[line] < WORDS
           & ((start_parsed[line] & start_fill[line] + 1 < SLOTS)
              | (!start_parsed[line] & start_fill[line] < SLOTS)) then
          if !isundefined(buffer[line][write_word[line]].unit) then
            error "buffer word overwritten before it was freed";
          endif;
          buffer[line][write_word[line]].unit := input - 1;
          buffer[line][write_word[line]].seq  := offered[line][input - 1];
          parsed[line] := true;
          parsed_desc[line].unit := input - 1;
          parsed_desc[line].seq  := offered[line][input - 1];
          parsed_desc[line].addr := write_word[line];
          write_word[line] := (write_word[line] + 1) % WORDS;
          used[line] := used[line] + 1;
        endif;
        offered[line][input - 1] := offered[line][input - 1] + 1;
      endif;
    endfor;

    -- Gap timers
    for unit : unit_t do
      if !changed[unit] then
        if !waiting(unit) then
          reset_gap_state(unit);
        elsif timer[unit] = IDLE then
          timer[unit] := RUNNING;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Events between cycles
-- ============================================================================

ruleset line : line_t; unit : unit_t do
  rule "line loses next message"
    offered[line][unit] <= last_seq(unit)
  ==>
  begin
    offered[line][unit] := offered[line][unit] + 1;
  end;
endruleset;

ruleset unit : unit_t do
  rule "gap timer expires"
    timer[unit] = RUNNING
  ==>
  begin
    timer[unit] := EXPIRED;
    for line : line_t do
      rescan[line] := true;
    endfor;
  end;
endruleset;

rule "gap event accepted"
  gap_held
==>
begin
  gap_held := false;
end;

-- ============================================================================
-- Initial state
-- ============================================================================

procedure initialise();
begin
  for line : line_t do
    for slot : slot_t do
      undefine mem[line][slot];
      consumed[line][slot] := false;
    endfor;
    head[line] := 0;
    fill[line] := 0;
    for stage : stage_t do
      staged[line][stage] := false;
    endfor;
    read_kind[line] := NO_READ;
    undefine read_slot[line];
    rescan[line] := false;
    searching[line] := false;
    undefine search_next[line];
    undefine search_last[line];
    parsed[line] := false;
    undefine parsed_desc[line];
    for word : word_t do
      undefine buffer[line][word];
    endfor;
    write_word[line] := 0;
    free_word[line] := 0;
    used[line] := 0;
    for unit : unit_t do
      offered[line][unit] := 0;
    endfor;
  endfor;
  for unit : unit_t do
    expected[unit] := 0;
    timer[unit] := IDLE;
    for line : line_t do
      mark[unit][line] := NO_PASS;
    endfor;
    undefine lowest[unit];
    for seq : seq_t do
      fate[unit][seq] := OPEN;
    endfor;
  endfor;
  gap_held := false;
  for index : command_t do
    undefine command[index];
  endfor;
  commands := 0;
end;

startstate
begin
  initialise();
end;

-- Restart from the initial state once the feed has drained, so that the
-- stuttering check reports only a pipeline that stops with work left.
rule "feed drained"
  forall line : line_t do
    fill[line] = 0 & !parsed[line]
    & (forall unit : unit_t do offered[line][unit] > last_seq(unit) endforall)
  endforall
  & commands = 0 & !gap_held
==>
begin
  initialise();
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
    forall position : slot_t do
      (position < fill[line] & consumed[line][slot_at(line, position)])
      -> mem[line][slot_at(line, position)].seq
         < expected[mem[line][slot_at(line, position)].unit]
    endforall
  endforall;

invariant "queued and emitted words are never freed"
  forall line : line_t do
    (forall position : slot_t do
       position < fill[line]
       -> !isundefined(buffer[line][mem[line][slot_at(line, position)].addr].unit)
     endforall)
    & (forall index : command_t do
         (index < commands & command[index].line = line)
         -> !isundefined(buffer[line][command[index].addr].unit)
       endforall)
  endforall;
