-- ----------------------------------------------------------------------
-- dcs_pipeline.m
-- Cycle model of the decode pipeline and return buffer
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  ENTRY_COUNT   : 2;
  SLOT_COUNT    : 4;
  CREDIT_COUNT  : 2;
  REQUEST_LIMIT : 3;
  NUMBER_COUNT  : 8;

  -- Set to false to let a beat bypass while the drain register still
  -- holds an older beat, and replay the counterexample.
  DRAIN_COUNTS_AS_QUEUED : true;

  -- Request kinds offered at the head
  NO_REQUEST    : 0;
  READ_ONE      : 1;
  READ_TWO      : 2;
  READ_DOUBLE   : 3;
  WRITE_LINE    : 4;
  FALLBACK_ONE  : 5;
  FALLBACK_TWO  : 6;
  CONFIG_PACKET : 7;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  Entry   : 0..ENTRY_COUNT-1;
  Slot    : 0..SLOT_COUNT-1;
  Count   : 0..SLOT_COUNT;
  Credit  : 0..CREDIT_COUNT-1;
  Number  : 0..NUMBER_COUNT-1;
  Offer   : 0..CONFIG_PACKET;
  Sectors : 0..2;

  Kind   : enum { READ, WRITE, FALLBACK, CONFIG };
  Phase  : enum { READING, REREADING, WRITING, ANSWERING };
  Use    : enum { FREE, WAIT_BEAT, CODEC, LANDED };
  Source : enum { BEAT, SIDE };

  -- A normal beat in R0 to R3. Fallback beats leave R0 for a credit
  -- register and give no response at stage 3, so they are not carried.
  Stage : record
    valid : boolean;
    entry : Entry;
  end;

  Queued : record
    entry  : Entry;
    number : Number;
  end;

  Response : record
    valid  : boolean;
    source : Source;
    entry  : Entry;
    number : Number;
  end;

  Head : record
    valid     : boolean;
    offer     : Offer;
    allocated : boolean;
    entry     : Entry;
  end;

  TrackerEntry : record
    live      : boolean;
    kind      : Kind;
    phase     : Phase;
    double    : boolean;
    to_issue  : Sectors;
    in_flight : Sectors;
    owed      : 0..3;
    writes    : Sectors;
    side      : boolean;
  end;

  CreditRegister : record
    use   : Use;
    entry : Entry;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  head          : Head;
  tracker       : array [Entry] of TrackerEntry;
  stage         : array [0..3] of Stage;
  slot          : array [Slot] of Queued;
  write_pointer : Slot;
  read_pointer  : Slot;
  queued        : Count;
  drain         : Response;
  r4            : Response;
  reserved      : Count;
  credit        : array [Credit] of CreditRegister;
  requests_left : 0..REQUEST_LIMIT;

  -- checks only
  next_number   : Number;
  expected      : Number;
  clean         : boolean;
  finished      : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function bank(s : Slot) : 0..1;
begin
  return s % 2;
end;

function next_slot(s : Slot) : Slot;
begin
  return (s + 1) % SLOT_COUNT;
end;

function next_in_order(n : Number) : Number;
begin
  return (n + 1) % NUMBER_COUNT;
end;

function in_pipe(e : Entry) : Sectors;
var
  count : Sectors;
begin
  count := 0;
  for i : 0..3 do
    if stage[i].valid then
      if stage[i].entry = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function holds_credit(e : Entry) : boolean;
begin
  return exists c : Credit do credit[c].use != FREE & credit[c].entry = e end;
end;

function free_credit() : boolean;
begin
  return exists c : Credit do credit[c].use = FREE end;
end;

function lowest_free_credit() : Credit;
begin
  for c : Credit do
    if credit[c].use = FREE then
      return c;
    end;
  end;
  error "no free credit";
end;

procedure clear_response(var r : Response);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(e : Entry);
begin
  undefine tracker[e];
  tracker[e].live := false;
end;

