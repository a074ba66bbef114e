-- ----------------------------------------------------------------------
-- dcs_messages.m
-- Message model of one slice and its neighbours
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------

const
  ENTRY_COUNT   : 2;
  SET_COUNT     : 2;
  TAG_COUNT     : 2;
  VALUE_COUNT   : 2;
  CREDIT_COUNT  : 2;
  MAP_SLOTS     : 2;
  QUEUE_DEPTH   : 2;
  FAULT_LIMIT   : 1;
  RESET_LIMIT   : 1;
  REQUEST_LIMIT : 3;

  -- Each switch selects a rule that a run showed to be needed.
  -- Set one to false to replay the counterexample behind it.
  -- QUIET_COVERS_LATENCY false ends the quiet time before every old read
  -- has returned.
  POISON_ON_WRITE           : true;
  POISON_ON_FALLBACK_VICTIM : true;
  INVALIDATE_FIRST          : true;
  TAG_BEFORE_KEY            : true;
  SECTOR_WRITE_RULE         : true;
  QUIET_COVERS_LATENCY      : true;
  ACCEPT_BEFORE_MAP         : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  Entry  : 0..ENTRY_COUNT-1;
  SetId  : scalarset(SET_COUNT);
  Tag    : scalarset(TAG_COUNT);
  Value  : scalarset(VALUE_COUNT);
  Credit : 0..CREDIT_COUNT-1;
  Sector : scalarset(2);
  Depth  : 0..QUEUE_DEPTH;

  Op       : enum { READ, WRITE, FILL };
  Status   : enum { HIT, MISS, VICTIM, DONE, POISON };
  Format   : enum { NORMAL, FALLBACK };
  Work     : enum { NONE, WANT, WAIT, GOT };
  Phase    : enum { READING, CONVERTING, REREADING, WRITING,
                    FALLBACK_READING, VICTIM_READING, INVALIDATING, ENCODING,
                    TAG_WRITING, KEY_WRITING, FINISHING };
  CodecUse : enum { FREE, ISSUED, LANDED };
  Kind     : enum { DECODE, ENCODE };

  -- One sector as HBM holds it. A normal beat carries its own tag and
  -- state. A fallback beat carries data only, and owner records the tag
  -- it was written for, so the checks can tell stale data from current.
  Beat : record
    format : Format;
    tag    : Tag;
    line   : boolean;
    valid  : boolean;
    dirty  : boolean;
    data   : Value;
    fault  : boolean;
    owner  : Tag;
  end;

  Response : record
    entry  : Entry;
    sector : Sector;
    status : Status;
    tag    : Tag;
    data   : Value;
  end;

  ReadReturn : record
    valid : boolean;
    beat  : Beat;
    set   : SetId;
    stale : boolean;
  end;

  MapSet : record
    held  : boolean;
    line  : boolean;
    valid : array [Sector] of boolean;
    dirty : array [Sector] of boolean;
    tag   : Tag;
  end;

  CodecSlot : record
    use    : CodecUse;
    kind   : Kind;
    entry  : Entry;
    sector : Sector;
    data   : Value;
    fault  : boolean;
    owner  : Tag;
  end;

  -- A fallback write that the HBM controller has not yet taken, with the
  -- beat that it replaced.
  Posted : record
    valid  : boolean;
    set    : SetId;
    before : Beat;
  end;

  -- Content that L2 expects of one sector, from the responses it got.
  Expect : record
    valid : boolean;
    tag   : Tag;
    dirty : boolean;
    data  : Value;
  end;

  Visible : record
    valid : boolean;
    tag   : Tag;
    dirty : boolean;
    data  : Value;
    fault : boolean;
  end;

  TrackerEntry : record
    live        : boolean;
    op          : Op;
    set         : SetId;
    tag         : Tag;
    mask        : array [Sector] of boolean;
    data        : array [Sector] of Value;
    phase       : Phase;
    wait_engine : boolean;
    work        : array [Sector] of Work;
    double      : array [Sector] of boolean;
    clean_hit   : array [Sector] of boolean;
    victim      : array [Sector] of boolean;
    write       : array [Sector] of boolean;
    miss_owed   : array [Sector] of boolean;
    hit         : boolean;
    victim_tag  : Tag;
    done_owed   : boolean;
    answered    : array [Sector] of boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  tracker       : array [Entry] of TrackerEntry;
  engine        : Entry;
  queue         : array [0..QUEUE_DEPTH-1] of Response;
  queued        : Depth;
  reserved      : Depth;
  returns       : array [Entry] of array [Sector] of ReadReturn;
  hbm           : array [SetId] of array [Sector] of Beat;
  map           : array [SetId] of MapSet;
  map_free      : 0..MAP_SLOTS;
  codec         : array [Credit] of CodecSlot;
  posted        : array [Sector] of Posted;
  quiet         : boolean;
  faults_left   : 0..FAULT_LIMIT;
  resets_left   : 0..RESET_LIMIT;
  requests_left : 0..REQUEST_LIMIT;

  -- checks only
  expect        : array [SetId] of array [Sector] of Expect;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function other(s : Sector) : Sector;
