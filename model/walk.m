-- Lufira-HMR list walk model

-- One context walks SGL lists of up to three LIST lines of two slots and three data entries, with
-- host lines of four bytes and reads of up to six bytes. A list may chain or fall through back to
-- a line it has passed, which then holds further entries. PRP lists, address wrap, payload
-- aliasing, the LIST window's address bits and walk timing are left out.

const
  LINE_BYTES: 4;       -- host line, standing for 64 bytes
  LIST_LINES: 3;       -- LIST bank lines, standing for 256
  SLOTS: 2;            -- SGL slots of a LIST line
  STEP_LIMIT: 3;       -- walk steps, standing for 256, as many as the bank has lines
  CROSSING_LIMIT: STEP_LIMIT - 1;    -- crossing steps of a run, standing for 255
  ENTRIES: 3;          -- data entries of a list at most
  ADDRESSES: 24;       -- host bytes 0 to ADDRESSES - 1
  LENGTH_MAX: 6;
  COUNT_MAX: 6;        -- byte count of a read
  PAYLOAD_LINES: 32;
  VISITS: LIST_LINES * ENTRIES;    -- lines of a list in list order, one for each line and E
  FIXED: true;         -- false: the crossing limits and cursor rule as first stated

type
  Line: 0..LIST_LINES-1;
  Slot: 0..SLOTS-1;
  Address: 0..ADDRESSES;
  Length: 0..LENGTH_MAX;
  Count: 1..COUNT_MAX;
  Number: 0..ENTRIES;
  Payload: 0..PAYLOAD_LINES-1;
  Chunk: 0..ADDRESSES / LINE_BYTES;
  Kind: enum {DATA_BLOCK, SEGMENT, OTHER};
  VisitIndex: 0..VISITS-1;

  -- Slot of a LIST line. A segment's address is a host address in the LIST window.
  Descriptor: record
    kind: Kind;
    address: Address;
    length: Address;
  end;

  Entry: record
    address: Address;
    length: Length;
    continues: boolean;    -- starts where the entry before ends
    payload: Payload;      -- P of the entry
    visit: VisitIndex;     -- visit of the line that holds it
  end;

  -- One line of the list in list order, with E at that line
  Visit: record
    line: Line;
    entries: Number;
    next: VisitIndex;
  end;

  Cursor: record
    line: Line;
    entries: Number;
    payload: Payload;
  end;

  -- Data entries of one LIST line as a walk step reads them
  Step: record
    count: 0..SLOTS;
    address: array [Slot] of Address;
    length: array [Slot] of Address;
    payload: array [Slot] of Payload;
    first_payload: Payload;    -- P of the first data entry at or after the line
    after_payload: Payload;    -- P of the line after, before any share with it
    chained: boolean;
    chain_line: Line;
  end;

  -- What the SSD sees of a read
  Outcome: record
    completed: boolean;
    failing_chunk: Chunk;      -- chunk of the first byte past the run
    payload: Payload;          -- payload line of the first byte, when data leaves
  end;

var
  -- LIST bank and context registers, LIST_HEAD 0 and PAYLOAD_BASE 0
  bank: array [Line] of array [Slot] of Descriptor;
  entry_count: Number;
  cursor: Cursor;

  -- the list in list order, written while it is built
  entry: array [0..ENTRIES-1] of Entry;          -- undefined past the last entry reached
  visit: array [VisitIndex] of Visit;           -- lines of the list in list order
  visits: 0..VISITS;
  list_end: Address;                             -- end of the highest entry
  offered: array [0..ADDRESSES-1] of boolean;    -- first bytes of reads

  -- list building
  built: boolean;
  build_line: Line;
  build_slot: Slot;
  placed: Number;
  last_end: Address;
  chained: boolean;
  chain_line: Line;
  ended: boolean;
  looping: boolean;

-- payload lines of an entry, lines(e)
function lines(address: Address; length: Address): 0..ADDRESSES;
begin
  return (address + length - 1 + LINE_BYTES) / LINE_BYTES - address / LINE_BYTES;
end;

-- Direct statement, from the mapping

