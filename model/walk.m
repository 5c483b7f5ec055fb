-- Lufira-HMR list walk model

-- SGL lists of up to three LIST lines of two slots and three data entries, host lines of two
-- bytes, data blocks of up to two bytes and reads of up to four. Reads pass walk issue and
-- walk resolve cycle by cycle. On lists of up to two entries in up to two lines, reads of two
-- contexts of up to two bytes overlap, with stalls of walk resolve and register writes in
-- flight; on larger lists, reads of one context walk alone. Both contexts use one LIST_HEAD,
-- ENTRY_COUNT and PAYLOAD_BASE. A LIST rewrite is made only with no read in flight and is
-- followed by a register write of every context. PRP lists, address wrap, payload aliasing,
-- the LIST window's address bits, the read queue and the stages behind bank issue are left
-- out.

const
  LINE_BYTES: 2;       -- host line, standing for 64 bytes
  LIST_LINES: 3;       -- LIST bank lines, standing for 256
  SLOTS: 2;            -- SGL slots of a LIST line
  STEP_LIMIT: 3;       -- walk steps, standing for 256, as many as the bank has lines
  CROSSING_LIMIT: STEP_LIMIT - 1;    -- crossing steps of a run, standing for 255
  ENTRIES: 3;          -- data entries of a list at most
  ADDRESSES: 10;       -- host bytes 0 to ADDRESSES - 1
  LENGTH_MAX: 2;       -- every remainder modulo the host line, and a block on two lines
  COUNT_MAX: 4;        -- byte count of a read
  PAYLOAD_LINES: 16;   -- payload lines are counted modulo this, as the bank's 256
  CONTEXTS: 2;
  OVERLAP_ENTRIES: 2;  -- reads overlap on lists of at most this many entries
  OVERLAP_VISITS: 2;   -- and of at most this many lines in list order
  OVERLAP_COUNT: 2;    -- with byte counts up to this
  CYCLES_MAX: 2 * (STEP_LIMIT + CROSSING_LIMIT) + 1;    -- cycles of a walk alone
  VISITS: LIST_LINES * ENTRIES;    -- lines of a list in list order, one for each line and E
  FIXED: true;         -- false: the crossing limits and cursor rule as first stated

  -- seeded faults of the stored end
  NO_FAULT: 0;
  END_FROM_FLOPS: 1;       -- a forwarded cursor comes with the stored-end flops (G3)
  END_KEPT_ON_HIT: 2;      -- a hit on the cursor's own line keeps the stored end (G2)
  END_FROM_RESOLVE: 3;     -- a first step takes the end held in walk resolve (E4)
  END_CLEARED_ON_MISS: 4;  -- a walk without a hit clears the stored end (G1)
  END_SET_ON_WRAP: 5;      -- the wrap to the head sets the stored end (G5)
  FAULT: NO_FAULT;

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
  ContextId: 0..CONTEXTS-1;
  Choice: 0..CONTEXTS; -- context of a new read, CONTEXTS for none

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

  -- end a + n of a data entry, with its valid bit
  Ending: record
    valid: boolean;
    value: Address;
  end;

  -- cursor and stored end of a context
  ContextState: record
    cursor: Cursor;
    stored: Ending;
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

  -- A read's first byte and count are chosen when its first step resolves, since walk issue
  -- uses only its context.
  Read: record
    context: ContextId;
    first: Address;
    count: Count;
  end;

  -- walk issue stage: one step of a walk
  Walk: record
    read: Read;
    write: boolean;            -- the walk may write the cursor, false after a register write
    at: Cursor;
    start: Line;
    steps: 1..STEP_LIMIT;      -- search steps so far, this one included
    ending: Ending;            -- the walk's own end register
    run: boolean;              -- past the hit, crossing into further lines
    crossings: 0..CROSSING_LIMIT;
    payload: Payload;          -- payload line of the first byte, once hit
    run_end: Address;
  end;

  -- walk resolve stage: the step and the LIST line it read
  Resolved: record
    walk: Walk;
    step: Step;
    carried: Ending;           -- end carried on to the next line
    final: boolean;            -- the read leaves after this step
  end;

  -- issue-cycle work on a resolved step
  Decision: record
    final: boolean;
    next: Walk;                -- next step when not final
    outcome: Outcome;
    found: boolean;            -- the walk writes the cursor
    own_line: boolean;         -- hit on the cursor's own line, and no move-on
    after: ContextState;
  end;