begin
  for u : Sector do
    if u != s then
      return u;
    end;
  end;
  error "a line has two sectors";
end;

procedure clear_posted(s : Sector);
begin
  undefine posted[s];
  posted[s].valid := false;
end;

function set_busy(set : SetId) : boolean;
begin
  return exists e : Entry do tracker[e].live & tracker[e].set = set end;
end;

function entry_queued(e : Entry) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < queued & queue[i].entry = e
  end;
end;

function entry_codec(e : Entry) : boolean;
begin
  return exists c : Credit do
    codec[c].use != FREE & codec[c].entry = e
  end;
end;

-- The request unit and the credit registers both take the lowest free
-- one, as a priority encoder does.
function lowest_free_entry(e : Entry) : boolean;
begin
  return !tracker[e].live & forall f : Entry do f < e -> tracker[f].live end;
end;

function lowest_free_credit(c : Credit) : boolean;
begin
  return codec[c].use = FREE & forall d : Credit do d < c -> codec[d].use != FREE end;
end;

-- Sector content as the block's reading rules see it.
function visible(set : SetId; s : Sector) : Visible;
var
  v : Visible;
begin
  undefine v;
  v.valid := false;
  if map[set].held then
    if map[set].line & map[set].valid[s] then
      v.valid := true;
      v.tag   := map[set].tag;
      v.dirty := map[set].dirty[s];
      v.data  := hbm[set][s].data;
      v.fault := hbm[set][s].fault;
    end;
  else
    if hbm[set][s].line & hbm[set][s].valid then
      v.valid := true;
      v.tag   := hbm[set][s].tag;
      v.dirty := hbm[set][s].dirty;
      v.data  := hbm[set][s].data;
      v.fault := hbm[set][s].fault;
    end;
  end;
  return v;
end;

-- Compare one sector of the array with what L2 has been told.
function agrees(set : SetId; s : Sector) : boolean;
var
  v : Visible;
begin
  v := visible(set, s);
  alias x : expect[set][s] do
    if x.valid & x.dirty then
      if !(v.valid & v.dirty) then
        return false;
      end;
      if v.tag != x.tag | v.data != x.data then
        return false;
      end;
    end;
    if v.valid & !v.fault then
      if !x.valid then
        return false;
      end;
      if v.tag != x.tag | v.data != x.data then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure push(r : Response);
begin
  assert queued < QUEUE_DEPTH "return buffer overflow";
  queue[queued] := r;
  queued := queued + 1;
end;

procedure pop();
begin
  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;
end;

procedure respond(e : Entry; s : Sector; status : Status);
var
  r : Response;
begin
  undefine r;
  r.entry  := e;
  r.sector := s;
  r.status := status;
  push(r);
end;

procedure respond_data(e : Entry; s : Sector; status : Status; tag : Tag; data : Value);
var
  r : Response;
begin
  undefine r;
  r.entry  := e;
  r.sector := s;
  r.status := status;
  r.tag    := tag;
  r.data   := data;
  push(r);
end;

procedure free_codec(c : Credit);
begin
  undefine codec[c];
  codec[c].use := FREE;
end;

procedure release_engine(e : Entry);
begin
  if !isundefined(engine) then
    if engine = e then
      undefine engine;
    end;
  end;
end;

procedure retire(e : Entry);
begin
  release_engine(e);
  undefine tracker[e];
  tracker[e].live := false;
end;

-- ----------------------------------------------------------------------
-- L2 checks
-- ----------------------------------------------------------------------

-- Every response is checked against what L2 has been told so far.
-- Dropping a clean sector is allowed, because expansion memory holds it.
procedure l2_receive(r : Response);
var
  set : SetId;
  s   : Sector;
