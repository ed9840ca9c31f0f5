-- Stages A, M and D of the LSU, one rule firing per clock cycle

const
  -- size
  ENTRIES: 2;
  LINES: 2;
  REPLAY: 3;
  ERRORS: 1;

  -- rules of the specification, 1 as specified and 0 in a broken variant
  REGISTER_MATCH: 1;
  AGES_AT_ACCEPTANCE: 1;
  DROP_STALE_WRITE_BACK: 1;
  FILL_AFTER_WRITES: 1;
  FREE_IN_AGE_ORDER: 1;
  REPLAY_ACCEPTED: 1;

  -- inputs of one cycle: nothing, a load of any line, a store to line 0,
  -- or an error in the tag or the data
  STORES: 5;
  INPUTS: 1 + LINES + STORES + 4;

type
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  EntryCount: 0..ENTRIES;
  EntrySet: array [Entry] of boolean;
  ByteIndex: 0..1;
  Bit: 0..1;
  Strobes: array [ByteIndex] of boolean;
  Ecc: enum { Clean, Correctable, Uncorrectable };
  Input: 0..INPUTS-1;
  SlaveAction: enum { Wait, Okay, Failing };

  Operation: enum { Load, Store };

  -- a store's line, bytes and value are those of its entry
  Request: record
    op: Operation;
    line: Line;
    entry: Entry;
    older: EntrySet;
    expect: Bit;
  end;

  -- tag and data as one read returns them
  Snapshot: record
    valid: boolean;
    line: Line;
    tag_ecc: Ecc;
    data: Bit;
    data_ecc: Ecc;
  end;

  Match: record
    hit: Strobes;
    value: Bit;
  end;

  Stage: record
    full: boolean;
    request: Request;
    read: Snapshot;
    match: Match;
  end;

  WriteThrough: enum { NotSent, Posted, Taken, Done };

  HeldStore: record
    held: boolean;
    line: Line;
    strobe: Strobes;
    value: Bit;
    older: EntrySet;
    checked: boolean;
    passed: boolean;
    hit: boolean;
    merged: Bit;
    written: boolean;
    axi: WriteThrough;
  end;

  MissState: enum { Idle, Ordering, Invalidate, Filling, TagWrite, Replay };
  MissHolds: enum { Nothing, FillLoad, Repeat };
  ScrubAction: enum { NoAction, FixTag, FixWord, DropLine };

var
  -- the one cache way of the set, memory, and every line in program order
  cache: Snapshot;
  memory: array [Line] of Bit;
  image: array [Line] of Bit;

  ready: boolean;
  sweeping: boolean;
  unanswered: 0..REPLAY + 4;
  stage_a: Stage;
  stage_m: Stage;
  stage_d: Stage;
  buffer: array [Entry] of HeldStore;

  -- stores accepted one and two edges ago, for the shadow check
  lockstep: array [0..1] of EntryOrNone;

  -- miss handler and replay queue
  miss: MissState;
  miss_holds: MissHolds;
  miss_request: Request;
  miss_match: Match;
  beat: 0..1;
  beat_error: boolean;
  replay: array [0..REPLAY-1] of Request;
  replayed: 0..REPLAY;

  -- AXI slave
  beats_owed: 0..2;
  responses_owed: EntryCount;

  -- background checker
  scan_wait: 0..2;
  scan_read: Snapshot;
  scan_stale: boolean;
  scrub: ScrubAction;
  scrub_line: Line;
  scrub_data: Bit;


-- stores write byte 0, byte 1 or the whole word; byte 0 carries the data
function store_strobes(pattern: 0..2): Strobes;
var strobe: Strobes;
begin
  strobe[0] := pattern != 1;
  strobe[1] := pattern != 0;
  return strobe;
end;

function request_line(r: Request): Line;
begin
  if r.op = Load then
    return r.line;
  end;
  return buffer[r.entry].line;
end;

function held_entries(): EntrySet;
var set: EntrySet;
begin
  for e: Entry do
    set[e] := buffer[e].held;
  end;
  return set;
