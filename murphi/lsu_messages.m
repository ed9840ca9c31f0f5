-- Held stores, write-through, fills and the background checker, as messages

const
  -- size
  ENTRIES: 2;
  WAYS: 2;
  LINES: 1;
  TCM: 0;
  QUEUE: 2;
  ERRORS: 2;

  -- rules of the specification, 1 as specified and 0 in a broken variant
  RETIRE_AFTER_MISMATCH: 1;
  COMPLETE_STARTED_WRITES: 1;
  FREE_AFTER_RESPONSE: 1;
  FREE_IN_AGE_ORDER: 1;
  RECORD_OWN_ENTRY_ONLY: 1;
  FILL_AFTER_WRITES: 1;
  REPEAT_TAG_LOOKUP: 1;
  VICTIM_FAILING_WAY: 1;
  TAG_AFTER_GOOD_BEATS: 1;
  SKIP_COVERED_WORDS: 1;
  READ_PARTIAL_WORDS_ONLY: 1;
  DROP_STALE_WRITE_BACK: 1;
  SWEEP_AT_RESET: 1;

type
  Line: 0..LINES-1;
  Address: 0..LINES;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  EntryCount: 0..ENTRIES;
  Slot: 0..QUEUE-1;
  SlotCount: 0..QUEUE;
  ByteIndex: 0..2;
  WordIndex: 0..1;
  Bit: 0..1;
  StorePattern: 0..3;
  Ecc: enum { Clean, Correctable, Uncorrectable };
  Bytes: array [ByteIndex] of Bit;
  Strobes: array [ByteIndex] of boolean;
  Words: array [WordIndex] of boolean;
  EntrySet: array [Entry] of boolean;

  Known: record
    value: Bit;
    known: boolean;
  end;
  KnownBytes: array [ByteIndex] of Known;

  CacheWay: record
    valid: boolean;
    line: Line;
    tag_ecc: Ecc;
    data: Bytes;
    data_ecc: array [WordIndex] of Ecc;
  end;

  WriteThrough: enum { NotSent, Started, Done };
  Target: enum { NoWrite, ToWay, ToTcm };

  HeldStore: record
    held: boolean;
    address: Address;
    strobe: Strobes;
    value: Bit;
    older: EntrySet;
    checked: boolean;
    passed: boolean;
    target: Target;
    way: Way;
    merged: Bytes;
    written: boolean;
    axi: WriteThrough;
  end;

  Operation: enum { Load, Store };
  Phase: enum { Waiting, Missing, Answered };

  -- a store's address, bytes and age are those of its entry
  Request: record
    op: Operation;
    phase: Phase;
    compared: boolean;
    entry: Entry;
    own_entry: boolean;
    address: Address;
    strobe: Strobes;
    older: EntrySet;
    from_fill: Strobes;
    expect: KnownBytes;
  end;

  MissState: enum { Idle, Ordering, Filling };
  ScrubAction: enum { NoAction, FixTag, FixWord, DropLine };

var
  -- memories
  memory: array [Line] of Bytes;
  tcm: Bytes;
  tcm_ecc: array [WordIndex] of Ecc;
  cache: array [Way] of CacheWay;

  -- every byte in program order, as the core pair expects to read it
  image: array [Address] of KnownBytes;

  -- held-store buffer, and requests from acceptance to response
  buffer: array [Entry] of HeldStore;
  queue: array [Slot] of Request;
  queued: SlotCount;

  -- miss handler
  miss: MissState;
  miss_way: Way;
  miss_beat: 0..1;
  miss_error: boolean;

  -- AXI slave
  beats_owed: 0..2;
  beat_line: Line;
  responses_owed: EntryCount;

  -- background checker
  scrub: ScrubAction;
  scrub_way: Way;
  scrub_word: WordIndex;
  scrub_line: Line;
  scrub_data: Bytes;

  sweeping: boolean;
  mismatch: boolean;


-- bytes, words and ages

function word_of(b: ByteIndex): WordIndex;
begin
  return (b = 2) ? 1 : 0;
end;

function words_touched(strobe: Strobes): Words;
var touched: Words;
begin
  for w: WordIndex do
    touched[w] := exists b: ByteIndex do word_of(b) = w & strobe[b] end;
  end;
  return touched;