begin
  alias t : tracker[r.entry] do
    assert t.live "response for an idle entry";
    set := t.set;
    if r.status = DONE then
      assert t.op != READ "DONE for a READ";
      assert !entry_queued(r.entry) "DONE ahead of a queued response";
      for u : Sector do
        alias y : expect[set][u] do
          if y.valid then
            if y.dirty & y.tag != t.tag then
              error "dirty sector replaced without a VICTIM";
            end;
          end;
          if t.mask[u] then
            y.valid := true;
            y.tag   := t.tag;
            y.dirty := t.op = WRITE;
            y.data  := t.data[u];
          elsif y.valid then
            if y.tag != t.tag then
              undefine y;
              y.valid := false;
            end;
          end;
        end;
      end;
      return;
    end;
    s := r.sector;
    alias x : expect[set][s] do
      switch r.status
      case HIT:
        assert t.op = READ & t.mask[s] & !t.answered[s] "HIT not asked for";
        assert x.valid "HIT of a sector L2 never wrote";
        assert x.tag = t.tag & x.data = r.data "HIT returns other data";
        t.answered[s] := true;
      case MISS:
        assert t.op = READ & t.mask[s] & !t.answered[s] "MISS not asked for";
        if x.valid then
          assert !(x.dirty & x.tag = t.tag) "MISS hides dirty data";
        end;
        t.answered[s] := true;
      case POISON:
        if t.op = READ & t.mask[s] then
          t.answered[s] := true;
        end;
        undefine x;
        x.valid := false;
      case VICTIM:
        assert x.valid & x.dirty "VICTIM of a sector that is not dirty";
        assert x.tag = r.tag & x.data = r.data "VICTIM carries other data";
        x.dirty := false;
      else
        error "unexpected response status";
      end;
    end;
  end;
end;

-- After a core reset L2 has lost its requests in flight, so it takes the
-- array and the map as they stand.
procedure resynchronize();
var
  v : Visible;
begin
  for set : SetId do
    for s : Sector do
      v := visible(set, s);
      undefine expect[set][s];
      expect[set][s].valid := v.valid;
      if v.valid then
        expect[set][s].tag   := v.tag;
        expect[set][s].dirty := v.dirty;
        expect[set][s].data  := v.data;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Entry progress
-- ----------------------------------------------------------------------

-- A sector outside the mask is left alone only when it decoded cleanly
-- with the line valid and the request's tag. The line-level rule treats
-- a line whose sectors carry different tags as a hit on either tag.
procedure start_writes(e : Entry);
begin
  alias t : tracker[e] do
    t.hit := exists s : Sector do t.clean_hit[s] end;
    for s : Sector do
      if SECTOR_WRITE_RULE then
        t.write[s] := t.mask[s] | !t.clean_hit[s];
      else
        t.write[s] := t.mask[s] | !t.hit;
      end;
    end;
    t.phase := WRITING;
  end;
end;

procedure start_encode(e : Entry);
begin
  alias t : tracker[e] do
    for s : Sector do
      t.write[s] := t.mask[s];
    end;
    t.phase := ENCODING;
  end;
end;

function reads_done(e : Entry) : boolean;
begin
  return forall s : Sector do
    tracker[e].work[s] = NONE | tracker[e].work[s] = GOT
  end;
end;

-- Move an entry on as far as its own state allows. Every step that other
-- units or a reset can observe is a rule of its own.
procedure advance(e : Entry);
var
  moved : boolean;
begin
  moved := true;
  while moved & tracker[e].live do
    moved := false;
    alias t : tracker[e] do
      switch t.phase
      case READING:
        if reads_done(e) then
          moved := true;
          if exists s : Sector do t.double[s] end then
            t.phase       := CONVERTING;
            t.wait_engine := true;
          elsif t.op = READ then
            t.phase := FINISHING;
          else
            start_writes(e);
          end;
        end;
      case REREADING:
        if reads_done(e) then
          moved := true;
          if t.op = READ then
            release_engine(e);
            t.phase := FINISHING;
          else
            t.hit := false;
            start_encode(e);
          end;
        end;
      case FALLBACK_READING:
        if !t.wait_engine & reads_done(e) then
          moved := true;
          release_engine(e);
          t.phase := FINISHING;
        end;
      case VICTIM_READING:
        if !t.wait_engine & reads_done(e) then
          moved := true;
          if INVALIDATE_FIRST & !t.hit & map[t.set].line then
            t.phase := INVALIDATING;
          else
            start_encode(e);
          end;
        end;
      case ENCODING:
        if !exists s : Sector do t.write[s] end & !entry_codec(e) then
          moved := true;
          -- The map words wait until the controller has taken every
          -- write. Without the wait, a write stays open to withdrawal.
          if ACCEPT_BEFORE_MAP then
            for s : Sector do
              clear_posted(s);
            end;
          end;
          if TAG_BEFORE_KEY then
            t.phase := TAG_WRITING;
          else
            t.phase := KEY_WRITING;
          end;
        end;
      case WRITING:
        if !exists s : Sector do t.write[s] end then
          moved := true;
          t.done_owed := true;
          t.phase     := FINISHING;
        end;
      case FINISHING:
        if t.op = READ & !entry_queued(e) & !entry_codec(e) &
           !exists s : Sector do t.miss_owed[s] end then
          for s : Sector do
            assert !t.mask[s] | t.answered[s] "READ sector never answered";
            assert !returns[e][s].valid "entry retires with a read in flight";
          end;
          retire(e);
        end;
      else
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Fallback engine
-- ----------------------------------------------------------------------