-- P(e) from P(e - 1), lines(e - 1) and whether e shares the last line of e - 1
procedure map_entry(e: Number);
begin
  if e = 0 then
    entry[e].continues := false;
    entry[e].payload := 0;
    return;
  endif;
  entry[e].continues := entry[e].address = entry[e - 1].address + entry[e - 1].length;
  entry[e].payload := entry[e - 1].payload + lines(entry[e - 1].address, entry[e - 1].length);
  if entry[e].continues & entry[e].address % LINE_BYTES != 0 then
    entry[e].payload := entry[e].payload - 1;
  endif;
end;

-- entry e is below ENTRY_COUNT and the list reaches it
function listed(e: Number): boolean;
begin
  return e < entry_count & e < ENTRIES & !isundefined(entry[e].address);
end;

function holds(e: Number; x: Address): boolean;
begin
  return x >= entry[e].address & x < entry[e].address + entry[e].length;
end;

-- visit of a cursor, VISITS when the cursor is not a list position
function visit_of(at: Cursor): 0..VISITS;
var found: 0..VISITS;
begin
  found := VISITS;
  for v: VisitIndex do
    if v < visits & visit[v].line = at.line & visit[v].entries = at.entries then found := v; endif;
  endfor;
  return found;
end;

-- first entry that holds the first byte from the cursor on, its run and the cursor after it
procedure resolve(first: Address; count: Count; var outcome: Outcome; var after: Cursor);
var
  v: 0..VISITS;
  steps: 0..STEP_LIMIT;
  searching: boolean;
  hit: Number;
  last: Number;
  limited: boolean;
  running: boolean;
  run_end: Address;
  first_line: Payload;
  low: Address;
  high: Address;
  line_last: Number;
begin
  undefine outcome;
  after := cursor;
  v := visit_of(cursor);
  if v = VISITS then error "cursor is not a list position" endif;

  -- search the lines from the cursor on, up to the start line or the step limit
  hit := ENTRIES;
  steps := 0;
  searching := true;
  while searching do
    steps := steps + 1;
    for e := 0 to ENTRIES - 1 do
      if hit = ENTRIES & listed(e) then
        if entry[e].visit = v & holds(e, first) then hit := e; endif;
      endif;
    endfor;
    if hit < ENTRIES | steps = STEP_LIMIT | visit[visit[v].next].line = cursor.line then
      searching := false;
    else
      v := visit[v].next;
    endif;
  endwhile;
  if hit = ENTRIES then
    outcome.completed := false;
    outcome.failing_chunk := 0;
    return;
  endif;

  -- run of continuing entries up to the list's last entry or the crossing limit
  last := hit;
  limited := false;
  running := true;
  while running & first + count > entry[last].address + entry[last].length do
    if last + 1 = entry_count then
      running := false;
    elsif !listed(last + 1) then
      limited := true;
      running := false;
    elsif entry[last + 1].visit - entry[hit].visit > CROSSING_LIMIT then
      limited := true;
      running := false;
    elsif entry[last + 1].continues then
      last := last + 1;
    else
      running := false;
    endif;
  endwhile;
  run_end := entry[last].address + entry[last].length;
  outcome.completed := first + count <= run_end;
  if !outcome.completed then
    outcome.failing_chunk := run_end / LINE_BYTES - first / LINE_BYTES;
  endif;
  first_line := entry[hit].payload + first / LINE_BYTES - entry[hit].address / LINE_BYTES;
  if outcome.completed | outcome.failing_chunk > 0 then
    outcome.payload := first_line;
  endif;

  -- bytes of the run map to consecutive payload lines, checked at each entry's first and last byte
  for j := 0 to ENTRIES - 1 do
    if j >= hit & j <= last & entry[j].length > 0 then
      low := entry[j].address;
      if low < first then low := first; endif;
      high := entry[j].address + entry[j].length;
      if high > first + count then high := first + count; endif;
      if low < high then
        if entry[j].payload + low / LINE_BYTES - entry[j].address / LINE_BYTES
           != first_line + low / LINE_BYTES - first / LINE_BYTES
           | entry[j].payload + (high - 1) / LINE_BYTES - entry[j].address / LINE_BYTES
           != first_line + (high - 1) / LINE_BYTES - first / LINE_BYTES then
          error "bytes of a run do not map to consecutive payload lines"
        endif;
      endif;
    endif;
  endfor;

  -- cursor unchanged after a run that the crossing limit ends
  if limited then return; endif;

  -- Otherwise the last line read holds the entry that completed the read, the list's last
  -- entry, or the first entry that does not continue the run.
  if outcome.completed | last + 1 = entry_count then
    v := entry[last].visit;
  else
    v := entry[last + 1].visit;
  endif;

  -- move on when the read ends with the line's last entry on a host line boundary
  line_last := last;
  for e := 0 to ENTRIES - 1 do
    if listed(e) then
      if entry[e].visit = v then line_last := e; endif;
    endif;
  endfor;
  if first + count = entry[line_last].address + entry[line_last].length
     & (first + count) % LINE_BYTES = 0 then
    v := visit[v].next;
  endif;
  after.line := visit[v].line;
  after.entries := visit[v].entries;
  if listed(after.entries) then
    after.payload := entry[after.entries].payload;
  else
    undefine after.payload;
  endif;