-- Side sources in fixed priority: landing registers, then the tracker's
-- side register of each entry.
function side_pending() : boolean;
begin
  return (exists c : Credit do credit[c].use = LANDED end) |
         (exists e : Entry do tracker[e].live & tracker[e].side end);
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  undefine head;
  head.valid := false;
  for e : Entry do
    clear_entry(e);
  end;
  for i : 0..3 do
    undefine stage[i];
    stage[i].valid := false;
  end;
  undefine slot;
  write_pointer := 0;
  read_pointer  := 0;
  queued        := 0;
  clear_response(drain);
  clear_response(r4);
  reserved := 0;
  for c : Credit do
    undefine credit[c];
    credit[c].use := FREE;
  end;
  requests_left := REQUEST_LIMIT;
  next_number   := 0;
  expected      := 0;
  clean         := true;
  finished      := false;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- The inputs of a cycle: L2 ready, which entry's read returns at the HBM
-- port (ENTRY_COUNT for none), which credit the codec answers
-- (CREDIT_COUNT for none), whether a WRITE beat or a re-read at stage 3
-- finds a dirty sector to return, and the request L2 offers. A READ that
-- meets a double error re-reads the other sector after both its beats,
-- which is why reservations can run out with two entries.
ruleset ready : boolean; returning : 0..ENTRY_COUNT; landing : 0..CREDIT_COUNT;
        victim : boolean; offer : Offer do
rule "clock"
  (returning = ENTRY_COUNT | (tracker[returning].live & tracker[returning].in_flight > 0)) &
  (landing = CREDIT_COUNT | credit[landing].use = CODEC) &
  (!victim | (stage[3].valid &
              (tracker[stage[3].entry].kind = WRITE | tracker[stage[3].entry].phase = REREADING))) &
  (offer = NO_REQUEST | (!head.valid & requests_left > 0))
==>
var
  taken      : boolean;
  r4_free    : boolean;
  respond    : boolean;
  beat_entry : Entry;
  empty      : boolean;
  bypass     : boolean;
  from_drain : boolean;
  to_queue   : boolean;
  was_queued : Count;
  drained    : boolean;
  drained_bank : 0..1;
  command    : boolean;
  c          : Credit;
  e          : Entry;
  found      : boolean;