-- The engine serves one entry at a time. A double error enters the set
-- in the map with its line invalid, or is refused when the map is full.
procedure engine_start(e : Entry);
var
  reread : boolean;
begin
  alias t : tracker[e] do
  alias m : map[t.set] do
    switch t.phase
    case CONVERTING:
      cover "double error met by a WRITE or FILL" t.op != READ;
      if map_free > 0 then
        cover "set entered in the map" true;
        map_free := map_free - 1;
        undefine m;
        m.held := true;
        m.line := false;
        for s : Sector do
          m.valid[s] := false;
          m.dirty[s] := false;
        end;
        reread := false;
        for s : Sector do
          if !t.double[s] then
            t.work[s] := WANT;
            reread    := true;
          end;
        end;
        if reread then
          t.phase := REREADING;
        elsif t.op = READ then
          release_engine(e);
          t.phase := FINISHING;
        else
          t.hit := false;
          start_encode(e);
        end;
      else
        cover "set refused by a full map" true;
        release_engine(e);
        if t.op = READ then
          t.phase := FINISHING;
        else
          start_writes(e);
        end;
      end;
    case FALLBACK_READING:
      for s : Sector do
        if t.mask[s] then
          if m.line & m.valid[s] & m.tag = t.tag then
            t.work[s] := WANT;
          else
            t.miss_owed[s] := true;
          end;
        end;
      end;
    case VICTIM_READING:
      t.hit := m.line & m.tag = t.tag;
      if !t.hit & m.line then
        t.victim_tag := m.tag;
        for s : Sector do
          if m.valid[s] & m.dirty[s] then
            t.work[s] := WANT;
          end;
        end;
      end;
    else
      error "engine taken in a phase that does not use it";
    end;
  end;
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

-- Sets outside the model may hold map slots, and sets of the model may
-- already be in the fallback format with their line invalid. One free
-- slot is as good as two, because one fault converts at most one set.
-- The layouts are: no free slot, one free slot, one set converted with a
-- slot left, and both sets converted.
ruleset free : 0..1; converted : 0..SET_COUNT do
startstate "power-up"
var
  count : 0..SET_COUNT;
begin
  for e : Entry do
    undefine tracker[e];
    tracker[e].live := false;
  end;
  undefine engine;
  undefine queue;
  queued   := 0;
  reserved := 0;
  for e : Entry do
    for s : Sector do
      undefine returns[e][s];
      returns[e][s].valid := false;
    end;
  end;
  for set : SetId do
    for s : Sector do
      undefine hbm[set][s];
      hbm[set][s].format := NORMAL;
      hbm[set][s].line   := false;
      hbm[set][s].valid  := false;
      hbm[set][s].dirty  := false;
      hbm[set][s].fault  := false;
      undefine expect[set][s];
      expect[set][s].valid := false;
    end;
    undefine map[set];
    map[set].held := false;
  end;
  if converted = 0 then
    map_free := free;
  elsif converted = 1 then
    map_free := 1;
  else
    map_free := 0;
  end;
  for c : Credit do
    free_codec(c);
  end;
  for s : Sector do
    clear_posted(s);
  end;
  quiet         := false;
  faults_left   := FAULT_LIMIT;
  resets_left   := RESET_LIMIT;
  requests_left := REQUEST_LIMIT;
  count := 0;
  for set : SetId do
    if count < converted then
      count := count + 1;
      map[set].held := true;
      map[set].line := false;
      for s : Sector do
        map[set].valid[s] := false;
        map[set].dirty[s] := false;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------
-- L2 request port
-- ----------------------------------------------------------------------

procedure issue_reads(e : Entry);
begin
  alias t : tracker[e] do
    for s : Sector do
      if t.work[s] = WANT then
        assert !returns[e][s].valid "HBM read tag reused while in flight";
        assert hbm[t.set][s].format = NORMAL "normal read of a fallback beat";
        returns[e][s].valid := true;
        returns[e][s].beat  := hbm[t.set][s];
        returns[e][s].set   := t.set;
        returns[e][s].stale := false;
        t.work[s] := WAIT;
        reserved  := reserved + 1;
      end;
    end;
  end;
end;

-- A request to a set in flight waits at the head, so entries never merge.
-- The model sends a request only when the head would accept it, which
-- gives the same sequences of accepted requests as a waiting head.
procedure accept(op : Op; set : SetId; tag : Tag; first : Sector; both : boolean);
var
  e : Entry;