end;

-- Walk, step by step

-- read one LIST line: its data entries and their P
procedure read_line(line: Line; entries: Number; payload: Payload; carried: boolean;
                    carried_end: Address; var step: Step);
var
  chain_seen: boolean;
  kind: Kind;
  address: Address;
  length: Address;
  p: Payload;
  n: 0..SLOTS;
begin
  undefine step;
  step.chained := false;
  chain_seen := false;
  p := payload;
  n := 0;
  for s: Slot do
    if !chain_seen then
      kind := bank[line][s].kind;
      if kind = SEGMENT then
        chain_seen := true;
        step.chained := true;
        step.chain_line := bank[line][s].address / LINE_BYTES;
      elsif kind = DATA_BLOCK & entries + n < entry_count then
        address := bank[line][s].address;
        length := bank[line][s].length;

        -- P of the entry, less the line it shares with the entry before
        if n = 0 then
          if carried & address = carried_end & address % LINE_BYTES != 0 then p := p - 1; endif;
        else
          p := p + lines(step.address[n - 1], step.length[n - 1]);
          if address = step.address[n - 1] + step.length[n - 1] & address % LINE_BYTES != 0 then
            p := p - 1;
          endif;
        endif;
        step.address[n] := address;
        step.length[n] := length;
        step.payload[n] := p;
        n := n + 1;
      endif;
    endif;
  endfor;
  step.count := n;

  if n > 0 then
    step.first_payload := step.payload[0];
    step.after_payload := p + lines(step.address[n - 1], step.length[n - 1]);
  else
    step.first_payload := p;
    step.after_payload := p;
  endif;
end;

-- next line after a step: wrap to the head, segment or the line after
procedure next_line(var at: Cursor; var carried: boolean; var carried_end: Address; step: Step);
begin
  if at.entries + step.count >= entry_count then
    at.line := 0;
    at.entries := 0;
    at.payload := 0;
    carried := false;
    undefine carried_end;
    return;
  endif;
  if step.count > 0 then
    carried := true;
    carried_end := step.address[step.count - 1] + step.length[step.count - 1];
  endif;
  at.entries := at.entries + step.count;
  at.payload := step.after_payload;
  if step.chained then
    at.line := step.chain_line;
  else
    at.line := (at.line + 1) % LIST_LINES;
  endif;
end;

procedure walk(first: Address; count: Count; var outcome: Outcome);
var
  at: Cursor;
  next: Cursor;
  start: Line;
  steps: 0..STEP_LIMIT;
  crossings: 0..CROSSING_LIMIT;
  ends: boolean;
  limited: boolean;
  carried: boolean;
  carried_end: Address;
  step: Step;
  searching: boolean;
  hit: 0..SLOTS;
  k: 0..SLOTS;
  running: boolean;
  run_end: Address;
  last: 0..SLOTS;