var
  -- LIST bank and context registers, LIST_HEAD 0 and PAYLOAD_BASE 0
  bank: array [Line] of array [Slot] of Descriptor;
  entry_count: Number;
  context: array [ContextId] of ContextState;

  -- walk pipeline
  issue_valid: boolean;
  issue: Walk;
  resolve_valid: boolean;
  resolved: Resolved;
  resolve_end: Ending;         -- end left in the resolve registers, END_FROM_RESOLVE only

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

function entry_end(e: Number): Address;
begin
  return entry[e].address + entry[e].length;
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

-- cursor and stored end after a register write or reset
procedure clear_context(var state: ContextState);
begin
  state.cursor.line := 0;
  state.cursor.entries := 0;
  state.cursor.payload := 0;
  state.stored.valid := false;
  undefine state.stored.value;
end;

-- first entry that holds the first byte from the cursor on, its run, and the cursor and
-- stored end after it
procedure resolve(c: ContextId; first: Address; count: Count; var outcome: Outcome;
                  var after: ContextState);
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
  moved: boolean;
begin
  undefine outcome;
  after := context[c];
  v := visit_of(context[c].cursor);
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
    if hit < ENTRIES | steps = STEP_LIMIT | visit[visit[v].next].line = context[c].cursor.line then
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
  while running & first + count > entry_end(last) do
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
  run_end := entry_end(last);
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
      high := entry_end(j);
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

  -- cursor and stored end unchanged after a run that the crossing limit ends
  if limited then return; endif;

  -- Otherwise the last line read holds the entry that completed the read, the list's last
  -- entry, or the first entry that does not continue the run.
  if outcome.completed | last + 1 = entry_count then
    v := entry[last].visit;
  else
    v := entry[last + 1].visit;
  endif;

  -- move on when the read ends with the line's last entry
  line_last := last;
  for e := 0 to ENTRIES - 1 do
    if listed(e) then
      if entry[e].visit = v then line_last := e; endif;
    endif;
  endfor;
  moved := first + count = entry_end(line_last);
  if moved then v := visit[v].next; endif;
  after.cursor.line := visit[v].line;
  after.cursor.entries := visit[v].entries;

  -- stored end set by a move-on, without the wrap, past an end inside a host line
  if moved & line_last + 1 < entry_count & entry_end(line_last) % LINE_BYTES != 0 then
    after.stored.valid := true;
    after.stored.value := entry_end(line_last);
    after.cursor.payload := entry[line_last].payload + lines(entry[line_last].address,
                                                             entry[line_last].length);
  else
    after.stored.valid := false;
    undefine after.stored.value;
    if listed(after.cursor.entries) then
      after.cursor.payload := entry[after.cursor.entries].payload;
    else
      undefine after.cursor.payload;
    endif;
  endif;
end;

-- Walk, step by step

-- read one LIST line: its data entries and their P
procedure read_line(line: Line; entries: Number; payload: Payload; carried: Ending;
                    var step: Step);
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
          if carried.valid then
            if address = carried.value & address % LINE_BYTES != 0 then
              p := (p + PAYLOAD_LINES - 1) % PAYLOAD_LINES;
            endif;
          endif;
        else
          p := (p + lines(step.address[n - 1], step.length[n - 1])) % PAYLOAD_LINES;
          if address = step.address[n - 1] + step.length[n - 1] & address % LINE_BYTES != 0 then
            p := (p + PAYLOAD_LINES - 1) % PAYLOAD_LINES;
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
    step.after_payload := (p + lines(step.address[n - 1], step.length[n - 1])) % PAYLOAD_LINES;
  else
    step.first_payload := p;
    step.after_payload := p;
  endif;
end;