begin
  for f : Entry do
    if lowest_free_entry(f) then
      e := f;
    end;
  end;
  requests_left := requests_left - 1;
  alias t : tracker[e] do
    undefine t;
    t.live        := true;
    t.op          := op;
    t.set         := set;
    t.tag         := tag;
    t.mask[first]        := true;
    t.mask[other(first)] := both;
    t.wait_engine := false;
    t.done_owed   := false;
    for s : Sector do
      t.work[s]      := NONE;
      t.miss_owed[s] := false;
      t.answered[s]  := false;
      t.write[s]     := false;
    end;
    if map[set].held then
      t.wait_engine := true;
      if op = READ then
        t.phase := FALLBACK_READING;
      else
        t.phase := VICTIM_READING;
      end;
    else
      t.phase := READING;
      for s : Sector do
        t.double[s]    := false;
        t.clean_hit[s] := false;
        t.victim[s]    := false;
        if op != READ | t.mask[s] then
          t.work[s] := WANT;
        end;
      end;
      issue_reads(e);
    end;
  end;
end;

-- Sectors of one request carry one value, so that the model stays small.
procedure write_data(set : SetId; data : Value);
begin
  for e : Entry do
    if tracker[e].live & tracker[e].set = set then
      for s : Sector do
        if tracker[e].mask[s] then
          tracker[e].data[s] := data;
        end;
      end;
    end;
  end;
end;

-- The head keeps a normal request until the buffer has room for all of
-- its reads, and then issues them. The order of one entry's reads does
-- not matter to the messages.
function can_accept(set : SetId; reads : 0..2) : boolean;
begin
  return !quiet & requests_left > 0 & !set_busy(set) &
         (map[set].held | reserved + reads <= QUEUE_DEPTH) &
         exists e : Entry do !tracker[e].live end;
end;

-- A FILL installs a line read from expansion memory, so it carries both
-- sectors. Partly valid clean lines come from a WRITE on a filled line.
ruleset set : SetId; tag : Tag; first : Sector; both : boolean do
rule "accept READ"
  can_accept(set, both ? 2 : 1)
==>
begin
  accept(READ, set, tag, first, both);
end;
end;

ruleset set : SetId; tag : Tag; first : Sector; both : boolean; data : Value do
rule "accept WRITE"
  can_accept(set, 2)
==>
begin
  accept(WRITE, set, tag, first, both);
  write_data(set, data);
end;
end;

ruleset set : SetId; tag : Tag; first : Sector; data : Value do
rule "accept FILL"
  can_accept(set, 2)
==>
begin
  accept(FILL, set, tag, first, true);
  write_data(set, data);
end;
end;

-- ----------------------------------------------------------------------
-- HBM reads, normal format
-- ----------------------------------------------------------------------

-- A re-read is issued by the fallback engine once the buffer has room.
ruleset e : Entry do
rule "issue reread"
  tracker[e].live & !quiet & tracker[e].phase = REREADING &
  exists s : Sector do tracker[e].work[s] = WANT end &
  reserved < QUEUE_DEPTH
==>
begin
  issue_reads(e);
end;
end;

-- Stage 3 classifies each normal beat as it arrives.
ruleset e : Entry; s : Sector do
rule "normal beat returns"
  returns[e][s].valid & !quiet &
  !(tracker[e].live & (tracker[e].phase = FALLBACK_READING | tracker[e].phase = VICTIM_READING))
==>
var
  b : Beat;
begin
  alias t : tracker[e] do
    assert !returns[e][s].stale "stale beat used after the quiet time";
    assert t.live "beat for an idle entry";
    assert t.work[s] = WAIT "beat for no read in flight";
    assert returns[e][s].set = t.set "beat of another set";
    b := returns[e][s].beat;
    undefine returns[e][s];
    returns[e][s].valid := false;
    t.work[s] := GOT;

    if t.phase = REREADING then
      if b.fault then
        respond(e, s, POISON);
      elsif b.valid & b.dirty & !t.victim[s] then
        cover "VICTIM of the other sector after a double error" true;
        respond_data(e, s, VICTIM, b.tag, b.data);
        t.victim[s] := true;
      else
        reserved := reserved - 1;
      end;

    elsif t.op = READ then
      if b.fault then
        t.double[s] := true;
        respond(e, s, POISON);
      elsif b.line & b.valid & b.tag = t.tag then
        respond_data(e, s, HIT, t.tag, b.data);
      else
        respond(e, s, MISS);
      end;

    else
      if b.fault then
        t.double[s] := true;
        if POISON_ON_WRITE then
          respond(e, s, POISON);
        else
          reserved := reserved - 1;
        end;
      else
        t.clean_hit[s] := b.line & b.tag = t.tag;
        if b.valid & b.dirty & !t.clean_hit[s] then
          respond_data(e, s, VICTIM, b.tag, b.data);
          t.victim[s] := true;
        else
          reserved := reserved - 1;
        end;
      end;
    end;
  end;
  advance(e);