end;

-- youngest held byte of the line among the entries older than the request
function match_now(r: Request): Match;
var result: Match;
var found: EntryOrNone;
var line: Line;
var older: EntrySet;
begin
  line := request_line(r);
  older := r.older;
  if AGES_AT_ACCEPTANCE = 0 then
    older := held_entries();
    if r.op = Store then
      older[r.entry] := false;
    end;
  end;
  for b: ByteIndex do
    found := ENTRIES;
    for e: Entry do
      if older[e] & buffer[e].held & buffer[e].line = line & buffer[e].strobe[b] then
        if found = ENTRIES then
          found := e;
        elsif buffer[e].older[found] then
          found := e;
        end;
      end;
    end;
    result.hit[b] := found < ENTRIES;
    if b = 0 & found < ENTRIES then
      result.value := buffer[found].value;
    end;
  end;
  return result;
end;

function upsets(): 0..2;
var count: 0..2;
begin
  count := 0;
  if cache.tag_ecc != Clean then
    count := count + 1;
  end;
  if cache.valid & cache.tag_ecc != Uncorrectable & cache.data_ecc != Clean then
    count := count + 1;
  end;
  return count;
end;

-- correctable and uncorrectable tag, correctable and uncorrectable data
function upset_possible(kind: 0..3): boolean;
begin
  switch kind
  case 0:
    return cache.valid & cache.tag_ecc = Clean;
  case 1:
    return cache.tag_ecc = Clean;
  else
    return cache.valid & cache.tag_ecc = Clean & cache.data_ecc = Clean;
  end;
end;

function oldest_unwritten(): EntryOrNone;
begin
  for e: Entry do
    if buffer[e].held & !buffer[e].written
       & !exists f: Entry do buffer[e].older[f] & buffer[f].held & !buffer[f].written end then
      return e;
    end;
  end;
  return ENTRIES;
end;

function fill_ordered(): boolean;
begin
  return (forall e: Entry do !miss_request.older[e] end)
         & responses_owed = 0
         & forall e: Entry do !buffer[e].held | buffer[e].axi = NotSent | buffer[e].axi = Done end;
end;

function drain_ready(): boolean;
var e: EntryOrNone;
begin
  e := oldest_unwritten();
  return e < ENTRIES & buffer[e].checked & buffer[e].passed;
end;

function reads_data(s: Stage): boolean;
begin
  return s.full & (s.request.op = Load
                   | buffer[s.request.entry].strobe[0] != buffer[s.request.entry].strobe[1]);
end;

function miss_uses_port(slave: SlaveAction): boolean;
begin
  switch miss
  case Ordering:
    return FILL_AFTER_WRITES = 0 | fill_ordered();
  case Invalidate:
    return true;
  case Filling:
    return slave != Wait;
  case TagWrite:
    return !beat_error;
  else
    return false;
  end;
end;

-- a read of a row without errors changes nothing, and is left out
function scan_allowed(): boolean;
begin
  return !sweeping & scan_wait = 0 & scrub = NoAction & !stage_a.full & upsets() > 0
         & !exists e: Entry do buffer[e].held & !buffer[e].checked end;
end;

procedure clear_older(e: Entry);
begin
  for f: Entry do
    if buffer[f].held then
      buffer[f].older[e] := false;
    end;
  end;
  if stage_a.full then
    stage_a.request.older[e] := false;
  end;
  if stage_m.full then
    stage_m.request.older[e] := false;
  end;
  if stage_d.full then
    stage_d.request.older[e] := false;
  end;
  for q: 0..REPLAY-1 do
    if q < replayed then
      replay[q].older[e] := false;
    end;
  end;
  if miss_holds != Nothing then
    miss_request.older[e] := false;
  end;
end;

procedure empty_stage(var s: Stage);
begin
  undefine s;
  s.full := false;
end;

procedure queue_replay(r: Request);
begin
  assert replayed < REPLAY "replay queue overflow";
  replay[replayed] := r;
  replayed := replayed + 1;