-- next line after a step: wrap to the head, segment or the line after
procedure next_line(var at: Cursor; var carried: Ending; step: Step);
begin
  if at.entries + step.count >= entry_count then
    at.line := 0;
    at.entries := 0;
    at.payload := 0;
    carried.valid := false;
    undefine carried.value;
    return;
  endif;
  at.entries := at.entries + step.count;
  at.payload := step.after_payload;
  if step.chained then
    at.line := step.chain_line;
  else
    at.line := (at.line + 1) % LIST_LINES;
  endif;
end;

-- priority over the hits, the run, the next step and the cursor after the read
procedure decide(b: Resolved; var d: Decision);
var
  w: Walk;
  next: Cursor;
  carried: Ending;
  hit: 0..SLOTS;
  k: 0..SLOTS;
  running: boolean;
  crossing: boolean;
  ends: boolean;
  limited: boolean;
  own_line: boolean;
  wraps: boolean;
  last: 0..SLOTS;
begin
  undefine d;
  w := b.walk;
  d.final := true;
  d.found := false;
  d.own_line := false;
  limited := false;
  own_line := false;
  carried := b.carried;

  if !w.run then
    -- compare the first byte with every data entry
    hit := SLOTS;
    for s: Slot do
      if hit = SLOTS & s < b.step.count then
        if w.read.first >= b.step.address[s]
           & w.read.first - b.step.address[s] < b.step.length[s] then
          hit := s;
        endif;
      endif;
    endfor;

    -- no hit: take the next line, or end at the start line or the step limit
    if hit = SLOTS then
      next := w.at;
      next_line(next, carried, b.step);
      if w.steps = STEP_LIMIT | next.line = w.start then
        d.outcome.completed := false;
        d.outcome.failing_chunk := 0;
        return;
      endif;
      d.final := false;
      d.next := w;
      d.next.at := next;
      d.next.steps := w.steps + 1;
      d.next.ending := carried;
      return;
    endif;

    -- hit: payload line of the first byte
    w.payload := (b.step.payload[hit] + w.read.first / LINE_BYTES
                  - b.step.address[hit] / LINE_BYTES) % PAYLOAD_LINES;
    w.run_end := b.step.address[hit] + b.step.length[hit];
    w.crossings := 0;
    own_line := w.steps = 1;
    k := hit + 1;
  else
    k := 0;
  endif;

  -- run through the continuing entries of the line
  running := true;
  crossing := false;
  while running & w.read.first + w.read.count > w.run_end do
    if k < b.step.count then
      if b.step.address[k] = w.run_end then
        w.run_end := b.step.address[k] + b.step.length[k];
        k := k + 1;
      else
        running := false;
      endif;
    elsif w.at.entries + b.step.count >= entry_count then
      running := false;
    else
      crossing := true;
      running := false;
    endif;
  endwhile;

  -- cross into the next line
  if crossing then
    next := w.at;
    next_line(next, carried, b.step);
    -- As first stated, a crossing also ended the run at the start line and at the walk's last
    -- step, so the result of a read depended on the cursor.
    if FIXED then
      ends := w.crossings = CROSSING_LIMIT;
    else
      ends := next.line = w.start | w.steps + w.crossings + 1 = STEP_LIMIT;
    endif;
    if !ends then
      d.final := false;
      d.next := w;
      d.next.run := true;
      d.next.crossings := w.crossings + 1;
      d.next.at := next;
      d.next.ending := carried;
      return;
    endif;
    limited := true;
  endif;

  d.outcome.completed := w.read.first + w.read.count <= w.run_end;
  d.outcome.payload := w.payload;
  if !d.outcome.completed then
    d.outcome.failing_chunk := w.run_end / LINE_BYTES - w.read.first / LINE_BYTES;
    if d.outcome.failing_chunk = 0 then undefine d.outcome.payload; endif;
  endif;

  -- A run that the limit ends can stop at a line without data entries, whose P misses a share
  -- with the next entry, so the cursor stays where the walk started. As first stated, the cursor
  -- moved to the last line read after every run.
  if FIXED & limited then return; endif;

  -- leave the cursor at the last line read, which clears the stored end
  d.found := true;
  d.after.cursor := w.at;
  d.after.stored.valid := false;
  undefine d.after.stored.value;

  -- move on past a line whose last entry ends with the read
  if b.step.count > 0 then
    last := b.step.count - 1;
    if w.read.first + w.read.count = b.step.address[last] + b.step.length[last] then
      own_line := false;
      wraps := w.at.entries + b.step.count >= entry_count;
      next_line(d.after.cursor, carried, b.step);
      if carried.valid then
        if carried.value % LINE_BYTES != 0 then d.after.stored := carried; endif;
      endif;
      if FAULT = END_SET_ON_WRAP & wraps
         & (b.step.address[last] + b.step.length[last]) % LINE_BYTES != 0 then
        d.after.stored.valid := true;
        d.after.stored.value := b.step.address[last] + b.step.length[last];
      endif;
    endif;
  endif;

  d.own_line := own_line;
  if FAULT = END_KEPT_ON_HIT & own_line then
    d.after.stored := context[w.read.context].stored;
  endif;