end;
end;

-- Drop returns of reads issued before a core reset.
ruleset e : Entry; s : Sector do
rule "beat dropped in quiet time"
  returns[e][s].valid & quiet
==>
begin
  assert returns[e][s].stale "new read issued during the quiet time";
  cover "stale beat dropped in the quiet time" true;
  undefine returns[e][s];
  returns[e][s].valid := false;
end;
end;

-- ----------------------------------------------------------------------
-- HBM writes, normal format
-- ----------------------------------------------------------------------

-- Each sector is a command of its own, because a reset can fall between.
ruleset e : Entry; s : Sector do
rule "issue normal write"
  tracker[e].live & !quiet & tracker[e].phase = WRITING & tracker[e].write[s]
==>
begin
  alias t : tracker[e] do
  alias h : hbm[t.set][s] do
    undefine h;
    h.format := NORMAL;
    h.tag    := t.tag;
    h.line   := true;
    h.valid  := t.mask[s];
    h.dirty  := t.mask[s] & t.op = WRITE;
    h.fault  := false;
    if t.mask[s] then
      h.data := t.data[s];
    end;
    t.write[s] := false;
  end;
  end;
  advance(e);
end;
end;

-- ----------------------------------------------------------------------
-- Fallback engine and codec
-- ----------------------------------------------------------------------

ruleset e : Entry do
rule "engine taken"
  tracker[e].live & tracker[e].wait_engine & isundefined(engine)
==>
begin
  engine := e;
  tracker[e].wait_engine := false;
  engine_start(e);
  advance(e);
end;
end;

-- A credit is taken when the read is issued, so the beat always finds a
-- landing register.
ruleset e : Entry; s : Sector; c : Credit do
rule "issue fallback read"
  tracker[e].live & !quiet & !tracker[e].wait_engine &
  (tracker[e].phase = FALLBACK_READING | tracker[e].phase = VICTIM_READING) &
  tracker[e].work[s] = WANT & lowest_free_credit(c)
==>
begin
  alias t : tracker[e] do
    assert !returns[e][s].valid "HBM read tag reused while in flight";
    assert hbm[t.set][s].format = FALLBACK "fallback read of a normal beat";
    returns[e][s].valid := true;
    returns[e][s].beat  := hbm[t.set][s];
    returns[e][s].set   := t.set;
    returns[e][s].stale := false;
    codec[c].use    := ISSUED;
    codec[c].kind   := DECODE;
    codec[c].entry  := e;
    codec[c].sector := s;
    t.work[s] := WAIT;
  end;
end;
end;

ruleset e : Entry; s : Sector do
rule "fallback beat returns"
  returns[e][s].valid & !quiet & tracker[e].live &
  (tracker[e].phase = FALLBACK_READING | tracker[e].phase = VICTIM_READING)
==>
var
  found : boolean;
begin
  alias t : tracker[e] do
    assert !returns[e][s].stale "stale beat used after the quiet time";
    assert t.work[s] = WAIT "beat for no read in flight";
    assert returns[e][s].set = t.set "beat of another set";
    found := false;
    for c : Credit do
      if codec[c].use = ISSUED & codec[c].entry = e & codec[c].sector = s then
        codec[c].use   := LANDED;
        codec[c].data  := returns[e][s].beat.data;
        codec[c].fault := returns[e][s].beat.fault;
        codec[c].owner := returns[e][s].beat.owner;
        found := true;
      end;
    end;
    assert found "fallback beat without a credit";
    undefine returns[e][s];
    returns[e][s].valid := false;
    t.work[s] := GOT;
  end;
  advance(e);
end;
end;

-- On a miss the key loses its line valid bit before the first fallback
-- write, so that a reset part way never pairs the old tag with new data.
ruleset e : Entry do
rule "invalidate key"
  tracker[e].live & tracker[e].phase = INVALIDATING
==>
begin
  cover "key invalidated before a fallback miss write" true;
  map[tracker[e].set].line := false;
  start_encode(e);
  advance(e);
end;
end;

ruleset e : Entry; s : Sector; c : Credit do
rule "send encode"
  tracker[e].live & !quiet & tracker[e].phase = ENCODING &
  tracker[e].write[s] & lowest_free_credit(c) &
  !exists d : Credit do
    codec[d].use != FREE & codec[d].kind = ENCODE & codec[d].entry = e & codec[d].sector = s
  end