begin
  -- L2 port
  taken := r4.valid & ready;
  if taken & r4.source = BEAT then
    assert r4.number = expected "beat response out of arrival order";
    expected := next_in_order(expected);
  end;
  r4_free := !r4.valid | taken;

  -- stage 3 classification
  respond := false;
  if stage[3].valid then
    beat_entry := stage[3].entry;
    respond    := (tracker[beat_entry].kind = READ & tracker[beat_entry].phase = READING) | victim;
    if victim then
      tracker[beat_entry].owed := tracker[beat_entry].owed + 1;
    end;
  end;

  -- Since the slice last had no queued response, L2 has taken every
  -- response it was offered. A beat must then pass straight to R4.
  empty := queued = 0 & !drain.valid;
  if empty & !r4.valid then
    clean := true;
  end;
  if r4.valid & !ready then
    clean := false;
  end;

  -- R4 load: the drained beat first, then a bypass, then a side response
  if DRAIN_COUNTS_AS_QUEUED then
    bypass := r4_free & respond & empty;
  else
    bypass := r4_free & respond & queued = 0;
  end;
  from_drain := r4_free & drain.valid & !bypass;
  if respond & clean then
    assert bypass "beat delayed while L2 was ready";
  end;
  if from_drain then
    r4 := drain;
    clear_response(drain);
    assert tracker[r4.entry].owed > 0 "queued beat for an entry that owes none";
    tracker[r4.entry].owed := tracker[r4.entry].owed - 1;
  elsif bypass then
    r4.valid  := true;
    r4.source := BEAT;
    r4.entry  := beat_entry;
    r4.number := next_number;
    next_number := next_in_order(next_number);
    reserved := reserved - 1;
    tracker[beat_entry].owed := tracker[beat_entry].owed - 1;
  elsif r4_free & !respond & empty & side_pending() then
    found := false;
    for d : Credit do
      if !found & credit[d].use = LANDED then
        found := true;
        r4.valid  := true;
        r4.source := SIDE;
        r4.entry  := credit[d].entry;
        undefine r4.number;
        undefine credit[d];
        credit[d].use := FREE;
      end;
    end;
    for f : Entry do
      if !found & tracker[f].live & tracker[f].side then
        found := true;
        r4.valid  := true;
        r4.source := SIDE;
        r4.entry  := f;
        undefine r4.number;
        tracker[f].side := false;
      end;
    end;
  elsif taken then
    clear_response(r4);
  end;

  -- The queue write and the drain read share the two banks. On a clash
  -- the drain waits one cycle, and the next arrival uses the other bank.
  was_queued := queued;
  drained    := false;
  to_queue   := respond & !bypass;
  cover "drain skips on a bank clash"
    was_queued > 0 & (!drain.valid | from_drain) &
    to_queue & bank(read_pointer) = bank(write_pointer);
  if was_queued > 0 & (!drain.valid | from_drain) &
     !(to_queue & bank(read_pointer) = bank(write_pointer)) then
    drain.valid  := true;
    drain.source := BEAT;
    drain.entry  := slot[read_pointer].entry;
    drain.number := slot[read_pointer].number;
    drained      := true;
    drained_bank := bank(read_pointer);
    undefine slot[read_pointer];
    read_pointer := next_slot(read_pointer);
    queued       := queued - 1;
    reserved     := reserved - 1;
  end;
  if to_queue then
    assert queued < SLOT_COUNT "return buffer overflow";
    assert !drained | bank(write_pointer) != drained_bank "bank read and written in one cycle";
    slot[write_pointer].entry  := beat_entry;
    slot[write_pointer].number := next_number;
    next_number   := next_in_order(next_number);
    write_pointer := next_slot(write_pointer);
    queued        := queued + 1;
  end;
  if stage[3].valid & !respond then
    reserved := reserved - 1;
  end;

  -- stages move on, R0 takes the HBM port
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := stage[0];
  undefine stage[0];
  stage[0].valid := false;
  if returning != ENTRY_COUNT then
    e := returning;
    tracker[e].in_flight := tracker[e].in_flight - 1;
    if tracker[e].kind = FALLBACK then
      found := false;
      for d : Credit do
        if !found & credit[d].use = WAIT_BEAT & credit[d].entry = e then
          found := true;
          credit[d].use := CODEC;
        end;
      end;
      assert found "fallback beat without a credit";
    else
      stage[0].valid := true;
      stage[0].entry := e;
    end;
  end;

  -- codec answer into its landing register
  if landing != CREDIT_COUNT then
    credit[landing].use := LANDED;
  end;

  -- one HBM command: fallback engine, then write issuer, then head
  command := false;
  for f : Entry do
    if !command & tracker[f].live & tracker[f].phase = REREADING &
       tracker[f].to_issue > 0 & reserved < SLOT_COUNT then
      command := true;
      reserved := reserved + 1;
      tracker[f].to_issue  := tracker[f].to_issue - 1;
      tracker[f].in_flight := tracker[f].in_flight + 1;
    end;
  end;
  for f : Entry do
    if !command & tracker[f].live & tracker[f].kind = FALLBACK &
       tracker[f].to_issue > 0 & free_credit() then
      command := true;
      c := lowest_free_credit();
      credit[c].use   := WAIT_BEAT;
      credit[c].entry := f;
      tracker[f].to_issue  := tracker[f].to_issue - 1;
      tracker[f].in_flight := tracker[f].in_flight + 1;
    end;
  end;
  for f : Entry do
    if !command & tracker[f].live & tracker[f].writes > 0 then
      command := true;
      tracker[f].writes := tracker[f].writes - 1;
    end;
  end;
  if !command & head.valid & head.allocated then
    e := head.entry;
    if reserved < SLOT_COUNT then
      command := true;
      reserved := reserved + 1;
      tracker[e].to_issue  := tracker[e].to_issue - 1;
      tracker[e].in_flight := tracker[e].in_flight + 1;
      if tracker[e].to_issue = 0 then
        undefine head;
        head.valid := false;
      end;
    end;
  end;

  -- head: allocate an entry, hand fallback requests to the engine and
  -- configuration packets to a credit
  if head.valid & !head.allocated then
    found := false;
    for f : Entry do
      if !found & !tracker[f].live then
        found := true;
        e := f;
      end;
    end;
    if found & (head.offer != CONFIG_PACKET | free_credit()) then
      undefine tracker[e];
      tracker[e].live      := true;
      tracker[e].phase     := READING;
      tracker[e].in_flight := 0;
      tracker[e].writes    := 0;
      tracker[e].side      := false;
      tracker[e].owed      := 0;
      tracker[e].double    := head.offer = READ_DOUBLE;
      switch head.offer
      case READ_ONE, READ_TWO, READ_DOUBLE:
        tracker[e].kind     := READ;
        tracker[e].to_issue := head.offer = READ_ONE ? 1 : 2;
        tracker[e].owed     := tracker[e].to_issue;
      case WRITE_LINE:
        tracker[e].kind     := WRITE;
        tracker[e].to_issue := 2;
      case FALLBACK_ONE, FALLBACK_TWO:
        tracker[e].kind     := FALLBACK;
        tracker[e].to_issue := head.offer = FALLBACK_ONE ? 1 : 2;
      case CONFIG_PACKET:
        tracker[e].kind     := CONFIG;
        tracker[e].to_issue := 0;
        c := lowest_free_credit();
        credit[c].use   := CODEC;
        credit[c].entry := e;
      else
        error "no request at the head";
      end;
      if tracker[e].kind = READ | tracker[e].kind = WRITE then
        head.allocated := true;
        head.entry     := e;
      else
        undefine head;
        head.valid := false;
      end;
    end;
  end;
  if offer != NO_REQUEST then
    head.valid     := true;
    head.offer     := offer;
    head.allocated := false;
    requests_left  := requests_left - 1;
  end;

  -- entries move on and retire
  for f : Entry do
    alias t : tracker[f] do
      if t.live then
        switch t.kind
        case READ:
          if t.to_issue = 0 & t.in_flight = 0 & in_pipe(f) = 0 then
            if t.phase = READING & t.double then
              t.phase    := REREADING;
              t.to_issue := 1;
            elsif t.owed = 0 then
              clear_entry(f);
            end;
          end;
        case WRITE:
          if t.phase = READING & t.to_issue = 0 & t.in_flight = 0 & in_pipe(f) = 0 then
            t.phase  := WRITING;
            t.writes := 2;
          elsif t.phase = WRITING & t.writes = 0 & t.owed = 0 then
            t.phase := ANSWERING;
            t.side  := true;
          elsif t.phase = ANSWERING & !t.side then
            clear_entry(f);
          end;
        case FALLBACK:
          if t.to_issue = 0 & t.in_flight = 0 & !holds_credit(f) then
            clear_entry(f);
          end;
        case CONFIG:
          if !holds_credit(f) then
            clear_entry(f);
          end;
        end;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function normal_in_flight() : Count;