end;

-- a write to the array row drops what the background checker read of it before
procedure row_written(tag_row: boolean);
begin
  if scan_wait > 0 then
    scan_stale := true;
  end;
  if DROP_STALE_WRITE_BACK = 1 & scrub != NoAction then
    if tag_row = (scrub != FixWord) then
      scrub := NoAction;
      undefine scrub_line;
      undefine scrub_data;
    end;
  end;
end;

procedure check_load(r: Request; m: Match; read: Snapshot);
begin
  unanswered := unanswered - 1;
  if m.hit[0] then
    assert m.value = r.expect "load returned a stale byte from the held stores";
  else
    assert read.data = r.expect "load returned a stale byte from the array";
  end;
end;


ruleset input: Input; drain: boolean; slave: SlaveAction; scan: boolean do
rule "clock"
  (input = 0 | (input <= LINES + STORES & ready) | (input > LINES + STORES & !sweeping & upsets() < ERRORS))
  & (!drain | (drain_ready() & buffer[oldest_unwritten()].hit & !miss_uses_port(slave) & !reads_data(stage_a)))
  & (slave = Wait | beats_owed > 0 | (slave = Okay & (responses_owed > 0
       | exists e: Entry do buffer[e].held & buffer[e].axi = Posted end)))
  & (!scan | (scan_allowed() & !drain & !miss_uses_port(slave)))
  & (input <= LINES + STORES | upset_possible(input - LINES - STORES - 1))