==>
begin
  codec[c].use    := LANDED;
  codec[c].kind   := ENCODE;
  codec[c].entry  := e;
  codec[c].sector := s;
  codec[c].data   := tracker[e].data[s];
  codec[c].fault  := false;
  codec[c].owner  := tracker[e].tag;
end;
end;

ruleset c : Credit do
rule "issue fallback write"
  codec[c].use = LANDED & codec[c].kind = ENCODE & !quiet
==>
var
  e : Entry;
begin
  e := codec[c].entry;
  alias t : tracker[e] do
  alias h : hbm[t.set][codec[c].sector] do
    assert t.live & t.phase = ENCODING "encoded beat for no write";
    -- A write is posted only while a reset can still withdraw it, since
    -- otherwise its acceptance is never seen. An earlier write of the
    -- sector still posted is taken as accepted, since it stands ahead.
    if resets_left > 0 & faults_left = FAULT_LIMIT then
      posted[codec[c].sector].valid  := true;
      posted[codec[c].sector].set    := t.set;
      posted[codec[c].sector].before := h;
    end;
    undefine h;
    h.format := FALLBACK;
    h.data   := codec[c].data;
    h.owner  := codec[c].owner;
    h.fault  := false;
    t.write[codec[c].sector] := false;
    free_codec(c);
  end;
  end;
  advance(e);
end;
end;

ruleset e : Entry do
rule "write map tag word"
  tracker[e].live & tracker[e].phase = TAG_WRITING
==>
begin
  map[tracker[e].set].tag := tracker[e].tag;
  if TAG_BEFORE_KEY then
    tracker[e].phase := KEY_WRITING;
  else
    release_engine(e);
    tracker[e].done_owed := true;
    tracker[e].phase     := FINISHING;
  end;
end;
end;

ruleset e : Entry do
rule "write map key word"
  tracker[e].live & tracker[e].phase = KEY_WRITING
==>
begin
  alias t : tracker[e] do
  alias m : map[t.set] do
    m.line := true;
    for s : Sector do
      if t.mask[s] then
        m.valid[s] := true;
        m.dirty[s] := t.op = WRITE;
      elsif !t.hit then
        m.valid[s] := false;
        m.dirty[s] := false;
      end;
    end;
    if TAG_BEFORE_KEY then
      release_engine(e);
      t.done_owed := true;
      t.phase     := FINISHING;
    else
      t.phase := TAG_WRITING;
    end;
  end;
  end;
end;
end;

-- ----------------------------------------------------------------------
-- Response port
-- ----------------------------------------------------------------------

rule "L2 takes a queued response"
  queued > 0
==>
var
  r : Response;
begin
  r := queue[0];
  pop();
  reserved := reserved - 1;
  l2_receive(r);
  advance(r.entry);
end;

-- Map MISS, fallback HIT, POISON and VICTIM, and DONE are side responses.
-- They take R4 only when no beat needs it.
ruleset e : Entry do
rule "side MISS"
  tracker[e].live & (exists s : Sector do tracker[e].miss_owed[s] end) & queued = 0
==>
var
  r : Response;
begin
  for s : Sector do
    if tracker[e].miss_owed[s] then
      undefine r;
      r.entry  := e;
      r.sector := s;
      r.status := MISS;
      l2_receive(r);
      tracker[e].miss_owed[s] := false;
    end;
  end;
  advance(e);
end;
end;

ruleset c : Credit do
rule "side response from landing register"
  codec[c].use = LANDED & codec[c].kind = DECODE & queued = 0
==>
var
  r : Response;
  e : Entry;
begin
  e := codec[c].entry;
  alias t : tracker[e] do
    undefine r;
    r.entry  := e;
    r.sector := codec[c].sector;
    if codec[c].fault then
      cover "codec finds a fallback beat uncorrectable" true;
      r.status := POISON;
    elsif t.op = READ then
      cover "fallback HIT through the codec" true;
      r.status := HIT;
      r.data   := codec[c].data;
      assert codec[c].owner = t.tag "fallback HIT of data written for another tag";
    else
      cover "fallback VICTIM through the codec" true;
      r.status := VICTIM;
      r.tag    := t.victim_tag;
      r.data   := codec[c].data;
    end;
    if r.status != POISON | t.op = READ | POISON_ON_FALLBACK_VICTIM then
      l2_receive(r);
    end;
    free_codec(c);
  end;
  advance(e);
end;
end;

-- DONE follows the entry's writes and its VICTIMs.
ruleset e : Entry do
rule "side DONE"
  tracker[e].live & tracker[e].phase = FINISHING & tracker[e].done_owed &
  queued = 0 & !entry_codec(e)