end;

-- check a read that leaves against the direct statement
procedure check_read(b: Resolved; d: Decision);
var
  direct: Outcome;
  after: ContextState;
  mine: ContextState;
begin
  resolve(b.walk.read.context, b.walk.read.first, b.walk.read.count, direct, after);

  if d.outcome.completed != direct.completed then
    error "walk and mapping disagree on completion"
  endif;
  if !direct.completed & d.outcome.failing_chunk != direct.failing_chunk then
    error "walk and mapping disagree on the failing chunk"
  endif;
  if !isundefined(direct.payload) & d.outcome.payload != direct.payload then
    error "walk and mapping disagree on the payload line"
  endif;

  -- The cursor as first stated differs on purpose, and its fault shows in the invariants.
  if !FIXED then return; endif;
  if d.found then
    mine := d.after;
  else
    mine := context[b.walk.read.context];
    if FAULT = END_CLEARED_ON_MISS then
      mine.stored.valid := false;
      undefine mine.stored.value;
    endif;
  endif;
  if mine.cursor.line != after.cursor.line | mine.cursor.entries != after.cursor.entries then
    error "walk and statement disagree on the cursor line"
  endif;
  if !isundefined(after.cursor.payload) then
    if mine.cursor.payload != after.cursor.payload then
      error "walk and statement disagree on the cursor P"
    endif;
  endif;
  if mine.stored.valid != after.stored.valid then
    error "walk and statement disagree on the stored end's valid bit"
  endif;
  if after.stored.valid then
    if mine.stored.value != after.stored.value then
      error "walk and statement disagree on the stored end"
    endif;
  endif;
end;

-- walk resolve stage: read the LIST line of the step in walk issue
procedure load_resolve(w: Walk; first: Address; count: Count);
var d: Decision;
begin
  undefine resolved;
  resolved.walk := w;
  if w.steps = 1 & !w.run then
    resolved.walk.read.first := first;
    resolved.walk.read.count := count;
  endif;
  read_line(w.at.line, w.at.entries, w.at.payload, w.ending, resolved.step);
  resolved.walk.at.payload := resolved.step.first_payload;
  undefine resolved.walk.ending;

  -- end carried on: the line's last data entry, or the end the step came with
  if resolved.step.count > 0 then
    resolved.carried.valid := true;
    resolved.carried.value := resolved.step.address[resolved.step.count - 1]
                              + resolved.step.length[resolved.step.count - 1];
  else
    resolved.carried := w.ending;
  endif;

  decide(resolved, d);
  resolved.final := d.final;
  resolve_valid := true;
  cover "stored end carried past a line without data entries"
    w.steps = 1 & w.ending.valid & resolved.step.count = 0;

  if FAULT = END_FROM_RESOLVE & resolved.carried.valid then
    resolve_end := resolved.carried;
  endif;
end;

-- a first step leaves walk issue for walk resolve at the next edge
function first_step_resolves(stall: boolean): boolean;
begin
  if !issue_valid | stall then return false; endif;
  if issue.steps != 1 | issue.run then return false; endif;
  return !resolve_valid | resolved.final;
end;

-- a new read of context c may issue: the resolved step leaves and no read of c is in walk issue
function may_issue(c: ContextId): boolean;
begin
  if resolve_valid then
    if !resolved.final then return false; endif;
  endif;
  if issue_valid then
    if issue.read.context = c then return false; endif;
  endif;
  return true;
end;