var
  count : Count;
begin
  count := 0;
  for e : Entry do
    if tracker[e].live & (tracker[e].kind = READ | tracker[e].kind = WRITE) then
      count := count + tracker[e].in_flight + in_pipe(e);
    end;
  end;
  return count;
end;

invariant "reservations count reads in flight and queued beats"
  reserved = normal_in_flight() + queued;

cover "re-read waits for space"
  reserved = SLOT_COUNT & exists e : Entry do
    tracker[e].live & tracker[e].phase = REREADING & tracker[e].to_issue > 0
  end;

invariant "queue pointers agree with the count"
  (read_pointer + queued) % SLOT_COUNT = write_pointer;

cover "side response waits for beats"
  side_pending() & (queued > 0 | drain.valid);

cover "both credits in use"
  forall c : Credit do credit[c].use != FREE end;

cover "return buffer full"
  queued = SLOT_COUNT;

cover "beat queued behind a stall"
  queued > 0 & stage[3].valid;

-- Once every request is answered the run idles between two states. Any
-- other state whose every successor is itself is reported as a deadlock,
-- so a response that can never leave is found.
rule "every request answered"
  requests_left = 0 & !head.valid & !r4.valid &
  forall e : Entry do !tracker[e].live end
==>
begin
  finished := !finished;
end;