==>
var accepted: boolean;
var incoming: Request;
var new_entry: Entry;
var line: Line;
var choice: 0..4;
var stop: boolean;
var stop_holds: MissHolds;
var r: Request;
var m: Match;
var e: EntryOrNone;
var hit: boolean;
var needed: boolean;
var merged: Bit;
var recorded: EntryOrNone;
var record_hit: boolean;
var record_merged: Bit;
var port_miss: boolean;
var draining: EntryOrNone;
var write_back: boolean;
var scanning: boolean;
var beat_now: boolean;
var slave_writes: boolean;
var next_a: Stage;
var next_m: Stage;
var next_d: Stage;
var again: boolean;
var waiting: array [0..REPLAY-1] of Request;
var count: 0..REPLAY;
begin
  -- decode the input
  accepted := false;
  undefine incoming;
  if input >= 1 & input <= LINES then
    accepted := true;
    incoming.op := Load;
    incoming.line := input - 1;
    incoming.older := held_entries();
    incoming.expect := image[input - 1];
  elsif input > LINES & input <= LINES + STORES then
    -- byte 0 of value 0 or 1, byte 1, the word of value 0 or 1
    accepted := true;
    line := 0;
    choice := input - LINES - 1;
    new_entry := 0;
    while buffer[new_entry].held do
      new_entry := new_entry + 1;
    end;
    incoming.op := Store;
    incoming.entry := new_entry;
    incoming.older := held_entries();
    if choice != 2 then
      image[line] := (choice = 1 | choice = 4) ? 1 : 0;
    end;
    incoming.expect := image[line];
  end;

  if accepted then
    unanswered := unanswered + 1;
  end;

  -- D stage: hit, miss or error, and the merge
  stop := false;
  recorded := ENTRIES;
  if stage_d.full then
    r := stage_d.request;
    m := (REGISTER_MATCH = 1) ? stage_d.match : match_now(r);
    if stage_d.read.tag_ecc = Uncorrectable then
      stop := true;
      stop_holds := Repeat;
    else
      hit := stage_d.read.valid & stage_d.read.line = request_line(r);
      if r.op = Load then
        needed := !m.hit[0] | !m.hit[1];
        if hit & !(needed & stage_d.read.data_ecc = Uncorrectable) then
          check_load(r, m, stage_d.read);
        else
          stop := true;
          stop_holds := FillLoad;
        end;
      else
        alias h: buffer[r.entry] do
          needed := exists b: ByteIndex do !h.strobe[b] & !m.hit[b] end;
          recorded := r.entry;
          record_hit := false;
          unanswered := unanswered - 1;
          if hit & needed & stage_d.read.data_ecc = Uncorrectable then
            -- the line goes, and the store is written through only
            stop := true;
            stop_holds := Nothing;
          elsif hit then
            if h.strobe[0] then
              merged := h.value;
            elsif m.hit[0] then
              merged := m.value;
            else
              merged := stage_d.read.data;
            end;
            assert merged = r.expect "store merged a stale byte";
            record_hit := true;
            record_merged := merged;
          end;
        end;
      end;
    end;
  end;

  -- who uses the array port in this cycle
  port_miss := miss_uses_port(slave);
  slave_writes := slave != Wait & beats_owed = 0;
  beat_now := miss = Filling & slave != Wait;
  draining := ENTRIES;
  if drain then
    draining := oldest_unwritten();
  end;
  write_back := scrub != NoAction & !port_miss & !stage_a.full & draining = ENTRIES;
  scanning := scan & !port_miss & draining = ENTRIES & !write_back;

  -- pipeline registers: the A-stage read and the match at the end of M use this cycle's state
  empty_stage(next_a);
  empty_stage(next_m);
  empty_stage(next_d);
  if stop then
    waiting := replay;
    count := replayed;
    undefine replay;
    replayed := 0;
    if stage_m.full then
      queue_replay(stage_m.request);
    end;
    if stage_a.full then
      queue_replay(stage_a.request);
    end;
    if accepted & REPLAY_ACCEPTED = 1 then
      queue_replay(incoming);
    end;
    for q: 0..REPLAY-1 do
      if q < count then
        queue_replay(waiting[q]);
      end;
    end;
  else
    if stage_m.full then
      next_d := stage_m;
      next_d.match := match_now(stage_m.request);
    end;
    if stage_a.full then
      next_m := stage_a;
      next_m.read := cache;
    end;
    if accepted then
      next_a.full := true;
      next_a.request := incoming;
    elsif miss = Replay then
      if miss_holds = Repeat then
        next_a.full := true;
        next_a.request := miss_request;
        miss_holds := Nothing;
        undefine miss_request;
      elsif replayed > 0 then
        next_a.full := true;
        next_a.request := replay[0];
        for q: 0..REPLAY-2 do
          if q + 1 < replayed then
            replay[q] := replay[q + 1];
          end;
        end;
        replayed := replayed - 1;
        undefine replay[replayed];
      end;
    end;
  end;

  -- miss handler
  if slave != Wait & beats_owed > 0 & miss != Filling then
    error "R beat with no fill waiting for it";
  end;
  switch miss
  case Ordering:
    if port_miss then
      assert fill_ordered() "fill issued before every older store drained and every write-through had its B";
      undefine cache;
      cache.valid := false;
      cache.tag_ecc := Clean;
      row_written(true);
      miss := Filling;
      beat := 0;
      beat_error := false;
      beats_owed := 2;
    end;
  case Invalidate:
    undefine cache;
    cache.valid := false;
    cache.tag_ecc := Clean;
    row_written(true);
    miss := Replay;
  case Filling:
    if beat_now then
      beats_owed := beats_owed - 1;
      beat_error := beat_error | slave = Failing;
      if beat = 0 then
        cache.data := (slave = Okay) ? memory[miss_request.line] : 1 - memory[miss_request.line];
        cache.data_ecc := Clean;
        if slave = Okay then
          check_load(miss_request, miss_match, cache);
        else
          unanswered := unanswered - 1;
        end;
        beat := 1;
      else
        miss := TagWrite;
      end;
      row_written(false);
    end;
  case TagWrite:
    if !beat_error then
      cache.valid := true;
      cache.line := miss_request.line;
      cache.tag_ecc := Clean;
      row_written(true);
    else
      undefine cache;
      cache.valid := false;
      cache.tag_ecc := Clean;
    end;
    miss := Replay;
    miss_holds := Nothing;
    undefine miss_request;
    undefine miss_match;
    undefine beat;
    undefine beat_error;
  else
  end;
  if miss = Replay & miss_holds = Nothing & replayed = 0 then
    miss := Idle;
  end;

  if stop then
    miss_holds := stop_holds;
    if stop_holds != Nothing then
      miss_request := stage_d.request;
    end;
    if stop_holds = FillLoad then
      miss_match := m;
      miss := Ordering;
    else
      miss := Invalidate;
    end;
  end;

  -- drain into the way the store hit
  if draining < ENTRIES then
    alias h: buffer[draining] do
      if cache.valid & cache.tag_ecc != Uncorrectable then
        cache.data := h.merged;
        cache.data_ecc := Clean;
      end;
      row_written(false);
      h.written := true;
      undefine h.merged;
    end;
  end;

  -- background checker
  if write_back then
    switch scrub
    case FixTag:
      assert cache.valid "write-back made an invalidated way valid again";
      cache.line := scrub_line;
      cache.tag_ecc := Clean;
    case FixWord:
      if cache.valid then
        cache.data := scrub_data;
        cache.data_ecc := Clean;
      end;
    case DropLine:
      -- only the tag is written, and a fill in progress keeps its beats
      if miss = Filling | miss = TagWrite then
        cache.valid := false;
        undefine cache.line;
      else
        undefine cache;
        cache.valid := false;
      end;
      cache.tag_ecc := Clean;
    end;
    scrub := NoAction;
    undefine scrub_line;
    undefine scrub_data;
  end;
  if scan_wait > 0 then
    scan_wait := scan_wait - 1;
    if scan_wait = 0 then
      if !scan_stale then
        if scan_read.tag_ecc = Uncorrectable then
          scrub := DropLine;
        elsif scan_read.valid & scan_read.tag_ecc = Correctable then
          scrub := FixTag;
          scrub_line := scan_read.line;
        elsif scan_read.valid & scan_read.data_ecc = Uncorrectable then
          scrub := DropLine;
        elsif scan_read.valid & scan_read.data_ecc = Correctable then
          scrub := FixWord;
          scrub_data := scan_read.data;
        end;
      end;
      undefine scan_read;
      undefine scan_stale;
    end;
  end;
  if scanning then
    scan_wait := 2;
    scan_read := cache;
    scan_stale := false;
  end;

  -- upsets
  if input > LINES + STORES then
    switch input - LINES - STORES - 1
    case 0:
      cache.tag_ecc := Correctable;
    case 1:
      cache.tag_ecc := Uncorrectable;
      if cache.valid & miss != Filling & miss != TagWrite then
        undefine cache.line;
        undefine cache.data;
        undefine cache.data_ecc;
      end;
    case 2:
      cache.data_ecc := Correctable;
    else
      cache.data_ecc := Uncorrectable;
      undefine cache.data;
    end;
  end;

  -- AXI slave: one beat, B or write taken per cycle
  if slave_writes then
    if responses_owed > 0 then
      e := ENTRIES;
      for g: Entry do
        if buffer[g].held & buffer[g].axi = Taken & (e = ENTRIES | buffer[e].older[g]) then
          e := g;
        end;
      end;
      assert e < ENTRIES "B with no write-through waiting for it";
      buffer[e].axi := Done;
      responses_owed := responses_owed - 1;
    else
      e := ENTRIES;
      for g: Entry do
        if buffer[g].held & buffer[g].axi = Posted & (e = ENTRIES | buffer[e].older[g]) then
          e := g;
        end;
      end;
      if buffer[e].strobe[0] then
        memory[buffer[e].line] := buffer[e].value;
      end;
      buffer[e].axi := Taken;
      responses_owed := responses_owed + 1;
    end;
  end;

  -- held-store buffer: D pass record, write-through start, shadow check
  if recorded < ENTRIES then
    alias h: buffer[recorded] do
      h.passed := true;
      h.hit := record_hit;
      if record_hit then
        h.merged := record_merged;
      end;
      h.written := !record_hit;
    end;
  end;
  e := ENTRIES;
  for g: Entry do
    if buffer[g].held & buffer[g].axi = NotSent & buffer[g].checked & buffer[g].passed
       & !exists o: Entry do buffer[g].older[o] & buffer[o].held & buffer[o].axi = NotSent end then
      e := g;
    end;
  end;
  if e < ENTRIES then
    buffer[e].axi := Posted;
  end;
  if lockstep[1] < ENTRIES then
    buffer[lockstep[1]].checked := true;
  end;
  lockstep[1] := lockstep[0];
  lockstep[0] := ENTRIES;

  -- acceptance
  if accepted & incoming.op = Store then
    alias h: buffer[new_entry] do
      undefine h;
      h.held := true;
      h.line := line;
      h.strobe := store_strobes((choice < 2) ? 0 : ((choice = 2) ? 1 : 2));
      if choice != 2 then
        h.value := image[line];
      end;
      h.older := incoming.older;
      h.checked := false;
      h.passed := false;
      h.written := false;
      h.axi := NotSent;
    end;
    lockstep[0] := new_entry;
  end;

  stage_a := next_a;
  stage_m := next_m;
  stage_d := next_d;

  -- entries go once written and after every older entry of their line; an age taken at
  -- this edge must not keep an entry freed at this edge, since the entry can be reused at the next
  again := true;
  while again do
    again := false;
    for g: Entry do
      if buffer[g].held & buffer[g].checked & buffer[g].written & buffer[g].axi = Done
         & (FREE_IN_AGE_ORDER = 0
            | !exists o: Entry do buffer[g].older[o] & buffer[o].held & buffer[o].line = buffer[g].line end) then
        undefine buffer[g];
        buffer[g].held := false;
        clear_older(g);
        again := true;
      end;
    end;
  end;

  if sweeping then
    undefine cache;
    cache.valid := false;
    cache.tag_ecc := Clean;
    row_written(true);
    sweeping := false;
  end;
  ready := miss = Idle & !stop & exists g: Entry do !buffer[g].held end;