-- One clock cycle of the walker. A step that the resolved step holds back, or that a
-- further step takes the LIST port from, is dropped and its read issued again later.
procedure cycle(stall: boolean; fresh: Choice; first: Address; count: Count);
var
  d: Decision;
  leaving: boolean;
  continuing: boolean;
  holding: boolean;
  bypass: boolean;
  started: Walk;
  c: ContextId;
begin
  -- decide the resolved step
  leaving := false;
  continuing := false;
  holding := false;
  if resolve_valid then
    decide(resolved, d);
    if stall then
      holding := true;
    elsif d.final then
      leaving := true;
    else
      continuing := true;
    endif;
  endif;

  -- first step: the cursor and end from the flops, or forwarded from walk resolve
  if fresh < CONTEXTS then
    if !may_issue(fresh) | stall then error "a read issued that must wait" endif;
    c := fresh;
    bypass := false;
    if leaving & d.found & resolved.walk.write then
      bypass := resolved.walk.read.context = c;
    endif;
    undefine started;
    started.read.context := c;
    started.write := true;
    if bypass then
      started.at := d.after.cursor;
      started.ending := d.after.stored;
      if FAULT = END_FROM_FLOPS then started.ending := context[c].stored; endif;
    else
      started.at := context[c].cursor;
      started.ending := context[c].stored;
    endif;
    if FAULT = END_FROM_RESOLVE & started.ending.valid then
      started.ending.value := resolve_end.value;
    endif;
    started.start := started.at.line;
    started.steps := 1;
    started.run := false;
    cover "cursor and stored end forwarded behind a read of the other context"
      bypass & started.ending.valid & issue_valid;
  endif;

  -- cursor and stored end of the read that leaves
  if leaving then
    c := resolved.walk.read.context;
    if resolved.walk.write then
      cover "failed read keeps a stored end" !d.found & context[c].stored.valid;
      cover "hit on the cursor's own line clears a stored end"
        d.own_line & context[c].stored.valid;
      check_read(resolved, d);
      if d.found then
        context[c] := d.after;
      elsif FAULT = END_CLEARED_ON_MISS then
        context[c].stored.valid := false;
        undefine context[c].stored.value;
      endif;
    endif;
  endif;

  -- stages at the edge
  if holding then
    cover "first step dropped behind a held step" issue_valid;
    issue_valid := false;
    undefine issue;
  elsif continuing then
    issue := d.next;
    issue_valid := true;
    resolve_valid := false;
    undefine resolved;
  else
    if issue_valid then
      load_resolve(issue, first, count);
    else
      resolve_valid := false;
      undefine resolved;
    endif;
    if fresh < CONTEXTS then
      issue := started;
      issue_valid := true;
    else
      issue_valid := false;
      undefine issue;
    endif;
  endif;
end;

-- A register write sets the cursor to the head and clears the stored end. Reads of the
-- context in flight then have undefined results and write no cursor.
procedure register_write(c: ContextId);
begin
  cover "register write meets a forwarded stored end"
    issue_valid & issue.read.context = c & issue.steps = 1 & issue.ending.valid;
  clear_context(context[c]);
  if issue_valid then
    if issue.read.context = c then issue.write := false; endif;
  endif;
  if resolve_valid then
    if resolved.walk.read.context = c then resolved.walk.write := false; endif;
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

-- pipeline empty, both cursors at the head
procedure start_list();
begin
  undefine bank;
  undefine entry;
  undefine visit;
  entry_count := 0;
  list_end := 0;
  for x := 0 to ADDRESSES - 1 do offered[x] := false; endfor;
  for c: ContextId do clear_context(context[c]); endfor;
  issue_valid := false;
  undefine issue;
  resolve_valid := false;
  undefine resolved;
  undefine resolve_end;
  if FAULT = END_FROM_RESOLVE then
    resolve_end.valid := false;
    resolve_end.value := 0;
  endif;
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

-- A new list is set up with no read in flight and a register write to every context, which
-- also sets the cursors to the head.
rule "new list"
  built & !issue_valid & !resolve_valid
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
    !built & !looping & !chained & !ended & placed = 0 & offset + length <= ADDRESSES
  ==>
  begin
    place_data(offset, length, last);
    close_slot();
  endrule;