begin
  undefine outcome;
  at := cursor;
  start := at.line;
  steps := 0;
  carried := false;
  undefine carried_end;
  searching := true;

  while searching do
    -- read the line at the cursor of this step
    if steps = STEP_LIMIT then error "walk went past its step limit" endif;
    steps := steps + 1;
    read_line(at.line, at.entries, at.payload, carried, carried_end, step);
    at.payload := step.first_payload;

    -- compare the first byte with every data entry
    hit := SLOTS;
    for s: Slot do
      if hit = SLOTS & s < step.count then
        if first >= step.address[s] & first - step.address[s] < step.length[s] then
          hit := s;
        endif;
      endif;
    endfor;

    if hit = SLOTS then
      -- no hit: take the next line, or end at the start line or the step limit
      next := at;
      next_line(next, carried, carried_end, step);
      if steps = STEP_LIMIT | next.line = start then
        outcome.completed := false;
        outcome.failing_chunk := 0;
        return;
      endif;
      at := next;
    else
      searching := false;
    endif;
  endwhile;

  -- hit: payload line of the first byte
  outcome.payload := step.payload[hit] + first / LINE_BYTES - step.address[hit] / LINE_BYTES;
  run_end := step.address[hit] + step.length[hit];
  crossings := 0;
  limited := false;
  k := hit + 1;
  running := true;

  -- run through continuing entries, crossing into further lines
  while running & first + count > run_end do
    if k < step.count then
      if step.address[k] = run_end then
        run_end := step.address[k] + step.length[k];
        k := k + 1;
      else
        running := false;
      endif;
    elsif at.entries + step.count >= entry_count then
      running := false;
    else
      next := at;
      next_line(next, carried, carried_end, step);
      -- As first stated, a crossing also ended the run at the start line and at the walk's last
      -- step, so the result of a read depended on the cursor.
      if FIXED then
        ends := crossings = CROSSING_LIMIT;
      else
        ends := next.line = start | steps + crossings + 1 = STEP_LIMIT;
      endif;
      if ends then
        limited := true;
        running := false;
      else
        crossings := crossings + 1;
        at := next;
        read_line(at.line, at.entries, at.payload, carried, carried_end, step);
        at.payload := step.first_payload;
        k := 0;
      endif;
    endif;
  endwhile;

  outcome.completed := first + count <= run_end;
  if !outcome.completed then
    outcome.failing_chunk := run_end / LINE_BYTES - first / LINE_BYTES;
    if outcome.failing_chunk = 0 then undefine outcome.payload; endif;
  endif;

  -- A run that the limit ends can stop at a line without data entries, whose P misses a share
  -- with the next entry, so the cursor stays where the walk started. As first stated, the cursor
  -- moved to the last line read after every run.
  if FIXED & limited then return; endif;

  -- leave the cursor at the last line read
  cursor := at;

  -- move on past a line whose last entry ends with the read on a boundary
  if step.count > 0 then
    last := step.count - 1;
    if first + count = step.address[last] + step.length[last]
       & (first + count) % LINE_BYTES = 0 then
      next_line(cursor, carried, carried_end, step);
    endif;
  endif;
end;

-- List building, in list order from LIST_HEAD

-- reads start at every byte of an entry, and at one byte past the list
procedure offer_reads();
begin
  for e := 0 to ENTRIES - 1 do
    if listed(e) then
      for x := 0 to ADDRESSES - 1 do
        if holds(e, x) then offered[x] := true; endif;
      endfor;
    endif;
  endfor;
  if list_end < ADDRESSES then offered[list_end] := true; endif;
end;

function line_used(line: Line): boolean;
var used: boolean;
begin
  used := false;
  for v: VisitIndex do
    if v < visits & visit[v].line = line then used := true; endif;
  endfor;
  return used;
end;

procedure add_entry(address: Address; length: Length);
begin
  entry[placed].address := address;
  entry[placed].length := length;
  entry[placed].visit := visits - 1;
  map_entry(placed);
  placed := placed + 1;
  if address + length > list_end then list_end := address + length; endif;
end;

procedure finish_list();
begin
  offer_reads();
  built := true;
  undefine build_line; undefine build_slot; undefine placed; undefine last_end;
  undefine chained; undefine chain_line; undefine ended; undefine looping;