end;

function word_whole(strobe: Strobes; w: WordIndex): boolean;
begin
  return forall b: ByteIndex do word_of(b) != w | strobe[b] end;
end;

-- stores write byte 0, byte 1, word 0 or word 1
function store_strobes(p: StorePattern): Strobes;
var strobe: Strobes;
begin
  for b: ByteIndex do
    switch p
    case 0: strobe[b] := b = 0;
    case 1: strobe[b] := b = 1;
    case 2: strobe[b] := b != 2;
    else strobe[b] := b = 2;
    end;
  end;
  return strobe;
end;

function cacheable(a: Address): boolean;
begin
  return a < LINES;
end;

function held_entries(): EntrySet;
var set: EntrySet;
begin
  for e: Entry do
    set[e] := buffer[e].held;
  end;
  return set;
end;

-- byte 0 carries the data, bytes 1 and 2 only their words' check bits
function stored_byte(e: Entry; b: ByteIndex): Bit;
begin
  if b = 0 then
    return buffer[e].value;
  end;
  return 0;
end;

-- youngest entry among older that holds byte b of address a
function forwarder(older: EntrySet; a: Address; b: ByteIndex): EntryOrNone;
var found: EntryOrNone;
begin
  found := ENTRIES;
  for e: Entry do
    if older[e] & buffer[e].held & buffer[e].address = a & buffer[e].strobe[b] then
      if found = ENTRIES then
        found := e;
      elsif buffer[e].older[found] then
        found := e;
      end;
    end;
  end;
  return found;
end;

-- words from which a pass takes at least one byte out of the SRAM
function sram_words(op: Operation; a: Address; strobe: Strobes; older: EntrySet): Words;
var touched: Words;
var needed: Words;
begin
  touched := words_touched(strobe);
  for w: WordIndex do
    needed[w] := false;
  end;
  for b: ByteIndex do
    if forwarder(older, a, b) = ENTRIES then
      if op = Load & strobe[b] then
        needed[word_of(b)] := true;
      end;
      if op = Store & !strobe[b] & touched[word_of(b)] then
        needed[word_of(b)] := true;
      end;
    end;
  end;
  return needed;
end;

-- words whose ECC result the design acts on
function acted_words(op: Operation; a: Address; strobe: Strobes; older: EntrySet): Words;
var needed: Words;
var touched: Words;
begin
  needed := sram_words(op, a, strobe, older);
  touched := words_touched(strobe);
  for w: WordIndex do
    if SKIP_COVERED_WORDS = 0 then
      if op = Load then
        needed[w] := needed[w] | touched[w];
      else
        needed[w] := needed[w] | (touched[w] & !word_whole(strobe, w));
      end;
    end;
    if READ_PARTIAL_WORDS_ONLY = 0 & op = Store then
      needed[w] := needed[w] | !touched[w];
    end;
  end;
  return needed;
end;

function errors(): 0..WAYS * 3 + 2;
var count: 0..WAYS * 3 + 2;
begin
  count := 0;
  for w: Way do
    if cache[w].tag_ecc != Clean then
      count := count + 1;
    end;
    if cache[w].valid & cache[w].tag_ecc != Uncorrectable then
      for k: WordIndex do
        if cache[w].data_ecc[k] != Clean then
          count := count + 1;
        end;
      end;
    end;
  end;
  for k: WordIndex do
    if tcm_ecc[k] != Clean then
      count := count + 1;
    end;
  end;
  return count;
end;


-- array writes and the background checker's pending action

procedure row_written(tag_row: boolean);
begin
  if DROP_STALE_WRITE_BACK = 1 then
    if (tag_row & (scrub = FixTag | scrub = DropLine)) | (!tag_row & scrub = FixWord) then
      scrub := NoAction;
      undefine scrub_way;
      undefine scrub_word;
      undefine scrub_line;
      undefine scrub_data;
    end;
  end;
end;

procedure lose(a: Address; b: ByteIndex);
begin
  undefine image[a][b].value;
  image[a][b].known := false;
end;