==>
var
  r : Response;
begin
  undefine r;
  r.entry  := e;
  r.status := DONE;
  l2_receive(r);
  retire(e);
end;
end;

-- ----------------------------------------------------------------------
-- Faults and resets
-- ----------------------------------------------------------------------

-- A fault that lands while an entry of the set is between its reads acts
-- as one that landed before or after the entry, so faults land only in
-- sets with nothing in flight. A run has one fault or one reset, which
-- keeps the two state spaces side by side instead of multiplied.
ruleset set : SetId; first : Sector; both : boolean do
rule "double error in HBM"
  faults_left > 0 & resets_left = RESET_LIMIT & !set_busy(set)
==>
begin
  hbm[set][first].fault := true;
  if both then
    hbm[set][other(first)].fault := true;
  end;
  faults_left := faults_left - 1;
end;
end;

-- The HBM controller keeps its reads in flight through a core reset. It
-- may have taken none, one or both of the posted fallback writes, and the
-- others are withdrawn.
ruleset taken : Sector; count : 0..2 do
rule "core reset"
  resets_left > 0 & faults_left = FAULT_LIMIT
==>
begin
  resets_left := resets_left - 1;
  for e : Entry do
    undefine tracker[e];
    tracker[e].live := false;
    for s : Sector do
      if returns[e][s].valid then
        returns[e][s].stale := true;
      end;
    end;
  end;
  undefine engine;
  undefine queue;
  queued   := 0;
  reserved := 0;
  for c : Credit do
    free_codec(c);
  end;
  for s : Sector do
    if posted[s].valid & (count = 0 | (count = 1 & s != taken)) then
      cover "reset withdraws a fallback write" true;
      hbm[posted[s].set][s] := posted[s].before;
    end;
    clear_posted(s);
  end;
  quiet := true;
end;
end;

rule "quiet time ends"
  quiet &
  (!QUIET_COVERS_LATENCY |
   forall e : Entry do forall s : Sector do !returns[e][s].valid end end)
==>
begin
  quiet := false;
  resynchronize();
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "one entry per set"
  forall e : Entry do forall f : Entry do
    (e != f & tracker[e].live & tracker[f].live) -> tracker[e].set != tracker[f].set
  end end;

invariant "reservations cover queued responses"
  queued <= reserved;

-- A set with nothing in flight must hold every dirty sector that L2 has
-- not been given back, and nothing that L2 did not write.
invariant "array matches L2 view"
  quiet | forall set : SetId do
    set_busy(set) | forall s : Sector do agrees(set, s) end
  end;

-- The map may point at a sector only when that sector holds data written
-- for the map's tag. An entry breaks this in passing, so only sets with
-- nothing in flight are checked, which a reset creates at any step.
function map_consistent(set : SetId) : boolean;
begin
  if !map[set].held | !map[set].line then
    return true;
  end;
  for s : Sector do
    if map[set].valid[s] then
      if isundefined(map[set].tag) | hbm[set][s].format != FALLBACK then
        return false;
      end;
      if hbm[set][s].owner != map[set].tag then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "map never pairs a tag with another tag's data"
  forall set : SetId do set_busy(set) | map_consistent(set) end;

invariant "credits belong to live entries"
  forall c : Credit do
    codec[c].use != FREE -> tracker[codec[c].entry].live
  end;

cover "both credits in use"
  forall c : Credit do codec[c].use != FREE end;

cover "fallback command waits for a credit"
  (forall c : Credit do codec[c].use != FREE end) &
  exists e : Entry do exists s : Sector do
    tracker[e].live &
    (((tracker[e].phase = FALLBACK_READING | tracker[e].phase = VICTIM_READING) & tracker[e].work[s] = WANT) |
     (tracker[e].phase = ENCODING & tracker[e].write[s] &
      forall c : Credit do codec[c].kind != ENCODE | codec[c].entry != e | codec[c].sector != s end))
  end end;

cover "side response waits behind a queued beat"
  queued > 0 & exists e : Entry do
    tracker[e].live & (tracker[e].done_owed | exists s : Sector do tracker[e].miss_owed[s] end)
  end;

cover "two entries in flight"
  forall e : Entry do tracker[e].live end;

cover "reset leaves a line with two tags"
  !quiet & exists set : SetId do
    !map[set].held & exists s : Sector do
      hbm[set][s].line & hbm[set][other(s)].line & hbm[set][s].tag != hbm[set][other(s)].tag
    end
  end;

-- The run ends once every request has been answered. Any other state
-- without a successor is a deadlock.
rule "all requests answered"
  requests_left = 0 & !quiet & forall e : Entry do !tracker[e].live end
==>
begin
end;