endruleset;

-- gap 0 continues the entry before, 1 leaves a byte out, -1 overlaps a byte
ruleset gap: -1..1; length: Length; last: boolean do
  rule "next data block"
    !built & !looping & !chained & !ended & placed > 0
    & last_end + gap >= 0 & last_end + gap + length <= ADDRESSES
    & (last | placed + 1 < ENTRIES)
  ==>
  begin
    place_data(last_end + gap, length, last);
    close_slot();
  endrule;
endruleset;

-- a last block that ends where the first one starts, so that the wrap meets an entry that
-- continues it
ruleset length: Length do
  rule "last data block before the first"
    !built & !looping & !chained & !ended & placed > 0 & length > 0
    & entry[0].address >= length
  ==>
  begin
    place_data(entry[0].address - length, length, true);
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

-- reads of both contexts overlap in the stages
function overlapping(): boolean;
begin
  return entry_count <= OVERLAP_ENTRIES & visits <= OVERLAP_VISITS;
end;

-- On a larger list, a read of context 0 issues into empty stages and walks alone.
ruleset first: 0..ADDRESSES-1; count: Count do
  rule "read walked alone"
    built & !overlapping() & !issue_valid & !resolve_valid
    & offered[first] & first + count <= ADDRESSES
  ==>
  var cycles: 0..CYCLES_MAX;
  begin
    cycle(false, 0, first, count);
    cycle(false, CONTEXTS, first, count);
    cycles := 2;
    while issue_valid | resolve_valid do
      if cycles = CYCLES_MAX then error "walk alone takes too many cycles" endif;
      cycles := cycles + 1;
      cycle(false, CONTEXTS, first, count);
    endwhile;
  endrule;
endruleset;

-- A cycle in which no read's first step resolves. A new read may issue, and the resolved step
-- may be held.
ruleset stall: boolean; fresh: Choice do
  rule "cycle"
    built & overlapping() & (resolve_valid | !stall) & !first_step_resolves(stall)
    & (fresh = CONTEXTS | (!stall & may_issue(fresh)))
    & (issue_valid | resolve_valid | fresh < CONTEXTS)
  ==>
  begin
    cycle(stall, fresh, 0, 1);
  endrule;
endruleset;

-- a cycle in which a read's first step resolves, with the read's first byte and count
ruleset fresh: Choice; first: 0..ADDRESSES-1; count: Count do
  rule "cycle resolving a read"
    built & overlapping() & first_step_resolves(false)
    & offered[first] & first + count <= ADDRESSES & count <= OVERLAP_COUNT
    & (fresh = CONTEXTS | may_issue(fresh))
  ==>
  begin
    cycle(false, fresh, first, count);
  endrule;
endruleset;

-- A register write acts as the cursor reset pulse of the cycle before, and reads that follow
-- it in RX order issue from the next cycle on.
ruleset c: ContextId do
  rule "register write"
    built
  ==>
  begin
    register_write(c);
  endrule;
endruleset;

-- the cursor names a line of the list, the entries before it and P of the next entry
invariant "cursor at a list position"
  !built | forall c: ContextId do visit_of(context[c].cursor) < VISITS endforall;

invariant "cursor P is P of the first entry at or after its line"
  !built | forall c: ContextId do
    context[c].stored.valid | !listed(context[c].cursor.entries)
    | context[c].cursor.payload = entry[context[c].cursor.entries].payload
  endforall;

-- with a stored end, P is that of the entry before the cursor plus its lines, before any share
invariant "stored end is the end of the entry before the cursor"
  !built | forall c: ContextId do
    !context[c].stored.valid
    | (context[c].cursor.entries > 0 & listed(context[c].cursor.entries - 1)
       & context[c].stored.value = entry_end(context[c].cursor.entries - 1)
       & context[c].stored.value % LINE_BYTES != 0
       & context[c].cursor.payload
         = (entry[context[c].cursor.entries - 1].payload
            + lines(entry[context[c].cursor.entries - 1].address,
                    entry[context[c].cursor.entries - 1].length)) % PAYLOAD_LINES)
  endforall;

-- every read in flight can leave
liveness "stages drain"
  !issue_valid & !resolve_valid;