end;

-- Follow the list again from a line it has passed, numbering the data entries of each line
-- afresh, until ENTRY_COUNT wraps it to the head or it meets a visit it has made.
procedure follow_back(line: Line);
var
  at: Line;
  next: Line;
  found: 0..VISITS;
  chain_seen: boolean;
  following: boolean;
begin
  at := line;
  following := true;
  while following do
    -- close a loop without data entries at an earlier visit
    found := VISITS;
    for v: VisitIndex do
      if v < visits & visit[v].line = at & visit[v].entries = placed then found := v; endif;
    endfor;
    if found < VISITS then
      visit[visits - 1].next := found;
      following := false;
    else
      visit[visits - 1].next := visits;
      visit[visits].line := at;
      visit[visits].entries := placed;
      visits := visits + 1;

      -- data entries of the line up to the first segment descriptor
      chain_seen := false;
      next := (at + 1) % LIST_LINES;
      for s: Slot do
        if !chain_seen then
          if bank[at][s].kind = SEGMENT then
            chain_seen := true;
            next := bank[at][s].address / LINE_BYTES;
          elsif bank[at][s].kind = DATA_BLOCK & placed < entry_count then
            add_entry(bank[at][s].address, bank[at][s].length);
          endif;
        endif;
      endfor;

      if placed = entry_count then
        visit[visits - 1].next := 0;
        following := false;
      else
        at := next;
      endif;
    endif;
  endwhile;
end;

procedure close_slot();
var next: Line;
begin
  if build_slot < SLOTS - 1 then
    build_slot := build_slot + 1;
    return;
  endif;

  -- wrap to the head after the last entry
  if ended then
    visit[visits - 1].next := 0;
    finish_list();
    return;
  endif;

  if chained then
    next := chain_line;
  else
    next := (build_line + 1) % LIST_LINES;
  endif;

  -- come back to a line, with ENTRY_COUNT chosen next
  if line_used(next) then
    looping := true;
    build_line := next;
    undefine build_slot; undefine last_end; undefine chained; undefine chain_line;
    return;
  endif;

  visit[visits - 1].next := visits;
  visit[visits].line := next;
  visit[visits].entries := placed;
  visits := visits + 1;
  build_line := next;
  build_slot := 0;
  chained := false;
  undefine chain_line;
end;

-- lengths of data blocks, every remainder modulo the host line once
function offered_length(length: Length): boolean;
begin
  return length = 0 | length = 1 | length = 3 | length = 4 | length = 6;
end;

procedure place_data(address: Address; length: Length; last: boolean);
begin
  bank[build_line][build_slot].kind := DATA_BLOCK;
  bank[build_line][build_slot].address := address;
  bank[build_line][build_slot].length := length;
  add_entry(address, length);
  last_end := address + length;
  if last then
    entry_count := placed;
    ended := true;
  endif;
end;

-- A slot that no walk may use holds every byte, so that a walk that used it would hit.
procedure place_unused(kind: Kind);
begin
  bank[build_line][build_slot].kind := kind;
  bank[build_line][build_slot].address := 0;
  bank[build_line][build_slot].length := ADDRESSES;
end;

procedure start_list();
begin
  undefine bank;
  undefine entry;
  undefine visit;
  entry_count := 0;
  list_end := 0;
  for x := 0 to ADDRESSES - 1 do offered[x] := false; endfor;
  cursor.line := 0;
  cursor.entries := 0;
  cursor.payload := 0;
  built := false;
  build_line := 0;
  build_slot := 0;
  placed := 0;
  undefine last_end;
  chained := false;
  chain_line := 0;
  ended := false;
  looping := false;
  visit[0].line := 0;
  visit[0].entries := 0;
  visits := 1;
end;

startstate "reset"
  start_list();
endstartstate;

-- set up a new list, which also sets the cursor to the head
rule "new list"
  built
==>
begin
  start_list();
endrule;

-- empty list, ENTRY_COUNT 0
rule "empty list"
  !built & !looping & placed = 0 & visits = 1 & build_slot = 0