-- the data of an invalid way is not kept, but for the way being filled
procedure clear_tag(w: Way);
begin
  if miss = Filling & miss_way = w then
    cache[w].valid := false;
    undefine cache[w].line;
  else
    undefine cache[w];
    cache[w].valid := false;
  end;
  cache[w].tag_ecc := Clean;
end;

procedure invalidate_way(w: Way);
begin
  clear_tag(w);
  row_written(true);
end;


-- held-store entries

procedure free_entry(e: Entry; retiring: boolean);
begin
  assert buffer[e].held "entry freed twice";
  if retiring then
    assert buffer[e].axi != Started "started write-through abandoned at a mismatch";
  else
    assert buffer[e].checked & buffer[e].written & buffer[e].axi = Done "entry freed before its writes were done";
    assert !exists f: Entry do buffer[e].older[f] & buffer[f].held & buffer[f].address = buffer[e].address end
      "entry freed before an older store to its doubleword";
  end;
  undefine buffer[e];
  buffer[e].held := false;
  for f: Entry do
    if buffer[f].held then
      buffer[f].older[e] := false;
    end;
  end;
  for s: Slot do
    if s < queued then
      if queue[s].op = Load then
        if queue[s].phase = Waiting then
          queue[s].older[e] := false;
        end;
      elsif queue[s].entry = e then
        queue[s].own_entry := false;
      end;
    end;
  end;
end;

-- an entry goes as soon as its writes are done and no older entry of its doubleword is held,
-- since a store that writes through only can finish before an older one has drained;
-- one kept at a mismatch for its started write-through goes at its B, with no array write
procedure free_finished();
var again: boolean;
begin
  again := true;
  while again do
    again := false;
    for e: Entry do
      if buffer[e].held then
        if mismatch & buffer[e].axi = Done then
          free_entry(e, true);
          again := true;
        elsif buffer[e].checked & buffer[e].written
          & (buffer[e].axi = Done | (FREE_AFTER_RESPONSE = 0 & buffer[e].axi = Started))
          & (FREE_IN_AGE_ORDER = 0
             | !exists f: Entry do buffer[e].older[f] & buffer[f].held & buffer[f].address = buffer[e].address end) then
          free_entry(e, false);
          again := true;
        end;
      end;
    end;
  end;
end;

-- after a mismatch no data is checked until reset, so the model drops every value
procedure forget_data();
begin
  undefine memory;
  undefine image;
  undefine tcm;
  undefine scrub_data;
  for w: Way do
    undefine cache[w].data;
  end;
  for e: Entry do
    undefine buffer[e].value;
    undefine buffer[e].merged;
  end;
  for s: Slot do
    undefine queue[s].expect;
    undefine queue[s].from_fill;
  end;
end;

procedure retire_held();
begin
  for e: Entry do
    if buffer[e].held then
      if COMPLETE_STARTED_WRITES = 0 | buffer[e].axi != Started then
        free_entry(e, true);
      end;
    end;
  end;
end;


-- responses leave in request order once checked and answered