end;
end;


startstate
begin
  -- power-up tag that looks valid over wrong data
  cache.valid := true;
  cache.line := 0;
  cache.tag_ecc := Clean;
  cache.data := 1;
  cache.data_ecc := Clean;
  for l: Line do
    memory[l] := 0;
    image[l] := 0;
  end;
  ready := false;
  sweeping := true;
  unanswered := 0;
  empty_stage(stage_a);
  empty_stage(stage_m);
  empty_stage(stage_d);
  for e: Entry do
    undefine buffer[e];
    buffer[e].held := false;
  end;
  lockstep[0] := ENTRIES;
  lockstep[1] := ENTRIES;
  miss := Idle;
  miss_holds := Nothing;
  undefine miss_request;
  undefine miss_match;
  undefine beat;
  undefine beat_error;
  undefine replay;
  replayed := 0;
  beats_owed := 0;
  responses_owed := 0;
  scan_wait := 0;
  undefine scan_read;
  undefine scan_stale;
  scrub := NoAction;
  undefine scrub_line;
  undefine scrub_data;
end;


invariant "no stale line once fills and drains are done"
  sweeping | miss != Idle | exists e: Entry do buffer[e].held end
  | !cache.valid | cache.tag_ecc = Uncorrectable | cache.data_ecc = Uncorrectable
  | cache.data = memory[cache.line];

invariant "memory holds every store once drains are done"
  exists e: Entry do buffer[e].held end
  | forall l: Line do memory[l] = image[l] end;

invariant "every accepted request is in a stage, the replay queue or the miss handler until answered"
  unanswered = (stage_a.full ? 1 : 0) + (stage_m.full ? 1 : 0) + (stage_d.full ? 1 : 0) + replayed
               + ((miss_holds = Repeat
                   | (miss_holds = FillLoad & (miss = Ordering | (miss = Filling & beat = 0)))) ? 1 : 0);