==>
begin
  ended := true;
  for s: Slot do
    place_unused(DATA_BLOCK);
    close_slot();
  endfor;
endrule;

ruleset offset: 0..LINE_BYTES-1; length: Length; last: boolean do
  rule "first data block"
    !built & !looping & !chained & !ended & placed = 0 & offered_length(length)
    & offset + length <= ADDRESSES
  ==>
  begin
    place_data(offset, length, last);
    close_slot();
  endrule;
endruleset;

-- gap 0 continues the entry before, 1 leaves a byte out, -1 overlaps a byte
ruleset gap: -1..1; length: Length; last: boolean do
  rule "next data block"
    !built & !looping & !chained & !ended & placed > 0 & offered_length(length)
    & last_end + gap >= 0 & last_end + gap + length <= ADDRESSES
    & (last | placed + 1 < ENTRIES)
  ==>
  begin
    place_data(last_end + gap, length, last);
    close_slot();
  endrule;
endruleset;

-- a skipped descriptor in slot 0 only
rule "skipped descriptor"
  !built & !looping & !chained & build_slot = 0
==>
begin
  place_unused(OTHER);
  close_slot();
endrule;

-- the low address bits of a segment are ignored
ruleset target: Line do
  rule "segment descriptor"
    !built & !looping & !chained & !ended
  ==>
  begin
    bank[build_line][build_slot].kind := SEGMENT;
    bank[build_line][build_slot].address := target * LINE_BYTES + LINE_BYTES - 1;
    bank[build_line][build_slot].length := 0;
    chained := true;
    chain_line := target;
    close_slot();
  endrule;
endruleset;

-- data blocks after a segment descriptor or numbered ENTRY_COUNT or above
rule "unused data block"
  !built & !looping & (chained | ended)
==>
begin
  place_unused(DATA_BLOCK);
  close_slot();
endrule;

-- a segment descriptor in the list's last line, which the wrap to the head overrides
rule "segment past the list"
  !built & !looping & ended & !chained
==>
begin
  bank[build_line][build_slot].kind := SEGMENT;
  bank[build_line][build_slot].address := build_line * LINE_BYTES;
  bank[build_line][build_slot].length := 0;
  chained := true;
  chain_line := build_line;
  close_slot();
endrule;

-- ENTRY_COUNT of a list that comes back to a line, above the entries placed so far
ruleset count: 1..ENTRIES do
  rule "list comes back to a line"
    !built & looping & count > placed
  ==>
  begin
    entry_count := count;
    follow_back(build_line);
    finish_list();
  endrule;
endruleset;

-- Reads and register writes

ruleset first: 0..ADDRESSES-1; count: Count do
  rule "read"
    built & first + count <= ADDRESSES & offered[first]
  ==>
  var
    direct: Outcome;
    walked: Outcome;
    after: Cursor;
  begin
    resolve(first, count, direct, after);
    walk(first, count, walked);

    if walked.completed != direct.completed then
      error "walk and mapping disagree on completion"
    endif;
    if !direct.completed & walked.failing_chunk != direct.failing_chunk then
      error "walk and mapping disagree on the failing chunk"
    endif;
    if !isundefined(direct.payload) & walked.payload != direct.payload then
      error "walk and mapping disagree on the payload line"
    endif;

    -- The cursor as first stated differs on purpose, and its fault shows in the invariants.
    if FIXED & (cursor.line != after.line | cursor.entries != after.entries) then
      error "walk and statement disagree on the cursor line"
    endif;
    if FIXED & !isundefined(after.payload) then
      if cursor.payload != after.payload then
        error "walk and statement disagree on the cursor P"
      endif;
    endif;
  endrule;
endruleset;

rule "register write"
  built
==>
begin
  cursor.line := 0;
  cursor.entries := 0;
  cursor.payload := 0;
endrule;

-- the cursor names a line of the list, the entries before it and P of the next entry
invariant "cursor at a list position"
  !built | visit_of(cursor) < VISITS;

invariant "cursor P is P of the first entry at or after its line"
  !built | !listed(cursor.entries) | cursor.payload = entry[cursor.entries].payload;