procedure respond();
begin
  while queued > 0 & queue[0].phase = Answered & queue[0].compared do
    for s: Slot do
      if s + 1 < queued then
        queue[s] := queue[s + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;
end;

-- a load's bytes are checked as they are found, and dropped after
procedure check_byte(s: Slot; b: ByteIndex; value: Bit);
begin
  if !mismatch & queue[s].expect[b].known then
    assert value = queue[s].expect[b].value "load returned a stale byte";
  end;
end;

procedure answer(s: Slot);
begin
  alias r: queue[s] do
    r.phase := Answered;
    if r.op = Load then
      undefine r.address;
      undefine r.strobe;
      undefine r.older;
      undefine r.from_fill;
      undefine r.expect;
    end;
  end;
end;


-- core requests

ruleset a: Address; p: StorePattern; v: Bit do
rule "store request"
  !sweeping & queued < QUEUE & (cacheable(a) | TCM = 1) & exists e: Entry do !buffer[e].held end
  & (p = 0 | p = 2 | v = 0)
==>
var e: Entry;
var strobe: Strobes;
begin
  strobe := store_strobes(p);
  e := 0;
  while buffer[e].held do
    e := e + 1;
  end;

  undefine buffer[e];
  buffer[e].held := true;
  buffer[e].address := a;
  buffer[e].strobe := strobe;
  if strobe[0] & !mismatch then
    buffer[e].value := v;
  end;
  buffer[e].older := held_entries();
  buffer[e].older[e] := false;
  buffer[e].checked := false;
  buffer[e].passed := false;
  buffer[e].written := false;
  buffer[e].axi := cacheable(a) ? NotSent : Done;

  undefine queue[queued];
  queue[queued].op := Store;
  queue[queued].phase := Waiting;
  queue[queued].compared := false;
  queue[queued].entry := e;
  queue[queued].own_entry := true;
  queued := queued + 1;

  if !mismatch then
    for b: ByteIndex do
      if strobe[b] then
        image[a][b].value := (b = 0) ? v : 0;
        image[a][b].known := true;
      end;
    end;
  end;
end;
end;

-- loads read the whole doubleword or byte 0
ruleset a: Address; whole: boolean do
rule "load request"
  !sweeping & queued < QUEUE & (cacheable(a) | TCM = 1)
==>
begin
  undefine queue[queued];
  queue[queued].op := Load;
  queue[queued].phase := Waiting;
  queue[queued].compared := false;
  queue[queued].address := a;
  for b: ByteIndex do
    queue[queued].strobe[b] := whole | b = 0;
    if queue[queued].strobe[b] & !mismatch then
      queue[queued].expect[b] := image[a][b];
    end;
  end;
  queue[queued].older := held_entries();
  queued := queued + 1;
end;
end;


-- shadow comparison, in request order and before the request's D pass

ruleset equal: boolean do
rule "shadow check result"
  exists s: Slot do s < queued & !queue[s].compared end
==>
var s: Slot;
begin
  s := 0;
  while queue[s].compared do
    s := s + 1;
  end;

  alias r: queue[s] do
    r.compared := true;
    if r.op = Store & r.own_entry then
      assert buffer[r.entry].held & !buffer[r.entry].checked "check result for an entry that does not wait for one";
    end;

    if !equal & !mismatch then
      mismatch := true;
      forget_data();
      if RETIRE_AFTER_MISMATCH = 1 then
        retire_held();
      end;
    end;

    if r.op = Store & r.own_entry then
      if !mismatch then
        buffer[r.entry].checked := true;
      elsif RETIRE_AFTER_MISMATCH = 1 then
        free_entry(r.entry, true);
      end;
    end;
  end;
  free_finished();
  respond();
end;
end;


-- D pass, in request order, blocked while a miss is open

procedure start_miss(s: Slot; victim: Way);
var f: EntryOrNone;
begin
  alias r: queue[s] do
    r.phase := Missing;
    if !mismatch then
      for b: ByteIndex do
        f := forwarder(r.older, r.address, b);
        r.from_fill[b] := r.strobe[b] & f = ENTRIES;
        if r.strobe[b] & f < ENTRIES then
          check_byte(s, b, stored_byte(f, b));
        end;
      end;
    end;
    undefine r.older;
  end;
  miss := Ordering;
  miss_way := victim;
end;

procedure record_pass(e: Entry; target: Target; w: Way; merged: Bytes);
begin
  alias h: buffer[e] do
    h.passed := true;
    h.target := target;
    if target = ToWay then
      h.way := w;
    end;
    if target != NoWrite then
      h.merged := merged;
    end;
    h.written := target = NoWrite;
  end;
end;

procedure merge(e: Entry; old: Bytes; var merged: Bytes);
var touched: Words;
var f: EntryOrNone;
begin
  alias h: buffer[e] do
    touched := words_touched(h.strobe);
    for b: ByteIndex do
      if touched[word_of(b)] then
        f := forwarder(h.older, h.address, b);
        if h.strobe[b] then
          merged[b] := stored_byte(e, b);
        elsif f < ENTRIES then
          merged[b] := stored_byte(f, b);
        else
          merged[b] := old[b];
        end;
      end;
    end;
  end;
end;

procedure load_pass(s: Slot; data: Bytes);
var f: EntryOrNone;
begin
  if mismatch then
    return;
  end;
  alias r: queue[s] do
    for b: ByteIndex do
      if r.strobe[b] then
        f := forwarder(r.older, r.address, b);
        if f < ENTRIES then
          check_byte(s, b, stored_byte(f, b));
        else
          check_byte(s, b, data[b]);
        end;
      end;
    end;
  end;
end;

procedure tcm_pass(s: Slot);
var e: Entry;
var acted: Words;
var taken: Words;
var failed: boolean;
var merged: Bytes;
begin
  alias r: queue[s] do
    if r.op = Load then
      acted := acted_words(Load, r.address, r.strobe, r.older);
      taken := sram_words(Load, r.address, r.strobe, r.older);
    else
      e := r.entry;
      acted := acted_words(Store, buffer[e].address, buffer[e].strobe, buffer[e].older);
      taken := sram_words(Store, buffer[e].address, buffer[e].strobe, buffer[e].older);
    end;
    failed := exists w: WordIndex do acted[w] & tcm_ecc[w] = Uncorrectable end;
    if failed & r.op = Load then
      assert mismatch | exists b: ByteIndex do r.strobe[b] & !r.expect[b].known end
        "load error on bytes whose values are known";
    end;
    if failed then
      assert exists w: WordIndex do taken[w] & tcm_ecc[w] = Uncorrectable end
        "uncorrectable word reported although the merge takes no byte of it from the SRAM";
    end;

    if r.op = Load then
      -- the error response goes with fault_uncorrectable
      if !failed then
        load_pass(s, tcm);
      end;
    elsif failed then
      -- the store writes nothing, and its bytes are lost also to younger loads
      for b: ByteIndex do
        if buffer[e].strobe[b] then
          lose(LINES, b);
          for t: Slot do
            if t > s & t < queued & queue[t].op = Load & queue[t].phase = Waiting
               & queue[t].address = LINES & queue[t].strobe[b] then
              undefine queue[t].expect[b].value;
              queue[t].expect[b].known := false;
            end;
          end;
        end;
      end;
      record_pass(e, NoWrite, 0, merged);
    else
      merge(e, tcm, merged);
      record_pass(e, ToTcm, 0, merged);
    end;
  end;
end;

procedure cache_pass(s: Slot);
var e: Entry;
var a: Address;
var failing: WayOrNone;
var hit: WayOrNone;
var victim: Way;
var acted: Words;
var taken: Words;
var bad: boolean;
var merged: Bytes;
begin
  alias r: queue[s] do
    if r.op = Load then
      a := r.address;
      acted := acted_words(Load, a, r.strobe, r.older);
      taken := sram_words(Load, a, r.strobe, r.older);
    else
      e := r.entry;
      a := buffer[e].address;
      acted := acted_words(Store, a, buffer[e].strobe, buffer[e].older);
      taken := sram_words(Store, a, buffer[e].strobe, buffer[e].older);
    end;

    failing := WAYS;
    hit := WAYS;
    for w: Way do
      if cache[w].tag_ecc = Uncorrectable then
        if failing = WAYS then
          failing := w;
        end;
      elsif cache[w].valid & cache[w].line = a then
        hit := w;
      end;
    end;

    -- an uncorrectable tag is written invalid and the lookup repeated
    if failing < WAYS & REPEAT_TAG_LOOKUP = 1 then
      invalidate_way(failing);
      return;
    end;
    if failing < WAYS then
      hit := WAYS;
    end;

    bad := false;
    if hit < WAYS then
      bad := exists w: WordIndex do acted[w] & cache[hit].data_ecc[w] = Uncorrectable end;
    end;
    if bad then
      assert exists w: WordIndex do taken[w] & cache[hit].data_ecc[w] = Uncorrectable end
        "uncorrectable word acted on although the merge takes no byte of it from the SRAM";
    end;

    if r.op = Load then
      if hit < WAYS & !bad then
        load_pass(s, cache[hit].data);
        answer(s);
      else
        if failing < WAYS then
          victim := failing;
        elsif hit < WAYS & VICTIM_FAILING_WAY = 1 then
          victim := hit;
        else
          -- every way is valid only with more lines than ways, and way 0 then stands for the pseudo-LRU choice
          victim := 0;
          while victim < WAYS - 1 & cache[victim].valid do
            victim := victim + 1;
          end;
          if cache[victim].valid then
            victim := 0;
          end;
        end;
        start_miss(s, victim);
      end;
    elsif hit < WAYS & bad then
      -- the line goes, and the store is written through only
      invalidate_way(hit);
      record_pass(e, NoWrite, 0, merged);
      answer(s);
    elsif hit < WAYS then
      merge(e, cache[hit].data, merged);
      record_pass(e, ToWay, hit, merged);
      answer(s);
    else
      record_pass(e, NoWrite, 0, merged);
      answer(s);
    end;
  end;
end;

rule "D pass"
  miss = Idle & !sweeping & exists s: Slot do s < queued & queue[s].phase = Waiting & queue[s].compared end
==>
var s: Slot;
begin
  s := 0;
  while queue[s].phase != Waiting do
    s := s + 1;
  end;

  alias r: queue[s] do
    if r.op = Store & !r.own_entry then
      -- retired at a mismatch: the pass records nothing
      if RECORD_OWN_ENTRY_ONLY = 0 & buffer[r.entry].held then
        error "D pass recorded into an entry that is no longer its own";
      end;
      answer(s);
    elsif r.op = Store & mismatch then
      answer(s);
    elsif r.op = Load & cacheable(r.address) | r.op = Store & cacheable(buffer[r.entry].address) then
      cache_pass(s);
    else
      tcm_pass(s);
      answer(s);
    end;
  end;
  free_finished();
  respond();
end;


-- drain: the array write, oldest entry first

ruleset e: Entry do
rule "drain"
  !mismatch & buffer[e].held & buffer[e].checked & buffer[e].passed & !buffer[e].written
  & !exists f: Entry do buffer[e].older[f] & buffer[f].held & !buffer[f].written end
==>
var touched: Words;
begin
  assert !mismatch "array written after a lockstep mismatch";
  alias h: buffer[e] do
    touched := words_touched(h.strobe);
    if h.target = ToTcm then
      for b: ByteIndex do
        if touched[word_of(b)] then
          tcm[b] := h.merged[b];
          tcm_ecc[word_of(b)] := Clean;
        end;
      end;
    else
      if cache[h.way].valid then
        for b: ByteIndex do
          if touched[word_of(b)] then
            cache[h.way].data[b] := h.merged[b];
            cache[h.way].data_ecc[word_of(b)] := Clean;
          end;
        end;
      end;
      row_written(false);
    end;
    h.written := true;
    undefine h.target;
    undefine h.way;
    undefine h.merged;
  end;
  free_finished();
end;
end;


-- write-through: AW and W, taken by the slave at once, then B

ruleset e: Entry do
rule "AW and W"
  !mismatch & buffer[e].held & buffer[e].checked & buffer[e].passed & buffer[e].axi = NotSent
  & !exists f: Entry do buffer[e].older[f] & buffer[f].held & buffer[f].axi = NotSent end
==>
begin
  assert !mismatch "write-through started after a lockstep mismatch";
  for b: ByteIndex do
    if buffer[e].strobe[b] then
      memory[buffer[e].address][b] := stored_byte(e, b);
    end;
  end;
  buffer[e].axi := Started;
  responses_owed := responses_owed + 1;
  free_finished();
end;
end;

rule "B"
  responses_owed > 0
==>
var e: EntryOrNone;
begin
  responses_owed := responses_owed - 1;
  e := ENTRIES;
  for f: Entry do
    if buffer[f].held & buffer[f].axi = Started then
      if e = ENTRIES then
        e := f;
      elsif buffer[e].older[f] then
        e := f;
      end;
    end;
  end;
  if e = ENTRIES then
    error "B with no write-through waiting for it";
  end;
  buffer[e].axi := Done;
  free_finished();
end;

-- fill: AR, then the critical doubleword and the rest of the line

function fill_ordered(): boolean;
begin
  return forall s: Slot do s >= queued | queue[s].phase != Missing
           | forall e: Entry do !buffer[e].held | !buffer[e].passed end end
         & responses_owed = 0;
end;

rule "AR"
  miss = Ordering & (FILL_AFTER_WRITES = 0 | fill_ordered())
==>
begin
  assert fill_ordered() "fill issued before every older store drained and every write-through had its B";
  invalidate_way(miss_way);
  miss := Filling;
  miss_beat := 0;
  miss_error := false;
  beats_owed := 2;
  for s: Slot do
    if s < queued & queue[s].phase = Missing then
      beat_line := queue[s].address;
    end;
  end;
end;

ruleset okay: boolean do
rule "R beat"
  beats_owed > 0
==>
var s: SlotCount;
begin
  if miss != Filling | miss_beat + beats_owed != 2 then
    error "R beat with no fill waiting for it";
  end;
  beats_owed := beats_owed - 1;
  miss_error := miss_error | !okay;

  if miss_beat = 0 then
    -- a beat with an error response carries no valid data
    if !mismatch then
      for b: ByteIndex do
        cache[miss_way].data[b] := okay ? memory[beat_line][b] : 1 - memory[beat_line][b];
      end;
    end;
    for k: WordIndex do
      cache[miss_way].data_ecc[k] := Clean;
    end;
    row_written(false);

    s := 0;
    while s < queued & queue[s].phase != Missing do
      s := s + 1;
    end;
    if s = queued then
      error "critical beat with no load waiting for it";
    end;
    if okay & !mismatch then
      for b: ByteIndex do
        if queue[s].from_fill[b] then
          check_byte(s, b, cache[miss_way].data[b]);
        end;
      end;
    end;
    answer(s);
    miss_beat := 1;
    respond();
  else
    if !miss_error | TAG_AFTER_GOOD_BEATS = 0 then
      cache[miss_way].valid := true;
      cache[miss_way].line := beat_line;
      cache[miss_way].tag_ecc := Clean;
    else
      undefine cache[miss_way].data;
      undefine cache[miss_way].data_ecc;
    end;
    row_written(true);
    miss := Idle;
    undefine miss_way;
    undefine miss_beat;
    undefine miss_error;
    undefine beat_line;
  end;
end;
end;


-- background checker: it judges valid lines only, one action pending at a time

rule "background read"
  !sweeping & scrub = NoAction
  & !exists e: Entry do buffer[e].held & !buffer[e].checked & cacheable(buffer[e].address) end
  & exists w: Way do cache[w].tag_ecc = Uncorrectable
      | (cache[w].valid & (cache[w].tag_ecc = Correctable
          | exists k: WordIndex do cache[w].data_ecc[k] != Clean end)) end
==>
begin
  for w: Way do
    if scrub = NoAction then
      if cache[w].tag_ecc = Uncorrectable then
        scrub := DropLine;
        scrub_way := w;
      elsif cache[w].valid & cache[w].tag_ecc = Correctable then
        scrub := FixTag;
        scrub_way := w;
        scrub_line := cache[w].line;
      elsif cache[w].valid then
        for k: WordIndex do
          if scrub = NoAction & cache[w].data_ecc[k] = Uncorrectable then
            scrub := DropLine;
            scrub_way := w;
          end;
        end;
        for k: WordIndex do
          if scrub = NoAction & cache[w].data_ecc[k] = Correctable then
            scrub := FixWord;
            scrub_way := w;
            scrub_word := k;
            for b: ByteIndex do
              if word_of(b) = k & !mismatch then
                scrub_data[b] := cache[w].data[b];
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

rule "background write-back"
  scrub != NoAction
==>
begin
  alias c: cache[scrub_way] do
    switch scrub
    case FixTag:
      if !c.valid then
        error "write-back made an invalidated way valid again";
      end;
      c.valid := true;
      c.line := scrub_line;
      c.tag_ecc := Clean;
    case FixWord:
      if !isundefined(c.data[0]) then
        for b: ByteIndex do
          if word_of(b) = scrub_word then
            c.data[b] := scrub_data[b];
          end;
        end;
        c.data_ecc[scrub_word] := Clean;
      end;
    case DropLine:
      clear_tag(scrub_way);
    end;
  end;
  scrub := NoAction;
  undefine scrub_way;
  undefine scrub_word;
  undefine scrub_line;
  undefine scrub_data;
end;


-- upsets, at most ERRORS words or tags in error at once, and only between requests
function upset_allowed(): boolean;
begin
  return queued = 0 & miss = Idle & !sweeping & errors() < ERRORS;
end;

ruleset w: Way; level: Ecc do
rule "tag upset"
  level != Clean & upset_allowed() & cache[w].tag_ecc = Clean
  & (cache[w].valid | level = Uncorrectable)
==>
begin
  cache[w].tag_ecc := level;
  if level = Uncorrectable & cache[w].valid then
    undefine cache[w].line;
    undefine cache[w].data;
    undefine cache[w].data_ecc;
  end;
end;
end;

ruleset w: Way; k: WordIndex; level: Ecc do
rule "data upset"
  level != Clean & upset_allowed() & cache[w].valid & cache[w].tag_ecc != Uncorrectable
  & cache[w].data_ecc[k] = Clean
==>
begin
  cache[w].data_ecc[k] := level;
  if level = Uncorrectable then
    for b: ByteIndex do
      if word_of(b) = k then
        undefine cache[w].data[b];
      end;
    end;
  end;
end;
end;

ruleset k: WordIndex do
rule "TCM upset"
  TCM = 1 & upset_allowed() & tcm_ecc[k] = Clean
==>
begin
  tcm_ecc[k] := Uncorrectable;
  for b: ByteIndex do
    if word_of(b) = k then
      undefine tcm[b];
      lose(LINES, b);
      for s: Slot do
        if s < queued & queue[s].op = Load & queue[s].phase = Waiting
           & queue[s].address = LINES & queue[s].strobe[b] then
          undefine queue[s].expect[b].value;
          queue[s].expect[b].known := false;
        end;
      end;
    end;
  end;
end;
end;


-- tag sweep after reset: requests wait for it

rule "tag sweep"
  sweeping
==>
begin
  if SWEEP_AT_RESET = 1 then
    for w: Way do
      invalidate_way(w);
    end;
  end;
  sweeping := false;
end;


startstate
begin
  for l: Line do
    for b: ByteIndex do
      memory[l][b] := 0;
      image[l][b].value := 0;
      image[l][b].known := true;
    end;
  end;

  -- power-up contents: tags that look valid over wrong data, TCM words unreadable
  for w: Way do
    cache[w].valid := true;
    cache[w].line := w % LINES;
    cache[w].tag_ecc := Clean;
    for b: ByteIndex do
      cache[w].data[b] := 1;
    end;
    for k: WordIndex do
      cache[w].data_ecc[k] := Clean;
    end;
  end;
  for b: ByteIndex do
    undefine tcm[b];
    undefine image[LINES][b].value;
    image[LINES][b].known := false;
  end;
  for k: WordIndex do
    tcm_ecc[k] := (TCM = 1) ? Uncorrectable : Clean;
  end;

  for e: Entry do
    undefine buffer[e];
    buffer[e].held := false;
  end;
  undefine queue;
  queued := 0;
  miss := Idle;
  undefine miss_way;
  undefine miss_beat;
  undefine miss_error;
  beats_owed := 0;
  undefine beat_line;
  responses_owed := 0;
  scrub := NoAction;
  undefine scrub_way;
  undefine scrub_word;
  undefine scrub_line;
  undefine scrub_data;
  sweeping := true;
  mismatch := false;
end;


invariant "a line is valid in one way at most"
  sweeping | forall v: Way do forall w: Way do
    v >= w | !cache[v].valid | !cache[w].valid
    | cache[v].tag_ecc = Uncorrectable | cache[w].tag_ecc = Uncorrectable
    | cache[v].line != cache[w].line
  end end;

invariant "no stale line once fills and drains are done"
  sweeping | mismatch | miss != Idle | exists e: Entry do buffer[e].held end
  | forall w: Way do
      !cache[w].valid | cache[w].tag_ecc = Uncorrectable
      | forall b: ByteIndex do
          cache[w].data_ecc[word_of(b)] = Uncorrectable
          | cache[w].data[b] = memory[cache[w].line][b]
        end
    end;

invariant "memory holds every store once drains are done"
  mismatch | exists e: Entry do buffer[e].held end
  | (forall l: Line do forall b: ByteIndex do memory[l][b] = image[l][b].value end end
     & forall b: ByteIndex do
         !image[LINES][b].known | tcm_ecc[word_of(b)] = Uncorrectable | tcm[b] = image[LINES][b].value
       end);

liveness "every request is answered and every entry freed"
  queued = 0 & forall e: Entry do !buffer[e].held end;
